#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py   Testbench vector sets from the reference model
# ==============================================================================

import argparse
import filecmp
import os
import sys
import tempfile

import channel
import sccd_model as model

COMMAND = 'python3 model/gen_cases.py'
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..',
                     'tests', 'cases')

# Operating points of the channel at the default scale
SETTLING_DB = 8.0
MODERATE_DB = 6.5
THRESHOLD_DB = 5.0
UNSETTLED_DB = 2.0


def noise(seed, es_n0_db):
    return ('noise', seed, es_n0_db)


def extreme(kind, seed=0):
    return ('extreme', kind, seed)


def frame(source, f1=31, f2=64, max_iter=8, early_stop=True, iterations=None,
          sent=None):
    """iterations: the run length the frame is chosen for, checked here.
    sent: the interleaver (f1, f2) the frame was encoded with, if not its own."""
    return dict(source=source, f1=f1, f2=f2, max_iter=max_iter,
                early_stop=early_stop, iterations=iterations, sent=sent)


# ------------------------------------------------------------------------------
# Vector sets
# ------------------------------------------------------------------------------

SETS = {
    'workload': [
        frame(noise(101, MODERATE_DB), early_stop=False, iterations=8),
        frame(noise(102, MODERATE_DB), early_stop=False, iterations=8),
        frame(noise(103, MODERATE_DB), early_stop=False, iterations=8),
        frame(noise(104, MODERATE_DB), early_stop=False, iterations=8),
    ],
    'early': [
        frame(noise(201, SETTLING_DB), iterations=(2, 4)),
        frame(noise(202, SETTLING_DB), iterations=(2, 4)),
        frame(noise(203, SETTLING_DB), iterations=(2, 4)),
        frame(noise(204, UNSETTLED_DB), iterations=8),
    ],
    'params': [
        frame(noise(301, MODERATE_DB), f1=3, f2=2, max_iter=1, iterations=1),
        frame(noise(302, MODERATE_DB), f1=2047, f2=2046, max_iter=2,
              early_stop=False, iterations=2),
        frame(noise(303, MODERATE_DB), f1=1, f2=0, max_iter=5,
              early_stop=False, iterations=5),
        frame(noise(304, MODERATE_DB), f1=45, f2=150, max_iter=5,
              iterations=(4, 5)),
    ],
    'extreme': [
        frame(extreme('all_high'), iterations=2),
        frame(extreme('all_zero'), max_iter=3, early_stop=False,
              iterations=3),
        frame(extreme('random_tone', 1), early_stop=False, iterations=8),
        frame(extreme('alternating'), f1=3, f2=2, iterations=2),
        frame(extreme('tone_pairs', 1), iterations=2),
        frame(extreme('state_flip', 1), iterations=2),
    ],
    # Near the decoding threshold the decisions still move between
    # iterations, so they follow every metric of the third and later passes.
    'threshold': [
        frame(noise(613, THRESHOLD_DB - 1.0), max_iter=3, early_stop=False,
              iterations=3),
        frame(noise(616, THRESHOLD_DB), max_iter=3, early_stop=False,
              iterations=3),
        frame(noise(637, THRESHOLD_DB + 1.0), iterations=8),
    ],
    'short': [
        frame(noise(501, SETTLING_DB), iterations=(2, 4)),
        frame(noise(502, SETTLING_DB), iterations=(2, 4)),
    ],
    # One received frame decoded with the old and with the new INTERLEAVER
    # of a write that crosses while its first beat is taken. Either mixture
    # of F1 and F2 must decode differently from both (check_mixtures).
    'settings': [
        frame(noise(701, SETTLING_DB), max_iter=1, iterations=1),
        frame(noise(701, SETTLING_DB), f1=45, f2=150, max_iter=1,
              iterations=1, sent=(31, 64)),
    ],
}


