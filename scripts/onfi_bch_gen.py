#!/usr/bin/env python3
"""BCH constants for the ONFI channel codec.

Writes rtl/onfi/onfi_bch_tables.vh for the sector code of the unit
interfaces (section BCH code): GF(2^14), primitive polynomial 0x402B,
t = 16, n = 8416, k = 8192.  Run from the repository root:

    python3 scripts/onfi_bch_gen.py > rtl/onfi/onfi_bch_tables.vh

With --check it also runs the decoder algorithm of the RTL on random
error patterns and exits non-zero on any mismatch.
"""
import random
import sys

M = 14
POLY = 0x402B
ORDER = (1 << M) - 1
T = 16
N_BITS = 8416
PARITY_BITS = 224
CHIEN_LANES = 2

EXP = [0] * (2 * ORDER)
LOG = [0] * (ORDER + 1)
_x = 1
for _i in range(ORDER):
    EXP[_i] = _x
    LOG[_x] = _i
    _x <<= 1
    if _x >> M:
        _x ^= POLY
for _i in range(ORDER, 2 * ORDER):
    EXP[_i] = EXP[_i - ORDER]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def alpha(k):
    return EXP[k % ORDER]


def poly_mul2(a, b):
    """Product of two GF(2) polynomials held as integers."""
    out = 0
    while b:
        if b & 1:
            out ^= a
        a <<= 1
        b >>= 1
    return out


def minimal_poly(j):
    """Minimal polynomial of alpha^j as a GF(2) polynomial."""
    coset = []
    e = j % ORDER
    while e not in coset:
        coset.append(e)
        e = (2 * e) % ORDER
    poly = [1]  # coefficients over GF(2^14), lowest first
    for e in coset:
        root = alpha(e)
        nxt = [0] * (len(poly) + 1)
        for i, c in enumerate(poly):
            nxt[i + 1] ^= c
            nxt[i] ^= gf_mul(c, root)
        poly = nxt
    value = 0
    for i, c in enumerate(poly):
        assert c in (0, 1)
        value |= c << i
    return value, tuple(sorted(coset))


def generator_poly():
    g = 1
    seen = set()
    for j in range(1, 2 * T, 2):
        m, coset = minimal_poly(j)
        if coset in seen:
            continue
        seen.add(coset)
        g = poly_mul2(g, m)
    assert g.bit_length() - 1 == PARITY_BITS
    return g


G = generator_poly()


def lfsr_feedback(v):
    """(v(x) * x^224) mod g(x) for an 8-bit v."""
    r = v << PARITY_BITS
    for bit in range(PARITY_BITS + 7, PARITY_BITS - 1, -1):
        if (r >> bit) & 1:
            r ^= G << (bit - PARITY_BITS)
    return r


FEEDBACK = [lfsr_feedback(1 << b) for b in range(8)]


def lfsr_step(reg, byte):
    fb = byte ^ (reg >> (PARITY_BITS - 8))
    out = (reg << 8) & ((1 << PARITY_BITS) - 1)
    for b in range(8):
        if (fb >> b) & 1:
            out ^= FEEDBACK[b]
    return out


