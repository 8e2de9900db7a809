from dataclasses import dataclass

from model.crc32c import crc32c

BEAT_BYTES = 32
HEADER_BYTES = 24
DIGEST_BYTES = 4
PAYLOAD_OFFSET = HEADER_BYTES + DIGEST_BYTES
PDU_OVERHEAD = PAYLOAD_OFFSET + DIGEST_BYTES

PDU_TYPE_C2H_DATA = 0x07
FLAG_HDGST = 0x01
FLAG_DDGST = 0x02
FULL_KEEP = (1 << BEAT_BYTES) - 1


@dataclass(frozen=True)
class Beat:
    data: bytes  # always 32 bytes, stream byte 0 in data[0]
    keep: int
    last: bool


@dataclass(frozen=True)
class PduHeader:
    pdu_type: int
    flags: int
    hlen: int
    pdo: int
    plen: int
    cccid: int
    datao: int
    datal: int
    hdgst: int

    @classmethod
    def parse(cls, stream):
        if len(stream) < PAYLOAD_OFFSET:
            stream = bytes(stream) + bytes(PAYLOAD_OFFSET - len(stream))
        return cls(
            pdu_type=stream[0],
            flags=stream[1],
            hlen=stream[2],
            pdo=stream[3],
            plen=int.from_bytes(stream[4:8], "little"),
            cccid=int.from_bytes(stream[8:10], "little"),
            datao=int.from_bytes(stream[12:16], "little"),
            datal=int.from_bytes(stream[16:20], "little"),
            hdgst=int.from_bytes(stream[24:28], "little"),
        )


def cid_fields(cid):
    """Split a command ID into (PTAG, SLOT, SEGLO)."""
    return (cid >> 8) & 0xFF, (cid >> 5) & 0x7, cid & 0x1F


def make_cid(ptag, slot, seglo):
    return ((ptag & 0xFF) << 8) | ((slot & 0x7) << 5) | (seglo & 0x1F)


def build_pdu(cccid, datao, data, *, bad_hdgst=False, bad_ddgst=False,
              pdu_type=PDU_TYPE_C2H_DATA, flags=FLAG_HDGST | FLAG_DDGST,
              hlen=HEADER_BYTES, pdo=PAYLOAD_OFFSET, plen=None, datal=None,
              reserved=b"\x00" * 6):
    """Bytes of one C2HData PDU with both digests.

    The keyword fields default to legal values. A test overrides one of them to
    build a framing error, or sets bad_hdgst or bad_ddgst to flip one digest bit.
    """
    data = bytes(data)
    if datal is None:
        datal = len(data)
    if plen is None:
        plen = datal + PDU_OVERHEAD

    header = bytearray(HEADER_BYTES)
    header[0] = pdu_type
    header[1] = flags
    header[2] = hlen
    header[3] = pdo
    header[4:8] = (plen & 0xFFFFFFFF).to_bytes(4, "little")
    header[8:10] = (cccid & 0xFFFF).to_bytes(2, "little")
    header[10:12] = reserved[0:2]
    header[12:16] = (datao & 0xFFFFFFFF).to_bytes(4, "little")
    header[16:20] = (datal & 0xFFFFFFFF).to_bytes(4, "little")
    header[20:24] = reserved[2:6]

    hdgst = crc32c(header) ^ (1 if bad_hdgst else 0)
    ddgst = crc32c(data) ^ (1 if bad_ddgst else 0)
    return bytes(header) + hdgst.to_bytes(4, "little") + data + ddgst.to_bytes(4, "little")


def split_beats(stream):
    """Cut stream bytes into beats with the tkeep and tlast that the interface asks for."""
    beats = []
    count = max(1, -(-len(stream) // BEAT_BYTES))
    for index in range(count):
        chunk = stream[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        beats.append(Beat(bytes(chunk) + bytes(BEAT_BYTES - len(chunk)), keep, index == count - 1))
    return beats


def last_keep(plen):
    """tkeep of the last beat of a PDU of plen bytes."""
    return (1 << ((plen - 1) % BEAT_BYTES + 1)) - 1
