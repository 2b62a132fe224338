# ---------------------------------------------------------------------------
# zero_rows.py  Model answers of the directed run zero_rows
# ---------------------------------------------------------------------------
"""Print the expected answers of run zero_rows of solver_tile_directed_tb.

The stimulus is the one of run_zero_rows in the bench. The printed lines
are pasted into the bench's expected-answer table.
"""

import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent
if str(REPOSITORY) not in sys.path:
    sys.path.insert(0, str(REPOSITORY))

from model import fp32
from model.engine import DELTA, LAMBDA, RESET_VALUES
from model.tile import (
    COMMAND, DIAG, INVERT, REQUEST, REQUEST_NEXT_P, SCALAR, SCALAR_DELTA, SCALAR_LAMBDA, START, Tile,
)

TILE = 5

# Damps to exactly 1.0 at the reset lambda, so M is the identity
UNIT_DIAGONAL = 0x3F7FBE88

# Right-hand sides of local poses 0 and 1. Lane 0 forms rows 0 to 2 of
# z = M r and lane 1 rows 3 to 5, so each lane returns three exact zeros.
RHS = {
    0: [1.0, -2.0, 0.5, 0.0, 0.0, 0.0],
    1: [0.0, 0.0, 0.0, 1.5, -0.25, 3.0],
}


def diag_packet(pose, rhs):
    words = []
    for i in range(6):
        for j in range(i, 6):
            words.append(UNIT_DIAGONAL if i == j else fp32.POSITIVE_ZERO)
    words += [fp32.f2b(value) for value in rhs] + [0]
    beats = [(pose << 8) | DIAG]
    for beat in range(7):
        beats.append(sum(words[4 * beat + k] << (32 * k) for k in range(4)))
    return beats


def main():
    tile = Tile(TILE)
    for local, rhs in RHS.items():
        tile.contribution(diag_packet(8 * local + TILE, rhs))

    answers = []
    answers += tile.broadcast(SCALAR, SCALAR_LAMBDA, RESET_VALUES[LAMBDA])
    answers += tile.broadcast(SCALAR, SCALAR_DELTA, RESET_VALUES[DELTA])
    answers += tile.broadcast(COMMAND, INVERT, 0)
    answers += tile.broadcast(COMMAND, START, 0)
    for local in RHS:
        answers += tile.broadcast(REQUEST, 8 * local + TILE, REQUEST_NEXT_P)

    for kind, index, data in answers:
        print(f"{{2'd{kind}, 8'd{index}, 64'h{data >> 32:08X}_{data & 0xFFFFFFFF:08X}}}")


if __name__ == "__main__":
    main()
