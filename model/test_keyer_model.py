import random
import re
from bisect import bisect_left
from dataclasses import replace
from pathlib import Path

import pytest

import keyer_model as km
import make_vectors

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "keyer_pkg.sv"
VECTOR_FILE = REPOSITORY / "tests" / "cases" / "arith_vectors.mem"
RECIPROCAL_TOLERANCE = 0.0007


# keyer_pkg parsing

def parse_seed_table(text):
    entries = {int(index): int(value) for index, value in re.findall(r"5'd(\d+):\s*recip_seed\s*=\s*5'd(\d+);", text)}
    defaults = re.findall(r"default:\s*recip_seed\s*=\s*5'd(\d+);", text)
    if len(defaults) > 1:
        raise ValueError("more than one default entry")
    table = []
    for index in range(32):
        if index in entries:
            table.append(entries[index])
        elif defaults:
            table.append(int(defaults[0]))
        else:
            raise ValueError(f"no seed for index {index}")
    return tuple(table)


def parse_literal(text):
    size, base, digits = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", text.strip()).groups()
    return int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])


def parse_settings_default(text):
    # the package gives the default as a concatenation in the field order of settings_t
    block = re.search(r"localparam\s+settings_t\s+SETTINGS_DEFAULT\s*=\s*\{(.*?)\n\s*\};", text, re.S)
    if block is None:
        raise ValueError("no SETTINGS_DEFAULT")
    body = re.sub(r"//.*", "", block.group(1))
    items = re.findall(r"\{[^}]*\}|[^,\s][^,]*", body)
    values = []
    for item in items:
        item = item.strip()
        if item.startswith("{"):
            # a packed array concatenation lists the highest index first
            values.append(tuple(reversed([parse_literal(part) for part in item.strip("{}").split(",")])))
        else:
            values.append(parse_literal(item))
    if len(values) != 7:
        raise ValueError(f"SETTINGS_DEFAULT has {len(values)} fields, settings_t has 7")
    swap, row_bound, column_bound, alpha_min, clip, gain, active_width = values
    return km.Settings(
        active_width=active_width,
        gain=gain,
        clip=clip,
        alpha_min=alpha_min,
        column_bound=column_bound,
        row_bound=row_bound,
        swap=bool(swap),
    )


def test_seed_table_matches_package():
    assert parse_seed_table(PACKAGE.read_text()) == km.RECIP_SEED


def test_seed_comparison_catches_wrong_package():
    text = PACKAGE.read_text()
    wrong = text.replace("5'd12:   recip_seed = 5'd14;", "5'd12:   recip_seed = 5'd13;")
    assert wrong != text
    assert parse_seed_table(wrong) != km.RECIP_SEED
    with pytest.raises(ValueError):
        parse_seed_table(re.sub(r"default:.*\n", "", text))


def test_settings_default_matches_package():
    assert parse_settings_default(PACKAGE.read_text()) == km.SETTINGS_DEFAULT
    assert km.SETTINGS_DEFAULT.column_bound[0] == 240
    assert km.SETTINGS_DEFAULT.row_bound[6] == 1890


# reciprocal

def reciprocal_check(width, table):
    worst = 0.0
    largest = 0
    for v in range(1, 1 << width):
        s, y1 = km.reciprocal(v, width, table)
        m = v << s
        exact = 2 ** (width - 1) / m
        worst = max(worst, abs(y1 / 2 ** 13 - exact) / exact)
        largest = max(largest, y1)
    return worst, largest


def test_seed_formula():
    assert km.RECIP_SEED[0] == 31
    assert km.RECIP_SEED[31] == 0
    assert all(a >= b for a, b in zip(km.RECIP_SEED, km.RECIP_SEED[1:]))


@pytest.mark.parametrize("width", [10, 12])
def test_reciprocal_accuracy(width):
    worst, largest = reciprocal_check(width, km.RECIP_SEED)
    assert worst < RECIPROCAL_TOLERANCE
    assert largest <= 8192


@pytest.mark.parametrize("width", [10, 12])
def test_reciprocal_check_catches_perturbed_table(width):
    table = list(km.RECIP_SEED)
    table[12] -= 1
    worst, _ = reciprocal_check(width, table)
    assert worst >= RECIPROCAL_TOLERANCE


def test_normalize():
    assert km.normalize(1, 10) == (9, 512)
    assert km.normalize(1023, 10) == (0, 1023)
    assert km.normalize(1, 12) == (11, 2048)
    with pytest.raises(ValueError):
        km.normalize(0, 12)


# backing level and matte

def test_plate_precompute_and_word():
    assert km.plate_precompute((5, 5, 5)) == (km.NO_LEVEL_SHIFT, 0)
    assert km.plate_precompute((100, 0, 99))[0] == km.NO_LEVEL_SHIFT
    assert km.plate_precompute((0, 0, 1)) == (9, km.RECIP_SEED[0])
    assert km.plate_precompute((0, 0, 1023)) == (0, km.RECIP_SEED[31])
    word = km.plate_word((3, 2, 1))
    assert word & ((1 << 30) - 1) == km.pack_pixel(3, 2, 1)
    assert word >> 35 == km.NO_LEVEL_SHIFT
    shift, seed, plate = km.unpack_plate_word(km.plate_word((10, 20, 600)))
    assert (shift, seed, plate) == (0, km.recip_seed((580 >> 4) & 31), (10, 20, 600))


