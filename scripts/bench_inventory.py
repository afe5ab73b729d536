#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_inventory.py  The top-level bench's checks, version 2 against version 3
# ----------------------------------------------------------------------------
# Usage (from the repository root):
#   scripts/bench_inventory.py --dump tests/bench_v2_checks.tsv [--old REV]
#   scripts/bench_inventory.py --old-list tests/bench_v2_checks.tsv --new FILE --rst OUT
#   scripts/bench_inventory.py --selftest
# --dump writes the checks of the bench at commit REV (ee2112a, release 2.2,
# bench version 2) with their routine, line and runs, one call a line; the
# committed list is generated so, and the comparison reads it, so that it
# needs no git history.
#
# A check of the bench is one call of fail(...) or bench::fail(...) in
# tb/jota_erb_tb.sv; its key is the call's message text (the first string
# literal, white space folded). The script finds the routine (task or
# function) that holds each call, follows the calls between routines, and
# from the run dispatch (case (test_name)) and design.json's plusargs gives
# the runs that reach each check. Code outside every routine (always and
# initial blocks) and the routines called after the dispatch reach every
# run.
#
# It fails (exit 1) when a check of the old bench is missing from the new one
# (fewer calls of its text), or when the runs that reach a check's text in
# the old bench are not all reached in the new one. It also fails when a
# file can't be read, the dispatch is not found, or a plusargs entry names a
# test that the dispatch does not know. It writes the table of every old
# check with its place in the new bench (reStructuredText) to --rst, and
# prints one line per failure and a verdict line:
#   BENCH_INVENTORY PASS  N checks of version 2 kept; M new checks
#   BENCH_INVENTORY FAIL  K problems
#
# Limits: the reach inside a routine (loop bounds, conditions, the flows and
# cycles a check sees) is not compared; only that each check still exists and
# is still called from the same runs. The run names are the plusargs entries
# of the design description.

import argparse
import json
import re
import subprocess
import sys
import tempfile
import os

ROUTINE = re.compile(
    r'^\s*(?:static\s+|virtual\s+|protected\s+|local\s+)*(task|function)\s+(?:automatic\s+|static\s+)?'
    r'(?:[\w:\[\]\s$-]*?\s)?(\w+)\s*[(;]')
END = re.compile(r'^\s*(endtask|endfunction)\b')
FAIL = re.compile(r'(?<![\w.])(?:bench::)?fail\s*\(')
STRING = re.compile(r'"((?:[^"\\]|\\.)*)"')
WORD = re.compile(r'\b(\w+)\b')


def strip_comment(line):
    """The line without a // comment (strings with // are not expected)."""
    out, in_string = [], False
    i = 0
    while i < len(line):
        c = line[i]
        if c == '"' and (i == 0 or line[i - 1] != '\\'):
            in_string = not in_string
        if not in_string and line.startswith('//', i):
            break
        out.append(c)
        i += 1
    return ''.join(out)


def parse_bench(text):
    """Routines with their bodies and the fail calls with their routine."""
    lines = text.split('\n')
    routines = {}          # name -> list of body strings
    checks = []            # (message, routine or None, line number)
    current = None
    body = []
    outside = []           # code outside every routine
    for number, raw in enumerate(lines, 1):
        line = strip_comment(raw)
        if current is None:
            m = ROUTINE.match(line)
            if m and not line.strip().startswith('extern') and 'pure virtual' not in line:
                current = m.group(2)
                body = [line]
                # a one-line prototype ends here
                if line.rstrip().endswith(';') and not re.search(r'\(.*', line):
                    current = None
                continue
            outside.append((number, line))
        else:
            body.append(line)
            if END.match(line):
                routines.setdefault(current, []).append('\n'.join(body))
                current = None
                continue
        for m in FAIL.finditer(line):
            # the message is the first string literal of the call; it may sit
            # on a following line
            tail = line[m.end():] + ' ' + ' '.join(strip_comment(x) for x in lines[number:number + 3])
            s = STRING.search(tail)
            if not s:
                raise ValueError(f'line {number}: fail call without a message string')
            message = ' '.join(s.group(1).split())
            checks.append((message, current, number))
    if current is not None:
        raise ValueError(f'routine {current} has no end')
    return routines, checks, outside


def dispatch(text):
    """Test name -> routines called in its case item; routines after the case."""
    m = re.search(r'case\s*\(\s*test_name\s*\)(.*?)endcase(.*?)\$finish', text, re.S)
    if not m:
        raise ValueError('no case (test_name) dispatch found')
    items = {}
    body = '\n'.join(strip_comment(x) for x in m.group(1).split('\n'))
    for im in re.finditer(r'"(\w+)"\s*:\s*(begin.*?\bend\b|[^;]*;)', body, re.S):
        items[im.group(1)] = set(WORD.findall(im.group(2)))
    after = set(WORD.findall('\n'.join(strip_comment(x) for x in m.group(2).split('\n'))))
    return items, after


