from dataclasses import dataclass, field

import numpy as np

from .arithmetic import sign_extend
from .lane import Lane
from .orderer import LANES, merge
from .reports import Report, ReportQueue, empty_report
from .tracker import Tracker

MAX_REPETITIONS = 12
WINDOW_MODULUS = 1 << 24
SEGMENT_SPACING = 128
SEGMENT_LENGTH = 256

# sample-time stand-ins for points that the model cannot place exactly
MERGE_DELAY = 100
OCCASION_TAIL = 150
GUARD = 200

EVENT_BIST_REGISTER = 1
EVENT_BIST_PIN = 2
EVENT_CORE_RESET = 3
EVENT_READY_LOW = 4
EVENT_READY_HIGH = 5
EVENT_STREAM_STOP = 6

ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
OCC_CFG = 0x000C
OCC_OFFSET = 0x0010
THRESHOLD = 0x0014
ROOTS = 0x0018
OCC_COUNT = 0x0020
WINDOW_START = 0x0024
DROP_COUNT = 0x0028
SAMPLE_DROPS = 0x002C
OVERRUNS = 0x0030
SEG_CYCLES = 0x0034
MBIST_FAIL = 0x0038
MBIST_CYCLES = 0x003C

# address: (reset value, writable bits)
WRITABLE = {
    CTRL: (0x0000_0000, 0x0000_0001),
    OCC_CFG: (0x0000_0004, 0x0000_03FF),
    OCC_OFFSET: (0x0000_0100, 0x0000_FFFF),
    THRESHOLD: (0x0000_0100, 0x00FF_FFFF),
    ROOTS: (0x0403_0201, 0xFFFF_FFFF),
}
CLEAR_ON_WRITE = (DROP_COUNT, SAMPLE_DROPS, OVERRUNS, SEG_CYCLES)
ID_VALUE = 0x5052_4143


class ModelError(Exception):
    """The stimulus depends on timing that the sample-time model cannot know."""


def effective_repetitions(reps):
    return 1 if reps == 0 else min(reps, MAX_REPETITIONS)


def window_start(count, offset, delay, drift, lead):
    total = (delay & 0xFFFFFF) * 64 + sign_extend(drift, 16) * lead
    return count + offset + total // 1024 - 128


@dataclass
class Occasion:
    number: int
    strobe: int
    count: int
    window: int
    repetitions: int
    roots: list
    origin: int
    lists: list = field(default_factory=list)
    next_segment: int = 0
    merged: bool = False
    abandoned: bool = False
    detections: list = field(default_factory=list)
    reports: list = field(default_factory=list)
    queued: bool = False
    threshold: int = 0

    def due(self, segment):
        return self.origin + self.window + SEGMENT_SPACING * segment + SEGMENT_LENGTH

    @property
    def segments(self):
        return 2 * self.repetitions

    @property
    def last_due(self):
        return self.due(self.segments - 1)

    @property
    def merge_position(self):
        return self.last_due + MERGE_DELAY

    @property
    def end_position(self):
        return self.merge_position + OCCASION_TAIL


@dataclass
class RunResult:
    reports: list
    occasions: list
    drop_count: int
    registers: dict


