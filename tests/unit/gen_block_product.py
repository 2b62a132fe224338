#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_block_product.py  Walks and expected q for the block_product test
# ---------------------------------------------------------------------------
"""Write the stimulus and the expected pose bank 4 images of block_product_tb.

The walks follow the product rules of Interface, section 7.3: in each column
the own diagonal block first, then the off-diagonal blocks of that column in
index order, each applied row by row as q[r] = fma(B[r][c], p[c], q[r]) for
c = 0 to 5, with q at +0 for every pose at the start of a product. A z pass
applies the buffered block of every pose to its own vector from +0.

Output files, all for $readmemh:

    blocks.hex    4 x 256 block bank words of 128 bits, bank by bank
    buffer.hex    2 x 21 block buffer entries, half by half
    bank4.hex     256 pose bank 4 words of 64 bits before the first walk
    program.hex   one 256-bit item a line, the type in the top digit
    expected.hex  a 256-word bank 4 image for every check item

Program items:

    1  product start
    2  block     bits 0 buffer, 7:1 slot, 12:8 pose, 13 z, 14 complete,
                 15 offload candidate, 16 more blocks follow in the column
    3  vector    bits 191:0, element c in bits 32c+31:32c
    4  check     bank 4 against the next expected image
    F  end
"""

import argparse
import random
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY))

from model import fp32  # noqa: E402

POSES = 32
SLOTS = 112
TILE = 0

PRODUCT = 1
BLOCK = 2
VECTOR = 3
CHECK = 4
END = 0xF

Q_BASE = 0
Z_BASE = 96

# Upper-triangle entry of element (i, j), in the order of Interface 3.2
UPPER = [[0] * 6 for _ in range(6)]
_entry = 0
for _i in range(6):
    for _j in range(_i, 6):
        UPPER[_i][_j] = _entry
        UPPER[_j][_i] = _entry
        _entry += 1


def random_float(generator):
    roll = generator.random()
    if roll < 0.04:
        return fp32.POSITIVE_ZERO
    if roll < 0.08:
        return fp32.NEGATIVE_ZERO
    sign = generator.getrandbits(1)
    exponent = 127 + generator.randint(-6, 6)
    return fp32.pack(sign, exponent, generator.getrandbits(23))


# ---------------------------------------------------------------------------
# Storage
# ---------------------------------------------------------------------------

