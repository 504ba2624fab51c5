"""Flash geometry, map words and the die model."""

from dataclasses import dataclass

import numpy as np

from . import bch

LINE_BYTES = 8192
CHUNK_BYTES = 64
CHUNKS_PER_LINE = 128
SECTOR_BYTES = 1024
SECTORS_PER_LINE = 8
CHANNELS = 8
GROUPS = 2
DIES = CHANNELS * GROUPS

MAP_VALID = 1 << 31
MAP_DEGRADED = 1 << 30
REVERSE_HOST = 1 << 31
REVERSE_PARITY = 1 << 30
SPARE_PARITY = 1 << 30
SPARE_PAD = 1 << 31


@dataclass(frozen=True)
class Geometry:
    blocks: int = 1024
    pages: int = 64
    lines_per_die: int = 1
    accumulators: int = 6


@dataclass(frozen=True)
class Location:
    group: int
    block: int
    page: int
    channel: int

    @property
    def die(self):
        return self.group * CHANNELS + self.channel

    @property
    def row(self):
        return (self.group, self.block)

    @property
    def position(self):
        return (self.group, self.block, self.page)

    @property
    def physical(self):
        return (self.group << 19) | (self.block << 9) | (self.page << 3) | self.channel


def map_entry(location, degraded=False):
    return (MAP_VALID | (MAP_DEGRADED if degraded else 0) | (location.group << 29)
            | (location.block << 19) | (location.page << 13) | (location.channel << 10))


def entry_location(entry):
    return Location((entry >> 29) & 1, (entry >> 19) & 0x3FF, (entry >> 13) & 0x3F,
                    (entry >> 10) & 7)


class PageOrderError(AssertionError):
    pass


class Page:
    __slots__ = ("data", "spare", "sequence", "failed", "pending")

    def __init__(self, data, spare, sequence, failed):
        self.data = data          # None for a pad line, which reads as zero
        self.spare = spare
        self.sequence = sequence
        self.failed = failed      # the program failed, or will fail when it ends
        self.pending = True


class Die:
    def __init__(self, index, geometry):
        self.index = index
        self.geometry = geometry
        self.pages = {}
        self.last_page = {}
        self.fail_next = set()
        self.bit_errors = []
        self.array_free_at = 0
        self.accept_at = 0
        self.programs = 0
        self.failures_injected = 0
        self.errors_injected = []
        self.miscorrections = 0

    def program(self, block, page, data, spare, sequence):
        """Take a line into the die. Returns True when the program will fail."""
        last = self.last_page.get(block, -1)
        if page <= last:
            raise PageOrderError(f"die {self.index} block {block}: page {page} "
                                 f"programmed after page {last}")
        if (block, page) in self.pages:
            raise PageOrderError(f"die {self.index} block {block} page {page} not erased")
        self.last_page[block] = page
        failed = (block, page) in self.fail_next
        if failed:
            self.fail_next.discard((block, page))
            self.failures_injected += 1
        self.pages[(block, page)] = Page(None if data is None else data.copy(), spare,
                                         sequence, failed)
        self.programs += 1
        return failed

    def erase(self, block):
        for page in range(self.geometry.pages):
            self.pages.pop((block, page), None)
        self.last_page.pop(block, None)

    def read_sector(self, block, page, sector, rng, codec=None):
        """Return (status, data, corrected bits) for one sector.

        status is 'ok', 'corrected', 'uncorrectable', 'failed' or 'erased'.
        Injected bit errors go through the real BCH code.
        """
        record = self.pages.get((block, page))
        if record is None:
            return "erased", np.zeros(SECTOR_BYTES, np.uint8), 0
        if record.failed:
            return "failed", None, 0
        if record.data is None:
            data = np.zeros(SECTOR_BYTES, np.uint8)
        else:
            data = record.data[sector * SECTOR_BYTES:(sector + 1) * SECTOR_BYTES].copy()
        if not self.bit_errors:
            return "ok", data, 0

        # pass the sector through the code with the injected errors
        count = self.bit_errors.pop(0)
        self.errors_injected.append(count)
        if count == 0:
            return "ok", data, 0
        codec = codec or bch.default_codec()
        codeword = codec.encode(data.tobytes())
        received = bch.flip_bits(codeword, rng.sample(range(bch.N_BITS), count))
        status, fixed, roots = codec.decode(received)
        if status == bch.UNCORRECTABLE:
            return "uncorrectable", None, 0
        out = np.frombuffer(fixed[:SECTOR_BYTES], np.uint8).copy()
        if not np.array_equal(out, data):
            self.miscorrections += 1
        return "corrected", out, len(roots)
