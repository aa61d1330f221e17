# Farandole-VRF reference model

from dataclasses import dataclass, field

VREGS = 128
MREGS = 40
SLOTS = 16
LOAD_SLOTS = 16
BYTES = 64
M64 = (1 << 64) - 1
M512 = (1 << 512) - 1
ALL_BYTES = (1 << BYTES) - 1

KIND_VEC = 0
KIND_LOAD = 1
KIND_MASK = 2
KIND_VCMP = 3

MOP_AND = 0
MOP_BIC = 1
MOP_ORR = 2
MOP_ORN = 3
MOP_EOR = 4
MOP_NAND = 5
MOP_NOR = 6
MOP_SEL = 7
MOP_PTEST = 8

ERR_BOTH_GRANTS = 0
ERR_SLOT_BUSY = 1
ERR_LOAD_EVEN = 2
ERR_VEC_ODD = 3
ERR_MASK_OP = 4

ERROR_REGISTER = 127
COUNT_LIMIT = 65535

RESET_NONE = 0
RESET_CORE = 1
RESET_DEBUG = 2
RESET_BOTH = 3

# Nominal cycles that a barrier step stands for.
BARRIER_GAP = 40

# A write that reaches the pins this many cycles before a rst_n reset may still sit in
# the bypass pipeline, so whether it reaches the register is open.
RESET_WRITE_WINDOW = 8

# A mask operation issued this many cycles before a rst_n reset may or may not write.
RESET_MASK_WINDOW = 3

# Steps after a debug access in traffic that must leave its target alone.
DEBUG_WINDOW = 60


class IllegalStimulus(Exception):
    pass


# Bits and bytes

def byte_enables(pg, esize):
    step = 1 << esize
    enables = 0
    for byte in range(BYTES):
        if (pg >> (byte & ~(step - 1))) & 1:
            enables |= 1 << byte
    return enables


