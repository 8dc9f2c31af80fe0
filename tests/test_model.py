import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import hed_model as hed  # noqa: E402
from model.hed_model import assemble, lmap, nop, pop, push, qmap, reserved, rmm  # noqa: E402


# HEADERS

RAMP = bytes(range(64))
ONES = bytes([0xFF] * 64)


def with_bytes(base, offset, values):
    data = bytearray(base)
    data[offset:offset + len(values)] = values
    return bytes(data)


# MPLS label 0x12345, TC 5, S 1, TTL 0x40 at bytes 14 to 17
UNTAGGED = with_bytes(RAMP, 14, bytes.fromhex("12345b40"))

# MPLS label 0xabcde, TC 0, S 1, TTL 0xff at bytes 18 to 21
TAGGED = with_bytes(RAMP, 18, bytes.fromhex("abcde1ff"))

LABEL_MAP = {0x344: 0x1, 0x345: 0x12_3456_789A, 0x346: 0x2, 0x4DE: 0x55_0000_1234, 0x000: 0x0A_0000_C0DE}
QOS_MAP = {26: 0x1, 27: 0xFEDCBA9, 28: 0x2, 33: 0xABCDEF1}


def run(header, instructions, threads=4, label_map=LABEL_MAP, qos_map=QOS_MAP):
    return hed.edit(header, assemble(instructions), label_map, qos_map, threads)


def out(result):
    return result.data.to_bytes(64, "big")


def tail(result):
    return out(result)[48:].hex()


# ENCODING

def test_encoders():
    assert rmm(pair=1, source=2, rotate=5, high=100, low=3) == 0x26017203
    assert push(14) == 0x47000000
    assert pop(60) == 0x7E000000
    assert lmap(1, 60) == 0x840F0000
    assert qmap(2, 48) == 0xA80C0000
    assert nop() == 0
    assert reserved(7) == 0xE0000000


def test_program_word_order():
    entry = assemble([0x11111111, 0x22222222])
    assert entry == 0x22222222_11111111
    assert hed.disassemble(entry)[:3] == [0x11111111, 0x22222222, 0]


def test_header_bit_order():
    assert hed.header_value(RAMP) >> 504 == 0x00
    assert (hed.header_value(RAMP) >> 496) & 0xFF == 0x01
    assert hed.header_value(RAMP) & 0xFF == 0x3F


# RMM

def test_nop_program_leaves_header():
    result = run(RAMP, [])
    assert out(result) == RAMP
    assert (result.length, result.used, result.error) == (64, 64, False)


def test_rmm_identity():
    result = run(RAMP, [rmm(0, 0, 0, 127, 0)])
    assert out(result) == RAMP
    assert not result.error


def test_rmm_rotate_one_byte():
    result = run(RAMP, [rmm(1, 0, 8, 127, 0)])
    expected = with_bytes(RAMP, 16, bytes.fromhex("1f101112131415161718191a1b1c1d1e"))
    assert out(result) == expected


def test_rmm_rotate_one_nibble():
    result = run(RAMP, [rmm(0, 0, 4, 127, 0)])
    expected = with_bytes(RAMP, 0, bytes.fromhex("f000102030405060708090a0b0c0d0e0"))
    assert out(result) == expected


def test_rmm_rotate_wraps_whole_pair():
    result = run(RAMP, [rmm(3, 0, 120, 127, 0)])
    expected = with_bytes(RAMP, 48, bytes.fromhex("3132333435363738393a3b3c3d3e3f30"))
    assert out(result) == expected


def test_rmm_mask_plain():
    result = run(ONES, [rmm(0, 3, 0, 71, 60)])
    expected = with_bytes(ONES, 7, bytes.fromhex("000f"))
    assert out(result) == expected


def test_rmm_mask_wraps_around():
    result = run(ONES, [rmm(2, 3, 0, 3, 124)])
    expected = with_bytes(ONES, 32, bytes.fromhex("0f" + "ff" * 14 + "f0"))
    assert out(result) == expected


def test_rmm_mask_single_bit():
    result = run(ONES, [rmm(3, 3, 0, 0, 0)])
    assert out(result) == with_bytes(ONES, 63, b"\xfe")


