from splitter_model import timing
from splitter_model.schedule import Timeline

# back-to-back request frames at the full rate, the interface's worst backlog
ARRIVAL_NS = 1000.0 / 192.5
TRAINING_WRITE_NS = 20000


def full_rate_deadlines():
    timeline = Timeline([{"time_ns": TRAINING_WRITE_NS, "kind": "register_write", "address": 4, "data": 1}],
                        200000)
    pause = timeline.disruptions[-1]
    first = pause.ready - timing.TRAINING_NS
    times = [first + n * ARRIVAL_NS for n in range(int(25000.0 / ARRIVAL_NS))]
    return pause, times, timeline.deadlines(times)


def test_requests_behind_a_training_wait_for_the_backlog_ahead():
    pause, times, deadlines = full_rate_deadlines()
    assert pause.kind == "tx_control"
    queued = [time for time in times if time < pause.ready]
    assert 1334 <= len(queued) <= 1335

    # the last request queued by the training leaves 4.4 us after it ends
    last = queued[-1]
    wait = deadlines[last] - timing.REQUEST_DEADLINE_NS - (pause.ready - last) - timing.margin_ns(last)
    assert abs(wait - len(queued) * timing.REQUEST_LEAVE_NS) < 1.0

    # a request just after the training still waits for that backlog
    after = next(time for time in times if time >= pause.ready)
    assert deadlines[after] > timing.REQUEST_DEADLINE_NS + 4400


def test_the_three_microsecond_limit_returns_after_the_backlog():
    pause, times, deadlines = full_rate_deadlines()
    late = [time for time in times if time > pause.ready + timing.BACKLOG_NS + 1000.0]
    assert late and all(deadlines[time] == timing.REQUEST_DEADLINE_NS for time in late)

    timeline = Timeline([{"time_ns": TRAINING_WRITE_NS, "kind": "register_write", "address": 4, "data": 1}],
                        200000)
    early = [TRAINING_WRITE_NS - 8000.0 + n * ARRIVAL_NS for n in range(200)]
    assert set(timeline.deadlines(early).values()) == {timing.REQUEST_DEADLINE_NS}


def test_a_training_with_no_request_waiting_leaves_the_limit_alone():
    timeline = Timeline([{"time_ns": TRAINING_WRITE_NS, "kind": "register_write", "address": 4, "data": 1}],
                        200000)
    pause = timeline.disruptions[-1]
    times = [pause.ready + 100.0 + n * ARRIVAL_NS for n in range(1000)]
    assert set(timeline.deadlines(times).values()) == {timing.REQUEST_DEADLINE_NS}
