"""Flat host memory: the expected result of every load."""

import numpy as np

FULL_MASK = (1 << 64) - 1


def mask_bits(mask):
    return np.array([(mask >> i) & 1 for i in range(64)], bool)


class Memory:
    """Every store applied once, in link order. Never-written bytes read zero.

    A pin reset clears the map, so every byte reads zero afterwards. The host
    resends every request that was not acknowledged before the reset, so a byte
    whose store may still have been unacknowledged then (one made since the last
    acknowledged() call) is unknown until a later store writes it.
    """

    def __init__(self):
        self.chunks = {}
        self.known = {}
        self.unacknowledged = {}

    def store(self, chunk, data, mask=FULL_MASK):
        selected = mask_bits(mask)
        if chunk not in self.chunks:
            self.chunks[chunk] = np.zeros(64, np.uint8)
            self.known[chunk] = np.ones(64, bool)
        new = np.frombuffer(bytes(data), np.uint8)
        self.chunks[chunk][selected] = new[selected]
        self.known[chunk] |= selected
        pending = self.unacknowledged.setdefault(chunk, np.zeros(64, bool))
        pending |= selected

    def acknowledged(self):
        """Every request so far is acknowledged (the host waited for it)."""
        self.unacknowledged.clear()

    def load(self, chunk):
        """Return (bytes, known mask as a bool array)."""
        if chunk not in self.chunks:
            return bytes(64), np.ones(64, bool)
        return self.chunks[chunk].tobytes(), self.known[chunk].copy()

    def pin_reset(self):
        for chunk, value in self.chunks.items():
            value[:] = 0
            self.known[chunk] = ~self.unacknowledged.get(chunk, np.zeros(64, bool))
        self.unacknowledged.clear()

    def stored_chunks(self):
        return sorted(self.chunks)
