import argparse
import json
import math
import re
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS = ("Macro", "Pad", "Total")
COMPONENTS = ("internal", "switching", "leakage", "total")
LANE_PORT = re.compile(r"^u_lane[0-3]/[^/]+$")


class ReportError(Exception):
    pass


def read_power(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    groups = {}
    for group in CELL_GROUPS + OTHER_GROUPS:
        if group not in report:
            raise ReportError(f"{path}: no {group} group")
        values = {}
        for component in COMPONENTS:
            value = report[group].get(component)
            if not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
                raise ReportError(f"{path}: {group} {component} is {value!r}")
            values[component] = value * 1e3
        groups[group] = values
    standard = {component: sum(groups[group][component] for group in CELL_GROUPS) for component in COMPONENTS}
    whole = standard["total"] + groups["Macro"]["total"] + groups["Pad"]["total"]
    if abs(whole - groups["Total"]["total"]) > 1e-3 * max(whole, 1e-9):
        raise ReportError(f"{path}: groups add up to {whole:.6f} mW, total is {groups['Total']['total']:.6f} mW")
    standard["clock"] = groups["Clock"]["total"]
    return standard


# Pins of the lane instances are hierarchical, carry no power of their own and take no activity.
def read_annotation(path):
    section = None
    annotated = 0
    unannotated = 0
    origins = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    for line in lines:
        if line.strip() == "Annotated pins:":
            section = "annotated"
        elif line.strip() == "Unannotated pins:":
            section = "unannotated"
        elif not line.strip() or section is None:
            continue
        elif section == "annotated":
            fields = line.split()
            if len(fields) != 2:
                raise ReportError(f"{path}: unparsed line '{line}'")
            origins[fields[0]] = origins.get(fields[0], 0) + 1
            annotated += fields[0] == "vcd"
        elif not LANE_PORT.match(line.strip()):
            unannotated += 1
    if section != "unannotated":
        raise ReportError(f"{path}: no pin listings")
    if set(origins) - {"vcd"}:
        raise ReportError(f"{path}: activity from other origins {origins}")
    pins = annotated + unannotated
    return annotated, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True)
    parser.add_argument("--dormant", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--min-annotated-pct", type=float, required=True)
    options = parser.parse_args()

    runs = {}
    failures = []
    try:
        for name, directory in (("workload", options.workload), ("dormant", options.dormant)):
            power = read_power(f"{directory}/power.json")
            annotated, pins = read_annotation(f"{directory}/annotation.txt")
            runs[name] = (power, annotated, pins)
    except ReportError as error:
        print(f"FAIL unparsed power report: {error}")
        return 1

    print(f"{'run':10} {'internal':>10} {'switching':>10} {'leakage':>10} {'cells':>10} {'clock':>10} "
          f"{'annotated pins':>22}")
    for name, (power, annotated, pins) in runs.items():
        share = 100.0 * annotated / pins if pins else 0.0
        print(f"{name:10} {power['internal']:10.4f} {power['switching']:10.4f} {power['leakage']:10.4f} "
              f"{power['total']:10.4f} {power['clock']:10.4f} {annotated:>9}/{pins:<7} {share:5.1f}%")
        if share < options.min_annotated_pct:
            failures.append(f"{name} activity annotates {share:.1f}% of the cell pins "
                            f"(at least {options.min_annotated_pct:g}%)")
    print("standard-cell power in mW at the typical corner; clock is the clock network's share")

    full = runs["workload"][0]["total"]
    dormant = runs["dormant"][0]["total"]
    if full <= 0:
        failures.append("full-load power is zero")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    ratio = 100.0 * dormant / full
    verdict = "PASS" if ratio <= options.limit_pct else "FAIL"
    print(f"{verdict} dormant standard-cell power {dormant:.4f} mW is {ratio:.2f}% of full load {full:.4f} mW "
          f"(limit {options.limit_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
