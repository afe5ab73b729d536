#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# enable_short.py  A gate enable left short of one load term
# ----------------------------------------------------------------------------
"""Usage: enable_short.py FILE 'ENABLE EXPRESSION'

Finds the one clock gate of FILE whose enable is ENABLE EXPRESSION, drops
the last term of its top-level OR, and rewrites FILE. Exits 1 when the
expression is not found exactly once or has no OR to shorten.
"""
import re
import sys


def top_level_terms(expression):
    terms, depth, current = [], 0, ""
    for character in expression:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "|" and depth == 0:
            terms.append(current.strip())
            current = ""
        else:
            current += character
    terms.append(current.strip())
    return terms


path, expression = sys.argv[1:3]
text = open(path).read()
pattern = re.compile(r"(\.enable\s*\(\s*)" + re.escape(expression) + r"(\s*\))")
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"enable_short: '{expression}' is a gate enable {len(found)} times in {path}, not once")
terms = top_level_terms(expression)
if len(terms) < 2:
    sys.exit(f"enable_short: '{expression}' has no top-level OR to shorten")
shortened = " | ".join(terms[:-1])
text = pattern.sub(lambda m: m.group(1) + shortened + m.group(2), text)
open(path, "w").write(text)
print(f"{path}: enable '{expression}' shortened to '{shortened}' (load term '{terms[-1]}' dropped)")