def test_rmm_merges_rotated_operand_under_mask():
    # pair 1 rotated right by 64 swaps words 2 and 3; only bytes 20 to 23 are taken
    result = run(RAMP, [rmm(1, 0, 64, 95, 64)])
    assert out(result) == with_bytes(RAMP, 20, bytes.fromhex("1c1d1e1f"))


def test_rmm_pair_five_writes_nothing():
    result = run(RAMP, [rmm(5, 3, 0, 127, 0)])
    assert out(result) == RAMP
    assert result.error
    assert result.rules == {7}
    assert (result.length, result.used) == (64, 64)


# MAPS

def test_lmap_untagged_label():
    result = run(UNTAGGED, [lmap(1, 60), nop(), nop(), rmm(3, 1, 0, 38, 0)])
    assert result.label_index == 0x345
    assert out(result)[56:] == bytes.fromhex("38393a12" "3456789a")
    assert not result.error


def test_lmap_vlan_label_with_word_two():
    result = run(TAGGED, [lmap(2, 92), nop(), nop(), rmm(3, 1, 0, 38, 0)])
    assert result.label_index == 0x4DE
    assert out(result)[59:] == bytes.fromhex("5500001234")


def test_lmap_vlan_label_with_word_one():
    assert run(TAGGED, [lmap(1, 28)]).label_index == 0x4DE


def test_lmap_word_two_rotate_60_reads_bytes_23_and_24():
    assert run(TAGGED, [lmap(2, 60)]).label_index == 0x171


def test_qmap_untagged_and_tagged():
    untagged = run(UNTAGGED, [nop(), qmap(1, 56), nop(), nop(), rmm(3, 2, 0, 27, 0)])
    assert untagged.qos_index == 27
    assert out(untagged)[60:] == bytes.fromhex("3fedcba9")
    assert not untagged.error

    tagged = run(TAGGED, [nop(), qmap(2, 88)])
    assert tagged.qos_index == 33
    assert run(TAGGED, [nop(), qmap(1, 24)]).qos_index == 33


def test_label_into_push_area_and_push():
    result = run(UNTAGGED, [lmap(1, 60), push(14), nop(), rmm(4, 1, 32, 127, 96)])
    expected = bytes(range(14)) + bytes.fromhex("3456789a") + bytes.fromhex("12345b40") + bytes(range(18, 60))
    assert out(result) == expected
    assert (result.length, result.used, result.error) == (64, 60, False)


def test_no_request_without_map_instruction():
    result = run(RAMP, [])
    assert result.label_index is None
    assert result.qos_index is None


# PROGRAM RULES

def test_rule_1_fifth_push():
    result = run(RAMP, [push(0)] * 5)
    assert result.error and result.rules == {1}
    assert out(result) == RAMP
    assert (result.length, result.used) == (64, 64)


def test_rule_1_fifth_pop():
    result = run(RAMP, [pop(0)] * 5)
    assert result.error and result.rules == {1}


def test_rule_1_four_of_each_is_legal():
    result = run(RAMP, [push(0)] * 4 + [pop(0)] * 4)
    assert not result.error
    assert out(result) == bytes(16) + bytes(range(16, 64))
    assert (result.length, result.used) == (64, 64)


def test_rule_2_second_offset():
    result = run(RAMP, [push(14), pop(18)])
    assert result.error and result.rules == {2}
    assert out(result) == RAMP


def test_rule_3_beyond_window():
    result = run(RAMP, [push(52)] * 4)
    assert result.error and result.rules == {3}
    assert (result.length, result.used) == (64, 64)


def test_rule_3_offset_63():
    assert run(RAMP, [pop(63)]).rules == {3}


def test_rule_4_lmap_out_of_slot():
    result = run(UNTAGGED, [nop(), lmap(1, 60)])
    assert result.error and result.rules == {4}
    assert result.label_index is None


def test_rule_4_qmap_out_of_slot():
    result = run(UNTAGGED, [qmap(1, 56)])
    assert result.error and result.rules == {4}
    assert result.qos_index is None


def test_rule_5_label_too_early_reads_zero():
    result = run(UNTAGGED, [lmap(1, 60), nop(), rmm(3, 1, 0, 7, 0)])
    assert result.error and result.rules == {5}
    assert out(result) == with_bytes(UNTAGGED, 63, b"\x00")
    assert result.label_index == 0x345


