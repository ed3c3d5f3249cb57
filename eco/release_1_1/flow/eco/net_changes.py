#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files of one design.

python3 flow/eco/net_changes.py START.def FINAL.def [--list PREFIX]

Counts the nets that only the final DEF has (new), those that only the
start has (gone), and those in both whose routed wiring differs
(changed), split by whether their connections changed too. Clock nets
(names holding 'clk') are counted apart among the changed nets with the
same connections. With --list, the changed nets are written to
PREFIX_connections.txt and PREFIX_same.txt. It reads the DEF text only:
two wirings that draw the same shapes in another order count as changed.
"""

import argparse
import sys


def read_nets(path):
    """Net name to (connections, routing) text, from the NETS section."""
    nets = {}
    inside = False
    name = None
    parts = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                parts = [text]
            elif name is not None:
                parts.append(text)
            if name is not None and text.endswith(";"):
                whole = " ".join(parts)
                split = whole.find("+ ROUTED")
                nets[name] = (whole, "") if split < 0 else (whole[:split], whole[split:])
                name = None
    if not inside:
        sys.exit(f"net_changes: {path} has no NETS section")
    if name is not None:
        sys.exit(f"net_changes: {path} ends inside net {name}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--list", help="prefix of the files that list the changed nets")
    args = parser.parse_args()
    start = read_nets(args.start)
    final = read_nets(args.final)
    new = sorted(set(final) - set(start))
    gone = sorted(set(start) - set(final))
    changed = sorted(name for name in final if name in start and final[name][1] != start[name][1])
    connections = [name for name in changed if final[name][0] != start[name][0]]
    same = [name for name in changed if final[name][0] == start[name][0]]
    clock = [name for name in same if "clk" in name]
    print(f"net_changes: {len(start)} nets in the start, {len(final)} in the final; new {len(new)}, gone {len(gone)}, "
          f"routing changed {len(changed)} ({len(connections)} with new connections, {len(same)} with the same, "
          f"{len(clock)} of those clock nets)")
    if args.list:
        for suffix, names in (("connections", connections), ("same", same)):
            with open(f"{args.list}_{suffix}.txt", "w") as handle:
                handle.write("".join(f"{name}\n" for name in names))


if __name__ == "__main__":
    main()
