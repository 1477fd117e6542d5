import itertools
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import spm_model as m  # noqa: E402

ONES = (1 << 32) - 1


def line_address(line, half=0):
    return line * 64 + half * 32


def same_set_lines(set_index, count, start_tag=1):
    return [(start_tag + k) * m.SETS + set_index for k in range(count)]


def pattern(seed):
    return bytes((seed * 37 + i * 11) & 0xFF for i in range(32))


@pytest.fixture
def spm():
    return m.SpmModel()


# SEC-DED code

def test_columns_are_distinct_and_odd():
    columns = m.DATA_COLUMNS + [1 << j for j in range(6)]
    assert len(set(columns)) == 32
    assert all(bin(c).count("1") % 2 == 1 for c in columns)
    assert m.DATA_COLUMNS[0] == 0b000111
    assert m.DATA_COLUMNS[1] == 0b001011
    assert m.DATA_COLUMNS[20] == 0b011111
    assert m.DATA_COLUMNS[25] == 0b111110


def test_zero_entry_is_a_codeword():
    assert m.encode(0) == 0
    assert m.decode(0) == (0, False, False)


@pytest.mark.parametrize("data", [0, 1, 0x2AAAAAA, 0x155_5555, (1 << 26) - 1, 0x07A_BCDE])
def test_every_single_error_is_corrected(data):
    entry = m.encode(data)
    for bit in range(32):
        corrected, single, double = m.decode(entry ^ (1 << bit))
        assert (corrected, single, double) == (entry, True, False)


@pytest.mark.parametrize("data", [0, 0x155_5555, 0x07A_BCDE])
def test_every_double_error_is_detected(data):
    entry = m.encode(data)
    for a, b in itertools.combinations(range(32), 2):
        _, single, double = m.decode(entry ^ (1 << a) ^ (1 << b))
        assert double and not single


# Port behaviour

def test_miss_then_hit_returns_memory(spm):
    address = line_address(0x1234, 1)
    first = spm.load(0, address)
    assert not first.hit and not first.error
    assert first.data == spm.memory.read_half(address >> 5)
    assert spm.load(0, address).hit
    assert spm.bus.fills == [0x1234]
    assert spm.reg_read(m.REG_LS0_HIT_CNT) == 1
    assert spm.reg_read(m.REG_LS0_MISS_CNT) == 1


def test_partial_store_merges_bytes(spm):
    address = line_address(0x40)
    before = spm.load(1, address).data
    spm.store(1, address, pattern(3), 0x0000_00F0)
    after = spm.load(1, address).data
    assert after[4:8] == pattern(3)[4:8]
    assert after[:4] == before[:4] and after[8:] == before[8:]


def test_zero_strobe_changes_nothing(spm):
    address = line_address(0x41)
    before = spm.load(0, address).data
    spm.store(0, address, pattern(9), 0)
    assert spm.load(0, address).data == before


def test_ways_fill_in_order_and_fifth_line_evicts_dirty_victim(spm):
    lines = same_set_lines(5, 5)
    for k, line in enumerate(lines[:4]):
        spm.store(0, line_address(line), pattern(k), ONES)
        assert spm.line_state(line)[0] == k
    assert not spm.plru_ambiguous
    spm.load(0, line_address(lines[4]))
    assert spm.plru_ambiguous
    assert len(spm.bus.writebacks) == 1
    evicted = spm.bus.writebacks[0]
    assert spm.memory.read_half(evicted * 2) == pattern(lines.index(evicted))


def test_three_locks_force_the_victim(spm):
    lines = same_set_lines(9, 5)
    for line in lines[:3]:
        assert spm.descriptor(m.OP_LOCK, line, line) == m.ST_OK
    spm.store(0, line_address(lines[3]), pattern(1), ONES)
    spm.load(0, line_address(lines[4]))
    assert not spm.plru_ambiguous
    assert spm.bus.writebacks == [lines[3]]
    assert spm.line_state(lines[4])[0] == 3


