#!/usr/bin/env python3
"""Names of the start database's cells, filler left out, one a line.

python3 flow/eco/start_cells.py START.json OUT.txt

The ECO's repair stage reads the list to tell start cells, which keep
their place, from the cells that the patch added.
"""
import json
import sys


def main():
    source, result = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        instances = json.load(handle)["instances"]
    names = sorted(name for name, cell in instances.items() if not cell["master"].startswith("FILLER"))
    if not names:
        sys.exit(f"start_cells: no cell in {source}")
    with open(result, "w") as handle:
        handle.write("".join(f"{name}\n" for name in names))
    print(f"start_cells: {len(names)} cells of {len(instances)}, filler left out")


if __name__ == "__main__":
    main()
