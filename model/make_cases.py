#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Test case generator for the chip testbench
# ============================================================================

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import back_end
import cordic
import figures
import host
import link
import memfile
import ratingen_model
import registers as reg
import stimulus as st

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASE_DIR = os.path.join(ROOT, "tests", "cases")
TAPS = ratingen_model.DEFAULT_TAPS
DELAY = (TAPS - 1) // 2
NCO_LSB_HZ = st.STATION_RATE / (1 << 20)
TNR_PERIOD_NS = 26.874
HOST_PERIOD_NS = 67.184
LEAD_IN_WORDS = 6
# Memory test selection (FFT0 and FFT1, bank A of every station) that a
# case with early symbol presets needs before its replay, and FFT2 and FFT3
# for bank B
BANK_A_MACROS = 0x018
BANK_B_MACROS = 0x060
# A preset to this position completes symbol 0 after 32 points
LATE_PRESET = back_end.SYMBOL - 32


def nco_word(offset_hz):
    return int(round(offset_hz / NCO_LSB_HZ))


def locked_offset(offset_hz):
    return nco_word(offset_hz) * NCO_LSB_HZ


def first_dec_frame(index):
    # accepted frame whose job completes decimated output `index` of a station
    # enabled from reset
    return DELAY + 15 + 16 * index


def st_ctrl(station, bits):
    return (reg.ST_CTRL + station, bits)


def build_stream(signals, packets, shapes=None, lead_in=LEAD_IN_WORDS):
    """signals: eight (I, Q) integer arrays; packets: frame -> packet bytes."""
    shapes = shapes or {}
    stream = link.Stream()
    stream.idle(lead_in)
    count = len(signals[0][0])
    for frame in range(count):
        samples = [(int(signals[s][0][frame]), int(signals[s][1][frame])) for s in range(8)]
        packet = packets.get(frame)
        shape = shapes.get(frame, {})
        stream.frame(samples, packet, length=shape.get("length", link.FRAME_SLOTS),
                     strobe=shape.get("strobe", True))
        if "gap" in shape:
            stream.idle(shape["gap"])
    return stream


def write_packet(writes):
    return link.packet_bytes(writes)


# ----------------------------------------------------------------------------
# Case: link
# ----------------------------------------------------------------------------

def case_link():
    frames = 320
    rng = st.generator(11)
    offsets = [40, -90, 150, -210, 60, 260, -30, 110]
    levels = [8192, 6000, 11000, 4000, 16000, 3000, 9000, 2500]
    signals = []
    for s in range(8):
        x = st.am_host(frames, offsets[s], levels[s], 0.4, 1000.0 + 300 * s, phase=0.7 * s)
        x += st.uniform_noise(frames, 200, rng)
        signals.append(st.quantize(x))

    # Gain codes step one code per sample (RATE 10), so that every packet
    # that changes the gain control shows on tnr_agc within a frame.
    packets = {
        0: write_packet([(reg.FE_REG + 3, 0x00A2), (reg.HOST_CTRL, 0x01FF)]),
        2: write_packet([(reg.NCO_FREQ + 1, 100), (reg.NCO_FREQ + 1, -100 & 0xFFFF),
                         st_ctrl(3, 0xB), (0x60, 0x1234), (0x51, 0xFFFF)]),
        4: link.packet_bytes([st_ctrl(0, 0x0)], corrupt_check=True),
        6: link.packet_bytes([], count=0),
        8: link.packet_bytes([st_ctrl(1, 0)] * 5, count=6),
        10: link.packet_bytes([st_ctrl(2, 0)], tag=0x33),
        12: write_packet([(reg.FE_REG + 2, 9000)]),
        14: write_packet([st_ctrl(4, 0x0)]),
        16: write_packet([st_ctrl(5, 0x0)]),
        30: write_packet([(reg.FE_REG + 2, 30000)]),
        36: write_packet([(reg.FE_REG + 4, 0), (reg.HOST_CTRL, 0x01FF), (0x20, 7), st_ctrl(6, 0xF),
                          st_ctrl(0, 0xB)]),
        50: write_packet([st_ctrl(6, 0x0), (reg.FE_REG + 2, 2000)]),
        70: write_packet([st_ctrl(6, 0xF), st_ctrl(2, 0xD), (reg.NCO_FREQ + 2, 1000)]),
        90: write_packet([(reg.FE_REG + 2, 11107), (reg.FE_REG + 3, 0x0062)]),
        120: write_packet([st_ctrl(0, 0xF), st_ctrl(3, 0xF), st_ctrl(2, 0xF)]),
        150: write_packet([(reg.FE_REG + 0, 0x1006), (reg.FE_REG + 1, 20000)]),
        200: write_packet([(reg.FE_REG + 3, 0x0002), (reg.HOST_CTRL, 0x03FF)]),
    }
    shapes = {
        14: {"length": 40},      # packet cut at slot 40, frame kept
        16: {"length": 49},      # strobe one byte early, check byte cut
        18: {"length": 20},      # short frame
        20: {"length": 1},       # two strobes in a row
        22: {"length": 32},      # strobe right after the payload
        25: {"strobe": False},   # strobe missing, alignment lost
        44: {"gap": 7},          # idle bytes between frames
        60: {"length": 31},      # payload one byte short
    }
    stream = build_stream(signals, packets, shapes)
    # Garbage before the first strobe is ignored without a count
    stream.words = [0x0A5, 0x05A, 0x0FF] + stream.words
    notes = {
        "accepted": frames - 4,
        "frame_errors": 5,
        "packet_errors": 6,
    }
    return stream, notes


