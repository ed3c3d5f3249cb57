"""Scan chains by location (openroad -python flow/scan/scan_stitch.py DESIGN IN.odb OUT.odb)."""
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_cells import CHAINS, SCAN_FLOP, Domains, fail  # noqa: E402


def centre(obj):
    box = obj.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def serpentine(flops):
    """Order flops west to east and back in bands about two flop pitches tall."""
    if not flops:
        return []
    points = {inst.getName(): centre(inst) for inst in flops}
    ys = [y for _, y in points.values()]
    xs = [x for x, _ in points.values()]
    area = max(1, (max(xs) - min(xs)) * (max(ys) - min(ys)))
    band = max(1, 2 * math.sqrt(area / len(flops)))
    rows = {}
    for inst in flops:
        x, y = points[inst.getName()]
        rows.setdefault(int((y - min(ys)) // band), []).append((x, inst))
    order = []
    for index, key in enumerate(sorted(rows)):
        row = sorted(rows[key], key=lambda item: item[0], reverse=index % 2 == 1)
        order += [inst for _, inst in row]
    return order


def pin_centre(bterm):
    pins = bterm.getBPins()
    return centre(pins[0]) if pins else None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"scan_stitch: no port {name}")
    return bterm


def remove_dangling(net):
    """Remove a net that drives nothing now, with its tie or buffer chain."""
    while net is not None and not net.getBTerms() and not any(i.isInputSignal() for i in net.getITerms()):
        sources = [iterm.getInst() for iterm in net.getITerms()]
        odb.dbNet_destroy(net)
        net = None
        for inst in sources:
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            odb.dbInst_destroy(inst)
            if inputs:
                net = inputs[0]


def main():
    design, source, result = sys.argv[1], sys.argv[2], sys.argv[3]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    domains = Domains(block)

    by_domain = {}
    for inst in block.getInsts():
        if SCAN_FLOP.match(inst.getMaster().getName()):
            by_domain.setdefault(domains.of_register(inst), []).append(inst)
    unknown = set(by_domain) - set(CHAINS[design])
    if unknown:
        fail(f"scan_stitch: scan flops in domains without a chain: {sorted(map(str, unknown))}")

    # A domain with several chains is cut into equal runs of the serpentine,
    # and each chain starts at the end nearer its scan_in pin.
    for domain, numbers in CHAINS[design].items():
        order = serpentine(by_domain.get(domain, []))
        first = 0
        for part, number in enumerate(numbers):
            size = len(order) // len(numbers) + (1 if part < len(order) % len(numbers) else 0)
            chain = order[first:first + size]
            first += size
            scan_in = port_net(block, f"scan_in[{number}]")
            scan_out = port_net(block, f"scan_out[{number}]")
            entry = pin_centre(scan_in)
            if chain and entry and distance(entry, centre(chain[-1])) < distance(entry, centre(chain[0])):
                chain.reverse()

            # The chain ends on the flop nearest its scan_out pin, because in
            # func mode that output keeps the port budget of the functional
            # outputs. The extra hop only carries shift data, at 10 ns.
            exit_point = pin_centre(scan_out)
            if chain and exit_point:
                nearest = min(range(len(chain)), key=lambda i: distance(exit_point, centre(chain[i])))
                chain.append(chain.pop(nearest))

            # Scan input
            net = scan_in.getNet()
            if net is None:
                net = odb.dbNet_create(block, f"scan_in[{number}]")
                scan_in.connect(net)

            # Flop to flop
            for inst in chain:
                inst.findITerm("SI").connect(net)
                net = inst.findITerm("QN").getNet()
                if net is None:
                    net = odb.dbNet_create(block, f"scan_chain{number}_{inst.getName()}")
                    inst.findITerm("QN").connect(net)

            # Scan output, in place of the RTL's tie
            # SDFH has only QN, so every chain shifts inverted.
            tied = scan_out.getNet()
            if tied is not None:
                scan_out.disconnect()
                remove_dangling(tied)
            scan_out.connect(net)
            print(f"scan_stitch: chain {number} ({domain}): {len(chain)} flops")

    odb.write_db(db, result)


main()
