import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from qm_reference import (  # noqa: E402
    QUEUES, TRUNC, CycleModel, ModelError, QueueManager, bank_of, half_of, initial_cell, initial_turn,
)


@pytest.fixture
def qm():
    return QueueManager()


def deliver(qm, queue):
    answer = qm.dequeue(queue)
    if not answer.empty:
        qm.free(answer.cell)
    return answer


def test_dequeue_dequeue_enqueue_dequeue(qm):
    first = qm.enqueue(5, eop=1, tag=0x11)
    assert qm.dequeue(5).cell == first.cell
    assert qm.dequeue(5).empty
    second = qm.enqueue(5, eop=1, tag=0x22)
    answer = qm.dequeue(5)
    assert not answer.empty
    assert answer.cell == second.cell
    assert answer.tag == 0x22
    assert qm.deq_turn[5] == qm.enq_turn[5]
    qm.free(first.cell)
    qm.free(answer.cell)
    qm.check_ownership()


def test_empty_dequeue_keeps_answer_order(qm):
    a = qm.enqueue(5, eop=1, tag=1)
    b = qm.enqueue(200, eop=1, tag=2)
    answers = [qm.dequeue(q) for q in (5, 5, 200)]
    assert [x.empty for x in answers] == [False, True, False]
    assert answers[0].cell == a.cell
    assert answers[2].cell == b.cell
    assert answers[1] == type(answers[1])()
    assert qm.empty_deq_count == 1


def test_empty_dequeue_changes_no_state(qm):
    turn = qm.deq_turn[7]
    qm.set_watermark(0, high=0, offset=0)
    for _ in range(3):
        answer = qm.dequeue(7)
        assert answer.empty and answer.mark == 0
    assert qm.deq_turn[7] == turn
    assert qm.mark[7] == 0
    assert qm.deq_count[7] == 0


def test_initial_turns_spread_over_banks(qm):
    for queue in range(QUEUES):
        turn = ((queue & 3) + ((queue >> 7) & 3)) % 4
        assert initial_turn(queue) == turn
        assert qm.enq_turn[queue] == turn and qm.deq_turn[queue] == turn
    for base in range(0, QUEUES, 4):
        assert {initial_turn(q) for q in range(base, base + 4)} == {0, 1, 2, 3}
    halves = [half_of(initial_cell(q, j)) for q in range(QUEUES) for j in range(4)]
    assert halves.count(0) == halves.count(1)
    response = qm.enqueue(130, eop=1)
    assert response.cell == initial_cell(130, initial_turn(130))
    assert bank_of(response.cell) == initial_turn(130)


def test_uniform_traffic_spreads_over_banks():
    qm = QueueManager(bypass_depth=32)
    for _ in range(2):
        for queue in range(QUEUES):
            qm.enqueue(queue, eop=1)
    pops_before = [len(bank.refill_pops) for bank in qm.banks]
    enqueue_banks = []
    dequeue_banks = []
    for k in range(20000):
        queue = k % QUEUES
        enqueue_banks.append(bank_of(qm.enqueue(queue, eop=1).cell))
        dequeue_banks.append(bank_of(deliver(qm, queue).cell))
    for banks in (enqueue_banks, dequeue_banks):
        for start in range(0, len(banks) - 3, 4):
            assert sorted(banks[start:start + 4]) == [0, 1, 2, 3]
    pops = [len(bank.refill_pops) - before for bank, before in zip(qm.banks, pops_before)]
    assert max(pops) <= 8
    qm.check_ownership()


def test_marking_hysteresis(qm):
    qm.set_watermark(0, high=4, offset=2)
    for _ in range(6):
        qm.enqueue(3, eop=1)
    marks = [qm.dequeue(3).mark for _ in range(6)]
    assert marks == [1, 1, 1, 1, 1, 0]

    for _ in range(3):
        qm.enqueue(3, eop=1)
    marks = [qm.dequeue(3).mark for _ in range(3)]
    assert marks == [0, 0, 0]


def test_marking_low_watermark_saturates(qm):
    qm.set_watermark(1, high=3, offset=10)
    assert qm.low_watermark(1) == 0
    queue = 1 << 7
    for _ in range(5):
        qm.enqueue(queue, eop=1)
    marks = [qm.dequeue(queue).mark for _ in range(5)]
    assert marks == [1, 1, 1, 1, 1]
    assert qm.dequeue(queue).mark == 0
    assert qm.mark[queue] == 1


