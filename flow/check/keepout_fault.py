"""Bad input for the floorplan check's keep-out test on routed wires.

openroad -python flow/check/keepout_fault.py IN.odb OUT.odb

Reads a routed top, gives one routed signal net a second path of its wire
that runs on M4 across the middle of the 70 x 40 um keep-out, and writes
the copy. `make check-floorplan-fault` runs the floorplan check on the copy
and expects it to fail on keepout:wires and on nothing else.
"""
import sys

import odb

KEEPOUT = (70.0, 40.0)


def main():
    source, result = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    keepout = None
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if abs(box.getDX() / dbu - KEEPOUT[0]) < 0.5 and abs(box.getDY() / dbu - KEEPOUT[1]) < 0.5:
            keepout = box
    if keepout is None:
        print("keepout_fault: no 70 x 40 um placement blockage in the database")
        sys.exit(1)
    net = next((net for net in block.getNets()
                if net.getSigType() == "SIGNAL" and net.getWire() is not None), None)
    if net is None:
        print("keepout_fault: no routed signal net")
        sys.exit(1)
    layer = db.getTech().findLayer("M4")
    y = (keepout.yMin() + keepout.yMax()) // 2
    # A new wire holding only the drawn path: the net's own wiring is
    # replaced, which leaves the check's other items as they were.
    odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(keepout.xMin() + 1000, y)
    encoder.addPoint(keepout.xMax() - 1000, y)
    encoder.end()
    odb.write_db(db, result)
    print(f"keepout_fault: {net.getName()} wired on M4 across the keep-out at y = {y / dbu:.3f} um, written to {result}")


main()
