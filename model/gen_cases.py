# Bench case generator for baq_rc

import math
import os
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Import the model as a package whether run as a script or with -m
sys.path.insert(0, ROOT)
from model import baq_model as model  # noqa: E402

CASES = os.path.join(ROOT, 'tests', 'cases')
SEED = 20240611


# Tables

def twiddle_table():
    words = []
    for k in range(256):
        angle = 2 * math.pi * k / 1024
        words.append(model.join_word(model.round_half_away(32767 * math.cos(angle)),
                                     model.round_half_away(32767 * math.sin(angle))))
    return words


def sigma_table(first, last):
    # Space the 64 sigma factors evenly in decibels
    ratio = (last / first) ** (1 / 63)
    return [model.round_half_away(first * ratio ** s) for s in range(64)]


def gain_table(rng, spread_db):
    # Correct each gain step by a small amount around unity (0x8000)
    table = []
    for _ in range(16):
        correction = rng.uniform(-spread_db, spread_db)
        table.append(min(65535, model.round_half_away(32768 * 10 ** (correction / 20))))
    return table


def chirp(length, bandwidth):
    n = np.arange(length) - (length - 1) / 2
    return np.exp(1j * math.pi * bandwidth * n * n / length)


def replica_table(reference):
    # Place the chirp so that its last sample is at index 0, which makes the
    # matched filter causal: compressed samples are valid from length - 1 on
    length = len(reference)
    placed = np.zeros(model.LINE, dtype=complex)
    for n in range(length):
        placed[(n - (length - 1)) % model.LINE] = reference[n]
    spectrum = np.conj(np.fft.fft(placed))
    spectrum /= np.max(np.abs(spectrum))

    # Quantize to Q1.15 and store bin f at address bitrev10(f)
    words = [0] * model.LINE
    for f in range(model.LINE):
        real = model.round_half_away(32767 * spectrum[f].real)
        imag = model.round_half_away(32767 * spectrum[f].imag)
        assert real * real + imag * imag <= 1 << 30
        words[model.bitrev10(f)] = model.join_word(real, imag)
    return words


def make_table_sets():
    rng = np.random.default_rng(SEED)
    twiddles = twiddle_table()
    chirp_a = chirp(201, 0.8)
    chirp_b = chirp(161, -0.6)
    set_a = dict(sigma=sigma_table(16, 16384), gain=gain_table(rng, 0.3),
                 replica=replica_table(chirp_a), twiddle=twiddles, chirp=chirp_a)
    set_b = dict(sigma=sigma_table(12, 15000), gain=gain_table(rng, 0.5),
                 replica=replica_table(chirp_b), twiddle=twiddles, chirp=chirp_b)
    return [set_a, set_b, out_of_range_set(set_b), saturating_set(set_a)]


def out_of_range_set(base):
    # Set B with a sigma factor and a gain correction whose product passes 65,535, and replica word 0 at
    # (-1, +1): a line of full-scale negative samples then saturates its block factors and the last
    # butterfly of bin 0
    sigma = list(base['sigma'])
    sigma[63] = 65535
    gain = list(base['gain'])
    gain[15] = 0x9000
    replica = list(base['replica'])
    replica[0] = model.join_word(-32768, 32767)
    return dict(sigma=sigma, gain=gain, replica=replica, twiddle=base['twiddle'], chirp=base['chirp'])


def saturating_set(base):
    # Set A with the block factor of set C and every twiddle at (-1, -1). A line whose second half is the
    # negated first half, each sample at full scale, then saturates every butterfly of the forward
    # engine's first pass
    sigma = list(base['sigma'])
    sigma[63] = 65535
    gain = list(base['gain'])
    gain[15] = 0x9000
    twiddles = [model.join_word(-32768, -32768)] * 256
    return dict(sigma=sigma, gain=gain, replica=base['replica'], twiddle=twiddles, chirp=base['chirp'])


# Signals

