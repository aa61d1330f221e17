Design review
=============

The plan was reviewed before design work, by reading it against the requirements and working
concrete cases through it. A second reading added four cases (R1 to R4). Each finding below is
fixed in the specification, and each has the test or run that covers it, with its result. Bench
runs are named by their ``+test`` argument in the top-level testbench, and their results are those
of run R33, which ran the bench, coverage and mutants on the current RTL. Layout results come
from the sign-off runs of the routed levels (R16 lane, R17 mask, R18 top).

========= ======== ============================================================ ============================================================ ==============================================
Finding   Severity Failing case                                                 Fix                                                          Covered by, with its result
========= ======== ============================================================ ============================================================ ==============================================
DR1       serious  With 8 slots held until the write, a slot is held 5+n+D      16 slots, each free from the cycle after its grant. A set    bench ``latency`` (n = 10 at one issue a
                   cycles, so issue stalls every 9 cycles or worse (0.89 to     and a clear of a valid bit on one edge keep the set. A       cycle, reuse on the cycle after the grant
                   0.62 operations a cycle).                                    lane's merge state has 16 entries.                           and in the grant cycle) and ``workload``:
                                                                                                                                             pass, 1.000 operations a cycle (R33)
DR2       serious  A debug write meets the write of entry D-3 on the bank's     A debug write takes the port only when entry D-3 is empty;   bench ``debug`` (reads and writes under full
                   port, a debug read returns undefined data in its row's       a read waits until no stage up to D-3 holds the register;    traffic, results and loads in every cycle
                   write cycle, and loads starve the port.                      ``iss_hold`` stops operations and loads.                     around the access): pass (R33). With a
                                                                                                                                             result or load of another register at the
                                                                                                                                             pins in the deciding cycle, ``iss_hold``
                                                                                                                                             lasts exactly 2 cycles, 3 with an issue
                                                                                                                                             beside it, and 9 for a write and 7 for a
                                                                                                                                             read of that register itself;
                                                                                                                                             ``make read-cancel`` and ``write-cancel``
                                                                                                                                             (``tb/vrf_cancel_tb.sv``): pass (R30)
DR3       serious  A core reset after the acknowledge serves the held request   The debug side owns the transfer and ignores an acknowledge  bench ``resets`` and ``reset_cross`` (see
                   again, and the host takes that acknowledge for its next      with no request outstanding. ``rst_n`` lasts 12 cycles.      below): ``rst_n`` alone in each cycle of a
                   request.                                                                                                                  read and of a write, and with ``dbg_rst_n``,
                                                                                                                                             each followed by an issue in the first cycle
                                                                                                                                             after; ``rst_n`` alone in traffic with a
                                                                                                                                             request raised in each cycle from its first
                                                                                                                                             to two after its end: pass (R33)
DR4       serious  During a debug reset the core still sees the request and     The core copies the fields when the request rises and        bench ``resets`` and ``reset_cross``:
                   writes register 0, or its late acknowledge answers the       abandons an access not yet made. ``dbg_rst_n`` lasts 2       ``dbg_rst_n`` alone in each cycle of a
                   next request.                                                ``dbg_clk`` cycles, and a new request waits for the old      transfer and with ``rst_n``, a request in
                                                                                acknowledge to drop.                                         the first cycle after, also in traffic, every
                                                                                                                                             register read back at the end: pass (R33)
DR5       serious  With 0.6% of drop in the partitions and 1.4% in the top,     0.4% to each partition, 1.6% to the top, bump sites on M9    ``signoff run`` power and ir at every level:
                   the top alone reads 1.7 to 2.5%.                             35 to 40 um apart on each rail, strap widths from the        mask passes (R17); lane 0.78% on VDD (R16)
                                                                                current.                                                     and top 3.17% on VSS (R18) are open. Power
                                                                                                                                             is taken over the workload's window of
                                                                                                                                             sustained issue since R33, not yet on a
                                                                                                                                             layout
DR6       serious  Merge-now select: slot lookup at the south pins and a tag    Slot-match vectors per source registered in C1; only the     bench ``r0_c2``: pass (R33); top sign-off at
                   compare in the north strip need about 570 ps against 546.    pin slot's decode and an AND-OR remain behind the pins.      SS from ``result0_slot`` into ``sel_now_b``:
                                                                                                                                             -79.1 ps without ECO repair (R18, open)
DR7       minor    The throughput figure reads 1.001 without a bubble and       Count bundles and mask operations over (last - first + 1)    ``FIGURE ops_per_cycle`` of ``workload``,
                   1.000 with one lost cycle.                                   cycles.                                                      held by the goal ``bench_ops_per_cycle``:
                                                                                                                                             1.000 over 1,024 completions (R33)
DR8       minor    Protocol errors corrupt unnamed registers.                   Such issues and results are dropped and counted in a sticky  bench ``errors``, with the error register
                                                                                error register. Mask numbers are decoded on all bits.        read through the debug port: pass (R33)
DR9       minor    About 326 macro input nets a lane are 25 ps short of the     Hold buffers are carried in the lane's budget and repaired   hold at FF in the lane's ``signoff run``:
                   macro's 50 ps hold at FF.                                    at the net roots beside the macros.                          -18.5 ps on a route with violations (R16,
                                                                                                                                             open)
