#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_activity.py  Toggle rates and duty from the workload trace
# ----------------------------------------------------------------------------
"""Usage: power_activity.py TRACE.vcd RUN.log ACTIVITY.tsv"""

import re
import sys

SCOPE = "jota_erb_tb.dut"


def fail(message):
    print(f"power_activity: FAIL {message}")
    sys.exit(1)


def window_end_ps(log_path):
    with open(log_path) as log:
        for line in log:
            found = re.match(r"POWER window end ([0-9.]+) ns", line)
            if found:
                return round(float(found.group(1)) * 1000)
    fail(f"{log_path}: no 'POWER window end' line")


class Signal:
    """Bits of one trace code, with the names that share it."""

    def __init__(self, width, low, step, ranged):
        self.width = width
        self.ranged = ranged
        self.low = low
        self.step = step
        self.names = []
        self.value = None
        self.since = [0] * width
        self.high = [0] * width
        self.toggles = [0] * width

    def change(self, value, time):
        if self.value is None:
            self.value = value
            self.since = [time] * self.width
            return
        changed = self.value ^ value
        while changed:
            bit = (changed & -changed).bit_length() - 1
            changed &= changed - 1
            if (self.value >> bit) & 1:
                self.high[bit] += time - self.since[bit]
            self.since[bit] = time
            self.toggles[bit] += 1
        self.value = value

    def close(self, time):
        for bit in range(self.width):
            if self.value is not None and (self.value >> bit) & 1:
                self.high[bit] += time - self.since[bit]
            self.since[bit] = time


def parse_range(text, width):
    """Index of bit 0 of the value and the step per bit, from [msb:lsb]."""
    if text is None:
        return 0, 1
    found = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", text)
    if not found:
        return None
    msb = int(found.group(1))
    lsb = int(found.group(2)) if found.group(2) is not None else msb
    if abs(msb - lsb) + 1 != width:
        return None
    return lsb, (1 if msb >= lsb else -1)


# One row per bit of the design's scope, named as the netlist names it
# (scope.signal[index]...[bit]). The window runs from the trace's first time,
# the end of reset, to the end of the run that the log gives.
def main():
    if len(sys.argv) != 4:
        fail("usage: power_activity.py TRACE.vcd RUN.log ACTIVITY.tsv")
    trace_path, log_path, out_path = sys.argv[1:]
    end = window_end_ps(log_path)

    # Header: scopes and signals
    signals = {}
    scope = []
    timescale_ps = None
    start = None
    now = None
    unread = 0
    number = 0

    with open(trace_path) as trace:
        for line in trace:
            number += 1
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "$scope":
                scope.append(words[2])
            elif head == "$upscope":
                scope.pop()
            elif head == "$var":
                # $var wire WIDTH CODE NAME [RANGE] $end
                width = int(words[2])
                code = words[3]
                name = words[4]
                bits = words[5] if len(words) == 7 else None
                path = ".".join(scope)
                if code not in signals:
                    placement = parse_range(bits, width)
                    if placement is None:
                        fail(f"line {number}: range {bits} of {name} not read")
                    signals[code] = Signal(width, *placement, bits is not None)
                if path == SCOPE or path.startswith(SCOPE + "."):
                    local = path[len(SCOPE) + 1:]
                    signals[code].names.append((local + "." if local else "") + name)
            elif head == "$timescale":
                unit = words[1] if len(words) > 2 else None
                if unit != "1ps":
                    fail(f"line {number}: timescale {unit}, expected 1ps")
                timescale_ps = 1
            elif head in ("$version", "$date", "$comment", "$enddefinitions", "$dumpvars", "$end",
                          "$dumpall", "$dumpon", "$dumpoff"):
                continue
            elif head.startswith("#"):
                now = int(head[1:])
                if start is None:
                    start = now
                if now > end:
                    fail(f"line {number}: change at {now} ps after the window end {end} ps")
            elif head[0] == "b":
                if now is None or len(words) != 2 or words[1] not in signals:
                    unread += 1
                    continue
                digits = head[1:]
                if digits.strip("01"):
                    fail(f"line {number}: X or Z in {line.strip()}")
                signals[words[1]].change(int(digits, 2), now)
            elif head[0] in "01" and len(head) > 1:
                code = head[1:]
                if now is None or code not in signals:
                    unread += 1
                    continue
                signals[code].change(int(head[0]), now)
            elif head[0] in "xzXZ":
                fail(f"line {number}: X or Z in {line.strip()}")
            elif head[0] == "r":
                # real-valued bench variables carry no switching
                continue
            else:
                unread += 1

    if unread:
        fail(f"{unread} lines of {trace_path} not read")
    if timescale_ps is None or start is None:
        fail(f"{trace_path}: no timescale or no time")
    span = end - start
    if span <= 0:
        fail(f"window from {start} ps to {end} ps is empty")

    # Rows, bit by bit
    rows = 0
    with open(out_path, "w") as out:
        out.write(f"# window_ps {start} {end}\n")
        out.write("name\ttoggles\trate_per_s\tduty\n")
        for signal in signals.values():
            if not signal.names or signal.value is None:
                continue
            signal.close(end)
            for bit in range(signal.width):
                index = signal.low + signal.step * bit
                rate = signal.toggles[bit] / (span * 1e-12)
                duty = signal.high[bit] / span
                for name in signal.names:
                    label = f"{name}[{index}]" if signal.ranged else name
                    out.write(f"{label}\t{signal.toggles[bit]}\t{rate:.6g}\t{duty:.6f}\n")
                    rows += 1
    print(f"power_activity: {rows} bits over {span / 1e6:.3f} us ({start} to {end} ps) to {out_path}")


if __name__ == "__main__":
    main()
