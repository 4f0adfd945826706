#!/usr/bin/env python3
"""Reference model of the encoder: one chain of coupled blocks, and the
parity-check matrix that every codeword of a chain must satisfy.

    python3 model/ldpc_model.py --blocks 20 --seed 1     encodes and checks a random chain
"""

import argparse
import random
import sys

from code_table import (GROUPS, INFO_COLUMNS, LANES, PARITY_COLUMNS,
                        PARITY_MIDDLE_ROW, PARITY_OWN_SHIFT, ROWS, SLOTS, Z,
                        build, rotate)

CODE = build()


def encode_block(syndrome):
    """Parity columns 0 to 4 from the five finished rows of a block."""
    parity = [0] * PARITY_COLUMNS
    for row in syndrome:
        parity[0] ^= row
    turned = rotate(parity[0], PARITY_OWN_SHIFT)
    parity[1] = syndrome[0] ^ turned
    for row in range(1, ROWS - 1):
        parity[row + 1] = syndrome[row] ^ parity[row]
        if row == PARITY_MIDDLE_ROW:
            parity[row + 1] ^= parity[0]
    return parity


def encode_chain(blocks):
    """Parity of each block of a chain; blocks[t] holds 30 information columns."""
    memory = [[0] * ROWS for _ in range(len(blocks) + SLOTS)]
    parities = []
    for t, columns in enumerate(blocks):
        for column, value in enumerate(columns):
            for (d, r, s) in CODE.info[column]:
                memory[t + d][r] ^= rotate(value, s)
        parity = encode_block(memory[t])
        for column, value in enumerate(parity):
            for (d, r, s) in CODE.parity_coupled[column]:
                memory[t + d][r] ^= rotate(value, s)
        parities.append(parity)
    return parities


def check_chain(blocks, parities):
    """Rows of blocks 0 to T-1 of the chain, straight from the parity-check matrix.

    Returns the list of (block, row) whose check fails."""
    failed = []
    count = len(blocks)
    for t in range(count):
        for row in range(ROWS):
            total = 0
            for d in range(SLOTS):
                source = t - d
                if source < 0:
                    continue
                for column, entries in enumerate(CODE.column_entries()):
                    for (offset, r, s) in entries:
                        if offset != d or r != row:
                            continue
                        if column < INFO_COLUMNS:
                            value = blocks[source][column]
                        else:
                            value = parities[source][column - INFO_COLUMNS]
                        total ^= rotate(value, s)
            if total:
                failed.append((t, row))
    return failed


def beats(columns):
    """The GROUPS beats of one block, each LANES columns, lane p at bits p*Z up."""
    words = []
    for group in range(GROUPS):
        word = 0
        for lane in range(LANES):
            word |= columns[group * LANES + lane] << (lane * Z)
        words.append(word)
    return words


def packed_parity(parity):
    """out_parity: parity column i at bits i*Z up."""
    word = 0
    for column, value in enumerate(parity):
        word |= value << (column * Z)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    blocks = [[rng.getrandbits(Z) for _ in range(INFO_COLUMNS)] for _ in range(args.blocks)]
    parities = encode_chain(blocks)
    failed = check_chain(blocks, parities)
    if failed:
        print(f"model: {len(failed)} checks fail, first {failed[0]}")
        return 1
    broken = [list(p) for p in parities]
    broken[len(broken) // 2][3] ^= 1
    if not check_chain(blocks, broken):
        print("model: a flipped parity bit went unseen")
        return 1
    print(f"model: {args.blocks} blocks, every check of the chain holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
