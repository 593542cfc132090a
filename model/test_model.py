#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-checks of the reference model
# ============================================================================

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import back_end
import cordic
import front_end
import host
import link
import memfile
import ratingen_model
import registers as reg
import stimulus as st

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

QUIET = [(0, 0)] * 8


def frames_of(count, samples=QUIET):
    return [list(samples) for _ in range(count)]


def stream_of(frame_list, packets=None, shapes=None):
    packets = packets or {}
    shapes = shapes or {}
    stream = link.Stream()
    stream.idle(3)
    for index, samples in enumerate(frame_list):
        shape = shapes.get(index, {})
        stream.frame(samples, packets.get(index), length=shape.get("length", 50),
                     strobe=shape.get("strobe", True))
    return stream


def station_run(offset_hz, frames, control, level=8192, depth=0.0, tone=5000.0, preset=False):
    signals = []
    for s in range(8):
        x = st.am_host(frames, offset_hz if s == 0 else 0.0, level if s == 0 else 0, depth, tone)
        signals.append(st.quantize(x))
    samples = [[(int(signals[s][0][f]), int(signals[s][1][f])) for s in range(8)] for f in range(frames)]
    writes = [(reg.ST_CTRL, control)]
    if preset:
        writes.append((reg.NCO_FREQ, int(round(offset_hz * (1 << 20) / st.STATION_RATE)) & 0xFFFF))
    stream = stream_of(samples, {0: link.packet_bytes(writes)})
    return ratingen_model.Chip().run(stream.words, keep_trace=True)


# ----------------------------------------------------------------------------
# Check sequences and known values
# ----------------------------------------------------------------------------

def test_crc8_check_value():
    assert link.crc8(b"123456789") == 0xF4
    example = [0x5A, 0x02, 0x50, 0x09, 0xFF, 0x02, 0x00, 0x07] + [0] * 9
    assert link.crc8(example) == 0x4C
    assert link.packet_bytes([(0x50, 0x09FF), (0x02, 0x0007)]) == example + [0x4C]


def test_crc16_check_value():
    assert host.crc16_bytes(b"123456789") == 0x29B1
    packet = host.data_packet(3, 0x41, [5] * 512)
    assert len(packet) == host.DATA_NIBBLES and host.check_packet(packet)
    assert len(host.status_packet(0, 0, 0, 0, 0, 0)) == host.STATUS_NIBBLES


def test_known_sequence():
    bits = []
    for carrier in range(8):
        bits += [back_end.KNOWN_A[carrier], back_end.KNOWN_B[carrier]]
    assert "".join(str(b) for b in bits) == "0000011110111110"
    assert back_end.known_value(0) == (1, 1) and back_end.known_value(2) == (1, -1)


def test_twiddle_rom():
    assert back_end.ROM[0] == 16384 and back_end.ROM[32] == 11585 and back_end.ROM[64] == 0
    import fft_twiddle
    assert fft_twiddle.quarter_cosine() == back_end.ROM
    for exponent in range(128):
        assert fft_twiddle.twiddle(exponent) == back_end.twiddle(exponent)


def test_default_coefficients():
    import env_coeffs
    coefs, total, _ = env_coeffs.design(65)
    full = front_end.fir_taps(coefs, 65)
    # round(2^19 / (0.375 K^2)); the front-end chapter prints 515,562
    assert int(full.sum()) == total == round((1 << 19) / (0.375 * cordic.GAIN ** 2)) == 515558
    assert list(full) == list(full[::-1])


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_cordic_rotation_and_vectoring():
    rng = np.random.RandomState(5)
    x = rng.randint(-32768, 32768, 400)
    y = rng.randint(-32768, 32768, 400)
    angle = rng.randint(0, 1 << 18, 400)
    rx, ry = cordic.rotate(x, y, angle)
    mx, my, mz = cordic.vector(x, y)
    for k in range(400):
        assert cordic.rotate_scalar(int(x[k]), int(y[k]), int(angle[k])) == (rx[k], ry[k])
        assert cordic.vector_scalar(int(x[k]), int(y[k])) == (mx[k], my[k], mz[k])
        exact = complex(x[k], y[k]) * cordic.GAIN * np.exp(2j * np.pi * angle[k] / (1 << 18))
        # angle table rounding leaves a few LSB of 2^-18 turn at full scale
        assert abs(rx[k] - exact.real) < 8 and abs(ry[k] - exact.imag) < 8
        phase = math.atan2(y[k], x[k]) / (2 * math.pi) * (1 << 18)
        assert abs((mz[k] - phase + (1 << 17)) % (1 << 18) - (1 << 17)) < 6
        assert abs(mx[k] - cordic.GAIN * abs(complex(x[k], y[k]))) < 3


