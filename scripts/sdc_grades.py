#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdc_grades.py  SDC views of two grades held to their periods
# ----------------------------------------------------------------------------
# Usage: sdc_grades.py LEVEL=DIR LEVEL=DIR
#
# DIR holds LEVEL.MODE.sdc for every mode of the level's sign-off
# configuration (signoff/LEVEL.toml), whose mode vars give the grade's
# periods. Apart from the periods, the two views of a mode must agree line
# for line. Every bound that follows a period must hold the value computed
# from its own grade's periods, also where both grades give the same text,
# so that a bound typed for the other grade fails.

import difflib
import math
import re
import sys
import tomllib
from pathlib import Path

# Clocks that take the grade's periods, by mode. The shift mode runs every
# clock at the 40 ns test cycle at either grade.
GRADE_CLOCKS = {
    "func": {"core_clk": "CORE_PERIOD_NS", "fab_clk": "FAB_PERIOD_NS"},
    "shift": {},
}
RESET_PORT = "rst_n"
RESET_CLOCK = "core_clk"
# write_sdc gives four decimals
TOLERANCE = 0.00005

failures = []


def setup_uncertainty(period):
    """3% of the period, rounded up to the picosecond, as the mode constraints compute it."""
    return math.ceil(round(30.0 * period * 1000.0) / 1000.0) / 1000.0


def read_configuration(level):
    path = Path("signoff") / f"{level}.toml"
    if not path.exists():
        sys.exit(f"sdc grades: FAIL no configuration {path}")
    with open(path, "rb") as handle:
        configuration = tomllib.load(handle)
    modes = {}
    for mode in configuration.get("mode", []):
        values = {}
        for name in ("CORE_PERIOD_NS", "FAB_PERIOD_NS"):
            try:
                values[name] = float(mode["vars"][name])
            except (KeyError, ValueError):
                sys.exit(f"sdc grades: FAIL {path}: mode {mode.get('name')} sets no {name}")
        modes[mode["name"]] = values
    if not modes:
        sys.exit(f"sdc grades: FAIL {path} has no mode")
    return modes


def logical_lines(path):
    """Commands with their first line number, continuations joined, comments left out."""
    lines, text, start = [], "", 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not text:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            text += line[:-1] + " "
            continue
        text += line
        lines.append((start, " ".join(text.split())))
        text = ""
    if text:
        failures.append(f"{path}: the last command ends in a continuation")
    return lines


def names(part, kind):
    found = []
    for braced, plain in re.findall(rf"{kind}\s+(?:\{{([^}}]*)\}}|([^\]\s]+))", part):
        found += (braced or plain).split()
    return found


def parse(line):
    """(kind, key, value, objects) of a line whose value may follow a period, else None.

    key is the line with the value masked, for the comparison of the grades."""
    words = line.split()
    if words[0] in ("create_clock", "set_clock_uncertainty", "set_max_delay") and len(words) < 3:
        return "unread", line, "", []
    if words[0] == "create_clock" and "-period" in words[:-1]:
        at = words.index("-period") + 1
        clock = words[words.index("-name") + 1] if "-name" in words else None
        return "period", " ".join(words[:at] + ["<value>"] + words[at + 1:]), words[at], [clock]
    if words[0] == "set_clock_uncertainty" and words[1] == "-setup":
        clocks = names(line, "get_clocks") or [word.strip("{}") for word in words[3:] if word.strip("{}")]
        return "uncertainty", " ".join(words[:2] + ["<value>"] + words[3:]), words[2], clocks
    if words[0] == "set_max_delay":
        key = " ".join(words[:-1] + ["<value>"])
        head = line[: line.rfind(" ")]
        from_part = re.search(r"-from (.*?)(?= -to |$)", head)
        to_part = re.search(r"-to (.*)$", head)
        launch = names(from_part.group(1), "get_clocks") if from_part else []
        capture = names(to_part.group(1), "get_clocks") if to_part else []
        ports = names(from_part.group(1), "get_ports") if from_part else []
        if launch and capture:
            return "crossing", key, words[-1], [launch, capture]
        if ports == [RESET_PORT] and not to_part:
            return "reset", key, words[-1], []
        return "bound", key, words[-1], []
    return None