DR10      minor    West and east die pins were on vertical layers.              West and east pins on M4 and M6.                             the floorplan check (``make check-plan``):
                                                                                                                                             all 3,705 top and 882 lane ports on their
                                                                                                                                             planned edges and layers (R18 and R16
                                                                                                                                             placements, checked again in R26)
DR11      minor    A vector operation issued the cycle after the mask           The mask partition forwards its C2 write into every read     bench ``mask``: pass (R33)
                   operation that writes its governing mask reads Pg while      port, Pg included.
                   Pd is computed.
DR12      minor    Pin budgets were overstated by the port driver and the       Figures corrected; issue and load inputs go straight into    top sign-off at SS: issue inputs +226.4 ps,
                   capture flop's setup.                                        registers beside their pins.                                 load data and valid +34.4 ps; ``load_slot``
                                                                                                                                             into the debug write's cancel register
                                                                                                                                             -56.2 ps without ECO repair (R18, open)
R1        serious  A masked load overwrites the bytes it should keep, because   A load is issued with a load slot, keeps its byte enables    bench ``merge`` (masked and zeroing loads
                   nothing on the load path has its mask or old destination.    and kept bytes in the lane's load merge state, and is        at every element size): pass (R33)
                                                                                merged before load entry 0. ``load_slot`` replaces
                                                                                ``load_tag``.
R2        serious  No execution result can reach a mask register, so a          A vector compare (kind 3) names a mask destination.          bench ``mask`` and ``merge``: pass (R33)
                   governing mask can't depend on vector data.                  Bits [63:0] of its result are merged into it through a
                                                                                second write port. A mask operation wins a collision.
R3        serious  A debug write meets an operand read of the same row, or is   A vector write also waits until no operation is in C1 and    bench ``debug``: pass (R33)
                   overwritten a cycle later by an older result in the          no stage up to the last bypass entry holds the register.
                   bypass.
R4        minor    It is not defined whether an issue during ``iss_hold`` is    ``iss_hold`` never rejects an issue. The scheduler stops     bench ``debug`` (issues in each of the
                   accepted.                                                    within two cycles, and later issues are accepted and only    first cycles of the hold): pass (R33)
                                                                                delay the access.
========= ======== ============================================================ ============================================================ ==============================================

Note that the cycle-after-grant rule of DR1 is the scheduler's. The block also accepts an issue
on a slot in the grant cycle itself, which is where the set and the clear meet.

Reset runs
----------

DR3 and DR4 are covered by two bench runs and a four-state check:

============================== ===================================================================================
Run                            What it does
============================== ===================================================================================
``resets``                     ``rst_n`` alone in traffic, with an issue in its first cycle on a slot that was in
                               flight. ``rst_n`` alone at 40 offsets from the request of a read and of a write,
                               ``dbg_rst_n`` alone at 10, each followed by an access in the first cycle after.
                               ``dbg_rst_n`` while the core waits in traffic, and both resets together in traffic.
                               A result, a load and an issue in the first cycle of ``rst_n``, none of which may
                               be taken. ``rst_n`` alone in traffic with a request raised in each cycle from its
                               first to two after its end, and ``dbg_rst_n`` alone in traffic in each ``dbg_clk``
                               cycle 0 to 10 of a transfer with the next request in its first cycle after. The
                               top's bench runs it from a random start.
``reset_cross``                Both resets at their minimum lengths in each cycle of a read and of a write:
                               ``dbg_rst_n`` falls in ``dbg_clk`` cycle 0 to 10 of the transfer, and ``rst_n``
                               from two ``clk`` edges before it to four after, so that ``dbg_rst_n`` still sees
                               its two edges first. ``rst_n`` alone in ``clk`` cycles 0 to 47 and ``dbg_rst_n``
                               alone in ``dbg_clk`` cycles 0 to 10. Both together in traffic, ``dbg_rst_n`` 1 to
                               6 cycles ahead. It runs twice, from a random start and from all ones.
``tb/run_xcheck.sh``           Icarus, four-state: each control output known from the third ``clk`` edge and
                               the first ``dbg_clk`` edge of power-up, then through each reset alone and both
                               together in traffic, with every input of the domain unknown during its reset.
============================== ===================================================================================

A transfer is counted from the ``dbg_clk`` edge at which the debug side first samples ``dbg_req``
to the edge at which the master sees ``dbg_ack`` fall. On an idle block it lasts 37 ``clk`` and 8
``dbg_clk`` cycles (run R33), and ``reset_cross`` fails unless a reset of each kind began in every
one of them. After each reset, the next access must return the named register's own value, so an
old acknowledge can't answer it, and a write cut by ``dbg_rst_n`` must read back as its old or its
new value.

The four-state check can't see the debug side. Its state machine maps an unknown state to idle in
simulation, so a missing ``dbg_rst_n`` passes there. The random and all-ones starts of
``reset_cross`` cover that side instead. Nor can it see a missing reset of a valid bit whose next
stage is reset within three edges, such as ``operand_valid`` or the direct ``rst_n`` term of the
issue valid, because the outputs are then known by the third edge anyway. Without the slot table's
reset it fails (run R33).
