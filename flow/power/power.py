"""Power of one stage's database on the workload: the OpenROAD session, then the tables by group and unit."""
import argparse
import csv
import gzip
import os
import re
import subprocess
import sys
import time

# Units of each level, by instance-name prefix; the first match wins, so a
# longer prefix goes ahead of a shorter one.
UNITS = {
    "pimc_part": [
        ("u_rls/u_factor0.u_macro", "factor register file 0"),
        ("u_rls/u_factor1.u_macro", "factor register file 1"),
        ("u_rls/u_givens/", "Givens rotations"),
        ("u_rls/u_scale/", "RLS scaling"),
        ("u_rls/u_rsqrt/", "reciprocal square root"),
        ("u_rls/", "RLS engine, other"),
        ("u_filter0/", "tap filter 0"),
        ("u_filter1/", "tap filter 1"),
        ("u_lane_rx0/", "lane receiver 0"),
        ("u_lane_rx1/", "lane receiver 1"),
        ("u_buffer0/", "elastic buffer 0"),
        ("u_buffer1/", "elastic buffer 1"),
        ("clkbuf_", "clock tree"),
        ("clkload", "clock tree"),
    ],
    "pimc_top": [
        ("u_delay_lines/", "delay lines"),
        ("u_basis_gen/", "basis generator"),
        ("u_tx_input/", "transmit input"),
        ("u_crossbar/", "crossbar"),
        ("u_scheduler/", "scheduler"),
        ("u_output_align/", "output alignment"),
        ("u_ring/", "register ring"),
        ("u_core_reset", "resets"),
        ("u_fifo_reset", "resets"),
        ("u_part", "partitions, view without power"),
        ("clkbuf_", "clock tree"),
        ("clkload", "clock tree"),
    ],
}
OTHER = "level logic and port buffers"

GROUPS = ("sequential", "combinational", "clock", "macro")

# Share of pins that must take their activity from the SAIF. The rest take
# OpenSTA's propagated guess, which is no basis for comparing layouts.
MIN_ANNOTATED = 0.9

# Hardened blocks that may be read without a Liberty view. They have no
# power here and count with their own level's estimate.
VIEWLESS_BLOCKS = {"pimc_part"}

# Read enable of each register file, see liberty_for_power
MACRO_READ_ENABLE = {"fakeregfile_64x64": "ren_in", "fakeregfile_128x64": "ren_in"}

# Stands for '/' in instance names while OpenSTA reads the SAIF (see power.tcl)
SLASH_MARK = "$slash$"


def milliwatts(value):
    return float(value) * 1e3


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def saif_duration_ns(path):
    """Length of the run from the SAIF header."""
    with open(path) as handle:
        head = handle.read(4096)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", head)
    if not duration or not scale:
        fail(f"no DURATION or TIMESCALE in the header of {path}")
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit


def nominal_voltage(paths):
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            found = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", handle.read(1 << 16))
        if found:
            return float(found.group(1))
    fail("no Liberty file states its nom_voltage")


def marked_saif(source, target):
    """Copy a SAIF with '/' in every instance and net name replaced by SLASH_MARK."""
    name = re.compile(r"^(\s*\((?:INSTANCE\s+)?)([^\s()]+)")
    with open(source) as reader, open(target, "w") as writer:
        header = True
        for line in reader:
            if header and line.lstrip().startswith("(INSTANCE"):
                header = False
            if not header:
                line = name.sub(lambda match: match.group(1) + match.group(2).replace("/", SLASH_MARK), line)
            writer.write(line)


