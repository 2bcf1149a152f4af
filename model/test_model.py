"""Unit tests of the reference model and the case generator."""

import copy
import glob
import os
import random

import pytest

import apolda_model as model
import make_cases
from apolda_model import (CTRL, GUARD, STEP, SWEEPS, STATUS, COUNTS, SOLVE_CYCLES, ID,
                          LMS_EN, REACQ_EN, SOLVE, ApoldaModel, UnpredictableError,
                          pack_sample, unpack_output)

ALL_TAPS = model.TAP_COUNTS
CASE_FOLDER = os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
CASE_FOLDERS = {"1.0": CASE_FOLDER, "1.1": os.path.join(CASE_FOLDER, "hangover"),
                "1.4": os.path.join(CASE_FOLDER, "metal")}
RELEASE_1_0_CASES = ["smoke", "lms", "clip_solve", "solve_fullscale", "drops_and_pending", "resets"]
HANGOVER_CASES = ["hangover_flag", "hangover_reacq", "hangover_discard"]
METAL_CASES = ["hangover_write"]


def settled(taps=16, release="1.1", **registers):
    core = ApoldaModel(taps, release)
    core.settle()
    for name, value in registers.items():
        core.write(getattr(model, name), value)
    core.settle()
    return core


def beat(core, transmit, receive, gap=3):
    return core.beat(pack_sample(transmit), pack_sample(receive), gap)


def quiet(rng):
    return (rng.randrange(-1500, 1500), rng.randrange(-1500, 1500))


def run_channel(core, channel, count, rng, source=make_cases.qam):
    """Beats through a generator channel; returns the outputs as complex pairs."""
    outputs = []
    for _ in range(count):
        transmit = source(rng)
        word = beat(core, transmit, channel.receive())
        channel.accept(transmit)
        outputs.append(unpack_output(word)[1])
    return outputs


def power(outputs):
    return sum(a * a + b * b for a, b in outputs) / len(outputs)


def tap_error(first, second):
    return max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(first, second))


def fill_and_solve(core, channel, rng, source=make_cases.qam):
    for _ in range(model.ROWS + 8):
        if core.state == "solving":
            break
        transmit = source(rng)
        beat(core, transmit, channel.receive())
        channel.accept(transmit)
    assert core.state == "solving"
    core.idle(model.STATUS_SETTLE_CYCLES)
    core.settle()


# Arithmetic

def test_saturation():
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.ssat(-40000, 16) == -32767
    assert model.ssat(-(1 << 17), 18) == -(1 << 17) + 1
    assert model.sat(-(1 << 17), 18) == -(1 << 17)


@pytest.mark.parametrize("guard, high, low", [(16, 2031, -2032), (0, 2047, -2048), (100, 1947, -1948)])
def test_clip_edges(guard, high, low):
    assert model.clip_raw((high, 0), guard)
    assert not model.clip_raw((high - 1, 0), guard)
    assert model.clip_raw((0, low), guard)
    assert not model.clip_raw((0, low + 1), guard)


def test_guard_2047_flags_everything():
    assert all(model.clip_raw((v, 0), 2047) for v in (-2048, -1, 0, 2047))


def test_estimate_rounding():
    assert model.cancel((0, 0), (4095, -4096)) == (0, 0)
    assert model.cancel((0, 0), (4096, -4097)) == (-1, 1)
    assert model.cancel((2047, -2048), (0, 0)) == (32752, -32768)
    assert model.cancel((-2048, 0), (1 << 40, 0)) == (-32768, 0)


def test_lms_delta_rounding_and_convention():
    # o conj(x) with o = 1 and x = j is -j
    assert model.lms_delta((1 << 10, 0), (0, 1 << 10), 0) == (0, -(1 << 20))
    assert model.lms_delta((3, 0), (1, 0), 1) == (2, 0)
    assert model.lms_delta((-3, 0), (1, 0), 1) == (-1, 0)
    assert model.lms_delta((-3, 0), (1, 0), 0) == (-3, 0)


def test_port_words():
    assert model.pack_sample((-1, 1)) == 0x001FFF
    assert model.unpack_sample(0x800FFF) == (-1, -2048)
    assert model.pack_output(1, (-1, 2)) == 0x10002FFFF
    assert unpack_output(0x10002FFFF) == (1, (-1, 2))


# Registers

@pytest.mark.parametrize("release, guard", [("1.0", 16), ("1.1", 0x40010), ("1.4", 0x40010)])
def test_reset_values(release, guard):
    core = ApoldaModel(16, release)
    assert [core.read(a)[0] for a in (CTRL, GUARD, STEP, SWEEPS, COUNTS, SOLVE_CYCLES, ID)] == \
        [0x2, guard, 14, 8, 0, 0, 16]
    with pytest.raises(UnpredictableError):
        core.read(STATUS)
    core.settle()
    assert core.read(STATUS) == (0, 0)


@pytest.mark.parametrize("release, guard", [("1.0", 5), ("1.1", 0xF0005), ("1.4", 0xF0005)])
def test_write_masks_and_clamps(release, guard):
    core = settled(release=release)
    for value, stored in ((0, 1), (1, 1), (12, 12), (13, 12), (15, 12)):
        core.write(SWEEPS, value)
        assert core.read(SWEEPS)[0] == stored
    core.write(GUARD, 0xFFFFF805)
    assert core.read(GUARD)[0] == guard
    core.write(STEP, 0xE3)
    assert core.read(STEP)[0] == 3
    core.write(CTRL, 0xFFFFFEFF)
    assert core.read(CTRL)[0] == 3


