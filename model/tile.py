# ---------------------------------------------------------------------------
# tile.py  Bit-exact model of one solver tile
# ---------------------------------------------------------------------------
"""Model of one solver_tile at its ports.

A Tile takes whole contribution packets (list of 128-bit beats, header
first) and broadcast words (kind, index, data). Each broadcast returns the
result beats that it causes as a list of (kind, index, data64) tuples, in
the order in which the tile sends them.
"""

import struct

from model import fp32

POSES = 32
SLOTS = 112
COLUMNS = 256
WORD_MASK = 0xFFFFFFFF

# Packet types
CONFIG = 1
INDEX = 2
DIAG = 3
OFFDIAG = 4
SOLVE = 5
COST = 6

PACKET_BEATS = {CONFIG: 1, INDEX: 15, DIAG: 8, OFFDIAG: 10, SOLVE: 1, COST: 1}

# Broadcast kinds
VECTOR = 0
SCALAR = 1
COMMAND = 2
REQUEST = 3

# Scalar indices
SCALAR_LAMBDA = 0
SCALAR_DELTA = 1
SCALAR_ALPHA = 2
SCALAR_BETA = 3

# Command codes
CLEAR = 0
INVERT = 1
START = 2
PRODUCT = 3
DOT_PQ = 4
UPDATE = 5
FINAL_X = 6
DOT_XG = 7

COMMAND_NAMES = ("CLEAR", "INVERT", "START", "PRODUCT", "DOT_PQ", "UPDATE", "FINAL_X", "DOT_XG")

# Request selections
REQUEST_NEXT_P = 0
REQUEST_X = 1

# Result kind of a command answer
ANSWER = 3

ZERO = fp32.POSITIVE_ZERO
ONE = fp32.ONE

# Upper-triangle position of element (i, j), either order
UPPER = [[0] * 6 for _ in range(6)]
_position = 0
for _i in range(6):
    for _j in range(_i, 6):
        UPPER[_i][_j] = _position
        UPPER[_j][_i] = _position
        _position += 1
del _position, _i, _j


# ---------------------------------------------------------------------------
# Word helpers
# ---------------------------------------------------------------------------

def words_of(beat):
    return [(beat >> (32 * k)) & WORD_MASK for k in range(4)]


def payload_words(beats):
    words = []
    for beat in beats[1:]:
        words.extend(words_of(beat))
    return words


def value_of(bits):
    """Python float of an FP32 pattern, subnormals read as zero."""
    if fp32.is_zero(bits):
        return 0.0
    return struct.unpack("<f", struct.pack("<I", bits & WORD_MASK))[0]


def greater(a, b):
    """a > b on FP32 patterns, false when either is NaN."""
    if fp32.is_nan(a) or fp32.is_nan(b):
        return False
    return value_of(a) > value_of(b)


def greater_equal(a, b):
    if fp32.is_nan(a) or fp32.is_nan(b):
        return False
    return value_of(a) >= value_of(b)


def entry_fields(entry):
    """(valid, column, local row, last in row) of an index entry."""
    return (entry >> 15) & 1, entry & 0xFF, (entry >> 8) & 0x1F, (entry >> 13) & 1


def vector_beats(pose, values):
    return [(kind, pose, values[2 * kind] | (values[2 * kind + 1] << 32)) for kind in range(3)]


# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------

