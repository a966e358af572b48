import re
from pathlib import Path

import numpy as np
import pytest

import gen_cases

from prach_model.arithmetic import unpack_complex
from prach_model.hexfile import read_hex
from prach_model.lane import run_segment
from prach_model.reports import unpack_report

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
RUNS = ["workload", "mbist", "mbist_mid", "mbist_stall", "mbist_queue", "aligned", "backpressure", "resets",
        "regs", "tracking", "ties", "preamble", "bunched", "bunched_sweep"]
WIDTHS = {"config.hex": 2, "samples.hex": 4, "slots.hex": 3, "events.hex": 2, "reports.hex": 2}


@pytest.mark.parametrize("run", RUNS)
def test_case_files(run):
    for name, width in WIDTHS.items():
        path = CASES / run / name
        lines = path.read_text().split("\n")
        assert lines[-1] == ""
        assert all(re.fullmatch(r"[0-9a-f]{8}", line) for line in lines[:-1]), path
        read_hex(path, width)
    reports = [unpack_report(high << 32 | low) for high, low in read_hex(CASES / run / "reports.hex", 2)]
    if run == "regs":
        assert reports == []
        return
    assert reports and reports[-1].last
    assert any(report.hits for report in reports)


def test_lane_vectors_match_the_model():
    segments = read_hex(CASES / "lane_vectors" / "segments.hex", 6)
    assert len(segments) >= 6
    for index, (_, start, offset, root, first, picking) in enumerate(segments):
        folder = CASES / "lane_vectors" / f"seg{index:02d}"
        assert read_hex(folder / "command.hex") == [start, offset, root, first, picking]
        history_real, history_imag = unpack_complex(read_hex(folder / "history.hex"))
        accumulator = np.array(read_hex(folder / "acc_in.hex"), dtype=np.int64)
        peaks = len(read_hex(folder / "peaks.hex")) or 4
        result = run_segment(history_real, history_imag, accumulator, start, offset, root, first, picking, peaks)
        for number, (image_real, image_imag) in enumerate(result.images):
            real, imag = unpack_complex(read_hex(folder / f"pass{number}.hex"))
            assert np.array_equal(real, image_real) and np.array_equal(imag, image_imag)
        assert read_hex(folder / "outputs.hex", 2) == result.outputs
        assert read_hex(folder / "acc_out.hex") == list(result.accumulator)
        assert read_hex(folder / "peaks.hex") == (result.candidates or [])


@pytest.mark.parametrize("run", ["preamble", "bunched", "bunched_sweep"])
def test_sample_timing(run):
    cycles = np.array(read_hex(CASES / run / "timing.hex", 4))
    assert len(cycles) == len(read_hex(CASES / run / "samples.hex", 4))
    gen_cases.check_timing(run, cycles)
    assert max(gen_cases.max_run(cycles[:, beam]) for beam in range(4)) == {"preamble": 1, "bunched": 3}.get(run, 5)


def test_timing_rules_are_checked():
    cycles = 30 * np.repeat(np.arange(20)[:, None], 4, axis=1)
    gen_cases.check_timing("aligned", cycles)
    late = cycles.copy()
    late[7:, 3] += 65
    # six in a row on every beam keeps the alignment
    bunch = cycles.copy()
    bunch[5:11] = 155 + np.arange(6)[:, None]
    backwards = cycles.copy()
    backwards[4, 2] = backwards[3, 2]
    # beam 0 off its pace of 29 or 30 cycles
    slow = cycles.copy()
    slow[9:, 0] += 2
    for bad, message in ((late, "65 cycles"), (bunch, "6 samples"), (backwards, "out of order"),
                         (slow, "beam 0's samples 30 to 32 cycles apart")):
        with pytest.raises(gen_cases.CaseError, match=message):
            gen_cases.check_timing("bad", bad)
