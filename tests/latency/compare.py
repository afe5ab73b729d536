#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare.py  Bench release-wait count against the parser's decisions
# ----------------------------------------------------------------------------
import re
import sys

DECISION = re.compile(r'PROBE (\d+) (cut|slot) flow (\d+) sequence (\d+)(?: in_order (\d) pending (\d) idle (\d))?$')
ARRIVED = re.compile(r'(\d+): in-order flow (\d+) sequence (\d+) (waits for a release|waits for its own flow\'s slots|cut through)$')
DELIVERED = re.compile(r'(\d+): in-order flow (\d+) sequence (\d+) delivered ([\d.]+) ns after its first word, (.*) \(')
FIGURE = re.compile(r'FIGURE (release_wait_frames|release_wait_ns) ([\d.]+)$')


def check(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print('%s: FAIL %s' % (path, error))
        return False
    name = lines[0] if lines and lines[0].startswith('+') else path
    problems = []
    if not any(line.strip() == 'BENCH PASS' for line in lines):
        problems.append('no BENCH PASS')

    # Parser decisions, taken in order per flow and sequence
    decisions = []
    for line in lines:
        match = DECISION.match(line)
        if match:
            decisions.append({'cycle': int(match[1]), 'kind': match[2], 'key': (int(match[3]), int(match[4])),
                              'in_order': match[5], 'pending': match[6], 'idle': match[7], 'used': False})
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match[1]] = float(match[2])
    if set(figures) != {'release_wait_frames', 'release_wait_ns'}:
        problems.append('release-wait figures missing')

    # Each in-order frame that reached rio_tx, with its decision
    arrivals = {}
    for line in lines:
        match = ARRIVED.match(line)
        if match:
            arrivals.setdefault((int(match[2]), int(match[3])), []).append(int(match[1]))
    frames = []
    for line in lines:
        match = DELIVERED.match(line)
        if not match:
            continue
        key = (int(match[2]), int(match[3]))
        if not arrivals.get(key):
            problems.append('flow %d sequence %d delivered without an arrival line' % key)
            continue
        arrived = arrivals[key].pop(0)
        decision = None
        for candidate in decisions:
            if not candidate['used'] and candidate['key'] == key and candidate['cycle'] >= arrived:
                candidate['used'] = True
                decision = candidate
                break
        if decision is None:
            problems.append('flow %d sequence %d: no parser decision seen' % key)
            continue
        frames.append({'key': key, 'latency': float(match[4]), 'path': match[5].strip(), 'decision': decision})
    if frames and not decisions:
        problems.append('no parser decisions in the log (probe not bound)')

    counted = [f for f in frames if f['path'] == 'waits for a release']
    slotted = [f for f in counted if f['decision']['kind'] == 'slot']
    cut = [f for f in counted if f['decision']['kind'] == 'cut']
    own_pending = 0
    for frame in frames:
        decision = frame['decision']
        if frame['path'] == 'waits for a release' or decision['kind'] == 'cut':
            continue
        if decision['in_order'] == '1' and decision['pending'] == '0' and decision['idle'] == '0':
            problems.append('flow %d sequence %d: slot path behind another flow\'s release, not counted' % frame['key'])
        elif decision['in_order'] == '1' and decision['pending'] == '1':
            own_pending += 1
        elif frame['path'] == 'cut through':
            problems.append('flow %d sequence %d: slot path behind its own flow, taken for cut-through' % frame['key'])

    worst = max([f['latency'] for f in counted], default=0.0)
    worst_slotted = max([f['latency'] for f in slotted], default=0.0)
    if figures.get('release_wait_frames') != len(counted):
        problems.append('printed count %s, delivery lines %d' % (figures.get('release_wait_frames'), len(counted)))
    if figures.get('release_wait_ns') != worst:
        problems.append('printed worst %s ns, delivery lines %.1f ns' % (figures.get('release_wait_ns'), worst))
    if worst != worst_slotted:
        problems.append('worst figure %.1f ns comes from a frame that was cut through' % worst)

    print('%s: counted %d (%d slot path, %d cut through, worst of those %.1f ns), worst %.1f ns; '
          '%d repair frames found their own flow release-pending%s'
          % (name, len(counted), len(slotted), len(cut), max([f['latency'] for f in cut], default=0.0), worst,
             own_pending, ''.join('\n  FAIL ' + p for p in problems)))
    return not problems


def main():
    if len(sys.argv) < 2:
        print('usage: compare.py LOG...')
        return 1
    results = [check(path) for path in sys.argv[1:]]
    print('%d of %d runs agree' % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == '__main__':
    sys.exit(main())
