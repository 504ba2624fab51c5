"""Link frames, CRC, ingress beats and go-back-N replay."""

import random
import zlib

import pytest

from pocono_ref import frames as fr
from pocono_ref.crc import RESIDUE, crc32
from pocono_ref.link import DeviceLink, HostLink


def random_bytes(rng, count):
    return bytes(rng.randrange(256) for _ in range(count))


def sample_frames(rng):
    data = random_bytes(rng, 64)
    return [
        fr.Frame(fr.STORE, seq=0x1234, addr=0x0004_2040, data=data),
        fr.Frame(fr.STORE_MASKED, seq=0xFFFF, addr=0xFFFF_FFC0, data=data,
                 mask=0x8000_0000_0000_0001),
        fr.Frame(fr.LOAD, seq=7, addr=0x1000_0000, tag=31),
        fr.Frame(fr.HOST_CONTROL, number=0x00AB, flags=fr.FLAG_RX_ALIGNED),
        fr.Frame(fr.LOAD_RESPONSE, number=0xBEEF, status=1, tag=5, addr=0x40, data=data),
        fr.Frame(fr.DEVICE_CONTROL, flags=fr.FLAG_NAK | fr.FLAG_RX_ALIGNED, number=3,
                 limit=105, replay_from=3, received=0xFFFE),
    ]


def test_crc_matches_reference():
    rng = random.Random(11)
    assert crc32(b"123456789") == 0xCBF43926
    for length in range(0, 90):
        data = random_bytes(rng, length)
        assert crc32(data) == zlib.crc32(data)


def test_frame_round_trip_and_residue():
    rng = random.Random(12)
    for frame in sample_frames(rng):
        words = fr.build(frame)
        assert len(words) == fr.FRAME_WORDS[frame.kind]
        assert crc32(fr.words_to_bytes(words), final=False) ^ 0xFFFFFFFF == RESIDUE
        back = fr.parse(words)
        for name in ("kind", "seq", "addr", "data", "mask", "tag", "status", "number",
                     "limit", "replay_from", "received", "flags"):
            if frame.kind in (fr.HOST_CONTROL, fr.DEVICE_CONTROL) and name == "seq":
                continue
            assert getattr(back, name) == getattr(frame, name), (hex(frame.kind), name)