def echo_signal(rng, reference, level, echoes):
    # Sum delayed copies of the chirp, some cut by the window edges, plus noise
    signal = np.zeros(model.LINE, dtype=complex)
    length = len(reference)
    for _ in range(echoes):
        delay = int(rng.integers(-length // 2, model.LINE - length // 2))
        amplitude = level * 10 ** rng.uniform(-1.0, 0.0)
        phase = np.exp(2j * math.pi * rng.uniform())
        for n in range(length):
            if 0 <= delay + n < model.LINE:
                signal[delay + n] += amplitude * phase * reference[n]
    noise_level = level * 10 ** rng.uniform(-1.5, -0.7)
    noise = rng.normal(size=model.LINE) + 1j * rng.normal(size=model.LINE)
    return signal + noise_level * noise / math.sqrt(2)


def noise_signal(rng, level):
    return level * (rng.normal(size=model.LINE) + 1j * rng.normal(size=model.LINE)) / math.sqrt(2)


# BAQ encoder

def choose_sigma_code(rms, tables, gain_code):
    gain_value = tables['gain'][gain_code]
    errors = [abs(math.log(max(model.block_factor(s, gain_value), 1) / rms)) for s in tables['sigma']]
    return int(np.argmin(errors))


def quantize(values, step, rate):
    codes = np.floor(values / step) + (1 << (rate - 1))
    return np.clip(codes, 0, (1 << rate) - 1).astype(int)


def encode(signal, rate, gain_code, tables, sigma_codes=None):
    # Choose each block's sigma code from its RMS unless given
    if sigma_codes is None:
        sigma_codes = []
        for b in range(8):
            block = signal[b * model.BLOCK:(b + 1) * model.BLOCK]
            rms = max(math.sqrt(np.mean(np.abs(block) ** 2) / 2), 1e-3)
            sigma_codes.append(choose_sigma_code(rms, tables, gain_code))

    # Quantize with the step that the decoder's block factor implies
    i_codes = np.zeros(model.LINE, dtype=int)
    q_codes = np.zeros(model.LINE, dtype=int)
    gain_value = tables['gain'][gain_code]
    step_size = float(model.STEP[rate])
    for b in range(8):
        factor = model.block_factor(tables['sigma'][sigma_codes[b]], gain_value)
        block = slice(b * model.BLOCK, (b + 1) * model.BLOCK)
        i_codes[block] = quantize(signal[block].real, step_size * factor, rate)
        q_codes[block] = quantize(signal[block].imag, step_size * factor, rate)
    return sigma_codes, list(zip(i_codes.tolist(), q_codes.tolist()))


# Packets

def build_packet(rng, rate, gain_code, tag, sigma_codes, codes, sync=model.SYNC):
    header = (sync << 24) | (rate << 20) | (gain_code << 16) | tag

    # Fill the ignored bits of the sigma bytes with random values
    sigma_words = [0, 0]
    for b in range(8):
        spare = int(rng.integers(0, 4))
        sigma_words[b // 4] |= ((spare << 6) | sigma_codes[b]) << (8 * (b % 4))

    # Pack codes, I below Q, from bit 0 of the first payload word
    stream = 0
    for k, (i_code, q_code) in enumerate(codes):
        stream |= (i_code | (q_code << rate)) << (2 * rate * k)
    payload = [(stream >> (32 * w)) & 0xFFFFFFFF for w in range(64 * rate)]
    return [header] + sigma_words + payload


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng([SEED, seed])
        self.packets = []
        self.tags = set()

    def new_tag(self):
        while True:
            tag = int(self.rng.integers(0, 1 << 16))
            if tag not in self.tags:
                self.tags.add(tag)
                return tag

    def add(self, words, table_set, trim, ref_exp):
        self.packets.append(dict(words=words, set=table_set, trim=trim, ref_exp=ref_exp))

    def add_echo(self, table_sets, rate, trim, table_set=0, level=None, echoes=None):
        tables = table_sets[table_set]
        if level is None:
            level = 10 ** self.rng.uniform(2.3, 3.6)
        if echoes is None:
            echoes = int(self.rng.integers(2, 6))
        signal = echo_signal(self.rng, tables['chirp'], level, echoes)
        gain_code = int(self.rng.integers(0, 16))
        sigma_codes, codes = encode(signal, rate, gain_code, tables)
        words = build_packet(self.rng, rate, gain_code, self.new_tag(), sigma_codes, codes)
        self.add(words, table_set, trim, fitted_ref_exp(words, tables, len(self.packets) % 3))
        return words


# Reference exponent

def line_exponent(words, tables):
    samples, fill_peak = model.reconstruct(words, tables['sigma'], tables['gain'])
    spectrum, forward_exp, forward_peak, _ = model.forward(samples, fill_peak, tables['twiddle'], tables['replica'])
    line, inverse_exp, _, _ = model.inverse(spectrum, forward_peak, tables['twiddle'])
    return forward_exp + inverse_exp, model.value_peak(line)


def fitted_ref_exp(words, tables, margin):
    # Shift the line's peak up to just below full scale, then right by the margin
    line_exp, peak = line_exponent(words, tables)
    headroom = 0
    while peak > 0 and (peak << (headroom + 1)) <= 32767 and headroom < 16:
        headroom += 1
    return max(0, min(63, line_exp - headroom + margin))


# Case contents

def case_workload(case, table_sets):
    for i in range(12):
        case.add_echo(table_sets, model.RATES[i % 3], model.round_half_away(200 * i / 11))


def case_rates(case, table_sets):
    tables = table_sets[0]
    for i in range(6):
        rate = model.RATES[i // 2]
        top = (1 << rate) - 1

        # Sweep every code value on I and Q, then random codes
        codes = [(c % (top + 1), top - c % (top + 1)) for c in range(2 * (top + 1))]
        while len(codes) < model.LINE:
            codes.append((int(case.rng.integers(0, top + 1)), int(case.rng.integers(0, top + 1))))
        # Use sigma codes 8 to 55 once each, and gain codes 0 to 5
        sigma_codes = [8 + 8 * i + b for b in range(8)]
        gain_code = i
        words = build_packet(case.rng, rate, gain_code, case.new_tag(), sigma_codes, codes)
        case.add(words, 0, int(case.rng.integers(0, 201)), fitted_ref_exp(words, tables, i % 3))


def case_plain(count):
    def build(case, table_sets):
        for i in range(count):
            case.add_echo(table_sets, model.RATES[int(case.rng.integers(0, 3))], int(case.rng.integers(0, 201)))
    return build


def case_single(case, table_sets):
    # One packet alone and three back to back, then three rate-3 packets at TRIM 0 for the latency case
    case_plain(4)(case, table_sets)
    for i in range(3):
        case.add_echo(table_sets, 3, 0)


def full_scale_codes(case, tables, rate, gain_code):
    # Drive an echo into the extreme codes of sigma codes 56 to 63
    sigma_codes = [56 + int(c) for c in case.rng.permutation(8)]
    factor = model.block_factor(tables['sigma'][max(sigma_codes)], tables['gain'][gain_code])
    signal = echo_signal(case.rng, tables['chirp'], 4.0 * factor, 4)
    _, codes = encode(signal, rate, gain_code, tables, sigma_codes)
    return sigma_codes, codes


def case_fullscale(case, table_sets):
    tables = table_sets[0]
    for index, rate in enumerate(model.RATES):
        top = (1 << rate) - 1

        # Encode noise alone with sigma codes 0 to 7
        gain_code = 6 + index
        sigma_codes = [int(c) for c in case.rng.permutation(8)]
        level = tables['sigma'][3]
        _, codes = encode(noise_signal(case.rng, level), rate, gain_code, tables, sigma_codes)
        words = build_packet(case.rng, rate, gain_code, case.new_tag(), sigma_codes, codes)
        case.add(words, 0, 200, fitted_ref_exp(words, tables, 0))

        # Hold a constant extreme in the last two blocks of a full-scale echo
        gain_code = 12 + index
        sigma_codes, codes = full_scale_codes(case, tables, rate, gain_code)
        codes = codes[:6 * model.BLOCK] + [(top, 0)] * (2 * model.BLOCK)
        words = build_packet(case.rng, rate, gain_code, case.new_tag(), sigma_codes, codes)
        _, fill_peak = model.reconstruct(words, tables['sigma'], tables['gain'])
        assert fill_peak >= 32000, 'full-scale line has a fill peak of only %d' % fill_peak
        case.add(words, 0, 200, fitted_ref_exp(words, tables, 0))


def case_trim(case, table_sets):
    tables = table_sets[0]

    # Pick ref_exp so that d = E - ref_exp is -3, 0, +5, E and -30. The full-scale
    # line takes ref_exp 0 for the largest d; set A keeps E at 15 or less, so d
    # beyond +16 cannot be reached with it
    trims = [0, 1023, 1, 512, 200]
    offsets = [-3, 0, 5, None, -30]
    for i in range(5):
        rate = model.RATES[i % 3]
        gain_code = int(case.rng.integers(0, 16))
        if offsets[i] is None:
            sigma_codes, codes = full_scale_codes(case, tables, rate, gain_code)
        else:
            signal = echo_signal(case.rng, tables['chirp'], 10 ** case.rng.uniform(2.8, 3.6), 3)
            sigma_codes, codes = encode(signal, rate, gain_code, tables)
        words = build_packet(case.rng, rate, gain_code, case.new_tag(), sigma_codes, codes)
        line_exp, _ = line_exponent(words, tables)
        ref_exp = 0
        if offsets[i] is not None:
            ref_exp = line_exp - offsets[i]
        assert 0 <= ref_exp <= 63
        case.add(words, 0, trims[i], ref_exp)


def case_tables(case, table_sets):
    for i in range(6):
        case.add_echo(table_sets, model.RATES[i % 3], int(case.rng.integers(0, 201)), table_set=i // 3)

    # Set C: every sample at the most negative code with limited block factors
    words = build_packet(case.rng, 5, 15, case.new_tag(), [63] * 8, [(0, 0)] * model.LINE)
    case.add(words, 2, 160, fitted_ref_exp(words, table_sets[2], 0))


def case_malformed(case, table_sets):
    tables = table_sets[0]

    def good():
        case.add_echo(table_sets, model.RATES[int(case.rng.integers(0, 3))], int(case.rng.integers(0, 201)))

    def raw_packet(rate, sync=model.SYNC):
        signal = echo_signal(case.rng, tables['chirp'], 1000.0, 3)
        gain_code = int(case.rng.integers(0, 16))
        sigma_codes, codes = encode(signal, rate, gain_code, tables)
        return build_packet(case.rng, rate, gain_code, case.new_tag(), sigma_codes, codes, sync)

    good()
    case.add(raw_packet(3, sync=0xAB), 0, 0, 10)
    good()

    # Rate 7 in a packet of rate-4 length
    words = raw_packet(4)
    words[0] = (words[0] & ~(0xF << 20)) | (7 << 20)
    case.add(words, 0, 0, 10)
    good()

    # in_last 100 words early
    case.add(raw_packet(5)[:-100], 0, 0, 10)
    good()

    # 10 words beyond the expected last word
    words = raw_packet(3)
    extra = [int(w) for w in case.rng.integers(0, 1 << 32, size=10, dtype=np.uint64)]
    case.add(words + extra, 0, 0, 10)
    good()

    # Header word alone
    case.add(raw_packet(4)[:1], 0, 0, 10)
    good()

    # Header word alone with a wrong sync byte
    case.add(raw_packet(3, sync=0xAB)[:1], 0, 0, 10)
    good()


def case_saturation(case, table_sets):
    # Make every first-pass difference full scale, (-1, -1) below twiddle index 256 and (1, -1) above it,
    # so that the conjugate twiddles (-1, 1) and (1, 1) give it a real part of +2
    tables = table_sets[3]
    quarters = [(0, 0), (7, 0), (7, 7), (0, 7)]
    codes = [quarters[k // 256] for k in range(model.LINE)]
    words = build_packet(case.rng, 3, 15, case.new_tag(), [63] * 8, codes)
    case.add(words, 3, 0, fitted_ref_exp(words, tables, 0))


CASE_LIST = [
    ('workload', case_workload),
    ('rates', case_rates),
    ('backpressure', case_plain(6)),
    ('single', case_single),
    ('fullscale', case_fullscale),
    ('trim', case_trim),
    ('tables', case_tables),
    ('reset_core', case_plain(16)),
    ('reset_ahb', case_plain(4)),
    ('malformed', case_malformed),
    ('unloaded', case_plain(3)),
    ('stop', case_plain(6)),
    ('saturation', case_saturation),
]


# Files

def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def write_tables(table_sets):
    for index, tables in enumerate(table_sets):
        folder = os.path.join(CASES, 'tables_' + 'abcd'[index])
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, 'sigma.hex'), tables['sigma'], 8)
        write_hex(os.path.join(folder, 'gain.hex'), tables['gain'], 8)
        write_hex(os.path.join(folder, 'replica.hex'), tables['replica'], 8)
        write_hex(os.path.join(folder, 'twiddle.hex'), tables['twiddle'], 8)


def write_case(case, table_sets):
    stream = []
    params = []
    expected = []
    lines = 0
    for packet in case.packets:
        words = packet['words']
        for index, word in enumerate(words):
            stream.append(((1 if index == len(words) - 1 else 0) << 32) | word)

        # Expect samples of good packets only; only sets C and D may saturate, and their lines must
        if model.classify(words) != 'ok':
            params.append((packet['set'] << 16) | (packet['trim'] << 6) | packet['ref_exp'])
            continue
        result = model.process_line(words, packet['trim'], packet['ref_exp'], table_sets[packet['set']])
        if packet['set'] >= 2:
            assert result['sat_count'] > 0, '%s: no butterfly saturated (tag %04x)' % (case.name, result['tag'])
        else:
            assert result['sat_count'] == 0, '%s: a butterfly saturated (tag %04x)' % (case.name, result['tag'])
        params.append((result['sat_count'] << 20) | (packet['set'] << 16) | (packet['trim'] << 6)
                      | packet['ref_exp'])
        for address, i_value, q_value in result['out']:
            last = 1 if address == model.LINE - 1 else 0
            expected.append((last << 48) | (result['tag'] << 32) | model.join_word(i_value, q_value))
        lines += 1

    # Check the stream splits back into the same packets
    split = model.split_stream([(word & 0xFFFFFFFF, word >> 32) for word in stream])
    assert split == [packet['words'] for packet in case.packets]

    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, 'info.hex'), [len(stream), len(case.packets), len(expected), lines], 8)
    write_hex(os.path.join(folder, 'packets.hex'), stream, 9)
    write_hex(os.path.join(folder, 'params.hex'), params, 9)
    write_hex(os.path.join(folder, 'expected.hex'), expected, 13)
    return len(stream), lines, len(expected)


README = """Bench cases
===========

The files in this folder are generated by ``model/gen_cases.py`` from the reference model
``model/baq_model.py`` with fixed seeds. Do not edit them by hand: change the generator and run
``python3 model/gen_cases.py`` again.

Every file holds one hexadecimal word per line with no header, for ``$readmemh``.

Table sets
----------

``tables_a/`` to ``tables_d/`` each hold one set of tables.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - contents
   * - ``sigma.hex``
     - 64
     - sigma factor of code i in [15:0]
   * - ``gain.hex``
     - 16
     - gain-step correction of code i in [15:0], unsigned Q1.15
   * - ``replica.hex``
     - 1,024
     - {re[31:16], im[15:0]} for line address a (frequency bin bitrev10(a))
   * - ``twiddle.hex``
     - 256
     - {cos[31:16], sin[15:0]} of 2 pi k / 1024, scaled by 32,767

Set A has sigma factors from 16 to 16,384 in equal steps in decibels, gain corrections within 0.3 dB
of unity and the replica of a 201-sample up-chirp over 0.8 of the sample rate. Set B has sigma factors
from 12 to 15,000, corrections within 0.5 dB and the replica of a 161-sample down-chirp over 0.6 of the
sample rate. Each replica is the conjugate spectrum of its chirp, placed so that the compressed line is
valid from address 200 (set A) or 160 (set B), scaled to a magnitude of at most 1. Set C is set B
with sigma factor 63 at 65,535, gain correction 15 at 0x9000 and replica word 0 at {-32,768, 32,767},
so that a line of full-scale negative samples saturates its block factors and a butterfly. Set D is set A
with the same sigma factor 63 and gain correction 15 as set C and every twiddle at {-32,768, -32,768}.

Cases
-----

Each case folder holds:

.. list-table::
   :header-rows: 1

   * - file
     - digits
     - contents
   * - ``info.hex``
     - 8
     - number of input words, packets, expected output samples and expected output lines
   * - ``packets.hex``
     - 9
     - one input word a line: bit 32 is ``in_last``, bits 31:0 are ``in_data``
   * - ``params.hex``
     - 9
     - one line a packet in stream order: bits 35:20 are the butterflies that saturate in its line, bits
       17:16 the table set (0 is A, 1 is B, 2 is C, 3 is D), bits 15:6 ``trim``, bits 5:0 ``ref_exp``
   * - ``expected.hex``
     - 13
     - one expected output sample a line: bit 48 is ``out_last``, bits 47:32 ``out_tag``, bits 31:0
       ``out_data``

Every packet of a case has its own tag. Dropped packets have a line in ``params.hex`` but no expected
samples. Only the lines of sets C and D saturate, and each of them does, which the generator checks.

The case ``saturation`` holds one packet for set D: every sample at a full-scale code, with the second
half of the line the negative of the first, so that all 512 butterflies of the forward engine's first pass
saturate. The pass after one with a saturated butterfly cannot saturate, and the inverse engine never
does, since |a + t| is at most 8,192 + 16,384, so a line gives few more events than these.

The run ``fullscale`` with ``+sat_limit`` uses it to show ``SAT_COUNT`` holding at 0xFFFF. After the
set A lines of case ``fullscale`` it loads set D and sends the packet 130 times, each time with the next
tag, and checks every output sample. ``SAT_COUNT`` is read over AHB after 127 lines (65,024 events, 0xFE00)
and after 130 (66,560 events, 1,025 past the limit), where it must read 0xFFFF. A counter that wraps reads
0x0400 there. The bench does not set the counter by any other means, so the run takes about 770,000
``clk_core`` cycles. It does not show two events in one cycle, since only the forward engine saturates.
"""


def main():
    # An optional folder in place of tests/cases, to compare a fresh output with the committed one
    global CASES
    if len(sys.argv) == 3 and sys.argv[1] == '--out':
        CASES = sys.argv[2]
    elif len(sys.argv) != 1:
        raise SystemExit('usage: gen_cases.py [--out FOLDER]')
    start = time.time()
    table_sets = make_table_sets()
    os.makedirs(CASES, exist_ok=True)
    write_tables(table_sets)
    print('tables_a, tables_b, tables_c, tables_d written')

    for seed, (name, build) in enumerate(CASE_LIST):
        case = Case(name, seed)
        build(case, table_sets)
        words, lines, samples = write_case(case, table_sets)
        print('%-13s %2d packets, %5d words, %2d lines, %6d samples (%.1f s)'
              % (name, len(case.packets), words, lines, samples, time.time() - start))

    with open(os.path.join(CASES, 'README.rst'), 'w') as handle:
        handle.write(README)
    print('done in %.1f s' % (time.time() - start))


if __name__ == '__main__':
    main()
