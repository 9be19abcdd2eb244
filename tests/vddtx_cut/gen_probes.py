#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOP = "scm"
PARTITION = "scm_tx"
DESIGN = "dut"

CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
OUTPUT = re.compile(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
DEPTH = re.compile(r"_(\d+)x\d+$")


def fail(message):
    sys.exit(f"gen_probes: {message}")


def modules(path):
    """Yields (name, lines) for every module of a Verilog file."""
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                name, lines = match.group(1), []
            elif name is not None and line.strip().startswith("endmodule"):
                yield name, lines
                name = None
            elif name is not None:
                lines.append(line)


# STATE CELLS
# A cell is a flop or latch when its model holds one of the kit's sequential UDPs. Clock
# gates are left out, since their output is a clock and not a state.
def state_cells(models):
    cells = {}
    for name, lines in modules(models):
        body = "".join(lines)
        if not re.search(r"\baltos_(dff|latch)", body) or "GCLK" in body:
            continue
        outputs = [port.strip() for line in lines for match in [OUTPUT.match(line)] if match
                   for port in match.group(3).split(",")]
        if not outputs:
            fail(f"model {name} has no output")
        cells[name] = outputs
    if not cells:
        fail(f"no flop models in {models}")
    return cells


def instance_text(lines, name):
    """The connection list of one instance, from its name to the closing parenthesis."""
    text = None
    for line in lines:
        match = INSTANCE.match(line)
        if text is None and match and match.group(2) == name:
            text = line[match.end():]
        elif text is not None:
            text += line
        if text is not None and re.search(r"\)\s*;\s*$", text):
            return text
    fail(f"no connections found for {name}")


def instances(lines):
    for line in lines:
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "wire", "input", "output", "assign", "reg"):
            yield match.group(1), match.group(2)


def reference(*parts):
    # An escaped identifier ends at white space, so a space follows every such part.
    return ".".join(part + " " if part.startswith("\\") else part for part in parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_netlist")
    parser.add_argument("partition_netlist")
    parser.add_argument("models")
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()

    cells = state_cells(arguments.models)
    top = dict(modules(arguments.top_netlist)).get(TOP)
    partition = dict(modules(arguments.partition_netlist)).get(PARTITION)
    if top is None or partition is None:
        fail(f"module {TOP} or {PARTITION} is missing from the netlists")

    # TOP LEVEL
    always_on = []
    partition_instance = None
    for master, name in instances(top):
        if master == PARTITION:
            partition_instance = name
        elif master in cells:
            always_on.extend(reference(DESIGN, name, pin) for pin in cells[master])
    if partition_instance is None or not always_on:
        fail(f"{arguments.top_netlist} has no {PARTITION} instance or no flops")

    # PARTITION
    inside = []
    memories = []
    for master, name in instances(partition):
        if master in cells:
            inside.extend(reference(DESIGN, partition_instance, name, pin) for pin in cells[master])
        elif master.startswith("fakeram"):
            depth = DEPTH.search(master)
            if depth is None:
                fail(f"no depth in the macro name {master}")
            memories.append((reference(DESIGN, partition_instance, name), int(depth.group(1))))
    outputs = []
    for line in partition:
        match = OUTPUT.match(line)
        if match:
            width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
            outputs.extend((reference(DESIGN, partition_instance, port.strip()), width)
                           for port in match.group(3).split(","))
    if not inside or not outputs:
        fail(f"{arguments.partition_netlist} has no flops or no outputs")

    # Nets of the top level on the partition's outputs
    connections = dict(CONNECTION.findall(instance_text(top, partition_instance)))
    output_nets = []
    for port, _ in outputs:
        expression = connections.get(port.split(".")[-1], "").strip("{} \n")
        output_nets += [reference(DESIGN, net.strip()) for net in expression.split(",") if net.strip()]
    if not output_nets:
        fail(f"no nets on the outputs of {partition_instance}")

    # INCLUDE FILE
    text = [f"// Generated by tests/vddtx_cut/gen_probes.py from {arguments.top_netlist} and "
            f"{arguments.partition_netlist}",
            f"localparam int ALWAYS_ON_STATES = {len(always_on)};",
            f"localparam int PARTITION_STATES = {len(inside)};",
            f"localparam int PARTITION_MEMORIES = {len(memories)};",
            ""]

    # A full scan for the start of the check, and a monitor on every state output. A known
    # value of a flop that has joined needs no call, which keeps the monitors cheap.
    text += ["task automatic scan_always_on();"]
    labels = [probe[len(DESIGN) + 1:].replace("\\", "").replace(" ", "") for probe in always_on]
    for index, (probe, label) in enumerate(zip(always_on, labels)):
        text.append(f"  always_on_state({index}, $isunknown({probe}), \"{label}\");")
    text += ["endtask", ""]
    for index, (probe, label) in enumerate(zip(always_on, labels)):
        text.append(f"always @({probe}) if (monitoring && (!joined[{index}] || $isunknown({probe})))\n"
                    f"  always_on_state({index}, $isunknown({probe}), \"{label}\");")
    text.append("")

    text += ["function automatic bit partition_outputs_unknown();",
             "  return " + "\n      && ".join(f"{net} === 1'bx" for net in output_nets) + ";",
             "endfunction", ""]

    text += ["task automatic force_partition();"]
    text += [f"  force {probe} = 1'bx;" for probe in inside]
    text += [f"  force {port} = {{{width}{{1'bx}}}};" for port, width in outputs]
    for memory, depth in memories:
        text.append(f"  for (int word = 0; word < {depth}; word++) {memory}.mem[word] = 'x;")
        text.append(f"  {memory}.rd_out = 'x;")
    text += ["endtask", ""]

    text += ["task automatic release_partition();"]
    text += [f"  release {probe};" for probe in inside]
    text += [f"  release {port};" for port, _ in outputs]
    text += ["endtask"]

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(text) + "\n")
    print(f"gen_probes: {len(always_on)} always-on state outputs, {len(inside)} partition state outputs, "
          f"{len(memories)} partition memories, {len(output_nets)} partition output nets")


if __name__ == "__main__":
    main()
