"""Connectivity of a database as JSON (openroad -python dump_netlist.py IN.odb OUT.json)."""
import json
import sys

import odb


def main():
    source, result = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()

    masters = {}
    instances = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            masters[master.getName()] = {
                "pins": {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()
                         if mterm.getSigType() not in ("POWER", "GROUND")},
                "block": master.isBlock(),
            }
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                pins[iterm.getMTerm().getName()] = net.getName()
        instances[inst.getName()] = {"master": master.getName(), "pins": pins}

    ports = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            ports[bterm.getName()] = {"direction": bterm.getIoType(), "net": net.getName()}

    clock_nets = sorted(net.getName() for net in block.getNets() if net.getSigType() == "CLOCK")
    with open(result, "w") as handle:
        json.dump({"masters": masters, "instances": instances, "ports": ports, "clock_nets": clock_nets}, handle)
    print(f"dump_netlist: {len(instances)} instances, {len(ports)} ports from {source}")


main()
