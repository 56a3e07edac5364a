import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
LIBERTY = pathlib.Path(os.environ.get("LIBERTY_DIR", ROOT / "build/platform/asap7_noslvt/lib/NLDM"))
HELD_LOW = ["scan_en"]

# Each flip-flop becomes a blackbox cut: its state is a free input shared by name and its next
# state, taken when the clock pin is high, is the output to prove. A clock gate passes the clock
# only when enabled, so its enable ends up in the next state of every flip-flop behind it.
CUT = """\
(* blackbox *)
module register_cut (input next, output state);
endmodule
"""

FLIP_FLOP = """\
module {name} (input CLK, input D, output {output});
  wire state;
  register_cut cut (.next(CLK ? D : state), .state(state));
  assign {output} = {polarity}state;
endmodule
"""

SCAN_FLIP_FLOP = """\
module {name} (input CLK, input D, input SE, input SI, output QN);
  wire state;
  register_cut cut (.next(CLK ? (SE ? SI : D) : state), .state(state));
  assign QN = ~state;
endmodule
"""

CLOCK_GATE = """\
module {name} (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
"""

CLOCK_GATE_SIZES = ["x1", "x2", "x2p67DC", "x3", "x4", "x4DC", "x5", "x5p33DC", "x6p67DC", "x8DC"]


def models():
    text = [CUT]
    for voltage in ["R", "L"]:
        suffix = f"_ASAP7_75t_{voltage}"
        for size in ["x1", "x2", "x3"]:
            text.append(FLIP_FLOP.format(name=f"DFFHQN{size}{suffix}", output="QN", polarity="~"))
        text.append(FLIP_FLOP.format(name=f"DFFHQx4{suffix}", output="Q", polarity=""))
        for size in ["x1", "x2", "x3", "x4"]:
            text.append(SCAN_FLIP_FLOP.format(name=f"SDFH{size}{suffix}"))
        for size in CLOCK_GATE_SIZES:
            text.append(CLOCK_GATE.format(name=f"ICG{size}{suffix}"))
    return "\n".join(text)


# Two Yosys runs side by side at two threads each keep the check within four
def yosys(*scripts):
    environment = dict(os.environ, YOSYS_MAX_THREADS="2")
    jobs = [(script, subprocess.Popen(["yosys", "-q", "-l", str(script.with_suffix(".log")), "-s", str(script)],
                                      stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, env=environment))
            for script in scripts]
    for script, job in jobs:
        if job.wait() != 0:
            raise RuntimeError(f"yosys failed, see {script.with_suffix('.log')}")


