R33 Test items of the verification and reset requirements
==========================================================

This run holds each test item of the requirements' verification and reset paragraphs against the
bench, and adds tests where an item was covered only in part. The RTL is unchanged and no layout
was built. ``signoff run signoff/vrf_top.toml --only design,bench`` ran on commit ``24cb4a5``
before, and ``--only design,bench,coverage,mutants -j 3`` on ``d7cd927`` and ``81449b5`` after
(the same bench and cases, with the Icarus scripts and documents changed in between).

Items
-----

===================================== ================================================= ==================================== ========
Item                                  Covered by                                        Added in this run                    Result
===================================== ================================================= ==================================== ========
Each reset alone in traffic, and an   ``resets`` (rst_n alone in traffic with an issue  Three segments of ``resets``, below  pass
access in its first cycle after       on a reused slot in its first cycle after;
                                      dbg_rst_n while the core waits in traffic),
                                      ``reset_cross`` (each alone in every cycle of
                                      a transfer, issue and request in the first
                                      cycle after)
Both resets at their minimum          ``reset_cross``: both in each ``clk`` cycle of a  ``resets`` also runs from a random   pass
lengths, alone and together, from a   read and of a write, each alone in every cycle,   start
random start, in each cycle of a      from a random start and from all ones
transfer between the clocks
No control output unknown after       ``tb/run_xcheck.sh``                              Nothing                              pass
reset (four-state)
Scan shift through every chain of     ``make scan-shift``, ``make scan-shift-test``     Nothing                              not run
the final netlists
Sustained workload: throughput and    ``+test=workload``, sign-off's power check        ``[power]`` names the run and its    pass,
activity for power                                                                      window at every level                power
                                                                                                                             not run
===================================== ================================================= ==================================== ========

Resets in traffic
-----------------

Before this run, no debug request was raised while ``rst_n`` alone was low or just after it in
traffic, and the request after a ``dbg_rst_n`` in traffic waited until the block had drained.
Nothing put a result, a load and an issue at the pins in the first cycle of ``rst_n`` on purpose.
The case ``resets`` now ends with three segments before its read-back:

* Four rounds each write known values into an even and an odd vector register and a mask
  register, then return a result and a load of operations in flight to those registers in the
  first cycle of ``rst_n``, and issue a mask operation, vector operation, load or compare there
  that would write one of them. The first issue after the reset is a compare that reads all three
  (operands a and b and the byte enables), which must show the known values.
* ``rst_n`` alone in traffic 15 times, with a debug read or write triggered in each ``clk``
  cycle from the reset's first cycle to two cycles after its end, and an issue in the first cycle
  after it. The request rises at the next ``dbg_clk`` edge, which put the 15 requests from 1.5 ns
  after ``rst_n`` fell to 3.3 ns after it ended. A request raised during ``rst_n`` is taken by the
  debug side and served once the core side leaves reset.
* ``dbg_rst_n`` alone in traffic in each ``dbg_clk`` cycle 0 to 10 of a transfer, with the next
  request raised in the first ``dbg_clk`` cycle after it. Dense traffic issues in every ``clk``
  cycle, so the access waits through the reset and the issue stream runs through it. Sparse
  traffic issues in every other cycle and leaves the access free cycles, so the reset also meets
  the acknowledge.

The top's bench now runs ``resets`` from a random start (``+verilator+rand+reset+2
+verilator+seed+7``) as well as ``reset_cross``. Sign-off builds the bench with ``--x-initial
unique``, so the plusarg fills every register and the macro model. The partitions' function runs
keep ``+test=resets`` from zeros. ``resets`` grew from 11,145 to 14,907 cycles (0.10 to 0.14 s).

Each segment fails on a copy of the case generator's model with a wrong expectation, made under
the build folder. The old case passes the first of them:

============================================================ ===============================================================
Model copy                                                   Result
============================================================ ===============================================================
Result and load in the first cycle of ``rst_n`` taken        ``operand_a of the issue in cycle 11151 (step 1585): expected
                                                             03e6a93e..., got 4caa74fd...``; the old case passes
A debug write raised while ``rst_n`` is low taken as lost    ``debug read 255 of address 078: expected 14a7395cf3da26b5, got
                                                             2106823a41f80486``
A vector write cut by ``dbg_rst_n`` in traffic taken as made ``debug read 237 of address 07c: expected 7b9b4f4025d779ea, got
                                                             fae420ab4c5230d1``
============================================================ ===============================================================

Copies of the RTL with a reset term removed were run on the bench, without the RTL's own checks
as sign-off's mutants are:

============================================= ================================================================
Change in the copy                            Result, old and new case alike
============================================= ================================================================
``res_grant_q`` without ``rst_n``             ``resets`` fails (operand_a of the issue in cycle 3253)
``ld_valid_q`` without ``rst_n``              passes
``iss_valid_q`` without ``rst_n``             passes; with the RTL's checks it stops on the read enables'
                                              check at ``vrf_issue.sv:443``
Debug side captures while ``ack_seen`` is 1   passes
============================================= ================================================================

The second and third are not visible at the ports. A load or an issue taken in the first cycle of
the reset reaches L1 or C1 in the second, where ``rst_q`` is already low, and the tag pipeline's
and the C2 stage's valid bits drop it at the next edge. The fourth would need a core acknowledge
that outlasts ``dbg_rst_n``, which the 2-cycle minimum excludes. None of the three changes what
the ports show under legal stimulus, so no bench run can catch them. The direct ``rst_n`` terms
of the issue and load valid bits are therefore redundant at the ports, while the result valid's
is not.

