#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from prach_model.arithmetic import circular_distance, pack_complex  # noqa: E402
from prach_model.hexfile import write_hex  # noqa: E402
from prach_model.engine import ACCUMULATOR_MAX  # noqa: E402
from prach_model.lane import Lane, run_segment  # noqa: E402
from prach_model.picker import local_maxima, word_lag  # noqa: E402
from prach_model.reports import unpack_report  # noqa: E402
from prach_model.signal import Preamble, add_preamble, noise, preamble_symbol, quantize, reference_spectrum  # noqa: E402
from prach_model.tables import ZC_LENGTH, zc_first_delta, zc_step  # noqa: E402
from prach_model.vectors import dump_segment  # noqa: E402
from prach_model.top import (CTRL, GUARD, MERGE_DELAY, OCC_CFG, OCC_OFFSET, OCCASION_TAIL, ROOTS,  # noqa: E402
                             THRESHOLD, TopModel, effective_repetitions, window_start)

SLOT = 3840
NOISE = 1000.0
OFFSET = 160


def default_peaks():
    text = (ROOT / "rtl" / "prach_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+PEAKS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit("PEAKS not found in rtl/prach_pkg.sv")
    return int(match.group(1))


@dataclass
class UE:
    beam: int
    lag: int
    amplitude: float
    root: int = None
    frequency_offset: float = 0.0
    late: int = 0
    expected: bool = True


@dataclass
class Tone:
    beam: int
    first: int
    count: int
    frequency: float
    phase: float = 0.0


@dataclass
class Scenario:
    name: str
    peaks: int
    samples: int
    reps: int
    roots: tuple
    threshold: int
    period: int = 1
    lead: int = 1
    offset: int = OFFSET
    noise: float = NOISE
    seed: int = 1
    # noise from this sample on comes from seed + 1, so that samples appended to a case leave it unchanged
    reseed: int = None
    full_lists: bool = False
    quiet_beams: tuple = ()
    listed_noise: bool = False
    slots: list = field(default_factory=list)
    tones: list = field(default_factory=list)
    events: list = field(default_factory=list)
    preambles: list = field(default_factory=list)
    plan: dict = field(default_factory=dict)
    origin: int = 0
    # signal(scenario) replaces the noise, preambles and tones
    signal: object = None
    # timing(scenario, result) gives each sample's cycle at the pins, else the bench's nominal pace
    timing: object = None
    # verify(scenario, model, result) checks what the case is for
    verify: object = None
    # files() gives further case files, each a list of words by name
    files: object = None

    def config(self):
        roots = sum((root & 0xFF) << (8 * beam) for beam, root in enumerate(self.roots))
        occasion = (self.reps & 0xF) | ((self.period - 1) & 0xF) << 4 | (self.lead & 3) << 8
        return [(OCC_CFG, occasion), (OCC_OFFSET, self.offset), (THRESHOLD, self.threshold),
                (ROOTS, roots), (CTRL, 1)]

    def tone(self, beam, first, count, frequency, phase=0.0):
        """A hard-limited tone that replaces the beam's signal, in cycles per sample."""
        self.tones.append(Tone(beam, first, count, frequency, phase))

    def event(self, position, code):
        self.events.append((position, code))
        if code in (1, 2, 3):
            self.origin = position

    def strobe(self, position, delay, drift, ues=None, abandoned=False):
        """Slot strobe with delay and drift in samples. ues makes it an occasion."""
        delay_word = int(round(delay * 16)) & 0xFFFFFF
        drift_word = int(round(drift * 1024))
        if not -32768 <= drift_word <= 32767:
            raise ValueError("drift out of range")
        self.slots.append((position, delay_word, drift_word & 0xFFFFFFFF))
        window = self.origin + window_start(position - self.origin, self.offset, delay_word,
                                            drift_word & 0xFFFF, self.lead)
        if ues is None:
            return window
        repetitions = effective_repetitions(self.reps)
        for ue in ues:
            root = self.roots[ue.beam] if ue.root is None else ue.root
            self.preambles.append(Preamble(ue.beam, root, window + ue.lag + 256 * ue.late, ue.amplitude,
                                           repetitions - ue.late, ue.frequency_offset))
        self.plan[position] = None if abandoned else [(ue.beam, ue.lag) for ue in ues if ue.expected]
        return window


def occasion_positions(first, spacing, count):
    return [first + spacing * index for index in range(count)]


# cases
def workload(peaks):
    scenario = Scenario("workload", peaks, 15_400, reps=12, roots=(1, 37, 90, 138), threshold=700, seed=11)
    layouts = [
        [UE(0, 60, 1300), UE(0, 128, 1000), UE(0, 190, 1500),
         UE(1, 100, 1200), UE(1, 150, 1100), UE(1, 20, 1400, late=6),
         UE(2, 140, 1000, frequency_offset=300.0), UE(2, 230, 1250),
         UE(3, 90, 1400), UE(3, 160, 1300, root=50, expected=False)],
        [UE(0, 61, 1300), UE(0, 128, 1050), UE(0, 188, 1500),
         UE(1, 101, 1200), UE(1, 150, 1000), UE(1, 21, 1400, late=5),
         UE(2, 141, 1000, frequency_offset=300.0), UE(2, 231, 1250),
         UE(3, 91, 1400), UE(3, 160, 1300, root=50, expected=False)],
        [UE(0, 62, 1300), UE(0, 127, 1000), UE(0, 186, 1450),
         UE(1, 103, 1150), UE(1, 149, 1100), UE(1, 22, 1400, late=6),
         UE(2, 142, 950, frequency_offset=-250.0), UE(2, 229, 1250),
         UE(3, 92, 1350), UE(3, 161, 1300, root=50, expected=False)],
        [UE(0, 64, 1300), UE(0, 126, 1000), UE(0, 184, 1450),
         UE(1, 104, 1200), UE(1, 148, 1100), UE(1, 23, 1400, late=7),
         UE(2, 143, 1000, frequency_offset=-250.0), UE(2, 228, 1200),
         UE(3, 94, 1400), UE(3, 162, 1300, root=50, expected=False)],
    ]
    for index, position in enumerate(occasion_positions(100, SLOT, 4)):
        scenario.strobe(position, 20.25 + 0.75 * index, 0.75, layouts[index])
    return scenario


def aligned(peaks):
    root = 69
    scenario = Scenario("aligned", peaks, 7_700, reps=12, roots=(root,) * 4, threshold=700,
                        seed=12, full_lists=True)
    gains = {40: (0.85, 0.8, 1.0, 0.9), 128: (1.0, 0.9, 0.8, 0.85), 200: (0.8, 0.85, 0.9, 1.0)}
    for index, position in enumerate(occasion_positions(100, SLOT, 2)):
        ues = []
        for lag, beam_gains in gains.items():
            for beam, gain in enumerate(beam_gains):
                # beam 3 sees the first UE one sample later, so suppression acts at distance 1
                shift = 1 if (lag == 40 and beam == 3) else 0
                ues.append(UE(beam, lag + shift + index, 1400 * gain))
        scenario.strobe(position, 24.0, 0.5, ues)
    return scenario


def per_beam(counts, first_lag, amplitude=1200):
    ues = []
    for beam, count in enumerate(counts):
        for index in range(count):
            ues.append(UE(beam, first_lag + 37 * index + 9 * beam, amplitude + 50 * ((beam + index) % 4)))
    return ues


def backpressure(peaks):
    scenario = Scenario("backpressure", peaks, 11_500, reps=4, roots=(5, 60, 101, 133), threshold=250,
                        seed=13)
    spacing = 1920
    positions = occasion_positions(100, spacing, 6)
    # detections per occasion, 8 + 10 fill the queue and skid buffer exactly
    counts = [(2, 2, 2, 2), (3, 3, 2, 2), (2, 2, 2, 2), (2, 2, 2, 1), (1, 2, 2, 2), (2, 1, 1, 1)]
    scenario.event(700, 4)
    for index, position in enumerate(positions):
        scenario.strobe(position, 18.0, -0.5, per_beam(counts[index], 30 + 3 * index))
    scenario.event(positions[3] - 150, 5)
    return scenario


def tracking(peaks):
    scenario = Scenario("tracking", peaks, 11_650, reps=2, roots=(11, 29, 47, 83), threshold=120,
                        lead=2, seed=14)
    spacing = 1280
    beam0 = [128, 128, 129, 131, None, 134, 130, 127, 127]
    beam2 = [140, 141, None, None, None, 142, 142, None, 90]
    beam3 = [60, None, 62, None, None, 61, None, 63, 200]
    delays = [30.0, 31.5, 33.0, 34.25, 36.0, 37.5, 38.0, 40.75, 41.0]
    drifts = [1.5, 1.5, 1.25, 1.25, 1.0, 0.75, -0.5, -1.0, -1.25]
    for index, position in enumerate(occasion_positions(100, spacing, 9)):
        ues = []
        if index != 4:
            if beam0[index] is not None:
                ues.append(UE(0, beam0[index], 1200))
            # two UEs in one tracker record of beam 1
            ues.append(UE(1, 120, 1300))
            ues.append(UE(1, 123, 1000))
            if beam2[index] is not None:
                ues.append(UE(2, beam2[index], 1100))
            if beam3[index] is not None:
                ues.append(UE(3, beam3[index], 1250))
        if index == 3:
            # lane 3 decides lag 128 at a quarter boundary, with a rising end of its quarter at lag 191
            ues += [UE(3, 128, 1250), UE(3, 191, 1250)]
        if index == 8:
            ues += full_load(ues, peaks)
        scenario.strobe(position, delays[index], drifts[index], ues)
    # a hard-limited tone over occasion 4 saturates lane 0's butterflies, and at this phase its pass 4 too
    scenario.tone(0, 5200, 800, 21 / 256, 2.0)
    return scenario


# (lag, amplitude) by beam. Lane 0's weakest list entry is still stronger than every entry of lane 3,
# so the merge accepts it between the entries of other lanes.
FULL_LOAD = {
    0: [(49, 1150), (5, 1300), (159, 1250), (214, 1200), (104, 1150)],
    1: [(16, 1150), (60, 1100), (170, 1050), (225, 1000), (115, 1000)],
    2: [(27, 1150), (137, 1050), (181, 1000), (236, 1000), (71, 950)],
    3: [(38, 1000), (148, 980), (82, 950), (247, 950), (192, 900)],
}


def full_load(ues, peaks):
    """UEs that bring every beam's list to PEAKS detections."""
    added = []
    for beam, entries in FULL_LOAD.items():
        room = max(peaks - sum(1 for ue in ues if ue.beam == beam), 0)
        added += [UE(beam, lag, amplitude) for lag, amplitude in entries[:room]]
    return added


def resets(peaks):
    scenario = Scenario("resets", peaks, 11_400, reps=4, roots=(7, 33, 71, 120), threshold=250, period=2,
                        seed=15)
    positions = occasion_positions(100, 1920, 6)
    scenario.strobe(positions[0], 22.0, 0.25, per_beam((1, 1, 2, 1), 100))
    scenario.strobe(positions[1], 22.0, 0.25)
    scenario.event(2900, 3)
    scenario.strobe(positions[2], 22.0, 0.25, per_beam((1, 1, 1, 1), 110), abandoned=True)
    # the reset clears the period counter, so the next strobe starts an occasion
    scenario.event(4500, 3)
    scenario.strobe(positions[3], 22.0, 0.25, per_beam((2, 1, 1, 1), 120))
    scenario.strobe(positions[4], 22.0, 0.25)
    scenario.strobe(positions[5], 22.0, 0.25, per_beam((2, 1, 1, 1), 121))
    return scenario


MBIST_POINTER = 890


def mbist(peaks):
    # beam 0 has an odd root in every other case
    scenario = Scenario("mbist", peaks, 2_050, reps=2, roots=(138, 2, 3, 4), threshold=250, offset=0, lead=3,
                        seed=16, reseed=1_150)
    scenario.event(256, 2)
    # The window starts 204 samples before the data path's sample 0, so segment 0 reads history words
    # that only the BIST has written. A hard-limited tone saturates the products of lane 2.
    scenario.strobe(276, 0.0, -32.0, [UE(0, 230, 1400), UE(1, 100, 1400), UE(3, 170, 1400)])
    scenario.tone(2, 256, 600, 21 / 256, 1.374)

    # The second BIST finds every write pointer at 890, a bank-0 word that the next window reads before
    # its sample 0. A write there between the fall of BIST_EN and the data-path reset would store the last
    # sample, which the tone makes full scale on beam 2, so that it shows in lane 2's report.
    scenario.tone(2, 256 + MBIST_POINTER - 16, 16, 21 / 256)
    scenario.event(256 + MBIST_POINTER, 2)
    scenario.strobe(276 + MBIST_POINTER, 0.0, -32.0,
                    [UE(0, 60, 1400), UE(1, 200, 1400), UE(2, 140, 1400), UE(3, 20, 1400)])
    return scenario


def mbist_mid(peaks):
    scenario = Scenario("mbist_mid", peaks, 7_600, reps=4, roots=(3, 44, 85, 126), threshold=250, seed=17)
    positions = occasion_positions(100, 1920, 5)
    scenario.strobe(positions[0], 16.0, 0.0, per_beam((2, 1, 1, 2), 70))
    window = scenario.strobe(positions[1], 16.0, 0.0, per_beam((2, 1, 1, 2), 71), abandoned=True)
    # about 40 samples after segment 3 is due, so the segment is running
    scenario.event(window + 128 * 3 + 256 + 40, 1)
    scenario.strobe(positions[2], 16.0, 0.0, per_beam((2, 1, 1, 2), 72))
    scenario.strobe(positions[3], 16.0, 0.0, per_beam((2, 1, 1, 2), 73))

    # A BIST by the pin while the last segment runs, after its candidates are due at the orderer,
    # must still abandon the occasion. Its data-path reset has to clear the pending merge, which would
    # otherwise start after the BIST and report the occasion.
    window = scenario.strobe(positions[4], 16.0, 0.0, per_beam((2, 1, 1, 2), 74), abandoned=True)
    bist = window + 128 * 7 + 256 + LAST_SEGMENT_BIST
    scenario.event(bist, 2)
    scenario.samples = bist + GUARD
    return scenario


def mbist_queue(peaks):
    scenario = Scenario("mbist_queue", peaks, 9_000, reps=4, roots=(9, 50, 91, 132), threshold=250, seed=18)
    positions = occasion_positions(100, 2400, 4)
    scenario.event(700, 4)
    scenario.strobe(positions[0], 19.0, 0.0, per_beam((2, 2, 2, 2), 50))
    scenario.strobe(positions[1], 19.0, 0.0, per_beam((2, 2, 1, 2), 52))
    scenario.event(4400, 2)
    scenario.event(4700, 5)
    scenario.strobe(positions[2], 19.0, 0.0, per_beam((2, 2, 2, 2), 54))
    scenario.strobe(positions[3], 19.0, 0.0, per_beam((1, 2, 2, 2), 56))
    return scenario


def mbist_stall(peaks):
    scenario = Scenario("mbist_stall", peaks, 8_200, reps=8, roots=(13, 54, 95, 136), threshold=500, seed=19)
    positions = occasion_positions(100, 2700, 3)
    window = scenario.strobe(positions[0], 12.0, 0.0, per_beam((1, 2, 1, 1), 80), abandoned=True)
    # the stream stops while segment 2 runs, and the BIST starts during the stop
    stop = window + 128 * 2 + 256 + 40
    scenario.event(stop, 6)
    scenario.event(stop, 1)
    scenario.strobe(positions[1], 12.0, 0.0, per_beam((1, 2, 1, 1), 81))
    scenario.strobe(positions[2], 12.0, 0.0, per_beam((1, 2, 1, 1), 82))
    return scenario


def ties(peaks):
    # Weak noise on beam 0 alone, with every candidate reported, gives equal powers two lags apart. In
    # repetition 0 lag 128 ties with lag 130 for the second list entry and takes it by the lower lag,
    # so the noise peak at lag 130 that the last list reports has first_rep 3, not 0.
    scenario = Scenario("ties", peaks, 3_648, reps=4, roots=(11, 29, 47, 83), threshold=0, noise=30.0,
                        seed=162168, quiet_beams=(1, 2, 3), listed_noise=True)
    scenario.strobe(100, 20.0, 0.0, [UE(0, 127, 800, late=2)])
    scenario.verify = tie_for_second_entry
    return scenario


def tie_for_second_entry(scenario, model, result):
    picking = next(entry[5] for entry in model.segment_log if entry[:3] == (0, 1, 0))
    values = picking.accumulator
    maxima = sorted(local_maxima(values), key=lambda lag: (-int(values[lag]), int(lag)))
    if [int(lag) for lag in maxima[1:3]] != [128, 130] or values[128] != values[130]:
        raise CaseError(f"ties: repetition 0 has the maxima {[(int(lag), int(values[lag])) for lag in maxima[:4]]}")
    detections = [(detection.lane, detection.lag, detection.first_repetition)
                  for detection in result.occasions[0].detections]
    if (0, 130, 3) not in detections:
        raise CaseError(f"ties: the detections are {detections}")


def regs(peaks):
    scenario = Scenario("regs", peaks, 0, reps=8, roots=(1, 34, 69, 138), threshold=0x012345, period=3,
                        lead=2, offset=0x01A0)
    scenario.files = full_rate_losses
    return scenario


# The overrun part of regs sends one sample per cycle on every beam from before its window w to past
# pass 0 of segment 0, then one every 20/9 cycles. The count reaches w + 256 in the edge that registers
# sample w + 255 for the lanes, reached, settle and the command register add 1 + 72 + 1 edges, and pass 0
# reads 3 cycles after the command reaches a lane, so sample w + n meets cycle n - 332 of pass 0.
FULL_RATE_READ = 255 + 74 + 3
BURST_GAPS = (20, 9)


def full_rate_losses():
    """Samples that one lane loses at one sample per cycle, by window start modulo 1024.

    Samples at the burst rate never find the buffer full, so the later segments lose none."""
    losses = []
    for start in range(1024):
        arrivals = [(n, (start + n) % 1024, n - FULL_RATE_READ) for n in range(FULL_RATE_READ + 300)]
        losses.append(len(write_buffer(start, arrivals)[0]))
    numerator, denominator = BURST_GAPS
    for start in range(256):
        for phase in range(denominator):
            arrivals = [(n, (start + n) % 1024, (numerator * (n + phase)) // denominator - 300) for n in range(300)]
            if write_buffer(start, arrivals)[0]:
                raise CaseError(f"regs: the burst rate loses samples at start {start}")
    return {"overruns.hex": losses}


# sample timing at the west pins, in cycles from the start of the stream
ALIGNMENT = 64
LONGEST_RUN = 5
NOMINAL_GAPS = (29, 30)
# from the beam-0 sample that completes a segment's input to the segment command (Interface, Occasions)
COMMAND_DELAY = 72


def nominal_cycles(count):
    return np.arange(count) * 2875 // 96


def check_timing(name, cycles):
    """Beam 0 at the nominal pace, every beam in increasing cycles within 64 cycles of beam 0's, in runs of at most five."""
    cycles = np.asarray(cycles)
    if cycles.min() < 0 or np.any(np.diff(cycles, axis=0) <= 0):
        raise CaseError(f"{name}: sample cycles out of order")
    for beam in range(cycles.shape[1]):
        longest = max_run(cycles[:, beam])
        if longest > LONGEST_RUN:
            raise CaseError(f"{name}: beam {beam} has {longest} samples in consecutive cycles")
    gaps = np.diff(cycles[:, 0])
    if gaps.size and (gaps.min() < NOMINAL_GAPS[0] or gaps.max() > NOMINAL_GAPS[1]):
        raise CaseError(f"{name}: beam 0's samples {gaps.min()} to {gaps.max()} cycles apart")
    skew = np.abs(cycles[:, 1:] - cycles[:, :1]).max()
    if skew > ALIGNMENT:
        raise CaseError(f"{name}: a sample {skew} cycles from beam 0's")


def max_run(cycles):
    longest = length = 1
    for gap in np.diff(cycles):
        length = length + 1 if gap == 1 else 1
        longest = max(longest, length)
    return longest


def full_scale_random(scenario):
    generator = np.random.default_rng(scenario.seed)
    shape = (scenario.samples, 4)
    return generator.integers(-32768, 32768, shape) + 1j * generator.integers(-32768, 32768, shape)


# preambles of TS 38.211 on every beam, each of its own root, at known lags, strong enough that a
# segment's power at the preamble's lag lies between 2^19 and 2^20, where an adder bit that the
# accumulator loses changes the report
PREAMBLE_ROOTS = (1, 2, 25, 129)
PREAMBLE_LAGS = (124, 169, 245, 20)
PREAMBLE_SCALE = 135_000
PREAMBLE_POWER_BIT = 19
PREAMBLE_NOISE = 300.0
PREAMBLE_SKEWS = (0, 64, 21, 42)


def preamble(peaks):
    scenario = Scenario("preamble", peaks, 1_340, reps=2, roots=PREAMBLE_ROOTS, threshold=0x400, lead=0,
                        offset=0x100, seed=22)
    window = scenario.strobe(100, 13.0, 0.0)
    scenario.plan[100] = list(enumerate(PREAMBLE_LAGS))
    scenario.signal = lambda case: periodic_preambles(case, window)
    scenario.timing = lambda case, result: nominal_cycles(case.samples)[:, None] + np.array(PREAMBLE_SKEWS)
    scenario.verify = reports_at_lags
    return scenario


def periodic_preambles(scenario, window):
    """Each beam's preamble, repeated every 256 samples from its lag in the window, and noise."""
    generator = np.random.default_rng(scenario.seed)
    shape = (scenario.samples, 4)
    signal = PREAMBLE_NOISE * (generator.standard_normal(shape) + 1j * generator.standard_normal(shape))
    positions = np.arange(scenario.samples)
    for beam, (root, lag) in enumerate(zip(scenario.roots, PREAMBLE_LAGS)):
        symbol = PREAMBLE_SCALE * np.fft.ifft(reference_spectrum(root) / np.sqrt(ZC_LENGTH))
        signal[:, beam] += symbol[(positions - window - lag) % 256]
    return signal


def reports_at_lags(scenario, model, result):
    found = [(report.beam, report.lag) for report in map(unpack_report, result.reports)]
    if sorted(found) != list(enumerate(PREAMBLE_LAGS)):
        raise CaseError(f"preamble: reports at {found}, preambles at {list(enumerate(PREAMBLE_LAGS))}")
    for _number, segment, lane, _start, _offset, segment_result in model.segment_log:
        strongest = max(power for _lag, power in segment_result.outputs)
        if strongest >> PREAMBLE_POWER_BIT != 1:
            raise CaseError(f"preamble: lane {lane} segment {segment} has power {strongest:#x}, "
                            f"not between 2^{PREAMBLE_POWER_BIT} and 2^{PREAMBLE_POWER_BIT + 1}")


# Samples of one beam in consecutive cycles while pass 0 reads the history. The window starts 64
# samples into a 128-sample block. There every butterfly of pass 0 reads the banks in the order
# A, B, B, A, so each bank is read in two consecutive cycles out of four, and the samples that
# arrive meanwhile go to bank A.
BUNCH_STROBE = 100
BUNCH_DELAY = 92.0
BUNCH_SPACING = 30
BUNCH_AHEAD = 3


def bunched(peaks):
    # root 139 reduces to 0, which no other case of the top gives a lane
    scenario = Scenario("bunched", peaks, 1_030, reps=1, roots=(1, 2, 3, 139), threshold=0, lead=0, offset=128,
                        seed=23, listed_noise=True)
    scenario.strobe(BUNCH_STROBE, BUNCH_DELAY, 0.0, [])
    scenario.signal = full_scale_random
    scenario.timing = three_in_a_row
    return scenario


def three_in_a_row(scenario, result):
    """Beam 2 sends three samples in consecutive cycles while the first segment's pass 0 runs, 3, 32 and
    61 cycles ahead of beam 0's samples of the same numbers, and stays 61 cycles ahead."""
    cycles = BUNCH_SPACING * np.repeat(np.arange(scenario.samples)[:, None], 4, axis=1)
    first = result.occasions[0].due(0) + 2
    cycles[first:first + 3, 2] = cycles[first, 0] - BUNCH_AHEAD + np.arange(3)
    cycles[first + 3:, 2] -= BUNCH_AHEAD + 2 * (BUNCH_SPACING - 1)
    return cycles


# Runs of two to five samples on beams 1 to 3, started in steps of three cycles over pass 0, each
# beam one cycle after the one before. Beam 0 keeps the nominal pace, one sample in 29 or 30 cycles,
# as the sample rules ask; the lane bench sweeps lane 0's pins. The lengths rotate with the start and
# between the beams, so that each length meets every phase of the pass's four-cycle read pattern. The
# runs take the segments of two occasions of 8 repetitions, whose windows also start 64 samples into
# a block.
SWEEP_OCCASIONS = 2
SWEEP_REPS = 8
SWEEP_FIRST = -2
SWEEP_STEP = 3
SWEEP_PLACES = 89


def bunched_sweep(peaks):
    scenario = Scenario("bunched_sweep", peaks, 0, reps=SWEEP_REPS, roots=(7, 40, 77, 130), threshold=0, lead=0,
                        offset=128, seed=24, listed_noise=True)
    strobe = BUNCH_STROBE
    for _ in range(SWEEP_OCCASIONS):
        # the window starts delay samples after the strobe
        delay = (BUNCH_STROBE + BUNCH_DELAY - strobe) % 128
        window = scenario.strobe(strobe, delay, 0.0, [])
        end = window + 128 * (2 * SWEEP_REPS - 1) + 256 + MERGE_DELAY + OCCASION_TAIL
        strobe = end + GUARD
    scenario.samples = strobe
    scenario.signal = full_scale_random
    scenario.timing = swept_runs
    return scenario


def swept_runs(scenario, result):
    completing = [occasion.due(segment) - 1 for occasion in result.occasions for segment in range(occasion.segments)]
    grid = nominal_cycles(scenario.samples)
    commands = [int(grid[sample]) + COMMAND_DELAY for sample in completing]

    cycles = np.zeros((scenario.samples, 4), dtype=np.int64)
    cycles[:, 0] = grid
    # A run of k + 1 needs its first sample 29k - 64 cycles or more after beam 0's of the same number,
    # and the commands keep to beam 0's pace, so a long run fits only some cycles of pass 0. A run that
    # does not fit its place is shortened until it does.
    for beam in range(1, 4):
        wanted = [(SWEEP_FIRST + SWEEP_STEP * place + beam % SWEEP_STEP, 2 + (place + place // 4 + beam) % 4)
                  for place in range(SWEEP_PLACES)]
        while True:
            cycles[:, beam], placed = schedule_runs(grid, commands, wanted)
            missing = sorted(set(wanted) - {(offset, length) for _, offset, length in placed})
            if not missing:
                break
            if any(length == 2 for _, length in missing):
                raise CaseError(f"bunched_sweep: beam {beam} has no room for runs at {missing}")
            wanted = [(offset, length - 1) if (offset, length) in missing else (offset, length)
                      for offset, length in wanted]
    return cycles


def schedule_runs(reference, commands, wanted):
    """A beam's cycles with every wanted (offset, length) run after the command of some segment."""
    count = len(reference)
    cycles = np.zeros(count, dtype=np.int64)
    pending = sorted(wanted)
    placed = []
    next_sample = 0
    last = -2
    for command in commands:
        for offset, length in most_samples(reference, command, pending, next_sample, last):
            first, before = fit_run(reference, next_sample, last, command + offset, length)
            cycles[next_sample:first] = before
            cycles[first:first + length] = command + offset + np.arange(length)
            next_sample = first + length
            last = command + offset + length - 1
            pending.remove((offset, length))
            placed.append((command, offset, length))
    ahead = place_between(reference, next_sample, count, last, None)
    if ahead is None:
        raise CaseError("bunched_sweep: no room after the last run")
    cycles[next_sample:] = ahead
    return cycles, placed


def most_samples(reference, command, pending, next_sample, last):
    """The chain of runs of pending that fit after one command with the largest sum of squared lengths.

    Long runs fit fewer to a segment than short ones, so they go first."""
    # each state is (score, runs, next sample, last cycle, chain), and a state that is behind
    # another in every respect is dropped
    states = [(0, 0, next_sample, last, ())]
    for offset, length in pending:
        grown = []
        for score, runs, sample, previous, chain in states:
            fit = fit_run(reference, sample, previous, command + offset, length)
            if fit is not None:
                grown.append((score + length * length, runs + 1, fit[0] + length, command + offset + length - 1,
                              chain + ((offset, length),)))
        states = [state for state in states + grown
                  if not any(other is not state and other[0] >= state[0] and other[1] >= state[1]
                             and other[2] <= state[2] and other[3] <= state[3] and other[:4] != state[:4]
                             for other in states + grown)]
    return max(states, key=lambda state: (state[0], state[1]))[4]


def fit_run(reference, next_sample, last, start, length):
    """The first sample of a run at start and the cycles of the samples before it, or None."""
    if start < last + 2:
        return None
    for first in range(next_sample, len(reference) - length):
        skew = start + np.arange(length) - reference[first:first + length]
        if skew.max() > ALIGNMENT:
            continue
        if skew.min() < -ALIGNMENT:
            return None
        before = place_between(reference, next_sample, first, last, start)
        if before is not None:
            return first, before
    return None


def place_between(reference, first, stop, last, run_start):
    """Samples first to stop - 1 as near to the reference as they can be, apart from each other and
    from the runs on either side by at least one idle cycle."""
    cycles = []
    previous = last
    for sample in range(first, stop):
        lower = max(previous + 2, reference[sample] - ALIGNMENT)
        upper = reference[sample] + ALIGNMENT
        if run_start is not None:
            upper = min(upper, run_start - 2 - 2 * (stop - 1 - sample))
        if lower > upper:
            return None
        previous = min(max(int(reference[sample]), lower), upper)
        cycles.append(previous)
    return cycles


CASES = [workload, mbist, mbist_mid, mbist_stall, mbist_queue, aligned, backpressure, resets, regs, tracking, ties,
         preamble, bunched, bunched_sweep]
PEAKS_CASES = [workload, aligned]
NO_DETECTIONS = ("regs",)


# checks
class CaseError(Exception):
    pass


def check(scenario, result):
    started = {occasion.strobe: occasion for occasion in result.occasions}
    planned = set(scenario.plan)
    if set(started) != planned:
        raise CaseError(f"{scenario.name}: occasions start at {sorted(started)}, planned {sorted(planned)}")
    for position, expected in scenario.plan.items():
        occasion = started[position]
        if expected is None:
            if not occasion.abandoned:
                raise CaseError(f"{scenario.name}: occasion at {position} should have been abandoned")
            continue
        if occasion.abandoned or not occasion.merged:
            raise CaseError(f"{scenario.name}: occasion at {position} did not complete")
        detections = [(detection.lane, detection.lag) for detection in occasion.detections]
        window = range(occasion.origin + occasion.window,
                       occasion.origin + occasion.window + 128 * (2 * occasion.repetitions + 1))
        jammed = {tone.beam for tone in scenario.tones
                  if tone.first < window.stop and tone.first + tone.count > window.start}
        for lane, lag in detections:
            if lane in jammed or scenario.listed_noise:
                continue
            if not any(beam == lane and circular_distance(lag, ue) <= 1 for beam, ue in expected):
                raise CaseError(f"{scenario.name}: false detection lane {lane} lag {lag} "
                                f"in occasion {occasion.number} at {position}")
        final = occasion.lists[-1]
        for beam, ue in expected:
            if any(lane == beam and circular_distance(lag, ue) <= 1 for lane, lag in detections):
                continue
            if any(lane != beam and circular_distance(lag, ue) <= 1 for lane, lag in detections):
                continue
            listed = [word_lag(word) for word in final[beam] if word]
            crowded = len(listed) == scenario.peaks and all(
                any(other_beam == beam and circular_distance(lag, other) <= 1 for other_beam, other in expected)
                for lag in listed)
            if not crowded:
                raise CaseError(f"{scenario.name}: UE on beam {beam} lag {ue} missed "
                                f"in occasion {occasion.number} at {position}")
        if scenario.full_lists:
            for repetition, lists in enumerate(occasion.lists):
                for lane, words in enumerate(lists):
                    if sum(1 for word in words if word) != scenario.peaks:
                        raise CaseError(f"{scenario.name}: lane {lane} has an empty entry in repetition "
                                        f"{repetition} of occasion {occasion.number}")
    detections = sum(len(occasion.detections) for occasion in result.occasions if occasion.merged)
    if scenario.name not in NO_DETECTIONS and detections == 0:
        raise CaseError(f"{scenario.name}: no detections")
    return detections


# A BIST that meets an occasion's last segment while it runs abandons the occasion, because the merge
# waits for that segment's lists. The model keeps every event further from the segment's command,
# whose cycle it does not know, so the cases allow this one window of samples after the last segment
# is due: the command has been issued then, and the segment (about 78 samples) has not finished.
LAST_SEGMENT_BIST = 40
LAST_SEGMENT_RUNNING = (20, 60)


class CaseModel(TopModel):
    def abandon(self, position, reason):
        occasion = self.occasion
        if occasion is not None and not occasion.merged and \
                LAST_SEGMENT_RUNNING[0] <= position - occasion.last_due <= LAST_SEGMENT_RUNNING[1]:
            occasion.abandoned = True
            self.occasion = None
            return
        super().abandon(position, reason)


# output
def stimulus(scenario):
    beams = 4
    if scenario.signal is not None:
        return quantize(scenario.signal(scenario))
    if scenario.noise:
        if scenario.reseed is None:
            signal = noise(scenario.samples, beams, scenario.noise, scenario.seed)
        else:
            signal = np.concatenate([noise(scenario.reseed, beams, scenario.noise, scenario.seed),
                                     noise(scenario.samples - scenario.reseed, beams, scenario.noise,
                                           scenario.seed + 1)])
        signal[:, list(scenario.quiet_beams)] = 0
    else:
        signal = np.zeros((scenario.samples, beams), dtype=complex)
    for preamble in scenario.preambles:
        add_preamble(signal, preamble)
    for tone in scenario.tones:
        positions = np.arange(tone.first, tone.first + tone.count)
        signal[positions, tone.beam] = 1e6 * np.exp(1j * (2 * np.pi * tone.frequency * positions + tone.phase))
    return quantize(signal)


def write_case(scenario, directory):
    real, imag = stimulus(scenario)
    model = CaseModel(scenario.peaks, keep_segments=scenario.verify is not None)
    result = model.run(real, imag,
                       [(position, delay, drift) for position, delay, drift in scenario.slots],
                       scenario.events, scenario.config())
    detections = check(scenario, result)
    if scenario.verify is not None:
        scenario.verify(scenario, model, result)
    cycles = None
    if scenario.timing is not None:
        cycles = scenario.timing(scenario, result)
        check_timing(scenario.name, cycles)

    directory.mkdir(parents=True, exist_ok=True)
    words = pack_complex(real, imag)
    write_hex(directory / "config.hex", scenario.config(), 2)
    write_hex(directory / "samples.hex", [tuple(row) for row in words], 4)
    write_hex(directory / "slots.hex", scenario.slots, 3)
    write_hex(directory / "events.hex", scenario.events, 2)
    write_hex(directory / "reports.hex", [(word >> 32, word & 0xFFFFFFFF) for word in result.reports], 2)
    write_hex(directory / "drops.hex", [result.drop_count])
    if scenario.files is not None:
        for name, words in scenario.files().items():
            write_hex(directory / name, words)
    timing_file = directory / "timing.hex"
    if cycles is not None:
        write_hex(timing_file, [tuple(row) for row in cycles], 4)
    elif timing_file.exists():
        timing_file.unlink()

    occasions = sum(1 for occasion in result.occasions if occasion.merged)
    summary = {"name": scenario.name, "samples": scenario.samples, "occasions": occasions,
               "reports": len(result.reports), "detections": detections, "drops": result.drop_count}
    print(f"{scenario.name:13s} PEAKS {scenario.peaks}  samples {scenario.samples:6d}  "
          f"occasions {occasions}  reports {len(result.reports):3d}  detections {detections:3d}  "
          f"drops {result.drop_count}")
    return summary


# lane vectors
VECTOR_SEGMENTS = [
    # (start, root, segments, description)
    (37, 25, 4, "random data, two repetitions"),
    (912, 1, 2, "strong preamble, history wraps"),
    (1400, 138, 2, "hard-limited tone, saturates"),
    (1900, 0, 2, "preamble and noise, constant spectrum"),
]
VECTOR_SAMPLES = 2300


def vector_stream():
    generator = np.random.default_rng(21)
    signal = 600.0 * (generator.standard_normal(VECTOR_SAMPLES) + 1j * generator.standard_normal(VECTOR_SAMPLES))
    signal[0:704] = 6000.0 * (generator.standard_normal(704) + 1j * generator.standard_normal(704))
    symbol = preamble_symbol(1)
    indices = np.arange(880, 1300)
    signal[indices] += 9000.0 * symbol[(indices - (912 + 77)) % 256]
    # a hard-limited tone saturates passes 0, 1, 2 and 4
    indices = np.arange(1380, 1800)
    signal[indices] = 1e6 * np.exp(1j * (2 * np.pi * 21 * (indices - 1400) / 256 + 1.374))
    symbol = preamble_symbol(70)
    indices = np.arange(1880, 2300)
    signal[indices] += 3000.0 * symbol[(indices - (1900 + 200)) % 256]
    real, imag = quantize(signal[:, None])
    return real[:, 0], imag[:, 0]


def write_lane_vectors(directory, peaks):
    directory.mkdir(parents=True, exist_ok=True)
    real, imag = vector_stream()
    lane = Lane(peaks)
    fed = 0
    commands = []
    lists = []
    index = 0
    for start, root, count, _ in VECTOR_SEGMENTS:
        for segment in range(count):
            first_sample = start + 128 * segment
            due = first_sample + 256
            lane.write(real[fed:due], imag[fed:due])
            fed = due
            command, result = dump_segment(directory / f"seg{index:02d}", lane, first_sample % 1024,
                                           128 * (segment % 2), root, segment == 0, segment % 2 == 1)
            commands.append((due,) + command)
            if result.candidates:
                lists.append(result.candidates)
            index += 1
    write_lane_case(directory, real, imag, commands, lists)
    return index


# lane runs at the lane's own pins: (root at the pins, root of the preambles, UEs as (lag, amplitude))
LANE_REPETITIONS = 12
LANE_OCCASIONS = [
    # the strongest UEs sit on the quarter boundaries 192 and 0, which the picker decides after pass 8
    (1, 1, [(192, 1300), (121, 1100), (40, 950)]),
    # a root above 138 acts modulo 139
    (164, 25, [(70, 1000), (0, 1400), (150, 1200)]),
]
LANE_FIRST_WINDOW = 128


def occasion_commands(window, repetitions, root):
    commands = []
    for segment in range(2 * repetitions):
        first_sample = window + 128 * segment
        commands.append((first_sample + 256, first_sample % 1024, 128 * (segment % 2), root,
                         int(segment == 0), segment % 2))
    return commands


def run_lane_commands(lane, real, imag, commands):
    fed = 0
    lists = []
    for due, start, offset, root, first, picking in commands:
        lane.write(real[fed:due], imag[fed:due])
        fed = due
        result = lane.segment(start, offset, root, bool(first), bool(picking))
        if picking:
            lists.append(result.candidates)
    return lists


def write_lane_case(directory, real, imag, commands, lists):
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "samples.hex", pack_complex(real, imag))
    write_hex(directory / "segments.hex", commands, 6)
    write_hex(directory / "peaks.hex", [word for words in lists for word in words])


def lane_workload(directory, peaks):
    """Occasions back to back on one lane, a segment every 128 samples."""
    span = 256 * LANE_REPETITIONS
    count = LANE_FIRST_WINDOW + span * len(LANE_OCCASIONS) + 128
    signal = noise(count, 1, NOISE, 31)
    commands = []
    for index, (root, preamble_root, ues) in enumerate(LANE_OCCASIONS):
        window = LANE_FIRST_WINDOW + span * index
        for lag, amplitude in ues:
            add_preamble(signal, Preamble(0, preamble_root, window + lag, amplitude, LANE_REPETITIONS))
        commands += occasion_commands(window, LANE_REPETITIONS, root)
    real, imag = quantize(signal)
    real, imag = real[:, 0], imag[:, 0]
    lists = run_lane_commands(Lane(peaks), real, imag, commands)

    for index, (_, _, ues) in enumerate(LANE_OCCASIONS):
        final = lists[(index + 1) * LANE_REPETITIONS - 1]
        strongest = max(ues, key=lambda ue: ue[1])[0]
        if not all(final) or circular_distance(word_lag(final[0]), strongest) > 1:
            raise CaseError(f"lane_workload: occasion {index} ends with the list "
                            f"{[hex(word) for word in final]}")
    write_lane_case(directory, real, imag, commands, lists)


def lane_bist(directory, peaks):
    """Two segments that start 204 samples before the first sample after a BIST."""
    count = 180
    generator = np.random.default_rng(32)
    samples = np.arange(count)
    signal = 3000.0 * preamble_symbol(1)[(samples - 30) % 256]
    signal += 500.0 * (generator.standard_normal(count) + 1j * generator.standard_normal(count))
    real, imag = quantize(signal[:, None])
    real, imag = real[:, 0], imag[:, 0]
    commands = [(52, 820, 0, 1, 1, 0), (180, 948, 128, 1, 0, 1)]
    lists = run_lane_commands(Lane(peaks), real, imag, commands)
    if not lists[0][0]:
        raise CaseError("lane_bist: no candidate")
    write_lane_case(directory, real, imag, commands, lists)


# lane saturation: one full-scale window, accumulated with seg_offset alternating between two values,
# so that the peak lag and its right-hand neighbour both reach the accumulator's limit
SATURATION_ROOT = 1
SATURATION_LAG = 100
SATURATION_OFFSET = 150
SATURATION_EXTRA = 4


def lane_saturation(directory, peaks):
    """Non-first segments over one hard-limited preamble until two neighbouring lags saturate."""
    symbol = preamble_symbol(SATURATION_ROOT)[(np.arange(256) - SATURATION_LAG) % 256]
    real = np.where(symbol.real >= 0, 32767, -32768).astype(np.int64)
    imag = np.where(symbol.imag >= 0, 32767, -32768).astype(np.int64)
    lower = (SATURATION_LAG + SATURATION_OFFSET) % 256
    upper = (lower + 1) % 256

    # run until both addresses hold the limit at a picking segment, then a few segments more
    lane = Lane(peaks)
    lane.write(real, imag)
    commands = []
    lists = []
    saturated = None
    while saturated is None or len(commands) < saturated + SATURATION_EXTRA:
        segment = len(commands)
        command = (256, 0, SATURATION_OFFSET + segment % 2, SATURATION_ROOT, int(segment == 0), segment % 2)
        result = lane.segment(*command[1:4], bool(command[4]), bool(command[5]))
        commands.append(command)
        if result.candidates:
            lists.append(result.candidates)
        both = lane.accumulator[lower] == ACCUMULATOR_MAX and lane.accumulator[upper] == ACCUMULATOR_MAX
        if saturated is None and both and command[5]:
            saturated = len(commands)
        if segment > 400:
            raise CaseError("lane_saturation: the accumulator does not saturate")

    # before the limit the upper lag leads; with both at the limit the tie goes to the lower lag
    if word_lag(lists[-1][0]) != lower or lists[-1][0] & 0xFFFFFF != 0xFFFFFF:
        raise CaseError(f"lane_saturation: the last list is {[hex(word) for word in lists[-1]]}")
    if not any(word_lag(words[0]) == upper and words[0] & 0xFFFFFF == 0xFFFFFF for words in lists):
        raise CaseError("lane_saturation: the upper lag never leads at the candidate limit")
    write_lane_case(directory, real, imag, commands, lists)
    return len(commands)



# lane roots: one window per root, so that every bit of the root as given and as reduced, and of its phase
# step and first phase difference, is seen at 0 and at 1
ROOTS_AT_PINS = [32, 96, 127, 129, 138, 200, 255, 139, 63, 64, 192]
ROOTS_AMPLITUDE = 1500
ROOTS_NOISE = 600


def reduced_root(root):
    return root - 139 if root >= 139 else root


def lane_roots(directory, peaks):
    """One first and picking segment per window, each over a preamble of its own root."""
    count = 256 * len(ROOTS_AT_PINS)
    signal = noise(count, 1, ROOTS_NOISE, 41)
    commands = []
    lags = []
    for index, root in enumerate(ROOTS_AT_PINS):
        window = 256 * index
        lag = (37 + 53 * index) % 256
        symbol = preamble_symbol(reduced_root(root))[(np.arange(256) - lag) % 256]
        signal[window:window + 256, 0] += ROOTS_AMPLITUDE * symbol
        commands.append((window + 256, window % 1024, (91 * index) % 256, root, 1, 1))
        lags.append(lag)
    real, imag = quantize(signal)
    real, imag = real[:, 0], imag[:, 0]
    lists = run_lane_commands(Lane(peaks), real, imag, commands)

    # the preamble leads every list at its own lag, and a root with any one bit inverted gives another list
    reduced = [reduced_root(root) for root in ROOTS_AT_PINS]
    for bit in range(8):
        values = {(root >> bit) & 1 for root in reduced}
        if bit < 7 and values != {0, 1}:
            raise CaseError(f"lane_roots: bit {bit} of the reduced root is always {values}")
        if {(root >> bit) & 1 for root in ROOTS_AT_PINS} != {0, 1}:
            raise CaseError(f"lane_roots: bit {bit} of cfg_root is constant")
        if {(zc_step(root) >> bit) & 1 for root in reduced} != {0, 1}:
            raise CaseError(f"lane_roots: bit {bit} of the phase step is constant")
        if {(zc_first_delta(root) >> bit) & 1 for root in reduced} != {0, 1}:
            raise CaseError(f"lane_roots: bit {bit} of the first phase difference is constant")
    if 0 not in reduced or {zc_step(root) % 2 for root in reduced if root} != {0, 1}:
        raise CaseError("lane_roots: root 0, an odd step or an even step is missing")
    for index, ((due, start, offset, root, first, picking), words) in enumerate(zip(commands, lists)):
        if word_lag(words[0]) != (lags[index] + offset) % 256:
            raise CaseError(f"lane_roots: root {root} leads with {words[0]:08x}")
        lane = Lane(peaks)
        lane.write(real[:due], imag[:due])
        for bit in range(8):
            other = reduced_root(root) ^ (1 << bit)
            if other < 139 and lane.segment(start, offset, other, True, True).candidates == words:
                raise CaseError(f"lane_roots: root {root} and root {other} give one list")
    write_lane_case(directory, real, imag, commands, lists)


# lane ties: near-equal sums at each quarter boundary and among the maxima of quiet windows
TIES_BOUNDARIES = [63, 127, 191, 255]
TIES_KINDS = ["right by one", "left by one", "equal"]
TIES_AMPLITUDE = 300
TIES_NOISE = 100
TIES_QUIET = [(13, 13), (2, 207), (6, 83), (16, 29)]
TIES_QUIET_NOISE = 200


def boundary_window(left, kind, offset, peaks):
    """A preamble split over lags left and left + 1, its second copy stepped until the sums fit kind."""
    right = (left + 1) % 256
    lags = np.arange(256)
    symbol = preamble_symbol(1)
    for seed in range(100, 140):
        quiet = noise(256, 1, TIES_NOISE, seed)[:, 0]
        for step in range(400):
            second = TIES_AMPLITUDE * (0.9 + 0.0005 * step)
            signal = TIES_AMPLITUDE * symbol[(lags - left) % 256] + second * symbol[(lags - right) % 256] + quiet
            real, imag = quantize(signal)
            lane = Lane(peaks)
            lane.write(real, imag)
            values = lane.segment(0, offset, 1, True, False).accumulator
            low = int(values[(left + offset) % 256])
            high = int(values[(right + offset) % 256])
            if ((kind == "right by one" and low % 2 == 0 and high == low + 1)
                    or (kind == "left by one" and high % 2 == 0 and low == high + 1)
                    or (kind == "equal" and low == high)):
                return real, imag
    raise CaseError(f"lane_ties: no window with lags {left} and {right} {kind}")


def picker_list(values, offset, peaks, raised=False):
    """Addresses of the list in the order in which the picker decides and inserts the maxima.

    With raised, a sum inserted into entry 1 is kept with bit 1 set, as a faulty list would read it."""
    maxima = {int(address) for address in local_maxima(values)}
    order = [64 * quarter + position for position in range(1, 63) for quarter in (0, 2, 1, 3)]
    order += [63, 64, 127, 128, 191, 192, 255, 0]
    entries = []
    for lag in order:
        address = (lag + offset) % 256
        if address not in maxima:
            continue
        value = int(values[address])
        index = next((number for number, (stored, other) in enumerate(entries)
                      if value > stored or (value == stored and address < other)), len(entries))
        entries.insert(index, (value | 2 if raised and index == 1 else value, address))
        del entries[peaks:]
    return [address for _, address in entries]


def lane_ties(directory, peaks):
    """First and picking segments over windows whose strongest sums differ by at most two."""
    windows = []
    for index, left in enumerate(TIES_BOUNDARIES):
        for number, kind in enumerate(TIES_KINDS):
            offset = (61 * (3 * index + number)) % 256
            windows.append(boundary_window(left, kind, offset, peaks) + (offset, (left, kind)))
    for seed, offset in TIES_QUIET:
        real, imag = quantize(noise(256, 1, TIES_QUIET_NOISE, 300 + seed)[:, 0])
        windows.append((real, imag, offset, None))
    real = np.concatenate([window[0] for window in windows])
    imag = np.concatenate([window[1] for window in windows])
    commands = [(256 * (index + 1), (256 * index) % 1024, window[2], 1, 1, 1) for index, window in enumerate(windows)]
    lists = run_lane_commands(Lane(peaks), real, imag, commands)

    # the boundary pair leads, on the greater lag or, for equal sums, on the lower one
    for (_, _, offset, boundary), words in zip(windows, lists):
        if boundary is None:
            continue
        left, kind = boundary
        lead = (left + (1 if kind == "right by one" else 0) + offset) % 256
        if word_lag(words[0]) != lead:
            raise CaseError(f"lane_ties: lags {left} and {left + 1} ({kind}) give {words[0]:08x}")
    # In the quiet windows the strongest maxima lie within two, and in one of them a sum read two higher
    # in entry 1 keeps a later and greater candidate out of its place.
    lane = Lane(peaks)
    raised_differs = False
    for (due, start, offset, _, _, _), window, words in zip(commands, windows, lists):
        lane.write(real[due - 256:due], imag[due - 256:due])
        values = lane.segment(start, offset, 1, True, False).accumulator
        listed = picker_list(values, offset, peaks)
        if listed != [word_lag(word) for word in words][:len(listed)]:
            raise CaseError(f"lane_ties: the picker's order gives {listed} at {start}")
        if window[3] is None:
            strongest = sorted((int(values[lag]) for lag in local_maxima(values)), reverse=True)[:3]
            if min(strongest[0] - strongest[1], strongest[1] - strongest[2]) > 2:
                raise CaseError(f"lane_ties: quiet window at {start} has maxima {strongest}")
            raised_differs |= picker_list(values, offset, peaks, raised=True) != listed
    if peaks > 1 and not raised_differs:
        raise CaseError("lane_ties: no quiet window where a sum read two higher in entry 1 changes the list")
    write_lane_case(directory, real, imag, commands, lists)


# lane bunched samples: runs of samples in consecutive cycles at the pins against the history reads of
# pass 0, which reads the elements n, n + 128, n + 64 and n + 192 of butterfly n in consecutive cycles.
# A sample driven LANE_BUNCH_LEAD cycles after the command meets the first read.
LANE_BUNCH_LEAD = 3
LANE_BUNCH_DEPTH = 3
LANE_BUNCH_SPACING = 16
LANE_BUNCH_FIRST = -5
LANE_BUNCH_FILL_FIRST = 280
LANE_BUNCH_FILL_SPACING = 8
# the last filler comes before the shortest segment ends
LANE_BUNCH_FILL_MAX = 250
LANE_BUNCH_ROOT = 25
LANE_BUNCH_LAG = 90
LANE_BUNCH_AMPLITUDE = 8000
LANE_BUNCH_NOISE = 4000
# segment starts modulo 128 that read each bank in every other cycle, or twice in a row, all through pass 0
LANE_BUNCH_PATTERNS = (0, 64)
# every first cycle for runs of 5 and 3 samples, every third for 1, 2 and 4
LANE_BUNCH_LENGTHS = (5, 3, None)
LANE_BUNCH_COARSE = (2, 4, 1)


def pass0_banks(start):
    """Bank of the history read in each cycle of pass 0."""
    banks = []
    for count in range(256):
        element = (count & 1) << 1 | (count >> 1) & 1
        address = (start + 64 * element + (count >> 2)) % 1024
        banks.append(address >> 7 & 1)
    return banks


def write_buffer(start, arrivals, depth=LANE_BUNCH_DEPTH):
    """Lost samples and the cycle in which the buffer is empty again, for (index, address, cycle of pass 0).

    A sample that finds the buffer empty and its bank free is written at once."""
    banks = pass0_banks(start)
    arriving = {cycle: (index, address) for index, address, cycle in arrivals}
    cycle = min(arriving)
    pending = []
    lost = []
    while cycle <= max(arriving) or pending:
        read = banks[cycle] if 0 <= cycle < 256 else None
        empty = not pending
        if pending and (pending[0][1] >> 7 & 1) != read:
            pending.pop(0)
        if cycle in arriving:
            if empty and (arriving[cycle][1] >> 7 & 1) != read:
                pass
            elif len(pending) == depth:
                lost.append(arriving[cycle][0])
            else:
                pending.append(arriving[cycle])
        cycle += 1
    return lost, cycle


def bunch_tasks():
    """Slots (first cycle of pass 0, samples) of one segment each, by pattern."""
    tasks = {}
    for pattern in LANE_BUNCH_PATTERNS:
        tasks[pattern] = []
        for phase in range(LANE_BUNCH_FIRST, LANE_BUNCH_FIRST + LANE_BUNCH_SPACING):
            for length in LANE_BUNCH_LENGTHS:
                firsts = range(phase, 256, LANE_BUNCH_SPACING)
                tasks[pattern].append([(first, length or LANE_BUNCH_COARSE[first % 3]) for first in firsts])
    return tasks


def spaced(slots):
    """The slots, in order, that keep LANE_BUNCH_SPACING cycles from the one before."""
    kept = []
    for slot in sorted(slots):
        if not kept or slot[0] - kept[-1][0] >= LANE_BUNCH_SPACING:
            kept.append(slot)
    return kept


def bunch_options(pattern, slots, written, previous_runs, straddling):
    """(fillers, window excess, straddle) that put this segment's boundary and keep the last runs in its window.

    The fillers follow the previous segment's pass 0 and set the write pointer at this command. The window
    ends excess samples before the pointer, so that its start is congruent to pattern modulo 128."""
    total = sum(length for _, length in slots)
    straddles = [None]
    if straddling:
        straddles += [(slot, split) for slot in range(len(slots)) for split in range(1, slots[slot][1])]
    options = []
    for straddle in straddles:
        if straddle is None:
            residues = range(0, 128 - total + 1)
        else:
            slot, split = straddle
            residues = [-(sum(length for _, length in slots[:slot]) + split) % 128]
        for residue in residues:
            excess = (residue - pattern) % 128
            fill = (residue - written) % 128
            if written == 0:
                while fill < 256 + excess:
                    fill += 128
                options.append((fill, excess, straddle))
                continue
            for count in (fill, fill + 128):
                if excess <= count <= LANE_BUNCH_FILL_MAX and previous_runs + count <= 256 + excess:
                    options.append((count, excess, straddle))
    return options


def bunch_signal(count, seed):
    symbol = preamble_symbol(LANE_BUNCH_ROOT)
    signal = noise(count, 1, LANE_BUNCH_NOISE, seed)[:, 0]
    signal += LANE_BUNCH_AMPLITUDE * symbol[(np.arange(count) - LANE_BUNCH_LAG) % 256]
    return quantize(signal)


def play_timed(lane, real, imag, plan, lost=()):
    """Lists of the segments and the history at each command, with the lost samples never written."""
    lists = []
    histories = []
    written = 0
    for pointer, start, offset in plan:
        for index in range(written, pointer):
            if index not in lost:
                lane.history_real[index % 1024] = real[index]
                lane.history_imag[index % 1024] = imag[index]
        written = pointer
        histories.append((lane.history_real.copy(), lane.history_imag.copy()))
        lists.append(lane.segment(start, offset, LANE_BUNCH_ROOT, True, True).candidates)
    return lists, histories


def write_timed_case(directory, real, imag, plan, timing, lists, lost):
    directory.mkdir(parents=True, exist_ok=True)
    commands = [(pointer, start, offset, LANE_BUNCH_ROOT, 1, 1) for pointer, start, offset in plan]
    write_lane_case(directory, real, imag, commands, lists)
    write_hex(directory / "timing.hex", timing, 4)
    write_hex(directory / "lost.hex", list(lost))


def bunch_plan():
    """Segments as (pointer at the command, start, slots, straddle, pattern) and the fillers after each."""
    tasks = bunch_tasks()
    leftovers = {pattern: [] for pattern in LANE_BUNCH_PATTERNS}
    straddled = {}
    segments = []
    fills = []
    written = 0
    previous_runs = 0
    while True:
        pending = [pattern for pattern in LANE_BUNCH_PATTERNS if tasks[pattern] or leftovers[pattern]]
        pending.sort(key=lambda pattern: -len(tasks[pattern]) - len(leftovers[pattern]) / 16)
        chosen = None
        for pattern in pending or [0]:
            if not pending:
                slots = []
            elif tasks[pattern]:
                slots = tasks[pattern][0]
            else:
                slots = spaced(leftovers[pattern])
            options = bunch_options(pattern, slots, written, previous_runs, bool(pending and tasks[pattern]))

            # a straddle where the fewest have been, spread over the slots, lengths and splits
            def cost(option):
                fill, _, straddle = option
                if straddle is None:
                    return (1, 0, 0, fill)
                first, length = slots[straddle[0]]
                return (0, straddled.get((pattern, first // LANE_BUNCH_SPACING), 0),
                        straddled.get((pattern, length, straddle[1]), 0), fill)

            if options:
                chosen = (pattern, slots, min(options, key=cost))
                break
        if chosen is None:
            raise CaseError(f"lane_bunched: no segment fits after {len(segments)}")

        pattern, slots, (fill, excess, straddle) = chosen
        if pending and tasks[pattern]:
            tasks[pattern].pop(0)
        else:
            for slot in slots:
                leftovers[pattern].remove(slot)
        if straddle is not None:
            first, length = slots[straddle[0]]
            for key in ((pattern, first // LANE_BUNCH_SPACING), (pattern, length, straddle[1])):
                straddled[key] = straddled.get(key, 0) + 1
            leftovers[pattern].append((first, length))
        if segments:
            fills.append(fill)
        pointer = written + fill
        segments.append((pointer, (pointer - 256 - excess) % 1024, slots, straddle, pattern))
        if not pending:
            return segments, fills
        previous_runs = sum(length for _, length in slots)
        written = pointer + previous_runs


def unwritten_list(real, imag, history, command, sample, peaks):
    """The list of a first segment when one sample was never written over the word before it."""
    history_real, history_imag = (values.copy() for values in history)
    # a word not yet written since power-up is taken as 0
    history_real[sample % 1024] = real[sample - 1024] if sample >= 1024 else 0
    history_imag[sample % 1024] = imag[sample - 1024] if sample >= 1024 else 0
    _, start, offset = command
    return run_segment(history_real, history_imag, np.zeros(256, dtype=np.int64), start, offset, LANE_BUNCH_ROOT,
                       True, True, peaks).candidates


def lane_bunched(directory, peaks):
    """Runs of 2 to 6 samples in consecutive cycles at every cycle of pass 0, in one bank or over a boundary."""
    segments, fills = bunch_plan()
    count = segments[-1][0]
    real, imag = bunch_signal(count, 51)
    plan = [(pointer, start, (37 * index) % 256) for index, (pointer, start, _, _, _) in enumerate(segments)]
    timing = []
    runs = []
    one_bank = set()
    for index, (pointer, start, slots, straddle, pattern) in enumerate(segments):
        if start % 128 != pattern:
            raise CaseError(f"lane_bunched: segment {index} starts at {start}")
        sample = pointer
        arrivals = []
        for slot, (first, length) in enumerate(slots):
            addresses = [(sample + offset) % 1024 for offset in range(length)]
            crossing = [offset for offset in range(1, length) if addresses[offset] % 128 == 0]
            expected = [straddle[1]] if straddle is not None and straddle[0] == slot else []
            if crossing != expected:
                raise CaseError(f"lane_bunched: run at {first} of segment {index} crosses a block at {crossing}")
            if not crossing:
                one_bank.add((pattern, first, length))
            timing.append((index, first + LANE_BUNCH_LEAD, length, 1))
            runs.append((index, sample + length - 1))
            arrivals += [(sample + offset, addresses[offset], first + offset) for offset in range(length)]
            sample += length
        if index < len(fills) and fills[index]:
            timing.append((index, LANE_BUNCH_FILL_FIRST, fills[index], LANE_BUNCH_FILL_SPACING))

        # every run is taken whole, and the buffer is empty before the next one
        for slot, (first, length) in enumerate(slots):
            lost, empty = write_buffer(start, [arrival for arrival in arrivals if first <= arrival[2] < first + length])
            if lost or (slot + 1 < len(slots) and empty > slots[slot + 1][0]):
                raise CaseError(f"lane_bunched: run at {first} of segment {index} loses {lost}, empty at {empty}")

    for pattern in LANE_BUNCH_PATTERNS:
        for first in range(LANE_BUNCH_FIRST, 256):
            for length in (5, 3, LANE_BUNCH_COARSE[first % 3]):
                if (pattern, first, length) not in one_bank:
                    raise CaseError(f"lane_bunched: no run of {length} at {first} in one bank, start {pattern}")

    # The last sample of every run, left out, must change the list of the next segment, which reads it.
    # A sample whose change lies across both peaks is turned by a quarter and the lists are run again.
    readers = {}
    for index, sample in runs:
        if (sample - plan[index + 1][1]) % 1024 >= 256:
            raise CaseError(f"lane_bunched: sample {sample} of segment {index} is not read by the next")
        readers[sample] = index + 1
    for _ in range(8):
        lists, histories = play_timed(Lane(peaks), real, imag, plan)
        unseen = [sample for sample, number in readers.items()
                  if unwritten_list(real, imag, histories[number], plan[number], sample, peaks) == lists[number]]
        if not unseen:
            break
        for sample in unseen:
            real[sample], imag[sample] = -imag[sample], real[sample]
    else:
        raise CaseError(f"lane_bunched: samples {unseen} do not change the lists that read them")
    write_timed_case(directory, real, imag, plan, timing, lists, [])
    return len(plan), sum(1 for segment in segments if segment[3] is not None)


# lane lost sample: six samples in consecutive cycles, the sixth of which finds the buffer full
LOST_POINTER = 1344
LOST_LENGTH = 6


def lane_lost(directory, peaks):
    """A run of six in one bank, placed in pass 0 where the buffer is full at the sixth."""
    start = (LOST_POINTER - 256) % 1024
    samples = list(range(LOST_POINTER, LOST_POINTER + LOST_LENGTH))
    for first in range(128, 256):
        arrivals = [(sample, sample % 1024, first + offset) for offset, sample in enumerate(samples)]
        if write_buffer(start, arrivals)[0] == samples[-1:]:
            break
    else:
        raise CaseError("lane_lost: no place in pass 0 where a run of six loses its last sample")
    lost = samples[-1]

    # the next segment's window ends with the run, and its list must show the word left unwritten
    count = LOST_POINTER + LOST_LENGTH
    plan = [(LOST_POINTER, start, 0), (count, (count - 256) % 1024, 37)]
    real, imag = bunch_signal(count, 52)
    for _ in range(4):
        lists, _ = play_timed(Lane(peaks), real, imag, plan, {lost})
        written, _ = play_timed(Lane(peaks), real, imag, plan)
        if written[1] != lists[1]:
            break
        real[lost], imag[lost] = -imag[lost], real[lost]
    else:
        raise CaseError("lane_lost: the lost sample does not change the list")
    write_timed_case(directory, real, imag, plan, [(0, first + LANE_BUNCH_LEAD, LOST_LENGTH, 1)], lists, [lost])

README = """\
Test cases
==========

Every file in this folder and below it is made by ``model/gen_cases.py`` from
the reference model in ``model/prach_model``. Do not edit them by hand. They
are rebuilt with ``python3 model/gen_cases.py``, and ``make cases-check``
compares them with a fresh generation.

The run folders hold the files of the testbench runs in the format of the
verification chapter ("Case files"). Every word is 32-bit lower-case hex on
its own line, and the first word of a file is its number of entries (a pair,
a sample of four beams, a triple or a report of two words each count as one
entry). The generator was run with ``PEAKS`` = {peaks}.

.. list-table::
   :header-rows: 1

   * - run
     - samples
     - occasions
     - reports
     - detections
     - dropped occasions
{rows}

``regs`` has register writes only, and ``overruns.hex`` with 1024 entries,
the samples that one lane loses at one sample per cycle in its overrun part,
by the window's start address. ``mbist`` has a BIST by ``mbist_en`` at
sample 256 and then one occasion whose window starts 204 samples before the new
sample 0, so its first segment reads history words that the BIST has left at 0.
A hard-limited tone on beam 2 saturates that lane's products. Beam 0 has root
138 there, the one even root that lane 0 meets in the cases. A second BIST by
``mbist_en`` follows at sample 1146, when 890 samples have been written, so
every write pointer rests on word 890 of bank 0. The next window again starts
204 samples before sample 0 and reads that word, which the BIST has left at 0,
and the last beam-2 sample before the BIST is a full-scale tone sample. In
``tracking`` a hard-limited tone on beam 0 over occasion 4 saturates lane 0's butterflies
and its Zadoff-Chu products, and the last occasion fills every lane's list with
detections. In occasion 3 beam 3 has a preamble at lag 128, on a quarter
boundary, and another at lag 191, so that the last power of that quarter rises.
``mbist_mid`` starts a BIST by ``CTRL.mbist_start`` 40 samples after segment 3
of its second occasion is due, and one by ``mbist_en`` 40 samples after the
last segment of its fifth occasion is due, while that segment runs. Both
occasions are abandoned. The generator allows the second BIST only 20 to 60
samples after the last segment is due, where the command has been issued and
the segment (about 78 samples) is still running, because the model does not
know the cycle of each command.

``ties`` is played at the end of ``regs``. It has weak noise on beam 0 alone and
``THRESHOLD`` 0, so that every candidate is listed and powers of noise peaks
can be equal. In repetition 0 lags 128 and 130 tie for the second list entry,
which lag 128 takes by the lower lag, so the detection at lag 130 has
``first_rep`` 3. A preamble at lag 127 is present from repetition 2 on.

``preamble`` gives each beam the preamble of TS 38.211, section 6.3.3.1, of its
own root ({preamble_roots}), repeated every 256 samples from lags {preamble_lags}
of the occasion's window, at about 4,400 rms on each part with noise of 300 rms.
Each segment's power at the preamble's lag lies between 2\\ :sup:`19` and
2\\ :sup:`20`, which the generator checks, so that bit 19 of a lag power is set
where the accumulator adds it. The model reports each preamble at its lag and
nothing else.

``bunched`` and ``bunched_sweep`` carry full-scale random samples and a
``timing.hex`` with the cycle of every sample, in which a beam sends several
samples in consecutive cycles while pass 0 reads the history. Every sample
arrives within 64 cycles of beam 0's sample of the same number. The windows
start 64 samples into a 128-sample block, where pass 0 reads the bank of these
samples in two consecutive cycles out of every four. Beam 3 of ``bunched``
has root 139, which acts as root 0, the only such root in the top's cases.
In ``bunched`` beam 2
sends three samples in consecutive cycles during the first segment's pass 0,
3, 32 and 61 cycles ahead of beam 0's, and stays 61 cycles ahead after them.
``bunched_sweep`` is played at the end of ``bunched``. Beam 0 keeps its
nominal pace of 29 or 30 cycles. Over the {sweep_segments} segments of its two
occasions, beams 1 to 3 each start {sweep_places} runs of two to five samples,
one every three cycles from {sweep_first} to {sweep_last} cycles after beam 0's
sample that completes a segment's input, each beam one cycle after the one
before, so that together they start a run in every cycle. The lengths rotate
with the start and between the beams, and a run that the alignment rule does
not allow at its place is shortened until it fits.

Cases for another ``PEAKS`` are written with ``python3 model/gen_cases.py
--peaks N --out DIR``, which gives ``workload`` and ``aligned`` only.
"""

LANE_README = """
Lane vectors
------------

``lane_vectors`` holds {segments} segments for unit tests of the engine and
the lane, at ``PEAKS`` = {peaks}. ``samples.hex`` is one beam's stream from
the lane's data-path reset, one word per sample. ``segments.hex`` has one
entry of six words per segment: the number of samples written before the
command, ``seg_start``, ``seg_offset``, ``cfg_root``, ``seg_first`` and
``seg_pick``. The segments are issued in file order, each after the previous
one has finished. ``peaks.hex`` holds the ``PEAKS`` candidate words of every
picking segment in the same order. Folder ``segNN`` holds the vectors of
segment *NN*:

.. list-table::
   :header-rows: 1

   * - file
     - entries
   * - ``command.hex``
     - ``seg_start``, ``seg_offset``, ``cfg_root``, ``seg_first``, ``seg_pick``
   * - ``history.hex``
     - the 1024 history words, by address, when the command is issued
   * - ``acc_in.hex``, ``acc_out.hex``
     - the 256 accumulator words before and after the segment
   * - ``pass0.hex`` to ``pass7.hex``
     - the 256 work-memory words, by address, after each pass
   * - ``outputs.hex``
     - the 256 pass-8 outputs as pairs (lag before the offset, *P*), for
       *b'* = 0 to 63 and, within a butterfly, in read order *i* = 0, 2, 1, 3
   * - ``peaks.hex``
     - the candidate words of a picking segment, none otherwise

Pass 8 writes the accumulator, not the work memory, so the work memory keeps
the pass-7 image. A first segment does not read ``acc_in.hex``. The segments
are {descriptions}.

``lane_workload`` and ``lane_bist`` have the same ``samples.hex``,
``segments.hex`` and ``peaks.hex`` for the lane bench. ``lane_workload`` has
two occasions of 12 repetitions back to back, with a segment every 128
samples and three preambles in each occasion, the strongest at lag 192 and
at lag 0. The second occasion has ``cfg_root`` 164, which acts as root 25.
``lane_bist`` starts after a memory BIST and a ``seg_clear``, and its two
segments start 204 samples before sample 0, so they read history words that
the March has left at 0.

``lane_saturation`` holds one window of 256 samples, a preamble of root
{saturation_root} hard-limited to full scale, and {saturation_segments} segments over it. Only the
first has ``seg_first``, every second one picks, and ``seg_offset``
alternates between {saturation_offset} and {saturation_next}, so the peak falls on accumulator lags
{saturation_lower} and {saturation_upper} in turn until both hold 2\\ :sup:`32` − 1. The candidate power
reaches its limit after about half the segments. The list then leads with
lag {saturation_upper} until the tie at the accumulator's limit puts lag {saturation_lower} first.

``lane_roots`` holds {root_windows} windows of 256 samples, each with a preamble of its
own root, built as TS 38.211, section 6.3.3.1 builds it, and one segment with
``seg_first`` and ``seg_pick``. The values of ``cfg_root`` are {roots}.
They set every bit of the root as given and as reduced modulo 139, and of
its phase step and first phase difference, to 0 in some window and to 1 in
another, and they include root 0 (as 139) and steps both odd and even. The
generator checks that the preamble leads every list at its own lag and that
a root with any one bit inverted gives another list.

``lane_ties`` holds sixteen such windows with root 1. In the first twelve a
preamble is split over the two lags of one quarter boundary (63 and 64, 127
and 128, 191 and 192, 255 and 0), and the weaker copy is scaled until the two
sums differ by exactly one with the lower sum even, on either side, or are
equal. The last four are quiet noise, whose strongest maxima have sums below
128 that differ by at most two, so their words carry power 0 and the lists
order them by sum and lag alone. Stepping the maxima in the order in which
the picker decides them, the generator checks that in one of these windows a
sum kept two too high in entry 1 of the list would change the list.

``lane_bunched`` and ``lane_lost`` also hold ``timing.hex``, which gives the
cycle of every sample after the first command as entries of four words: the
segment, the cycle after its command at which a run starts, the samples in
the run and the cycles from one sample to the next. The samples before the
first command come one every fourth cycle. ``lost.hex`` lists the samples
that the lane must lose, each with one ``seg_overrun`` pulse, and the model
leaves their history words unwritten. Every segment has ``seg_first`` and
``seg_pick`` and root {bunch_root}, over a preamble repeated through the stream
and strong noise.

``lane_bunched`` has {bunch_segments} segments. Pass 0 of each meets runs of 1 to 5
samples in consecutive cycles, one run every {bunch_spacing} cycles. The segment starts
are 0 or 64 modulo 128, so pass 0 reads each history bank either in every
other cycle or twice in a row. Over the segments of each kind, a run of 5
and a run of 3 in one bank start in every cycle from {bunch_lead} cycles before the first
read of pass 0 to its last read, and runs of 1, 2 and 4 in every third cycle. In {bunch_straddles} segments one of the runs
straddles a 128-sample block boundary instead, at places spread over pass 0,
the run lengths and the sample before which the boundary falls. Single samples every {fill_spacing} cycles
after pass 0 set the write pointer for the next segment's boundary. The
window of each segment holds the runs of the one before, and the generator
checks that the last sample of every run, left unwritten, changes the list
that reads it.

``lane_lost`` has a run of six samples in pass 0 of its first segment, at
the cycle where the write buffer is full when the sixth arrives, and a
second segment whose window ends with that run.
"""


def write_readme(directory, peaks, summaries, segments, saturation_segments=0, bunched=(0, 0)):
    rows = []
    for summary in summaries:
        rows.append(f"   * - ``{summary['name']}``\n     - {summary['samples']}\n     - {summary['occasions']}\n"
                    f"     - {summary['reports']}\n     - {summary['detections']}\n     - {summary['drops']}")
    descriptions = []
    index = 0
    for start, root, count, description in VECTOR_SEGMENTS:
        names = ", ".join(f"seg{number:02d}" for number in range(index, index + count))
        descriptions.append(f"{names} ({description}, start {start % 1024}, root {root})")
        index += count
    text = README.format(peaks=peaks, rows="\n".join(rows),
                         preamble_roots=", ".join(str(root) for root in PREAMBLE_ROOTS),
                         preamble_lags=", ".join(str(lag) for lag in PREAMBLE_LAGS),
                         sweep_segments=2 * SWEEP_OCCASIONS * SWEEP_REPS, sweep_places=SWEEP_PLACES,
                         sweep_first=COMMAND_DELAY + SWEEP_FIRST,
                         sweep_last=COMMAND_DELAY + SWEEP_FIRST + SWEEP_STEP * (SWEEP_PLACES - 1) + 2)
    if segments:
        lower = (SATURATION_LAG + SATURATION_OFFSET) % 256
        text += LANE_README.format(peaks=peaks, segments=segments, descriptions="; ".join(descriptions),
                                   saturation_root=SATURATION_ROOT, saturation_segments=saturation_segments,
                                   saturation_offset=SATURATION_OFFSET, saturation_next=SATURATION_OFFSET + 1,
                                   saturation_lower=lower, saturation_upper=(lower + 1) % 256,
                                   roots=", ".join(str(root) for root in ROOTS_AT_PINS),
                                   root_windows=len(ROOTS_AT_PINS), bunch_root=LANE_BUNCH_ROOT,
                                   bunch_segments=bunched[0], bunch_straddles=bunched[1], bunch_spacing=LANE_BUNCH_SPACING,
                                   bunch_lead=-LANE_BUNCH_FIRST, fill_spacing=LANE_BUNCH_FILL_SPACING)
    (directory / "README.rst").write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--peaks", type=int, help="write workload and aligned for this PEAKS")
    parser.add_argument("--out", type=Path, help="output folder (default tests/cases)")
    parser.add_argument("--only", nargs="*", help="write only these runs")
    arguments = parser.parse_args()

    if arguments.peaks is not None:
        if arguments.out is None:
            parser.error("--peaks needs --out")
        if not 2 <= arguments.peaks <= 8:
            parser.error("PEAKS must be 2 to 8")
        peaks = arguments.peaks
        builders = PEAKS_CASES
    else:
        peaks = default_peaks()
        builders = CASES
    if arguments.only:
        builders = [builder for builder in builders if builder.__name__ in arguments.only]
    output = arguments.out or ROOT / "tests" / "cases"

    summaries = []
    for builder in builders:
        summaries.append(write_case(builder(peaks), output / builder.__name__))
    segments = 0
    saturation_segments = 0
    bunched = (0, 0)
    if arguments.peaks is None and not arguments.only:
        segments = write_lane_vectors(output / "lane_vectors", peaks)
        lane_workload(output / "lane_workload", peaks)
        lane_bist(output / "lane_bist", peaks)
        saturation_segments = lane_saturation(output / "lane_saturation", peaks)
        lane_roots(output / "lane_roots", peaks)
        lane_ties(output / "lane_ties", peaks)
        bunched = lane_bunched(output / "lane_bunched", peaks)
        lane_lost(output / "lane_lost", peaks)
    write_readme(output, peaks, summaries, segments, saturation_segments, bunched)


if __name__ == "__main__":
    try:
        main()
    except CaseError as error:
        sys.exit(f"gen_cases: {error}")
