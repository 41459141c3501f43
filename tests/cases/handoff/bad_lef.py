#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bad_lef.py  abstract with a smaller die, a moved pin, VDD on TopMetal2
# -----------------------------------------------------------------------------
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

text, sized = re.subn(r"SIZE (\S+) BY (\S+) ;", lambda m: "SIZE %.3f BY %s ;" % (float(m.group(1)) - 10, m.group(2)),
                      text, count=1)
text, moved = re.subn(r"(PIN axi_awid\[0\].*?RECT\s+)(\S+)(\s+\S+\s+)(\S+)",
                      lambda m: "%s%.3f%s%.3f" % (m.group(1), float(m.group(2)) + 1.0, m.group(3), float(m.group(4)) + 1.0),
                      text, count=1, flags=re.S)
text, lifted = re.subn(r"(PIN VDD\b.*?PORT\n)", r"\1      LAYER TopMetal2 ;\n        RECT  0 0 10 10 ;\n",
                       text, count=1, flags=re.S)
if (sized, moved, lifted) != (1, 1, 1):
    sys.exit("bad_lef: %s lacks the size, axi_awid[0] or VDD" % source)
open(target, "w").write(text)
