#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_runs.py  Every bench run of a design description, one line each
# ----------------------------------------------------------------------------
"""Run a built bench with each plusargs entry of design.json.

Usage: bench_runs.py DESIGN_JSON BENCH LOG_DIR

Each run starts from Verilator's seed 1, as the sign-off bench does, with
+period_ns of the first clock last. A run passes when its log holds
BENCH PASS and no BENCH FAIL. Exits 1 if any run fails.
"""

import concurrent.futures
import json
import os
import subprocess
import sys

design_file, bench, log_dir = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.load(open(design_file))
period = design["clocks"][0]["period_ns"]
runs = design["bench"]["plusargs"]
os.makedirs(log_dir, exist_ok=True)


def run(index, plusargs):
    log = os.path.join(log_dir, f"run_{index}.log")
    command = [bench, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    passed = "BENCH PASS" in text and "BENCH FAIL" not in text
    first_error = next((line for line in text.splitlines() if line.startswith("ERROR")), "")
    return plusargs, passed, status, first_error


# Four runs at a time, as sign-off runs them with -j 4
with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
    results = list(pool.map(lambda item: run(*item), enumerate(runs)))

failed = 0
for plusargs, passed, status, first_error in results:
    verdict = "PASS" if passed else "FAIL"
    failed += not passed
    detail = f" (exit {status}) {first_error}" if not passed else ""
    print(f"bench {plusargs}: {verdict}{detail}")
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
