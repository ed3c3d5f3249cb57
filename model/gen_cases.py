#!/usr/bin/env python3
"""Write the testbench cases under tests/cases from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pimc_model as pm

T_CORE_NS = 1000.0 / 1062.5
T_LANE_NS = T_CORE_NS * 53125 / 3072
SKEW_NS = 81.0
MAX_DEPTH = 7
MB0 = -11

# Ring load before SYSREF
# After reset the ring resends every register and then the load mark, and the
# bench writes regs.txt meanwhile, one packet every 7 ring cycles (75 core
# cycles). The RTL is armed about 6,000 cycles after core cycle 0.
RING_LOAD_CYCLES = 6000
RING_WRITE_CYCLES = 75
SYSREF_MARGIN = 500

TX_LEAD_SLOTS = 32
TAIL_MULTIBLOCKS = 2

# The bench writes a mask in traffic 40 cycles before the frame ahead of the
# one that first uses it, and compares nothing on the branch until that use.
# The model switches the mask halfway through the frame ahead.
MASK_SWITCH_CYCLES = 128
MASK_FIRST_FRAME = 8

# NCO_INCREMENT written in traffic. The slot at which the write is applied
# depends on the ring crossing, so the case gives the cleaned samples for
# every first NCO step with the new value in this range of transmit samples,
# counted from the first slot strobe after the bench sends the write.
NCO_FIRST_STEPS = range(0, 25)


# Release timing

def release_span_ns(release_index, release_delay):
    first = pm.SLOTS_PER_MULTIBLOCK * release_index
    return (pm.slot_offset(first + release_delay) - pm.slot_offset(first)) * T_CORE_NS


def link_delay_ns(release_index, release_delay, rx_ns):
    """Base lane delay in whole ns that centres the read slot in the buffer's window.

    The latest lane (81 ns of skew) must be visible at the read slot, and the
    earliest may then hold at most MAX_DEPTH words, so the time from the
    earliest lane's first visible word to the read slot lies between 81 ns
    and MAX_DEPTH lane words.
    """
    centre = (SKEW_NS + MAX_DEPTH * T_LANE_NS) / 2
    return round(release_span_ns(release_index, release_delay) - rx_ns - centre)


def choose_release_delay(rx_ns, minimum_link_ns, indices=(1, 3)):
    """Smallest delay giving the same latency at every release index and enough link delay."""
    for release_delay in range(1, 256):
        spans = {pm.latency_cycles(index, release_delay, 0) for index in indices}
        if len(spans) == 1 and link_delay_ns(indices[0], release_delay, rx_ns) >= minimum_link_ns:
            return release_delay
    raise ValueError("no release delay fits")


# Stimulus

def random_sample(rng, amplitude):
    return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))


def spread_delays(rng, fixed=()):
    delays = [rng.randint(pm.DELAY_MIN, pm.DELAY_MAX) for _ in range(pm.TERMS)]
    for term, value in fixed:
        delays[term] = value
    return delays


def random_weight(rng, magnitude):
    angle = rng.uniform(0.0, 2.0 * math.pi)
    return (round(magnitude * 4096 * math.cos(angle)), round(magnitude * 4096 * math.sin(angle)))


def channel_sample(weights, inputs, noise):
    acc = (0, 0)
    for term in range(pm.TERMS):
        acc = pm.cadd(acc, pm.cmul(weights[term], inputs[term]))
    return pm.csat(pm.cadd(pm.crnd(acc, 12), noise), 16)


def power(samples):
    return sum(re * re + im * im for re, im in samples) / max(len(samples), 1)


class Case:
    def __init__(self, name, seed, release_index=1, samples=1000, rls=False):
        self.name = name
        self.rng = random.Random(seed)
        self.release_index = release_index
        self.samples = samples
        self.rls = rls
        self.tx_shift = 0
        self.silent = None
        self.sysref_count = 1
        self.extra_multiblocks = 0
        self.lane_samples = False
        self.channel = None
        self.new_masks = {}
        self.tx_restart = None
        self.nco_write = None
        self.config = pm.ChipConfig(0, release_index)
        self.notes = []


def base_rls_case(name, seed, samples):
    case = Case(name, seed, samples=samples, rls=True)
    rng = case.rng
    config = case.config
    config.nco_increment = 0x0A3D70A4
    config.rls_enable = [True] * pm.BRANCHES
    case.channel = []
    for branch in range(pm.BRANCHES):
        config.delays[branch] = spread_delays(rng)
        weights = [(0, 0)] * pm.TERMS
        for term in rng.sample(range(pm.TERMS), 4):
            weights[term] = random_weight(rng, rng.uniform(0.05, 0.4))
        case.channel.append(weights)

    # both ends of the delay range on every branch, one inside them on odd branches
    for branch in range(pm.BRANCHES):
        config.delays[branch][branch] = pm.DELAY_MIN
        config.delays[branch][(branch + 3) % pm.TERMS] = pm.DELAY_MAX
        if branch % 2:
            config.delays[branch][(branch + 5) % pm.TERMS] = pm.DELAY_MIN + 1
            config.delays[branch][(branch + 6) % pm.TERMS] = pm.DELAY_MAX - 1
    return case


def build_cases():
    cases = []

    # the throughput figure needs 1,000 samples per branch
    case = base_rls_case("workload", 11, samples=1000)
    cases.append(case)

    for name, shift in (("tx_early", -1), ("tx_late", 1)):
        case = base_rls_case(name, 11, samples=512)
        case.tx_shift = shift
        cases.append(case)

    # beat of core cycle 0 alone at the release, or with the late beat of the slot before
    for name, shift, restart in (("tx_early_first", -1, 1), ("tx_late_first", 1, -1)):
        case = base_rls_case(name, 11, samples=512)
        case.tx_shift = shift
        case.tx_restart = restart
        cases.append(case)

    case = base_rls_case("masks", 23, samples=1250)
    config = case.config
    strongest = (0, 7)
    for branch, term in zip((0, 7), strongest):
        case.channel[branch][term] = random_weight(case.rng, 0.9)
    config.masks[2] = 0xF7
    case.channel[2][3] = random_weight(case.rng, 0.02)
    config.masks[4] = 0xFE
    case.channel[4][0] = (0, 0)
    config.masks[5] = 0xBF
    case.channel[5][6] = (0, 0)
    case.new_masks = {branch: config.masks[branch] & 0xFE for branch in (1, 3, 5, 7)}
    cases.append(case)

    # a short memory and a high floor, so most rows reach the floor while silent
    case = base_rls_case("silent", 31, samples=1200)
    case.silent = (400, 1000)
    case.config.beta = [60948] * 4
    case.config.delta = [2048] * 4
    case.config.floor = [2048] * 4
    cases.append(case)

    for name, index in (("latency_r1", 1), ("latency_r3", 3)):
        cases.append(Case(name, 40 + index, release_index=index, samples=256))

    # long enough for the relinked lanes
    cases.append(Case("skew_over", 41))

    case = Case("resets", 47)
    case.sysref_count = 2
    case.extra_multiblocks = pm.SYSREF_PERIOD * pm.SLOT_DEN // pm.SLOT_NUM // pm.SLOTS_PER_MULTIBLOCK
    case.lane_samples = True
    cases.append(case)

    # one write of NCO_INCREMENT, 3,000 cycles after the release strobe
    case = base_rls_case("nco_write", 11, samples=600)
    case.config.nco_increment = 0x12345678
    case.nco_write = (3000, 0x9ABCDEF1)
    cases.append(case)

    return cases


# Masks changed in traffic

class MaskChangeRun(pm.ChipRun):
    """ChipRun with term masks that change at given slots, as (slot, branch, mask)."""

    def __init__(self, config, history, received, count, changes):
        self.changes = changes
        super().__init__(config, history, received, count)

    def _run(self, history, received, count):
        config = self.config
        masks = list(config.masks)
        strobes = config.strobes(count)
        release = strobes[0]
        states = [pm.RlsState(config.taps, config.delta[b // 2]) for b in range(pm.BRANCHES)]
        weights = [[(0, 0)] * pm.TERMS for _ in range(pm.BRANCHES)]
        pending = []
        frame = 1

        for n, strobe in enumerate(strobes):
            for slot, branch, mask in self.changes:
                if slot == n:
                    masks[branch] = mask
            while pending and strobe >= pending[0][0]:
                weights = pending.pop(0)[1]

            inputs = [pm.filter_inputs(history, config.delays[b], n) for b in range(pm.BRANCHES)]

            for b in range(pm.BRANCHES):
                e = pm.tap_filter(inputs[b], received[b][n], weights[b], masks[b], config.taps)
                self.clean[b].append(e)

            if strobe >= release + pm.FRAME_CYCLES * frame:
                for b in range(pm.BRANCHES):
                    if config.rls_enable[b]:
                        part = b // 2
                        pm.rls_update(states[b], inputs[b], received[b][n], masks[b],
                                      config.beta[part], config.floor[part], config.taps)
                        pm.back_substitute(states[b])
                idle = sum(state.inverse[:len(state.terms)].count(None) for state in states)
                self.updates.append((frame, n, idle))
                load = release + pm.FRAME_CYCLES * frame + pm.LOAD_CYCLES
                pending.append((load, [list(state.weights) for state in states]))
                frame += 1

        self.states = states


def mask_frames(config, count, branches):
    """Frames whose snapshot slot starts exactly at the frame start, one per branch.

    The update before such a frame is still writing its last weight when the
    next snapshot, with the new mask, arrives, so a row order that is not held
    for the whole update shows there.
    """
    strobes = config.strobes(count)
    release = strobes[0]
    frames = []
    frame = MASK_FIRST_FRAME
    while len(frames) < len(branches):
        start = release + pm.FRAME_CYCLES * frame
        later = [n for n, strobe in enumerate(strobes) if strobe >= start]
        if len(later) < 64:
            raise AssertionError("not enough frames for the mask changes")
        if strobes[later[0]] == start:
            frames.append(frame)
        frame += 1
    return frames


def mask_change_slots(config, count, frames, branches, new_masks):
    strobes = config.strobes(count)
    release = strobes[0]
    changes = []
    for frame, branch in zip(frames, branches):
        switch = release + pm.FRAME_CYCLES * (frame - 1) + MASK_SWITCH_CYCLES
        slot = next(n for n, strobe in enumerate(strobes) if strobe >= switch)
        changes.append((slot, branch, new_masks[branch]))
    return changes


# Register writes

def register_writes(config):
    reset = pm.RESET_REGS
    writes = [
        (0, 0x02, config.release_index),
        (0, 0x03, config.release_delay),
    ]
    if config.nco_increment != reset["nco_increment"]:
        writes.append((0, 0x04, config.nco_increment))

    for part in range(pm.BRANCHES // 2):
        node = part + 1
        for local in range(2):
            branch = 2 * part + local
            for term in range(pm.TERMS):
                delay = config.delays[branch][term]
                if delay != reset["delay"]:
                    writes.append((node, 8 * local + term, delay))
        for local in range(2):
            mask = config.masks[2 * part + local]
            if mask != reset["mask"]:
                writes.append((node, 0x10 + local, mask))
        enables = config.rls_enable[2 * part] | (config.rls_enable[2 * part + 1] << 1)
        if enables:
            writes.append((node, 0x12, enables))
        for address, key, value in ((0x13, "beta", config.beta[part]),
                                    (0x14, "delta", config.delta[part]),
                                    (0x15, "floor", config.floor[part])):
            if value != reset[key]:
                writes.append((node, address, value))

    writes.append((0, 0x01, 1))
    return writes


# Case generation

def generate(case, release_delay, link_ns, k_out, out_root, log):
    config = case.config
    config.release_delay = release_delay
    writes = register_writes(config)
    sysref = max(RING_LOAD_CYCLES, RING_WRITE_CYCLES * len(writes)) + SYSREF_MARGIN
    sysref = -(-sysref // 100) * 100
    if pm.slot_strobe(sysref, pm.SLOTS_PER_MULTIBLOCK * MB0) <= 0:
        raise ValueError(f"{case.name}: lane word 0 would come before core cycle 0")
    config.sysref_cycle = sysref

    rng = case.rng
    base = pm.release_slot(case.release_index, release_delay)
    end_multiblock = (case.release_index + case.extra_multiblocks + TAIL_MULTIBLOCKS
                      + -(-(release_delay + case.samples) // pm.SLOTS_PER_MULTIBLOCK))
    count = pm.SLOTS_PER_MULTIBLOCK * (end_multiblock - case.release_index)

    # transmit beats, one per slot, shifted against the latest usable cycle
    beats = []
    for slot in range(base - TX_LEAD_SLOTS, base + count):
        cycle = pm.slot_strobe(sysref, slot) - pm.K_TX + case.tx_shift
        n = slot - base
        if case.silent and case.silent[0] <= n < case.silent[1]:
            streams = [(0, 0)] * pm.STREAMS
        else:
            streams = [random_sample(rng, 20000) for _ in range(pm.STREAMS)]
        beats.append((cycle, streams))

    # one beat in core cycle 0, then one per slot from slot n = tx_restart
    if case.tx_restart is not None:
        first = (0, [random_sample(rng, 20000) for _ in range(pm.STREAMS)])
        beats = [first] + beats[TX_LEAD_SLOTS + case.tx_restart:]

    transmit, underflow, overflow = pm.transmit_fifo(beats, config.strobes(count))
    assert not underflow and not overflow
    if case.tx_restart is not None:
        assert transmit[0] == first[1]
    history = pm.basis_history(transmit, config.nco_increment)

    # received samples per lane from the first block of multiblock MB0
    lane_length = pm.SLOTS_PER_MULTIBLOCK * (end_multiblock - MB0)
    first = pm.SLOTS_PER_MULTIBLOCK * (case.release_index - MB0)
    lanes = []
    for branch in range(pm.BRANCHES):
        lane = []
        for j in range(lane_length):
            n = j - first
            if case.channel is None:
                lane.append(random_sample(rng, 32767))
            elif n < 0:
                lane.append(random_sample(rng, 8))
            else:
                inputs = pm.filter_inputs(history, config.delays[branch], n)
                lane.append(channel_sample(case.channel[branch], inputs, random_sample(rng, 8)))
        lanes.append(lane)
    received = [lane[first:] for lane in lanes]

    mask_keys = []
    if case.new_masks:
        branches = sorted(case.new_masks)
        frames = mask_frames(config, case.samples, branches)
        changes = mask_change_slots(config, case.samples, frames, branches, case.new_masks)
        run = MaskChangeRun(config, history, received, case.samples, changes)
        for frame, branch in zip(frames, branches):
            mask_keys += [(f"mask_frame_{branch}", frame), (f"mask_value_{branch}", case.new_masks[branch])]
    else:
        run = pm.ChipRun(config, history, received, case.samples)
    latency = pm.latency_cycles(case.release_index, release_delay, k_out)

    # one run per candidate first step with the new NCO_INCREMENT
    nco_runs = []
    nco_keys = []
    shared = case.samples
    if case.nco_write:
        delay_cycles, value = case.nco_write
        strobes = config.strobes(case.samples)
        write_cycle = strobes[0] + delay_cycles
        write_slot = next(n for n, strobe in enumerate(strobes) if strobe >= write_cycle)
        for step in NCO_FIRST_STEPS:
            first = write_slot + step
            changed = pm.basis_history(transmit, config.nco_increment, (first, value))
            nco_runs.append((first, pm.ChipRun(config, changed, received, case.samples)))
        for first, other in nco_runs:
            for n in range(case.samples):
                if any(other.clean[b][n] != run.clean[b][n] for b in range(pm.BRANCHES)):
                    shared = min(shared, n)
                    break
        nco_keys = [("nco_write_cycle", write_cycle), ("nco_write_value", value), ("nco_shared", shared)]

    folder = out_root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    offsets = [rng.randint(0, pm.WORD_BITS - 1) for _ in range(pm.BRANCHES)]

    keys = [
        ("sysref_cycle", sysref),
        ("sysref_count", case.sysref_count),
        ("release_index", case.release_index),
        ("release_delay", release_delay),
        ("link_ns", link_ns),
        ("mb0", MB0),
        ("samples", case.samples),
        ("latency", latency),
        ("tx_first", beats[0][0]),
        ("rls", int(case.rls)),
        ("k_out", k_out),
    ]
    keys += [(f"offset_{lane}", offsets[lane]) for lane in range(pm.BRANCHES)]
    keys += mask_keys
    keys += nco_keys
    write_lines(folder / "case.txt", [f"{key} {value}" for key, value in keys])
    write_lines(folder / "regs.txt", [f"{node:x} {address:02x} {value:08x}" for node, address, value in writes])
    write_lines(folder / "tx.txt", [f"{cycle} {pm.pack_terms(streams):032x}" for cycle, streams in beats])

    for lane in range(pm.BRANCHES):
        words = pm.frame_lane(lanes[lane], offsets[lane], random.Random(rng.getrandbits(32)))
        check_lane(words, lanes[lane], case.name, lane)
        write_lines(folder / f"lane{lane}.txt", [f"{word:017x}" for word in words])

    expected = []
    for branch in range(pm.BRANCHES):
        for n, value in enumerate(run.clean[branch][:shared]):
            expected.append(f"{branch} {n} {pm.pack(value):08x}")
    write_lines(folder / "expected.txt", expected)

    if nco_runs:
        rows = ["# generated by model/gen_cases.py: candidate branch sample value"]
        for first, other in nco_runs:
            for branch in range(pm.BRANCHES):
                for n in range(shared, case.samples):
                    rows.append(f"{first} {branch} {n} {pm.pack(other.clean[branch][n]):08x}")
        write_lines(folder / "expected_nco.txt", rows)

    if case.lane_samples:
        rows = []
        for j in range(lane_length):
            values = " ".join(f"{pm.pack(lanes[b][j]):08x}" for b in range(pm.BRANCHES))
            rows.append(f"{j} {values}")
        write_lines(folder / "lane_samples.txt", rows)
    else:
        stale = folder / "lane_samples.txt"
        if stale.exists():
            stale.unlink()

    log(f"{case.name}: sysref {sysref}, release slot {base} at cycle {config.strobes(1)[0]}, "
        f"latency {latency}, {len(writes)} register writes, {len(beats)} beats, "
        f"{lane_length // 2} blocks per lane")
    if nco_runs:
        log(f"  NCO_INCREMENT written in cycle {nco_keys[0][1]}, first new step after transmit sample "
            f"{nco_runs[0][0]} to {nco_runs[-1][0]}, candidates differ from sample {shared}")
    if case.rls:
        report_convergence(case, run, received, log)


def report_convergence(case, run, received, log):
    window = 300
    idle = [entry[2] for entry in run.updates]
    log(f"  {len(idle)} updates, selected rows at the floor per update: "
        f"first {idle[0]}, most {max(idle)}, last {idle[-1]}")
    for branch in range(pm.BRANCHES):
        before = power(received[branch][:case.samples][-window:])
        after = power(run.clean[branch][-window:])
        drop = 10.0 * math.log10(before / max(after, 1e-9))
        weights = run.states[branch].weights
        log(f"  branch {branch}: received {10 * math.log10(before):.1f} dB, "
            f"cleaned {10 * math.log10(max(after, 1e-9)):.1f} dB, drop {drop:.1f} dB, "
            f"largest weight {max(max(abs(w[0]), abs(w[1])) for w in weights)}")


def check_lane(words, samples, name, lane):
    """Run the receive model over the words: it must lock and return the samples."""
    receiver = pm.LaneReceiver()
    locked_at = None
    block = -1
    for k, word in enumerate(words):
        payload, mb_start, locked, _ = receiver.word(word)
        block = k - 1
        if not locked:
            if locked_at is not None:
                raise AssertionError(f"{name} lane {lane}: lock lost at word {k}")
            continue
        if locked_at is None:
            locked_at = k
        if block >= len(samples) // 2:
            break
        expected = pm.block_payload(samples[2 * block], samples[2 * block + 1])
        if payload != expected or mb_start != (block % pm.BLOCKS_PER_MULTIBLOCK == 0):
            raise AssertionError(f"{name} lane {lane}: block {block} differs")
    if locked_at is None or locked_at > -pm.BLOCKS_PER_MULTIBLOCK * (MB0 + 2):
        raise AssertionError(f"{name} lane {lane}: locked at word {locked_at}")


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parents[1] / "tests" / "cases"))
    parser.add_argument("--k-out", type=int, default=22, help="K_OUT of the RTL in cycles")
    parser.add_argument("--rx-lane-cycles", type=float, default=3.0,
                        help="lane cycles from a word at the pin to its entry in the buffer")
    parser.add_argument("--rx-core-cycles", type=float, default=6.0,
                        help="core cycles for the write pointer to reach the read side")
    parser.add_argument("--min-link-ns", type=int, default=1)
    parser.add_argument("--case", action="append", help="generate only these cases")
    parser.add_argument("--taps", type=int, default=8, choices=(6, 7, 8), help="TAPS of pimc_part")
    args = parser.parse_args()

    rx_ns = args.rx_lane_cycles * T_LANE_NS + args.rx_core_cycles * T_CORE_NS
    release_delay = choose_release_delay(rx_ns, args.min_link_ns)
    link_ns = link_delay_ns(1, release_delay, rx_ns)
    margin = release_span_ns(1, release_delay) - link_ns - rx_ns
    print(f"receiver {rx_ns:.1f} ns, release delay {release_delay} slots, link {link_ns} ns, "
          f"latest lane {margin - SKEW_NS:.1f} ns early, earliest lane {1 + int(margin // T_LANE_NS)} words")

    out_root = Path(args.out)
    for case in build_cases():
        if args.case and case.name not in args.case:
            continue
        case.config.taps = args.taps
        generate(case, release_delay, link_ns, args.k_out, out_root, print)


if __name__ == "__main__":
    main()
