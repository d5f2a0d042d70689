#!/usr/bin/env python3
# ==============================================================================
# outer_spread.py   Spread of the outer SISO's metrics against their modulus
# ==============================================================================

import argparse
import random
import sys

import sccd_model as model

# Inputs are saturated to +-63 ahead of the branch metrics
LIMIT = 63

# Width of the metric registers, buffer entries and wrapped comparisons of the
# 140 MHz grade. The branch sums need 11 bits, and a sum of two wrapped values
# is known only modulo the width of its operands, so the metrics are carried
# at 11 bits too.
DEFAULT_BITS = 11

# ------------------------------------------------------------------------------
# Trellis
# ------------------------------------------------------------------------------

# Branch b: (state, bit, next state, c0, c1)
BRANCHES = model.OUTER_BRANCHES


def hamming(first, second):
    return sum(x != y for x, y in zip(first, second))


def three_step_codes():
    """Code bits of the one path of three steps from each state to each."""
    codes = {}
    for start in range(8):
        for bits in range(8):
            state = start
            path = []
            for step in range(3):
                bit = (bits >> step) & 1
                _, _, state, c0, c1 = BRANCHES[2 * state + bit]
                path += [c0, c1]
            if (start, state) in codes:
                sys.exit('FAIL two paths of three steps from %d to %d' % (start, state))
            codes[(start, state)] = path
    if len(codes) != 64:
        sys.exit('FAIL some state is not reached from another in three steps')
    return codes


# ------------------------------------------------------------------------------
# Bounds
# ------------------------------------------------------------------------------

# Three steps take any state to any other along exactly one path. With
# alpha_n[t] = alpha_{n-3}[s] + G(s -> t) for the best start s, and
# alpha_n[u] >= alpha_{n-3}[s] + G(s -> u), alpha_n[t] - alpha_n[u] is at most
# G(s -> t) - G(s -> u), which is LIMIT times the number of code bits in which
# the two paths differ. Backward, the two paths end in one state instead.
# Equal starting metrics are what three steps of zero inputs leave, so the
# bound holds from the first step on. A branch gain is c0 l0 + c1 l1, so two
# gains differ by at most LIMIT per differing code bit.

def bounds():
    codes = three_step_codes()

    def forward(t, u):
        return max(hamming(codes[(s, t)], codes[(s, u)]) for s in range(8))

    def backward(s, u):
        return max(hamming(codes[(s, t)], codes[(u, t)]) for t in range(8))

    def branch_pair(x, y, lane=None):
        # Branch sums alpha[s] + gain + beta[next]. The lane's own bit adds
        # its LLR to every branch of the one set, which the extrinsic
        # subtracts again, so that bit does not count there.
        codes_x = [x[3], x[4]]
        codes_y = [y[3], y[4]]
        if lane is not None:
            del codes_x[lane]
            del codes_y[lane]
        return LIMIT * (forward(x[0], y[0]) + hamming(codes_x, codes_y) + backward(x[2], y[2]))

    result = {}
    result['metric_forward'] = LIMIT * max(forward(t, u) for t in range(8) for u in range(8))
    result['metric_backward'] = LIMIT * max(backward(s, u) for s in range(8) for u in range(8))

    # Add-compare-select: the two branches into a state forward, out of it
    # backward
    into = {}
    for branch in BRANCHES:
        into.setdefault(branch[2], []).append(branch)
    worst = 0
    for x, y in into.values():
        worst = max(worst, LIMIT * (forward(x[0], y[0]) + hamming(x[3:], y[3:])))
    result['acs_forward'] = worst
    worst = 0
    for state in range(8):
        x, y = BRANCHES[2 * state], BRANCHES[2 * state + 1]
        worst = max(worst, LIMIT * (backward(x[2], y[2]) + hamming(x[3:], y[3:])))
    result['acs_backward'] = worst

    # Branch pairs share {bit, c0, c1}
    pairs = {}
    for branch in BRANCHES:
        pairs.setdefault((branch[1], branch[3], branch[4]), []).append(branch)
    if any(len(members) != 2 for members in pairs.values()):
        sys.exit('FAIL the branches do not fall into pairs')
    result['pair'] = max(branch_pair(x, y) for x, y in pairs.values())

    # Every comparison of the trees and of the decision is between maxima of
    # two sets of branch sums, and differs by no more than two branch sums do
    result['branch'] = max(branch_pair(x, y) for x in BRANCHES for y in BRANCHES)

    # Extrinsic before saturation: largest sum with the lane's bit 1, less
    # the largest with it 0, less the lane's LLR
    worst = 0
    for lane in (0, 1):
        ones = [b for b in BRANCHES if b[3 + lane] == 1]
        zeros = [b for b in BRANCHES if b[3 + lane] == 0]
        worst = max(worst, max(branch_pair(x, y, lane) for x in ones for y in zeros))
    result['extrinsic'] = worst
    return result


