import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


# A copy of the top netlist in which the clock gate of every lane partition has its enable tied
# high, so that a dormant lane keeps its clock. Each gate is found from the lane instance's clock
# pin back through the clock tree's repeaters.
def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    statements = text.split(";")
    instances = {}
    driver = {}
    for index, statement in enumerate(statements):
        found = STATEMENT.match(statement)
        if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cell, name = found.group(1), found.group(2)
        pins = dict(CONNECTION.findall(found.group(3)))
        instances[name] = (cell, pins, index)
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name

    gates = []
    for lane in range(4):
        name = f"u_lane{lane}"
        if name not in instances or "clk" not in instances[name][1]:
            print(f"tie_lane_gates: no clock pin of {name} in {source}", file=sys.stderr)
            return 1
        net = instances[name][1]["clk"]
        while True:
            source_instance = driver.get(net)
            if source_instance is None:
                print(f"tie_lane_gates: {name} clock net {net} has no gate or repeater driver", file=sys.stderr)
                return 1
            cell, pins, _ = instances[source_instance]
            if CLOCK_GATE.match(cell):
                gates.append(source_instance)
                break
            if not REPEATER.match(cell):
                print(f"tie_lane_gates: {name} clock passes {cell} {source_instance}", file=sys.stderr)
                return 1
            net = pins["A"]

    if len(set(gates)) != 4:
        print(f"tie_lane_gates: the four lanes share gates {sorted(set(gates))}", file=sys.stderr)
        return 1
    for gate in gates:
        index = instances[gate][2]
        statements[index], count = re.subn(r"\.ENA\s*\(\s*(\\\S+|[^()\s]+)\s*\)", ".ENA(1'b1)",
                                           statements[index])
        if count != 1:
            print(f"tie_lane_gates: {gate} has {count} enable connections", file=sys.stderr)
            return 1
        print(f"tie_lane_gates: {gate.strip()} enable tied high")
    open(target, "w").write(";".join(statements))
    return 0


if __name__ == "__main__":
    sys.exit(main())