def test_plate_level_zero_gives_ratio_zero():
    rng = random.Random(1)
    for _ in range(2000):
        r, g = rng.randrange(1024), rng.randrange(1024)
        plate = (r, g, rng.randint(0, max(r, g)))
        assert km.level_ratio(rng.randint(-1023, 1023), km.plate_word(plate)) == 0


def test_ratio_follows_level_quotient():
    for kp in range(1, 1024):
        word = km.plate_word((0, 0, kp))
        for kc in sorted({1, kp // 3 + 1, kp // 2 + 1, kp}):
            exact = 4096 * kc / kp
            ratio = km.level_ratio(kc, word)
            assert abs(ratio - exact) <= exact * RECIPROCAL_TOLERANCE + 1
        assert km.level_ratio(-5, word) == 0
        assert km.level_ratio(1023, word) <= 4096


def test_ratio_saturates():
    assert km.level_ratio(1023, km.plate_word((0, 0, 10))) == 4096


def test_matte():
    assert km.matte_alpha(4096, 0x1000, 0) == 4095
    assert km.matte_alpha(1000, 0x1000, 0) == 1000
    assert km.matte_alpha(1000, 0x2000, 200) == 1600
    assert km.matte_alpha(1000, 0x1000, 1000) == 0
    assert km.matte_alpha(100, 0xFFFF, 500) == 0
    assert km.matte_alpha(4096, 0, 0) == 0


# reconstruction and flare

def test_full_alpha_with_black_plate_gives_four_times_video():
    for c in range(1024):
        foreground = km.recon((c, 1023 - c, c // 2), (0, 0, 0), 4095, 16)
        for value, video in zip(foreground, (c, 1023 - c, c // 2)):
            assert abs(value - 4 * video) <= 1


def test_reconstruction_follows_formula():
    rng = random.Random(2)
    for _ in range(5000):
        alpha = rng.randint(16, 4095)
        video = tuple(rng.randrange(1024) for _ in range(3))
        plate = tuple(rng.randrange(1024) for _ in range(3))
        a = alpha / 4096
        for value, c, p in zip(km.recon(video, plate, alpha, 16), video, plate):
            exact = 4 * (c - (1 - a) * p) / a
            if exact <= 0:
                assert value == 0
            elif exact < 4094:
                assert abs(value - exact) <= exact * RECIPROCAL_TOLERANCE + 1
            else:
                assert value >= 4094 - exact * RECIPROCAL_TOLERANCE - 1


def test_alpha_below_minimum_gives_black():
    assert km.recon((500, 500, 500), (0, 0, 0), 15, 16) == (0, 0, 0)
    assert km.recon((500, 500, 500), (0, 0, 0), 16, 16) != (0, 0, 0)
    assert km.recon((500, 500, 500), (0, 0, 0), 0, 0) == (0, 0, 0)


def test_identity_flare_gives_foreground():
    for value in range(4096):
        foreground = (value, 4095 - value, (value * 7) % 4096)
        assert km.flare(foreground, km.IDENTITY_WORD) == foreground


def test_flare_rounding_offset_and_clamp():
    half = km.pack_coefficients([[0x2000, 0, 0], [0, 0x2000, 0], [0, 0, -0x4000]], [0, 10, 100])
    assert km.flare((3, 3, 50), half) == (2, 12, 50)
    large = km.pack_coefficients([[0x7FFF, 0, 0], [0, 0, 0], [0, 0, 0]], [0, -1, 0])
    assert km.flare((4095, 4095, 4095), large) == (4095, 0, 0)


# packing and regions

def test_coefficient_word_layout():
    matrix = [[1, 2, 3], [4, 5, 6], [7, 8, -9]]
    word = km.pack_coefficients(matrix, [10, 11, -32768])
    for k, expected in enumerate([1, 2, 3, 4, 5, 6, 7, 8, 0xFFF7, 10, 11, 0x8000]):
        assert (word >> (16 * k)) & 0xFFFF == expected
    assert word >> 192 == 0
    assert km.unpack_coefficients(word) == (matrix, [10, 11, -32768])


def test_pixel_and_transfer_packing():
    assert km.pack_pixel(1, 2, 3) == (1 << 20) | (2 << 10) | 3
    assert km.pack_output(1, 2, 3, 4) == (1 << 36) | (2 << 24) | (3 << 12) | 4
    data = km.pack_transfer([km.pack_pixel(1, 0, 0), km.pack_pixel(0, 0, 2)], km.PIXEL_BITS)
    assert data & ((1 << 30) - 1) == km.pack_pixel(1, 0, 0)
    assert km.unpack_transfer(data, 2, km.PIXEL_BITS) == [km.pack_pixel(1, 0, 0), km.pack_pixel(0, 0, 2)]


def test_settings_packing():
    assert km.pack_settings(km.SETTINGS_DEFAULT) & 0x1FFF == 1920
    assert (km.pack_settings(km.SETTINGS_DEFAULT) >> 13) & 0xFFFF == 0x1000
    assert km.pack_settings(replace(km.SETTINGS_DEFAULT, swap=True)) >> 214 == 1


def test_region():
    columns = km.SETTINGS_DEFAULT.column_bound
    rows = km.SETTINGS_DEFAULT.row_bound
    assert km.region(0, 0, columns, rows) == 0
    assert km.region(239, 269, columns, rows) == 0
    assert km.region(240, 0, columns, rows) == 1
    assert km.region(959, 1079, columns, rows) == 8 * 3 + 3
    assert km.region(1919, 1889, columns, rows) == 8 * 7 - 1
    assert km.region(1680, 1890, columns, rows) == 63


def test_pixel_matches_steps():
    video = (100, 200, 300)
    plate = (50, 100, 900)
    settings = km.Settings(gain=0x1800, clip=30, alpha_min=8)
    kc = km.key_signal(video)
    ratio = km.level_ratio(kc, km.plate_word(plate))
    alpha = km.matte_alpha(4096 - ratio, settings.gain, settings.clip)
    out = km.flare(km.recon(video, plate, alpha, settings.alpha_min), km.IDENTITY_WORD)
    output = km.pixel(km.pack_pixel(*video), km.pack_pixel(*plate), settings, km.IDENTITY_WORD)
    assert output == km.pack_output(alpha, *out)


# vector file

def check_vectors(lines):
    wrong = []
    for number, line in enumerate(lines):
        fields = make_vectors.parse_line(line)
        if fields["zero"] != 0 or fields["expected"] != make_vectors.expected_output(fields):
            wrong.append(number)
    return wrong


def test_vector_file_format():
    lines = VECTOR_FILE.read_text().splitlines()
    assert lines[0].startswith("//") and "model/make_vectors.py" in lines[0]
    assert len(lines) == 1 + make_vectors.VECTORS
    assert all(re.fullmatch(r"[0-9a-f]{86}", line) for line in lines[1:])


def test_vector_file_is_current():
    assert VECTOR_FILE.read_text() == make_vectors.render(make_vectors.generate())


def test_vector_file_matches_model():
    lines = VECTOR_FILE.read_text().splitlines()[1:]
    assert check_vectors(lines) == []


def test_vector_check_catches_wrong_expectation():
    lines = VECTOR_FILE.read_text().splitlines()[1:]
    bad = list(lines)
    bad[100] = f"{int(bad[100], 16) ^ (1 << 40):086x}"
    assert check_vectors(bad) == [100]


def test_vector_cases_covered():
    counts, plate_levels = make_vectors.summary(make_vectors.generate())
    assert all(counts[name] > 0 for name in make_vectors.REQUIRED)
    assert plate_levels == set(range(1, 1024))


# streams

def stream_settings(lanes, **changes):
    pairs = 32 * lanes // 2
    step = pairs // 8
    settings = km.Settings(
        active_width=32,
        gain=0x1000,
        clip=40,
        alpha_min=16,
        column_bound=tuple(step * (i + 1) for i in range(7)),
        row_bound=(1, 2, 3, 4, 5, 6, 7),
    )
    return replace(settings, **changes)


def random_banks(rng):
    banks = []
    for bank in range(2):
        words = []
        for _ in range(km.REGIONS):
            matrix = [[rng.randint(-0x400, 0x400) for _ in range(3)] for _ in range(3)]
            for i in range(3):
                matrix[i][i] = rng.randint(0x3000, 0x5000)
            offsets = [rng.randint(-40, 40) + 600 * bank for _ in range(3)]
            words.append(km.pack_coefficients(matrix, offsets))
        banks.append(words)
    return banks


def random_frames(rng, frames, lines, pixels):
    video = []
    plate = []
    for _ in range(frames):
        video_frame = []
        plate_frame = []
        for _ in range(lines):
            plate_line = []
            video_line = []
            for _ in range(pixels):
                r, g = rng.randint(0, 300), rng.randint(0, 300)
                plate_line.append(km.pack_pixel(r, g, rng.randint(600, 1023)))
                video_line.append(km.pack_pixel(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024)))
            video_frame.append(video_line)
            plate_frame.append(plate_line)
        video.append(video_frame)
        plate.append(plate_frame)
    return video, plate


def expected_frame(video_lines, plate_lines, lanes, settings, bank, keep=None):
    transfers = []
    for y, (video_line, plate_line) in enumerate(zip(video_lines, plate_lines)):
        for index in range(len(video_line) // lanes):
            word = bank[km.region(index * lanes // 2, y, settings.column_bound, settings.row_bound)]
            first = index * lanes
            data = km.pack_transfer(
                [km.pixel(video_line[first + lane], plate_line[first + lane], settings, word) for lane in range(lanes)],
                km.OUTPUT_BITS,
            )
            transfers.append((y == 0 and index == 0, index == 0, data))
    return transfers if keep is None else transfers[:keep]


def stream(frames, lanes):
    return [transfer for frame in frames for transfer in km.frame_transfers(frame, lanes)]


def raster(start, width, blank):
    return lambda edge: edge >= start and (edge - start) % (width + blank) < width


def outputs_as_tuples(outputs):
    return [(output.sof, output.sol, output.data) for output in outputs]


def expected_frames(video, plate, frames, lanes, settings, bank):
    expected = []
    for frame in frames:
        expected += expected_frame(video[frame], plate[frame], lanes, settings, bank)
    return expected


def longest_run(edges):
    longest = 0
    run = 0
    for number, edge in enumerate(edges):
        run = run + 1 if number and edge == edges[number - 1] + 1 else 1
        longest = max(longest, run)
    return longest


class LineAheadPlate:
    """valid of a plate source that stops once it has delivered a line more than the video has started

    started and completed are the video lines begun and the plate lines
    completed before plate_stream and the drive begin.
    """

    def __init__(self, plate_stream, result, started=0, completed=0):
        self.line_ends = [n for n in range(len(plate_stream)) if n + 1 == len(plate_stream) or plate_stream[n + 1][1]]
        self.result = result
        self.seen = 0
        self.started = started
        self.completed = completed

    def __call__(self, edge):
        while self.seen < len(self.result.video):
            self.started += self.result.video[self.seen].sol
            self.seen += 1
        return self.completed + bisect_left(self.line_ends, len(self.result.plate)) <= self.started


def set_marker(transfers, position, sof=None, sol=None):
    old_sof, old_sol, data = transfers[position]
    transfers[position] = (old_sof if sof is None else sof, old_sol if sol is None else sol, data)


def plate_start_after(result, edge):
    """position in result.plate of the first plate start-of-frame after edge that meets the video's line index at 2

    The index is counted here from the accepted video markers, starting at 2
    as after a video reset, and includes the video transfer of the same edge.
    """
    line_index = 2
    seen = 0
    for position, transfer in enumerate(result.plate):
        while seen < len(result.video) and result.video[seen].edge <= transfer.edge:
            if result.video[seen].sof:
                line_index = 0
            elif result.video[seen].sol:
                line_index = min(line_index + 1, 2)
            seen += 1
        if transfer.edge > edge and transfer.sof and transfer.sol and line_index == 2:
            return position
    return None


@pytest.mark.parametrize("lanes", [1, 2])
def test_clean_frames_pair_line_with_plate_line(lanes):
    rng = random.Random(10 + lanes)
    settings = stream_settings(lanes)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 2, 9, 32 * lanes)
    keyer = km.Keyer(lanes, settings, banks)
    result = keyer.drive(stream(video, lanes), stream(plate, lanes), video_valid=lambda edge: edge >= 32)

    expected = []
    for video_frame, plate_frame in zip(video, plate):
        expected += expected_frame(video_frame, plate_frame, lanes, settings, banks[0])
    assert outputs_as_tuples(result.outputs) == expected
    assert [output.edge for output in result.outputs] == [transfer.edge + km.LATENCY for transfer in result.video]
    assert [transfer.edge for transfer in result.video] == list(range(32, 32 + 2 * 9 * 32))
    assert not keyer.video_error and not keyer.plate_error

    shifted = expected_frame(video[0][:8], plate[0][1:], lanes, settings, banks[0])
    assert outputs_as_tuples(result.outputs[:len(shifted)]) != shifted


def test_video_held_until_plate_line_complete():
    settings = stream_settings(2)
    keyer = km.Keyer(2, settings)
    line = [km.pack_pixel(0, 0, 800)] * 64
    video = km.frame_transfers([line, line], 2)
    plate = km.frame_transfers([line, line], 2)
    for edge in range(31):
        assert keyer.step(edge, None, km.Transfer(edge, *plate[edge])) == []
        assert not keyer.video_ready()
    with pytest.raises(km.FlowError):
        keyer.step(31, km.Transfer(31, *video[0]), km.Transfer(31, *plate[31]))

    keyer = km.Keyer(2, settings)
    plate_transfers = [km.Transfer(edge, *plate[edge]) for edge in range(32)]
    outputs = keyer.run([km.Transfer(32, *video[0])], plate_transfers)
    assert [(output.edge, output.sof) for output in outputs] == [(32 + km.LATENCY, True)]

    keyer = km.Keyer(2, settings)
    video_transfers = [km.Transfer(32 + n, *video[n]) for n in range(33)]
    with pytest.raises(km.FlowError):
        keyer.run(video_transfers, plate_transfers)


def test_line_index_counts_every_video_transfer_and_saturates():
    settings = stream_settings(2)
    keyer = km.Keyer(2, settings)
    line = [km.pack_pixel(0, 0, 800)] * 64
    video = km.frame_transfers([line] * 4, 2)
    assert keyer.line_index == 2
    indices = []
    for edge, position in enumerate([0, 1, 32, 33, 64, 96, 0, 32]):
        keyer.step(edge, km.Transfer(edge, *video[position]))
        assert keyer.video_resync and keyer.plate_resync
        indices.append(keyer.line_index)
    assert indices == [0, 0, 1, 1, 2, 2, 0, 1]
    keyer.reset()
    assert keyer.line_index == 2


def test_plate_start_of_frame_discarded_until_video_two_lines_into_frame():
    settings = stream_settings(2)
    line = [km.pack_pixel(0, 0, 800)] * 64
    video = km.frame_transfers([line] * 4, 2)
    plate = km.frame_transfers([line] * 4, 2)

    # a start-of-frame at the edge of the video's own start-of-frame meets the index at 0
    keyer = km.Keyer(2, settings)
    keyer.step(0, km.Transfer(0, *video[0]), km.Transfer(0, *plate[0]))
    assert keyer.plate_resync and keyer.line_index == 0
    for edge in range(1, 33):
        assert not keyer.video_ready()
        keyer.step(edge, None, km.Transfer(edge, *plate[edge]))
    assert keyer.video_ready()

    # one line into the frame is not enough, and each discarded start-of-frame holds the video again
    keyer.step(33, km.Transfer(33, *video[32]), km.Transfer(33, *plate[0]))
    assert keyer.plate_resync and keyer.line_index == 1 and not keyer.video_ready()
    for edge in range(34, 66):
        keyer.step(edge, None, km.Transfer(edge, *plate[edge - 33]))
    keyer.step(66, km.Transfer(66, *video[64]))
    assert keyer.line_index == 2 and keyer.plate_resync
    keyer.step(67, None, km.Transfer(67, *plate[0]))
    assert not keyer.plate_resync and keyer.buffers[0].state == km.FILLING and keyer.buffers[0].sof
    assert not keyer.video_ready()


def test_start_of_frame_without_start_of_line_ends_no_resynchronization():
    settings = stream_settings(2)
    line = [km.pack_pixel(0, 0, 800)] * 64
    video = km.frame_transfers([line] * 4, 2)
    plate = km.frame_transfers([line] * 4, 2)
    keyer = km.Keyer(2, settings)
    keyer.step(0, None, km.Transfer(0, True, False, plate[0][2]))
    assert keyer.plate_resync and keyer.hold == 0 and not keyer.plate_error
    for edge in range(1, 33):
        keyer.step(edge, None, km.Transfer(edge, *plate[edge - 1]))
    assert not keyer.plate_resync and keyer.buffers[0].state == km.COMPLETE

    assert keyer.step(33, km.Transfer(33, True, False, video[0][2])) == []
    assert keyer.video_resync and keyer.line_index == 0 and not keyer.video_error
    outputs = keyer.step(34, km.Transfer(34, *video[0]))
    assert [(output.edge, output.sof) for output in outputs] == [(34 + km.LATENCY, True)]
    assert not keyer.video_resync


def test_short_video_line_raises_error_and_realigns_next_frame():
    lanes = 2
    rng = random.Random(20)
    settings = stream_settings(lanes)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 3, 6, 64)
    video_stream = stream(video, lanes)
    short_start = 2 * 32 + 27
    del video_stream[short_start:short_start + 5]
    keyer = km.Keyer(lanes, settings, banks)
    result = keyer.drive(video_stream, stream(plate, lanes), video_valid=raster(32, 32, 8))

    assert keyer.video_error and not keyer.plate_error
    expected = expected_frame(video[0], plate[0], lanes, settings, banks[0], keep=short_start)
    for frame in (1, 2):
        expected += expected_frame(video[frame], plate[frame], lanes, settings, banks[0])
    assert outputs_as_tuples(result.outputs) == expected


def test_short_plate_line_raises_error_and_realigns_next_frame():
    lanes = 2
    rng = random.Random(21)
    settings = stream_settings(lanes)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 3, 6, 64)
    plate_stream = stream(plate, lanes)
    del plate_stream[4 * 32 + 10:4 * 32 + 13]
    keyer = km.Keyer(lanes, settings, banks)
    result = keyer.drive(stream(video, lanes), plate_stream, video_valid=raster(32, 32, 8))

    assert keyer.plate_error and not keyer.video_error
    outputs = outputs_as_tuples(result.outputs)
    first = expected_frame(video[0], plate[0], lanes, settings, banks[0])
    processed = len(outputs) - 2 * len(first)
    assert 3 * 32 <= processed <= 4 * 32
    expected = first[:processed]
    for frame in (1, 2):
        expected += expected_frame(video[frame], plate[frame], lanes, settings, banks[0])
    assert outputs == expected


def test_missing_plate_start_of_frame_realigns_at_next_one():
    lanes = 2
    rng = random.Random(22)
    settings = stream_settings(lanes)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 9, 6, 64)
    plate_stream = stream(plate, lanes)
    assert plate_stream[6 * 32][:2] == (True, True)
    set_marker(plate_stream, 6 * 32, sof=False)
    keyer = km.Keyer(lanes, settings, banks)
    result = keyer.drive(stream(video[:8], lanes), plate_stream, video_valid=raster(32, 32, 8))

    assert keyer.video_error and not keyer.plate_error
    expected = expected_frames(video, plate, [0] + list(range(2, 8)), lanes, settings, banks[0])
    assert outputs_as_tuples(result.outputs) == expected


def test_swap_takes_effect_on_first_transfer_of_its_frame():
    lanes = 2
    rng = random.Random(23)
    settings = stream_settings(lanes)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 3, 4, 64)
    keyer = km.Keyer(lanes, settings, banks)
    swap = km.Offer(5, replace(settings, swap=True))
    result = keyer.drive(stream(video, lanes), stream(plate, lanes), video_valid=lambda edge: edge >= 32,
                         offers=[swap])

    expected = expected_frame(video[0], plate[0], lanes, settings, banks[0])
    expected += expected_frame(video[1], plate[1], lanes, settings, banks[1])
    expected += expected_frame(video[2], plate[2], lanes, settings, banks[1])
    outputs = outputs_as_tuples(result.outputs)
    assert outputs == expected
    frame_start = 4 * 32
    assert outputs[frame_start][0]
    old_bank = expected_frame(video[1], plate[1], lanes, settings, banks[0], keep=1)[0]
    assert outputs[frame_start] != old_bank
    assert keyer.active_bank == 1 and not keyer.swap_pending


def test_requests_refused_while_swap_pending():
    keyer = km.Keyer(2, stream_settings(2))
    assert keyer.write_shadow(3, km.IDENTITY_WORD)
    assert keyer.banks[1][3] == km.IDENTITY_WORD
    assert keyer.offer(replace(stream_settings(2), swap=True))
    assert not keyer.write_shadow(3, 0)
    assert not keyer.offer(stream_settings(2))
    assert keyer.banks[1][3] == km.IDENTITY_WORD


def test_settings_travel_with_their_frame():
    lanes = 2
    rng = random.Random(24)
    settings = stream_settings(lanes)
    changed = replace(settings, gain=0x2400, clip=300)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 2, 4, 64)
    keyer = km.Keyer(lanes, settings, banks)
    result = keyer.drive(stream(video, lanes), stream(plate, lanes), video_valid=lambda edge: edge >= 32,
                         offers=[km.Offer(5, changed)])

    plate_start = [transfer.edge for transfer in result.plate if transfer.sof][1]
    video_last = result.video[4 * 32 - 1].edge
    assert plate_start < video_last
    expected = expected_frame(video[0], plate[0], lanes, settings, banks[0])
    expected += expected_frame(video[1], plate[1], lanes, changed, banks[0])
    assert outputs_as_tuples(result.outputs) == expected


def test_short_video_line_with_both_streams_always_valid_realigns_next_frame():
    lanes = 2
    rng = random.Random(20)
    settings = stream_settings(lanes)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 4, 6, 64)
    video_stream = stream(video, lanes)
    short_start = 2 * 32 + 27
    del video_stream[short_start:short_start + 5]
    keyer = km.Keyer(lanes, settings, banks)
    result = keyer.drive(video_stream, stream(plate, lanes), video_valid=lambda edge: edge >= 32)

    assert keyer.video_error and not keyer.plate_error
    prefix = expected_frame(video[0], plate[0], lanes, settings, banks[0], keep=short_start)
    expected = prefix + expected_frames(video, plate, [1, 2, 3], lanes, settings, banks[0])
    assert outputs_as_tuples(result.outputs) == expected
    tail = [transfer.edge for transfer in result.video[-2 * 6 * 32:]]
    assert tail == list(range(tail[0], tail[0] + len(tail)))
    assert longest_run(result.video_waits) <= 2 * 32
    assert longest_run(result.plate_waits) <= 2 * 32

    # video frame n + 1 against plate frame n, as the earlier resynchronization left it
    stale = expected_frame(video[2], plate[1], lanes, settings, banks[0])
    stale += expected_frame(video[3], plate[2], lanes, settings, banks[0])
    assert expected != prefix + stale


@pytest.mark.parametrize("plate_source", ["always valid", "line ahead"])
@pytest.mark.parametrize("fault", ["stray start-of-line", "short line"])
def test_flush_in_last_video_line_after_plate_delivered_next_frame_start(fault, plate_source):
    lanes = 2
    rng = random.Random(40)
    settings = stream_settings(lanes)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 5, 6, 64)
    video_stream = stream(video, lanes)
    plate_stream = stream(plate, lanes)
    last_line = 6 * 32 + 5 * 32
    if fault == "stray start-of-line":
        error_at = last_line + 28
        set_marker(video_stream, error_at, sol=True)
    else:
        error_at = last_line + 27
        del video_stream[error_at:error_at + 5]
    result = km.DriveResult()
    plate_valid = LineAheadPlate(plate_stream, result) if plate_source == "line ahead" else None
    keyer = km.Keyer(lanes, settings, banks)
    keyer.drive(video_stream, plate_stream, video_valid=raster(32, 32, 8), plate_valid=plate_valid, result=result)

    # a line-ahead source starts that line only once the video has started its last line
    error_edge = result.video[error_at].edge
    if plate_source == "line ahead":
        assert result.plate[2 * 6 * 32].edge < error_edge < result.plate[2 * 6 * 32 + 31].edge
    else:
        assert result.plate[2 * 6 * 32 + 31].edge < error_edge
    assert keyer.video_error and not keyer.plate_error
    expected = expected_frames(video, plate, [0], lanes, settings, banks[0])
    expected += expected_frame(video[1], plate[1], lanes, settings, banks[0], keep=error_at - 6 * 32)
    expected += expected_frames(video, plate, [3, 4], lanes, settings, banks[0])
    assert outputs_as_tuples(result.outputs) == expected
    assert longest_run(result.video_waits) <= 2 * 40
    if plate_source == "line ahead":
        assert longest_run(result.plate_waits) <= 2 * 40