def liberty_for_power(paths, folder):
    """The Liberty files to read, with each register file's read arc moved to its read enable.

    OpenSTA passes no activity across a clock-to-output arc of a cell without
    an ff group, and visits no pin behind an ungated clock, so a register
    file's outputs would keep no activity from the SAIF and their nets would
    not switch. In a copy of the macro's Liberty in the output folder the
    output arc starts at the read enable as a combinational arc instead.
    """
    edge = re.compile(r'related_pin\s*:\s*"?\w+"?\s*;(\s*)timing_type\s*:\s*"?(?:rising|falling)_edge"?\s*;')
    chosen = []
    for path in paths:
        cell = re.search(r"(\w+)\.lib$", path)
        if not cell or cell.group(1) not in MACRO_READ_ENABLE:
            chosen.append(path)
            continue
        with open(path) as handle:
            text, count = edge.subn(f'related_pin : "{MACRO_READ_ENABLE[cell.group(1)]}" ;\\1timing_type : combinational;',
                                    handle.read())
        if count == 0:
            fail(f"{path} has no clock-to-output arc to move")
        os.makedirs(os.path.join(folder, "liberty"), exist_ok=True)
        copy = os.path.join(folder, "liberty", os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        chosen.append(copy)
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--stage", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--parasitics", required=True, choices=("placement", "global_routing", "spef"))
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--activity", required=True, help="SAIF of the level's instance")
    parser.add_argument("--scope", required=True, help="the instance in the SAIF, e.g. pimc_tb/dut/u_part0")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    options = parser.parse_args()

    needed = [options.database, options.sdc, options.activity] + options.liberty
    if options.parasitics == "spef":
        needed.append(options.spef)
    for path in needed:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(options.out, exist_ok=True)
    for name in ("instances.tsv", "groups.tsv", "facts.tsv"):
        if os.path.exists(os.path.join(options.out, name)):
            os.remove(os.path.join(options.out, name))

    # Power session
    marked = os.path.join(options.out, "activity_marked.saif")
    marked_saif(options.activity, marked)
    environment = dict(os.environ, STAGE=options.stage, OUT=os.path.abspath(options.out),
                       DATABASE=options.database, LIB_FILES=" ".join(liberty_for_power(options.liberty, options.out)),
                       SDC=options.sdc,
                       PARASITICS=options.parasitics, SPEF=options.spef, ACTIVITY=marked,
                       SCOPE=options.scope, SAIF_SLASH=SLASH_MARK)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl")
    command = [options.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(options.threads), script]
    start = time.time()
    with open(os.path.join(options.out, "power.log"), "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    os.remove(marked)
    if status != 0:
        fail(f"openroad returned {status}, see {options.out}/power.log")
    elapsed = time.time() - start

    folder = options.out
    instances_path = os.path.join(folder, "instances.tsv")
    groups_path = os.path.join(folder, "groups.tsv")
    facts_path = os.path.join(folder, "facts.tsv")
    for path in (instances_path, groups_path, facts_path):
        if not os.path.isfile(path):
            fail(f"the power session wrote no {path}")
    with open(groups_path) as handle:
        groups = {row["group"]: row for row in csv.DictReader(handle, delimiter="\t")}
    with open(facts_path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    pins = {row[0][len("pins_"):]: int(row[1]) for row in rows if row[0].startswith("pins_")}
    viewless = [(row[1], row[2]) for row in rows if row[0] == "no_view"]
    unexpected = sorted({master for _, master in viewless} - VIEWLESS_BLOCKS)
    if unexpected:
        fail(f"no Liberty view for {', '.join(unexpected)}")
    clock_nets = [(row[1], float(row[2]), float(row[3])) for row in rows if row[0] == "port_clock_net"]
    missing = [group for group in ("total",) + GROUPS if group not in groups]
    if missing:
        fail(f"{groups_path} lacks {', '.join(missing)}")
    pin_count = sum(pins.values())
    if pins.get("saif", 0) < MIN_ANNOTATED * pin_count:
        fail(f"{pins.get('saif', 0)} of {pin_count} pins took their activity from {options.activity} "
             f"(scope {options.scope}), see {folder}/power.log")
    facts = {
        "database": options.database,
        "parasitics": {"placement": "estimated from placement", "global_routing": "estimated from global route",
                       "spef": options.spef}[options.parasitics],
        "activity": options.activity,
        "workload_ns": f"{saif_duration_ns(options.activity):.0f}",
        "annotated": f"{pins['saif']} of {pin_count} pins from the SAIF ({100 * pins['saif'] / pin_count:.1f}%)",
    }
    print(f"power session: {elapsed:.0f} s")

    # Instances into units
    units = {}
    order = [label for _, label in UNITS[options.level]] + [OTHER]
    with open(instances_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            label = next((label for prefix, label in UNITS[options.level] if row["instance"].startswith(prefix)), OTHER)
            unit = units.setdefault(label, {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
            unit["cells"] += 1
            for part in ("internal", "switching", "leakage", "total"):
                unit[part] += milliwatts(row[f"{part}_w"])
    order = list(dict.fromkeys(label for label in order if label in units))
    total = milliwatts(groups["total"]["total_w"])
    unit_sum = sum(unit["total"] for unit in units.values())
    if abs(unit_sum - total) > 1e-3 * max(total, 1e-9):
        fail(f"the instances add up to {unit_sum:.4f} mW, the design to {total:.4f} mW")

    with open(os.path.join(folder, "units.tsv"), "w") as handle:
        handle.write("unit\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct\n")
        for label in order:
            unit = units[label]
            handle.write(f"{label}\t{unit['cells']}\t{unit['internal']:.4f}\t{unit['switching']:.4f}\t"
                         f"{unit['leakage']:.4f}\t{unit['total']:.4f}\t{100 * unit['total'] / total:.1f}\n")

    # Figures, named as sign-off names its own
    figures = {"power_mw": total}
    for part in ("internal", "switching", "leakage"):
        figures[f"{part}_power_mw"] = milliwatts(groups["total"][f"{part}_w"])
    for group in GROUPS:
        figures[f"{group}_power_mw"] = milliwatts(groups[group]["total_w"])
    with open(os.path.join(folder, "figures.tsv"), "w") as handle:
        handle.write("figure\tvalue\n")
        for name, value in figures.items():
            handle.write(f"{name}\t{value:.4f}\n")

    lines = [
        f"{options.level} {options.stage}: power estimate at TT on the workload run",
        "",
        f"database     {facts['database']}",
        f"parasitics   {facts['parasitics']}",
        f"activity     {facts['activity']} ({facts['workload_ns']} ns)",
        f"annotated    {facts['annotated']}",
        "",
        f"{'':16}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}  mW",
    ]
    for group in ("total",) + GROUPS:
        row = groups[group]
        lines.append(f"{group:16}" + "".join(f"{milliwatts(row[f'{part}_w']):{width}.3f}" for part, width in
                                           (("internal", 10), ("switching", 11), ("leakage", 10), ("total", 10))))
    volts = nominal_voltage(options.liberty)
    for clock, farads, period in clock_nets:
        if farads > 0 and period > 0:
            lines.append(f"{'':16}{clock} net from its port: {farads * 1e12:.3f} pF, "
                         f"{farads * volts * volts / period * 1e3:.3f} mW at its rate, counted in no group")
    if viewless:
        lines.append(f"{'':16}without a view, so without power: {' '.join(name for name, _ in viewless)}")
    lines += ["", f"{'unit':32}{'cells':>7}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>7}"]
    for label in order:
        unit = units[label]
        lines.append(f"{label:32}{unit['cells']:7d}{unit['internal']:10.3f}{unit['switching']:11.3f}"
                     f"{unit['leakage']:10.3f}{unit['total']:10.3f}{100 * unit['total'] / total:6.1f}%")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "power.txt"), "w") as handle:
        handle.write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
