from .engine import correlate, read_addresses, read_after_read_gap
from .lane import Lane, run_segment
from .picker import pick
from .orderer import merge
from .reports import Report, ReportQueue, unpack_report
from .tracker import Tracker
from .top import ModelError, TopModel