class TopModel:
    def __init__(self, peaks=4, keep_segments=False):
        self.peaks = peaks
        self.keep_segments = keep_segments
        self.queue = ReportQueue(peaks)
        self.tracker = Tracker()
        self.lanes = [Lane(peaks) for _ in range(LANES)]
        self.registers = {}
        self.reset_registers()
        self.origin = 0
        self.history_known = False
        self.period_counter = 0
        self.occasion_number = 0
        self.occasion = None
        self.occasions = []
        self.segment_log = []

    # registers
    def reset_registers(self):
        self.registers = {address: reset for address, (reset, _) in WRITABLE.items()}

    def write_register(self, address, data, position=None):
        address &= 0xFFFC
        if address == CTRL and data & 2:
            if position is None:
                raise ModelError("CTRL.mbist_start written outside the stream")
            self.bist(position)
        if address in WRITABLE:
            self.registers[address] = data & WRITABLE[address][1]
        elif address == DROP_COUNT:
            self.queue.drop_count = 0

    def read_register(self, address):
        address &= 0xFFFC
        if address == ID:
            return ID_VALUE
        if address in WRITABLE:
            return self.registers[address]
        if address == OCC_COUNT:
            return self.occasion_number
        if address == DROP_COUNT:
            return self.queue.drop_count
        if address == WINDOW_START:
            return self.occasions[-1].window % WINDOW_MODULUS if self.occasions else 0
        return 0

    def apply_config(self, config):
        for address, data in config:
            if (address & 0xFFFC) == CTRL and data & 2:
                raise ModelError("config must not start a BIST")
            self.write_register(address, data)

    # data path
    def data_path_reset(self, position):
        self.origin = position
        for lane in self.lanes:
            lane.clear()
        self.period_counter = 0
        self.occasion_number = 0
        self.tracker.clear()
        self.occasion = None

    def abandon(self, position, reason):
        occasion = self.occasion
        if occasion is None:
            return
        if occasion.merged or position > occasion.last_due - GUARD:
            raise ModelError(f"{reason} at sample {position} is within {GUARD} samples of the end of "
                             f"occasion {occasion.number} (last segment due at {occasion.last_due})")
        occasion.abandoned = True
        self.occasion = None

    def bist(self, position):
        self.abandon(position, "BIST")
        self.data_path_reset(position)
        # March C- ends by reading 0 from every word, so the banks hold 0 after it
        for lane in self.lanes:
            lane.fill(0)
        self.history_known = True

    def core_reset(self, position, config):
        if self.queue.held:
            raise ModelError(f"core reset at sample {position} with {len(self.queue.held)} reports queued")
        self.abandon(position, "core reset")
        self.reset_registers()
        self.queue.clear()
        self.data_path_reset(position)
        self.apply_config(config)

    def strobe(self, position, delay, drift):
        registers = self.registers
        period = ((registers[OCC_CFG] >> 4) & 0xF) + 1
        starts = bool(registers[CTRL] & 1) and self.occasion is None and self.period_counter == 0
        self.period_counter = (self.period_counter + 1) % period
        if not starts:
            return
        configuration = registers[OCC_CFG]
        count = position - self.origin
        window = window_start(count, registers[OCC_OFFSET], delay, drift, (configuration >> 8) & 3)
        repetitions = effective_repetitions(configuration & 0xF)
        if window + SEGMENT_LENGTH <= count:
            raise ModelError(f"window {window} of the strobe at sample {position} is not ahead of the "
                             f"sample count {count}, so segment issue times are not exact")
        if window < 0 and not self.history_known:
            raise ModelError(f"window {window} of the strobe at sample {position} reaches history words "
                             f"that no sample or BIST has written")
        if window + SEGMENT_SPACING * (2 * repetitions - 1) + SEGMENT_LENGTH >= WINDOW_MODULUS:
            raise ModelError("window wraps the 24-bit sample count")
        roots = [(registers[ROOTS] >> (8 * lane)) & 0xFF for lane in range(LANES)]
        self.occasion = Occasion(self.occasion_number, position, count, window, repetitions, roots,
                                 self.origin)
        self.occasions.append(self.occasion)
        self.occasion_number = (self.occasion_number + 1) % 256

    def issue_segment(self):
        occasion = self.occasion
        segment = occasion.next_segment
        start = (occasion.window + SEGMENT_SPACING * segment) % 1024
        offset = SEGMENT_SPACING * (segment % 2)
        first = segment == 0
        picking = segment % 2 == 1
        words = []
        for lane_index, lane in enumerate(self.lanes):
            result = lane.segment(start, offset, occasion.roots[lane_index], first, picking)
            if self.keep_segments:
                self.segment_log.append((occasion.number, segment, lane_index, start, offset, result))
            if picking:
                words.append(result.candidates)
        if picking:
            occasion.lists.append(words)
        occasion.next_segment += 1

    def merge_occasion(self):
        occasion = self.occasion
        occasion.threshold = self.registers[THRESHOLD]
        occasion.detections = merge(occasion.lists, occasion.threshold, self.peaks)
        reports = []
        for detection in occasion.detections:
            update = self.tracker.update(detection.lane, detection.lag, detection.power, occasion.number)
            reports.append(Report(beam=detection.lane, lag=detection.lag, power=detection.power,
                                  first_repetition=detection.first_repetition, hits=update.hits,
                                  lag_change=update.lag_change, new=update.new, occasion=occasion.number))
        if reports:
            reports[-1].last = True
        else:
            reports.append(empty_report(occasion.number))
        occasion.reports = reports
        occasion.queued = self.queue.offer([report.word() for report in reports])
        occasion.merged = True

    def next_dynamic(self):
        occasion = self.occasion
        if occasion is None:
            return None
        if occasion.next_segment < occasion.segments:
            return occasion.due(occasion.next_segment), "segment"
        if not occasion.merged:
            return occasion.merge_position, "merge"
        return occasion.end_position, "end"

    # run
    def run(self, samples_real, samples_imag, slots, events, config, writes=()):
        samples_real = np.asarray(samples_real, dtype=np.int64)
        samples_imag = np.asarray(samples_imag, dtype=np.int64)
        count = samples_real.shape[0]
        actions = []
        for order, (position, code) in enumerate(events):
            actions.append((position, 0, order, "event", code))
        for order, (position, address, data) in enumerate(writes):
            actions.append((position, 1, order, "write", (address, data)))
        for order, (position, delay, drift) in enumerate(slots):
            actions.append((position, 2, order, "slot", (delay, drift)))
        actions.sort(key=lambda action: action[:3])
        for action in actions:
            if not 0 <= action[0] <= count:
                raise ModelError(f"{action[3]} at sample {action[0]} is outside the {count} samples")

        self.apply_config(config)
        fed = 0
        index = 0
        while True:
            dynamic = self.next_dynamic()
            file_position = actions[index][0] if index < len(actions) else None
            if dynamic is None and file_position is None:
                break
            if dynamic is not None and (file_position is None or dynamic[0] <= file_position):
                position, kind = dynamic
                if position > count - (GUARD if kind == "end" else 0):
                    raise ModelError(f"occasion {self.occasion.number} does not finish at least {GUARD} "
                                     f"samples before the end of the samples ({count})")
            else:
                position, _, _, kind, payload = actions[index]
                index += 1
            for lane_index, lane in enumerate(self.lanes):
                lane.write(samples_real[fed:position, lane_index], samples_imag[fed:position, lane_index])
            fed = max(fed, position)

            if kind == "segment":
                self.issue_segment()
            elif kind == "merge":
                self.merge_occasion()
            elif kind == "end":
                self.occasion = None
            elif kind == "slot":
                self.strobe(position, *payload)
            elif kind == "write":
                self.write_register(*payload, position=position)
            elif payload in (EVENT_BIST_REGISTER, EVENT_BIST_PIN):
                self.bist(position)
            elif payload == EVENT_CORE_RESET:
                self.core_reset(position, config)
            elif payload == EVENT_READY_LOW:
                self.queue.set_ready(False)
            elif payload == EVENT_READY_HIGH:
                self.queue.set_ready(True)
            elif payload != EVENT_STREAM_STOP:
                raise ModelError(f"unknown event code {payload}")

        self.check_guards(actions)
        if self.queue.held:
            raise ModelError(f"{len(self.queue.held)} reports are still held at the end of the samples")
        return RunResult(list(self.queue.delivered), self.occasions, self.queue.drop_count,
                         dict(self.registers))

    def check_guards(self, actions):
        points = []
        for occasion in self.occasions:
            if occasion.abandoned:
                continue
            points.append((occasion.last_due, f"occasion {occasion.number} last segment due"))
            points.append((occasion.merge_position, f"occasion {occasion.number} merge start"))
            points.append((occasion.end_position, f"occasion {occasion.number} end"))
        resets = [action[0] for action in actions
                  if action[3] == "event" and action[4] in (EVENT_BIST_REGISTER, EVENT_BIST_PIN, EVENT_CORE_RESET)]
        for position, _, _, kind, payload in actions:
            for point, name in points:
                if abs(position - point) < GUARD:
                    raise ModelError(f"{kind} {payload} at sample {position} is within {GUARD} samples of "
                                     f"the {name} at {point}")
            # the bench finishes a BIST or reset before it plays the samples after it
            if kind == "slot":
                for reset in resets:
                    if 0 <= reset - position < GUARD:
                        raise ModelError(f"slot strobe at sample {position} is within {GUARD} samples of "
                                         f"the BIST or reset at {reset}")
