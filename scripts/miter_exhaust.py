#!/usr/bin/env python3
"""Simulate every value of the inputs that a binary AIGER miter's outputs depend on.

Each non-constant output must be 0 for every input value. The script fails on a
difference, on a support wider than --max-support, and on a file it cannot read.
"""
import argparse
import sys
import time

import numpy as np

INNER = 6
MIDDLE = 18


def read_aiger(path):
    data = open(path, "rb").read()
    end = data.index(b"\n")
    header = data[:end].split()
    if header[0] != b"aig" or len(header) < 6:
        sys.exit(f"{path}: not a binary AIGER file")
    _, inputs, latches, outputs, ands = map(int, header[1:6])
    if latches:
        sys.exit(f"{path}: {latches} latches, expected a combinational miter")
    pos = end + 1
    outs = []
    for _ in range(outputs):
        end = data.index(b"\n", pos)
        outs.append(int(data[pos:end]))
        pos = end + 1

    def delta():
        nonlocal pos
        value, shift = 0, 0
        while True:
            byte = data[pos]
            pos += 1
            value |= (byte & 0x7F) << shift
            shift += 7
            if not byte & 0x80:
                return value

    gates = {}
    for k in range(ands):
        lhs = 2 * (inputs + k + 1)
        right0 = lhs - delta()
        right1 = right0 - delta()
        gates[lhs >> 1] = (right0, right1)
    return inputs, outs, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("miter")
    parser.add_argument("--max-support", type=int, default=36)
    parser.add_argument("--part", type=int, default=0)
    parser.add_argument("--parts", type=int, default=1)
    args = parser.parse_args()

    inputs, outs, gates = read_aiger(args.miter)
    targets = [o for o in outs if o > 1]
    if any(o == 1 for o in outs):
        sys.exit("FAIL an output is constant 1")

    # cone and support of the outputs
    cone, support, stack = set(), set(), [o >> 1 for o in targets]
    while stack:
        var = stack.pop()
        if var in cone or var == 0:
            continue
        cone.add(var)
        if var in gates:
            stack += [gates[var][0] >> 1, gates[var][1] >> 1]
        else:
            support.add(var)
    support = sorted(support)
    order = sorted(v for v in cone if v in gates)
    width = len(support)
    print(f"{len(targets)} outputs, {len(order)} gates, support of {width} inputs")
    if width > args.max_support:
        sys.exit(f"FAIL support of {width} inputs is over --max-support {args.max_support}")

    # six inputs inside each word, eighteen across the array, the rest one value per pass
    inner = min(INNER, width)
    middle = min(MIDDLE, width - inner)
    outer = width - inner - middle
    words = 1 << middle
    index = np.arange(words, dtype=np.uint64)
    ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
    zeros = np.zeros(words, np.uint64)
    fixed = {}
    for k in range(inner):
        pattern = sum(1 << b for b in range(64) if (b >> k) & 1)
        fixed[support[k]] = np.full(words, np.uint64(pattern))
    for k in range(middle):
        fixed[support[inner + k]] = np.where((index >> np.uint64(k)) & np.uint64(1), ones, zeros)
    lanes = 64 if inner == INNER else (1 << inner)
    lane_mask = np.uint64((1 << lanes) - 1 if lanes < 64 else 0xFFFFFFFFFFFFFFFF)

    start = time.time()
    passes = range(args.part, 1 << outer, args.parts)
    for step in passes:
        values = dict(fixed)
        for k in range(outer):
            values[support[inner + middle + k]] = ones if (step >> k) & 1 else zeros

        def literal(lit):
            value = values[lit >> 1] if lit > 1 else zeros
            return ~value if lit & 1 else value

        for var in order:
            right0, right1 = gates[var]
            values[var] = literal(right0) & literal(right1)
        for out in targets:
            if np.any(literal(out) & lane_mask):
                sys.exit(f"FAIL output literal {out} is 1 for some value in pass {step}")
    total = len(passes) * words * lanes
    print(f"PASS {total} input values of part {args.part} of {args.parts}, "
          f"no output is 1 ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