def test_fft_matches_dft():
    rng = np.random.RandomState(7)
    real = rng.randint(-3000, 3000, 256)
    imag = rng.randint(-3000, 3000, 256)
    order = [back_end.bitrev(n, 8) for n in range(256)]
    buffer_r = np.zeros(256, dtype=np.int64)
    buffer_i = np.zeros(256, dtype=np.int64)
    buffer_r[order] = real
    buffer_i[order] = imag
    out_r, out_i = back_end.fft(buffer_r, buffer_i, 8)
    exact = np.fft.fft(real + 1j * imag) / 256
    assert np.max(np.abs(out_r - exact.real)) <= 2 and np.max(np.abs(out_i - exact.imag)) <= 2


# ----------------------------------------------------------------------------
# Link and configuration
# ----------------------------------------------------------------------------

def test_corrupted_packet_rejected():
    packets = {0: link.packet_bytes([(reg.ST_CTRL, 0)], corrupt_check=True),
               2: link.packet_bytes([(reg.ST_CTRL + 1, 0)])}
    received = link.Receiver().run(stream_of(frames_of(4), packets).words)
    assert received.packet_errors == 1 and received.packets_valid == 1
    attached = [packet for _, packet in received.frames]
    assert attached == [None, None, None, [(reg.ST_CTRL + 1, 0)]]


def test_frame_errors():
    shapes = {1: {"length": 20}, 3: {"length": 49}, 5: {"strobe": False}, 7: {"length": 40}}
    packets = {3: link.packet_bytes([(reg.ST_CTRL, 0)]), 7: link.packet_bytes([(reg.ST_CTRL, 0)])}
    received = link.Receiver().run(stream_of(frames_of(10), packets, shapes).words)
    assert received.frame_errors == 2
    assert received.packet_errors == 2
    assert received.accepted == 8
    assert all(packet is None for _, packet in received.frames)


def test_packet_lost_when_frame_dropped():
    packets = {0: link.packet_bytes([(reg.ST_CTRL, 0)]), 1: link.packet_bytes([(reg.ST_CTRL, 1)])}
    received = link.Receiver(room=lambda index: index != 1).run(stream_of(frames_of(3), packets).words)
    assert received.dropped == 1 and received.packet_errors == 1
    assert [packet for _, packet in received.frames] == [None, [(reg.ST_CTRL, 1)]]


def test_configuration_applies_from_next_frame():
    # Gain steps one code per sample, and AGC_EN of station 2 is cleared by a
    # packet in frame 20, so its code must freeze from frame 21 on.
    level = [(2000, 0)] * 8
    packets = {0: link.packet_bytes([(reg.FE_REG + 3, 0x00A2)]),
               20: link.packet_bytes([(reg.ST_CTRL + 2, 0xB)])}
    result = ratingen_model.Chip().run(stream_of(frames_of(40, level), packets).words)
    codes = [(vector >> 12) & 0x3F for vector in result.agc]
    assert codes[20] != codes[19] and codes[21] == codes[20] and codes[39] == codes[20]
    assert (result.agc[39] & 0x3F) != (result.agc[20] & 0x3F)


# ----------------------------------------------------------------------------
# Front end figures
# ----------------------------------------------------------------------------

def test_offset_station_centred():
    result = station_run(50.0, 4200, 0x7)
    samples = result.decimated[0][-64:]
    values = np.array([complex(i, q) for _, i, q in samples])
    phase = np.unwrap(np.angle(values))
    drift_hz = np.polyfit(np.arange(64), phase, 1)[0] / (2 * math.pi) * st.OFDM_RATE
    assert abs(drift_hz) < 1.0
    assert abs(math.degrees(np.mean(phase))) < 2.0
    assert abs(np.mean(values.real) - 8192) < 100


def test_host_cancellation():
    for tone, limit in ((5000.0, -20.0), (2500.0, -30.0)):
        result = station_run(0.0, 1500, 0xF, depth=0.5, tone=tone, preset=True)
        trace = result.traces[0][-1][1]
        residual = trace["y_i"][-512:] + 1j * trace["y_q"][-512:]
        level = 10 * math.log10(np.mean(np.abs(residual) ** 2) / 8192 ** 2)
        assert level < limit, "residual host %.1f dBc at %.0f Hz" % (level, tone)


# ----------------------------------------------------------------------------
# Committed case files
# ----------------------------------------------------------------------------

def test_case_files_consistent():
    cases = sorted(os.listdir(CASE_DIR))
    assert cases
    for case in cases:
        folder = os.path.join(CASE_DIR, case)
        expect = memfile.read_words(os.path.join(folder, "expect.mem"))
        packets = 0
        for station in range(8):
            words = memfile.read_words(os.path.join(folder, "host_s%d.mem" % station))
            assert words[0] == len(words) - 1 and words[0] % host.DATA_NIBBLES == 0, case
            for start in range(1, len(words), host.DATA_NIBBLES):
                packet = words[start:start + host.DATA_NIBBLES]
                assert host.check_packet(packet) and packet[1] == station, (case, station)
                packets += 1
        assert packets == expect[6], case
        vectors = memfile.read_words(os.path.join(folder, "agc.mem"))
        assert vectors[0] == len(vectors) - 1 == expect[0], case
        words = memfile.read_words(os.path.join(folder, "tnr.mem"))
        assert len(words) == expect[9] and max(words) <= 0x1FF, case
        assert sum(1 for word in words if word & link.FRAME_BIT) == expect[10], case


