# -----------------------------------------------------------------------------
# apb_reset.mk  presetn in the capture cycle and between clk edges
# -----------------------------------------------------------------------------

.PHONY: apb-reset

# presetn falls at 30 points of the clk cycle in which the core side
# captures a write, and capture may change only at clk edges. Then 16
# presetn pulses of 0.5 to 6 ns lie wholly between two clk edges, most of
# them after an odd number of accesses, which leaves the request toggle at 1.
# The last access clears UNEXPECTED_COUNT and must not run again after the
# pulse. The two pulses after an even number are controls.
apb-reset:
	bash tests/apb_reset/run.sh build/apb_reset $(or $(THREADS),4)