def test_errors_change_nothing():
    core = settled()
    for address in (STATUS, COUNTS, SOLVE_CYCLES, ID, 0x020, 0xFFC):
        assert core.write(address, 0xFFFFFFFF) == 1
    assert core.read(ID + 3) == (16, 0)
    assert core.read(STATUS) == (0, 0)
    with pytest.raises(UnpredictableError):
        core.read(0x020)


def test_write_just_after_core_reset_is_unpredictable():
    core = settled()
    core.core_reset()
    with pytest.raises(UnpredictableError):
        core.write(GUARD, 3)


def test_beat_needs_settle_after_write():
    core = settled()
    core.write(GUARD, 3)
    with pytest.raises(UnpredictableError):
        beat(core, (0, 0), (0, 0))


# Beats and drops

def test_taps_zero_gives_sixteen_r():
    core = settled()
    rng = random.Random(1)
    for _ in range(200):
        receive = quiet(rng)
        word = beat(core, quiet(rng), receive)
        assert unpack_output(word) == (0, (16 * receive[0], 16 * receive[1]))


@pytest.mark.parametrize("gap, accepted", [(0, False), (1, False), (2, False), (3, True), (7, True)])
def test_frame_spacing(gap, accepted):
    core = settled()
    assert beat(core, (1, 1), (1, 1), gap) is not None
    assert (beat(core, (1, 1), (1, 1)) is not None) == accepted
    core.idle(model.STATUS_SETTLE_CYCLES)
    assert core.read(COUNTS)[0] == (0 if accepted else 1 << 24)


def test_drops_inside_frame_and_lone_streams():
    core = settled()
    beat(core, (1, 1), (1, 1), gap=0)
    core.tx_only(0, gap=0)
    core.rx_only(0, gap=1)
    assert beat(core, (1, 1), (1, 1)) is not None
    core.tx_only(0)
    core.idle(model.STATUS_SETTLE_CYCLES)
    assert core.read(COUNTS)[0] == 3 << 24


def test_beat_after_apb_command_with_short_gap_is_unpredictable():
    core = settled()
    beat(core, (1, 1), (1, 1), gap=0)
    core.read(GUARD)
    with pytest.raises(UnpredictableError):
        beat(core, (1, 1), (1, 1))


@pytest.mark.parametrize("release", model.RELEASES)
def test_flag_hangover(release):
    core = settled(release=release)
    flags = [unpack_output(beat(core, (0, 0), receive))[0]
             for receive in [(0, 0), (2047, 0)] + [(0, 0)] * 6]
    assert flags == [0, 1, 1, 1, 1, 1, 0, 0]


# LMS

@pytest.mark.parametrize("taps", ALL_TAPS)
def test_update_reaches_estimate_four_beats_later(taps):
    """Two models differ only in the receive sample of beat n."""
    rng = random.Random(taps)
    first = settled(taps, CTRL=LMS_EN | REACQ_EN, STEP=12)
    second = settled(taps, CTRL=LMS_EN | REACQ_EN, STEP=12)
    changed = 4 * taps + 3
    for index in range(changed + 12):
        transmit = quiet(rng)
        receive = quiet(rng)
        gap = rng.choice((3, 3, 5, 20))
        a = beat(first, transmit, receive, gap)
        b = beat(second, transmit, (receive[0] + 300, receive[1]) if index == changed else receive, gap)
        if index < changed or index in (changed + 1, changed + 2, changed + 3):
            assert a == b, index
        elif index in (changed, changed + 4):
            assert a != b, index


@pytest.mark.parametrize("taps", ALL_TAPS)
def test_lms_converges_in_every_group(taps):
    """R2: at G = 3, 4 and 5 the last group adapts like the first."""
    rng = random.Random(100 + taps)
    channel = make_cases.Channel(rng, taps)
    assert max(abs(h[0]) + abs(h[1]) for h in channel.taps[-4:]) > 2000
    core = settled(taps, CTRL=LMS_EN, STEP=12)
    outputs = run_channel(core, channel, 2500, rng)
    assert power(outputs[-300:]) < power(outputs[:100]) / 300
    assert tap_error(core.taps, channel.taps) < 400
    assert tap_error(core.taps[-4:], channel.taps[-4:]) < 400


def test_flagged_beats_make_no_update():
    core = settled(CTRL=LMS_EN, STEP=4)
    rng = random.Random(3)
    for _ in range(8):
        beat(core, quiet(rng), quiet(rng))
    beat(core, quiet(rng), (2047, 0))
    for _ in range(4):
        beat(core, quiet(rng), quiet(rng))
    assert list(core.updates) == [None, None, None]
    beat(core, quiet(rng), quiet(rng))
    assert core.updates[-1] is not None


def test_lms_off_lets_updates_in_flight_complete():
    core = settled(CTRL=LMS_EN, STEP=4)
    rng = random.Random(4)
    for _ in range(10):
        beat(core, quiet(rng), quiet(rng))
    core.write(CTRL, 0)
    core.settle()
    before = list(core.taps)
    for _ in range(3):
        beat(core, quiet(rng), quiet(rng))
    after = list(core.taps)
    assert after != before
    for _ in range(5):
        beat(core, quiet(rng), quiet(rng))
    assert core.taps == after


# Sequencer

def burst(core, rng, length):
    for _ in range(length):
        beat(core, quiet(rng), (2047, 0))


def test_burst_end_starts_fill_with_its_own_beat():
    core = settled()
    rng = random.Random(5)
    burst(core, rng, 3)
    for _ in range(4):
        beat(core, quiet(rng), quiet(rng))
    assert core.state == "idle"
    beat(core, (5, 6), (7, 8))
    assert core.state == "filling"
    assert core.rows[0] == ((5, 6), (7, 8), False)


def test_no_request_without_reacq():
    core = settled(CTRL=0)
    rng = random.Random(6)
    burst(core, rng, 3)
    for _ in range(10):
        beat(core, quiet(rng), quiet(rng))
    assert core.state == "idle"