def encode(data):
    reg = 0
    for byte in data:
        reg = lfsr_step(reg, byte)
    return bytes((reg >> (PARITY_BITS - 8 - 8 * i)) & 0xFF for i in range(PARITY_BITS // 8))


def remainder_step(reg, byte):
    """Read mode: the byte enters at the bottom, so the result is r(x) mod g(x)."""
    fb = reg >> (PARITY_BITS - 8)
    out = ((reg << 8) & ((1 << PARITY_BITS) - 1)) | byte
    for b in range(8):
        if (fb >> b) & 1:
            out ^= FEEDBACK[b]
    return out


def decode(codeword, lanes=CHIEN_LANES):
    """Decoder steps as the RTL performs them.  Returns (data, count, ok)."""
    word = bytearray(codeword)
    reg = 0
    for byte in word:
        reg = remainder_step(reg, byte)
    if reg == 0:
        return bytes(word[:1024]), 0, True

    # odd syndromes by Horner over bit pairs from the top of the remainder
    syn = [0] * (2 * T + 1)
    for jj in range(T):
        j = 2 * jj + 1
        acc = 0
        for k in range(PARITY_BITS // 2 - 1, -1, -1):
            pair = (reg >> (2 * k)) & 3
            term = (pair & 1) ^ (alpha(j) if pair & 2 else 0)
            acc = gf_mul(acc, alpha(2 * j)) ^ term
        syn[j] = acc
    for m in range(1, T + 1):
        syn[2 * m] = gf_mul(syn[m], syn[m])

    # serial inversionless Berlekamp-Massey, binary form
    lam = [1] + [0] * T
    bpoly = [1] + [0] * T
    gamma = 1
    k = 0
    for r in range(T):
        delta = 0
        for i in range(T + 1):
            idx = 2 * r + 1 - i
            if idx >= 1:
                delta ^= gf_mul(lam[i], syn[idx])
        new = [gf_mul(gamma, lam[i]) ^ (gf_mul(delta, bpoly[i - 1]) if i else 0) for i in range(T + 1)]
        if delta != 0 and k >= 0:
            bpoly = [0] + lam[:T]
            gamma = delta
            k = -k
        else:
            bpoly = [0, 0] + bpoly[:T - 1]
            k = k + 2
        lam = new

    degree = max([i for i in range(T + 1) if lam[i]] or [0])
    if degree == 0:
        return bytes(word[:1024]), 0, False

    # Chien search on x^16 lambda(1/x), from the last parity bit towards the first data bit
    term = lam[::-1]
    count = 0
    for c in range(N_BITS // lanes):
        for lane in range(lanes):
            total = 0
            for j in range(T + 1):
                total ^= gf_mul(term[j], alpha(j * lane))
            if total == 0:
                count += 1
                pos = lanes * c + lane
                word[N_BITS // 8 - 1 - (pos >> 3)] ^= 1 << (pos & 7)
        for j in range(T + 1):
            term[j] = gf_mul(term[j], alpha(lanes * j))
        if count >= degree:
            break
    return bytes(word[:1024]), count, count == degree


def hex_vector(values, width):
    digits = (width * len(values) + 3) // 4
    value = 0
    for i, v in enumerate(values):
        value |= v << (width * i)
    return "%d'h%0*x" % (width * len(values), digits, value)


def rom(name, index_bits, values):
    out = ["function [13:0] %s;" % name, "    input [%d:0] index;" % (index_bits - 1), "    begin", "        case (index)"]
    for i, v in enumerate(values):
        out.append("            %d'd%d: %s = 14'h%04x;" % (index_bits, i, name, v))
    out.append("            default: %s = 14'h0000;" % name)
    out += ["        endcase", "    end", "endfunction", ""]
    return "\n".join(out)


def tables():
    lines = []
    lines.append("// Generated by scripts/onfi_bch_gen.py, do not edit")
    lines.append("// BCH t=16 over GF(2^14), polynomial 0x402B, n=8416, k=8192")
    lines.append("")

    # feedback split by nibble: bit i of the next remainder takes
    # fb[3:0] & LO[i] and fb[7:4] & HI[i]
    lo = []
    hi = []
    for i in range(PARITY_BITS):
        lo.append(sum(((FEEDBACK[b] >> i) & 1) << b for b in range(4)))
        hi.append(sum(((FEEDBACK[b + 4] >> i) & 1) << b for b in range(4)))
    lines.append("// remainder feedback by nibble of fb, 4 bits per remainder bit")
    lines.append("localparam [895:0] BCH_FB_LO = %s;" % hex_vector(lo, 4))
    lines.append("localparam [895:0] BCH_FB_HI = %s;" % hex_vector(hi, 4))
    lines.append("")

    odd = [2 * jj + 1 for jj in range(T)]
    lines.append("// syndrome conversion constants, argument jj for j = 2*jj+1")
    lines.append(rom("bch_conv_step", 4, [alpha(2 * j) for j in odd]))
    lines.append(rom("bch_conv_pair", 4, [alpha(j) for j in odd]))
    lines.append("// Chien step and second lane, alpha^k and alpha^2k, entry k-1")
    lines.append("localparam [223:0] BCH_ALPHA_K = %s;" % hex_vector([alpha(j) for j in range(1, T + 1)], 14))
    lines.append("localparam [223:0] BCH_ALPHA_2K = %s;" % hex_vector([alpha(2 * j) for j in range(1, T + 1)], 14))
    return "\n".join(lines) + "\n"


def self_check(trials):
    rng = random.Random(1)
    failures = 0
    for trial in range(trials):
        data = bytes(rng.getrandbits(8) for _ in range(1024))
        code = bytearray(data + encode(data))
        nerr = trial % 18
        positions = rng.sample(range(N_BITS), nerr)
        for p in positions:
            code[p >> 3] ^= 0x80 >> (p & 7)
        out, count, ok = decode(code, 1 + trial % 2)
        if nerr <= T:
            good = ok and count == nerr and out == data
        else:
            good = not ok
        if not good:
            failures += 1
            print("mismatch: trial %d errors %d count %d ok %d" % (trial, nerr, count, ok), file=sys.stderr)
    print("%d passed, %d failed" % (trials - failures, failures), file=sys.stderr)
    return failures == 0


if __name__ == "__main__":
    if "--check" in sys.argv:
        sys.exit(0 if self_check(int(sys.argv[sys.argv.index("--check") + 1])) else 1)
    assert encode(bytes(1024)) == bytes(28)
    sys.stdout.write(tables())