def last_line_faults():
    faults = [("sol", index) for index in range(1, 32)]
    faults += [("short", count) for count in range(1, 32)]
    return faults


@pytest.mark.parametrize("plate_source", ["always valid", "line ahead"])
@pytest.mark.parametrize("video_pattern", ["always valid", "raster"])
def test_flush_in_last_video_line_never_deadlocks(video_pattern, plate_source):
    lanes = 2
    rng = random.Random(42)
    settings = stream_settings(lanes)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 5, 6, 64)
    whole = [expected_frame(video[n], plate[n], lanes, settings, banks[0]) for n in range(5)]
    last_line = 6 * 32 + 5 * 32
    line_time = 32 if video_pattern == "always valid" else 40

    for kind, value in last_line_faults():
        video_stream = stream(video, lanes)
        if kind == "short":
            error_at = last_line + 32 - value
            del video_stream[error_at:error_at + value]
        else:
            error_at = last_line + value
            set_marker(video_stream, error_at, sol=True)
        plate_stream = stream(plate, lanes)
        result = km.DriveResult()
        keyer = km.Keyer(lanes, settings, banks)
        video_valid = (lambda edge: edge >= 32) if video_pattern == "always valid" else raster(32, 32, 8)
        plate_valid = LineAheadPlate(plate_stream, result) if plate_source == "line ahead" else None
        keyer.drive(video_stream, plate_stream, video_valid=video_valid, plate_valid=plate_valid, result=result,
                    max_idle=4 * 40)

        # a short line puts the error on the start-of-frame of frame 2, and a flush costs at most one more frame
        first = plate_start_after(result, result.video[error_at].edge) // (6 * 32)
        error_frame = 2 if kind == "short" else 1
        expected = whole[0] + whole[1][:error_at - 6 * 32]
        for frame in range(first, 5):
            expected += whole[frame]
        case = (kind, value)
        assert error_frame < first <= error_frame + 2, case
        assert keyer.video_error and not keyer.plate_error, case
        assert outputs_as_tuples(result.outputs) == expected, case
        assert longest_run(result.video_waits) <= 2 * line_time, case
        if plate_source == "line ahead":
            assert longest_run(result.plate_waits) <= 2 * line_time, case


