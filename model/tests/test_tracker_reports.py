from prach_model.reports import Report, ReportQueue, empty_report, unpack_report
from prach_model.tracker import Record, Tracker, record_index


def test_record_index():
    assert record_index(0, 0) == 0
    assert record_index(0, 131) == 32
    assert record_index(3, 255) == 255
    assert record_index(2, 4) == 129


def test_new_then_hits():
    tracker = Tracker()
    first = tracker.update(1, 120, 700, 0)
    assert (first.hits, first.lag_change, first.new) == (1, 0, True)
    # a second detection in the same record sees the first one
    second = tracker.update(1, 123, 300, 0)
    assert (second.hits, second.lag_change, second.new) == (2, 3, False)
    third = tracker.update(1, 120, 650, 1)
    assert (third.hits, third.lag_change, third.new) == (3, 253, False)
    other_lane = tracker.update(2, 120, 650, 1)
    assert other_lane.new
    tracker.clear()
    assert tracker.update(1, 121, 5, 2).new


def test_hits_saturate():
    tracker = Tracker()
    for occasion in range(300):
        update = tracker.update(0, 64, 10, occasion)
    assert update.hits == 255
    assert tracker.records[record_index(0, 64)].occasion == 299 & 0xFF


def test_record_word():
    record = Record(True, 0x81, 0xABCDEF, 0x12, 0x34)
    assert record.word() == (1 << 63) | (0x81 << 55) | (0xABCDEF << 31) | (0x12 << 23) | (0x34 << 15)
    assert record.word() & 0x7FFF == 0


def test_report_word():
    report = Report(beam=2, lag=0x9A, power=0x123456, first_repetition=11, hits=0xFF, lag_change=0xFD,
                    new=False, last=True, occasion=0x42)
    word = report.word()
    assert word >> 62 == 2
    assert word >> 54 & 0xFF == 0x9A
    assert word >> 30 & 0xFFFFFF == 0x123456
    assert word >> 26 & 0xF == 11
    assert word >> 18 & 0xFF == 0xFF
    assert word >> 10 & 0xFF == 0xFD
    assert word >> 8 & 3 == 1
    assert word & 0xFF == 0x42
    assert word == 0xA684_8D15_AFFF_F542
    assert unpack_report(word) == report
    assert Report(new=True).word() == 1 << 9


def test_empty_report():
    assert empty_report(7).word() == 0x107
    assert empty_report(256 + 3).word() == 0x103


def test_queue_drops_whole_occasions():
    queue = ReportQueue(4)
    queue.set_ready(False)
    assert queue.offer(list(range(8)))
    assert queue.offer(list(range(8, 18)))
    # 16 in the queue and 2 in the skid buffer: nothing more fits
    assert not queue.offer([99])
    assert queue.drop_count == 1
    assert len(queue.held) == 18
    queue.set_ready(True)
    assert queue.delivered == list(range(18))
    assert queue.offer([100, 101])
    assert queue.delivered[-2:] == [100, 101]


def test_queue_room_counts_the_skid_buffer():
    queue = ReportQueue(2)
    queue.set_ready(False)
    assert queue.offer([1, 2, 3])
    # two of the three have moved on to the skid buffer
    assert not queue.offer(list(range(10, 18)))
    assert queue.offer(list(range(10, 17)))
    assert not queue.offer([20])
    assert queue.drop_count == 2
    queue.clear()
    assert queue.held == [] and queue.drop_count == 0
