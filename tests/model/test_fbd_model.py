import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import fbd_model as fbd  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]


def flat_profiles():
    return fbd.reset_profiles()


def one_coefficient_profile(c, width=8, shift=0):
    profile = fbd.Profile()
    profile.widths[c] = width
    profile.shifts[c] = shift
    return profile


def tile(base=0, profile=0, directions=(0, 0, 0, 0), subblocks=(0, 0, 0, 0), reserved=0):
    return fbd.pack_tile(fbd.TileFields(base, profile, list(directions), list(subblocks), reserved))


# dequantization

@pytest.mark.parametrize("q, shift, expected", [
    (0, 0, 0), (0, 5, 0),
    (3, 0, 3), (-3, 0, -3),
    (3, 2, 14), (-3, 2, -14),
    (1, 1, 3), (-1, 1, -3),
    (127, 7, 16320), (-128, 7, -16448),
])
def test_dequantize(q, shift, expected):
    assert fbd.dequantize(q, shift) == expected


# inverse transform

@pytest.mark.parametrize("dc, residual", [(-8, 0), (8, 1), (7, 0), (-9, -1), (24, 2), (-24, -1), (16, 1)])
def test_rounding_of_final_shift(dc, residual):
    coefficients = [[0] * 4 for _ in range(4)]
    coefficients[0][0] = dc
    assert fbd.inverse_transform(coefficients) == [[residual] * 4 for _ in range(4)]


def test_coefficient_one_is_row_pattern():
    # c = 1 is C[1][0]: H x D x H = column 1 of H times row 0 of H, so whole lines alternate
    values = [0] * 16
    values[1] = 80
    residual = fbd.inverse_transform(fbd.coefficient_matrix(values))
    assert residual == [[5] * 4, [-5] * 4, [5] * 4, [-5] * 4]


def test_coefficient_four_is_column_pattern():
    values = [0] * 16
    values[4] = 80
    residual = fbd.inverse_transform(fbd.coefficient_matrix(values))
    assert residual == [[5, -5, 5, -5]] * 4


def test_transform_range():
    extreme = [[16448 if (i + j) % 2 else -16448 for j in range(4)] for i in range(4)]
    total = fbd.matrix_product(fbd.matrix_product(fbd.HADAMARD, extreme), fbd.HADAMARD)
    assert all(-(1 << 19) <= value < (1 << 19) for row in total for value in row)


def test_forward_transform_is_exact_inverse():
    rng = random.Random(3)
    for _ in range(50):
        residual = [[rng.randint(-255, 255) for _ in range(4)] for _ in range(4)]
        assert fbd.inverse_transform(fbd.forward_transform(residual)) == residual


# prediction

def test_prediction_directions():
    above = [10, 20, 30, 40]
    assert fbd.predict(above, fbd.VERTICAL) == [10, 20, 30, 40]
    assert fbd.predict(above, fbd.DOWN_LEFT) == [20, 30, 40, 40]
    assert fbd.predict(above, fbd.DOWN_RIGHT) == [10, 10, 20, 30]
    assert fbd.predict(above, fbd.MEAN) == [25] * 4
    assert fbd.predict([0, 0, 1, 1], fbd.MEAN) == [1] * 4
    assert fbd.predict([0, 0, 0, 1], fbd.MEAN) == [0] * 4


# unpacking

def test_field_positions():
    word = tile(base=0xA5, profile=6, directions=(1, 2, 3, 0), subblocks=(0x11, 0x22, 0x33, (1 << 56) - 1))
    assert word & 0xFF == 0xA5
    assert (word >> 8) & 7 == 6
    assert (word >> 16) & 0xFF == 0b00111001
    assert (word >> 32) & 0xFF == 0x11
    assert (word >> 88) & 0xFF == 0x22
    assert (word >> 144) & 0xFF == 0x33
    assert word >> 200 == (1 << 56) - 1
    beat0, beat1 = fbd.tile_beats(word)
    assert beat0 == word & ((1 << 128) - 1)
    assert fbd.tile_to_bytes(word)[0] == 0xA5


