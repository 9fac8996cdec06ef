"""Fixed-point primitives"""


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def sat16(value):
    return sat(value, 16)


def sat18(value):
    return sat(value, 18)


def sat32(value):
    return sat(value, 32)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack(sample):
    re, im = sample
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack(word):
    return (signed(word, 16), signed(word >> 16, 16))
