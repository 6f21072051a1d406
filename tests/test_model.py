import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import coefficients  # noqa: E402
import rfseq_model as model  # noqa: E402


def expect(actual, by_hand):
    assert actual == by_hand, f"model gives {actual}, worked by hand {by_hand}"


# saturation

def test_sat16_limits_both_signs():
    expect(model.sat16(32768), 32767)
    expect(model.sat16(-32769), -32768)
    expect(model.sat16(-32768), -32768)


# decompressor: x[k] = sat16(x[k-1] + d[k] * 2^s)

def test_decompressor_small_steps_carry_across_words():
    words = [model.wave_word(0, [1, -1, 2, -2]), model.wave_word(3, [-1, 1, 0, 0])]
    # 0+1=1, 1+2=3, then with shift 3: 3-8=-5
    expect(model.decompress(words), [(1, -1), (3, -3), (-5, 5), (-5, 5)])


def test_decompressor_shift_15_saturates_and_recovers():
    word = model.wave_word(15, [-64, 63, 1, -1])
    # -64 * 32768 = -2097152 -> -32768, 63 * 32768 -> 32767,
    # then -32768 + 32768 = 0 and 32767 - 32768 = -1
    expect(model.decompress([word]), [(-32768, 32767), (0, -1)])


def test_decompressor_field_positions():
    # shift 31:28, I0 27:21, Q0 20:14, I1 13:7, Q1 6:0
    word = (2 << 28) | (0x7F << 21) | (0x01 << 14) | (0x40 << 7) | 0x3F
    expect(model.decompress([word]), [(-4, 4), (-4 - 256, 4 + 252)])


# interpolator: sat16((sum h * x + 2^10) >> 11)

def test_interpolator_rounds_half_up():
    half = [1024, 0, 0, 0]
    expect(model.interpolate(half, [(1, 3)] + [(0, 0)] * 3), (1, 2))
    expect(model.interpolate(half, [(-1, -3)] + [(0, 0)] * 3), (0, -1))


def test_interpolator_saturates_overshoot_at_both_signs():
    branch = [-205, 1229, 1229, -205]
    steps = [(32767, -32768), (32767, -32768), (32767, -32768), (0, 0)]
    # 2253 * 32767 = 73824051, (73824051 + 1024) >> 11 = 36047 -> 32767
    # -2253 * 32768 = -73826304, (-73826304 + 1024) >> 11 = -36048 -> -32768
    expect(model.interpolate(branch, steps), (32767, -32768))


def test_interpolator_without_saturation_would_wrap():
    # 36047 wraps to -29489 in 16 bits, the fault that saturation removes
    expect((36047 + 32768) % 65536 - 32768, -29489)
    assert model.interpolate([-205, 1229, 1229, -205], [(32767, 0)] * 3 + [(0, 0)])[0] != -29489


# complex multiplier: zI = sat16((aI wI - aQ wQ + 2^14) >> 15), zQ = sat16((aI wQ + aQ wI + 2^14) >> 15)

def test_multiplier_most_negative_weights():
    low = -32768
    # aI wI - aQ wQ = 2^30 - 2^30 = 0, aI wQ + aQ wI = 2^31 -> 65536 -> 32767
    expect(model.complex_multiply((low, low), (low, low)), (0, 32767))
    # 2^30 + 2^14 >> 15 = 32768 -> 32767
    expect(model.complex_multiply((low, 0), (low, 0)), (32767, 0))


def test_multiplier_most_positive_weight_and_rounding():
    # 32767 * 32767 = 1073676289, (+16384) >> 15 = 32766
    expect(model.complex_multiply((32767, 0), (32767, 0)), (32766, 0))
    # -32768 * 32767 = -1073709056, (+16384) >> 15 = -32767
    expect(model.complex_multiply((-32768, 0), (32767, 0)), (-32767, 0))
    # 0.5 rounds up to 1 and -0.5 up to 0
    expect(model.complex_multiply((1, -1), (16384, 0)), (1, 0))


def test_multiplier_cross_terms():
    # (100 + j200)(16384 - j8192): I = (1638400 + 1638400 + 16384) >> 15 = 100, Q = (-819200 + 3276800 + 16384) >> 15 = 75
    expect(model.complex_multiply((100, 200), (16384, -8192)), (100, 75))


def test_sample_packing_is_q_over_i():
    expect(model.pack((-1, 2)), 0x0002FFFF)


# coefficients

@pytest.mark.parametrize("taps", [3, 4, 5, 6])
def test_recommended_phases_sum_to_unity(taps):
    phases = coefficients.recommended(taps)
    assert len(phases) == 4
    for branch in phases:
        assert len(branch) == taps
        assert sum(branch) == 2048
        assert all(-2048 <= h <= 2047 for h in branch)


def test_recommended_set_is_symmetric():
    phases = coefficients.recommended(4)
    expect(phases[0], phases[3][::-1])
    expect(phases[1], phases[2][::-1])


# ports

def single_event_model(taps=4, second_word=True):
    memory = model.Memory()
    ones = [[2047] + [0] * (taps - 1) for _ in range(4)]
    sequencer = model.Sequencer(taps, memory, ones)
    sequencer.core_reset(1, 9)
    low, high = model.record_words(102, 3, 0x08, marker=True, last=True)
    sequencer.write(20, "event", 0, low)
    sequencer.write(20, "event", 1, high)
    sequencer.write(20, "event", model.DESCRIPTOR_BASE + 3, model.descriptor_word(2047, 2))
    for c in range(8):
        sequencer.write(20, "weight", 24 + c, model.weight_word(16384 if c == 3 else 0, 0))
    sequencer.write(20, "wave", 2047, model.wave_word(4, [10, -10, 0, 0]))
    if second_word:
        sequencer.write(20, "wave", 0, model.wave_word(0, [1, 0, 0, 0]))
    sequencer.swap(40)
    sequencer.restart(100, load=True, start=True, value=100)
    return sequencer


def test_first_sample_latency_gate_and_marker():
    sequencer = single_event_model()
    trace = sequencer.run(1000)
    fire = 100 + 8 * 2
    first = fire + 24 + 3
    expect([f.edge for f in sequencer.fires], [fire])
    expect(trace[first - 1][3], 0)
    # x[0] = 160, y = (2047 * 160 + 1024) >> 11 = 160, z = (160 * 16384 + 16384) >> 15 = 80
    expect(trace[first][:5], (1, 3, model.pack((80, -80)), 0x08, 1))
    gate = 32 * (2 * 2 + 4 - 1)
    expect(trace[first + gate - 1][3], 0x08)
    expect(trace[first + gate][3], 0)
    expect([e for e in range(len(trace)) if trace[e][4]], list(range(fire + 24, fire + 32)))
    expect(trace[101][0], 0)
    expect(trace[124][:3], (1, 0, 0))


def test_timebase_frame_holds_its_last_edge():
    sequencer = single_event_model()
    sequencer.run(1000)
    # loaded with 100 and started at edge 100, so edges 100 to 107 read 100 and edge 108 starts 101
    expect([sequencer.time_at(edge) for edge in (99, 100, 107, 108, 115, 116)], [0, 100, 100, 101, 101, 102])


def test_unwritten_word_is_refused():
    sequencer = single_event_model(second_word=False)
    with pytest.raises(model.UnwrittenWord):
        sequencer.run(1000)


def test_deliberately_wrong_expectation_fails():
    with pytest.raises(AssertionError):
        expect(model.interpolate([-205, 1229, 1229, -205], [(32767, 0)] * 3 + [(0, 0)]), (-29489, 0))
