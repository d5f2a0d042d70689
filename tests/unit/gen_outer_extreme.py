#!/usr/bin/env python3
# ==============================================================================
# gen_outer_extreme.py   Outer SISO vectors at the largest branch metrics
# ==============================================================================

import argparse
import filecmp
import os
import random
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import channel
import sccd_model as model

CASES = os.path.join(HERE, '..', 'cases')
WINDOWS = (16, 12, 14, 15)
SEED = 1

# Bounds on the spread of the state metrics (3 x 126), of alpha + beta sums
# and of the branch totals M(s, b)
BOUNDS = (378, 756, 882)

# Step patterns (L0, L1) at the input saturation
PLUS = (63, 63)
MINUS = (-63, -63)
MIXED = (63, -63)
REVERSED = (-63, 63)
QUIET = (0, 0)

# Inputs that saturate
BEYOND = (-128, -127, -100, -64, 64, 100, 127)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def steps(pairs):
    values = []
    for l0, l1 in pairs:
        values += [l0, l1]
    return values


def constant(pair):
    return steps([pair] * model.N_STEPS)


def mixed(window):
    # Runs of 3W + 1 and 2W - 1 steps, so the sign change moves through
    # every position of a window
    pairs = []
    while len(pairs) < model.N_STEPS:
        pairs += [MIXED] * (3 * window + 1) + [REVERSED] * (2 * window - 1)
    return steps(pairs[:model.N_STEPS])


def alternating(window):
    # Steps alternate between both largest branch metrics, and the phase
    # turns after every 2W + 1 steps, so both phases open a window
    pairs = []
    phase = 0
    while len(pairs) < model.N_STEPS:
        for n in range(2 * window + 1):
            pairs.append(PLUS if (n + phase) % 2 == 0 else MINUS)
        phase ^= 1
    return steps(pairs[:model.N_STEPS])


def codeword(rng, magnitudes, errors=0.0):
    bits = channel.info_bits(rng)
    values = []
    for c in model.outer_encode(bits):
        magnitude = rng.choice(magnitudes)
        if rng.random() < errors:
            c ^= 1
        if c:
            values.append(magnitude)
        else:
            values.append(-128 if magnitude == 127 and rng.random() < 0.5
                          else -magnitude)
    return values


