import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
MODULE = re.compile(r"^\s*module\s+(\w+)")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
TIE_HIGH = re.compile(r"^TIEHI\w*_ASAP7_75t_\w+$")
MACROS = {"fakeregfile_128x64": ("wclk", "rclk")}
DOMAIN_GATE = re.compile(r"^u_clock_control\.u_gate_\w+\.u_cell$")
CLOCKS = ("clk_lane", "clk_fabric")
LANE_MODULE = "pcs_lane"
LANE_CLOCK = "clk"


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, text):
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for statement in text.split(";"):
            found = STATEMENT.match(statement)
            if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            cell, name = found.group(1), plain(found.group(2))
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(found.group(3))}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in ("Y", "GCLK", "H", "L", "QN", "Q"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def tied_high(self, net):
        if net in ("1'b1", "1'h1"):
            return True
        driver = self.drivers.get(net)
        return driver is not None and TIE_HIGH.match(self.instances[driver[0]][0]) is not None


def read_modules(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        for body in re.split(r"\bendmodule\b", text):
            found = MODULE.search(body)
            if found:
                modules[found.group(1)] = Module(body)
    return modules


# Every leaf cell on a clock network, with its place relative to the clock gates. Apart from the
# domain gates, a gate counts only when its enable can change, so a gate tied on for balance belongs
# to the tree around it.
def trace(modules, top, clock, rows):
    pending = [(modules[top], "", clock, False)]
    visited = set()
    while pending:
        module, prefix, net, gated = pending.pop()
        if (prefix, net) in visited:
            continue
        visited.add((prefix, net))
        for name, pin in module.loads.get(net, []):
            cell, pins = module.instances[name]
            full = prefix + name
            if REPEATER.match(cell) and pin == "A":
                rows.append((full, clock, "gated_tree" if gated else "root"))
                if "Y" in pins:
                    pending.append((module, prefix, pins["Y"], gated))
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                if gated:
                    place = "gated_tree"
                elif DOMAIN_GATE.match(name):
                    place = "domain_gate"
                elif module.tied_high(pins.get("ENA", "")):
                    place = "root"
                else:
                    place = "enable_gate"
                rows.append((full, clock, place))
                if "GCLK" in pins:
                    pending.append((module, prefix, pins["GCLK"], gated or place.endswith("gate")))
            elif FLOP.match(cell) and pin == "CLK":
                rows.append((full, clock, "gated_flop" if gated else "always_on_flop"))
            elif cell in MACROS and pin in MACROS[cell]:
                continue
            elif cell == LANE_MODULE and pin == LANE_CLOCK:
                pending.append((modules[LANE_MODULE], f"{full}/", LANE_CLOCK, gated))
            else:
                raise ValueError(f"{clock} reaches pin {pin} of {cell} {full}")


def main():
    if len(sys.argv) != 4:
        print("usage: clock_tree.py TOP_NETLIST LANE_NETLIST CELL_LIST", file=sys.stderr)
        return 2
    top_path, lane_path, target = sys.argv[1:]
    modules = read_modules([lane_path, top_path])
    if "empoli_pcs" not in modules or LANE_MODULE not in modules:
        print(f"clock_tree: empoli_pcs or {LANE_MODULE} missing from the netlists", file=sys.stderr)
        return 1

    rows = []
    try:
        for clock in CLOCKS:
            trace(modules, "empoli_pcs", clock, rows)
    except ValueError as error:
        print(f"clock_tree: {error}", file=sys.stderr)
        return 1

    # STRUCTURE
    # The five domain gates must sit on the ungated lane clock, and every lane flop below one.
    counts = {}
    for name, clock, place in rows:
        counts[(clock, place)] = counts.get((clock, place), 0) + 1
    problems = []
    domain_gates = sum(1 for name, clock, place in rows if place == "domain_gate" and clock == "clk_lane")
    if domain_gates != 5:
        problems.append(f"{domain_gates} of the five domain gates on the ungated clk_lane")
    for lane in range(4):
        lane_flops = [place for name, clock, place in rows if name.startswith(f"u_lane{lane}/") and "flop" in place]
        if not lane_flops:
            problems.append(f"no clocked flop found in u_lane{lane}")
        elif set(lane_flops) != {"gated_flop"}:
            problems.append(f"u_lane{lane} has {lane_flops.count('always_on_flop')} flops on the ungated clock")
    names = [name for name, clock, place in rows]
    if len(names) != len(set(names)):
        problems.append("a cell is reached from both clocks")
    for problem in problems:
        print(f"clock_tree: {problem}", file=sys.stderr)
    if problems:
        return 1

    with open(target, "w") as listing:
        for row in rows:
            listing.write("\t".join(row) + "\n")
    for (clock, place), count in sorted(counts.items()):
        print(f"clock_tree: {clock} {place} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