class Tile:

    def __init__(self, tile_id):
        self.tile_id = tile_id
        self.reset()

    def reset(self):
        self.diagonal = [[ZERO] * 21 for _ in range(POSES)]
        self.gradient = [[ZERO] * 6 for _ in range(POSES)]
        self.blocks = [[ZERO] * 36 for _ in range(SLOTS)]
        self.index = [0] * SLOTS

        self.inverse = [[ZERO] * 21 for _ in range(POSES)]
        self.fixed = [False] * POSES

        self.x = [[ZERO] * 6 for _ in range(POSES)]
        self.r = [[ZERO] * 6 for _ in range(POSES)]
        self.p = [[ZERO] * 6 for _ in range(POSES)]
        self.q = [[ZERO] * 6 for _ in range(POSES)]
        self.z = [[ZERO] * 6 for _ in range(POSES)]

        self.damping = ZERO
        self.delta = ZERO
        self.alpha = ZERO
        self.beta = ZERO

        self.advanced = [False] * POSES
        self.column_slots = {}
        self.row_end = [None] * POSES
        self.pq = ZERO
        self.next_column = COLUMNS

    # -----------------------------------------------------------------------
    # Contribution port
    # -----------------------------------------------------------------------

    def contribution(self, beats):
        packet_type = beats[0] & 0xF
        if packet_type not in (INDEX, DIAG, OFFDIAG) or len(beats) != PACKET_BEATS[packet_type]:
            raise ValueError(f"tile {self.tile_id}: bad contribution packet, type {packet_type}, {len(beats)} beats")
        words = payload_words(beats)

        if packet_type == INDEX:
            for entry in range(SLOTS):
                self.index[entry] = (beats[1 + entry // 8] >> (16 * (entry % 8))) & 0xFFFF
            return

        if packet_type == DIAG:
            local = ((beats[0] >> 8) & 0xFF) // 8
            block = self.diagonal[local]
            for n in range(21):
                block[n] = fp32.add(words[n], block[n])
            vector = self.gradient[local]
            for n in range(6):
                vector[n] = fp32.add(words[21 + n], vector[n])
            return

        slot = (beats[0] >> 16) & 0x7F
        if slot >= SLOTS:
            raise ValueError(f"tile {self.tile_id}: slot {slot} out of range")
        block = self.blocks[slot]
        for n in range(36):
            block[n] = fp32.add(words[n], block[n])

    # -----------------------------------------------------------------------
    # Broadcast port
    # -----------------------------------------------------------------------

    def broadcast(self, kind, index, data):
        if kind == VECTOR:
            self.vector(index, data)
            return []
        if kind == SCALAR:
            self.scalar(index, data & WORD_MASK)
            return []
        if kind == COMMAND:
            return [(ANSWER, index, self.command(index))]
        if kind == REQUEST:
            return self.request(index, data & 3)
        raise ValueError(f"tile {self.tile_id}: broadcast kind {kind}")

    def scalar(self, index, value):
        if index == SCALAR_LAMBDA:
            self.damping = value
        elif index == SCALAR_DELTA:
            self.delta = value
        elif index == SCALAR_ALPHA:
            self.alpha = value
        elif index == SCALAR_BETA:
            self.beta = value
        else:
            raise ValueError(f"tile {self.tile_id}: scalar index {index}")

    def command(self, code):
        if code == CLEAR:
            self.clear()
            return 0
        if code == INVERT:
            for local in range(POSES):
                self.invert(local)
            return sum(self.fixed)
        if code == START:
            return self.start()
        if code == PRODUCT:
            self.start_product()
            return 0
        if code == DOT_PQ:
            if self.next_column != COLUMNS:
                raise ValueError(f"tile {self.tile_id}: DOT_PQ before column 255 of the product")
            return self.pq
        if code == UPDATE:
            return self.update()
        if code == FINAL_X:
            for local in range(POSES):
                self.advance_x(local)
            return 0
        if code == DOT_XG:
            return self.dot(self.x, self.gradient)
        raise ValueError(f"tile {self.tile_id}: command code {code}")

    def request(self, pose, selection):
        if pose % 8 != self.tile_id:
            return []
        local = pose // 8
        if selection == REQUEST_NEXT_P:
            if not self.advanced[local]:
                self.advance_x(local)
                self.advance_p(local)
                self.advanced[local] = True
            return vector_beats(pose, self.p[local])
        if selection == REQUEST_X:
            return vector_beats(pose, self.x[local])
        raise ValueError(f"tile {self.tile_id}: request selection {selection}")

    # -----------------------------------------------------------------------
    # Commands
    # -----------------------------------------------------------------------

    def clear(self):
        for local in range(POSES):
            self.diagonal[local] = [ZERO] * 21
            self.gradient[local] = [ZERO] * 6
        for slot in range(SLOTS):
            self.blocks[slot] = [ZERO] * 36

    def start(self):
        for local in range(POSES):
            self.x[local] = [ZERO] * 6
            self.r[local] = list(self.gradient[local])
            self.z[local] = self.precondition(local)
            self.p[local] = list(self.z[local])
        self.advanced = [True] * POSES
        return self.dot(self.r, self.z)

    def update(self):
        minus_alpha = fp32.neg(self.alpha)
        for local in range(POSES):
            r = self.r[local]
            q = self.q[local]
            for e in range(6):
                r[e] = fp32.fma(minus_alpha, q[e], r[e])
            self.z[local] = self.precondition(local)
        self.advanced = [False] * POSES
        return self.dot(self.r, self.z)

    def advance_x(self, local):
        x = self.x[local]
        p = self.p[local]
        for e in range(6):
            x[e] = fp32.fma(self.alpha, p[e], x[e])

    def advance_p(self, local):
        p = self.p[local]
        z = self.z[local]
        for e in range(6):
            p[e] = fp32.fma(self.beta, p[e], z[e])

    def precondition(self, local):
        inverse = self.inverse[local]
        r = self.r[local]
        z = [ZERO] * 6
        for row in range(6):
            for c in range(6):
                z[row] = fp32.fma(inverse[UPPER[row][c]], r[c], z[row])
        return z

    @staticmethod
    def dot(left, right):
        total = ZERO
        for local in range(POSES):
            u = left[local]
            v = right[local]
            for e in range(6):
                total = fp32.fma(u[e], v[e], total)
        return total

    # -----------------------------------------------------------------------
    # Damping and inversion
    # -----------------------------------------------------------------------

    def damped(self, local):
        """Damped diagonal block of a local pose as a full 6x6 matrix."""
        block = self.diagonal[local]
        matrix = [[block[UPPER[i][j]] for j in range(6)] for i in range(6)]
        for i in range(6):
            h = matrix[i][i]
            floor = h if greater(h, self.delta) else self.delta
            matrix[i][i] = fp32.fma(self.damping, floor, h)
        return matrix

    def invert(self, local):
        a = self.damped(local)
        lower = [[ZERO] * 6 for _ in range(6)]
        scaled = [[ZERO] * 6 for _ in range(6)]
        pivot_recip = [ZERO] * 6

        # LDL^T factorization
        for k in range(6):
            v = a[k][k]
            for m in range(k):
                v = fp32.fma(fp32.neg(lower[k][m]), scaled[k][m], v)
            if not greater_equal(v, self.delta):
                self.fixed[local] = True
                self.inverse[local] = [ZERO] * 21
                return
            pivot_recip[k] = fp32.recip(v)
            for i in range(k + 1, 6):
                v = a[i][k]
                for m in range(k):
                    v = fp32.fma(fp32.neg(lower[i][m]), scaled[k][m], v)
                scaled[i][k] = v
                lower[i][k] = fp32.mul(v, pivot_recip[k])

        # Inverse of the unit lower factor
        unit = [[ONE if i == j else ZERO for j in range(6)] for i in range(6)]
        for j in range(6):
            for i in range(j + 1, 6):
                v = lower[i][j]
                for m in range(j + 1, i):
                    v = fp32.fma(lower[i][m], unit[m][j], v)
                unit[i][j] = fp32.neg(v)

        # Scaled rows
        y = [[ZERO] * 6 for _ in range(6)]
        for j in range(6):
            y[j][j] = pivot_recip[j]
            for k in range(j + 1, 6):
                y[k][j] = fp32.mul(pivot_recip[k], unit[k][j])

        # Upper triangle of U^T D^-1 U
        inverse = [ZERO] * 21
        for i in range(6):
            for j in range(i, 6):
                v = ZERO
                for k in range(j, 6):
                    v = fp32.fma(unit[k][i], y[k][j], v)
                inverse[UPPER[i][j]] = v
        self.fixed[local] = False
        self.inverse[local] = inverse

    # -----------------------------------------------------------------------
    # Product q = A p
    # -----------------------------------------------------------------------

    def start_product(self):
        """Zero q and set up the column walk from the current index."""
        self.q = [[ZERO] * 6 for _ in range(POSES)]
        self.pq = ZERO
        self.next_column = 0

        # Walk order is (column, position), the diagonal block at position -1
        self.column_slots = {}
        self.row_end = [((8 * local + self.tile_id), -1) for local in range(POSES)]
        for slot in range(SLOTS):
            valid, column, row, _ = entry_fields(self.index[slot])
            if not valid:
                continue
            self.column_slots.setdefault(column, []).append(slot)
            self.row_end[row] = max(self.row_end[row], (column, slot))

    def vector(self, column, data):
        if column != self.next_column:
            raise ValueError(f"tile {self.tile_id}: VECTOR {column} where column {self.next_column} is due")
        self.next_column += 1

        # The product takes p from the word and p.q the tile's own p. They are equal when the top
        # relays the tile's answer, but a tile bench may drive other data.
        p = [(data >> (32 * c)) & WORD_MASK for c in range(6)]

        if column % 8 == self.tile_id:
            local = column // 8
            self.apply(self.damped(local), p, local)
            self.complete(local, column, -1)

        for slot in self.column_slots.get(column, ()):
            block = self.blocks[slot]
            row = (self.index[slot] >> 8) & 0x1F
            self.apply([block[6 * r:6 * r + 6] for r in range(6)], p, row)
            self.complete(row, column, slot)

    def apply(self, matrix, p, row):
        q = self.q[row]
        for r in range(6):
            line = matrix[r]
            for c in range(6):
                q[r] = fp32.fma(line[c], p[c], q[r])

    def complete(self, row, column, position):
        if self.row_end[row] != (column, position):
            return
        p = self.p[row]
        q = self.q[row]
        for e in range(6):
            self.pq = fp32.fma(p[e], q[e], self.pq)
