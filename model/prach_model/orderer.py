from dataclasses import dataclass

from .arithmetic import circular_distance
from .picker import word_lag, word_power

LANES = 4


@dataclass
class Detection:
    lane: int
    lag: int
    power: int
    position: int
    first_repetition: int


def ordering_address(repetition, lane, position, peaks):
    return repetition * LANES * peaks + lane * peaks + position


def ordering_image(lists, peaks):
    """The 512-word ordering memory after the candidates of lists are written."""
    memory = [0] * 512
    for repetition, lane_lists in enumerate(lists):
        for lane, words in enumerate(lane_lists):
            for position, word in enumerate(words):
                memory[ordering_address(repetition, lane, position, peaks)] = word
    return memory


def merge(lists, threshold, peaks):
    """lists[repetition][lane] holds the PEAKS words of that lane's list."""
    last = lists[-1]
    final = []
    for lane in range(LANES):
        for position in range(peaks):
            word = last[lane][position]
            if word_power(word) > threshold:
                final.append((lane, position, word))
    final.sort(key=lambda entry: (-word_power(entry[2]), entry[0], entry[1]))

    accepted = []
    for lane, position, word in final:
        lag = word_lag(word)
        if any(other.lane != lane and circular_distance(other.lag, lag) <= 1 for other in accepted):
            continue
        accepted.append(Detection(lane, lag, word_power(word), position,
                                  first_repetition(lists, lane, lag)))
    return accepted


def first_repetition(lists, lane, lag):
    for repetition, lane_lists in enumerate(lists):
        for word in lane_lists[lane]:
            if word != 0 and circular_distance(word_lag(word), lag) <= 1:
                return repetition
    raise AssertionError("a final candidate must appear in its own list")
