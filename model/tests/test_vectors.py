"""Committed test vectors"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import osm_model as model
import gen_vectors


def read_words(name):
    with open(os.path.join(gen_vectors.CASES, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_vectors.BANNER.rstrip("\n")
    assert lines[1].startswith("// format:")
    return [[int(word, 16) for word in line.split("//")[0].split()] for line in lines]


def test_files_match_generator():
    for name, text in gen_vectors.vector_files().items():
        with open(os.path.join(gen_vectors.CASES, name)) as handle:
            assert handle.read() == text, f"{name} differs, run model/gen_vectors.py"
        print(f"{name} matches")


def test_crc_file():
    rows = [row for row in read_words("crc_vectors.hex") if row]
    assert len(rows) == 64
    assert rows[0] == [model.LINE_IDLE_WORD0, 0, 0, 0x6EE9]
    kinds = set()
    for row in rows:
        header = model.unpack_header(row)
        assert header["crc_ok"] and header["reserved_zero"]
        kinds.add((header["idle"], header["announce"], header["line"]))
    assert kinds == {(0, 0, 0), (1, 0, 0), (1, 1, 0), (1, 0, 1)}


def test_pacer_files():
    expected = {1: (128, 128), 2: (64, 64 // model.NUM_FLOWS * model.NUM_FLOWS), 3: (100, 97)}
    for case, (period, total) in expected.items():
        words = [word for row in read_words(f"pacer_case{case}.hex") for word in row]
        assert words[0] == period and len(words) == 1 + model.NUM_FLOWS + period
        counts = words[1:1 + model.NUM_FLOWS]
        slots = words[1 + model.NUM_FLOWS:]
        assert sum(counts) == total
        for flow, count in enumerate(counts):
            assert slots.count(flow) == count, f"case {case} flow {flow}"
        assert slots.count(model.IDLE_GRANT) == period - total
