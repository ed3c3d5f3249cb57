#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Both netlists are simulated with the same random words on their registers,
ports and macro outputs. An endpoint (register or macro input, output port)
whose word differs has changed. The patch first gates the outputs of
changed registers with a signal that only the new netlist has (a new reset,
say), where that brings the changed endpoints closer to their new words and
leaves the others alone: the old logic that reads those registers then
computes the new function as it stands. It then looks in the old netlist for
nets that, given the value of a net of the new netlist, make the changed
endpoints right and leave the others alone, and moves their loads to a copy
of that new net's cone. The copy reuses every old net whose word it needs.
An endpoint left over is righted by holding one input of its driver at a
constant where that serves (a synchronous reset that the new netlist no
longer has), else by a copy of its own cone. Old gates that drive nothing
afterwards are removed. The edits are written as a Tcl script for OpenROAD.
"""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "check"))
from scan_shift import liberty_cells  # noqa: E402

WIDTH = 2048
ALL = (1 << WIDTH) - 1

# Scan pins stay on their nets: the chains are not part of the function.
SCAN_PINS = ("SI", "SE")


def fail(message):
    sys.exit(f"netlist_patch: {message}")


# Liberty

def read_liberty(paths, wanted):
    """Output functions, clock pins and kind of each wanted cell."""
    cells = {}
    for name, group in liberty_cells(paths, wanted).items():
        functions = {}
        clocks = set()
        for pin in group.find("pin"):
            if pin.attributes.get("direction") == "output" and "function" in pin.attributes:
                functions[pin.args[0]] = pin.attributes["function"]
            if pin.attributes.get("clock") == "true":
                clocks.add(pin.args[0])
        sequential = any(group.find(kind) for kind in ("ff", "latch", "statetable")) \
            or "clock_gating_integrated_cell" in group.attributes
        cells[name] = {"sequential": sequential, "functions": functions, "clocks": clocks}
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "ALL", expression)
    return compile(expression.strip(), text, "eval")


# Netlists

class Netlist:
    def __init__(self, data, cells):
        self.masters = data["masters"]
        self.instances = data["instances"]
        self.ports = data["ports"]
        self.clock_nets = set(data["clock_nets"])
        self.cells = cells
        self.compiled = {}
        self.driver = {}
        self.loads = {}
        for name, inst in self.instances.items():
            for pin, net in inst["pins"].items():
                self.attach(name, pin, net)
        for name, port in self.ports.items():
            if port["direction"] == "INPUT":
                self.driver[port["net"]] = ("", name)
            else:
                self.loads.setdefault(port["net"], set()).add(("", name))

    def direction(self, name, pin):
        return self.masters[self.instances[name]["master"]]["pins"][pin]

    def attach(self, name, pin, net):
        if self.direction(name, pin) == "OUTPUT":
            if net in self.driver:
                fail(f"net {net} has two drivers")
            self.driver[net] = (name, pin)
        else:
            self.loads.setdefault(net, set()).add((name, pin))

    def move(self, name, pin, net):
        old = self.instances[name]["pins"][pin]
        self.loads[old].discard((name, pin))
        self.instances[name]["pins"][pin] = net
        self.loads.setdefault(net, set()).add((name, pin))

    def add(self, name, master, pins):
        self.instances[name] = {"master": master, "pins": dict(pins)}
        for pin, net in pins.items():
            self.attach(name, pin, net)

    def remove(self, name):
        for pin, net in self.instances[name]["pins"].items():
            if self.direction(name, pin) == "OUTPUT":
                del self.driver[net]
            else:
                self.loads[net].discard((name, pin))
        del self.instances[name]

    def kind(self, name):
        master = self.instances[name]["master"]
        if self.masters[master]["block"] or master not in self.cells:
            return "macro"
        if self.cells[master]["sequential"]:
            return "register"
        if not self.masters[master]["pins"]:
            return "physical"
        return "gate"

    def gate_inputs(self, name):
        return [(pin, net) for pin, net in self.instances[name]["pins"].items()
                if self.direction(name, pin) != "OUTPUT"]

    def gate_outputs(self, name):
        return [(pin, net) for pin, net in self.instances[name]["pins"].items()
                if self.direction(name, pin) == "OUTPUT"]

    def evaluate(self, name, word):
        """Output words of a gate, with word(net) giving its inputs."""
        master = self.instances[name]["master"]
        values = {"ALL": ALL}
        for pin, net in self.gate_inputs(name):
            values[pin] = word(net)
        result = {}
        for pin, net in self.gate_outputs(name):
            text = self.cells[master]["functions"].get(pin)
            if text is None:
                fail(f"no function for {master}/{pin}")
            if text not in self.compiled:
                self.compiled[text] = compile_function(text)
            result[net] = eval(self.compiled[text], {}, values) & ALL
        return result


def register_key(name):
    """Register names differ only in the suffix that synthesis gives the flop type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def random_word(key):
    digest = b"".join(hashlib.sha256(f"{key}/{block}".encode()).digest() for block in range(WIDTH // 256))
    return int.from_bytes(digest, "little")


def simulate(netlist, held):
    """Word of every net, and the gates in evaluation order."""
    words = {}
    for name, port in netlist.ports.items():
        if port["direction"] == "INPUT":
            words[port["net"]] = held.get(name, random_word(f"port/{name}"))
    pending = {}
    ready = []
    for name, inst in netlist.instances.items():
        kind = netlist.kind(name)
        if kind in ("register", "macro"):
            key = register_key(name)
            for pin, net in netlist.gate_outputs(name):
                words[net] = random_word(f"source/{key}/{pin}")
        elif kind == "gate":
            pending[name] = len(netlist.gate_inputs(name))
            if not pending[name]:
                ready.append(name)

    def settle(net):
        for load, _ in netlist.loads.get(net, ()):
            if load in pending:
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)

    for net in list(words):
        settle(net)
    # An input with no driver reads 0.
    for net in list(netlist.loads):
        if net not in netlist.driver and net not in words:
            words[net] = 0
            settle(net)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for net, word in netlist.evaluate(name, lambda net: words[net]).items():
            words[net] = word
            settle(net)
    loop = [name for name, count in pending.items() if count > 0]
    if loop:
        fail(f"{len(loop)} gates are on a combinational loop or behind one, first {sorted(loop)[:3]}")
    return words, order


def endpoints(netlist, inserted):
    """Inputs of registers and macros, and output ports, by name."""
    points = {}
    for name, inst in netlist.instances.items():
        if netlist.kind(name) not in ("register", "macro"):
            continue
        key = register_key(name)
        clocks = netlist.cells.get(inst["master"], {}).get("clocks", set())
        for pin, net in netlist.gate_inputs(name):
            if pin not in clocks and pin not in SCAN_PINS:
                points[(key, pin)] = (name, pin, net)
    for name, port in netlist.ports.items():
        if port["direction"] == "OUTPUT" and not any(fnmatch.fnmatchcase(name, pattern) for pattern in inserted):
            points[("", name)] = ("", name, port["net"])
    return points


# Patch

class Patch:
    def __init__(self, old, new, old_words, new_words, order, prefix, inverter):
        self.old = old
        self.new = new
        self.words = old_words
        self.new_words = new_words
        self.rank = {name: index for index, name in enumerate(order)}
        self.prefix = prefix
        self.inverter = inverter
        self.by_word = {}
        for net, word in old_words.items():
            if net not in old.clock_nets and word not in (0, ALL):
                self.by_word.setdefault(word, []).append(net)
        self.realized = {}
        self.copies = {}
        self.added = []
        self.moved = []
        self.cuts = []
        # Gate levels that a gating may add over the resynthesized netlist
        # (best_gating); None for no bound
        self.level_slack = None
        self.new_endpoint = {}
        self.gating_cells = {"and": ("AND2x2_ASAP7_75t_R", lambda a, b: a & b),
                             "or": ("OR2x2_ASAP7_75t_R", lambda a, b: a | b)}
        self.new_only = []
        self.ties = []
        self.tie_cells = {ALL: ("TIEHIx1_ASAP7_75t_L", "H"), 0: ("TIELOx1_ASAP7_75t_L", "L")}

    # Copies of new cones

    def old_net(self, word, near):
        """An old net with this word, preferring one driven in the same module."""
        candidates = [net for net in self.by_word.get(word, ()) if self.words.get(net) == word]
        if not candidates:
            return None
        scope = near.rsplit("/", 1)[0] + "/" if "/" in near else ""

        def rank(net):
            driver = self.old.driver.get(net, ("", ""))[0]
            return (not driver.startswith(scope), len(net), net)
        return min(candidates, key=rank)

    def realize(self, net, near):
        if net in self.realized:
            return self.realized[net]
        word = self.new_words.get(net)
        if word is None:
            fail(f"new net {net} has no word")
        found = self.old_net(word, near)
        if found is not None:
            self.realized[net] = found
            return found
        driver, pin = self.new.driver.get(net, (None, None))
        if driver is None:
            fail(f"new net {net} has no driver")
        if driver == "" and pin in self.old.ports:
            self.realized[net] = self.old.ports[pin]["net"]
            return self.realized[net]
        if driver == "" or self.new.kind(driver) != "gate":
            fail(f"new net {net} from {driver or 'port'} {pin} has no old net of the same value")
        copy = self.copy_gate(driver)
        self.realized[net] = copy["pins"][pin]
        return copy["pins"][pin]

    def copy_gate(self, driver):
        if driver in self.copies:
            return self.copies[driver]
        inst = self.new.instances[driver]
        scope = driver.rsplit("/", 1)[0] + "/" if "/" in driver else ""
        index = len(self.added)
        copy = {"name": f"{scope}{self.prefix}_{index}", "master": inst["master"], "pins": {}, "source": driver}
        self.copies[driver] = copy
        self.added.append(copy)
        for pin, net in self.new.gate_outputs(driver):
            copy["pins"][pin] = f"{scope}{self.prefix}_net_{index}_{pin}"
        copy["outputs"] = sorted(copy["pins"].values())
        for pin, net in self.new.gate_inputs(driver):
            copy["pins"][pin] = self.realize(net, driver)
        if copy["master"] not in self.old.masters:
            self.old.masters[copy["master"]] = self.new.masters[copy["master"]]
        self.old.add(copy["name"], copy["master"], copy["pins"])
        for net, word in self.old.evaluate(copy["name"], lambda net: self.words[net]).items():
            self.words[net] = word
            self.by_word.setdefault(word, []).append(net)
        self.rank[copy["name"]] = -1
        return copy

    def invert(self, net, near):
        word = self.words[net] ^ ALL
        found = self.old_net(word, near)
        if found is not None:
            return found
        scope = near.rsplit("/", 1)[0] + "/" if "/" in near else ""
        index = len(self.added)
        copy = {"name": f"{scope}{self.prefix}_{index}", "master": self.inverter, "source": "inverter",
                "pins": {"A": net, "Y": f"{scope}{self.prefix}_net_{index}_Y"},
                "outputs": [f"{scope}{self.prefix}_net_{index}_Y"]}
        self.added.append(copy)
        self.old.add(copy["name"], copy["master"], copy["pins"])
        self.words[copy["pins"]["Y"]] = word
        self.by_word.setdefault(word, []).append(copy["pins"]["Y"])
        self.rank[copy["name"]] = -1
        return copy["pins"]["Y"]

    def tie(self, word, near):
        """A net held at a constant: an old tie cell's in the same module, or a new one."""
        scope = near.rsplit("/", 1)[0] + "/" if "/" in near else ""
        master, pin = self.tie_cells[word]
        for name, inst in self.old.instances.items():
            if inst["master"] == master and name.startswith(scope) and "/" not in name[len(scope):]:
                return inst["pins"][pin]
        index = len(self.added)
        net = f"{scope}{self.prefix}_net_{index}_{pin}"
        copy = {"name": f"{scope}{self.prefix}_{index}", "master": master, "source": "tie",
                "pins": {pin: net}, "outputs": [net]}
        self.added.append(copy)
        if master not in self.old.masters:
            self.old.masters[master] = {"block": False, "pins": {pin: "OUTPUT"}}
        self.old.add(copy["name"], master, copy["pins"])
        self.words[net] = word
        self.rank[copy["name"]] = -1
        return net

    def tie_input(self, net, word):
        """Rights net by holding one input of its driver at a constant.

        Only where net has a single load, so that nothing else sees the
        change: the removal of a term (a synchronous reset that the new
        netlist no longer has, say) then costs a pin move and no gate.
        """
        if len(self.old.loads.get(net, ())) != 1:
            return False
        driver = self.old.driver.get(net, ("", ""))[0]
        if not driver or self.old.kind(driver) != "gate":
            return False
        for input_pin, input_net in self.old.gate_inputs(driver):
            for constant in (ALL, 0):
                result = self.old.evaluate(driver, lambda name: constant if name == input_net else self.words[name])
                if result.get(net) == word:
                    target = self.tie(constant, driver)
                    self.move(driver, input_pin, target)
                    self.words.update(self.old.evaluate(driver, lambda name: self.words[name]))
                    self.ties.append((driver, input_pin, input_net, constant == ALL))
                    return True
        return False

    def add_registers(self, names):
        """Registers that only the new netlist has, under their own names.

        Each is clocked from the leaf net of the first old register that it
        feeds, so that it hangs on the existing tree beside its loads.
        """
        old_keys = {register_key(name) for name in self.old.instances if self.old.kind(name) == "register"}
        self.new_only = [register_key(name) for name in names]
        for name in names:
            inst = self.new.instances[name]
            pins = {}
            for pin, net in self.new.gate_outputs(name):
                pins[pin] = f"{name}_{pin}"
                self.words[pins[pin]] = self.new_words[net]
                self.by_word.setdefault(self.new_words[net], []).append(pins[pin])
            if inst["master"] not in self.old.masters:
                self.old.masters[inst["master"]] = self.new.masters[inst["master"]]
            self.old.add(name, inst["master"], pins)
            self.added.append({"name": name, "master": inst["master"], "pins": pins, "source": name,
                               "outputs": sorted(pins.values())})
        for name in names:
            clocks = self.old.cells[self.new.instances[name]["master"]]["clocks"]
            for pin, net in self.new.gate_inputs(name):
                if pin in clocks:
                    target = self.clock_leaf(name, old_keys)
                else:
                    target = self.realize(net, name)
                self.old.instances[name]["pins"][pin] = target
                self.old.attach(name, pin, target)
            next(copy for copy in self.added if copy["name"] == name)["pins"] = dict(self.old.instances[name]["pins"])

    def clock_leaf(self, name, old_keys):
        seen = {name}
        frontier = [name]
        while frontier:
            current = frontier.pop(0)
            for _, net in self.new.gate_outputs(current):
                for load, pin in sorted(self.new.loads.get(net, ())):
                    if not load or load in seen:
                        continue
                    seen.add(load)
                    if self.new.kind(load) == "register" and register_key(load) in old_keys:
                        old_name = next(old for old in self.old.instances if register_key(old) == register_key(load))
                        clocks = self.old.cells[self.old.instances[old_name]["master"]]["clocks"]
                        for clock_pin in clocks:
                            if clock_pin in self.old.instances[old_name]["pins"]:
                                return self.old.instances[old_name]["pins"][clock_pin]
                    frontier.append(load)
        fail(f"new register {name} feeds no old register to take its clock from")

    def move(self, name, pin, net):
        old_net = self.old.instances[name]["pins"][pin]
        self.moved.append((name, pin, old_net, net))
        self.old.move(name, pin, net)

    # Cuts

    def cone(self, net):
        """Gates fed by net up to registers, in evaluation order, and the endpoint pins reached."""
        gates, pins = self.fanout([net], set())
        return sorted(gates, key=lambda name: self.rank.get(name, -1)), pins

    def fanout(self, nets, gates):
        pins = set()
        frontier = list(nets)
        while frontier:
            current = frontier.pop()
            for load, pin in self.old.loads.get(current, ()):
                if not load:
                    pins.add((load, pin))
                elif self.old.kind(load) == "gate":
                    if load not in gates:
                        gates.add(load)
                        frontier.extend(output for _, output in self.old.gate_outputs(load))
                elif pin not in SCAN_PINS:
                    pins.add((load, pin))
        return gates, pins

    def try_cut(self, net, word, gates, pins, targets, loads=None):
        """Whether net taking word makes every endpoint in its cone right.

        With loads given, only those pins read the new word.
        """
        overlay = {net: word} if loads is None else {}

        def value(name):
            return overlay[name] if name in overlay else self.words[name]

        for gate in gates:
            if loads is None:
                overlay.update(self.old.evaluate(gate, value))
            else:
                pins_here = {pin for load, pin in loads if load == gate}
                inputs = dict(self.old.gate_inputs(gate))
                overlay.update(self.old.evaluate(gate, lambda name, gate=gate: word if any(
                    inputs[pin] == name for pin in pins_here) and name == net else value(name)))
        # Endpoints of the moved loads must come right, and the others must
        # keep the word they had.
        reached = set().union(*(self.reach(load) for load in loads)) if loads is not None else pins
        for name, pin in pins:
            endpoint_net = self.old.instances[name]["pins"][pin] if name else self.old.ports[pin]["net"]
            want = targets.get((name, pin), self.words[endpoint_net]) if (name, pin) in reached \
                else self.words[endpoint_net]
            if value(endpoint_net) != want:
                return None
        return overlay

    def reach(self, load):
        name, pin = load
        return self.cone_of_gate(name)[1] if self.old.kind(name) == "gate" else {load}

    def cut(self, net, loads, reached, fanin, targets, tries):
        """Try the new nets that feed every reached endpoint as the value of net.

        Without loads every load of net moves, else only those. Returns
        whether a cut was made.
        """
        gates, pins = self.cone(net)
        common = set.intersection(*(fanin["new"][pin] for pin in reached))
        current = self.words[net]
        options = {}
        for new_net in sorted(common):
            options.setdefault(self.new_words[new_net], (new_net, False))
            options.setdefault(self.new_words[new_net] ^ ALL, (new_net, True))
        nearest = sorted(options.items(), key=lambda item: ((item[0] ^ current).bit_count(), item[1]))[:tries]
        for word, (new_net, inverted) in nearest:
            if word == current:
                continue
            overlay = self.try_cut(net, word, gates, pins, targets, loads)
            if overlay is None:
                continue
            near = self.old.driver.get(net, (net, ""))[0] or net
            target = self.realize(new_net, near)
            if inverted:
                target = self.invert(target, near)
            moving = loads if loads is not None else self.functional_loads(net)
            for load, pin in sorted(moving):
                self.move(load, pin, target)
            for name in gates:
                for output, value in self.old.evaluate(name, lambda n: overlay.get(n, self.words[n])).items():
                    self.words[output] = value
            label = new_net + (" inverted" if inverted else "")
            if loads is not None:
                label += f", {len(loads)} of its loads"
            self.cuts.append((net, label, len(reached)))
            return True
        return False

    def scan_only(self, load, seen=None):
        """Whether a gate load is a buffer or inverter that leads only to scan inputs."""
        seen = set() if seen is None else seen
        if load in seen or self.old.kind(load) != "gate":
            return False
        seen.add(load)
        inputs, functions = self.function(self.old, load)
        if len(inputs) != 1 or len(functions) != 1:
            return False
        output = self.old.gate_outputs(load)[0][1]
        loads = self.old.loads.get(output, ())
        return bool(loads) and all(name and (pin in SCAN_PINS or self.scan_only(name, seen)) for name, pin in loads)

    def functional_loads(self, net):
        """Loads of net that a patch moves: not scan inputs, nor buffers and
        inverters that lead only to scan inputs (the hold buffers of a chain),
        so that the chains keep their path."""
        return {(load, pin) for load, pin in self.old.loads.get(net, ())
                if load and pin not in SCAN_PINS and not self.scan_only(load)}

    def keep_chain(self, load, net):
        """Scan inputs behind a moved buffer go back to net, the register's
        own output, so that no chain passes through a gated path. Behind an
        inverter that would turn the chain's data over, which the patch does
        not do."""
        if self.old.kind(load) != "gate":
            return
        for _, output in self.old.gate_outputs(load):
            for name, pin in sorted(self.old.loads.get(output, ())):
                if name and pin in SCAN_PINS:
                    if self.buffer_input(self.old, output) is None:
                        fail(f"scan input {name} {pin} is behind {load}, which the patch moves and which is no buffer")
                    self.move(name, pin, net)
                elif name and self.old.kind(name) == "gate" and self.buffer_input(self.old, output) is not None:
                    self.keep_chain(name, net)

    def endpoint_net(self, name, pin):
        return self.old.instances[name]["pins"][pin] if name else self.old.ports[pin]["net"]

    def still_wrong(self, pins, targets):
        return {point for point in pins if self.words[self.endpoint_net(*point)] != targets[point]}

    def in_order(self, gates):
        """Gates of a cone in evaluation order, copies included."""
        gates = set(gates)
        waiting = {}
        for gate in gates:
            waiting[gate] = sum(1 for _, net in self.old.gate_inputs(gate)
                                if self.old.driver.get(net, ("",))[0] in gates)
        ready = sorted(gate for gate, count in waiting.items() if count == 0)
        order = []
        while ready:
            gate = ready.pop()
            order.append(gate)
            for _, net in self.old.gate_outputs(gate):
                for load, _ in self.old.loads.get(net, ()):
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(order) != len(gates):
            fail(f"a cone of {len(gates)} gates has a loop")
        return order

    def controls(self, changed, fanin):
        """New nets that carry a signal the old netlist lacks.

        Each is fed, through gates, by a register that only the new netlist
        has and by no old register: a new reset or enable, for instance.
        """
        old_registers = {register_key(name) for name in self.old.instances
                         if self.old.kind(name) == "register" and not name.startswith(tuple(self.new_only))}
        # Of nets with one word (or its complement) the one with the widest
        # fan-in is kept: the last of a chain, which has every term that the
        # simulation holds constant (a test-mode bypass, say).
        found = []
        words = set()
        candidates = set()
        for net in set().union(*(fanin["new"][point] for point in changed)):
            while True:
                source = self.buffer_input(self.new, net, inverting=True)
                if source is None:
                    break
                net = source
            candidates.add(net)
        widths = {net: len(region(self.new, [net])) for net in candidates}
        for net in sorted(candidates, key=lambda net: (-widths[net], len(net), net)):
            word = self.new_words[net]
            if word in (0, ALL) or word in words or word ^ ALL in words:
                continue
            sources = set()
            for fed in region(self.new, [net]):
                driver = self.new.driver.get(fed, ("", ""))[0]
                if driver and self.new.kind(driver) == "register":
                    sources.add(register_key(driver))
            if sources and sources <= set(self.new_only) and not sources & old_registers:
                found.append(net)
                words.add(word)
        return found

    def gated_cuts(self, changed, targets, fanin, open_pins):
        """Register outputs gated by a new signal.

        A group of registers (one name with its bit index taken off) whose
        next state changed has its outputs' loads moved to a two-input gate
        of the output and a control (controls()). Where the new netlist holds
        the registers' value behind a new reset, say, the old logic that
        reads them is then right as it stands. A gating may be kept where it
        brings the wrong endpoints of its cone closer to their new words and
        changes no endpoint that is right; of those, the one that brings them
        closest is taken, and the rest are weighed again. Returns the open
        endpoints.
        """
        changed_registers = sorted({name for name, _ in changed if name and self.old.kind(name) == "register"})
        groups = {}
        for name in changed_registers:
            groups.setdefault(re.sub(r"\\\[\d+\\\]$", "", register_key(name)), []).append(name)
        controls = self.controls(changed, fanin)
        # A group is gated only by a control that its own new next state
        # reads, as a new reset or enable of those registers does.
        reads = {}
        for stem, names in groups.items():
            words = {self.new_words[net] for name, pin in changed if name in names for net in fanin["new"][(name, pin)]}
            reads[stem] = [control for control in controls if self.new_words[control] in words]
        while True:
            best = None
            for stem, names in sorted(groups.items()):
                option = self.best_gating(names, reads[stem], targets, open_pins)
                if option is not None and (best is None or option[0] > best[0]):
                    best = option + (stem,)
            if best is None:
                return open_pins
            closer, control, inverted, kind, overlay, outputs, gates, reached, stem = best
            names = groups.pop(stem)
            near = names[0]
            control_net = self.realize(control, near)
            if inverted:
                control_net = self.invert(control_net, near)
            master = self.gating_cells[kind][0]
            scope = near.rsplit("/", 1)[0] + "/" if "/" in near else ""
            for net in outputs:
                moving = sorted(self.functional_loads(net))
                index = len(self.added)
                gated = f"{scope}{self.prefix}_net_{index}_Y"
                copy = {"name": f"{scope}{self.prefix}_{index}", "master": master, "source": "gate",
                        "pins": {"A": net, "B": control_net, "Y": gated}, "outputs": [gated]}
                self.added.append(copy)
                self.old.add(copy["name"], master, copy["pins"])
                self.words[gated] = overlay[net]
                self.rank[copy["name"]] = -1
                for load, pin in moving:
                    self.move(load, pin, gated)
                    self.keep_chain(load, net)
            # Words again from the netlist as it now is: a scan-path buffer
            # left on a register's own output keeps its word.
            for gate in gates:
                self.words.update(self.old.evaluate(gate, lambda name: self.words[name]))
            open_pins = self.still_wrong(open_pins, targets)
            self.cuts.append((stem, f"{kind} of each output with {control}{' inverted' if inverted else ''}"
                              f" on {len(outputs)} registers", len(reached - open_pins)))

    def levels(self, netlist, sources, net, memo):
        """Most gates, buffers not counted, from one of sources to net, or None."""
        if net in memo:
            return memo[net]
        memo[net] = None
        if net in sources:
            memo[net] = 0
            return 0
        driver = netlist.driver.get(net, ("", ""))[0]
        if not driver or netlist.kind(driver) != "gate":
            return None
        own = 0 if self.buffer_input(netlist, net) is not None else 1
        found = None
        for _, input_net in netlist.gate_inputs(driver):
            below = self.levels(netlist, sources, input_net, memo)
            if below is not None and (found is None or below + own > found):
                found = below + own
        memo[net] = found
        return found

    def best_gating(self, names, controls, targets, open_pins):
        """The gating of a register group that brings its cone closest, or None."""
        outputs = [net for name in names for _, net in self.old.gate_outputs(name)
                   if self.functional_loads(net)]
        if not outputs:
            return None
        gates, pins = self.fanout(outputs, set())
        gates = self.in_order(gates)
        reached = pins & open_pins
        if not reached:
            return None
        best = None
        old_levels = {}
        if self.level_slack is not None:
            for point in reached:
                old_levels[point] = self.levels(self.old, set(outputs), self.endpoint_net(*point), {})
        for control in controls:
            new_memo = {}
            for inverted in (False, True):
                # Gate levels that the gating adds between the control and an
                # endpoint, over the resynthesized netlist's: the gate, and an
                # inverter where the control is taken inverted.
                if self.level_slack is not None:
                    added = 1 + inverted
                    excess = max(old_levels[point] + added
                                 - (self.levels(self.new, {control}, self.new_endpoint[point], new_memo) or 0)
                                 for point in reached)
                    if excess > self.level_slack:
                        continue
                control_word = self.new_words[control] ^ (ALL if inverted else 0)
                for kind, (_, operation) in self.gating_cells.items():
                    overlay = {net: operation(self.words[net], control_word) for net in outputs}

                    def value(name):
                        return overlay[name] if name in overlay else self.words[name]
                    for gate in gates:
                        overlay.update(self.old.evaluate(gate, value))
                    closer = 0
                    for point in pins:
                        endpoint_net = self.endpoint_net(*point)
                        if point in open_pins:
                            closer += (self.words[endpoint_net] ^ targets[point]).bit_count() \
                                - (value(endpoint_net) ^ targets[point]).bit_count()
                        elif value(endpoint_net) != self.words[endpoint_net]:
                            closer = None
                            break
                    if closer is not None and closer > 0 and (best is None or closer > best[0]):
                        best = (closer, control, inverted, kind, overlay, outputs, gates, reached)
        return best

    def cut_search(self, changed, targets, fanin, tries):
        """Gated register outputs first (gated_cuts), then greedy cuts, the
        one that rights most endpoints first.

        A cut on an old net takes the value of a new net that feeds every
        changed endpoint that the old net feeds, or its complement.
        """
        open_pins = self.gated_cuts(changed, targets, fanin, set(changed))
        candidates = []
        for net in sorted(set().union(*(fanin["old"][pin] for pin in changed))):
            if net in self.old.clock_nets:
                continue
            gates, pins = self.cone(net)
            count = len(pins & open_pins)
            if count > 1:
                candidates.append((count, net))
        candidates.sort(key=lambda item: (-item[0], item[1]))
        for _, net in candidates:
            reached = self.cone(net)[1] & open_pins
            if len(reached) < 2:
                continue
            if self.cut(net, None, reached, fanin, targets, tries):
                open_pins -= reached

        # Partial cuts: only the loads that lead to endpoints still wrong move.
        # Three choices of loads are tried: those that lead only to wrong
        # endpoints, those that lead to a single wrong endpoint each, and of
        # those the largest group of one register array.
        partial = []
        for _, net in candidates:
            every = self.functional_loads(net)
            reach = {}
            for load, pin in every:
                reach[(load, pin)] = self.cone_of_gate(load)[1] if self.old.kind(load) == "gate" else {(load, pin)}
            wrong = {load for load, reached_here in reach.items() if reached_here and reached_here <= open_pins}
            single = {load for load in wrong if len(reach[load]) == 1}
            groups = {}
            for load in single:
                endpoint = next(iter(reach[load]))[0]
                groups.setdefault(re.sub(r"\\\[\d+\\\]\$.*$", "", endpoint), set()).add(load)
            largest = max(groups.values(), key=len) if groups else set()
            for loads in (wrong, single, largest):
                partial.append((net, every, loads, set().union(*(reach[load] for load in loads))))
        for net, every, loads, reached in partial:
            if not loads or loads == every or not reached <= open_pins or len(reached) < 2:
                continue
            if self.cut(net, loads, reached, fanin, targets, tries):
                open_pins -= reached
        return open_pins

    def cone_of_gate(self, gate):
        return self.fanout([net for _, net in self.old.gate_outputs(gate)], {gate})

    def function(self, netlist, name):
        master = netlist.instances[name]["master"]
        inputs = sorted(pin for pin, _ in netlist.gate_inputs(name))
        return inputs, sorted(self.old.cells[master]["functions"].items())

    def buffer_input(self, netlist, net, inverting=False):
        """The input net of the buffer (or, if inverting, inverter) that drives net, else None."""
        driver = netlist.driver.get(net)
        if not driver or not driver[0] or netlist.kind(driver[0]) != "gate":
            return None
        inputs, functions = self.function(netlist, driver[0])
        if len(inputs) != 1 or len(functions) != 1:
            return None
        function = functions[0][1].replace(" ", "").strip("()")
        if function == inputs[0] or (inverting and function.lstrip("(!").rstrip(")") == inputs[0]
                                     and function.startswith(("!", "(!"))):
            return netlist.instances[driver[0]]["pins"][inputs[0]]
        return None

    def rectify(self, load, pin, new_net):
        """Right an endpoint left over by the cuts.

        Where the old and the new driver compute the same function and the old
        net has no other load, the difference is looked for at their inputs,
        so that only the deepest changed gates are copied.
        """
        old_net = self.old.instances[load]["pins"][pin]
        if self.words[old_net] == self.new_words[new_net]:
            return
        if self.tie_input(old_net, self.new_words[new_net]):
            return
        while self.buffer_input(self.new, new_net) is not None:
            new_net = self.buffer_input(self.new, new_net)
        if len(self.old.loads.get(old_net, ())) == 1:
            source = self.buffer_input(self.old, old_net)
            if source is not None:
                buffer = self.old.driver[old_net][0]
                self.rectify(buffer, self.old.gate_inputs(buffer)[0][0], new_net)
                self.words[old_net] = self.words[self.old.instances[buffer]["pins"][self.old.gate_inputs(buffer)[0][0]]]
                return
            old_driver = self.old.driver.get(old_net, ("", ""))
            new_driver = self.new.driver.get(new_net, ("", ""))
            if old_driver[0] and new_driver[0] and self.old.kind(old_driver[0]) == "gate" \
                    and self.new.kind(new_driver[0]) == "gate" and old_driver[1] == new_driver[1] \
                    and self.function(self.old, old_driver[0]) == self.function(self.new, new_driver[0]):
                for input_pin, _ in self.old.gate_inputs(old_driver[0]):
                    self.rectify(old_driver[0], input_pin, self.new.instances[new_driver[0]]["pins"][input_pin])
                self.words.update(self.old.evaluate(old_driver[0], lambda net: self.words[net]))
                return
        self.move(load, pin, self.realize(new_net, load))


def chain_sources(netlist):
    """Scan input pin to the register output that feeds it through buffers and inverters."""
    sources = {}
    for name in netlist.instances:
        if netlist.kind(name) != "register":
            continue
        for pin, net in netlist.gate_inputs(name):
            if pin != "SI":
                continue
            seen = set()
            while net not in seen:
                seen.add(net)
                driver = netlist.driver.get(net, ("", ""))[0]
                if not driver or netlist.kind(driver) != "gate" or len(netlist.gate_inputs(driver)) != 1:
                    break
                net = netlist.gate_inputs(driver)[0][1]
            sources[(name, pin)] = net
    return sources


def region(netlist, nets):
    """Nets in the fan-in of the given nets, through gates."""
    seen = set()
    frontier = list(nets)
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver and driver[0] and netlist.kind(driver[0]) == "gate":
            frontier.extend(input_net for _, input_net in netlist.gate_inputs(driver[0]))
    return seen


def sweep(old):
    """Old gates that drive nothing."""
    removed = []
    changed = True
    while changed:
        changed = False
        for name in list(old.instances):
            if old.kind(name) != "gate":
                continue
            outputs = old.gate_outputs(name)
            if outputs and all(not old.loads.get(net) for _, net in outputs):
                old.remove(name)
                removed.append(name)
                changed = True
    return removed


def write_tcl(path, added, moved, removed):
    def quote(text):
        return "{" + text + "}"

    # A pin moved twice keeps its first old net and its last new one.
    final = {}
    for name, pin, old_net, net in moved:
        first = final.get((name, pin), (old_net, None))[0]
        final[(name, pin)] = (first, net)
    kept = {copy["name"] for copy in added} - set(removed)
    with open(path, "w") as handle:
        handle.write("# Generated by flow/eco/netlist_patch.py\n")
        handle.write("set eco_db [ord::get_db]\nset eco_block [ord::get_db_block]\n")
        handle.write("set eco_added {}\nset eco_moved {}\nset eco_removed {}\n")
        for copy in added:
            if copy["name"] not in kept:
                continue
            for net in copy["outputs"]:
                handle.write(f"odb::dbNet_create $eco_block {quote(net)}\n")
        for copy in added:
            if copy["name"] not in kept:
                continue
            handle.write(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {copy['master']}] "
                         f"{quote(copy['name'])}]\nlappend eco_added $inst\n")
            for pin, net in sorted(copy["pins"].items()):
                handle.write(f"[$inst findITerm {pin}] connect [$eco_block findNet {quote(net)}]\n")
        for (name, pin), (old_net, net) in sorted(final.items()):
            if name in kept or old_net == net:
                continue
            handle.write(f"set iterm [[$eco_block findInst {quote(name)}] findITerm {pin}]\n"
                         f"$iterm disconnect\n$iterm connect [$eco_block findNet {quote(net)}]\n"
                         f"lappend eco_moved [list {quote(name)} {pin} {quote(old_net)} {quote(net)}]\n")
        for name in removed:
            if name not in {copy["name"] for copy in added}:
                handle.write(f"lappend eco_removed {quote(name)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="connectivity of the routed database (dump_netlist.py)")
    parser.add_argument("--new", required=True, help="connectivity of the resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0 (scan and test)")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout rewired (scan out), not compared")
    parser.add_argument("--tries", type=int, default=64, help="new nets tried at each cut")
    parser.add_argument("--level-slack", type=int, default=None,
                        help="gate levels that a gated register output may add between its control and an "
                             "endpoint over the new netlist (default: no bound)")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L", help="cell for an inverted cut")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.old) as handle:
        old_data = json.load(handle)
    with open(args.new) as handle:
        new_data = json.load(handle)
    cells = read_liberty(args.liberty, set(old_data["masters"]) | set(new_data["masters"]))
    old = Netlist(old_data, cells)
    new = Netlist(new_data, cells)
    held = {port: 0 for port in args.hold}
    old_words, order = simulate(old, held)
    new_words, _ = simulate(new, held)

    old_keys = {register_key(name) for name in old.instances if old.kind(name) == "register"}
    new_registers = sorted(name for name in new.instances
                           if new.kind(name) == "register" and register_key(name) not in old_keys)
    before_chains = chain_sources(old)
    patch = Patch(old, new, old_words, new_words, order, args.prefix, args.inverter)
    patch.level_slack = args.level_slack
    patch.add_registers(new_registers)

    old_points = endpoints(old, args.inserted)
    new_points = endpoints(new, args.inserted)
    missing = sorted(set(new_points) - set(old_points))
    if missing:
        fail(f"{len(missing)} endpoints of the new netlist are not in the old one, first {missing[:5]}")
    gone = sorted(set(old_points) - set(new_points))
    if gone:
        fail(f"{len(gone)} endpoints of the old netlist are not in the new one, first {gone[:5]}")

    targets = {}
    changed = []
    for key, (name, pin, new_net) in new_points.items():
        old_name, old_pin, old_net = old_points[key]
        targets[(old_name, old_pin)] = new_words[new_net]
        patch.new_endpoint[(old_name, old_pin)] = new_net
        if patch.words[old_net] != new_words[new_net]:
            if not old_name:
                fail(f"output port {pin} changed; the patch moves only register and macro inputs")
            changed.append((old_name, old_pin))
    changed.sort()

    fanin = {"old": {}, "new": {}}
    for name, pin in changed:
        fanin["old"][(name, pin)] = region(old, [old.instances[name]["pins"][pin]])
        fanin["new"][(name, pin)] = region(new, [new_points[(register_key(name), pin)][2]])
    left = patch.cut_search(changed, targets, fanin, args.tries)
    for name, pin in sorted(left):
        patch.rectify(name, pin, new_points[(register_key(name), pin)][2])
    removed = sweep(old)

    # Every scan input must still be reached from the same register output,
    # through buffers and inverters only.
    after_chains = chain_sources(old)
    broken = sorted(point for point, source in before_chains.items() if after_chains.get(point) != source)
    if broken:
        fail(f"{len(broken)} scan inputs no longer follow their register, first {broken[:3]}")

    # The patched netlist, simulated afresh, must give every endpoint the new word.
    patched_words, _ = simulate(old, held)
    for (name, pin), word in targets.items():
        net = old.instances[name]["pins"][pin] if name else old.ports[pin]["net"]
        if patched_words[net] != word:
            fail(f"endpoint {name} {pin} still differs after the patch")

    added = [copy for copy in patch.added if copy["name"] in old.instances]
    write_tcl(args.tcl, patch.added, patch.moved, removed)
    moved = {(name, pin) for name, pin, _, _ in patch.moved if name not in {copy["name"] for copy in patch.added}}
    by_master = {}
    for copy in added:
        by_master[copy["master"]] = by_master.get(copy["master"], 0) + 1
    removed_old = [name for name in removed if name not in {copy["name"] for copy in patch.added}]
    with open(args.report, "w") as handle:
        handle.write(f"endpoints {len(new_points)}, changed {len(changed)}\n")
        handle.write(f"cuts {len(patch.cuts)}, endpoints left to their own cones {len(left)}\n")
        handle.write(f"cells added {len(added)}, removed {len(removed_old)}, pins moved {len(moved)}\n")
        for net, new_net, count in patch.cuts:
            handle.write(f"cut {net} takes {new_net}, {count} endpoints\n")
        for driver, pin, net, high in patch.ties:
            handle.write(f"tie {driver} {pin} (was {net}) to {1 if high else 0}\n")
        for name, pin in sorted(left):
            handle.write(f"own cone {name} {pin}\n")
        for name, pin in changed:
            handle.write(f"changed {name} {pin}\n")
        for copy in added:
            handle.write(f"added {copy['name']} {copy['master']} from {copy['source']}\n")
        for name in removed_old:
            handle.write(f"removed {name}\n")
        for master, count in sorted(by_master.items()):
            handle.write(f"added cells {master} {count}\n")
    print(f"netlist_patch: {len(changed)} of {len(new_points)} endpoints changed, {len(patch.cuts)} cuts; "
          f"{len(added)} cells added, {len(removed_old)} removed, {len(moved)} pins moved")


if __name__ == "__main__":
    main()
