#!/usr/bin/env python3
# ==========================================================================
# run_bench.py
# Runs every bench run that design.json lists
# ==========================================================================

import json
import pathlib
import subprocess
import sys
import time

binary, folder = sys.argv[1], pathlib.Path(sys.argv[2])
design_file = pathlib.Path(sys.argv[3] if len(sys.argv) > 3 else "design.json")
design = json.loads(design_file.read_text())
period = design["clocks"][0]["period_ns"]

# Runs side by side, one log each
jobs = []
for plusargs in design["bench"]["plusargs"]:
    name = plusargs.replace("+", "").replace(" ", ",")
    log = folder / f"{name}.log"
    command = [binary, *plusargs.split(), f"+period_ns={period}"]
    jobs.append((name, log, time.time(), subprocess.Popen(command, stdout=log.open("w"), stderr=subprocess.STDOUT)))

# Verdict: the last line that the bench printed
failed = 0
for name, log, start, job in jobs:
    code = job.wait()
    lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
    last = lines[-1] if lines else "(no output)"
    passed = code == 0 and last == "BENCH PASS"
    failed += not passed
    print(f"{'pass' if passed else 'FAIL'}  {name:32s} {time.time() - start:6.1f} s  {last}")
sys.exit(1 if failed else 0)
