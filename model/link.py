# ============================================================================
# link.py
# Tuner link frames, configuration packets and receiver
# ============================================================================

FRAME_SLOTS = 50
PAYLOAD_SLOTS = 32
PACKET_SLOT = 32
PACKET_BYTES = 18
PACKET_TAG = 0x5A
IDLE_TAG = 0x00
MAX_WRITES = 5
FRAME_BIT = 0x100


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def packet_bytes(writes, count=None, tag=PACKET_TAG, corrupt_check=False):
    # writes: list of (address, data); count overrides the write count field
    body = [tag, len(writes) if count is None else count]
    for address, data in writes:
        body += [address & 0xFF, (data >> 8) & 0xFF, data & 0xFF]
    body += [0] * (PACKET_BYTES - 1 - len(body))
    check = crc8(body)
    if corrupt_check:
        check ^= 0x10
    return body + [check]


def idle_bytes():
    return [IDLE_TAG] * (PACKET_BYTES)


def frame_words(samples, packet=None, strobe=True):
    # samples: eight (I, Q) pairs in station order
    words = []
    for i_value, q_value in samples:
        words += [(i_value >> 8) & 0xFF, i_value & 0xFF, (q_value >> 8) & 0xFF, q_value & 0xFF]
    words += packet if packet is not None else idle_bytes()
    if strobe:
        words[0] |= FRAME_BIT
    return words


class Stream:
    """Tuner byte stream, one 9-bit word per tnr_clk cycle."""

    def __init__(self):
        self.words = []
        self.frames_sent = 0

    def idle(self, count):
        self.words += [0] * count

    def frame(self, samples, packet=None, length=FRAME_SLOTS, strobe=True):
        words = frame_words(samples, packet, strobe)[:length]
        self.words += words
        self.frames_sent += 1


class LinkResult:
    def __init__(self):
        self.frames = []
        self.accepted = 0
        self.dropped = 0
        self.frame_errors = 0
        self.packet_errors = 0
        self.packets_valid = 0
        self.frame_starts = []


def _to_signed16(value):
    return value - 0x10000 if value & 0x8000 else value


class Receiver:
    """Frame-level model of tnr_rx and the link FIFO write side.

    room(index) tells whether the FIFO has room for the frame that starts as
    the index-th strobe; the default is always, which holds when the front end
    keeps up with the link.
    """

    def __init__(self, room=None):
        self.room = room if room is not None else (lambda index: True)

    def run(self, words):
        result = LinkResult()
        aligned = False
        slot = 0
        kept = False
        frame_live = False
        strobe_count = 0
        payload = []
        packet = None
        packet_live = False
        packet_ignore = False
        pending = None

        for position, word in enumerate(words):
            strobe = bool(word & FRAME_BIT)
            byte = word & 0xFF

            # Frame start and early strobes
            if strobe:
                if aligned:
                    reached = slot + 1
                    if frame_live and 1 <= reached <= 31:
                        result.frame_errors += 1
                    if packet_live and 33 <= reached <= 49:
                        result.packet_errors += 1
                aligned = True
                slot = 0
                frame_live = True
                kept = self.room(strobe_count)
                strobe_count += 1
                payload = []
                packet_live = False
                packet_ignore = False
                result.frame_starts.append(position)
            elif aligned:
                if slot == FRAME_SLOTS - 1:
                    aligned = False
                    frame_live = False
                    result.frame_errors += 1
                    continue
                slot += 1
            else:
                continue

            # Payload and publish
            if slot < PAYLOAD_SLOTS:
                payload.append(byte)
                if slot == PAYLOAD_SLOTS - 1:
                    frame_live = False
                    if kept:
                        samples = []
                        for station in range(8):
                            base = 4 * station
                            samples.append((_to_signed16((payload[base] << 8) | payload[base + 1]),
                                            _to_signed16((payload[base + 2] << 8) | payload[base + 3])))
                        result.frames.append((samples, pending))
                        pending = None
                        result.accepted += 1
                    else:
                        result.dropped += 1
                continue

            # Packet parser, slots 32 to 49
            if slot == PACKET_SLOT:
                packet_ignore = False
                if byte == PACKET_TAG:
                    if pending is not None:
                        result.packet_errors += 1
                        pending = None
                    packet = [byte]
                    packet_live = True
                elif byte != IDLE_TAG:
                    result.packet_errors += 1
                    packet_ignore = True
                else:
                    packet_ignore = True
                continue
            if packet_ignore or not packet_live:
                continue
            packet.append(byte)
            if slot == FRAME_SLOTS - 1:
                packet_live = False
                count = packet[1]
                if crc8(packet[:17]) == packet[17] and 1 <= count <= MAX_WRITES:
                    writes = []
                    for index in range(count):
                        base = 2 + 3 * index
                        writes.append((packet[base], (packet[base + 1] << 8) | packet[base + 2]))
                    pending = writes
                    result.packets_valid += 1
                else:
                    result.packet_errors += 1

        return result
