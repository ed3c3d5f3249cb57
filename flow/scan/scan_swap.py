"""Scan twins for plain flops (openroad -python flow/scan/scan_swap.py IN.odb OUT.odb)."""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_cells import PLAIN_FLOP, Domains, driver, fail, first_stages  # noqa: E402


def main():
    source, result = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()

    enable = block.findBTerm("scan_en")
    net = enable.getNet()
    if net is None:
        net = odb.dbNet_create(block, "scan_en")
        enable.connect(net)

    # Synchronizer first stages keep their plain flop, so that no chain can
    # hold one. The reset synchronizers' flops have no twin. SI stays open
    # until the chains are stitched after global placement.
    keep = first_stages(block, Domains(block))
    swapped = 0
    for inst in list(block.getInsts()):
        match = PLAIN_FLOP.match(inst.getMaster().getName())
        if not match or inst.getName() in keep:
            continue
        twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if twin is None:
            fail(f"scan_swap: no scan twin for {inst.getName()}")

        # The twin has two more pins, which swapMaster refuses: the flop is
        # rebuilt under its own name instead.
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
        odb.dbInst_destroy(inst)
        scan = odb.dbInst_create(block, twin, name)
        for pin, pin_net in nets.items():
            if pin_net is not None:
                scan.findITerm(pin).connect(pin_net)
        scan.findITerm("SE").connect(net)
        swapped += 1

    # Clock gates that synthesis added have their test enable on a tie
    # cell; it moves to scan_en so that every gate is open in shift.
    gates = 0
    for inst in list(block.getInsts()):
        if not inst.getMaster().getName().startswith("ICG"):
            continue
        test = inst.findITerm("SE")
        tie = test.getNet()
        if tie is not None and tie.getName() == net.getName():
            continue
        source = driver(tie) if tie is not None else None
        if source is None or not hasattr(source, "getInst") or not source.getInst().getMaster().getName().startswith("TIELO"):
            fail(f"scan_swap: test enable of {inst.getName()} is neither scan_en nor tied low")
        test.disconnect()
        test.connect(net)
        gates += 1
    for inst in list(block.getInsts()):
        if inst.getMaster().getName().startswith("TIELO"):
            output = inst.findITerm("L").getNet()
            if output is None or len(list(output.getITerms())) == 1 and not output.getBTerms():
                if output is not None:
                    odb.dbNet_destroy(output)
                odb.dbInst_destroy(inst)

    print(f"scan_swap: {swapped} flops swapped, {len(keep)} synchronizer first stages kept plain, "
          f"{gates} clock gates moved to scan_en")
    for name in sorted(keep):
        print(f"  kept {name}")
    odb.write_db(db, result)


main()
