import pathlib

import pytest

from tau_model import bias_from_field, request_outputs

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
CASE_NAMES = ["workload", "latency", "collide", "corners", "rewrite", "ahb", "seqreuse"]


def read_hex(path, digits):
    lines = path.read_text().split()
    assert all(len(line) == digits for line in lines), path
    return [int(line, 16) for line in lines]


def descriptors(path):
    table = {}
    for line in read_hex(path, 34):
        table[line >> 128] = tuple((line >> (32 * word)) & 0xFFFFFFFF for word in range(4))
    return table


def expected(table, requests):
    records = []
    fetches = []
    for index, line in enumerate(requests):
        outputs = request_outputs(table[(line >> 1024) & 0x7F], line & ((1 << 1024) - 1),
                                  bias_from_field(line >> 1031))
        for quad, (quad_fetches, record, _) in enumerate(outputs):
            records.append(record)
            for number, block16, slot in quad_fetches:
                fetches.append(number | (block16 << 37) | (slot << 38) | (quad << 42) | (index << 44))
    return records, fetches


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_case_matches_model(name):
    folder = CASES / name
    counts = read_hex(folder / "counts.hex", 8)
    table = descriptors(folder / "desc.hex")
    requests = read_hex(folder / "req.hex", 261)
    assert counts[:2] == [len(table), len(requests)]

    records, fetches = expected(table, requests)
    assert read_hex(folder / "rec.hex", 48) == records
    assert read_hex(folder / "fetch.hex", 16) == fetches
    assert counts[2] == len(fetches)

    if counts[3]:
        table.update(descriptors(folder / "desc_alt.hex"))
        assert len(descriptors(folder / "desc_alt.hex")) == counts[3]
        records, fetches = expected(table, requests)
        assert read_hex(folder / "rec_alt.hex", 48) == records
        assert read_hex(folder / "fetch_alt.hex", 16) == fetches
