# ==============================================================================
# sccd_model.py   Bit-exact reference model of the decoder
# ==============================================================================

N_SYMBOLS = 512
N_STEPS = 1024
N_CODED = 2048
DEFAULT_WINDOW = 16
DEFAULT_F1 = 31
DEFAULT_F2 = 64


def sat(x, m):
    return min(max(x, -m), m)


def parity(u):
    return (u ^ (u >> 1) ^ (u >> 2) ^ (u >> 3)) & 1


def windows(length, window):
    """(first, last) index of every window, the last one possibly short."""
    return [(w, min(w + window, length) - 1) for w in range(0, length, window)]


# ------------------------------------------------------------------------------
# Transmitter
# ------------------------------------------------------------------------------

def pi(j, f1=DEFAULT_F1, f2=DEFAULT_F2):
    return (f1 * j + f2 * j * j) % N_CODED


def permutation(f1=DEFAULT_F1, f2=DEFAULT_F2):
    return [pi(j, f1, f2) for j in range(N_CODED)]


def outer_branches():
    """Outer trellis as (state, bit, next state, c0, c1)."""
    branches = []
    for s in range(8):
        s2, s1, s0 = (s >> 2) & 1, (s >> 1) & 1, s & 1
        for b in range(2):
            branches.append((s, b, (b << 2) | (s >> 1),
                             b ^ s2 ^ s0, b ^ s2 ^ s1 ^ s0))
    return branches


OUTER_BRANCHES = outer_branches()


def outer_encode(bits):
    coded = []
    state = 0
    for b in bits:
        s2, s1, s0 = (state >> 2) & 1, (state >> 1) & 1, state & 1
        coded.append(b ^ s2 ^ s0)
        coded.append(b ^ s2 ^ s1 ^ s0)
        state = (b << 2) | (state >> 1)
    return coded


def accumulate(interleaved):
    tones = []
    acc = 0
    for k in range(N_SYMBOLS):
        u = interleaved[4 * k:4 * k + 4]
        acc ^= u[0] ^ u[1] ^ u[2] ^ u[3]
        tones.append((u[3] << 3) | (u[2] << 2) | (u[1] << 1) | acc)
    return tones


def encode(bits, f1=DEFAULT_F1, f2=DEFAULT_F2):
    """1024 information bits to 512 tone indices."""
    coded = outer_encode(bits)
    perm = permutation(f1, f2)
    interleaved = [coded[perm[j]] for j in range(N_CODED)]
    return accumulate(interleaved)


# ------------------------------------------------------------------------------
# Inner SISO (accumulator, 2 states)
# ------------------------------------------------------------------------------

def inner_gammas(tone_energy, la):
    """gamma[s'][u] for one symbol."""
    a = [0] * 16
    for u in range(16):
        for t in range(4):
            if (u >> t) & 1:
                a[u] += la[t]
    gamma = [[0] * 16, [0] * 16]
    for sp in range(2):
        for u in range(16):
            s = sp ^ parity(u)
            gamma[sp][u] = tone_energy[(u & 14) | s] + a[u]
    return gamma