def test_rule_5_label_without_request_reads_zero():
    result = run(RAMP, [nop(), nop(), nop(), nop(), nop(), rmm(3, 1, 0, 7, 0)])
    assert result.rules == {5}
    assert out(result)[63] == 0


def test_rule_5_qos_too_early():
    result = run(UNTAGGED, [nop(), qmap(1, 56), nop(), rmm(3, 2, 0, 27, 0)])
    assert result.rules == {5}
    assert out(result)[60:] == bytes.fromhex("30000000")


def test_rule_5_legal_slots_four_threads():
    label = run(UNTAGGED, [lmap(1, 60), nop(), nop(), rmm(3, 1, 0, 7, 0)])
    qos = run(UNTAGGED, [nop(), qmap(1, 56), nop(), nop(), rmm(3, 2, 0, 7, 0)])
    assert not label.error and out(label)[63] == 0x9A
    assert not qos.error and out(qos)[63] == 0xA9


def test_rule_5_three_threads():
    label_3 = [lmap(1, 60), nop(), nop(), rmm(3, 1, 0, 7, 0)]
    label_4 = [lmap(1, 60), nop(), nop(), nop(), rmm(3, 1, 0, 7, 0)]
    qos_4 = [nop(), qmap(1, 56), nop(), nop(), rmm(3, 2, 0, 7, 0)]
    qos_5 = [nop(), qmap(1, 56), nop(), nop(), nop(), rmm(3, 2, 0, 7, 0)]
    assert run(UNTAGGED, label_3, threads=3).rules == {5}
    assert out(run(UNTAGGED, label_4, threads=3))[63] == 0x9A
    assert run(UNTAGGED, qos_4, threads=3).rules == {5}
    assert out(run(UNTAGGED, qos_5, threads=3))[63] == 0xA9
    assert not run(UNTAGGED, label_3, threads=4).error
    assert not run(UNTAGGED, qos_4, threads=4).error


def test_rule_6_push_at_14_byte_62_is_error():
    result = run(RAMP, [push(14), rmm(3, 3, 0, 15, 8)])
    assert result.error and result.rules == {6}
    assert out(result) == with_bytes(RAMP, 62, b"\x00")
    assert (result.length, result.used) == (64, 64)


def test_rule_6_push_at_14_byte_59_is_legal():
    result = run(RAMP, [push(14), rmm(3, 3, 0, 39, 32)])
    assert not result.error
    assert out(result) == bytes(range(14)) + bytes(4) + bytes(range(14, 59)) + b"\x00"
    assert (result.length, result.used) == (64, 60)


def test_rule_6_counts_mask_not_change():
    # RMM of a pair onto itself changes no value but still covers byte 63
    result = run(RAMP, [rmm(3, 0, 0, 7, 0), push(14)])
    assert result.rules == {6}


def test_rule_6_wrapped_mask_reaches_byte_15_of_pair():
    assert run(RAMP, [push(0), rmm(3, 3, 0, 0, 127)]).rules == {6}
    assert not run(RAMP, [push(0), rmm(2, 3, 0, 0, 127)]).error


def test_rule_6_only_when_pushes_exceed_pops():
    assert not run(RAMP, [push(14), pop(14), rmm(3, 3, 0, 7, 0)]).error
    assert not run(RAMP, [push(14), rmm(4, 3, 0, 7, 0)]).error


def test_rule_7_reserved_opcodes_act_as_nop():
    for opcode in (6, 7):
        result = run(RAMP, [reserved(opcode) | 0x1FFFFFFF])
        assert result.rules == {7}
        assert out(result) == RAMP


def test_rule_7_map_word_7_sends_cleared_index():
    result = run(UNTAGGED, [lmap(7, 60), nop(), nop(), rmm(3, 1, 0, 15, 0)])
    assert result.rules == {7}
    assert result.label_index == 0
    assert out(result)[62:] == bytes.fromhex("c0de")


# OUTPUT LENGTH

def test_output_more_pushes():
    result = run(RAMP, [push(14), push(14), pop(14)])
    assert out(result) == bytes(range(14)) + bytes(8) + bytes(range(18, 60))
    assert (result.length, result.used, result.error) == (64, 60, False)