@pytest.mark.parametrize("index", [
    pytest.param(0, marks=pytest.mark.xfail(
        strict=True, raises=RuntimeError,
        reason="the stray start-of-frame sets the line index to 0 at the start of the last line, and the source "
               "stops after the discarded start-of-frame's line, one transfer short of releasing the video")),
    20,
])
def test_stray_video_start_of_frame_in_last_line_realigns(index):
    lanes = 2
    rng = random.Random(42)
    settings = stream_settings(lanes)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 6, 6, 64)
    video_stream = stream(video[:5], lanes)
    error_at = 6 * 32 + 5 * 32 + index
    set_marker(video_stream, error_at, sof=True)
    plate_stream = stream(plate, lanes)
    result = km.DriveResult()
    keyer = km.Keyer(lanes, settings, banks)
    keyer.drive(video_stream, plate_stream, video_valid=lambda edge: edge >= 32,
                plate_valid=LineAheadPlate(plate_stream, result), result=result, max_idle=4 * 32)

    assert keyer.video_error and not keyer.plate_error
    expected = expected_frames(video, plate, [0], lanes, settings, banks[0])
    expected += expected_frame(video[1], plate[1], lanes, settings, banks[0], keep=error_at - 6 * 32)
    expected += expected_frames(video, plate, [3, 4], lanes, settings, banks[0])
    assert outputs_as_tuples(result.outputs) == expected