# ----------------------------------------------------------------------------
# Case: carrier
# ----------------------------------------------------------------------------

CARRIER_OFFSETS = [50, -120, 230, -300, 180, 350, -75, 90]


def case_carrier():
    frames = 5600
    rng = st.generator(21)
    levels = [8192, 5000, 12000, 8192, 3000, 14000, 8192, 20000]
    tones = [800, 1500, 3000, 2200, 4000, 600, 5000, 1200]
    signals = []
    for s in range(8):
        x = st.am_host(frames, CARRIER_OFFSETS[s], levels[s], 0.3, tones[s], phase=0.9 * s - 2.0)
        x += rng.normal(0, 60, frames) + 1j * rng.normal(0, 60, frames)
        signals.append(st.quantize(x))

    # Stations 0 and 4 keep their carrier in the output, which shows the
    # offset removal after R3. Station 6 is switched off for 20 frames, which
    # empties its filter and CIC history, and two single-write packets change
    # envelope filter coefficients while the loops are locking.
    # The loop runs at KP 5 and KI 16, four times the default bandwidth, so
    # every NCO pulls in from zero frequency and locks within 1,130 frames.
    # Status packets come every 64 host periods, so that a replay can end
    # soon after its last frame.
    coefs = ratingen_model.default_coefficients(TAPS)
    packets = {
        0: write_packet([st_ctrl(0, 0x7), st_ctrl(4, 0x7), (reg.FE_REG + 0, 0x1005), (reg.HOST_CTRL, 0x01FF)]),
        60: write_packet([st_ctrl(6, 0x0)]),
        80: write_packet([st_ctrl(6, 0xF)]),
        600: write_packet([(reg.COEF + 10, (coefs[10] + 150) & 0xFFFF)]),
        602: write_packet([(reg.COEF + len(coefs) - 1, (coefs[-1] - 300) & 0xFFFF)]),
    }
    return build_stream(signals, packets), {}


# ----------------------------------------------------------------------------
# Case: regen
# ----------------------------------------------------------------------------

REGEN_STATIONS = {
    0: (8192, 0.5, 5000.0, 0.0),
    1: (8192, 0.9, 5000.0, 0.0),
    2: (4096, 0.5, 2500.0, -120.0),
    3: (16384, 0.5, 5000.0, 50.0),
    7: (8192, 0.5, 5000.0, 0.0),
}


def case_regen():
    frames = 4700
    rng = st.generator(31)
    signals = [None] * 8
    for s, (level, depth, tone, offset) in REGEN_STATIONS.items():
        x = st.am_host(frames, locked_offset(offset), level, depth, tone)
        signals[s] = st.quantize(x)

    # Full-scale noise, corner samples and a full-scale rotating tone
    signals[4] = st.full_scale_words(frames, rng)
    noise_i, noise_q = st.full_scale_words(frames, rng)
    noise_i[::7] = -32768
    noise_q[::7] = -32768
    noise_i[3::11] = 32767
    noise_q[3::11] = -32768
    signals[5] = (noise_i, noise_q)
    signals[6] = st.quantize(32767 * np.exp(1j * st.carrier_phase(frames, 1000.0)))

    # NCO preset on the known offsets. Station 7 keeps its host as reference
    # and sends no data packets. Stations 5 and 6 complete a short symbol 0
    # in frame 535 and stations 1 and 2 in frame 567, on a bank cleared by
    # the memory test. The soft-bit scale is set for each pair through
    # NOISE_INIT (5 for the full-scale inputs, 1 for the small residual of
    # the regenerated hosts), so that neither pair's soft bits are all zero
    # or all limited.
    packets = {
        0: write_packet([(reg.NCO_FREQ + s, nco_word(REGEN_STATIONS[s][3]) & 0xFFFF) for s in (2, 3)]
                        + [st_ctrl(7, 0x7), (reg.HOST_CTRL, 0x017F), (reg.BE_REG, 0x5328)]),
        1: write_packet([(reg.SYM_POS + 5, LATE_PRESET), (reg.SYM_POS + 6, LATE_PRESET),
                         (reg.SYM_POS + 1, LATE_PRESET - 2), (reg.SYM_POS + 2, LATE_PRESET - 2)]),
        545: write_packet([(reg.BE_REG, 0x1328)]),
    }
    return build_stream(signals, packets), {"cleared": BANK_A_MACROS}