# The flattened netlist with every flip-flop and macro cut to ports, in RTLIL for the miter and in
# JSON (ports and inverters) for the names.
def cut_script(side, netlist, build):
    macros = [path for path in sorted(LIBERTY.glob("*_SS.lib")) if not path.name.startswith("asap7sc7p5t_")]
    cells = [path for group in ["INVBUF", "SIMPLE", "AO", "OA"]
             for path in sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_*VT_SS_*.lib*"))]
    if not macros or len(cells) < 4:
        raise RuntimeError(f"no cell libraries in {LIBERTY}")
    lines = [f"read_verilog {build / 'models.v'}"]
    lines += [f"read_liberty -lib {path}" for path in macros]
    lines += [f"read_liberty -ignore_miss_func {path}" for path in cells]
    lines += [
        f"read_verilog {netlist}",
        "hierarchy -check -auto-top",
        f"rename -top {side}",
        "flatten -noscopeinfo",
        "expose -evert c:* t:$* %d",
        f"hierarchy -top {side}",
        "splitnets -ports",
        "setundef -zero -undriven",
        "opt_clean",
        f"write_rtlil {build / side}.il",
        "select x:* t:$_NOT_ t:$not",
        f"write_json -selected {build / side}.json",
    ]
    script = build / f"{side}_cut.ys"
    script.write_text("\n".join(lines) + "\n")
    return script


class Side:
    def __init__(self, path, side):
        module = json.loads(path.read_text())["modules"][side]
        self.inputs = {name for name, port in module["ports"].items() if port["direction"] == "input"}
        self.registers = {}
        for name in self.inputs:
            if name.endswith(".cut.state"):
                instance = name[:-len(".cut.state")]
                register = re.sub(r"\$[^.$]*$", "", instance)
                self.registers[register] = None if register in self.registers else instance

        # Register outputs that reach a port through inverters and buffers only
        state = {port["bits"][0]: name[:-len(".cut.state")] for name, port in module["ports"].items()
                 if name.endswith(".cut.state")}
        inverter = {cell["connections"]["Y"][0]: cell["connections"]["A"][0]
                    for cell in module["cells"].values()}
        self.drivers = {}
        for name, port in module["ports"].items():
            if port["direction"] != "output" or ".cut." in name:
                continue
            bit, parity = port["bits"][0], 0
            while bit in inverter:
                bit, parity = inverter[bit], parity ^ 1
            if bit in state:
                self.drivers[name] = (state[bit], parity)


# Registers of one name in both netlists are one cut point; a register renamed in one of them is
# paired with the other's through the port that both drive with the same polarity.
def correspond(gold, gate):
    pairs = {name: (gold.registers[name], gate.registers[name]) for name in gold.registers
             if name in gate.registers and gold.registers[name] and gate.registers[name]}
    paired = {instance for pair in pairs.values() for instance in pair}
    for port, (gold_instance, gold_parity) in gold.drivers.items():
        gate_instance, gate_parity = gate.drivers.get(port, (None, None))
        if gate_instance and gold_parity == gate_parity and port not in pairs \
                and gold_instance not in paired and gate_instance not in paired:
            pairs[port] = (gold_instance, gate_instance)
            paired |= {gold_instance, gate_instance}
    return pairs


# Renaming an output port costs a pass over the whole module, so the outputs to prove are read as
# one selection and exposed in one go.
def miter_script(gold, gate, pairs, points, build):
    renamed = {gate_instance: gold_instance for gold_instance, gate_instance in pairs.values()
               if gold_instance != gate_instance}
    gate_inputs = set()
    for name in gate.inputs:
        instance = name[:-len(".cut.state")] if name.endswith(".cut.state") else None
        gate_inputs.add(renamed[instance] + ".cut.state" if instance in renamed else name)
    outputs = [pairs[name][0] + ".cut.next" for name in points if name in pairs]

    lines = [f"read_rtlil {build / 'gold'}.il", f"read_rtlil {build / 'gate'}.il"]
    for side, inputs, others in [("gold", gold.inputs, gate_inputs), ("gate", gate_inputs, gold.inputs)]:
        (build / f"{side}_points.txt").write_text("".join(f"{side}/{name}\n" for name in outputs))
        lines.append(f"cd {side}")
        if side == "gate":
            lines += [f"rename {old}.cut.{end} {new}.cut.{end}"
                      for old, new in sorted(renamed.items()) for end in ["state", "next"]]
        for port in HELD_LOW:
            if port in inputs:
                lines += [f"delete -input w:{port}", f"connect -set {port} 1'b0"]
        lines += [f"add -input {name} 1" for name in sorted(others - inputs) if name not in HELD_LOW]
        lines += ["delete -output o:*", "cd ..", f"select -read {build / side}_points.txt", "expose",
                  "select -clear"]
    lines += [
        "opt_clean",
        "miter -equiv -make_outputs -flatten gold gate miter",
        "hierarchy -top miter",
        "techmap",
        "aigmap",
        "opt_clean",
        f"write_aiger -map {build / 'miter.map'} {build / 'miter.aig'}",
    ]
    script = build / "miter.ys"
    script.write_text("\n".join(lines) + "\n")
    return script


# The XOR of each pair of outputs goes to a BDD and then to a SAT call with no conflict limit; should
# the BDD grow too large, the SAT call goes alone. The BDD decides the Reed-Solomon and BIP cones in a
# second, where a plain SAT call on their XOR trees takes minutes.
ENGINES = ["collapse; muxes; strash; dsat", "dsat"]


def prove(build, index, gold_output, gate_output):
    log = build / f"point_{index}.log"
    with log.open("w") as output:
        for engine in ENGINES:
            command = (f"&r {build / 'miter.aig'}; &put; cone -N {gold_output},{gate_output}; orpos -x; "
                       f"strash; {engine}")
            result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
            output.write(result.stdout + result.stderr)
            if result.returncode == 0 and re.search(r"^UNSATISFIABLE", result.stdout, re.M):
                return "equal"
            if result.returncode == 0 and re.search(r"^SATISFIABLE", result.stdout, re.M):
                return "differ"
    raise RuntimeError(f"ABC decided nothing on point {index}, see {log}")


def main():
    if len(sys.argv) != 5:
        print("usage: prove_registers.sh GOLD.v GATE.v POINTS.txt BUILD_DIR", file=sys.stderr)
        return 2
    gold_netlist, gate_netlist, points_file = (pathlib.Path(arg).resolve() for arg in sys.argv[1:4])
    build = pathlib.Path(sys.argv[4]).resolve()
    build.mkdir(parents=True, exist_ok=True)
    for path in [gold_netlist, gate_netlist, points_file]:
        if not path.is_file():
            print(f"prove_registers: FAIL {path} is missing")
            return 1
    points = []
    for line in points_file.read_text().splitlines():
        found = re.fullmatch(r"undecided registers (\S+)", line.strip())
        if found and found.group(1) not in points:
            points.append(found.group(1))
    if not points:
        print(f"prove_registers: FAIL no undecided registers in {points_file}")
        return 1

    # CUT
    (build / "models.v").write_text(models())
    yosys(cut_script("gold", gold_netlist, build), cut_script("gate", gate_netlist, build))
    gold = Side(build / "gold.json", "gold")
    gate = Side(build / "gate.json", "gate")
    pairs = correspond(gold, gate)

    # MITER
    present = [name for name in points if name in pairs]
    if not present:
        for name in points:
            print(f"missing {name}")
        print(f"prove_registers: FAIL none of {len(points)} registers is in both netlists")
        return 1
    yosys(miter_script(gold, gate, pairs, points, build))
    outputs = {}
    for line in (build / "miter.map").read_text().splitlines():
        kind, index, _, name = line.split()
        if kind == "output":
            outputs[name] = int(index)

    # PROOFS
    equal = 0
    for index, name in enumerate(points):
        if name not in pairs:
            print(f"missing {name}")
            continue
        next_state = pairs[name][0] + ".cut.next"
        verdict = prove(build, index, outputs[f"gold_{next_state}"], outputs[f"gate_{next_state}"])
        equal += verdict == "equal"
        print(f"{verdict} {name}", flush=True)
    print(f"prove_registers: {equal} of {len(points)} registers equal")
    return 0 if equal == len(points) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"prove_registers: FAIL {error}")
        sys.exit(1)
