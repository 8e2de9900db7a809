from dataclasses import dataclass

from model.pdu import cid_fields


def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass(frozen=True)
class Command:
    haddr: int
    length: int
    queue: int
    handle: int

    def pack(self):
        return (
            (self.haddr & (1 << 64) - 1)
            | (self.length & 0x3FFFFF) << 64
            | (self.queue & 0x1F) << 86
            | (self.handle & 0x3FF) << 91
        )

    @classmethod
    def unpack(cls, word):
        return cls(
            haddr=_field(word, 0, 64),
            length=_field(word, 64, 22),
            queue=_field(word, 86, 5),
            handle=_field(word, 91, 10),
        )


@dataclass(frozen=True)
class SubCommand:
    cid: int
    conn: int
    queue: int
    offset: int
    seglen: int
    handle: int

    @property
    def ptag(self):
        return cid_fields(self.cid)[0]

    @property
    def slot(self):
        return cid_fields(self.cid)[1]

    @property
    def seglo(self):
        return cid_fields(self.cid)[2]

    def pack(self):
        return (
            (self.cid & 0xFFFF)
            | (self.conn & 0x7F) << 16
            | (self.queue & 0x1F) << 23
            | (self.offset & 0x1FFFFF) << 28
            | (self.seglen & 0x3FFFF) << 49
            | (self.handle & 0x3FF) << 67
        )

    @classmethod
    def unpack(cls, word):
        return cls(
            cid=_field(word, 0, 16),
            conn=_field(word, 16, 7),
            queue=_field(word, 23, 5),
            offset=_field(word, 28, 21),
            seglen=_field(word, 49, 18),
            handle=_field(word, 67, 10),
        )


@dataclass(frozen=True)
class Completion:
    handle: int
    ptag: int
    ddgst: bool = False
    lost: bool = False
    nopath: bool = False
    desc: bool = False

    @property
    def success(self):
        return not (self.ddgst or self.lost or self.nopath or self.desc)

    def pack(self):
        return (
            (self.handle & 0x3FF)
            | (self.ptag & 0xFF) << 10
            | int(self.ddgst) << 18
            | int(self.lost) << 19
            | int(self.nopath) << 20
            | int(self.desc) << 21
        )

    @classmethod
    def unpack(cls, word):
        return cls(
            handle=_field(word, 0, 10),
            ptag=_field(word, 10, 8),
            ddgst=bool(word >> 18 & 1),
            lost=bool(word >> 19 & 1),
            nopath=bool(word >> 20 & 1),
            desc=bool(word >> 21 & 1),
        )


@dataclass(frozen=True)
class HostWrite:
    addr: int
    data: bytes  # 32 bytes, byte i for addr + i, zero where strb is clear
    strb: int

    def data_word(self):
        return int.from_bytes(self.data, "little")

    def bytes_written(self):
        """(address, value) of every strobed byte."""
        return [(self.addr + index, self.data[index]) for index in range(32) if self.strb >> index & 1]
