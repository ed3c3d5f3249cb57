"""Flops, clock domains and synchronizer first stages of an OpenDB block."""
import os
import re
import sys

PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")

# Scan chains of each level, per clock domain: the chain numbers are those of
# the scan_in and scan_out ports.
CHAINS = {
    "pimc_part": {"lane_clk0": [0], "lane_clk1": [1], "core_clk": [2, 3]},
    "pimc_top": {"core_clk": [16, 17, 18, 19], "ring_clk": [20]},
}

# A cone wider than this is datapath logic, never a synchronizer's input.
CONE_LIMIT = 64


def fail(message):
    """Stop with a message and a failing exit code (sys.exit prints a trace under openroad)."""
    print(message)
    sys.stdout.flush()
    os._exit(1)


def is_register(inst):
    """A flop, latch or memory: anything with a clock pin but no gated clock out."""
    master = inst.getMaster()
    names = {mterm.getName() for mterm in master.getMTerms()}
    if master.isBlock():
        return True
    return "CLK" in names and "GCLK" not in names


def clock_pins(inst):
    if inst.getMaster().isBlock():
        return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() in ("rclk", "wclk", "core_clk")]
    return [inst.findITerm("CLK")]


def driver(net):
    """The port or output pin that drives a net."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


class Domains:
    """Clock domain of each register, traced back through buffers and clock gates to a port."""

    def __init__(self, block):
        self.block = block
        self.cache = {}

    def of_net(self, net):
        if net is None:
            return None
        name = net.getName()
        if name in self.cache:
            return self.cache[name]
        self.cache[name] = None
        source = driver(net)
        domain = None
        if source is not None and not hasattr(source, "getInst"):
            domain = source.getName()
        elif source is not None:
            inst = source.getInst()
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            clock = inst.findITerm("CLK")
            if clock is not None and not is_register(inst):
                domain = self.of_net(clock.getNet())
            elif len(inputs) == 1:
                domain = self.of_net(inputs[0].getNet())
        self.cache[name] = domain
        return domain

    def of_register(self, inst):
        pins = clock_pins(inst)
        return self.of_net(pins[0].getNet()) if pins and pins[0] is not None else None


def fanin_registers(inst, pin="D"):
    """Registers and ports in the combinational cone of one input pin, or None if the cone is wide."""
    start = inst.findITerm(pin)
    if start is None or start.getNet() is None:
        return set(), set()
    registers = set()
    ports = set()
    seen = set()
    pending = [start.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in seen or net.getSigType() in ("POWER", "GROUND"):
            continue
        seen.add(net.getName())
        if len(seen) > CONE_LIMIT:
            return None, None
        source = driver(net)
        if source is None:
            continue
        if not hasattr(source, "getInst"):
            ports.add(source.getName())
            continue
        cell = source.getInst()
        if is_register(cell):
            registers.add(cell.getName())
            continue
        for iterm in cell.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                pending.append(iterm.getNet())
    return registers, ports


def first_stages(block, domains):
    """Flops whose data comes only from registers of other clock domains."""
    found = set()
    for inst in block.getInsts():
        if not is_register(inst) or inst.getMaster().isBlock() or inst.findITerm("D") is None:
            continue
        registers, _ = fanin_registers(inst)
        if not registers:
            continue
        own = domains.of_register(inst)
        others = {domains.of_register(block.findInst(name)) for name in registers}
        if own not in others:
            found.add(inst.getName())
    return found