# ----------------------------------------------------------------------------
# Case: ofdm
# ----------------------------------------------------------------------------

OFDM_OFFSETS = [50, -120, 230, -300, 180, 350, -75, 90]
OFDM_PRESETS = [0, 3, 6, 9, 12, 14, 5, 10]
OFDM_LEVELS = [8192, 7000, 9000, 8192, 7500, 10000, 8192, 7500]


def ofdm_cells(symbols, rng):
    cells = []
    for number in range(symbols):
        values = np.zeros(back_end.FFT_SIZE, dtype=complex)
        data = st.qam_cells(back_end.FFT_SIZE, 4, rng)
        for carrier in range(back_end.FFT_SIZE):
            known = number % 16 == 0 or carrier % 16 == 8
            if known:
                a_sign, b_sign = back_end.known_value(carrier)
                values[carrier] = a_sign + 1j * b_sign
            else:
                values[carrier] = data[carrier]
        cells.append(values)
    return cells


def ofdm_station(frames, offset, level, preset, rng, ofdm_rms, noise_rms, depth=0.3, tone=2000.0):
    # Position 0 of symbol 0 is decimated sample -preset, and that sample
    # is centred 4 decimated samples before the symbol's own start, which
    # puts the transform window 4.5 samples inside the cyclic prefix.
    start = 16 * (4 - preset)
    symbols = (frames - start) // (st.SYMBOL * st.DECIMATION) + 1
    cells = ofdm_cells(symbols, rng)
    amplitude = ofdm_rms / np.sqrt(2.0 * back_end.FFT_SIZE) * back_end.FFT_SIZE
    waveform = st.ofdm_symbols(cells, amplitude)
    body = np.zeros(frames, dtype=complex)
    if start >= 0:
        body[start:] = waveform[:frames - start]
    else:
        body[:] = waveform[-start:frames - start]
    carrier = st.am_host(frames, locked_offset(offset), level, depth, tone)
    rotation = np.exp(1j * st.carrier_phase(frames, locked_offset(offset)))
    x = carrier + body * rotation
    x += rng.normal(0, noise_rms, frames) + 1j * rng.normal(0, noise_rms, frames)
    return st.quantize(x), cells


