#!/usr/bin/env python3
"""Window correction of a Verilator SAIF"""

import re
import sys

# Verilator counts the time before the trace opened as T0, and its DURATION runs from time 0, so the
# window's start is taken off both. A pin that is high when the window opens still counts one toggle.
if len(sys.argv) != 4:
    sys.exit("usage: saif_window.py SAIF START_PS OUTPUT")
source, start, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
durations = 0
pins = 0
with open(source) as saif, open(target, "w") as out:
    for line in saif:
        match = re.match(r"^\(DURATION (\d+)\)$", line.strip())
        if match:
            length = int(match.group(1)) - start
            if length <= 0:
                sys.exit("saif_window: DURATION %s is not past the window start %d" % (match.group(1), start))
            line = "(DURATION %d)\n" % length
            durations += 1
        elif "(T0 " in line:
            def shift(found):
                value = int(found.group(1)) - start
                if value < 0:
                    sys.exit("saif_window: T0 below the window start in %r" % line.strip())
                return "(T0 %d)" % value
            line = re.sub(r"\(T0 (\d+)\)", shift, line)
            pins += 1
        out.write(line)
if durations != 1 or pins == 0:
    sys.exit("saif_window: %s has %d DURATION lines and %d signals" % (source, durations, pins))
print("saif_window: %d signals moved to a window of %d ps from %d ps" % (pins, length, start))
