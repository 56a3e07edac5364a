#!/usr/bin/env python3
"""Writes the worst-paths excerpt of a release: the items of sign-off's slack check from a sign-off
run's report.json, and the worst path of a flat timing report, with a header naming the runs.

    scripts/release_paths.py --report build/signoff/empoli_pcs_eco/report.json \
        --flat build/flat_eco/func_FF.log --header "..." > runs/empoli_pcs_release_paths.txt

It fails on a report without a slack check or items, and on a flat log without a path.
"""
import argparse
import json
import sys


def slack_lines(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    if "slack" not in checks:
        sys.exit(f"release_paths: {report_path} has no slack check")
    items = checks["slack"].get("items", [])
    if not items:
        sys.exit(f"release_paths: the slack check of {report_path} has no items")
    width = max(len(item["name"]) for item in items)
    return [f"{item['status']:<5} {item['name']:<{width}}  {item['text']}" for item in items]


def first_path(flat_path):
    """The first full path of an OpenSTA report: from its Startpoint line to its slack line."""
    with open(flat_path) as handle:
        lines = handle.read().splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("Startpoint:")), None)
    if start is None:
        sys.exit(f"release_paths: {flat_path} has no path")
    end = next((i for i in range(start, len(lines)) if "slack" in lines[i]), None)
    if end is None:
        sys.exit(f"release_paths: the first path of {flat_path} has no slack line")
    return lines[start:end + 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True, help="a sign-off run's report.json")
    parser.add_argument("--flat", help="a flat timing log whose first path is printed")
    parser.add_argument("--header", required=True, help="lines before the slack items")
    parser.add_argument("--flat-header", default="", help="lines before the flat path")
    args = parser.parse_args()
    out = [args.header.rstrip(), ""]
    out += slack_lines(args.report)
    if args.flat:
        out += ["", args.flat_header.rstrip(), ""]
        out += first_path(args.flat)
    print("\n".join(out))


if __name__ == "__main__":
    main()
