R43 Rebuild from empty: debug-access mends, clock slew at ss, lane hold budgets
==============================================================================

This run rebuilt every level under ``make`` from committed files, on a machine without any
earlier build result, with the RTL mends of the debug access and the merge-now select, the
tree stages and ECOs built to the clock-path slew limit at ss, the routing stage's stack drop
of run R41, and new hold budgets for the lane. Each level ran at its fixed thread count (lane
and mask detailed routing 8, lane stages 8, mask stages 4, top stages 6). The mask reached its
final stage; the lane stopped in global routing, and the top ran to global routing on lane views
written from the lane's tree stage.

RTL
---

Three bugs were mended, each with a directed test in the testbench that fails on the RTL before
the mend and passes after it (``tests/cases/debug.hex``, ``errors.hex``, and the cancel bench):

============================================ ================================================================ ==========
Test                                         Before the mend                                                  After
============================================ ================================================================ ==========
Debug write beside a result at the pins      ``iss_hold lasted 3 cycles, 11 expected`` (data check:           PASS
                                             ``expected 2357ccf21e79f17d, got 93db922e97e320f6``)
Debug read beside a result at the pins       ``expected 665f5398bb4ba4b2, got 0000000000000000``              PASS
Stray result one cycle after its slot's own  ``operand_a of the issue in cycle 935 (step 298): expected       PASS
                                             e2f15e07..., got 03b30cb0...``
Cancel bench, reader issued in H-1           read-cancel ``read 40895e8140895e81, expected 0484d6090484d609``  PASS
============================================ ================================================================ ==========

The debug core keeps its state machine waiting, with ``iss_hold`` at 1, when a result of the
register is at the result pins in the cycle of a vector write or injected read, and decides the
access again once the register has left R1 and the entries. The hit goes into the state,
acknowledge and ``iss_hold`` registers only, not into the lanes' strobes or read enables.

The first form of the merge-now mend left the slot granted at the pins in C1 out of the C1
slot-match vectors. On the top's placement it pulled ``result_grant`` and the result slots to the
48 match registers in the north strip, and ``result_grant[0]`` into ``res_grant_q[0]`` read -98.1
ps at ss through 15 wire buffers. The mend now takes that slot out in C2, by the registered grant
that clears it, so the pins' path to the selects is the same decode and AND-OR as before. With
the C2 term removed the errors run fails again (``operand_a of the issue in cycle 935``).

Function checks on commit ``e0b6167``: ``signoff run --only lock,design,bench,coverage,mutants``
on the top passes (bench 15 of 15, coverage 3 of 3, mutants 2 of 2). Clean-clone CI passed on
``00a3bc1``, before the second form.

Clock slew at ss
----------------

The own ``clock_slew`` check now judges every corner and mode against its SDC's clock-path limit
(62 ps in the partitions, 60 ps at the top) and tt also against 60 ps. The tree stages step each
driver of a clock net with a pin over the limit at ss up its ladder of buffers or clock gates,
and give a net whose driver is the largest a repeater for its far loads. The ECOs repair with
the same ladders.

The lane's first tree of this run, before the step, read up to 158 ps at ss at the root buffers
of the subtrees behind its ICGx1 gates and 150 ps at two leaves. The balance then had to be
changed, because the upsized gates left their registers early:

=========================================== ========== ======== ======== ========= ========= ===========
Lane tree stage                             Balance    Hold     Setup    Hold      Skew      Macro offset
                                            buffers    buffers  ss ps    ff ps     ss ps     ss / ff ps
=========================================== ========== ======== ======== ========= ========= ===========
No slew step                                294        3,326    -6.1     -22.4     50.7      11.3 / 28.6
Slew step, one balance buffer a round       325        3,621    -9.4     -14.5     114.3     58.4 / 55.7
Slew step, balance by steps of 24 ps        391        2,901    -3.8     -8.5      59.0      35.9 / 42.7
=========================================== ========== ======== ======== ========= ========= ===========

