#!/usr/bin/env python3
# ==========================================================================
# latency.py
# Request and result latencies from the bench log
# ==========================================================================

import argparse
import re
import sys

LIMITS = {"latency_request_issue": 5, "latency_result_response": 7}


def main():
    parser = argparse.ArgumentParser(description="Hold the latency figures of a bench run to their limits.")
    parser.add_argument("log", help="log of the +test=latency run")
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            text = log.read()
    except OSError as error:
        print(f"FAIL  latency: cannot run, {error}")
        return 1
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}
    missing = [name for name in LIMITS if name not in figures]
    if missing or not re.search(r"^BENCH PASS$", text, re.M):
        print(f"FAIL  latency: cannot run, the run did not pass or gave no {', '.join(missing) or 'figures'}")
        return 1

    failed = 0
    for name, limit in LIMITS.items():
        verdict = "PASS" if figures[name] <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"FIGURE {name} {figures[name]}")
        print(f"{verdict}  {name} {figures[name]} cycles (limit {limit})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