# ------------------------------------------------------------------------------
# Model passes
# ------------------------------------------------------------------------------

def gains(l0, l1):
    return [[0, l1], [l0, l0 + l1]]


def step_spreads(alpha, beta, l0, l1, result):
    """Spreads of one step: alpha before it, beta after it."""
    gamma = gains(l0, l1)
    sums = [alpha[s] + gamma[c0][c1] + beta[nxt] for s, b, nxt, c0, c1 in BRANCHES]

    def keep(key, value):
        result[key] = max(result.get(key, 0), value)

    keep('metric_forward', max(alpha) - min(alpha))
    keep('metric_backward', max(beta) - min(beta))
    into = {}
    for s, b, nxt, c0, c1 in BRANCHES:
        into.setdefault(nxt, []).append(alpha[s] + gamma[c0][c1])
    keep('acs_forward', max(abs(x - y) for x, y in into.values()))
    for state in range(8):
        x, y = [gamma[c0][c1] + beta[nxt] for s, b, nxt, c0, c1 in BRANCHES[2 * state:2 * state + 2]]
        keep('acs_backward', abs(x - y))
    pairs = {}
    for s, b, nxt, c0, c1 in BRANCHES:
        pairs.setdefault((b, c0, c1), []).append(alpha[s] + beta[nxt])
    keep('pair', max(abs(x - y) for x, y in pairs.values()))
    keep('branch', max(sums) - min(sums))
    for lane, llr in ((0, l0), (1, l1)):
        one = max(v for v, b in zip(sums, BRANCHES) if b[3 + lane] == 1)
        zero = max(v for v, b in zip(sums, BRANCHES) if b[3 + lane] == 0)
        keep('extrinsic', abs(one - zero - llr))


def frame_spreads(lin, window):
    """Spreads of one outer pass of the model, over every step."""
    record = {}
    model.outer_pass(lin, window, record)
    result = {}
    for n in range(model.N_STEPS):
        l0 = model.sat(lin[2 * n], LIMIT)
        l1 = model.sat(lin[2 * n + 1], LIMIT)
        step_spreads(record['outer_alpha'][n], record['outer_beta'][n], l0, l1, result)
    return result


def frames(seed):
    """Named inputs of an outer pass (coded-bit LLRs before saturation)."""
    rng = random.Random(seed)
    bits = [rng.randint(0, 1) for _ in range(model.N_STEPS)]
    codeword = [127 if c else -127 for c in model.outer_encode(bits)]
    return [
        ('all coded bits 0, full strength', [-127] * model.N_CODED),
        ('random codeword, full strength', codeword),
        ('random signs, full strength', [rng.choice((-127, 127)) for _ in range(model.N_CODED)]),
        ('random levels 0 and +-63', [rng.choice((-63, 0, 63)) for _ in range(model.N_CODED)]),
        ('uniform', [rng.randint(-128, 127) for _ in range(model.N_CODED)]),
    ]


# ------------------------------------------------------------------------------
# Exhaustive search
# ------------------------------------------------------------------------------

def forward_step(alpha, l0, l1):
    """alpha_n from alpha_{n-1}, normalized to state 0 as in the model."""
    gamma = gains(l0, l1)
    best = [None] * 8
    for s, b, nxt, c0, c1 in BRANCHES:
        m = alpha[s] + gamma[c0][c1]
        if best[nxt] is None or m > best[nxt]:
            best[nxt] = m
    return tuple(x - best[0] for x in best)


def backward_step(beta, l0, l1):
    return tuple(model.outer_backward(gains(l0, l1), list(beta)))


def reachable(step):
    """Every metric vector that inputs of 0 and +-LIMIT reach from equal ones."""
    levels = (-LIMIT, 0, LIMIT)
    inputs = [(l0, l1) for l0 in levels for l1 in levels]
    seen = {(0,) * 8}
    frontier = list(seen)
    while frontier:
        found = []
        for vector in frontier:
            for l0, l1 in inputs:
                following = step(vector, l0, l1)
                if following not in seen:
                    seen.add(following)
                    found.append(following)
        frontier = found
    return seen, inputs