With one buffer a round the registers lay 405 to 547 ps at ss after four rounds against a 502.6
ps target, and 487 to 547 ps after three rounds by steps. The step leaves 7 of the lane's clock
nets over 62 ps at ss after its six rounds, each on the register tree's upper levels, where a
BUFx24 drives a long wire (the first form of the split put its repeater at the far loads'
centre, which left the driver's own wire as long, and is replaced). The mask's and the top's
trees end with no pin over their limits at ss.

The lane's clock port now feeds the tree through three BUFx16f repeaters, which removed the
144.4 ps of R38 at the root buffer's input and added about 55 ps of latency at ff. The lane's
mean internal latency under the views' constraints is 315.4 ps at ff and 494.8 ps at ss on the
tree stage's database (R16: 201.0 ps and 322.3 ps).

Lane global routing
-------------------

The global route had no overflow. Its repair left hold at -18.6 ps at ff on
``u_sram_c_even_lo.u_macro/wdata_in[33]`` (``RSZ-0066``, setup would break), and the incremental
route of the repair's 293 cells ended with congestion (``GRT-0116``), so the stage failed after
28.6 minutes. A copy of the stage outside ``make`` (``BUILD_DIR`` on a copy of the tree stage)
routed the same placement again in full after the repair: no overflow, 1.5 minutes. The routing
stage now routes every net again after its repair (commit ``6203cd0``, made after the mask's
run, whose routing rounds read the same script, had ended). The lane's detailed routing was then
started by hand on the copy, with the routing script of the copy.

The lane then ran again under ``make`` at commit ``6203cd0`` on the hold budgets below, from its
floorplan (whose output was unchanged) through global routing. The tree stage: 2,894 hold buffers,
setup -3.8 ps at ss, hold -3.5 ps at ff, skew 59.0 ps at ss. Global routing: no overflow after
the full route that follows the repair (319 repair cells, 8.4 minutes), setup +0.9 ps at ss and
hold -21.6 ps at ff on ``dbg_wdata[51]`` into ``u_sram_c_even_lo``, whose write clock arrives at
386.7 ps against the registers' mean, about 40 ps later (the tree stage's macro offset is 35.9 ps
at ss and 42.7 ps at ff, against 11.3 and 28.6 ps before the clock-slew step). The repair cannot
add delay there without breaking setup of the same inputs into other macros. The macros are to
be clocked at the registers' mean in the tree stage. Detailed routing did not run under ``make``.

With the macros' clock buffers fed five tree levels above their nearest leaf in place of three
(commit ``3ba7848``) the tree stage puts the macros 23.3 ps before the registers' mean at ss and
8.9 ps before it at ff, with 2,609 hold buffers, skew 50.9 ps at ss, hold -9.1 ps at ff and setup
-21.2 ps at ss (TNS -247.1 ps). Its global route had no overflow and read -40.2 ps of setup and
-48.3 ps of hold before repair. The setup repair stopped at ``RSZ-0062``, and the hold repair of
276 endpoints ran, after which the stage stopped on ``DRT-9419`` (instance ``_15272_`` not found) after 50.8 minutes. Its cause was not read, so this route has no result.

The detailed routing started by hand on the copy (earlier budgets) stood at 1,998 markers after
nine iterations of round 1 and was stopped there (R36: 320 after the round's 24).

Mask
----

Tree stage: 444 gate copies, 260 balance buffers, 410 hold buffers, setup +47.0 ps at ss, hold
-1.4 ps at ff, skew 44.5 ps at ss, register clock-pin slew 60.8 ps at ss, no tree pin over 62 ps
at ss. Global routing: no overflow, 784 repair cells. Detailed routing: 115 markers after round 1,
0 after round 2 (118.4 minutes). The ECO found setup +19.6 ps at ss and hold +4.5 ps at ff on the
routed wires, under its 5 ps margin, but changed no cell, and one clock net over 62 ps at ss whose
driver, the gate copy ``g_reg[33].u_gate.u_icg_group3``, is already an ICGx5.

Sign-off of the final stage (commit ``87e520a``, every input of the mask as at that commit):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 280 s
   PASS  routing      6 of 6 items passed, 388 s
   PASS  ir           2 of 2 items passed, 781 s
           pass drop/VDD: 0.16257 % (at most 0.4), 1.14 mV at clkbuf_leaf_9_clk_regs (27.324, 57.24)
           pass drop/VSS: 0.20629 % (at most 0.4), 1.44 mV at clkbuf_0_clk (18.792, 81.27)
   PASS  drc          3 of 3 items passed, 786 s
   PASS  clocks       10 of 10 items passed, 789 s
           pass slew/func/TT: 46.969 ps (at most 60), g_reg[33].value[26]_reg/CLK; 0 of 5081 pins over
   SIGNOFF PASS vrf_mask: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup is +19.6 ps at ss and hold +4.5 ps at ff, 24,425 cells, 67.4% utilization, 7.2 mW. The
own checks on it: SLVT 0.00%, every one of 5,081 scan flops on a chain; clock slew at every
corner fails at ss (63.1 ps at ``g_reg[33].value[26]_reg/CLK``, 3 of 6,955 pins over 62 ps) and
passes at tt (47.0 ps) and ff (43.9 ps). Its hand-off views were written from the final stage and
sign-off's extraction (``make -f flow/views.mk``, the mask's targets), and pass their check
(``check_views.py``) and the pin table's (305 pins as in ``doc/pins/vrf_mask.txt``). The shift
simulation of the scan chains was not run on it.