@pytest.mark.parametrize("raw, discarded", [(60, False), (61, True)])
def test_flagged_row_limit(raw, discarded):
    """R7: 64 flagged rows are kept, 65 are discarded and the set refilled."""
    core = settled(SWEEPS=1)
    rng = random.Random(7)
    core.write(CTRL, REACQ_EN | SOLVE)
    core.settle()
    for _ in range(100):
        beat(core, quiet(rng), quiet(rng))
    burst(core, rng, raw)
    while core.state == "filling":
        beat(core, quiet(rng), quiet(rng))
    core.idle(model.STATUS_SETTLE_CYCLES)
    if discarded:
        assert core.state == "refill" and core.pending
        assert core.read(COUNTS)[0] == 1 << 16
        beat(core, quiet(rng), quiet(rng))
        assert core.state == "filling" and core.fill_set == 0 and core.pending
    else:
        assert core.state == "solving"
        core.settle()
        core.idle(model.STATUS_SETTLE_CYCLES)
        assert core.read(COUNTS)[0] == 1
        assert core.read(STATUS)[0] == model.PENDING


def test_flags_every_400_beats_still_close_sets():
    core = settled(SWEEPS=1)
    rng = random.Random(8)
    closed = 0
    for index in range(1500):
        if core.state == "solving":
            core.idle(model.STATUS_SETTLE_CYCLES)
            core.settle()
            closed += 1
        receive = (2047, 0) if index % 400 == 0 else quiet(rng)
        beat(core, quiet(rng), receive)
    assert closed == 2
    assert core.discards == 0


def test_pending_request_is_served_by_one_fill():
    core = settled(SWEEPS=1)
    rng = random.Random(18)
    core.write(CTRL, REACQ_EN | SOLVE)
    core.settle()
    for _ in range(100):
        beat(core, quiet(rng), quiet(rng))
    burst(core, rng, 2)
    for _ in range(2 * model.ROWS):
        if core.state == "solving":
            core.idle(model.STATUS_SETTLE_CYCLES)
            core.settle()
            core.idle(model.STATUS_SETTLE_CYCLES)
            if core.solves == 1:
                assert core.read(STATUS)[0] == model.PENDING
        beat(core, quiet(rng), quiet(rng))
    assert core.solves == 2
    core.idle(model.STATUS_SETTLE_CYCLES)
    assert core.read(STATUS)[0] == model.SET_B


def test_fills_alternate_and_abort_counts():
    core = settled()
    rng = random.Random(9)
    for expected_set, transmit in ((0, quiet), (1, lambda _: (0, 0)), (0, quiet)):
        core.write(CTRL, REACQ_EN | SOLVE)
        core.settle()
        for _ in range(model.ROWS):
            beat(core, transmit(rng), quiet(rng))
        assert core.state == "solving" and core.fill_set == expected_set
        core.idle(model.STATUS_SETTLE_CYCLES)
        core.settle()
    core.idle(model.STATUS_SETTLE_CYCLES)
    assert core.read(COUNTS)[0] == 0x0102
    assert core.read(STATUS)[0] == 0


def test_solve_while_idle_waits_for_clear_flag():
    core = settled(CTRL=0)
    rng = random.Random(10)
    burst(core, rng, 2)
    core.write(CTRL, SOLVE)
    core.settle()
    assert core.armed
    waited = 0
    while core.state != "filling" and waited < 10:
        beat(core, quiet(rng), quiet(rng))
        waited += 1
    assert waited == 5
    assert len(core.rows) == 1 and not core.rows[0][2]


def test_core_reset_abandons_fill():
    core = settled()
    rng = random.Random(11)
    core.write(CTRL, REACQ_EN | SOLVE)
    core.settle()
    for _ in range(50):
        beat(core, quiet(rng), quiet(rng))
    core.idle(model.DRAIN_CYCLES)
    core.core_reset()
    core.settle()
    core.idle(model.STATUS_SETTLE_CYCLES)
    assert core.read(STATUS)[0] == 0
    assert core.state == "idle" and core.next_set == 0


# Resets

def test_core_reset_restores_image():
    core = settled(CTRL=LMS_EN | REACQ_EN, GUARD=100, STEP=12)
    rng = random.Random(12)
    for _ in range(50):
        beat(core, quiet(rng), quiet(rng))
    core.tx_only(0)
    with pytest.raises(UnpredictableError):
        core.core_reset()
    core.idle(model.DRAIN_CYCLES)
    core.core_reset()
    assert core.read(GUARD)[0] == 100
    with pytest.raises(UnpredictableError):
        beat(core, (0, 0), (0, 0))
    core.settle()
    assert core.taps == [(0, 0)] * 16
    assert core.core == {CTRL: 3, GUARD: 100, STEP: 12, SWEEPS: 8}
    assert unpack_output(beat(core, (0, 0), (1960, 0)))[0] == 1
    core.idle(model.STATUS_SETTLE_CYCLES)
    assert core.read(COUNTS)[0] == 0


def test_apb_reset_restores_defaults_and_keeps_core():
    core = settled(CTRL=LMS_EN | REACQ_EN, GUARD=100, STEP=4)
    rng = random.Random(13)
    for _ in range(50):
        beat(core, quiet(rng), quiet(rng))
    core.tx_only(0)
    core.apb_reset()
    assert core.read(GUARD)[0] == 0x40010
    core.settle()
    assert core.core == model.RESET_IMAGES["1.1"]
    for _ in range(3):
        beat(core, quiet(rng), quiet(rng))
    taps = list(core.taps)
    assert taps != [(0, 0)] * 16
    for _ in range(20):
        beat(core, quiet(rng), quiet(rng))
    assert core.taps == taps
    core.idle(model.STATUS_SETTLE_CYCLES)
    assert core.read(COUNTS)[0] == 1 << 24


