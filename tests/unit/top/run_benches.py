#!/usr/bin/env python3
"""Unit benches of the top level: tb_scheduler, then tb_top against the reference model.

Each tb_top case plays transmit beats at a fixed phase against the slot strobes,
random delays (the clamped values 0, 1, 255 included) and an NCO increment,
and checks the slot times, the transmit samples, the basis values, what every
partition port receives per slot position, the masks per slot and the
transmit flags.
"""

import argparse
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import pimc_model as model  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
SLOT_STAGES = 6
STUB_LATENCY = 4
OUTPUT_STAGES = 1

RTL = [
    "rtl/common/pimc_reset_sync.sv",
    "rtl/common/pimc_sync.sv",
    "rtl/mem/fakeregfile_128x64.v",
    "rtl/mem/pimc_delay_ram.sv",
    "rtl/top/pimc_nco_table.sv",
    "rtl/top/pimc_nco.sv",
    "rtl/top/pimc_basis_gen.sv",
    "rtl/top/pimc_tx_input.sv",
    "rtl/top/pimc_delay_lines.sv",
    "rtl/top/pimc_crossbar.sv",
    "rtl/top/pimc_scheduler.sv",
    "rtl/top/pimc_output_align.sv",
    "rtl/top/pimc_top.sv",
]
BENCH = ["tb_top_config.sv", "stub_ring.sv", "stub_part.sv", "tb_top.sv"]


