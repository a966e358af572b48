from prach_model.orderer import first_repetition, merge, ordering_address, ordering_image


def word(lag, power):
    return (lag << 24) | power


def lists_of(final, earlier=()):
    """final[lane] is a list of words; padded to PEAKS = 4 with zeros."""
    def pad(lanes):
        return [list(words) + [0] * (4 - len(words)) for words in lanes]
    return [pad(lanes) for lanes in earlier] + [pad(final)]


def summary(detections):
    return [(detection.lane, detection.lag, detection.power) for detection in detections]


def test_threshold_is_strict():
    lists = lists_of([[word(10, 500)], [word(50, 501)], [], []])
    assert summary(merge(lists, 500, 4)) == [(1, 50, 501)]


def test_order_power_lane_position():
    lists = lists_of([[word(10, 700), word(90, 900)], [word(30, 900)], [word(60, 700)], [word(120, 900)]])
    assert summary(merge(lists, 0, 4)) == [(0, 90, 900), (1, 30, 900), (3, 120, 900), (0, 10, 700),
                                           (2, 60, 700)]


def test_cross_lane_suppression():
    lists = lists_of([[word(100, 900), word(101, 300)], [word(101, 800), word(0, 700)], [word(99, 850)],
                      [word(103, 600), word(255, 650)]])
    result = summary(merge(lists, 0, 4))
    # lags 99 and 101 of other lanes fall at distance 1 from lag 100, and 255 is next to 0 across the
    # wrap, while lane 0 keeps both of its own and lag 103 is two away from 101
    assert result == [(0, 100, 900), (1, 0, 700), (3, 103, 600), (0, 101, 300)]


def test_suppressed_candidate_does_not_suppress():
    lists = lists_of([[word(10, 900)], [word(11, 800)], [word(12, 700)], []])
    assert summary(merge(lists, 0, 4)) == [(0, 10, 900), (2, 12, 700)]


def test_first_repetition():
    earlier = [
        [[word(50, 5)], [], [], []],
        [[word(40, 5)], [word(77, 9)], [], []],
        [[word(41, 8)], [], [], []],
    ]
    lists = lists_of([[word(40, 900)], [word(78, 900)], [], []], earlier)
    detections = merge(lists, 0, 4)
    assert [(detection.lane, detection.first_repetition) for detection in detections] == [(0, 1), (1, 1)]
    # zero words are never matched, even for lag 0
    lists = lists_of([[word(0, 900)]], [[[], [], [], []]])
    assert first_repetition(lists, 0, 0) == 1
    assert first_repetition(lists_of([[word(1, 900)]], [[[word(255, 3)], [], [], []]]), 0, 1) == 1


def test_ordering_address():
    assert ordering_address(0, 0, 0, 4) == 0
    assert ordering_address(0, 3, 3, 4) == 15
    assert ordering_address(11, 3, 7, 8) == 383
    assert ordering_address(2, 1, 1, 2) == 19


def test_ordering_image():
    lists = [[[word(lane, repetition) for _ in range(8)] for lane in range(4)] for repetition in range(12)]
    memory = ordering_image(lists, 8)
    assert memory[383] == word(3, 11)
    assert memory[32 + 8 + 1] == word(1, 1)
    assert memory[32 * 2] == word(0, 2)