def exhaustive_spreads():
    """Largest spreads over every input sequence of 0 and +-LIMIT.

    Alpha comes from the inputs before a step and beta from those after it,
    so the largest difference of two branch sums is the largest alpha
    difference, plus the largest gain difference, plus the largest beta
    difference, taken for each pair of branches.
    """
    alphas, inputs = reachable(forward_step)
    betas, _ = reachable(backward_step)
    result = {}
    result['metric_forward'] = max(max(a) - min(a) for a in alphas)
    result['metric_backward'] = max(max(b) - min(b) for b in betas)

    worst_forward = 0
    worst_backward = 0
    for l0, l1 in inputs:
        gamma = gains(l0, l1)
        for alpha in alphas:
            into = {}
            for s, b, nxt, c0, c1 in BRANCHES:
                into.setdefault(nxt, []).append(alpha[s] + gamma[c0][c1])
            worst_forward = max(worst_forward, max(abs(x - y) for x, y in into.values()))
        for beta in betas:
            for state in range(8):
                x, y = [gamma[c0][c1] + beta[nxt] for s, b, nxt, c0, c1 in BRANCHES[2 * state:2 * state + 2]]
                worst_backward = max(worst_backward, abs(x - y))
    result['acs_forward'] = worst_forward
    result['acs_backward'] = worst_backward

    alpha_gap = [[max(a[s] - a[u] for a in alphas) for u in range(8)] for s in range(8)]
    beta_gap = [[max(b[s] - b[u] for b in betas) for u in range(8)] for s in range(8)]
    pair = 0
    branch = 0
    for x in BRANCHES:
        for y in BRANCHES:
            sums = alpha_gap[x[0]][y[0]] + beta_gap[x[2]][y[2]]
            gain = max(gains(l0, l1)[x[3]][x[4]] - gains(l0, l1)[y[3]][y[4]] for l0, l1 in inputs)
            if x[1] == y[1] and x[3:] == y[3:]:
                pair = max(pair, sums)
            branch = max(branch, sums + gain)
    result['pair'] = pair
    result['branch'] = branch
    return result


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

QUANTITIES = (
    ('metric_forward', 'forward state metrics'),
    ('metric_backward', 'backward state metrics'),
    ('acs_forward', 'forward ACS candidates'),
    ('acs_backward', 'backward ACS candidates'),
    ('pair', 'alpha + beta of a branch pair'),
    ('branch', 'branch sums, trees and decision'),
    ('extrinsic', 'extrinsic before saturation'),
)


def main():
    parser = argparse.ArgumentParser(description='Spread of the outer metrics against the modulus')
    parser.add_argument('--bits', type=int, default=DEFAULT_BITS,
                        help='width of the wrapped metrics and comparisons (default %(default)s)')
    parser.add_argument('--window', type=int, default=model.DEFAULT_WINDOW)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    # A wrapped difference of N bits orders a and b exactly while
    # -2^(N-1) <= a - b < 2^(N-1), so every spread must stay below the half
    exact = 1 << (args.bits - 1)
    bound = bounds()
    seen = exhaustive_spreads()
    print('every input sequence of 0 and +-%d: branch spread %d' % (LIMIT, seen['branch']))
    for name, lin in frames(args.seed):
        spreads = frame_spreads(lin, args.window)
        print('model pass, %-33s branch spread %d, extrinsic %d' % (name + ':', spreads['branch'], spreads['extrinsic']))
        for key, value in spreads.items():
            seen[key] = max(seen.get(key, 0), value)

    print()
    print('%-34s %6s %6s %6s %7s' % ('spread', 'bound', 'model', 'limit', 'margin'))
    failures = []
    for key, label in QUANTITIES:
        margin = exact - 1 - bound[key]
        print('%-34s %6d %6d %6d %7d' % (label, bound[key], seen[key], exact - 1, margin))
        if margin < 0:
            failures.append('%s bound %d reaches 2^%d = %d' % (label, bound[key], args.bits - 1, exact))
        if seen[key] > bound[key]:
            failures.append('%s: the model shows %d over the bound %d' % (label, seen[key], bound[key]))
        if seen[key] >= exact:
            failures.append('%s: the model shows %d, which %d bits wrap wrongly' % (label, seen[key], args.bits))

    print()
    for failure in failures:
        print('FAIL ' + failure)
    if failures:
        return 1
    print('PASS every spread below 2^%d = %d, %d bits are enough' % (args.bits - 1, exact, args.bits))
    return 0


if __name__ == '__main__':
    sys.exit(main())