def test_cache_disabled_goes_uncached_but_hits(spm):
    present = line_address(0x300)
    spm.load(0, present)
    spm.reg_write(m.REG_CTRL, 0)
    assert spm.load(0, present).hit
    absent = line_address(0x301)
    spm.store(1, absent, pattern(5), 0xFFFF_0000)
    assert spm.line_state(0x301) is None
    assert spm.bus.uncached_writes == [0x602]
    assert spm.memory.read_half(0x602)[16:] == pattern(5)[16:]


def test_store_to_pinned_line_never_written_back(spm):
    line = 0x77
    assert spm.descriptor(m.OP_PIN, line, line) == m.ST_OK
    assert spm.load(0, line_address(line)).data == bytes(32)
    spm.store(0, line_address(line), pattern(2), ONES)
    assert spm.line_state(line)[1] == {"dirty": 0, "lock": 0, "pin": 1}
    spm.reg_write(m.REG_MAINT, 1)
    assert spm.bus.writebacks == []
    assert spm.bus.fills == []


# Descriptors

def test_range_error_does_nothing(spm):
    assert spm.descriptor(m.OP_LOCK, 10, 9) == m.ST_RANGE
    assert spm.line_state(10) is None and spm.line_state(9) is None
    assert spm.reg_read(m.REG_DSC_ERR_CNT) == 1


def test_holding_limit_stops_at_the_line(spm):
    lines = same_set_lines(3, 4)
    for line in lines[:3]:
        assert spm.descriptor(m.OP_LOCK, line, line) == m.ST_OK
    start = lines[3] - 1
    assert spm.descriptor(m.OP_PIN, start, lines[3] + 1) == m.ST_HOLD_LIMIT
    assert spm.line_state(start)[1]["pin"] == 1
    assert spm.line_state(lines[3]) is None
    assert spm.line_state(lines[3] + 1) is None
    # Locking a line that is already held does not count again.
    assert spm.descriptor(m.OP_PIN, lines[0], lines[0]) == m.ST_OK
    assert spm.line_state(lines[0])[1] == {"dirty": 0, "lock": 1, "pin": 1}


def test_pin_of_present_dirty_line_writes_back_and_keeps_data(spm):
    line = 0x5A0
    spm.store(0, line_address(line), pattern(4), ONES)
    assert spm.descriptor(m.OP_PIN, line, line) == m.ST_OK
    assert spm.bus.writebacks == [line]
    assert spm.load(0, line_address(line)).data == pattern(4)
    assert spm.line_state(line)[1]["dirty"] == 0


def test_pin_over_pinned_line_causes_no_writeback(spm):
    line = 0x5B0
    spm.descriptor(m.OP_PIN, line, line)
    spm.store(1, line_address(line, 1), pattern(6), ONES)
    assert spm.descriptor(m.OP_PIN, line - 1, line + 1) == m.ST_OK
    assert spm.bus.writebacks == []
    spm.descriptor(m.OP_RELEASE, line - 1, line + 1)
    assert spm.line_state(line) is None
    assert spm.load(1, line_address(line, 1)).data == m.default_line(line)[32:]


def test_release_clears_lock_and_keeps_data(spm):
    line = 0x620
    spm.descriptor(m.OP_LOCK, line, line)
    spm.store(0, line_address(line), pattern(8), ONES)
    spm.descriptor(m.OP_RELEASE, line, line)
    assert spm.line_state(line)[1] == {"dirty": 1, "lock": 0, "pin": 0}
    spm.reg_write(m.REG_MAINT, 1)
    assert spm.memory.read_half(line * 2) == pattern(8)


def test_maintenance_keeps_held_lines(spm):
    locked, plain = 0x700, 0x701
    spm.descriptor(m.OP_LOCK, locked, locked)
    spm.load(0, line_address(plain))
    spm.reg_write(m.REG_MAINT, 1)
    assert spm.line_state(locked) is not None
    assert spm.line_state(plain) is None


# AXI errors

def test_fill_error_installs_nothing(spm):
    line = 0x800
    spm.read_errors.append((line * 64 + 32, line * 64 + 63))
    response = spm.load(0, line_address(line))
    assert response.error and response.data == bytes(32)
    assert spm.line_state(line) is None
    assert spm.reg_read(m.REG_LS0_HIT_CNT) == 0 and spm.reg_read(m.REG_LS0_MISS_CNT) == 0


