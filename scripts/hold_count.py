#!/usr/bin/env python3
import argparse
import re
import sys

from vt_census import IDENTIFIER, NetlistError, read_instances

HOLD = re.compile(r"^hold\d+$")
NET = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)"
PORT = re.compile(r"\.\s*(" + IDENTIFIER + r")\s*\(\s*(" + NET + r")?\s*\)")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(2)


def bare(name):
    return re.sub(r"\s+", "", name).lstrip("\\")


def is_buffer(kind):
    return bare(kind).startswith("BUF")


def pins(path, kind, name, connections):
    """{pin: net} of one instance with named connections."""
    inner = connections.strip()
    if not (inner.startswith("(") and inner.endswith(")")):
        fail(f"{path}: connections of {bare(name)} ({kind}) not understood: {connections[:60]!r}")
    inner = inner[1:-1]
    if PORT.sub("", inner).replace(",", "").strip():
        fail(f"{path}: connections of {bare(name)} ({kind}) not understood: {connections[:60]!r}")
    return {bare(pin): bare(net) for pin, net in PORT.findall(inner) if net}


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a final netlist against a limit.")
    parser.add_argument("netlist", help="flat structural Verilog of one level")
    parser.add_argument("--limit", type=int, required=True, help="most hold buffers allowed")
    arguments = parser.parse_args()

    try:
        modules = read_instances([arguments.netlist])
    except NetlistError as error:
        fail(error)
    if len(modules) != 1:
        fail(f"{arguments.netlist}: expected one flat module, found {len(modules)} ({', '.join(modules)})")
    (level, instances), = modules.items()
    if not instances:
        fail(f"{arguments.netlist}: module {level} has no instances")

    # HOLD BUFFERS
    holds = []
    plain = []
    for kind, name, connections in instances:
        if HOLD.match(bare(name)):
            if not is_buffer(kind):
                fail(f"{arguments.netlist}: {bare(name)} has the master {kind}, not a buffer")
            connected = pins(arguments.netlist, kind, name, connections)
            if "A" not in connected or "Y" not in connected:
                fail(f"{arguments.netlist}: {bare(name)} lacks its A or Y connection")
            holds.append(connected)
        elif is_buffer(kind):
            plain.append(pins(arguments.netlist, kind, name, connections))

    # PLAIN BUFFERS INSIDE HOLD CHAINS
    hold_outputs = {connected["Y"] for connected in holds}
    hold_inputs = {connected["A"] for connected in holds}
    between = sum(1 for connected in plain
                  if connected.get("A") in hold_outputs and connected.get("Y") in hold_inputs)

    print(f"{level}: {len(holds)} hold buffers among {len(instances)} instances, limit {arguments.limit}")
    print(f"{level}: plain buffers between two hold buffers, not counted: {between}")
    if len(holds) > arguments.limit:
        print(f"FAIL {level}: {len(holds)} hold buffers, over the limit of {arguments.limit}")
        sys.exit(1)
    print(f"PASS {level}: {len(holds)} hold buffers, within the limit of {arguments.limit}")


if __name__ == "__main__":
    main()
