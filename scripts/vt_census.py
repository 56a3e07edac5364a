#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
ALLOWED = {"RVT", "LVT"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                "tri", "wand", "wor", "parameter", "localparam", "defparam", "genvar"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*(?:\[[^\]]*\]\s*)?\(", re.S)


def fail(code, message):
    print(f"vt_census: {message}", file=sys.stderr)
    sys.exit(code)


def strip(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


class NetlistError(Exception):
    pass


def read_instances(paths):
    """{module: [(type, name, connections)]} over every file."""
    modules = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8") as handle:
                text = strip(handle.read())
        except (OSError, UnicodeDecodeError) as error:
            raise NetlistError(f"cannot read {path}: {error}")
        bodies = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, flags=re.S)
        rest = re.sub(r"\bmodule\s+" + IDENTIFIER + r".*?\bendmodule\b", " ", text, flags=re.S)
        if rest.strip():
            raise NetlistError(f"{path}: text outside any module: {rest.strip()[:60]!r}")
        if not bodies:
            raise NetlistError(f"{path}: no module found")
        for name, body in bodies:
            header, _, statements = body.partition(";")
            instances = []
            for statement in statements.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                keyword = statement.split(None, 1)[0]
                if keyword in DECLARATIONS:
                    continue
                match = INSTANCE.match(statement)
                if not match:
                    raise NetlistError(f"{path}: module {name}: statement not understood: {statement[:60]!r}")
                instances.append((match.group(1), match.group(2), statement[match.end() - 1:]))
            modules[name] = instances
    return modules


def read_modules(paths):
    """{module: Counter(type: count)} over every file."""
    try:
        instances = read_instances(paths)
    except NetlistError as error:
        fail(2, str(error))
    return {name: Counter(kind for kind, _, _ in members) for name, members in instances.items()}


def flatten(modules, top, cache, stack=()):
    """Counter of leaf types under one copy of module top."""
    if top in cache:
        return cache[top]
    if top in stack:
        fail(2, f"module {top} instantiates itself")
    leaves = Counter()
    for kind, count in modules[top].items():
        if kind in modules:
            for leaf, number in flatten(modules, kind, cache, stack + (top,)).items():
                leaves[leaf] += count * number
        else:
            leaves[kind] += count
    cache[top] = leaves
    return leaves


def main():
    parser = argparse.ArgumentParser(description="Count netlist cells per Vt flavour; fail on any cell outside RVT and LVT.")
    parser.add_argument("netlists", nargs="+", help="structural Verilog; a hardened block's netlist may follow the top's")
    parser.add_argument("--top", help="top module (default: the one module that no other instantiates)")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlists)
    top = arguments.top
    if top is None:
        used = {kind for counts in modules.values() for kind in counts}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            fail(2, f"cannot choose a top module among {roots}; name one with --top")
        top = roots[0]
    if top not in modules:
        fail(2, f"top module {top} not found")

    leaves = flatten(modules, top, {})
    flavours = Counter()
    macros = Counter()
    for kind, count in leaves.items():
        match = CELL.search(kind)
        if match:
            flavours[FLAVOURS[match.group(1)]] += count
        else:
            macros[kind] += count

    cells = sum(flavours.values())
    print(f"Vt census of {top}")
    print(f"{'flavour':<10}{'cells':>10}{'share':>9}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        share = 100.0 * flavours[flavour] / cells if cells else 0.0
        print(f"{flavour:<10}{flavours[flavour]:>10}{share:>8.2f}%")
    print(f"{'total':<10}{cells:>10}")
    for kind, count in sorted(macros.items()):
        print(f"macro     {count:>10}  {kind}")

    if cells == 0:
        fail(2, "no standard cells found")
    banned = {flavour: flavours[flavour] for flavour in flavours if flavour not in ALLOWED and flavours[flavour]}
    if banned:
        names = sorted(kind for kind in leaves if CELL.search(kind) and FLAVOURS[CELL.search(kind).group(1)] in banned)
        fail(1, f"FAIL: cells outside RVT and LVT: {banned} ({', '.join(names[:8])})")
    print("PASS: RVT and LVT only")


if __name__ == "__main__":
    main()
