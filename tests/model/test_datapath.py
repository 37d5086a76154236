import numpy as np

import xtc_model as xtc


def test_rounding_ties_away_from_zero():
    assert list(xtc.rnd(np.array([-24, -8, -7, 7, 8, 24]), 4)) == [-2, -1, 0, 0, 1, 2]
    assert list(xtc.rnd(np.array([-3, 3]), 0)) == [-3, 3]
    assert xtc.coefficient(np.array([8191]))[0] == 127
    assert xtc.coefficient(np.array([-8192]))[0] == -128
    assert xtc.coefficient(np.array([4096]))[0] == 64


def test_interpolator_rows():
    assert (xtc.INTERPOLATOR.sum(axis=1) == 64).all()
    for phase in range(1, 16):
        assert list(xtc.INTERPOLATOR[phase]) == list(xtc.INTERPOLATOR[16 - phase][::-1])


def test_tap_order():
    assert xtc.TAPS == 17
    assert [xtc.cross_tap(slot, lag) for slot in (1, 2, 3) for lag in (0, 1)] == list(range(3, 9))
    assert [xtc.transmit_tap(wire, lag) for wire in range(4) for lag in (0, 1)] == list(range(9, 17))
    assert list(np.flatnonzero(xtc.INTEG_RESET)) == [1]


def test_port_layout():
    adc = np.zeros((16, 4), dtype=int)
    adc[5, 2] = -1
    assert xtc.pack_adc(adc) == 63 << (24 * 5 + 12)
    tx = -3 * np.ones((4, 4, 4), dtype=int)
    tx[2, 1, 3] = 3
    assert xtc.pack_tx(tx) == 3 << (64 + 8 + 6)
    decision = np.zeros((4, 4, 3), dtype=int)
    decision[3, 1, 2] = 1
    assert xtc.pack_decision(decision) == 1 << (36 + 3 + 2)


def test_aligned_sample_lands_on_main_tap():
    port = xtc.Port()
    for wire in range(4):
        port.tiles[wire].skew = 5
    words = 40
    adc = np.zeros((words, 16, 4), dtype=int)
    tx = np.ones((words, 4, 4, 4), dtype=int)
    adc[20, 0, 1] = 12
    result = xtc.run(port, adc, tx, [8, None, None, None], last_update=0)
    n = 4 * 20 + 1 + 5
    s = result.slicer[n // 4, 0, :, n % 4]
    assert list(s) == [48, 48, 48]
