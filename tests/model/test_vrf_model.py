# Reference model unit tests

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from vrf_model import (  # noqa: E402
    ALL_BYTES, KIND_LOAD, KIND_MASK, KIND_VCMP, KIND_VEC, M64, MOP_AND, MOP_BIC, MOP_EOR, MOP_NAND, MOP_NOR,
    MOP_ORN, MOP_ORR, MOP_PTEST, MOP_SEL, RESET_BOTH, RESET_DEBUG, Case, DebugCommand, IllegalStimulus, LoadReturn, Model,
    Op, ResultReturn, Step, byte_enables, data512, mask_address, mask_logic, predicate_flags, vector_address,
)

# Data seeds of style 14 repeat one byte over the whole bus.
FILL_AB = 0xE00000AB
FILL_CD = 0xE00000CD


def byte_fill(value):
    return int.from_bytes(bytes([value]) * 64, "little")


def with_bytes(base, changes):
    data = bytearray(base.to_bytes(64, "little"))
    for index, value in changes.items():
        data[index] = value
    return int.from_bytes(bytes(data), "little")


def known_model(steps, commands=()):
    """A model whose registers start known: v[r] is byte 0x11 repeated, p[m] is zero except p1 and p2."""
    case = Case("unit", steps=list(steps), commands=list(commands))
    model = Model(case)
    for register in range(128):
        model.state.vreg[register] = byte_fill(0x11)
        model.state.vknown[register] = ALL_BYTES
    for register in range(40):
        model.state.mreg[register] = 0
        model.state.mknown[register] = M64
    model.state.mreg[1] = 0x0000000000000005
    model.state.mreg[2] = 0xF0F0F0F0F0F0F0F0
    return model


def bubbles(count):
    return [Step() for _ in range(count)]


def vector_op(slot, dst, pg, esize, zeroing, delay, seed=FILL_AB, src_c=3):
    op = Op(KIND_VEC, src_a=8, src_b=9, src_c=src_c, dst=dst, slot=slot, pg=pg, esize=esize, zeroing=zeroing)
    return Step(op=op, result=ResultReturn(delay, 1, slot0=slot, seed0=seed))


def reader(register):
    return Step(op=Op(KIND_VCMP, src_a=register, src_b=8, src_c=9, pg=0, pd=63, slot=15))


# Encodings

def test_data_generator_styles():
    assert data512(FILL_AB) == byte_fill(0xAB)
    assert data512(0xF0001234) == 0
    assert data512(0x00000001) != data512(0x00000002)


@pytest.mark.parametrize("esize, expected", [
    (0, 0x0000000000000005),
    (1, 0x000000000000000F),
    (2, 0x000000000000000F),
    (3, 0x00000000000000FF),
])
def test_byte_enables_take_the_lowest_byte_of_each_element(esize, expected):
    assert byte_enables(0x0000000000000005, esize) == expected


def test_byte_enables_ignore_bits_above_the_lowest_byte():
    assert byte_enables(0xAAAAAAAAAAAAAAAA, 1) == 0
    assert byte_enables(0xFEFEFEFEFEFEFEFE, 3) == 0
    assert byte_enables(0x0101010101010101, 3) == M64


def test_mask_logic_table():
    pn = 0b1100
    pm = 0b1010
    pg = 0b0111
    assert mask_logic(MOP_AND, pn, pm, pg) == 0b0000
    assert mask_logic(MOP_BIC, pn, pm, pg) == 0b0100
    assert mask_logic(MOP_ORR, pn, pm, pg) == 0b0110
    assert mask_logic(MOP_ORN, pn, pm, pg) == 0b0101
    assert mask_logic(MOP_EOR, pn, pm, pg) == 0b0110
    assert mask_logic(MOP_NAND, pn, pm, pg) == 0b0111
    assert mask_logic(MOP_NOR, pn, pm, pg) == 0b0001
    assert mask_logic(MOP_SEL, pn, pm, pg) == 0b1100
    assert mask_logic(MOP_PTEST, pn, pm, pg) is None
    assert mask_logic(9, pn, pm, pg) is None