@pytest.mark.parametrize("pattern", [
    "raster video",
    "both always valid",
    pytest.param("line-ahead plate", marks=pytest.mark.xfail(
        strict=True, raises=RuntimeError,
        reason="the source stays a line behind the video's position in its frame, so it stops before the "
               "transfers that release the video after the discarded start-of-frame")),
])
def test_video_frame_with_two_missing_lines_raises_error_and_realigns(pattern):
    lanes = 2
    rng = random.Random(43)
    settings = stream_settings(lanes)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 7, 6, 64)
    video_stream = stream(video[:6], lanes)
    del video_stream[6 * 32 + 2 * 32:6 * 32 + 4 * 32]
    plate_stream = stream(plate, lanes)
    result = km.DriveResult()
    video_valid = raster(32, 32, 8) if pattern != "both always valid" else (lambda edge: edge >= 32)
    plate_valid = LineAheadPlate(plate_stream, result) if pattern == "line-ahead plate" else None
    keyer = km.Keyer(lanes, settings, banks)
    keyer.drive(video_stream, plate_stream, video_valid=video_valid, plate_valid=plate_valid, result=result,
                max_idle=4 * 40)

    # the error is the start-of-frame of frame 2, met while the plate is in line 4 of frame 1
    assert keyer.video_error and not keyer.plate_error
    error_edge = result.video[6 * 32 + 4 * 32].edge
    first = plate_start_after(result, error_edge) // (6 * 32)

    # at equal rates the video, a line ahead in its frame, is held one line and so meets frame 3 level with the plate
    assert first == (3 if pattern == "raster video" else 4)
    shortened = video[1][:2] + video[1][4:]
    expected = expected_frames(video, plate, [0], lanes, settings, banks[0])
    expected += expected_frame(shortened, plate[1][:4], lanes, settings, banks[0])
    expected += expected_frames(video, plate, range(first, 6), lanes, settings, banks[0])
    assert outputs_as_tuples(result.outputs) == expected
    assert longest_run(result.video_waits) <= 2 * 40


