# ---------------------------------------------------------------------------
# test_splitter.py  strobe groups, read regions and block pieces
# ---------------------------------------------------------------------------

import pytest

from toe_model.packets import SUBDOUBLEWORD_CODES, size_code, size_extent
from toe_model.splitter import (SUBDOUBLEWORD_SIZES, beat_addresses, beat_lanes, check_request,
                                read_region, subdoubleword_groups, write_pieces)

FULL = (1 << 64) - 1


# ---------------------------------------------------------------------------
# Sub-doubleword groups
# ---------------------------------------------------------------------------

def test_table_3_1_matches_table_5_3():
    derived = {}
    for offset, length in SUBDOUBLEWORD_CODES:
        derived.setdefault(offset, []).append(length)
    assert {offset: tuple(sorted(sizes)) for offset, sizes in derived.items()} == \
        SUBDOUBLEWORD_SIZES


@pytest.mark.parametrize("strobes, groups", [
    (0x5A, [(1, 1), (3, 1), (4, 1), (6, 1)]),
    (0xFE, [(1, 7)]),
    (0x01, [(0, 1)]),
    (0x80, [(7, 1)]),
    (0x7F, [(0, 7)]),
    (0x7E, [(1, 1), (2, 2), (4, 2), (6, 1)]),
    (0x3C, [(2, 2), (4, 2)]),
    (0xF8, [(3, 5)]),
    (0xFC, [(2, 6)]),
    (0xE0, [(5, 3)]),
    (0x0F, [(0, 4)]),
    (0x00, []),
])
def test_subdoubleword_groups(strobes, groups):
    assert subdoubleword_groups(strobes) == groups


def test_groups_cover_exactly_the_set_strobes():
    for strobes in range(256):
        covered = 0
        for offset, length in subdoubleword_groups(strobes):
            assert length in SUBDOUBLEWORD_SIZES[offset]
            covered |= ((1 << length) - 1) << offset
        assert covered == strobes


# ---------------------------------------------------------------------------
# Size and wdptr
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("offset, length, code", [
    (0, 1, (0, 0)), (3, 1, (3, 0)), (4, 1, (0, 1)), (7, 1, (3, 1)),
    (4, 2, (4, 1)), (6, 2, (6, 1)), (5, 3, (5, 1)), (3, 5, (7, 1)),
    (4, 4, (8, 1)), (2, 6, (9, 1)), (1, 7, (10, 1)), (0, 8, (11, 0)),
    (0, 16, (11, 1)), (0, 24, (12, 0)), (0, 32, (12, 0)), (0, 40, (12, 1)), (0, 64, (12, 1)),
])
def test_size_code(offset, length, code):
    assert size_code(offset, length) == code


def test_size_extent_inverts_the_sub_doubleword_codes():
    for extent, code in SUBDOUBLEWORD_CODES.items():
        assert size_extent(*code) == extent


def test_unexpressible_group_is_refused():
    with pytest.raises(KeyError):
        size_code(1, 2)


# ---------------------------------------------------------------------------
# Read regions
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("first, end, region", [
    (0x18, 0x20, (0x18, 8)),
    (0x08, 0x29, (0x00, 64)),
    (0x1C, 0x1D, (0x18, 8)),
    (0x08, 0x18, (0x00, 32)),
    (0x10, 0x20, (0x10, 16)),
    (0x20, 0x40, (0x20, 32)),
    (0x00, 0x40, (0x00, 64)),
])
def test_read_region(first, end, region):
    assert read_region(first, end) == region


# ---------------------------------------------------------------------------
# Beats
# ---------------------------------------------------------------------------

def test_beat_addresses_align_after_the_first():
    assert beat_addresses(0x1003, 3, 2) == [0x1003, 0x1004, 0x1008, 0x100C]


def test_beat_lanes():
    assert beat_lanes(0x1003, 2) == 0x08
    assert beat_lanes(0x1004, 2) == 0xF0
    assert beat_lanes(0x1004, 3) == 0xF0
    assert beat_lanes(0x1006, 0) == 0x40


def test_protocol_errors_are_refused():
    with pytest.raises(ValueError):
        check_request(0x1000, 0, 4)
    with pytest.raises(ValueError):
        check_request(0x1FF8, 1, 3)


# ---------------------------------------------------------------------------
# Block pieces
# ---------------------------------------------------------------------------

def test_bufferable_full_block_is_one_swrite():
    assert write_pieces(FULL, 0, 64, True) == [("SWRITE", 0, 64)]


def test_bufferable_partial_cover_is_one_swrite_of_its_doublewords():
    assert write_pieces(FULL << 8, 8, 64, True) == [("SWRITE", 8, 56)]


def test_bufferable_block_with_a_partial_doubleword_is_nwrite_r():
    strobes = FULL & ~(0xFF << 24) | (0x0F << 24)
    assert write_pieces(strobes, 0, 64, True) == [
        ("NWRITE_R", 0, 24), ("NWRITE_R", 24, 4), ("NWRITE_R", 32, 32)]


def test_unbufferable_full_block_is_one_nwrite_r():
    assert write_pieces(FULL, 0, 64, False) == [("NWRITE_R", 0, 64)]


def test_runs_are_split_by_empty_doublewords():
    strobes = 0xFFFF | (0xFF << 32)
    assert write_pieces(strobes, 0, 64, False) == [("NWRITE_R", 0, 16), ("NWRITE_R", 32, 8)]


def test_empty_block_gives_no_piece():
    assert write_pieces(0, 0, 64, True) == []
