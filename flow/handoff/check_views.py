#!/usr/bin/env python3
"""Hand-off views of one level: presence, content and a manifest."""

import argparse
import hashlib
import os
import re
import sys

CORNER_ORDER = ["SS", "TT", "FF"]


def digest(path):
    hasher = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_text(path):
    with open(path, errors="replace") as stream:
        return stream.read()


def layer_names(top_layer):
    match = re.fullmatch(r"M(\d+)", top_layer or "")
    if not match:
        raise ValueError(f"top routing layer '{top_layer}' is not an ASAP7 metal")
    top = int(match.group(1))
    return {f"M{index}" for index in range(1, top + 1)} | {f"V{index}" for index in range(0, top)}


def check_lef(path, design, allowed):
    text = read_text(path)
    problems = []
    if not re.search(rf"^MACRO {re.escape(design)}\s*$", text, re.M):
        problems.append(f"no MACRO {design}")
    if not re.search(r"^\s*PIN ", text, re.M):
        problems.append("no pins")
    obstructions = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstructions:
        problems.append("no OBS")
    layers = set()
    for block in obstructions:
        layers |= set(re.findall(r"LAYER\s+(\S+)\s*;", block))
    extra = sorted(layers - allowed)
    if extra:
        problems.append(f"OBS on layers other than routing and cut layers up to the top: {' '.join(extra)}")
    return problems, f"OBS {' '.join(sorted(layers, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0)))}"


def clock_to_output_mean(text):
    """Mean of the lightest-load entry of every clock-to-output cell_rise table."""
    values = []
    for group in re.split(r"\btiming\s*\(\)", text)[1:]:
        if not re.search(r"timing_type\s*:\s*rising_edge\s*;", group):
            continue
        table = re.search(r"cell_rise\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", group)
        if table:
            values.append(float(table.group(1).split(",")[0]))
    return sum(values) / len(values) if values else None


def check_lib(path, design, corner):
    text = read_text(path)
    problems = []
    if not re.search(rf"^library \({re.escape(design)}_{corner}\)", text, re.M):
        problems.append(f"library is not {design}_{corner}")
    if not re.search(rf"^\s*cell \(\"?{re.escape(design)}\"?\)", text, re.M):
        problems.append(f"no cell {design}")
    if not re.search(r"^\s*timing\s*\(\)", text, re.M):
        problems.append("no timing arcs")
    mean = clock_to_output_mean(text)
    if mean is None:
        problems.append("no clock-to-output arc")
    return problems, mean


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--source", nargs="*", default=[], help="inputs recorded in the manifest")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    failures = []
    rows = []
    clock_to_output = {}
    spef_digests = {}

    try:
        allowed = layer_names(args.top_layer)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    for path in args.views + args.source:
        if not os.path.isfile(path):
            failures.append(f"{path}: missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{path}: empty")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    for path in args.views:
        name = os.path.basename(path)
        stem, suffix = os.path.splitext(name)
        corner = stem.rsplit("_", 1)[-1] if "_" in stem else ""
        note = ""
        problems = []
        if suffix == ".lef":
            problems, note = check_lef(path, args.design, allowed)
        elif suffix == ".lib":
            problems, mean = check_lib(path, args.design, corner)
            if mean is not None:
                clock_to_output[corner] = mean
                note = f"clock to output {mean:.1f} ps mean, lightest load"
        elif suffix == ".spef":
            text = open(path, errors="replace").read(4096)
            if not text.startswith("*SPEF") or f'*DESIGN "{args.design}"' not in text:
                problems.append(f"not a SPEF of {args.design}")
            spef_digests[corner] = digest(path)
        elif suffix == ".sdc":
            text = read_text(path)
            if "create_clock" not in text:
                problems.append("no clock")
        elif suffix == ".v":
            module = stem
            if not re.search(rf"^module {re.escape(module)}\b", read_text(path), re.M):
                problems.append(f"no module {module}")
        elif suffix == ".gds":
            with open(path, "rb") as stream:
                if stream.read(4) != b"\x00\x06\x00\x02":
                    problems.append("no GDSII header")
        elif suffix != ".odb":
            problems.append("unknown kind of view")
        for problem in problems:
            failures.append(f"{name}: {problem}")
        rows.append((name, os.path.getsize(path), digest(path), note))

    # Corners of the timing models
    # A model written in a session with other corners loaded gets the slow
    # clock-to-output, so the means must fall from SS to TT to FF.
    corners = [corner for corner in CORNER_ORDER if corner in clock_to_output]
    for slower, faster in zip(corners, corners[1:]):
        if not clock_to_output[slower] > clock_to_output[faster]:
            failures.append(f"{args.design}_{faster}.lib: clock to output {clock_to_output[faster]:.1f} ps "
                            f"is not below {slower}'s {clock_to_output[slower]:.1f} ps")

    # SPEF of the corners
    # ASAP7 has one set of extraction rules, so every corner's file is the
    # same extraction.
    if len(set(spef_digests.values())) > 1:
        failures.append(f"corner SPEF files differ: {spef_digests}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    lines = [f"# {args.design} hand-off views, checked by flow/handoff/check_views.py",
             "# view bytes md5 note"]
    lines += [f"{name} {size} {checksum} {note}".rstrip() for name, size, checksum, note in rows]
    lines.append("# inputs")
    lines += [f"{path} {os.path.getsize(path)} {digest(path)}" for path in args.source]
    with open(args.manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for name, size, _, note in rows:
        print(f"view {name} {size} bytes {note}".rstrip())
    print(f"PASS {args.design}: {len(rows)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
