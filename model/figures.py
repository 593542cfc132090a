# ============================================================================
# figures.py
# Model figures: host cancellation, offset removal, soft-bit errors
# ============================================================================

import math

import numpy as np

import back_end
import stimulus as st

SETTLE_SAMPLES = 2048
OFFSET_WINDOW = 64
DATA_CARRIERS = [k for k in range(60, 111)] + [256 - k for k in range(60, 111)]


def back_half(result, station):
    """Concatenated back-half trace of the last enabled run of a station."""
    runs = result.traces[station]
    if not runs:
        return None
    return runs[-1][1]


def cancellation(result, station, level, depth):
    trace = back_half(result, station)
    residual = trace["y_i"][-SETTLE_SAMPLES:] + 1j * trace["y_q"][-SETTLE_SAMPLES:]
    power = float(np.mean(np.abs(residual.astype(complex)) ** 2))
    carrier_db = 10 * math.log10(power / level ** 2)
    sideband_db = 10 * math.log10(power / (depth ** 2 * level ** 2 / 2))
    return carrier_db, sideband_db


def residual_offset(result, station):
    samples = result.decimated[station][-OFFSET_WINDOW:]
    values = np.array([complex(i, q) for _, i, q in samples])
    phase = np.unwrap(np.angle(values))
    slope = np.polyfit(np.arange(len(phase)), phase, 1)[0]
    return slope / (2 * math.pi) * st.OFDM_RATE, math.degrees(float(np.mean(phase)))


def soft_errors(result, station, cells, number):
    for symbol in result.symbols[station]:
        if symbol["number"] != number:
            continue
        sent = cells[number]
        errors = 0
        erasures = 0
        checked = 0
        for carrier in DATA_CARRIERS:
            for index, sent_part in ((2 * carrier, sent[carrier].real), (2 * carrier + 1, sent[carrier].imag)):
                soft = symbol["nibbles"][index]
                soft = soft - 16 if soft & 8 else soft
                errors += int(soft * sent_part < 0)
                erasures += int(soft == 0)
                checked += 1
        return errors, erasures, checked
    return None


def report(name, result, notes):
    lines = []
    if name == "regen":
        import make_cases
        for station, (level, depth, tone, offset) in sorted(make_cases.REGEN_STATIONS.items()):
            carrier_db, sideband_db = cancellation(result, station, level, depth)
            lines.append("station %d: host %.0f %% at %.0f Hz, offset %.0f Hz: residual %.1f dBc, "
                         "sidebands %.1f dB" % (station, 100 * depth, tone, offset, carrier_db, sideband_db))
        envelope = int(np.abs(result.envelope).max())
        difference = max(int(np.abs(back_half(result, s)["y_i"]).max()) for s in range(8))
        lines.append("largest envelope %d, largest difference component %d" % (envelope, difference))
    if name == "carrier":
        import make_cases
        for station in (0, 4):
            hertz, degrees = residual_offset(result, station)
            offset = make_cases.CARRIER_OFFSETS[station]
            tracked = result.recovery.freq[station] * st.STATION_RATE / 2.0 ** 32
            lines.append("station %d at %+.0f Hz: NCO integrator %+.3f Hz, output drift after R3 %+.3f Hz "
                         "over %d decimated samples, mean phase %+.2f deg"
                         % (station, offset, tracked, hertz, OFFSET_WINDOW, degrees))
    if name == "ofdm":
        for station in range(8):
            figures = []
            for number in (0, 1):
                outcome = soft_errors(result, station, notes["cells"][station], number)
                if outcome is not None:
                    figures.append("symbol %d: %d wrong, %d zero of %d" % ((number,) + outcome))
            lines.append("station %d soft bits on data carriers, %s" % (station, "; ".join(figures)))
    return lines
