# ============================================================================
# front_end.py
# Carrier recovery, regeneration and decimation of eight stations
# ============================================================================

import numpy as np

import cordic
import registers as reg

STATIONS = 8
PHASE_MASK = (1 << 24) - 1
FREQ_LIMIT = 1 << 27
LOCK_MAX = 1023
LOCK_STEP_DOWN = 4
GAIN_RESET = 0x8000
CIC_RATIO = 16
INTEGRATOR_MASK = (1 << 30) - 1
COMB_MASK = (1 << 22) - 1
OUTPUT_SCALE = 19898
S18_MIN = -(1 << 17)
S18_MAX = (1 << 17) - 1


def sat16(values):
    return np.clip(values, -32768, 32767)


def agc_vector(gains):
    word = 0
    for station in range(STATIONS):
        word |= ((int(gains[station]) >> 10) & 0x3F) << (6 * station)
    return word


class CarrierRecovery:
    """Front half of every job: R1, V, loop filter, lock and AGC, per frame."""

    def __init__(self):
        self.theta = [0] * STATIONS
        self.freq = [0] * STATIONS
        self.lock_count = [0] * STATIONS
        self.lock = [False] * STATIONS
        self.gain = [GAIN_RESET] * STATIONS
        self.nco_pending = [False] * STATIONS

    def job(self, samples, regs, nco_loads):
        shift_p = regs.fe_reg[0] & 0x1F
        shift_i = (regs.fe_reg[0] >> 8) & 0x1F
        lock_threshold = regs.fe_reg[1]
        reference = regs.fe_reg[2]
        dead_band = regs.fe_reg[3] & 0xF
        step = 1 << ((regs.fe_reg[3] >> 4) & 0xF)
        high = reference + (reference >> dead_band)
        low = reference - (reference >> dead_band)
        for station in nco_loads:
            self.nco_pending[station] = True

        records = []
        for station, (x_i, x_q) in enumerate(samples):
            control = regs.st_ctrl[station]
            enable = bool(control & reg.EN)

            # R1 and envelope
            theta18 = self.theta[station] >> 6
            x_r1, y_r1 = cordic.rotate_scalar(x_i, x_q, -theta18)
            envelope = min(32767, max(-32768, (3 * x_r1 + 4) >> 3))

            # V: phase error and magnitude
            magnitude, _, error = cordic.vector_scalar(x_r1, y_r1)

            # Loop filter and NCO
            if self.nco_pending[station]:
                freq0 = regs.nco_freq[station] << 12
                self.nco_pending[station] = False
            else:
                freq0 = self.freq[station]
            applied = error if control & reg.LOOP_EN else 0
            if enable:
                freq = min(FREQ_LIMIT - 1, max(-FREQ_LIMIT, freq0 + ((applied << 14) >> shift_i)))
                proportional = (applied << 6) >> shift_p
                self.theta[station] = (self.theta[station] + (freq >> 8) + proportional) & PHASE_MASK
                self.freq[station] = freq
            else:
                self.freq[station] = freq0

            # Lock detector
            if enable:
                if -lock_threshold <= error <= lock_threshold:
                    count = min(self.lock_count[station] + 1, LOCK_MAX)
                else:
                    count = max(self.lock_count[station] - LOCK_STEP_DOWN, 0)
                self.lock_count[station] = count
                if count == LOCK_MAX:
                    self.lock[station] = True
                elif count < 512:
                    self.lock[station] = False
            else:
                self.lock_count[station] = 0
                self.lock[station] = False

            # Gain control
            if enable and control & reg.AGC_EN:
                level = magnitude >> 1
                if level > high:
                    self.gain[station] = max(self.gain[station] - step, 0)
                elif level < low:
                    self.gain[station] = min(self.gain[station] + step, 65535)

            records.append((theta18, envelope, enable, error, magnitude))
        return records


def fir_taps(coef, taps):
    return np.array([coef[min(k, taps - 1 - k)] for k in range(taps)], dtype=np.int64)


def regenerate(x_i, x_q, theta18, envelope, regen, coef_index, coef_sets, taps):
    """Back half of the jobs of one enabled run of one station.

    Arrays are indexed by the run index i (jobs since the station was
    enabled). Returns the decimated outputs as (run index, I, Q) and the
    internal sequences for figures.
    """
    delay = (taps - 1) // 2
    count = len(x_i)
    if count <= delay:
        return [], {}

    # Envelope filter, one convolution per coefficient set in use
    filtered = np.zeros(count, dtype=np.int64)
    for index in np.unique(coef_index):
        full = np.convolve(envelope, fir_taps(coef_sets[index], taps))[:count]
        chosen = coef_index == index
        filtered[chosen] = full[chosen]
    filtered = sat16((filtered + (1 << 18)) >> 19)

    # R2 remodulation on the delayed phase
    back = slice(delay, count)
    delayed_phase = theta18[:count - delay]
    x_r2, y_r2 = cordic.rotate(filtered[back], np.zeros(count - delay, dtype=np.int64), delayed_phase)
    x_r2 = np.where(regen[back], x_r2, 0)
    y_r2 = np.where(regen[back], y_r2, 0)
    diff_i = x_i[:count - delay] - x_r2
    diff_q = x_q[:count - delay] - y_r2

    # R3 derotation
    w_i, w_q = cordic.rotate(diff_i, diff_q, (-delayed_phase) & cordic.ANGLE_MASK)
    w_i = np.clip(w_i, S18_MIN, S18_MAX)
    w_q = np.clip(w_q, S18_MIN, S18_MAX)

    # CIC decimator
    outputs = []
    decimated = {}
    for name, w in (("i", w_i), ("q", w_q)):
        stage = w
        for _ in range(3):
            stage = np.cumsum(stage) & INTEGRATOR_MASK
        picks = np.arange(CIC_RATIO - 1, len(stage), CIC_RATIO)
        comb = (stage[picks] >> 8) & COMB_MASK
        for _ in range(3):
            comb = np.diff(comb, prepend=0) & COMB_MASK
        comb = cordic.signed(comb, 22)
        decimated[name] = sat16((comb * OUTPUT_SCALE + (1 << 18)) >> 19)
        decimated["picks"] = picks
    for k, pick in enumerate(decimated["picks"]):
        outputs.append((int(pick + delay), int(decimated["i"][k]), int(decimated["q"][k])))

    trace = {"r_i": x_r2, "r_q": y_r2, "y_i": diff_i, "y_q": diff_q,
             "w_i": w_i, "w_q": w_q, "b": filtered}
    return outputs, trace
