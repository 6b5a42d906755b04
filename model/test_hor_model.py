# ----------------------------------------------------------------
# test_hor_model.py    Hand-computed cases for the reference model
# ----------------------------------------------------------------

import copy
import pathlib

import pytest

import hor_model

CASES = sorted((pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases").glob("*.json"))


def expected_hits(case):
    return [hor_model.Hit(offset, pattern, straddle, slot) for offset, pattern, straddle, slot in case["hits"]]


def test_cases_found():
    assert len(CASES) >= 9


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(path):
    case   = hor_model.load(path)
    result = hor_model.reconcile(copy.deepcopy(case))

    assert result.hits == expected_hits(case)
    assert result.offset_errors == case["offset_errors"]
    assert result.short_blocks == case["short_blocks"]


# Word layout
def test_word_fields():
    hit = hor_model.Hit(offset=0x0000_0123_4567_89AB, pattern=0x2A, straddle=True, slot=0x13)

    assert hit.word == 0x09EA_0123_4567_89AB
    assert hor_model.Hit.decode(hit.word) == hit


def test_word_upper_bits_rejected():
    with pytest.raises(ValueError):
        hor_model.Hit.decode(0x1000_0000_0000_0000)


# The comparison must see a single hit moved, dropped or changed.
@pytest.mark.parametrize("change", ["swap", "drop", "straddle", "slot"])
def test_changed_expectation_fails(change):
    case   = hor_model.load(CASES[0].parent / "equal_offsets.json")
    result = hor_model.reconcile(copy.deepcopy(case))
    wrong  = expected_hits(case)

    if change == "swap":
        wrong[1], wrong[2] = wrong[2], wrong[1]
    elif change == "drop":
        del wrong[-1]
    elif change == "straddle":
        wrong[0] = hor_model.Hit(wrong[0].offset, wrong[0].pattern, False, wrong[0].slot)
    else:
        wrong[0] = hor_model.Hit(wrong[0].offset, wrong[0].pattern, wrong[0].straddle, 2)

    assert result.hits != wrong


# Malformed traffic
@pytest.mark.parametrize("field, value", [("length", 0), ("length", 65537), ("lane", 16)])
def test_bad_descriptor_rejected(field, value):
    case = hor_model.load(CASES[0].parent / "empty_blocks.json")
    case["blocks"][1][field] = value

    with pytest.raises(hor_model.TrafficError):
        hor_model.reconcile(case)


def test_block_without_records_rejected():
    case = hor_model.load(CASES[0].parent / "empty_blocks.json")
    case["blocks"][2]["records"] = []

    with pytest.raises(hor_model.TrafficError):
        hor_model.reconcile(case)


def test_out_of_order_records_taken_as_sent():
    traffic = {
        "lengths": [[0, 4]],
        "blocks": [
            {"lane": 0, "length": 32, "first": True, "file_offset": 0,
             "records": [{"empty": True}], "prefix": [[0, 1]]},
            {"lane": 1, "length": 32,
             "records": [{"pattern": 1, "offset": 6}, {"pattern": 2, "offset": 0}],
             "suffix": [[0, 1]]},
        ],
    }
    result = hor_model.reconcile(traffic)

    assert [(hit.offset, hit.pattern, hit.straddle) for hit in result.hits] == [
        (33, 0, True), (38, 1, False), (32, 2, False)]
