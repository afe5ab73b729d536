#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_fault.py  One Liberty view with one arc shifted
# ----------------------------------------------------------------------------
# Usage: view_fault.py GOOD.lib BAD.lib PIN TIMING_TYPE SHIFT_NS
#
# Adds SHIFT_NS to every value of the first timing group of TIMING_TYPE on
# PIN, and fails if no value changed, so the case never tests a good view.
import re
import sys

good, bad, pin, timing_type, shift = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])
text = open(good).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"FAULT no pin {pin} in {good}")
group = text.find(f"timing_type : {timing_type};", start)
end = text.find("timing()", group)
next_pin = text.find("pin(", start + 1)
if group < 0 or (0 <= next_pin < group):
    sys.exit(f"FAULT no {timing_type} arc on {pin}")
end = min(position for position in (end, next_pin, len(text)) if position > group)


def shifted(match):
    numbers = [float(value) + shift for value in match.group(1).split(",")]
    return '"' + ",".join(f"{value:.5f}" for value in numbers) + '"'


# Each quoted row of each table in the group, rows kept apart
body, count = re.subn(r'"(-?[\d.]+(?:,-?[\d.]+)*)"', shifted, text[group:end])
if count == 0:
    sys.exit(f"FAULT no table in the {timing_type} arc of {pin}")
open(bad, "w").write(text[:group] + body + text[end:])
print(f"FAULT {pin} {timing_type}: {count} table rows shifted by {shift:+.3f} ns")
