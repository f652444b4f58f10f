"""Judges a sign-off report in which a check must fail in the named bench runs, on every netlist, and nowhere
else. Exits 0 when it does, 1 otherwise, with the items that decided it."""

import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: failed_runs.py REPORT CHECK RUN...")
    report, check, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
    items = json.load(open(report))["checks"][check]["items"]
    failed = sorted(item["name"] for item in items if item["status"] != "pass")
    netlists = sorted({item["name"].split("/")[0] for item in items if "/" in item["name"]})
    print("failed:", ", ".join(failed) or "none")
    expected = {f"{netlist}/{run}" for netlist in netlists for run in runs}
    problems = []
    if not netlists:
        problems.append(f"no run of {check} names a netlist")
    problems += [f"{name} passed" for name in sorted(expected - set(failed))]
    problems += [f"{name} failed too" for name in failed if name not in expected]
    for problem in problems:
        print(problem)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
