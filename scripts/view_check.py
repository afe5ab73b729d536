#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_check.py  Port arcs of the views against flat timing
# ----------------------------------------------------------------------------
# Usage: view_check.py --level LEVEL --flat DIR --chip DIR --views DIR --netlist FINAL.v
#
# For each mode and corner, the worst setup and hold slack of every data
# port, rise and fall apart, with the block as its Liberty cell (chip) and
# as the routed netlist with its SPEF (flat), at one grade: the chip side
# under the grade's SDC view, the flat side under the mode constraints at
# the grade's periods, which the SDC view holds as written. With the same
# constraints on both sides, a slack difference is the difference of the
# view's setup, hold or clock-to-output arc.
#
# Ports fall in three classes, read from the constraints as the flat timer
# wrote them back:
#
#   - constant: set_case_analysis in the mode; neither side times them;
#   - exception: bounded by set_max_delay -ignore_clock_latency, which a
#     timing model cannot carry (it counts the clock latency that the
#     exception leaves out); reported, not bounded;
#   - compared: all others, bounded.
#
# Bounds, on both comparisons:
#   view optimistic (chip slack above flat) by at most 10 ps, a fifth of the
#   50 ps hold uncertainty of the block specification, since optimism hides
#   a miss at the chip; view pessimistic by at most 25 ps, half of it, since
#   pessimism costs the chip margin only.
# "pins" has no driving cell and compares the arcs at the block's pins.
# "drivers" adds the constraints' driving cell on every data input: its delay
# into the Liberty pin's lumped capacitance must match its delay into the
# routed port net, which holds since each data pin has one buffer at the pin
# (doc/plan.rst, section "Boundary buffers").

import argparse
import fnmatch
import re
import sys
from pathlib import Path

OPTIMISM_BOUND = 0.010
PESSIMISM_BOUND = 0.025
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
COLUMNS = ("setup rise", "setup fall", "hold rise", "hold fall")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--flat", required=True)
parser.add_argument("--chip", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--design", default="jota_erb")
args = parser.parse_args()
failures = []


def read_slacks(path):
    table = {}
    if not path.exists():
        failures.append(f"no table {path}")
        return table
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 6 or words[1] not in ("input", "output"):
            failures.append(f"{path}:{number}: unread line: {line}")
            continue
        values = []
        for word in words[2:]:
            try:
                values.append(float("inf") if word == "INF" else float(word))
            except ValueError:
                failures.append(f"{path}:{number}: unread value {word}")
                values.append(None)
        table[words[0]] = (words[1], values)
    if not table:
        failures.append(f"empty table {path}")
    return table


def port_classes(sdc_path, ports):
    """Constant and exception-bounded ports, from the flat timer's SDC."""
    if not sdc_path.exists():
        failures.append(f"no constraints {sdc_path}")
        return set(), set()
    text = sdc_path.read_text().replace("\\\n", " ")
    constant, exception = set(), set()
    def named(line):
        names = set()
        for braced, plain in re.findall(r"get_ports\s+(?:\{([^}]+)\}|([^\]\s]+))", line):
            for name in (braced or plain).split():
                # Bus brackets are part of a port's name, not a glob class
                pattern = re.sub(r"([\[\]])", r"[\1]", name)
                names |= {port for port in ports if fnmatch.fnmatchcase(port, pattern)}
        return names

    for line in text.splitlines():
        if line.startswith("set_case_analysis"):
            constant |= named(line)
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            exception |= named(line)
    return constant, exception


def compare(drive, mode, corner):
    flat = read_slacks(Path(args.flat) / f"flat.{drive}.{mode}.{corner}.txt")
    chip = read_slacks(Path(args.chip) / f"chip.{drive}.{mode}.{corner}.txt")
    for port in sorted(set(flat) ^ set(chip)):
        failures.append(f"{drive} {mode}_{corner}: port {port} in one table only")
    ports = sorted(set(flat) & set(chip))
    constant, exception = port_classes(Path(args.flat) / f"flat.{drive}.{mode}.{corner}.sdc", ports)
    worst = {"optimistic": (0.0, "-"), "pessimistic": (0.0, "-")}
    exception_worst = (0.0, "-")
    compared = 0
    for port in ports:
        if port in constant:
            continue
        compared += port not in exception
        for column, flat_value, chip_value in zip(COLUMNS, flat[port][1], chip[port][1]):
            if flat_value is None or chip_value is None:
                continue
            if flat_value == float("inf") or chip_value == float("inf"):
                if flat_value != chip_value and port not in exception:
                    failures.append(f"{drive} {mode}_{corner}: {port} {column} is timed on one side only "
                                    f"(flat {flat_value}, view {chip_value})")
                continue
            difference = chip_value - flat_value
            where = f"{port} {column}"
            if port in exception:
                if abs(difference) > abs(exception_worst[0]):
                    exception_worst = (difference, where)
                continue
            side = "optimistic" if difference > 0 else "pessimistic"
            if abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, where)
    return compared, len(constant), len(exception), worst, exception_worst


