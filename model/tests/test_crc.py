"""Header CRC and container format"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import osm_model as model


def bitwise_crc(data):
    # shift the message through the register one bit at a time
    register = 0xFFFF
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = (register >> 15) ^ (byte >> bit & 1)
            register = (register << 1) & 0xFFFF
            if feedback:
                register ^= 0x1021
    return register


def test_check_string():
    assert model.crc16(b"123456789") == 0x29B1


def test_check_counting_bytes():
    assert model.crc16(bytes(range(12))) == 0x7673


def test_line_idle_header():
    words = model.line_idle_container()
    assert len(words) == model.CONTAINER_WORDS
    assert words[:4] == [model.LINE_IDLE_WORD0, 0, 0, 0x6EE9]
    assert words[4:] == [0] * 44


def test_crc_matches_bitwise_register():
    for seed in range(200):
        data = bytes((seed * 37 + index * 91 + (seed >> 3)) & 0xFF for index in range(12))
        assert model.crc16(data) == bitwise_crc(data)


def test_header_round_trip():
    fields = dict(period_start=1, idle=1, announce=1, line=0, tributary=0xA5,
                  count=4096, valid_cells=0, period_index=0xFFFF, slot_index=4095)
    header = model.unpack_header(model.pack_header(**fields))
    assert header["crc_ok"] and header["reserved_zero"]
    for name, value in fields.items():
        assert header[name] == value


def test_corrupted_header_fails_crc():
    words = model.pack_header(tributary=3, count=7, valid_cells=11, period_index=9, slot_index=10)
    for bit in range(96):
        damaged = list(words)
        damaged[bit // 32] ^= 1 << (bit % 32)
        assert not model.unpack_header(damaged)["crc_ok"]


def test_container_payload_order():
    cells = [[cell * 4 + word + 1 for word in range(4)] for cell in range(3)]
    header = model.pack_header(tributary=1, count=2, valid_cells=3)
    words = model.container(header, cells)
    assert words[4:16] == list(range(1, 13))
    assert words[16:] == [0] * 32
