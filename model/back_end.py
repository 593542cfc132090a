# ============================================================================
# back_end.py
# Symbol framing, FFT, equalizer and demapper
# ============================================================================

import math

import numpy as np

FFT_SIZE = 256
PREFIX = 14
SYMBOL = FFT_SIZE + PREFIX
STAGES = 8
REFERENCE_SPACING = 16
REFERENCE_OFFSET = 8
SOFT_SCALE = [256, 215, 181, 152]
UNDEFINED = None


class UndefinedBuffer(RuntimeError):
    pass


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle_rom():
    return [math.floor(16384 * math.cos(2 * math.pi * i / FFT_SIZE) + 0.5) for i in range(65)]


ROM = twiddle_rom()


def twiddle(exponent):
    if exponent <= 64:
        return ROM[exponent], -ROM[64 - exponent]
    return -ROM[128 - exponent], -ROM[exponent - 64]


def known_bits():
    state = 0x1FF
    bits = []
    for _ in range(2 * FFT_SIZE):
        bit = ((state >> 8) ^ (state >> 4)) & 1
        state = ((state << 1) | bit) & 0x1FF
        bits.append(bit)
    return bits[0::2], bits[1::2]


KNOWN_A, KNOWN_B = known_bits()


def known_value(carrier):
    return 1 - 2 * KNOWN_A[carrier], 1 - 2 * KNOWN_B[carrier]


def settings(be_reg):
    word0, word1 = be_reg[0], be_reg[1]
    return {
        "fft_shift": min(word0 & 0xF, STAGES),
        "mu_h": (word0 >> 4) & 0x7,
        "mu_n": (word0 >> 8) & 0x7,
        "noise_init": (word0 >> 12) & 0xF,
        "train_log2": word1 & 0xF,
        "soft_gain": (word1 >> 4) & 0xF,
        "eq_init": (word1 >> 8) & 1,
    }


def sat16(values):
    return np.clip(values, -32768, 32767)


def fft(real, imag, fft_shift):
    """In-place radix-2 DIT on bit-reversed input; carrier k ends at location k."""
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    for stage in range(STAGES):
        span = 1 << stage
        halve = 1 if stage < fft_shift else 0
        upper = np.array([u for u in range(FFT_SIZE) if not (u >> stage) & 1], dtype=np.int64)
        lower = upper + span
        exponents = (upper % span) << (7 - stage)
        w_r = np.array([twiddle(int(e))[0] for e in exponents], dtype=np.int64)
        w_i = np.array([twiddle(int(e))[1] for e in exponents], dtype=np.int64)
        b_r, b_i = real[lower], imag[lower]
        t_r = b_r * w_r - b_i * w_i
        t_i = b_r * w_i + b_i * w_r
        a_r, a_i = real[upper] << 14, imag[upper] << 14
        bias = 1 << (13 + halve)
        shift = 14 + halve
        real[upper] = sat16((a_r + t_r + bias) >> shift)
        imag[upper] = sat16((a_i + t_i + bias) >> shift)
        real[lower] = sat16((a_r - t_r + bias) >> shift)
        imag[lower] = sat16((a_i - t_i + bias) >> shift)
    return real, imag


def rounded_shift(value, amount):
    if amount == 0:
        return value
    return (value + (1 << (amount - 1))) >> amount


def csi_weight(noise):
    level = max(noise, 1)
    octave = level.bit_length() - 1
    fraction = (8 * level >> octave) - 8
    return 8 * octave + fraction


def soft_bit(z, gain, weight):
    shift = gain - weight // 4
    scaled = z << shift if shift >= 0 else z >> (-shift)
    limited = min(32767, max(-32768, scaled))
    product = limited * SOFT_SCALE[weight % 4]
    return min(7, max(-7, (product + 32768) >> 16))


class Station:
    def __init__(self, number, cleared=0):
        self.number = number
        self.position = 0
        self.symbol = 0
        self.bank = 0
        self.hold = (0, 0)
        self.banks = [[UNDEFINED] * FFT_SIZE, [UNDEFINED] * FFT_SIZE]
        # A quick memory test leaves its macros at zero. cleared holds the
        # SELECT bits of the test, FFT0 and FFT1 for bank A, FFT2 and FFT3
        # for bank B.
        macro = 3 + number // 4
        if cleared >> macro & 1:
            self.banks[0] = [(0, 0)] * FFT_SIZE
        if cleared >> (macro + 2) & 1:
            self.banks[1] = [(0, 0)] * FFT_SIZE
        self.started = False
        self.channel = [(0, 0)] * FFT_SIZE
        self.noise = [0] * FFT_SIZE
        self.last_completion = None

    def sample(self, i_value, q_value, preset):
        """Frame one decimated sample; return the completed buffer's bank or None."""
        if preset is not None and preset < SYMBOL:
            position = preset
            self.symbol = 0
        else:
            position = self.position
        if position >= PREFIX:
            point = position - PREFIX
            if point % 2 == 0:
                self.hold = (i_value, q_value)
            else:
                word = bitrev(point // 2, 7)
                self.banks[self.bank][word] = self.hold
                self.banks[self.bank][word + 128] = (i_value, q_value)
        if position == SYMBOL - 1:
            completed = (self.bank, self.symbol)
            self.bank ^= 1
            self.symbol = (self.symbol + 1) & 0xFF
            self.position = 0
            return completed
        self.position = position + 1
        return None

    def job(self, bank, symbol, captured):
        buffer = self.banks[bank]
        if any(point is UNDEFINED for point in buffer):
            raise UndefinedBuffer("station %d symbol %d reads unwritten buffer points"
                                  % (self.number, symbol))
        real, imag = fft([p[0] for p in buffer], [p[1] for p in buffer], captured["fft_shift"])
        self.banks[bank] = list(zip(real.tolist(), imag.tolist()))

        train = captured["train_log2"] <= 8 and symbol % (1 << captured["train_log2"]) == 0
        start = captured["eq_init"] == 1 or not self.started
        self.started = True
        nibbles = []
        estimates = []
        for carrier in range(FFT_SIZE):
            y_r, y_i = int(real[carrier]), int(imag[carrier])
            known = train or carrier % REFERENCE_SPACING == REFERENCE_OFFSET
            a_sign, b_sign = known_value(carrier)
            raw_r = (a_sign * y_r + b_sign * y_i) >> 1
            raw_i = (a_sign * y_i - b_sign * y_r) >> 1
            if known and not (-32768 <= raw_r <= 32767 and -32768 <= raw_i <= 32767):
                raise OverflowError("raw channel estimate leaves 16 bits")
            h_r, h_i = self.channel[carrier]
            noise = self.noise[carrier]
            if start:
                h_r, h_i = (raw_r, raw_i) if known else (0, 0)
                noise = 1 << captured["noise_init"]
            elif known:
                d_r, d_i = raw_r - h_r, raw_i - h_i
                h_r += rounded_shift(d_r, captured["mu_h"])
                h_i += rounded_shift(d_i, captured["mu_h"])
                deviation = min(65535, abs(d_r) + abs(d_i))
                noise += rounded_shift(deviation - noise, captured["mu_n"])
            self.channel[carrier] = (h_r, h_i)
            self.noise[carrier] = noise
            weight = csi_weight(noise)
            z_r = y_r * h_r + y_i * h_i
            z_i = y_i * h_r - y_r * h_i
            nibbles.append(soft_bit(z_r, captured["soft_gain"], weight) & 0xF)
            nibbles.append(soft_bit(z_i, captured["soft_gain"], weight) & 0xF)
            estimates.append((y_r, y_i, h_r, h_i, noise, weight))
        return nibbles, estimates