def test_flags():
    # lowest governed bit 1, highest 3
    assert predicate_flags(0b0110, 0b1110) == 0b101
    assert predicate_flags(0b1000, 0b1110) == 0b000
    assert predicate_flags(0b0001, 0b1110) == 0b011
    assert predicate_flags(M64, M64) == 0b100
    # Pg zero
    assert predicate_flags(M64, 0) == 0b011
    assert predicate_flags(0, 0) == 0b011


# Merges

@pytest.mark.parametrize("esize, zeroing, enabled", [
    (0, 0, [0, 2]), (0, 1, [0, 2]),
    (1, 0, [0, 1, 2, 3]), (1, 1, [0, 1, 2, 3]),
    (2, 0, [0, 1, 2, 3]), (2, 1, [0, 1, 2, 3]),
    (3, 0, list(range(8))), (3, 1, list(range(8))),
])
def test_vector_merge_and_zeroing(esize, zeroing, enabled):
    steps = [vector_op(slot=4, dst=20, pg=1, esize=esize, zeroing=zeroing, delay=5)] + bubbles(9) + [reader(20)]
    model = known_model(steps).run()
    base = 0 if zeroing else byte_fill(0x11)
    assert model.vector_expects[1].a == with_bytes(base, {i: 0xAB for i in enabled})
    assert model.vector_expects[1].check == 0b1111


def test_load_merge_keeps_the_old_destination():
    op = Op(KIND_LOAD, src_c=7, dst=21, slot=2, pg=2, esize=0, zeroing=0)
    steps = [Step(op=op, load=LoadReturn(6, 2, FILL_CD))] + bubbles(9) + [reader(21)]
    model = known_model(steps).run()
    enabled = [i for i in range(64) if (0xF0F0F0F0F0F0F0F0 >> i) & 1]
    assert model.vector_expects[0].a == with_bytes(byte_fill(0x11), {i: 0xCD for i in enabled})


def test_compare_merges_bit_by_bit_into_the_mask():
    compare = Op(KIND_VCMP, src_a=1, src_b=2, src_c=3, pd=2, slot=5, pg=1, esize=1, zeroing=0)
    governed = Op(KIND_VEC, src_a=1, src_b=2, src_c=3, dst=30, slot=6, pg=2, esize=0)
    steps = [Step(op=compare, result=ResultReturn(5, 2, slot1=5, seed1=FILL_AB))] + bubbles(5) + [Step(op=governed)]
    model = known_model(steps).run()
    # enables 0x0F: the low four bits take the result (0xB), the rest keep p2
    assert model.vector_expects[1].pred == 0xF0F0F0F0F0F0F0FB


def test_compare_read_in_its_own_cycle_is_illegal():
    compare = Op(KIND_VCMP, src_a=1, src_b=2, src_c=3, pd=2, slot=5, pg=1)
    governed = Op(KIND_VEC, src_a=1, src_b=2, src_c=3, dst=30, slot=6, pg=2)
    steps = [Step(op=compare, result=ResultReturn(5, 1, slot0=5, seed0=FILL_AB))] + bubbles(4) + [Step(op=governed)]
    with pytest.raises(IllegalStimulus):
        known_model(steps).run()


def test_mask_operations_forward_back_to_back():
    first = Op(KIND_MASK, pn=1, pm=2, pg=0, pd=10, mask_op=MOP_SEL)
    second = Op(KIND_MASK, pn=10, pm=10, pg=10, pd=11, mask_op=MOP_AND)
    governed = Op(KIND_VEC, src_a=1, src_b=2, src_c=3, dst=30, slot=6, pg=11, esize=0)
    model = known_model([Step(op=first), Step(op=second), Step(op=governed)]).run()
    # p0 is zero, so SEL gives Pm
    assert model.vector_expects[0].pred == 0xF0F0F0F0F0F0F0F0
    assert model.mask_expects[1].flags == predicate_flags(0xF0F0F0F0F0F0F0F0, 0xF0F0F0F0F0F0F0F0)


