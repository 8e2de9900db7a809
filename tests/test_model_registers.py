import pytest

from model.pdu import build_pdu, split_beats
from model.rds_model import (
    CAUSE_FRAMING,
    CAUSE_LOOKUP,
    ID_VALUE,
    REG_ABORT,
    REG_ABORTS,
    REG_CHECK_ERRORS,
    REG_CONN_CONFIG,
    REG_CONN_SELECT,
    REG_ERR_INFO,
    REG_FATAL,
    REG_FRAME_ERRORS,
    REG_HDGST_ERRORS,
    REG_ID,
    REG_IRQ_ENABLE,
    REG_PARAM,
    REG_PDUS,
    REG_QUEUE_PATH,
    REG_QUEUE_SEG,
    REG_STATUS,
    REG_UNDERFLOW_INFO,
    AhbError,
    PortNotReady,
    RdsModel,
)
from model.workload import pattern

CORE_REGISTERS = [REG_FATAL, REG_UNDERFLOW_INFO, REG_ABORT, REG_ERR_INFO, REG_HDGST_ERRORS,
                  REG_PDUS, REG_CONN_SELECT, REG_CONN_CONFIG, REG_QUEUE_PATH + 4 * 31,
                  REG_QUEUE_SEG]


def deliver(model, sub, datao=0, length=None):
    length = sub.seglen - datao if length is None else length
    data = pattern(sub.handle, sub.offset + datao, length)
    return model.receive_pdu(sub.conn, build_pdu(sub.cid, datao, data))


@pytest.mark.parametrize("num_conn", [16, 96, 128])
def test_identification(num_conn):
    model = RdsModel(num_conn=num_conn)
    assert model.read(REG_ID) == 0x52445301
    assert model.read(REG_PARAM) == num_conn | 32 << 8


@pytest.mark.parametrize("num_conn", [0, 8, 100, 144])
def test_bad_num_conn_rejected(num_conn):
    with pytest.raises(ValueError):
        RdsModel(num_conn=num_conn)


@pytest.mark.parametrize("size", [0, 1, 3])
def test_other_sizes_get_error(size):
    model = RdsModel()
    with pytest.raises(AhbError):
        model.read(REG_ID, size=size)
    with pytest.raises(AhbError):
        model.write(REG_CONN_SELECT, 1, size=size)
    assert model.read(REG_CONN_SELECT) == 0


def test_unlisted_addresses_read_zero():
    model = RdsModel()
    for address in (0x038, 0x03C, 0x048, 0x0FC, 0x200, 0xFFC):
        model.write(address, 0xFFFFFFFF)
        assert model.read(address) == 0


def test_read_only_registers_ignore_writes():
    model = RdsModel()
    for address in (REG_ID, REG_PARAM, REG_STATUS, REG_FATAL, REG_UNDERFLOW_INFO, REG_ERR_INFO, REG_PDUS):
        before = model.read(address)
        model.write(address, 0xFFFFFFFF)
        assert model.read(address) == before
    assert model.read(REG_UNDERFLOW_INFO) == 0


def test_connection_configuration():
    model = RdsModel(num_conn=32)
    model.write(REG_CONN_SELECT, 0xFFFFFF85)
    assert model.read(REG_CONN_SELECT) == 5
    model.write(REG_CONN_CONFIG, 1 << 31 | 0x123456)
    assert model.read(REG_CONN_CONFIG) == 0
    assert (model.connections[5].window, model.connections[5].enable) == (0x123456, True)

    # a select at or above NUM_CONN makes the write do nothing
    model.write(REG_CONN_SELECT, 40)
    model.write(REG_CONN_CONFIG, 1 << 31 | 7)
    assert not any(state.window == 7 for state in model.connections)


def test_conn_config_leaves_outstanding_and_slots():
    model = RdsModel(num_conn=16)
    model.configure_connection(3, 1 << 20)
    model.configure_queue(0, [3], 0)
    model.push_command(0, 1024, 0, 1)
    model.issue()
    model.configure_connection(3, 100, enable=False)
    state = model.connections[3]
    assert (state.window, state.enable, state.outstanding, state.slots) == (100, False, 1024, 0b11)


