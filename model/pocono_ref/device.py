"""Front end device model at event level."""

import heapq
import random
from collections import Counter, defaultdict, deque
from dataclasses import dataclass

import numpy as np

from .flash import (CHANNELS, CHUNK_BYTES, DIES, LINE_BYTES, MAP_DEGRADED, MAP_VALID,
                    REVERSE_HOST, REVERSE_PARITY, SECTOR_BYTES, SECTORS_PER_LINE,
                    SPARE_PAD, SPARE_PARITY, Die, Geometry, Location, entry_location,
                    map_entry)

FREE = "free"
OPEN = "open"
CLOSED = "closed"
FILLING = "filling"
PROGRAMMING = "programming"

FULL_MASK = (1 << 64) - 1

BREAKS = {
    "fold": "fold the new bytes of a store instead of new XOR old",
    "fill_zero": "fill the missing bytes of a closed line with zeros instead of the flash copy",
    "version_order": "close an Open version while its older version has not passed program, "
                     "and stage a rebuilt line as a new version",
    "page_order": "start any ready line of a die, not only the one at its next page",
    "space_close": "close an Open line for space even while other lines still drain",
    "stage_rebuild": "stage a rebuilt line separately even when its LLA has an Open version",
    "no_floor": "let an Open version join a stripe older than its older version's stripe",
    "literal_drain": "count every Closed line as draining, even one that waits on its die "
                     "for a parity page whose stripe still has Open lines",
    "join_only_seal": "seal the oldest stripe when no line has joined it for the idle interval, "
                      "even while its lines are written",
}


@dataclass(frozen=True)
class Timing:
    word_ns: int = 8
    transfer_ns: int = 169_000
    program_ns: int = 200_000
    read_ns: int = 25_000
    sector_ns: int = 21_040
    erase_ns: int = 2_000_000
    command_ns: int = 1_000
    status_ns: int = 2_000
    idle_ns: int = 20_000
    flush_ns: int = 1_000_000


class ModelDeadlock(RuntimeError):
    pass


class Slot:
    def __init__(self, index, die):
        self.index = index
        self.die = die
        self.data = np.zeros(LINE_BYTES, np.uint8)
        self.valid = np.zeros(LINE_BYTES, bool)
        self.clear()

    def clear(self):
        self.state = FREE
        self.lla = None
        self.member = None
        self.kind = None
        self.last_write = 0
        self.copy_for = None
        self.valid_count = 0
        self.lost = False

    def folded(self):
        return np.where(self.valid, self.data, 0).astype(np.uint8)


class Member:
    def __init__(self, stripe, channel):
        self.stripe = stripe
        self.channel = channel
        self.location = Location(stripe.group, stripe.block, stripe.page, channel)
        self.kind = None
        self.lla = None
        self.slot = None
        self.state = "unclaimed"
        self.op = None

    def __repr__(self):
        return (f"Member(stripe {self.stripe.ident} ch {self.channel} {self.kind} "
                f"lla {self.lla} {self.state})")


class Stripe:
    def __init__(self, ident, group, block, page, now):
        self.ident = ident
        self.group = group
        self.block = block
        self.page = page
        self.parity_channel = page % CHANNELS
        self.members = [Member(self, channel) for channel in range(CHANNELS)]
        parity = self.members[self.parity_channel]
        parity.kind = "parity"
        parity.state = "waiting"
        self.acc = np.zeros(LINE_BYTES, np.uint8)
        self.sealed = False
        self.last_activity = now
        self.copies_outstanding = 0
        self.open_count = 0
        self.parity_failed = False
        self.parity_passed = False

    @property
    def position(self):
        return (self.group, self.block, self.page)

    def data_members(self):
        return [m for m in self.members if m.kind != "parity"]

    def open_members(self):
        if not self.open_count:
            return []
        return [m for m in self.members if m.state == "open"]


class Group:
    def __init__(self, index, geometry):
        self.index = index
        self.block = 0
        self.next_page = index * geometry.pages // 2
        self.rows = {block: "erased" for block in range(geometry.blocks)}
        self.rows[0] = "current"
        self.erased = deque(range(1, geometry.blocks))
        self.reclaiming = None

    def row_available(self):
        return self.block is not None or bool(self.erased)


class PendingLine:
    def __init__(self, kind, lla, content=None, copy_for=None, lost=False):
        self.kind = kind
        self.lla = lla
        self.content = content
        self.copy_for = copy_for
        self.lost = lost


class Op:
    __slots__ = ("alive",)

    def __init__(self):
        self.alive = True