def test_crc_catches_every_single_bit_error():
    # every bit of a masked store, CRC word included, is flipped once
    frame = sample_frames(random.Random(13))[1]
    words = fr.build(frame)
    caught = 0
    for bit in range(32 * len(words)):
        bad = list(words)
        bad[bit // 32] ^= 1 << (bit % 32)
        with pytest.raises(fr.FrameError):
            fr.parse(bad)
        caught += 1
    print(f"single-bit errors caught: {caught} of {32 * len(words)}")


def test_crc_check_fails_on_broken_crc():
    # break check: a frame carrying a CRC with one flipped bit must not parse
    words = fr.build(sample_frames(random.Random(14))[0])
    words[-1] ^= 1 << 17
    assert not fr.check_crc(words)
    with pytest.raises(fr.FrameError):
        fr.parse(words)


def test_ingress_beats_round_trip():
    rng = random.Random(15)
    for _ in range(200):
        chunk = rng.getrandbits(26)
        data = random_bytes(rng, 64)
        mask = rng.choice([fr.FULL_MASK, rng.getrandbits(64)])
        frame = fr.store_frame(0, chunk << 6, data, mask)
        beats = fr.ingress_beats(frame)
        assert len(beats) == (4 if mask == fr.FULL_MASK else 5)
        assert all(beat >> 144 == 0 for beat in beats)
        kind, back_chunk, _, back_data, back_mask = fr.parse_ingress(beats)
        assert (back_chunk, back_data, back_mask) == (chunk, data, mask)
        assert kind == (fr.ING_STORE if mask == fr.FULL_MASK else fr.ING_STORE_MASKED)
        load = fr.Frame(fr.LOAD, addr=chunk << 6, tag=rng.randrange(32))
        assert fr.parse_ingress(fr.ingress_beats(load))[:3] == (fr.ING_LOAD, chunk, load.tag)


def test_lanes_round_trip():
    words = fr.build(sample_frames(random.Random(16))[0])
    lanes = fr.to_lanes(words)
    assert len(lanes) == 8 and len(lanes[0]) == 4 * len(words)
    assert fr.from_lanes(lanes) == words


def run_link(requests, seed, loss=0.05, corrupt=0.05, control_loss=0.1, resets=0,
             device=None, host=None, start=0, steps=200_000, must_finish=True):
    """Host and device over a lossy wire. Returns the device after every request is acknowledged."""
    rng = random.Random(seed)
    host = host or HostLink(requests, start=start)
    device = device or DeviceLink(start=start)
    reset_at = sorted(rng.sample(range(50, 2000), resets)) if resets else []
    for step in range(steps):
        if not host.pending():
            return device
        if reset_at and step == reset_at[0]:
            reset_at.pop(0)
            host.resume(device.link_reset())

        # host sends one frame per step at most
        words = host.next_frame()
        if words is not None:
            roll = rng.random()
            if roll < loss:
                pass
            elif roll < loss + corrupt:
                bad = list(words)
                bad[rng.randrange(len(bad))] ^= 1 << rng.randrange(32)
                device.receive(bad)
            else:
                device.receive(words)

        # core drains the ingress FIFO at its own pace
        if rng.random() < 0.7:
            device.core_take(rng.randint(1, 3))

        # device control frame back, which may be lost
        if device.nak_due or rng.random() < 0.3:
            control = device.control()
            if rng.random() >= control_loss:
                host.on_control(fr.parse(fr.build(control)))
        if words is None and host.timer_running() and rng.random() < 0.02:
            host.timeout()
    if must_finish:
        raise AssertionError("link did not finish")
    return device


def applied_once_in_order(device, requests, start=0):
    """Checker: the core applied each request once, in order. Returns the faults."""
    faults = []
    for index, ((_, frame), request) in enumerate(zip(device.applied, requests)):
        if (frame.seq, frame.addr, frame.data, frame.mask) != \
                ((start + index) & 0xFFFF, request.addr, request.data, request.mask):
            faults.append(f"position {index} applied request {frame.seq:#x}")
            break
    if len(device.applied) != len(requests):
        faults.append(f"{len(device.applied)} requests applied for {len(requests)} sent")
    return faults


def make_requests(rng, count):
    requests = []
    for i in range(count):
        if rng.random() < 0.2:
            requests.append(fr.Frame(fr.LOAD, addr=rng.getrandbits(26) << 6, tag=i % 32))
        else:
            mask = fr.FULL_MASK if rng.random() < 0.7 else rng.getrandbits(64)
            requests.append(fr.store_frame(0, rng.getrandbits(26) << 6,
                                           random_bytes(rng, 64), mask))
    return requests


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_go_back_n_applies_each_request_once(seed):
    rng = random.Random(seed)
    requests = make_requests(rng, 400)
    device = run_link(requests, seed, resets=3)
    assert applied_once_in_order(device, requests) == []
    print(f"seed {seed}: {device.stats}")


def test_sequence_wrap():
    rng = random.Random(4)
    requests = make_requests(rng, 300)
    device = run_link(requests, 4, start=0xFF80)
    assert applied_once_in_order(device, requests, start=0xFF80) == []


def test_full_rate_burst_asks_no_replay():
    # no errors on the wire: the running expected number never asks for a replay
    rng = random.Random(5)
    requests = make_requests(rng, 300)
    device = run_link(requests, 5, loss=0, corrupt=0, control_loss=0)
    assert device.stats["nak"] == 0 and device.stats["old"] == 0
    assert applied_once_in_order(device, requests) == []


class UnflushedLink(DeviceLink):
    """Link reset that keeps the core side of the ingress FIFO."""

    def link_reset(self):
        kept = list(self.fifo)
        number = super().link_reset()
        self.fifo.extend(kept)
        return number


def test_checker_catches_unflushed_ingress_on_link_reset():
    # break check: frames left in the FIFO across a link reset are applied twice
    rng = random.Random(6)
    requests = make_requests(rng, 200)
    host = HostLink(requests)
    device = UnflushedLink()
    host.on_control(device.control())
    for _ in range(20):
        device.receive(host.next_frame())
    device.core_take(5)
    host.resume(device.link_reset())
    run_link(requests, 6, device=device, host=host, loss=0, corrupt=0, control_loss=0,
             steps=5000, must_finish=False)
    faults = applied_once_in_order(device, requests)
    assert faults, "checker missed duplicated requests"
    print("caught:", faults[0])


def test_held_requests_never_time_out():
    # the core takes nothing, so no request is acknowledged, but every one was received
    rng = random.Random(7)
    requests = make_requests(rng, 50)
    host = HostLink(requests)
    device = DeviceLink()
    host.on_control(device.control())
    while (words := host.next_frame()) is not None:
        device.receive(words)
    host.on_control(fr.parse(fr.build(device.control())))
    assert host.acked == 0 and host.sent == 50 and not host.timer_running()


def test_lost_last_request_resent_by_the_time_out():
    rng = random.Random(8)
    requests = make_requests(rng, 20)
    host = HostLink(requests)
    device = DeviceLink()
    host.on_control(device.control())
    for _ in range(19):
        device.receive(host.next_frame())
    host.next_frame()
    assert host.next_frame() is None
    host.on_control(fr.parse(fr.build(device.control())))
    assert device.stats["nak"] == 0 and host.timer_running()
    host.timeout()
    device.receive(host.next_frame())
    device.core_take(20)
    host.on_control(fr.parse(fr.build(device.control())))
    assert not host.pending() and device.stats["old"] == 0
    assert applied_once_in_order(device, requests) == []


class GapCountedLink(DeviceLink):
    """Link that reports a request dropped for a gap as received."""

    def receive(self, words):
        ahead = self.expected + ((fr.parse(words).seq - self.expected) & 0xFFFF) + 1
        frame = super().receive(words)
        if ahead - self.expected < 0x8000:
            self.seen = max(getattr(self, "seen", 0), ahead)
        return frame

    def control(self):
        frame = super().control()
        frame.received = max(getattr(self, "seen", 0), self.expected) & 0xFFFF
        return frame


def test_checker_catches_a_received_number_that_counts_gaps():
    # break check: the lost request is never resent, since the host's timer never runs
    rng = random.Random(9)
    requests = make_requests(rng, 20)
    host = HostLink(requests)
    device = GapCountedLink()
    host.on_control(device.control())
    for index in range(20):
        words = host.next_frame()
        if index != 10:
            device.receive(words)
    device.nak_due = False
    device.core_take(20)
    host.on_control(fr.parse(fr.build(device.control())))
    assert not host.timer_running() and host.pending()
    run_link(requests, 9, device=device, host=host, loss=0, corrupt=0, control_loss=0,
             steps=5000, must_finish=False)
    assert host.pending(), "checker missed the lost request"
    print("caught: request 10 never resent, acknowledged number", host.acked)
