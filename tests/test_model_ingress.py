import pytest

from model.formats import Completion
from model.pdu import FULL_KEEP, Beat, build_pdu, make_cid, split_beats
from model.rds_model import (
    CAUSE_CONNECTION,
    CAUSE_FRAMING,
    CAUSE_HDGST,
    CAUSE_LOOKUP,
    CAUSE_RANGE,
    REG_ABORT,
    REG_ABORTS,
    REG_CHECK_ERRORS,
    REG_CONN_CONFIG,
    REG_CONN_SELECT,
    REG_DDGST_ERRORS,
    REG_ERR_INFO,
    REG_FATAL,
    REG_FRAME_ERRORS,
    REG_HDGST_ERRORS,
    REG_IRQ_ENABLE,
    REG_PDUS,
    REG_STATUS,
    RdsModel,
)
from model.workload import pattern


def make_model(conns=1, window=1 << 20, segshift=3, num_conn=16):
    model = RdsModel(num_conn=num_conn)
    for conn in range(conns):
        model.configure_connection(conn, window)
    model.configure_queue(0, list(range(conns)), segshift)
    return model


def pdu_for(sub, datao, length, **corruption):
    data = pattern(sub.handle, sub.offset + datao, length)
    return build_pdu(sub.cid, datao, data, **corruption)


def deliver(model, sub, datao=0, length=None, **corruption):
    length = sub.seglen - datao if length is None else length
    return model.receive_pdu(sub.conn, pdu_for(sub, datao, length, **corruption))


def host_image(writes):
    """Address to (value, write count) over every strobed byte."""
    image = {}
    for write in writes:
        for address, value in write.bytes_written():
            count = image.get(address, (0, 0))[1]
            image[address] = (value, count + 1)
    return image


def err_info(conn, cause):
    return 1 << 31 | cause << 8 | conn


def disable(model, conn, window=1 << 20):
    model.write(REG_CONN_SELECT, conn)
    model.write(REG_CONN_CONFIG, window)


# PLACEMENT
def test_placed_pdu_writes_its_lines():
    model = make_model()
    tag = model.push_command(0x1000_0005, 100, 0, 3)
    sub, = model.issue()
    result = deliver(model, sub)
    assert result.placed and not result.ddgst_error
    assert [hex(w.addr) for w in model.host_writes] == ["0x10000000", "0x10000020", "0x10000040", "0x10000060"]
    assert model.host_writes[0].strb == 0xFFFFFFE0
    assert model.host_writes[-1].strb == (1 << 9) - 1
    image = host_image(model.host_writes)
    assert sorted(image) == list(range(0x1000_0005, 0x1000_0005 + 100))
    assert bytes(image[a][0] for a in sorted(image)) == pattern(3, 0, 100)
    assert model.host_writes[0].data[:5] == bytes(5)
    assert model.completions == [Completion(handle=3, ptag=tag)]
    assert model.events[-1] == ("cpl", model.completions[0])
    assert model.read(REG_PDUS) == 1
    assert model.connections[0].outstanding == 0 and model.connections[0].slots == 0


def test_segment_in_several_pdus():
    model = make_model(segshift=3)
    model.push_command(0x2000, 4096 + 100, 0, 1)
    first, second = model.issue()
    for datao in range(0, 4096, 1000):
        result = deliver(model, first, datao, min(1000, 4096 - datao))
        assert result.placed
        assert model.completions == []
    assert model.connections[0].slots == 0b10
    assert model.connections[0].outstanding == 100
    deliver(model, second)
    assert len(model.completions) == 1
    image = host_image(model.host_writes)
    assert all(count == 1 for _, count in image.values())
    assert bytes(image[a][0] for a in sorted(image)) == pattern(1, 0, 4196)
    kinds = [kind for kind, _ in model.events]
    assert kinds.index("cpl") == len(kinds) - 1


# DR-1 TWO LINES PER BEAT
def test_dr1_aligned_buffer_two_lines_per_beat():
    model = make_model(segshift=3)
    model.push_command(0x40000, 4096, 0, 7)
    sub, = model.issue()
    stream = pdu_for(sub, 0, 4096)
    beats = split_beats(stream)
    assert len(beats) == 129
    model.receive_pdu(sub.conn, stream)

    writes = model.host_writes
    assert len(writes) == 128
    assert [w.addr for w in writes] == [0x40000 + 32 * line for line in range(128)]
    assert all(w.strb == FULL_KEEP for w in writes)
    # line k holds the last 4 bytes of beat k and the first 28 of beat k + 1
    for line, write in enumerate(writes):
        assert write.data[:4] == beats[line].data[28:32]
        assert write.data[4:] == beats[line + 1].data[:28]


