#!/usr/bin/env python3
"""Short excerpt of a sign-off run for runs/signoff/: the run's log without its notes, then the
items of report.json that the records quote (slack, drop, power, layout checks, coverage, mutants,
levels and goals).

    signoff_excerpt.py LOG REPORT_JSON > runs/signoff/NAME.txt
"""
import json
import sys

CHECKS = ["slack", "clocks", "ir", "power", "drc", "lvs", "coverage", "mutants", "levels", "goals"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    log_path, report_path = sys.argv[1:]
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    if len(verdicts) != 1:
        sys.exit(f"signoff_excerpt: {log_path} has {len(verdicts)} verdict lines, not one")
    with open(report_path) as stream:
        report = json.load(stream)
    if not verdicts[0].startswith(f"SIGNOFF {report['verdict']}"):
        sys.exit(f"signoff_excerpt: the log's verdict and report.json's ({report['verdict']}) differ")
    for line in lines:
        if line.lstrip().startswith("note:") or line.startswith("signoff run ") or line.startswith("make"):
            continue
        if line.startswith("rc="):
            continue
        print(line)
    print()
    print("selected items of report.json")
    for name in CHECKS:
        check = report["checks"].get(name)
        if check is None:
            continue
        for item in check["items"]:
            print(f"{name:<10} {item['status']:<5} {item['name']}: {item['text']}")


if __name__ == "__main__":
    main()
