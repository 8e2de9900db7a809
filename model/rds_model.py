import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

from model.crc32c import crc32c
from model.formats import Command, Completion, HostWrite, SubCommand
from model.pdu import (
    BEAT_BYTES,
    DIGEST_BYTES,
    FLAG_DDGST,
    FLAG_HDGST,
    FULL_KEEP,
    HEADER_BYTES,
    PAYLOAD_OFFSET,
    PDU_OVERHEAD,
    PDU_TYPE_C2H_DATA,
    PduHeader,
    cid_fields,
    last_keep,
    make_cid,
    split_beats,
)

# SIZES
NUM_QUEUES = 32
NUM_TAGS = 256
NUM_SLOTS = 8
NUM_MEMBERS = 4
MAX_LENGTH = 2 * 1024 * 1024
MIN_SEGMENT = 512
MAX_SEGSHIFT = 8
LINE_BYTES = 32
WINDOW_MASK = (1 << 24) - 1
COUNTER_MASK = (1 << 32) - 1
ADDRESS_MASK = (1 << 64) - 1

# REGISTER MAP
REG_ID = 0x000
REG_PARAM = 0x004
REG_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
REG_FATAL = 0x010
REG_UNDERFLOW_INFO = 0x014
REG_ABORT = 0x018
REG_ERR_INFO = 0x01C
REG_HDGST_ERRORS = 0x020
REG_DDGST_ERRORS = 0x024
REG_FRAME_ERRORS = 0x028
REG_CHECK_ERRORS = 0x02C
REG_ABORTS = 0x030
REG_PDUS = 0x034
REG_CONN_SELECT = 0x040
REG_CONN_CONFIG = 0x044
REG_QUEUE_PATH = 0x100
REG_QUEUE_SEG = 0x180

ID_VALUE = 0x52445301
AHB_REGISTERS = (REG_ID, REG_PARAM, REG_STATUS, REG_IRQ_ENABLE)
COUNTER_REGISTERS = {
    REG_HDGST_ERRORS: "hdgst_errors",
    REG_DDGST_ERRORS: "ddgst_errors",
    REG_FRAME_ERRORS: "frame_errors",
    REG_CHECK_ERRORS: "check_errors",
    REG_ABORTS: "aborts",
    REG_PDUS: "pdus",
}

# REVISIONS
# The base treats an underflow as fatal and lets the count wrap. The underflow ECO stops the count at zero
# and reports the first underflowing connection in UNDERFLOW_INFO.
REVISION_BASE = "base"
REVISION_ECO = "eco"
REVISIONS = (REVISION_BASE, REVISION_ECO)

# ERR_INFO CAUSES
CAUSE_NONE = 0
CAUSE_CONNECTION = 1
CAUSE_FRAMING = 2
CAUSE_HDGST = 3
CAUSE_LOOKUP = 4
CAUSE_RANGE = 5

# INTERPRETATIONS
# Every point that the interface leaves open is settled in this block.
#
# - The intake takes the lowest free parent tag and the issue the lowest free slot.
# - The descriptor queue depth is a constructor argument, unlimited by default, so
#   only the 256 tags hold the intake back.
# - A command with LENGTH out of range waits its turn in the descriptor queue and
#   completes with DESC when the issue reaches it.
# - A PDU's header checks, entry update and window debit take effect at its first
#   beat, and its drop counter and ERR_INFO are written there. Its data digest, PDUS
#   and its bytes in the parent take effect at its end.
# - A host line leaves as soon as the PDU's last byte in that line has arrived.
# - A PDU that passed its header checks ends at the first of its pdu_tlast and its
#   last beat by PLEN, and its beats after that, up to pdu_tlast, are dropped. A PDU
#   dropped at its header ends at its pdu_tlast.
# - A PDU whose tlast or tkeep disagrees with PLEN takes its data bytes by position,
#   whatever tkeep says. The lines that it completed before its end have left, and the
#   line that an early tlast cut short is never written. Its data digest is not
#   checked, and it is not counted in PDUS or DDGST_ERRORS. ERR_INFO gives it cause 2.
# - An abort request disables its connection at once. The lookup fails from then until
#   that abort has ended, also while the request waits behind another abort, so every
#   header after the request is dropped.
# - The room check adds in full precision. A count that wrapped after an underflow
#   lasts only until the abort that the range failure requested has ended, and the
#   connection is disabled all that time. The ECO's count stops at zero instead.
# - In the ECO, an underflow and a clear of UNDERFLOW_INFO in the same core cycle are
#   the clear followed by the underflow, so the flag is set with the new connection.
# - Host addresses wrap modulo 2^64, and host write bytes outside the strobes are zero.
# - An abort runs as soon as it is requested, unless an issue choice is in flight,
#   in which case it runs right after the choice is written.
# - A merged abort request still sets the connection that ABORT reads back.