def test_marking_is_per_port(qm):
    qm.set_watermark(2, high=1, offset=0)
    qm.enqueue(2 << 7, eop=1)
    qm.enqueue(3 << 7, eop=1)
    assert qm.dequeue(2 << 7).mark == 1
    assert qm.dequeue(3 << 7).mark == 0


def test_rejected_packet_keeps_turn_and_count(qm):
    qm.admit_reserve = 4000
    turn = qm.enq_turn[9]
    responses = [qm.enqueue(9, eop=e) for e in (0, 0, 1)]
    assert all(r.drop and r.cell == 0 for r in responses)
    assert qm.enq_turn[9] == turn
    assert qm.occupancy(9) == 0
    assert qm.drop_count[turn] == 3
    assert qm.events == []
    assert qm.open_packets == 0


def fill_banks_to(qm, level):
    progress = True
    while progress:
        progress = False
        for queue in range(2, QUEUES):
            if qm.banks[qm.enq_turn[queue]].free_count() > level:
                assert not qm.enqueue(queue, eop=1).drop
                progress = True


def test_truncated_packet_keeps_eop(qm):
    qm.admit_reserve = 0
    first = qm.enqueue(1, eop=0, tag=0x1F0)
    assert not first.drop and qm.open_packets == 1
    fill_banks_to(qm, 1)
    assert qm.free_counts() == [1, 1, 1, 1]

    bank = qm.enq_turn[1]
    assert qm.enqueue(1, eop=0, tag=0x1F1).drop
    assert qm.state[1] == TRUNC
    assert qm.enqueue(1, eop=0, tag=0x1F2).drop
    last = qm.enqueue(1, eop=1, tag=0x1F3)
    assert not last.drop
    assert qm.trunc_count[bank] == 1
    assert qm.drop_count[bank] == 2
    assert qm.open_packets == 0

    delivered = [qm.dequeue(1) for _ in range(3)]
    assert [(a.tag, a.eop) for a in delivered[:2]] == [(0x1F0, 0), (0x1F3, 1)]
    assert delivered[2].empty


def queue_on_bank(qm, bank, skip=()):
    return next(q for q in range(2, QUEUES) if qm.enq_turn[q] == bank and q not in skip)


def test_first_cell_needs_the_admission_reserve(qm):
    qm.admit_reserve = 10
    fill_banks_to(qm, 11)
    assert qm.free_counts() == [11, 11, 11, 11]
    assert not qm.enqueue(queue_on_bank(qm, 2), eop=1).drop
    assert qm.enqueue(queue_on_bank(qm, 2), eop=1).drop
    assert qm.drop_count == [0, 0, 1, 0]


def test_first_cell_keeps_room_for_open_packets(qm):
    qm.admit_reserve = 0
    fill_banks_to(qm, 2)
    opener = queue_on_bank(qm, 0)
    assert not qm.enqueue(opener, eop=0).drop
    assert qm.open_packets == 1
    rejected = queue_on_bank(qm, 1, skip=[opener])
    assert qm.enqueue(rejected, eop=0).drop
    assert not qm.enqueue(queue_on_bank(qm, 1, skip=[opener, rejected]), eop=1).drop
    assert qm.enqueue(queue_on_bank(qm, 1, skip=[opener, rejected]), eop=1).drop
    assert qm.free_counts() == [1, 1, 2, 2]


def test_events_follow_the_active_map(qm):
    qm.enqueue(40, eop=1)
    qm.enqueue(40, eop=1)
    assert qm.events == [(40, True)]
    qm.dequeue(40)
    assert qm.events == [(40, True)]
    qm.dequeue(40)
    assert qm.events == [(40, True), (40, False)]
    qm.dequeue(40)
    assert qm.events == [(40, True), (40, False)]


