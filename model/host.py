# ============================================================================
# host.py
# Host data and status packets with their check sequence
# ============================================================================

DATA_TYPE = 0x1
STATUS_TYPE = 0x2
DATA_NIBBLES = 520
STATUS_NIBBLES = 34
HOST_PERIOD_CYCLES = 8


def crc16_nibbles(nibbles):
    crc = 0xFFFF
    for nibble in nibbles:
        for bit in range(3, -1, -1):
            feedback = ((crc >> 15) ^ (nibble >> bit)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def crc16_bytes(data):
    nibbles = []
    for byte in data:
        nibbles += [byte >> 4, byte & 0xF]
    return crc16_nibbles(nibbles)


def with_check(nibbles):
    crc = crc16_nibbles(nibbles)
    return nibbles + [(crc >> shift) & 0xF for shift in (12, 8, 4, 0)]


def data_packet(station, symbol, soft_nibbles):
    header = [DATA_TYPE, station, (symbol >> 4) & 0xF, symbol & 0xF]
    return with_check(header + list(soft_nibbles))


def split(value, count):
    return [(value >> (4 * (count - 1 - i))) & 0xF for i in range(count)]


def status_packet(sequence, dropped, frame_errors, packet_errors, lock, agc):
    nibbles = [STATUS_TYPE, 0] + split(sequence & 0xFF, 2)
    nibbles += split(dropped & 0xFFFF, 4) + split(frame_errors & 0xFFFF, 4)
    nibbles += split(packet_errors & 0xFFFF, 4) + split(lock & 0xFF, 2) + split(agc, 12)
    return with_check(nibbles)


def status_interval(host_ctrl):
    return 64 << ((host_ctrl >> 9) & 0xF)


def check_packet(nibbles):
    """True when the last four nibbles are the check sequence of the others."""
    return with_check(list(nibbles[:-4])) == list(nibbles)
