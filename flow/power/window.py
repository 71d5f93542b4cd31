#!/usr/bin/env python3
"""Six-user window check against the output blocks"""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: window.py BENCH_LOG FROM_NS TO_NS")
log, start, end = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])

# Read the output blocks of the run
blocks = []
for line in open(log):
    match = re.match(r"POWER block (\d+) users (\d+) from ([0-9.]+) ns", line)
    if match:
        blocks.append((int(match.group(1)), int(match.group(2)), float(match.group(3))))
if not blocks:
    print("window: no output block found in %s" % log)
    sys.exit(1)
for number, users, begin in blocks:
    print("window: output block %d, %d users, from %.3f ns" % (number, users, begin))

# Every block that starts inside the window must carry six users, and the window must end where the
# next block starts, so that it spans whole block periods.
starts = [begin for _, _, begin in blocks]
inside = [(number, users) for number, users, begin in blocks if start <= begin < end]
bad = [number for number, users in inside if users != 6]
if not inside or bad or not any(abs(begin - start) < 1.0 for begin in starts) or \
        not any(abs(begin - end) < 1.0 for begin in starts):
    print("window: %.3f to %.3f ns does not span whole six-user blocks (blocks inside: %s)" % (start, end, inside))
    sys.exit(1)
print("window: %.3f to %.3f ns spans output blocks %d to %d, six users each, %.1f us" %
      (start, end, inside[0][0], inside[-1][0], (end - start) / 1000))