def inner_pass(energy, apriori, bstart, first_iteration,
               window=DEFAULT_WINDOW, record=None):
    """One inner pass.

    energy[k][n]   tone n energy of symbol k (0..255)
    apriori[k][t]  outer-to-inner extrinsic of coded bit pi(4k+t)
    bstart[w]      (beta(0), beta(1)) at the last symbol of window w
    Returns (extrinsic[k][t], bstart for the next iteration).
    """
    spans = windows(N_SYMBOLS, window)
    nwin = len(spans)
    if first_iteration:
        apriori = [[0, 0, 0, 0]] * N_SYMBOLS
        bstart = [(0, 0)] * nwin

    gammas = [inner_gammas(energy[k], apriori[k]) for k in range(N_SYMBOLS)]

    # forward recursion, alpha[k + 1] holds alpha_k
    alpha = [(0, -256)]
    for k in range(N_SYMBOLS):
        g = gammas[k]
        prev = alpha[-1]
        best = [None, None]
        for sp in range(2):
            for u in range(16):
                s = sp ^ parity(u)
                m = prev[sp] + g[sp][u]
                if best[s] is None or m > best[s]:
                    best[s] = m
        alpha.append((0, best[1] - best[0]))

    # backward recursion and output, window by window
    beta = [None] * N_SYMBOLS
    bstart_next = [(0, 0)] * nwin
    extrinsic = [None] * N_SYMBOLS
    for w, (first, last) in enumerate(spans):
        b = tuple(bstart[w])
        for k in range(last, first - 1, -1):
            beta[k] = b
            g = gammas[k]
            best = [None, None]
            for sp in range(2):
                for u in range(16):
                    m = g[sp][u] + b[sp ^ parity(u)]
                    if best[sp] is None or m > best[sp]:
                        best[sp] = m
            b = (0, best[1] - best[0])
        if w > 0:
            bstart_next[w - 1] = b

    for k in range(N_SYMBOLS):
        g = gammas[k]
        a = alpha[k]
        b = beta[k]
        la = apriori[k]
        posterior = []
        for u in range(16):
            p = parity(u)
            posterior.append(max(a[0] + g[0][u] + b[p],
                                 a[1] + g[1][u] + b[1 ^ p]))
        raw = []
        for t in range(4):
            one = max(posterior[u] for u in range(16) if (u >> t) & 1)
            zero = max(posterior[u] for u in range(16) if not (u >> t) & 1)
            raw.append(one - zero - la[t])
        extrinsic[k] = [sat(x, 127) for x in raw]
        if record is not None:
            record.setdefault('inner_raw', []).append(raw)

    if record is not None:
        record['inner_alpha'] = alpha
        record['inner_beta'] = beta
        record['inner_bstart'] = bstart_next
    return extrinsic, bstart_next


# ------------------------------------------------------------------------------
# Outer SISO (8 states, max-log-MAP)
# ------------------------------------------------------------------------------

def outer_backward(gamma, beta):
    """beta_{n-1} from gamma_n and beta_n."""
    best = [None] * 8
    for s, b, nxt, c0, c1 in OUTER_BRANCHES:
        m = gamma[c0][c1] + beta[nxt]
        if best[s] is None or m > best[s]:
            best[s] = m
    return [x - best[0] for x in best]


def outer_pass(lin, window=DEFAULT_WINDOW, record=None):
    """One outer pass.

    lin[i]  inner-to-outer extrinsic of coded bit i
    Returns (ext[i] outer-to-inner extrinsic of coded bit i, decisions[n]).
    """
    spans = windows(N_STEPS, window)
    nwin = len(spans)

    # branch metrics, gamma[n][c0][c1]
    llr = []
    gammas = []
    for n in range(N_STEPS):
        l0 = sat(lin[2 * n], 63)
        l1 = sat(lin[2 * n + 1], 63)
        llr.append((l0, l1))
        gammas.append([[0, l1], [l0, l0 + l1]])

    # forward recursion, alpha[n + 1] holds alpha_n
    alpha = [[0] * 8]
    for n in range(N_STEPS):
        g = gammas[n]
        prev = alpha[-1]
        best = [None] * 8
        for s, b, nxt, c0, c1 in OUTER_BRANCHES:
            m = prev[s] + g[c0][c1]
            if best[nxt] is None or m > best[nxt]:
                best[nxt] = m
        alpha.append([x - best[0] for x in best])

    # backward recursion with acquisition, window by window
    beta = [None] * N_STEPS
    acquired = []
    for w, (first, last) in enumerate(spans):
        b = [0] * 8
        if w < nwin - 1:
            next_first, next_last = spans[w + 1]
            for n in range(next_last, next_first - 1, -1):
                b = outer_backward(gammas[n], b)
        acquired.append(b)
        for n in range(last, first - 1, -1):
            beta[n] = b
            b = outer_backward(gammas[n], b)

    # extrinsics and decisions
    ext = [0] * N_CODED
    decisions = [0] * N_STEPS
    raw_all = []
    for n in range(N_STEPS):
        g = gammas[n]
        a = alpha[n]
        bt = beta[n]
        best = {}
        for s, b, nxt, c0, c1 in OUTER_BRANCHES:
            m = a[s] + g[c0][c1] + bt[nxt]
            for key in (('c0', c0), ('c1', c1), ('b', b)):
                if key not in best or m > best[key]:
                    best[key] = m
        l0, l1 = llr[n]
        raw0 = best[('c0', 1)] - best[('c0', 0)] - l0
        raw1 = best[('c1', 1)] - best[('c1', 0)] - l1
        lb = best[('b', 1)] - best[('b', 0)]
        ext[2 * n] = sat(raw0, 127)
        ext[2 * n + 1] = sat(raw1, 127)
        decisions[n] = 1 if lb > 0 else 0
        raw_all.append((raw0, raw1, lb))

    if record is not None:
        record['outer_alpha'] = alpha
        record['outer_beta'] = beta
        record['outer_acquired'] = acquired
        record['outer_raw'] = raw_all
    return ext, decisions


