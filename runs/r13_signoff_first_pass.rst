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