# ----------------------------------------------------------------------------
# Fault injection, to see the checks fail
# ----------------------------------------------------------------------------

def _patch(module, name, replacement):
    setattr(module, name, replacement)


def _fault_crc():
    original = link.crc8
    _patch(link, "crc8", lambda data: original(data) ^ 0x01)


def _fault_crc16():
    original = host.crc16_nibbles
    _patch(host, "crc16_nibbles", lambda nibbles: original(nibbles) ^ 0x8000)


def _fault_known():
    back_end.KNOWN_A[3] ^= 1


def _fault_twiddle():
    back_end.ROM[5] += 1


def _fault_fft():
    original = back_end.fft
    _patch(back_end, "fft", lambda real, imag, shift: original(real, imag, shift - 1))


def _fault_coefficients():
    original = front_end.fir_taps

    def wrong(coef, taps):
        full = original(coef, taps)
        full[0] += 1
        return full
    _patch(front_end, "fir_taps", wrong)


def _fault_cordic():
    cordic.ANGLES[2] += 40


def _fault_check_byte():
    original = link.packet_bytes
    _patch(link, "packet_bytes", lambda writes, count=None, tag=link.PACKET_TAG, corrupt_check=False:
           original(writes, count, tag))


def _fault_payload():
    link.PAYLOAD_SLOTS = 30


def _fault_attach():
    original = link.Receiver.run

    def late(self, words):
        result = original(self, words)
        packets = [None] + [packet for _, packet in result.frames[:-1]]
        result.frames = [(samples, packet) for (samples, _), packet in zip(result.frames, packets)]
        return result
    _patch(link.Receiver, "run", late)


def _fault_room():
    original = link.Receiver.__init__
    _patch(link.Receiver, "__init__", lambda self, room=None: original(self))


def _fault_regeneration():
    original = front_end.regenerate

    def wrong(x_i, x_q, theta18, envelope, regen, *rest):
        return original(x_i, x_q, theta18, envelope, np.zeros_like(regen), *rest)
    front_end.regenerate = wrong
    ratingen_model.front_end.regenerate = wrong


def _fault_derotation():
    original = front_end.regenerate

    def wrong(x_i, x_q, theta18, *rest):
        return original(x_i, x_q, np.zeros_like(theta18), *rest)
    front_end.regenerate = wrong
    ratingen_model.front_end.regenerate = wrong


def _fault_case_file():
    original = memfile.read_words

    def wrong(path):
        words = original(path)
        if path.endswith("host_s3.mem") and len(words) > 600:
            words[600] ^= 1
        return words
    memfile.read_words = wrong


# Each fault and the check that must catch it
FAULTS = {
    "crc": (_fault_crc, "test_crc8_check_value"),
    "crc16": (_fault_crc16, "test_crc16_check_value"),
    "known": (_fault_known, "test_known_sequence"),
    "twiddle": (_fault_twiddle, "test_twiddle_rom"),
    "fft": (_fault_fft, "test_fft_matches_dft"),
    "coefficients": (_fault_coefficients, "test_default_coefficients"),
    "cordic": (_fault_cordic, "test_cordic_rotation_and_vectoring"),
    "check-byte": (_fault_check_byte, "test_corrupted_packet_rejected"),
    "payload": (_fault_payload, "test_frame_errors"),
    "attach": (_fault_attach, "test_configuration_applies_from_next_frame"),
    "room": (_fault_room, "test_packet_lost_when_frame_dropped"),
    "regeneration": (_fault_regeneration, "test_host_cancellation"),
    "derotation": (_fault_derotation, "test_offset_station_centred"),
    "case-file": (_fault_case_file, "test_case_files_consistent"),
}


def run_tests():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = []
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failures.append(name)
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
        else:
            print("ok   %s" % name)
    print("%d passed, %d failed" % (len(tests) - len(failures), len(failures)))
    return failures


def run_faults():
    # One process per fault, so that no patch leaks into the next
    import subprocess
    missed = 0
    for fault, (_, target) in FAULTS.items():
        output = subprocess.run([sys.executable, os.path.abspath(__file__), "--fault", fault],
                                capture_output=True, text=True).stdout
        caught = ("FAIL %s:" % target) in output
        missed += 0 if caught else 1
        print("%-13s %-45s %s" % (fault, target, "caught" if caught else "MISSED"))
    print("%d passed, %d failed" % (len(FAULTS) - missed, missed))
    return missed


def main(arguments):
    if arguments[:1] == ["--faults"]:
        return 1 if run_faults() else 0
    if arguments[:1] == ["--fault"]:
        FAULTS[arguments[1]][0]()
        print("fault injected: %s" % arguments[1])
    return 1 if run_tests() else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
