# =============================================================================
# fde_model.py : bit-accurate reference model of Stint-FDE
# =============================================================================

import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# =============================================================================
# Readings
# =============================================================================
# Where the arithmetic leaves a choice open, the model takes the reading below
# and the RTL must take the same one.
#
# R1  A scaled butterfly gives (u + 1) >> 1 and then saturates to 16 bits.
#     Only u = 65,535 would reach 32,768 without it.
# R2  The -j rotation between BF_I and BF_II is exact. Q' = -I may be
#     32,768, and BF_II takes it into its 17-bit sum without saturation.
# R3  transform() with an excess span on a forward frame takes ring samples
#     in block order and applies the rotation of a forward frame itself.
# R4  The final tail decisions of block b (pass 2 sweep) are multiplied by
#     the taps latched at the channel frame of block b, because that sweep
#     ends before the channel frame of block b+1.
# R5  The weights of block 0 come from no channel frame. The model uses zero
#     weights. Nothing of block 0 to 2 reaches an output, a tail product or
#     an estimation, so any value gives the same stream.
# R6  The pass 2 sweep also writes soft-output words for the twelve word
#     symbols it passes, with the word's point. The output never reads them.
# R7  The estimation of the newest block waits for the next block's channel
#     frame, so after N blocks N - 1 estimations have ended.
# R8  A register write listed for input block k is in the snapshot of block
#     k and of every later block.

# =============================================================================
# Sizes and constants
# =============================================================================
BLOCK = 256
DATA = 224
WORD_LENGTH = 32
WORD_I = 0x6B8ED124
WORD_Q = 0x2F35C9A6
ACCUMULATOR_BITS = 30
MODULATIONS = {"qpsk": 0, "16qam": 1, "64qam": 2, "256qam": 3}


def level_count(modulation):
    return 2 << modulation


def level_shift(modulation):
    return 12 - modulation


def taps_count(excess_span):
    return 33 + excess_span