def energy_of(entry):
    kind, name_or_seed, value = entry['source']
    f1, f2 = entry['sent'] or (entry['f1'], entry['f2'])
    if kind == 'noise':
        return channel.noisy_frame(name_or_seed, value, channel.DEFAULT_SCALE,
                                   f1, f2)[1]
    return channel.extreme_frame(name_or_seed, value)


def check_mixtures(name, frames, window):
    """Both frames of the set share their input; each F1 and F2 mixture must
    give decisions that neither frame gives."""
    old, new = frames
    energy = energy_of(old)
    kept = []
    for entry in (old, new):
        kept.append(model.decode_frame(energy, entry['f1'], entry['f2'],
                                       entry['max_iter'], entry['early_stop'],
                                       window)[0])
    if kept[0] == kept[1]:
        raise SystemExit('%s: old and new settings decode alike' % name)
    for f1, f2 in ((new['f1'], old['f2']), (old['f1'], new['f2'])):
        mixed = model.decode_frame(energy, f1, f2, old['max_iter'],
                                   old['early_stop'], window)[0]
        if mixed in kept:
            raise SystemExit('%s: interleaver (%d, %d) decodes as old or new'
                             % (name, f1, f2))


def check_iterations(name, index, entry, iterations):
    wanted = entry['iterations']
    if wanted is None:
        return
    low, high = wanted if isinstance(wanted, tuple) else (wanted, wanted)
    if not low <= iterations <= high:
        raise SystemExit('%s frame %d ran %d iterations, chosen for %s'
                         % (name, index, iterations, wanted))


# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------

def write_set(folder, name, frames, window, header):
    beats = []
    words = []
    settings = []
    for index, entry in enumerate(frames):
        energy = energy_of(entry)
        decisions, iterations = model.decode_frame(
            energy, entry['f1'], entry['f2'], entry['max_iter'],
            entry['early_stop'], window)
        check_iterations(name, index, entry, iterations)
        beats += ['%032x' % model.beat_word(symbol) for symbol in energy]
        words += ['%08x' % word for word in model.output_words(decisions)]
        settings.append('%d %d %d %d %d' % (entry['f1'], entry['f2'],
                                            entry['max_iter'],
                                            int(entry['early_stop']),
                                            iterations))

    for suffix, lines in (('.in.hex', beats), ('.out.hex', words),
                          ('.cfg', settings)):
        with open(os.path.join(folder, name + suffix), 'w') as handle:
            handle.write(header + '\n')
            handle.write('\n'.join(lines) + '\n')


def generate(folder, window):
    command = COMMAND
    if window != model.DEFAULT_WINDOW:
        command += ' --window %d' % window
    header = '// generated by ' + command
    for name, frames in SETS.items():
        write_set(folder, name, frames, window, header)
    check_mixtures('settings', SETS['settings'], window)


def vector_files(folder):
    """Vector files of this generator, known by their first line."""
    names = []
    for name in sorted(os.listdir(folder)):
        if not name.endswith(('.hex', '.cfg')):
            continue
        with open(os.path.join(folder, name)) as handle:
            if handle.readline().startswith('// generated by ' + COMMAND):
                names.append(name)
    return names


def check(window):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, window)
        fresh = vector_files(scratch)
        kept = vector_files(CASES) if os.path.isdir(CASES) else []
        differ = sorted(set(fresh) ^ set(kept))
        for name in sorted(set(fresh) & set(kept)):
            if not filecmp.cmp(os.path.join(scratch, name),
                               os.path.join(CASES, name), shallow=False):
                differ.append(name)
    for name in differ:
        print('differs: tests/cases/%s' % name)
    print('%d files checked, %d differ' % (len(fresh), len(differ)))
    return 1 if differ else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--check', action='store_true',
                        help='regenerate into a scratch folder and compare')
    parser.add_argument('--window', type=int, default=model.DEFAULT_WINDOW)
    args = parser.parse_args()
    if args.check:
        return check(args.window)
    os.makedirs(CASES, exist_ok=True)
    generate(CASES, args.window)
    return 0


if __name__ == '__main__':
    sys.exit(main())
