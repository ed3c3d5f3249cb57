import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import pimc_model as pm

SYSREF = 6500
RELEASE = pm.release_slot(1, 19)
COUNT = 20


def streams(value):
    return [(value, -value)] * pm.STREAMS


def strobes():
    return [pm.slot_strobe(SYSREF, RELEASE + n) for n in range(COUNT)]


# One beat per slot from slot first on, shifted against the latest usable cycle
def slot_beats(first, shift):
    return [(pm.slot_strobe(SYSREF, RELEASE + n) - pm.K_TX + shift, streams(100 + n))
            for n in range(first, COUNT)]


def test_lone_beat_of_cycle_zero_is_sample_zero():
    beats = [(0, streams(1))] + slot_beats(1, -1)
    samples, underflow, overflow = pm.transmit_fifo(beats, strobes())
    assert samples[0] == streams(1)
    assert samples[1:] == [streams(100 + n) for n in range(1, COUNT)]
    assert not underflow and not overflow


def test_beat_of_cycle_zero_comes_before_the_next():
    beats = [(0, streams(1))] + slot_beats(-1, 1)
    samples, underflow, overflow = pm.transmit_fifo(beats, strobes())
    assert samples[:3] == [streams(1), streams(99), streams(100)]
    assert samples[2:] == [streams(100 + n) for n in range(COUNT - 2)]
    assert not underflow and not overflow


def test_third_beat_before_release_drops_cycle_zero():
    beats = [(0, streams(1)), (100, streams(2)), (200, streams(3))] + slot_beats(1, 0)
    samples, underflow, _ = pm.transmit_fifo(beats, strobes())
    assert samples[:3] == [streams(2), streams(3), streams(101)]
    assert not underflow


def test_without_beat_of_cycle_zero_release_underflows():
    samples, underflow, _ = pm.transmit_fifo(slot_beats(1, -1), strobes())
    assert samples[0] == [(0, 0)] * pm.STREAMS
    assert underflow
