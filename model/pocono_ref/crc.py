"""Link CRC-32."""

POLY_REFLECTED = 0xEDB88320
RESIDUE = 0x2144DF1C


def _make_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ (POLY_REFLECTED if value & 1 else 0)
        table.append(value)
    return table


TABLE = _make_table()


def crc32(data, value=0xFFFFFFFF, final=True):
    """IEEE 802.3 CRC-32 (reflected, initial value and final XOR 0xFFFFFFFF)."""
    for byte in data:
        value = (value >> 8) ^ TABLE[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF if final else value