def test_init_flushes_active_queues_and_keeps_settings(qm):
    qm.set_watermark(0, high=5, offset=1)
    qm.admit_reserve = 100
    qm.enqueue(3, eop=1)
    qm.enqueue(300, eop=0)
    answer = qm.dequeue(3)
    with pytest.raises(ModelError):
        qm.init()
    qm.free(answer.cell)
    qm.enqueue(3, eop=1)
    qm.events.clear()
    assert qm.init() == [(3, False), (300, False)]
    assert qm.admit_reserve == 100 and qm.wm_high[0] == 5
    assert qm.open_packets == 0 and qm.drop_count == [0, 0, 0, 0]
    assert qm.enqueue(3, eop=1).cell == initial_cell(3, initial_turn(3))
    qm.check_ownership()


def test_refill_alternates_halves():
    qm = QueueManager(bypass_depth=32)
    for _ in range(100):
        qm.enqueue(0, eop=1)
    pops = [half for bank in qm.banks for half in bank.refill_pops[:10]]
    assert pops
    for bank in qm.banks:
        assert all(a != b for a, b in zip(bank.refill_pops, bank.refill_pops[1:]))


@pytest.mark.parametrize("offset", range(-4, 6))
def test_dequeue_sees_enqueues_accepted_two_cycles_earlier(offset):
    model = CycleModel()
    start = 6
    for cycle in range(start + 6):
        enqueue = (9, 1, 8, 0x055) if cycle == start else None
        dequeue = 9 if cycle == start + offset else None
        model.cycle(enqueue=enqueue, dequeue=dequeue)
    model.drain()
    assert model.answers[0].empty == (offset < 2)
    if not model.answers[0].empty:
        assert model.answers[0].cell == model.responses[0].cell


@pytest.mark.parametrize("offset", range(0, 8))
def test_scheduler_view_matches_occupancy(offset):
    model = CycleModel()
    model.cycle(enqueue=(12, 1, 0, 1))
    model.idle(4)
    for cycle in range(10):
        enqueue = (12, 1, 0, 2) if cycle == offset else None
        dequeue = 12 if cycle == 0 else None
        model.cycle(enqueue=enqueue, dequeue=dequeue)
    model.drain()
    view = [nonempty for queue, nonempty in model.core.events if queue == 12]
    assert all(a != b for a, b in zip(view, view[1:]))
    assert view[-1] == (model.core.occupancy(12) > 0)
    assert model.core.occupancy(12) == 1


@pytest.mark.parametrize("offset", range(-1, 7))
def test_empty_event_counts_enqueues_accepted_up_to_two_cycles_later(offset):
    model = CycleModel()
    model.cycle(enqueue=(14, 1, 0, 1))
    model.idle(6)
    for cycle in range(10):
        enqueue = (14, 1, 0, 2) if cycle == 1 + offset else None
        dequeue = 14 if cycle == 1 else None
        model.cycle(enqueue=enqueue, dequeue=dequeue)
    model.drain()
    assert model.answers[0].cell == model.responses[0].cell
    view = [nonempty for queue, nonempty in model.core.events if queue == 14]
    assert view == ([True] if offset <= 2 else [True, False, True])


def test_random_traffic_keeps_order_and_ownership():
    rng = random.Random(7)
    qm = QueueManager(bypass_depth=40)
    qm.admit_reserve = 3000
    queues = [0, 1, 129, 255, 256, 511]
    sent = {q: [] for q in queues}
    held = []
    tag = 0
    for step in range(30000):
        queue = rng.choice(queues)
        action = rng.random()
        if action < 0.5:
            tag = (tag + 1) & 0x1FF
            eop = int(rng.random() < 0.4)
            response = qm.enqueue(queue, eop=eop, tag=tag)
            if not response.drop:
                sent[queue].append((response.cell, tag, eop))
        elif action < 0.85:
            answer = qm.dequeue(queue)
            if answer.empty:
                assert not sent[queue]
            else:
                assert (answer.cell, answer.tag, answer.eop) == sent[queue].pop(0)
                held.append(answer.cell)
        elif held:
            qm.free(held.pop(rng.randrange(len(held))))
        if step % 5000 == 0:
            qm.check_ownership()
    assert sum(qm.drop_count) > 0
    qm.check_ownership()


def test_double_free_is_refused(qm):
    qm.enqueue(2, eop=1)
    answer = qm.dequeue(2)
    qm.free(answer.cell)
    with pytest.raises(ModelError):
        qm.free(answer.cell)