# ------------------------------------------------------------------------------
# Frame decoding
# ------------------------------------------------------------------------------

def decode_frame(energy, f1=DEFAULT_F1, f2=DEFAULT_F2, max_iter=8,
                 early_stop=True, window=DEFAULT_WINDOW, trace=None):
    """Decode one frame of 512 symbols.

    Returns (decisions, iterations_run). trace, when given, is called as
    trace(iteration, name, record) after every pass with the pass inputs,
    outputs and internal metrics.
    """
    perm = permutation(f1, f2)
    nwin = len(windows(N_SYMBOLS, window))
    to_inner = [0] * N_CODED
    bstart = [(0, 0)] * nwin
    previous = None

    for iteration in range(1, max_iter + 1):
        first = iteration == 1

        # inner pass
        apriori = [[to_inner[perm[4 * k + t]] for t in range(4)]
                   for k in range(N_SYMBOLS)]
        record = {} if trace else None
        inner_ext, bstart_next = inner_pass(energy, apriori, bstart, first,
                                            window, record)
        if trace:
            record.update(energy=energy, apriori=apriori, bstart=bstart,
                          first_iteration=first, extrinsic=inner_ext,
                          bstart_next=bstart_next)
            trace(iteration, 'inner', record)
        bstart = bstart_next

        # outer pass
        lin = [0] * N_CODED
        for k in range(N_SYMBOLS):
            for t in range(4):
                lin[perm[4 * k + t]] = inner_ext[k][t]
        record = {} if trace else None
        to_inner, decisions = outer_pass(lin, window, record)
        if trace:
            record.update(lin=lin, extrinsic=to_inner, decisions=decisions)
            trace(iteration, 'outer', record)

        # early stop
        if early_stop and iteration >= 2 and decisions == previous:
            break
        previous = decisions

    return decisions, iteration


# ------------------------------------------------------------------------------
# Stream words
# ------------------------------------------------------------------------------

def beat_word(tone_energy):
    """128-bit input beat, tone n in bits [8n+7:8n]."""
    word = 0
    for n in range(16):
        word |= (tone_energy[n] & 0xFF) << (8 * n)
    return word


def output_words(decisions):
    """32 output words, word m bit p = d(32m+p)."""
    words = []
    for m in range(32):
        word = 0
        for p in range(32):
            word |= decisions[32 * m + p] << p
        words.append(word)
    return words


def clean_energy(tones, level=255):
    return [[level if n == x else 0 for n in range(16)] for x in tones]