def test_queue_registers():
    model = RdsModel()
    for queue in range(32):
        model.write(REG_QUEUE_PATH + 4 * queue, 0x8182_8384 + queue)
        model.write(REG_QUEUE_SEG + 4 * queue, 0xFFFF_FFF0 | queue & 0xF)
    for queue in range(32):
        assert model.read(REG_QUEUE_PATH + 4 * queue) == 0x8182_8384 + queue
        assert model.read(REG_QUEUE_SEG + 4 * queue) == queue & 0xF


def test_counters_wrap():
    model = RdsModel(num_conn=16)
    model.counters.frame_errors = 0xFFFFFFFF
    model.receive_pdu(20, build_pdu(0, 0, b"x"))
    assert model.read(REG_FRAME_ERRORS) == 0
    assert model.read(REG_ERR_INFO) == 1 << 31 | 1 << 8 | 20


# CORE RESET
def _busy_model():
    model = RdsModel(num_conn=16)
    for conn in range(2):
        model.configure_connection(conn, 1 << 20)
    model.configure_queue(0, [0, 1], 0)
    model.write(REG_IRQ_ENABLE, 1)
    model.push_command(0x100, 2048, 0, 1)
    subs = model.issue()
    deliver(model, subs[0])
    model.receive_pdu(1, build_pdu(0, 0, b"abc", bad_hdgst=True))
    model.push_command(0x100, 512, 0, 2)
    return model, subs


def test_core_reset_in_mid_traffic():
    model, subs = _busy_model()
    assert model.read(REG_HDGST_ERRORS) == 1
    # half a PDU in the stream when the reset comes
    model.receive_beat(bytes(32), 0xFFFFFFFF, False, 0)

    model.assert_core_reset()
    assert not model.cmd_ready and not model.pdu_ready
    assert model.read(REG_STATUS) & 1
    assert model.read(REG_ID) == 0x52445301
    for address in CORE_REGISTERS:
        with pytest.raises(AhbError):
            model.read(address)
        with pytest.raises(AhbError):
            model.write(address, 0)
    with pytest.raises(PortNotReady):
        model.push_command(0, 1, 0, 1)
    with pytest.raises(PortNotReady):
        model.receive_beat(bytes(32), 1, True, 0)
    model.release_core_reset()

    assert model.read(REG_STATUS) == 0
    assert model.read(REG_IRQ_ENABLE) == 1
    for address in CORE_REGISTERS:
        assert model.read(address) == 0
    assert all(state == type(state)() for state in model.connections)
    assert not any(model.tag_busy)
    assert model.entries == {} and model.current_pdu is None
    sent = (len(model.sub_commands), len(model.host_writes), len(model.completions))

    # a late PDU from before the reset is a lookup failure on a disabled connection
    late = deliver(model, subs[2])
    assert late.cause == CAUSE_LOOKUP and not late.abort_requested
    assert model.read(REG_CHECK_ERRORS) == 1
    assert model.read(REG_ERR_INFO) == 1 << 31 | CAUSE_LOOKUP << 8 | subs[2].conn
    assert model.read(REG_ABORTS) == 0

    # a command in the first cycle after the scrub takes tag 0
    assert model.cmd_ready
    assert model.push_command(0x100, 512, 0, 7) == 0
    assert model.issue_begin() is not None
    model.issue_commit()
    assert (len(model.sub_commands), len(model.host_writes), len(model.completions)) == \
        (sent[0], sent[1], sent[2] + 1)
    assert model.completions[-1].nopath