def runs(rng, window):
    # Runs of one to three windows that end one or two steps before or
    # after a window boundary, or on it
    kinds = ('plus', 'minus', 'mixed', 'reversed', 'codeword', 'quiet')
    code = model.outer_encode(channel.info_bits(rng))
    pairs = []
    kind = None
    index = 0
    edge = 0
    while edge < model.N_STEPS:
        start = edge
        span = 1 + index % 3
        offset = (-1, 0, 1, 2, -2)[index % 5]
        edge = (start // window + span) * window + offset
        if edge <= start:
            edge += window
        edge = min(edge, model.N_STEPS)
        kind = rng.choice([k for k in kinds if k != kind])
        for n in range(start, edge):
            if kind == 'codeword':
                pairs.append((63 if code[2 * n] else -63,
                              63 if code[2 * n + 1] else -63))
            else:
                pairs.append(dict(plus=PLUS, minus=MINUS, mixed=MIXED,
                                  reversed=REVERSED, quiet=QUIET)[kind])
        index += 1
    return steps(pairs)


def saturating(rng):
    return [rng.choice(BEYOND) for _ in range(model.N_CODED)]


def plan(window):
    rng = random.Random(SEED)
    return [
        ('L0 = L1 = 63', constant(PLUS)),
        ('L0 = L1 = -63', constant(MINUS)),
        ('opposite signs', mixed(window)),
        ('alternating', alternating(window)),
        ('codeword at and beyond 63', codeword(rng, (63, 64, 100, 127))),
        ('codeword with errors', codeword(rng, (61, 62, 63, 64, 127), 0.1)),
        ('runs across windows', runs(rng, window)),
        ('random beyond 63', saturating(rng)),
    ]


# ------------------------------------------------------------------------------
# Spreads
# ------------------------------------------------------------------------------

def forward_offset(prev, gamma):
    """Metric of state 0 before the subtraction."""
    best = None
    for s, b, nxt, c0, c1 in model.OUTER_BRANCHES:
        if nxt == 0:
            m = prev[s] + gamma[c0][c1]
            best = m if best is None else max(best, m)
    return best


def backward_offset(gamma, beta):
    return max(gamma[0][0] + beta[0], gamma[1][1] + beta[4])


def spreads(lin, window, record):
    """Largest spreads across the states or branches of one step, and the
    largest value that the normalization subtracts."""
    gammas = []
    for n in range(model.N_STEPS):
        l0 = model.sat(lin[2 * n], 63)
        l1 = model.sat(lin[2 * n + 1], 63)
        gammas.append([[0, l1], [l0, l0 + l1]])

    alpha = record['outer_alpha']
    beta = record['outer_beta']
    offset = 0
    for n in range(model.N_STEPS):
        offset = max(offset, forward_offset(alpha[n], gammas[n]))

    # Acquisition and main backward recursions, every intermediate vector
    metrics = list(alpha)
    spans = model.windows(model.N_STEPS, window)
    for w, (first, last) in enumerate(spans):
        starts = [(first, last, record['outer_acquired'][w])]
        if w < len(spans) - 1:
            starts.append(spans[w + 1] + ([0] * 8,))
        for low, high, b in starts:
            for n in range(high, low - 1, -1):
                metrics.append(b)
                offset = max(offset, backward_offset(gammas[n], b))
                b = model.outer_backward(gammas[n], b)
            metrics.append(b)

    metric = max(max(m) - min(m) for m in metrics)
    pair = 0
    total = 0
    for n in range(model.N_STEPS):
        sums = []
        totals = []
        for s, b, nxt, c0, c1 in model.OUTER_BRANCHES:
            sums.append(alpha[n][s] + beta[n][nxt])
            totals.append(sums[-1] + gammas[n][c0][c1])
        pair = max(pair, max(sums) - min(sums))
        total = max(total, max(totals) - min(totals))
    return metric, pair, total, offset


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write_case(folder, window, command):
    passes = plan(window)
    path = os.path.join(folder, 'unit_outer_extreme_w%d.hex' % window)
    raw_path = os.path.join(folder, 'unit_outer_extreme_raw_w%d.hex' % window)
    largest = [0, 0, 0, 0]
    bounds = dict.fromkeys((-128, -127, 127, 128), 0)
    print('window %d' % window)
    print('  %-26s %8s %10s %14s %10s' % ('pass', 'metrics', 'pair sums',
                                          'branch totals', 'subtracted'))
    with open(path, 'w') as out, open(raw_path, 'w') as raw_out:
        out.write('// %s\n' % command)
        out.write('%09x\n' % (window | len(passes) << 8))
        raw_out.write('// %s\n' % command)
        for name, lin in passes:
            record = {}
            ext, decisions = model.outer_pass(lin, window, record)
            for n in range(model.N_STEPS):
                word = (decisions[n] << 32
                        | (ext[2 * n + 1] & 0xFF) << 24
                        | (ext[2 * n] & 0xFF) << 16
                        | (lin[2 * n + 1] & 0xFF) << 8
                        | (lin[2 * n] & 0xFF))
                out.write('%09x\n' % word)
                raw0, raw1, _ = record['outer_raw'][n]
                raw_out.write('%03x%03x\n' % (raw1 & 0xFFF, raw0 & 0xFFF))
                for value, other in ((raw0, raw1), (raw1, raw0)):
                    if value in bounds and abs(other) <= 127:
                        bounds[value] += 1
            reached = spreads(lin, window, record)
            largest = [max(a, b) for a, b in zip(largest, reached)]
            print('  %-26s %8d %10d %14d %10d' % ((name,) + reached))
    print('  %-26s %8d %10d %14d %10d' % (('largest',) + tuple(largest)))
    print('  %-26s %8d %10d %14d' % (('bound',) + BOUNDS))
    print('  extrinsics before saturation on -128, -127, 127, 128 with the '
          'other inside: %d, %d, %d, %d' % tuple(bounds.values()))
    return path, raw_path


def main():
    parser = argparse.ArgumentParser(
        description='Outer SISO vectors at the largest branch metrics')
    parser.add_argument('--window', type=int, action='append',
                        help='window length (repeatable)')
    parser.add_argument('--out', default=CASES)
    parser.add_argument('--check', action='store_true',
                        help='compare with the files in --out, write nothing')
    args = parser.parse_args()
    failed = False
    for window in args.window or WINDOWS:
        command = ('generated by tests/unit/gen_outer_extreme.py --window %d'
                   % window)
        if not args.check:
            write_case(args.out, window, command)
            continue
        with tempfile.TemporaryDirectory() as scratch:
            for path in write_case(scratch, window, command):
                kept = os.path.join(args.out, os.path.basename(path))
                if not os.path.exists(kept) or not filecmp.cmp(path, kept,
                                                               shallow=False):
                    print('differs from the model: %s' % kept)
                    failed = True
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
