import math

WORD_NS = 20.0 / 3.0
LEAD_IN_WORDS = 1664
TAIL_WORDS = 2048
MIN_LEAD_IN_WORDS = 128
MIN_TAIL_WORDS = 2048

# what the testbench guarantees
INITIAL_READY_NS = 4000.0
QSPI_WRITE_NS = 2000.0
HOST_ACCESS_NS = 1400.0
FIRST_CYCLE_SLACK_NS = 3000.0
QSPI_WORD_NS = 512.0
DRIFT_PPM = 300.0
DRIFT_FLOOR_WORDS = 16

# device recovery bounds
CORE_CYCLE_NS = 1000.0 / 93.75
SWEEP_NS = 1025 * CORE_CYCLE_NS
REJOIN_MARGIN_NS = 4000.0
CORE_RESET_RECOVERY_NS = 21000.0
TX_RELOCK_NS = 10000.0
TRAINING_WORDS = 64 * 16 + 16
TRAINING_NS = TRAINING_WORDS * WORD_NS

# loss windows and deadlines
REQUEST_DEADLINE_NS = 3000.0
DATA_DRAIN_NS = 12000.0
REQUEST_DRAIN_NS = 3500.0
TABLE_SETTLE_NS = 2000.0
LOOKUP_NS = 2000.0
WRITE_SLACK_NS = 1000.0
STOP_WINDOW_WORDS = 32
MIN_STOP_WORDS = 160
GOOD_RUN_SEGMENTS = 64
DEFAULT_CRC_ERROR_LIMIT = 8

# staging room that a transmit stall may use before the segment fifo can fill
STAGING_BYTES = 32768
STAGING_HELD_BYTES = 8 * 1768 + 8 * 256 + 256
STAGING_HEADER_ROOM = 2 * 256
REQUESTS_BEFORE_LANE_STOP = 22 + 103
SEGMENT_QUEUE = 64
FIFO_ENTRIES_FREE = 512 - 40


def ns_of(word):
    return word * WORD_NS


def word_of(time_ns):
    return int(math.floor(time_ns / WORD_NS))


def margin_words(word):
    return DRIFT_FLOOR_WORDS + int(math.ceil(word * DRIFT_PPM * 1e-6))


def margin_ns(time_ns):
    return margin_words(word_of(time_ns)) * WORD_NS
