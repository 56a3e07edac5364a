import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\b")


# Verilator configuration that dumps the design's nets and the cells' ports only. A cell model's
# internal wires and its table primitives are not pins, and dumping them more than doubles the
# generated trace code.
def main():
    models, target = sys.argv[1], sys.argv[2]
    lines = open(models).read().split("\n")
    name = models.split("/")[-1]
    ranges = []
    primitives = 0
    start = None
    last_port = None
    in_cell = False
    for number, line in enumerate(lines, 1):
        if line.startswith("module "):
            start = number
            last_port = None
            in_cell = "_ASAP7_75t_" in line
        elif PORT.match(line):
            last_port = number
        elif line.strip() == "endmodule" and start is not None:
            if not in_cell:
                ranges.append((start, number))
                primitives += 1
            elif last_port is not None and last_port < number - 1:
                ranges.append((last_port + 1, number))
            start = None
    cells = sum(1 for line in lines if line.startswith("module ") and "_ASAP7_75t_" in line)
    if cells < 200:
        print(f"trace_config: only {cells} cells in {models}", file=sys.stderr)
        return 1

    # The bench's own signals are left out by scope. Turned off by file, the bench would take the
    # design below it out of the dump as well.
    config = ["`verilator_config",
              'tracing_off -scope "power_window_tb" -levels 1',
              'tracing_off -scope "power_window_tb.bench" -levels 1']
    config += [f'tracing_off -file "*{name}" -lines {first}-{last}' for first, last in ranges]
    open(target, "w").write("\n".join(config) + "\n")
    print(f"trace_config: internals of {len(ranges) - primitives} of {cells} cells and {primitives} primitives "
          "left out of the dump")
    return 0


if __name__ == "__main__":
    sys.exit(main())
