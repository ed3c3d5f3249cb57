"""Shift simulation of a placed netlist's scan chains (see flow/checks.mk)."""
import argparse
import gzip
import os
import random
import re
import subprocess
import sys

# Flop clock-to-output in the generated models, in ns. The clock gates have
# none, so a gated flop still samples its neighbour's old value.
Q_DELAY = 0.01

PATTERN_BITS = 256
CLOCK_PORT = re.compile(r"clk")
RESET_PORT = re.compile(r"rst_n")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Liberty reading
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)
GROUP_OPEN = re.compile(r"\s*([{;]?)")


def parse_group(text, position, kind, args):
    """Read the body of a group from just after its opening brace."""
    group = Group(kind, args)
    words = []
    while True:
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            raise ValueError(f"Liberty parse stopped at offset {position}")
        position = match.end()
        comment, string, continuation, punct, word = match.groups()
        if comment is not None or continuation is not None:
            continue
        if punct == "}":
            return group, position
        if punct == "(":
            end = text.index(")", position)
            call_args = [item.strip().strip('"') for item in text[position:end].split(",")]
            position = end + 1
            match = GROUP_OPEN.match(text, position)
            position = match.end()
            if match.group(1) == "{":
                child, position = parse_group(text, position, words[-1], call_args)
                group.groups.append(child)
            words = []
            continue
        if punct == ";":
            if len(words) >= 3 and words[1] == ":":
                group.attributes[words[0]] = " ".join(words[2:])
            words = []
            continue
        if string is not None:
            words.append(string[1:-1])
        elif punct is not None:
            words.append(punct)
        else:
            words.append(word)


def liberty_cells(paths, wanted):
    """Parsed cell groups for the wanted names, read from the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name], _ = parse_group(text, match.end(), "cell", [name])
    return cells


# Cell models
def verilog_expression(function):
    """A Liberty function in Verilog (operators ! ' * & + | ^, space for AND)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ValueError(f"unknown characters in function {function!r}")
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = token == "(" or token == "!" or token[0].isalnum() or token[0] == "_"
        if previous_operand and operand_start:
            out.append("&")
        if token == "'":
            raise ValueError(f"postfix negation in {function!r}")
        out.append({"!": "~", "*": "&", "+": "|", "1": "1'b1", "0": "1'b0"}.get(token, token))
        previous_operand = token == ")" or token[0].isalnum() or token[0] == "_"
    return " ".join(out)


def clock_gate_model(name, cell):
    """Latch open while CLK is low, then an AND (latch_posedge_precontrol)."""
    pins = {pin.args[0] for pin in cell.find("pin")} - {"IQ"}
    kind = cell.attributes["clock_gating_integrated_cell"]
    if pins != {"GCLK", "ENA", "SE", "CLK"} or kind != "latch_posedge_precontrol":
        raise ValueError(f"{name}: clock gate {kind} with pins {sorted(pins)} is not modelled")
    return "\n".join([
        f"module {name} (GCLK, ENA, SE, CLK);",
        "  output GCLK;",
        "  input ENA, SE, CLK;",
        "  reg enable;",
        "  always @(CLK or ENA or SE)",
        "    if (!CLK)",
        "      enable = ENA | SE;",
        "  assign GCLK = CLK & enable;",
        "endmodule",
    ])


def cell_model(name, cell):
    """Verilog for one cell: assigns for its functions and a flop for each ff group."""
    if "clock_gating_integrated_cell" in cell.attributes:
        return clock_gate_model(name, cell)
    if cell.find("latch") or cell.find("statetable"):
        raise ValueError(f"{name}: latches are not modelled")
    pins = [(pin.args[0], pin.attributes.get("direction"), pin.attributes.get("function")) for pin in cell.find("pin")]
    pins = [pin for pin in pins if pin[1] in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    for pin, direction, _ in pins:
        lines.append(f"  {direction} {pin};")
    for flop in cell.find("ff"):
        state, inverse = flop.args
        attributes = flop.attributes
        clock = verilog_expression(attributes["clocked_on"])
        next_state = verilog_expression(attributes["next_state"])
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};", f"  wire {state}_clock = {clock};"]
        events = [f"posedge {state}_clock"]
        body = []
        if "clear" in attributes:
            lines.append(f"  wire {state}_clear = {verilog_expression(attributes['clear'])};")
            events.append(f"posedge {state}_clear")
        if "preset" in attributes:
            lines.append(f"  wire {state}_preset = {verilog_expression(attributes['preset'])};")
            events.append(f"posedge {state}_preset")
        if "clear" in attributes and "preset" in attributes:
            both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1"), "1'bx")
            body.append(f"if ({state}_clear & {state}_preset) {state} <= #{Q_DELAY} {both};")
        if "clear" in attributes:
            body.append(f"if ({state}_clear) {state} <= #{Q_DELAY} 1'b0;")
        if "preset" in attributes:
            body.append(f"if ({state}_preset) {state} <= #{Q_DELAY} 1'b1;")
        body.append(f"{state} <= #{Q_DELAY} {next_state};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(body))
    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# Netlist reading
def module_ports(text, module):
    """Port declarations of one module in a netlist from write_verilog."""
    start = re.search(rf"^module {module} \(", text, re.M)
    if start is None:
        fail(f"no module {module} in the netlist")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, width, name))
    return ports


