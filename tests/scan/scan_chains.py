import argparse
import pathlib
import re
import sys

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def cell_outputs(library_dir):
    outputs = {}
    for path in sorted(pathlib.Path(library_dir).glob("*.v")):
        module = None
        for line in path.read_text(errors="replace").splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = re.sub(r"_ASAP7_75t_\w+$", "", found.group(1))
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:reg\s+)?([\w\s,]+);", line)
            if found and module:
                outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


class Netlist:
    def __init__(self, path, module, library_outputs, submodule_outputs):
        text = pathlib.Path(path).read_text()
        start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
        if not start:
            raise ChainError(f"{path}: module {module} not found")
        end = text.find("endmodule", start.end())
        body = text[start.end():end]
        body = body[body.find(";") + 1:]

        self.path = path
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.drivers = {}

        for statement in body.split(";"):
            statement = re.sub(r"//[^\n]*", "", statement).strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip()
                    self.widths[name] = (int(msb), int(lsb)) if msb else None
                    if kind in ("input", "output", "inout"):
                        self.ports[name] = kind
                        if kind == "input":
                            for bit in self.bits(name):
                                self.drivers[bit] = ("port", bit, None, None)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.drivers[net_name(assign.group(1))] = ("assign", None, None, net_name(assign.group(2)))
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                raise ChainError(f"{path}: unparsed statement: {statement[:120]}")
            cell, name, pins = instance.groups()
            connections = {}
            for pin, value in PIN.findall(pins):
                value = value.strip()
                if value.startswith("{"):
                    items = [net_name(item) for item in value[1:-1].split(",")]
                    for index, item in enumerate(reversed(items)):
                        connections[f"{pin}[{index}]"] = item
                elif value:
                    for index, bit in enumerate(self.bits(net_name(value))):
                        key = pin if len(self.bits(net_name(value))) == 1 else f"{pin}[{index}]"
                        connections[key] = bit
            self.instances[name] = (cell, connections)
            base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            if cell in submodule_outputs:
                outputs = submodule_outputs[cell]
            else:
                outputs = library_outputs.get(base, set())
            for pin, net in connections.items():
                if re.sub(r"\[\d+\]$", "", pin) in outputs:
                    self.drivers[net] = ("cell", name, pin, None)

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        low, high = min(msb, lsb), max(msb, lsb)
        return [f"{name}[{index}]" for index in range(low, high + 1)]

    def output_ports(self):
        return {name for name, kind in self.ports.items() if kind == "output"}

    # Each QN-only scan flop inverts, and so does every inverter on a scan net. A chain that leaves
    # through a lane's scan_out continues in the lane's netlist and comes back at its scan_in.
    def trace(self, chain, lanes=None):
        net = f"scan_out[{chain}]"
        flops = 0
        inversions = 0
        passed = []
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"chain {chain}: loop at net {net}")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise ChainError(f"chain {chain}: net {net} has no driver")
            kind, name, pin, source = driver
            if kind == "port":
                if name != f"scan_in[{chain}]":
                    raise ChainError(f"chain {chain}: starts at port {name}")
                return flops, inversions, passed
            if kind == "assign":
                net = source
                continue
            cell, connections = self.instances[name]
            if cell.startswith("SDFH") and pin == "QN":
                flops += 1
                inversions += 1
                net = connections.get("SI")
            elif cell.startswith("BUF") and pin == "Y":
                net = connections.get("A")
            elif cell.startswith("INV") and pin == "Y":
                inversions += 1
                net = connections.get("A")
            elif lanes and cell in lanes and pin.startswith("scan_out["):
                lane_chain = int(pin[len("scan_out["):-1])
                lane_flops, lane_inversions, _ = lanes[cell].trace(lane_chain)
                flops += lane_flops
                inversions += lane_inversions
                passed.append(f"{name}:{lane_chain}")
                net = connections.get(f"scan_in[{lane_chain}]")
            else:
                raise ChainError(f"chain {chain}: passes through {cell} {name} pin {pin}")
            if net is None:
                raise ChainError(f"chain {chain}: {cell} {name} has an open scan input")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", help="placed netlist of pcs_lane, for a top that holds lanes")
    parser.add_argument("--library", required=True, help="folder of the kit's cell models")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.lane]:
        if path and not pathlib.Path(path).is_file():
            print(f"scan_chains: missing netlist {path}", file=sys.stderr)
            return 1

    library_outputs = cell_outputs(arguments.library)
    if not library_outputs:
        print(f"scan_chains: no cell models in {arguments.library}", file=sys.stderr)
        return 1

    try:
        lanes = {}
        submodule_outputs = {"fakeregfile_128x64": {"rdata_out"}}
        if arguments.lane:
            lane = Netlist(arguments.lane, "pcs_lane", library_outputs, submodule_outputs)
            lanes["pcs_lane"] = lane
            submodule_outputs["pcs_lane"] = lane.output_ports()
        netlist = Netlist(arguments.netlist, arguments.top, library_outputs, submodule_outputs)
        width = netlist.widths.get("scan_out")
        if "scan_out" not in netlist.ports or width is None:
            raise ChainError(f"{arguments.netlist}: no scan_out bus")
        chains = abs(width[0] - width[1]) + 1
        lines = []
        for chain in range(chains):
            flops, inversions, passed = netlist.trace(chain, lanes)
            if flops == 0:
                raise ChainError(f"chain {chain}: no scan flop")
            lines.append(f"{chain} {flops} {inversions}")
            print(f"chain {chain:>2}: {flops:>5} flops, {inversions:>5} inversions {' '.join(passed)}".rstrip())
    except ChainError as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
