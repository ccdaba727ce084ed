#!/usr/bin/env python3
"""Short excerpt of a sign-off run for runs/signoff/: the run's verdict line from LOG, one line a
check from report.json, then the items of report.json that the records quote (frozen comparison, slack, drop, power,
layout checks, coverage, mutants, levels and goals).

LOG may hold several runs, as make signoff's output does with the tops' runs side by side: the
verdict line is the one that names the report's design.

    signoff_excerpt.py LOG REPORT_JSON > runs/signoff/NAME.txt
"""
import json
import re
import sys

CHECKS = ["frozen", "slack", "clocks", "ir", "power", "drc", "lvs", "coverage", "mutants", "levels", "goals"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    log_path, report_path = sys.argv[1:]
    with open(report_path) as stream:
        report = json.load(stream)
    name = report["name"]
    pattern = re.compile(rf"^SIGNOFF [A-Z]+ {re.escape(name)}[ :]")
    with open(log_path) as log:
        verdicts = [line.rstrip("\n") for line in log if pattern.match(line)]
    if len(verdicts) != 1:
        sys.exit(f"signoff_excerpt: {log_path} has {len(verdicts)} verdict lines for {name}, not one")
    if not verdicts[0].startswith(f"SIGNOFF {report['verdict']} "):
        sys.exit(f"signoff_excerpt: the log's verdict and report.json's ({report['verdict']}) differ")
    print(f"signoff {report['version']}: {name}, report.json of the run")
    for check, result in sorted(report["checks"].items(), key=lambda entry: entry[1].get("seconds") or 0):
        items = result.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        status = result["status"].upper()
        if status == "N/A" or status == "NA":
            status = "N/A"
        detail = f"{passed} of {len(items)} items passed" if items else "; ".join(result.get("notes", []))[:100]
        print(f"{status:<5} {check:<12} {detail}, {result.get('seconds') or 0:.0f} s")
    print(verdicts[0])
    print()
    print("selected items of report.json")
    for check_name in CHECKS:
        check = report["checks"].get(check_name)
        if check is None:
            continue
        for item in check["items"]:
            print(f"{check_name:<10} {item['status']:<5} {item['name']}: {item['text']}")


if __name__ == "__main__":
    main()