def test_output_more_pops():
    result = run(RAMP, [push(14), pop(14), pop(14), pop(14)])
    assert out(result) == bytes(range(14)) + bytes(4) + bytes(range(26, 64)) + bytes(8)
    assert (result.length, result.used, result.error) == (56, 64, False)


def test_output_equal_counts():
    result = run(RAMP, [push(14), push(14), pop(14), pop(14)])
    assert out(result) == bytes(range(14)) + bytes(8) + bytes(range(22, 64))
    assert (result.length, result.used) == (64, 64)


def test_output_single_pop():
    result = run(RAMP, [pop(14)])
    assert out(result) == bytes(range(14)) + bytes(range(18, 64)) + bytes(4)
    assert (result.length, result.used) == (60, 64)


ORIGINAL_TAIL = "303132333435363738393a3b3c3d3e3f"

END_OF_WINDOW = [
    # offset, pushes, pops, error, length, used, bytes 48 to 63
    (48, 1, 0, False, 64, 60, "00000000303132333435363738393a3b"),
    (48, 2, 0, False, 64, 56, "00000000000000003031323334353637"),
    (48, 3, 0, False, 64, 52, "00000000000000000000000030313233"),
    (48, 4, 0, False, 64, 48, "00000000000000000000000000000000"),
    (52, 1, 0, False, 64, 60, "30313233000000003435363738393a3b"),
    (52, 2, 0, False, 64, 56, "30313233000000000000000034353637"),
    (52, 3, 0, False, 64, 52, "30313233000000000000000000000000"),
    (52, 4, 0, True, 64, 64, ORIGINAL_TAIL),
    (60, 1, 0, False, 64, 60, "303132333435363738393a3b00000000"),
    (60, 2, 0, True, 64, 64, ORIGINAL_TAIL),
    (60, 3, 0, True, 64, 64, ORIGINAL_TAIL),
    (60, 4, 0, True, 64, 64, ORIGINAL_TAIL),
    (48, 0, 1, False, 60, 64, "3435363738393a3b3c3d3e3f00000000"),
    (48, 0, 2, False, 56, 64, "38393a3b3c3d3e3f0000000000000000"),
    (48, 0, 3, False, 52, 64, "3c3d3e3f000000000000000000000000"),
    (48, 0, 4, False, 48, 64, "00000000000000000000000000000000"),
    (52, 0, 1, False, 60, 64, "3031323338393a3b3c3d3e3f00000000"),
    (52, 0, 2, False, 56, 64, "303132333c3d3e3f0000000000000000"),
    (52, 0, 3, False, 52, 64, "30313233000000000000000000000000"),
    (52, 0, 4, True, 64, 64, ORIGINAL_TAIL),
    (60, 0, 1, False, 60, 64, "303132333435363738393a3b00000000"),
    (60, 0, 2, True, 64, 64, ORIGINAL_TAIL),
    (60, 0, 3, True, 64, 64, ORIGINAL_TAIL),
    (60, 0, 4, True, 64, 64, ORIGINAL_TAIL),
    (60, 1, 1, False, 64, 64, "303132333435363738393a3b00000000"),
    (48, 4, 2, False, 64, 56, "00000000000000000000000000000000"),
    (48, 2, 4, False, 56, 64, "00000000000000000000000000000000"),
    (52, 3, 4, True, 64, 64, ORIGINAL_TAIL),
]


@pytest.mark.parametrize("offset, pushes, pops, error, length, used, expected", END_OF_WINDOW)
def test_end_of_window(offset, pushes, pops, error, length, used, expected):
    result = run(RAMP, [push(offset)] * pushes + [pop(offset)] * pops)
    assert result.error == error
    assert (result.length, result.used) == (length, used)
    assert tail(result) == expected
    assert out(result)[:48] == RAMP[:48]
    if error:
        assert result.rules == {3}


# CLEAN CONTEXT