def test_pack_unpack_round_trip():
    rng = random.Random(7)
    for _ in range(200):
        word = rng.getrandbits(256)
        assert fbd.pack_tile(fbd.unpack_tile(word)) == word


def test_coefficient_packing():
    profile = fbd.Profile([4, 0, 8, 3] + [0] * 12, [0] * 16)
    assert profile.offsets[:5] == [0, 4, 4, 12, 15]
    # q0 = -1 (0xF), q2 = 0x80 = -128, q3 = 3
    bits = 0xF | (0x80 << 4) | (0x3 << 12)
    assert fbd.unpack_coefficients(bits, profile)[:4] == [-1, 0, -128, 3]
    assert fbd.pack_coefficients([-1, 0, -128, 3] + [0] * 12, profile) == bits


def test_bits_above_last_coefficient_ignored():
    profiles = flat_profiles()
    profiles[0] = one_coefficient_profile(0, width=4)
    clean = tile(base=100, subblocks=(0x1, 0, 0, 0))
    noisy = tile(base=100, subblocks=(0x1 | (0xABCDEF << 8), 0, 0, 0))
    assert fbd.decode_tile(clean, profiles) == fbd.decode_tile(noisy, profiles)


def test_reserved_bits_ignored():
    profiles = flat_profiles()
    assert fbd.decode_tile(tile(base=77, reserved=0x1FFF), profiles) == fbd.decode_tile(tile(base=77), profiles)


# whole tiles

def test_zero_widths_give_base():
    assert fbd.decode_tile(tile(base=100, directions=(3, 1, 2, 0), subblocks=(-1, -1, -1, -1)),
                           flat_profiles()) == [[100] * 16] * 4


def test_row_pattern_tile():
    # D[1][0] = 5 x 2^4 = 80 with shift 4 and q = 5 gives 5 x 16 + 8 = 88, residual rows 6, -5, 6, -5
    profiles = flat_profiles()
    profiles[2] = one_coefficient_profile(1, width=4, shift=4)
    lines = fbd.decode_tile(tile(base=100, profile=2, subblocks=(0x5, 0, 0, 0)), profiles)
    assert [line[0:4] for line in lines] == [[106] * 4, [101] * 4, [107] * 4, [102] * 4]
    # sub-block 1 starts from the right-hand column of sub-block 0, read top to bottom
    assert [line[4:8] for line in lines] == [[106, 101, 107, 102]] * 4


def test_edge_row_direction():
    profiles = flat_profiles()
    profiles[0] = one_coefficient_profile(0, width=8)
    # sub-block 0: D[0][0] = 64, residual 4 everywhere, vertical from base 10
    lines = fbd.decode_tile(tile(base=10, directions=(0, 3, 1, 2), subblocks=(64, 0, 0, 0)), profiles)
    assert [line[0:4] for line in lines] == [[14] * 4, [18] * 4, [22] * 4, [26] * 4]
    # sub-block 1, mean of the edge 14, 18, 22, 26 is (80 + 2) >> 2 = 20
    assert [line[4:8] for line in lines] == [[20] * 4] * 4
    assert [line[8:12] for line in lines] == [[20] * 4] * 4
    assert [line[12:16] for line in lines] == [[20] * 4] * 4


def test_down_left_and_down_right_chain():
    profiles = flat_profiles()
    profiles[0] = one_coefficient_profile(4, width=8, shift=1)
    # C[0][1] = 80 x 2 + 1 = 161 gives the residual 10, -10, 10, -10 on every line
    lines = fbd.decode_tile(tile(base=50, directions=(1, 2, 0, 0), subblocks=(80, 80, 0, 0)), profiles)
    assert [line[0:4] for line in lines] == [[60, 40, 60, 40], [50, 50, 50, 30], [60, 40, 40, 20], [50, 30, 30, 10]]
    assert [line[4:8] for line in lines] == [[50, 30, 40, 10], [60, 40, 40, 30], [70, 50, 50, 30], [80, 60, 60, 40]]


