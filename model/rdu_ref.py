#!/usr/bin/env python3
# ============================================================================
# rdu_ref.py : bit-exact reference model of the reduction
# ============================================================================

import argparse
import random
import sys

CLUSTERS = 8
CORES = 4
QNAN = 0x7FC00000
NEG_ZERO = 0x80000000

# Rounding of the adder under test. The self-test can select "truncate" to
# show that it catches a wrong rounding.
ROUNDING = "nearest"


# ---------------------------------------------------------------------------
# FP32 add
# ---------------------------------------------------------------------------

def fp32_add(a, b, rounding=None):
    rounding = rounding or ROUNDING
    sign_a, exp_a, man_a = a >> 31, (a >> 23) & 0xFF, a & 0x7FFFFF
    sign_b, exp_b, man_b = b >> 31, (b >> 23) & 0xFF, b & 0x7FFFFF

    # NaN and infinity
    if (exp_a == 0xFF and man_a) or (exp_b == 0xFF and man_b):
        return QNAN
    if exp_a == 0xFF and exp_b == 0xFF:
        return a if sign_a == sign_b else QNAN
    if exp_a == 0xFF:
        return a
    if exp_b == 0xFF:
        return b

    # Exact sum in units of 2^-149. A subnormal input counts as a zero of
    # its own sign.
    mag_a = ((1 << 23) | man_a) << (exp_a - 1) if exp_a else 0
    mag_b = ((1 << 23) | man_b) << (exp_b - 1) if exp_b else 0
    total = (-mag_a if sign_a else mag_a) + (-mag_b if sign_b else mag_b)

    if total == 0:
        return (sign_a & sign_b) << 31
    sign = 1 if total < 0 else 0
    mag = abs(total)

    # The exact sum of two FP32 values is a multiple of 2^-149, so a result
    # below 2^-126 is exact and rounding cannot lift it into the normal range.
    if mag < (1 << 23):
        return sign << 31

    # Round to 24 significant bits
    shift = mag.bit_length() - 24
    mant = mag >> shift
    if shift and rounding == "nearest":
        rest = mag & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and mant & 1):
            mant += 1
            if mant == 1 << 24:
                mant >>= 1
                shift += 1
    exp = shift + 1

    if exp >= 0xFF:
        if rounding == "nearest":
            return (sign << 31) | 0x7F800000
        return (sign << 31) | 0x7F7FFFFF
    return (sign << 31) | (exp << 23) | (mant & 0x7FFFFF)


# ---------------------------------------------------------------------------
# Cluster tree and home accumulation
# ---------------------------------------------------------------------------

def tree_sum(c0, c1, c2, c3):
    return fp32_add(fp32_add(c0, c1), fp32_add(c2, c3))


def accumulate(cluster_sums):
    # Cluster 0 is added to -0.0, which returns it unchanged, so the hardware
    # may replace the stale bank word instead.
    value = NEG_ZERO
    for cluster_sum in cluster_sums:
        value = fp32_add(value, cluster_sum)
    return value


def beat_elements(beat):
    return [(beat >> (32 * i)) & 0xFFFFFFFF for i in range(4)]


def pack_elements(elements):
    beat = 0
    for i, element in enumerate(elements):
        beat |= (element & 0xFFFFFFFF) << (32 * i)
    return beat


def expected_l2(length, beats, l2_base=0):
    """Return the result beats of one job as a list of (l2_addr, A, data).

    beats[p][i] is the 128-bit beat that core port p = 4*cluster + core
    sends for word address A = 2*i. The list is in address order, but L2
    may receive the beats in any order.
    """
    if length % 2 or not 2 <= length <= 4096:
        raise ValueError("LENGTH must be even and in 2..4096")
    if len(beats) != CLUSTERS * CORES:
        raise ValueError("expected beats of 32 core ports")
    count = length // 2
    for port, port_beats in enumerate(beats):
        if len(port_beats) != count:
            raise ValueError("port %d has %d beats, expected %d"
                             % (port, len(port_beats), count))

    results = []
    for i in range(count):
        sums = []
        for cluster in range(CLUSTERS):
            ports = [beat_elements(beats[4 * cluster + core][i])
                     for core in range(CORES)]
            sums.append([tree_sum(*(ports[core][e] for core in range(CORES)))
                         for e in range(4)])
        elements = [accumulate(sums[cluster][e] for cluster in range(CLUSTERS))
                    for e in range(4)]
        word = 2 * i
        results.append((l2_base + 8 * word, word, pack_elements(elements)))
    return results


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