def test_core_reset_cuts_a_pdu_after_its_header():
    model, subs = _busy_model()
    sub = subs[2]
    stream = build_pdu(sub.cid, 0, pattern(sub.handle, sub.offset, 512))
    beats = split_beats(stream)
    before = len(model.host_writes)
    for beat in beats[:4]:
        model.receive_beat(beat.data, beat.keep, beat.last, sub.conn)
    # the header completed the segment, and the first three lines have left
    assert (sub.conn, sub.slot) not in model.entries
    assert model.connections[sub.conn].outstanding == 0
    sent = (len(model.host_writes), len(model.completions))
    assert [w.addr for w in model.host_writes[before:]] == [0x500, 0x520, 0x540]

    model.core_reset()
    assert model.current_pdu is None
    assert model.read(REG_PDUS) == 0 and model.read(REG_FRAME_ERRORS) == 0

    # the tail of the cut PDU and the PDU again meet a disabled connection
    tail = model.receive_beat(beats[4].data, beats[4].keep, True, sub.conn)
    assert tail.cause == CAUSE_FRAMING and tail.abort_requested
    again = model.receive_pdu(sub.conn, stream)
    assert again.cause == CAUSE_LOOKUP and not again.abort_requested
    assert (len(model.host_writes), len(model.completions)) == sent
    assert model.read(REG_ABORTS) == 1 and model.read(REG_CHECK_ERRORS) == 1


def test_core_reset_drops_issue_in_flight_and_waiting_aborts():
    model, _ = _busy_model()
    model.issue_begin()
    model.write(REG_ABORT, 0)
    assert model.read(REG_STATUS) & 0b100
    model.core_reset()
    assert model.choice is None
    assert model.read(REG_STATUS) == 0
    assert model.read(REG_ABORT) == 0
    assert model.issue() == []


def test_ahb_reset_alone_leaves_traffic():
    model, subs = _busy_model()
    model.ahb_reset()
    assert model.read(REG_IRQ_ENABLE) == 0
    assert model.read(REG_HDGST_ERRORS) == 1
    assert deliver(model, subs[2]).placed


# AHB READY AND RESET
def test_ahb_hreadyout_high_in_reset_over_a_held_data_phase():
    model = RdsModel(num_conn=16)
    assert model.ahb_hreadyout
    assert model.ahb_address(REG_QUEUE_SEG + 4 * 5, write=True)
    assert not model.ahb_hreadyout
    model.assert_ahb_reset()
    assert model.ahb_hreadyout
    assert not model.ahb_address(REG_QUEUE_SEG + 4 * 5, write=True)
    assert model.ahb_hreadyout
    model.release_ahb_reset()
    assert model.ahb_hreadyout
    # the cut write is not served after the reset
    with pytest.raises(RuntimeError):
        model.ahb_data(0xC)
    assert model.read(REG_QUEUE_SEG + 4 * 5) == 0


def test_ahb_access_in_first_cycle_after_reset_is_served():
    model = RdsModel(num_conn=16)
    model.write(REG_IRQ_ENABLE, 1)
    model.assert_ahb_reset()
    model.release_ahb_reset()
    assert model.read(REG_IRQ_ENABLE) == 0
    assert model.ahb_address(REG_QUEUE_SEG + 4 * 7, write=True)
    assert not model.ahb_hreadyout
    assert model.ahb_data(3) is None
    assert model.ahb_hreadyout
    assert model.ahb_address(REG_ID)
    assert model.ahb_data() == ID_VALUE
    assert model.read(REG_QUEUE_SEG + 4 * 7) == 3


def test_ahb_reset_completes_a_requested_core_write_once():
    model = RdsModel(num_conn=16)
    assert model.ahb_address(REG_QUEUE_PATH + 4 * 2, write=True)
    model.ahb_reset(requested_data=0x8180)
    assert model.ahb_hreadyout
    assert model.read(REG_QUEUE_PATH + 4 * 2) == 0x8180
    with pytest.raises(RuntimeError):
        model.ahb_data(0x8180)

    # a write whose request had not risen leaves nothing behind
    assert model.ahb_address(REG_QUEUE_PATH + 4 * 3, write=True)
    model.ahb_reset()
    assert model.read(REG_QUEUE_PATH + 4 * 3) == 0


def test_ahb_core_register_in_core_reset_ends_with_error():
    model = RdsModel(num_conn=16)
    model.assert_core_reset()
    assert model.ahb_address(REG_PDUS)
    with pytest.raises(AhbError):
        model.ahb_data()
    assert model.ahb_hreadyout