def test_mask_operation_beats_a_compare_on_the_same_edge():
    compare = Op(KIND_VCMP, src_a=1, src_b=2, src_c=3, pd=12, slot=5, pg=1, esize=0, zeroing=1)
    logic = Op(KIND_MASK, pn=2, pm=2, pg=2, pd=12, mask_op=MOP_ORR)
    governed = Op(KIND_VEC, src_a=1, src_b=2, src_c=3, dst=30, slot=6, pg=12, esize=0)
    # compare result in cycle 6 is written at the end of cycle 7, as is the mask operation of cycle 5
    steps = [Step(op=compare, result=ResultReturn(6, 1, slot0=5, seed0=FILL_AB))] + bubbles(4) + [Step(op=logic)]
    steps += bubbles(3) + [Step(op=governed)]
    model = known_model(steps).run()
    assert model.vector_expects[1].pred == 0xF0F0F0F0F0F0F0F0


def test_mask_registers_above_39_read_zero_and_ignore_writes():
    write = Op(KIND_MASK, pn=2, pm=2, pg=2, pd=45, mask_op=MOP_ORR)
    governed = Op(KIND_VEC, src_a=1, src_b=2, src_c=3, dst=30, slot=6, pg=45, esize=0)
    model = known_model([Step(op=write), Step(op=governed)]).run()
    assert model.vector_expects[0].pred == 0


# Wake-up rules

def test_result_visible_two_cycles_before_the_pins():
    steps = [vector_op(slot=4, dst=20, pg=1, esize=0, zeroing=1, delay=9)] + bubbles(6) + [reader(20)]
    model = known_model(steps).run()
    assert model.vector_expects[1].a == with_bytes(0, {0: 0xAB, 2: 0xAB})


def test_result_three_cycles_early_is_illegal():
    steps = [vector_op(slot=4, dst=20, pg=1, esize=0, zeroing=1, delay=9)] + bubbles(5) + [reader(20)]
    with pytest.raises(IllegalStimulus):
        known_model(steps).run()


def test_load_visible_one_cycle_before_the_pins():
    op = Op(KIND_LOAD, src_c=7, dst=21, slot=2, pg=0, zeroing=1)
    legal = [Step(op=op, load=LoadReturn(8, 2, FILL_CD))] + bubbles(6) + [reader(21)]
    known_model(legal).run()
    early = [Step(op=op, load=LoadReturn(8, 2, FILL_CD))] + bubbles(5) + [reader(21)]
    with pytest.raises(IllegalStimulus):
        known_model(early).run()


def test_newest_visible_write_wins():
    first = vector_op(slot=4, dst=20, pg=1, esize=0, zeroing=1, delay=10, seed=FILL_AB)
    second = vector_op(slot=5, dst=20, pg=2, esize=0, zeroing=1, delay=6, seed=FILL_CD)
    steps = [first] + bubbles(2) + [second] + bubbles(8) + [reader(20)]
    model = known_model(steps).run()
    # the second write reaches the pins in cycle 9 and the first in cycle 10, so the first is newest
    assert model.vector_expects[2].a == with_bytes(0, {0: 0xAB, 2: 0xAB})


# Slots and protocol errors

def test_slot_reused_in_its_grant_cycle():
    first = vector_op(slot=4, dst=20, pg=1, esize=0, zeroing=0, delay=15)
    second = vector_op(slot=4, dst=22, pg=1, esize=0, zeroing=0, delay=6, seed=FILL_CD)
    steps = [first] + bubbles(14) + [second] + bubbles(8) + [reader(22)]
    model = known_model(steps).run()
    assert model.state.error_value() == 0
    assert model.vector_expects[2].a == with_bytes(byte_fill(0x11), {0: 0xCD, 2: 0xCD})


