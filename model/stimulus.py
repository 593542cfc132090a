# ============================================================================
# stimulus.py
# Station signal generators at the tuner sample rate
# ============================================================================

import numpy as np

CORE_HZ = 119.07e6
STATION_RATE = CORE_HZ / 160
OFDM_RATE = CORE_HZ / 2560
DECIMATION = 16
FFT_SIZE = 256
PREFIX = 14
SYMBOL = FFT_SIZE + PREFIX
CARRIER_SPACING = OFDM_RATE / FFT_SIZE

# Legacy generator, because its stream is frozen across numpy releases
def generator(seed):
    return np.random.RandomState(seed)


def time_axis(count, start=0):
    return (np.arange(count) + start) / STATION_RATE


def carrier_phase(count, offset_hz, phase=0.0, start=0):
    return 2 * np.pi * offset_hz * time_axis(count, start) + phase


def am_host(count, offset_hz, amplitude, mod_index=0.0, audio_hz=5000.0,
            phase=0.0, audio_phase=0.0, start=0):
    envelope = amplitude * (1.0 + mod_index * np.cos(
        2 * np.pi * audio_hz * time_axis(count, start) + audio_phase))
    return envelope * np.exp(1j * carrier_phase(count, offset_hz, phase, start))


def ofdm_symbols(cells, amplitude):
    # cells: list of 256 complex values per symbol, FFT bin order
    upsampled = FFT_SIZE * DECIMATION
    prefix = PREFIX * DECIMATION
    pieces = []
    for symbol in cells:
        spectrum = np.zeros(upsampled, dtype=complex)
        spectrum[:FFT_SIZE // 2] = symbol[:FFT_SIZE // 2]
        spectrum[upsampled - FFT_SIZE // 2:] = symbol[FFT_SIZE // 2:]
        body = np.fft.ifft(spectrum) * upsampled / FFT_SIZE
        pieces.append(body[-prefix:])
        pieces.append(body)
    waveform = np.concatenate(pieces) if pieces else np.zeros(0, dtype=complex)
    return amplitude * waveform


def rotate(signal, offset_hz, phase=0.0, start=0):
    return signal * np.exp(1j * carrier_phase(len(signal), offset_hz, phase, start))


def uniform_noise(count, amplitude, rng):
    real = rng.uniform(-amplitude, amplitude, count)
    imag = rng.uniform(-amplitude, amplitude, count)
    return real + 1j * imag


def full_scale_words(count, rng):
    return (rng.randint(-32768, 32768, count).astype(np.int64),
            rng.randint(-32768, 32768, count).astype(np.int64))


def quantize(signal):
    real = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return real, imag


def qam_cells(count, order, rng):
    side = int(round(np.sqrt(order)))
    levels = np.arange(-(side - 1), side, 2)
    real = levels[rng.randint(0, side, count)]
    imag = levels[rng.randint(0, side, count)]
    return (real + 1j * imag) / (side - 1)
