import subprocess
from dataclasses import dataclass

import numpy as np

import gen_cases as gen
import xtc_model as xtc

SKEW = [0, 3, 7, 12] + [0] * 12
PHASE = [0, 2, 14, 15] + [0] * 12
FAR_END = [(0, 1, 0, 0.10), (0, 3, 1, 0.06), (1, 2, 0, 0.10), (2, 3, 0, 0.10), (3, 0, 0, 0.10)]
NEAR_END = [(i, i, 0, 0.15) for i in range(4)]
FIRST = 8


def channel(**changes):
    settings = dict(skew=SKEW, phase=PHASE, seed=3, far_end=FAR_END, near_end=NEAR_END)
    settings.update(changes)
    return gen.Channel(**settings)


def group_port(chan, mu, adapt=7, integ=None, target=128):
    """Port with group 0 set for chan. integ maps q to an integrator value, or
    (tile, q) to a value for one tile."""
    port = xtc.Port()
    for wire in range(4):
        tile = port.tiles[wire]
        tile.skew = chan.skew[wire]
        tile.phase = chan.phase[wire]
        tile.mu = mu
        tile.adapt = adapt
    for key, value in (integ or {}).items():
        wires, q = ([key[0]], key[1]) if isinstance(key, tuple) else (range(4), key)
        for wire in wires:
            port.tiles[wire].integ[q] = value
    port.target[0] = target
    return port


@dataclass
class Run:
    result: xtc.Result
    record: gen.Record
    target: int

    def error(self, first, last):
        """Mean |e_k| of group 0 over z words first..last."""
        s = self.result.slicer[first:last + 1, 0]
        return float(np.abs(np.abs(s) - self.target).mean())

    def errors(self, first, last):
        return gen.bit_errors(self.result, self.record, 0, first, last)

    def final(self, window=2000):
        words = self.record.adc.shape[0]
        return self.error(words - 1 - window, words - 2)


def run_group(chan, words, mu, adapt=7, integ=None, target=128, last_update=None, leak_count=0, trace_every=0):
    port = group_port(chan, mu, adapt, integ, target)
    record = gen.synthesize(chan, words)
    result = xtc.run(port, record.adc, record.tx, [FIRST, None, None, None], last_update, leak_count, trace_every)
    return Run(result, record, target)


def null_coordinates(integ):
    """Per lag d and wire i, the mean over the group's tiles of the tap on y_i[n - d], less its reset value."""
    out = np.zeros((xtc.CROSS_TAPS, 4))
    for lag in range(xtc.CROSS_TAPS):
        for i in range(4):
            values = []
            for j in range(4):
                q = 1 + lag if i == j else xtc.cross_tap((i - j) % 4, lag)
                values.append(integ[j, q] - xtc.INTEG_RESET[q])
            out[lag, i] = np.mean(values)
    return out


# C MODEL INPUT
def setup_lines(port, words, first, last_update, leak_count):
    lines = [f'words {words}', f'first {first}', f'last_update {last_update}',
             f'leak_count {leak_count}', f'target {port.target[0]}']
    for tile in port.tiles[:4]:
        lines.append(f'tile {tile.skew} {tile.phase} {tile.mu} {tile.adapt} ' + ' '.join(map(str, tile.integ)))
    return lines


def replay_input(port, record, first, last_update, leak_count):
    words = record.adc.shape[0]
    lines = setup_lines(port, words, first, last_update, leak_count)
    for s in range(words):
        values = list(record.adc[s, :4].reshape(-1)) + list(record.tx[s, 0].reshape(-1))
        lines.append('w ' + ' '.join(map(str, values)))
    return '\n'.join(lines) + '\n'


def channel_input(port, chan, words, trace_every, seed):
    response, near = chan.taps(0)
    lines = setup_lines(port, words, FIRST, words, 0)
    lines += [f'seed {seed}', f'noise {chan.noise!r}', f'base {chan.base}', f'trace {trace_every}',
              f'response {response.shape[2]}', ' '.join(repr(float(v)) for v in response.reshape(-1)),
              'near_end', ' '.join(repr(float(v)) for v in near.reshape(-1))]
    return '\n'.join(lines) + '\n'


def run_c(binary, mode, text, timeout=None):
    done = subprocess.run([str(binary), mode, '-'], input=text, capture_output=True, text=True,
                          timeout=timeout, check=True)
    return done.stdout.splitlines()