def choose_tag(busy):
    return busy.index(False)


def choose_slot(slots):
    return next(slot for slot in range(NUM_SLOTS) if not slots >> slot & 1)


# A software ABORT write of a connection at or above NUM_CONN does nothing and
# leaves the read-back value, like a CONN_CONFIG write through such a CONN_SELECT.
ABORT_WRITE_OUT_OF_RANGE_IGNORED = True

# ABORT reads back the connection of the last abort request, from software or
# from a PDU error.
ABORT_READBACK_ANY_SOURCE = True

# AHB address bits 1:0 are ignored.
AHB_IGNORE_BYTE_OFFSET = True


class AhbError(Exception):
    """The access ended with an ERROR response."""


class PortNotReady(Exception):
    """A transfer was offered while the port's ready is low."""


@dataclass
class Connection:
    window: int = 0
    enable: bool = False
    outstanding: int = 0
    slots: int = 0
    range_debits: int = 0  # debited by range failures since the last abort, for the invariant only


@dataclass
class Entry:
    conn: int
    slot: int
    ptag: int
    seglo: int
    offset: int
    seglen: int
    received: int = 0


@dataclass
class Parent:
    tag: int
    haddr: int
    length: int
    queue: int
    handle: int
    segment_size: int
    next_segment: int = 0
    placed: int = 0
    lost: int = 0
    unissued: int = 0
    ddgst: bool = False
    lost_flag: bool = False
    nopath: bool = False
    desc: bool = False

    @property
    def accounted(self):
        return self.placed + self.lost + self.unissued

    @property
    def segment_count(self):
        return -(-self.length // self.segment_size)


@dataclass
class IssueChoice:
    kind: str  # "segment", "nopath" or "desc"
    ptag: int
    conn: int = 0
    slot: int = 0
    index: int = 0
    offset: int = 0
    seglen: int = 0


@dataclass
class PduResult:
    conn: int
    placed: bool
    cause: int = CAUSE_NONE
    ddgst_error: bool = False
    abort_requested: bool = False
    underflow: bool = False
    header_passed: bool = False  # lookup and range passed, entry and window updated
    header: PduHeader = None
    host_writes: list = field(default_factory=list)
    completions: list = field(default_factory=list)


@dataclass
class PduInProgress:
    result: PduResult
    writes_mark: int
    completions_mark: int
    beats: int = 0
    last_beat: int = 0  # index of the last beat by PLEN
    ptag: int = 0
    host_start: int = 0
    written: int = 0  # data bytes already sent as host writes
    stream: bytearray = field(default_factory=bytearray)
    misframed: bool = False
    ended: bool = False


@dataclass
class Counters:
    hdgst_errors: int = 0
    ddgst_errors: int = 0
    frame_errors: int = 0
    check_errors: int = 0
    aborts: int = 0
    pdus: int = 0

    def bump(self, name):
        setattr(self, name, (getattr(self, name) + 1) & COUNTER_MASK)


class RdsModel:
    def __init__(self, num_conn=96, descriptor_depth=None, auto_issue=False, revision=REVISION_BASE):
        if num_conn % 16 or not 16 <= num_conn <= 128:
            raise ValueError("NUM_CONN must be a multiple of 16 from 16 to 128")
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {', '.join(REVISIONS)}")
        self.num_conn = num_conn
        self.revision = revision
        self.descriptor_depth = descriptor_depth
        self.auto_issue = auto_issue
        self.irq_enable = 0
        self.in_reset = False
        self.ahb_in_reset = False
        self.ahb_phase = None

        self.events = []
        self.sub_commands = []
        self.host_writes = []
        self.completions = []
        self.retired = []

        self._clear_core()

    # CORE STATE
    def _clear_core(self):
        self.connections = [Connection() for _ in range(self.num_conn)]
        self.entries = {}
        self.parents = {}
        self.tag_busy = [False] * NUM_TAGS
        self.descriptors = deque()
        self.queue_path = [0] * NUM_QUEUES
        self.queue_seg = [0] * NUM_QUEUES
        self.counters = Counters()
        self.fatal = 0
        self.underflow_flag = False
        self.underflow_conn = 0
        self.err_info = 0
        self.abort_last = 0
        self.conn_select = 0
        self.pending_aborts = deque()
        self.choice = None
        self.current_pdu = None

    def assert_core_reset(self):
        self.in_reset = True
        self._clear_core()

    def release_core_reset(self):
        # The 128-cycle scrub leaves nothing to model, because the table is already empty.
        self.in_reset = False

    def core_reset(self):
        self.assert_core_reset()
        self.release_core_reset()

    # A core write whose request rose before the AHB reset completes in the core, with the data that the
    # request took. Any other data phase that the reset cuts is dropped and never served.
    def assert_ahb_reset(self, requested_data=None):
        self.ahb_in_reset = True
        self.irq_enable = 0
        phase, self.ahb_phase = self.ahb_phase, None
        if phase is None or requested_data is None or self.in_reset:
            return
        address, write, size = phase
        if write and self._word_address(address, size) not in AHB_REGISTERS:
            self.write(address, requested_data, size)

    def release_ahb_reset(self):
        self.ahb_in_reset = False

    def ahb_reset(self, requested_data=None):
        self.assert_ahb_reset(requested_data)
        self.release_ahb_reset()

    @property
    def irq(self):
        return bool(self.fatal and self.irq_enable & 1)

    @property
    def cmd_ready(self):
        if self.in_reset or not (False in self.tag_busy):
            return False
        return self.descriptor_depth is None or len(self.descriptors) < self.descriptor_depth

    @property
    def pdu_ready(self):
        return not self.in_reset

    @property
    def abort_busy(self):
        return bool(self.pending_aborts)

    # OUTPUT LOG
    def _emit(self, kind, record):
        self.events.append((kind, record))
        if kind == "sub":
            self.sub_commands.append(record)
        elif kind == "hw":
            self.host_writes.append(record)
        else:
            self.completions.append(record)

    def _after_event(self):
        self._run_aborts()
        if self.auto_issue and self.choice is None:
            self.issue()

    # COMMAND INTAKE
    def push_command(self, haddr, length, queue, handle):
        """Offer one descriptor. Returns the parent tag that it took."""
        if not self.cmd_ready:
            raise PortNotReady("cmd_ready is low")
        command = Command(haddr & ADDRESS_MASK, length & 0x3FFFFF, queue & 0x1F, handle & 0x3FF)
        tag = choose_tag(self.tag_busy)
        self.tag_busy[tag] = True

        shift = min(self.queue_seg[command.queue] & 0xF, MAX_SEGSHIFT)
        parent = Parent(
            tag=tag,
            haddr=command.haddr,
            length=command.length,
            queue=command.queue,
            handle=command.handle,
            segment_size=MIN_SEGMENT << shift,
        )
        parent.desc = not 1 <= command.length <= MAX_LENGTH
        self.parents[tag] = parent
        self.descriptors.append(tag)
        self._after_event()
        return tag

    def push_command_word(self, word):
        command = Command.unpack(word)
        return self.push_command(command.haddr, command.length, command.queue, command.handle)

    # ISSUE
    def _enabled_members(self, queue):
        members = []
        path = self.queue_path[queue]
        for member in range(NUM_MEMBERS):
            byte = path >> (8 * member) & 0xFF
            conn = byte & 0x7F
            if byte & 0x80 and conn < self.num_conn and self.connections[conn].enable:
                members.append((member, conn))
        return members

    def _has_room(self, conn, seglen):
        state = self.connections[conn]
        if state.outstanding == 0:
            return True
        return state.outstanding + seglen <= state.window

    def issue_begin(self):
        """Make the next issue choice and hold it in flight. Returns it, or None when the issue waits."""
        if self.choice is not None:
            raise RuntimeError("an issue choice is already in flight")
        if self.in_reset or not self.descriptors:
            return None
        parent = self.parents[self.descriptors[0]]

        if parent.desc:
            choice = IssueChoice("desc", parent.tag)
        else:
            index = parent.next_segment
            offset = index * parent.segment_size
            seglen = min(parent.segment_size, parent.length - offset)
            members = self._enabled_members(parent.queue)
            if not members:
                choice = IssueChoice("nopath", parent.tag, index=index, offset=offset)
            else:
                best = None
                for member, conn in members:
                    state = self.connections[conn]
                    if state.slots == (1 << NUM_SLOTS) - 1:
                        continue
                    if not self._has_room(conn, seglen):
                        continue
                    key = (state.outstanding, member)
                    if best is None or key < best[0]:
                        best = (key, conn)
                if best is None:
                    return None
                conn = best[1]
                slot = choose_slot(self.connections[conn].slots)
                choice = IssueChoice("segment", parent.tag, conn, slot, index, offset, seglen)

        self.choice = choice
        return choice

    def issue_commit(self):
        """Write the choice in flight. The slot set and the credit apply to the current values."""
        choice = self.choice
        if choice is None:
            raise RuntimeError("no issue choice in flight")
        self.choice = None
        parent = self.parents[choice.ptag]

        if choice.kind == "desc":
            self.descriptors.popleft()
            self._complete(parent)
        elif choice.kind == "nopath":
            self.descriptors.popleft()
            parent.unissued += parent.length - choice.offset
            parent.nopath = True
            self._check_parent(parent)
        else:
            state = self.connections[choice.conn]
            state.outstanding = (state.outstanding + choice.seglen) & WINDOW_MASK
            state.slots |= 1 << choice.slot
            seglo = choice.index % 32
            self.entries[(choice.conn, choice.slot)] = Entry(
                conn=choice.conn,
                slot=choice.slot,
                ptag=choice.ptag,
                seglo=seglo,
                offset=choice.offset,
                seglen=choice.seglen,
            )
            parent.next_segment += 1
            if parent.next_segment == parent.segment_count:
                self.descriptors.popleft()
            self._emit("sub", SubCommand(
                cid=make_cid(choice.ptag, choice.slot, seglo),
                conn=choice.conn,
                queue=parent.queue,
                offset=choice.offset,
                seglen=choice.seglen,
                handle=parent.handle,
            ))

        self._run_aborts()
        return choice

    def issue(self, limit=None):
        """Issue until the head command waits or limit choices are made. Returns the sub-commands sent."""
        before = len(self.sub_commands)
        made = 0
        while limit is None or made < limit:
            if self.issue_begin() is None:
                break
            self.issue_commit()
            made += 1
        return self.sub_commands[before:]

    # PDU STREAM
    def receive_beat(self, data, keep, last, tuser):
        """Offer one beat. Returns a PduResult on the beat with tlast, else None."""
        if not self.pdu_ready:
            raise PortNotReady("pdu_tready is low")
        if len(data) != BEAT_BYTES:
            raise ValueError("a beat carries 32 bytes")
        data = bytes(data)
        if self.current_pdu is None:
            self.current_pdu = PduInProgress(
                result=PduResult(conn=tuser & 0x7F, placed=False),
                writes_mark=len(self.host_writes),
                completions_mark=len(self.completions),
            )
            self._check_header(self.current_pdu, data)
        pdu = self.current_pdu
        self._take_beat(pdu, data, keep & FULL_KEEP, last)
        if last:
            self.current_pdu = None
        self._after_event()
        if not last:
            return None
        result = pdu.result
        result.host_writes = self.host_writes[pdu.writes_mark:]
        result.completions = self.completions[pdu.completions_mark:]
        return result

    def receive_pdu(self, tuser, stream, beats=None):
        """Offer a whole PDU, as stream bytes or as a list of Beat."""
        if beats is None:
            beats = split_beats(stream)
        result = None
        for beat in beats:
            result = self.receive_beat(beat.data, beat.keep, beat.last, tuser)
        if result is None:
            raise ValueError("the beats end without tlast")
        return result

    def _header_fields_ok(self, header):
        if header.pdu_type != PDU_TYPE_C2H_DATA:
            return False
        if header.flags & (FLAG_HDGST | FLAG_DDGST) != FLAG_HDGST | FLAG_DDGST:
            return False
        if header.hlen != HEADER_BYTES or header.pdo != PAYLOAD_OFFSET:
            return False
        return header.datal >= 1 and header.plen == header.datal + PDU_OVERHEAD

    def _drop(self, result, cause, counter):
        result.placed = False
        result.cause = cause
        self.counters.bump(counter)
        self.err_info = (1 << 31) | (cause << 8) | result.conn
        return result

    def _error_abort(self, result):
        self._request_abort(result.conn)
        result.abort_requested = True

    def _check_header(self, pdu, beat):
        result = pdu.result
        conn = result.conn

        # connection
        if conn >= self.num_conn:
            self._drop(result, CAUSE_CONNECTION, "frame_errors")
            return

        # framing of the header fields
        header = PduHeader.parse(beat)
        result.header = header
        if not self._header_fields_ok(header):
            self._drop(result, CAUSE_FRAMING, "frame_errors")
            self._error_abort(result)
            return

        # header digest
        if crc32c(beat[:HEADER_BYTES]) != header.hdgst:
            self._drop(result, CAUSE_HDGST, "hdgst_errors")
            self._error_abort(result)
            return

        # lookup, which never tests ENABLE
        ptag, slot, seglo = cid_fields(header.cccid)
        entry = self.entries.get((conn, slot))
        if conn in self.pending_aborts or entry is None or entry.ptag != ptag or entry.seglo != seglo:
            self._drop(result, CAUSE_LOOKUP, "check_errors")
            if self.connections[conn].enable:
                self._error_abort(result)
            return

        # range
        if header.datao != entry.received or header.datao + header.datal > entry.seglen:
            state = self.connections[conn]
            before = state.outstanding
            result.underflow = self._debit(conn, header.datal)
            state.range_debits += (before - state.outstanding) & WINDOW_MASK
            self._drop(result, CAUSE_RANGE, "check_errors")
            self._error_abort(result)
            return

        # entry and window, before the PDU's end is known
        result.header_passed = True
        result.underflow = self._debit(conn, header.datal)
        entry.received += header.datal
        if entry.received == entry.seglen:
            del self.entries[(conn, slot)]
            self.connections[conn].slots &= ~(1 << slot)
        pdu.ptag = ptag
        pdu.host_start = self.parents[ptag].haddr + entry.offset + header.datao
        pdu.last_beat = -(-header.plen // BEAT_BYTES) - 1

    def _take_beat(self, pdu, data, keep, last):
        index = pdu.beats
        pdu.beats += 1
        if not pdu.result.header_passed or pdu.ended:
            return
        final = index == pdu.last_beat
        if keep != (last_keep(pdu.result.header.plen) if final else FULL_KEEP) or last != final:
            pdu.misframed = True
        pdu.stream += data
        self._write_lines(pdu)
        if final or last:
            pdu.ended = True
            self._end_pdu(pdu)

    def _write_lines(self, pdu):
        datal = pdu.result.header.datal
        arrived = min(max(len(pdu.stream) - PAYLOAD_OFFSET, 0), datal)
        end = pdu.host_start + datal
        position = pdu.host_start + pdu.written
        while position < end:
            line_start = position // LINE_BYTES * LINE_BYTES
            high = min(line_start + LINE_BYTES, end)
            if pdu.host_start + arrived < high:
                break
            buffer = bytearray(LINE_BYTES)
            first = PAYLOAD_OFFSET + position - pdu.host_start
            buffer[position - line_start:high - line_start] = pdu.stream[first:first + high - position]
            strobe = ((1 << (high - position)) - 1) << (position - line_start)
            self._emit("hw", HostWrite(line_start & ADDRESS_MASK, bytes(buffer), strobe))
            position = high
        pdu.written = position - pdu.host_start

    def _end_pdu(self, pdu):
        result = pdu.result
        datal = result.header.datal
        parent = self.parents[pdu.ptag]

        # tlast or tkeep against PLEN: the entry and window keep the header's update
        if pdu.misframed:
            self._drop(result, CAUSE_FRAMING, "frame_errors")
            self._error_abort(result)
            parent.lost += datal
            parent.lost_flag = True
            self._check_parent(parent)
            return

        # data digest joins the parent before the bytes count
        data = bytes(pdu.stream[PAYLOAD_OFFSET:PAYLOAD_OFFSET + datal])
        ddgst_offset = PAYLOAD_OFFSET + datal
        ddgst = int.from_bytes(pdu.stream[ddgst_offset:ddgst_offset + DIGEST_BYTES], "little")
        if crc32c(data) != ddgst:
            result.ddgst_error = True
            self.counters.bump("ddgst_errors")
            parent.ddgst = True
        result.placed = True
        self.counters.bump("pdus")
        parent.placed += datal
        self._check_parent(parent)

    def _debit(self, conn, amount):
        state = self.connections[conn]
        underflow = amount > state.outstanding
        if underflow:
            self.fatal |= 1
        if underflow and self.revision == REVISION_ECO:
            state.outstanding = 0
            if not self.underflow_flag:
                self.underflow_conn = conn
            self.underflow_flag = True
        else:
            state.outstanding = (state.outstanding - amount) & WINDOW_MASK
        return underflow

    # PARENTS
    def _check_parent(self, parent):
        if parent.accounted == parent.length:
            self._complete(parent)

    def _complete(self, parent):
        completion = Completion(
            handle=parent.handle,
            ptag=parent.tag,
            ddgst=parent.ddgst,
            lost=parent.lost_flag,
            nopath=parent.nopath,
            desc=parent.desc,
        )
        self._emit("cpl", completion)
        self.retired.append(parent)
        del self.parents[parent.tag]
        self.tag_busy[parent.tag] = False

    # CONNECTION ABORT
    def _request_abort(self, conn):
        if ABORT_READBACK_ANY_SOURCE:
            self.abort_last = conn
        self.connections[conn].enable = False
        if conn not in self.pending_aborts:
            self.pending_aborts.append(conn)

    def _run_aborts(self):
        # An abort waits for the issue choice in flight, so it never clears a slot that
        # the choice is about to take.
        while self.pending_aborts and self.choice is None:
            conn = self.pending_aborts[0]
            for slot in range(NUM_SLOTS):
                entry = self.entries.pop((conn, slot), None)
                if entry is None:
                    continue
                parent = self.parents[entry.ptag]
                parent.lost += entry.seglen - entry.received
                parent.lost_flag = True
                self._check_parent(parent)
            state = self.connections[conn]
            state.outstanding = 0
            state.slots = 0
            state.range_debits = 0
            self.counters.bump("aborts")
            self.pending_aborts.popleft()

    # REGISTERS
    def _word_address(self, address, size):
        if size != 2:
            raise AhbError("only 32-bit accesses are taken")
        address &= 0xFFF
        if AHB_IGNORE_BYTE_OFFSET:
            address &= ~0x3
        in_core = address not in AHB_REGISTERS
        if in_core and self.in_reset:
            raise AhbError("core register accessed during core reset")
        return address

    def read(self, address, size=2):
        address = self._word_address(address, size)
        if address == REG_ID:
            return ID_VALUE
        if address == REG_PARAM:
            return self.num_conn | NUM_QUEUES << 8
        if address == REG_STATUS:
            return int(self.in_reset) | int(self.fatal != 0) << 1 | int(self.abort_busy) << 2
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_FATAL:
            return self.fatal
        if address == REG_UNDERFLOW_INFO:
            if self.revision == REVISION_BASE:
                return 0
            return int(self.underflow_flag) << 31 | self.underflow_conn
        if address == REG_ABORT:
            return self.abort_last | int(self.abort_busy) << 31
        if address == REG_ERR_INFO:
            return self.err_info
        if address in COUNTER_REGISTERS:
            return getattr(self.counters, COUNTER_REGISTERS[address])
        if address == REG_CONN_SELECT:
            return self.conn_select
        if REG_QUEUE_PATH <= address < REG_QUEUE_PATH + 4 * NUM_QUEUES:
            return self.queue_path[(address - REG_QUEUE_PATH) // 4]
        if REG_QUEUE_SEG <= address < REG_QUEUE_SEG + 4 * NUM_QUEUES:
            return self.queue_seg[(address - REG_QUEUE_SEG) // 4]
        return 0

    def write(self, address, value, size=2):
        address = self._word_address(address, size)
        value &= 0xFFFFFFFF
        if address == REG_IRQ_ENABLE:
            self.irq_enable = value & 1
        elif address == REG_UNDERFLOW_INFO:
            if value >> 31 & 1:
                self.underflow_flag = False
        elif address == REG_ABORT:
            conn = value & 0x7F
            if conn < self.num_conn or not ABORT_WRITE_OUT_OF_RANGE_IGNORED:
                self.abort_last = conn
                self._request_abort(conn)
        elif address == REG_CONN_SELECT:
            self.conn_select = value & 0x7F
        elif address == REG_CONN_CONFIG:
            if self.conn_select < self.num_conn:
                state = self.connections[self.conn_select]
                state.window = value & WINDOW_MASK
                state.enable = bool(value >> 31 & 1)
        elif REG_QUEUE_PATH <= address < REG_QUEUE_PATH + 4 * NUM_QUEUES:
            self.queue_path[(address - REG_QUEUE_PATH) // 4] = value
        elif REG_QUEUE_SEG <= address < REG_QUEUE_SEG + 4 * NUM_QUEUES:
            self.queue_seg[(address - REG_QUEUE_SEG) // 4] = value & 0xF
        self._after_event()

    # AHB TRANSFERS
    # A transfer is taken in its address phase and served in its data phase. The slave shows ahb_hreadyout
    # low only while it holds a data phase, and high all through an AHB reset. An address phase in the first
    # cycle after the reset is taken like any other.
    @property
    def ahb_hreadyout(self):
        return self.ahb_in_reset or self.ahb_phase is None

    def ahb_address(self, address, write=False, size=2):
        """Offer an address phase. Returns whether the slave took a transfer."""
        if self.ahb_phase is not None:
            raise RuntimeError("an address phase was taken while a data phase is held")
        if self.ahb_in_reset:
            return False
        self.ahb_phase = (address, write, size)
        return True

    def ahb_data(self, wdata=0):
        """Serve the held data phase. Returns the read data, None for a write, or raises AhbError."""
        if self.ahb_phase is None:
            raise RuntimeError("no transfer is in its data phase")
        address, write, size = self.ahb_phase
        self.ahb_phase = None
        if write:
            self.write(address, wdata, size)
            return None
        return self.read(address, size)

    # CONFIGURATION HELPERS
    def configure_connection(self, conn, window, enable=True):
        self.write(REG_CONN_SELECT, conn)
        self.write(REG_CONN_CONFIG, (window & WINDOW_MASK) | int(enable) << 31)

    def configure_queue(self, queue, members, segshift=0):
        """members: up to four connection numbers, or (connection, enable) pairs."""
        word = 0
        for index, member in enumerate(members):
            conn, enable = member if isinstance(member, tuple) else (member, True)
            word |= ((conn & 0x7F) | int(enable) << 7) << (8 * index)
        self.write(REG_QUEUE_PATH + 4 * queue, word)
        self.write(REG_QUEUE_SEG + 4 * queue, segshift)

    def abort(self, conn):
        self.write(REG_ABORT, conn)

    # INVARIANTS
    def check_invariants(self):
        """Raise AssertionError when the state disagrees with itself."""
        for conn, state in enumerate(self.connections):
            slots = 0
            for slot in range(NUM_SLOTS):
                if (conn, slot) in self.entries:
                    slots |= 1 << slot
            assert slots == state.slots, f"slot bits of connection {conn}"
            remaining = sum(entry.seglen - entry.received
                            for entry in self.entries.values() if entry.conn == conn)
            expected = (remaining - state.range_debits) & WINDOW_MASK
            assert state.outstanding == expected, f"outstanding bytes of connection {conn}"
        for tag in range(NUM_TAGS):
            assert self.tag_busy[tag] == (tag in self.parents), f"tag {tag}"
        for entry in self.entries.values():
            assert entry.ptag in self.parents, f"entry of connection {entry.conn} slot {entry.slot}"
        for parent in self.parents.values():
            assert parent.accounted < parent.length or parent.desc, f"parent {parent.tag}"


# SELFTEST
def _selftest(revision=REVISION_BASE):
    from model.workload import Target

    model = RdsModel(num_conn=16, revision=revision)
    for conn in range(4):
        model.configure_connection(conn, window=16384)
    model.configure_queue(0, [0, 1, 2, 3], segshift=2)
    model.configure_queue(1, [(4, True)], segshift=0)

    target = Target(pdu_bytes=1000)
    handles = {}
    for handle, length in enumerate([5000, 20000, 1, 0, 70000, 2048]):
        handles[handle] = length
        model.push_command(0x10000 * (handle + 1) + handle * 7, length, 0, handle)
    model.push_command(0x900000, 4096, 1, 100)

    # one data digest error, then drain
    corrupt_next = True
    while model.descriptors or model.entries:
        for sub in model.issue():
            target.accept(sub)
        pdu = target.next_pdu()
        if pdu is None:
            break
        conn, stream, _ = pdu
        if corrupt_next:
            stream = stream[:-1] + bytes([stream[-1] ^ 0x80])
            corrupt_next = False
        model.receive_pdu(conn, stream)
        model.check_invariants()

    print(f"sub-commands  {len(model.sub_commands)}")
    print(f"PDUs placed   {model.read(REG_PDUS)}")
    print(f"host writes   {len(model.host_writes)}")
    print(f"completions   {len(model.completions)}")
    for completion in model.completions:
        flags = [name for name in ("ddgst", "lost", "nopath", "desc") if getattr(completion, name)]
        print(f"  handle {completion.handle:4d} tag {completion.ptag:3d} {' '.join(flags) or 'ok'}")
    print(f"DDGST_ERRORS  {model.read(REG_DDGST_ERRORS)}")

    expected = {0: ["ddgst"], 1: [], 2: [], 3: ["desc"], 4: [], 5: [], 100: ["nopath"]}
    seen = {c.handle: [n for n in ("ddgst", "lost", "nopath", "desc") if getattr(c, n)]
            for c in model.completions}
    failures = []
    if seen != expected:
        failures.append(f"completions {seen} differ from {expected}")
    if any(model.tag_busy):
        failures.append("a parent tag is still busy")
    if any(state.outstanding or state.slots for state in model.connections):
        failures.append("a connection still holds bytes or slots")
    for failure in failures:
        print(f"FAIL {failure}")
    print("selftest " + ("failed" if failures else "passed"))
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.rds_model")
    parser.add_argument("--selftest", action="store_true", help="run a short scenario and print a summary")
    parser.add_argument("--revision", choices=REVISIONS, default=REVISION_BASE,
                        help="base, or the underflow ECO")
    arguments = parser.parse_args(argv)
    if arguments.selftest:
        return _selftest(arguments.revision)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
