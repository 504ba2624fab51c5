"""GF(2^m) arithmetic with log and antilog tables."""

import numpy as np


def prime_factors(value):
    factors, divisor = [], 2
    while divisor * divisor <= value:
        while value % divisor == 0:
            if divisor not in factors:
                factors.append(divisor)
            value //= divisor
        divisor += 1
    if value > 1:
        factors.append(value)
    return factors


def poly_mod(value, poly):
    """Remainder of GF(2) polynomials held as integers."""
    degree = poly.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= poly << (value.bit_length() - 1 - degree)
    return value


def poly_mul(a, b):
    """Carry-less product of GF(2) polynomials held as integers."""
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def x_power_mod(exponent, poly):
    result, base = 1, 2
    while exponent:
        if exponent & 1:
            result = poly_mod(poly_mul(result, base), poly)
        base = poly_mod(poly_mul(base, base), poly)
        exponent >>= 1
    return result


def is_primitive(poly):
    """True when x has order 2^m - 1 modulo poly, m its degree."""
    degree = poly.bit_length() - 1
    if degree < 1 or not poly & 1:
        return False
    order = (1 << degree) - 1
    if x_power_mod(order, poly) != 1:
        return False
    return all(x_power_mod(order // p, poly) != 1 for p in prime_factors(order))


class Field:
    def __init__(self, poly):
        self.poly = poly
        self.m = poly.bit_length() - 1
        self.size = 1 << self.m
        self.order = self.size - 1

        # build the tables from successive powers of alpha
        exp = [0] * (2 * self.order)
        log = [-1] * self.size
        value = 1
        for i in range(self.order):
            exp[i] = value
            if log[value] != -1:
                raise ValueError(f"{poly:#x} is not primitive: alpha^{i} repeats")
            log[value] = i
            value <<= 1
            if value & self.size:
                value ^= poly
        for i in range(self.order, 2 * self.order):
            exp[i] = exp[i - self.order]
        self.exp = exp
        self.log = log
        self.exp_np = np.array(exp, dtype=np.int64)
        self.log_np = np.array(log, dtype=np.int64)

    def mul(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def div(self, a, b):
        if b == 0:
            raise ZeroDivisionError
        if a == 0:
            return 0
        return self.exp[(self.log[a] - self.log[b]) % self.order]

    def power(self, exponent):
        return self.exp[exponent % self.order]

    def poly_eval(self, coeffs, x):
        """Evaluate a polynomial with coefficients low order first."""
        result = 0
        for coeff in reversed(coeffs):
            result = self.mul(result, x) ^ coeff
        return result