def test_short_last_plate_line_realigns_after_next_frame():
    lanes = 2
    rng = random.Random(46)
    settings = stream_settings(lanes)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 5, 6, 64)
    plate_stream = stream(plate, lanes)
    del plate_stream[6 * 32 + 5 * 32 + 29:6 * 32 + 6 * 32]
    result = km.DriveResult()
    keyer = km.Keyer(lanes, settings, banks)
    keyer.drive(stream(video, lanes), plate_stream, video_valid=raster(32, 32, 8), result=result)

    # the plate start-of-frame of frame 2 is the transfer in error, so frame 2 is lost
    assert keyer.plate_error and not keyer.video_error
    outputs = outputs_as_tuples(result.outputs)
    processed = len(outputs) - 2 * 6 * 32
    assert 6 * 32 + 3 * 32 <= processed <= 6 * 32 + 5 * 32
    expected = expected_frames(video, plate, [0, 1], lanes, settings, banks[0])[:processed]
    expected += expected_frames(video, plate, [3, 4], lanes, settings, banks[0])
    assert outputs == expected


def test_missing_video_start_of_frame_realigns_after_next_frame():
    lanes = 2
    rng = random.Random(47)
    settings = stream_settings(lanes)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 7, 6, 64)
    video_stream = stream(video[:6], lanes)
    set_marker(video_stream, 2 * 6 * 32, sof=False)
    result = km.DriveResult()
    plate_stream = stream(plate, lanes)
    keyer = km.Keyer(lanes, settings, banks)
    keyer.drive(video_stream, plate_stream, video_valid=lambda edge: edge >= 32,
                plate_valid=LineAheadPlate(plate_stream, result), result=result)

    assert keyer.video_error and not keyer.plate_error
    expected = expected_frames(video, plate, [0, 1, 3, 4, 5], lanes, settings, banks[0])
    assert outputs_as_tuples(result.outputs) == expected