def test_clean_context_per_header():
    context = hed.Context(4)
    context.load(UNTAGGED, assemble([lmap(1, 60), qmap(1, 56), nop(), rmm(4, 1, 32, 127, 96), push(14)]))
    first = context.run(LABEL_MAP, QOS_MAP)
    assert out(first)[14:18] == bytes.fromhex("3456789a")

    # another offset and an empty push area, so the stack state was cleared
    context.load(RAMP, assemble([push(20)]))
    second = context.run(LABEL_MAP, QOS_MAP)
    assert not second.error
    assert out(second) == bytes(range(20)) + bytes(4) + bytes(range(20, 60))

    # word 7 writes no index, so the request carries the cleared index 0
    context.load(UNTAGGED, assemble([lmap(7, 60), nop(), nop(), rmm(3, 1, 0, 15, 0)]))
    third = context.run(LABEL_MAP, QOS_MAP)
    assert third.label_index == 0
    assert out(third)[62:] == bytes.fromhex("c0de")


def test_map_result_before_request_is_zero():
    result = run(UNTAGGED, [nop(), nop(), nop(), nop(), nop(), nop(), rmm(3, 1, 0, 7, 0), rmm(3, 2, 0, 15, 8)])
    assert result.rules == {5}
    assert out(result)[62:] == bytes(2)


# SCHEDULE

def test_latency():
    assert hed.tile_latency(4) == 38
    assert hed.tile_latency(3) == 29
    assert hed.array_latency(4) == 42
    assert hed.array_latency(3) == 33


def test_map_slots_four_threads():
    assert hed.map_request_cycle(hed.LABEL, 4) == 8
    assert hed.map_request_cycle(hed.QOS, 4) == 12
    assert hed.map_result_cycle(hed.LABEL, 4) == 12
    assert hed.map_result_cycle(hed.QOS, 4) == 16
    assert hed.map_read_cycle(hed.LABEL, 4) == 12
    assert hed.map_read_cycle(hed.QOS, 4) == 16


def test_map_slots_three_threads():
    assert hed.map_request_cycle(hed.LABEL, 3) == 7
    assert hed.map_request_cycle(hed.QOS, 3) == 10
    assert hed.map_result_cycle(hed.LABEL, 3) == 11
    assert hed.map_result_cycle(hed.QOS, 3) == 14
    assert hed.map_read_cycle(hed.LABEL, 3) == 11
    assert hed.map_read_cycle(hed.QOS, 3) == 14


def test_first_usable_instructions():
    assert hed.first_map_instruction(hed.LABEL, 4) == 3
    assert hed.first_map_instruction(hed.QOS, 4) == 4
    assert hed.first_map_instruction(hed.LABEL, 3) == 4
    assert hed.first_map_instruction(hed.QOS, 3) == 5


def test_sram_reads_of_a_header():
    both = assemble([lmap(1, 60), qmap(1, 56)])
    assert hed.sram_reads(100, both, 4) == {"microcode": 101, "label": 112, "qos": 116}
    assert hed.sram_reads(100, both, 3) == {"microcode": 101, "label": 111, "qos": 114}
    assert hed.sram_reads(100, assemble([nop(), lmap(1, 60)]), 4) == {"microcode": 101}


def test_write_visibility():
    assert hed.write_seen(111, 112)
    assert not hed.write_seen(113, 112)
    with pytest.raises(ValueError):
        hed.write_seen(112, 112)


def test_engine_waits_for_free_cycle():
    assert hed.engine_cycle(100, {100, 101, 103}) == 102
    assert hed.engine_cycle(100, set(range(100, 1123))) == 1123
    assert hed.engine_cycle(100, set(range(100, 1124))) is None


# AXI DECODE

