#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# nets_rerouted.py  Nets whose wiring differs between two DEF files
# ----------------------------------------------------------------------------
"""Usage: nets_rerouted.py BASE.def CHANGED.def [RST_OUT [NAMES_OUT]]

Nets are matched by name. A net is rerouted when its wire segments differ
as a set; its connections are compared apart. Special nets are compared
the same way.
"""

import sys

WIRE_KEYS = {"ROUTED", "FIXED", "COVER", "NOWIRE"}


class Failure(Exception):
    pass


# Statements of one section, each up to its closing ';'
def sections(path):
    found = {"NETS": {}, "SPECIALNETS": {}}
    section = None
    statement = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in found and len(words) >= 2:
                    section = words[0]
                    declared = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise Failure(f"{path}:{number}: {section} ends inside a statement")
                if len(found[section]) != declared:
                    raise Failure(f"{path}: {section} declares {declared} nets, holds {len(found[section])}")
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 3:
                    raise Failure(f"{path}:{number}: unread statement '{' '.join(statement[:6])}'")
                found[section][statement[1]] = parse(statement[2:-1])
                statement = []
    if section is not None:
        raise Failure(f"{path}: no END {section}")
    if not found["NETS"]:
        raise Failure(f"{path}: no NETS section")
    return found


def parse(words):
    """Connections and wire segments of one net."""
    connections = []
    at = 0
    while at < len(words) and words[at] == "(":
        close = words.index(")", at)
        connections.append(" ".join(words[at + 1:close]))
        at = close + 1
    segments = []
    current = None
    while at < len(words):
        word = words[at]
        if word == "+" and at + 1 < len(words):
            key = words[at + 1]
            if key in WIRE_KEYS:
                current = [key]
                segments.append(current)
                at += 2
                continue
            current = None
            at += 2
            continue
        if word == "NEW" and current is not None:
            current = [current[0]]
            segments.append(current)
        elif current is not None:
            current.append(word)
        at += 1
    return sorted(connections), sorted(" ".join(segment) for segment in segments)


# Compare
def compare(base, changed, section):
    mine, theirs = base[section], changed[section]
    both = mine.keys() & theirs.keys()
    rerouted = sorted(name for name in both if mine[name][1] != theirs[name][1])
    reconnected = sorted(name for name in both if mine[name][0] != theirs[name][0])
    return {
        "base": len(mine),
        "changed": len(theirs),
        "rerouted": rerouted,
        "reconnected": reconnected,
        "removed": sorted(mine.keys() - theirs.keys()),
        "added": sorted(theirs.keys() - mine.keys()),
    }


def table(rows):
    heads = ("Nets", "Signal", "Special")
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(heads)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) not in (3, 4, 5):
        raise SystemExit(__doc__)
    base_path, changed_path = sys.argv[1:3]
    try:
        base, changed = sections(base_path), sections(changed_path)
    except (Failure, OSError, ValueError) as error:
        print(f"nets rerouted: FAIL {error}")
        sys.exit(1)
    signal, special = compare(base, changed, "NETS"), compare(base, changed, "SPECIALNETS")

    rows = [
        ("in the base", str(signal["base"]), str(special["base"])),
        ("in the change", str(signal["changed"]), str(special["changed"])),
        ("rerouted (wiring differs)", str(len(signal["rerouted"])), str(len(special["rerouted"]))),
        ("connections changed", str(len(signal["reconnected"])), str(len(special["reconnected"]))),
        ("only in the base", str(len(signal["removed"])), str(len(special["removed"]))),
        ("only in the change", str(len(signal["added"])), str(len(special["added"]))),
    ]
    print(f"nets rerouted: {base_path} against {changed_path}")
    print("\n".join(table(rows)))
    for key, text in (("rerouted", "rerouted"), ("reconnected", "with changed connections"),
                      ("added", "only in the change"), ("removed", "only in the base")):
        names = signal[key]
        if names:
            print(f"signal nets {text}: {' '.join(names[:12])}{' ...' if len(names) > 12 else ''}")
        if special[key]:
            print(f"special nets {text}: {' '.join(special[key])}")
    print(f"nets rerouted: {len(signal['rerouted'])} signal nets and {len(special['rerouted'])} special nets")

    if len(sys.argv) >= 4:
        out = [
            ".. Generated by scripts/nets_rerouted.py; do not edit.",
            "",
            f"Nets of {changed_path} against {base_path}, matched by name:",
            "",
            *table(rows),
            "",
        ]
        with open(sys.argv[3], "w") as channel:
            channel.write("\n".join(out))
    if len(sys.argv) == 5:
        with open(sys.argv[4], "w") as channel:
            for key in ("rerouted", "reconnected", "added", "removed"):
                for name in signal[key]:
                    channel.write(f"{key} {name}\n")
                for name in special[key]:
                    channel.write(f"{key} special {name}\n")


if __name__ == "__main__":
    main()