def test_clip():
    profiles = flat_profiles()
    profiles[0] = one_coefficient_profile(0, width=8, shift=7)
    high = fbd.decode_tile(tile(base=250, subblocks=(0x7F, 0, 0, 0)), profiles)
    low = fbd.decode_tile(tile(base=5, subblocks=(0x80, 0, 0, 0)), profiles)
    assert high == [[255] * 16] * 4
    assert low == [[0] * 16] * 4


def test_error_tile_is_flat_zero():
    assert fbd.decode_tile(tile(base=200), flat_profiles(), error=True) == [[0] * 16] * 4


# frames and markers

def test_frame_markers():
    config = fbd.FrameConfig(32, 8, 0x1000, 0x2000, 0x100, dest=1)
    memory = {config.tile_address(row, x): tile(base=16 * row + x) for row in range(3) for x in range(2)}
    beats = fbd.decode_frame(config, memory, flat_profiles(), errors={0x2000 + 32})
    assert len(beats) == 3 * 4 * 2
    assert [beat.user for beat in beats] == [1] + [0] * 15 + [2] + [0] * 6 + [4]
    assert [beat.last for beat in beats] == [0, 1] * 12
    assert all(beat.dest == 1 for beat in beats)
    assert beats[0].data == int.from_bytes(bytes([0] * 16), "little")
    assert beats[1].data == int.from_bytes(bytes([1] * 16), "little")
    assert beats[17].data == 0
    assert config.tile_address(2, 1) == 0x2020
    assert config.tile_address(1, 1) == 0x1120


# command packets

def take(parser, words):
    for word in words:
        parser.take(*word)


def good_setup():
    return fbd.geometry_packet(32, 8) + fbd.bases_packet(0x1000, 0x2000, 0x100)


def test_packets_accepted():
    parser = fbd.CommandParser()
    profile = fbd.Profile([8] * 7 + [0] * 9, [1] * 16)
    take(parser, good_setup() + fbd.profile_packet(5, profile) + fbd.frame_packet(1))
    assert parser.rejected == 0
    config, profiles, error = parser.frames[0]
    assert (config.width, config.height, config.luma_base, config.chroma_base, config.pitch, config.dest) \
        == (32, 8, 0x1000, 0x2000, 0x100, 1)
    assert profiles[5].widths == profile.widths and not error


def test_profile_packet_layout():
    profile = fbd.Profile(list(range(8)) + [8] * 2 + [0] * 6, [7] * 16)
    words = profile.payload()
    assert words[0] == 0x73727170
    assert words[2] == 0x70707878
    assert fbd.Profile.from_payload(words).widths == profile.widths


@pytest.mark.parametrize("bad", [
    fbd.packet([fbd.header(0x05, 1)]),
    fbd.packet([fbd.header(0x00, 1)]),
    fbd.packet([fbd.header(fbd.OPCODE_GEOMETRY, 3), 0x00080020, 0]),
    [(fbd.header(fbd.OPCODE_BASES, 4), 1, 0), (0x1000, 0, 1)],
    [(fbd.header(fbd.OPCODE_GEOMETRY, 2), 1, 0), (0x00080020, 0, 0)],
    fbd.geometry_packet(24, 8),
    fbd.geometry_packet(0, 8),
    fbd.geometry_packet(1936, 8),
    fbd.geometry_packet(32, 12),
    fbd.geometry_packet(32, 728),
    fbd.bases_packet(0x1010, 0x2000, 0x100),
    fbd.bases_packet(0x1000, 0x2000, 0x101),
    fbd.profile_packet(0, fbd.Profile([9] + [0] * 15, [0] * 16)),
    fbd.profile_packet(0, fbd.Profile([8] * 7 + [1] + [0] * 8, [0] * 16)),
    fbd.packet([fbd.header(fbd.OPCODE_PROFILE, 5), 0x80, 0, 0, 0]),
])
def test_rejects(bad):
    parser = fbd.CommandParser()
    take(parser, bad)
    assert parser.rejected == 1 and parser.pending_error
    assert (parser.width, parser.luma_base, parser.profiles[0].widths[0]) == (0, 0, 0)


def test_frame_without_geometry_rejected():
    parser = fbd.CommandParser()
    take(parser, fbd.frame_packet(0))
    assert parser.rejected == 1 and not parser.frames