def test_slot_named_one_cycle_before_its_grant_is_an_error():
    first = vector_op(slot=4, dst=20, pg=1, esize=0, zeroing=0, delay=15)
    second = Step(op=Op(KIND_VEC, src_a=8, src_b=9, src_c=3, dst=22, slot=4, pg=2, esize=0, zeroing=1))
    steps = [first] + bubbles(13) + [second] + bubbles(12) + [reader(20)]
    model = known_model(steps).run()
    assert model.state.error_value() == (1 << 1) | (1 << 16)
    assert len(model.vector_expects) == 2
    # the slot kept the first operation's merge state
    assert model.vector_expects[1].a == with_bytes(byte_fill(0x11), {0: 0xAB, 2: 0xAB})


def test_both_grants_drop_both_results():
    first = Step(op=Op(KIND_VEC, dst=20, slot=4, pg=0, zeroing=1))
    second = Step(op=Op(KIND_VEC, dst=22, slot=5, pg=0, zeroing=1))
    both = Step(result=ResultReturn(7, 3, slot0=4, slot1=5, seed0=FILL_AB, seed1=FILL_CD, owned=False))
    model = known_model([first, second, both] + bubbles(12)).run()
    assert model.state.error_value() == (1 << 0) | (1 << 16)
    assert model.state.vreg[20] == byte_fill(0x11)
    assert model.state.vreg[22] == byte_fill(0x11)


@pytest.mark.parametrize("op, bit", [
    (Op(KIND_LOAD, dst=20, slot=1), 2),
    (Op(KIND_VEC, dst=21, slot=1), 3),
    (Op(KIND_MASK, pd=5, mask_op=9), 4),
    (Op(KIND_MASK, pd=5, mask_op=15), 4),
])
def test_issue_errors(op, bit):
    model = known_model([Step(op=op)] + bubbles(8)).run()
    assert model.state.error_value() == (1 << bit) | (1 << 16)
    assert not model.vector_expects and not model.mask_expects


def test_one_issue_with_two_errors_counts_two():
    busy = Step(op=Op(KIND_VEC, dst=20, slot=3, pg=0))
    bad = Step(op=Op(KIND_VEC, dst=21, slot=3, pg=0))
    model = known_model([busy, bad] + bubbles(4)).run()
    assert model.state.error_value() == (1 << 1) | (1 << 3) | (2 << 16)


def test_mask_operation_does_not_check_the_slot():
    busy = Step(op=Op(KIND_VEC, dst=20, slot=3, pg=0))
    logic = Step(op=Op(KIND_MASK, pn=1, pm=2, pg=2, pd=6, slot=3, mask_op=MOP_AND))
    model = known_model([busy, logic] + bubbles(4)).run()
    assert model.state.error_value() == 0


def test_return_on_a_free_slot_is_dropped_without_count():
    stray = Step(result=ResultReturn(0, 1, slot0=9, seed0=FILL_AB, owned=False),
                 load=LoadReturn(0, 9, FILL_CD, owned=False))
    model = known_model([stray] + bubbles(4)).run()
    assert model.state.error_value() == 0


def test_stray_result_after_the_slots_own_is_dropped():
    # slot 4's own result reaches the pins in cycle 6, the reader is issued in cycle 5 and the
    # stray result on slot 4 comes in cycle 7, the reader's C2
    writer = vector_op(slot=4, dst=20, pg=1, esize=0, zeroing=1, delay=6)
    stray = Step(result=ResultReturn(1, 2, slot1=4, seed1=FILL_CD, owned=False))
    steps = [writer] + bubbles(4) + [reader(20), stray] + bubbles(6)
    model = known_model(steps).run()
    assert model.state.error_value() == 0
    assert model.vector_expects[1].a == with_bytes(0, {0: 0xAB, 2: 0xAB})
    assert model.state.vreg[20] == with_bytes(0, {0: 0xAB, 2: 0xAB})


def test_error_count_saturates():
    busy = Step(op=Op(KIND_VEC, dst=20, slot=3, pg=0))
    bad = Step(op=Op(KIND_VEC, dst=21, slot=3, pg=0), repeat=32769)
    model = known_model([busy, bad]).run()
    assert model.state.error_value() == (1 << 1) | (1 << 3) | (65535 << 16)


