import pytest

from model.crc32c import crc32c
from model.pdu import (
    FULL_KEEP,
    PduHeader,
    build_pdu,
    cid_fields,
    last_keep,
    make_cid,
    split_beats,
)


def test_crc32c_check_value():
    assert crc32c(b"123456789") == 0xE3069283


# iSCSI test vectors, RFC 3720 appendix B.4
@pytest.mark.parametrize("data, expected", [
    (bytes(32), 0x8A9136AA),
    (b"\xff" * 32, 0x62A8AB43),
    (bytes(range(32)), 0x46DD794E),
    (bytes(range(31, -1, -1)), 0x113FDB5C),
])
def test_crc32c_rfc3720_vectors(data, expected):
    assert crc32c(data) == expected


def test_crc32c_continues():
    data = bytes(range(256)) * 3
    assert crc32c(data[100:], crc32c(data[:100])) == crc32c(data)
    assert crc32c(b"") == 0


def test_cid_layout():
    cid = make_cid(0xA5, 6, 19)
    assert cid == 0xA5 << 8 | 6 << 5 | 19
    assert cid_fields(cid) == (0xA5, 6, 19)


def test_pdu_fields_and_digests():
    data = bytes(range(100))
    stream = build_pdu(0x1234, 512, data)
    assert len(stream) == 100 + 32
    header = PduHeader.parse(stream)
    assert (header.pdu_type, header.flags, header.hlen, header.pdo) == (0x07, 0x03, 24, 28)
    assert header.plen == 132
    assert header.cccid == 0x1234
    assert header.datao == 512
    assert header.datal == 100
    assert header.hdgst == crc32c(stream[:24])
    assert stream[28:128] == data
    assert int.from_bytes(stream[128:132], "little") == crc32c(data)
    assert stream[10:12] == b"\x00\x00" and stream[20:24] == bytes(4)


def test_pdu_corruption_flips_one_digest():
    data = b"payload"
    good = build_pdu(7, 0, data)
    bad_header = build_pdu(7, 0, data, bad_hdgst=True)
    bad_data = build_pdu(7, 0, data, bad_ddgst=True)
    assert bad_header[:24] == good[:24] and bad_header[24:28] != good[24:28]
    assert bad_header[28:] == good[28:]
    assert bad_data[:-4] == good[:-4] and bad_data[-4:] != good[-4:]


@pytest.mark.parametrize("datal, beats", [(1, 2), (32, 2), (33, 3), (4096, 129), (4064, 128)])
def test_pdu_beats_and_keep(datal, beats):
    stream = build_pdu(0, 0, bytes(datal))
    split = split_beats(stream)
    plen = datal + 32
    assert len(split) == beats == -(-plen // 32)
    assert all(beat.keep == FULL_KEEP and not beat.last for beat in split[:-1])
    assert split[-1].last
    assert split[-1].keep == last_keep(plen)
    assert bin(split[-1].keep).count("1") == (plen - 1) % 32 + 1
    assert b"".join(beat.data for beat in split)[:plen] == stream
