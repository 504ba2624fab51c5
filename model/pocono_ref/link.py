"""Go-back-N request link at frame level."""

from collections import deque

from . import frames as fr

FIFO_FRAMES = 102


class DeviceLink:
    """Link RX checks, the ingress FIFO and the core's acknowledged number."""

    def __init__(self, start=0, fifo_frames=FIFO_FRAMES):
        self.fifo_frames = fifo_frames
        self.expected = start      # running expected number, link domain
        self.completed = start     # requests completed by the core
        self.fifo = deque()
        self.applied = []
        self.nak_due = False
        self.nak_sent = False
        self.bad_run = 0
        self.retrain_due = False
        self.stats = {"crc": 0, "gap": 0, "old": 0, "accepted": 0, "nak": 0}

    def receive(self, words):
        try:
            frame = fr.parse(words)
        except fr.FrameError:
            self.stats["crc"] += 1
            self.bad_run += 1
            if self.bad_run >= 8:
                self.retrain_due = True
            self._ask_replay()
            return None
        self.bad_run = 0
        if frame.kind not in (fr.STORE, fr.STORE_MASKED, fr.LOAD):
            return frame

        # compare against the running number, modulo 2^16
        wire_expected = self.expected & 0xFFFF
        if frame.seq == wire_expected:
            if len(self.fifo) >= self.fifo_frames:
                raise AssertionError("ingress FIFO overflow: credit limit not respected")
            self.fifo.append((self.expected, frame))
            self.expected += 1
            self.nak_sent = False
            self.stats["accepted"] += 1
        elif fr.seq_before(frame.seq, wire_expected):
            self.stats["old"] += 1
        else:
            self.stats["gap"] += 1
            self._ask_replay()
        return frame

    def _ask_replay(self):
        if not self.nak_sent:
            self.nak_due = True
            self.nak_sent = True
            self.stats["nak"] += 1

    def core_take(self, count=1):
        for _ in range(min(count, len(self.fifo))):
            _, frame = self.fifo.popleft()
            self.applied.append((self.completed, frame))
            self.completed += 1

    def credit_limit(self):
        return self.completed + self.fifo_frames

    def control(self):
        flags = fr.FLAG_RX_ALIGNED | (fr.FLAG_NAK if self.nak_due else 0)
        self.nak_due = False
        return fr.Frame(fr.DEVICE_CONTROL, flags=flags, number=self.completed & 0xFFFF,
                        limit=self.credit_limit() & 0xFFFF,
                        replay_from=self.expected & 0xFFFF, received=self.expected & 0xFFFF)

    def link_reset(self):
        # flush the ingress FIFO from both sides: nothing in it was acknowledged
        self.fifo.clear()
        self.expected = self.completed
        self.nak_due = False
        self.nak_sent = False
        self.bad_run = 0
        self.retrain_due = False
        return self.completed


class HostLink:
    """Host sender with go-back-N replay from its own copy of every unacknowledged frame.

    The time-out runs only while a request sent is beyond the device's received
    number, and resends from that number.
    """

    def __init__(self, requests, start=0):
        self.requests = requests
        self.start = start
        self.next = start
        self.sent = start
        self.acked = start
        self.received = start
        self.limit = start

    def _unwrap(self, wire):
        return self.acked + ((wire - self.acked) & 0xFFFF)

    def pending(self):
        return self.acked < self.start + len(self.requests)

    def next_frame(self):
        if self.next >= self.start + len(self.requests) or self.next >= self.limit:
            return None
        frame = self.requests[self.next - self.start]
        frame.seq = self.next & 0xFFFF
        self.next += 1
        self.sent = max(self.sent, self.next)
        return fr.build(frame)

    def on_control(self, frame):
        acked = self._unwrap(frame.number)
        if acked >= self.acked:
            self.acked = acked
        # a received number outside the window counts for nothing
        received = self._unwrap(frame.received)
        self.received = received if received <= self.sent else max(self.received, self.acked)
        self.limit = self.acked + ((frame.limit - self.acked) & 0xFFFF)
        if frame.flags & fr.FLAG_NAK:
            self.next = max(self.acked, min(self.next, self._unwrap(frame.replay_from)))
        self.next = max(self.next, self.acked)

    def timer_running(self):
        return self.received < self.sent

    def timeout(self):
        self.next = self.received

    def resume(self, number):
        self.acked = self._unwrap(number & 0xFFFF)
        self.received = self.acked
        self.next = self.acked