Four-state check
----------------

``tb/run_xcheck.sh`` judges every control output that the interface names (``iss_hold``,
``operand_valid``, ``mask_test_valid`` from the third ``clk`` edge, ``dbg_ack`` from the first
``dbg_clk`` edge) after power-up, ``rst_n`` alone, ``dbg_rst_n`` alone and both together, each in
traffic with every input of the domain unknown during its reset. It was unchanged by this run:

::

   judged 283 clk edges and 63 dbg_clk edges
   xcheck: PASS (clean run passes, 2 of 2 faults fail)

Ten copies of the RTL, each with one reset removed, were checked. With the slot table's valid
bits left out of ``rst_q`` the clean run fails:

::

   BENCH FAIL: operand_valid is unknown in traffic at 18348
   xcheck: FAIL (clean run)

The other nine pass: the direct ``rst_n`` terms of the issue, result and load valid bits, the
resets of ``c2_valid``, ``c3_bundle`` and ``operand_valid``, and of the mask partition's
``c2_valid``, ``c3_mask_valid`` and ``mask_test_valid``. In each, the next stage's reset or the
gated input makes the output known by the third edge, which is what the interface asks, so none
of the nine is an error that a four-state check could show.

Scan shift
----------

``make scan-shift`` reads ``build/<level>/6_final.v`` of all three levels and each level's
stitching list, numbers the 167 chains from the package, traces each through the assembled
netlist, and fails on a chain that is missing, differs from its list, is clocked by the wrong
clock, is over 250 flops, or shifts a wrong bit, and on a scan flop off every chain.
``make scan-shift-test`` ties one scan input low in chains 3, 10, 20 and 150 and requires
exactly those and the other lanes' copies to fail (runs R08 and R17). No layout stands in this
build, so neither was run on netlists. Bad inputs made in the build folder all fail:

=============================================== =================================================================
Build folder                                    Result
=============================================== =================================================================
Empty                                           ``scan-shift: build/vrf_top/6_final.v is missing``
Empty netlist files, no chain lists             ``scan_shift: chain list of vrf_top is missing``
Empty netlist files and chain lists             ``assemble: build/vrf_top/6_final.v defines 0 modules, expected
                                                one``
The mask partition's netlist removed            ``scan-shift: build/vrf_mask/6_final.v is missing``
=============================================== =================================================================

No check was missing, so none was added.

Workload and power
------------------

``+test=workload`` gives ``FIGURE ops_per_cycle 1.000000`` from 1,024 completions in cycles 245 to
1,268. The bench writes no activity file, since sign-off allows a bench to write none. Sign-off's
power check simulates the named run on the final netlist itself and counts every pin's toggles,
and its configuration takes the run and a window under ``[power]``. The workload run now prints
that window (``FIGURE window_start_ns 272.750``, ``FIGURE window_end_ns 1409.303``), and each
level's configuration names the run and the window, so that power leaves out the register set-up
and the drain. ``signoff validate`` accepts all three configurations. The power check has not run
with the window, because no level has a final netlist in this build. The two new figures are
recorded ones, so the next full run of each level needs them in ``runs/signoff.csv``.

Shared port list
----------------

The main, cancel and four-state benches now include one port list and ``dut`` instance
(``tb/vrf_top_ports.svh``), and their two Icarus scripts build through one function
(``tb/icarus.sh``). The four-state bench sets its inputs unknown at time 0, as its undeclared
values were before. ``duplicates --repo tb`` listed 11 pairs before, three of them the port list
(``vrf_cancel_tb.sv:46-112 ~ vrf_tb.sv:152-218`` first) and one the scripts' file list. It lists
10 after, none of them either. The clock generators of the cancel and four-state benches still
pair (``vrf_cancel_tb.sv:18-35 ~ vrf_xcheck_tb.sv:9-26``). ``make read-cancel`` and
``make write-cancel`` print the same cancels and data as before, and a missing bench file stops
the build.

Results
-------

=============================== ====================== ======================
Item                            Before (``24cb4a5``)   After (``81449b5``)
=============================== ====================== ======================
Bench runs                      11 of 11 pass          11 of 11 pass
Runs from a random start        1                      2
All runs (cycles)               116,287                120,049
Simulation of all runs (s)      1.207                  1.185 and 1.529
Lines                           367 of 367             367 of 367
Branches                        179 of 179             179 of 179
Mutants, all                    30 of 30               30 of 30
Mutants, control                20 of 20               20 of 20
``ops_per_cycle``               1.000                  1.000
=============================== ====================== ======================

The before column's coverage and mutants are those of run R30 on the same RTL and an older bench.
The simulation time moves with the machine's load. The two runs after took 1.185 and 1.529 s of
processor time against the bench's 2 s.

Not checked
-----------

Gate-level simulation, the power check with its window and the scan shift need the final
netlists, which this build does not hold. The partitions' function runs were run for the bench
only (11 of 11 and 12 of 12 items pass).

Commands
--------

::

   signoff run signoff/vrf_top.toml --only design,bench -j 2 --out build/signoff/bench_before   # on 24cb4a5
   signoff run signoff/vrf_top.toml --only design,bench,coverage,mutants -j 3 \
     --out /var/cache/farandole/s10/sig_tests                                                 # on d7cd927, 81449b5
   signoff run signoff/vrf_lane.toml --only design,bench -j 1        # likewise vrf_mask
   make model-test vectors-check xcheck read-cancel write-cancel checks-test scan-shift
   duplicates --repo tb --most 40
