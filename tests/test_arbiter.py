import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from tenorite_model.arbiter import GAP_WINDOW, Arbiter, arbitrate, session_newer  # noqa: E402
from tenorite_model.feed import Message  # noqa: E402

A, B = 0, 1


def msgs(*numbers, session=1):
    return [Message(kind=0, chan_seq=n, session=session) for n in numbers]


def passed(arbiter):
    return [m.chan_seq for m in arbiter.passed()]


def test_in_order_with_duplicates():
    arbiter = arbitrate([("frame", 10, A, msgs(1, 2, 3)), ("frame", 30, B, msgs(1, 2, 3)),
                         ("frame", 40, A, msgs(4)), ("frame", 41, A, msgs(4)),
                         ("frame", 50, B, msgs(4, 5)), ("frame", 60, A, msgs(5))])
    assert passed(arbiter) == [1, 2, 3, 4, 5]
    assert [m.feed for m in arbiter.passed()] == [A, A, A, A, B]
    assert arbiter.counters["duplicates_b"] == 4 and arbiter.counters["duplicates_a"] == 2
    assert arbiter.counters["unrecovered"] == 0


def test_loss_on_one_feed_recovered_from_the_other():
    arbiter = arbitrate([("frame", 10, A, msgs(1, 2)), ("frame", 20, B, msgs(1, 2)),
                         ("frame", 100, A, msgs(5, 6)), ("frame", 300, B, msgs(3, 4)),
                         ("frame", 400, B, msgs(5, 6))])
    assert passed(arbiter) == [1, 2, 3, 4, 5, 6]
    assert arbiter.counters["gap_waits"] == 1 and arbiter.counters["unrecovered"] == 0
    assert [t for kind, t, m in arbiter.output if m.chan_seq == 3] == [300]


def test_loss_on_both_feeds_moves_to_lower_head():
    arbiter = arbitrate([("frame", 10, A, msgs(1, 2)), ("frame", 20, B, msgs(1, 2)),
                         ("frame", 100, A, msgs(6, 7)), ("frame", 150, B, msgs(5, 6, 7))])
    assert passed(arbiter) == [1, 2, 5, 6, 7]
    assert arbiter.counters["unrecovered"] == 1
    assert [t for kind, t, m in arbiter.output if m.chan_seq == 5] == [150]


def test_wait_times_out_after_the_window():
    arbiter = Arbiter()
    arbiter.deliver(0, A, msgs(1))
    arbiter.deliver(5, B, msgs(1))
    arbiter.deliver(100, A, msgs(3))
    arbiter.advance(100 + GAP_WINDOW - 1)
    assert passed(arbiter) == [1]
    arbiter.advance(100 + GAP_WINDOW)
    assert passed(arbiter) == [1, 3]
    assert arbiter.output[-1][1] == 100 + GAP_WINDOW
    assert arbiter.counters["timeouts"] == 1 and arbiter.timed_out == [False, True]


def test_silent_feed_costs_one_window():
    events = [("frame", 0, A, msgs(1)), ("frame", 5, B, msgs(1))]
    events += [("frame", 100, A, msgs(3)), ("frame", 1000 + 940, A, msgs(5))]
    events += [("frame", 4000 + 940 * k, A, msgs(6 + 2 * k)) for k in range(5)]
    arbiter = arbitrate(events)
    assert passed(arbiter) == [1, 3, 5] + [6 + 2 * k for k in range(5)]
    assert arbiter.counters["timeouts"] == 1 and arbiter.counters["gap_waits"] == 1
    times = {m.chan_seq: t for kind, t, m in arbiter.output}
    assert times[3] == 100 + GAP_WINDOW
    assert all(times[6 + 2 * k] == 4000 + 940 * k for k in range(5))


def test_trailing_feed_rejoins_after_timeout():
    # b times out, comes back 500 cycles behind a: every b message is a duplicate
    events = [("frame", 0, A, msgs(1)), ("frame", 5, B, msgs(1)), ("frame", 100, A, msgs(3))]
    for k in range(4, 40):
        events.append(("frame", 3000 + 200 * k, A, msgs(k)))
        events.append(("frame", 3500 + 200 * k, B, msgs(k)))
    events.append(("frame", 3000 + 200 * 41, A, msgs(41)))
    events.append(("frame", 3500 + 200 * 40, B, msgs(40)))
    events.append(("frame", 3500 + 200 * 41, B, msgs(41)))
    arbiter = arbitrate(events)
    assert passed(arbiter) == [1, 3] + list(range(4, 42))
    assert arbiter.counters["timeouts"] == 1
    assert arbiter.counters["unrecovered"] == 1
    times = {m.chan_seq: (t, m.feed) for kind, t, m in arbiter.output}
    assert times[40] == (3500 + 200 * 40, B)


def test_trailing_feed_below_the_old_expected_stays_excluded():
    # b delivers only numbers that are older than e one window ago: not waited for
    events = [("frame", 0, A, msgs(1)), ("frame", 5, B, msgs(1)), ("frame", 100, A, msgs(3))]
    events += [("frame", 3000 + 10 * k, A, msgs(k)) for k in range(4, 200)]
    events += [("frame", 5200, B, msgs(4))]
    events += [("frame", 6000, A, msgs(201))]
    arbiter = arbitrate(events)
    assert arbiter.timed_out[B]
    times = {m.chan_seq: t for kind, t, m in arbiter.output}
    assert times[201] == 6000


def test_link_down_is_not_waited_for():
    arbiter = Arbiter()
    arbiter.deliver(0, A, msgs(1))
    arbiter.link(10, B, False)
    arbiter.deliver(100, A, msgs(3))
    assert passed(arbiter) == [1, 3] and arbiter.counters["gap_waits"] == 0
    assert not arbiter.deliver(120, B, msgs(4))
    assert arbiter.counters["dropped_down"] == 1


def test_session_change_under_skew():
    events = [("frame", 0, A, msgs(40_000_000, 40_000_001)),
              ("frame", 10, B, msgs(40_000_000)),
              ("frame", 100, A, msgs(1, 2, session=2)),
              ("frame", 400, B, msgs(40_000_001)),
              ("frame", 410, B, msgs(1, 2, session=2)),
              ("frame", 500, A, msgs(3, session=2))]
    arbiter = arbitrate(events)
    assert passed(arbiter) == [40_000_000, 40_000_001, 1, 2, 3]
    assert [e[2] for e in arbiter.output if e[0] == "restart"] == [2]
    assert arbiter.counters["old_session"] == 1
    assert arbiter.counters["session_restarts"] == 1


def test_session_numbers_wrap():
    assert session_newer(0, 0xFFFF) and not session_newer(0xFFFF, 0) and not session_newer(3, 3)


def test_fifo_overflow_drops_whole_frame():
    arbiter = Arbiter()
    arbiter.deliver(0, A, msgs(1))
    arbiter.deliver(5, B, msgs(1))
    arbiter.deliver(10, A, msgs(*range(3, 48)))
    arbiter.deliver(20, A, msgs(*range(48, 93)))
    arbiter.deliver(30, A, msgs(*range(93, 138)))
    assert arbiter.deliver(40, A, msgs(*range(138, 183))) is False
    assert len(arbiter.fifo[A]) == 135 and arbiter.counters["overflow_a"] == 1
