#!/usr/bin/env python3
import re
import sys

# A planted fault of the frozen check: the first Metal5 segment of a signal
# net in the DEF moves one track to the side, in place.
path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
start = text.index("\nNETS ")
pattern = re.compile(r"(Metal5 \( )(\d+)( \d+ \) \( \* \d+ \))")
match = pattern.search(text, start)
if not match:
    sys.exit("no upright Metal5 segment in %s" % path)
moved = int(match.group(2)) + 480
text = text[:match.start()] + match.group(1) + str(moved) + match.group(3) + text[match.end():]
with open(path, "w") as handle:
    handle.write(text)
print("moved the Metal5 segment at x = %s to x = %d" % (match.group(2), moved))
