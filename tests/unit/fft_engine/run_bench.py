#!/usr/bin/env python3
# Unit bench runner of the FFT engines

import argparse
import math
import os
import random
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
VECTORS = os.path.join(HERE, 'vectors')
BUILD = os.path.join(ROOT, 'build', 'engine')
SEED = 1031

sys.dont_write_bytecode = True
sys.path.insert(0, ROOT)
from model import baq_model as model  # noqa: E402

SOURCES = [
    os.path.join(ROOT, 'rtl', 'fft_engine.v'),
    os.path.join(ROOT, 'rtl', 'cmul.v'),
    os.path.join(ROOT, 'rtl', 'clock_gate.v'),
    os.path.join(ROOT, 'tb', 'models', 'sky130_fd_sc_hd__sdlclkp_4.v'),
    os.path.join(HERE, 'memory_model.v'),
    os.path.join(HERE, 'fft_engine_tb.v'),
]

# Cases: engine, input line, first peak, twiddle and replica tables, options
CASES = [
    dict(name='forward_random_full', engine='forward', line='random_full'),
    dict(name='forward_random_mid', engine='forward', line='random_mid'),
    dict(name='forward_random_small', engine='forward', line='random_small'),
    dict(name='forward_zero', engine='forward', line='zero'),
    dict(name='forward_full_scale', engine='forward', line='full_scale'),
    dict(name='forward_impulse', engine='forward', line='impulse'),
    dict(name='forward_replica_over', engine='forward', line='random_full', replica='replica_over'),
    dict(name='forward_replica_ties', engine='forward', line='random_full', replica='replica_ties'),
    dict(name='forward_twiddle_ties', engine='forward', line='random_mid', twiddles='twiddles_ties'),
    dict(name='forward_low_first_peak', engine='forward', line='random_full', first_peak=0, min_sat=1),
    dict(name='forward_extreme_twiddles', engine='forward', line='random_full', twiddles='twiddles_extreme'),
    dict(name='forward_twiddle_corner', engine='forward', line='corner', twiddles='twiddles_corner', min_sat=1),
    dict(name='forward_restart', engine='forward', line='random_mid', restart=True),
    dict(name='forward_reset', engine='forward', line='random_full', reset_at=3),
    dict(name='inverse_of_forward', engine='inverse', line='forward_of_random_full'),
    dict(name='inverse_random_full', engine='inverse', line='random_full'),
    dict(name='inverse_twiddle_ties', engine='inverse', line='random_full', twiddles='twiddles_ties'),
    dict(name='inverse_random_small', engine='inverse', line='random_small'),
    dict(name='inverse_zero', engine='inverse', line='zero'),
    dict(name='inverse_full_scale', engine='inverse', line='full_scale'),
    dict(name='inverse_low_first_peak', engine='inverse', line='full_scale', first_peak=100, min_sat=1),
    dict(name='inverse_extreme_twiddles', engine='inverse', line='random_full', twiddles='twiddles_extreme'),
    dict(name='inverse_restart', engine='inverse', line='random_small', restart=True),
    dict(name='inverse_reset', engine='inverse', line='random_mid', reset_at=2600),
]


# Vector files

def write_hex(path, words):
    with open(path, 'w') as handle:
        for word in words:
            handle.write('%08x\n' % (word & 0xFFFFFFFF))


def read_hex(path):
    with open(path) as handle:
        return [int(text, 16) for text in handle.read().split()]


def words_of(values):
    return [model.join_word(real, imag) for real, imag in values]


def values_of(words):
    return [model.split_word(word) for word in words]


def random_line(rng, limit):
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(model.LINE)]


