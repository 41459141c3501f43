# ---------------------------------------------------------------------------
# __init__.py  transaction-level reference model of toe
# ---------------------------------------------------------------------------

from .engine import DECERR, OKAY, SLVERR, BResponse, Engine, RBeat, worst_status
from .packets import Beat, Packet, decode, encode, from_beats, response_packet, to_beats
from .splitter import BURST_FIXED, BURST_INCR, BURST_WRAP
