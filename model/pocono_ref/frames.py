"""Host link frames and ingress bridge beats."""

from dataclasses import dataclass, field

from .crc import crc32

STORE = 0xA1
STORE_MASKED = 0xA2
LOAD = 0xA3
HOST_CONTROL = 0xC1
LOAD_RESPONSE = 0xB1
DEVICE_CONTROL = 0xD1

FLAG_NAK = 1 << 0
FLAG_RESTART = 1 << 1
FLAG_RX_ALIGNED = 1 << 2
FLAG_TRAINING = 1 << 3

FULL_MASK = (1 << 64) - 1
TRAINING_WORDS = (0xFFFFFFFF, 0x00000000)

ING_STORE = 0
ING_STORE_MASKED = 1
ING_LOAD = 2

FRAME_WORDS = {STORE: 20, STORE_MASKED: 22, LOAD: 4, HOST_CONTROL: 4,
               LOAD_RESPONSE: 20, DEVICE_CONTROL: 4}


class FrameError(Exception):
    pass


@dataclass
class Frame:
    kind: int
    seq: int = 0
    addr: int = 0
    data: bytes = bytes(64)
    mask: int = FULL_MASK
    tag: int = 0
    flags: int = 0
    status: int = 0
    number: int = 0        # host: next expected response; device: acknowledged number
    limit: int = 0         # device control credit limit
    replay_from: int = 0   # device control replay-from number
    received: int = 0      # device control received number
    extra: dict = field(default_factory=dict)

    @property
    def chunk(self):
        return self.addr >> 6


def words_to_bytes(words):
    out = bytearray()
    for word in words:
        out += (word & 0xFFFFFFFF).to_bytes(4, "little")
    return bytes(out)


def bytes_to_words(data):
    if len(data) % 4:
        raise FrameError("frame is not a whole number of words")
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


def _data_words(data):
    if len(data) != 64:
        raise FrameError("store data must be 64 bytes")
    return bytes_to_words(bytes(data))


def build(frame):
    """Return the frame as a list of 32-bit words, CRC word last."""
    kind = frame.kind
    if kind in (STORE, STORE_MASKED, LOAD):
        header = kind | ((frame.seq & 0xFFFF) << 16)
    elif kind == LOAD_RESPONSE:
        header = kind | ((frame.status & 0xFF) << 8) | ((frame.number & 0xFFFF) << 16)
    elif kind == DEVICE_CONTROL:
        header = kind | ((frame.flags & 0xFF) << 8)
    elif kind == HOST_CONTROL:
        header = kind
    else:
        raise FrameError(f"unknown frame type {kind:#x}")

    # lay out the body
    if kind == STORE:
        if frame.addr & 0x3F:
            raise FrameError("store address is not 64-byte aligned")
        words = [header, frame.addr, 0] + _data_words(frame.data)
    elif kind == STORE_MASKED:
        if frame.addr & 0x3F:
            raise FrameError("store address is not 64-byte aligned")
        words = [header, frame.addr, 0, frame.mask & 0xFFFFFFFF,
                 (frame.mask >> 32) & 0xFFFFFFFF] + _data_words(frame.data)
    elif kind == LOAD:
        words = [header, frame.addr, frame.tag & 0x1F]
    elif kind == HOST_CONTROL:
        words = [header, (frame.number & 0xFFFF) | ((frame.flags & 0xFFFF) << 16), 0]
    elif kind == LOAD_RESPONSE:
        words = [header, frame.tag & 0x1F, frame.addr] + _data_words(frame.data)
    else:
        words = [header, (frame.number & 0xFFFF) | ((frame.limit & 0xFFFF) << 16),
                 (frame.replay_from & 0xFFFF) | ((frame.received & 0xFFFF) << 16)]

    words.append(crc32(words_to_bytes(words)))
    return words


def store_frame(seq, addr, data, mask=FULL_MASK):
    kind = STORE if mask == FULL_MASK else STORE_MASKED
    return Frame(kind=kind, seq=seq, addr=addr, data=bytes(data), mask=mask)


def check_crc(words):
    return crc32(words_to_bytes(words[:-1])) == words[-1]


