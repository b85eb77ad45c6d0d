import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from tenorite_model.scheduler import TOKEN_PERIOD, Scheduler  # noqa: E402

CORE_HZ = 93_750_000


def test_token_rate_under_full_load():
    scheduler = Scheduler()
    cycles = CORE_HZ // 10
    for time in range(0, cycles, 50):
        scheduler.request(time, (time // 50) % 256)
    scheduler.advance(cycles)
    ticks = cycles // TOKEN_PERIOD
    assert scheduler.counters["admitted"] == ticks + 2
    assert abs(ticks * 10 - 501_337) <= 10
    gaps = {b[0] - a[0] for a, b in zip(scheduler.admissions[2:], scheduler.admissions[3:])}
    assert gaps == {TOKEN_PERIOD}


def test_at_most_two_tokens_held():
    scheduler = Scheduler()
    scheduler.advance(10_000)
    for instrument in (1, 2, 3):
        scheduler.request(10_000, instrument)
    assert [a[:2] for a in scheduler.take_admissions()] == [(10_000, 1), (10_000, 2)]
    scheduler.advance(10_000 + TOKEN_PERIOD)
    (time, instrument, eval_no), = scheduler.take_admissions()
    assert instrument == 3 and time == (10_000 // TOKEN_PERIOD + 1) * TOKEN_PERIOD
    assert eval_no == 2
    assert scheduler.counters["tokens_lost"] > 0


def test_conflation_per_instrument():
    scheduler = Scheduler(initial=0)
    for instrument in (5, 6, 5, 5, 7, 6):
        scheduler.request(1, instrument)
    assert scheduler.counters["conflated"] == 3
    assert scheduler.conflated_per_instrument[5] == 2
    scheduler.advance(3 * TOKEN_PERIOD)
    assert [a[1] for a in scheduler.take_admissions()] == [5, 6, 7]
    scheduler.request(3 * TOKEN_PERIOD + 1, 5)
    assert 5 in scheduler.pending and scheduler.counters["conflated"] == 3


def test_stage_must_be_free():
    scheduler = Scheduler(stage_cycles=40)
    for instrument in (1, 2):
        scheduler.request(0, instrument)
    assert [a[0] for a in scheduler.take_admissions()] == [0]
    scheduler.advance(100)
    assert [a[0] for a in scheduler.take_admissions()] == [40]
