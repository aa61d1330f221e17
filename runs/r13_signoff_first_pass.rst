R13 First sign-off runs, own checks, flat timing and shift on the routed levels
===============================================================================

``signoff run`` judged each level's GDS and final database from runs R11 and R12, every mode and
corner, with the layout checks, each with ``--record`` and its own ``--out``
(``build/signoff/LEVEL``). The own checks, the shift simulation and flat timing read the same
files. The routes were capped, so the routing, DRC and LVS misses below are those of unfinished
routing, and the slack misses those of a route without an ECO.

Partitions
----------

Both partitions' runs end ``SIGNOFF OPEN``: 20 checks pass (among them gate-level simulation,
equivalence, structure, crossings, placement, grid, power, parasitics and corners), and every
miss stands in ``signoff/pending``.

================ ============================================ ============================================
Check            vrf_lane                                     vrf_mask
================ ============================================ ============================================
routing          3,312 router markers                         11,664 router markers
drc              M4 and V3/V4 spacing at the channel mouths   M4, M5 and V4 spacing over the register array
lvs              120 shorts                                   117 shorts
slack            setup -133.9 ps ss, hold -123.4 ps ff        setup -134.0 ps ss, hold -13.3 ps ff
clocks           port register 74.2 ps from the mean at ss    clock-pin slew 60.7 ps at tt on 3 pins
electrical       219 pins over 320 ps at ss                   scan_en slew 0.545 ns at the split gates' SE
ir               1.45% VDD, 0.55% VSS (share 0.4%)            0.11% (0.753 mV), passes
power            98.7 mW (macros' typical-only view)          5.7 mW
================ ============================================ ============================================

The first mask run also showed that every row of the old shared pending list under which nothing
failed (gate-level simulation, equivalence and the rest) had to go: those checks pass on the
routed partitions. The pending list now has rows by level.

Top level
---------

The top's run (the merged GDS of run R12, 36 minutes, 35 of them in DRC over 145 of 722
windows) passes gate-level simulation, equivalence, structure, crossings, placement, grid,
power, corners, parasitics, constraints and exceptions once the shared rows of the old pending
list are gone. Run again against the new list, it ends ``SIGNOFF OPEN`` with 21 checks passed.
Its misses:

=========== ==============================================================================
Check       vrf_top
=========== ==============================================================================
routing     209 router markers
drc         22,103 ``V6.S.1-2-3`` markers in the grid's M6 to M7 via arrays, and the routing
            markers on M4, M5, V3 and V4
lvs         36 shorts, among them the clock-pin nets of lanes 0 and 1
slack       setup -187.9 ps at ss (``ld_slot_q`` to ``u_lane0/wr_odd_dbg``), hold -70.1 ps at
            ff (``access_wdata`` to ``u_lane0/dbg_wdata``)
electrical  476 pins over 320 ps at ss
clocks      clock-pin slew 121.9 ps at tt on 68 of 2,057 pins
ir          3.06% on VDD and 6.26% on VSS against 1.6%, from the bump sites
levels      both partitions OPEN
power       408.5 mW, most of it in the lanes' macro views (typical only, an estimate)
=========== ==============================================================================

The V6 markers come from pdngen's via arrays between the M6 and M7 straps, which stand closer
than the deck's 45 nm. ``add_pdn_connect -cut_pitch`` for that layer pair is the fix for the
next pass. The top's drop, fed from the bump sites of ``signoff/vrf_top.bumps.toml``, is the
largest open item after the routing: its worst VSS point is at the clock delay buffers in the
north strip's middle, where the tree's chains stand together.

Own checks on the routed partitions
-----------------------------------

``make checks-partitions``:

::

   PASS vrf_lane SLVT share: 5 of 24896 cells, 0.02% (at most 28.0%)
   PASS vrf_mask SLVT share: 0 of 24236 cells, 0.00% (at most 28.0%)
   PASS vrf_lane chains on clk: 32 chains, 216 to 217 flops, at most 250
   PASS vrf_mask chains on clk: 28 chains, 181 to 182 flops, at most 250
   PASS vrf_lane utilization: 0.639 of the core (cells, taps and macros), at most 0.66
   PASS vrf_mask utilization: 0.682 of the core (cells, taps and macros), at most 0.70
   FAIL vrf_lane func tt: worst 451.6 ps at clkbal_1_56/A, 9098 clock pins, 83 over 60.0 ps
   FAIL vrf_mask func tt: worst 92.6 ps at clkbuf_0_clk/A, 7507 clock pins, 7 over 60.0 ps

The own clock-slew check counts every pin on the clock network, tree buffers included, where
sign-off counts the registers' clock pins. The lane's worst is the macro branch's long wire of
run R07, still unbuffered.

Shift simulation
----------------

``make scan-shift`` on the assembled routed netlist (``build/vrf_top/assembled.v``):

::

   scan_shift: total: 167 chains of 146 to 217 flops, 34810 flops, 167 pass the shift, 0 fail, 0 differ from the netlist trace (106 s in all)
   scan_shift: SCAN SHIFT PASS

Flat timing
-----------

``make flat-timing LAYOUT_SOURCE="--flow-dir build"`` read the three levels' final netlists and
the six SPEF files (the top's, and one for each partition instance by ``read_spef -path``), one
corner a session, in both modes of the top's configuration. Every driver was annotated:

::

   PASS func ss parasitics: 6 files, 0 drivers unannotated, 0 partially
   FAIL func ss setup: WNS -282.3 ps, TNS -214845.2 ps, 3149 endpoints violated
   FAIL func ss hold: WNS -52.2 ps, TNS -6564.3 ps, 340 endpoints violated
   PASS func ff setup: WNS 140.6 ps, TNS 0.0 ps, 0 endpoints violated
   FAIL func ff hold: WNS -123.4 ps, TNS -96409.5 ps, 3203 endpoints violated
   PASS shift ss setup: WNS 843.4 ps, TNS 0.0 ps, 0 endpoints violated
   FAIL shift ss hold: WNS -52.2 ps, TNS -6564.3 ps, 340 endpoints violated
   PASS shift ff setup: WNS 961.4 ps, TNS 0.0 ps, 0 endpoints violated
   FAIL shift ff hold: WNS -123.4 ps, TNS -96409.5 ps, 3203 endpoints violated

The worst setup endpoints are the lanes' macro write data (``u_lane0/u_sram_b_odd_lo.u_macro/
wdata_in[61]``, -282.3 ps) and the mask's C2 registers behind ``c1_kind`` (-242.2 ps). The
hold misses are the lanes' own macro write data, the same -123.4 ps as the lane's sign-off run,
since the lane's capped route had no ECO. Flat timing ran on the top built on the partitions'
clock-tree views, so it also carries the mismatch between those views and the routed
partitions.
