import pytest

from model.formats import Command, Completion, SubCommand
from model.pdu import build_pdu, make_cid
from model.rds_model import (
    REG_CONN_CONFIG,
    REG_CONN_SELECT,
    REG_QUEUE_SEG,
    PortNotReady,
    RdsModel,
)
from model.workload import pattern


def make_model(conns=4, window=1 << 20, segshift=0, num_conn=16):
    model = RdsModel(num_conn=num_conn)
    for conn in range(conns):
        model.configure_connection(conn, window)
    model.configure_queue(0, list(range(conns)), segshift)
    return model


def deliver(model, sub, datao=0, length=None, **corruption):
    length = sub.seglen - datao if length is None else length
    data = pattern(sub.handle, sub.offset + datao, length)
    return model.receive_pdu(sub.conn, build_pdu(sub.cid, datao, data, **corruption))


# DESCRIPTOR FORMATS
def test_command_word_layout():
    word = Command(haddr=0x1122334455667788, length=2097152, queue=17, handle=0x2AB).pack()
    assert word & (1 << 64) - 1 == 0x1122334455667788
    assert word >> 64 & 0x3FFFFF == 2097152
    assert word >> 86 & 0x1F == 17
    assert word >> 91 & 0x3FF == 0x2AB
    assert word >> 101 == 0
    assert Command.unpack(word | 0x5 << 120) == Command(0x1122334455667788, 2097152, 17, 0x2AB)


def test_sub_command_word_layout():
    sub = SubCommand(cid=make_cid(200, 5, 31), conn=95, queue=31, offset=2097152 - 512,
                     seglen=131072, handle=1023)
    word = sub.pack()
    assert word & 0xFFFF == 200 << 8 | 5 << 5 | 31
    assert word >> 16 & 0x7F == 95
    assert word >> 23 & 0x1F == 31
    assert word >> 28 & 0x1FFFFF == 2097152 - 512
    assert word >> 49 & 0x3FFFF == 131072
    assert word >> 67 & 0x3FF == 1023
    assert word >> 77 == 0
    assert SubCommand.unpack(word) == sub
    assert (sub.ptag, sub.slot, sub.seglo) == (200, 5, 31)


def test_completion_word_layout():
    word = Completion(handle=0x155, ptag=0xC3, ddgst=True, nopath=True).pack()
    assert word == 0x155 | 0xC3 << 10 | 1 << 18 | 1 << 20
    assert Completion.unpack(word).lost is False
    assert Completion(handle=1, ptag=2).success


# INTAKE
@pytest.mark.parametrize("length", [0, 2097153, 4194303])
def test_length_out_of_range_completes_with_desc(length):
    model = make_model()
    tag = model.push_command(0x1000, length, 0, 77)
    model.issue()
    assert model.sub_commands == []
    assert model.completions == [Completion(handle=77, ptag=tag, desc=True)]
    assert not any(model.tag_busy)


def test_desc_command_waits_its_turn():
    model = make_model(conns=1, window=512)
    first = model.push_command(0, 1024, 0, 1)
    model.push_command(0, 0, 0, 2)
    model.issue()
    assert len(model.sub_commands) == 1
    assert model.completions == []
    deliver(model, model.sub_commands[0])
    model.issue()
    assert [c.handle for c in model.completions] == [2]
    assert model.parents[first].next_segment == 2


def test_full_length_command_segments():
    model = make_model(conns=4, window=1 << 23, segshift=8)
    model.push_command(0x40, 2097152, 0, 3)
    subs = model.issue()
    assert len(subs) == 16
    assert all(sub.seglen == 131072 for sub in subs)
    assert [sub.offset for sub in subs] == [index * 131072 for index in range(16)]
    assert [sub.seglo for sub in subs] == list(range(16))


def test_segment_sizes_and_last_segment():
    model = make_model(conns=2, window=1 << 20, segshift=1)
    model.push_command(0, 5000, 0, 9)
    subs = model.issue()
    assert [(sub.offset, sub.seglen) for sub in subs] == [
        (0, 1024), (1024, 1024), (2048, 1024), (3072, 1024), (4096, 904)]
    assert all(sub.handle == 9 and sub.queue == 0 for sub in subs)


def test_segshift_clamps_at_eight():
    model = make_model(conns=1, window=1 << 20, segshift=15)
    assert model.read(REG_QUEUE_SEG) == 15
    model.push_command(0, 300000, 0, 1)
    subs = model.issue()
    assert [sub.seglen for sub in subs] == [131072, 131072, 37856]


