#!/usr/bin/env python3
"""Ten worst setup and hold paths of a level, from a sign-off run's reports.

Reads MODE/CORNER/setup.rpt and hold.rpt under the run's timing folder
(OpenSTA path reports, which list the worst few paths of each path group)
and prints, for setup and for hold, the worst of the listed paths over
every mode and corner, one line per start and end pair: slack, mode,
corner, path group, class (register, port, partition or register file at
each end), start and end. A missing report, a report without paths or a
path whose slack cannot be read fails.
"""

import argparse
import re
import sys
from pathlib import Path

PATH = re.compile(
    r"Startpoint: (?P<start>\S+)(?: \((?P<start_kind>[^)]*)\))?.*?"
    r"Endpoint: (?P<end>\S+)(?: \((?P<end_kind>[^)]*)\))?.*?"
    r"Path Group: (?P<group>\S+).*?"
    r"\n\s*(?P<slack>-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)",
    re.S,
)


def end_class(name, kind, partitions):
    if "port" in (kind or ""):
        return "port"
    if name in partitions or name.split("/")[0] in partitions and "/" not in name:
        return "partition"
    if "fakeregfile" in name or name.startswith("u_delay_lines/g_line") and name.endswith("u_mem"):
        return "register file"
    return "register"


def read_paths(report, partitions):
    text = report.read_text()
    paths = []
    for match in PATH.finditer(text):
        start, end = match["start"], match["end"]
        # A partition instance is named alone, followed by the kind of its
        # launching or capturing element.
        paths.append({
            "start": start,
            "end": end,
            "group": match["group"],
            "class": end_class(start, match["start_kind"], partitions) + " to "
            + end_class(end, match["end_kind"], partitions),
            "slack": float(match["slack"]),
        })
    count = text.count("Startpoint:")
    if count != len(paths):
        sys.exit(f"worst_paths: {report}: {count} paths, {len(paths)} read")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="the sign-off run's timing folder")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--partitions", nargs="*", default=["u_part0", "u_part1", "u_part2", "u_part3"])
    parser.add_argument("--unit", type=float, default=1.0, help="factor from the report's unit to ps")
    args = parser.parse_args()

    modes = sorted(p for p in args.timing.iterdir() if p.is_dir())
    if not modes:
        sys.exit(f"worst_paths: no mode folders in {args.timing}")
    for check in ("setup", "hold"):
        rows = []
        for mode in modes:
            for corner in sorted(p for p in mode.iterdir() if p.is_dir()):
                report = corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"worst_paths: missing {report}")
                paths = read_paths(report, set(args.partitions))
                if not paths:
                    sys.exit(f"worst_paths: no paths in {report}")
                for path in paths:
                    rows.append((path["slack"] * args.unit, mode.name, corner.name, path))
        rows.sort(key=lambda row: row[0])
        seen = set()
        print(f"{check}: the {args.count} worst start and end pairs over {len(modes)} modes")
        printed = 0
        for slack, mode, corner, path in rows:
            key = (path["start"], path["end"])
            if key in seen:
                continue
            seen.add(key)
            print(f"  {slack:8.1f} ps  {mode:5s} {corner:2s}  {path['group']:10s} {path['class']:26s} "
                  f"{path['start']} -> {path['end']}")
            printed += 1
            if printed == args.count:
                break
        if printed < args.count:
            print(f"  note: only {printed} distinct paths in the reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