def make_vectors():
    rng = random.Random(SEED)
    os.makedirs(VECTORS, exist_ok=True)

    # Twiddles of 2 pi k / 1024 in Q1.15, and a table with extreme entries
    twiddles = []
    for k in range(256):
        angle = 2 * math.pi * k / 1024
        twiddles.append(model.join_word(min(32767, round(32768 * math.cos(angle))), round(32768 * math.sin(angle))))
    extreme = [model.join_word(rng.choice([-32768, 32767]), rng.choice([-32768, 32767, 0])) for _ in range(256)]
    write_hex(os.path.join(VECTORS, 'twiddles.hex'), twiddles)
    write_hex(os.path.join(VECTORS, 'twiddles_extreme.hex'), extreme)

    # Twiddles of magnitude above one where the corner line below has u at
    # full scale and v at the opposite full scale in the first pass
    corner_points = rng.sample(range(256), 8)
    corner_twiddles = list(twiddles)
    for k in corner_points:
        corner_twiddles[k] = model.join_word(32767, -32768)
    write_hex(os.path.join(VECTORS, 'twiddles_corner.hex'), corner_twiddles)

    # Replica of magnitude up to one, and a copy with entries out of range
    replica = []
    for _ in range(model.LINE):
        radius = 32767 * math.sqrt(rng.random())
        angle = rng.random() * 2 * math.pi
        replica.append(model.join_word(int(radius * math.cos(angle)), int(radius * math.sin(angle))))
    over = list(replica)
    for address in rng.sample(range(model.LINE), 16):
        over[address] = model.join_word(rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
    write_hex(os.path.join(VECTORS, 'replica.hex'), replica)

    # Tables of powers of two, whose products often end exactly halfway
    halves = [16384, 8192, 4096, -16384, -8192, -4096, 0]
    write_hex(os.path.join(VECTORS, 'replica_ties.hex'),
              [model.join_word(rng.choice(halves), rng.choice(halves)) for _ in range(model.LINE)])
    write_hex(os.path.join(VECTORS, 'twiddles_ties.hex'),
              [model.join_word(rng.choice(halves), rng.choice(halves)) for _ in range(256)])
    write_hex(os.path.join(VECTORS, 'replica_over.hex'), over)

    # Input lines
    full_scale = [(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(model.LINE)]
    impulse = [(0, 0)] * model.LINE
    impulse[37] = (23170, -23170)
    corner = random_line(rng, 32767)
    for k in corner_points:
        corner[k] = (32767, 32767)
        corner[k + 512] = (-32768, -32768)
    lines = dict(random_full=random_line(rng, 32767), random_mid=random_line(rng, 12000),
                 random_small=random_line(rng, 4000), zero=[(0, 0)] * model.LINE,
                 full_scale=full_scale, impulse=impulse, corner=corner)
    for name, values in lines.items():
        write_hex(os.path.join(VECTORS, name + '.hex'), words_of(values))

    # Forward result of the full-scale random line, as the inverse engine gets it
    result = model.forward(lines['random_full'], model.value_peak(lines['random_full']),
                           twiddles, replica)
    write_hex(os.path.join(VECTORS, 'forward_of_random_full.hex'), words_of(result[0]))
    print('vectors written to', os.path.relpath(VECTORS, ROOT))


# Build and run

def build(simulator):
    os.makedirs(BUILD, exist_ok=True)
    if simulator == 'verilator':
        objects = os.path.join(BUILD, 'obj')
        command = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                   '--top-module', 'fft_engine_tb', '-Mdir', objects, '-j', '4'] + SOURCES
        executable = [os.path.join(objects, 'Vfft_engine_tb')]
    else:
        image = os.path.join(BUILD, 'fft_engine_tb.vvp')
        command = ['iverilog', '-g2005', '-s', 'fft_engine_tb', '-o', image] + SOURCES
        executable = ['vvp', '-n', image]
    print('building with', simulator)
    process = subprocess.run(command, capture_output=True, text=True)
    if process.returncode != 0:
        print(process.stdout + process.stderr)
        raise SystemExit('UNIT FAIL: the bench does not build')
    return executable


def expected_result(engine, values, first_peak, twiddles, replica):
    if engine == 'forward':
        return model.forward(values, first_peak, twiddles, replica)
    return model.inverse(values, first_peak, twiddles)


def run_case(case, executable):
    run_folder = os.path.join(BUILD, 'run', case['name'])
    os.makedirs(run_folder, exist_ok=True)
    line_words = read_hex(os.path.join(VECTORS, case['line'] + '.hex'))
    twiddles = read_hex(os.path.join(VECTORS, case.get('twiddles', 'twiddles') + '.hex'))
    replica = read_hex(os.path.join(VECTORS, case.get('replica', 'replica') + '.hex'))
    values = values_of(line_words)
    first_peak = case.get('first_peak', model.value_peak(values))

    # Expected results from the model
    result, exp_sum, last_peak, sat_count = expected_result(case['engine'], values, first_peak, twiddles, replica)
    if sat_count < case.get('min_sat', 0):
        raise SystemExit('case %s does not saturate as intended' % case['name'])
    write_hex(os.path.join(run_folder, 'line.hex'), line_words)
    write_hex(os.path.join(run_folder, 'twiddles.hex'), twiddles)
    write_hex(os.path.join(run_folder, 'replica.hex'), replica)
    write_hex(os.path.join(run_folder, 'expect.hex'), words_of(result))
    arguments = ['+inverse=%d' % (case['engine'] == 'inverse'), '+first_peak=%d' % first_peak,
                 '+exp_sum=%d' % exp_sum, '+last_peak=%d' % last_peak, '+sat_count=%d' % sat_count]

    # Second line on the first line's result, with the first line's peak
    if case.get('restart'):
        second = expected_result(case['engine'], result, last_peak, twiddles, replica)
        write_hex(os.path.join(run_folder, 'expect2.hex'), words_of(second[0]))
        arguments += ['+second_peak=%d' % last_peak, '+second_exp=%d' % second[1],
                      '+second_last_peak=%d' % second[2], '+second_sat=%d' % second[3]]
    if 'reset_at' in case:
        arguments.append('+reset_at=%d' % case['reset_at'])

    print('case %s: exp_sum %d, last_peak %d, saturated %d' % (case['name'], exp_sum, last_peak, sat_count))
    process = subprocess.run(executable + arguments, cwd=run_folder, capture_output=True, text=True, timeout=300)
    lines = [text.strip() for text in process.stdout.splitlines() if text.strip()]
    verdicts = [text for text in lines if text.startswith('BENCH ')]
    for text in lines:
        if not text.startswith('- ') and '$finish' not in text:
            print('  ' + text)
    return process.returncode == 0 and verdicts == ['BENCH PASS']


def main():
    parser = argparse.ArgumentParser(description='Run the FFT engine unit bench against the model.')
    parser.add_argument('--write-vectors', action='store_true', help='write the input vectors again')
    parser.add_argument('--simulator', choices=['verilator', 'icarus'], default='verilator')
    parser.add_argument('--case', action='append', help='run only the named cases')
    options = parser.parse_args()

    if options.write_vectors:
        make_vectors()
    executable = build(options.simulator)
    if os.path.isdir(os.path.join(BUILD, 'run')):
        shutil.rmtree(os.path.join(BUILD, 'run'))
    cases = [case for case in CASES if not options.case or case['name'] in options.case]
    if not cases:
        raise SystemExit('no case selected')
    failed = [case['name'] for case in cases if not run_case(case, executable)]
    print('%d of %d cases passed' % (len(cases) - len(failed), len(cases)))
    if failed:
        print('failed:', ' '.join(failed))
        print('UNIT FAIL')
        return 1
    print('UNIT PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
