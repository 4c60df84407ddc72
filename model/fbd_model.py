"""Reference model of Pierrot-FBD and writer of the test vectors in tests/cases."""

import argparse
import random
from dataclasses import dataclass, field
from pathlib import Path

HADAMARD = (
    (1, 1, 1, 1),
    (1, -1, 1, -1),
    (1, 1, -1, -1),
    (1, -1, -1, 1),
)

TILE_BYTES = 32
TILE_WIDTH = 16
TILE_LINES = 4
MAX_WIDTH = 1920
MAX_HEIGHT = 720

OPCODE_GEOMETRY = 0x01
OPCODE_BASES = 0x02
OPCODE_PROFILE = 0x03
OPCODE_FRAME = 0x04
PACKET_LENGTH = {OPCODE_GEOMETRY: 2, OPCODE_BASES: 4, OPCODE_PROFILE: 5, OPCODE_FRAME: 1}

VERTICAL, DOWN_LEFT, DOWN_RIGHT, MEAN = range(4)


# allocation profiles

@dataclass
class Profile:
    widths: list = field(default_factory=lambda: [0] * 16)
    shifts: list = field(default_factory=lambda: [0] * 16)

    @property
    def offsets(self):
        offsets, total = [], 0
        for width in self.widths:
            offsets.append(total)
            total += width
        return offsets

    def valid(self):
        return all(0 <= width <= 8 for width in self.widths) and sum(self.widths) <= 56 \
            and all(0 <= shift <= 7 for shift in self.shifts)

    def payload(self):
        """The four payload words of a PROFILE packet."""
        words = [0, 0, 0, 0]
        for c in range(16):
            byte = (self.shifts[c] << 4) | self.widths[c]
            words[c // 4] |= byte << (8 * (c % 4))
        return words

    @classmethod
    def from_payload(cls, words):
        profile = cls()
        for c in range(16):
            byte = (words[c // 4] >> (8 * (c % 4))) & 0xFF
            profile.widths[c] = byte & 0xF
            profile.shifts[c] = (byte >> 4) & 0x7
        return profile


def reset_profiles():
    return [Profile() for _ in range(8)]


def random_profile(rng, budget=56):
    """A valid profile whose widths sum to at most budget."""
    widths = [0] * 16
    remaining = budget
    for c in rng.sample(range(16), 16):
        width = rng.randint(0, min(8, remaining))
        widths[c] = width
        remaining -= width
    shifts = [rng.randint(0, 7) for _ in range(16)]
    return Profile(widths, shifts)


# tile fields

def signed(value, width):
    if width == 0:
        return 0
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


@dataclass
class TileFields:
    base: int
    profile: int
    directions: list
    subblocks: list
    reserved: int = 0


def unpack_tile(word):
    """Split a 256-bit tile word T into its fields."""
    return TileFields(
        base=word & 0xFF,
        profile=(word >> 8) & 0x7,
        directions=[(word >> (16 + 2 * k)) & 0x3 for k in range(4)],
        subblocks=[(word >> (32 + 56 * k)) & ((1 << 56) - 1) for k in range(4)],
        reserved=((word >> 11) & 0x1F) | (((word >> 24) & 0xFF) << 5),
    )


def pack_tile(fields):
    word = (fields.base & 0xFF) | ((fields.profile & 0x7) << 8)
    word |= (fields.reserved & 0x1F) << 11
    word |= ((fields.reserved >> 5) & 0xFF) << 24
    for k in range(4):
        word |= (fields.directions[k] & 0x3) << (16 + 2 * k)
        word |= (fields.subblocks[k] & ((1 << 56) - 1)) << (32 + 56 * k)
    return word


def unpack_coefficients(bits, profile):
    """Coefficients q[0..15] of one 56-bit sub-block field."""
    return [signed(bits >> offset, width) for offset, width in zip(profile.offsets, profile.widths)]


def pack_coefficients(values, profile):
    bits = 0
    for value, offset, width in zip(values, profile.offsets, profile.widths):
        if width:
            bits |= (value & ((1 << width) - 1)) << offset
    return bits


def tile_to_bytes(word):
    return word.to_bytes(TILE_BYTES, "little")


def tile_from_bytes(data):
    return int.from_bytes(data, "little")


def tile_beats(word):
    return word & ((1 << 128) - 1), word >> 128


# decoding

def dequantize(q, shift):
    if q == 0:
        return 0
    if shift == 0:
        return q
    half = 1 << (shift - 1)
    return (q << shift) + half if q > 0 else (q << shift) - half


def coefficient_matrix(values):
    """D[i][j] from coefficients c, with j = c div 4 and i = c mod 4."""
    matrix = [[0] * 4 for _ in range(4)]
    for c, value in enumerate(values):
        matrix[c % 4][c // 4] = value
    return matrix


def matrix_product(left, right):
    return [[sum(left[i][k] * right[k][j] for k in range(4)) for j in range(4)] for i in range(4)]


def inverse_transform(coefficients):
    """R = (H x D x H + 8) >> 4, with R[i][x] the residual of line i, column x."""
    total = matrix_product(matrix_product(HADAMARD, coefficients), HADAMARD)
    return [[(value + 8) >> 4 for value in row] for row in total]


def forward_transform(residual):
    """H x R x H, the matrix whose inverse transform gives R back exactly."""
    return matrix_product(matrix_product(HADAMARD, residual), HADAMARD)


def predict(above, direction):
    if direction == VERTICAL:
        return list(above)
    if direction == DOWN_LEFT:
        return [above[min(x + 1, 3)] for x in range(4)]
    if direction == DOWN_RIGHT:
        return [above[max(x - 1, 0)] for x in range(4)]
    mean = (sum(above) + 2) >> 2
    return [mean] * 4


def clip(value):
    return min(max(value, 0), 255)


def reconstruct_subblock(edge, direction, residual):
    """Rows of one sub-block, each predicted from the row above, the first from the edge row."""
    rows, above = [], list(edge)
    for i in range(4):
        prediction = predict(above, direction)
        above = [clip(prediction[x] + residual[i][x]) for x in range(4)]
        rows.append(above)
    return rows


def decode_tile(word, profiles, error=False):
    """The 4 x 16 samples of a tile, lines top to bottom."""
    if error:
        return [[0] * TILE_WIDTH for _ in range(TILE_LINES)]
    fields = unpack_tile(word)
    profile = profiles[fields.profile]
    lines = [[0] * TILE_WIDTH for _ in range(TILE_LINES)]
    edge = [fields.base] * 4
    for k in range(4):
        values = [dequantize(q, s) for q, s in
                  zip(unpack_coefficients(fields.subblocks[k], profile), profile.shifts)]
        rows = reconstruct_subblock(edge, fields.directions[k], inverse_transform(coefficient_matrix(values)))
        for i in range(4):
            lines[i][4 * k:4 * k + 4] = rows[i]
        edge = [rows[x][3] for x in range(4)]
    return lines


# encoding

def quantize(value, shift, width):
    """The q of the given width whose dequantized value lies nearest to value."""
    if width == 0:
        return 0
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    centre = value >> shift if shift else value
    best = 0
    for q in {0, centre - 1, centre, centre + 1, low, high}:
        q = min(max(q, low), high)
        if abs(dequantize(q, shift) - value) < abs(dequantize(best, shift) - value):
            best = q
    return best


def encode_subblock(block, edge, profile, passes=2):
    """Best direction and coefficients for a 4 x 4 block of samples, with its decoded rows.
    The first pass predicts each row from the original row above; later passes predict
    from the rows that the previous pass decoded, which stops the quantization error from
    piling up down the block."""
    best = None
    for direction in range(4):
        above_rows = [list(edge)] + block[:3]
        for _ in range(passes):
            residual = []
            for i in range(4):
                prediction = predict(above_rows[i], direction)
                residual.append([block[i][x] - prediction[x] for x in range(4)])
            target = forward_transform(residual)
            values = [quantize(target[c % 4][c // 4], profile.shifts[c], profile.widths[c]) for c in range(16)]
            dequantized = [dequantize(q, s) for q, s in zip(values, profile.shifts)]
            rows = reconstruct_subblock(edge, direction, inverse_transform(coefficient_matrix(dequantized)))
            error = sum((rows[i][x] - block[i][x]) ** 2 for i in range(4) for x in range(4))
            if best is None or error < best[0]:
                best = (error, direction, values, rows)
            above_rows = [list(edge)] + rows[:3]
    return best


def encode_tile(lines, profiles, candidates=range(8)):
    """The tile word that decodes nearest to the 4 x 16 samples, trying the candidate profiles."""
    best = None
    for index in candidates:
        profile = profiles[index]
        if not profile.valid():
            continue
        base = clip(round(sum(lines[0][0:4]) / 4))
        edge, directions, subblocks, error = [base] * 4, [], [], 0
        for k in range(4):
            block = [lines[i][4 * k:4 * k + 4] for i in range(4)]
            block_error, direction, values, rows = encode_subblock(block, edge, profile)
            error += block_error
            directions.append(direction)
            subblocks.append(pack_coefficients(values, profile))
            edge = [rows[x][3] for x in range(4)]
        if best is None or error < best[0]:
            best = (error, TileFields(base, index, directions, subblocks))
    return pack_tile(best[1])


# frames

@dataclass
class FrameConfig:
    width: int
    height: int
    luma_base: int
    chroma_base: int
    pitch: int
    dest: int = 0

    @property
    def tiles(self):
        return self.width // TILE_WIDTH

    @property
    def luma_rows(self):
        return self.height // 4

    @property
    def rows(self):
        return 3 * self.height // 8

    def row_address(self, row):
        if row < self.luma_rows:
            return self.luma_base + row * self.pitch
        return self.chroma_base + (row - self.luma_rows) * self.pitch

    def tile_address(self, row, x):
        return self.row_address(row) + TILE_BYTES * x


@dataclass
class Beat:
    data: int
    last: int
    user: int
    dest: int


def samples_to_data(samples):
    return sum(value << (8 * n) for n, value in enumerate(samples))


def decode_frame(config, memory, profiles, errors=frozenset(), pending_error=False):
    """Output beats of a frame. memory maps a tile address to its word, and errors holds the
    addresses of tiles with an error response on either beat."""
    beats = []
    error = pending_error
    for row in range(config.rows):
        tiles = []
        for x in range(config.tiles):
            address = config.tile_address(row, x)
            error |= address in errors
            tiles.append(decode_tile(memory[address], profiles, address in errors))
        for line in range(TILE_LINES):
            for x in range(config.tiles):
                user = 0
                if row == 0 and line == 0 and x == 0:
                    user |= 1
                if row == config.luma_rows and line == 0 and x == 0:
                    user |= 2
                beats.append(Beat(samples_to_data(tiles[x][line]), int(x == config.tiles - 1), user, config.dest))
    if error:
        beats[-1].user |= 4
    return beats


def frame_planes(config, beats):
    """Luma and chroma sample planes rebuilt from output beats."""
    planes, row_beats = [], config.tiles * TILE_LINES
    lines = []
    for row in range(config.rows):
        for line in range(TILE_LINES):
            samples = []
            for x in range(config.tiles):
                data = beats[row * row_beats + line * config.tiles + x].data
                samples += [(data >> (8 * n)) & 0xFF for n in range(TILE_WIDTH)]
            lines.append(samples)
    planes.append(lines[:config.height])
    planes.append(lines[config.height:])
    return planes


def encode_frame(config, luma, chroma, profiles, candidates=range(8)):
    """Tile words by address for a luma plane of W x H and a chroma plane of W x H/2 samples."""
    memory = {}
    for row in range(config.rows):
        plane, top = (luma, 4 * row) if row < config.luma_rows else (chroma, 4 * (row - config.luma_rows))
        for x in range(config.tiles):
            lines = [plane[top + i][TILE_WIDTH * x:TILE_WIDTH * (x + 1)] for i in range(TILE_LINES)]
            memory[config.tile_address(row, x)] = encode_tile(lines, profiles, candidates)
    return memory


# command packets

def header(opcode, length, argument=0):
    return (opcode & 0xFF) | ((length & 0xFF) << 8) | ((argument & 0x7) << 16)


def packet(words):
    """Words with their tuser and tlast flags."""
    return [(word, int(n == 0), int(n == len(words) - 1)) for n, word in enumerate(words)]


def geometry_packet(width, height):
    return packet([header(OPCODE_GEOMETRY, 2), (width & 0x7FF) | ((height & 0x7FF) << 16)])


def bases_packet(luma_base, chroma_base, pitch):
    return packet([header(OPCODE_BASES, 4), luma_base, chroma_base, pitch])


def profile_packet(index, profile):
    return packet([header(OPCODE_PROFILE, 5, index)] + profile.payload())


def frame_packet(dest):
    return packet([header(OPCODE_FRAME, 1, dest & 1)])


class CommandParser:
    """Packet acceptance as the parser applies it, word by word."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.width = self.height = 0
        self.luma_base = self.chroma_base = self.pitch = 0
        self.bases_loaded = False
        self.profiles = reset_profiles()
        self.pending_error = False
        self.words = []
        self.dropping = True
        self.frames = []
        self.rejected = 0

    def reject(self):
        self.pending_error = True
        self.rejected += 1
        self.words = []
        self.dropping = True

    def take(self, word, user, last):
        if user:
            if self.words:
                self.reject()
            self.dropping = False
        if self.dropping:
            return
        self.words.append(word)
        opcode, length = self.words[0] & 0xFF, (self.words[0] >> 8) & 0xFF
        if PACKET_LENGTH.get(opcode) != length:
            self.reject()
            return
        complete = len(self.words) == length
        if last != complete:
            self.reject()
            return
        if complete:
            words, self.words = self.words, []
            self.dropping = True
            if not self.apply(opcode, words):
                self.reject()

    def apply(self, opcode, words):
        argument = (words[0] >> 16) & 0x7
        if opcode == OPCODE_GEOMETRY:
            width, height = words[1] & 0x7FF, (words[1] >> 16) & 0x7FF
            if not (width % 16 == 0 and 16 <= width <= MAX_WIDTH and height % 8 == 0 and 8 <= height <= MAX_HEIGHT):
                return False
            self.width, self.height = width, height
        elif opcode == OPCODE_BASES:
            if any(word & 0x1F for word in words[1:]):
                return False
            self.luma_base, self.chroma_base, self.pitch = words[1:]
            self.bases_loaded = True
        elif opcode == OPCODE_PROFILE:
            profile = Profile.from_payload(words[1:])
            if any((word >> (8 * n + 7)) & 1 for word in words[1:] for n in range(4)) or not profile.valid():
                return False
            self.profiles[argument] = profile
        elif opcode == OPCODE_FRAME:
            if self.width == 0 or not self.bases_loaded:
                return False
            config = FrameConfig(self.width, self.height, self.luma_base, self.chroma_base, self.pitch, argument & 1)
            self.frames.append((config, [Profile(list(p.widths), list(p.shifts)) for p in self.profiles],
                                self.pending_error))
            self.pending_error = False
        return True


# test vectors

def hex_lines(values, digits):
    return [f"{value:0{digits}x}" for value in values]


def write_hex(path, title, lines):
    path.write_text("\n".join([f"// {title}; generated by model/fbd_model.py, do not edit"] + lines) + "\n")


def test_pattern(width, height, phase):
    """A smooth plane with an edge, so that every direction gets chosen somewhere."""
    plane = []
    for y in range(height):
        row = []
        for x in range(width):
            value = 30 + (150 * x) // width + (60 * y) // height + phase
            if (x - width // 2) ** 2 + (y - height // 2) ** 2 < (height * height) // 4:
                value = 230 - 2 * y
            row.append(clip(value))
        plane.append(row)
    return plane


def vector_profiles(rng):
    profiles = [random_profile(rng) for _ in range(8)]
    profiles[0] = Profile([8, 6, 6, 4, 6, 4, 4, 3, 6, 4, 3, 2, 0, 0, 0, 0], [0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0])
    profiles[1] = Profile([8] * 7 + [0] * 9, [7, 6, 5, 4, 3, 2, 1] + [0] * 9)
    profiles[2] = Profile([0] * 16, [0] * 16)
    profiles[3] = Profile([4] * 14 + [0, 0], [2] * 16)
    return profiles


def write_vectors(folder, seed):
    """Decode cases for single tiles and one small encoded frame, for the testbench."""
    rng = random.Random(seed)
    folder.mkdir(parents=True, exist_ok=True)
    profiles = vector_profiles(rng)
    profile_lines = hex_lines([sum(word << (32 * n) for n, word in enumerate(p.payload())) for p in profiles], 32)
    write_hex(folder / "decode_profiles.hex", "profile payload words 4..1 per line", profile_lines)

    tiles = [rng.getrandbits(256) for _ in range(56)]
    tiles += [pack_tile(TileFields(rng.randint(0, 255), p, [d] * 4, [rng.getrandbits(56) for _ in range(4)]))
              for p in range(8) for d in range(4)]
    expected = [samples_to_data(line) for tile in tiles for line in decode_tile(tile, profiles)]
    write_hex(folder / "decode_tiles.hex", "tile words T", hex_lines(tiles, 64))
    write_hex(folder / "decode_lines.hex", "decoded lines 0..3 of each tile", hex_lines(expected, 32))

    config = FrameConfig(64, 8, 0x0001_0000, 0x0001_0000 + 2 * 128, 128)
    luma = test_pattern(config.width, config.height, 0)
    chroma = test_pattern(config.width, config.height // 2, 60)
    memory = encode_frame(config, luma, chroma, profiles)
    words = [memory[config.tile_address(row, x)] for row in range(config.rows) for x in range(config.tiles)]
    beats = decode_frame(config, memory, profiles)
    write_hex(folder / "frame_tiles.hex", f"tiles of a {config.width} x {config.height} frame from "
              f"0x{config.luma_base:08x}, pitch {config.pitch}", hex_lines(words, 64))
    write_hex(folder / "frame_beats.hex", "expected beats: tdest, tuser, tlast, tdata",
              [f"{beat.dest:x}{beat.user:x}{beat.last:x}{beat.data:032x}" for beat in beats])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("tests/cases"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    write_vectors(arguments.out, arguments.seed)


if __name__ == "__main__":
    main()
