import random
from collections import defaultdict

import pytest

from model.formats import HostWrite
from model.pdu import FULL_KEEP, Beat, build_pdu, cid_fields, make_cid, split_beats
from model.rds_model import (
    CAUSE_CONNECTION,
    CAUSE_FRAMING,
    CAUSE_LOOKUP,
    MAX_LENGTH,
    REG_ABORT,
    REG_ABORTS,
    REG_CONN_CONFIG,
    REG_CONN_SELECT,
    REG_DDGST_ERRORS,
    REG_PDUS,
    RdsModel,
)
from model.workload import Target, pattern

NUM_CONN = 16
USED_CONNS = 8
BUFFER_SPACING = 1 << 22
WINDOWS = [0, 1024, 4096, 16384, 65536, 1 << 20]


class Scoreboard:
    """Host memory and accounting of every command, kept apart from the model."""

    def __init__(self, model):
        self.model = model
        self.commands = {}
        self.written = {}
        self.counts = {}
        self.loose = {}  # bytes of PDUs that failed tlast or tkeep, which may or may not be written
        self.completed = {}
        self.subs = defaultdict(list)
        self.placed = defaultdict(int)
        self.ddgst = set()
        self.host_index = 0
        self.event_index = 0
        self.misframed = 0
        self.failures = []

    def command(self, handle, haddr, length, tag):
        self.commands[handle] = (haddr, length, tag)
        size = length if 1 <= length <= MAX_LENGTH else 0
        self.written[handle] = bytearray(size)
        self.counts[handle] = bytearray(size)
        self.loose[handle] = bytearray(size)

    def pdu(self, sub, result, bad_ddgst):
        if result.placed:
            self.placed[sub] += result.header.datal
            if bad_ddgst:
                self.ddgst.add(sub.handle)
        elif result.header_passed:
            if result.cause != CAUSE_FRAMING or not result.abort_requested:
                self.failures.append("a PDU that passed its header was neither placed nor aborted")
            position = sub.offset + result.header.datao
            self.loose[sub.handle][position:position + result.header.datal] = b"\x01" * result.header.datal
        elif bad_ddgst and result.cause == 0:
            self.failures.append("a PDU was neither placed nor dropped")

    def collect(self):
        events = self.model.events
        while self.event_index < len(events):
            kind, record = events[self.event_index]
            self.event_index += 1
            if kind == "sub":
                self.subs[record.handle].append(record)
            elif kind == "hw":
                self._host_write(record)
            else:
                if record.handle in self.completed:
                    self.failures.append(f"handle {record.handle} completed twice")
                self.completed[record.handle] = record

    def _host_write(self, write):
        assert write.addr % 32 == 0
        strobe = write.strb
        assert strobe, "empty strobe"
        low = (strobe & -strobe).bit_length() - 1
        high = strobe.bit_length()
        assert strobe == ((1 << high) - 1) ^ ((1 << low) - 1), "strobe not contiguous"
        handle = write.addr // BUFFER_SPACING
        if handle in self.completed:
            self.failures.append(f"host write of handle {handle} after its completion")
        haddr, length, _ = self.commands[handle]
        position = write.addr + low - haddr
        size = high - low
        assert 0 <= position and position + size <= length, "write outside the buffer"
        counts = self.counts[handle]
        if any(counts[position:position + size]):
            self.failures.append(f"handle {handle} bytes {position}+{size} written twice")
        counts[position:position + size] = b"\x01" * size
        self.written[handle][position:position + size] = write.data[low:high]

    def definite(self, handle):
        """Mask of 0xFF on every written byte outside the ranges that may or may not be written."""
        counts = int.from_bytes(self.counts[handle], "little")
        loose = int.from_bytes(self.loose[handle], "little")
        return (counts & ~loose) * 0xFF

    def check_end(self):
        model = self.model
        assert not self.failures, self.failures[:5]
        assert set(self.completed) == set(self.commands), "not every command completed"
        retired = {parent.handle: parent for parent in model.retired}
        for handle, (haddr, length, tag) in self.commands.items():
            completion = self.completed[handle]
            parent = retired[handle]
            assert completion.ptag == tag

            desc = not 1 <= length <= MAX_LENGTH
            assert completion.desc == desc
            if desc:
                assert not self.subs[handle] and not any(self.counts[handle])
                continue

            # segments tile the read from offset 0
            size = parent.segment_size
            offset = 0
            for sub in sorted(self.subs[handle], key=lambda sub: sub.offset):
                assert sub.offset == offset
                assert sub.seglen == min(size, length - offset)
                assert cid_fields(sub.cid) == (tag, sub.slot, (offset // size) % 32)
                offset += sub.seglen
            issued = offset

            definite = self.definite(handle)
            written = bin(definite).count("1") // 8
            lost_segments = [sub for sub in self.subs[handle] if self.placed[sub] < sub.seglen]
            assert parent.placed == written == sum(self.placed[sub] for sub in self.subs[handle])
            assert parent.placed + parent.lost + parent.unissued == length
            assert parent.unissued == length - issued
            assert completion.nopath == (issued < length)
            assert completion.lost == bool(lost_segments)
            assert parent.lost == sum(sub.seglen - self.placed[sub] for sub in lost_segments)
            assert completion.ddgst == (handle in self.ddgst)
            if not (completion.lost or completion.nopath):
                assert written == length

            expected = int.from_bytes(pattern(handle, 0, length), "little")
            loose = int.from_bytes(self.loose[handle], "little") * 0xFF
            seen = int.from_bytes(self.written[handle], "little") & ~loose
            assert expected & definite == seen, f"data of handle {handle}"

        assert not any(model.tag_busy)
        assert model.entries == {}
        assert all(state.slots == 0 and state.outstanding == 0 for state in model.connections)
        model.check_invariants()


def misframe(stream, rng):
    """Beats of the stream with a tlast or tkeep that disagrees with PLEN."""
    beats = split_beats(stream)
    roll = rng.random()
    if roll < 0.35:
        cut = rng.randrange(len(beats) - 1)
        return beats[:cut] + [Beat(beats[cut].data, FULL_KEEP, True)]
    if roll < 0.7:
        extra = [Beat(bytes(rng.randrange(256) for _ in range(32)), FULL_KEEP, False)
                 for _ in range(rng.randint(1, 3))]
        last = beats[-1]
        return beats[:-1] + [Beat(last.data, last.keep, False)] + extra + [Beat(bytes(32), 1, True)]
    index = rng.randrange(len(beats))
    beat = beats[index]
    keep = beat.keep ^ (1 << rng.randrange(32))
    return beats[:index] + [Beat(beat.data, keep, beat.last)] + beats[index + 1:]


def run_workload(seed, commands=150, errors=True):
    rng = random.Random(seed)
    model = RdsModel(num_conn=NUM_CONN)
    board = Scoreboard(model)
    target = Target(rng=rng)

    windows = {}
    for conn in range(USED_CONNS):
        windows[conn] = rng.choice(WINDOWS)
        model.configure_connection(conn, windows[conn])
    for queue in range(4):
        members = [(rng.randrange(USED_CONNS), rng.random() < 0.9) for _ in range(rng.randint(1, 4))]
        model.configure_queue(queue, members, rng.randint(0, 3))
    # a queue without a usable member and one that points past NUM_CONN
    model.configure_queue(4, [(1, False), (2, False)], 0)
    model.configure_queue(5, [NUM_CONN + 3, (5, True)], 1)

    pending = []
    for handle in range(commands):
        kind = rng.random()
        if kind < 0.03:
            length = rng.choice([0, MAX_LENGTH + 1])
        elif kind < 0.35:
            length = rng.randint(1, 600)
        else:
            length = rng.randint(600, 40000)
        queue = 4 if rng.random() < 0.02 else rng.choice([0, 1, 2, 3, 5])
        haddr = handle * BUFFER_SPACING + rng.randrange(4096)
        pending.append((haddr, length, queue, handle))
    pending.reverse()

    aborted = set()  # connections whose target segments must go once their abort has run
    pending_aborts = []  # (step, connection) for software
    reenable = []

    def issue_some(limit):
        for sub in model.issue(limit):
            target.accept(sub)

    def after_abort_runs():
        if not model.pending_aborts:
            for conn in sorted(aborted):
                late = [segment for segment in target.open if segment.sub.conn == conn]
                if late and rng.random() < 0.5:
                    segment = rng.choice(late)
                    result = model.receive_pdu(conn, target.take(segment, 512))
                    assert result.cause == CAUSE_LOOKUP and not result.abort_requested
                target.drop_connection(conn)
                reenable.append((step + rng.randint(1, 40), conn))
            aborted.clear()

    def request_abort(conn):
        model.write(REG_ABORT, conn)
        aborted.add(conn)

    def send(conn, stream, sub, bad_ddgst=False, own=None, beats=None):
        result = model.receive_pdu(conn, stream, beats)
        board.pdu(sub, result, bad_ddgst)
        if result.header_passed and not result.placed:
            board.misframed += 1
        if result.abort_requested:
            aborted.add(conn)
        elif not result.placed and result.cause != CAUSE_CONNECTION:
            # a lookup failure on a connection that software disabled starts no abort
            pending_aborts.append((step + rng.randint(1, 20), conn))
            if own is not None:
                target.drop(own)
        return result

    def deliver_one():
        segment = target.choose()
        if segment is None:
            return
        sub = segment.sub
        size = rng.choice([rng.randint(1, 64), rng.randint(64, 4096), 4096])
        choice = rng.random() if errors else 1.0
        if choice < 0.02:
            send(sub.conn, target.take(segment, size, bad_ddgst=True), sub, bad_ddgst=True, own=segment)
        elif choice < 0.0225:
            send(sub.conn, target.take(segment, size, bad_hdgst=True), sub, own=segment)
        elif choice < 0.024:
            send(sub.conn, target.take(segment, size, pdo=32), sub, own=segment)
        elif choice < 0.0265:
            stale = make_cid(sub.ptag, sub.slot, sub.seglo ^ 1)
            send(sub.conn, build_pdu(stale, segment.sent, bytes(size)), sub)
        elif choice < 0.029 and segment.last_stream is not None:
            send(sub.conn, segment.last_stream, sub)
        elif choice < 0.0305:
            send(NUM_CONN + rng.randrange(128 - NUM_CONN), target.take(segment, size), sub, own=segment)
        elif choice < 0.0335:
            send(sub.conn, None, sub, own=segment, beats=misframe(target.take(segment, size), rng))
        else:
            send(sub.conn, target.take(segment, size), sub, own=segment)

    step = 0
    while pending or model.parents:
        step += 1
        assert step < 200000, "workload made no progress"
        action = rng.random()

        if pending and model.cmd_ready and action < 0.25:
            haddr, length, queue, handle = pending.pop()
            board.command(handle, haddr, length, model.push_command(haddr, length, queue, handle))
        elif action < 0.40:
            if rng.random() < 0.3:
                # a PDU and an abort request meet the issue choice in flight
                if model.issue_begin() is not None:
                    deliver_one()
                    if errors and rng.random() < 0.03:
                        request_abort(rng.randrange(USED_CONNS))
                    if model.issue_commit().kind == "segment":
                        target.accept(model.sub_commands[-1])
            else:
                issue_some(rng.randint(1, 4))
        elif action < 0.95:
            deliver_one()
        elif errors:
            roll = rng.random()
            if roll < 0.05:
                request_abort(rng.randrange(USED_CONNS))
            elif roll < 0.25:
                conn = rng.randrange(USED_CONNS)
                model.write(REG_CONN_SELECT, conn)
                model.write(REG_CONN_CONFIG, windows[conn])
                reenable.append((step + rng.randint(20, 150), conn))

        # scheduled software actions
        for when, conn in [item for item in pending_aborts if item[0] <= step]:
            pending_aborts.remove((when, conn))
            request_abort(conn)
        after_abort_runs()
        for when, conn in [item for item in reenable if item[0] <= step]:
            reenable.remove((when, conn))
            if conn in aborted or model.pending_aborts:
                reenable.append((step + 10, conn))
            else:
                model.configure_connection(conn, windows[conn])

        # nothing left to answer: software retires connections that still hold entries
        if target.pending() == 0 and not pending_aborts and model.entries:
            for conn in sorted({entry.conn for entry in model.entries.values()}):
                request_abort(conn)
            after_abort_runs()

        board.collect()
        if step % 16 == 0:
            model.check_invariants()

    board.collect()
    board.check_end()
    return model, board


@pytest.mark.parametrize("seed", range(6))
def test_random_workload_conserves_bytes_tags_and_slots(seed):
    model, board = run_workload(seed)
    assert len(board.completed) == 150
    assert model.read(REG_PDUS) > 0
    assert board.misframed > 0


def test_random_workload_without_errors_is_clean():
    model, board = run_workload(100, commands=80, errors=False)
    assert model.read(REG_ABORTS) == 0
    assert model.read(REG_DDGST_ERRORS) == 0
    statuses = {(c.lost, c.ddgst) for c in board.completed.values()}
    assert statuses == {(False, False)}


# SCOREBOARD ON A PDU THAT FAILED TLAST
def _misframed_run():
    model = RdsModel(num_conn=NUM_CONN)
    board = Scoreboard(model)
    for conn in range(2):
        model.configure_connection(conn, 1 << 20)
    model.configure_queue(0, [0, 1], 1)
    haddr = 3 * BUFFER_SPACING + 5
    board.command(3, haddr, 2048, model.push_command(haddr, 2048, 0, 3))
    first, second = model.issue()
    target = Target()
    target.accept(first)
    target.accept(second)
    board.pdu(first, model.receive_pdu(0, target.take(target.open[0], 300)), False)
    board.pdu(second, model.receive_pdu(1, target.take(target.open[1])), False)

    # tlast on beat 10 leaves 324 of the 500 data bytes
    beats = split_beats(target.take(target.open[0], 500))
    cut = beats[:10] + [Beat(beats[10].data, FULL_KEEP, True)]
    result = model.receive_pdu(0, None, beats=cut)
    board.pdu(first, result, False)
    assert result.cause == CAUSE_FRAMING and result.host_writes
    return model, board, result, haddr + first.offset + 300


def _write_one_byte(model, address):
    """A host write of the single byte at address, placed before the completion."""
    line = address // 32 * 32
    data = bytearray(32)
    data[address - line] = pattern(3, address - (3 * BUFFER_SPACING + 5), 1)[0]
    position = next(index for index, event in enumerate(model.events) if event[0] == "cpl")
    model.events.insert(position, ("hw", HostWrite(line, bytes(data), 1 << (address - line))))


@pytest.mark.parametrize("variant", ["as_model", "unwritten", "cut_line_written"])
def test_scoreboard_takes_misframed_bytes_written_or_not(variant):
    model, board, result, start = _misframed_run()
    if variant == "unwritten":
        model.events[:] = [event for event in model.events
                           if not any(event[1] is write for write in result.host_writes)]
    elif variant == "cut_line_written":
        _write_one_byte(model, start + 499)
    board.collect()
    board.check_end()
    assert board.completed[3].lost


@pytest.mark.parametrize("offset", [-1, 500])
def test_scoreboard_rejects_a_byte_outside_the_misframed_pdu(offset):
    model, board, _, start = _misframed_run()
    _write_one_byte(model, start + offset)
    board.collect()
    with pytest.raises(AssertionError):
        board.check_end()
