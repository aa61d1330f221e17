#!/usr/bin/env python3
# Farandole-VRF testbench cases

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vrf_model import (  # noqa: E402
    BARRIER_GAP, DEBUG_WINDOW, KIND_LOAD, KIND_MASK, KIND_VCMP, KIND_VEC, LOAD_SLOTS, M64, MREGS,
    MOP_PTEST, RESET_BOTH, RESET_CORE, RESET_DEBUG, SLOTS, VREGS, Case, DebugCommand, IllegalStimulus, LoadReturn,
    Model, Op, ResultReturn, Step, mask_address, vector_address,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FOREVER = 1 << 30
ALL_ONES_MASK = 0
BYPASS_DEPTH = 6

RUNS = ["workload", "bypass", "merge", "mask", "debug", "errors", "latency", "r0_c2", "resets", "reset_cross"]


# File format shared with tb/vrf_tb.sv

HEADER_FIELDS = [
    ("version", 16), ("step_base", 16), ("step_count", 16), ("vector_base", 16), ("vector_count", 16),
    ("mask_base", 16), ("mask_count", 16), ("command_base", 16), ("command_count", 16), ("debug_phase_ps", 16),
    ("watchdog", 32), ("figure", 8), ("powerup_reset", 8), ("completions", 32), ("transfer_cover", 8),
]

STEP_FIELDS = [
    ("valid", 1), ("kind", 2), ("src_a", 7), ("src_b", 7), ("src_c", 7), ("dst", 7), ("slot", 4), ("pg", 6),
    ("esize", 2), ("zeroing", 1), ("pn", 6), ("pm", 6), ("pd", 6), ("mask_op", 4), ("expect_kind", 2), ("window", 1),
    ("res_grant", 2), ("res_slot0", 4), ("res_slot1", 4), ("res_delay", 16), ("res_seed0", 32),
    ("res_seed1", 32), ("load_valid", 1), ("load_slot", 4), ("load_delay", 16), ("load_seed", 32),
    ("wait_kind", 2), ("wait_command", 16), ("core_reset", 8), ("debug_reset", 8), ("repeat_count", 16),
    ("load_held", 1), ("res_held", 1), ("op_held", 1), ("res_held_cycle", 4),
]

COMMAND_FIELDS = [
    ("trigger_next", 1), ("trigger_step", 16), ("write", 1), ("address", 11), ("wdata", 64), ("check", 2),
    ("expect0", 64), ("expect1", 64), ("hold_extra", 2), ("reset_domain", 2), ("reset_offset", 8),
    ("reset_length", 8), ("deadline_valid", 1), ("deadline_step", 16), ("reset_skew", 4), ("debug_length", 4),
    ("reset_anchor", 1), ("hold_cycles", 8),
]

VEXP_FIELDS = [("a", 512), ("b", 512), ("c", 512), ("pred", 64), ("check", 4)]
MEXP_FIELDS = [("flags", 3), ("check", 1)]


def pack(layout, values):
    word = 0
    offset = 0
    for name, width in layout:
        value = values.get(name, 0)
        if value < 0 or value >= (1 << width):
            raise ValueError(f"field {name} = {value} does not fit {width} bits")
        word |= value << offset
        offset += width
    return word


def compress(case):
    """Folds runs of empty steps into repeated ones and renumbers the triggers."""
    steps = []
    index_map = {}
    for index, step in enumerate(case.steps):
        mergeable = step.empty() and step.repeat == 1
        if mergeable and steps and steps[-1].empty() and steps[-1].repeat < 60000 and index - 1 in index_map \
                and not any(c.trigger_step == index for c in case.commands):
            steps[-1].repeat += 1
            index_map[index] = len(steps) - 1
            continue
        index_map[index] = len(steps)
        steps.append(Step(**{k: getattr(step, k) for k in step.__dataclass_fields__}))
    return steps, index_map


def step_values(step):
    values = {"repeat_count": step.repeat, "expect_kind": step.expect, "op_held": 1 if step.op_held else 0}
    op = step.op
    if op is not None:
        values.update(valid=1, kind=op.kind, src_a=op.src_a, src_b=op.src_b, src_c=op.src_c, dst=op.dst,
                      slot=op.slot, pg=op.pg, esize=op.esize, zeroing=op.zeroing, pn=op.pn, pm=op.pm, pd=op.pd,
                      mask_op=op.mask_op, window=1 if op.window else 0)
    if step.result is not None:
        event = step.result
        values.update(res_grant=event.grant, res_slot0=event.slot0, res_slot1=event.slot1, res_delay=event.delay,
                      res_seed0=event.seed0, res_seed1=event.seed1, res_held=1 if event.held else 0,
                      res_held_cycle=event.held_cycle)
    if step.load is not None:
        values.update(load_valid=1, load_slot=step.load.slot, load_delay=step.load.delay, load_seed=step.load.seed,
                      load_held=1 if step.load.held else 0)
    if step.wait_done >= 0:
        values.update(wait_kind=1, wait_command=step.wait_done)
    if step.wait_reset >= 0:
        values.update(wait_kind=2, wait_command=step.wait_reset)
    values.update(core_reset=step.core_reset, debug_reset=step.debug_reset)
    return values


def write_case(case, model, directory):
    steps, index_map = compress(case)
    words = []
    step_base = 1
    for step in steps:
        words.append(pack(STEP_FIELDS, step_values(step)))
    vexp_base = step_base + len(words)
    for expect in model.vector_expects:
        words.append(pack(VEXP_FIELDS, dict(a=expect.a, b=expect.b, c=expect.c, pred=expect.pred,
                                            check=expect.check)))
    mexp_base = vexp_base + len(model.vector_expects)
    for expect in model.mask_expects:
        words.append(pack(MEXP_FIELDS, dict(flags=expect.flags, check=expect.check)))
    cmd_base = mexp_base + len(model.mask_expects)
    for command in case.commands:
        values = dict(write=command.write, address=command.address, wdata=command.wdata, check=command.check,
                      expect0=command.expect0, expect1=command.expect1, hold_extra=command.hold_extra,
                      reset_domain=command.reset_domain, reset_offset=command.reset_offset,
                      reset_length=command.reset_length, reset_skew=command.reset_skew & 0xF,
                      debug_length=command.debug_length, reset_anchor=command.reset_anchor,
                      hold_cycles=command.hold_cycles)
        if command.trigger_step >= 0:
            values["trigger_step"] = index_map[command.trigger_step]
        else:
            values["trigger_next"] = 1
        if command.deadline_step >= 0:
            values.update(deadline_valid=1, deadline_step=index_map[command.deadline_step])
        words.append(pack(COMMAND_FIELDS, values))
    watchdog = 3 * model.end + 600 * len(case.commands) + 4000
    header = pack(HEADER_FIELDS, dict(
        version=1, step_base=step_base, step_count=len(steps), vector_base=vexp_base,
        vector_count=len(model.vector_expects), mask_base=mexp_base, mask_count=len(model.mask_expects),
        command_base=cmd_base, command_count=len(case.commands), debug_phase_ps=case.debug_phase_ps, watchdog=watchdog,
        figure=1 if case.figure else 0, powerup_reset=case.powerup_reset, completions=model.completions,
        transfer_cover=1 if case.transfer_cover else 0))
    path = os.path.join(directory, f"{case.name}.hex")
    with open(path, "w") as handle:
        handle.write(f"// Generated by model/make_cases.py; rebuild with: python3 model/make_cases.py\n")
        handle.write(f"// {case.name}: {len(steps)} steps, {len(model.vector_expects)} operand bundles, "
                     f"{len(model.mask_expects)} mask results, {len(case.commands)} debug commands\n")
        handle.write(f"{header:x}\n")
        for word in words:
            handle.write(f"{word:x}\n")
    return path, len(steps) + 1


# Planner: places stimulus in nominal cycles and keeps it legal

class Planner:
    def __init__(self, name, seed):
        self.rng = random.Random(seed)
        self.case = Case(name)
        self.case.debug_phase_ps = self.rng.randrange(300, 4700)
        while self.case.debug_phase_ps % 1111 < 40 or self.case.debug_phase_ps % 1111 > 1070:
            self.case.debug_phase_ps = self.rng.randrange(300, 4700)
        self.steps = self.case.steps
        self.cycles = []
        self.result_busy = set()
        self.load_busy = set()
        self.exec_intervals = [[] for _ in range(SLOTS)]
        self.load_intervals = [[] for _ in range(LOAD_SLOTS)]
        self.vwrites = [[] for _ in range(VREGS)]
        self.mwrites = [[] for _ in range(MREGS)]
        self.seed_count = 0

    # Nominal time

    @property
    def now(self):
        return self.cycles[-1] + self.steps[-1].repeat if self.cycles else 0

    def step_at(self, cycle):
        while self.now <= cycle:
            self.steps.append(Step())
            self.cycles.append(self.now)
        for index in range(len(self.steps) - 1, -1, -1):
            if self.cycles[index] == cycle and self.steps[index].repeat == 1:
                return index, self.steps[index]
            if self.cycles[index] < cycle:
                break
        raise IllegalStimulus(f"cycle {cycle} lies before the current segment")

    def repeated(self, op, count):
        """One operation issued in each of count cycles."""
        self.steps.append(Step(op=op, repeat=count))
        self.cycles.append(self.now)

    def idle(self, count):
        for _ in range(count):
            self.step_at(self.now)

    def barrier(self, wait_done=-1, wait_reset=-1):
        cycle = self.now + BARRIER_GAP
        self.steps.append(Step(wait_done=wait_done, wait_reset=wait_reset))
        self.cycles.append(cycle)
        return len(self.steps) - 1, cycle

    def drain(self):
        last = max([self.now] + [c for c in self.result_busy] + [c for c in self.load_busy])
        self.idle(last - self.now + 2)

    def forget_orphans(self, cycle):
        """After a rst_n reset, operations that never got a return no longer hold anything."""
        for table in (self.exec_intervals, self.load_intervals):
            for slot, intervals in enumerate(table):
                table[slot] = [(s, min(e, cycle)) for s, e in intervals]
        for register, writes in enumerate(self.vwrites):
            self.vwrites[register] = [(i, a, l) for i, a, l in writes if a < FOREVER]
        for register, writes in enumerate(self.mwrites):
            self.mwrites[register] = [(i, a) for i, a in writes if a < FOREVER]

    def command(self, write, address, wdata=0, step=None, **options):
        command = DebugCommand(write=write, address=address, wdata=wdata & M64,
                               trigger_step=-1 if step is None else step, **options)
        self.case.commands.append(command)
        return len(self.case.commands) - 1

    def debug_now(self, write, address, wdata=0, **options):
        """Makes an access on an idle block and waits for it."""
        self.drain()
        index, _ = self.step_at(self.now)
        number = self.command(write, address, wdata, step=index, **options)
        self.barrier(wait_done=number)
        return number

    # Data

    def seed(self):
        self.seed_count += 1
        style = self.rng.choice([0] * 9 + [3, 7, 12, 13, 14, 15])
        return (style << 28) | self.rng.randrange(1 << 28)

    # Legality

    def vector_readable(self, register, cycle):
        for issue, arrival, is_load in self.vwrites[register]:
            if issue < cycle and arrival > cycle + (1 if is_load else 2):
                return False
        return True

    def mask_readable(self, register, cycle):
        if register >= MREGS:
            return True
        return all(not (issue < cycle and arrival > cycle - 1) for issue, arrival in self.mwrites[register])

    def vector_pending(self, register, cycle):
        return any(issue < cycle <= arrival for issue, arrival, _ in self.vwrites[register])

    def last_arrival(self, register, cycle):
        arrivals = [arrival for issue, arrival, _ in self.vwrites[register] if issue < cycle and arrival < FOREVER]
        return max(arrivals) if arrivals else -FOREVER

    def slot_free(self, table, slot, start, end):
        return all(not (start < e and s < end) for s, e in table[slot])

    def free_slot(self, table, start, end):
        order = list(range(len(table)))
        self.rng.shuffle(order)
        for slot in order:
            if self.slot_free(table, slot, start, end):
                return slot
        return None

    # Issue

    def place(self, cycle, op):
        index, step = self.step_at(cycle)
        if step.op is not None:
            raise IllegalStimulus(f"cycle {cycle} already holds an operation")
        step.op = op
        return index, step

    def exec_op(self, cycle, op, ret, slot=None, bus=None, seed=None, orphan=False):
        """Issues kind 0 or 3 with its result at nominal cycle ret (None: never returned)."""
        end = FOREVER if orphan else ret
        if slot is None:
            slot = self.free_slot(self.exec_intervals, cycle, end)
            if slot is None:
                raise IllegalStimulus(f"no execution slot free in cycle {cycle}")
        elif not self.slot_free(self.exec_intervals, slot, cycle, end):
            raise IllegalStimulus(f"execution slot {slot} is busy in cycle {cycle}")
        if not orphan and ret in self.result_busy:
            raise IllegalStimulus(f"result bus busy in cycle {ret}")
        op.slot = slot
        index, step = self.place(cycle, op)
        self.exec_intervals[slot].append((cycle, end))
        if not orphan:
            self.result_busy.add(ret)
            if bus is None:
                bus = self.rng.randrange(2)
            data = self.seed() if seed is None else seed
            if bus == 0:
                step.result = ResultReturn(ret - cycle, 1, slot0=slot, seed0=data, slot1=self.rng.randrange(16),
                                           seed1=self.seed())
            else:
                step.result = ResultReturn(ret - cycle, 2, slot1=slot, seed1=data, slot0=self.rng.randrange(16),
                                           seed0=self.seed())
        if op.kind == KIND_VEC:
            self.vwrites[op.dst].append((cycle, end, False))
        elif op.pd < MREGS:
            self.mwrites[op.pd].append((cycle, end))
        return op

    def load_op(self, cycle, op, ret, slot=None, seed=None, orphan=False):
        end = FOREVER if orphan else ret
        if slot is None:
            slot = self.free_slot(self.load_intervals, cycle, end)
            if slot is None:
                raise IllegalStimulus(f"no load slot free in cycle {cycle}")
        elif not self.slot_free(self.load_intervals, slot, cycle, end):
            raise IllegalStimulus(f"load slot {slot} is busy in cycle {cycle}")
        if not orphan and ret in self.load_busy:
            raise IllegalStimulus(f"load bus busy in cycle {ret}")
        op.slot = slot
        index, step = self.place(cycle, op)
        self.load_intervals[slot].append((cycle, end))
        if not orphan:
            self.load_busy.add(ret)
            step.load = LoadReturn(ret - cycle, slot, self.seed() if seed is None else seed)
        self.vwrites[op.dst].append((cycle, end, True))
        return op

    def mask_op(self, cycle, op):
        self.place(cycle, op)
        return op

    def stray_result(self, cycle, grant, slot0, slot1):
        """A result event not owned by any operation, attached to the latest step that can carry it."""
        if cycle in self.result_busy:
            raise IllegalStimulus(f"result bus busy in cycle {cycle}")
        self.step_at(cycle)
        for index in range(len(self.steps) - 1, -1, -1):
            if self.cycles[index] > cycle:
                continue
            step = self.steps[index]
            if step.result is None:
                step.result = ResultReturn(cycle - self.cycles[index], grant, slot0=slot0, slot1=slot1,
                                           seed0=self.seed(), seed1=self.seed(), owned=False)
                self.result_busy.add(cycle)
                return
            if step.wait_done >= 0 or step.wait_reset >= 0:
                break
        raise IllegalStimulus(f"no step can carry the result of cycle {cycle}")

    def stray_load(self, cycle, slot):
        if cycle in self.load_busy:
            raise IllegalStimulus(f"load bus busy in cycle {cycle}")
        self.step_at(cycle)
        for index in range(len(self.steps) - 1, -1, -1):
            if self.cycles[index] > cycle:
                continue
            step = self.steps[index]
            if step.load is None:
                step.load = LoadReturn(cycle - self.cycles[index], slot, self.seed(), owned=False)
                self.load_busy.add(cycle)
                return
            if step.wait_done >= 0 or step.wait_reset >= 0:
                break
        raise IllegalStimulus(f"no step can carry the load of cycle {cycle}")

    # Random traffic

    def pick_vector(self, cycle, pool, recent_bias=0.5):
        readable = [r for r in pool if self.vector_readable(r, cycle)]
        if not readable:
            return None
        if self.rng.random() < recent_bias:
            recent = [r for r in readable if cycle - 10 <= self.last_arrival(r, cycle) <= cycle + 2]
            if recent:
                return self.rng.choice(recent)
        return self.rng.choice(readable)

    def pick_mask(self, cycle, pool):
        readable = [r for r in pool if self.mask_readable(r, cycle)]
        return self.rng.choice(readable) if readable else 40 + self.rng.randrange(24)

    def fill(self, cycle, traffic, window=False):
        """Places one random legal operation in cycle; returns it."""
        rng = self.rng
        kinds = list(traffic.weights)
        weights = [traffic.weights[k] for k in kinds]
        for _ in range(12):
            kind = rng.choices(kinds, weights)[0]
            if kind in (KIND_VEC, KIND_VCMP):
                sources = [self.pick_vector(cycle, traffic.reads) for _ in range(3)]
                if None in sources:
                    continue
                latency = traffic.latency()
                ret = cycle + 5 + latency
                if ret in self.result_busy:
                    continue
                end = ret
                slot = self.free_slot(self.exec_intervals, cycle, end)
                if slot is None:
                    continue
                op = Op(kind, src_a=sources[0], src_b=sources[1], src_c=sources[2],
                        pg=self.pick_mask(cycle, traffic.masks), esize=rng.randrange(4),
                        zeroing=1 if rng.random() < 0.3 else 0, window=window)
                if kind == KIND_VEC:
                    targets = [r for r in traffic.evens if not self.vector_pending(r, cycle + 1)]
                    if not targets:
                        continue
                    op.dst = rng.choice(targets)
                else:
                    targets = [m for m in traffic.mask_targets if self.mask_readable(m, cycle)]
                    if not targets:
                        continue
                    op.pd = rng.choice(targets)
                    op.dst = rng.randrange(VREGS)
                return self.exec_op(cycle, op, ret, slot=slot)
            if kind == KIND_LOAD:
                source = self.pick_vector(cycle, traffic.reads)
                targets = [r for r in traffic.odds if not self.vector_pending(r, cycle + 1)]
                if source is None or not targets:
                    continue
                ret = cycle + traffic.load_latency()
                if ret in self.load_busy:
                    continue
                slot = self.free_slot(self.load_intervals, cycle, ret)
                if slot is None:
                    continue
                op = Op(KIND_LOAD, src_c=source, dst=rng.choice(targets), pg=self.pick_mask(cycle, traffic.masks),
                        esize=rng.randrange(4), zeroing=1 if rng.random() < 0.3 else 0,
                        src_a=rng.randrange(VREGS), src_b=rng.randrange(VREGS))
                return self.load_op(cycle, op, ret, slot=slot)
            if kind == KIND_MASK:
                break
        targets = traffic.mask_targets
        if traffic.safe_mask_writes:
            # a pause must not reorder this write against a compare to the same register
            targets = [m for m in targets if self.mask_readable(m, cycle)] or [40]
        op = Op(KIND_MASK, pn=self.pick_mask(cycle, traffic.masks), pm=self.pick_mask(cycle, traffic.masks),
                pg=self.pick_mask(cycle, traffic.masks), pd=rng.choice(targets),
                mask_op=rng.randrange(MOP_PTEST + 1), window=window, slot=rng.randrange(16),
                src_a=rng.randrange(VREGS), dst=rng.randrange(VREGS))
        return self.mask_op(cycle, op)

    # Register set-up and read-back

    def init_registers(self, masks=None, first_op=None):
        """Gives every register a known value: p0 all ones by the debug port, the rest by operations."""
        if first_op is not None:
            # the first cycles after the power-up reset carry an issue and a debug request
            self.exec_op(0, first_op, 5)
            number = self.command(1, mask_address(ALL_ONES_MASK), M64, step=0)
            self.drain()
            self.barrier(wait_done=number)
        else:
            self.debug_now(1, mask_address(ALL_ONES_MASK), M64)
        cycle = self.now
        for register in range(1, MREGS):
            if masks and register in masks:
                continue
            op = Op(KIND_VCMP, src_a=self.rng.randrange(VREGS), src_b=self.rng.randrange(VREGS),
                    src_c=self.rng.randrange(VREGS), pg=ALL_ONES_MASK, esize=0, zeroing=1, pd=register)
            self.exec_op(cycle, op, cycle + 5)
            cycle += 1
        everything = list(range(VREGS))
        for register in range(0, VREGS, 2):
            sources = [self.pick_vector(cycle, everything, 0) for _ in range(3)]
            op = Op(KIND_VEC, src_a=sources[0], src_b=sources[1], src_c=sources[2], dst=register,
                    pg=ALL_ONES_MASK, esize=self.rng.randrange(4))
            self.exec_op(cycle, op, cycle + 5)
            cycle += 1
        for register in range(1, VREGS, 2):
            op = Op(KIND_LOAD, src_c=self.pick_vector(cycle, everything, 0), dst=register, pg=ALL_ONES_MASK,
                    esize=self.rng.randrange(4))
            self.load_op(cycle, op, cycle + 5)
            cycle += 1
        for register, value in (masks or {}).items():
            self.debug_now(1, mask_address(register), value)
        self.drain()

    def readback(self, skip=()):
        """Reads every vector and mask register through operand bundles of compares into p63."""
        self.drain()
        vectors = [r for r in range(VREGS) if r not in skip]
        masks = [m for m in range(MREGS) if ("p", m) not in skip]
        cycle = self.now
        while vectors or masks:
            sources = [vectors.pop(0) if vectors else 0 for _ in range(3)]
            pg = masks.pop(0) if masks else ALL_ONES_MASK
            op = Op(KIND_VCMP, src_a=sources[0], src_b=sources[1], src_c=sources[2], pg=pg, esize=0,
                    pd=63, dst=self.rng.randrange(VREGS))
            ret = cycle + 5
            while ret in self.result_busy:
                ret += 1
            self.exec_op(cycle, op, ret)
            cycle += 1
        self.drain()


def free_after(busy, cycle):
    while cycle in busy:
        cycle += 1
    return cycle


class Traffic:
    def __init__(self, rng, weights, reads, evens, odds, masks, mask_targets, latencies=(0, 10),
                 load_latencies=(5, 20)):
        self.rng = rng
        self.weights = weights
        self.reads = list(reads)
        self.evens = list(evens)
        self.odds = list(odds)
        self.masks = list(masks)
        self.mask_targets = list(mask_targets)
        self.latencies = latencies
        self.load_latencies = load_latencies
        self.safe_mask_writes = False

    def latency(self):
        return self.rng.randint(*self.latencies)

    def load_latency(self):
        return self.rng.randint(*self.load_latencies)


def default_traffic(rng, weights, exclude=(), mask_exclude=(), **options):
    reads = [r for r in range(VREGS) if r not in exclude]
    evens = [r for r in reads if r % 2 == 0]
    odds = [r for r in reads if r % 2 == 1]
    masks = [m for m in range(MREGS) if m not in mask_exclude]
    targets = [m for m in range(1, MREGS) if m not in mask_exclude]
    return Traffic(rng, weights, reads, evens, odds, masks, targets, **options)


# Producer and dependent episodes

class Episode:
    def __init__(self, producer, distance, reader, esize=None, zeroing=None, pg=None, second=None):
        self.producer = producer
        self.distance = distance
        self.reader = reader
        self.esize = esize
        self.zeroing = zeroing
        self.pg = pg
        self.second = second
        self.chain = 0


class EpisodeRunner:
    """Interleaves producer and dependent pairs at set distances with full random traffic."""

    def __init__(self, planner, traffic, evens, odds, masks, constants, constant_masks):
        self.p = planner
        self.traffic = traffic
        self.evens = list(evens)
        self.odds = list(odds)
        self.masks = list(masks)
        self.busy_until = {}
        self.constants = list(constants)
        self.constant_masks = list(constant_masks)
        self.planned = {}
        self.placed = 0

    def take(self, pool, cycle):
        choices = [r for r in pool if self.busy_until.get(r, -1) <= cycle]
        if not choices:
            return None
        register = self.p.rng.choice(choices)
        pool.remove(register)
        return register

    def release(self, pool, register, until):
        self.busy_until[register] = until
        pool.append(register)

    def run(self, episodes, spacing=2, traffic_window=False):
        queue = list(episodes)
        cycle = self.p.now
        next_start = cycle
        while queue or self.planned:
            index, step = self.p.step_at(cycle)
            if step.op is None:
                if cycle in self.planned:
                    self.planned.pop(cycle)(cycle)
                elif queue and cycle >= next_start and self.start(queue[0], cycle):
                    queue.pop(0)
                    next_start = cycle + spacing
                else:
                    self.p.fill(cycle, self.traffic, window=traffic_window)
            elif cycle in self.planned:
                raise IllegalStimulus(f"cycle {cycle} is planned twice")
            cycle += 1

    def producer_op(self, kind, target, episode, cycle, constant_sources=False):
        rng = self.p.rng
        if constant_sources:
            sources = [rng.choice(self.constants) for _ in range(3)]
            pg = episode.pg if episode.pg is not None else rng.choice(self.constant_masks)
        else:
            sources = [self.p.pick_vector(cycle, self.traffic.reads) for _ in range(3)]
            if None in sources:
                return None
            pg = episode.pg if episode.pg is not None else self.p.pick_mask(cycle, self.traffic.masks)
        op = Op(kind, src_a=sources[0], src_b=sources[1], src_c=sources[2], pg=pg,
                esize=rng.randrange(4) if episode.esize is None else episode.esize,
                zeroing=(1 if rng.random() < 0.35 else 0) if episode.zeroing is None else episode.zeroing)
        if kind == KIND_VCMP:
            op.pd = target
            op.dst = rng.randrange(VREGS)
        else:
            op.dst = target
        return op

    def free_cycle(self, cycle):
        index = cycle - self.p.cycles[-1] + len(self.p.steps) - 1
        if cycle in self.planned:
            return False
        if cycle <= self.p.cycles[-1]:
            return self.p.steps[index].op is None
        return True

    def start(self, episode, cycle):
        p = self.p
        rng = p.rng
        if episode.producer in ("vec", "load"):
            pool = self.evens if episode.producer == "vec" else self.odds
            target = self.take(pool, cycle)
            if target is None:
                return False
            for _ in range(20):
                if episode.producer == "vec":
                    ret = cycle + 5 + rng.randrange(11)
                    busy = p.result_busy
                    table = p.exec_intervals
                else:
                    ret = cycle + 5 + rng.randrange(8)
                    busy = p.load_busy
                    table = p.load_intervals
                if ret in busy or p.free_slot(table, cycle, ret) is None:
                    continue
                second = None
                last = ret
                if episode.second is not None:
                    second = cycle + 1 + rng.randrange(3)
                    second_ret = ret + episode.second
                    if not self.free_cycle(second) or second_ret in p.result_busy or second_ret < second + 5 \
                            or p.free_slot(p.exec_intervals, second, second_ret) is None:
                        continue
                    last = second_ret
                dependent = last + episode.distance
                if dependent <= max(cycle, second or cycle) or not self.free_cycle(dependent):
                    continue
                op = self.producer_op(KIND_VEC if episode.producer == "vec" else KIND_LOAD, target, episode, cycle)
                if op is None:
                    break
                if episode.producer == "vec":
                    p.exec_op(cycle, op, ret)
                else:
                    op.src_a = rng.randrange(VREGS)
                    op.src_b = rng.randrange(VREGS)
                    p.load_op(cycle, op, ret)
                if second is not None:
                    op2 = self.producer_op(KIND_VEC, target, episode, second, constant_sources=True)
                    p.exec_op(second, op2, second_ret)
                self.planned[dependent] = lambda c, e=episode, t=target, pool=pool: self.dependent(e, t, c, pool)
                return True
            self.release(pool, target, cycle)
            return False
        target = self.take(self.masks, cycle)
        if target is None:
            return False
        for _ in range(20):
            ret = cycle + 5 + rng.randrange(11)
            dependent = ret + episode.distance
            if ret in p.result_busy or p.free_slot(p.exec_intervals, cycle, ret) is None:
                continue
            if not self.free_cycle(dependent):
                continue
            if not p.mask_readable(target, cycle):
                break
            op = self.producer_op(KIND_VCMP, target, episode, cycle)
            if op is None:
                break
            p.exec_op(cycle, op, ret)
            self.planned[dependent] = lambda c, e=episode, t=target: self.mask_dependent(e, t, c)
            return True
        self.release(self.masks, target, cycle)
        return False

    def place_exec(self, cycle, op):
        p = self.p
        for latency in self.p.rng.sample(range(11), 11):
            ret = cycle + 5 + latency
            if ret not in p.result_busy and p.free_slot(p.exec_intervals, cycle, ret) is not None:
                return p.exec_op(cycle, op, ret)
        raise IllegalStimulus(f"no result cycle for the dependent of cycle {cycle}")

    def place_load(self, cycle, op):
        p = self.p
        for latency in self.p.rng.sample(range(5, 14), 9):
            ret = cycle + latency
            if ret not in p.load_busy and p.free_slot(p.load_intervals, cycle, ret) is not None:
                return p.load_op(cycle, op, ret)
        raise IllegalStimulus(f"no load cycle for the dependent of cycle {cycle}")

    def fill_target(self, kind, cycle):
        pool = self.traffic.evens if kind == KIND_VEC else self.traffic.odds
        targets = [r for r in pool if not self.p.vector_pending(r, cycle + 1)]
        return self.p.rng.choice(targets)

    def dependent(self, episode, target, cycle, pool):
        p = self.p
        rng = p.rng
        reader = episode.reader
        sources = [p.pick_vector(cycle, self.traffic.reads) for _ in range(3)]
        position = "abc".index(reader[-1])
        sources[position] = target
        kind = {"0": KIND_VEC, "1": KIND_LOAD, "3": KIND_VCMP}[reader[0]]
        op = Op(kind, src_a=sources[0], src_b=sources[1], src_c=sources[2],
                pg=p.pick_mask(cycle, self.traffic.masks), esize=rng.randrange(4),
                zeroing=1 if rng.random() < 0.3 else 0)
        if kind == KIND_VEC and episode.chain > 0:
            # the dependent becomes the producer of the next link, again at the same distance
            chained = self.take(self.evens, cycle)
            if chained is not None:
                op.dst = chained
                for latency in rng.sample(range(11), 11):
                    ret = cycle + 5 + latency
                    following = ret + episode.distance
                    if ret in p.result_busy or p.free_slot(p.exec_intervals, cycle, ret) is None \
                            or not self.free_cycle(following) or following <= cycle:
                        continue
                    p.exec_op(cycle, op, ret)
                    link = Episode("vec", episode.distance, rng.choice(["0a", "0b", "0c"]))
                    link.chain = episode.chain - 1
                    self.planned[following] = lambda c, e=link, t=chained: self.dependent(e, t, c, self.evens)
                    self.placed += 1
                    self.release(pool, target, cycle)
                    return
                self.release(self.evens, chained, cycle)
        if kind == KIND_VEC:
            op.dst = self.fill_target(KIND_VEC, cycle)
            self.place_exec(cycle, op)
        elif kind == KIND_VCMP:
            op.pd = rng.choice([m for m in self.traffic.mask_targets if p.mask_readable(m, cycle)])
            op.dst = rng.randrange(VREGS)
            self.place_exec(cycle, op)
        else:
            op.dst = self.fill_target(KIND_LOAD, cycle)
            self.place_load(cycle, op)
        self.placed += 1
        self.release(pool, target, cycle)

    def mask_dependent(self, episode, target, cycle):
        p = self.p
        rng = p.rng
        reader = episode.reader
        masks = self.traffic.masks
        if reader.startswith("pg"):
            kind = {"0": KIND_VEC, "1": KIND_LOAD, "3": KIND_VCMP}[reader[2]]
            op = Op(kind, src_a=p.pick_vector(cycle, self.traffic.reads), src_b=p.pick_vector(cycle, self.traffic.reads),
                    src_c=p.pick_vector(cycle, self.traffic.reads), pg=target, esize=0 if rng.random() < 0.6 else rng.randrange(4),
                    zeroing=rng.randrange(2))
            if kind == KIND_VEC:
                op.dst = self.fill_target(KIND_VEC, cycle)
                self.place_exec(cycle, op)
            elif kind == KIND_LOAD:
                op.dst = self.fill_target(KIND_LOAD, cycle)
                self.place_load(cycle, op)
            else:
                op.pd = rng.choice([m for m in self.traffic.mask_targets if p.mask_readable(m, cycle)])
                self.place_exec(cycle, op)
            until = cycle
        elif reader in ("pn2", "pm2"):
            op = Op(KIND_MASK, pn=p.pick_mask(cycle, masks), pm=p.pick_mask(cycle, masks), pg=p.pick_mask(cycle, masks),
                    pd=rng.choice(self.traffic.mask_targets), mask_op=rng.randrange(MOP_PTEST + 1))
            if reader == "pn2":
                op.pn = target
            else:
                op.pm = target
            p.mask_op(cycle, op)
            until = cycle
        else:
            op = Op(KIND_VCMP, src_a=p.pick_vector(cycle, self.traffic.reads), src_b=p.pick_vector(cycle, self.traffic.reads),
                    src_c=p.pick_vector(cycle, self.traffic.reads), pg=p.pick_mask(cycle, masks), esize=rng.randrange(4),
                    zeroing=0, pd=target)
            self.place_exec(cycle, op)
            until = max(c for i, c in p.mwrites[target]) if p.mwrites[target] else cycle
        self.placed += 1
        self.release(self.masks, target, until)


def vector_readers():
    return ["0a", "0b", "0c", "3a", "3b", "3c", "1c"]


def mask_readers():
    return ["pg0", "pg1", "pg3", "pn2", "pm2", "pd3"]


def episode_pools(rng):
    evens = list(range(96, 128, 2))
    odds = list(range(97, 128, 2))
    constants = [2, 3, 4, 5, 6, 7, 8, 9]
    masks = list(range(30, 40))
    constant_masks = [0, 1, 2, 3]
    exclude = set(evens) | set(odds) | set(constants)
    traffic = default_traffic(rng, {KIND_VEC: 45, KIND_VCMP: 15, KIND_LOAD: 20, KIND_MASK: 20},
                              exclude=exclude, mask_exclude=set(masks) | set(constant_masks))
    traffic.reads = [r for r in range(VREGS) if r not in constants]
    traffic.masks = [m for m in range(MREGS)]
    return traffic, evens, odds, masks, constants, constant_masks


# Runs

def build_workload(seed):
    p = Planner("workload", seed)
    p.case.figure = True
    p.init_registers()
    rng = p.rng
    traffic = default_traffic(rng, {KIND_VEC: 55, KIND_VCMP: 15, KIND_MASK: 30})
    window = 1024
    loads = rng.sample(traffic.odds, LOAD_SLOTS)
    start = p.now + LOAD_SLOTS
    span = window // LOAD_SLOTS
    for slot, register in enumerate(loads):
        cycle = p.now
        ret = start + 5 + slot * span + rng.randrange(span - 8)
        op = Op(KIND_LOAD, src_c=p.pick_vector(cycle, traffic.reads), dst=register,
                pg=p.pick_mask(cycle, traffic.masks), esize=rng.randrange(4), zeroing=rng.randrange(2))
        p.load_op(cycle, op, ret, slot=slot)
    traffic.odds = [r for r in traffic.odds if r not in loads]
    for _ in range(window):
        p.fill(p.now, traffic, window=True)
    p.readback()
    return p.case


def build_bypass(seed):
    p = Planner("bypass", seed)
    p.init_registers()
    traffic, evens, odds, masks, constants, constant_masks = episode_pools(p.rng)
    runner = EpisodeRunner(p, traffic, evens, odds, masks, constants, constant_masks)
    episodes = []
    for distance in range(-2, 11):
        for reader in vector_readers():
            episodes.append(Episode("vec", distance, reader))
    for distance in range(-1, 11):
        for reader in vector_readers():
            episodes.append(Episode("load", distance, reader))
    for distance in range(1, 9):
        for reader in mask_readers():
            episodes.append(Episode("cmp", distance, reader))
    for distance in range(-2, 4):
        for second in (1, 2, 3, 5, 8):
            episodes.append(Episode("vec", distance, p.rng.choice(vector_readers()), second=second))
    p.rng.shuffle(episodes)
    runner.run(episodes, spacing=2)
    p.readback()
    return p.case


PATTERNS = {
    1: 0x5555555555555555, 2: 0xAAAAAAAAAAAAAAAA, 3: 0x0F0F0F0F0F0F0F0F, 4: 0x0101010101010101,
    5: 0xFEFEFEFEFEFEFEFE, 6: 0x8000000000000001, 7: 0x3C5A96F01E2D4B87, 8: 0x00000000FFFFFFFF,
    9: 0xFFFFFFFF00000000, 10: 0x1000000000000000,
}


def build_merge(seed):
    p = Planner("merge", seed)
    p.init_registers(masks=PATTERNS)
    rng = p.rng
    traffic, evens, odds, masks, constants, constant_masks = episode_pools(rng)
    traffic.mask_targets = [m for m in traffic.mask_targets if m not in PATTERNS and m != 20]
    traffic.weights = {KIND_VEC: 40, KIND_VCMP: 10, KIND_LOAD: 20, KIND_MASK: 30}
    runner = EpisodeRunner(p, traffic, evens, odds, masks, constants, constant_masks + list(PATTERNS))
    episodes = []
    pgs = [0, 40] + list(PATTERNS) + [20]
    for producer in ("vec", "load", "cmp"):
        for esize in range(4):
            for zeroing in (0, 1):
                for pg in pgs:
                    if producer == "cmp":
                        distance = rng.randint(1, 4)
                        reader = "pg0"
                    else:
                        distance = rng.randint(-1, 6)
                        reader = rng.choice(["0a", "0b", "3a", "3b"])
                    episodes.append(Episode(producer, distance, reader, esize=esize, zeroing=zeroing, pg=pg))
    rng.shuffle(episodes)
    runner.run(episodes, spacing=3)
    p.readback()
    return p.case


def build_mask(seed):
    p = Planner("mask", seed)
    p.init_registers(masks=PATTERNS)
    rng = p.rng
    patterns = list(PATTERNS)
    work = list(range(20, 30))
    traffic = default_traffic(rng, {KIND_VEC: 40, KIND_VCMP: 15, KIND_LOAD: 15, KIND_MASK: 30},
                              mask_exclude=set(patterns) | set(work))
    traffic.masks = list(range(MREGS))

    def mask_at(cycle, code, pn, pm, pg, pd):
        p.mask_op(cycle, Op(KIND_MASK, pn=pn, pm=pm, pg=pg, pd=pd, mask_op=code, slot=rng.randrange(16),
                            esize=rng.randrange(4), zeroing=rng.randrange(2)))

    def vector_at(cycle, kind, pg, pd=None):
        sources = [p.pick_vector(cycle, traffic.reads) for _ in range(3)]
        op = Op(kind, src_a=sources[0], src_b=sources[1], src_c=sources[2], pg=pg, esize=rng.randrange(4),
                zeroing=rng.randrange(2))
        if kind == KIND_VEC:
            op.dst = rng.choice([r for r in traffic.evens if not p.vector_pending(r, cycle + 1)])
        elif kind == KIND_LOAD:
            op.dst = rng.choice([r for r in traffic.odds if not p.vector_pending(r, cycle + 1)])
            ret = cycle + 5 + rng.randrange(6)
            while ret in p.load_busy:
                ret += 1
            return p.load_op(cycle, op, ret)
        else:
            op.pd = pd if pd is not None else rng.choice(traffic.mask_targets)
        ret = cycle + 5 + rng.randrange(6)
        while ret in p.result_busy or p.free_slot(p.exec_intervals, cycle, ret) is None:
            ret += 1
        return p.exec_op(cycle, op, ret)

    # every code against fixed patterns and edge-case governing masks
    sources = [0, 40, 1, 2, 3, 6, 7, 10] + patterns
    governing = [0, 40, 10, 6, 1, 7, 4]
    for code in range(MOP_PTEST + 1):
        for pg in governing:
            cycle = p.now
            mask_at(cycle, code, rng.choice(sources), rng.choice(sources), pg, rng.choice(work))
    for pn in [0, 40, 1, 2, 6, 10, 7]:
        for pg in [0, 40, 1, 2, 4, 6, 10, 3]:
            mask_at(p.now, MOP_PTEST, pn, rng.choice(sources), pg, rng.choice(work))

    # back-to-back chains through pn, pm and pg
    for _ in range(12):
        previous = rng.choice(work)
        mask_at(p.now, rng.randrange(MOP_PTEST), rng.choice(sources), rng.choice(sources), 0, previous)
        for _ in range(6):
            target = rng.choice([w for w in work if w != previous])
            role = rng.randrange(3)
            pn = previous if role == 0 else rng.choice(sources)
            pm = previous if role == 1 else rng.choice(sources)
            pg = previous if role == 2 else rng.choice(governing)
            mask_at(p.now, rng.randrange(MOP_PTEST + 1), pn, pm, pg, target)
            if rng.random() < 0.5:
                previous = target
        p.fill(p.now, traffic)

    # a vector operation governed by the mask operation of the cycle before
    for kind in (KIND_VEC, KIND_LOAD, KIND_VCMP) * 6:
        target = rng.choice(work)
        mask_at(p.now, rng.randrange(MOP_PTEST), rng.choice(sources), rng.choice(sources), rng.choice(governing), target)
        vector_at(p.now, kind, target)
        p.fill(p.now, traffic)

    # a compare and its dependents at the earliest legal cycle
    for reader in mask_readers() * 4:
        target = rng.choice(work)
        while not p.mask_readable(target, p.now):
            p.fill(p.now, traffic)
        cycle = p.now
        op = Op(KIND_VCMP, src_a=p.pick_vector(cycle, traffic.reads), src_b=p.pick_vector(cycle, traffic.reads),
                src_c=p.pick_vector(cycle, traffic.reads), pg=rng.choice(governing), esize=rng.randrange(4),
                zeroing=rng.randrange(2), pd=target)
        ret = cycle + 5 + rng.randrange(4)
        while ret in p.result_busy:
            ret += 1
        p.exec_op(cycle, op, ret)
        while p.now < ret + 1:
            p.fill(p.now, traffic)
        cycle = p.now
        if reader.startswith("pg"):
            vector_at(cycle, {"0": KIND_VEC, "1": KIND_LOAD, "3": KIND_VCMP}[reader[2]], target)
        elif reader == "pn2":
            mask_at(cycle, rng.randrange(MOP_PTEST + 1), target, rng.choice(sources), rng.choice(governing), rng.choice(work))
        elif reader == "pm2":
            mask_at(cycle, rng.randrange(MOP_PTEST + 1), rng.choice(sources), target, rng.choice(governing), rng.choice(work))
        else:
            vector_at(cycle, KIND_VCMP, rng.choice(governing), pd=target)
        # the cycle before that is not legal for any of these readers, so it gets unrelated traffic
        p.fill(p.now, traffic)

    # a mask operation and a compare that write one register on the same edge
    for _ in range(6):
        target = rng.choice(work)
        while not p.mask_readable(target, p.now):
            p.fill(p.now, traffic)
        cycle = p.now
        op = Op(KIND_VCMP, src_a=p.pick_vector(cycle, traffic.reads), src_b=p.pick_vector(cycle, traffic.reads),
                src_c=p.pick_vector(cycle, traffic.reads), pg=0, esize=0, zeroing=1, pd=target)
        ret = cycle + 8
        while ret in p.result_busy:
            ret += 1
        p.exec_op(cycle, op, ret)
        while p.now < ret - 1:
            p.fill(p.now, traffic)
        mask_at(ret - 1, rng.randrange(MOP_PTEST), rng.choice(sources), rng.choice(sources), rng.choice(governing), target)
        while p.now < ret + 2:
            p.fill(p.now, traffic)
        vector_at(p.now, KIND_VEC, target)

    # mask registers 40 to 63 read zero and ignore writes
    for register in (40, 47, 52, 63):
        mask_at(p.now, 2, 0, 0, 0, register)
        mask_at(p.now, 8, register, 0, 0, rng.choice(work))
        vector_at(p.now, KIND_VEC, register)
        vector_at(p.now, KIND_VCMP, 0, pd=register)

    for _ in range(200):
        p.fill(p.now, traffic)
    p.readback()
    return p.case


def build_debug(seed):
    p = Planner("debug", seed)
    p.init_registers()
    rng = p.rng
    vector_targets = [10, 11, 20, 21, 30, 31, 44, 45, 60, 61, 90, 91]
    mask_targets = [12, 13, 14, 15]
    traffic = default_traffic(rng, {KIND_VEC: 35, KIND_VCMP: 10, KIND_LOAD: 40, KIND_MASK: 15},
                              exclude=set(vector_targets), mask_exclude=set(mask_targets),
                              latencies=(6, 6), load_latencies=(9, 9))
    traffic.safe_mask_writes = True
    accesses = []
    for number in range(21):
        if number % 5 == 4:
            accesses.append(("mask", rng.choice(mask_targets), rng.randrange(2)))
        elif number % 10 == 9:
            accesses.append(("special", rng.choice([45, 100, 127]), 0))
        else:
            accesses.append(("vector", vector_targets[number % len(vector_targets)], rng.randrange(2)))
    for _ in range(40):
        p.fill(p.now, traffic)
    checks = []
    for number, (space, register, write) in enumerate(accesses):
        trigger = p.now
        index, _ = p.step_at(trigger)
        if space == "vector":
            address = vector_address(register, rng.randrange(8))
        else:
            address = mask_address(register)
        p.command(write, address, rng.getrandbits(64), step=index, hold_extra=number % 3, in_traffic=True)
        for _ in range(DEBUG_WINDOW + 40):
            p.fill(p.now, traffic)
        if space != "special":
            checks.append((space, register))
            cycle = p.now
            if space == "vector":
                sources = [register, p.pick_vector(cycle, traffic.reads), p.pick_vector(cycle, traffic.reads)]
                rng.shuffle(sources)
                op = Op(KIND_VEC, src_a=sources[0], src_b=sources[1], src_c=sources[2], pg=p.pick_mask(cycle, traffic.masks),
                        esize=rng.randrange(4), dst=rng.choice([r for r in traffic.evens if not p.vector_pending(r, cycle + 1)]))
            else:
                op = Op(KIND_VCMP, src_a=p.pick_vector(cycle, traffic.reads), src_b=p.pick_vector(cycle, traffic.reads),
                        src_c=p.pick_vector(cycle, traffic.reads), pg=register, esize=0, pd=63)
            p.exec_op(cycle, op, cycle + 11)
    for _ in range(30):
        p.fill(p.now, traffic)

    # A scheduler that ignores iss_hold. An operation enters C1 every other cycle, so the access has free
    # cycles, and the write must be seen by the read after the stretch.
    for target, write, latency in ((91, 1, 5), (90, 0, 5), (60, 0, 6)):
        p.drain()
        start = p.now
        index, _ = p.step_at(start)
        number = p.command(write, vector_address(target, rng.randrange(8)), rng.getrandbits(64), step=index,
                           hold_extra=3, in_traffic=True)
        for count in range(80):
            cycle = start + 2 * count
            sources = [p.pick_vector(cycle, traffic.reads) for _ in range(3)]
            op = Op(KIND_VEC, src_a=sources[0], src_b=sources[1], src_c=sources[2],
                    pg=p.pick_mask(cycle, traffic.masks), esize=rng.randrange(4), zeroing=rng.randrange(2),
                    dst=rng.choice([r for r in traffic.evens if not p.vector_pending(r, cycle + 1)]))
            p.exec_op(cycle, op, cycle + latency)
        # A result also reaches the result register every other cycle. The two reads differ in the parity
        # of that latency, so in one of them a read that also waited for an empty result register would
        # find no cycle at all.
        p.case.commands[number].deadline_step = len(p.steps) - 1
        cycle = p.now + 1
        op = Op(KIND_VEC, src_a=target, src_b=p.pick_vector(cycle, traffic.reads),
                src_c=p.pick_vector(cycle, traffic.reads), pg=p.pick_mask(cycle, traffic.masks),
                esize=rng.randrange(4), dst=rng.choice(traffic.evens))
        p.exec_op(cycle, op, cycle + 5)

    # A mask read under the same scheduler. Every cycle without an issue is followed by one, so each read
    # that is decided is cancelled. A read injected beside an issue would replace its Pg and element size.
    for target in mask_targets[:2]:
        p.drain()
        start = p.now
        index, _ = p.step_at(start)
        number = p.command(0, mask_address(target), step=index, hold_extra=3, in_traffic=True)
        for count in range(40):
            cycle = start + 2 * count
            sources = [p.pick_vector(cycle, traffic.reads) for _ in range(3)]
            op = Op(KIND_VEC, src_a=sources[0], src_b=sources[1], src_c=sources[2],
                    pg=p.pick_mask(cycle, traffic.masks), esize=rng.randrange(1, 4),
                    dst=rng.choice([r for r in traffic.evens if not p.vector_pending(r, cycle + 1)]))
            p.exec_op(cycle, op, cycle + 6)
        p.idle(40)
        p.case.commands[number].deadline_step = len(p.steps) - 1

    # Sixteen mask writes back to back under a scheduler that issues in every other cycle of the first
    # nine of each thirteen. Each write must be made in the first cycle that allows it and step straight
    # to the acknowledge. The deadline lies about twenty cycles after the last acknowledge of the block
    # as it stands, so it must be set again if the handshake's timing changes. Writes that also pass
    # through the read state, three cycles each, miss it by about as much.
    p.drain()
    start = p.now
    index, _ = p.step_at(start)
    for count in range(16):
        number = p.command(1, mask_address(mask_targets[count % len(mask_targets)]), rng.getrandbits(64), step=index,
                           hold_extra=3, in_traffic=True)
    for cycle in range(start, start + 60 * 13):
        if (cycle - start) % 13 > 8 or (cycle - start) % 2:
            p.step_at(cycle)
            continue
        sources = [p.pick_vector(cycle, traffic.reads) for _ in range(3)]
        op = Op(KIND_VEC, src_a=sources[0], src_b=sources[1], src_c=sources[2], pg=p.pick_mask(cycle, traffic.masks),
                esize=rng.randrange(4), dst=rng.choice([r for r in traffic.evens if not p.vector_pending(r, cycle + 1)]))
        p.exec_op(cycle, op, cycle + 5)
    p.case.commands[number].deadline_step = index + 632

    # The only cycle without an issue has a write of the target at the pins: a load on an even load
    # slot, or a result on bus 1. The other issues write the other bank. The access must wait until
    # that write has left the bypass entries, so it lands after it.
    for target in (61, 60):
        p.drain()
        start = p.now
        index, _ = p.step_at(start)
        gap = start + 40
        number = p.command(1, vector_address(target, rng.randrange(8)), rng.getrandbits(64), step=index,
                           hold_extra=3, in_traffic=True)
        for cycle in range(start, gap):
            sources = [p.pick_vector(cycle, traffic.reads) for _ in range(3)]
            pg = p.pick_mask(cycle, traffic.masks)
            if target % 2 == 0 and cycle == gap - 6:
                op = Op(KIND_VEC, src_a=sources[0], src_b=sources[1], src_c=sources[2], dst=target, pg=pg,
                        esize=rng.randrange(4))
                p.exec_op(cycle, op, gap, bus=1)
            elif target % 2 == 0:
                op = Op(KIND_LOAD, src_c=sources[0], pg=pg, esize=rng.randrange(4),
                        dst=rng.choice([r for r in traffic.odds if not p.vector_pending(r, cycle + 1)]))
                p.load_op(cycle, op, cycle + 9)
            elif cycle == gap - 9:
                slots = [s for s in range(0, LOAD_SLOTS, 2) if p.slot_free(p.load_intervals, s, cycle, gap)]
                op = Op(KIND_LOAD, src_c=sources[0], dst=target, pg=pg, esize=rng.randrange(4))
                p.load_op(cycle, op, gap, slot=rng.choice(slots))
            else:
                op = Op(KIND_VEC, src_a=sources[0], src_b=sources[1], src_c=sources[2], pg=pg, esize=rng.randrange(4),
                        dst=rng.choice([r for r in traffic.evens if not p.vector_pending(r, cycle + 1)]))
                p.exec_op(cycle, op, cycle + 6)
        # The block makes the access eight cycles after the gap. It is modelled a little later,
        # which is equivalent because nothing else touches the target.
        p.case.commands[number].access_step, _ = p.step_at(gap + 16)
        p.idle(40)
        p.case.commands[number].deadline_step = len(p.steps) - 1

    # An access on an idle block with a load or a result at the pins in its deciding cycle, the first
    # cycle of iss_hold. The bench holds that return back until the cycle. A write of another register
    # must not delay the access, which is made in the next cycle, so iss_hold lasts two cycles. A write
    # of the target cancels the access, which then waits out L1 or R1 and the bypass entries it checks.
    # An issue held back to the same cycle cancels the access instead, and the next decision must then
    # let the other register's write in L1 or R1 pass.
    cases = [(1, 21, 33, None, False), (0, 31, 35, None, False), (1, 21, 21, None, False), (0, 31, 31, None, False),
             (1, 20, 34, 0, False), (0, 30, 36, 1, False), (1, 20, 20, 1, False), (0, 30, 30, 0, False),
             (1, 21, 33, None, True), (0, 31, 35, None, True), (1, 20, 34, 1, True), (0, 30, 36, 0, True)]
    for write, target, written, bus, issue in cases:
        # a hit adds the cancelled decision, L1 or R1 and the entries checked to the decision and access
        if issue:
            hold = 3
        elif written != target:
            hold = 2
        elif write:
            hold = 1 + 1 + (BYPASS_DEPTH - 1) + 2
        else:
            hold = 1 + 1 + (BYPASS_DEPTH - 3) + 2
        p.drain()
        start = p.now
        everything = list(range(VREGS))
        if bus is None:
            op = Op(KIND_LOAD, src_c=p.pick_vector(start, everything, 0), dst=written, pg=ALL_ONES_MASK,
                    esize=rng.randrange(4))
            p.load_op(start, op, start + 12)
            p.step_at(start)[1].load.held = True
        else:
            sources = [p.pick_vector(start, everything, 0) for _ in range(3)]
            op = Op(KIND_VEC, src_a=sources[0], src_b=sources[1], src_c=sources[2], dst=written, pg=ALL_ONES_MASK,
                    esize=rng.randrange(4))
            p.exec_op(start, op, start + 12, bus=bus)
            p.step_at(start)[1].result.held = True
        if issue:
            op = Op(KIND_LOAD, src_c=p.pick_vector(start + 2, everything, 0), dst=39, pg=ALL_ONES_MASK,
                    esize=rng.randrange(4))
            p.load_op(start + 2, op, start + 10)
            p.step_at(start + 2)[1].op_held = True
        index, _ = p.step_at(start + 2)
        number = p.command(write, vector_address(target, rng.randrange(8)), rng.getrandbits(64), step=index,
                           hold_cycles=hold)
        # the model takes the access after the write when both name one register
        if written == target:
            p.case.commands[number].access_step, _ = p.step_at(start + 30)
        p.idle(40 - (p.now - start))
        p.barrier(wait_done=number)

    # An access on an idle block with a result of the target at the pins in the cycle of the write
    # or read itself. With an operation held back to the first cycle of iss_hold, which reads the
    # target, the access is made two cycles later and the result reaches the pins in the reader's C2,
    # so the reader takes it and the access must follow it. Without the reader the access is made in
    # the second cycle, beside the result. Either way the access waits out R1 and the entries.
    cases = [(1, 124, KIND_VEC, 2), (1, 124, KIND_VCMP, 2), (1, 124, None, 1),
             (0, 12, KIND_VEC, 2), (0, 12, KIND_VCMP, 2), (0, 12, None, 1)]
    for write, target, reader_kind, at in cases:
        checked = (BYPASS_DEPTH - 1) if write else (BYPASS_DEPTH - 3)
        hold = at + 1 + 1 + checked + 2
        p.drain()
        start = p.now
        everything = list(range(VREGS))
        sources = [p.pick_vector(start, everything, 0) for _ in range(3)]
        op = Op(KIND_VEC, src_a=sources[0], src_b=sources[1], src_c=sources[2], dst=target, pg=ALL_ONES_MASK,
                esize=rng.randrange(4))
        p.exec_op(start, op, start + 7, bus=0)
        p.step_at(start)[1].result.held = True
        p.step_at(start)[1].result.held_cycle = at
        if reader_kind is not None:
            reader = Op(reader_kind, src_a=target, src_b=target, src_c=target, dst=126, pd=63, pg=ALL_ONES_MASK,
                        esize=0)
            p.exec_op(start + 5, reader, start + 17)
            p.step_at(start + 5)[1].op_held = True
        index, _ = p.step_at(start + 5)
        number = p.command(write, vector_address(target, 0 if write else 1), rng.getrandbits(64), step=index,
                           hold_cycles=hold)
        p.case.commands[number].access_step, _ = p.step_at(start + 30)
        p.idle(40 - (p.now - start))
        p.barrier(wait_done=number)
        p.debug_now(0, vector_address(target, 0 if write else 1))

    # A mask or space 1 access beside a vector result of the register with the same number, at the
    # pins in the cycle of the access. The result writes another register, so the length stays.
    for write, address, written, at, hold in ((1, mask_address(12), 12, 0, 1), (0, mask_address(12), 12, 1, 2),
                                              (0, mask_address(100), 100, 0, 1)):
        p.drain()
        start = p.now
        everything = list(range(VREGS))
        sources = [p.pick_vector(start, everything, 0) for _ in range(3)]
        op = Op(KIND_VEC, src_a=sources[0], src_b=sources[1], src_c=sources[2], dst=written, pg=ALL_ONES_MASK,
                esize=rng.randrange(4))
        p.exec_op(start, op, start + 7, bus=1)
        p.step_at(start)[1].result.held = True
        p.step_at(start)[1].result.held_cycle = at
        index, _ = p.step_at(start + 5)
        number = p.command(write, address, rng.getrandbits(64), step=index, hold_cycles=hold)
        p.idle(40 - (p.now - start))
        p.barrier(wait_done=number)
    p.readback()
    return p.case


def build_errors(seed):
    p = Planner("errors", seed)
    p.init_registers()
    rng = p.rng
    orphans = [100, 102, 104, 106, 108, 110]
    watched = [112, 114, 116, 118, 113, 115, 117, 119]
    mask_watched = [30, 31, 32, 33]
    traffic = default_traffic(rng, {KIND_VEC: 50, KIND_VCMP: 15, KIND_LOAD: 20, KIND_MASK: 15},
                              exclude=set(orphans) | set(watched), mask_exclude=set(mask_watched))

    def read_errors():
        p.debug_now(0, mask_address(127))

    def clear_errors():
        p.debug_now(1, mask_address(127), rng.getrandbits(64))

    def traffic_for(count):
        for _ in range(count):
            p.fill(p.now, traffic)

    def vector(kind, dst, pg=None, **fields):
        cycle = p.now
        sources = [p.pick_vector(cycle, traffic.reads) for _ in range(3)]
        op = Op(kind, src_a=sources[0], src_b=sources[1], src_c=sources[2],
                pg=p.pick_mask(cycle, traffic.masks) if pg is None else pg, esize=rng.randrange(4),
                zeroing=rng.randrange(2), dst=dst)
        for name, value in fields.items():
            setattr(op, name, value)
        return op

    def dropped(op, slot):
        op.slot = slot
        p.place(p.now, op)

    def quiet_slots(slots, load=False):
        table = p.load_intervals if load else p.exec_intervals
        while not all(p.slot_free(table, s, p.now, p.now + 1) for s in slots):
            p.idle(1)

    # both result buses granted: the two slots stay untouched until the rst_n at the end
    traffic_for(20)
    quiet_slots([1, 2])
    cycle = p.now
    p.exec_op(cycle, vector(KIND_VEC, orphans[0]), None, slot=1, orphan=True)
    p.exec_op(cycle + 1, vector(KIND_VEC, orphans[1]), None, slot=2, orphan=True)
    p.stray_result(cycle + 9, 3, 1, 2)
    read_errors()
    clear_errors()
    read_errors()

    # an issue on a slot in flight, of each kind that takes a slot, and two that must not count
    traffic_for(10)
    quiet_slots([3, 4])
    quiet_slots([5], load=True)
    cycle = p.now
    p.exec_op(cycle, vector(KIND_VEC, watched[0]), cycle + 15, slot=3)
    p.exec_op(cycle + 1, vector(KIND_VCMP, 0, pd=mask_watched[0]), cycle + 16, slot=4)
    p.load_op(cycle + 2, vector(KIND_LOAD, watched[4]), cycle + 14, slot=5)
    dropped(vector(KIND_VEC, watched[1], zeroing=1), 3)
    dropped(vector(KIND_VCMP, 0, pd=mask_watched[1]), 4)
    dropped(vector(KIND_LOAD, watched[5]), 5)
    p.mask_op(p.now, Op(KIND_MASK, pn=1, pm=2, pg=0, pd=mask_watched[2], mask_op=4, slot=3))
    quiet_slots([3], load=True)
    p.load_op(p.now, vector(KIND_LOAD, watched[6]), free_after(p.load_busy, p.now + 7), slot=3)
    while p.now < cycle + 17:
        p.fill(p.now, traffic)
    read_errors()
    clear_errors()

    # a load to an even register, a vector operation to an odd one, and their orphaned returns
    quiet_slots([6], load=True)
    quiet_slots([7])
    cycle = p.now
    dropped(vector(KIND_LOAD, watched[2]), 6)
    dropped(vector(KIND_VEC, watched[7]), 7)
    p.stray_load(cycle + 7, 6)
    p.stray_result(cycle + 8, 2, rng.randrange(16), 7)
    read_errors()
    clear_errors()

    # every reserved mask operation, and a register that it must not write
    for code in range(MOP_PTEST + 1, 16):
        p.mask_op(p.now, Op(KIND_MASK, pn=1, pm=2, pg=0, pd=mask_watched[3], mask_op=code))
    traffic_for(4)
    cycle = p.now
    p.exec_op(cycle, vector(KIND_VCMP, 0, pg=mask_watched[3], esize=0, pd=63), free_after(p.result_busy, cycle + 6))
    read_errors()
    clear_errors()

    # returns on free slots, and mask registers 40 to 63, are not errors
    traffic_for(6)
    quiet_slots([12, 13])
    quiet_slots([12], load=True)
    cycle = p.now
    p.stray_result(cycle + 2, 1, 12, 0)
    p.stray_result(cycle + 3, 2, 0, 13)
    p.stray_load(cycle + 4, 12)
    p.mask_op(cycle, Op(KIND_MASK, pn=1, pm=2, pg=0, pd=50, mask_op=2))
    p.mask_op(cycle + 1, Op(KIND_MASK, pn=50, pm=41, pg=0, pd=mask_watched[2], mask_op=2))
    p.exec_op(cycle + 5, vector(KIND_VCMP, 0, pg=45, pd=60), free_after(p.result_busy, cycle + 10))
    p.debug_now(1, mask_address(50), rng.getrandbits(64))
    p.debug_now(0, mask_address(50))
    p.debug_now(0, mask_address(100))
    p.debug_now(1, mask_address(80), rng.getrandbits(64))
    read_errors()

    # a stray return on the slot of a return one or two cycles earlier, whose register an operation
    # issued in the cycle before that return reads
    for kind, gap, bus, grant in ((KIND_VEC, 1, 0, 1), (KIND_VEC, 1, 1, 2), (KIND_VEC, 1, 0, 2), (KIND_VEC, 1, 1, 1),
                                  (KIND_VEC, 2, 0, 1), (KIND_VEC, 2, 1, 2), (KIND_LOAD, 1, 0, 0)):
        p.drain()
        cycle = p.now
        written = 10 if kind == KIND_VEC else 11
        sources = [p.pick_vector(cycle, traffic.reads) for _ in range(3)]
        op = Op(kind, src_a=sources[0], src_b=sources[1], src_c=sources[2], dst=written, pg=ALL_ONES_MASK,
                esize=rng.randrange(4))
        arrival = cycle + 6
        if kind == KIND_VEC:
            p.exec_op(cycle, op, arrival, bus=bus)
        else:
            p.load_op(cycle, op, arrival)
        reader = Op(KIND_VEC, src_a=written, src_b=written, src_c=written, pg=ALL_ONES_MASK, esize=0,
                    dst=rng.choice([r for r in traffic.evens if not p.vector_pending(r, arrival)]))
        p.exec_op(arrival - 1, reader, arrival + 6)
        if kind == KIND_VEC:
            p.stray_result(arrival + gap, grant, op.slot if grant == 1 else rng.randrange(16),
                           op.slot if grant == 2 else rng.randrange(16))
        else:
            p.stray_load(arrival + gap, op.slot)

    # both buses granted in a reader's C1 on the slot of the register that it reads, whose own result
    # then reaches the pins in the reader's C2: the slot stays in flight, so the reader takes it
    for bus in (0, 1):
        p.drain()
        cycle = p.now
        sources = [p.pick_vector(cycle, traffic.reads) for _ in range(3)]
        op = Op(KIND_VEC, src_a=sources[0], src_b=sources[1], src_c=sources[2], dst=10, pg=ALL_ONES_MASK,
                esize=rng.randrange(4))
        p.exec_op(cycle, op, cycle + 8, bus=bus)
        reader = Op(KIND_VEC, src_a=10, src_b=10, src_c=10, pg=ALL_ONES_MASK, esize=0,
                    dst=rng.choice([r for r in traffic.evens if not p.vector_pending(r, cycle + 8)]))
        p.exec_op(cycle + 6, reader, cycle + 12)
        p.stray_result(cycle + 7, 3, op.slot, op.slot)
    read_errors()

    # several errors in one cycle, and one issue that breaks two rules
    quiet_slots([8, 9, 10, 11])
    quiet_slots([12], load=True)
    cycle = p.now
    p.exec_op(cycle, vector(KIND_VEC, orphans[2]), None, slot=8, orphan=True)
    p.exec_op(cycle + 1, vector(KIND_VEC, orphans[3]), None, slot=9, orphan=True)
    p.exec_op(cycle + 2, vector(KIND_VEC, orphans[4]), None, slot=11, orphan=True)
    p.load_op(cycle + 3, vector(KIND_LOAD, 121), None, slot=12, orphan=True)
    p.idle(4)
    p.stray_result(p.now, 3, 8, 9)
    dropped(vector(KIND_VEC, 61), 10)
    dropped(vector(KIND_VEC, 63), 11)
    dropped(vector(KIND_LOAD, 62), 12)
    read_errors()
    clear_errors()

    # the count saturates
    p.drain()
    p.repeated(vector(KIND_VEC, 65, slot=11), 32768)
    p.repeated(vector(KIND_VEC, 67, slot=11), 3)
    read_errors()
    clear_errors()
    read_errors()

    # rst_n clears the error register and every slot
    p.mask_op(p.now, Op(KIND_MASK, pn=1, pm=2, pg=0, pd=40, mask_op=9))
    p.idle(10)
    reset_at = p.now
    index, step = p.step_at(reset_at)
    step.core_reset = 12
    p.idle(20)
    p.forget_orphans(reset_at)
    read_errors()
    cycle = p.now
    for offset, slot in enumerate([1, 2, 8, 9, 11]):
        p.exec_op(cycle + offset, vector(KIND_VEC, 2 * rng.randrange(40)), free_after(p.result_busy, cycle + offset + 6),
                  slot=slot)
    p.load_op(cycle + 5, vector(KIND_LOAD, 123), free_after(p.load_busy, cycle + 11), slot=12)
    read_errors()
    traffic.reads = list(range(VREGS))
    traffic_for(40)
    p.readback()
    return p.case


def build_latency(seed):
    p = Planner("latency", seed)
    p.init_registers()
    rng = p.rng
    traffic = default_traffic(rng, {KIND_VEC: 80, KIND_VCMP: 20})
    for period in (16, 15):
        base = p.now
        destinations = {}
        for number in range(14 * period):
            cycle = base + number
            kind = KIND_VCMP if rng.random() < 0.2 else KIND_VEC
            sources = [p.pick_vector(cycle, traffic.reads, 0.7) for _ in range(3)]
            if destinations.get(number - 13) is not None and rng.random() < 0.6:
                # the producer issued 13 cycles earlier reaches the pins in this operation's C2
                sources[rng.randrange(3)] = destinations[number - 13]
            op = Op(kind, src_a=sources[0], src_b=sources[1], src_c=sources[2],
                    pg=p.pick_mask(cycle, traffic.masks), esize=rng.randrange(4), zeroing=rng.randrange(2))
            if kind == KIND_VEC:
                op.dst = rng.choice([r for r in traffic.evens if not p.vector_pending(r, cycle + 1)])
            else:
                op.pd = rng.choice([m for m in traffic.mask_targets if p.mask_readable(m, cycle)])
                op.dst = rng.randrange(VREGS)
            p.exec_op(cycle, op, cycle + 15, slot=number % period, bus=number % 2)
            destinations[number] = op.dst if kind == KIND_VEC else None
        p.drain()
    p.readback()
    return p.case


def build_r0_c2(seed):
    p = Planner("r0_c2", seed)
    p.init_registers()
    traffic, evens, odds, masks, constants, constant_masks = episode_pools(p.rng)
    runner = EpisodeRunner(p, traffic, evens, odds, masks, constants, constant_masks)
    episodes = []
    for _ in range(4):
        for reader in vector_readers():
            episodes.append(Episode("vec", -2, reader))
        for reader in vector_readers():
            episodes.append(Episode("load", -1, reader))
        for reader in mask_readers():
            episodes.append(Episode("cmp", 1, reader))
    for _ in range(8):
        chain = Episode("vec", -2, p.rng.choice(["0a", "0b", "0c"]))
        chain.chain = 5
        episodes.append(chain)
    p.rng.shuffle(episodes)
    runner.run(episodes, spacing=2)
    p.readback()
    return p.case


def build_resets(seed):
    p = Planner("resets", seed)
    rng = p.rng
    vector_targets = list(range(10, 18))
    mask_targets = [12, 13, 14, 15]
    first = Op(KIND_VEC, src_a=5, src_b=6, src_c=7, dst=100, pg=40, esize=0, zeroing=1)
    p.init_registers(first_op=first)
    traffic = default_traffic(rng, {KIND_VEC: 45, KIND_VCMP: 15, KIND_LOAD: 20, KIND_MASK: 20},
                              exclude=set(vector_targets), mask_exclude=set(mask_targets))

    def address_of(number):
        if number % 4 == 3:
            return mask_address(mask_targets[number % len(mask_targets)])
        return vector_address(vector_targets[number % len(vector_targets)], rng.randrange(8))

    # rst_n alone in traffic, with an issue in its first cycle on a slot that was in flight
    for _ in range(80):
        p.fill(p.now, traffic)
    p.mask_op(p.now, Op(KIND_MASK, pn=1, pm=2, pg=0, pd=40, mask_op=11))
    reset_at = p.now + 30
    reused = None
    while p.now < reset_at:
        if p.now == reset_at - 6 and reused is None:
            cycle = p.now
            slot = p.free_slot(p.exec_intervals, cycle, reset_at + 5)
            if slot is not None and reset_at + 5 not in p.result_busy:
                op = Op(KIND_VEC, src_a=p.pick_vector(cycle, traffic.reads), src_b=p.pick_vector(cycle, traffic.reads),
                        src_c=p.pick_vector(cycle, traffic.reads), pg=0, dst=2 * rng.randrange(5, 40))
                p.exec_op(cycle, op, reset_at + 5, slot=slot)
                reused = slot
                continue
        p.fill(p.now, traffic)
    index, step = p.step_at(reset_at)
    step.core_reset = 12
    while p.now < reset_at + 12:
        p.fill(p.now, traffic)
    cycle = p.now
    if reused is not None:
        op = Op(KIND_VEC, src_a=p.pick_vector(cycle, traffic.reads), src_b=p.pick_vector(cycle, traffic.reads),
                src_c=p.pick_vector(cycle, traffic.reads), pg=0, zeroing=1, dst=2 * rng.randrange(5, 40))
        ret = cycle + 6
        while ret in p.result_busy:
            ret += 1
        p.exec_op(cycle, op, ret, slot=reused)
    for _ in range(60):
        p.fill(p.now, traffic)
    p.debug_now(0, mask_address(127))

    # rst_n in each cycle of a debug read and of a debug write
    number = 0
    for write in (0, 1):
        for offset in range(40):
            address = address_of(number)
            number += 1
            p.drain()
            index, _ = p.step_at(p.now)
            command = p.command(write, address, rng.getrandbits(64), step=index, reset_domain=RESET_CORE,
                                reset_offset=offset, reset_length=12, hold_extra=offset % 3)
            step_index, cycle = p.barrier(wait_reset=command)
            first_after_reset(p, traffic, cycle, [KIND_VEC, KIND_VCMP, KIND_MASK, KIND_LOAD][offset % 4])
            p.idle(8)
            p.barrier(wait_done=command)
            follow = address if write else address_of(number + 1)
            p.debug_now(0, follow)

    # dbg_rst_n in each cycle of a transfer, each followed by a request in its first cycle
    for write in (0, 1):
        for offset in range(10):
            address = address_of(number)
            number += 1
            p.drain()
            index, _ = p.step_at(p.now)
            p.command(write, address, rng.getrandbits(64), step=index, reset_domain=RESET_DEBUG,
                      reset_offset=offset, reset_length=2)
            if write:
                p.command(0, address)
                last = p.command(1, address, rng.getrandbits(64))
            else:
                last = p.command(0, address_of(number + 1))
            p.barrier(wait_done=last)

    # dbg_rst_n while the core side waits: an operation in every other cycle keeps C1 or C2 taken, so the
    # mask write can't be made and must be abandoned, and iss_hold must fall
    p.drain()
    start = p.now
    index, _ = p.step_at(start)
    target = mask_targets[0]
    p.command(1, mask_address(target), rng.getrandbits(64), step=index, hold_extra=3, in_traffic=True,
              reset_domain=RESET_DEBUG, reset_offset=8, reset_length=2)
    for count in range(70):
        cycle = start + 2 * count
        sources = [p.pick_vector(cycle, traffic.reads) for _ in range(3)]
        op = Op(KIND_VEC, src_a=sources[0], src_b=sources[1], src_c=sources[2], pg=p.pick_mask(cycle, traffic.masks),
                esize=rng.randrange(4), dst=rng.choice([r for r in traffic.evens if not p.vector_pending(r, cycle + 1)]))
        p.exec_op(cycle, op, cycle + 5)
    p.debug_now(0, mask_address(target))
    p.debug_now(1, mask_address(target), rng.getrandbits(64))

    # both resets together in traffic with a debug read in flight
    traffic.safe_mask_writes = True
    for _ in range(60):
        p.fill(p.now, traffic)
    reset_at = p.now + 14
    while p.now < reset_at + 12:
        cycle = p.now
        if cycle == reset_at - 10:
            index, _ = p.step_at(cycle)
            p.command(0, address_of(1), step=index, hold_extra=3, in_traffic=True)
            p.command(0, address_of(2), hold_extra=3, in_traffic=True)
        p.fill(cycle, traffic)
        if cycle == reset_at - 6:
            p.step_at(cycle)[1].debug_reset = 2
        if cycle == reset_at:
            p.step_at(cycle)[1].core_reset = 12
    for _ in range(80):
        p.fill(p.now, traffic)
    p.drain()
    p.barrier(wait_done=len(p.case.commands) - 1)

    first_cycle_of_reset(p, traffic, vector_targets, mask_targets)

    # rst_n alone in traffic, with a debug request raised in each cycle from the reset's first cycle
    # to two cycles after its end, and an issue in the first cycle after the reset
    for offset in range(-12, 3):
        for _ in range(10):
            p.fill(p.now, traffic)
        reset_at = p.now + 10
        trigger = reset_at + 12 + offset
        command = -1
        while p.now < reset_at + 16:
            cycle = p.now
            if cycle == trigger:
                index, _ = p.step_at(cycle)
                command = p.command(offset % 2, address_of(number), rng.getrandbits(64), step=index, hold_extra=3,
                                    in_traffic=True)
                number += 1
            p.fill(cycle, traffic)
            if cycle == reset_at:
                p.step_at(cycle)[1].core_reset = 12
        p.drain()
        p.barrier(wait_done=command)

    # dbg_rst_n alone in each dbg_clk cycle of a transfer in traffic, with the next request raised in the
    # first dbg_clk cycle after it. Dense traffic issues in every clk cycle, so that the access waits and
    # the issue stream runs through the reset; sparse traffic leaves the access free cycles.
    for offset in range(11):
        for dense in (True, False):
            for _ in range(10):
                p.fill(p.now, traffic)
            index, _ = p.step_at(p.now)
            address = address_of(number)
            number += 1
            write = offset % 2
            p.command(write, address, rng.getrandbits(64), step=index, hold_extra=3, in_traffic=True,
                      reset_domain=RESET_DEBUG, reset_offset=offset, reset_length=2)
            if write:
                p.command(0, address, hold_extra=3, in_traffic=True)
                last = p.command(1, address, rng.getrandbits(64), hold_extra=3, in_traffic=True)
            else:
                last = p.command(0, address_of(number), hold_extra=3, in_traffic=True)
            for _ in range(30 if dense else 15):
                p.fill(p.now, traffic)
                if not dense:
                    p.idle(1)
            p.drain()
            p.barrier(wait_done=last)
    p.readback()
    return p.case


def first_cycle_of_reset(p, traffic, vector_targets, mask_targets):
    """A result, a load and an issue in the first cycle of rst_n, all of which the block must ignore."""
    rng = p.rng
    evens = [r for r in vector_targets if r % 2 == 0]
    odds = [r for r in vector_targets if r % 2 == 1]
    kinds = [KIND_MASK, KIND_VEC, KIND_LOAD, KIND_VCMP]
    for round_number in range(4):
        p.drain()
        even = evens[round_number % len(evens)]
        odd = odds[round_number % len(odds)]
        mask = mask_targets[round_number % len(mask_targets)]
        start = p.now
        reset_at = start + 40

        # keep the reset's first cycle free for the returns placed below
        p.result_busy.add(reset_at)
        p.load_busy.add(reset_at)

        # write known values
        sources = [p.pick_vector(start, traffic.reads) for _ in range(3)]
        p.exec_op(start, Op(KIND_VEC, src_a=sources[0], src_b=sources[1], src_c=sources[2], dst=even,
                            pg=ALL_ONES_MASK, esize=0), start + 5)
        p.load_op(start + 1, Op(KIND_LOAD, src_c=p.pick_vector(start + 1, traffic.reads), dst=odd,
                                pg=ALL_ONES_MASK, esize=0), start + 6)
        sources = [p.pick_vector(start + 2, traffic.reads) for _ in range(3)]
        p.exec_op(start + 2, Op(KIND_VCMP, src_a=sources[0], src_b=sources[1], src_c=sources[2], pd=mask,
                                pg=ALL_ONES_MASK, esize=0, zeroing=1), start + 7)

        # place traffic, the returns that rst_n must drop, and the reset
        while p.now < reset_at + 12:
            cycle = p.now
            if cycle == reset_at - 7:
                p.load_busy.discard(reset_at)
                op = Op(KIND_LOAD, src_c=p.pick_vector(cycle, traffic.reads), dst=odd, pg=ALL_ONES_MASK,
                        esize=rng.randrange(4))
                p.load_op(cycle, op, reset_at)
            elif cycle == reset_at - 6:
                p.result_busy.discard(reset_at)
                sources = [p.pick_vector(cycle, traffic.reads) for _ in range(3)]
                op = Op(KIND_VEC, src_a=sources[0], src_b=sources[1], src_c=sources[2], dst=even,
                        pg=ALL_ONES_MASK, esize=rng.randrange(4))
                p.exec_op(cycle, op, reset_at)
            elif cycle == reset_at:
                ignored_issue(p, traffic, cycle, kinds[round_number % 4], even, odd, mask)
                p.step_at(cycle)[1].core_reset = 12
            else:
                p.fill(cycle, traffic)

        # read the three registers in the first issue after the reset
        cycle = p.now
        ret = free_after(p.result_busy, cycle + 5)
        reader = Op(KIND_VCMP, src_a=even, src_b=odd, src_c=p.pick_vector(cycle, traffic.reads), pg=mask, esize=0,
                    pd=63)
        p.exec_op(cycle, reader, ret)
        for _ in range(20):
            p.fill(p.now, traffic)


def ignored_issue(p, traffic, cycle, kind, even, odd, mask):
    """An issue in the first cycle of rst_n that would change one of the registers if it were taken."""
    rng = p.rng
    sources = [p.pick_vector(cycle, traffic.reads) for _ in range(3)]
    if kind == KIND_MASK:
        op = Op(KIND_MASK, pn=p.pick_mask(cycle, traffic.masks), pm=p.pick_mask(cycle, traffic.masks),
                pg=ALL_ONES_MASK, pd=mask, mask_op=rng.randrange(8))
        p.mask_op(cycle, op)
        return
    op = Op(kind, src_a=sources[0], src_b=sources[1], src_c=sources[2], pg=ALL_ONES_MASK, esize=0, zeroing=1)
    ret = free_after(p.result_busy if kind != KIND_LOAD else p.load_busy, cycle + 6)
    if kind == KIND_LOAD:
        op.dst = odd
        p.load_op(cycle, op, ret)
    elif kind == KIND_VEC:
        op.dst = even
        p.exec_op(cycle, op, ret)
    else:
        op.pd = mask
        p.exec_op(cycle, op, ret)


def build_reset_cross(seed):
    p = Planner("reset_cross", seed)
    rng = p.rng
    p.case.transfer_cover = True
    vector_targets = list(range(20, 28))
    mask_targets = [20, 21, 22, 23]
    first = Op(KIND_VEC, src_a=9, src_b=10, src_c=11, dst=102, pg=41, esize=0, zeroing=1)
    p.init_registers(first_op=first)
    traffic = default_traffic(rng, {KIND_VEC: 45, KIND_VCMP: 15, KIND_LOAD: 20, KIND_MASK: 20},
                              exclude=set(vector_targets), mask_exclude=set(mask_targets))
    kinds = [KIND_VEC, KIND_VCMP, KIND_MASK, KIND_LOAD]

    def address_of(number):
        if number % 4 == 3:
            return mask_address(mask_targets[number % len(mask_targets)])
        return vector_address(vector_targets[number % len(vector_targets)], rng.randrange(8))

    # undisturbed reads and writes give the length of a transfer
    number = 0
    for write in (0, 1, 0, 1):
        p.debug_now(write, address_of(number), rng.getrandbits(64))
        number += 1

    # both resets in traffic, dbg_rst_n leading rst_n by 1 to 6 cycles, with a debug read in flight
    traffic.safe_mask_writes = True
    for lead in range(1, 7):
        for _ in range(40):
            p.fill(p.now, traffic)
        reset_at = p.now + 40
        request_at = reset_at - rng.randrange(4, 36)
        while p.now < reset_at + 12:
            cycle = p.now
            if cycle == request_at:
                index, _ = p.step_at(cycle)
                p.command(0, address_of(number), step=index, hold_extra=3, in_traffic=True)
                p.command(0, address_of(number + 1), hold_extra=3, in_traffic=True)
                number += 2
            p.fill(cycle, traffic)
            if cycle == reset_at - lead:
                p.step_at(cycle)[1].debug_reset = 2
            if cycle == reset_at:
                p.step_at(cycle)[1].core_reset = 12
        for _ in range(40):
            p.fill(p.now, traffic)
    traffic.safe_mask_writes = False

    # both resets at their minimum lengths in each cycle of a read and of a write: dbg_rst_n falls
    # in dbg_clk cycle `offset` of the transfer, rst_n from two clk edges before it to four after
    for write in (0, 1):
        for offset in range(11):
            for skew in range(-2, 5):
                address = address_of(number)
                number += 1
                p.drain()
                index, _ = p.step_at(p.now)
                command = p.command(write, address, rng.getrandbits(64), step=index, reset_domain=RESET_BOTH,
                                    reset_offset=offset, reset_length=12, debug_length=2, reset_skew=skew)
                if write:
                    p.command(0, address)
                    last = p.command(1, address, rng.getrandbits(64))
                else:
                    last = p.command(0, address_of(number + 1))
                step_index, cycle = p.barrier(wait_reset=command)
                first_after_reset(p, traffic, cycle, kinds[(offset + skew) % 4])
                p.idle(8)
                p.barrier(wait_done=last)

    # each reset alone at its minimum length in each cycle of a read and of a write
    for write in (0, 1):
        for offset in range(48):
            address = address_of(number)
            number += 1
            p.drain()
            index, _ = p.step_at(p.now)
            command = p.command(write, address, rng.getrandbits(64), step=index, reset_domain=RESET_CORE,
                                reset_offset=offset, reset_length=12, reset_anchor=1, hold_extra=offset % 3)
            step_index, cycle = p.barrier(wait_reset=command)
            first_after_reset(p, traffic, cycle, kinds[offset % 4])
            p.idle(8)
            p.barrier(wait_done=command)
            p.debug_now(0, address if write else address_of(number + 1))
    for write in (0, 1):
        for offset in range(11):
            address = address_of(number)
            number += 1
            p.drain()
            index, _ = p.step_at(p.now)
            p.command(write, address, rng.getrandbits(64), step=index, reset_domain=RESET_DEBUG,
                      reset_offset=offset, reset_length=2)
            if write:
                p.command(0, address)
                last = p.command(1, address, rng.getrandbits(64))
            else:
                last = p.command(0, address_of(number + 1))
            p.barrier(wait_done=last)

    p.readback()
    return p.case


def first_after_reset(p, traffic, cycle, kind):
    """An issue in the first cycle after a rst_n, and an operation that reads what it wrote."""
    rng = p.rng
    sources = [p.pick_vector(cycle, traffic.reads) for _ in range(3)]
    op = Op(kind, src_a=sources[0], src_b=sources[1], src_c=sources[2], pg=p.pick_mask(cycle, traffic.masks),
            esize=rng.randrange(4), zeroing=rng.randrange(2))
    if kind == KIND_VEC:
        op.dst = rng.choice(traffic.evens)
        p.exec_op(cycle, op, cycle + 5)
    elif kind == KIND_LOAD:
        op.dst = rng.choice(traffic.odds)
        p.load_op(cycle, op, cycle + 5)
    elif kind == KIND_VCMP:
        op.pd = rng.choice([m for m in traffic.mask_targets if p.mask_readable(m, cycle)])
        p.exec_op(cycle, op, cycle + 5)
    else:
        op.pn = p.pick_mask(cycle, traffic.masks)
        op.pm = p.pick_mask(cycle, traffic.masks)
        op.pd = rng.choice(traffic.mask_targets)
        op.mask_op = rng.randrange(MOP_PTEST)
        p.mask_op(cycle, op)
    check = cycle + 7
    reader = Op(KIND_VCMP, src_a=p.pick_vector(check, traffic.reads), src_b=p.pick_vector(check, traffic.reads),
                src_c=p.pick_vector(check, traffic.reads), pg=ALL_ONES_MASK, esize=0, pd=63)
    if kind in (KIND_VEC, KIND_LOAD):
        reader.src_a = op.dst
    else:
        reader.pg = op.pd
    p.exec_op(check, reader, check + 5)


BUILDERS = {
    "workload": build_workload,
    "bypass": build_bypass,
    "merge": build_merge,
    "mask": build_mask,
    "debug": build_debug,
    "errors": build_errors,
    "latency": build_latency,
    "r0_c2": build_r0_c2,
    "resets": build_resets,
    "reset_cross": build_reset_cross,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench cases into tests/cases.")
    parser.add_argument("--seed", type=int, default=2027)
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    total = 0
    for number, name in enumerate(RUNS):
        if args.only and name not in args.only:
            continue
        case = BUILDERS[name](args.seed * 100 + number)
        model = Model(case).run()
        path, words = write_case(case, model, args.out)
        size = os.path.getsize(path)
        total += size
        print(f"{name:10s} {len(case.steps):6d} steps {len(model.vector_expects):5d} bundles "
              f"{len(model.mask_expects):5d} mask results {len(case.commands):4d} debug commands "
              f"{size / 1024:8.1f} KiB", flush=True)
    print(f"total {total / 1024:.1f} KiB")


if __name__ == "__main__":
    main()