def test_segment_size_taken_at_acceptance():
    model = make_model(conns=1, window=1 << 20, segshift=0)
    model.push_command(0, 2048, 0, 1)
    model.write(REG_QUEUE_SEG, 2)
    model.push_command(0, 2048, 0, 2)
    subs = model.issue()
    assert [sub.seglen for sub in subs] == [512, 512, 512, 512, 2048]


def test_tags_lowest_free_and_intake_stops_when_full():
    model = make_model()
    tags = [model.push_command(0, 0, 0, handle) for handle in range(256)]
    assert tags == list(range(256))
    assert not model.cmd_ready
    with pytest.raises(PortNotReady):
        model.push_command(0, 1, 0, 999)
    model.issue(limit=3)
    assert [c.ptag for c in model.completions] == [0, 1, 2]
    assert model.cmd_ready
    assert model.push_command(0, 0, 0, 500) == 0


def test_descriptor_queue_depth_limits_intake():
    model = RdsModel(num_conn=16, descriptor_depth=2)
    model.push_command(0, 1, 0, 1)
    model.push_command(0, 1, 0, 2)
    assert not model.cmd_ready
    model.issue()
    assert model.cmd_ready


# CONNECTION CHOICE
def test_fewest_outstanding_bytes_wins():
    model = make_model(conns=3, window=1 << 20, segshift=0)
    model.configure_queue(1, [0], 2)
    model.configure_queue(2, [1], 1)
    model.push_command(0, 2048, 1, 1)
    model.push_command(0, 1024, 2, 2)
    model.issue()
    assert [c.outstanding for c in model.connections[:3]] == [2048, 1024, 0]

    model.push_command(0, 512 * 4, 0, 3)
    subs = model.issue()
    # connection 2 takes two, then 1 and 2 tie at 1024 and member 1 wins
    assert [sub.conn for sub in subs] == [2, 2, 1, 2]


def test_ties_go_to_lowest_member_index():
    model = make_model(conns=0)
    for conn in (9, 4, 7):
        model.configure_connection(conn, 1 << 20)
    model.configure_queue(0, [9, 4, 7], 0)
    model.push_command(0, 512 * 3, 0, 1)
    assert [sub.conn for sub in model.issue()] == [9, 4, 7]


def test_disabled_members_are_skipped():
    model = make_model(conns=0, num_conn=16)
    for conn in (1, 2, 3):
        model.configure_connection(conn, 1 << 20)
    model.configure_connection(2, 1 << 20, enable=False)
    # member 0 enable bit clear, member 1 software disabled, member 2 at or above NUM_CONN
    model.configure_queue(0, [(1, False), 2, 20, 3], 0)
    model.push_command(0, 1024, 0, 1)
    assert [sub.conn for sub in model.issue()] == [3, 3]


def test_room_rule_and_zero_outstanding_exception():
    model = make_model(conns=1, window=1500, segshift=0)
    model.push_command(0, 512 * 4, 0, 1)
    subs = model.issue()
    assert len(subs) == 2  # 1024 + 512 > 1500 waits
    deliver(model, subs[0])
    subs += model.issue()
    assert len(subs) == 3  # 512 + 512 <= 1500

    tiny = make_model(conns=1, window=0, segshift=2)
    tiny.push_command(0, 4096, 0, 1)
    first = tiny.issue()
    assert [sub.seglen for sub in first] == [2048]
    assert tiny.issue() == []
    deliver(tiny, first[0])
    assert [sub.offset for sub in tiny.issue()] == [2048]


def test_room_is_exact_at_the_window():
    model = make_model(conns=1, window=1024, segshift=0)
    model.push_command(0, 2048, 0, 1)
    assert len(model.issue()) == 2
    assert model.connections[0].outstanding == 1024


def test_free_slot_needed():
    model = make_model(conns=2, window=1 << 20, segshift=0)
    model.configure_queue(1, [0], 0)
    model.push_command(0, 512 * 9, 1, 1)
    subs = model.issue()
    assert len(subs) == 8
    assert model.connections[0].slots == 0xFF
    assert [sub.slot for sub in subs] == list(range(8))
    deliver(model, subs[3])
    nxt = model.issue()
    assert [(sub.conn, sub.slot) for sub in nxt] == [(0, 3)]