def ofdm_packets(offsets, presets):
    # Writes that station 0 reads in the frame of the packet come first, so
    # that they reach its job whatever the apply offsets. The noise estimate
    # starts lower (NOISE_INIT 4) and the lock limit is wider (16.5 degrees)
    # because the digital sidebands modulate the carrier phase.
    writes = [(reg.NCO_FREQ, nco_word(offsets[0]) & 0xFFFF), (reg.FE_REG + 1, 12000),
              (reg.BE_REG, 0x4328)]
    writes += [(reg.NCO_FREQ + s, nco_word(offsets[s]) & 0xFFFF) for s in range(1, 8)]
    writes += [(reg.SYM_POS + s, presets[s]) for s in range(8)]
    return {index: write_packet(writes[5 * index:5 * index + 5]) for index in range((len(writes) + 4) // 5)}


def case_ofdm():
    frames = first_dec_frame(2 * st.SYMBOL - 1) + 40
    rng = st.generator(41)
    signals = []
    cells = []
    for s in range(8):
        signal, station_cells = ofdm_station(frames, OFDM_OFFSETS[s], OFDM_LEVELS[s], OFDM_PRESETS[s], rng,
                                             ofdm_rms=1200.0, noise_rms=80.0)
        signals.append(signal)
        cells.append(station_cells)
    packets = ofdm_packets(OFDM_OFFSETS, OFDM_PRESETS)
    return build_stream(signals, packets), {"cells": cells}


# ----------------------------------------------------------------------------
# Case: workload
# ----------------------------------------------------------------------------

AXIS_LEVEL = 8000
AGC_REF = 9643
SECOND_PRESET_FRAME = 830


def workload_signals(rng, frames, start):
    # Full-scale noise with a short OFDM symbol under it, one per station
    signals = []
    for s in range(8):
        cells = ofdm_cells(2, rng)
        amplitude = 3000.0 / np.sqrt(2.0 * back_end.FFT_SIZE) * back_end.FFT_SIZE
        waveform = st.ofdm_symbols(cells, amplitude)
        body = waveform[-start:frames - start]
        noise = st.uniform_noise(frames, 30000.0, rng)
        signals.append(st.quantize(body + noise))
    return signals


def case_workload():
    # Every station is preset to complete a short symbol 0 in the same round,
    # so the eight jobs queue back to back while the front end works on
    # full-scale noise in every station, each loop closed and acquiring.
    # Symbol 0 of the OFDM starts 4 decimated samples before the preset
    # position, as in the ofdm case. Every station takes an NCO preset after
    # the symbol presets, consumed by the station's own job. REF, DB and RATE
    # are those of the agc_step case, so the gain codes keep moving.
    completion = first_dec_frame(st.SYMBOL - 1 - LATE_PRESET)
    frames = completion + 880
    start = 16 * (4 - LATE_PRESET)
    signals = workload_signals(st.generator(51), frames, start)

    writes = [(reg.FE_REG + 2, AGC_REF), (reg.FE_REG + 3, 0x0043)]
    writes += [(reg.SYM_POS + s, LATE_PRESET) for s in range(8)] + [(reg.HOST_CTRL, 0x01FF)]
    writes += [(reg.NCO_FREQ + s, nco_word(OFDM_OFFSETS[s]) & 0xFFFF) for s in range(8)]
    packets = {index: write_packet(writes[5 * index:5 * index + 5]) for index in range((len(writes) + 4) // 5)}

    # A second late preset on stations 2 and 3 completes their symbol 1 in
    # normal mode, from the estimates that symbol 0 left in EQ1
    packets[SECOND_PRESET_FRAME] = write_packet([(reg.SYM_POS + s, LATE_PRESET) for s in (2, 3)])
    return build_stream(signals, packets), {"cleared": BANK_A_MACROS | BANK_B_MACROS}


# ----------------------------------------------------------------------------
# Case: agc_step
# ----------------------------------------------------------------------------

def case_agc_step():
    # The workload of release 1.0, kept for its station 7: stations 0 to 6 on
    # the same noise and presets, with the eight jobs queued at once.
    completion = first_dec_frame(st.SYMBOL - 1 - LATE_PRESET)
    frames = completion + 880
    start = 16 * (4 - LATE_PRESET)
    signals = workload_signals(st.generator(51), frames, start)

    # Station 7 runs with its loop open and no NCO preset, so its phase stays
    # 0 and R1 leaves its samples where they are. From frame 1 it carries a
    # constant sample on the positive Q axis, whose magnitude puts the AGC
    # level one above the upper edge of the dead band (REF 9,643, DB 3), so
    # its gain code must fall by one code every 64 samples (RATE 4). Frame 0,
    # which runs before the packet applies, has a zero phase error, so the
    # loop leaves the NCO at rest.
    signals[7] = (np.zeros(frames, dtype=np.int64), np.full(frames, AXIS_LEVEL, dtype=np.int64))
    signals[7][0][0] = 1000
    signals[7][1][0] = 0
    x_r1, y_r1 = cordic.rotate_scalar(0, AXIS_LEVEL, 0)
    assert x_r1 == 0 and cordic.vector_scalar(x_r1, y_r1)[0] >> 1 == AGC_REF + (AGC_REF >> 3) + 1

    writes = [st_ctrl(7, 0xD), (reg.FE_REG + 2, AGC_REF), (reg.FE_REG + 3, 0x0043)]
    writes += [(reg.SYM_POS + s, LATE_PRESET) for s in range(8)] + [(reg.HOST_CTRL, 0x01FF)]
    writes += [(reg.NCO_FREQ + s, nco_word(OFDM_OFFSETS[s]) & 0xFFFF) for s in range(7)]
    packets = {index: write_packet(writes[5 * index:5 * index + 5]) for index in range((len(writes) + 4) // 5)}
    packets[SECOND_PRESET_FRAME] = write_packet([(reg.SYM_POS + s, LATE_PRESET) for s in (2, 3)])
    return build_stream(signals, packets), {"cleared": BANK_A_MACROS | BANK_B_MACROS}


CASES = {
    "link": case_link,
    "carrier": case_carrier,
    "regen": case_regen,
    "ofdm": case_ofdm,
    "workload": case_workload,
    "agc_step": case_agc_step,
}


# ----------------------------------------------------------------------------
# Expected outputs
# ----------------------------------------------------------------------------

def status_at_least(result, words):
    # Status intervals that surely end while the stream runs, with 10% spare
    starts = result.link.frame_starts + [len(words)]
    periods = 0.0
    for index, word in enumerate(result.host_ctrl):
        span = (starts[index + 1] - starts[index]) * TNR_PERIOD_NS / HOST_PERIOD_NS
        periods += span / host.status_interval(word)
    return max(1, int(0.9 * periods))


def write_case(name, stream, result, cleared):
    directory = os.path.join(CASE_DIR, name)
    words = stream.words
    memfile.write_words(os.path.join(directory, "tnr.mem"), words, 3,
                        "case %s, tuner words {tnr_frame, tnr_data}" % name)
    total_packets = 0
    for station in range(8):
        nibbles = [n for packet in result.packets[station] for n in packet]
        total_packets += len(result.packets[station])
        memfile.write_words(os.path.join(directory, "host_s%d.mem" % station), nibbles, 1,
                            "case %s, data packet nibbles of station %d" % (name, station), count_line=True)
    completions = []
    for station in range(8):
        for symbol in result.symbols[station]:
            if (result.host_ctrl[symbol["frame"]] >> station) & 1:
                completions.append((station << 28) | symbol["frame"])
    memfile.write_words(os.path.join(directory, "symbols.mem"), completions, 8,
                        "case %s, {station, frame} completing each data packet's symbol, per station in order"
                        % name, count_line=True)
    memfile.write_words(os.path.join(directory, "lock.mem"), result.lock, 2,
                        "case %s, carrier lock flags after each accepted frame" % name, count_line=True)
    memfile.write_words(os.path.join(directory, "agc.mem"), result.agc, 12,
                        "case %s, gain code vector after each round" % name, count_line=True, count_digits=12)
    decimated = []
    order = []
    for station in range(8):
        for frame, i_value, q_value in result.decimated[station]:
            order.append((frame, station, i_value, q_value))
    order.sort()
    for frame, station, i_value, q_value in order:
        decimated.append((station << 32) | ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF))
    memfile.write_words(os.path.join(directory, "dec.mem"), decimated, 9,
                        "case %s, decimated samples {station, I, Q} in output order" % name, count_line=True)
    expect = [
        result.link.accepted,
        result.link.dropped,
        result.link.frame_errors,
        result.link.packet_errors,
        status_at_least(result, words),
        result.link.packets_valid,
        total_packets,
        result.lock[-1] if result.lock else 0,
        TAPS,
        len(words),
        len(result.link.frame_starts),
        cleared,
    ]
    memfile.write_words(os.path.join(directory, "expect.mem"), expect, 8,
                        "case %s, figures [0] accepted [1] dropped [2] frame errors [3] packet errors "
                        "[4] status packets at least [5] packets applied [6] data packets [7] lock flags "
                        "[8] ENV_TAPS [9] tuner words [10] frame strobes [11] macros to clear" % name)
    return expect


def directory_size(path):
    total = 0
    for folder, _, files in os.walk(path):
        for file_name in files:
            total += os.path.getsize(os.path.join(folder, file_name))
    return total


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    for name in args.cases:
        started = time.time()
        stream, notes = CASES[name]()
        cleared = notes.get("cleared", 0)
        chip = ratingen_model.Chip(taps=TAPS, cleared=cleared)
        result = chip.run(stream.words, keep_trace=True)
        expect = write_case(name, stream, result, cleared)
        packets = [len(result.packets[s]) for s in range(8)]
        print("%-9s %5d frames accepted, %d dropped, %d frame errors, %d packet errors, data packets %s, "
              "lock %02x, %.0f kB, %.1f s"
              % (name, expect[0], expect[1], expect[2], expect[3], packets, expect[7],
                 directory_size(os.path.join(CASE_DIR, name)) / 1024.0, time.time() - started))
        for key, position in (("frame_errors", 2), ("packet_errors", 3), ("accepted", 0)):
            if key in notes and notes[key] != expect[position]:
                raise SystemExit("case %s: %s is %d, the case was built for %d"
                                 % (name, key, expect[position], notes[key]))
        for line in figures.report(name, result, notes):
            print("          " + line)
    print("tests/cases: %.1f MB" % (directory_size(CASE_DIR) / 1e6))


if __name__ == "__main__":
    main()