def test_store_with_fill_error_is_not_performed(spm):
    line = 0x801
    spm.read_errors.append((line * 64, line * 64))
    assert spm.store(1, line_address(line), pattern(1), ONES).error
    spm.read_errors.clear()
    assert spm.load(1, line_address(line)).data == m.default_line(line)[:32]


def test_writeback_error_loses_data_and_counts(spm):
    lines = same_set_lines(11, 5)
    for line in lines[:3]:
        spm.descriptor(m.OP_LOCK, line, line)
    spm.store(0, line_address(lines[3]), pattern(2), ONES)
    spm.write_errors.append((lines[3] * 64, lines[3] * 64 + 63))
    spm.load(0, line_address(lines[4]))
    assert spm.reg_read(m.REG_WB_ERR_CNT) == 1
    assert spm.memory.read_half(lines[3] * 2) == m.default_line(lines[3])[:32]


def test_descriptor_bus_error_stops_at_line(spm):
    first = 0x900
    spm.read_errors.append(((first + 1) * 64, (first + 1) * 64))
    assert spm.descriptor(m.OP_LOCK, first, first + 2) == m.ST_BUS_ERROR
    assert spm.line_state(first)[1]["lock"] == 1
    assert spm.line_state(first + 1) is None
    assert spm.line_state(first + 2) is None


def test_uncached_read_error(spm):
    spm.reg_write(m.REG_CTRL, 0)
    spm.read_errors.append((0x1000, 0x101F))
    assert spm.load(0, 0x1000).error
    assert not spm.load(0, 0x1020).error


# ECC

def test_single_error_on_lock_bit_is_corrected_and_counted(spm):
    line = 0xA00
    spm.load(0, line_address(line))
    spm.reg_write(m.REG_ECC_INJECT, (1 << 31) | m.BIT_LOCK)
    spm.descriptor(m.OP_LOCK, line, line)
    assert spm.reg_read(m.REG_ECC_INJECT) >> 31 == 0
    assert spm.load(1, line_address(line)).hit
    assert spm.reg_read(m.REG_ECC_CORR_CNT) == 1
    last = spm.reg_read(m.REG_ECC_LAST)
    assert last & 0x7F == line % m.SETS and (last >> 9) & 1 == 0 and last >> 31
    spm.load(1, line_address(line))
    assert spm.reg_read(m.REG_ECC_CORR_CNT) == 1
    assert spm.line_state(line)[1]["lock"] == 1


def test_double_error_invalidates_way_and_ends_request(spm):
    lines = same_set_lines(20, 2)
    spm.load(0, line_address(lines[0]))
    spm.descriptor(m.OP_LOCK, lines[1], lines[1])
    spm.reg_write(m.REG_ECC_INJECT, (1 << 31) | (1 << 16) | (m.BIT_PIN << 8) | 3)
    spm.descriptor(m.OP_PIN, lines[1], lines[1])
    response = spm.load(0, line_address(lines[0]))
    assert response.error and response.data == bytes(32)
    assert spm.line_state(lines[1]) is None
    # ECC_LAST shows the entry as stored, so the flipped pin bit reads 0.
    last = spm.reg_read(m.REG_ECC_LAST)
    assert last == (1 << 31) | (1 << 11) | (1 << 9) | (1 << 7) | 20
    assert spm.reg_read(m.REG_ECC_UNCORR_CNT) == 1
    assert spm.load(0, line_address(lines[0])).hit


def test_double_error_gives_descriptor_status_4(spm):
    line = 0xB05
    spm.load(0, line_address(line))
    spm.reg_write(m.REG_ECC_INJECT, (1 << 31) | (1 << 16) | (2 << 8) | 30)
    spm.store(0, line_address(line), pattern(1), ONES)
    assert spm.descriptor(m.OP_FETCH, line, line) == m.ST_ECC_ERROR
    assert spm.reg_read(m.REG_DSC_ERR_CNT) == 1


# Registers

