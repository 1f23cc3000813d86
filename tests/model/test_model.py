import math
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import rustaq_rc as rc


def pack(y, cb, cr):
    return y | cb << 10 | cr << 20


def beats_of(pixels):
    """Beats of an 8x8 block of packed colors, indexed [row][column]."""
    beats = []
    for b in range(16):
        line = pixels[b // 2]
        x0 = 4 * (b % 2)
        beats.append(sum(line[x0 + i] << (30 * i) for i in range(4)))
    return beats


def flat_block(color):
    return beats_of([[color] * 8 for _ in range(8)])


def with_markers(beats, session, frame_first=0, slice_first=0, slice_last=0, row_last=0):
    beats = list(beats)
    beats[0] |= (session | frame_first << 4 | slice_first << 5 | slice_last << 6 | row_last << 7) << 120
    return beats


# CRC-32

def bitwise_crc(bits):
    crc = 0xFFFFFFFF
    for bit in bits:
        feedback = (crc >> 31) ^ bit
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= 0x04C11DB7
    return crc


def reverse_bits(value, width):
    return int(f"{value:0{width}b}"[::-1], 2)


def test_crc_check_value():
    # CRC-32/MPEG-2 check value of the ASCII digits 1 to 9
    assert rc.crc32_bytes(rc.CRC_INIT, b"123456789") == 0x0376E6E7


def test_crc_matches_reflected_library_crc():
    data = bytes(range(7, 247))
    reflected = zlib.crc32(bytes(reverse_bits(b, 8) for b in data)) ^ 0xFFFFFFFF
    assert rc.crc32_bytes(rc.CRC_INIT, data) == reverse_bits(reflected, 32)


def test_block_crc_matches_bitwise_loop():
    beats = [(0x123456789ABCDEF0123456789ABCDE * (b + 3)) & ((1 << 120) - 1) for b in range(16)]
    beats[0] |= 0xA5 << 120
    bits = [beat >> i & 1 for beat in beats for i in range(119, -1, -1)]
    assert len(bits) == 1920
    assert rc.crc32_block(beats) == bitwise_crc(bits)


def test_markers_do_not_enter_hash():
    beats = flat_block(pack(100, 200, 300))
    assert rc.crc32_block(with_markers(beats, 9, 1, 1, 1, 1)) == rc.crc32_block(beats)


# Palette

def test_palette_repeated_colors_in_a_group():
    a, b = pack(64, 512, 512), pack(940, 512, 512)
    assert rc.palette_count([a, a, b, b] * 16) == (2, 0)
    assert rc.palette_bits(2, 0) == 30 * 2 + 64 * 1


def test_palette_escapes_after_eight_colors():
    colors = [pack(100 + i, 512, 512) for i in range(10)]
    assert rc.palette_count(colors * 6 + colors[:4]) == (8, 2 * 6 + 0)
    assert rc.palette_bits(8, 12) == 240 + 192 + 360


def test_palette_index_width():
    assert [rc.index_width(n) for n in range(9)] == [0, 0, 1, 2, 2, 3, 3, 3, 3]


# Transform

def test_hadamard_of_constant_block_is_dc_only():
    coefficients = rc.hadamard_8x8([[700] * 8 for _ in range(8)])
    assert coefficients[0][0] == 64 * 700
    assert all(c == 0 for row in coefficients for c in row[1:])
    assert all(row[0] == 0 for row in coefficients[1:])


def test_hadamard_of_column_stripes():
    # columns alternate 0 and 1023: only the row frequency 1 (sequency 7 in natural order)
    coefficients = rc.hadamard_8x8([[1023 * (v & 1) for v in range(8)] for _ in range(8)])
    assert coefficients[0][0] == 32 * 1023
    assert coefficients[0][1] == -32 * 1023
    assert sum(1 for row in coefficients for c in row if c) == 2


def test_satd_and_activity_of_flat_block():
    analysis = rc.analyse_block(flat_block(pack(512, 256, 128)))
    assert analysis.activity == 0
    assert analysis.satd == 8 * (512 + 256 + 128)


def test_magnitude_and_activity_saturation():
    assert rc.magnitude(65472) == 8184
    assert rc.magnitude(-65472) == 8184
    assert rc.magnitude(1 << 20) == 8191
    assert rc.activity([8191] * 64) == 65535
    assert rc.activity([9999] + [1] * 63) == 63


# Level estimators

def test_qstep_table_follows_its_formula():
    for q in range(52):
        assert rc.QSTEP[q] == round(8 * 2 ** ((q - 4) / 6)), q
    assert (rc.QSTEP[0], rc.QSTEP[26], rc.QSTEP[40], rc.QSTEP[51]) == (5, 102, 512, 1825)


def test_candidates_and_clamping():
    assert rc.candidate_qps(32) == [31, 32, 33]
    assert rc.candidate_qps(0) == [0, 0, 1]
    assert rc.candidate_qps(51) == [50, 51, 51]


def test_level_class_thresholds():
    # QSTEP[30] is 161, so the ladder is 80, 161, 322, 644, 1288, 2576, 5152
    assert [rc.level_class(m, 30) for m in (79, 80, 160, 161, 5151, 5152, 8191)] == [0, 1, 1, 2, 6, 7, 7]


def test_level_sums_and_cost():
    magnitudes = [0] * 190 + [80, 5152]
    bits, distortion = rc.level_sums(magnitudes, 30)
    assert bits == 190 * 1 + 4 + 16
    assert distortion == 2 * (161 >> 2)
    assert rc.transform_cost(bits, distortion, 30) == distortion + (bits << 3)


def test_best_transform_takes_the_smallest_index_on_equal_cost():
    choice = rc.best_transform([0] * 192, 51)
    assert choice.qp == 50
    assert choice.cost == 192 << 6


# Mode decision

def analysis_with(palette_bits, magnitudes, colors=2):
    return rc.BlockAnalysis(rc.block_markers(0), 0, colors, 0, palette_bits, magnitudes, 0, 0)


def test_tie_goes_to_transform_and_is_flagged():
    # all-zero magnitudes at QP 32: best is q 31, J = 192 << 3 = 1536 = 96 << 4
    analysis = analysis_with(96, [0] * 192)
    decision = rc.decide(analysis, 32, False, True, True)
    assert (decision.mode, decision.qp, decision.estimate, decision.tie) == (rc.MODE_TRANSFORM, 31, 200, True)

    cheaper = rc.decide(analysis_with(95, [0] * 192), 32, False, True, True)
    assert (cheaper.mode, cheaper.qp, cheaper.estimate, cheaper.tie) == (rc.MODE_PALETTE, 32, 103, False)


def test_skip_and_enables():
    analysis = analysis_with(96, [0] * 192)
    assert rc.decide(analysis, 32, True, True, True) == rc.Decision(rc.MODE_SKIP, 32, 1, False)
    assert rc.decide(analysis, 32, True, False, True).tie
    no_palette = rc.decide(analysis_with(10, [0] * 192), 32, False, True, False)
    assert (no_palette.mode, no_palette.tie) == (rc.MODE_TRANSFORM, False)


# Rate control helpers

def test_fullness_saturation_and_steps():
    assert rc.sat24(1 << 23) == (1 << 23) - 1
    assert rc.sat24(-(1 << 24)) == -(1 << 23)
    assert [rc.fullness_step(f, 100) for f in (201, 200, 101, 100, -100, -101, -200, -201)] == [
        2, 1, 1, 0, 0, -1, -1, -2]


def test_row_offset_rule():
    assert rc.row_offset(800, 901, False) == 1
    assert rc.row_offset(800, 900, False) == 0
    assert rc.row_offset(800, 700, False) == 0
    assert rc.row_offset(800, 699, False) == -1
    assert rc.row_offset(800, 0, False) == 0
    assert rc.row_offset(800, 5000, True) == 0


def test_stats_entry_wraps_and_picks_bank():
    entry = rc.stats_entry(511, 1)
    assert entry == 0
    assert rc.stats_entry(17 * 15, 33) == 288
    assert (rc.stats_entry(3, 0) & 1, rc.stats_entry(3, 0) >> 1) == (1, 1)


def test_register_reset_values():
    image = rc.configuration_image(rc.reset_registers())
    assert (image.skip_enable, image.palette_enable) == (True, True)
    assert (image.qp_min, image.qp_max, image.initial_qp) == (0, 51, 32)
    assert image.fullness_threshold == 4096
    assert (image.activity_low, image.activity_high) == (256, 4096)
    assert image.target[7] == 256 and image.slice_budget[7] == 61440
    assert image.stats_base[15] == 255


# Session model

def previous_words(hashes=(), activities=()):
    words = [0] * rc.ROW_WORDS
    for column, value in enumerate(hashes):
        words[column // 2] |= value << (32 * (column % 2))
    for column, value in enumerate(activities):
        words[240 + column // 4] |= value << (16 * (column % 4))
    return words


def test_decision_and_writeback_words():
    model = rc.RustaqRc()
    beats = flat_block(pack(300, 512, 512))
    model.previous_row(previous_words([rc.crc32_block(beats)], [1000]))
    result = model.block(with_markers(beats, 3, frame_first=1, slice_first=1, slice_last=1, row_last=1))

    decision = result.decision_word
    assert decision & 3 == rc.MODE_SKIP
    assert decision >> 2 & 0x3F == 32
    assert decision >> 8 & 0xF == 3
    assert decision >> 12 & 0xF == 1
    assert decision >> 24 & 0xF == 0xF
    assert decision >> 28 & 0xFFFFF == 1
    assert decision >> 48 == (8 * (300 + 512 + 512)) >> 4

    writeback = result.writeback_word
    assert writeback & 0xFFFFFFFF == rc.crc32_block(beats)
    assert writeback >> 32 & 0xFFFF == 0
    assert writeback >> 48 & 0xF == 3
    assert writeback >> 52 & 1 == 0
    assert writeback >> 53 & 3 == 3
    assert writeback >> 55 == 0


def test_activity_adjusts_qp():
    model = rc.RustaqRc()
    beats = flat_block(pack(300, 512, 512))
    model.previous_row(previous_words([], [4097, 4096, 256, 255]))
    qps = []
    for column in range(4):
        qps.append(model.block(with_markers(beats, 0, frame_first=int(column == 0),
                                            row_last=int(column == 3))).qp_block)
    assert qps == [33, 32, 32, 31]


def run_blocks(model, sessions, estimate_beats):
    results = []
    for session in sessions:
        results.append(model.block(with_markers(estimate_beats, session)))
    return results


def test_update_is_visible_two_blocks_later():
    model = rc.RustaqRc()
    model.write_register(rc.REG_FULLNESS_THRESHOLD, 1)
    model.write_register(rc.REG_TARGET + 0, 0)
    model.previous_row(previous_words([], [1000] * 8))

    results = run_blocks(model, [0, 0, 0, 0], flat_block(pack(300, 512, 512)))
    # every block adds at least 8 bits with no target, so each update steps QP by 2
    assert [r.qp_block for r in results] == [32, 32, 34, 36]


def test_other_session_does_not_see_the_update():
    model = rc.RustaqRc()
    model.write_register(rc.REG_FULLNESS_THRESHOLD, 1)
    model.write_register(rc.REG_TARGET + 0, 0)
    model.previous_row(previous_words([], [1000] * 8))

    results = run_blocks(model, [0, 0, 1, 1, 0, 1], flat_block(pack(300, 512, 512)))
    # session 1 keeps the default target, above the 38 bits of a one-color palette
    assert [r.qp_block for r in results] == [32, 32, 32, 32, 36, 28]


def test_row_statistics_first_frame_then_offsets():
    model = rc.RustaqRc()
    model.write_register(rc.REG_STATS_BASE + 4, 511)
    beats = flat_block(pack(300, 512, 512))

    def send_frame():
        results = []
        for block_row in range(9):
            model.previous_row(previous_words([], [1000]))
            results.append(model.block(with_markers(beats, 4, frame_first=int(block_row == 0), row_last=1)))
        return results

    first = send_frame()
    assert {r.row_offset for r in first} == {0}
    assert model.stats[511] == rc.stats_word(sum(r.decision.estimate for r in first[:8]), 0)
    assert model.stats[0] is None

    model.feedback(4 | 0 << 4 | 10_000 << 12)
    second = send_frame()
    assert model.stats[0] == rc.stats_word(first[8].decision.estimate, 0)
    assert [r.row_offset for r in second] == [1] * 8 + [0]


def test_feedback_adds_to_fullness_and_writes_actual():
    model = rc.RustaqRc()
    model.stats[rc.stats_entry(17 * 2, 1)] = rc.stats_word(1000, 0)
    model.feedback(2 | 1 << 4 | 1500 << 12)
    assert model.sessions[2].fullness == 500
    assert model.stats[rc.stats_entry(34, 1)] == rc.stats_word(1000, 1500)


def test_slice_overshoot_counts_at_slice_last():
    model = rc.RustaqRc()
    model.write_register(rc.REG_SLICE_BUDGET + 0, 2)
    model.previous_row(previous_words([], [1000] * 3))
    beats = flat_block(pack(300, 512, 512))
    first = model.block(with_markers(beats, 0, frame_first=1, slice_first=1))
    last = model.block(with_markers(beats, 0, slice_last=1, row_last=1))
    assert first.decision.estimate + last.decision.estimate > 2
    assert (first.overshoot, last.overshoot, model.overshoot_count) == (False, True, 1)


def test_session_restart():
    model = rc.RustaqRc()
    model.sessions[5].fullness = 77
    model.sessions[5].base_qp = 40
    model.write_register(rc.REG_QP_LIMITS, 0x1A3300)
    model.write_register(rc.REG_SESSION_RESTART, 1 << 5)
    assert (model.sessions[5].fullness, model.sessions[5].base_qp) == (0, 26)
    assert model.sessions[5].first_frame
    assert model.sessions[4].base_qp == 32


def test_unwritten_entry_read_is_refused():
    model = rc.RustaqRc()
    with pytest.raises(ValueError):
        model.feedback(0)


def test_qstep_ratio_is_one_octave_per_six():
    for q in range(4, 46):
        assert math.isclose(rc.QSTEP[q + 6] / rc.QSTEP[q], 2, rel_tol=0.1)


def test_register_reads():
    model = rc.RustaqRc()
    model.write_register(rc.REG_TARGET + 3, 0x1234)
    model.write_register(rc.REG_ID, 0)
    assert model.read_register(rc.REG_ID) == 0x52430001
    assert model.read_register(rc.REG_TARGET + 3) == 0x234
    assert model.read_register(rc.REG_SESSION_RESTART) == 0
    assert model.read_register(0x0C) == 0
    assert model.read_register(rc.REG_STATUS) == 0


def test_main_reset_keeps_registers_and_banks():
    model = rc.RustaqRc()
    model.write_register(rc.REG_QP_LIMITS, 0x1C3300)
    model.write_register(rc.REG_FULLNESS_THRESHOLD, 1)
    model.previous_row(previous_words([], [1000] * 2))
    model.previous_row(previous_words([], [1000] * 2))
    beats = flat_block(pack(300, 512, 512))
    model.block(with_markers(beats, 0, frame_first=1))
    model.block(with_markers(beats, 0))
    model.block(with_markers(beats, 0, row_last=1))
    model.stats[7] = rc.stats_word(1, 2)
    model.tie_count = 3

    model.main_reset()
    assert model.sessions[0].base_qp == 28 and model.sessions[0].fullness == 0
    assert model.read_register(rc.REG_FULLNESS_THRESHOLD) == 1
    assert model.stats[7] == rc.stats_word(1, 2)
    assert (model.tie_count, model.column, len(model.previous_rows)) == (0, 0, 0)


def test_ring_reset_restores_registers_without_restart():
    model = rc.RustaqRc()
    model.write_register(rc.REG_TARGET + 1, 900)
    model.sessions[1].base_qp = 45
    model.overshoot_count = 4
    model.ring_reset()
    assert model.image.target[1] == 256
    assert model.sessions[1].base_qp == 45
    assert model.read_register(rc.REG_OVERSHOOT_COUNT) == 0
