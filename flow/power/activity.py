"""Switching activity of one level's netlist on the chip testbench's workload run."""
import argparse
import os
import re
import subprocess
import sys
import time

# The cell models come from the scan-shift check, imported without leaving
# bytecode in its folder.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "check"))
from scan_shift import cell_model, instance_masters, liberty_cells  # noqa: E402


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def defined_modules(paths):
    modules = set()
    for path in paths:
        with open(path) as handle:
            modules |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the level's netlist from write_verilog")
    parser.add_argument("--instance", required=True, help="the level's instance in the bench, e.g. pimc_tb.dut.u_part0")
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="the rest of the chip, models and the bench")
    parser.add_argument("--root", default=".", help="folder holding tests/cases")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.941")
    parser.add_argument("--skip", nargs="*", default=[], help="scopes below the instance left out of the dump")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    for path in [options.netlist] + options.liberty + options.sources:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    if not os.path.isfile(os.path.join(options.root, "tests", "cases", "README.rst")):
        fail(f"no tests/cases below {options.root}")
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    # Cell models
    # Masters that a source already defines (the clock gate, the register
    # files) keep that model, so that the RTL around the level and the
    # netlist share one.
    with open(options.netlist) as handle:
        masters = instance_masters(handle.read())
    masters -= defined_modules(options.sources)
    cells = liberty_cells(options.liberty, masters)
    missing = masters - set(cells)
    if missing:
        fail(f"no Liberty model for {sorted(missing)}")
    # The flops update without delay: in Verilator a delayed assignment in
    # every flop costs a timing coroutine each, and the netlist's clocks
    # are all derived within the same time step anyway.
    models = os.path.join(work, "cells.v")
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            handle.write(re.sub(r"<= #[\d.]+ ", "<= ", cell_model(name, cells[name])) + "\n\n")
    print(f"models: {len(cells)} cells from Liberty")

    # Dump of the level's instance
    # Verilator's SAIF trace takes no scope from $dumpvars, so the control
    # file turns tracing off everywhere but in the instance.
    activity = os.path.join(work, "activity.saif")
    dump = os.path.join(work, "power_dump.sv")
    with open(dump, "w") as handle:
        handle.write("\n".join([
            "module power_dump;",
            "  initial begin",
            f'    $dumpfile("{activity}");',
            "    $dumpvars;",
            "  end",
            "endmodule",
            "",
            "bind pimc_tb power_dump u_power_dump();",
            "",
        ]))
    control = os.path.join(work, "trace.vlt")
    with open(control, "w") as handle:
        handle.write("\n".join([
            "`verilator_config",
            'tracing_off -scope "pimc_tb*"',
            f'tracing_on -scope "{options.instance}"',
            f'tracing_on -scope "{options.instance}.*"',
        ] + [f'tracing_off -scope "{scope}"' for scope in options.skip] + [""]))

    # Build
    # The bench is built as BENCH_VERILATOR builds it, with tracing added.
    build = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(options.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
        "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "pimc_tb",
        "-o", "bench", "--Mdir", os.path.join(work, "obj"), "--trace-saif",
    ]
    build += [f"-I{folder}" for folder in sorted({os.path.dirname(os.path.abspath(path)) for path in options.sources})]
    build += [models, os.path.abspath(options.netlist)] + [os.path.abspath(path) for path in options.sources] + [dump, control]
    start = time.time()
    with open(os.path.join(work, "build.log"), "w") as handle:
        handle.write(" ".join(build) + "\n")
        handle.flush()
        status = subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"verilator returned {status}, see {work}/build.log")
    print(f"build: {time.time() - start:.0f} s")

    # Workload run
    if os.path.exists(activity):
        os.remove(activity)
    start = time.time()
    run = [os.path.join(work, "obj", "bench")] + options.plusargs.split()
    with open(os.path.join(work, "run.log"), "w") as handle:
        status = subprocess.run(run, cwd=options.root, stdout=handle, stderr=subprocess.STDOUT).returncode
    elapsed = time.time() - start
    with open(os.path.join(work, "run.log")) as handle:
        log = handle.read()
    verdict = re.findall(r"^BENCH (PASS|FAIL)$", log, re.M)
    if status != 0 or verdict != ["PASS"]:
        fail(f"the workload run ended with status {status} and {verdict or 'no BENCH line'}, see {work}/run.log")
    if not os.path.isfile(activity) or os.path.getsize(activity) == 0:
        fail(f"the run wrote no {activity}")
    with open(activity) as handle:
        head = handle.read(1 << 20)
    scopes = re.findall(r"\(INSTANCE\s+(\S+)", head)[:len(options.instance.split("."))]
    if scopes != options.instance.split("."):
        fail(f"{activity} does not start with the scope {options.instance} ({'.'.join(scopes)})")
    print(f"run: {elapsed:.0f} s, BENCH PASS, {os.path.getsize(activity) / 1e6:.1f} MB of SAIF")


if __name__ == "__main__":
    main()
