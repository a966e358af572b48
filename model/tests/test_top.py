import pytest

import gen_cases
from gen_cases import UE, Scenario
from prach_model.reports import unpack_report
from prach_model.signal import compose
from prach_model.top import OCC_CFG, THRESHOLD, WINDOW_START, ModelError, TopModel, effective_repetitions, window_start


def scenario(samples, reps=1, period=1, threshold=100):
    return Scenario("unit", 4, samples, reps=reps, roots=(1, 40, 80, 120), threshold=threshold, period=period,
                    noise=300.0, seed=3)


def every_beam(lag):
    return [UE(beam, lag + 10 * beam, 1500) for beam in range(4)]


def run(case, writes=()):
    real, imag = compose(case.samples, case.preambles, case.noise, case.seed)
    return TopModel(case.peaks).run(real, imag, case.slots, case.events, case.config(), writes)


def reports(result):
    return [unpack_report(word) for word in result.reports]


def test_window_start():
    assert window_start(1000, 256, 16, 0, 1) == 1129
    assert window_start(1000, 256, 16, -1, 1) == 1128
    assert window_start(1000, 256, 0, -1, 1) == 1127
    assert window_start(1000, 256, 0, 0x8000, 3) == 1000 + 256 - 96 - 128
    assert window_start(0, 0, 0xFFFFFF, 0, 0) == 0xFFFFFF // 16 - 128


def test_effective_repetitions():
    assert [effective_repetitions(reps) for reps in (0, 1, 4, 12, 13, 15)] == [1, 1, 4, 12, 12, 12]


def test_one_occasion_per_strobe():
    case = scenario(2200)
    case.strobe(100, 10.0, 0.0, every_beam(120))
    case.strobe(1100, 10.0, 0.0, every_beam(121))
    gen_cases.check(case, result := run(case))
    found = [(report.occasion, report.beam, report.lag, report.hits, report.new, report.last)
             for report in reports(result)]
    assert sorted(found) == sorted([(0, beam, 120 + 10 * beam, 1, True, beam == found[3][1]) for beam in range(4)]
                                   + [(1, beam, 121 + 10 * beam, 2, False, beam == found[7][1])
                                      for beam in range(4)])
    assert [report.last for report in reports(result)] == [False] * 3 + [True] + [False] * 3 + [True]


def test_bist_abandons_and_restarts():
    case = scenario(3400)
    case.strobe(100, 10.0, 0.0, every_beam(120))
    case.strobe(1100, 10.0, 0.0, every_beam(120), abandoned=True)
    case.event(1300, 1)
    case.strobe(2300, 10.0, 0.0, every_beam(120))
    result = run(case)
    gen_cases.check(case, result)
    numbers = [report.occasion for report in reports(result)]
    assert numbers == [0] * 4 + [0] * 4
    assert all(report.new for report in reports(result))


def test_period_counter_and_reset():
    case = scenario(6400, period=2)
    case.strobe(100, 10.0, 0.0, every_beam(60))
    case.strobe(1100, 10.0, 0.0)
    case.strobe(2100, 10.0, 0.0, every_beam(60))
    case.event(3000, 3)
    case.strobe(3300, 10.0, 0.0, every_beam(70))
    case.strobe(4300, 10.0, 0.0)
    case.strobe(5300, 10.0, 0.0, every_beam(70))
    result = run(case)
    gen_cases.check(case, result)
    assert [report.occasion for report in reports(result)] == [0] * 4 + [1] * 4 + [0] * 4 + [1] * 4


def test_strobe_during_occasion_is_ignored():
    case = scenario(2900, reps=3)
    case.strobe(100, 10.0, 0.0, every_beam(90))
    case.strobe(600, 10.0, 0.0)
    case.strobe(1500, 10.0, 0.0, every_beam(90))
    result = run(case)
    gen_cases.check(case, result)
    assert len(result.occasions) == 2


def test_registers_copied_at_start_and_merge():
    case = scenario(1300, reps=1)
    case.strobe(100, 10.0, 0.0, every_beam(120))
    # reps changed during the occasion acts from the next one, the threshold at merge start
    result = run(case, writes=[(200, OCC_CFG, 0x0000_0004)])
    assert result.occasions[0].repetitions == 1
    result = run(case, writes=[(200, THRESHOLD, 0x00FF_FFFF)])
    assert [word for word in result.reports] == [0x100]


def test_backpressure_drops_whole_occasions():
    case = scenario(6400)
    case.event(50, 4)
    for index in range(6):
        case.strobe(100 + 1000 * index, 10.0, 0.0, every_beam(100 + index))
    case.event(6050, 5)
    result = run(case)
    # 4 reports an occasion: 16 in the queue and 2 in the skid buffer take four occasions
    assert result.drop_count == 2
    assert sorted({report.occasion for report in reports(result)}) == [0, 1, 2, 3]


def test_guards():
    base = scenario(1400)
    base.strobe(100, 10.0, 0.0, every_beam(120))
    merge_position = TopModel(4).run(*compose(1400, [], 0, 1), base.slots, [], base.config()).occasions[0].merge_position

    near_merge = scenario(1400)
    near_merge.strobe(100, 10.0, 0.0, every_beam(120))
    near_merge.event(merge_position + 50, 4)
    near_merge.event(merge_position + 60, 5)
    with pytest.raises(ModelError, match="within 200 samples"):
        run(near_merge)

    near_last = scenario(1400)
    near_last.strobe(100, 10.0, 0.0, every_beam(120))
    near_last.event(merge_position - 150, 1)
    with pytest.raises(ModelError, match="BIST"):
        run(near_last)

    short = scenario(merge_position + 200)
    short.strobe(100, 10.0, 0.0, every_beam(120))
    with pytest.raises(ModelError, match="does not finish"):
        run(short)

    early_window = scenario(1400)
    early_window.offset = 0
    early_window.strobe(100, 0.0, 0.0)
    with pytest.raises(ModelError, match="no sample or BIST"):
        run(early_window)

    strobe_before_bist = scenario(1400)
    strobe_before_bist.strobe(100, 10.0, 0.0)
    strobe_before_bist.event(250, 1)
    with pytest.raises(ModelError, match="within 200 samples of the BIST"):
        run(strobe_before_bist)


def test_window_before_sample_zero_after_bist():
    case = scenario(1400, reps=2)
    case.offset = 0
    case.lead = 3
    case.event(300, 2)
    # 20 - 96 - 128 gives a window 204 samples before the new sample 0
    window = case.strobe(320, 0.0, -32.0, every_beam(230))
    assert window == 300 - 204
    model = TopModel(4, keep_segments=True)
    real, imag = compose(case.samples, case.preambles, case.noise, case.seed)
    result = model.run(real, imag, case.slots, case.events, case.config())
    assert result.occasions[0].window == -204
    assert model.read_register(WINDOW_START) == (1 << 24) - 204
    first = [entry for entry in model.segment_log if entry[1] == 0]
    assert [entry[3] for entry in first] == [1024 - 204] * 4
    # the BIST left the words before sample 0 at 0, and later samples have not reached them
    for lane in model.lanes:
        assert not lane.history_real[1024 - 204:].any() and not lane.history_imag[1024 - 204:].any()
        assert lane.history_real[:100].any()


def test_core_reset_needs_an_empty_queue():
    case = scenario(2400)
    case.event(50, 4)
    case.strobe(100, 10.0, 0.0, every_beam(120))
    case.event(1200, 3)
    with pytest.raises(ModelError, match="reports queued"):
        run(case)
