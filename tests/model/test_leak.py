import concurrent.futures

import numpy as np
import pytest

import scenario
import xtc_model as xtc

LAG = 1
OFFSET = 1500
RECOMMENDED_LEAK = 2
FULL_SCALE = 1 << (xtc.INTEG_BITS - 1)


def lag_taps(lag):
    return [1 + lag] + [xtc.cross_tap(slot, lag) for slot in (1, 2, 3)]


def offset_integ(offset, lag=LAG):
    return {q: xtc.INTEG_RESET[q] + offset for q in lag_taps(lag)}


def test_leak_tick_schedule():
    # MU 7 rounds every update to zero, so only the leak moves the integrators.
    words, first, last_update, leak_count = 700, 8, 600, 45
    run = scenario.run_group(scenario.channel(), words, mu=7, adapt=7 | 1 << 3, integ={0: 100, 2: -100, 1: 4000},
                             last_update=last_update, leak_count=leak_count, trace_every=1)
    mask = (1 << 5) - 1
    ticks = 0
    for word, integ in zip(run.result.trace_words, run.result.trace):
        ticks += first <= word <= last_update and ((leak_count + word + 12) & mask) == mask
        assert list(integ[0, :4]) == [100 - ticks, 4000 + ticks, -100 + ticks, 0], f'word {word}'
    assert run.result.trace_words[-1] == words - 2


def test_leak_pulls_common_offset_back():
    words, offset = 30000, 800
    kept = scenario.run_group(scenario.channel(), words, mu=2, integ=offset_integ(offset))
    leaked = scenario.run_group(scenario.channel(), words, mu=2, adapt=7 | 1 << 3, integ=offset_integ(offset))
    without, held = (scenario.null_coordinates(run.result.integ)[LAG].mean() for run in (kept, leaked))
    print(f'offset {offset} at lag {LAG} after {words} words: {without:.0f} without leak, {held:.0f} with LEAK 1')
    assert without > 0.75 * offset
    assert held < 0.5 * offset
    assert leaked.final() < 1.05 * kept.final()


def test_c_model_bit_exact(lms_long):
    chan = scenario.channel(noise=1.5)
    port = scenario.group_port(chan, mu=0, integ=offset_integ(600))
    for tile, (mu, adapt) in zip(port.tiles, [(0, 7 | 1 << 3), (1, 7 | 2 << 3), (3, 5 | 1 << 3), (4, 3)]):
        tile.mu, tile.adapt = mu, adapt
        tile.integ[1] += 300 * tile.mu - 1000
    port.target[0] = 120
    words, first, last_update, leak_count = 3000, 9, 2500, 77
    record = scenario.gen.synthesize(chan, words)
    result = xtc.run(port, record.adc, record.tx, [first, None, None, None], last_update, leak_count)

    lines = scenario.run_c(lms_long, 'replay', scenario.replay_input(port, record, first, last_update, leak_count))
    decided = [line.split()[1:] for line in lines if line.startswith('d ')]
    assert len(decided) == words - 1 - first
    for fields in decided:
        word = int(fields[0])
        slicer = np.array(fields[1:], dtype=int).reshape(xtc.LANES, 3).T
        assert np.array_equal(slicer, result.slicer[word, 0]), f'z word {word}'
    start = lines.index('integ') + 1
    integ = np.array([line.split() for line in lines[start:start + 4]], dtype=int)
    assert np.array_equal(integ, result.integ[:4])


# LONG RUNS
LONG_WORDS = 120_000_000
LONG_CASES = [(0, 0), (0, RECOMMENDED_LEAK), (4, RECOMMENDED_LEAK)]


def long_run(binary, mu, leak):
    chan = scenario.channel()
    port = scenario.group_port(chan, mu, adapt=7 | leak << 3, integ=offset_integ(OFFSET))
    text = scenario.channel_input(port, chan, LONG_WORDS, LONG_WORDS // 120, seed=5)
    trace = []
    for line in scenario.run_c(binary, 'channel', text, timeout=3600):
        fields = line.split()
        integ = np.array(fields[4:], dtype=int).reshape(4, xtc.TAPS)
        trace.append((int(fields[1]), float(fields[2]), int(fields[3]), integ))
    return trace


@pytest.mark.long
def test_leak_holds_unseen_directions(lms_long):
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        runs = {case: pool.submit(long_run, lms_long, *case) for case in LONG_CASES}
        traces = {case: future.result() for case, future in runs.items()}

    summary = {}
    for (mu, leak), trace in traces.items():
        nulls = np.array([np.abs(scenario.null_coordinates(integ)).max() for _, _, _, integ in trace])
        spread = np.array([np.abs(integ - xtc.INTEG_RESET).max() for _, _, _, integ in trace])
        common = scenario.null_coordinates(trace[-1][3])[LAG].mean()
        errors = sum(t[2] for t in trace)
        final_error = np.mean([t[1] for t in trace[-10:]])
        summary[mu, leak] = (nulls.max(), spread.max(), errors)
        print(f'MU {mu} LEAK {leak}: traced to word {trace[-1][0]}, largest unseen coordinate {nulls.max():.0f}, '
              f'largest |I - reset| {spread.max()}, common offset at lag {LAG} {OFFSET} -> {common:.0f}, '
              f'mean |e| {final_error:.2f}, decision errors {errors}')

    assert summary[0, 0][0] > FULL_SCALE / 2
    for mu, leak in LONG_CASES[1:]:
        unseen, spread, errors = summary[mu, leak]
        assert unseen < FULL_SCALE / 8
        assert spread < FULL_SCALE / 4
        assert errors == 0