def closure(start, routines):
    """Every routine reached from the names in start."""
    calls = {}
    for name, bodies in routines.items():
        words = set()
        for b in bodies:
            words |= set(WORD.findall(b))
        calls[name] = {w for w in words if w in routines and w != name}
    seen = set()
    todo = [w for w in start if w in routines]
    while todo:
        n = todo.pop()
        if n in seen:
            continue
        seen.add(n)
        todo.extend(calls[n] - seen)
    return seen


def runs_of(design):
    names = []
    for entry in design['bench']['plusargs']:
        m = re.search(r'\+test=(\w+)', entry)
        if not m:
            raise ValueError(f'plusargs entry without +test: {entry}')
        name = ','.join(a.lstrip('+') for a in entry.split())
        names.append((name, m.group(1)))
    return names


def reach(text, design):
    """message -> list of (routine, line, set of runs) for each fail call."""
    routines, checks, outside = parse_bench(text)
    items, after = dispatch(text)
    # code outside the routines, without the dispatch's case items, which
    # reach their own runs only
    outside_text = '\n'.join(line for _, line in outside)
    outside_text = re.sub(r'case\s*\(\s*test_name\s*\).*?endcase', '', outside_text, flags=re.S)
    outside_words = set(WORD.findall(outside_text))
    everywhere = closure(outside_words | after, routines)
    per_run = {}
    for run, test in runs_of(design):
        if test not in items:
            raise ValueError(f'run {run}: the dispatch has no test {test}')
        per_run[run] = closure(items[test], routines) | everywhere
    result = {}
    for message, routine, line in checks:
        if routine is None:
            runs = set(per_run)
        else:
            runs = {r for r, reached in per_run.items() if routine in reached}
        result.setdefault(message, []).append((routine or 'always/initial', line, runs))
    return result


def compare(old, new, run_order):
    problems = []
    rows = []
    for message in sorted(old, key=lambda m: min(x[1] for x in old[m])):
        o = old[message]
        n = new.get(message, [])
        o_runs = set().union(*(x[2] for x in o))
        n_runs = set().union(*(x[2] for x in n)) if n else set()
        status = 'kept'
        if len(n) < len(o):
            status = f'MISSING ({len(o)} calls, now {len(n)})'
            problems.append(f'check "{message[:100]}": {len(o)} calls in version 2, {len(n)} now')
        lost = o_runs - n_runs
        if lost and n:
            status = 'FEWER RUNS'
            problems.append(f'check "{message[:100]}": no longer reached by {", ".join(sorted(lost))}')
        elif n_runs - o_runs and status == 'kept':
            status = 'kept, more runs'
        order = lambda runs: ('all %d runs' % len(run_order) if set(run_order) <= runs
                              else ', '.join(r for r in run_order if r in runs) or 'none')
        rows.append((message, ', '.join(sorted({x[0] for x in o})), order(o_runs),
                     ', '.join(sorted({x[0] for x in n})) or '-', order(n_runs), status))
    added = sorted(set(new) - set(old))
    return problems, rows, added


def write_rst(path, rows, added, new, run_order, old_name):
    def cell(s):
        return s.replace('`', "'").replace('|', '/').replace('*', '\\*')
    out = []
    out.append('.. Generated by scripts/bench_inventory.py (make bench-inventory) from')
    out.append('.. tests/bench_v2_checks.tsv and tb/jota_erb_tb.sv; do not edit.')
    out.append('')
    title = f'Checks of {old_name}, and their place in version 3'
    out.append(title)
    out.append('-' * len(title))
    out.append('')
    out.append('.. list-table::')
    out.append('   :header-rows: 1')
    out.append('')
    out.append('   * - Check (message text)')
    out.append('     - Version 2 routine')
    out.append('     - Version 2 runs')
    out.append('     - Version 3 routine')
    out.append('     - Version 3 runs')
    out.append('     - Status')
    for message, o_r, o_runs, n_r, n_runs, status in rows:
        out.append(f'   * - {cell(message)}')
        for c in (o_r, o_runs, n_r, n_runs, status):
            out.append(f'     - {cell(c)}')
    out.append('')
    out.append('New checks of version 3')
    out.append('-' * len('New checks of version 3'))
    out.append('')
    out.append('.. list-table::')
    out.append('   :header-rows: 1')
    out.append('')
    out.append('   * - Check (message text)')
    out.append('     - Routine')
    out.append('     - Runs')
    for message in added:
        n = new[message]
        runs = set().union(*(x[2] for x in n))
        out.append(f'   * - {cell(message)}')
        out.append(f'     - {cell(", ".join(sorted({x[0] for x in n})))}')
        out.append('     - ' + ('all %d runs' % len(run_order) if set(run_order) <= runs
                                 else ', '.join(r for r in run_order if r in runs) or 'none'))
    out.append('')
    with open(path, 'w') as f:
        f.write('\n'.join(out))