def test_register_map(spm):
    assert spm.reg_read(m.REG_ID) == 0x5350_0100
    assert spm.reg_read(m.REG_CTRL) == 1
    spm.reg_write(m.REG_ECC_INJECT, ONES)
    assert spm.reg_read(m.REG_ECC_INJECT) == 0x8001_1F1F
    spm.reg_write(m.REG_ID, 0)
    assert spm.reg_read(m.REG_ID) == 0x5350_0100
    assert spm.reg_read(0x3F) == 0
    spm.load(0, 0)
    spm.reg_write(m.REG_LS0_MISS_CNT, 5)
    assert spm.reg_read(m.REG_LS0_MISS_CNT) == 5
    spm.load(0, 32)
    assert spm.reg_read(m.REG_LS0_HIT_CNT) == 1 and spm.reg_read(m.REG_LS0_MISS_CNT) == 5
    spm.reg_write(m.REG_LS0_MISS_CNT, 0)
    assert spm.reg_read(m.REG_LS0_MISS_CNT) == 0
    spm.reg_write(m.REG_WB_ERR_CNT, 0xFFFF_FFFF)
    assert spm.reg_read(m.REG_WB_ERR_CNT) == 0xFFFF_FFFF
    spm.reg_write(m.REG_ECC_LAST, 7)
    assert spm.reg_read(m.REG_ECC_LAST) == 0


def test_reset_empties_cache_and_keeps_memory(spm):
    spm.store(0, 0, pattern(1), ONES)
    spm.reg_write(m.REG_MAINT, 1)
    spm.store(0, 0, pattern(2), ONES)
    spm.reset()
    assert spm.load(0, 0).data == pattern(1)


def test_error_injected_into_an_install_is_seen_by_the_replay(spm):
    line = 0xC07
    spm.reg_write(m.REG_ECC_INJECT, (1 << 31) | 0)
    assert spm.descriptor(m.OP_LOCK, line, line) == m.ST_OK
    assert spm.reg_read(m.REG_ECC_CORR_CNT) == 1
    assert spm.line_state(line)[1]["lock"] == 1


def test_install_into_the_kept_set_hides_its_injected_error_until_a_tag_write(spm):
    first, second = same_set_lines(9, 2)
    spm.load(0, line_address(first))
    spm.reg_write(m.REG_ECC_INJECT, (1 << 31) | m.BIT_LOCK)
    spm.descriptor(m.OP_LOCK, first, first)
    spm.load(0, line_address(first))
    assert spm.reg_read(m.REG_ECC_CORR_CNT) == 1
    spm.reg_write(m.REG_ECC_INJECT, (1 << 31) | 3)
    assert not spm.load(1, line_address(second)).hit
    assert spm.reg_read(m.REG_ECC_CORR_CNT) == 1
    spm.store(0, line_address(first), pattern(2), ONES)
    assert spm.load(1, line_address(second)).hit
    assert spm.reg_read(m.REG_ECC_CORR_CNT) == 2


def test_maintenance_carries_on_after_a_double_error(spm):
    lines = same_set_lines(21, 2)
    spm.store(0, line_address(lines[0]), pattern(1), ONES)
    spm.load(0, line_address(lines[1]))
    spm.reg_write(m.REG_ECC_INJECT, (1 << 31) | (1 << 16) | (4 << 8) | 5)
    spm.descriptor(m.OP_LOCK, lines[1], lines[1])
    spm.reg_write(m.REG_MAINT, 1)
    assert spm.reg_read(m.REG_ECC_UNCORR_CNT) == 1
    assert spm.line_state(lines[0]) is None and spm.line_state(lines[1]) is None
    assert spm.memory.read_half(lines[0] * 2) == pattern(1)


def test_bist_loses_every_line_and_keeps_registers(spm):
    line = 0xD10
    spm.store(0, line_address(line), pattern(3), ONES)
    spm.descriptor(m.OP_PIN, line + 1, line + 1)
    spm.reg_write(m.REG_CTRL, 0)
    spm.bist()
    assert spm.line_state(line) is None and spm.line_state(line + 1) is None
    assert spm.load(0, line_address(line)).data == m.default_line(line)[:32]
    assert spm.reg_read(m.REG_CTRL) == 0
