import math

SIZE = 1024
PAIRS = 512
STAGES = 10
TAPS = 16
SUM_NAMES = ("A", "B", "C", "P", "Q", "S", "T")


# integer helpers

def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def parity(index):
    return bin(index & (SIZE - 1)).count("1") & 1


def bitrev10(index):
    result = 0
    for bit in range(STAGES):
        result = (result << 1) | ((index >> bit) & 1)
    return result


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(word, width):
    word &= (1 << width) - 1
    return word - (1 << width) if word >> (width - 1) else word


def pack(value, width):
    return (to_unsigned(value[0], width) << width) | to_unsigned(value[1], width)


def sat16(value):
    return (sat(value[0], 16), sat(value[1], 16))


# twiddle table

def twiddle_table():
    table = []
    for exponent in range(SIZE // 2):
        angle = 2 * math.pi * exponent / SIZE
        cosine = min(32767, round(32768 * math.cos(angle)))
        sine = min(32767, round(32768 * math.sin(angle)))
        table.append((cosine, sine))
    return table


TWIDDLES = twiddle_table()


# fft

def butterfly(a, b, twiddle, shift):
    total_re = a[0] + b[0]
    total_im = a[1] + b[1]
    diff_re = a[0] - b[0]
    diff_im = a[1] - b[1]
    product_re = diff_re * twiddle[0] - diff_im * twiddle[1]
    product_im = diff_re * twiddle[1] + diff_im * twiddle[0]

    upper = (sat(rne(total_re, shift), 16), sat(rne(total_im, shift), 16))
    lower = (sat(rne(product_re, 15 + shift), 16), sat(rne(product_im, 15 + shift), 16))
    return upper, lower


def fft(block, shift_schedule, inverse=False, stage_outputs=None):
    data = list(block)
    for stage in range(STAGES):
        span = (SIZE // 2) >> stage
        shift = 1 if inverse else (shift_schedule >> stage) & 1
        for group in range(0, SIZE, 2 * span):
            for j in range(span):
                cosine, sine = TWIDDLES[j << stage]
                twiddle = (cosine, sine) if inverse else (cosine, -sine)
                first = group + j
                second = first + span
                data[first], data[second] = butterfly(data[first], data[second], twiddle, shift)
        if stage_outputs is not None:
            stage_outputs.append(list(data))
    return data


def natural_order(positions):
    return [positions[bitrev10(k)] for k in range(SIZE)]


def shifted_stages(shift_schedule):
    return bin(shift_schedule & 0x3FF).count("1")


# capture

def block_sample(sample):
    return (sample[0] << 4, sample[1] << 4)


def capture(cycles, delay):
    ref_block = []
    fb_block = []
    fb_count = 0
    started = False
    for ref_valid, ref_sample, fb_valid, fb_sample in cycles:
        if not started:
            if not ref_valid:
                continue
            started = True

        if ref_valid and len(ref_block) < SIZE:
            ref_block.append(block_sample(ref_sample))

        if fb_valid:
            if fb_count >= delay and len(fb_block) < SIZE:
                fb_block.append(block_sample(fb_sample))
            fb_count += 1

        if len(ref_block) == SIZE and len(fb_block) == SIZE:
            return ref_block, fb_block
    raise ValueError("streams ended before both blocks were complete")


def lockstep_cycles(ref_stream, fb_stream):
    for j, fb_sample in enumerate(fb_stream):
        if j < len(ref_stream):
            yield True, ref_stream[j], True, fb_sample
        else:
            yield False, (0, 0), True, fb_sample


# continuous streams

# A later fold's capture phase opens this many cycles after the cycle of the
# sample that completed the previous capture (interface, Sample streams).
CAPTURE_REOPEN = 13393


def stream_folds(ref_stream, fb_stream, delay, folds, spacing):
    # Both valids come in the same cycle, one cycle in every spacing, and sample 0
    # is the first fold's origin. The streams repeat with their own length.
    length = len(ref_stream)
    fold_streams = []
    origin = 0
    for fold in range(folds):
        ref = [ref_stream[(origin + j) % length] for j in range(SIZE)]
        fb = [fb_stream[(origin + j) % length] for j in range(SIZE + delay)]
        fold_streams.append((ref, fb))

        # the loopback block completes last, or with the reference one when D = 0
        last = origin + delay + SIZE - 1
        opening = last * spacing + CAPTURE_REOPEN
        origin = -(-opening // spacing)
    return fold_streams


def bank_location(index):
    return parity(index), index >> 1


def bank_order(positions):
    banks = ([None] * (SIZE // 2), [None] * (SIZE // 2))
    for index, value in enumerate(positions):
        bank, word = bank_location(index)
        banks[bank][word] = value
    return banks[0] + banks[1]


# cmac

def product(mode, a, b):
    if mode == "MUL":
        return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])
    if mode == "MULC":
        return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])
    if mode == "MAG2":
        return (a[0] * a[0] + a[1] * a[1], b[0] * b[0] + b[1] * b[1])
    raise ValueError(mode)


def cmac(mode, a, b, shift, accumulator=None):
    full = product(mode, a, b)
    rounded = (sat(rne(full[0], shift), 18), sat(rne(full[1], shift), 18))
    if accumulator is None:
        return rounded
    return (sat(accumulator[0] + rounded[0], 18), sat(accumulator[1] + rounded[1], 18))


def mul(a, b, shift):
    return cmac("MUL", a, b, shift)


def mulc(a, b, shift):
    return cmac("MULC", a, b, shift)


def mag2(a, b, shift):
    return cmac("MAG2", a, b, shift)


# cadd

def add(a, b):
    return (sat(a[0] + b[0], 18), sat(a[1] + b[1], 18))


def sub(a, b):
    return (sat(a[0] - b[0], 18), sat(a[1] - b[1], 18))


def conj(a):
    return (a[0], sat(-a[1], 18))


def neg(a):
    return (sat(-a[0], 18), sat(-a[1], 18))


# recip

def recip(operand):
    x = operand[0]
    if x <= 0:
        return (0, 0)
    lead = 17 - x.bit_length()
    mantissa = ((1 << 33) - 1) // (x << lead)
    return (mantissa, 33 - lead)


def exponent_shift(exponent, offset):
    return clamp(exponent + offset, 0, 63)


# accumulate

def pair_bins(pair):
    if pair == 0:
        return 0, SIZE // 2
    return pair, SIZE - pair


def fold_products(pair, ref_bins, fb_bins, shift):
    k, m = pair_bins(pair)
    xk, xm = ref_bins[k], ref_bins[m]
    yk, ym = fb_bins[k], fb_bins[m]

    magnitudes = mag2(xk, xm, shift)
    if pair == 0:
        p_product = mul(yk, (32768, 0), shift)
    else:
        p_product = mulc(yk, xk, shift)
    return [
        (magnitudes[0], 0),
        (magnitudes[1], 0),
        mul(xk, xm, shift),
        p_product,
        mul(xm, yk, shift),
        mulc(ym, xm, shift),
        mul(xk, ym, shift),
    ]


def accumulate(stats, ref_bins, fb_bins, shift, first):
    for pair in range(PAIRS):
        products = fold_products(pair, ref_bins, fb_bins, shift)
        if first:
            stats[pair] = products
        else:
            stats[pair] = [add(total, new) for total, new in zip(stats[pair], products)]


def stat_word(sums):
    word = 0
    for index, value in enumerate(sums):
        word |= pack(value, 18) << (36 * index)
    return word


def stat_memories(word):
    return [(word >> (64 * index)) & ((1 << 64) - 1) for index in range(4)]


# solve

def bin_solution(numerator, denominator, det_mantissa, det_shift):
    h = mul(denominator, (det_mantissa, 0), det_shift)
    g = mul(numerator, (det_mantissa, 0), det_shift)
    h2 = mag2(h, h, 15)
    h_mantissa, h_exponent = recip(h2)
    h_shift = exponent_shift(h_exponent, -15)
    w0 = mulc(g, h, 15)
    w = mul(w0, (h_mantissa, 0), h_shift)
    return {"N": numerator, "D": denominator, "H": h, "G": g, "h2": h2,
            "Mh": h_mantissa, "Eh": h_exponent, "sh": h_shift, "w0": w0, "W": w}


def solve_pair(sums, folds):
    a, b = sums[0], sums[1]

    # normalization
    u = add(a, b)
    u_mantissa, u_exponent = recip(u)
    u_shift = exponent_shift(u_exponent, -15)
    scaled = [mul(value, (u_mantissa, 0), u_shift) for value in sums]
    a1, b1, c1, p1, q1, s1, t1 = scaled

    # conditioning
    ab = mul(a1, b1, 15)
    c2 = mag2(c1, c1, 15)
    det = sub(ab, c2)
    ab6 = mul(a1, b1, 21)
    f = sub(ab6, det)
    power = mul(a, b, 16)
    floor = neg(power)
    residue = mul((folds, 0), (u_mantissa, 0), exponent_shift(u_exponent, -16))
    g = sub(residue, det)
    trace = {"u": u, "Mu": u_mantissa, "Eu": u_exponent, "su": u_shift,
             "scaled": scaled, "ab": ab, "c2": c2, "det": det, "ab6": ab6, "f": f,
             "power": power, "floor": floor, "residue": residue, "g": g,
             "ill": f[0] >= 0 or floor[0] >= 0 or g[0] >= -2}
    if trace["ill"]:
        trace["Wk"] = trace["Wm"] = (0, 0)
        return trace

    det_mantissa, det_exponent = recip(det)
    det_shift = exponent_shift(det_exponent, -15)
    trace.update({"Md": det_mantissa, "Ed": det_exponent, "sd": det_shift})

    # bin k
    numerator = sub(mul(c1, p1, 15), mul(a1, q1, 15))
    denominator = sub(mul(b1, p1, 15), mulc(q1, c1, 15))
    trace["k"] = bin_solution(numerator, denominator, det_mantissa, det_shift)

    # bin m
    numerator = sub(mul(c1, s1, 15), mul(b1, t1, 15))
    denominator = sub(mul(a1, s1, 15), mulc(t1, c1, 15))
    trace["m"] = bin_solution(numerator, denominator, det_mantissa, det_shift)

    trace["Wk"] = trace["k"]["W"]
    trace["Wm"] = trace["m"]["W"]
    return trace


def lo_shift(exponent, stat_shift, stages_shifted):
    return clamp(exponent + 25 - stat_shift - stages_shifted, 0, 63)


def lo_estimate(p_sum, folds, stat_shift, stages_shifted):
    fold_mantissa, fold_exponent = recip((folds, 0))
    shift = lo_shift(fold_exponent, stat_shift, stages_shifted)
    lo = mul(p_sum, (fold_mantissa, 0), shift)
    return {"P": p_sum, "Mn": fold_mantissa, "En": fold_exponent, "s0": shift,
            "lo": lo, "dc": neg(lo)}


def solve(stats, folds, stat_shift, stages_shifted):
    # bins 0 and 512 are written as zero
    correction = [(0, 0)] * SIZE
    pair_traces = [None]
    ill_pairs = 0
    for pair in range(1, PAIRS):
        trace = solve_pair(stats[pair], folds)
        pair_traces.append(trace)
        ill_pairs += trace["ill"]
        k, m = pair_bins(pair)
        correction[k] = sat16(trace["Wk"])
        correction[m] = sat16(trace["Wm"])

    lo = lo_estimate(stats[0][3], folds, stat_shift, stages_shifted)
    return correction, sat16(lo["dc"]), ill_pairs, pair_traces, lo


# taps

def extract_taps(inverse_positions, dc_offset):
    words = [inverse_positions[bitrev10((index - TAPS // 2) % SIZE)] for index in range(TAPS)]
    return words + [dc_offset]


def run(settings, fold_streams, trace=None):
    delay, count, fft_shift, stat_shift = settings
    folds = count + 1
    stages_shifted = shifted_stages(fft_shift)
    stats = [None] * PAIRS

    for fold in range(folds):
        ref_stream, fb_stream = fold_streams[fold]
        ref_block, fb_block = capture(lockstep_cycles(ref_stream, fb_stream), delay)

        ref_stages = []
        fb_stages = []
        ref_positions = fft(ref_block, fft_shift, stage_outputs=ref_stages)
        fb_positions = fft(fb_block, fft_shift, stage_outputs=fb_stages)
        accumulate(stats, natural_order(ref_positions), natural_order(fb_positions),
                   stat_shift, fold == 0)

        if trace is not None:
            trace.setdefault("folds", []).append({
                "ref_block": ref_block, "fb_block": fb_block,
                "ref_stages": ref_stages, "fb_stages": fb_stages,
                "stats": list(stats)})

    correction, dc_offset, ill_pairs, pair_traces, lo = solve(stats, folds, stat_shift, stages_shifted)

    inverse_stages = []
    inverse_positions = fft(correction, 0, inverse=True, stage_outputs=inverse_stages)
    taps = extract_taps(inverse_positions, dc_offset)

    if trace is not None:
        trace.update({"pairs": pair_traces, "lo": lo, "correction": correction,
                      "inverse_stages": inverse_stages})

    return {"taps": taps, "ill_pairs": ill_pairs, "folds": folds, "stats": stats,
            "correction": correction}


# register view

STATUS = 0x01
ILL_PAIRS = 0x06
TAP0 = 0x10


def tap_registers(result):
    return [pack(word, 16) for word in result["taps"]]


def registers_after_run(result):
    view = {STATUS: (result["folds"] << 8) | 0x2, ILL_PAIRS: result["ill_pairs"]}
    for index, word in enumerate(tap_registers(result)):
        view[TAP0 + index] = word
    return view