def test_solve_in_flight_at_core_reset_is_lost():
    core = settled()
    core.write(CTRL, REACQ_EN | SOLVE)
    core.core_reset()
    core.settle()
    assert not core.armed
    with pytest.raises(UnpredictableError):
        core.write(CTRL, SOLVE)
        core.apb_reset()


# Solver

def full_scale_rows(rng, channel):
    rows = []
    for index in range(model.ROWS):
        transmit = (-2048, -2048) if index < 100 or index % 8 == 0 else make_cases.full_scale(rng)
        rows.append((transmit, channel.receive(), False))
        channel.accept(transmit)
    return rows


@pytest.mark.parametrize("taps", ALL_TAPS)
def test_full_scale_solve(taps):
    """R8: a diagonal past 2^31 is stored shifted, and the solve still lands on the echo."""
    rng = random.Random(200 + taps)
    channel = make_cases.Channel(rng, taps, l1=0.85)
    rows = full_scale_rows(rng, channel)
    R, p = model.normal_equations(rows, taps)
    diagonal = [R[i][i][0] for i in range(taps)]
    assert max(diagonal) > 1 << 31
    assert max(diagonal) >> 2 < 1 << 31
    solution = model.solve(rows, [(0, 0)] * taps, 12)
    assert tap_error(solution, channel.taps) < 150


def test_full_scale_solve_through_commands():
    rng = random.Random(14)
    channel = make_cases.Channel(rng, 16, l1=0.85)
    core = settled(SWEEPS=12)
    core.write(CTRL, REACQ_EN | SOLVE)
    core.settle()
    fill_and_solve(core, channel, rng, source=make_cases.full_scale)
    core.idle(model.STATUS_SETTLE_CYCLES)
    assert core.read(COUNTS)[0] == 1
    assert tap_error(core.taps, channel.taps) < 150


@pytest.mark.parametrize("taps", ALL_TAPS)
def test_reseed_agrees_with_lms(taps):
    """R1: LMS and solver taps agree on a complex echo, and the reseed keeps the residual."""
    rng = random.Random(300 + taps)
    channel = make_cases.Channel(rng, taps, l1=0.3)
    channel.taps[0] = (0, 39322)
    channel.taps[-1] = (9830, -6554)
    core = settled(taps, CTRL=LMS_EN, STEP=13)
    run_channel(core, channel, 3000, rng)
    lms_taps = list(core.taps)
    assert tap_error(lms_taps, channel.taps) < 200

    core.write(CTRL, REACQ_EN | SOLVE)
    core.settle()
    fill_and_solve(core, channel, rng)
    solver_taps = list(core.taps)
    assert tap_error(solver_taps, lms_taps) < 200

    saved = (copy.deepcopy(core), list(channel.history), rng.getstate())

    def residual(taps_now):
        trial, channel.history, state = copy.deepcopy(saved[0]), list(saved[1]), saved[2]
        rng.setstate(state)
        trial.taps = list(taps_now)
        return power(run_channel(trial, channel, 1000, rng))

    after = residual(solver_taps)
    noise = 2 * 16 * 16 * 2 * (channel.noise * (channel.noise + 1) / 3)
    assert after < 1.25 * residual(lms_taps)
    assert after < 2 * noise
    assert residual([model.conj(w) for w in solver_taps]) > 100 * after


def test_silent_transmit_aborts_and_keeps_taps():
    rows = [((0, 0), (5, 5), False)] * model.ROWS
    assert model.solve(rows, [(1, 2)] * 16, 8) is None


def test_small_column_aborts_after_scaling():
    rng = random.Random(15)
    rows = []
    for index in range(model.ROWS):
        if index < 4:
            transmit = (1, 1)
        elif index < 496:
            transmit = (0, 0)
        else:
            transmit = make_cases.full_scale(rng)
        rows.append((transmit, (0, 0), False))
    R, p = model.normal_equations(rows, 16)
    assert R[15][15][0] == 8
    assert model.scale_equations(R, p) is None


def test_flagged_rows_are_skipped():
    rng = random.Random(16)
    channel = make_cases.Channel(rng, 16)
    rows = []
    for index in range(model.ROWS):
        transmit = make_cases.qam(rng)
        receive = channel.receive()
        flagged = 200 <= index < 260
        rows.append((transmit, (2047, 2047) if flagged else receive, flagged))
        channel.accept(transmit)
    solution = model.solve(rows, [(0, 0)] * 16, 8)
    assert tap_error(solution, channel.taps) < 200


