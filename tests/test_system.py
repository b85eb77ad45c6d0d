import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from tenorite_model import book  # noqa: E402
from tenorite_model.feedgen import generate_feed  # noqa: E402
from tenorite_model.system import CardModel, feature_words  # noqa: E402

def inst_seq_by_chan(scenario):
    return {m.chan_seq: m.inst_seq for m in scenario.messages if m.touches_book}


def assert_rows_follow_truth(model, scenario, snapshots=()):
    by_chan = inst_seq_by_chan(scenario)
    for (instrument, as_of), versions in model.versions.items():
        for origin, row in versions:
            if origin == "commit":
                assert feature_words(row) in [feature_words(scenario.truth_row(instrument, s))
                                              for s in snapshots]
                continue
            expected = scenario.truth_row(instrument, by_chan[as_of])
            assert feature_words(row) == feature_words(expected)


def test_clean_feeds_pass_every_message_once():
    scenario = generate_feed(1, messages=3000, duplicate=0.05)
    model = CardModel(gapped_at_reset=False).run(scenario.events)
    assert [m.chan_seq for _, m in model.passed] == [m.chan_seq for m in scenario.messages]
    assert model.arbiter.counters["unrecovered"] == 0
    assert not any(book.is_gapped(r) for r in model.book.rows)
    assert_rows_follow_truth(model, scenario)
    sizes = {len(f[2]) for f in scenario.frames}
    assert 1 in sizes and 45 in sizes


def test_losses_and_gaps():
    scenario = generate_feed(2, messages=6000, loss_a=0.05, loss_b=0.05, loss_both=0.01,
                             duplicate=0.02)
    model = CardModel(gapped_at_reset=False).run(scenario.events)
    passed = [m.chan_seq for _, m in model.passed]
    assert passed == sorted(set(passed))
    assert model.arbiter.counters["unrecovered"] > 0
    lost = set(m.chan_seq for m in scenario.messages) - set(passed)
    lost_instruments = {m.instrument for m in scenario.messages
                        if m.chan_seq in lost and m.touches_book}
    for instrument in lost_instruments:
        assert book.is_gapped(model.book.rows[instrument])
    assert_rows_follow_truth(model, scenario)
    for evaluation in model.evaluations:
        assert (evaluation.instrument, evaluation.as_of) in model.rows


def test_silent_b_costs_one_window():
    scenario = generate_feed(3, messages=3000, loss_a=0.03, silent_b_after=20000)
    model = CardModel(gapped_at_reset=False).run(scenario.events)
    assert model.arbiter.counters["timeouts"] == 1


@pytest.mark.parametrize("skip_seq_offset, cleared", [(0, True), (-1, False)])
def test_rebuild_in_traffic(skip_seq_offset, cleared):
    scenario = generate_feed(4, messages=4000, instruments=4, heartbeat=0, unknown=0,
                             high_instrument=0)
    target = next(m for m in scenario.messages[500:] if m.touches_book)
    events = [e for e in scenario.events
              if not (e[0] == "frame" and any(m.chan_seq == target.chan_seq for m in e[3]))]
    open_time = next(t for t, session, chunk in scenario.frames
                     if chunk[0].chan_seq > target.chan_seq + 200)
    commit_time = open_time + 5000
    sent_before = [m for t, session, chunk in scenario.frames if t <= open_time for m in chunk
                   if m.instrument == target.instrument and m.touches_book]
    snapshot = sent_before[-1].inst_seq + skip_seq_offset
    row = scenario.truth_row(target.instrument, snapshot)
    events += [("open", open_time, target.instrument),
               ("commit", commit_time, row, snapshot)]
    model = CardModel(gapped_at_reset=False).run(events)
    outcome = model.book.counters
    assert outcome["rebuild_ok" if cleared else "rebuild_failed"] == 1, model.book.last_rebuild
    assert book.is_gapped(model.book.rows[target.instrument]) != cleared
    assert model.book.last_rebuild["replayed"] > (5 if cleared else -1)
    assert_rows_follow_truth(model, scenario, snapshots=(snapshot,))


def test_start_up_rebuilds_every_instrument():
    scenario = generate_feed(6, messages=2000, instruments=3)
    first = {}
    for m in scenario.messages:
        if m.touches_book:
            first.setdefault(m.instrument, m.inst_seq)
    events = list(scenario.events)
    for k, (instrument, seq) in enumerate(sorted(first.items())):
        events += [("open", 2 * k, instrument),
                   ("commit", 2 * k + 1, book.clear_row(100 + instrument), seq - 1)]
    model = CardModel().run(events)
    assert model.book.counters["rebuild_ok"] == 3
    assert not any(book.is_gapped(model.book.rows[i]) for i in first)
    assert all(book.is_gapped(model.book.rows[i]) for i in range(256) if i not in first)
    assert book.row_class(model.book.rows[2]) == 102
    assert not any(e.gapped for e in model.evaluations)


def test_session_change_while_b_lags():
    scenario = generate_feed(7, messages=3000, new_sessions=((1500, 1),), skew=(400, 600))
    model = CardModel(gapped_at_reset=False).run(scenario.events)
    assert model.arbiter.counters["session_restarts"] == 1
    assert model.arbiter.counters["old_session"] > 0
    passed = [(m.session, m.chan_seq) for _, m in model.passed]
    assert passed == [(m.session, m.chan_seq) for m in scenario.messages]
    touched = {m.instrument for m in scenario.messages if m.touches_book}
    assert all(book.is_gapped(model.book.rows[i]) for i in touched)
    kinds = {m.kind for m in scenario.messages}
    assert 0 in kinds and max(kinds) > 3
    assert any(m.instrument >= 256 for m in scenario.messages)