class Device:
    """Combining buffer, selector, stripes, map and dies, driven by stores and loads.

    Time is in nanoseconds and only orders events. Stores block (advance time)
    until a slot takes them, which stands for back-pressure on the link.
    """

    def __init__(self, geometry=Geometry(), timing=Timing(), seed=1, breaks=(),
                 reclaim_low=4, erase_ahead=2, request_clock=True):
        unknown = set(breaks) - set(BREAKS)
        if unknown:
            raise ValueError(f"unknown break {unknown}")
        self.geometry = geometry
        self.timing = timing
        self.rng = random.Random(seed)
        self.breaks = set(breaks)
        self.reclaim_low = reclaim_low
        self.erase_ahead = erase_ahead
        self.request_clock = request_clock
        self.last_group = None
        # what the trace records of the last store and load carry, and the rows
        # filled so far as (group, block)
        self.last_store_new = False
        self.last_load_complete = False
        self.rows_filled = []
        self.now = 0
        self._events = []
        self._event_count = 0
        self.dies = [Die(index, geometry) for index in range(DIES)]
        per_die = geometry.lines_per_die
        self.slots = [Slot(index, index // per_die) for index in range(DIES * per_die)]
        self.groups = [Group(index, geometry) for index in range(2)]
        self.forward = {}
        self.reverse = {}
        self.row_count = defaultdict(int)
        self.open_slot = {}
        self.older = {}
        self.stripes = []
        self.positions = {}
        self.accumulators_used = 0
        self.next_stripe = 0
        self.die_queue = [deque() for _ in range(DIES)]
        self.fill_queue = [deque() for _ in range(CHANNELS)]
        self.erase_queue = [deque() for _ in range(CHANNELS)]
        self.bus_free_at = [0] * CHANNELS
        self.round_robin = [0] * CHANNELS
        self.erasing = {}
        self.fills_from_row = defaultdict(int)
        self.loads_from_row = defaultdict(int)
        self.active_in_row = defaultdict(int)
        self.full_rows = set()
        self.pending_lines = deque()
        self.flush_pending = False
        self.waiting = False
        self.stall_total = 0
        self.stall_start = None
        self.lost = set()
        self.sequence = 0
        self.stats = Counter()
        self.program_log = []

    # events
    def _push(self, time, kind, *payload):
        op = Op()
        heapq.heappush(self._events, (time, self._event_count, kind, payload, op))
        self._event_count += 1
        return op

    def _clock(self):
        """Request time: the idle and flush ages stop while a store is held off."""
        if not self.request_clock:
            return self.now
        clock = self.now - self.stall_total
        if self.stall_start is not None:
            clock -= self.now - self.stall_start
        return clock

    def _next_timer(self):
        if self.waiting and self.request_clock:
            return None
        deadlines = []
        idle, flush = self.timing.idle_ns, self.timing.flush_ns
        for slot in self.slots:
            if slot.state == OPEN:
                deadlines.append(slot.last_write + flush)
        oldest = self._oldest_incomplete()
        if oldest is not None:
            opens = oldest.open_members()
            if len(opens) == 1:
                deadlines.append(opens[0].slot.last_write + idle)
        oldest = self._oldest_open()
        if oldest is not None and not oldest.open_count:
            deadlines.append(oldest.last_activity + idle)
        clock = self._clock()
        future = [d for d in deadlines if d > clock]
        return self.now + min(future) - clock if future else None

    def _next_time(self):
        event = self._events[0][0] if self._events else None
        timer = self._next_timer()
        times = [t for t in (event, timer) if t is not None]
        return min(times) if times else None

    def _step(self):
        """Run the next event or timer. False when nothing is left to happen."""
        while self._events and not self._events[0][4].alive:
            heapq.heappop(self._events)
        event = self._events[0][0] if self._events else None
        timer = self._next_timer()
        if event is None and timer is None:
            return False
        if event is None or (timer is not None and timer < event):
            self.now = timer
        else:
            time, _, kind, payload, op = heapq.heappop(self._events)
            self.now = max(self.now, time)
            getattr(self, "_on_" + kind)(*payload)
        self._schedule()
        return True

    def advance(self, nanoseconds):
        target = self.now + nanoseconds
        while True:
            while self._events and not self._events[0][4].alive:
                heapq.heappop(self._events)
            upcoming = self._next_time()
            if upcoming is None or upcoming > target:
                break
            self._step()
        self.now = max(self.now, target)
        self._schedule()

    # host requests
    def store(self, chunk, data, mask=FULL_MASK):
        lla, offset = chunk >> 7, (chunk & 0x7F) * CHUNK_BYTES
        self._schedule()
        steps = 0
        while True:
            slot = self.open_slot.get(lla)
            self.last_store_new = slot is None
            if slot is None and not self.pending_lines:
                slot = self._place(lla, "host")
            if slot is not None:
                break
            if not self.waiting:
                self.waiting = True
                self.stall_start = self.now
                self._schedule()
                continue
            if not self._step():
                raise ModelDeadlock(f"store to LLA {lla:#x} cannot get a slot\n" + self.describe())
            steps += 1
        if self.waiting:
            self.waiting = False
            self.stall_total += self.now - self.stall_start
            self.stall_start = None
        if steps:
            self.stats["store_waits"] += 1

        # merge the masked bytes and fold new XOR old
        selected = np.array([(mask >> i) & 1 for i in range(CHUNK_BYTES)], bool)
        new = np.frombuffer(bytes(data), np.uint8)
        window = slice(offset, offset + CHUNK_BYTES)
        old = np.where(slot.valid[window], slot.data[window], 0).astype(np.uint8)
        delta = np.where(selected, new ^ old, 0).astype(np.uint8)
        if "fold" in self.breaks:
            delta = np.where(selected, new, 0).astype(np.uint8)
        stripe = slot.member.stripe
        stripe.acc[window] ^= delta
        slot.data[window] = np.where(selected, new, slot.data[window])
        slot.valid_count += int(np.count_nonzero(selected & ~slot.valid[window]))
        slot.valid[window] |= selected
        slot.last_write = self._clock()

        # a store keeps every stripe from being sealed as idle: one that waits for
        # busy dies while the stream fills a newer stripe is not idle
        if "join_only_seal" not in self.breaks:
            for other in self.stripes:
                other.last_activity = slot.last_write
        self.stats["stores"] += 1
        self._schedule()

    def load(self, chunk):
        """Return (status, 64 bytes): status 0 good, 1 data lost."""
        lla, offset = chunk >> 7, (chunk & 0x7F) * CHUNK_BYTES
        self._schedule()
        window = slice(offset, offset + CHUNK_BYTES)
        snapshot = np.zeros(CHUNK_BYTES, np.uint8)
        have = np.zeros(CHUNK_BYTES, bool)
        for slot in (self.older.get(lla), self.open_slot.get(lla)):
            if isinstance(slot, Slot):
                assert slot.lla == lla
                snapshot = np.where(slot.valid[window], slot.data[window], snapshot)
                have |= slot.valid[window]
        self.stats["loads"] += 1
        self.last_load_complete = bool(have.all())
        if have.all():
            self.stats["load_hits"] += 1
            return 0, snapshot.tobytes()
        status, data = self._read_chunk(lla, offset)
        return status, np.where(have, snapshot, data).astype(np.uint8).tobytes()

    def flush(self):
        self.flush_pending = True
        self._schedule()

    def run_until_idle(self, flush=True, limit=10_000_000):
        if flush:
            self.flush()
        for _ in range(limit):
            if not self._step():
                break
        else:
            raise ModelDeadlock("no quiescence\n" + self.describe())
        busy = [s for s in self.slots if s.state != FREE]
        if flush and (busy or self.pending_lines or self.stripes):
            raise ModelDeadlock("flush left work behind\n" + self.describe())

    def inject_program_failure(self, die, block, page):
        self.dies[die].fail_next.add((block, page))

    def inject_bit_errors(self, die, count):
        self.dies[die].bit_errors.append(count)

    # flash reads
    def _read_chunk(self, lla, offset):
        entry = self.forward.get(lla, 0)
        if lla in self.lost:
            self.stats["loads_lost"] += 1
            return 1, np.zeros(CHUNK_BYTES, np.uint8)
        if not entry & MAP_VALID:
            return 0, np.zeros(CHUNK_BYTES, np.uint8)
        sector, within = divmod(offset, SECTOR_BYTES)
        # A row named by a load's entry is not erased until the load has answered
        row = entry_location(entry).row
        self.loads_from_row[row] += 1
        try:
            data = self._read_sector(entry, sector, reads=2)
        finally:
            self.loads_from_row[row] -= 1
        if data is None:
            self.stats["loads_lost"] += 1
            return 1, np.zeros(CHUNK_BYTES, np.uint8)
        return 0, data[within:within + CHUNK_BYTES]

    def _read_sector(self, entry, sector, reads=1):
        """Corrected sector at a map entry, rebuilt from its stripe when it cannot be read.

        A load reads an uncorrectable sector once more before it rebuilds it
        (specification, chapter Combining buffer, stripe builder and victim
        selector, section Reads), so its caller asks for two reads.
        """
        location = entry_location(entry)
        while reads and not entry & MAP_DEGRADED:
            reads -= 1
            status, data, _ = self.dies[location.die].read_sector(
                location.block, location.page, sector, self.rng)
            self.stats["sector_reads"] += 1
            if status in ("ok", "corrected"):
                if status == "corrected":
                    self.stats["sectors_corrected"] += 1
                return data
            self.stats["sectors_" + status] += 1
            if status != "uncorrectable":
                break
        # a rebuild that meets an uncorrectable member is done once more before it fails
        self.stats["sector_rebuilds"] += 1
        window = slice(sector * SECTOR_BYTES, (sector + 1) * SECTOR_BYTES)
        data = self._rebuild(location, window)
        return data if data is not None else self._rebuild(location, window)

    def _flash_member(self, location, window):
        die = self.dies[location.die]
        data = np.zeros(LINE_BYTES, np.uint8)
        first, last = window.start // SECTOR_BYTES, (window.stop - 1) // SECTOR_BYTES
        for sector in range(first, last + 1):
            status, part, _ = die.read_sector(location.block, location.page, sector, self.rng)
            if status not in ("ok", "corrected"):
                return None
            data[sector * SECTOR_BYTES:(sector + 1) * SECTOR_BYTES] = part
        return data[window]

    def _rebuild(self, location, window=slice(0, LINE_BYTES), use_accumulator=True):
        """XOR of the stripe's other members (and its accumulator while held)."""
        stripe = self.positions.get(location.position)
        held = use_accumulator and stripe is not None and stripe.acc is not None
        out = stripe.acc[window].copy() if held else np.zeros(window.stop - window.start,
                                                               np.uint8)
        for channel in range(CHANNELS):
            if channel == location.channel:
                continue
            member = stripe.members[channel] if stripe is not None else None
            if member is not None:
                if member.kind == "parity" and held:
                    continue
                if member.kind in (None, "pad"):
                    continue
                if member.slot is not None:
                    out ^= member.slot.folded()[window]
                    continue
            other = Location(location.group, location.block, location.page, channel)
            part = self._flash_member(other, window)
            if part is None:
                return None
            out ^= part
        return out

    def rebuild_line(self, location, use_accumulator=True):
        return self._rebuild(location, use_accumulator=use_accumulator)

    def raw_line(self, location):
        record = self.dies[location.die].pages.get((location.block, location.page))
        if record is None:
            return None
        return np.zeros(LINE_BYTES, np.uint8) if record.data is None else record.data.copy()

    # stripes and slots
    def _oldest_incomplete(self):
        for stripe in self.stripes:
            if not stripe.sealed or stripe.open_count:
                return stripe
        return None

    def _oldest_open(self):
        for stripe in self.stripes:
            if not stripe.sealed:
                return stripe
        return None

    def _open_stripes(self):
        return [stripe for stripe in self.stripes if not stripe.sealed]

    def _pick_group(self):
        """Group for a new stripe: fewer stripes with parity not yet transferred, then alternate."""
        choices = []
        for group in self.groups:
            if not group.row_available():
                continue
            # an erasing group waits while the other group does not erase
            erasing = {key[0] for key in self.erasing}
            if group.index in erasing and len(erasing) == 1:
                continue
            if not self._free_slot_in_group(group.index):
                continue
            pending = sum(1 for stripe in self.stripes if stripe.group == group.index
                          and stripe.members[stripe.parity_channel].state in
                          ("waiting", "ready"))
            choices.append((pending, group.index == self.last_group, group.index, group))
        return min(choices)[-1] if choices else None

    def _free_slot_in_group(self, group):
        per_die = self.geometry.lines_per_die
        for channel in range(CHANNELS):
            die = group * CHANNELS + channel
            if any(slot.state == FREE for slot in self.slots[die * per_die:(die + 1) * per_die]):
                return True
        return False

    def _reserve(self, group):
        if group.block is None:
            group.block = group.erased.popleft()
            group.rows[group.block] = "current"
            group.next_page = 0
        position = (group.block, group.next_page)
        group.next_page += 1
        if group.next_page == self.geometry.pages:
            group.rows[group.block] = "full"
            self.full_rows.add((group.index, group.block))
            self.rows_filled.append((group.index, group.block))
            group.block = None
        return position

    def _new_stripe(self, group):
        block, page = self._reserve(group)
        stripe = Stripe(self.next_stripe, group.index, block, page, self._clock())
        self.next_stripe += 1
        self.accumulators_used += 1
        for member in stripe.members:
            self.die_queue[member.location.die].append(member)
        self.positions[stripe.position] = stripe
        self.active_in_row[(group.index, block)] += 1
        self.stripes.append(stripe)
        self.last_group = group.index
        self.stats["stripes"] += 1
        return stripe

    def _free_position(self, floor=None):
        """Among dies with a Free slot, the lowest open data position of the oldest stripe.

        floor is the stripe of the LLA's older version, if that still waits for its die.
        A stripe of the same group older than it is skipped: the older version would
        wait on its die for that stripe's parity, which would wait for this line.
        """
        best = None
        per_die = self.geometry.lines_per_die
        for die in range(DIES):
            slot = next((slot for slot in self.slots[die * per_die:(die + 1) * per_die]
                         if slot.state == FREE), None)
            if slot is None:
                continue
            for member in self.die_queue[die]:
                stripe = member.stripe
                if floor is not None and stripe.group == floor.group and \
                        stripe.ident < floor.ident and \
                        not self.breaks & {"version_order", "no_floor"}:
                    continue
                if member.kind is None and not stripe.sealed:
                    key = (member.stripe.ident, member.channel)
                    if best is None or key < best[0]:
                        best = (key, member, slot)
                    break
        return best[1:] if best else None

    def _place(self, lla, kind):
        """Claim a slot in an open stripe, opening a stripe if one may be opened."""
        older = self.older.get(lla)
        floor = older.member.stripe if isinstance(older, Slot) else None
        pick = self._free_position(floor)
        if pick is None:
            limit = self.geometry.accumulators - (1 if kind == "host" else 0)
            group = self._pick_group()
            if group is None or self.accumulators_used >= limit:
                return None
            self._new_stripe(group)
            pick = self._free_position(floor)
            if pick is None:
                return None
        return self._claim(*pick, lla, kind)

    def _claim(self, member, slot, lla, kind):
        stripe = member.stripe
        member.kind = "data"
        member.lla = lla
        member.slot = slot
        member.state = "open"
        slot.state = OPEN
        slot.lla = lla
        slot.member = member
        slot.kind = kind
        slot.valid[:] = False
        slot.valid_count = 0
        slot.last_write = self._clock()
        stripe.last_activity = self._clock()
        stripe.open_count += 1
        if kind == "host":
            self.open_slot[lla] = slot
        if all(m.kind is not None for m in stripe.members):
            self._seal(stripe)
        return slot

    def _fold_into_open(self, item):
        """Let an Open version of the LLA carry a staged copy or rebuilt line."""
        newer = self.open_slot.get(item.lla)
        if newer is None or self.breaks & {"version_order", "stage_rebuild"}:
            return False
        if self.older.get(item.lla) is item:
            del self.older[item.lla]
        if newer.copy_for is None:
            newer.copy_for = item.copy_for
        if item.content is not None:
            self._merge_under(newer, item.content)
            newer.lost = newer.lost or item.lost
            self.stats["rebuilds_merged"] += 1
        else:
            self._close(newer, "copy")
        return True

    def _merge_under(self, slot, content):
        missing = ~slot.valid
        slot.data[missing] = content[missing]
        slot.member.stripe.acc[missing] ^= content[missing]
        slot.valid[:] = True
        slot.valid_count = LINE_BYTES

    def _seal(self, stripe):
        for member in stripe.members:
            if member.kind is None:
                member.kind = "pad"
                member.state = "ready"
                self.stats["pads"] += 1
        stripe.sealed = True

    def _may_close(self, slot):
        return "version_order" in self.breaks or slot.lla not in self.older

    def _close(self, slot, reason):
        del self.open_slot[slot.lla]
        slot.member.stripe.open_count -= 1
        slot.state = CLOSED
        slot.member.state = "closed"
        self.older[slot.lla] = slot
        self.stats["close_" + reason] += 1
        self._start_fill(slot)

    def _start_fill(self, slot):
        missing = ~slot.valid
        if not missing.any():
            # a line stored whole is not lost
            slot.lost = False
            self._ready(slot)
            return
        entry = self.forward.get(slot.lla, 0)
        slot.lost = slot.lla in self.lost
        if not entry & MAP_VALID or slot.lost:
            slot.data[missing] = 0
            slot.valid[:] = True
            slot.valid_count = LINE_BYTES
            self._ready(slot)
            return
        location = entry_location(entry)
        sectors = [s for s in range(SECTORS_PER_LINE)
                   if missing[s * SECTOR_BYTES:(s + 1) * SECTOR_BYTES].any()]
        slot.state = FILLING
        self.fills_from_row[location.row] += 1
        self.fill_queue[location.channel].append((slot, entry, sectors))

    def _ready(self, slot):
        slot.member.state = "ready"

    # selector
    def _progresses(self, member):
        """True when a queued member becomes ready without another close or seal."""
        if member.kind == "data":
            return member.state in ("closed", "ready")
        if member.kind == "pad":
            return True
        if member.kind == "parity":
            stripe = member.stripe
            return stripe.sealed and not stripe.open_count and all(
                m.kind == "pad" or m.state != "unclaimed" for m in stripe.data_members())
        return False

    def _reaches_die(self, member):
        """True when the member and every page reserved before it on its die progress."""
        for queued in self.die_queue[member.location.die]:
            if not self._progresses(queued):
                return False
            if queued is member:
                return True
        return True

    def _draining(self):
        # a Closed line counts only if it can reach its die: an earlier parity page
        # of a stripe with Open lines would otherwise hold it, and the store, forever
        if any(s.state in (FILLING, PROGRAMMING) for s in self.slots):
            return True
        if "literal_drain" in self.breaks:
            if any(s.state == CLOSED for s in self.slots):
                return True
            return any(stripe.members[stripe.parity_channel].state in ("ready", "xfer",
                                                                      "programmed")
                       for stripe in self.stripes) or bool(self.erasing)
        if any(s.state == CLOSED and self._reaches_die(s.member) for s in self.slots):
            return True
        for stripe in self.stripes:
            parity = stripe.members[stripe.parity_channel]
            if parity.state in ("xfer", "programmed"):
                return True
            if parity.state in ("waiting", "ready") and self._progresses(parity) and \
                    self._reaches_die(parity):
                return True
            if any(m.state in ("xfer", "programmed") for m in stripe.members):
                return True
        return self._erase_progresses()

    def _erase_progresses(self):
        # an erase that waits for the Open lines of its group's stripes is no progress
        queued = Counter()
        for queue in self.erase_queue:
            for die_index, group, block in queue:
                if not self.die_queue[die_index]:
                    return True
                queued[(group, block)] += 1
        return any(left > queued[key] for key, left in self.erasing.items())

    def _close_for_space(self):
        for stripe in self.stripes:
            opens = [m.slot for m in stripe.open_members() if self._may_close(m.slot)]
            if opens:
                self._close(max(opens, key=lambda s: int(s.valid.sum())), "space")
                return True
            if not stripe.sealed and not stripe.open_members():
                self._seal(stripe)
                self.stats["seal_space"] += 1
                return True
        return False

    def _schedule(self):
        for _ in range(100_000):
            if not self._schedule_once():
                return
        raise RuntimeError("selector does not settle")

    def _schedule_once(self):
        changed = False
        idle = self.timing.idle_ns
        clock = self._clock()

        # stage rebuilt and copied lines first
        while self.pending_lines:
            item = self.pending_lines[0]
            if self._fold_into_open(item):
                self.pending_lines.popleft()
                changed = True
                continue
            slot = self._place(item.lla, item.kind)
            if slot is None:
                break
            self.pending_lines.popleft()
            slot.copy_for = item.copy_for
            slot.lost = item.lost
            slot.member.stripe.open_count -= 1
            slot.member.state = "closed"
            slot.state = CLOSED
            self.older[item.lla] = slot
            if item.content is not None:
                slot.data[:] = item.content
                slot.valid[:] = True
                slot.valid_count = LINE_BYTES
                slot.member.stripe.acc ^= item.content
                self._ready(slot)
            else:
                self._start_fill(slot)
            changed = True

        # priority 1: complete Open lines
        for slot in self.slots:
            if slot.state == OPEN and slot.valid_count == LINE_BYTES and self._may_close(slot):
                self._close(slot, "complete")
                changed = True

        # priority 2: parity of stripes whose data lines are folded
        for stripe in self.stripes:
            parity = stripe.members[stripe.parity_channel]
            if parity.state == "waiting" and stripe.sealed and all(
                    m.state not in ("open", "closed") for m in stripe.data_members()):
                parity.state = "ready"
                changed = True

        # priority 3: a store or staged line needs room and nothing drains
        if (self.waiting or self.pending_lines) and (
                "space_close" in self.breaks or not self._draining()):
            if self._close_for_space():
                changed = True

        # priority 3: last Open member of the oldest stripe left idle
        oldest = self._oldest_incomplete()
        if oldest is not None:
            opens = oldest.open_members()
            if (len(opens) == 1 and clock - opens[0].slot.last_write >= idle
                    and self._may_close(opens[0].slot)):
                self._close(opens[0].slot, "idle")
                changed = True
        oldest = self._oldest_open()
        if oldest is not None and not oldest.open_count and \
                clock - oldest.last_activity >= idle:
            self._seal(oldest)
            self.stats["seal_idle"] += 1
            changed = True

        # priority 4: flush interval and flush requests
        for slot in self.slots:
            if slot.state == OPEN and self._may_close(slot) and (
                    self.flush_pending or clock - slot.last_write >= self.timing.flush_ns):
                self._close(slot, "flush")
                changed = True
        if self.flush_pending:
            for stripe in self.stripes:
                if not stripe.sealed:
                    self._seal(stripe)
                    changed = True
            if not any(s.state == OPEN for s in self.slots):
                self.flush_pending = False

        # rows: erase dead rows, reclaim when erased rows run low
        if self._manage_rows():
            changed = True

        if self._start_channels():
            changed = True
        return changed

    # rows
    def _row_busy(self, group, block):
        return bool(self.fills_from_row[(group, block)] or self.active_in_row[(group, block)] or
                    self.loads_from_row[(group, block)])

    def _manage_rows(self):
        changed = False
        for group in self.groups:
            index = group.index
            rows = sorted(b for g, b in self.full_rows if g == index)
            empty = [b for b in rows if self.row_count[(index, b)] == 0
                     and not self._row_busy(index, b)]
            erasing = sum(1 for g, _ in self.erasing if g == index)

            # erase an Empty row when few Erased rows are ahead of the row pointer
            if empty and len(group.erased) + erasing < self.erase_ahead:
                block = empty.pop(0)
                key = (index, block)
                self.full_rows.discard(key)
                group.rows[block] = "erasing"
                self.erasing[key] = CHANNELS
                for channel in range(CHANNELS):
                    self.erase_queue[channel].append((index * CHANNELS + channel, index, block))
                self.stats["erases"] += 1
                erasing += 1
                changed = True

            # reclaim the row with the fewest mapped lines when free rows run low
            if group.reclaiming is not None:
                if (index, group.reclaiming) not in self.full_rows or \
                        self.row_count[(index, group.reclaiming)] == 0:
                    group.reclaiming = None
                continue
            if len(group.erased) + len(empty) + erasing >= self.reclaim_low:
                continue
            used = [b for b in rows if self.row_count[(index, b)] > 0
                    and not self._row_busy(index, b)]
            if not used:
                continue
            block = min(used, key=lambda b: (self.row_count[(index, b)], b))
            group.reclaiming = block
            self.stats["reclaims"] += 1
            for lla in self._live_in_row(index, block):
                self._copy_forward(lla, None, "reclaim")
            changed = True
        return changed

    def _live_in_row(self, group, block):
        live = []
        for page in range(self.geometry.pages):
            for channel in range(CHANNELS):
                location = Location(group, block, page, channel)
                word = self.reverse.get(location.physical, 0)
                if not word & REVERSE_HOST:
                    continue
                lla = word & 0x7FFFF
                entry = self.forward.get(lla, 0)
                if entry & MAP_VALID and entry_location(entry) == location:
                    live.append(lla)
        return live

    def _copy_forward(self, lla, copy_for, reason):
        """Move a live LLA off its flash line through the fill path. True if tracked."""
        older = self.older.get(lla)
        if isinstance(older, Slot):
            if copy_for is not None and older.copy_for is None:
                older.copy_for = copy_for
                return True
            return False
        if isinstance(older, PendingLine):
            if copy_for is not None and older.copy_for is None:
                older.copy_for = copy_for
                return True
            return False
        if older is not None:
            return False
        slot = self.open_slot.get(lla)
        if slot is not None:
            slot.copy_for = copy_for
            self._close(slot, reason)
            return copy_for is not None
        item = PendingLine("copy", lla, None, copy_for)
        self.pending_lines.append(item)
        self.older[lla] = item
        self.stats["copies_" + reason] += 1
        return copy_for is not None

    # channels
    def _start_channels(self):
        started = False
        for channel in range(CHANNELS):
            if self.bus_free_at[channel] > self.now:
                continue
            if not (self.fill_queue[channel] or self.erase_queue[channel]
                    or self.die_queue[channel] or self.die_queue[channel + CHANNELS]):
                continue
            if self._start_fill_read(channel) or self._start_program(channel) or \
                    self._start_erase(channel):
                self._push(self.bus_free_at[channel], "bus_free", channel)
                started = True
        return started

    def _start_fill_read(self, channel):
        queue = self.fill_queue[channel]
        for index, (slot, entry, sectors) in enumerate(queue):
            die = self.dies[entry_location(entry).die]
            if die.array_free_at <= self.now and die.accept_at <= self.now:
                del queue[index]
                duration = self.timing.read_ns + len(sectors) * self.timing.sector_ns
                die.array_free_at = self.now + self.timing.read_ns
                self.bus_free_at[channel] = self.now + duration
                slot.op = self._push(self.now + duration, "fill_done", slot, entry, sectors)
                return True
        return False

    def _start_program(self, channel):
        for turn in range(2):
            group = (self.round_robin[channel] + turn) % 2
            die_index = group * CHANNELS + channel
            die = self.dies[die_index]
            queue = self.die_queue[die_index]
            if not queue or die.accept_at > self.now:
                continue
            if "page_order" in self.breaks:
                candidates = [m for m in queue if m.state == "ready"]
                member = candidates[-1] if candidates else None
            else:
                member = queue[0] if queue[0].state == "ready" else None
            if member is None:
                continue
            queue.remove(member)
            self.round_robin[channel] = 1 - group
            member.state = "xfer"
            if member.slot is not None:
                member.slot.state = PROGRAMMING
            die.accept_at = float("inf")
            end = self.now + self.timing.transfer_ns
            self.bus_free_at[channel] = end
            member.op = self._push(end, "transfer_done", member)
            return True
        return False

    def _start_erase(self, channel):
        queue = self.erase_queue[channel]
        for index, (die_index, group, block) in enumerate(queue):
            die = self.dies[die_index]
            # a die erases once no stripe of its group still owes it a line
            if self.die_queue[die_index]:
                continue
            if die.array_free_at <= self.now and die.accept_at <= self.now:
                del queue[index]
                die.array_free_at = self.now + self.timing.erase_ns
                self.bus_free_at[channel] = self.now + self.timing.command_ns
                self._push(die.array_free_at, "erase_done", die_index, group, block)
                return True
        return False

    # event handlers
    def _on_bus_free(self, channel):
        pass

    def _on_fill_done(self, slot, entry, sectors):
        location = entry_location(entry)
        self.fills_from_row[location.row] -= 1
        source = np.zeros(LINE_BYTES, np.uint8)
        for sector in sectors:
            data = self._read_sector(entry, sector)
            if data is None:
                self.lost.add(slot.lla)
                slot.lost = True
                self.stats["fill_lost"] += 1
                continue
            source[sector * SECTOR_BYTES:(sector + 1) * SECTOR_BYTES] = data
        if "fill_zero" in self.breaks:
            source[:] = 0
        missing = ~slot.valid
        slot.data[missing] = source[missing]
        slot.member.stripe.acc[missing] ^= source[missing]
        slot.valid[:] = True
        slot.valid_count = LINE_BYTES
        slot.state = CLOSED
        self.stats["fills"] += 1
        self._ready(slot)

    def _spare(self, member):
        if member.kind == "parity":
            return SPARE_PARITY
        if member.kind == "pad":
            return SPARE_PAD
        return member.lla

    def _on_transfer_done(self, member):
        location = member.location
        die = self.dies[location.die]
        stripe = member.stripe
        if member.kind == "data":
            data = member.slot.data
        elif member.kind == "parity":
            data = stripe.acc
        else:
            data = None
        self.sequence += 1
        failed = die.program(location.block, location.page, data, self._spare(member),
                             self.sequence)
        start = max(self.now, die.array_free_at)
        die.array_free_at = start + self.timing.program_ns
        die.accept_at = start
        self.program_log.append((self.now, location.die, location.block, location.page,
                                 member.kind, member.lla, failed))
        self.stats["programs_" + member.kind] += 1

        # map the line and free its slot
        if member.kind == "data":
            lla = member.lla
            slot = member.slot
            old = self.forward.get(lla, 0)
            if old & MAP_VALID:
                self.row_count[entry_location(old).row] -= 1
            # a lost line keeps its loss in a lost entry (degraded, not valid)
            if slot.lost:
                self.forward[lla] = MAP_DEGRADED
            else:
                self.forward[lla] = map_entry(location)
                self.row_count[location.row] += 1
                self.lost.discard(lla)
            self.reverse[location.physical] = REVERSE_HOST | lla
            # a failed parity line's stripe is released once no live line is mapped in it
            if slot.copy_for is not None:
                self._copy_passed(slot.copy_for)
            if self.older.get(lla) is slot:
                self.older[lla] = member
            slot.clear()
            member.slot = None
        elif member.kind == "parity":
            self.reverse[location.physical] = REVERSE_PARITY
        else:
            self.reverse[location.physical] = 0
        member.state = "programmed"
        member.op = self._push(die.array_free_at, "program_done", member)

    def _on_program_done(self, member):
        location = member.location
        record = self.dies[location.die].pages[(location.block, location.page)]
        record.pending = False
        self._program_result(member, record.failed)

    def _program_result(self, member, failed):
        stripe = member.stripe
        if member.kind == "data":
            if not failed:
                member.state = "passed"
                if self.older.get(member.lla) is member:
                    del self.older[member.lla]
            else:
                member.state = "failed"
                self.stats["program_failures"] += 1
                self._data_failed(member)
        elif member.kind == "parity":
            if not failed:
                member.state = "passed"
                stripe.parity_passed = True
                if not stripe.parity_failed:
                    self._release(stripe)
            else:
                member.state = "failed"
                self.stats["parity_failures"] += 1
                self._parity_failed(stripe)
        else:
            member.state = "passed"
        self._retire(stripe)

    def _data_failed(self, member):
        lla = member.lla
        entry = self.forward.get(lla, 0)
        current = entry & MAP_VALID and entry_location(entry) == member.location
        if not current and "version_order" not in self.breaks:
            if self.older.get(lla) is member:
                del self.older[lla]
            return
        if current:
            self.forward[lla] = entry | MAP_DEGRADED
        content = self._rebuild(member.location)
        newer = self.open_slot.get(lla)
        if content is None:
            # A lost line is staged with no content, or its Open version takes
            # the loss, so either fill writes zeros and programs a lost entry.
            self.lost.add(lla)
            self.stats["lines_lost"] += 1
            if self.older.get(lla) is member:
                del self.older[lla]
            if newer is not None and not self.breaks & {"version_order", "stage_rebuild"}:
                newer.lost = True
                return
            item = PendingLine("rebuild", lla, None, lost=True)
            self.pending_lines.append(item)
            self.older[lla] = item
            return

        # merge the rebuilt line under an Open version of the LLA. Staging it as a
        # separate older version would put it in a newer stripe than the Open version,
        # where it waits on its die for that stripe's parity, which waits for the
        # Open version, which waits for the rebuilt line.
        if newer is not None and not self.breaks & {"version_order", "stage_rebuild"}:
            self._merge_under(newer, content)
            if self.older.get(lla) is member:
                del self.older[lla]
            self.stats["rebuilds_merged"] += 1
            return

        # stage the rebuilt line as the older version again
        item = PendingLine("rebuild", lla, content)
        self.pending_lines.append(item)
        self.older[lla] = item
        self.stats["rebuilds"] += 1

    def _parity_failed(self, stripe):
        stripe.parity_failed = True
        for member in stripe.data_members():
            if member.kind != "data":
                continue
            entry = self.forward.get(member.lla, 0)
            if entry & MAP_VALID and entry_location(entry) == member.location:
                if self._copy_forward(member.lla, stripe, "parity"):
                    stripe.copies_outstanding += 1
        if stripe.copies_outstanding == 0:
            self._release(stripe)

    def _copy_passed(self, stripe):
        stripe.copies_outstanding -= 1
        if stripe.copies_outstanding == 0 and stripe.acc is not None:
            self._release(stripe)
            self._retire(stripe)

    def _release(self, stripe):
        if stripe.acc is not None:
            stripe.acc = None
            self.accumulators_used -= 1

    def _retire(self, stripe):
        if stripe.acc is not None or stripe not in self.stripes:
            return
        if all(m.state in ("passed", "failed") for m in stripe.members):
            self.stripes.remove(stripe)
            del self.positions[stripe.position]
            self.active_in_row[(stripe.group, stripe.block)] -= 1

    def _on_erase_done(self, die_index, group, block):
        self.dies[die_index].erase(block)
        key = (group, block)
        self.erasing[key] -= 1
        if self.erasing[key] == 0:
            del self.erasing[key]
            for page in range(self.geometry.pages):
                for channel in range(CHANNELS):
                    self.reverse.pop(Location(group, block, page, channel).physical, None)
            self.groups[group].rows[block] = "erased"
            self.groups[group].erased.append(block)

    # resets
    def _live_events(self):
        return [e for e in self._events if e[4].alive]

    def flash_reset(self):
        """Flash domain reset: dies finish, status is read, unknown programs count as failed."""
        self.stats["flash_resets"] += 1
        outcomes = []
        for time, _, kind, payload, op in self._live_events():
            if kind == "transfer_done":
                op.alive = False
                member = payload[0]
                self.die_queue[member.location.die].appendleft(member)
                member.state = "ready"
                if member.slot is not None:
                    member.slot.state = CLOSED
            elif kind == "fill_done":
                op.alive = False
                slot, entry, sectors = payload
                self.fill_queue[entry_location(entry).channel].appendleft((slot, entry, sectors))
            elif kind == "program_done":
                op.alive = False
                member = payload[0]
                location = member.location
                self.dies[location.die].pages[(location.block, location.page)].pending = False
                outcomes.append(member)
            elif kind == "erase_done":
                op.alive = False
                self.erase_queue[payload[0] % CHANNELS].appendleft(payload)
            elif kind == "bus_free":
                op.alive = False
        ready = self.now + self.timing.status_ns
        self.bus_free_at = [ready] * CHANNELS
        for die in self.dies:
            die.array_free_at = ready
            die.accept_at = ready
        self._push(ready, "bus_free", 0)
        for member in outcomes:
            self.stats["unknown_outcomes"] += 1
            self._program_result(member, True)
        self._schedule()

    def core_reset_sequenced(self):
        """Register core reset: credits stop, every line is programmed, then core and link reset."""
        self.stats["core_resets"] += 1
        self.run_until_idle()

    def pin_reset(self):
        """Hard reset from the pin: buffer, map and accumulators are lost, every LLA reads zero.

        The forward map is cleared and every row is erased before its first use,
        so the model starts again from erased dies, keeping only its time and counts.
        """
        stats, log, now = self.stats, self.program_log, self.now
        self.__init__(self.geometry, self.timing, self.rng.randrange(1 << 30),
                      tuple(self.breaks), self.reclaim_low, self.erase_ahead,
                      self.request_clock)
        self.stats, self.program_log, self.now = stats, log, now
        self.stats["pin_resets"] += 1
        for die in self.dies:
            die.array_free_at = now
            die.accept_at = now
        self.bus_free_at = [now] * CHANNELS

    # checks
    def check_invariants(self):
        """Raise AssertionError when the model's own bookkeeping disagrees."""
        counts = defaultdict(int)
        for lla, entry in self.forward.items():
            if entry & MAP_VALID:
                counts[entry_location(entry).row] += 1
        for row, count in self.row_count.items():
            assert counts.get(row, 0) == count, f"row {row} count {count} != {counts.get(row)}"
        for stripe in self.stripes:
            if stripe.acc is None:
                continue
            folded = np.zeros(LINE_BYTES, np.uint8)
            for member in stripe.data_members():
                if member.kind != "data":
                    continue
                if member.slot is not None:
                    folded ^= member.slot.folded()
                elif member.state in ("programmed", "passed"):
                    line = self.raw_line(member.location)
                    folded ^= line
                else:
                    folded = None
                    break
            if folded is not None:
                assert np.array_equal(folded, stripe.acc), \
                    f"stripe {stripe.ident}: accumulator differs from its folded members"
        for slot in self.slots:
            if slot.state == OPEN:
                assert self.open_slot.get(slot.lla) is slot
            assert slot.valid_count == int(slot.valid.sum()) or slot.state == FREE
        for stripe in self.stripes:
            assert stripe.open_count == sum(m.state == "open" for m in stripe.members)

    def describe(self):
        lines = [f"time {self.now} ns, accumulators {self.accumulators_used}, "
                 f"pending {len(self.pending_lines)}, waiting {self.waiting}"]
        for slot in self.slots:
            if slot.state != FREE:
                member = slot.member
                lines.append(f"  slot {slot.index} die {slot.die} {slot.state} lla {slot.lla} "
                             f"stripe {member.stripe.ident} valid {int(slot.valid.sum())}")
        for stripe in self.stripes:
            states = " ".join(f"{m.kind or '-'}:{m.state}" for m in stripe.members)
            lines.append(f"  stripe {stripe.ident} g{stripe.group} b{stripe.block} "
                         f"p{stripe.page} sealed {stripe.sealed} {states}")
        for group in self.groups:
            lines.append(f"  group {group.index} block {group.block} page {group.next_page} "
                         f"erased {list(group.erased)} reclaiming {group.reclaiming}")
        return "\n".join(lines)
