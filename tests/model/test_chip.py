import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import pimc_model as pm


def power(samples):
    return sum(re * re + im * im for re, im in samples) / len(samples)


def masked_run(taps, count=900):
    rng = random.Random(taps)
    config = pm.ChipConfig(8000, 1, 22, nco_increment=0x0A3D70A4, taps=taps)
    config.rls_enable = [True] * pm.BRANCHES
    config.masks = [0xFF, 0xFE, 0x7F, 0xF7, 0xFF, 0xBD, 0xFF, 0x3F]
    config.delays = [[rng.randint(2, 254) for _ in range(pm.TERMS)] for _ in range(pm.BRANCHES)]

    strobes = config.strobes(count)
    beats = [(strobe - 1, [(rng.randint(-20000, 20000), rng.randint(-20000, 20000))
                           for _ in range(pm.STREAMS)]) for strobe in strobes]
    transmit, _, _ = pm.transmit_fifo(beats, strobes)
    history = pm.basis_history(transmit, config.nco_increment)

    channels = []
    received = []
    for branch in range(pm.BRANCHES):
        chosen = pm.selected_terms(config.masks[branch], taps)
        weights = [(rng.randint(-1500, 1500), rng.randint(-1500, 1500)) if t in chosen else (0, 0)
                   for t in range(pm.TERMS)]
        channels.append(weights)
        samples = []
        for n in range(count):
            inputs = pm.filter_inputs(history, config.delays[branch], n)
            samples.append(pm.tap_filter(inputs, (0, 0), weights, 0xFF, 8))
        received.append([(-re, -im) for re, im in samples])

    return config, channels, received, pm.ChipRun(config, history, received, count)


def check_masked(taps):
    config, channels, received, run = masked_run(taps)
    for branch in range(pm.BRANCHES):
        chosen = pm.selected_terms(config.masks[branch], taps)
        weights = run.states[branch].weights
        assert all(weights[t] == (0, 0) for t in range(pm.TERMS) if t not in chosen)
        assert power(run.clean[branch][-200:]) < 1e-3 * power(received[branch][-200:])


def test_masked_chip_taps_six():
    check_masked(6)


def test_masked_chip_taps_seven():
    check_masked(7)


def test_masked_chip_taps_eight():
    check_masked(8)


def test_first_slot_has_no_history():
    config, _, received, run = masked_run(8, count=40)
    assert [run.clean[b][0] for b in range(pm.BRANCHES)] == [received[b][0] for b in range(pm.BRANCHES)]
    strobes = config.strobes(40)
    first = next(n for n, strobe in enumerate(strobes) if strobe >= strobes[0] + 256)
    assert [entry[:2] for entry in run.updates] == [(1, first)]
