from dataclasses import dataclass

RECORDS = 256
HITS_MAX = 255


@dataclass
class Record:
    valid: bool = False
    lag: int = 0
    power: int = 0
    occasion: int = 0
    hits: int = 0

    def word(self):
        return (int(self.valid) << 63 | (self.lag & 0xFF) << 55 | (self.power & 0xFFFFFF) << 31
                | (self.occasion & 0xFF) << 23 | (self.hits & 0xFF) << 15)


@dataclass
class Update:
    hits: int
    lag_change: int
    new: bool


def record_index(lane, lag):
    return (lane & 3) << 6 | (lag >> 2) & 0x3F


class Tracker:
    def __init__(self):
        self.records = [Record() for _ in range(RECORDS)]

    def clear(self):
        self.records = [Record() for _ in range(RECORDS)]

    def update(self, lane, lag, power, occasion):
        record = self.records[record_index(lane, lag)]
        if record.valid:
            result = Update(min(record.hits + 1, HITS_MAX), (lag - record.lag) % 256, False)
        else:
            result = Update(1, 0, True)
        self.records[record_index(lane, lag)] = Record(True, lag, power, occasion & 0xFF, result.hits)
        return result