def package_excess_span(package_path):
    text = Path(package_path).read_text()
    match = re.search(r"localparam\s+int\s+EXCESS_SPAN\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"EXCESS_SPAN not found in {package_path}")
    return int(match.group(1))


# =============================================================================
# Integer helpers
# =============================================================================
def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


BITREV8 = np.array([bitrev8(t) for t in range(BLOCK)], dtype=np.int64)


def as_int64(values):
    return np.asarray(values, dtype=np.int64)


# =============================================================================
# Constellation, unique word and decision bytes
# =============================================================================
def word_levels():
    k = np.arange(WORD_LENGTH)
    v_i = 1 - 2 * ((WORD_I >> k) & 1)
    v_q = 1 - 2 * ((WORD_Q >> k) & 1)
    return v_i.astype(np.int64), v_q.astype(np.int64)


def decision_levels(decisions, modulation):
    decisions = as_int64(decisions)
    top = level_count(modulation) - 1
    v_i = 2 * (decisions & 15) - top
    v_q = 2 * ((decisions >> 4) & 15) - top
    return v_i, v_q


def decision_byte(v_i, v_q, modulation):
    top = level_count(modulation) - 1
    return ((v_q + top) // 2) << 4 | ((v_i + top) // 2)


def point_of(v, modulation):
    return v << level_shift(modulation)


def unpack_coefs(coefs):
    if isinstance(coefs, (list, tuple, np.ndarray)):
        return [int(c) for c in coefs]
    return [wrap((int(coefs) >> (8 * k)) & 0xFF, 8) for k in range(4)]


def pack_coefs(c1, c2, c3, c4):
    return sum((c & 0xFF) << (8 * k) for k, c in enumerate((c1, c2, c3, c4)))


# =============================================================================
# Transform engine
# =============================================================================
TWIDDLE_R = np.array([int(np.floor(16384 * np.cos(2 * np.pi * m / 256) + 0.5)) for m in range(256)], dtype=np.int64)
TWIDDLE_I = np.array([int(np.floor(-16384 * np.sin(2 * np.pi * m / 256) + 0.5)) for m in range(256)], dtype=np.int64)
QUARTER_ORDER = (0, 2, 1, 3)
SCALE_MASKS = {
    "forward": (True,) * 8,
    "channel": (True, True, True) + (False,) * 5,
    "inverse": (False,) * 8,
}


def _stage_output(u, scaled):
    if scaled:
        return sat((u + 1) >> 1, 16)
    return sat(u, 16)


def _butterfly(a_i, a_q, b_i, b_q, scaled):
    return (_stage_output(a_i + b_i, scaled), _stage_output(a_q + b_q, scaled),
            _stage_output(a_i - b_i, scaled), _stage_output(a_q - b_q, scaled))


def _stage_pair(x_i, x_q, pair, mask):
    groups = 4 ** pair
    quarter = BLOCK // (4 * groups)
    x_i = x_i.reshape(groups, 4, quarter)
    x_q = x_q.reshape(groups, 4, quarter)

    # BF_I
    p0_i, p0_q, p2_i, p2_q = _butterfly(x_i[:, 0], x_q[:, 0], x_i[:, 2], x_q[:, 2], mask[2 * pair])
    p1_i, p1_q, p3_i, p3_q = _butterfly(x_i[:, 1], x_q[:, 1], x_i[:, 3], x_q[:, 3], mask[2 * pair])

    # rotation by -j
    p3_i, p3_q = p3_q, -p3_i

    # BF_II
    o0_i, o0_q, o1_i, o1_q = _butterfly(p0_i, p0_q, p1_i, p1_q, mask[2 * pair + 1])
    o2_i, o2_q, o3_i, o3_q = _butterfly(p2_i, p2_q, p3_i, p3_q, mask[2 * pair + 1])
    y_i = np.stack([o0_i, o1_i, o2_i, o3_i], axis=1)
    y_q = np.stack([o0_q, o1_q, o2_q, o3_q], axis=1)

    # twiddles
    if pair < 3:
        index = np.arange(quarter)
        exponent = np.stack([(index * c * groups) % 256 for c in QUARTER_ORDER])
        w_r = TWIDDLE_R[exponent]
        w_i = TWIDDLE_I[exponent]
        t_i = sat(round_shift(y_i * w_r - y_q * w_i, 14), 16)
        t_q = sat(round_shift(y_i * w_i + y_q * w_r, 14), 16)
        y_i, y_q = t_i, t_q
    return y_i.reshape(BLOCK), y_q.reshape(BLOCK)


def transform(points_i, points_q, kind, excess_span=None):
    x_i = as_int64(points_i).copy()
    x_q = as_int64(points_q).copy()
    if x_i.shape != (BLOCK,) or x_q.shape != (BLOCK,):
        raise ValueError("a frame has 256 points")
    if kind == "forward" and excess_span is not None:
        x_i = np.roll(x_i, -excess_span)
        x_q = np.roll(x_q, -excess_span)
    if kind == "inverse":
        x_i, x_q = x_q, x_i
    mask = SCALE_MASKS[kind]
    for pair in range(4):
        x_i, x_q = _stage_pair(x_i, x_q, pair, mask)
    if kind == "inverse":
        x_i, x_q = x_q, x_i
    return x_i, x_q


def natural_order(out_i, out_q):
    y_i = np.empty(BLOCK, dtype=np.int64)
    y_q = np.empty(BLOCK, dtype=np.int64)
    y_i[BITREV8] = out_i
    y_q[BITREV8] = out_q
    return y_i, y_q


# =============================================================================
# Weight computer and weighting
# =============================================================================
RECIPROCAL = [(2 ** 25 + 513 + 2 * i) // (1026 + 4 * i) for i in range(256)]


def _shift_signed(value, shift):
    if shift >= 0:
        return round_shift(value, shift)
    return value << -shift


def weight(hs_i, hs_q, noise_h):
    w_i = np.zeros(BLOCK, dtype=np.int64)
    w_q = np.zeros(BLOCK, dtype=np.int64)
    for k, (h_i, h_q) in enumerate(zip(as_int64(hs_i).tolist(), as_int64(hs_q).tolist())):
        denominator = min(h_i * h_i + h_q * h_q + int(noise_h), 2 ** 32 - 1)
        if denominator == 0:
            continue
        exponent = denominator.bit_length() - 1
        if exponent >= 8:
            index = (denominator >> (exponent - 8)) & 255
        else:
            index = (denominator << (8 - exponent)) & 255
        recip = RECIPROCAL[index]
        w_i[k] = sat(_shift_signed(h_i * recip, exponent - 8), 16)
        w_q[k] = sat(_shift_signed(-h_q * recip, exponent - 8), 16)
    return w_i, w_q


def weighting(y_i, y_q, w_i, w_q):
    y_i, y_q, w_i, w_q = (as_int64(v) for v in (y_i, y_q, w_i, w_q))
    z_i = sat(round_shift(y_i * w_i - y_q * w_q, 13), 16)
    z_q = sat(round_shift(y_i * w_q + y_q * w_i, 13), 16)
    return z_i, z_q


# =============================================================================
# Slicer
# =============================================================================
@dataclass
class Sweep:
    symbols: np.ndarray
    addresses: np.ndarray
    y_i: np.ndarray
    y_q: np.ndarray
    point_i: np.ndarray
    point_q: np.ndarray
    decisions: np.ndarray
    soft: np.ndarray
    tail_decisions: np.ndarray


def sweep_symbols(pass_number, excess_span):
    first = 212 - excess_span
    if pass_number == 1:
        return list(range(first, DATA))
    return list(range(first, DATA)) + list(range(BLOCK - 12, BLOCK)) + list(range(0, first))


def slicer_sweep(z_i, z_q, pass_number, modulation, coefs, excess_span):
    z_i = as_int64(z_i).tolist()
    z_q = as_int64(z_q).tolist()
    c1, c2, c3, c4 = unpack_coefs(coefs)
    top = level_count(modulation) - 1
    shift = level_shift(modulation)
    word_i, word_q = word_levels()
    symbols = sweep_symbols(pass_number, excess_span)
    count = len(symbols)
    record = {name: np.zeros(count, dtype=np.int64)
              for name in ("addresses", "y_i", "y_q", "point_i", "point_q", "decisions", "soft")}
    history = [[0, 0, 0, 0], [0, 0, 0, 0]]

    for position, symbol in enumerate(symbols):
        address = (symbol - excess_span) % BLOCK
        z = (z_i[address], z_q[address])
        y = [0, 0]
        point = [0, 0]
        level = [0, 0]

        for axis in range(2):
            e1, e2, e3, e4 = history[axis]
            prediction = (c1 * e1 + c2 * e2 + c3 * e3 + c4 * e4) >> 6
            y[axis] = sat(z[axis] - prediction, 16)
            if symbol < DATA:
                v = 2 * (y[axis] >> (shift + 1)) + 1
                v = min(max(v, -top), top)
                level[axis] = v
                point[axis] = v << shift
            else:
                v = int((word_i, word_q)[axis][symbol - DATA])
                point[axis] = v << 12
            error = sat(z[axis] - point[axis], 16)
            history[axis] = [error, e1, e2, e3]

        record["addresses"][position] = address
        record["y_i"][position], record["y_q"][position] = y
        record["point_i"][position], record["point_q"][position] = point
        if symbol < DATA:
            record["decisions"][position] = decision_byte(level[0], level[1], modulation)
        else:
            record["decisions"][position] = -1
        if pass_number == 2:
            record["soft"][position] = soft_word(y[0], y[1], point[0], point[1])

    tail_first = DATA - excess_span
    tail = [record["decisions"][symbols.index(s)] for s in range(tail_first, DATA)]
    return Sweep(symbols=np.array(symbols, dtype=np.int64), tail_decisions=np.array(tail, dtype=np.int64),
                 **record)


def soft_word(y_i, y_q, point_i, point_q):
    soft_i = sat(y_i >> 3, 12)
    soft_q = sat(y_q >> 3, 12)
    noise = min(255, (abs(y_i - point_i) + abs(y_q - point_q)) >> 4)
    return (noise << 24) | ((soft_q & 0xFFF) << 12) | (soft_i & 0xFFF)


# =============================================================================
# Tail regenerator
# =============================================================================
def tap_products(h_i, h_q, v_i, v_q, shift):
    return (h_i * v_i - h_q * v_q) << shift, (h_i * v_q + h_q * v_i) << shift


def tail_products(taps_latched, tail_decisions, modulation, excess_span):
    taps_i, taps_q = (as_int64(t) for t in taps_latched)
    if taps_i.shape != (excess_span,):
        raise ValueError("the regenerator latches taps 33 .. 32+E")
    v_i, v_q = decision_levels(tail_decisions, modulation)
    shift = level_shift(modulation) - 9
    sum_i = np.zeros(excess_span, dtype=np.int64)
    sum_q = np.zeros(excess_span, dtype=np.int64)
    for m in range(excess_span):
        n = np.arange(m + 1)
        latched = excess_span - 1 - m + n
        p_i, p_q = tap_products(taps_i[latched], taps_q[latched], v_i[m], v_q[m], shift)
        sum_i[n] += p_i
        sum_q[n] += p_q
    return sum_i, sum_q


def accumulate(acc_i, acc_q, products_i, products_q, sign):
    return (wrap(as_int64(acc_i) + sign * as_int64(products_i), ACCUMULATOR_BITS),
            wrap(as_int64(acc_q) + sign * as_int64(products_q), ACCUMULATOR_BITS))


def forward_input(samples_i, samples_q, acc_i, acc_q, excess_span):
    r8_i = 8 * as_int64(samples_i)
    r8_q = 8 * as_int64(samples_q)
    tail = slice(0, excess_span)
    r8_i[tail] = sat(r8_i[tail] + (as_int64(acc_i) >> 4), 16)
    r8_q[tail] = sat(r8_q[tail] + (as_int64(acc_q) >> 4), 16)
    return r8_i, r8_q


# =============================================================================
# Channel estimator
# =============================================================================
class Estimator:
    def __init__(self, excess_span):
        self.excess_span = excess_span
        self.taps_length = taps_count(excess_span)
        self.g_i = np.zeros(self.taps_length, dtype=np.int64)
        self.g_q = np.zeros(self.taps_length, dtype=np.int64)
        self.noise = 0
        self.taps_valid = False
        self.count = 0

    def taps(self):
        return self.g_i >> 8, self.g_q >> 8

    def noise_h(self):
        return self.noise >> 5

    def known_sequence(self, decisions, modulation):
        span = self.excess_span
        data_count = WORD_LENGTH + span
        word_i, word_q = word_levels()
        v_i = np.zeros(data_count + WORD_LENGTH, dtype=np.int64)
        v_q = np.zeros(data_count + WORD_LENGTH, dtype=np.int64)
        shift = np.zeros(data_count + WORD_LENGTH, dtype=np.int64)
        if decisions is not None:
            decisions = as_int64(decisions)
            if decisions.shape == (BLOCK,) or decisions.shape == (DATA,):
                decisions = decisions[DATA - data_count:DATA]
            if decisions.shape != (data_count,):
                raise ValueError("decisions cover symbols 192-E .. 223")
            v_i[:data_count], v_q[:data_count] = decision_levels(decisions, modulation)
            shift[:data_count] = level_shift(modulation) - 9
        v_i[data_count:] = word_i
        v_q[data_count:] = word_q
        shift[data_count:] = 3
        return v_i, v_q, shift

    def estimate(self, r8_word, decisions, modulation, mu):
        r8_i, r8_q = (as_int64(v) for v in r8_word)
        if r8_i.shape != (WORD_LENGTH,):
            raise ValueError("the estimator takes samples 224 .. 255")
        v_i, v_q, shift = self.known_sequence(decisions, modulation)
        offset = 192 - self.excess_span
        lags = np.arange(self.taps_length)
        pending = None
        energy = 0

        for k, n in enumerate(range(DATA, BLOCK)):
            m = n - lags - offset
            h_i, h_q = self.taps()
            c_i, c_q = tap_products(h_i, h_q, v_i[m], v_q[m], shift[m])
            eps_i = sat(int(r8_i[k]) - (int(c_i.sum()) >> 4), 16)
            eps_q = sat(int(r8_q[k]) - (int(c_q.sum()) >> 4), 16)
            energy += eps_i * eps_i + eps_q * eps_q

            if pending is not None:
                self._update(*pending, mu)
            pending = (eps_i, eps_q, v_i[m], v_q[m], shift[m])

        self._update(*pending, mu)
        block_noise = energy >> 5
        self.noise = self.noise + ((block_noise - self.noise) >> 2)
        self.taps_valid = True
        self.count = (self.count + 1) & 0xFFFF
        return self.noise

    def _update(self, eps_i, eps_q, v_i, v_q, shift, mu):
        sign_i = np.sign(v_i)
        sign_q = np.sign(v_q)
        scaled_i = eps_i >> mu
        scaled_q = eps_q >> mu
        step_i = (scaled_i * sign_i + scaled_q * sign_q) << 3
        step_q = (scaled_q * sign_i - scaled_i * sign_q) << 3
        self.g_i = sat(self.g_i + step_i, 24)
        self.g_q = sat(self.g_q + step_q, 24)


# =============================================================================
# Block-level equalizer
# =============================================================================
@dataclass
class BlockConfig:
    modulation: int = 1
    coefs: int = 0
    mu: int = 4


@dataclass
class BlockRecord:
    index: int
    config: BlockConfig
    weights_valid: bool
    taps_valid: bool
    forward_input: list = field(default_factory=list)
    frequency: list = field(default_factory=list)
    inverse_output: list = field(default_factory=list)
    sweeps: list = field(default_factory=list)
    accumulators: list = field(default_factory=list)
    taps: tuple = None
    channel: tuple = None
    noise_h: int = 0
    weights: tuple = None
    output: list = None


class Equalizer:
    def __init__(self, excess_span):
        self.excess_span = excess_span
        self.estimator = Estimator(excess_span)
        self.acc_i = np.zeros(excess_span, dtype=np.int64)
        self.acc_q = np.zeros(excess_span, dtype=np.int64)
        self.weights_i = np.zeros(BLOCK, dtype=np.int64)
        self.weights_q = np.zeros(BLOCK, dtype=np.int64)
        self.next_weights_valid = False
        self.pending_estimation = None
        self.blocks_started = 0
        self.blocks_sent = 0

    def _pass_frames(self, samples_i, samples_q, record):
        span = self.excess_span
        r8_i, r8_q = forward_input(samples_i, samples_q, self.acc_i, self.acc_q, span)
        record.accumulators.append((self.acc_i.copy(), self.acc_q.copy()))
        record.forward_input.append((r8_i, r8_q))
        y_i, y_q = natural_order(*transform(r8_i, r8_q, "forward", span))
        record.frequency.append((y_i, y_q))
        z_i, z_q = weighting(y_i, y_q, self.weights_i, self.weights_q)
        t_i, t_q = natural_order(*transform(z_i, z_q, "inverse"))
        record.inverse_output.append((t_i, t_q))
        return t_i, t_q

    def process_block(self, samples_i, samples_q, config):
        span = self.excess_span
        modulation = config.modulation
        weights_valid = self.next_weights_valid
        record = BlockRecord(index=self.blocks_started, config=config, weights_valid=weights_valid,
                             taps_valid=self.estimator.taps_valid)
        self.blocks_started += 1

        # pass 1 forward frame
        z_i, z_q = self._pass_frames(samples_i, samples_q, record)

        # channel frame
        h_i, h_q = self.estimator.taps()
        frame_i = np.zeros(BLOCK, dtype=np.int64)
        frame_q = np.zeros(BLOCK, dtype=np.int64)
        frame_i[:len(h_i)] = h_i
        frame_q[:len(h_q)] = h_q
        hs_i, hs_q = natural_order(*transform(frame_i, frame_q, "channel"))
        latched = (h_i[33:33 + span].copy(), h_q[33:33 + span].copy())
        noise_h = self.estimator.noise_h()
        self.next_weights_valid = self.estimator.taps_valid
        record.taps = (h_i, h_q)
        record.channel = (hs_i, hs_q)
        record.noise_h = noise_h

        # estimation of the previous block
        if self.pending_estimation is not None:
            self.estimator.estimate(*self.pending_estimation)
            self.pending_estimation = None

        # pass 1 sweep
        tentative = slicer_sweep(z_i, z_q, 1, modulation, config.coefs, span)
        record.sweeps.append(tentative)
        if weights_valid:
            products = tail_products(latched, tentative.tail_decisions, modulation, span)
            self.acc_i, self.acc_q = accumulate(self.acc_i, self.acc_q, *products, +1)

        # pass 2
        z_i, z_q = self._pass_frames(samples_i, samples_q, record)
        self.acc_i = np.zeros(span, dtype=np.int64)
        self.acc_q = np.zeros(span, dtype=np.int64)
        final = slicer_sweep(z_i, z_q, 2, modulation, config.coefs, span)
        record.sweeps.append(final)
        if weights_valid:
            products = tail_products(latched, final.tail_decisions, modulation, span)
            self.acc_i, self.acc_q = accumulate(self.acc_i, self.acc_q, *products, -1)

        # weights for the next block
        self.weights_i, self.weights_q = weight(hs_i, hs_q, noise_h)
        record.weights = (self.weights_i.copy(), self.weights_q.copy())

        # final decisions and soft output by symbol
        decisions = np.zeros(BLOCK, dtype=np.int64)
        soft = np.zeros(BLOCK, dtype=np.int64)
        decisions[final.symbols] = final.decisions
        soft[final.symbols] = final.soft
        r8_word = (8 * as_int64(samples_i)[DATA:], 8 * as_int64(samples_q)[DATA:])
        self.pending_estimation = (r8_word, decisions if weights_valid else None, modulation, config.mu)

        if weights_valid:
            record.output = soft[:DATA].tolist()
            self.blocks_sent += 1
        return record

    def run(self, blocks, configs):
        records = []
        for (samples_i, samples_q), config in zip(blocks, configs):
            records.append(self.process_block(samples_i, samples_q, config))
        return records
