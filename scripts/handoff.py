#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import time

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
PHYSICAL_CELL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s", re.M)
HELPER = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival::|/signoff/")


class HandoffError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise HandoffError(f"cannot read {path}: {error}")


# IDLE POWER
def idle_power(options):
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "power"))
    from power_ratio import ReportError, read_power

    rows = []
    for corner, folder in options.corner:
        figures = {}
        for run in ("workload", "dormant"):
            path = os.path.join(folder, run, "power.json")
            if not os.path.isfile(path):
                raise HandoffError(f"no idle-power figure at {corner}: {path} is missing "
                                   f"(make check-dormant-power writes it)")
            try:
                figures[run] = read_power(path)
            except ReportError as error:
                raise HandoffError(f"unparsed power report: {error}")
        full = figures["workload"]["total"]
        if full <= 0:
            raise HandoffError(f"full-load power at {corner} is zero")
        dormant = figures["dormant"]
        stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(
            os.path.join(folder, "dormant", "power.json"))))
        rows.append((corner, dormant["total"], full, 100.0 * dormant["total"] / full, dormant["clock"],
                     dormant["leakage"], stamp, folder))

    lines = [
        "Idle power of empoli_pcs with its four lanes, standard cells only (macros left out), from the",
        "dormant and full-load bench runs of make check-dormant-power, whose reports are dated below.",
        "",
        f"{'corner':9}{'dormant mW':>12}{'full mW':>10}{'ratio':>8}{'clock mW':>10}{'leakage mW':>12}  written",
    ]
    for corner, dormant, full, ratio, clock, leakage, stamp, folder in rows:
        lines.append(f"{corner:9}{dormant:12.4f}{full:10.4f}{ratio:7.2f}%{clock:10.4f}{leakage:12.4f}  {stamp} UTC")
    lines.append("")
    for row in rows:
        lines.append(f"{row[0]} reports: {row[7]}")
    lines.append(f"limit: {options.limit_pct:g}% of full load")
    verdict = rows[0][3] <= options.limit_pct
    lines.append(f"{'PASS' if verdict else 'FAIL'} at {rows[0][0]}: {rows[0][3]:.2f}%")
    write(options.out, lines)
    return 0 if verdict else 1


# CONTENT CHECK
def parse_lef(path):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        raise HandoffError(f"{path}: no MACRO with a SIZE")
    pins = {}
    obstructions = set()
    section = None
    layer = None
    for line in text.split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = pins.setdefault(words[1], {"use": None, "shapes": []})
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and len(words) > 1 and isinstance(section, dict):
            section = None
        elif words[0] == "USE" and isinstance(section, dict):
            section["use"] = words[1]
        elif words[0] == "LAYER" and section is not None:
            layer = words[1]
            if section == "OBS":
                obstructions.add(layer)
        elif words[0] == "RECT" and isinstance(section, dict):
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise HandoffError(f"{path}: unparsed line '{line.strip()}'")
            section["shapes"].append((layer, box))
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins, obstructions


def check_lef(path, level, supply_layer, failures):
    name, width, height, pins, obstructions = parse_lef(path)
    if name != level:
        failures.append(f"{path}: macro {name}, expected {level}")
    supplies = {use: [pin for pin, data in pins.items() if data["use"] == use] for use in ("POWER", "GROUND")}
    for use, found in supplies.items():
        if not found:
            failures.append(f"{path}: no {use.lower()} pin")
    for pin in supplies["POWER"] + supplies["GROUND"]:
        layers = sorted({layer for layer, box in pins[pin]["shapes"]})
        if layers != [supply_layer]:
            failures.append(f"{path}: supply pin {pin} on {', '.join(layers) or 'no layer'}, expected "
                            f"{supply_layer} alone")
    tolerance = 0.001
    for pin, data in sorted(pins.items()):
        if data["use"] in ("POWER", "GROUND"):
            continue
        if not data["shapes"]:
            failures.append(f"{path}: pin {pin} has no shape")
            continue
        for layer, (x1, y1, x2, y2) in data["shapes"]:
            if min(x1, y1, width - x2, height - y2) > tolerance:
                failures.append(f"{path}: pin {pin} on {layer} does not reach the outline's edge")
                break
    last = int(supply_layer[1:])
    missing = [f"M{index}" for index in range(1, last + 1) if f"M{index}" not in obstructions]
    if missing:
        failures.append(f"{path}: no obstruction on {', '.join(missing)}")
    return len(pins)


def clock_tree_paths(text, pin):
    block = re.search(r'pin\("' + re.escape(pin) + r'"\)\s*\{(.*?)\n    \}', text, re.S)
    if not block:
        return None
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arc = re.search(r"timing_type\s*:\s*" + kind + r'\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)',
                        block.group(1))
        if arc:
            found[kind] = float(arc.group(1))
    return found


