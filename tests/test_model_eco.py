import random

import pytest

from model.pdu import build_pdu
from model.rds_model import (
    CAUSE_LOOKUP,
    CAUSE_RANGE,
    REG_CHECK_ERRORS,
    REG_ERR_INFO,
    REG_FATAL,
    REG_IRQ_ENABLE,
    REG_STATUS,
    REG_UNDERFLOW_INFO,
    REVISION_BASE,
    REVISION_ECO,
    REVISIONS,
    RdsModel,
)
from model.workload import Target, pattern

FLAG = 1 << 31
WRAP = 1 << 24

# Connections whose numbers differ in every bit of the field between them, each alone in its queue
CONNS = (42, 21, 79)


def make_model(revision, window=1 << 20):
    model = RdsModel(num_conn=80, revision=revision)
    for queue, conn in enumerate(CONNS):
        model.configure_connection(conn, window)
        model.configure_queue(queue, [conn], 0)
    return model


def read_on(model, queue, length=20, handle=1):
    model.push_command(0x10000 * (handle + 1), length, queue, handle)
    sub, = model.issue()
    return sub


def pdu(sub, datao, length):
    return build_pdu(sub.cid, datao, pattern(sub.handle, sub.offset + datao, length))


def overrun(model, sub):
    """Runs 12 bytes past the segment: a range failure whose debit exceeds the segment's count."""
    return model.receive_pdu(sub.conn, pdu(sub, 0, sub.seglen + 12))


def underflow_on(model, index, handle=1):
    conn = CONNS[index]
    if not model.connections[conn].enable:
        model.configure_connection(conn, 1 << 20)
    result = overrun(model, read_on(model, index, handle=handle))
    assert result.cause == CAUSE_RANGE and result.underflow and result.abort_requested
    return result


def held_underflow(revision):
    """An underflow while an issue choice on the same connection is in flight, which holds the abort back."""
    model = make_model(revision)
    sub = read_on(model, 0)
    model.push_command(0x900000, 512, 0, 2)
    assert model.issue_begin().conn == CONNS[0]
    result = overrun(model, sub)
    assert result.underflow and result.abort_requested
    return model


def test_revisions():
    assert RdsModel().revision == REVISION_BASE
    assert set(REVISIONS) == {REVISION_BASE, REVISION_ECO}
    with pytest.raises(ValueError):
        RdsModel(revision="saturate")


# BOTH REVISIONS
@pytest.mark.parametrize("revision", REVISIONS)
def test_underflow_is_fatal_in_both(revision):
    model = make_model(revision)
    model.write(REG_IRQ_ENABLE, 1)
    underflow_on(model, 0)
    assert model.read(REG_FATAL) == 1
    assert model.read(REG_STATUS) == 0b010 and model.irq
    assert model.connections[CONNS[0]].outstanding == 0 and not model.connections[CONNS[0]].enable
    assert model.completions[-1].lost
    assert model.read(REG_ERR_INFO) == FLAG | CAUSE_RANGE << 8 | CONNS[0]

    model.ahb_reset()
    assert model.read(REG_FATAL) == 1 and not model.irq
    model.write(REG_IRQ_ENABLE, 1)
    model.core_reset()
    assert model.read(REG_FATAL) == 0 and not model.irq
    assert model.read(REG_UNDERFLOW_INFO) == 0


@pytest.mark.parametrize("revision", REVISIONS)
def test_header_behind_an_overrun_is_dropped(revision):
    model = make_model(revision)
    sub = read_on(model, 0)
    overrun(model, sub)
    late = model.receive_pdu(sub.conn, pdu(sub, 0, sub.seglen))
    assert late.cause == CAUSE_LOOKUP and not late.underflow and not late.abort_requested
    assert model.read(REG_CHECK_ERRORS) == 2
    assert model.read(REG_ERR_INFO) == FLAG | CAUSE_LOOKUP << 8 | CONNS[0]


