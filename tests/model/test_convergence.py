import numpy as np
import pytest

import scenario
import xtc_model as xtc

REFERENCE_ERROR = 10.5


@pytest.mark.parametrize('main', [2600, 6400])
def test_main_tap_converges_from_off_target(main):
    run = scenario.run_group(scenario.channel(), 12000, mu=2, integ={1: main})
    start = run.error(scenario.FIRST, scenario.FIRST + 300)
    final = run.final()
    level = np.abs(run.result.slicer[-2001:-1, 0]).mean()
    main_taps = xtc.coefficient(run.result.integ[:4, 1])
    print(f'main {main}: mean |e| {start:.1f} -> {final:.1f}, mean |s| {level:.1f}, main taps {main_taps}')
    assert final < REFERENCE_ERROR
    assert final < start / 2.5
    assert abs(level - run.target) < 0.03 * run.target
    assert run.errors(10000, 11998) == 0


@pytest.mark.parametrize('mu', range(xtc.MU_LARGEST + 1))
def test_convergence_at_loop_delay(mu):
    words = 2500 << min(mu, 4)
    run = scenario.run_group(scenario.channel(), words, mu=mu, integ={1: 3000})
    final = run.final(min(2000, words // 4))
    print(f'MU {mu}: {words} words, final mean |e| {final:.2f}')
    assert final < REFERENCE_ERROR
    assert run.errors(words - 2000, words - 2) == 0
