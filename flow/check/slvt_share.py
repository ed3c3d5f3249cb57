"""Share of SLVT cells in a database (openroad -python flow/check/slvt_share.py DB [LIMIT_PERCENT])."""
import os
import re
import sys

import odb

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|SRAM|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def finish(message, ok):
    print(f"{'PASS' if ok else 'FAIL'} {message}")
    sys.stdout.flush()
    os._exit(0 if ok else 1)


def main():
    if len(sys.argv) < 2 or not os.path.isfile(sys.argv[1]):
        finish(f"slvt share: no database {sys.argv[1:2]}", False)
    path = sys.argv[1]
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else 25.0
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        finish(f"slvt share: {path} holds no block", False)

    # Cells with a signal pin count. Taps and fillers are left out, because
    # at the top they are a fifth of the instances and would hide a swap.
    counts = {}
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
            continue
        match = FLAVOUR.search(master.getName())
        if match is None:
            unknown.add(master.getName())
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if unknown:
        finish(f"slvt share: no threshold flavour in {sorted(unknown)}", False)
    if total == 0:
        finish(f"slvt share: no standard cells in {path}", False)

    for flavour in sorted(counts, key=lambda key: -counts[key]):
        print(f"{NAMES[flavour]:5} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.2f}%")
    share = 100.0 * counts.get("SL", 0) / total
    finish(f"slvt share {block.getName()}: {share:.2f}% of {total} cells (limit {limit:g}%)", share <= limit)


main()