class ClearsSwapAtEveryCapture(km.Keyer):
    def _capture(self):
        if self.offered is None:
            self.plate_settings = replace(self.plate_settings, swap=False)
        else:
            self.plate_settings = self.offered
            self.offered = None


def swap_before_flush(keyer_class, plate_source):
    lanes = 2
    rng = random.Random(41)
    settings = stream_settings(lanes)
    swapped = replace(settings, swap=True, gain=0x1400)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 5, 6, 64)
    video_stream = stream(video, lanes)
    error_at = 6 * 32 + 5 * 32 + 28
    set_marker(video_stream, error_at, sol=True)
    plate_stream = stream(plate, lanes)
    result = km.DriveResult()
    plate_valid = LineAheadPlate(plate_stream, result) if plate_source == "line ahead" else None
    keyer = keyer_class(lanes, settings, banks)
    offer_edge = 400
    keyer.drive(video_stream, plate_stream, video_valid=raster(32, 32, 8), plate_valid=plate_valid,
                offers=[km.Offer(offer_edge, swapped)], result=result)

    plate_starts = [transfer.edge for transfer in result.plate if transfer.sof]
    capture_edge = min(edge for edge in plate_starts if edge > offer_edge)
    assert result.video[6 * 32].edge < offer_edge < capture_edge < result.video[error_at].edge
    expected = expected_frames(video, plate, [0], lanes, settings, banks[0])
    expected += expected_frame(video[1], plate[1], lanes, settings, banks[0], keep=error_at - 6 * 32)
    expected += expected_frames(video, plate, [3, 4], lanes, swapped, banks[1])
    return keyer, outputs_as_tuples(result.outputs), expected