def run_scheduler(work):
    sources = [str(ROOT / "rtl/top/pimc_scheduler.sv"), str(HERE / "tb_scheduler.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(work / "obj_scheduler"), "--top-module", "tb_scheduler"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(work / "obj_scheduler" / "Vtb_scheduler")], check=True,
                            capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("-")]
    print("\n".join(lines[-2:]))
    return "PASS tb_scheduler" in result.stdout


def build(work):
    sources = [str(ROOT / path) for path in RTL] + [str(HERE / path) for path in BENCH]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(work / "obj_top"), "--top-module", "tb_top"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return work / "obj_top" / "Vtb_top"


def random_streams(rng, extreme):
    streams = []
    for _ in range(model.STREAMS):
        if extreme:
            value = (rng.choice([-32768, 32767, -32767]), rng.choice([-32768, 32767, -32767]))
        else:
            value = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        streams.append(value)
    return streams


def make_case(name, seed, phase, slots, gap=None, burst=None):
    rng = random.Random(seed)
    config = {
        "sysref": 40 + rng.randint(0, 7),
        "release_index": 1 + rng.randint(0, 1),
        "release_delay": rng.choice([0, 16, 63, 100]),
        "increment": rng.getrandbits(32),
        "delays": [[rng.choice([0, 1, 2, 3, 254, 255, rng.randint(2, 254)]) for _ in range(8)] for _ in range(8)],
        "masks": [rng.getrandbits(8) for _ in range(8)],
        "slots": slots,
    }
    first = model.release_slot(config["release_index"], config["release_delay"])
    strobes = [model.slot_strobe(config["sysref"], first + n) for n in range(slots)]
    config["run_cycles"] = strobes[-1] + 40
    # Slots the bench still sees before it stops
    while model.slot_strobe(config["sysref"], first + len(strobes)) < config["run_cycles"]:
        strobes.append(model.slot_strobe(config["sysref"], first + len(strobes)))
    config["mask_cycle"] = strobes[slots // 2] + rng.randint(0, 8)

    # One beat per slot at the phase, plus a few before the release
    beats = []
    for n in range(-3, len(strobes)):
        if gap and n in gap:
            continue
        if n < 0:
            cycle = strobes[0] - 9 * (-n) + phase - 1
        else:
            cycle = strobes[n] + phase - 1
        beats.append((cycle, random_streams(rng, extreme=n % 5 == 0)))
        if burst and n == burst:
            for extra in range(1, 6):
                beats.append((cycle + extra, random_streams(rng, extreme=False)))
    beats.sort(key=lambda beat: beat[0])
    config["beats"] = beats
    config["strobes"] = strobes
    config["name"] = name
    return config


def write_stimulus(config, path):
    mask_word = sum(mask << (8 * b) for b, mask in enumerate(config["masks"]))
    run_cycles = config["run_cycles"]
    lines = [f"{config['sysref']} {config['release_index']} {config['release_delay']} "
             f"{config['increment']} {run_cycles} {config['mask_cycle']} {mask_word:016x}"]
    lines.append(" ".join(str(config["delays"][b][t]) for b in range(8) for t in range(8)))
    for cycle, streams in config["beats"]:
        word = sum(model.pack(value) << (32 * k) for k, value in enumerate(streams))
        lines.append(f"{cycle} f {word:032x}")
    path.write_text("\n".join(lines) + "\n")


def check(config, log_path):
    errors = []
    strobes = config["strobes"]
    first = model.release_slot(config["release_index"], config["release_delay"])
    records = [line.split() for line in log_path.read_text().splitlines()]

    # Slot strobes from slot 0 of multiblock 0
    seen = [(int(r[1]), int(r[2])) for r in records if r[0] == "T"]
    for m, (cycle, release) in enumerate(seen):
        expected = model.slot_strobe(config["sysref"], m)
        if cycle != expected or release != (m == first):
            errors.append(f"slot {m} at {cycle} release {release}, expected {expected}")
            break

    # Transmit samples
    transmit, underflow, overflow = model.transmit_fifo(config["beats"], strobes)
    taken = [int(r[2], 16) for r in records if r[0] == "X"]
    for n, word in enumerate(taken[:len(transmit)]):
        expected = sum(model.pack(value) << (32 * k) for k, value in enumerate(transmit[n]))
        if word != expected:
            errors.append(f"transmit sample {n}: {word:032x}, expected {expected:032x}")
            break

    # Basis values, term by term
    history = model.basis_history(transmit, config["increment"])
    produced = [(int(r[2]), int(r[3], 16)) for r in records if r[0] == "B"]
    for index, (term, word) in enumerate(produced):
        m = index // 8 + 1
        if m >= len(history):
            break
        expected = model.pack(history[m][index % 8])
        if term != index % 8 or word != expected:
            errors.append(f"basis sample {m} term {index % 8}: got term {term} {word:08x}, expected {expected:08x}")
            break

    # Partition ports
    ports = {}
    for r in records:
        if r[0] == "P":
            ports.setdefault(int(r[2]), []).append(r)
    for part, rows in ports.items():
        by_cycle = {int(r[1]): r for r in rows}
        starts = [int(r[1]) for r in rows if r[3][0] == "1" and r[3][4] == "1"]
        # sched_run opens with the first arm slot, one multiblock before the release
        arm_slot = model.slot_strobe(config["sysref"], 64 * (config["release_index"] - 1) + 32) + SLOT_STAGES
        opened = min(int(r[1]) for r in rows if r[3][5] == "1")
        arms = [int(r[1]) for r in rows if r[3][1] == "1"]
        if opened != arm_slot or not arms or arms[0] != arm_slot:
            errors.append(f"partition {part}: sched_run from {opened}, first arm {arms[:1]}, expected {arm_slot}")
        if not starts or starts[0] != strobes[0] + SLOT_STAGES:
            errors.append(f"partition {part}: release at {starts[:1]}, expected {strobes[0] + SLOT_STAGES}")
            continue
        for n in range(len(strobes) - 1):
            if strobes[n + 1] + SLOT_STAGES >= config["run_cycles"]:
                break
            start = strobes[n] + SLOT_STAGES
            if by_cycle.get(start, "P 0 0 000000")[3][0] != "1":
                errors.append(f"partition {part}: no sched_slot at {start} (slot {n})")
                break
            masks = {(by_cycle[start + s][4], by_cycle[start + s][5]) for s in range(strobes[n + 1] - strobes[n])}
            if len(masks) != 1:
                errors.append(f"partition {part}: mask changes inside slot {n}: {masks}")
            for s in range(8):
                row = by_cycle[start + s]
                for local in range(2):
                    b = 2 * part + local
                    term = (s + b) % 8
                    data = int(row[6 + 2 * local], 16)
                    got_term = int(row[7 + 2 * local])
                    expected = model.pack(model.filter_inputs(history, config["delays"][b], n)[term])
                    if got_term != term or data != expected:
                        errors.append(f"partition {part} branch {b} slot {n} position {s}: "
                                      f"term {got_term} {data:08x}, expected term {term} {expected:08x}")
                        break
                if errors:
                    break
            if errors:
                break

    # Mask after the change, seen from the first slot at or after it
    # The copy changes at the first strobe at or after the bench writes it.
    change = next(n for n, strobe in enumerate(strobes) if strobe >= config["mask_cycle"])
    row = next(r for r in records if r[0] == "P" and r[2] == "0" and int(r[1]) == strobes[change] + SLOT_STAGES)
    if int(row[4], 16) != config["masks"][0] or int(row[5], 16) != config["masks"][1]:
        errors.append(f"mask not applied at slot {change}: {row[4]} {row[5]}")

    # Cleaned samples at the east pins
    outputs = [int(r[1]) for r in records if r[0] == "O"]
    k_out = SLOT_STAGES + STUB_LATENCY + OUTPUT_STAGES
    if not outputs or outputs[0] != strobes[0] + k_out:
        errors.append(f"first cleaned sample at {outputs[:1]}, expected {strobes[0] + k_out}")

    # Transmit flags
    status = int(next(r for r in records if r[0] == "F")[2], 16)
    flags = ((status >> 4) & 0xF, (status >> 8) & 0xF)
    expected_flags = (0xF if overflow else 0, 0xF if underflow else 0)
    if flags != expected_flags:
        errors.append(f"flags overflow {flags[0]:x} underflow {flags[1]:x}, expected {expected_flags}")
    if not status & 1 or not status & 4:
        errors.append(f"status {status:03x}: phase or release missing")

    return errors, len(seen), len(produced) // 8


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default="/var/cache/penang-pimc/h3/benches")
    parser.add_argument("--slots", type=int, default=300)
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = 0 if run_scheduler(work) else 1
    binary = build(work)

    cases = [
        make_case("phase_early", 1, -1, args.slots),
        make_case("phase_exact", 2, 0, args.slots),
        make_case("phase_late", 3, 1, args.slots),
        make_case("underflow", 4, 0, args.slots, gap={40, 41}),
        make_case("overflow", 5, -1, args.slots, burst=60),
    ]
    for config in cases:
        stimulus = work / f"{config['name']}.stim"
        log = work / f"{config['name']}.log"
        write_stimulus(config, stimulus)
        subprocess.run([str(binary), f"+stimulus={stimulus}", f"+log={log}"], check=True,
                       stdout=subprocess.DEVNULL)
        errors, slots, samples = check(config, log)
        verdict = "PASS" if not errors else "FAIL"
        print(f"{verdict} {config['name']}: {slots} slots, {samples} basis samples")
        for error in errors[:5]:
            print(f"  {error}")
        failures += bool(errors)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