def test_revisions_agree_without_underflow():
    logs = []
    for revision in REVISIONS:
        model = make_model(revision, window=8192)
        model.configure_queue(3, list(CONNS), 1)
        target = Target(pdu_bytes=700, rng=random.Random(5))
        for handle in range(12):
            model.push_command(0x4000 * handle + handle, 300 + 977 * handle, 3, handle)
        corrupt = True
        while True:
            for sub in model.issue():
                target.accept(sub)
            pdu_next = target.next_pdu(bad_ddgst=corrupt)
            if pdu_next is None:
                break
            corrupt = False
            model.receive_pdu(pdu_next[0], pdu_next[1])
            model.check_invariants()
        assert len(model.completions) == 12 and any(completion.ddgst for completion in model.completions)
        logs.append((model.events, [model.read(address) for address in range(0x010, 0x038, 4)]))
    assert logs[0] == logs[1]
    assert logs[0][1][0] == 0


# BASE
def test_base_count_wraps_and_info_reads_zero():
    model = held_underflow(REVISION_BASE)
    assert model.connections[CONNS[0]].outstanding == WRAP - 12
    model.check_invariants()
    assert model.read(REG_UNDERFLOW_INFO) == 0
    model.write(REG_UNDERFLOW_INFO, 0xFFFFFFFF)
    assert model.read(REG_UNDERFLOW_INFO) == 0

    # the abort waits for the choice, then sets the count to zero and retires the new segment
    model.issue_commit()
    assert model.connections[CONNS[0]].outstanding == 0
    assert [completion.lost for completion in model.completions] == [True, True]


def test_base_debit_of_two_to_the_24_leaves_the_count():
    model = make_model(REVISION_BASE)
    sub = read_on(model, 0)
    model.push_command(0x900000, 512, 0, 2)
    model.issue_begin()
    result = model.receive_pdu(sub.conn, build_pdu(sub.cid, 0, b"\x00" * 8, datal=WRAP))
    assert result.cause == CAUSE_RANGE and result.underflow
    assert model.connections[CONNS[0]].outstanding == 20


# ECO
def test_eco_count_saturates_at_zero():
    model = held_underflow(REVISION_ECO)
    assert model.connections[CONNS[0]].outstanding == 0
    model.check_invariants()
    assert model.read(REG_UNDERFLOW_INFO) == FLAG | CONNS[0]
    model.issue_commit()
    assert model.connections[CONNS[0]].outstanding == 0
    assert [completion.lost for completion in model.completions] == [True, True]


def test_eco_debit_of_two_to_the_24_saturates():
    model = make_model(REVISION_ECO)
    sub = read_on(model, 0)
    model.push_command(0x900000, 512, 0, 2)
    model.issue_begin()
    result = model.receive_pdu(sub.conn, build_pdu(sub.cid, 0, b"\x00" * 8, datal=WRAP))
    assert result.cause == CAUSE_RANGE and result.underflow
    assert model.connections[CONNS[0]].outstanding == 0
    assert model.read(REG_UNDERFLOW_INFO) == FLAG | CONNS[0]


def test_eco_credits_after_saturation():
    model = make_model(REVISION_ECO)
    underflow_on(model, 0)
    model.write(REG_UNDERFLOW_INFO, FLAG)
    conn = CONNS[0]

    # a window of 2048 takes four segments of 512, and the fifth waits until 512 bytes are debited
    model.configure_connection(conn, 2048)
    model.push_command(0x100000, 2048, 0, 2)
    subs = model.issue()
    assert [sub.conn for sub in subs] == [conn] * 4
    assert model.connections[conn].outstanding == 2048
    model.push_command(0x200000, 512, 0, 3)
    assert model.issue() == []
    assert model.receive_pdu(conn, pdu(subs[0], 0, 511)).placed
    assert model.connections[conn].outstanding == 1537
    assert model.issue() == []
    assert model.receive_pdu(conn, pdu(subs[0], 511, 1)).placed
    fifth, = model.issue()
    assert model.connections[conn].outstanding == 2048

    for sub in subs[1:] + [fifth]:
        result = model.receive_pdu(conn, pdu(sub, 0, sub.seglen))
        assert result.placed and not result.underflow
    assert model.connections[conn].outstanding == 0
    assert [completion.success for completion in model.completions[-2:]] == [True, True]
    assert model.read(REG_UNDERFLOW_INFO) == conn
    model.check_invariants()


