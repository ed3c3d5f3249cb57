"""Power of a sign-off run by unit, with each unit's registers and their clock-gated share.

openroad -python flow/power/breakdown.py LEVEL SIGNOFF_OUT DATABASE REPORT
"""
import csv
import json
import os
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power import OTHER, UNITS  # noqa: E402


def fail(message):
    print(f"FAIL {message}")
    sys.stdout.flush()
    os._exit(1)


MACRO_ADDED = "macros, power.macro_mw of the configuration"


def unit_of(level, name):
    for prefix, unit in UNITS[level]:
        if name.startswith(prefix):
            return unit
    return OTHER


def is_register(master):
    name = master.getName()
    return not master.isBlock() and (name.startswith("DFF") or name.startswith("SDF"))


def gated(iterm, seen=None):
    """True when a clock gate lies between the pin and the clock port, through buffers and inverters."""
    net = iterm.getNet()
    depth = 0
    while net is not None and depth < 64:
        if net.getBTerms():
            return False
        source = net.getFirstOutput()
        if source is None:
            return False
        master = source.getInst().getMaster().getName()
        if master.startswith("ICG"):
            return True
        if not (master.startswith("BUF") or master.startswith("INV") or master.startswith("CKINV")):
            return False
        net = source.getInst().findITerm("A").getNet()
        depth += 1
    return False


def main():
    level, signoff_out, database, report = sys.argv[1:5]
    with open(os.path.join(signoff_out, "report.json")) as handle:
        figures = {name: entry["value"] for name, entry in json.load(handle)["checks"]["power"]["figures"].items()}

    # Power by unit
    power = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    path = os.path.join(signoff_out, "power", "instances.tsv")
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            unit = unit_of(level, row["instance"])
            if row["cell"].startswith("fakeregfile"):
                unit = f"register files ({row['cell']})"
            entry = power[unit]
            for index, column in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
                entry[index] += float(row[column]) * 1e3
    if not power:
        fail(f"no instance in {path}")
    # The configuration's power.macro_mw is added to the total but not to
    # the instances, so what the instances leave out must fit in the macros.
    listed = sum(entry[3] for entry in power.values())
    added = figures["power_mw"] - listed
    if added < -0.001 or added > figures["macro_power_mw"] + 0.001:
        fail(f"instances add up to {listed:.3f} mW, the report gives {figures['power_mw']:.3f} mW "
             f"with {figures['macro_power_mw']:.3f} mW of macros")
    if added > 0.001:
        power[MACRO_ADDED][3] = added
        listed += added

    # Registers and clock gates by unit
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    registers = defaultdict(int)
    gated_registers = defaultdict(int)
    gates = defaultdict(int)
    for inst in block.getInsts():
        master = inst.getMaster()
        unit = unit_of(level, inst.getName())
        if master.getName().startswith("fakeregfile"):
            unit = f"register files ({master.getName()})"
        if master.getName().startswith("ICG"):
            gates[unit] += 1
        elif is_register(master):
            registers[unit] += 1
            if gated(inst.findITerm("CLK")):
                gated_registers[unit] += 1

    units = sorted(power, key=lambda unit: -power[unit][3])
    with open(report, "w") as handle:
        handle.write("figure\tvalue\n")
        for name in sorted(figures):
            handle.write(f"{name}\t{figures[name]:.4f}\n")
        handle.write("\nunit\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct\tregisters\tgated\tclock_gates\n")
        for unit in units:
            internal, switching, leakage, total = power[unit]
            handle.write(f"{unit}\t{internal:.3f}\t{switching:.3f}\t{leakage:.4f}\t{total:.3f}\t"
                         f"{100 * total / listed:.1f}\t{registers[unit]}\t{gated_registers[unit]}\t{gates[unit]}\n")
    print(f"breakdown {level}: {listed:.3f} mW over {len(units)} units, "
          f"{sum(registers.values())} registers, {sum(gated_registers.values())} behind a clock gate")


main()