def byte_mask(enables):
    mask = 0
    for byte in range(BYTES):
        if (enables >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def bytes_differing(old, new):
    diff = old ^ new
    enables = 0
    for byte in range(BYTES):
        if (diff >> (8 * byte)) & 0xFF:
            enables |= 1 << byte
    return enables


def merge(data, enables, keep):
    mask = byte_mask(enables)
    return (data & mask) | (keep & ~mask & M512)


def mask_logic(code, pn, pm, pg):
    if code == MOP_AND:
        value = pn & pm
    elif code == MOP_BIC:
        value = pn & ~pm
    elif code == MOP_ORR:
        value = pn | pm
    elif code == MOP_ORN:
        value = pn | ~pm
    elif code == MOP_EOR:
        value = pn ^ pm
    elif code == MOP_NAND:
        value = ~(pn & pm)
    elif code == MOP_NOR:
        value = ~(pn | pm)
    elif code == MOP_SEL:
        return ((pn & pg) | (pm & ~pg)) & M64
    else:
        return None
    return value & pg & M64


def predicate_flags(value, pg):
    if pg == 0:
        return 0b011
    lowest = (pg & -pg).bit_length() - 1
    highest = pg.bit_length() - 1
    negative = (value >> lowest) & 1
    zero = 1 if (value & pg) == 0 else 0
    carry = 1 - ((value >> highest) & 1)
    return (negative << 2) | (zero << 1) | carry


# Data generator, repeated in the testbench

def mix64(value):
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & M64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & M64
    return value ^ (value >> 31)


def data_word(seed, index):
    return mix64(((seed * 8 + index + 1) * 0x9E3779B97F4A7C15) & M64)


def data512(seed):
    style = (seed >> 28) & 15
    data = 0
    for index in range(8):
        word = data_word(seed, index)
        if style == 12:
            word = word & (word >> 7) & (word >> 13)
        elif style == 13:
            word = word & 0x0000FFFF0000FFFF
        elif style == 14:
            word = (seed & 0xFF) * 0x0101010101010101
        elif style == 15:
            word = 0
        data |= word << (64 * index)
    return data


# Debug addresses

def vector_address(register, chunk):
    return (register << 3) | chunk


def mask_address(register):
    return (1 << 10) | (register << 3)


def decode_address(address):
    return (address >> 10) & 1, (address >> 3) & 127, address & 7


# Stimulus

@dataclass
class Op:
    kind: int
    src_a: int = 0
    src_b: int = 0
    src_c: int = 0
    dst: int = 0
    slot: int = 0
    pg: int = 0
    esize: int = 0
    zeroing: int = 0
    pn: int = 0
    pm: int = 0
    pd: int = 0
    mask_op: int = 0
    window: bool = False


@dataclass
class ResultReturn:
    delay: int
    grant: int
    slot0: int = 0
    slot1: int = 0
    seed0: int = 0
    seed1: int = 0
    owned: bool = True
    # The bench holds the result back and returns it in cycle held_cycle of the next debug access's
    # iss_hold, counted from 0.
    held: bool = False
    held_cycle: int = 0


@dataclass
class LoadReturn:
    delay: int
    slot: int
    seed: int
    owned: bool = True
    # The bench holds the load back and returns it in the first cycle of the next debug access.
    held: bool = False


@dataclass
class Step:
    op: Op = None
    result: ResultReturn = None
    load: LoadReturn = None
    wait_done: int = -1
    wait_reset: int = -1
    core_reset: int = 0
    debug_reset: int = 0
    repeat: int = 1
    expect: int = 0
    # The bench holds the operation back and issues it in the first cycle of the next debug access.
    op_held: bool = False

    def empty(self):
        return (self.op is None and self.result is None and self.load is None and self.wait_done < 0
                and self.wait_reset < 0 and not self.core_reset and not self.debug_reset)


@dataclass
class DebugCommand:
    write: int
    address: int
    wdata: int = 0
    trigger_step: int = -1
    hold_extra: int = 1
    reset_domain: int = RESET_NONE
    reset_offset: int = 0
    reset_length: int = 0
    # both resets: dbg_rst_n's length, and the clk edges from its first edge to rst_n's (may be negative)
    debug_length: int = 0
    reset_skew: int = 0
    # rst_n alone: count reset_offset from the debug side's first sample of the request
    reset_anchor: int = 0
    in_traffic: bool = False
    deadline_step: int = -1
    # Step whose cycle the access is modelled in, when the stimulus leaves the block one cycle for it.
    access_step: int = -1
    # Cycles of iss_hold that the bench requires of the access, 0 for any.
    hold_cycles: int = 0
    check: int = 0
    expect0: int = 0
    expect1: int = 0


@dataclass
class VectorExpect:
    a: int = 0
    b: int = 0
    c: int = 0
    pred: int = 0
    check: int = 0


@dataclass
class MaskExpect:
    flags: int = 0
    check: int = 0


@dataclass
class Case:
    name: str
    steps: list = field(default_factory=list)
    commands: list = field(default_factory=list)
    debug_phase_ps: int = 1700
    powerup_reset: int = 12
    figure: bool = False
    # the bench checks that the resets carried by commands met every cycle of a transfer
    transfer_cover: bool = False


# Architectural state

@dataclass
class SlotState:
    owner: int


@dataclass
class InFlight:
    number: int
    op: Op
    issue: int
    enables: int = 0
    enables_known: bool = True
    keep: int = 0
    keep_known: int = 0
    lost: bool = False
    mask_value: int = None
    mask_known: int = M64
    expect: object = None


class RegisterFile:
    def __init__(self):
        self.vreg = [0] * VREGS
        self.vknown = [0] * VREGS
        self.mreg = [0] * MREGS
        self.mknown = [0] * MREGS
        self.exec_slots = [None] * SLOTS
        self.load_slots = [None] * LOAD_SLOTS
        self.error_bits = 0
        self.error_count = 0
        self.alternatives = {}

    def read_mask(self, register):
        if register >= MREGS:
            return 0, M64
        return self.mreg[register], self.mknown[register]

    def write_mask(self, register, value, known=M64):
        if register < MREGS:
            self.mreg[register] = value & M64
            self.mknown[register] = known & M64
            self.alternatives.pop(("mask", register), None)

    def write_vector(self, register, value, known):
        self.vreg[register] = value & M512
        self.vknown[register] = known & ALL_BYTES
        for chunk in range(8):
            if (known >> (8 * chunk)) & 0xFF == 0xFF:
                self.alternatives.pop(("vector", register, chunk), None)

    def error_value(self):
        return self.error_bits | (self.error_count << 16)

    def count_errors(self, bits):
        for bit in bits:
            self.error_bits |= 1 << bit
            self.error_count = min(COUNT_LIMIT, self.error_count + 1)

    def core_reset(self):
        self.exec_slots = [None] * SLOTS
        self.load_slots = [None] * LOAD_SLOTS
        self.error_bits = 0
        self.error_count = 0

    def debug_access(self, write, address, wdata):
        """Returns (check, expect0, expect1) for a read, None for a write."""
        space, register, chunk = decode_address(address)
        if space == 0:
            shift = 64 * chunk
            key = ("vector", register, chunk)
            if write:
                value = (self.vreg[register] & ~(M64 << shift)) | ((wdata & M64) << shift)
                self.write_vector(register, value, self.vknown[register] | (0xFF << (8 * chunk)))
                self.alternatives.pop(key, None)
                return None
            if key in self.alternatives:
                return (2,) + self.alternatives[key]
            value = (self.vreg[register] >> shift) & M64
            known = ((self.vknown[register] >> (8 * chunk)) & 0xFF) == 0xFF
            return (1 if known else 0, value, value)
        if register < MREGS:
            key = ("mask", register)
            if write:
                self.write_mask(register, wdata)
                return None
            if key in self.alternatives:
                return (2,) + self.alternatives[key]
            value, known = self.read_mask(register)
            return (1 if known == M64 else 0, value, value)
        if register == ERROR_REGISTER:
            if write:
                self.error_bits = 0
                self.error_count = 0
                return None
            value = self.error_value()
            return (1, value, value)
        if write:
            return None
        return (1, 0, 0)

    def debug_either(self, address, wdata):
        """A write that the debug side may have abandoned."""
        space, register, chunk = decode_address(address)
        if space == 0:
            shift = 64 * chunk
            old = (self.vreg[register] >> shift) & M64
            old_known = ((self.vknown[register] >> (8 * chunk)) & 0xFF) == 0xFF
            if not old_known:
                raise IllegalStimulus("an abandoned write needs a known old value")
            self.vreg[register] = (self.vreg[register] & ~(M64 << shift)) | ((wdata & M64) << shift)
            self.vknown[register] &= ~(0xFF << (8 * chunk))
            self.alternatives[("vector", register, chunk)] = (old, wdata & M64)
        elif register < MREGS:
            old, old_known = self.read_mask(register)
            if old_known != M64:
                raise IllegalStimulus("an abandoned write needs a known old value")
            self.mreg[register] = wdata & M64
            self.mknown[register] = 0
            self.alternatives[("mask", register)] = (old, wdata & M64)
        elif register == ERROR_REGISTER:
            raise IllegalStimulus("an abandoned clear of the error register leaves its value open")


# Nominal-time model

class Model:
    """Applies a case cycle by cycle in nominal time and fills in its expected values."""

    def __init__(self, case):
        self.case = case
        self.state = RegisterFile()
        self.flight = []
        self.vector_expects = []
        self.mask_expects = []
        self.pending_vector = [set() for _ in range(VREGS)]
        self.pending_mask = [set() for _ in range(MREGS)]
        self.last_load_arrival = [-1000] * VREGS
        self.last_compare_arrival = [-1000] * MREGS
        self.compare_writes = {}
        self.arrivals = []
        self.reads = []
        self.writes_issued = []
        self.step_cycle = []
        self.step_last_cycle = []
        self.issues_at = {}
        self.results_at = {}
        self.loads_at = {}
        self.issued_at = {}
        self.core_reset_cycles = set()
        self.core_reset_starts = set()
        self.barriers = []
        self.debug_log = []
        self.completions = 0

    # Timeline

    def layout(self):
        cycle = 0
        for index, step in enumerate(self.case.steps):
            if step.wait_done >= 0 or step.wait_reset >= 0:
                cycle += BARRIER_GAP
                self.barriers.append(index)
            self.step_cycle.append(cycle)
            for repeat in range(max(1, step.repeat)):
                if step.core_reset and repeat == 0:
                    self.core_reset_starts.add(cycle)
                    self.core_reset_cycles.update(range(cycle, cycle + step.core_reset))
                if step.op is not None:
                    self.issues_at[cycle] = (index, step.op)
                if step.result is not None:
                    self.add_event(self.results_at, cycle + step.result.delay, index, step.result, cycle, "result")
                if step.load is not None:
                    self.add_event(self.loads_at, cycle + step.load.delay, index, step.load, cycle, "load")
                cycle += 1
            self.step_last_cycle.append(cycle - 1)
        events = list(self.results_at) + list(self.loads_at)
        self.end = max([cycle] + events) + 8

    def add_event(self, table, at, index, event, base, name):
        if at in table:
            raise IllegalStimulus(f"two {name} events in nominal cycle {at}")
        table[at] = (index, event, base)

    def command_cycles(self):
        cycles = {}
        previous = None
        for number, command in enumerate(self.case.commands):
            if command.access_step >= 0:
                cycles[number] = self.step_cycle[command.access_step]
            elif command.trigger_step >= 0:
                cycles[number] = self.step_cycle[command.trigger_step]
            elif previous is not None:
                cycles[number] = cycles[previous]
            else:
                raise IllegalStimulus(f"debug command {number} has no trigger")
            previous = number
        return cycles

    def run(self):
        self.layout()
        for step in self.case.steps:
            step.expect = 0
        debug_at = {}
        for number, cycle in self.command_cycles().items():
            debug_at.setdefault(cycle, []).append(number)
        for now in range(self.end):
            self.cycle(now, debug_at.get(now, []))
        self.check_debug_windows()
        self.check_barriers()
        self.check_reset_commands()
        return self

    def cycle(self, now, commands):
        in_reset = now in self.core_reset_cycles
        if now in self.core_reset_starts:
            self.apply_core_reset(now)
        for number in commands:
            self.apply_debug(number, now)
        if not in_reset:
            self.arrive_result(now)
            self.arrive_load(now)
        self.capture_vectors(now)
        self.mask_edge(now)
        self.capture_masks(now)
        if now in self.issues_at and not in_reset:
            index, op = self.issues_at[now]
            self.issue(now, index, op)

    # Returns

    def find_owner(self, event, base, slot, load):
        holder = (self.state.load_slots if load else self.state.exec_slots)[slot]
        if holder is None:
            return None
        owner = self.flight[holder.owner]
        if not event.owned:
            raise IllegalStimulus(f"a stray return hits slot {slot} of the operation of cycle {owner.issue}")
        if owner.issue != base:
            raise IllegalStimulus(
                f"the return of the step of cycle {base} hits slot {slot} of the operation of cycle {owner.issue}")
        return owner

    def arrive_result(self, now):
        if now not in self.results_at:
            return
        index, event, base = self.results_at[now]
        if event.grant == 3:
            self.state.count_errors([ERR_BOTH_GRANTS])
            return
        slot = event.slot0 if event.grant == 1 else event.slot1
        seed = event.seed0 if event.grant == 1 else event.seed1
        owner = self.find_owner(event, base, slot, False)
        if owner is None:
            return
        if now < owner.issue + 5:
            raise IllegalStimulus(f"result in cycle {now} before C0 + 5 of cycle {owner.issue}")
        self.state.exec_slots[slot] = None
        data = data512(seed)
        op = owner.op
        if op.kind == KIND_VEC:
            self.pending_vector[op.dst].discard(owner.number)
            value = merge(data, owner.enables, owner.keep)
            known = (owner.enables | owner.keep_known) if owner.enables_known else 0
            self.write_vector_arrival(now, op.dst, value, known)
        else:
            value = ((data & M64) & owner.enables) | (owner.keep & ~owner.enables & M64)
            known = (owner.enables | (owner.keep_known & ~owner.enables)) if owner.enables_known else 0
            self.compare_writes.setdefault(now + 2, []).append((op.pd, value, known & M64, owner.number, now))

    def arrive_load(self, now):
        if now not in self.loads_at:
            return
        index, event, base = self.loads_at[now]
        owner = self.find_owner(event, base, event.slot, True)
        if owner is None:
            return
        if now < owner.issue + 5:
            raise IllegalStimulus(f"load in cycle {now} before C0 + 5 of cycle {owner.issue}")
        self.state.load_slots[event.slot] = None
        op = owner.op
        self.pending_vector[op.dst].discard(owner.number)
        value = merge(data512(event.seed), owner.enables, owner.keep)
        known = (owner.enables | owner.keep_known) if owner.enables_known else 0
        self.write_vector_arrival(now, op.dst, value, known)
        self.last_load_arrival[op.dst] = now

    def write_vector_arrival(self, now, register, value, known):
        changed = bytes_differing(self.state.vreg[register], value)
        self.state.write_vector(register, value, known)
        self.arrivals.append(("vector", now, register, changed))

    # Vector operands in C2, after that cycle's arrivals

    def capture_vectors(self, now):
        flight = self.issued(now - 2)
        if flight is None or flight.lost:
            return
        op = flight.op
        if op.kind in (KIND_VEC, KIND_VCMP):
            sources = [op.src_a, op.src_b, op.src_c]
        elif op.kind == KIND_LOAD:
            sources = [op.src_c]
        else:
            return
        values = []
        knowns = []
        for register in sources:
            self.check_vector_visible(register, flight, now)
            self.reads.append(("vector", flight.issue, register))
            values.append(self.state.vreg[register])
            knowns.append(self.state.vknown[register])
        if op.kind in (KIND_VEC, KIND_LOAD):
            if op.zeroing:
                flight.keep = 0
                flight.keep_known = ~flight.enables & ALL_BYTES
            else:
                flight.keep = values[-1] & ~byte_mask(flight.enables) & M512
                flight.keep_known = knowns[-1] & ~flight.enables & ALL_BYTES
        if op.kind in (KIND_VEC, KIND_VCMP):
            expect = flight.expect
            expect.a, expect.b, expect.c = values
            for position in range(3):
                if knowns[position] == ALL_BYTES:
                    expect.check |= 1 << position

    def check_vector_visible(self, register, flight, now):
        for number in self.pending_vector[register]:
            writer = self.flight[number]
            if writer.issue < flight.issue and not writer.lost:
                raise IllegalStimulus(
                    f"the operation of cycle {flight.issue} reads v{register} before the write of the operation "
                    f"of cycle {writer.issue} is visible")
        if self.last_load_arrival[register] == now:
            raise IllegalStimulus(f"the operation of cycle {flight.issue} reads v{register}, loaded in its C2")

    # Mask registers: compare writes, then mask operations, on the edge that ends this cycle

    def mask_edge(self, now):
        for register, value, known, number, arrival in self.compare_writes.pop(now + 1, []):
            if register < MREGS:
                self.pending_mask[register].discard(number)
                self.arrivals.append(("mask", arrival, register, value ^ self.state.mreg[register]))
                self.state.write_mask(register, value, known)
                self.last_compare_arrival[register] = arrival
        flight = self.issued(now - 2)
        if flight is not None and not flight.lost and flight.op.kind == KIND_MASK and flight.mask_value is not None:
            self.state.write_mask(flight.op.pd, flight.mask_value, flight.mask_known)

    def capture_masks(self, now):
        flight = self.issued(now - 1)
        if flight is None or flight.lost:
            return
        op = flight.op
        pg, pg_known = self.read_mask_checked(op.pg, flight)
        if op.kind != KIND_MASK:
            flight.enables = byte_enables(pg, op.esize)
            flight.enables_known = byte_enables(pg_known, op.esize) == ALL_BYTES
            if op.kind != KIND_LOAD:
                flight.expect.pred = flight.enables
                if flight.enables_known:
                    flight.expect.check |= 1 << 3
        if op.kind == KIND_VCMP:
            old, old_known = self.read_mask_checked(op.pd, flight)
            if op.zeroing:
                flight.keep = 0
                flight.keep_known = ~flight.enables & M64
            else:
                flight.keep = old & ~flight.enables & M64
                flight.keep_known = old_known & ~flight.enables & M64
            if op.pd < MREGS:
                self.pending_mask[op.pd].add(flight.number)
        if op.kind == KIND_MASK:
            pn, pn_known = self.read_mask_checked(op.pn, flight)
            pm, pm_known = self.read_mask_checked(op.pm, flight)
            known = pn_known == M64 and pm_known == M64 and pg_known == M64
            if op.mask_op == MOP_PTEST:
                flight.expect.flags = predicate_flags(pn, pg)
            else:
                flight.mask_value = mask_logic(op.mask_op, pn, pm, pg)
                flight.mask_known = M64 if known else 0
                flight.expect.flags = predicate_flags(flight.mask_value, pg)
            flight.expect.check = 1 if known else 0

    def read_mask_checked(self, register, flight):
        if register < MREGS:
            for number in self.pending_mask[register]:
                writer = self.flight[number]
                if writer.issue < flight.issue and not writer.lost:
                    raise IllegalStimulus(
                        f"the operation of cycle {flight.issue} reads p{register} before the compare of cycle "
                        f"{writer.issue} is visible")
            if self.last_compare_arrival[register] >= flight.issue:
                raise IllegalStimulus(
                    f"the operation of cycle {flight.issue} reads p{register}, written by a compare that reached "
                    f"the pins in cycle {self.last_compare_arrival[register]}")
            self.reads.append(("mask", flight.issue, register))
        return self.state.read_mask(register)

    def issued(self, cycle):
        number = self.issued_at.get(cycle)
        return None if number is None else self.flight[number]

    # Issue in C0

    def issue(self, now, index, op):
        errors = []
        if op.kind == KIND_VEC:
            if self.state.exec_slots[op.slot] is not None:
                errors.append(ERR_SLOT_BUSY)
            if op.dst & 1:
                errors.append(ERR_VEC_ODD)
        elif op.kind == KIND_LOAD:
            if self.state.load_slots[op.slot] is not None:
                errors.append(ERR_SLOT_BUSY)
            if not op.dst & 1:
                errors.append(ERR_LOAD_EVEN)
        elif op.kind == KIND_VCMP:
            if self.state.exec_slots[op.slot] is not None:
                errors.append(ERR_SLOT_BUSY)
        elif op.mask_op > MOP_PTEST:
            errors.append(ERR_MASK_OP)
        if errors:
            self.state.count_errors(errors)
            return
        flight = InFlight(number=len(self.flight), op=op, issue=now)
        self.flight.append(flight)
        self.issued_at[now] = flight.number
        step = self.case.steps[index]
        if op.kind in (KIND_VEC, KIND_VCMP):
            flight.expect = VectorExpect()
            self.vector_expects.append(flight.expect)
            step.expect = 1
            self.state.exec_slots[op.slot] = SlotState(flight.number)
            if op.kind == KIND_VEC:
                self.pending_vector[op.dst].add(flight.number)
                self.writes_issued.append(("vector", now, op.dst))
            else:
                self.writes_issued.append(("mask", now, op.pd))
        elif op.kind == KIND_LOAD:
            self.state.load_slots[op.slot] = SlotState(flight.number)
            self.pending_vector[op.dst].add(flight.number)
            self.writes_issued.append(("vector", now, op.dst))
        else:
            flight.expect = MaskExpect()
            self.mask_expects.append(flight.expect)
            step.expect = 2
            if op.mask_op != MOP_PTEST:
                self.writes_issued.append(("mask", now, op.pd))
        if op.window and op.kind != KIND_LOAD:
            self.completions += 1

    # rst_n in traffic

    def apply_core_reset(self, now):
        for flight in self.flight:
            if flight.lost:
                continue
            if flight.issue >= now - RESET_MASK_WINDOW:
                flight.lost = True
                if flight.expect is not None:
                    flight.expect.check = 0
                if flight.op.kind == KIND_MASK and flight.op.mask_op != MOP_PTEST and flight.op.pd < MREGS:
                    self.state.mknown[flight.op.pd] = 0
        for slots in (self.state.exec_slots, self.state.load_slots):
            for holder in slots:
                if holder is not None:
                    self.flight[holder.owner].lost = True
        for space, arrival, register, changed in self.arrivals:
            if now - RESET_WRITE_WINDOW <= arrival < now:
                if space == "vector":
                    self.state.vknown[register] &= ~changed
                elif register < MREGS:
                    self.state.mknown[register] &= ~changed & M64
        for edge in list(self.compare_writes):
            for register, value, known, number, arrival in self.compare_writes.pop(edge):
                if register < MREGS:
                    self.pending_mask[register].discard(number)
                    self.state.mknown[register] &= ~(value ^ self.state.mreg[register]) & M64
        for register in range(VREGS):
            self.pending_vector[register] = {n for n in self.pending_vector[register] if not self.flight[n].lost}
        for register in range(MREGS):
            self.pending_mask[register] = {n for n in self.pending_mask[register] if not self.flight[n].lost}
        self.state.core_reset()

    # Debug port

    def apply_debug(self, number, now):
        command = self.case.commands[number]
        if command.reset_domain in (RESET_CORE, RESET_BOTH):
            self.require_idle(now, f"debug command {number}, which carries a rst_n reset,")
            self.state.core_reset()
        if command.reset_domain in (RESET_DEBUG, RESET_BOTH) and command.write:
            self.state.debug_either(command.address, command.wdata)
            outcome = None
        else:
            outcome = self.state.debug_access(command.write, command.address, command.wdata)
        if outcome is None:
            command.check, command.expect0, command.expect1 = 0, 0, 0
        else:
            command.check, command.expect0, command.expect1 = outcome
        self.debug_log.append((number, now, command))

    def require_idle(self, now, what):
        for slots in (self.state.exec_slots, self.state.load_slots):
            for holder in slots:
                if holder is not None and not self.flight[holder.owner].lost:
                    raise IllegalStimulus(f"{what} in cycle {now}, meets an operation in flight")

    # Checks over the whole case

    def check_debug_windows(self):
        for number, now, command in self.debug_log:
            if not command.in_traffic:
                continue
            space, register, chunk = decode_address(command.address)
            kind = "vector" if space == 0 else "mask"
            if kind == "mask" and register >= MREGS:
                continue
            for write_kind, issue, target in self.writes_issued:
                if write_kind == kind and target == register and now - 20 <= issue < now + DEBUG_WINDOW:
                    raise IllegalStimulus(f"debug command {number} has its target written in its window")
            for read_kind, issue, target in self.reads:
                if command.write and read_kind == kind and target == register and now <= issue < now + DEBUG_WINDOW:
                    raise IllegalStimulus(f"debug write {number} has its target read in its window")
            for arrival_kind, arrival, target, changed in self.arrivals:
                if arrival_kind == kind and target == register and now <= arrival < now + 2 * DEBUG_WINDOW:
                    raise IllegalStimulus(f"debug command {number} has a write of its target in its window")

    def check_barriers(self):
        events = [(value[0], at) for at, value in self.results_at.items()]
        events += [(value[0], at) for at, value in self.loads_at.items()]
        for barrier in self.barriers:
            last = self.step_last_cycle[barrier - 1] if barrier > 0 else -1
            for index, at in events:
                if index < barrier and at > last:
                    raise IllegalStimulus(f"a return of step {index} is still due at the barrier of step {barrier}")

    def check_reset_commands(self):
        for number, command in enumerate(self.case.commands):
            if command.reset_domain not in (RESET_CORE, RESET_BOTH) or command.trigger_step < 0:
                continue
            later = [b for b in self.barriers if b >= command.trigger_step]
            if not later:
                raise IllegalStimulus(f"debug command {number} carries a reset but no barrier follows it")
            for index in range(command.trigger_step, later[0]):
                if not self.case.steps[index].empty():
                    raise IllegalStimulus(f"debug command {number} carries a reset over busy step {index}")
