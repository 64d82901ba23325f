import struct

PRIME64_1 = 0x9E3779B185EBCA87
PRIME64_2 = 0xC2B2AE3D27D4EB4F
PRIME64_3 = 0x165667B19E3779F9
PRIME64_4 = 0x85EBCA77C2B2AE63
PRIME64_5 = 0x27D4EB2F165667C5
MASK = (1 << 64) - 1


def _rotl(value, count):
    return ((value << count) | (value >> (64 - count))) & MASK


def _round(accumulator, lane):
    accumulator = (accumulator + lane * PRIME64_2) & MASK
    return (_rotl(accumulator, 31) * PRIME64_1) & MASK


def _merge(accumulator, value):
    accumulator ^= _round(0, value)
    return (accumulator * PRIME64_1 + PRIME64_4) & MASK


def xxh64(data, seed=0):
    data = bytes(data)
    length = len(data)
    position = 0

    if length >= 32:
        v1 = (seed + PRIME64_1 + PRIME64_2) & MASK
        v2 = (seed + PRIME64_2) & MASK
        v3 = seed & MASK
        v4 = (seed - PRIME64_1) & MASK
        stripes = length // 32
        lanes = struct.unpack_from("<%dQ" % (4 * stripes), data)
        for stripe in range(stripes):
            v1 = _round(v1, lanes[4 * stripe])
            v2 = _round(v2, lanes[4 * stripe + 1])
            v3 = _round(v3, lanes[4 * stripe + 2])
            v4 = _round(v4, lanes[4 * stripe + 3])
        position = stripes * 32
        result = (_rotl(v1, 1) + _rotl(v2, 7) + _rotl(v3, 12) + _rotl(v4, 18)) & MASK
        for value in (v1, v2, v3, v4):
            result = _merge(result, value)
    else:
        result = (seed + PRIME64_5) & MASK

    result = (result + length) & MASK

    # tail
    while position + 8 <= length:
        lane = int.from_bytes(data[position:position + 8], "little")
        result ^= _round(0, lane)
        result = (_rotl(result, 27) * PRIME64_1 + PRIME64_4) & MASK
        position += 8
    if position + 4 <= length:
        word = int.from_bytes(data[position:position + 4], "little")
        result ^= (word * PRIME64_1) & MASK
        result = (_rotl(result, 23) * PRIME64_2 + PRIME64_3) & MASK
        position += 4
    while position < length:
        result ^= (data[position] * PRIME64_5) & MASK
        result = (_rotl(result, 11) * PRIME64_1) & MASK
        position += 1

    # avalanche
    result ^= result >> 33
    result = (result * PRIME64_2) & MASK
    result ^= result >> 29
    result = (result * PRIME64_3) & MASK
    result ^= result >> 32
    return result