def test_frame_needs_geometry_and_bases_since_reset():
    parser = fbd.CommandParser()
    take(parser, good_setup() + fbd.frame_packet(0))
    assert len(parser.frames) == 1
    # a reset of the block alone, then the sequencer's ordinary frame start
    parser.reset()
    take(parser, fbd.frame_packet(0))
    take(parser, fbd.geometry_packet(32, 8) + fbd.frame_packet(0))
    assert parser.rejected == 2 and not parser.frames
    parser.reset()
    take(parser, fbd.bases_packet(0, 0, 0x40) + fbd.frame_packet(1))
    assert parser.rejected == 1 and not parser.frames
    take(parser, fbd.geometry_packet(32, 8) + fbd.frame_packet(1))
    assert len(parser.frames) == 1 and parser.frames[0][2]


def test_words_dropped_until_tuser():
    parser = fbd.CommandParser()
    # a packet's remainder after reset looks like a GEOMETRY packet but carries no tuser
    take(parser, [(fbd.header(fbd.OPCODE_GEOMETRY, 2), 0, 0), (0x00080020, 0, 1)])
    assert parser.width == 0 and parser.rejected == 0
    take(parser, fbd.geometry_packet(32, 8))
    assert parser.width == 32


def test_rejection_reported_on_next_frame():
    parser = fbd.CommandParser()
    take(parser, good_setup() + fbd.frame_packet(0) + fbd.packet([fbd.header(0x7F, 1)]) + fbd.frame_packet(0))
    assert [error for _, _, error in parser.frames] == [False, True]


# encoder round trip

def test_flat_frame_is_exact():
    config = fbd.FrameConfig(32, 8, 0, 0x400, 0x40)
    profiles = fbd.vector_profiles(random.Random(1))
    luma = [[123] * 32 for _ in range(8)]
    chroma = [[45] * 32 for _ in range(4)]
    beats = fbd.decode_frame(config, fbd.encode_frame(config, luma, chroma, profiles), profiles)
    assert fbd.frame_planes(config, beats) == [luma, chroma]


def test_smooth_frame_round_trip():
    config = fbd.FrameConfig(64, 16, 0x10000, 0x20000, 0x80)
    profiles = fbd.vector_profiles(random.Random(1))
    luma = fbd.test_pattern(64, 16, 0)
    chroma = fbd.test_pattern(64, 8, 30)
    memory = fbd.encode_frame(config, luma, chroma, profiles)
    planes = fbd.frame_planes(config, fbd.decode_frame(config, memory, profiles))
    for original, decoded in zip([luma, chroma], planes):
        error = [abs(a - b) for row_a, row_b in zip(original, decoded) for a, b in zip(row_a, row_b)]
        assert sum(error) / len(error) < 5.0


def test_encoder_keeps_exact_tiles():
    # a tile that a zero-width profile reproduces exactly is found again by the encoder
    profiles = fbd.reset_profiles()
    word = tile(base=90, directions=(0, 3, 1, 2))
    lines = fbd.decode_tile(word, profiles)
    assert fbd.decode_tile(fbd.encode_tile(lines, profiles), profiles) == lines


# committed vectors

def read_hex(name):
    lines = (ROOT / "tests" / "cases" / name).read_text().splitlines()
    assert lines[0].startswith("// ")
    return [int(line, 16) for line in lines[1:]]


def test_committed_vectors_are_current(tmp_path):
    fbd.write_vectors(tmp_path, 1)
    for path in sorted(tmp_path.iterdir()):
        assert (ROOT / "tests" / "cases" / path.name).read_text() == path.read_text(), path.name


def test_committed_decode_cases():
    profile_words = read_hex("decode_profiles.hex")
    profiles = [fbd.Profile.from_payload([(value >> (32 * n)) & 0xFFFFFFFF for n in range(4)]) for value in profile_words]
    tiles = read_hex("decode_tiles.hex")
    lines = read_hex("decode_lines.hex")
    assert len(lines) == 4 * len(tiles)
    for n, word in enumerate(tiles):
        assert [fbd.samples_to_data(line) for line in fbd.decode_tile(word, profiles)] == lines[4 * n:4 * n + 4]