DECODE = [
    # address, write, strobe, region, entry, word, error, sram
    (0x0000, False, 0xF, "microcode", 0, 0, False, True),
    (0x0024, False, 0xF, "microcode", 1, 1, False, True),
    (0x1FFC, False, 0xF, "microcode", 255, 7, False, True),
    (0x1FF8, True, 0xF, "microcode", 255, 6, False, False),
    (0x1FFC, True, 0xF, "microcode", 255, 7, False, True),
    (0x4000, False, 0xF, "label", 0, 0, False, True),
    (0x4010, True, 0xF, "label", 2, 0, False, False),
    (0x4014, True, 0xF, "label", 2, 1, False, True),
    (0x7FFC, False, 0xF, "label", 2047, 1, False, True),
    (0x8000, True, 0xF, "qos", 0, 0, False, True),
    (0x80FC, False, 0xF, "qos", 63, 0, False, True),
    (0x9000, False, 0xF, "status", 0, 0, False, False),
    (0x9004, False, 0xF, "headers_in", 0, 0, False, False),
    (0x9008, False, 0xF, "headers_out", 0, 0, False, False),
    (0x9000, True, 0xF, "status", 0, 0, True, False),
    (0x9008, True, 0xF, "headers_out", 0, 0, True, False),
    (0x0002, False, 0xF, "microcode", 0, 0, True, False),
    (0x4001, True, 0xF, "label", 0, 0, True, False),
    (0x8000, True, 0x7, "qos", 0, 0, True, False),
    (0x0000, True, 0x0, "microcode", 0, 0, True, False),
    (0x8000, False, 0x0, "qos", 0, 0, False, True),
    (0x2000, False, 0xF, None, 0, 0, True, False),
    (0x3FFC, True, 0xF, None, 0, 0, True, False),
    (0x8100, False, 0xF, None, 0, 0, True, False),
    (0x900C, False, 0xF, None, 0, 0, True, False),
    (0xFFFC, False, 0xF, None, 0, 0, True, False),
]


@pytest.mark.parametrize("address, write, strobe, region, entry, word, error, sram", DECODE)
def test_decode(address, write, strobe, region, entry, word, error, sram):
    access = hed.decode(address, write, strobe)
    assert (access.region, access.entry, access.word) == (region, entry, word)
    assert (access.error, access.sram) == (error, sram)


def test_register_writes_and_slverr():
    registers = hed.Registers()
    for word in range(8):
        assert registers.write(0x0040 + 4 * word, 0x100 + word) == hed.OKAY
    assert registers.microcode[2] == 0x00000107_00000106_00000105_00000104_00000103_00000102_00000101_00000100
    assert registers.read(0x0044) == (hed.OKAY, 0x101)

    assert registers.write(0x4018, 0x89ABCDEF) == hed.OKAY
    assert registers.label_map[3] == 0
    assert registers.write(0x401C, 0xFFFFFF85) == hed.OKAY
    assert registers.label_map[3] == 0x05_89AB_CDEF
    assert registers.read(0x401C) == (hed.OKAY, 0x05)

    assert registers.write(0x8004, 0xF1234567) == hed.OKAY
    assert registers.read(0x8004) == (hed.OKAY, 0x1234567)

    assert registers.write(0x8004, 0x0, strobe=0xE) == hed.SLVERR
    assert registers.write(0x8006, 0x0) == hed.SLVERR
    assert registers.qos_map[1] == 0x1234567
    assert registers.write(0x9004, 5) == hed.SLVERR
    assert registers.read(0x2000) == (hed.SLVERR, 0)


def test_status_clears_on_read():
    registers = hed.Registers()
    registers.core_reset()
    registers.axi_reset()
    assert registers.read(0x9000) == (hed.OKAY, 3)
    assert registers.read(0x9000) == (hed.OKAY, 0)


# VECTOR FILES

@pytest.mark.parametrize("threads", [4, 3])
def test_vector_files_match_model(threads):
    lines = (Path(__file__).resolve().parent / "cases" / f"directed_t{threads}.hex").read_text().split()
    programs, label_map, qos_map = {}, {}, {}
    header, entry, checked = None, None, 0
    for line in lines:
        assert len(line) == 256
        value = int(line, 16)
        kind = value >> 1016
        if kind == 0x01:
            programs[(value >> 256) & 0xFF] = value & ((1 << 256) - 1)
        elif kind == 0x02:
            label_map[(value >> 256) & 0x7FF] = value & ((1 << 39) - 1)
        elif kind == 0x03:
            qos_map[(value >> 256) & 0x3F] = value & ((1 << 28) - 1)
        elif kind == 0x04:
            entry, header = (value >> 512) & 0xFF, value & ((1 << 512) - 1)
        elif kind == 0x05:
            result = hed.edit(header, programs[entry], label_map, qos_map, threads)
            assert (value >> 528) & 1 == result.error
            assert ((value >> 520) & 0x7F, (value >> 512) & 0x7F) == (result.length, result.used)
            assert value & ((1 << 512) - 1) == result.data
            if result.label_index is not None:
                assert result.label_index in label_map
            checked += 1
        else:
            assert kind == 0x00 and value == 0
    assert lines[-1] == "0" * 256
    assert 100 <= checked <= 300
