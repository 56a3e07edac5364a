import argparse
import json
import math
import re
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS = ("Macro", "Pad", "Total")
COMPONENTS = ("internal", "switching", "leakage", "total")
LANE_PORT = re.compile(r"^u_lane[0-3]/[^/]+$")
REQUIRED_CLOCK_CELLS = (("clk_lane", "root"), ("clk_lane", "domain_gate"), ("clk_lane", "gated_tree"),
                        ("clk_lane", "always_on_flop"), ("clk_lane", "gated_flop"))
CLOCK_TOLERANCE = 0.01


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


# Clock cells of the dormant run by clock and place in the tree, from the session's own listing.
def read_clock_cells(path):
    totals = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    for line in lines:
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise ReportError(f"{path}: unparsed line '{line}'")
        try:
            values = [float(field) * 1e3 for field in fields[3:]]
        except ValueError:
            raise ReportError(f"{path}: unparsed line '{line}'")
        if not all(math.isfinite(value) and value >= 0 for value in values):
            raise ReportError(f"{path}: unparsed line '{line}'")
        entry = totals.setdefault((fields[1], fields[2]), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
    for key in REQUIRED_CLOCK_CELLS:
        if key not in totals:
            raise ReportError(f"{path}: no {' '.join(key)} cells")
    return totals


# The four lanes' standard-cell power from levels.tsv: lane, cells, internal, switching, leakage, total (W)
def read_levels(path):
    try:
        lines = [line.split("\t") for line in open(path).read().strip().split("\n")]
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    lanes = {}
    for fields in lines:
        if len(fields) != 6 or not re.fullmatch(r"u_lane[0-3]", fields[0]):
            raise ReportError(f"{path}: line not understood: {chr(9).join(fields)}")
        try:
            cells = int(fields[1])
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            raise ReportError(f"{path}: line not understood: {chr(9).join(fields)}")
        if cells == 0 or any(not math.isfinite(value) or value < 0 for value in values):
            raise ReportError(f"{path}: {fields[0]} has {cells} cells and power {fields[2:]}")
        lanes[fields[0]] = values[3]
    if sorted(lanes) != ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]:
        raise ReportError(f"{path}: lanes {sorted(lanes)}")
    return lanes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "FOLDER"),
                        help="corner and its results; the first corner gives the verdict")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--min-annotated-pct", type=float, required=True)
    options = parser.parse_args()

    runs = {}
    levels = {}
    clock_cells = {}
    failures = []
    try:
        for corner, folder in options.corner:
            for name in ("workload", "dormant"):
                power = read_power(f"{folder}/{name}/power.json")
                annotated, pins = read_annotation(f"{folder}/{name}/annotation.txt")
                runs[(corner, name)] = (power, annotated, pins)
                levels[(corner, name)] = read_levels(f"{folder}/{name}/levels.tsv")
            clock_cells[corner] = read_clock_cells(f"{folder}/dormant/clock_cells.tsv")
    except ReportError as error:
        print(f"FAIL unparsed power report: {error}")
        return 1

    print(f"{'corner':7} {'run':9} {'internal':>10} {'switching':>10} {'leakage':>10} {'cells':>10} {'clock':>10} "
          f"{'annotated pins':>22}")
    for (corner, name), (power, annotated, pins) in runs.items():
        share = 100.0 * annotated / pins if pins else 0.0
        print(f"{corner:7} {name:9} {power['internal']:10.4f} {power['switching']:10.4f} {power['leakage']:10.4f} "
              f"{power['total']:10.4f} {power['clock']:10.4f} {annotated:>9}/{pins:<7} {share:5.1f}%")
        if share < options.min_annotated_pct:
            failures.append(f"{corner} {name} activity annotates {share:.1f}% of the cell pins "
                            f"(at least {options.min_annotated_pct:g}%)")
    print("standard-cell power in mW; clock is the clock network's share")

    # LEVELS
    print(f"{'corner':7} {'run':9} {'lane mean':>10} {'four lanes':>11} {'top':>10}")
    for (corner, name), lanes in levels.items():
        whole = runs[(corner, name)][0]["total"]
        four = sum(lanes.values())
        if four > whole:
            failures.append(f"{corner} {name} lanes {four:.4f} mW exceed the whole {whole:.4f} mW")
        print(f"LEVEL {corner:7} {name:9} {four / 4:10.4f} {four:11.4f} {whole - four:10.4f}")
    for corner, _ in options.corner:
        full = levels[(corner, "workload")]
        idle = levels[(corner, "dormant")]
        lane_full = sum(full.values())
        top_full = runs[(corner, "workload")][0]["total"] - lane_full
        top_idle = runs[(corner, "dormant")][0]["total"] - sum(idle.values())
        if lane_full > 0 and top_full > 0:
            print(f"LEVEL {corner} dormant against full load: lanes {100.0 * sum(idle.values()) / lane_full:.2f}%, "
                  f"top {100.0 * top_idle / top_full:.2f}%")

    # CLOCK CELLS
    # The traced clock cells must add up to sta's own clock group, or the breakdown below is not
    # the clock network that sta reports.
    for corner, totals in clock_cells.items():
        traced = sum(entry[4] for (clock, place), entry in totals.items() if "flop" not in place)
        group = runs[(corner, "dormant")][0]["clock"]
        if abs(traced - group) > CLOCK_TOLERANCE * max(group, 1e-9):
            failures.append(f"{corner} dormant clock cells add up to {traced:.4f} mW, the clock group to "
                            f"{group:.4f} mW")
    verdict_corner = options.corner[0][0]
    totals = clock_cells[verdict_corner]
    print(f"dormant clock cells at {verdict_corner} in mW:")
    print(f"{'clock':11} {'place':15} {'cells':>6} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}")
    for (clock, place), entry in sorted(totals.items()):
        print(f"{clock:11} {place:15} {entry[0]:6} {entry[1]:10.4f} {entry[2]:10.4f} {entry[3]:10.4f} "
              f"{entry[4]:10.4f}")
    for corner, totals in clock_cells.items():
        lane = {place: entry for (clock, place), entry in totals.items() if clock == "clk_lane"}
        network = sum(lane[place][4] for place in lane if "flop" not in place)
        gates = lane["domain_gate"][4] + lane.get("enable_gate", [0, 0.0, 0.0, 0.0, 0.0])[4]
        below = lane["gated_tree"]
        flops = lane["always_on_flop"]
        print(f"CLOCK {corner} dormant clk_lane network {network:.4f} mW: root {lane['root'][4]:.4f}, gates "
              f"{gates:.4f}, below the gates {below[4]:.4f} ({below[3]:.4f} of it leakage); "
              f"{flops[0]} always-on flops {flops[4]:.4f} mW")

    ratios = {}
    for corner, folder in options.corner:
        full = runs[(corner, "workload")][0]["total"]
        dormant = runs[(corner, "dormant")][0]["total"]
        if full <= 0:
            failures.append(f"{corner} full-load power is zero")
        else:
            ratios[corner] = (dormant, full, 100.0 * dormant / full)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    for corner, (dormant, full, ratio) in ratios.items():
        if corner != verdict_corner:
            print(f"note: {corner} dormant standard-cell power {dormant:.4f} mW is {ratio:.2f}% of full load "
                  f"{full:.4f} mW")
    dormant, full, ratio = ratios[verdict_corner]
    verdict = "PASS" if ratio <= options.limit_pct else "FAIL"
    print(f"{verdict} dormant standard-cell power {dormant:.4f} mW is {ratio:.2f}% of full load {full:.4f} mW "
          f"at {verdict_corner} (limit {options.limit_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
