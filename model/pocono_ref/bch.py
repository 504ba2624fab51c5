"""Sector BCH code: GF(2^14), t = 16, n = 8416, k = 8192."""

import numpy as np

from .gf import Field, poly_mul

PRIMITIVE_POLY = 0x402B
T = 16
DATA_BYTES = 1024
PARITY_BYTES = 28
PARITY_BITS = 8 * PARITY_BYTES
N_BITS = 8 * (DATA_BYTES + PARITY_BYTES)

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


def cyclotomic_coset(power, order):
    coset, value = [], power % order
    while value not in coset:
        coset.append(value)
        value = (2 * value) % order
    return coset


def minimal_polynomial(field, power):
    """Minimal polynomial of alpha^power as a GF(2) integer."""
    coeffs = [1]
    for member in cyclotomic_coset(power, field.order):
        root = field.power(member)
        shifted = [0] + coeffs
        for i in range(len(coeffs)):
            shifted[i] ^= field.mul(coeffs[i], root)
        coeffs = shifted
    if any(c not in (0, 1) for c in coeffs):
        raise ValueError("minimal polynomial has a coefficient outside GF(2)")
    return sum(c << i for i, c in enumerate(coeffs))


def generator_polynomial(field, t=T, distinct=True, powers=None):
    minimal = []
    for power in powers or range(1, 2 * t, 2):
        poly = minimal_polynomial(field, power)
        if distinct and poly in minimal:
            continue
        minimal.append(poly)
    generator = 1
    for poly in minimal:
        generator = poly_mul(generator, poly)
    return generator


class Codec:
    """Encoder and decoder for one 1052-byte sector codeword.

    break_generator flips one bit of g(x) and break_root_count skips the check
    that the Chien search found as many roots as the locator's degree. Both
    exist so that the tests can show their checkers catch a broken code.
    """

    def __init__(self, poly=PRIMITIVE_POLY, t=T, break_generator=None,
                 break_root_count=False):
        self.field = Field(poly)
        self.t = t
        self.generator = generator_polynomial(self.field, t)
        if break_generator is not None:
            self.generator ^= 1 << break_generator
        self.parity_bits = self.generator.bit_length() - 1
        self.break_root_count = break_root_count

        # table for byte-wise division by g(x)
        mask = (1 << self.parity_bits) - 1
        self.mask = mask
        self.table = []
        for value in range(256):
            reg = value << (self.parity_bits - 8)
            for _ in range(8):
                top = reg >> (self.parity_bits - 1)
                reg = (reg << 1) & mask
                if top:
                    reg ^= self.generator & mask
            self.table.append(reg)

        positions = np.arange(N_BITS, dtype=np.int64)
        self._degrees = (N_BITS - 1) - positions

    # encoder
    def remainder(self, data):
        reg = 0
        shift = self.parity_bits - 8
        table, mask = self.table, self.mask
        for byte in data:
            reg = ((reg << 8) & mask) ^ table[((reg >> shift) ^ byte) & 0xFF]
        return reg

    def parity(self, data):
        if len(data) != DATA_BYTES:
            raise ValueError("a sector holds 1024 data bytes")
        return self.remainder(data).to_bytes(PARITY_BYTES, "big")

    def encode(self, data):
        return bytes(data) + self.parity(data)

    # decoder
    def syndromes(self, codeword):
        """S_1 .. S_2t of the received word, evaluated directly at alpha^j."""
        bits = np.unpackbits(np.frombuffer(bytes(codeword), dtype=np.uint8))
        degrees = self._degrees[bits.astype(bool)]
        field = self.field
        result = [0] * (2 * self.t + 1)
        for j in range(1, 2 * self.t + 1, 2):
            if degrees.size:
                values = field.exp_np[(degrees * j) % field.order]
                result[j] = int(np.bitwise_xor.reduce(values))
        for j in range(2, 2 * self.t + 1, 2):
            result[j] = field.mul(result[j // 2], result[j // 2])
        return result[1:]

    def berlekamp_massey(self, syndromes):
        """Error locator Lambda(x), low order first, with Lambda_0 = 1."""
        field = self.field
        locator, previous = [1], [1]
        length, shift, last = 0, 1, 1
        for n in range(len(syndromes)):
            discrepancy = syndromes[n]
            for i in range(1, length + 1):
                if i < len(locator):
                    discrepancy ^= field.mul(locator[i], syndromes[n - i])
            if discrepancy == 0:
                shift += 1
                continue
            scale = field.div(discrepancy, last)
            update = list(locator) + [0] * max(0, len(previous) + shift - len(locator))
            for i, coeff in enumerate(previous):
                update[i + shift] ^= field.mul(scale, coeff)
            if 2 * length <= n:
                previous, locator = locator, update
                length, last, shift = n + 1 - length, discrepancy, 1
            else:
                locator = update
                shift += 1
        while len(locator) > 1 and locator[-1] == 0:
            locator.pop()
        return locator, length

    def chien(self, locator):
        """Degrees e below n with Lambda(alpha^-e) = 0."""
        field = self.field
        values = np.zeros(N_BITS, dtype=np.int64)
        exponents = np.arange(N_BITS, dtype=np.int64)
        for k, coeff in enumerate(locator):
            if coeff == 0:
                continue
            values ^= field.exp_np[(field.log[coeff] - k * exponents) % field.order]
        return [int(e) for e in np.nonzero(values == 0)[0]]

    def decode(self, codeword):
        """Return (status, corrected codeword, error degrees)."""
        syndromes = self.syndromes(codeword)
        if not any(syndromes):
            return CLEAN, bytes(codeword), []
        locator, length = self.berlekamp_massey(syndromes)
        degree = len(locator) - 1
        if length > self.t or degree != length:
            return UNCORRECTABLE, bytes(codeword), []
        roots = self.chien(locator)
        if len(roots) != degree and not self.break_root_count:
            return UNCORRECTABLE, bytes(codeword), []
        fixed = bytearray(codeword)
        for e in roots:
            position = N_BITS - 1 - e
            fixed[position >> 3] ^= 0x80 >> (position & 7)
        return CORRECTED, bytes(fixed), sorted(roots)


def flip_bits(codeword, degrees):
    """Flip the codeword bits that are the coefficients of x^e for each e."""
    out = bytearray(codeword)
    for e in degrees:
        position = N_BITS - 1 - e
        out[position >> 3] ^= 0x80 >> (position & 7)
    return bytes(out)


_default = None


def default_codec():
    global _default
    if _default is None:
        _default = Codec()
    return _default