Top
---

The top ran under ``make`` with ``VIEW_DIR`` on views of the lane written from its tree stage
and of the mask from its global route, one corner a session, with the tree built and estimated
wires (a copy of the view writer outside the repository). Tree stage: target 686.4 ps at ss, 1,142
balance cells, 128 clock repeaters, no clock pin over 60 ps at ss, setup -154.8 ps at ss, hold
+0.1 ps at ff, port registers -25.0 to +22.7 ps from the mean at ss. Global routing: no overflow,
setup -524.6 ps before repair and -248.9 ps after (TNS -3,880.1 ps), hold 0.0 ps at ff.

The worst paths are the lanes' scan outputs in func (``scan_out[39]`` -248.9 ps against the
one-period bound), since the lane's clock-to-output arc grew with its latency, then
``load_valid`` into the load entries' clock gates (-108.6 ps) and ``access_register[6]`` into the
issue's debug enables (-70.8 ps). On placement estimates of the same database the paths from the
result pins read: ``r1_hit`` -82.1 ps, ``sel_now_b`` -40.6 ps, and the debug core's
``core_ack`` -37.4 ps, ``state_q`` -32.3 ps and ``iss_hold`` -30.2 ps, the last three new with the
debug mend.

Hold budgets
------------

The partition pins' earliest arrivals against the partitions' mean latency, on this top's global
route with estimated wires (``flow/scripts/port_min_delays.tcl`` on a copy that reads the
global-route database):

========================= ========== ========== ============ ============
Lane inputs               At ff      At ss      Old minimum  New minimum
========================= ========== ========== ============ ============
``rd_row_*``, ``rd_en_*`` 24.4 ps    50.9 ps    70 ps        20 ps
``wr_even_*``, ``wr_odd_*`` 55.5 ps  122.4 ps   50 ps        50 ps
``ld_data``               -39.2 ps   -9.7 ps    -20 ps       -40 ps
``res_data``              0.5 ps     18.9 ps    -20 ps       -20 ps
``dbg_wdata``             31.1 ps    66.4 ps    -20 ps       -20 ps
``sel_now_*``             62.2 ps    129.1 ps   40 ps        40 ps
``sel_exec_*``, ``sel_load_*`` 27.3 ps 56.9 ps  20 ps        20 ps
``mb_*``, ``lmb_write``   82.4 ps    151.3 ps   80 ps        80 ps
``be``                    119.8 ps   221.0 ps   110 ps       110 ps
``res_slot``              33.7 ps    70.0 ps    20 ps        20 ps
``ld_slot``               93.3 ps    168.5 ps   70 ps        70 ps
========================= ========== ========== ============ ============

The lane's sign-off configuration and hold SDC take the new minima (``read_earliest`` 20 ps,
``write_earliest`` 50 ps, ``load_data_earliest`` -40 ps). The lane's runs above used -20 ps for
the first two groups and -20 ps for the load data, so they have to run again on these.

Not run or not met
------------------

- No lane final stage, ECO or sign-off. Its global route at ``6203cd0`` has no overflow but
  leaves hold at -21.6 ps at ff at the macros' write data. The route at ``3ba7848`` failed after
  its repair on ``DRT-9419``, cause not read.
- The lane's tree keeps 7 clock nets over 62 ps at ss after the slew step.
- The top stopped at global routing: no detailed route, ECO, final stage, sign-off, flat timing or
  views. Its timing rests on lane views from the tree stage, with placement-estimated wires.
- The hold budgets above come from estimated wires, not an extracted routed top.