def parse(words):
    """Parse one frame given as words. Raises FrameError on a bad CRC or header."""
    if len(words) < 4:
        raise FrameError("frame too short")
    kind = words[0] & 0xFF
    if kind not in FRAME_WORDS:
        raise FrameError(f"unknown frame type {kind:#x}")
    if len(words) != FRAME_WORDS[kind]:
        raise FrameError(f"frame type {kind:#x} has {len(words)} words")
    if not check_crc(words):
        raise FrameError("CRC error")
    header = words[0]
    seq = header >> 16

    # decode the body
    if kind == STORE:
        if (header >> 8) & 0xFF:
            raise FrameError("nonzero header bits 15:8")
        return Frame(kind, seq=seq, addr=words[1], data=words_to_bytes(words[3:19]))
    if kind == STORE_MASKED:
        mask = words[3] | (words[4] << 32)
        return Frame(kind, seq=seq, addr=words[1], mask=mask,
                     data=words_to_bytes(words[5:21]))
    if kind == LOAD:
        return Frame(kind, seq=seq, addr=words[1], tag=words[2] & 0x1F)
    if kind == HOST_CONTROL:
        return Frame(kind, number=words[1] & 0xFFFF, flags=words[1] >> 16)
    if kind == LOAD_RESPONSE:
        return Frame(kind, status=(header >> 8) & 0xFF, number=seq, tag=words[1] & 0x1F,
                     addr=words[2], data=words_to_bytes(words[3:19]))
    return Frame(kind, flags=(header >> 8) & 0xFF, number=words[1] & 0xFFFF,
                 limit=words[1] >> 16, replay_from=words[2] & 0xFFFF, received=words[2] >> 16)


def seq_before(a, b):
    """True when sequence number a comes before b, modulo 2^16."""
    return ((b - a) & 0xFFFF) != 0 and ((b - a) & 0xFFFF) < 0x8000


# ingress bridge
def _beat(data, sop, eop, kind, fragment):
    return (int.from_bytes(bytes(data), "little")
            | (fragment & 0xFFF) << 128 | (kind & 3) << 140
            | (1 << 143 if sop else 0) | (1 << 142 if eop else 0))


def ingress_beats(frame):
    """Beats that the link writes to the ingress bridge for a request frame."""
    chunk = frame.chunk
    if frame.kind == LOAD:
        payload = ((chunk & 0x3FFFFFF) | ((frame.tag & 0x1F) << 32)).to_bytes(16, "little")
        return [_beat(payload, True, True, ING_LOAD, 0)]
    masked = frame.kind == STORE_MASKED
    kind = ING_STORE_MASKED if masked else ING_STORE
    fragments = [(chunk >> 14) & 0xFFF, (chunk >> 2) & 0xFFF, chunk & 3, 0]
    beats = [_beat(frame.data[16 * i:16 * i + 16], i == 0, i == 3 and not masked, kind,
                   fragments[i]) for i in range(4)]
    if masked:
        beats.append(_beat(frame.mask.to_bytes(16, "little"), False, True, kind, 0))
    return beats


def parse_ingress(beats):
    """Rebuild (kind, chunk, tag, data, mask) from the beats of one frame."""
    first = beats[0]
    kind = (first >> 140) & 3
    if not (first >> 143) & 1 or not (beats[-1] >> 142) & 1:
        raise FrameError("missing SOP or EOP")
    if kind == ING_LOAD:
        return kind, first & 0x3FFFFFF, (first >> 32) & 0x1F, None, None
    fragment = [(beat >> 128) & 0xFFF for beat in beats]
    chunk = (fragment[0] << 14) | (fragment[1] << 2) | (fragment[2] & 3)
    data = b"".join((beat & ((1 << 128) - 1)).to_bytes(16, "little") for beat in beats[:4])
    mask = beats[4] & FULL_MASK if kind == ING_STORE_MASKED else FULL_MASK
    return kind, chunk, None, data, mask


# lanes
def to_lanes(words):
    """Split a word stream into eight lane bit streams (lane L carries bit L of each byte)."""
    stream = words_to_bytes(words)
    return [[(byte >> lane) & 1 for byte in stream] for lane in range(8)]


def from_lanes(lanes):
    count = min(len(lane) for lane in lanes)
    stream = bytes(sum(lanes[lane][i] << lane for lane in range(8)) for i in range(count))
    return bytes_to_words(stream[:len(stream) - len(stream) % 4])