class Storage:

    def __init__(self, generator):
        self.banks = [[0] * 256 for _ in range(4)]
        self.buffer = [[random_float(generator) for _ in range(21)] for _ in range(2)]
        self.bank4 = [generator.getrandbits(64) for _ in range(256)]
        self.blocks = []
        for slot in range(SLOTS):
            block = [random_float(generator) for _ in range(36)]
            self.blocks.append(block)
            for position, value in enumerate(block):
                word = position // 4
                bank = (word // 3 + slot % 4) % 4
                address = 9 * (slot // 4) + word
                self.banks[bank][address] |= value << (32 * (position % 4))

    def matrix(self, buffer, slot, pose):
        if buffer:
            half = self.buffer[pose % 2]
            return [[half[UPPER[r][c]] for c in range(6)] for r in range(6)]
        block = self.blocks[slot]
        return [block[6 * r:6 * r + 6] for r in range(6)]


def apply(matrix, p, q):
    for r in range(6):
        for c in range(6):
            q[r] = fp32.fma(matrix[r][c], p[c], q[r])


def store(image, base, pose, values):
    for k in range(3):
        image[base + 32 * k + pose] = values[2 * k] | (values[2 * k + 1] << 32)


# ---------------------------------------------------------------------------
# Walks
# ---------------------------------------------------------------------------

def walk_entries(generator, style):
    """Off-diagonal (column, row) pairs in index order."""
    pairs = set()
    if style == "spread":
        while len(pairs) < 48:
            row = generator.randrange(POSES)
            column = generator.randrange(256)
            if column != 8 * row + TILE:
                pairs.add((column, row))
    elif style == "bunched":
        # one row through adjacent columns, then pairs of rows sharing columns
        for column in range(1, 8):
            pairs.add((column, 3))
        for column in range(40, 52):
            pairs.add((column, 6))
            pairs.add((column, 9 if column % 2 else 7))
        for column in range(100, 130, 3):
            pairs.add((column, 12))
            pairs.add((column, 13))
            pairs.add((column, 12 + column % 4))
    else:
        for row in range(POSES):
            pairs.add((255 - row, row))
    ordered = sorted(pairs, key=lambda pair: (pair[0], generator.random()))
    return [(column, row, slot) for slot, (column, row) in enumerate(ordered)]


def product_items(generator, storage, image, style):
    entries = walk_entries(generator, style)

    # walk order: in each column the own diagonal first, then the entries
    walk = []
    for column in range(256):
        column_blocks = []
        if column % 8 == TILE:
            column_blocks.append((True, 0, column // 8))
        column_blocks += [(False, slot, row) for entry_column, row, slot in entries if entry_column == column]
        if column_blocks:
            walk.append((column, column_blocks))

    # completing block of each row: the last block applied to it
    last = {}
    order = 0
    for column, column_blocks in walk:
        for buffer, slot, pose in column_blocks:
            last[pose] = order
            order += 1

    items = [(PRODUCT,)]
    q = {}
    flat = [block for _, column_blocks in walk for block in column_blocks]
    order = 0
    previous_pose = None
    for column, column_blocks in walk:
        p = [random_float(generator) for _ in range(6)]
        items.append((VECTOR, p))
        for n, (buffer, slot, pose) in enumerate(column_blocks):
            complete = last[pose] == order
            following = [block[2] for block in flat[order + 1:order + 6]]
            candidate = (not buffer and n == 0 and not complete and pose != previous_pose
                         and pose not in following)
            more = n + 1 < len(column_blocks)
            items.append((BLOCK, buffer, slot, pose, False, complete, candidate, more))
            values = q.setdefault(pose, [fp32.POSITIVE_ZERO] * 6)
            apply(storage.matrix(buffer, slot, pose), p, values)
            previous_pose = pose
            order += 1

    for pose, values in q.items():
        store(image, Q_BASE, pose, values)
    items.append((CHECK,))
    return items


def z_items(generator, storage, image):
    items = []
    for pose in range(POSES):
        r = [random_float(generator) for _ in range(6)]
        items.append((VECTOR, r))
        items.append((BLOCK, True, 0, pose, True, True, False, False))
        z = [fp32.POSITIVE_ZERO] * 6
        apply(storage.matrix(True, 0, pose), r, z)
        store(image, Z_BASE, pose, z)
    items.append((CHECK,))
    return items


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def encode(item):
    kind = item[0]
    value = 0
    if kind == BLOCK:
        _, buffer, slot, pose, z, complete, candidate, more = item
        value = (int(buffer) | (slot << 1) | (pose << 8) | (int(z) << 13) | (int(complete) << 14)
                 | (int(candidate) << 15) | (int(more) << 16))
    elif kind == VECTOR:
        for c, element in enumerate(item[1]):
            value |= element << (32 * c)
    return f"{(kind << 252) | value:064x}"


def main():
    parser = argparse.ArgumentParser(description="Write block_product test vectors.")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    storage = Storage(generator)
    image = list(storage.bank4)
    items = []
    images = []
    for style in ("spread", "bunched", "spread", "diagonal", "z", "spread", "bunched"):
        if style == "z":
            items += z_items(generator, storage, image)
        else:
            items += product_items(generator, storage, image, style)
        images.append(list(image))

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    header = "// generated by tests/unit/gen_block_product.py"
    (out / "blocks.hex").write_text("\n".join([header] + [f"{word:032x}" for bank in storage.banks for word in bank]) + "\n")
    (out / "buffer.hex").write_text("\n".join([header] + [f"{value:08x}" for half in storage.buffer for value in half]) + "\n")
    (out / "bank4.hex").write_text("\n".join([header] + [f"{word:016x}" for word in storage.bank4]) + "\n")
    (out / "program.hex").write_text("\n".join([header] + [encode(item) for item in items] + [f"{END << 252:064x}"]) + "\n")
    (out / "expected.hex").write_text("\n".join([header] + [f"{word:016x}" for one in images for word in one]) + "\n")
    blocks = sum(1 for item in items if item[0] == BLOCK)
    print(f"{out}: {len(items)} items, {blocks} blocks, {len(images)} checks")


if __name__ == "__main__":
    main()