@pytest.mark.parametrize("plate_source", ["always valid", "line ahead"])
def test_swap_captured_before_flush_applies_at_realigned_frame(plate_source):
    keyer, outputs, expected = swap_before_flush(km.Keyer, plate_source)
    assert outputs == expected
    assert keyer.video_error
    assert keyer.active_bank == 1 and not keyer.swap_pending and not keyer.update_pending


def test_swap_check_catches_swap_lost_at_flush():
    keyer, outputs, expected = swap_before_flush(ClearsSwapAtEveryCapture, "always valid")
    assert outputs != expected
    assert keyer.active_bank == 0 and keyer.swap_pending


@pytest.mark.parametrize("plate_source, plate_lines_ahead, index", [
    ("always valid", 0, 5),
    ("always valid", 1, 5),
    ("line ahead", 0, 0),
    ("line ahead", 0, 5),
    ("line ahead", 1, 0),
    ("line ahead", 1, 5),
])
def test_video_reset_then_streams_from_mid_frame_realign_next_frame(plate_source, plate_lines_ahead, index):
    lanes = 2
    rng = random.Random(44)
    settings = stream_settings(lanes)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 5, 6, 64)
    video_stream = stream(video, lanes)
    plate_stream = stream(plate, lanes)
    keyer = km.Keyer(lanes, settings, banks)
    keyer.drive(video_stream[:6 * 32 + 2 * 32 + 7], plate_stream[:6 * 32 + 3 * 32 + 7],
                video_valid=lambda edge: edge >= 32)
    assert not keyer.video_resync and keyer.line_index == 2

    keyer.reset()
    assert [buffer.state for buffer in keyer.buffers] == [km.EMPTY, km.EMPTY]
    assert keyer.line_index == 2 and keyer.hold == 0
    assert keyer.video_resync and keyer.plate_resync

    video_line = 6 + 3
    plate_line = video_line + plate_lines_ahead
    video_rest = video_stream[video_line * 32 + index:]
    plate_rest = plate_stream[plate_line * 32 + index:]
    result = km.DriveResult()
    plate_valid = None
    if plate_source == "line ahead":
        plate_valid = LineAheadPlate(plate_rest, result, started=video_line + (index > 0), completed=plate_line)
    keyer.drive(video_rest, plate_rest, video_valid=raster(0, 32, 8), plate_valid=plate_valid, result=result,
                max_idle=4 * 40)

    assert not keyer.video_error and not keyer.plate_error
    assert outputs_as_tuples(result.outputs) == expected_frames(video, plate, [2, 3, 4], lanes, settings, banks[0])
    assert longest_run(result.video_waits) <= 2 * 40


def test_swap_captured_at_video_reset_is_applied_with_restore():
    lanes = 2
    rng = random.Random(45)
    settings = stream_settings(lanes)
    swapped = replace(settings, swap=True, clip=100)
    banks = random_banks(rng)
    video, plate = random_frames(rng, 3, 4, 64)
    plate_stream = stream(plate, lanes)
    keyer = km.Keyer(lanes, settings, banks)
    assert keyer.offer(swapped)
    for edge in range(10):
        keyer.step(edge, None, km.Transfer(edge, *plate_stream[edge]))
    assert keyer.swap_pending and not keyer.taken and keyer.active_bank == 0

    keyer.reset()
    assert keyer.active_bank == 1 and not keyer.update_pending
    assert keyer.video_settings == replace(swapped, swap=False)
    result = keyer.drive(stream(video[1:], lanes), plate_stream[4 * 32:], video_valid=raster(20, 32, 8))
    assert outputs_as_tuples(result.outputs) == expected_frames(video, plate, [1, 2], lanes, swapped, banks[1])
    assert keyer.active_bank == 1
