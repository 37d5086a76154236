import numpy as np
import pytest

import scenario
import xtc_model as xtc

WORDS = 8000


def pair(coupled, clean, mu=2, adapt=7):
    return scenario.run_group(coupled, WORDS, mu, adapt), scenario.run_group(clean, WORDS, mu)


def test_near_end_cancelled():
    next_gain = 0.25
    near_end = [(i, i, 0, next_gain) for i in range(4)] + [(i, (i + 1) % 4, 0, -next_gain / 2) for i in range(4)]
    phase = [0] * 16
    run, base = pair(scenario.channel(phase=phase, near_end=near_end, far_end=[]),
                     scenario.channel(phase=phase, near_end=[], far_end=[]))
    start = run.error(scenario.FIRST, scenario.FIRST + 300)
    final, floor = run.final(), base.final()

    # Tap differences only: with a balanced transmit code an equal offset on all four transmit taps of a lag is unseen.
    gain = run.target / (16 * 7.0)
    expected = -16 * gain * next_gain * 7.0
    taps = xtc.coefficient(run.result.integ[:4])
    own = [int(taps[i, xtc.transmit_tap(i, 1)] - taps[i, xtc.transmit_tap((i + 2) % 4, 1)]) for i in range(4)]
    print(f'NEXT {next_gain}: mean |e| {start:.1f} -> {final:.2f} against {floor:.2f} without it, '
          f'own-wire transmit taps {own}, expected {expected:.1f}')
    assert start > 2 * floor
    assert final < 1.30 * floor
    assert np.all(np.abs(np.array(own) - expected) < 4)
    assert run.errors(WORDS - 2000, WORDS - 2) == 0


def test_far_end_in_window_cancelled():
    far_end = [(i, (i + 1) % 4, 0, 0.15) for i in range(4)] + [(i, (i + 2) % 4, 1, 0.10) for i in range(4)]
    run, base = pair(scenario.channel(far_end=far_end, near_end=[]),
                     scenario.channel(far_end=[], near_end=[]))
    start = run.error(scenario.FIRST, scenario.FIRST + 300)
    final, floor = run.final(), base.final()
    print(f'FEXT lags 0 and 1: mean |e| {start:.1f} -> {final:.2f} against {floor:.2f} without it')
    assert start > 1.5 * floor
    assert final < 1.15 * floor
    assert run.errors(WORDS - 2000, WORDS - 2) == 0


@pytest.mark.parametrize('victim, aggressor', [(2, 1), (1, 3)])
def test_far_end_out_of_window_limit(victim, aggressor):
    lag = scenario.SKEW[victim] - scenario.SKEW[aggressor]
    coupled = scenario.channel(far_end=[], near_end=[], near_receiver=[(victim, aggressor, 0.25)])
    run, base = pair(coupled, scenario.channel(far_end=[], near_end=[]))
    final, floor = run.final(), base.final()
    print(f'near-receiver coupling 0.25 at lag {lag}: residual mean |e| {final:.2f} against {floor:.2f}')
    assert lag not in range(xtc.CROSS_TAPS)
    assert 1.3 * floor < final < 2.2 * floor


@pytest.mark.parametrize('phase', [8, 15])
def test_transmit_taps_follow_interpolator(phase):
    phases = [phase, 0, 2, 14] + [0] * 12
    coupled = scenario.channel(phase=phases, near_end=[(i, i, 0, 0.25) for i in range(4)], far_end=[])
    run, base = pair(coupled, scenario.channel(phase=phases, near_end=[], far_end=[]))
    held = scenario.run_group(coupled, WORDS, 2, adapt=3)
    final, floor, uncancelled = run.final(), base.final(), held.final()
    taps = xtc.coefficient(run.result.integ[0, [xtc.transmit_tap(0, 0), xtc.transmit_tap(0, 1)]])
    print(f'PHASE {phase}: mean |e| {final:.2f} against {floor:.2f} without coupling and {uncancelled:.2f} '
          f'with transmit taps held, tile 0 taps on ua[n+1], ua[n] {[int(t) for t in taps]}')
    assert final - floor < 0.35 * (uncancelled - floor)
