import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import pimc_model as pm


def test_slot_grid():
    assert pm.slot_offset(0) == 0
    assert pm.slot_offset(1) == 9
    assert pm.slot_offset(64) == 554
    assert pm.slot_offset(6144) == pm.SYSREF_PERIOD
    gaps = {pm.slot_offset(m + 1) - pm.slot_offset(m) for m in range(6144)}
    assert gaps == {8, 9}


def test_latency_same_for_release_indices():
    assert pm.latency_cycles(1, 21, 0) == pm.latency_cycles(3, 21, 0) == 184
    assert pm.latency_cycles(1, 12, 0) != pm.latency_cycles(3, 12, 0)


def beats_at(shift, strobes_before, strobes):
    beats = []
    for index, strobe in enumerate(strobes_before + strobes):
        beats.append((strobe - pm.K_TX + shift, [(index, 0)] * pm.STREAMS))
    return beats


def test_transmit_fifo_phase():
    strobes = [pm.slot_strobe(100, m) for m in range(80)]
    before, after = strobes[:40], strobes[40:]
    taken = {}
    for shift in (-1, 0, 1):
        samples, underflow, overflow = pm.transmit_fifo(beats_at(shift, before, after), after)
        assert not underflow and not overflow
        taken[shift] = [streams[0][0] for streams in samples]
    assert taken[0][:3] == [39, 40, 41]
    assert taken[-1] == taken[0]
    assert taken[1][:3] == [38, 39, 40]


def test_transmit_fifo_underflow():
    strobes = [pm.slot_strobe(0, m) for m in range(10)]
    samples, underflow, _ = pm.transmit_fifo([], strobes)
    assert underflow and samples[0] == [(0, 0)] * pm.STREAMS


def test_delay_clamp_and_history():
    history = [None] + [[(m, t) for t in range(pm.TERMS)] for m in range(1, 300)]
    inputs = pm.filter_inputs(history, [0, 1, 2, 3, 253, 254, 255, 300], 260)
    assert [value[0] for value in inputs] == [258, 258, 258, 257, 7, 6, 6, 6]
    assert pm.filter_inputs(history, [2] * pm.TERMS, 2) == [(0, 0)] * pm.TERMS


def test_lane_round_trip():
    rng = random.Random(9)
    samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64 * 16)]
    for offset in (0, 1, 33, 65):
        words = pm.frame_lane(samples, offset, random.Random(offset))
        receiver = pm.LaneReceiver()
        starts = []
        checked = 0
        for k, word in enumerate(words):
            payload, mb_start, locked, _ = receiver.word(word)
            if locked:
                block = k - 1
                assert payload == pm.block_payload(samples[2 * block], samples[2 * block + 1])
                checked += 1
            if mb_start:
                starts.append(k - 1)
        assert checked > 200
        assert all(block % pm.BLOCKS_PER_MULTIBLOCK == 0 for block in starts)


def test_header_stream_has_one_pilot():
    rng = random.Random(2)
    bits = []
    for _ in range(50):
        bits += pm.header_stream(rng)
    ends = [k for k in range(4, len(bits)) if tuple(bits[k - 4:k + 1]) == pm.PILOT]
    assert ends == [32 * m + 31 for m in range(50)]
