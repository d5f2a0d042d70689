#!/usr/bin/env python3
# ==============================================================================
# channel.py   Seeded test channel for non-coherent 16-FSK
# ==============================================================================

import argparse
import random
import sys

import sccd_model as model

DEFAULT_SCALE = 64


def gaussian(rng):
    # Sum of twelve uniforms: unit variance from exact additions only, so the
    # vectors do not depend on the platform's transcendental functions.
    return sum(rng.random() for _ in range(12)) - 6.0


def info_bits(rng):
    return [1 if rng.random() < 0.5 else 0 for _ in range(model.N_STEPS)]


def noisy_energy(tones, es_n0_db, scale, rng):
    """Tone energies of one frame, Es = 1 before scaling, 8-bit clipped."""
    sigma = (0.5 * 10.0 ** (-es_n0_db / 10.0)) ** 0.5
    frame = []
    for x in tones:
        symbol = []
        for n in range(16):
            re = sigma * gaussian(rng)
            im = sigma * gaussian(rng)
            if n == x:
                re += 1.0
            symbol.append(min(255, int((re * re + im * im) * scale + 0.5)))
        frame.append(symbol)
    return frame


def noisy_frame(seed, es_n0_db, scale=DEFAULT_SCALE, f1=model.DEFAULT_F1,
                f2=model.DEFAULT_F2):
    """(info bits, energies) of one frame, fixed by the seed."""
    rng = random.Random(seed)
    bits = info_bits(rng)
    tones = model.encode(bits, f1, f2)
    return bits, noisy_energy(tones, es_n0_db, scale, rng)


# ------------------------------------------------------------------------------
# Extreme energy patterns
# ------------------------------------------------------------------------------

def extreme_frame(kind, seed=0):
    rng = random.Random(seed)
    if kind == 'all_high':
        return [[255] * 16 for _ in range(model.N_SYMBOLS)]
    if kind == 'all_zero':
        return [[0] * 16 for _ in range(model.N_SYMBOLS)]
    if kind == 'random_tone':
        return model.clean_energy([int(rng.random() * 16)
                                   for _ in range(model.N_SYMBOLS)])
    if kind == 'alternating':
        return [[255 if (n + k) % 2 else 0 for n in range(16)]
                for k in range(model.N_SYMBOLS)]
    if kind == 'random_full':
        return [[255 if rng.random() < 0.5 else 0 for n in range(16)]
                for _ in range(model.N_SYMBOLS)]
    if kind == 'tone_pairs':
        # Two full-scale tones that differ only in the accumulator bit, so
        # every symbol is ambiguous in the state and the metrics spread most.
        frame = []
        for _ in range(model.N_SYMBOLS):
            x = int(rng.random() * 8) * 2
            frame.append([255 if n in (x, x + 1) else 0 for n in range(16)])
        return frame
    if kind == 'state_flip':
        # Full-scale tone with the accumulator bit of the coded path flipped
        # on every symbol.
        bits = info_bits(rng)
        return model.clean_energy([x ^ 1 for x in model.encode(bits)])
    raise ValueError(kind)


EXTREME_KINDS = ('all_high', 'all_zero', 'random_tone', 'alternating',
                 'random_full', 'tone_pairs', 'state_flip')


# ------------------------------------------------------------------------------
# Bound checks
# ------------------------------------------------------------------------------

# Contract figures: 10-bit state metrics, 12-bit outer raw extrinsic.
LIMITS = {
    'inner_alpha': 382,
    'inner_beta': 127,
    'outer_alpha': 378,
    'outer_beta': 378,
    'outer_raw': 2047,
}


class BoundMonitor:
    """Trace hook that asserts the metric bounds and keeps the peaks."""

    def __init__(self):
        self.peak = {name: 0 for name in LIMITS}
        self.peak.update(inner_raw=0, outer_lb=0)
        self.saturated = {'inner': 0, 'outer': 0}

    def note(self, name, value):
        magnitude = abs(value)
        if magnitude > self.peak[name]:
            self.peak[name] = magnitude
        if name in LIMITS:
            assert magnitude <= LIMITS[name], (name, value)

    def __call__(self, iteration, name, record):
        if name == 'inner':
            for k, alpha in enumerate(record['inner_alpha']):
                assert alpha[0] == 0
                if k > 0:
                    self.note('inner_alpha', alpha[1])
                else:
                    assert alpha[1] == -256
            for beta in record['inner_beta'] + record['inner_bstart']:
                assert beta[0] == 0
                self.note('inner_beta', beta[1])
            for raw in record['inner_raw']:
                for x in raw:
                    self.note('inner_raw', x)
                    if abs(x) > 127:
                        self.saturated['inner'] += 1
        else:
            for alpha in record['outer_alpha']:
                assert alpha[0] == 0
                for x in alpha:
                    self.note('outer_alpha', x)
            for beta in record['outer_beta'] + record['outer_acquired']:
                assert beta[0] == 0
                for x in beta:
                    self.note('outer_beta', x)
            for raw0, raw1, lb in record['outer_raw']:
                self.note('outer_raw', raw0)
                self.note('outer_raw', raw1)
                self.note('outer_lb', lb)
                for x in (raw0, raw1):
                    if abs(x) > 127:
                        self.saturated['outer'] += 1


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def sweep(points, frames, scale, window, max_iter):
    print('Es/N0 dB  frames  iterations run (early stop)        bit errors')
    for es_n0_db in points:
        runs = []
        errors = 0
        for seed in range(frames):
            bits, energy = noisy_frame(seed, es_n0_db, scale)
            decisions, iterations = model.decode_frame(
                energy, max_iter=max_iter, early_stop=True, window=window)
            runs.append(iterations)
            errors += sum(a != b for a, b in zip(bits, decisions))
        print('%7.2f  %6d  %-34s %d' % (es_n0_db, frames, runs, errors))


def bounds(frames, scale, windows):
    monitor = BoundMonitor()
    cases = []
    for seed in range(frames):
        es_n0_db = (-2.0, 0.0, 3.0, 5.0, 6.0, 8.0, 12.0, 30.0)[seed % 8]
        cases.append(('es_n0 %.1f' % es_n0_db,
                      noisy_frame(1000 + seed, es_n0_db, scale)[1]))
    for kind in EXTREME_KINDS:
        for seed in range(3):
            cases.append((kind, extreme_frame(kind, seed)))
    for window in windows:
        for label, energy in cases:
            model.decode_frame(energy, max_iter=8, early_stop=False,
                               window=window, trace=monitor)
    print('frames %d, windows %s, all bounds held' % (len(cases), windows))
    for name, value in sorted(monitor.peak.items()):
        limit = LIMITS.get(name)
        print('%-12s %4d%s' % (name, value,
                             '' if limit is None else '  (limit %d)' % limit))
    for name, count in sorted(monitor.saturated.items()):
        print('%s extrinsics saturated: %d' % (name, count))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sweep', type=float, nargs='*')
    parser.add_argument('--bounds', action='store_true')
    parser.add_argument('--frames', type=int, default=8)
    parser.add_argument('--scale', type=float, default=DEFAULT_SCALE)
    parser.add_argument('--window', type=int, nargs='*',
                        default=[model.DEFAULT_WINDOW])
    parser.add_argument('--max-iter', type=int, default=8)
    args = parser.parse_args()
    if args.sweep:
        sweep(args.sweep, args.frames, args.scale, args.window[0],
              args.max_iter)
    if args.bounds:
        bounds(args.frames, args.scale, args.window)
    return 0


if __name__ == '__main__':
    sys.exit(main())