def clock_to_output(text):
    values = [float(value) for value in re.findall(
        r'timing_type\s*:\s*rising_edge\s*;\s*cell_rise\(\w+\)\s*\{\s*index_1\("[^"]*"\);\s*values\("([\d.]+)', text)]
    return sum(values) / len(values) if values else None


def check_libraries(folder, level, clocks, failures):
    delays = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{level}_{corner}.lib")
        text = read_text(path)
        if not re.search(r"^library\s*\(\s*" + re.escape(f"{level}_{corner}") + r"\s*\)", text, re.M):
            failures.append(f"{path}: library is not named {level}_{corner}")
        comment = re.search(r'^\s*comment\s*:\s*"([^"]*)"', text, re.M)
        if not comment or "fakeregfile_128x64" not in comment.group(1) or "estimate" not in comment.group(1):
            failures.append(f"{path}: no note that the register file's timing is an estimate "
                            f"(views written before the note: run the views again)")
        for clock in clocks:
            paths = clock_tree_paths(text, clock)
            if paths is None:
                failures.append(f"{path}: no clock pin {clock}")
            elif len(paths) != 2:
                failures.append(f"{path}: clock pin {clock} lacks its insertion delay (clock tree path arcs)")
        delays[corner] = clock_to_output(text)
        if delays[corner] is None:
            failures.append(f"{path}: no clock-to-output arc")
    if None not in delays.values() and not delays["fast"] < delays["typical"] < delays["slow"]:
        failures.append(f"{folder}: mean clock-to-output does not fall from slow to fast "
                        f"({', '.join(f'{corner} {delays[corner]:.1f}' for corner in CORNERS)} ps)")


def check_constraints(folder, level, failures):
    for mode in MODES:
        path = os.path.join(folder, f"{level}.{mode}.sdc")
        text = read_text(path)
        if "create_clock" not in text:
            failures.append(f"{path}: no clock")
        for number, line in enumerate(text.split("\n"), 1):
            code = line.split("#", 1)[0]
            if HELPER.search(code) or re.match(r"\s*source\s", code):
                failures.append(f"{path}:{number}: needs the sign-off installation: {line.strip()}")


def check_netlists(folder, level, failures):
    logical = read_text(os.path.join(folder, f"{level}.v"))
    physical = read_text(os.path.join(folder, f"{level}_physical.v"))
    for text, name in ((logical, f"{level}.v"), (physical, f"{level}_physical.v")):
        if not re.search(r"^module\s+" + re.escape(level) + r"\b", text, re.M):
            failures.append(f"{name}: no module {level}")
    if PHYSICAL_CELL.search(logical):
        failures.append(f"{level}.v: holds taps, fill or decaps")
    kinds = {match.group(1) for match in PHYSICAL_CELL.finditer(physical)}
    if not {"TAPCELL", "FILLER"} <= kinds and not {"TAPCELL", "DECAP"} <= kinds:
        failures.append(f"{level}_physical.v: lacks taps or fill ({', '.join(sorted(kinds)) or 'none found'})")


def check_parasitics(folder, level, failures):
    for corner in CORNERS:
        path = os.path.join(folder, f"{level}_{corner}.spef")
        try:
            with open(path) as handle:
                head = handle.read(4096)
        except OSError as error:
            failures.append(f"{path}: {error}")
            continue
        if not head.startswith("*SPEF") or not re.search(r'^\*DESIGN\s+"' + re.escape(level) + '"', head, re.M):
            failures.append(f"{path}: no SPEF header for {level}")


def check(options):
    folder = options.folder
    level = options.level
    failures = []
    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_physical.v", "vt_census.txt"]
    expected += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "latency", "spef")]
    expected += [f"{level}.{mode}.sdc" for mode in MODES]
    missing = [name for name in expected if not os.path.isfile(os.path.join(folder, name))
               or os.path.getsize(os.path.join(folder, name)) == 0]
    if missing:
        raise HandoffError(f"{folder}: missing or empty: {', '.join(missing)}")
    pins = check_lef(os.path.join(folder, f"{level}.lef"), level, options.supply_layer, failures)
    check_libraries(folder, level, options.clock, failures)
    check_constraints(folder, level, failures)
    check_netlists(folder, level, failures)
    check_parasitics(folder, level, failures)
    census = read_text(os.path.join(folder, "vt_census.txt"))
    slvt = re.findall(r"^SLVT\s+(\d+)\s", census, re.M)
    if len(slvt) != 2 or set(slvt) != {"0"} or census.count("PASS") != 2:
        failures.append(f"{folder}/vt_census.txt: not two passing censuses with 0 SLVT cells")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS hand-off of {level}: {len(expected)} files, {pins} pins, supply on {options.supply_layer}")
    return 0


