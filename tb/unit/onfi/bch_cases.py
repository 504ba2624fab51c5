#!/usr/bin/env python3
"""Sector code cases for the codec testbench.

Builds its codewords by plain bitwise polynomial division, separately from
the table generator that the RTL constants come from.  Writes, into the
directory given:

    bytes.hex   per case: clean data (1024), its parity (28), and the
                received codeword with its errors (1052), one byte a line
    status.hex  per case: expected read status (bit 7 uncorrectable,
                bits 4:0 corrected bits), one byte a line, ended by ff
    cases.txt   one line per case saying what it tests

With --ref MODEL_DIR it also checks every case against the reference
model's codec (parity, status and corrected count) and exits non-zero on
any difference.
"""
import os
import random
import sys

M, POLY, T = 14, 0x402B, 16
N_BITS, K_BITS = 8416, 8192
ORDER = (1 << M) - 1


def build_field():
    exp, log = [0] * ORDER, {}
    x = 1
    for i in range(ORDER):
        exp[i] = x
        log[x] = i
        x <<= 1
        if x >> M:
            x ^= POLY
    return exp, log


EXP, LOG = build_field()


def conjugates(j):
    out, e = set(), j % ORDER
    while e not in out:
        out.add(e)
        e = (e * 2) % ORDER
    return out


def minimal(j):
    """Minimal polynomial of alpha^j, coefficients over GF(2^14), low first."""
    poly = [1]
    for e in sorted(conjugates(j)):
        root = EXP[e]
        nxt = [0] * (len(poly) + 1)
        for i, c in enumerate(poly):
            nxt[i + 1] ^= c
            if c:
                nxt[i] ^= EXP[(LOG[c] + LOG[root]) % ORDER]
        poly = nxt
    return sum(c << i for i, c in enumerate(poly))


def generator():
    g, done = 1, set()
    for j in range(1, 2 * T, 2):
        key = min(conjugates(j))
        if key in done:
            continue
        done.add(key)
        m, prod = minimal(j), 0
        a = g
        while m:
            if m & 1:
                prod ^= a
            a <<= 1
            m >>= 1
        g = prod
    return g


G = generator()
assert G.bit_length() - 1 == N_BITS - K_BITS


def parity(data):
    """m(x) x^224 mod g(x), first data bit is the highest coefficient."""
    m = int.from_bytes(data, "big") << (N_BITS - K_BITS)
    deg = N_BITS - K_BITS
    for bit in range(m.bit_length() - 1, deg - 1, -1):
        if (m >> bit) & 1:
            m ^= G << (bit - deg)
    return m.to_bytes(28, "big")


def make_cases():
    rng = random.Random(2024)
    cases = []

    def add(note, data, errors, expect_ok=True):
        cases.append((note, data, sorted(errors), expect_ok))

    zero = bytes(1024)
    for n in range(0, 18):
        for seed in range(2):
            data = bytes(rng.getrandbits(8) for _ in range(1024))
            add("%d random errors" % n, data, rng.sample(range(N_BITS), n), n <= T)
    data = bytes(rng.getrandbits(8) for _ in range(1024))
    add("16 errors in parity", data, rng.sample(range(K_BITS, N_BITS), 16))
    add("first and last bit", data, [0, N_BITS - 1])
    add("whole byte and 8 more", data, list(range(8 * 100, 8 * 101)) + rng.sample(range(8 * 101, N_BITS), 8))
    add("last 16 bits of parity", data, list(range(N_BITS - 16, N_BITS)))
    add("first 16 data bits", data, list(range(16)))
    add("one error in parity", data, [K_BITS + 5])
    add("zero sector clean", zero, [])
    add("zero sector 16 errors", zero, rng.sample(range(N_BITS), 16))
    add("zero sector 17 errors", zero, rng.sample(range(N_BITS), 17), False)
    for _ in range(3):
        add("17 random errors", bytes(rng.getrandbits(8) for _ in range(1024)), rng.sample(range(N_BITS), 17), False)
    return cases


def cross_check(model_dir, cases):
    sys.path.insert(0, model_dir)
    from pocono_ref import bch
    codec = bch.default_codec()
    bad = 0
    for n, (note, data, errors, ok) in enumerate(cases):
        par = parity(data)
        word = bytearray(data + par)
        for p in errors:
            word[p >> 3] ^= 0x80 >> (p & 7)
        status, fixed, roots = codec.decode(bytes(word))
        if codec.parity(data) != par:
            bad += 1
            print("case %d: reference parity differs" % n)
        if ok and (len(roots) != len(errors) or fixed[:1024] != data or (errors and status != bch.CORRECTED)):
            bad += 1
            print("case %d (%s): reference decode differs" % (n, note))
        if not ok and status != bch.UNCORRECTABLE:
            bad += 1
            print("case %d (%s): reference does not report uncorrectable" % (n, note))
    print("reference cross-check: %d cases, %d differences" % (len(cases), bad))
    print("%d passed, %d failed" % (len(cases) - min(bad, len(cases)), bad))
    return bad == 0


def main(out_dir, model_dir=None):
    os.makedirs(out_dir, exist_ok=True)
    cases = make_cases()
    if model_dir and not cross_check(model_dir, cases):
        sys.exit(1)
    with open(os.path.join(out_dir, "bytes.hex"), "w") as fb, \
         open(os.path.join(out_dir, "status.hex"), "w") as fs, \
         open(os.path.join(out_dir, "cases.txt"), "w") as fn:
        for note, data, errors, ok in cases:
            par = parity(data)
            word = bytearray(data + par)
            for p in errors:
                word[p >> 3] ^= 0x80 >> (p & 7)
            for b in data + par + bytes(word):
                fb.write("%02x\n" % b)
            fs.write("%02x\n" % (len(errors) if ok else 0x80))
            fn.write("%s\n" % note)
        fs.write("ff\n")
    print("%d cases written to %s" % (len(cases), out_dir))


if __name__ == "__main__":
    args = sys.argv[1:]
    ref = None
    if "--ref" in args:
        ref = args[args.index("--ref") + 1]
        del args[args.index("--ref"):args.index("--ref") + 2]
    main(args[0] if args else ".", ref)