def test_error_register_by_the_debug_port():
    bad = Step(op=Op(KIND_MASK, pd=5, mask_op=12))
    read = DebugCommand(0, mask_address(127), trigger_step=3)
    clear = DebugCommand(1, mask_address(127), 0x1234)
    again = DebugCommand(0, mask_address(127))
    model = known_model([bad] + bubbles(3), [read, clear, again]).run()
    assert (read.check, read.expect0) == (1, (1 << 4) | (1 << 16))
    assert (again.check, again.expect0) == (1, 0)


# Debug port

def test_debug_chunks_and_mask_space():
    write = DebugCommand(1, vector_address(30, 5), 0x0123456789ABCDEF, trigger_step=0)
    read = DebugCommand(0, vector_address(30, 5))
    neighbour = DebugCommand(0, vector_address(30, 4))
    high = DebugCommand(0, mask_address(100))
    ignored = DebugCommand(1, mask_address(41), M64)
    zero = DebugCommand(0, mask_address(41))
    model = known_model(bubbles(2), [write, read, neighbour, high, ignored, zero]).run()
    assert read.expect0 == 0x0123456789ABCDEF
    assert neighbour.expect0 == 0x1111111111111111
    assert model.state.vreg[30] >> 320 & M64 == 0x0123456789ABCDEF
    assert (high.check, high.expect0) == (1, 0)
    assert (zero.check, zero.expect0) == (1, 0)


def test_write_abandoned_by_dbg_rst_n_reads_either_value():
    write = DebugCommand(1, mask_address(7), 0xFFFF, trigger_step=0, reset_domain=RESET_DEBUG, reset_length=2)
    read = DebugCommand(0, mask_address(7))
    known_model(bubbles(1) + [Step(wait_done=1)], [write, read]).run()
    assert (read.check, read.expect0, read.expect1) == (2, 0, 0xFFFF)


def test_both_resets_leave_a_write_open_and_clear_the_error_register():
    errors = vector_op(slot=3, dst=21, pg=0, esize=0, zeroing=1, delay=6)
    write = DebugCommand(1, vector_address(30, 2), 0xABCD, trigger_step=9, reset_domain=RESET_BOTH,
                         reset_offset=3, reset_length=12, debug_length=2, reset_skew=-2)
    read = DebugCommand(0, vector_address(30, 2))
    status = DebugCommand(0, mask_address(127))
    model = known_model([errors] + bubbles(8) + [Step(), Step(wait_reset=0)], [write, read, status]).run()
    assert (read.check, read.expect0, read.expect1) == (2, 0x1111111111111111, 0xABCD)
    assert (status.check, status.expect0) == (1, 0)
    assert model.state.error_value() == 0


def test_both_resets_need_an_idle_block():
    long = vector_op(slot=4, dst=20, pg=1, esize=0, zeroing=1, delay=30)
    write = DebugCommand(1, mask_address(7), 0xFFFF, trigger_step=2, reset_domain=RESET_BOTH, reset_length=12,
                         debug_length=2)
    with pytest.raises(IllegalStimulus):
        known_model([long] + bubbles(40), [write]).run()


# rst_n in traffic

def test_core_reset_loses_work_in_flight_and_frees_the_slot():
    long = vector_op(slot=4, dst=20, pg=1, esize=0, zeroing=1, delay=30)
    reset = Step(core_reset=12)
    again = vector_op(slot=4, dst=22, pg=0, esize=0, zeroing=1, delay=6)
    steps = [long] + bubbles(3) + [reset] + bubbles(11) + [again] + bubbles(30) + [reader(20)]
    model = known_model(steps).run()
    assert model.state.error_value() == 0
    # the lost write never lands, although its return arrives after the reset
    assert model.vector_expects[-1].a == byte_fill(0x11)
    assert model.vector_expects[-1].check & 1