# MANIFEST
# Files that a flow stage wrote and the hand-off copies, by level. A hand-off step makes every other
# file from the level's final database.
STAGE_FILES = {
    "pcs_lane": [(re.compile(r"pcs_lane(\.gds|\.lef|_\w+\.lib|_\w+\.latency)$"), "views"),
                 (re.compile(r"pcs_lane_\w+\.spef$"), "final")],
    "empoli_pcs": [(re.compile(r"empoli_pcs(\.gds|_\w+\.spef)$"), "eco_check")],
}
STEPS = [(re.compile(r"\.(lib|latency|lef)$"), "views"), (re.compile(r"\.v$"), "netlists"),
         (re.compile(r"\.sdc$"), "constraints"), (re.compile(r"^vt_census\.txt$"), "netlists"),
         (re.compile(r"^idle_power\.txt$"), "power")]
SOURCE_STAGE = {"pcs_lane": "final", "empoli_pcs": "eco_check"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def stage_run(build, level, stage, labels):
    record = os.path.join(build, level, f"{stage}.done")
    if not os.path.isfile(record):
        raise HandoffError(f"{record} is missing")
    inputs = read_text(record).strip()[:12]
    finished = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(record)))
    commit_file = os.path.join(build, level, f"{stage}.commit")
    commit = read_text(commit_file).strip() if os.path.isfile(commit_file) else "not recorded"
    run = f"{level} {stage} stage, {finished} UTC, inputs {inputs}"
    label = labels.get(f"{level}/{stage}")
    return commit, f"{label} ({run})" if label else run


def manifest(options):
    labels = dict(option.split("=", 1) for option in options.run)
    # A hand-off of an ECO names the ECO's stages in place of the release's
    for option in options.stage:
        key, name = option.split("=", 1)
        level, stage = key.split("/", 1)
        STAGE_FILES[level] = [(pattern, name if found == stage else found) for pattern, found in STAGE_FILES[level]]
        if SOURCE_STAGE[level] == stage:
            SOURCE_STAGE[level] = name
    rows = []
    for level in sorted(os.listdir(options.handoff)):
        folder = os.path.join(options.handoff, level)
        if not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            stage = next((stage for pattern, stage in STAGE_FILES.get(level, []) if pattern.match(name)), None)
            if stage:
                commit, run = stage_run(options.build, level, stage, labels)
            else:
                step = next((step for pattern, step in STEPS if pattern.search(name)), None)
                if step is None:
                    raise HandoffError(f"{path}: no hand-off step makes this file")
                record = os.path.join(options.work, f"{level}-{step}")
                if not os.path.isfile(record):
                    raise HandoffError(f"{record} is missing")
                commit, made = read_text(record).split(None, 1)
                if step == "power":
                    source = "the dormant power check's reports"
                else:
                    source = stage_run(options.build, level, SOURCE_STAGE[level], labels)[1]
                run = f"hand-off {step}, {made.strip()}, on {source}"
            rows.append((f"{level}/{name}", os.path.getsize(path), digest(path), commit, run))
    if not rows:
        raise HandoffError(f"{options.handoff}: no files")
    lines = ["file\tbytes\tsha256\tcommit\trun"]
    lines += ["\t".join(str(field) for field in row) for row in rows]
    write(options.out, lines)
    print(f"manifest: {len(rows)} files")
    return 0


def write(path, lines):
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)
    print("\n".join(lines) if len(lines) < 20 else f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Idle-power report, content check and manifest of the hand-off.")
    commands = parser.add_subparsers(dest="command", required=True)

    power = commands.add_parser("power", help="idle-power figure from the dormant power check's reports")
    power.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "FOLDER"),
                       help="corner and the folder with its workload/ and dormant/ reports; the first judges")
    power.add_argument("--limit-pct", type=float, required=True)
    power.add_argument("--out", required=True)

    content = commands.add_parser("check", help="content of one level's hand-off folder")
    content.add_argument("folder")
    content.add_argument("--level", required=True)
    content.add_argument("--supply-layer", required=True)
    content.add_argument("--clock", action="append", required=True)

    listing = commands.add_parser("manifest", help="every file with the commit and run that made it")
    listing.add_argument("--build", required=True)
    listing.add_argument("--handoff", required=True)
    listing.add_argument("--work", required=True)
    listing.add_argument("--run", action="append", default=[], help="LEVEL/STAGE=RUN, the name of a stage's run in the run records")
    listing.add_argument("--stage", action="append", default=[], help="LEVEL/STAGE=NAME, a stage of an ECO that takes the release stage's place")
    listing.add_argument("--out", required=True)

    options = parser.parse_args()
    try:
        return {"power": idle_power, "check": check, "manifest": manifest}[options.command](options)
    except HandoffError as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