def old_text(rev):
    return subprocess.run(['git', 'show', f'{rev}:tb/jota_erb_tb.sv'], check=True,
                          capture_output=True, text=True).stdout


def dump(old_rev, design_file, path):
    design = json.load(open(design_file))
    old = reach(old_text(old_rev), design)
    run_order = [r for r, _ in runs_of(design)]
    with open(path, 'w') as f:
        f.write(f'# Generated by scripts/bench_inventory.py --dump from tb/jota_erb_tb.sv at {old_rev}\n')
        f.write('# and the runs of ' + design_file + '; do not edit. Columns: message, routine, line, runs\n')
        for message, calls in old.items():
            for routine, line, runs in calls:
                if '\t' in message:
                    raise ValueError('a message holds a tab')
                f.write(f'{message}\t{routine}\t{line}\t{" ".join(r for r in run_order if r in runs)}\n')
    print(f'BENCH_INVENTORY DUMP  {sum(len(v) for v in old.values())} checks written to {path}')
    return 0


def read_list(path):
    old = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if line.startswith('#'):
                continue
            parts = line.rstrip('\n').split('\t')
            if len(parts) != 4:
                raise ValueError(f'{path}:{number}: not four tab-separated columns')
            message, routine, row, runs = parts
            old.setdefault(message, []).append((routine, int(row), set(runs.split())))
    if not old:
        raise ValueError(f'{path}: no check listed')
    return old


def run(old_list, new_file, design_file, rst):
    design = json.load(open(design_file))
    run_order = [r for r, _ in runs_of(design)]
    old = read_list(old_list)
    old_rev = 'bench version 2, release 2.2, commit ee2112a'
    new = reach(open(new_file).read(), design)
    problems, rows, added = compare(old, new, run_order)
    if rst:
        write_rst(rst, rows, added, new, run_order, old_rev)
    for p in problems:
        print('FAIL ' + p)
    total = sum(len(v) for v in old.values())
    if problems:
        print(f'BENCH_INVENTORY FAIL  {len(problems)} problems')
        return 1
    print(f'BENCH_INVENTORY PASS  {total} checks of version 2 ({len(old)} texts) kept; '
          f'{len(added)} new check texts')
    return 0


def selftest():
    """The comparison fails on a bench with one check taken out and on one
    whose check moved out of a run's reach, and passes on the same text."""
    design = {'bench': {'plusargs': ['+test=a', '+test=b']}}
    base = '''
module t;
  task automatic helper();
    bench::fail($sformatf("helper check %0d", 1));
  endtask
  task automatic test_a();
    helper();
    fail("a check");
  endtask
  task automatic test_b();
    helper();
  endtask
  initial begin
    case (test_name)
      "a": test_a();
      "b": test_b();
    endcase
    $finish;
  end
endmodule
'''
    status = 0
    old = reach(base, design)
    same, _, _ = compare(old, reach(base, design), ['test=a', 'test=b'])
    dropped, _, _ = compare(old, reach(base.replace('fail("a check");', ''), design), ['test=a', 'test=b'])
    narrowed, _, _ = compare(old, reach(base.replace('"b": test_b();', '"b": begin end'), design),
                             ['test=a', 'test=b'])
    for name, problems, want in (('same bench', same, 0), ('check removed', dropped, 1),
                                 ('run b no longer reaches helper', narrowed, 1)):
        ok = (len(problems) > 0) == bool(want)
        print(f'SELFTEST {name}: {"ok" if ok else "WRONG"} ({"; ".join(problems) or "no problem"})')
        status |= not ok
    print('BENCH_INVENTORY SELFTEST ' + ('PASS' if status == 0 else 'FAIL'))
    return status


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', default='ee2112a', help='commit of version 2, for --dump')
    parser.add_argument('--old-list', default='tests/bench_v2_checks.tsv')
    parser.add_argument('--dump')
    parser.add_argument('--new', default='tb/jota_erb_tb.sv')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--rst')
    parser.add_argument('--selftest', action='store_true')
    args = parser.parse_args()
    try:
        if args.selftest:
            sys.exit(selftest())
        if args.dump:
            sys.exit(dump(args.old, args.design, args.dump))
        sys.exit(run(args.old_list, args.new, args.design, args.rst))
    except (OSError, ValueError, subprocess.CalledProcessError, KeyError) as e:
        print(f'BENCH_INVENTORY FAIL  cannot run: {e}')
        sys.exit(1)