# Pins of the LEF, the Liberty views and the netlist agree
netlist_ports = {}
with open(args.netlist) as handle:
    for line in handle:
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                netlist_ports[name] = direction
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    netlist_ports[f"{name}[{index}]"] = direction
        elif netlist_ports and line.strip().startswith(("wire", "sg13g2_", "RM_")):
            break
lef_path = Path(args.views) / f"{args.design}.lef"
lef_ports = {}
if lef_path.exists():
    for match in re.finditer(r"^  PIN\s+(\S+)\n\s+DIRECTION\s+(\w+)", lef_path.read_text(), re.M):
        lef_ports[match.group(1)] = match.group(2).lower()
else:
    failures.append(f"no LEF {lef_path}")
supply = {"VDD", "VSS"}
for name in sorted(set(netlist_ports) ^ (set(lef_ports) - supply)):
    failures.append(f"pin {name} is in {'the netlist' if name in netlist_ports else 'the LEF'} only")
for name in sorted(set(netlist_ports) & set(lef_ports)):
    if netlist_ports[name] != lef_ports[name]:
        failures.append(f"pin {name} is {netlist_ports[name]} in the netlist and {lef_ports[name]} in the LEF")
for mode in MODES:
    for corner in CORNERS:
        path = Path(args.views) / f"{args.design}.{mode}.{corner}.lib"
        if not path.exists():
            failures.append(f"no Liberty view {path}")
            continue
        lib_ports = dict(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', path.read_text()))
        for name in sorted(set(netlist_ports) ^ set(lib_ports)):
            failures.append(f"{path.name}: pin {name} is in {'the netlist' if name in netlist_ports else 'the view'} only")
        for name in sorted(set(netlist_ports) & set(lib_ports)):
            if netlist_ports[name] != lib_ports[name]:
                failures.append(f"{path.name}: pin {name} is {lib_ports[name]} in the view")
print(f"view check {args.level}: {len(netlist_ports)} ports in the netlist, {len(set(lef_ports) - supply)} signal pins "
      f"in the LEF, Liberty views of {len(MODES) * len(CORNERS)} corners and modes")

# Arcs
print(f"view check {args.level}: bounds {OPTIMISM_BOUND * 1000:.0f} ps optimistic, {PESSIMISM_BOUND * 1000:.0f} ps "
      "pessimistic, at the pins and with the constraints' driving cells")
for drive in ("pins", "drivers"):
    for mode in MODES:
        for corner in CORNERS:
            compared, constants, exceptions, worst, exception_worst = compare(drive, mode, corner)
            optimistic, pessimistic = worst["optimistic"], worst["pessimistic"]
            status = "ok"
            if optimistic[0] > OPTIMISM_BOUND:
                status = "FAIL"
                failures.append(f"{drive} {mode}_{corner}: view optimistic by {optimistic[0] * 1000:.1f} ps at {optimistic[1]}")
            if -pessimistic[0] > PESSIMISM_BOUND:
                status = "FAIL"
                failures.append(f"{drive} {mode}_{corner}: view pessimistic by {-pessimistic[0] * 1000:.1f} ps at {pessimistic[1]}")
            print(f"view check {args.level} {drive:7s} {mode}_{corner:4s}: {compared} ports compared, largest "
                  f"optimism {optimistic[0] * 1000:+6.1f} ps ({optimistic[1]}), pessimism "
                  f"{pessimistic[0] * 1000:+6.1f} ps ({pessimistic[1]}); {constants} constant; "
                  f"{exceptions} bounded by exceptions, largest {exception_worst[0] * 1000:+.1f} ps "
                  f"({exception_worst[1]})  {status}")

for text in failures:
    print(f"view check {args.level}: FAIL {text}")
print(f"view check {args.level}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
