POLYNOMIAL_REFLECTED = 0x82F63B78


def _make_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            if value & 1:
                value = (value >> 1) ^ POLYNOMIAL_REFLECTED
            else:
                value >>= 1
        table.append(value)
    return tuple(table)


_TABLE = _make_table()


def crc32c(data, crc=0):
    """CRC32C of data, continuing from a previous result when crc is given."""
    table = _TABLE
    value = crc ^ 0xFFFFFFFF
    for byte in data:
        value = table[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ 0xFFFFFFFF
