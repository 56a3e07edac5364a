import pathlib
import re
import sys

PRIMITIVES = """\
// Stand-ins for the kit's table primitives, in the primitives' port order
module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule

module altos_latch (output reg q, input v, input clk, input d);
  always_latch if (clk) q = d;
endmodule

module altos_dff_sr_0 (output reg q, input v, input clk, input d, input s, input r, input xcr);
  always @(posedge clk or posedge s or posedge r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
endmodule

module altos_dff_sr_err (output q, input clk, input d, input s, input r);
  assign q = 1'b0;
endmodule
"""

VOLTAGES = ["R", "L", "SL"]


# Each cell keeps the kit's function section. The timing section goes, the delayed copies of the
# inputs, which only the timing checks drive, become the inputs themselves, and the table primitives,
# which Verilator does not read, become the behavioural stand-ins above.
def convert(text):
    text = re.sub(r"^`ifdef _udp_def.*?^`endif\s*$", "", text, flags=re.S | re.M)
    if "primitive" in re.sub(r"//[^\n]*", "", text):
        raise ValueError("a table primitive is left")
    cells = []
    for module in re.finditer(r"^module\s+(\w+).*?^endmodule", text, flags=re.S | re.M):
        body = module.group(0)
        if "// Timing" in body:
            body = body[:body.index("// Timing")] + "endmodule"
        head, function = body.split("// Function", 1) if "// Function" in body else (body, "")
        head = re.sub(r"^\s*wire\s+delayed_[^;]*;\n", "", head, flags=re.M)
        body = head + ("// Function" + function if function else "")
        body = body.replace("delayed_", "")
        count = iter(range(1000))
        body = re.sub(r"^(\s*)(altos_\w+)\s*\(", lambda found: f"{found.group(1)}{found.group(2)} "
                      f"u_{found.group(2)}_{next(count)} (", body, flags=re.M)
        cells.append(body)
    return cells


def main():
    kit = pathlib.Path(sys.argv[1])
    output = pathlib.Path(sys.argv[2])
    output.mkdir(parents=True, exist_ok=True)
    models = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    cells = []
    for model in models:
        cells += convert(model.read_text(errors="replace"))
    if len(cells) < 200 or not any(cell.startswith("module SDFHx1_") for cell in cells):
        print(f"cell_models: too few cells read from {kit}", file=sys.stderr)
        return 1

    text = "\n\n".join(cells) + "\n"
    lines = ["`timescale 1ns/1ps", PRIMITIVES]
    for voltage in VOLTAGES:
        lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{voltage}", text))
    (output / "cells.v").write_text("\n".join(lines))
    print(f"cell_models: {len(cells)} cells in {len(VOLTAGES)} threshold voltages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
