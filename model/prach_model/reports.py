from dataclasses import dataclass


@dataclass
class Report:
    beam: int = 0
    lag: int = 0
    power: int = 0
    first_repetition: int = 0
    hits: int = 0
    lag_change: int = 0
    new: bool = False
    last: bool = False
    occasion: int = 0

    def word(self):
        return ((self.beam & 3) << 62 | (self.lag & 0xFF) << 54 | (self.power & 0xFFFFFF) << 30
                | (self.first_repetition & 0xF) << 26 | (self.hits & 0xFF) << 18
                | (self.lag_change & 0xFF) << 10 | int(self.new) << 9 | int(self.last) << 8
                | (self.occasion & 0xFF))


def unpack_report(word):
    return Report(beam=word >> 62 & 3, lag=word >> 54 & 0xFF, power=word >> 30 & 0xFFFFFF,
                  first_repetition=word >> 26 & 0xF, hits=word >> 18 & 0xFF,
                  lag_change=word >> 10 & 0xFF, new=bool(word >> 9 & 1), last=bool(word >> 8 & 1),
                  occasion=word & 0xFF)


def empty_report(occasion):
    return Report(last=True, occasion=occasion & 0xFF)


SKID_ENTRIES = 2


class ReportQueue:
    """Report queue of 4 * PEAKS words and the two-entry skid buffer behind it.

    Words move on to the skid buffer at once, and leave it at once while
    rpt_ready is high, so only the whole-occasion admission needs modelling.
    """

    def __init__(self, peaks):
        self.capacity = 4 * peaks
        self.held = []
        self.delivered = []
        self.ready = True
        self.drop_count = 0

    def clear(self):
        self.held = []
        self.drop_count = 0

    def offer(self, words):
        in_queue = max(len(self.held) - SKID_ENTRIES, 0)
        if in_queue + len(words) > self.capacity:
            self.drop_count = min(self.drop_count + 1, 0xFFFF)
            return False
        self.held.extend(words)
        self.drain()
        return True

    def set_ready(self, ready):
        self.ready = ready
        self.drain()

    def drain(self):
        if self.ready:
            self.delivered.extend(self.held)
            self.held = []