# Hand-derived sums (a, b, expected)
CORNERS = [
    # ties to even
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0x33800001, 0x3F800001),
    (0x3F800000, 0x337FFFFF, 0x3F800000),
    (0x3F800000, 0xB3000000, 0x3F800000),
    (0x3F800000, 0xB3000001, 0x3F7FFFFF),
    (0x3F800000, 0xB3800001, 0x3F7FFFFF),
    (0x7F7FFFFF, 0xF3000000, 0x7F7FFFFE),
    # carry-out on rounding
    (0x3FFFFFFF, 0x33800000, 0x40000000),
    (0x3FFFFFFF, 0x34000000, 0x40000000),
    (0xBFFFFFFF, 0xB3800000, 0xC0000000),
    # cancellation and signed zero
    (0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x00000000, 0x00000000, 0x00000000),
    (0x3F800001, 0xBF800000, 0x34000000),
    (0x3F800000, 0x0D800000, 0x3F800000),
    (0x3F800000, 0x8D800000, 0x3F800000),
    # subnormal inputs
    (0x00000001, 0x00000000, 0x00000000),
    (0x80000001, 0x80000000, 0x80000000),
    (0x80000001, 0x00000000, 0x00000000),
    (0x807FFFFF, 0x80000001, 0x80000000),
    (0x00000001, 0x80000001, 0x00000000),
    (0x00400000, 0x3F800000, 0x3F800000),
    (0x80400000, 0x00800000, 0x00800000),
    (0x007FFFFF, 0x007FFFFF, 0x00000000),
    # subnormal results
    (0x00800001, 0x80800000, 0x00000000),
    (0x80800001, 0x00800000, 0x80000000),
    (0x00C00000, 0x80800000, 0x00000000),
    (0x80C00000, 0x00800000, 0x80000000),
    (0x00FFFFFF, 0x80800001, 0x00000000),
    (0x01000000, 0x80800000, 0x00800000),
    (0x00800000, 0x00800000, 0x01000000),
    # infinity
    (0x7F800000, 0x3F800000, 0x7F800000),
    (0xFF800000, 0x7F7FFFFF, 0xFF800000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0xFF800000, 0xFF800000),
    (0x7F800000, 0xFF800000, 0x7FC00000),
    (0xFF800000, 0x7F800000, 0x7FC00000),
    (0x7F800000, 0x80000001, 0x7F800000),
    (0x80000000, 0xFF800000, 0xFF800000),
    # NaN
    (0x7FC00000, 0x3F800000, 0x7FC00000),
    (0xFFC00000, 0x00000000, 0x7FC00000),
    (0x7F800001, 0x3F800000, 0x7FC00000),
    (0x7FFFFFFF, 0x7F800000, 0x7FC00000),
    (0x3F800000, 0xFFFFFFFF, 0x7FC00000),
    (0xFF800000, 0x7FA00000, 0x7FC00000),
    (0x80000001, 0xFF800001, 0x7FC00000),
    # overflow
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0xFF000000, 0xFF000000, 0xFF800000),
]

# Hand-derived tree sums where the fixed order decides the result
TREE_CORNERS = [
    ((0x4B800000, 0x3F800000, 0xCB800000, 0x3F800000), 0x3F800000),
    ((0x3F800000, 0x4B800000, 0x3F800000, 0xCB800000), 0x3F800000),
    ((0x4B800000, 0xCB800000, 0x3F800000, 0x3F800000), 0x40000000),
    ((0x7F7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0xFF7FFFFF), 0x7FC00000),
    ((0x80000000, 0x80000000, 0x80000000, 0x80000000), 0x80000000),
    ((0x80000000, 0x80000000, 0x80000000, 0x00000000), 0x00000000),
    ((0x80000001, 0x80000000, 0x80000000, 0x80000000), 0x80000000),
]


def random_normal(rng, exp_low=1, exp_high=254):
    return ((rng.getrandbits(1) << 31) | (rng.randint(exp_low, exp_high) << 23)
            | rng.getrandbits(23))


def random_pairs(rng, count):
    pairs = []
    for i in range(count):
        a = random_normal(rng)
        kind = i % 4
        if kind == 0:
            b = random_normal(rng)
        elif kind == 1:
            exp_a = (a >> 23) & 0xFF
            exp_b = min(254, max(1, exp_a + rng.randint(-26, 26)))
            b = (rng.getrandbits(1) << 31) | (exp_b << 23) | rng.getrandbits(23)
        elif kind == 2:
            b = (a ^ 0x80000000) ^ rng.getrandbits(rng.randint(1, 23))
        else:
            b = ((a & 0xFF800000) ^ 0x80000000) | rng.getrandbits(23)
        pairs.append((a, b))
    return pairs


def is_normal(value):
    return 0 < (value >> 23) & 0xFF < 0xFF


def self_test(count, seed):
    try:
        import numpy
    except ImportError:
        print("FAIL: numpy is required for the self-test")
        return 1

    failures = []

    # Random normal operands against numpy float32
    rng = random.Random(seed)
    pairs = random_pairs(rng, count)
    left = numpy.array([a for a, _ in pairs], dtype=numpy.uint32)
    right = numpy.array([b for _, b in pairs], dtype=numpy.uint32)
    with numpy.errstate(all="ignore"):
        sums = (left.view(numpy.float32) + right.view(numpy.float32)).view(numpy.uint32)
    compared = 0
    for (a, b), expected in zip(pairs, sums.tolist()):
        if not is_normal(expected):
            continue
        compared += 1
        got = fp32_add(a, b)
        if got != expected:
            failures.append(("numpy", a, b, expected, got))

    # Hand-derived cases
    for a, b, expected in CORNERS:
        got = fp32_add(a, b)
        if got != expected:
            failures.append(("corner", a, b, expected, got))
    for inputs, expected in TREE_CORNERS:
        got = tree_sum(*inputs)
        if got != expected:
            failures.append(("tree", inputs[0], inputs[1], expected, got))

    for kind, a, b, expected, got in failures[:20]:
        print("mismatch %-6s %08X + %08X expected %08X got %08X"
              % (kind, a, b, expected, got))
    total = compared + len(CORNERS) + len(TREE_CORNERS)
    print("%d passed, %d failed" % (total - len(failures), len(failures)))
    print("(%d numpy comparisons with normal results, %d corner cases, "
          "%d tree cases, rounding %s)"
          % (compared, len(CORNERS), len(TREE_CORNERS), ROUNDING))
    return 1 if failures else 0


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    global ROUNDING
    parser = argparse.ArgumentParser(description="Sternway-RDU reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounding", choices=["nearest", "truncate"],
                        default="nearest")
    parser.add_argument("--add", nargs=2, metavar="HEX")
    args = parser.parse_args()
    ROUNDING = args.rounding

    if args.add:
        print("%08X" % fp32_add(int(args.add[0], 16), int(args.add[1], 16)))
        return 0
    if args.self_test:
        return self_test(args.count, args.seed)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
