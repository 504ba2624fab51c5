"""Flat host memory: the expected result of every load."""

import numpy as np

FULL_MASK = (1 << 64) - 1


def mask_bits(mask):
    return np.array([(mask >> i) & 1 for i in range(64)], bool)


class Memory:
    """Every store applied once, in link order. Never-written bytes read zero.

    After a pin reset a byte is known only if it was stored after the reset,
    or if its LLA had no store before the reset (it then reads zero where
    never stored). Every other byte is unknown.
    """

    def __init__(self):
        self.chunks = {}
        self.known = {}
        self.tainted = set()

    def store(self, chunk, data, mask=FULL_MASK):
        selected = mask_bits(mask)
        current = self.chunks.get(chunk)
        if current is None:
            current = np.zeros(64, np.uint8)
            self.chunks[chunk] = current
            self.known[chunk] = np.zeros(64, bool) if (chunk >> 7) in self.tainted \
                else np.ones(64, bool)
        new = np.frombuffer(bytes(data), np.uint8)
        current[selected] = new[selected]
        self.known[chunk] |= selected

    def load(self, chunk):
        """Return (bytes, known mask as a bool array)."""
        current = self.chunks.get(chunk)
        if current is None:
            known = (chunk >> 7) not in self.tainted
            return bytes(64), np.full(64, known)
        return current.tobytes(), self.known[chunk].copy()

    def pin_reset(self):
        for chunk in self.chunks:
            self.known[chunk][:] = False
            self.tainted.add(chunk >> 7)

    def stored_chunks(self):
        return sorted(self.chunks)
