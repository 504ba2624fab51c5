"""Sector BCH code over GF(2^14)."""

import random

import pytest

from pocono_ref import bch
from pocono_ref.gf import Field, is_primitive, poly_mod

CODEC = bch.default_codec()


def generator_faults(codec):
    """Checker: g(x) must have degree 224 and every alpha^1..alpha^32 as a root."""
    faults = []
    degree = codec.generator.bit_length() - 1
    if degree != 224:
        faults.append(f"g(x) has degree {degree}")
    field = codec.field
    coeffs = [(codec.generator >> i) & 1 for i in range(degree + 1)]
    for j in range(1, 33):
        if field.poly_eval(coeffs, field.power(j)) != 0:
            faults.append(f"alpha^{j} is not a root of g(x)")
    return faults


def sector(rng):
    return bytes(rng.randrange(256) for _ in range(bch.DATA_BYTES))


def error_patterns(rng, random_per_weight=30):
    """Random patterns of 1..16 errors over data and parity, and bursts at the sector ends."""
    patterns = []
    for weight in range(1, 17):
        for _ in range(random_per_weight):
            patterns.append(rng.sample(range(bch.N_BITS), weight))

    # bursts at the first and last bits, and across the data and parity boundary
    top, boundary = bch.N_BITS - 1, bch.PARITY_BITS
    for weight in (1, 2, 8, 15, 16):
        patterns.append([top - i for i in range(weight)])
        patterns.append(list(range(weight)))
        patterns.append([boundary - 8 + i for i in range(weight)])
        patterns.append([bch.N_BITS - 8 * bch.DATA_BYTES + 3 + i for i in range(weight)])
    return patterns


def correction_faults(codec, patterns, rng):
    """Checker: each pattern must decode to the sent codeword. Returns (faults, miscorrected)."""
    faults, miscorrected = [], 0
    for pattern in patterns:
        data = sector(rng)
        codeword = codec.encode(data)
        if any(CODEC.syndromes(codeword)):
            faults.append("encoder output is not a codeword")
            continue
        status, fixed, roots = codec.decode(bch.flip_bits(codeword, pattern))
        if status != bch.CORRECTED or fixed != codeword or roots != sorted(pattern):
            faults.append(f"{len(pattern)} errors at {sorted(pattern)[:4]}...: status {status}")
            if status == bch.CORRECTED and fixed != codeword:
                miscorrected += 1
    return faults, miscorrected


def uncorrectable_faults(codec, count, rng):
    """Checker: 17-error patterns must be reported uncorrectable. Returns (faults, miscorrected)."""
    faults, miscorrected = [], 0
    for _ in range(count):
        codeword = codec.encode(sector(rng))
        received = bch.flip_bits(codeword, rng.sample(range(bch.N_BITS), 17))
        status, fixed, _ = codec.decode(received)
        if status != bch.UNCORRECTABLE:
            faults.append(f"17 errors reported with status {status}")
            if fixed != codeword:
                miscorrected += 1
    return faults, miscorrected


def test_primitive_polynomial():
    assert is_primitive(bch.PRIMITIVE_POLY)
    field = Field(bch.PRIMITIVE_POLY)
    assert len(set(field.exp[:field.order])) == field.order == 16383


def test_primitive_check_rejects_non_primitive():
    # break check: an irreducible polynomial of order 5461 and a reducible one
    field = Field(bch.PRIMITIVE_POLY)
    minimal3 = bch.minimal_polynomial(field, 3)
    assert minimal3.bit_length() - 1 == 14
    assert not is_primitive(minimal3)
    assert not is_primitive((1 << 14) | 1)
    with pytest.raises(ValueError):
        Field(minimal3)


def test_generator_degree_and_roots():
    assert generator_faults(CODEC) == []
    assert CODEC.parity_bits == 224


def test_generator_checker_catches_breaks():
    # break check: one flipped bit of g(x), and minimal polynomials taken with repeats
    broken = bch.Codec(break_generator=100)
    assert generator_faults(broken)
    every_power = range(1, 33)
    repeated = bch.generator_polynomial(CODEC.field, distinct=False, powers=every_power)
    assert repeated.bit_length() - 1 == 448
    assert bch.generator_polynomial(CODEC.field, powers=every_power) == CODEC.generator


def test_encoder_is_division_by_generator():
    rng = random.Random(21)
    for _ in range(5):
        data = sector(rng)
        message = int.from_bytes(data, "big")
        assert CODEC.remainder(data) == poly_mod(message << 224, CODEC.generator)
    assert CODEC.parity(bytes(1024)) == bytes(28)


def test_corrects_up_to_16_errors():
    rng = random.Random(22)
    patterns = error_patterns(rng)
    faults, miscorrected = correction_faults(CODEC, patterns, rng)
    print(f"\n1 to 16 errors: {len(patterns)} patterns, {len(patterns) - len(faults)} corrected, "
          f"{miscorrected} miscorrected")
    assert faults == []


def test_17_errors_reported_uncorrectable():
    rng = random.Random(23)
    count = 300
    faults, miscorrected = uncorrectable_faults(CODEC, count, rng)
    print(f"\n17 errors: {count} patterns, {count - len(faults)} reported uncorrectable, "
          f"{miscorrected} miscorrected")
    assert faults == [] and miscorrected == 0


def test_correction_checker_catches_flipped_generator_bit():
    # break check: a generator with one flipped bit gives words outside the code
    rng = random.Random(24)
    broken = bch.Codec(break_generator=57)
    faults, _ = correction_faults(broken, error_patterns(rng, random_per_weight=1)[:10], rng)
    assert len(faults) == 10


def test_uncorrectable_checker_catches_missing_root_count():
    # break check: a decoder that trusts the locator without counting its roots miscorrects
    rng = random.Random(25)
    broken = bch.Codec(break_root_count=True)
    faults, miscorrected = uncorrectable_faults(broken, 20, rng)
    print(f"\nbroken decoder: 20 patterns of 17 errors, {miscorrected} miscorrected")
    assert faults and miscorrected > 0


def test_clean_and_shortened_positions():
    rng = random.Random(26)
    codeword = CODEC.encode(sector(rng))
    assert CODEC.decode(codeword) == (bch.CLEAN, codeword, [])
    status, fixed, roots = CODEC.decode(bch.flip_bits(codeword, [bch.N_BITS - 1, 0]))
    assert (status, fixed, roots) == (bch.CORRECTED, codeword, [0, bch.N_BITS - 1])
