# ============================================================================
# qec_model.py : bit-exact reference model
# ============================================================================

import math
import re
from collections import namedtuple
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "qec_pkg.sv"


def read_taps(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise ValueError(f"no TAPS parameter in {path}")
    return int(match.group(1))


TAPS = read_taps()

# ============================================================================
# Formats
# ============================================================================

SAMPLE_BITS      = 12
TAP_BITS         = 10
INTEGRATOR_BITS  = 22
STATS_BITS       = 64
COEF_BITS        = 32
MATRIX_BITS      = 16

BLOCK_WORDS      = 256
BLOCK_SAMPLES    = 2 * BLOCK_WORDS
BOUNDARY_WORDS   = 64
BANDS_MAX        = 32
MATRIX_WORDS     = 256
ROW_WORDS        = 32


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Sample words

def unpack_word(word):
    """Both samples of a word as (re, im) pairs, sample 0 first."""
    def field(shift):
        return (((word >> shift) & 0xFFF) ^ 0x800) - 0x800
    return [(field(0), field(12)), (field(24), field(36))]


def pack_word(samples):
    word = 0
    for i, (re_part, im_part) in enumerate(samples):
        word |= to_unsigned(re_part, SAMPLE_BITS) << (2 * i * SAMPLE_BITS)
        word |= to_unsigned(im_part, SAMPLE_BITS) << ((2 * i + 1) * SAMPLE_BITS)
    return word


def stream_samples(words, valid=None):
    """Samples x[n] of the valid words in stream order."""
    samples = []
    for i, word in enumerate(words):
        if valid is None or valid[i]:
            samples.extend(unpack_word(word))
    return samples


# Tap registers

def tap_write_value(tap):
    re_part, im_part = tap
    return to_unsigned(re_part, TAP_BITS) | (to_unsigned(im_part, TAP_BITS) << 16)


def tap_read_value(tap):
    re_part, im_part = tap
    return to_unsigned(re_part, 16) | (to_unsigned(im_part, 16) << 16)


# ============================================================================
# FIR
# ============================================================================

def fir_sample(x, n, taps, floor=0):
    """y[n] for the input samples x; samples before x[floor] are zero."""
    xr, xi = x[n]
    sum_re = 0
    sum_im = 0
    for k, (wr, wi) in enumerate(taps):
        if n - k < floor:
            break
        er, ei = x[n - k]
        sum_re += wr * er + wi * ei
        sum_im += wi * er - wr * ei
    yr = saturate((1024 * xr + sum_re + 512) >> 10, SAMPLE_BITS)
    yi = saturate((1024 * xi + sum_im + 512) >> 10, SAMPLE_BITS)
    return yr, yi


def delay_line_floor(word, clears):
    """First sample that word still sees, after the last delay-line clear."""
    return 2 * max((c for c in clears if c <= word), default=0)


def fir_output_words(x, taps, first, count, clears=()):
    """Output words first to first + count - 1, all formed with one tap set.

    clears lists the words that follow a receive gap, whose delay line starts
    empty.
    """
    if 2 * (first + count) > len(x):
        raise ValueError("output words run past the end of the stream")
    words = []
    for m in range(first, first + count):
        floor = delay_line_floor(m, clears)
        words.append(pack_word([fir_sample(x, 2 * m, taps, floor),
                                fir_sample(x, 2 * m + 1, taps, floor)]))
    return words


def fir_words(words, tap_sets, valid=None):
    """Output words of a stream.

    tap_sets lists (first_output_word, taps) in order, starting at word 0.
    Words with valid low give no output and do not move the delay line.
    """
    x = stream_samples(words, valid)
    total = len(x) // 2
    output = []
    for i, (first, taps) in enumerate(tap_sets):
        last = tap_sets[i + 1][0] if i + 1 < len(tap_sets) else total
        output.extend(fir_output_words(x, taps, first, min(last, total) - first))
    return output


# ============================================================================
# Capture
# ============================================================================

def capture_blocks(output_words, start_word, count, first_index=0):
    """Block j holds output words start_word + 256 j to start_word + 256 j + 255.

    output_words[i] is the word with output index first_index + i.
    """
    if start_word % BOUNDARY_WORDS:
        raise ValueError(f"start word {start_word} is not on a 64-word boundary")
    offset = start_word - first_index
    blocks = [output_words[offset + BLOCK_WORDS * j:offset + BLOCK_WORDS * (j + 1)]
              for j in range(count)]
    if offset < 0 or any(len(block) != BLOCK_WORDS for block in blocks):
        raise ValueError("capture runs past the output words given")
    return blocks


# ============================================================================
# Correlation engine
# ============================================================================

# Twiddles

def quarter_wave():
    return [math.floor(1024 * math.sin(2 * math.pi * m / 512) + 0.5) for m in range(129)]


QUARTER_WAVE = quarter_wave()


def twiddle_sine(p):
    q, r = p >> 7, p & 127
    return (QUARTER_WAVE[r], QUARTER_WAVE[128 - r], -QUARTER_WAVE[r], -QUARTER_WAVE[128 - r])[q]


def twiddle_cosine(p):
    return twiddle_sine((p + 128) % 512)


def twiddle(p):
    """t = tr + j ti for phase index p."""
    return twiddle_cosine(p), -twiddle_sine(p)


TWIDDLES = [twiddle(p) for p in range(512)]


# Rotation and integration

def band_bin(band):
    return 8 * band + 4


def round_rotated(v):
    return (v + 256) >> 9


def rotate(sample, t):
    """Rounded plus-bin and minus-bin parts (P.re, P.im, M.re, M.im)."""
    xr, xi = sample
    tr, ti = t
    A = xr * tr
    B = xi * ti
    C = xr * ti
    D = xi * tr
    return (round_rotated(A - B), round_rotated(C + D),
            round_rotated(A + B), round_rotated(D - C))


def rotate_block(block, band):
    """Per word, the sums of the rotated parts of both samples."""
    b = band_bin(band)
    twiddles = [TWIDDLES[(b * n) % 512] for n in range(BLOCK_SAMPLES)]
    word_parts = []
    for i, word in enumerate(block):
        sample0, sample1 = unpack_word(word)
        parts0 = rotate(sample0, twiddles[2 * i])
        parts1 = rotate(sample1, twiddles[2 * i + 1])
        word_parts.append((parts0[0] + parts1[0], parts0[1] + parts1[1],
                           parts0[2] + parts1[2], parts0[3] + parts1[3]))
    return word_parts


def integrate(word_parts):
    """Bin integrators (a, b, c, d) after a block: X+ = a + jb, X- = c + jd."""
    low = -(1 << (INTEGRATOR_BITS - 1))
    high = (1 << (INTEGRATOR_BITS - 1)) - 1
    acc = [0, 0, 0, 0]
    for parts in word_parts:
        acc = [min(max(total + part, low), high) for total, part in zip(acc, parts)]
    return tuple(acc)


def integrate_block(block, band):
    return integrate(rotate_block(block, band))


# Products and statistics

def band_statistics(integrators):
    """(cross.re, cross.im, P+, P-) of one band."""
    a, b, c, d = integrators
    return a * c - b * d, a * d + b * c, a * a + b * b, c * c + d * d


def block_integrators(blocks, bands):
    """Integrators of every block; block i B + k feeds band k in sweep i."""
    return [integrate_block(block, j % bands) for j, block in enumerate(blocks)]


def sweep_statistics(integrators, bands, average_log2):
    """Filled statistics set, entries 4k to 4k + 3 of bands k < B."""
    sweeps = 1 << average_log2
    if len(integrators) != bands * sweeps:
        raise ValueError(f"{len(integrators)} blocks for {bands} bands and {sweeps} sweeps")
    entries = [0] * (4 * bands)
    for sweep in range(sweeps):
        for band in range(bands):
            statistics = band_statistics(integrators[sweep * bands + band])
            for q, value in enumerate(statistics):
                address = 4 * band + q
                entries[address] = value if sweep == 0 else entries[address] + value
    for value in entries:
        if not fits(value, STATS_BITS):
            raise OverflowError(f"statistics entry {value} exceeds 64 bits")

    # The solver keeps bits e to e - 30 of a cross part, so bit 50 of an entry
    # matters only once D reaches 2^50. With 12-bit samples and twiddles that
    # turn through whole turns in a block, |(X+, X-)| stays below
    # 2048 x 1024 x 4 / pi (2^21.35), so D stays below 2^49.7 after 2^7 sweeps.
    for band in range(bands):
        power = entries[4 * band + 2] + entries[4 * band + 3]
        if power >= 1 << 50:
            raise OverflowError(f"band {band}: D = {power} reaches bit 50 of the statistics")
    return entries


# ============================================================================
# Solver
# ============================================================================

# Reciprocal and coefficients

SEED = [(1 << 31) // ((1 << 15) + 512 * i + 256) for i in range(64)]


def reciprocal(D):
    """(e, r1) with r1 close to 2^31 / m for the mantissa m of D."""
    e = D.bit_length() - 1
    m = D >> (e - 15) if e >= 15 else D << (15 - e)
    r0 = SEED[(m >> 9) & 63]
    t = (1 << 32) - m * r0
    r1 = (r0 * t) >> 31
    return e, r1


def normalize(v, e):
    return v << (30 - e) if e <= 30 else v >> (e - 30)


def coefficient_part(v, e, r1):
    return (-(normalize(v, e) * r1) + (1 << 15)) >> 16


def band_coefficient(cross_re, cross_im, p_plus, p_minus):
    """c_k = (re, im) in units of 2^-30, close to -cross / D."""
    D = p_plus + p_minus
    if D == 0:
        return 0, 0
    e, r1 = reciprocal(D)
    c = coefficient_part(cross_re, e, r1), coefficient_part(cross_im, e, r1)
    if not all(fits(part, COEF_BITS) for part in c):
        raise OverflowError(f"coefficient {c} exceeds 32 bits")
    return c


def coefficients(entries, bands):
    """All 32 coefficients from a completed set, zero from band B on."""
    return [band_coefficient(*entries[4 * k:4 * k + 4]) if k < bands else (0, 0)
            for k in range(BANDS_MAX)]


# Coefficient memory

def coefficient_entry(c):
    """Memory word of c_k: c.re in bits 31:0, c.im in bits 63:32."""
    re_part, im_part = c
    return to_unsigned(re_part, COEF_BITS) | (to_unsigned(im_part, COEF_BITS) << 32)


def coefficient_set_index(update_number):
    """Set written by the update numbered from 0 after a core reset."""
    return update_number % 2


def coefficient_address(set_index, band):
    return 32 * set_index + band


# Fitting matrix

def matrix_words(rows):
    """Memory words of the matrix rows, two 16-bit entries a word."""
    words = []
    for row in rows:
        if len(row) != 2 * ROW_WORDS:
            raise ValueError("a matrix row holds 64 entries")
        for j in range(ROW_WORDS):
            low, high = row[2 * j], row[2 * j + 1]
            if not (fits(low, MATRIX_BITS) and fits(high, MATRIX_BITS)):
                raise ValueError(f"matrix entry out of range in word {len(words)}")
            words.append(to_unsigned(low, MATRIX_BITS) | (to_unsigned(high, MATRIX_BITS) << 16))
    return words


def matrix_rows(words, count=2 * TAPS):
    """M[r][j] for r < count from the memory words."""
    rows = []
    for r in range(count):
        row = []
        for word in words[ROW_WORDS * r:ROW_WORDS * (r + 1)]:
            row.extend((to_signed(word, MATRIX_BITS), to_signed(word >> 16, MATRIX_BITS)))
        rows.append(row)
    return rows


# Tap correction

def coefficient_vector(coefs):
    """c_j with c_2k = c_k.re and c_2k+1 = c_k.im."""
    return [part for c in coefs for part in c]


def matrix_multiply(rows, coefs):
    """acc_r for each tap part r < 2N, exact."""
    c = coefficient_vector(coefs)
    return [sum(entry * part for entry, part in zip(row, c)) for row in rows]


def step_delta(acc, step):
    return (acc + (1 << (33 + step))) >> (34 + step)


def update_taps(taps, deltas):
    """Add the deltas with saturation; part 2k is W_k.re and 2k + 1 is W_k.im."""
    return [(saturate(wr + deltas[2 * k], TAP_BITS), saturate(wi + deltas[2 * k + 1], TAP_BITS))
            for k, (wr, wi) in enumerate(taps)]


def tap_correction(taps, matrix, coefs, step):
    deltas = [step_delta(acc, step) for acc in matrix_multiply(matrix_rows(matrix), coefs)]
    return update_taps(taps, deltas)


# ============================================================================
# Updates
# ============================================================================

Update = namedtuple("Update", "start_word bands average_log2 step commit_enable matrix")
UpdateResult = namedtuple("UpdateResult", "blocks integrators entries coefs taps")


def update_blocks(update):
    return update.bands << update.average_log2


def next_boundary(word):
    return -(-word // BOUNDARY_WORDS) * BOUNDARY_WORDS


def commit_start_word(first_new_word):
    """Start word of an update that follows a tap commit, the solver's or software's.

    The capture takes no word before the commit edge plus the FIR latency, so
    the first word it can take is the first one filtered with the new taps,
    and the block starts at the next 64-word boundary from there.
    """
    return next_boundary(first_new_word)


def disable_words(gaps):
    """(miss, gap) for each receive disable, in order.

    An entry of gaps is the gap word alone, or the pair (miss, gap). The gap
    is the first output word after receive is enabled again, whose delay
    line starts empty. miss is the first output word that the capture
    misses apart from the gap: the first of the at most five words that
    leave the FIR after the disable (design specification, section 10.4).
    With the gap alone, no word leaves the FIR after the disable and miss is
    the gap.
    """
    pairs = [tuple(gap) if isinstance(gap, (tuple, list)) else (gap, gap) for gap in gaps]
    if any(miss > gap for miss, gap in pairs):
        raise ValueError("a disable's first missed word follows its gap word")
    return sorted(pairs, key=lambda pair: pair[1])


def clear_words(gaps):
    """Output words whose delay line starts empty: the gap of each disable."""
    return [gap for _, gap in disable_words(gaps)]


def block_starts(update, gaps=()):
    """First word of every block of an update.

    A block that starts before a disable's gap word and is not complete
    before the first word that the capture misses at that disable is dropped
    and captured again from the first 64-word boundary at or after the gap,
    and the later blocks follow it.
    """
    disables = disable_words(gaps)
    starts = []
    start = update.start_word
    for _ in range(update_blocks(update)):
        for miss, gap in disables:
            if start < gap and start + BLOCK_WORDS > miss:
                start = next_boundary(gap)
        starts.append(start)
        start += BLOCK_WORDS
    return starts


def update_end_word(update, gaps=()):
    """Output index of the last word of the last block."""
    return block_starts(update, gaps)[-1] + BLOCK_WORDS - 1


def gather_blocks(x, taps, starts, clears=()):
    first = starts[0]
    output = fir_output_words(x, taps, first, starts[-1] + BLOCK_WORDS - first, clears)
    return [output[s - first:s - first + BLOCK_WORDS] for s in starts]


def run_update(blocks, update, taps, matrix):
    """Everything an update forms, ending with the active taps after it."""
    integrators = block_integrators(blocks, update.bands)
    entries = sweep_statistics(integrators, update.bands, update.average_log2)
    coefs = coefficients(entries, update.bands)
    if update.commit_enable:
        taps = tap_correction(taps, matrix, coefs, update.step)
    return UpdateResult(blocks, integrators, entries, coefs, taps)


def run_updates(words, taps, matrices, updates, gaps=()):
    """Results of updates on one stream, each seeing the taps left by the last.

    The blocks of an update are filtered with the taps in effect at its start,
    which holds when every tap switch lands before the next start word. gaps
    lists the receive disables, as block_starts takes them.
    """
    x = stream_samples(words)
    results = []
    for update in updates:
        blocks = gather_blocks(x, taps, block_starts(update, gaps), clear_words(gaps))
        matrix = matrices[update.matrix] if update.commit_enable else None
        result = run_update(blocks, update, taps, matrix)
        taps = result.taps
        results.append(result)
    return results
