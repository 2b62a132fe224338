#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_history.py  Directed tile traces on the update history
# ---------------------------------------------------------------------------
"""Write directed tile traces whose contributions meet an empty issue history.

Each round starts after a tile reset or after an idle gap on the contribution
port, and sends DIAG packets to local poses 0 and 1, whose first update hits
bank 0 word 0, and to the pose that the traffic before the gap used last.
Payload beats are spaced by swept gaps. The round ends with INVERT, START and
a next-p request for every pose it touched, so every accumulated word reaches
a result beat. Expected results come from model.tile.Tile.

Two item types extend the format of model/tile_trace.py:

    4  gap    bits 15:0 idle cycles on the contribution port before the next beat
    5  reset  bits 15:0 cycles of rst_n low, after every earlier result
"""

import argparse
import random
import struct
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY))

from model.tile import CLEAR, COMMAND, DIAG, INVERT, REQUEST, REQUEST_NEXT_P, SCALAR  # noqa: E402
from model.tile import SCALAR_DELTA, SCALAR_LAMBDA, START, Tile  # noqa: E402
from model.tile_trace import CONTRIBUTION, END, TracingTile, encode  # noqa: E402

GAP = 4
RESET = 5

LAMBDA = 0x3A83126F
DELTA = 0x358637BD
RESET_CYCLES = 40


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


class DirectedTile(TracingTile):
    """Tracing tile that also records gaps and resets."""

    def gap(self, cycles):
        self.items.append((GAP, cycles))

    def hold_reset(self, cycles):
        self.items.append((RESET, cycles))
        self.reset()


def encode_item(item):
    if item[0] in (GAP, RESET):
        return f"{(item[0] << 252) | item[1]:064x}"
    return encode(item)


# ---------------------------------------------------------------------------
# Packets
# ---------------------------------------------------------------------------

def diag_packet(generator, pose):
    """DIAG packet with a diagonally dominant block, so no pose is fixed."""
    words = []
    for i in range(6):
        for j in range(i, 6):
            value = generator.uniform(6.0, 10.0) if i == j else generator.uniform(-0.9, 0.9)
            words.append(float_bits(value))
    words += [float_bits(generator.uniform(-1.0, 1.0)) for _ in range(6)]
    words.append(float_bits(generator.uniform(-1.0, 1.0)))
    header = DIAG | (pose << 8)
    beats = [header]
    for b in range(7):
        beat = 0
        for k in range(4):
            beat |= words[4 * b + k] << (32 * k)
        beats.append(beat)
    return beats


def send(tile, beats, gaps):
    """Send a packet with gaps[n] idle cycles ahead of beat n."""
    for n, beat in enumerate(beats):
        if gaps[n]:
            tile.gap(gaps[n])
        tile.items.append((CONTRIBUTION, int(n == len(beats) - 1), beat))

    # The beats are recorded above with their gaps, so the model is fed
    # past the recording of TracingTile.
    Tile.contribution(tile, beats)


def observe(tile, poses):
    tile.broadcast(SCALAR, SCALAR_LAMBDA, LAMBDA)
    tile.broadcast(SCALAR, SCALAR_DELTA, DELTA)
    tile.broadcast(COMMAND, INVERT, 0)
    tile.broadcast(COMMAND, START, 0)
    for pose in sorted(set(poses)):
        tile.broadcast(REQUEST, pose, REQUEST_NEXT_P)
    tile.broadcast(COMMAND, CLEAR, 0)


# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

def gap_patterns():
    """Gaps ahead of the header and the seven payload beats."""
    patterns = [[0] * 8]
    for cycles in range(1, 7):
        patterns.append([0] + [cycles] * 7)
        patterns.append([0, 0, cycles, 0, 0, 0, 0, 0])
        patterns.append([0, cycles, 0, 0, 0, 0, 0, 0])
    patterns.append([0, 0, 0, 3, 0, 5, 0, 2])
    return patterns


def build(tile_id, seed):
    generator = random.Random(seed)
    tile = DirectedTile(tile_id)

    def pose(local):
        return 8 * local + tile_id

    # First contribution after reset, to word 0 of bank 0
    for gaps in gap_patterns():
        tile.hold_reset(RESET_CYCLES)
        send(tile, diag_packet(generator, pose(0)), gaps)
        send(tile, diag_packet(generator, pose(0)), [0] * 8)
        send(tile, diag_packet(generator, pose(1)), gaps)
        observe(tile, [pose(0), pose(1)])

    # First contribution after an idle gap, to word 0 of bank 0 and to the
    # pose of the traffic before the gap
    for idle in (1, 2, 3, 4, 5, 6, 8, 12, 40):
        for earlier in (5, 0, 1):
            send(tile, diag_packet(generator, pose(earlier)), [0] * 8)
            send(tile, diag_packet(generator, pose(earlier)), [idle] + [0] * 7)
            send(tile, diag_packet(generator, pose(0)), [idle] + [0] * 7)
            send(tile, diag_packet(generator, pose(1)), [idle, idle] + [0] * 6)
            observe(tile, [pose(earlier), pose(0), pose(1)])
    return tile


def main():
    parser = argparse.ArgumentParser(description="Write directed history traces.")
    parser.add_argument("--out", type=Path, required=True, help="trace folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("tiles", nargs="+", type=int, help="tile numbers")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for tile_id in arguments.tiles:
        tile = build(tile_id, arguments.seed + tile_id)
        target = arguments.out / f"history_tile{tile_id}.hex"
        lines = ["// generated by tests/tile/make_history.py"]
        lines += [encode_item(item) for item in tile.items]
        lines.append(f"{END << 252:064x}")
        target.write_text("\n".join(lines) + "\n")
        print(f"{target.name}  {len(tile.items)} items")


if __name__ == "__main__":
    main()
