#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys

# NETLIST READING

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[()\[\]{}.,;:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.vectors = {}      # wire or port name: (msb, lsb)
        self.directions = {}   # port bit: input or output
        self.cells = {}        # instance: (cell type, {pin: [bits]})
        self.aliases = {}      # assigned bit: source bit
        stream = list(tokens(open(path).read()))
        position = 0

        def expect(value):
            nonlocal position
            if stream[position] != value:
                raise SyntaxError(f"{path}: '{value}' expected at '{' '.join(stream[position:position + 8])}'")
            position += 1

        def bit_list():
            # one connection: a bit, a vector, a part or bit select, a constant or a concatenation
            nonlocal position
            token = stream[position]
            if token == "{":
                position += 1
                bits = []
                while stream[position] != "}":
                    bits.extend(bit_list())
                    if stream[position] == ",":
                        position += 1
                position += 1
                return bits
            if "'" in token:
                position += 1
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0]]
                number = int(value[1:], base)
                return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
            position += 1
            if stream[position] == "[":
                msb = int(stream[position + 1])
                if stream[position + 2] == ":":
                    lsb = int(stream[position + 3])
                    position += 5
                    step = -1 if msb >= lsb else 1
                    return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
                position += 3
                return [f"{token}[{msb}]"]
            if token in self.vectors:
                msb, lsb = self.vectors[token]
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
            return [token]

        while position < len(stream):
            token = stream[position]
            if token in ("module", "endmodule"):
                position += 1
                if token == "module":
                    while stream[position] != ";":
                        position += 1
                    position += 1
                continue
            if token in ("input", "output", "inout", "wire", "reg"):
                position += 1
                vector = None
                if stream[position] == "[":
                    vector = (int(stream[position + 1]), int(stream[position + 3]))
                    position += 5
                names = []
                while stream[position] != ";":
                    if stream[position] != ",":
                        names.append(stream[position])
                    position += 1
                position += 1
                for name in names:
                    if vector:
                        self.vectors[name] = vector
                    if token in ("input", "output"):
                        bits = [name] if not vector else [f"{name}[{i}]" for i in
                                                          range(min(vector), max(vector) + 1)]
                        for bit in bits:
                            self.directions[bit] = token
                continue
            if token == "assign":
                position += 1
                left = bit_list()
                expect("=")
                right = bit_list()
                expect(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            cell_type = token
            instance = stream[position + 1]
            position += 2
            expect("(")
            pins = {}
            while stream[position] != ")":
                expect(".")
                pin = stream[position]
                position += 1
                expect("(")
                pins[pin] = bit_list() if stream[position] != ")" else []
                expect(")")
                if stream[position] == ",":
                    position += 1
            position += 1
            expect(";")
            self.cells[instance] = (cell_type, pins)

    def resolve(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
    return directions


def read_functions(liberty_paths):
    """Each combinational cell's output functions, as Python expressions over its pin names."""
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


# STRUCTURE

REGISTER = re.compile(r"^(DFFHQN|SDFH|DFFHQ|DFFLQN)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# Buffers are left out of a signature, and the inputs of AND-OR cells are sorted where they are
# interchangeable, so that synthesis may buffer or order them differently in the two netlists.
BUFFER = re.compile(r"^BUFx")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|AO|OA|AOI|OAI)\d")


def function_of(cell_type):
    """The cell's function, without its drive strength and threshold voltage."""
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_[RLS]$", "", cell_type)


def canonical_inputs(cell_type, inputs):
    if not SYMMETRIC.match(cell_type):
        return ",".join(f"{name}={signature}" for name, signature in sorted(inputs))
    groups = {}
    for name, signature in inputs:
        groups.setdefault(name.rstrip("0123456789"), []).append(signature)
    if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d", cell_type):
        return "|".join(sorted(signature for group in groups.values() for signature in group))
    return "|".join(sorted(str(len(group)) + ":" + ",".join(sorted(group)) for group in groups.values()))


def register_name(instance):
    """A register's name without the suffix that tells its flop type, which a change may alter."""
    return SUFFIX.sub("", instance)


class Design:
    def __init__(self, netlist, directions, macros, renamed=None):
        self.renamed = renamed or {}
        self.netlist = netlist
        self.directions = directions
        self.macros = macros
        self.driver = {}       # bit: (instance, pin) or ("port", name)
        self.registers = {}    # register name: instance
        for instance, (cell_type, pins) in netlist.cells.items():
            cell_pins = directions.get(cell_type)
            if cell_pins is None:
                raise KeyError(f"no LEF macro for cell {cell_type} ({instance})")
            for pin, bits in pins.items():
                if cell_pins.get(pin) == "output":
                    for index, bit in enumerate(reversed(bits)):
                        self.driver[netlist.resolve(bit)] = (instance, pin, index)
            if self.is_register(cell_type):
                name = self.register_name(instance)
                if name in self.registers:
                    raise ValueError(f"two registers named {name}")
                self.registers[name] = instance
        for bit, direction in netlist.directions.items():
            if direction == "input":
                self.driver[bit] = ("port", bit, 0)
        self.signatures = {}

    def register_name(self, instance):
        name = register_name(instance)
        return self.renamed.get(name, name)

    def is_register(self, cell_type):
        return bool(REGISTER.match(cell_type)) or cell_type in self.macros

    def cell_type(self, instance):
        return self.netlist.cells[instance][0]

    def inputs(self, instance):
        cell_type, pins = self.netlist.cells[instance]
        for pin, bits in pins.items():
            if self.directions[cell_type].get(pin) == "input":
                for index, bit in enumerate(reversed(bits)):
                    yield pin, index, self.netlist.resolve(bit)

    def signature(self, bit):
        """A hash of the logic that drives a bit, down to registers, ports and constants."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.signatures[current] = current
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.signatures[current] = "undriven"
                stack.pop()
                continue
            instance, pin, index = driver
            if instance == "port":
                self.signatures[current] = f"port:{pin}"
                stack.pop()
                continue
            cell_type = self.cell_type(instance)
            if self.is_register(cell_type):
                self.signatures[current] = f"register:{self.register_name(instance)}:{pin}:{index}"
                stack.pop()
                continue
            # A clock gate's name is a number that changes with any edit, so it is known by its inputs.
            pending = [source for _, _, source in self.inputs(instance) if source not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            if BUFFER.match(cell_type):
                self.signatures[current] = self.signatures[next(self.inputs(instance))[2]]
                stack.pop()
                continue
            text = function_of(cell_type) + ":" + pin + ":" + canonical_inputs(
                cell_type, [(name, self.signatures[source]) for name, _, source in self.inputs(instance)])
            self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[bit]

    def simulate(self, bit, sources, functions, mask, values):
        """Bit-parallel value of a bit, from random values of registers, ports and constants."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = mask if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            instance, pin, index = driver
            if instance == "port" or self.is_register(self.cell_type(instance)):
                key = pin if instance == "port" else f"{self.register_name(instance)}:{pin}:{index}"
                values[current] = sources(key)
                stack.pop()
                continue
            pending = [source for _, _, source in self.inputs(instance) if source not in values]
            if pending:
                stack.extend(pending)
                continue
            cell_type = self.cell_type(instance)
            pins = {name: values[source] for name, _, source in self.inputs(instance)}
            values[current] = eval(functions[cell_type][pin], {}, pins) & mask
            stack.pop()
        return values[bit]

    def endpoints(self):
        """Register and macro input pins, and output ports, each with the signature of its logic."""
        result = {}
        for name, instance in self.registers.items():
            for pin, index, source in self.inputs(instance):
                result[(name, pin, index)] = self.signature(source)
        for bit, direction in self.netlist.directions.items():
            if direction == "output":
                result[("port", bit, 0)] = self.signature(self.netlist.resolve(bit))
        return result

    def cone(self, bits):
        """Combinational cells behind the bits, and the bits where the cone starts."""
        cells = set()
        starts = set()
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None or bit.startswith("1'b"):
                starts.add(bit)
                continue
            instance = driver[0]
            if instance == "port" or self.is_register(self.cell_type(instance)):
                starts.add(bit)
                continue
            if instance in cells:
                continue
            cells.add(instance)
            for _, _, source in self.inputs(instance):
                stack.append(source)
        return cells, starts


# EDIT LIST

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesis netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--macro", action="append", default=[], help="macro cell, taken as a register")
    parser.add_argument("--renamed", nargs="*", default=[],
                        help="PATCHED=FROZEN: one register that synthesis named differently in the two netlists")
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instance prefixes of the modules whose RTL the patch changes")
    parser.add_argument("--output", required=True, help="Tcl edit list")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    frozen = Design(Netlist(arguments.frozen), directions, arguments.macro)
    renamed = dict(pair.split("=") for pair in arguments.renamed)
    patched = Design(Netlist(arguments.patched), directions, arguments.macro, renamed)
    frozen_endpoints = frozen.endpoints()
    patched_endpoints = patched.endpoints()

    # Changed endpoints. Synthesis maps the whole lane at once, so logic whose RTL did not change can
    # come out in another structure: only endpoints inside the patched modules are taken, and the
    # sign-off's equivalence check proves the edited netlist against the patched synthesis as a whole.
    # A clock pin whose logic changed is not handled, since the tree is frozen.
    def in_scope(name):
        return any(name.startswith(prefix) for prefix in arguments.scope)

    differing = sorted(key for key, signature in patched_endpoints.items()
                       if frozen_endpoints.get(key) != signature and in_scope(key[0] if key[0] != "port" else key[1]))
    skipped = sorted(key for key, signature in patched_endpoints.items()
                     if frozen_endpoints.get(key) != signature and key not in differing)

    # Inside them, an endpoint whose structure differs but whose function is the same on 4,096
    # random assignments of the registers, ports and constants keeps its logic.
    width = 4096
    mask = (1 << width) - 1
    generator = random.Random(1)
    source_values = {}

    def sources(key):
        if key not in source_values:
            source_values[key] = generator.getrandbits(width)
        return source_values[key]

    frozen_values = {}
    patched_values = {}

    def endpoint_bit(design, key):
        name, pin, index = key
        if name == "port":
            return design.netlist.resolve(pin)
        bits = list(reversed(design.netlist.cells[design.registers[name]][1][pin]))
        return design.netlist.resolve(bits[index])

    changed = []
    for key in differing:
        if key not in frozen_endpoints:
            changed.append(key)
            continue
        frozen_value = frozen.simulate(endpoint_bit(frozen, key), sources, functions, mask, frozen_values)
        patched_value = patched.simulate(endpoint_bit(patched, key), sources, functions, mask, patched_values)
        if frozen_value != patched_value:
            changed.append(key)
    added = sorted(set(patched.registers) - set(frozen.registers))
    removed = sorted(set(frozen.registers) - set(patched.registers))
    problems = []
    for name, pin, index in changed:
        if name == "port":
            problems.append(f"output port {pin} has other logic")
            continue
        cell_type = patched.cell_type(patched.registers[name])
        if pin in ("CLK",) and name not in added:
            problems.append(f"register {name} has another clock")
        if name not in added and not cell_type.startswith("DFFHQN"):
            problems.append(f"{cell_type} {name} has other logic, and only flops are handled")
    for name in added:
        instance = patched.registers[name]
        cell_type = patched.cell_type(instance)
        if not cell_type.startswith("DFFHQN"):
            problems.append(f"new {cell_type} {name}: only flops are handled")
        clock = patched.netlist.resolve(patched.netlist.cells[instance][1]["CLK"][0])
        if patched.driver.get(clock, ("",))[0] != "port":
            problems.append(f"new flop {name} is clocked by {clock}, not by the clock port")
    if problems:
        for problem in problems:
            print("eco_cones: " + problem, file=sys.stderr)
        sys.exit(1)

    data_pins = [(name, pin, index) for name, pin, index in changed if pin != "CLK"]
    targets = []
    for name, pin, index in data_pins:
        bits = list(reversed(patched.netlist.cells[patched.registers[name]][1][pin]))
        targets.append(patched.netlist.resolve(bits[index]))
    cells, starts = patched.cone(targets)

    # Boundary bits: a register output (an existing register's, or a new one's), a port or a constant
    def boundary(bit):
        if bit.startswith("1'b"):
            return f"constant {bit[-1]}"
        instance, pin, index = patched.driver[bit]
        if instance == "port":
            return f"port {tcl_word(pin)}"
        name = patched.register_name(instance)
        if name in added:
            return f"new {tcl_word('eco_net_' + bit)}"
        return f"register {tcl_word(frozen.registers[name])} {pin}"

    def net_of(bit):
        bit = patched.netlist.resolve(bit)
        if bit in starts:
            return boundary(bit)
        return f"new {tcl_word('eco_net_' + bit)}"

    lines = ["# Generated by flow/pcs_lane/eco_cones.py from the frozen and the patched synthesis netlists."]
    lines.append(f"# {len(changed)} changed register pins, {len(added)} new registers, "
                 f"{len(removed)} removed registers, {len(cells)} cells in the cones.")
    lines.append("set eco_cells {")
    for instance in sorted(cells):
        cell_type, pins = patched.netlist.cells[instance]
        connections = []
        for pin, bits in sorted(pins.items()):
            if len(bits) != 1:
                raise ValueError(f"{instance}.{pin}: a bus pin in a cone")
            connections.append(f"{pin} {{{net_of(bits[0])}}}")
        lines.append(f"  {{{tcl_word('eco_' + instance.strip('_'))} {cell_type} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set eco_new_flops {")
    for name in added:
        instance = patched.registers[name]
        cell_type, pins = patched.netlist.cells[instance]
        lines.append(f"  {{{tcl_word(instance)} {cell_type} {{{net_of(pins['D'][0])}}} "
                     f"{{new {tcl_word('eco_net_' + patched.netlist.resolve(pins['QN'][0]))}}}}}")
    lines.append("}")
    lines.append("set eco_rewired {")
    for name, pin, index in data_pins:
        if name in added:
            continue
        bits = list(reversed(patched.netlist.cells[patched.registers[name]][1][pin]))
        lines.append(f"  {{{tcl_word(frozen.registers[name])} {pin} {{{net_of(bits[index])}}}}}")
    lines.append("}")
    lines.append("set eco_removed_flops {")
    for name in removed:
        lines.append(f"  {tcl_word(frozen.registers[name])}")
    lines.append("}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"eco_cones: {len(changed)} changed register pins, {len(added)} new registers "
          f"({', '.join(added) if added else 'none'}), {len(removed)} removed registers, "
          f"{len(cells)} cells in the cones")
    for name, pin, index in changed:
        print(f"  changed {name} {pin}")
    for name, pin, index in skipped:
        print(f"  outside the patched modules, taken as unchanged: {name} {pin}")


if __name__ == "__main__":
    main()