def check_view(level, mode, periods, lines, path):
    """Every bound that follows a period against the level's periods; counts by kind."""
    grade_clocks = GRADE_CLOCKS[mode]
    clock_periods = {}
    counts = {"period": 0, "uncertainty": 0, "crossing": 0, "reset": 0}

    def number(text, number_line):
        try:
            return float(text)
        except ValueError:
            failures.append(f"{level} {mode} {path.name}:{number_line}: unread value {text}")
            return None

    for number_line, line in lines:
        parsed = parse(line)
        if parsed and parsed[0] == "period":
            value = number(parsed[2], number_line)
            clock = parsed[3][0]
            if value is None or clock is None:
                continue
            clock_periods[clock] = value
            if clock in grade_clocks:
                counts["period"] += 1
                expected = periods[grade_clocks[clock]]
                if abs(value - expected) > TOLERANCE:
                    failures.append(f"{level} {mode} {path.name}:{number_line}: {clock} period {value:g} ns, "
                                    f"the grade's {grade_clocks[clock]} is {expected:g} ns")
    for clock in grade_clocks:
        if clock not in clock_periods:
            failures.append(f"{level} {mode} {path.name}: no create_clock for {clock}")

    for number_line, line in lines:
        parsed = parse(line)
        if parsed and parsed[0] == "unread":
            failures.append(f"{level} {mode} {path.name}:{number_line}: unread command {line[:100]}")
        if not parsed or parsed[0] in ("period", "bound", "unread"):
            continue
        kind, _, text, objects = parsed
        value = number(text, number_line)
        if value is None:
            continue
        where = f"{level} {mode} {path.name}:{number_line}"
        if kind == "uncertainty":
            for clock in objects:
                if clock not in clock_periods:
                    failures.append(f"{where}: setup uncertainty on {clock}, which has no create_clock")
                    continue
                expected = setup_uncertainty(clock_periods[clock])
                counts[kind] += 1
                if abs(value - expected) > TOLERANCE:
                    failures.append(f"{where}: setup uncertainty of {clock} is {value:g} ns, 3% of its "
                                    f"{clock_periods[clock]:g} ns period is {expected:g} ns")
        elif kind == "crossing":
            launch, capture = objects
            for source in launch:
                for target in capture:
                    if source not in clock_periods or target not in clock_periods:
                        failures.append(f"{where}: bound from {source} to {target}, a clock without create_clock")
                        continue
                    expected = min(clock_periods[source], clock_periods[target])
                    counts[kind] += 1
                    if abs(value - expected) > TOLERANCE:
                        failures.append(f"{where}: set_max_delay from {source} to {target} is {value:g} ns, "
                                        f"the smaller period of the pair is {expected:g} ns")
        elif kind == "reset":
            if RESET_CLOCK not in clock_periods:
                failures.append(f"{where}: reset bound without a {RESET_CLOCK} clock")
                continue
            expected = clock_periods[RESET_CLOCK]
            counts[kind] += 1
            if abs(value - expected) > TOLERANCE:
                failures.append(f"{where}: reset bound on {RESET_PORT} is {value:g} ns, "
                                f"the {RESET_CLOCK} period is {expected:g} ns")
    if counts["reset"] == 0:
        failures.append(f"{level} {mode} {path.name}: no bound on {RESET_PORT}")
    return counts


def key(mode, line):
    """The line with its value masked where the value may follow the grade's period."""
    parsed = parse(line)
    if not parsed:
        return line
    kind, masked, _, objects = parsed
    if kind in ("uncertainty", "crossing", "reset") or (kind == "period" and objects[0] in GRADE_CLOCKS[mode]):
        return masked
    return line


def compare(mode, first, second):
    """Line for line: a difference is allowed only in a value that follows a period."""
    (_, first_path, first_lines), (_, second_path, second_lines) = first, second
    first_keys = [key(mode, line) for _, line in first_lines]
    second_keys = [key(mode, line) for _, line in second_lines]
    differing = 0
    matcher = difflib.SequenceMatcher(None, first_keys, second_keys, autojunk=False)
    for operation, first_start, first_end, second_start, second_end in matcher.get_opcodes():
        if operation == "equal":
            differing += sum(first_lines[first_start + offset][1] != second_lines[second_start + offset][1]
                             for offset in range(first_end - first_start))
            continue
        for number, line in first_lines[first_start:first_end]:
            failures.append(f"{mode}: {first_path.name}:{number} differs beyond the period from "
                            f"{second_path.name}: '{line[:120]}'")
        for number, line in second_lines[second_start:second_end]:
            failures.append(f"{mode}: {second_path.name}:{number} differs beyond the period from "
                            f"{first_path.name}: '{line[:120]}'")
    return differing


if len(sys.argv) != 3 or not all("=" in argument for argument in sys.argv[1:]):
    sys.exit("usage: sdc_grades.py LEVEL=DIR LEVEL=DIR")
grades = [argument.split("=", 1) for argument in sys.argv[1:]]
configurations = {level: read_configuration(level) for level, _ in grades}
modes = list(configurations[grades[0][0]])
if set(modes) != set(configurations[grades[1][0]]):
    sys.exit("sdc grades: FAIL the two levels have different modes")

for mode in modes:
    if mode not in GRADE_CLOCKS:
        failures.append(f"{mode}: no rule for the clocks of this mode")
        continue
    views = []
    for level, folder in grades:
        path = Path(folder) / f"{level}.{mode}.sdc"
        if not path.exists():
            failures.append(f"{mode}: no view {path}")
            continue
        lines = logical_lines(path)
        if not lines:
            failures.append(f"{mode}: no command in {path}")
            continue
        periods = configurations[level][mode]
        counts = check_view(level, mode, periods, lines, path)
        grade = ", ".join(f"{clock} {periods[name]:g} ns" for clock, name in GRADE_CLOCKS[mode].items())
        print(f"sdc grades {level} {mode}: {grade or 'no clock at the grade period'}; {len(lines)} commands; "
              f"checked {counts['period']} grade periods, {counts['uncertainty']} setup uncertainties, "
              f"{counts['crossing']} crossing bounds, {counts['reset']} reset bound")
        views.append((level, path, lines))
    if len(views) == 2:
        differing = compare(mode, *views)
        print(f"sdc grades {mode}: {views[0][1].name} and {views[1][1].name} differ in {differing} of "
              f"{len(views[0][2])} commands")

for text in failures:
    print(f"sdc grades: FAIL {text}")
print(f"sdc grades: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