def test_sweep_error_bound_and_clamp():
    """|E| < 2^41, and E clamped to 37 bits gives the same u."""
    rng = random.Random(17)
    for _ in range(2000):
        D = rng.randrange(1, 1 << 17)
        Q = min((1 << 34) // D, (1 << 21) - 1)
        E = rng.randrange(-(1 << 41) + 1, 1 << 41) >> rng.randrange(0, 12)
        clamped = max(-(1 << 36), min((1 << 36) - 1, E))
        assert model.sat((E * Q + (1 << 33)) >> 34, 18) == model.sat((clamped * Q + (1 << 33)) >> 34, 18)
    worst = (((1 << 23) - 1) << 17) + 19 * 2 * ((1 << 17) - 1) * (1 << 17)
    assert worst < 1 << 41


# Hangover

def flags_of(core, receives, transmit=(0, 0)):
    return [unpack_output(beat(core, transmit, receive))[0] for receive in receives]


def window_flags(raws, hangover):
    return [int(any(raws[max(0, n - hangover):n + 1])) for n in range(len(raws))]


def clip_stream(rng, count, rate=0.04):
    """Quiet receive samples with clips alone and in runs."""
    stream = []
    while len(stream) < count:
        if rng.random() < rate:
            stream.extend([(2047, rng.randrange(-100, 100))] * rng.choice((1, 1, 2, 3, 7)))
        stream.append(quiet(rng))
    return stream[:count]


def set_hangover(core, value):
    core.write(GUARD, value << model.HANGOVER_SHIFT, strobe=0x4)
    core.settle()


@pytest.mark.parametrize("hangover", [0, 1, 4, 15])
def test_constant_hangover_is_a_window(hangover):
    rng = random.Random(40 + hangover)
    core = settled(CTRL=0)
    set_hangover(core, hangover)
    receives = clip_stream(rng, 3000)
    raws = [model.clip_raw(receive, 16) for receive in receives]
    assert flags_of(core, receives) == window_flags(raws, hangover)


@pytest.mark.parametrize("taps", ALL_TAPS)
def test_hangover_4_is_release_1_0(taps):
    """The same commands give the same words in both releases while HANGOVER stays 4."""
    rng = random.Random(50 + taps)
    channel = make_cases.Channel(rng, taps)
    cores = [settled(taps, release, CTRL=LMS_EN | REACQ_EN, STEP=12, SWEEPS=2)
             for release in model.RELEASES]
    writes = {700: (GUARD, 0x00040020, 0xF), 1400: (GUARD, 0xFFFF0010, 0x3),
              2100: (GUARD, 0x00040064, 0x7), 2800: (CTRL, LMS_EN | REACQ_EN | SOLVE, 0xF)}
    receives = clip_stream(rng, 4000, rate=0.01)
    outputs = []
    for index, receive in enumerate(receives):
        if index in writes:
            for core in cores:
                core.write(*writes[index])
                core.settle()
        if cores[0].state == "solving":
            for core in cores:
                core.idle(model.STATUS_SETTLE_CYCLES)
                core.settle()
        transmit = make_cases.qam(rng)
        words = [beat(core, transmit, receive) for core in cores]
        channel.accept(transmit)
        assert len(set(words)) == 1, index
        outputs.append(words[0])
    assert cores[0].solves >= 3
    assert all(core.solves == cores[0].solves and core.taps == cores[0].taps for core in cores)
    assert [core.read(GUARD)[0] for core in cores] == [0x064, 0x40064, 0x40064]
    raws = [model.clip_raw(receive, 16 if index < 700 else 32 if index < 2100 else 100)
            for index, receive in enumerate(receives)]
    assert [unpack_output(word)[0] for word in outputs] == window_flags(raws, 4)


def test_release_1_0_form_where_hangover_was_4():
    """The OR form holds at beat n when HANGOVER was 4 on beats n-3 to n, not always when it is 4."""
    rng = random.Random(70)
    core = settled(CTRL=0)
    value = 4
    hangovers = []
    raws = []
    flags = []
    for _ in range(3000):
        if rng.random() < 0.1:
            value = rng.choice((0, 1, 2, 3, 4, 4, 4, 5, 9, 15))
            set_hangover(core, value)
        raw = rng.random() < 0.08
        flags += flags_of(core, [(2047, 0) if raw else (0, 0)])
        hangovers.append(value)
        raws.append(raw)
    window = window_flags(raws, 4)
    held_4 = [n for n in range(len(raws)) if all(h == 4 for h in hangovers[max(0, n - 3):n + 1])]
    assert len(held_4) > 500
    assert all(flags[n] == window[n] for n in held_4)
    assert any(flags[n] != window[n] for n in range(len(raws)) if hangovers[n] == 4)


def test_hangover_4_from_an_apb_reset_keeps_a_fallen_flag():
    """HANGOVER 0, a burst end at beat 11, then the reset image: beats 12 to 14 stay unflagged."""
    core = settled(CTRL=LMS_EN, STEP=12)
    set_hangover(core, 0)
    receives = [(0, 0)] * 10 + [(2047, 0), (0, 0)]
    flags = flags_of(core, receives)
    core.apb_reset()
    core.write(CTRL, LMS_EN)
    core.settle()
    assert core.hangover() == 4
    receives += [(0, 0)] * 4
    flags += flags_of(core, receives[12:])
    assert flags[10:] == [1, 0, 0, 0, 0, 0]
    assert window_flags([model.clip_raw(r, 16) for r in receives], 4)[10:] == [1, 1, 1, 1, 1, 0]
    assert all(update is not None for update in core.updates)


def test_release_1_0_ignores_lane_2():
    core = settled(release="1.0")
    core.write(GUARD, 0x000F0010, strobe=0x4)
    core.write(GUARD, 0x000F0011)
    core.settle()
    assert core.read(GUARD)[0] == 0x11
    assert core.hangover() == 4
    assert flags_of(core, [(2047, 0)] + [(0, 0)] * 6) == [1, 1, 1, 1, 1, 0, 0]


def test_strobes_write_their_lanes():
    core = settled()
    core.write(GUARD, 0xFFFFFFFF, strobe=0x1)
    assert core.read(GUARD)[0] == 0x400FF
    core.write(GUARD, 0x00000000, strobe=0x2)
    assert core.read(GUARD)[0] == 0x400FF
    core.write(GUARD, 0xFFFFF7FF, strobe=0x2)
    assert core.read(GUARD)[0] == 0x407FF
    core.write(GUARD, 0xFFF9FFFF, strobe=0x4)
    assert core.read(GUARD)[0] == 0x907FF
    core.write(GUARD, 0xFFFFFFFF, strobe=0x8)
    core.write(GUARD, 0xFFFFFFFF, strobe=0x0)
    assert core.read(GUARD)[0] == 0x907FF
    core.write(SWEEPS, 0, strobe=0xE)
    core.write(STEP, 3, strobe=0x2)
    assert core.read(SWEEPS)[0] == 8 and core.read(STEP)[0] == 14
    core.write(CTRL, SOLVE, strobe=0x1)
    assert not core.solve_command and core.read(CTRL)[0] == 0
    core.write(CTRL, SOLVE | LMS_EN, strobe=0x2)
    assert core.solve_command and core.read(CTRL)[0] == 0


def test_spec_example_of_hangover_2():
    core = settled()
    set_hangover(core, 2)
    receives = [(0, 0)] * 10 + [(2047, 0), (-2048, 0)] + [(0, 0)] * 4
    assert flags_of(core, receives)[10:] == [1, 1, 1, 1, 0, 0]


def test_raised_while_held_lengthens_the_hold():
    """4 to 15 taken before beat 103 flags beats 100 to 115, the burst ends at 116."""
    core = settled()
    flags = flags_of(core, [(0, 0)] * 100 + [(2047, 0), (0, 0), (0, 0)])
    set_hangover(core, 15)
    flags += flags_of(core, [(0, 0)] * 20)
    assert [n for n, flag in enumerate(flags) if flag] == list(range(100, 116))


def test_raised_after_the_fall_changes_nothing():
    core = settled()
    flags_of(core, [(2047, 0)] + [(0, 0)] * 6)
    set_hangover(core, 15)
    assert flags_of(core, [(0, 0)] * 20) == [0] * 20


def test_lowered_while_held_ends_the_burst_and_starts_a_fill():
    """15 to 4 taken before beat 110: beat 110 is unflagged and starts the fill."""
    core = settled()
    set_hangover(core, 15)
    flags = flags_of(core, [(0, 0)] * 100 + [(2047, 0)] + [(0, 0)] * 9)
    assert flags[100:] == [1] * 10 and core.state == "idle"
    set_hangover(core, 4)
    assert flags_of(core, [(5, 5)]) == [0]
    assert core.state == "filling" and core.rows[0] == ((0, 0), (5, 5), False)


def test_lowered_to_zero_keeps_a_run_of_clips():
    core = settled()
    set_hangover(core, 15)
    flags_of(core, [(2047, 0), (0, 0)])
    set_hangover(core, 0)
    assert flags_of(core, [(2047, 0), (2047, 0), (0, 0), (2047, 0), (0, 0)]) == [1, 1, 0, 1, 0]


def test_fifteen_during_a_burst():
    core = settled()
    set_hangover(core, 0)
    flags_of(core, [(2047, 0)])
    set_hangover(core, 15)
    assert flags_of(core, [(0, 0)] * 17) == [1] * 15 + [0, 0]


def test_guard_and_hangover_taken_together():
    core = settled()
    set_hangover(core, 15)
    flags_of(core, [(2047, 0), (0, 0)])
    core.write(GUARD, 0x00010064)
    core.settle()
    assert flags_of(core, [(0, 0), (1960, 0), (0, 0), (0, 0)]) == [0, 1, 1, 0]


def test_lowered_during_a_fill_sets_pending():
    core = settled(SWEEPS=1)
    core.write(CTRL, REACQ_EN | SOLVE)
    core.settle()
    flags_of(core, [(0, 0)] * 50)
    set_hangover(core, 15)
    flags_of(core, [(2047, 0)] + [(0, 0)] * 8)
    assert not core.pending
    set_hangover(core, 8)
    assert flags_of(core, [(0, 0)]) == [0]
    assert core.pending and core.state == "filling"


def test_hangover_15_discards_a_set_kept_at_4():
    outcomes = []
    for hangover in (4, 15):
        core = settled(SWEEPS=1)
        set_hangover(core, hangover)
        core.write(CTRL, SOLVE)
        core.settle()
        receives = ([(0, 0)] * 40 + [(2047, 0)]) * 5 + [(0, 0)] * (model.ROWS - 205)
        flags_of(core, receives, transmit=(100, 0))
        outcomes.append(core.state)
    assert outcomes == ["solving", "refill"]


@pytest.mark.parametrize("lowered", [True, False])
def test_burst_end_on_the_closing_beat_of_a_discarded_set(lowered):
    """A burst end on row 511 sets the pending flag, which the refill leaves for a fill of set B.

    Held through the close instead, the burst ends at the refill's first beat, which serves it.
    """
    rng = random.Random(62)
    core = settled(CTRL=0, SWEEPS=1)
    set_hangover(core, 15)
    core.write(CTRL, SOLVE)
    core.settle()
    for row in range(500):
        beat(core, quiet(rng), (2047, 0) if row in (100, 200, 300, 400) else quiet(rng))
    beat(core, quiet(rng), (2047, 0))
    for _ in range(10):
        beat(core, quiet(rng), quiet(rng))
    assert len(core.rows) == 511 and sum(row[2] for row in core.rows) == 75
    assert not core.pending
    core.write(CTRL, REACQ_EN)
    if lowered:
        core.write(GUARD, 10 << model.HANGOVER_SHIFT, strobe=0x4)
    core.settle()
    closing = unpack_output(beat(core, quiet(rng), quiet(rng)))[0]
    assert closing == (0 if lowered else 1)
    assert core.state == "refill" and core.discards == 1 and core.pending == lowered

    waited = 0
    while core.state == "refill":
        beat(core, quiet(rng), quiet(rng))
        waited += 1
    assert waited == (1 if lowered else 5)
    assert core.fill_set == 0 and core.pending == lowered
    core.idle(model.STATUS_SETTLE_CYCLES)
    assert core.read(STATUS)[0] == model.FILLING | (model.PENDING if lowered else 0)
    while core.state == "filling":
        beat(core, quiet(rng), quiet(rng))
    core.idle(model.STATUS_SETTLE_CYCLES)
    core.settle()
    core.idle(model.STATUS_SETTLE_CYCLES)
    assert core.read(COUNTS)[0] == 0x010001
    assert core.read(STATUS)[0] == (model.PENDING if lowered else 0)
    beat(core, quiet(rng), quiet(rng))
    assert core.state == ("filling" if lowered else "idle") and not core.pending
    if lowered:
        assert core.fill_set == 1


def test_burst_end_during_a_solve_sets_pending():
    rng = random.Random(60)
    core = settled(SWEEPS=1)
    set_hangover(core, 0)
    core.write(CTRL, REACQ_EN | SOLVE)
    core.settle()
    for _ in range(model.ROWS - 2):
        beat(core, quiet(rng), quiet(rng))
    assert flags_of(core, [(2047, 0)] * 2, transmit=(9, 9)) == [1, 1]
    assert core.state == "solving" and not core.pending
    taps = list(core.taps)
    assert flags_of(core, [(2047, 0), (0, 0), (0, 0)]) == [1, 0, 0]
    assert core.pending and core.taps == taps
    core.idle(model.STATUS_SETTLE_CYCLES)
    core.settle()
    core.idle(model.STATUS_SETTLE_CYCLES)
    assert core.read(STATUS)[0] == model.PENDING
    beat(core, (1, 1), (1, 1))
    assert core.state == "filling" and core.fill_set == 1 and not core.pending


def test_beats_late_in_a_solve_are_refused():
    rng = random.Random(61)
    for late in ("cycles", "apb"):
        core = settled(SWEEPS=1)
        core.write(CTRL, REACQ_EN | SOLVE)
        core.settle()
        for _ in range(model.ROWS):
            beat(core, quiet(rng), quiet(rng))
        assert core.state == "solving"
        if late == "cycles":
            for _ in range(model.SOLVE_QUIET_CYCLES // 4 - 1):
                beat(core, quiet(rng), quiet(rng))
        else:
            core.read(GUARD)
        with pytest.raises(UnpredictableError):
            beat(core, quiet(rng), quiet(rng))


def test_core_reset_clears_the_hold():
    core = settled()
    set_hangover(core, 15)
    flags_of(core, [(2047, 0), (0, 0)])
    core.idle(model.DRAIN_CYCLES)
    core.core_reset()
    assert core.hangover() == 4 and core.age == model.AGE_LIMIT and not core.last_flag
    assert core.read(GUARD)[0] == 0xF0010
    core.settle()
    assert flags_of(core, [(0, 0)] * 3 + [(2047, 0)] + [(0, 0)] * 16) == [0] * 3 + [1] * 16 + [0]


def test_apb_reset_keeps_the_hold():
    core = settled()
    set_hangover(core, 15)
    flags_of(core, [(2047, 0)] + [(0, 0)] * 3)
    core.apb_reset()
    core.write(GUARD, 6 << model.HANGOVER_SHIFT, strobe=0x4)
    assert core.read(GUARD)[0] == 0x60010
    core.settle()
    assert flags_of(core, [(0, 0)] * 5) == [1, 1, 1, 0, 0]


# Release 1.4: a write takes HANGOVER only with pstrb[2] and bit 23 at 1

def hangover_hold(core):
    """Beats flagged after one clip, so the HANGOVER that the core holds."""
    flags = flags_of(core, [(2047, 0)] + [(0, 0)] * 17)
    assert flags[0] == 1 and 0 in flags
    return flags.index(0) - 1


@pytest.mark.parametrize("strobe, data, stored", [
    (0xF, 0x00000064, 0x00040064),
    (0xF, 0x00020064, 0x00040064),
    (0xF, 0x00820064, 0x00020064),
    (0xF, 0xFF8F0064, 0x000F0064),
    (0x4, 0x00020064, 0x00040010),
    (0x4, 0x00820064, 0x00020010),
    (0xB, 0x00020064, 0x00040064),
    (0xB, 0x00820064, 0x00040064),
    (0x3, 0x00820064, 0x00040064),
    (0x8, 0xFFFFFFFF, 0x00040010),
])
def test_write_outcomes(strobe, data, stored):
    core = settled(release="1.4")
    assert core.write(GUARD, data, strobe) == 0
    assert core.read(GUARD) == (stored, 0)
    core.settle()
    assert core.hangover() == stored >> 16
    assert hangover_hold(core) == stored >> 16


@pytest.mark.parametrize("data, hangover", [(0x00000064, 0), (0x00020064, 2), (0x00820064, 2)])
def test_release_1_1_takes_hangover_from_lane_2_alone(data, hangover):
    core = settled(release="1.1")
    core.write(GUARD, data)
    assert core.read(GUARD)[0] == 0x64 | hangover << 16
    core.settle()
    assert hangover_hold(core) == hangover


def test_hangover_word_by_release():
    assert [model.hangover_word(2, release) for release in model.RELEASES] == [0x20000, 0x20000, 0x820000]
    for release in model.RELEASES:
        core = settled(release=release)
        core.write(GUARD, 100 | model.hangover_word(2, release))
        core.settle()
        assert core.read(GUARD)[0] == (0x64 if release == "1.0" else 0x20064)
        assert hangover_hold(core) == (4 if release == "1.0" else 2)


def test_hangover_kept_through_core_reset_and_a_write_without_bit_23():
    core = settled(release="1.4")
    core.write(GUARD, 0x00820064)
    core.settle()
    core.core_reset()
    assert core.hangover() == 4
    assert core.read(GUARD)[0] == 0x00020064
    core.settle()
    assert hangover_hold(core) == 2
    core.write(GUARD, 0x00000064)
    core.settle()
    assert core.read(GUARD)[0] == 0x00020064
    assert hangover_hold(core) == 2


def test_hangover_4_after_apb_reset_and_a_write_without_bit_23():
    core = settled(release="1.4")
    core.write(GUARD, 0x00820064)
    core.settle()
    assert hangover_hold(core) == 2
    core.apb_reset()
    assert core.read(GUARD)[0] == 0x00040010
    core.settle()
    assert hangover_hold(core) == 4
    core.write(GUARD, 0x00820064)
    core.settle()
    core.apb_reset()
    core.write(GUARD, 0x00000064)
    assert core.read(GUARD)[0] == 0x00040064
    core.settle()
    assert hangover_hold(core) == 4


@pytest.mark.parametrize("data, hangover", [(0x00090000, 4), (0x00890000, 9)])
def test_lane_2_in_the_first_cycle_after_apb_reset(data, hangover):
    core = settled(release="1.4")
    core.write(GUARD, 0x00820064)
    core.settle()
    core.apb_reset()
    core.write(GUARD, data, strobe=0x4)
    assert core.read(GUARD)[0] == 0x10 | hangover << 16
    core.settle()
    assert hangover_hold(core) == hangover


def test_release_1_4_cases_set_hangover_with_bit_23():
    """Outside the case that tests the rule, no 1.4 case leans on bits 19:16 without bit 23."""
    for case in make_cases.build(20, "1.4"):
        if case.name in METAL_CASES:
            continue
        for line in case.lines:
            if line.startswith("//"):
                continue
            word = int(line, 16)
            opcode = word >> 60
            strobe = 0xF if opcode == make_cases.WRITE else (word >> 44) & 0xF
            if opcode in (make_cases.WRITE, make_cases.WRITE_STROBE) and (word >> 32) & 0xFFC == GUARD \
                    and strobe & 0x4 and word & model.HANGOVER_BITS:
                assert word & model.HANGOVER_WRITE, (case.name, line)


# Generated cases

def case_names(release):
    return (RELEASE_1_0_CASES + (HANGOVER_CASES if release != "1.0" else [])
            + (METAL_CASES if release == "1.4" else []))


@pytest.mark.parametrize("release", model.RELEASES)
@pytest.mark.parametrize("taps", ALL_TAPS)
def test_cases_build_at_every_tap_count(taps, release):
    cases = make_cases.build(taps, release)
    names = case_names(release)
    assert [case.name for case in cases] == names
    for case in cases:
        assert case.beats < 3000
        assert case.lines[-1] == "f000000000000000"
        assert int(case.lines[-2][:1], 16) == make_cases.READ
        assert int(case.lines[-3][:1], 16) == make_cases.READ


@pytest.mark.parametrize("release", model.RELEASES)
def test_generator_is_deterministic(release):
    first = make_cases.build(16, release)
    second = make_cases.build(16, release)
    for a, b in zip(first, second):
        assert a.lines == b.lines and a.expected == b.expected


def test_release_1_0_cases_use_no_new_command():
    for case in make_cases.build(20, "1.0"):
        assert not any(line[:1] == "a" for line in case.lines), case.name


def replay(lines, expected, taps, release):
    """Decodes a case as the testbench does and checks it against a fresh model."""
    core = ApoldaModel(taps, release)
    outputs = iter(expected)
    for line in lines:
        word = int(line, 16)
        opcode = word >> 60
        gap = (word >> 52) & 0xFF
        error = (word >> 48) & 1
        strobe = (word >> 44) & 0xF
        address = (word >> 32) & 0xFFF
        low = word & 0xFFFFFFFF
        if opcode == make_cases.BEAT:
            result = core.beat((word >> 24) & 0xFFFFFF, word & 0xFFFFFF, gap)
            if result is not None:
                assert result == int(next(outputs), 16)
        elif opcode == make_cases.TX_ONLY:
            core.tx_only((word >> 24) & 0xFFFFFF, gap)
        elif opcode == make_cases.RX_ONLY:
            core.rx_only(word & 0xFFFFFF, gap)
        elif opcode == make_cases.WRITE:
            assert core.write(address, low) == error
        elif opcode == make_cases.WRITE_STROBE:
            assert strobe != 0xF
            assert core.write(address, low, strobe) == error
        elif opcode == make_cases.READ:
            assert core.read(address) == (low, error)
        elif opcode == make_cases.SETTLE:
            assert low > 0
            core.settle()
        elif opcode == make_cases.IDLE:
            core.idle(low)
        elif opcode == make_cases.CORE_RESET:
            core.core_reset()
        elif opcode == make_cases.APB_RESET:
            core.apb_reset()
        else:
            assert opcode == make_cases.END
            break
    assert next(outputs, None) is None


def read_hex(path):
    with open(path) as stream:
        text = stream.read().splitlines()
    assert text[0].startswith("// generated by model/make_cases.py")
    return text[0], [line for line in text if line and not line.startswith("//")]


@pytest.mark.parametrize("release", model.RELEASES)
def test_committed_cases_replay(release):
    commands = sorted(glob.glob(os.path.join(CASE_FOLDERS[release], "*.cmd.hex")))
    names = case_names(release)
    assert sorted(os.path.basename(path)[:-len(".cmd.hex")] for path in commands) == sorted(names)
    for path in commands:
        header, lines = read_hex(path)
        _, expected = read_hex(path.replace(".cmd.hex", ".exp.hex"))
        taps = int(header.split("TAPS = ")[1].split(",")[0])
        assert header.endswith(", do not edit")
        assert ("release" in header) == (release != "1.0")
        assert (f"release {release}," in header) == (release != "1.0")
        replay(lines, expected, taps, release)
