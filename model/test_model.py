import pathlib
import random

import pytest

import coefficients
import gen_cases
from hre_model import (LOST_MARGIN, Packer, SegmentConfig, Window, fir, hash_word, replay, sample)

SEED = 0x77
ALL_TAPS = coefficients.SUPPORTED_TAPS


def record_run(config, triggers, count, seed=SEED):
    packer = Packer()
    packer.start(config)
    marked = set(triggers)
    for number in range(count):
        packer.push(hash_word(number, seed), number in marked)
    return packer


def column_samples(column, channel):
    data = column[0]
    return sample(data >> (16 * channel), 0), sample(data >> (16 * channel + 8), 0)


# COEFFICIENTS

@pytest.mark.parametrize("taps", ALL_TAPS)
def test_each_phase_sums_to_256_in_ten_bits(taps):
    rows = coefficients.table(taps)
    assert len(rows) == 16
    for row in rows:
        assert len(row) == taps
        assert sum(row) == 256
        assert all(-512 <= value <= 511 for value in row)


@pytest.mark.parametrize("taps", ALL_TAPS)
def test_phase_zero_returns_the_sample(taps):
    row = coefficients.table(taps)[0]
    generator = random.Random(taps)
    for _ in range(200):
        samples = [generator.randint(-128, 127) for _ in range(taps)]
        assert fir(row, samples) == samples[taps // 2 - 1]


@pytest.mark.parametrize("taps", ALL_TAPS)
def test_mirrored_phases_and_constant_input(taps):
    rows = coefficients.table(taps)
    for phase in range(1, 16):
        assert rows[phase] == list(reversed(rows[16 - phase]))
        for level in (-128, -1, 0, 1, 127):
            assert fir(rows[phase], [level] * taps) == level


def test_fir_rounding_and_saturation():
    assert fir([128, 128], [1, 0]) == 1
    assert fir([127, 129], [1, 0]) == 0
    assert fir([-128, 384], [1, 0]) == 0
    assert fir([-129, 385], [1, 0]) == -1
    assert fir([-384, 640], [1, 0]) == -1
    assert fir([-385, 641], [1, 0]) == -2
    assert fir([512, -256], [127, 0]) == 127
    assert fir([512, -256], [-128, 0]) == -128


def test_rom_file_matches_generator():
    assert coefficients.ROM_PATH.read_text() == coefficients.rom_text()


# REPLAY

@pytest.mark.parametrize("taps", ALL_TAPS)
def test_interpolation_at_whole_positions_returns_samples(taps):
    packer = record_run(SegmentConfig(seg_log2=0, post=300, single=True), [200], 600)
    sixteenth = replay(packer, Window(offset=-20, columns=160, step=1), taps)
    whole = replay(packer, Window(offset=-20, columns=10, step=16), taps)
    assert [sixteenth.columns[16 * number][0] for number in range(10)] == [column[0] for column in whole.columns]


def test_positions_map_to_word_numbers():
    packer = record_run(SegmentConfig(seg_log2=2, post=40, single=True), [100, 1200, 2000, 5000], 6000)
    window = Window(segment=3, offset=-900, columns=941, step=16)
    result = replay(packer, window, 8)
    assert (result.record.lo, result.record.hi, result.record.full) == (-983, 40, True)
    for number, column in enumerate(result.columns):
        word = hash_word(5000 - 900 + number, SEED)
        assert column[0] & 0xFF == word & 0xFF
        assert (column[0] >> 8) & 0xFF == word & 0xFF


def test_clamping_repeats_edge_samples():
    packer = record_run(SegmentConfig(seg_log2=0, post=50, single=True), [30], 200)
    result = replay(packer, Window(offset=-40, columns=100, step=16), 8)
    record = result.record
    assert (record.lo, record.hi) == (-30, 50)
    columns = [column[0] for column in result.columns]
    assert columns[:11] == [columns[10]] * 11
    assert columns[90:] == [columns[90]] * 10
    assert columns[10] == (hash_word(0, SEED) & 0xFF) * 0x0101 | columns[10] & ~0xFFFF
    assert len(set(columns[10:91])) > 70


def test_decimation_minimum_and_maximum():
    packer = record_run(SegmentConfig(seg_log2=0, post=500, single=True), [100], 700)
    result = replay(packer, Window(offset=-60, columns=40, step=0x28), 8)
    for column_number, column in enumerate(result.columns):
        first = (column_number * 40) >> 4
        last = ((column_number + 1) * 40) >> 4
        words = [hash_word(100 - 60 + number, SEED) for number in range(first, last)]
        for channel in range(4):
            values = [sample(word, channel) for word in words]
            assert column_samples(column, channel) == (min(values), max(values))


def test_flags_and_zero_counts():
    packer = record_run(SegmentConfig(seg_log2=0, post=50, single=True), [30], 200)
    window = Window.from_registers(segment=0, offset=0, columns=0, step=0)
    assert (window.columns, window.step) == (1, 16)
    assert replay(packer, window, 8).columns[0][1:] == (1, 1)
    flags = [column[1:] for column in replay(packer, Window(columns=4), 8).columns]
    assert flags == [(1, 0), (0, 0), (0, 0), (0, 1)]


# SEGMENTS

def test_untriggered_segment_keeps_earlier_segments():
    config = SegmentConfig(seg_log2=2, post=100, single=False)
    packer = record_run(config, [50, 1200], 9200)
    assert packer.closed_count == 2
    assert packer.open_segment == 2
    assert packer.claimed == config.length
    assert packer.ring[:2048] == record_run(config, [50, 1200], 1301).ring[:2048]

    first = replay(packer, Window(segment=0, offset=-50, columns=151), 8)
    assert [column[0] & 0xFF for column in first.columns] == [hash_word(number, SEED) & 0xFF for number in range(151)]
    assert not first.lost


def test_trigger_word_and_later_triggers():
    config = SegmentConfig(seg_log2=7, post=20, single=True)
    packer = record_run(config, [5, 6, 25, 26, 30], 200)
    entry = packer.index[0]
    assert entry & 0xFFF == 5
    assert (entry >> 12) & 0xFFF == 25
    assert packer.index[1] == 5
    assert packer.index[2] & 0xFFF == 32 + 0
    assert packer.index[3] == 26


def test_post_beyond_length_and_single_stop():
    config = SegmentConfig(seg_log2=7, post=0xFFF, single=True)
    triggers = [32 * segment for segment in range(128)]
    packer = record_run(config, triggers, 4200)
    assert not packer.recording
    assert packer.word_count == 4096
    assert packer.closed_count == 128
    assert all(packer.index[2 * segment] == 0x81000000 | (32 * segment + 31) << 12 | 32 * segment
               for segment in range(128))


def test_invalid_entry_gives_zero_columns():
    packer = Packer()
    packer.start(SegmentConfig(seg_log2=3, post=10, single=True))
    result = replay(packer, Window(segment=4, offset=-5, columns=20, step=3), 8)
    assert result.lost and result.first_lost == 0
    assert all(column[0] == 0 for column in result.columns)


def test_run_zero_during_the_clearing_leaves_no_entry_valid():
    packer = record_run(SegmentConfig(seg_log2=7, post=3, single=True), [32 * segment + 12 for segment in range(128)],
                        4200)
    assert all(packer.entry_valid(segment) for segment in range(128))
    packer.start(SegmentConfig(seg_log2=6, post=1))
    packer.stop()
    assert not packer.recording
    assert not any(packer.entry_valid(segment) for segment in range(128))
    assert packer.index[81] == 32 * 40 + 12
    packer.push(hash_word(0, SEED), True)
    assert packer.word_count == 0 and packer.closed_count == 0
    result = replay(packer, Window(segment=40, offset=-2, columns=8, step=16), 8)
    assert result.lost and result.first_lost == 0
    assert all(column[0] == 0 for column in result.columns)


@pytest.mark.parametrize("seg_log2", [0, 1, 7])
def test_core_reset_clears_word_0_and_keeps_word_1(seg_log2):
    config = SegmentConfig(seg_log2=seg_log2, post=10, single=True)
    length = config.length
    triggers = [length * segment + length // 2 for segment in range(config.count)]
    packer = record_run(config, triggers, 4200)
    ring = list(packer.ring)
    stamps = packer.index[1::2]
    assert all(packer.entry_valid(segment) for segment in range(config.count))
    packer.reset()
    assert packer.config == SegmentConfig()
    assert packer.index[0::2] == [0] * 128
    assert packer.index[1::2] == stamps
    assert packer.ring == ring
    result = replay(packer, Window(segment=0, offset=-5, columns=20, step=16), 8)
    assert result.lost and all(column[0] == 0 for column in result.columns)


def test_reopened_segment_loses_reads_below_claimed_count():
    config = SegmentConfig(seg_log2=1, post=100, single=False)
    packer = record_run(config, [2500, 2700], 3101)
    assert packer.open_segment == 0 and packer.claimed == 300
    result = replay(packer, Window(segment=0, offset=-600, columns=100, step=0x20), 8)
    record = result.record
    offsets = [record.offset(record.clamp(-600 + number)) for number in range(200)]
    first_lost = next(number for number, offset in enumerate(offsets) if offset < 300 + LOST_MARGIN)
    assert result.first_lost == first_lost == 148
    assert all(column[0] == 0 for column in result.columns[74:])
    assert all(column[0] != 0 for column in result.columns[:74])
    assert replay(packer, Window(segment=0), 8, live=True).flagged


# CASES

def test_case_files_are_current(tmp_path):
    for name, build in gen_cases.CASES.items():
        build(gen_cases.DEFAULT_TAPS).save(tmp_path)
        for suffix in (".case", ".exp"):
            committed = gen_cases.CASES_PATH / f"{name}{suffix}"
            assert committed.read_text() == (tmp_path / f"{name}{suffix}").read_text(), committed.name
