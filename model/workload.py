from dataclasses import dataclass

from model.pdu import build_pdu


# The pattern repeats every 64 KiB, and a handle only adds a constant to every byte.
_PERIOD = 1 << 16
_BASE = bytes((position + (position >> 8) * 11) & 0xFF for position in range(_PERIOD))
_SHIFTS = [bytes((value + seed) & 0xFF for value in range(256)) for seed in range(256)]


def pattern(handle, offset, length):
    """Payload of the read named by handle, from its byte offset on."""
    chunks = bytearray()
    start = offset % _PERIOD
    while len(chunks) < length:
        take = min(length - len(chunks), _PERIOD - start)
        chunks += _BASE[start:start + take]
        start = 0
    return bytes(chunks).translate(_SHIFTS[handle * 37 & 0xFF])


@dataclass(eq=False)
class Segment:
    sub: object
    sent: int = 0
    last_stream: bytes = None

    @property
    def remaining(self):
        return self.sub.seglen - self.sent


class Target:
    """Controller side of the connections: answers each sub-command with C2HData PDUs.

    PDUs of one segment leave in offset order. With rng given, the next PDU comes
    from a randomly chosen open segment, so connections and segments interleave.
    Without it, segments are answered whole in the order they were accepted.
    """

    def __init__(self, pdu_bytes=4096, rng=None):
        self.pdu_bytes = pdu_bytes
        self.rng = rng
        self.open = []

    def accept(self, sub):
        self.open.append(Segment(sub))

    def drop_connection(self, conn):
        self.open = [segment for segment in self.open if segment.sub.conn != conn]

    def drop(self, segment):
        if segment in self.open:
            self.open.remove(segment)

    def pending(self):
        return len(self.open)

    def choose(self):
        if not self.open:
            return None
        return self.open[self.rng.randrange(len(self.open)) if self.rng else 0]

    def take(self, segment, size=None, **corruption):
        """Bytes of the segment's next PDU, at most size data bytes."""
        size = min(size or self.pdu_bytes, segment.remaining)
        sub = segment.sub
        data = pattern(sub.handle, sub.offset + segment.sent, size)
        stream = build_pdu(sub.cid, segment.sent, data, **corruption)
        segment.sent += size
        segment.last_stream = stream
        if segment.remaining == 0:
            self.drop(segment)
        return stream

    def next_pdu(self, size=None, **corruption):
        """(connection, PDU bytes, segment) of the next PDU, or None when nothing is open."""
        segment = self.choose()
        if segment is None:
            return None
        return segment.sub.conn, self.take(segment, size, **corruption), segment