def test_eco_flag_keeps_the_first_connection():
    model = make_model(REVISION_ECO)
    assert model.read(REG_UNDERFLOW_INFO) == 0
    underflow_on(model, 0)
    assert model.read(REG_UNDERFLOW_INFO) == FLAG | CONNS[0]
    underflow_on(model, 1, handle=2)
    underflow_on(model, 2, handle=3)
    assert model.read(REG_UNDERFLOW_INFO) == FLAG | CONNS[0]

    # a write of 0 to bit 31 keeps the flag, and a write of 1 clears it and leaves the connection
    model.write(REG_UNDERFLOW_INFO, 0x7FFFFFFF)
    assert model.read(REG_UNDERFLOW_INFO) == FLAG | CONNS[0]
    model.write(REG_UNDERFLOW_INFO, FLAG)
    assert model.read(REG_UNDERFLOW_INFO) == CONNS[0]
    model.write(REG_UNDERFLOW_INFO, FLAG)
    assert model.read(REG_UNDERFLOW_INFO) == CONNS[0]

    # the next underflow after a clear is taken
    underflow_on(model, 1, handle=4)
    assert model.read(REG_UNDERFLOW_INFO) == FLAG | CONNS[1]
    model.write(REG_UNDERFLOW_INFO, 0xFFFFFFFF)
    assert model.read(REG_UNDERFLOW_INFO) == CONNS[1]


def test_eco_two_connections_back_to_back():
    model = make_model(REVISION_ECO)
    first = read_on(model, 1, handle=1)
    second = read_on(model, 0, handle=2)
    overrun(model, first)
    overrun(model, second)
    assert model.read(REG_UNDERFLOW_INFO) == FLAG | CONNS[1]


def test_eco_software_cannot_set_the_flag_or_connection():
    model = make_model(REVISION_ECO)
    for value in (0x7F, 0x5A, FLAG | 0x55, 0xFFFFFFFF):
        model.write(REG_UNDERFLOW_INFO, value)
        assert model.read(REG_UNDERFLOW_INFO) == 0


def test_eco_clear_leaves_fatal_status_and_irq():
    model = make_model(REVISION_ECO)
    model.write(REG_IRQ_ENABLE, 1)
    underflow_on(model, 2)
    model.write(REG_UNDERFLOW_INFO, FLAG)
    assert model.read(REG_UNDERFLOW_INFO) == CONNS[2]
    assert model.read(REG_FATAL) == 1
    assert model.read(REG_STATUS) == 0b010
    assert model.irq


@pytest.mark.parametrize("flag_before", [True, False])
@pytest.mark.parametrize("underflow_first", [True, False])
def test_eco_clear_against_an_underflow(flag_before, underflow_first):
    """The clear and the underflow in either order. The same cycle counts as the clear first."""
    model = make_model(REVISION_ECO)
    underflow_on(model, 0)
    if not flag_before:
        model.write(REG_UNDERFLOW_INFO, FLAG)
    sub = read_on(model, 1, handle=2)
    if underflow_first:
        overrun(model, sub)
        model.write(REG_UNDERFLOW_INFO, FLAG)
    else:
        model.write(REG_UNDERFLOW_INFO, FLAG)
        overrun(model, sub)
    if not underflow_first:
        expected = FLAG | CONNS[1]
    elif flag_before:
        expected = CONNS[0]
    else:
        expected = CONNS[1]
    assert model.read(REG_UNDERFLOW_INFO) == expected


def test_eco_resets():
    model = make_model(REVISION_ECO)
    underflow_on(model, 2)
    model.ahb_reset()
    assert model.read(REG_UNDERFLOW_INFO) == FLAG | CONNS[2]
    model.assert_core_reset()
    model.release_core_reset()
    assert model.read(REG_UNDERFLOW_INFO) == 0
    assert model.read(REG_FATAL) == 0