@pytest.mark.parametrize("offset", range(32))
def test_dr1_every_host_offset(offset):
    model = make_model(segshift=3)
    model.push_command(0x40000 + offset, 4096, 0, 7)
    sub, = model.issue()
    deliver(model, sub)
    writes = model.host_writes
    assert len(writes) == (offset + 4095) // 32 + 1
    assert writes[0].strb == FULL_KEEP & ~((1 << offset) - 1)
    end = (offset + 4096) % 32
    assert writes[-1].strb == (FULL_KEEP if end == 0 else (1 << end) - 1)
    image = host_image(writes)
    assert len(image) == 4096 and all(count == 1 for _, count in image.values())
    assert bytes(image[a][0] for a in sorted(image)) == pattern(7, 0, 4096)


def test_dr1_two_beat_pdus_share_lines():
    model = make_model(segshift=0)
    model.push_command(0x5000 + 20, 200, 0, 2)
    sub, = model.issue()
    sizes = [20, 13, 32, 1, 30, 32, 32, 40]
    datao = 0
    marks = []
    for size in sizes:
        stream = pdu_for(sub, datao, size)
        assert len(split_beats(stream)) == (2 if size <= 32 else 3)
        marks.append(len(model.host_writes))
        assert model.receive_pdu(sub.conn, stream).placed
        datao += size
    marks.append(len(model.host_writes))

    # each PDU's lines in address order, PDUs in arrival order
    position = 0x5000 + 20
    for index, size in enumerate(sizes):
        own = model.host_writes[marks[index]:marks[index + 1]]
        assert [w.addr for w in own] == list(range(position // 32 * 32, (position + size - 1) // 32 * 32 + 1, 32))
        position += size

    strobes = {}
    for write in model.host_writes:
        assert strobes.get(write.addr, 0) & write.strb == 0
        strobes[write.addr] = strobes.get(write.addr, 0) | write.strb
    shared = [addr for addr in strobes if sum(w.addr == addr for w in model.host_writes) > 1]
    assert shared
    image = host_image(model.host_writes)
    assert bytes(image[a][0] for a in sorted(image)) == pattern(2, 0, 200)
    assert len(model.completions) == 1


def test_host_address_wraps():
    model = make_model(segshift=0)
    model.push_command((1 << 64) - 16, 64, 0, 1)
    sub, = model.issue()
    deliver(model, sub)
    assert [w.addr for w in model.host_writes] == [(1 << 64) - 32, 0, 32]
    assert [w.strb for w in model.host_writes] == [0xFFFF0000, FULL_KEEP, 0xFFFF]


# DATA DIGEST
def test_data_digest_error_keeps_pdu_placed():
    model = make_model(segshift=0)
    tag = model.push_command(0x100, 1024, 0, 4)
    first, second = model.issue()
    result = deliver(model, first, bad_ddgst=True)
    assert result.placed and result.ddgst_error
    deliver(model, second)
    assert model.read(REG_DDGST_ERRORS) == 1
    assert model.read(REG_PDUS) == 2
    assert model.read(REG_ERR_INFO) == 0
    assert model.completions == [Completion(handle=4, ptag=tag, ddgst=True)]
    assert model.connections[0].enable
    assert len(host_image(model.host_writes)) == 1024


# FRAMING AND CONNECTION CHECKS
def _framing_cases():
    def beats_of(sub, **fields):
        return split_beats(pdu_for(sub, 0, 100, **fields))

    def extra_beat(sub):
        beats = beats_of(sub)
        return beats[:-1] + [Beat(beats[-1].data, FULL_KEEP, False), Beat(bytes(32), 1, True)]

    def early_last(sub):
        beats = beats_of(sub)
        return beats[:-2] + [Beat(beats[-2].data, FULL_KEEP, True)]

    def middle_keep(sub):
        beats = beats_of(sub)
        return [Beat(beats[0].data, FULL_KEEP >> 1, False)] + beats[1:]

    def last_keep_wrong(sub):
        beats = beats_of(sub)
        return beats[:-1] + [Beat(beats[-1].data, beats[-1].keep >> 1, True)]

    def zero_length(sub):
        return split_beats(build_pdu(sub.cid, 0, b""))

    header_cases = {
        "type": lambda sub: beats_of(sub, pdu_type=0x05),
        "hdgstf": lambda sub: beats_of(sub, flags=0x02),
        "ddgstf": lambda sub: beats_of(sub, flags=0x01),
        "hlen": lambda sub: beats_of(sub, hlen=20),
        "pdo": lambda sub: beats_of(sub, pdo=32),
        "plen": lambda sub: beats_of(sub, plen=100 + 33),
        "zero_length": zero_length,
    }
    # PLEN from DATAL 99 puts 3 bytes in the last beat, where the stream keeps 4
    end_cases = {
        "datal": lambda sub: beats_of(sub, datal=99),
        "extra_beat": extra_beat,
        "early_last": early_last,
        "middle_keep": middle_keep,
        "last_keep": last_keep_wrong,
    }
    return header_cases, end_cases


HEADER_FRAMING_CASES, END_FRAMING_CASES = _framing_cases()


@pytest.mark.parametrize("case", sorted(HEADER_FRAMING_CASES))
def test_framing_error_drops_and_aborts(case):
    model = make_model(segshift=0)
    tag = model.push_command(0x100, 512, 0, 6)
    sub, = model.issue()
    result = model.receive_pdu(0, None, beats=HEADER_FRAMING_CASES[case](sub))
    assert not result.placed and result.cause == CAUSE_FRAMING
    assert model.read(REG_FRAME_ERRORS) == 1
    assert model.read(REG_ERR_INFO) == err_info(0, CAUSE_FRAMING)
    assert model.read(REG_ABORTS) == 1
    assert model.host_writes == []
    assert model.completions == [Completion(handle=6, ptag=tag, lost=True)]
    assert not model.connections[0].enable


def test_unchecked_fields_are_ignored():
    model = make_model(segshift=0)
    model.push_command(0x100, 512, 0, 6)
    sub, = model.issue()
    stream = pdu_for(sub, 0, 512, flags=0xFF, reserved=b"\x5a" * 6)
    assert model.receive_pdu(0, stream).placed
    assert model.completions[0].success


@pytest.mark.parametrize("tuser", [16, 127])
def test_connection_out_of_range(tuser):
    model = make_model(segshift=0)
    model.push_command(0x100, 512, 0, 6)
    sub, = model.issue()
    result = model.receive_pdu(tuser, pdu_for(sub, 0, 512))
    assert result.cause == CAUSE_CONNECTION
    assert model.read(REG_FRAME_ERRORS) == 1
    assert model.read(REG_ERR_INFO) == err_info(tuser, CAUSE_CONNECTION)
    assert model.read(REG_ABORTS) == 0
    assert deliver(model, sub).placed


# TLAST OR TKEEP AGAINST PLEN
def within(writes, low, high):
    """Every strobed byte lies in [low, high)."""
    return all(low <= address < high for write in writes for address, _ in write.bytes_written())


@pytest.mark.parametrize("case", sorted(END_FRAMING_CASES))
def test_end_framing_error_counts_bytes_and_aborts(case):
    model = make_model(segshift=0)
    tag = model.push_command(0x100, 512, 0, 6)
    sub, = model.issue()
    result = model.receive_pdu(0, None, beats=END_FRAMING_CASES[case](sub))
    assert not result.placed and result.cause == CAUSE_FRAMING
    assert result.header_passed and result.abort_requested
    assert model.read(REG_FRAME_ERRORS) == 1
    assert model.read(REG_CHECK_ERRORS) == 0 and model.read(REG_DDGST_ERRORS) == 0
    assert model.read(REG_PDUS) == 0
    assert model.read(REG_ERR_INFO) == err_info(0, CAUSE_FRAMING)
    assert model.read(REG_ABORTS) == 1
    assert within(model.host_writes, 0x100, 0x100 + 100)
    image = host_image(model.host_writes)
    assert all(image[a] == (pattern(6, a - 0x100, 1)[0], 1) for a in image)
    assert model.completions == [Completion(handle=6, ptag=tag, lost=True)]
    parent = model.retired[0]
    datal = 99 if case == "datal" else 100
    assert (parent.placed, parent.lost) == (0, 512)
    assert result.header.datal == datal
    state = model.connections[0]
    assert (state.enable, state.outstanding, state.slots) == (False, 0, 0)
    model.check_invariants()


def _two_connections():
    model = make_model(conns=2, segshift=3)
    model.configure_queue(1, [1], 3)
    first = model.push_command(0x10000, 4096, 0, 1)
    second = model.push_command(0x20000, 4096, 1, 2)
    subs = model.issue()
    assert [sub.conn for sub in subs] == [0, 1]
    return model, subs, (first, second)


def test_early_tlast_updates_entry_and_window_then_aborts():
    model, (sub, other), _ = _two_connections()
    beats = split_beats(pdu_for(sub, 0, 1000))
    assert len(beats) == 33
    # tlast on beat 10: data bytes 0 to 323 have arrived
    cut = beats[:10] + [Beat(beats[10].data, FULL_KEEP, True)]
    # an issue choice in flight holds the abort, so that the header's update can be seen
    model.push_command(0x30000, 512, 1, 3)
    assert model.issue_begin() is not None
    result = model.receive_pdu(0, None, beats=cut)
    assert result.header_passed and result.cause == CAUSE_FRAMING and result.abort_requested
    assert model.entries[(0, 0)].received == 1000
    assert model.connections[0].outstanding == 4096 - 1000
    assert model.retired == [] and model.parents[0].lost == 1000

    # the lines completed before the end have left, the line cut short has not
    assert [w.addr for w in result.host_writes] == [0x10000 + 32 * line for line in range(10)]
    assert host_image(result.host_writes) == {0x10000 + n: (pattern(1, n, 1)[0], 1) for n in range(320)}

    model.issue_commit()
    assert model.read(REG_ABORTS) == 1 and model.read(REG_FRAME_ERRORS) == 1
    assert model.retired[0].lost == 4096 and model.completions[0].lost
    assert model.connections[0].outstanding == 0

    # the next beat is a new header
    assert deliver(model, other).placed
    assert model.completions[-1] == Completion(handle=2, ptag=1)


def test_late_tlast_drops_the_extra_beats():
    model, (sub, other), _ = _two_connections()
    beats = split_beats(pdu_for(sub, 0, 100))
    extra = Beat(pdu_for(other, 0, 100)[:32], FULL_KEEP, False)
    late = beats[:-1] + [Beat(beats[-1].data, beats[-1].keep, False), extra, extra, Beat(bytes(32), 1, True)]
    result = model.receive_pdu(0, None, beats=late)
    assert result.cause == CAUSE_FRAMING and result.header_passed
    image = host_image(result.host_writes)
    assert sorted(image) == list(range(0x10000, 0x10000 + 100))
    assert bytes(image[a][0] for a in sorted(image)) == pattern(1, 0, 100)
    assert model.read(REG_FRAME_ERRORS) == 1 and model.read(REG_HDGST_ERRORS) == 0
    assert model.read(REG_CHECK_ERRORS) == 0 and model.read(REG_PDUS) == 0
    assert deliver(model, other).placed
    assert model.read(REG_PDUS) == 1


def test_end_framing_error_that_completes_its_segment():
    model, (sub, other), (first, _) = _two_connections()
    assert deliver(model, sub, 0, 4000).placed
    beats = split_beats(pdu_for(sub, 4000, 96, bad_ddgst=True))
    beats = [Beat(beats[0].data, FULL_KEEP ^ 1, False)] + beats[1:]
    result = model.receive_pdu(0, None, beats=beats)
    assert result.cause == CAUSE_FRAMING and not result.ddgst_error
    assert model.read(REG_DDGST_ERRORS) == 0
    parent = model.retired[0]
    assert parent.tag == first and (parent.placed, parent.lost) == (4000, 96)
    assert model.completions[0] == Completion(handle=1, ptag=first, lost=True)
    assert model.read(REG_ABORTS) == 1
    assert deliver(model, other).placed
    model.check_invariants()


def test_end_framing_error_on_disabled_connection_aborts():
    model, (sub, _), _ = _two_connections()
    disable(model, 0)
    beats = split_beats(pdu_for(sub, 0, 64))
    result = model.receive_pdu(0, None, beats=beats[:1] + [Beat(beats[1].data, beats[1].keep, True)])
    assert result.cause == CAUSE_FRAMING and result.abort_requested
    assert model.read(REG_ABORTS) == 1
    assert model.completions[0].lost and model.retired[0].lost == 4096


def test_header_cause_wins_over_end_framing():
    model, (sub, _), _ = _two_connections()
    stale = split_beats(build_pdu(make_cid(sub.ptag, sub.slot, sub.seglo ^ 1), 0, bytes(200)))
    result = model.receive_pdu(0, None, beats=stale[:2] + [Beat(stale[2].data, FULL_KEEP, True)])
    assert result.cause == CAUSE_LOOKUP and not result.header_passed
    assert model.read(REG_CHECK_ERRORS) == 1 and model.read(REG_FRAME_ERRORS) == 0
    assert model.host_writes == []
    assert model.connections[0].outstanding == 0 and model.read(REG_ABORTS) == 1


def test_abort_after_header_leaves_the_pdu_placed():
    model, (sub, _), (first, _) = _two_connections()
    beats = split_beats(pdu_for(sub, 0, 4096))
    model.receive_beat(beats[0].data, beats[0].keep, beats[0].last, 0)
    model.write(REG_ABORT, 0)
    assert model.read(REG_ABORTS) == 1 and model.retired == []
    for beat in beats[1:-1]:
        assert model.receive_beat(beat.data, beat.keep, beat.last, 0) is None
    result = model.receive_beat(beats[-1].data, beats[-1].keep, beats[-1].last, 0)
    assert result.placed
    assert model.completions == [Completion(handle=1, ptag=first)]
    assert len(host_image(model.host_writes)) == 4096


# DR-7 ABORT WITH EIGHT SEGMENTS OUTSTANDING
def test_dr7_header_digest_error_returns_every_tag():
    model = make_model(conns=1, segshift=3)
    tags = [model.push_command(0x100000 * (n + 1), 4096, 0, 40 + n) for n in range(8)]
    subs = model.issue()
    assert len(subs) == 8 and model.connections[0].slots == 0xFF
    deliver(model, subs[2], 0, 1000)
    assert model.connections[0].outstanding == 8 * 4096 - 1000

    result = deliver(model, subs[5], 0, 4096, bad_hdgst=True)
    assert result.cause == CAUSE_HDGST and result.abort_requested
    assert model.read(REG_HDGST_ERRORS) == 1
    assert model.read(REG_ERR_INFO) == err_info(0, CAUSE_HDGST)
    assert model.read(REG_ABORTS) == 1

    assert sorted(c.ptag for c in model.completions) == tags
    assert all(c.lost and not c.ddgst for c in model.completions)
    assert not any(model.tag_busy)
    state = model.connections[0]
    assert (state.enable, state.outstanding, state.slots) == (False, 0, 0)
    assert model.entries == {}
    lost = {parent.handle: parent.lost for parent in model.retired}
    assert lost[42] == 4096 - 1000 and lost[40] == 4096
    model.check_invariants()

    # late data is dropped without a further abort
    late = deliver(model, subs[2], 1000, 3096)
    assert late.cause == CAUSE_LOOKUP and not late.abort_requested
    assert model.read(REG_ABORTS) == 1
    assert model.read(REG_CHECK_ERRORS) == 1

    model.configure_connection(0, 1 << 20)
    model.push_command(0x900000, 512, 0, 99)
    sub, = model.issue()
    assert (sub.ptag, sub.slot) == (0, 0)
    assert deliver(model, sub).placed
    assert model.completions[-1].success


# DR-3 STALE COMMAND ID AND RANGE FAILURE BEFORE THE REAL DATA
def _dr3_setup(enable):
    model = make_model(conns=6, segshift=4)
    model.configure_queue(1, [5], 4)
    model.push_command(0x300000, 8192, 1, 9)
    sub, = model.issue()
    assert sub.conn == 5 and model.connections[5].outstanding == 8192
    if not enable:
        disable(model, 5)
    return model, sub


def test_dr3_stale_cid_on_disabled_connection_then_real_data():
    model, sub = _dr3_setup(enable=False)
    stale = build_pdu(make_cid(sub.ptag ^ 1, sub.slot, sub.seglo), 0, bytes(4096))
    result = model.receive_pdu(5, stale)
    assert result.cause == CAUSE_LOOKUP and not result.abort_requested
    assert model.connections[5].outstanding == 8192
    assert deliver(model, sub, 0, 4096).placed
    assert deliver(model, sub, 4096, 4096).placed
    assert model.read(REG_FATAL) == 0
    assert model.connections[5].outstanding == 0
    assert model.completions[0].success


def test_dr3_stale_cid_on_enabled_connection_aborts_without_underflow():
    model, sub = _dr3_setup(enable=True)
    stale = build_pdu(make_cid(sub.ptag, sub.slot, sub.seglo ^ 3), 0, bytes(4096))
    result = model.receive_pdu(5, stale)
    assert result.cause == CAUSE_LOOKUP and result.abort_requested
    assert model.read(REG_ERR_INFO) == err_info(5, CAUSE_LOOKUP)
    for datao in (0, 4096):
        late = deliver(model, sub, datao, 4096)
        assert late.cause == CAUSE_LOOKUP and not late.underflow
    assert model.read(REG_FATAL) == 0
    assert model.read(REG_ABORTS) == 1
    assert model.read(REG_CHECK_ERRORS) == 3
    assert model.completions[0].lost


def test_dr3_range_failure_then_real_data_without_underflow():
    model, sub = _dr3_setup(enable=True)
    result = deliver(model, sub, 512, 4096)
    assert result.cause == CAUSE_RANGE and not result.underflow
    assert model.read(REG_ERR_INFO) == err_info(5, CAUSE_RANGE)
    for datao in (0, 4096):
        assert deliver(model, sub, datao, 4096).cause == CAUSE_LOOKUP
    assert model.read(REG_FATAL) == 0
    assert model.host_writes == []
    assert model.completions[0].lost


# REPEATED PDU
def test_repeated_pdu_ends_in_error():
    model = make_model(segshift=4)
    tag = model.push_command(0x700000, 8192, 0, 12)
    sub, = model.issue()
    first = pdu_for(sub, 0, 4096)
    assert model.receive_pdu(0, first).placed
    assert model.connections[0].outstanding == 4096

    again = model.receive_pdu(0, first)
    assert again.cause == CAUSE_RANGE and again.abort_requested and not again.underflow
    assert model.read(REG_CHECK_ERRORS) == 1
    assert model.completions == [Completion(handle=12, ptag=tag, lost=True)]
    parent = model.retired[0]
    assert (parent.placed, parent.lost) == (4096, 4096)

    assert deliver(model, sub, 4096, 4096).cause == CAUSE_LOOKUP
    image = host_image(model.host_writes)
    assert len(image) == 4096 and all(count == 1 for _, count in image.values())
    assert model.read(REG_FATAL) == 0


def test_repeated_last_pdu_fails_lookup():
    model = make_model(segshift=0)
    model.push_command(0x100, 1024, 0, 1)
    first, second = model.issue()
    stream = pdu_for(first, 0, 512)
    model.receive_pdu(0, stream)
    assert model.receive_pdu(0, stream).cause == CAUSE_LOOKUP
    assert model.read(REG_ABORTS) == 1
    assert model.completions[0].lost
    assert model.retired[0].lost == 512


@pytest.mark.parametrize("received, datao, datal, placed", [
    (0, 0, 513, False),
    (50, 50, 463, False),
    (50, 50, 462, True),
    (50, 49, 10, False),
    (50, 51, 10, False),
    (0, 512, 1, False),
])
def test_range_check(received, datao, datal, placed):
    model = make_model(segshift=0)
    model.push_command(0x100, 512, 0, 1)
    sub, = model.issue()
    if received:
        deliver(model, sub, 0, received)
    result = deliver(model, sub, datao, datal)
    assert result.placed == placed
    assert result.cause == (0 if placed else CAUSE_RANGE)


# UNDERFLOW
def test_underflow_wraps_and_is_fatal():
    model = make_model(conns=2, segshift=3)
    model.configure_queue(1, [1], 3)
    model.push_command(0x100, 4096, 0, 1)
    sub, = model.issue()
    disable(model, 0)
    # an issue choice in flight holds the abort, so the wrapped count can be seen
    model.push_command(0x200, 512, 1, 2)
    assert model.issue_begin().conn == 1
    result = deliver(model, sub, 0, 8192)
    assert result.cause == CAUSE_RANGE and result.underflow and result.abort_requested
    assert model.connections[0].outstanding == (1 << 24) - 4096
    assert model.read(REG_FATAL) == 1
    assert model.read(REG_STATUS) == 0b110
    assert not model.irq
    model.write(REG_IRQ_ENABLE, 1)
    assert model.irq

    # the abort zeroes the wrapped count, and FATAL stays
    model.issue_commit()
    assert model.connections[0].outstanding == 0
    assert model.read(REG_STATUS) == 0b010 and model.irq
    model.configure_connection(0, 1 << 20)
    model.push_command(0x100, 512, 0, 3)
    assert [sub.conn for sub in model.issue()] == [0]

    model.ahb_reset()
    assert not model.irq and model.read(REG_FATAL) == 1
    model.write(REG_IRQ_ENABLE, 1)
    model.core_reset()
    assert model.read(REG_FATAL) == 0 and not model.irq
    assert model.read(REG_IRQ_ENABLE) == 1


def test_underflow_on_enabled_connection_then_abort():
    model = make_model(segshift=3)
    model.push_command(0x100, 4096, 0, 1)
    sub, = model.issue()
    result = deliver(model, sub, 0, 5000)
    assert result.underflow and result.abort_requested
    assert model.read(REG_FATAL) == 1
    assert model.connections[0].outstanding == 0
    assert model.completions[0].lost


# SOFTWARE ABORT
def test_software_abort():
    model = make_model(conns=2, segshift=0)
    model.push_command(0x100, 2048, 0, 1)
    subs = model.issue()
    deliver(model, subs[0])
    model.write(REG_ABORT, 1)
    assert model.read(REG_ABORT) == 1
    assert model.read(REG_ABORTS) == 1
    assert model.connections[1].outstanding == 0 and not model.connections[1].enable
    assert model.connections[0].enable
    for sub in subs[1:]:
        result = deliver(model, sub)
        assert result.placed == (sub.conn == 0)
    assert model.completions[0].lost and model.retired[0].lost == 1024


def test_abort_waits_for_issue_in_flight():
    model = make_model(conns=1, segshift=0)
    model.push_command(0x100, 512, 0, 1)
    old, = model.issue()
    model.push_command(0x200, 512, 0, 2)
    choice = model.issue_begin()
    assert choice.slot == 1

    model.write(REG_ABORT, 0)
    model.write(REG_ABORT, 0)
    assert model.read(REG_STATUS) & 0b100
    assert model.read(REG_ABORT) == 1 << 31
    assert model.read(REG_ABORTS) == 0
    result = deliver(model, old)
    assert result.cause == CAUSE_LOOKUP and not result.abort_requested
    assert model.entries[(0, 0)].received == 0

    model.issue_commit()
    assert model.read(REG_ABORTS) == 1
    assert model.read(REG_STATUS) & 0b100 == 0
    assert sorted(c.handle for c in model.completions) == [1, 2]
    assert all(c.lost for c in model.completions)
    assert model.connections[0].slots == 0 and model.connections[0].outstanding == 0
    model.check_invariants()


def test_aborts_queue_one_at_a_time():
    model = make_model(conns=2, segshift=0)
    model.push_command(0x100, 1024, 0, 1)
    model.issue()
    model.push_command(0x200, 512, 0, 2)
    model.issue_begin()
    model.write(REG_ABORT, 1)
    model.write(REG_ABORT, 0)
    model.write(REG_ABORT, 1)
    assert list(model.pending_aborts) == [1, 0]
    model.issue_commit()
    assert model.read(REG_ABORTS) == 2
    assert model.read(REG_ABORT) == 1


def test_abort_write_out_of_range_is_ignored():
    model = make_model(segshift=0)
    model.write(REG_ABORT, 3)
    model.write(REG_ABORT, 100)
    assert model.read(REG_ABORT) == 3
    assert model.read(REG_ABORTS) == 1


# LOOKUP AND ENABLE
def test_software_disabled_connection_keeps_placing():
    model = make_model(segshift=0)
    tag = model.push_command(0x100, 1024, 0, 1)
    first, second = model.issue()
    disable(model, 0)
    assert deliver(model, first).placed
    assert deliver(model, second).placed
    assert model.completions == [Completion(handle=1, ptag=tag)]
    assert model.read(REG_ABORTS) == 0 and model.read(REG_CHECK_ERRORS) == 0

    # no new segment goes to it
    model.push_command(0x900, 512, 0, 2)
    assert model.issue() == []
    assert model.completions[-1].nopath


@pytest.mark.parametrize("enable", [True, False])
def test_lookup_failure_aborts_only_an_enabled_connection(enable):
    model = make_model(segshift=0)
    model.push_command(0x100, 512, 0, 1)
    sub, = model.issue()
    if not enable:
        disable(model, 0)
    stale = build_pdu(make_cid(sub.ptag, (sub.slot + 1) % 8, sub.seglo), 0, bytes(100))
    result = model.receive_pdu(0, stale)
    assert result.cause == CAUSE_LOOKUP and result.abort_requested == enable
    assert model.read(REG_CHECK_ERRORS) == 1
    assert model.read(REG_ERR_INFO) == err_info(0, CAUSE_LOOKUP)
    assert model.read(REG_ABORTS) == int(enable)
    assert model.connections[0].outstanding == (0 if enable else 512)
    assert deliver(model, sub).placed != enable


def test_lookup_fails_while_abort_waits_or_runs():
    model = make_model(conns=2, segshift=0)
    model.push_command(0x100, 2048, 0, 1)
    subs = model.issue()
    assert [sub.conn for sub in subs] == [0, 1, 0, 1]
    model.push_command(0x900, 512, 0, 2)
    assert model.issue_begin() is not None

    # the abort of 1 runs and waits for the choice, the abort of 0 waits behind it
    model.write(REG_ABORT, 1)
    model.write(REG_ABORT, 0)
    assert list(model.pending_aborts) == [1, 0]
    for sub in subs[:2]:
        result = deliver(model, sub)
        assert result.cause == CAUSE_LOOKUP and not result.abort_requested
    assert model.entries[(0, 0)].received == 0 and model.entries[(1, 0)].received == 0
    assert [state.outstanding for state in model.connections[:2]] == [1024, 1024]
    assert model.read(REG_CHECK_ERRORS) == 2 and model.host_writes == []

    model.issue_commit()
    assert model.read(REG_ABORTS) == 2
    assert model.retired[0].lost == 2048
    model.check_invariants()


# ERROR ABORTS
def _disabled_with_one_segment():
    model = make_model(segshift=0)
    tag = model.push_command(0x100, 512, 0, 5)
    sub, = model.issue()
    disable(model, 0)
    return model, sub, tag


@pytest.mark.parametrize("error, cause, counter", [
    ({"pdo": 32}, CAUSE_FRAMING, REG_FRAME_ERRORS),
    ({"bad_hdgst": True}, CAUSE_HDGST, REG_HDGST_ERRORS),
    ({"datao": 8}, CAUSE_RANGE, REG_CHECK_ERRORS),
])
def test_header_errors_abort_a_disabled_connection(error, cause, counter):
    model, sub, tag = _disabled_with_one_segment()
    datao = error.pop("datao", 0)
    result = model.receive_pdu(0, pdu_for(sub, datao, 100, **error))
    assert result.cause == cause and result.abort_requested
    assert model.read(counter) == 1
    assert model.read(REG_ERR_INFO) == err_info(0, cause)
    assert model.read(REG_ABORTS) == 1
    assert model.completions == [Completion(handle=5, ptag=tag, lost=True)]
    assert model.connections[0].outstanding == 0 and model.entries == {}
    assert model.read(REG_FATAL) == 0


def test_error_requests_merge_with_waiting_and_running_aborts():
    model = make_model(conns=2, segshift=0)
    model.push_command(0x100, 2048, 0, 1)
    subs = model.issue()
    model.push_command(0x900, 512, 0, 2)
    assert model.issue_begin() is not None
    model.write(REG_ABORT, 1)
    model.write(REG_ABORT, 0)

    running = deliver(model, subs[1], bad_hdgst=True)
    waiting = deliver(model, subs[0], pdo=32)
    assert running.cause == CAUSE_HDGST and running.abort_requested
    assert waiting.cause == CAUSE_FRAMING and waiting.abort_requested
    assert list(model.pending_aborts) == [1, 0]
    assert model.read(REG_ABORT) == 1 << 31

    model.issue_commit()
    assert model.read(REG_ABORTS) == 2
    assert model.read(REG_HDGST_ERRORS) == 1 and model.read(REG_FRAME_ERRORS) == 1
    assert all(c.lost for c in model.completions)
    model.check_invariants()