def stub(text, module):
    ports = module_ports(text, module)
    lines = [f"module {module} ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
    return "\n".join(lines + ["endmodule"])


def instance_masters(text):
    defined = set(re.findall(r"^module (\w+)", text, re.M))
    used = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s+\(", text, re.M))
    return used - defined - {"module", "input", "output", "wire", "inout", "assign"}


def bench(design, ports, cycles, width):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg clock = 1'b0;",
        "  reg reset_n = 1'b0;",
        f"  reg [{width - 1}:0] shift_in = 0;",
        f"  wire [{width - 1}:0] shift_out;",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer trace;",
        "",
        "  always #5 clock = ~clock;",
        "",
        f"  {design} dut (",
    ]
    connections = []
    for direction, port_width, name in ports:
        if direction != "input":
            value = "shift_out" if name == "scan_out" else ""
        elif name == "scan_in":
            value = "shift_in"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif CLOCK_PORT.search(name):
            value = "clock"
        elif RESET_PORT.search(name):
            value = "reset_n"
        else:
            value = f"{port_width}'d0"
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    trace = $fopen("trace.txt", "w");',
        "    repeat (4) @(negedge clock);",
        "    reset_n = 1'b1;",
        "    repeat (4) @(negedge clock);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        '      $fwrite(trace, "%b\\n", shift_out);',
        "      shift_in = pattern[cycle];",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# Chain judgement
def judge(number, length, inversions, driven, seen):
    """PASS when the chain gives back what went in, exactly its length later."""
    flip = inversions % 2
    expected = [None] * length + [bit ^ flip for bit in driven[:len(seen) - length]]
    wrong = sum(1 for t in range(length, len(seen)) if seen[t] != expected[t])
    if wrong == 0:
        print(f"PASS chain {number}: {length} flops, {len(seen) - length} bits out after {length} cycles"
              f"{', inverted' if flip else ''}")
        return True
    lags = [lag for lag in range(len(seen) - PATTERN_BITS)
            if all(seen[t] == driven[t - lag] ^ flip for t in range(lag, len(seen)))]
    found = f"pattern found after {lags[0]} cycles" if lags else "pattern not found at any delay"
    print(f"FAIL chain {number}: {wrong} of {len(seen) - length} bits wrong after {length} cycles, {found}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="file of chain, flops, inversions")
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of macros")
    parser.add_argument("--stub", action="append", default=[], help="MODULE=NETLIST for a block left empty")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    for path in [options.netlist, options.chains] + options.liberty + options.models:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(options.work, exist_ok=True)
    with open(options.netlist) as handle:
        text = handle.read()
    chains = []
    with open(options.chains) as handle:
        for line in handle:
            number, length, inversions = (int(field) for field in line.split())
            chains.append((number, length, inversions))
    if not chains:
        fail(f"no chains in {options.chains}")

    # Models for every master: cells from Liberty, macros from their files,
    # blocks as empty stubs
    masters = instance_masters(text)
    stubs = []
    for item in options.stub:
        module, path = item.split("=", 1)
        with open(path) as handle:
            stubs.append(stub(handle.read(), module))
        masters.discard(module)
    for path in options.models:
        with open(path) as handle:
            masters -= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    cells = liberty_cells(options.liberty, masters)

    # Tap cells and other masters placed without a connection get an empty
    # module, because they have no Liberty view.
    physical = set(re.findall(r"^\s*(\w+)\s+\S+\s+\(\);", text, re.M)) - set(cells)
    connected = set(re.findall(r"^\s*(\w+)\s+\S+\s+\(\.", text, re.M))
    physical -= connected
    stubs += [f"module {name};\nendmodule" for name in sorted(physical)]
    missing = masters - set(cells) - physical
    if missing:
        fail(f"no model for {sorted(missing)}")
    models = os.path.join(options.work, "cells.v")
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            handle.write(cell_model(name, cells[name]) + "\n\n")
        for item in stubs:
            handle.write(item + "\n\n")

    # Pattern and bench
    ports = module_ports(text, options.design)
    width = next((port_width for _, port_width, name in ports if name == "scan_in"), 0)
    if width == 0 or any(number >= width for number, _, _ in chains):
        fail(f"scan_in of {options.design} does not hold chains {[chain[0] for chain in chains]}")

    # A random head and a constant tail, so only the head toggles logic on its
    # way through the chain. A fully random stream took the partition 4.5
    # minutes in Icarus, this one about 1.2.
    cycles = max(length for _, length, _ in chains) + PATTERN_BITS + 16
    generator = random.Random(options.seed)
    driven = {number: [generator.randint(0, 1) for _ in range(PATTERN_BITS)] + [0] * (cycles - PATTERN_BITS)
              for number, _, _ in chains}
    with open(os.path.join(options.work, "pattern.mem"), "w") as handle:
        for t in range(cycles):
            word = ["0"] * width
            for number in driven:
                word[width - 1 - number] = str(driven[number][t])
            handle.write("".join(word) + "\n")
    with open(os.path.join(options.work, "scan_shift_tb.v"), "w") as handle:
        handle.write(bench(options.design, ports, cycles, width))

    # Simulation
    compile_command = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb",
                       "cells.v"] + [os.path.abspath(path) for path in options.models] + \
                      [os.path.abspath(options.netlist), "scan_shift_tb.v"]
    for command, log in ((compile_command, "compile.log"), (["vvp", "-n", "scan_shift.vvp"], "run.log")):
        with open(os.path.join(options.work, log), "w") as handle:
            status = subprocess.run(command, cwd=options.work, stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0:
            fail(f"{command[0]} returned {status}, see {os.path.join(options.work, log)}")
    if not os.path.isfile(os.path.join(options.work, "trace.txt")):
        fail(f"no trace from the simulation in {options.work}")
    with open(os.path.join(options.work, "trace.txt")) as handle:
        words = [line.strip() for line in handle if line.strip()]
    if len(words) != cycles:
        fail(f"trace has {len(words)} cycles, {cycles} expected")

    # Judgement per chain
    passed = 0
    for number, length, inversions in chains:
        seen = [{"0": 0, "1": 1}.get(word[width - 1 - number]) for word in words]
        passed += judge(number, length, inversions, driven[number], seen)
    print(f"{options.design}: {passed} of {len(chains)} chains shift")
    sys.exit(0 if passed == len(chains) else 1)


if __name__ == "__main__":
    main()