def test_commands_issue_in_order():
    model = make_model(conns=1, window=1024, segshift=0)
    model.configure_queue(1, [0], 0)
    model.push_command(0, 2048, 0, 1)
    model.push_command(0, 512, 1, 2)
    subs = model.issue()
    assert [sub.handle for sub in subs] == [1, 1]
    deliver(model, subs[0])
    deliver(model, subs[1])
    assert [sub.handle for sub in model.issue()] == [1, 1]


def test_cid_encodes_tag_slot_and_segment():
    model = make_model(conns=4, window=1 << 20, segshift=0)
    model.push_command(0, 0, 0, 1)
    model.issue()
    tag = model.push_command(0x8000, 512 * 40, 0, 2)
    assert tag == 0
    subs = model.issue()
    assert len(subs) == 32
    for index, sub in enumerate(subs):
        assert sub.cid == make_cid(tag, sub.slot, index)
    for sub in subs[:4]:
        deliver(model, sub)
    later = model.issue()
    assert [sub.seglo for sub in later] == [0, 1, 2, 3]
    assert [sub.offset // 512 for sub in later] == [32, 33, 34, 35]
    assert [(sub.conn, sub.slot) for sub in later] == [(sub.conn, sub.slot) for sub in subs[:4]]


def test_entry_written_at_issue():
    model = make_model(conns=1, window=1 << 20, segshift=1)
    tag = model.push_command(0x100, 3000, 0, 5)
    model.issue()
    entry = model.entries[(0, 2)]
    assert (entry.ptag, entry.seglo, entry.offset, entry.seglen, entry.received) == (tag, 2, 2048, 952, 0)
    assert model.connections[0].outstanding == 3000


# DR-2 SLOT SET AND CLEAR
def test_dr2_slot_release_meets_allocation():
    model = make_model(conns=1, window=1 << 20, segshift=0)
    model.push_command(0, 512 * 5, 0, 1)
    subs = model.issue()
    assert model.connections[0].slots == 0b11111

    model.push_command(0, 512, 0, 2)
    choice = model.issue_begin()
    assert (choice.conn, choice.slot) == (0, 5)

    # slot 2 completes between the choice and its write
    deliver(model, subs[2])
    assert model.connections[0].slots == 0b11011
    assert model.connections[0].outstanding == 512 * 4

    model.issue_commit()
    assert model.connections[0].slots == 0b111011
    assert model.connections[0].outstanding == 512 * 5
    model.check_invariants()

    assert model.issue() == []
    model.push_command(0, 512, 0, 3)
    assert [sub.slot for sub in model.issue()] == [2]


# NOPATH
def test_nopath_with_no_enabled_member():
    model = make_model(conns=2)
    model.configure_queue(3, [(0, False), 60], 0)
    tag = model.push_command(0, 4096, 3, 8)
    model.issue()
    assert model.sub_commands == []
    assert model.completions == [Completion(handle=8, ptag=tag, nopath=True)]


def test_nopath_after_some_segments_issued():
    model = make_model(conns=1, window=1024, segshift=0)
    model.push_command(0x10000, 512 * 4, 0, 1)
    model.configure_queue(1, [1], 0)
    model.configure_connection(1, 1 << 20)
    model.push_command(0x20000, 512, 1, 2)
    subs = model.issue()
    assert len(subs) == 2

    model.write(REG_CONN_SELECT, 0)
    model.write(REG_CONN_CONFIG, 1024)  # ENABLE clear
    more = model.issue()
    assert [sub.handle for sub in more] == [2]
    assert model.completions == []

    deliver(model, subs[0])
    assert model.completions == []
    deliver(model, subs[1])
    parent = model.retired[0]
    assert model.completions[0] == Completion(handle=1, ptag=0, nopath=True)
    assert (parent.placed, parent.unissued, parent.lost) == (1024, 1024, 0)
    assert len(model.host_writes) == 32


def test_auto_issue_runs_after_every_event():
    model = RdsModel(num_conn=16, auto_issue=True)
    model.configure_connection(0, 1024)
    model.configure_queue(0, [0], 0)
    model.push_command(0, 2048, 0, 1)
    assert len(model.sub_commands) == 2
    result = deliver(model, model.sub_commands[0])
    assert len(model.sub_commands) == 3
    assert len(result.host_writes) == 16 and result.completions == []
    assert model.issue_begin() is None
    model.push_command(0, 512, 0, 2)
    deliver(model, model.sub_commands[1])
    assert [sub.handle for sub in model.sub_commands] == [1, 1, 1, 1]
    deliver(model, model.sub_commands[2])
    assert [sub.handle for sub in model.sub_commands[4:]] == [2]
