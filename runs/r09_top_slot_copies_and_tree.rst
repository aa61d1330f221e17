R09 Top level: result slot copies, placement and a first clock tree
=================================================================

Result slot copies
------------------

At placement (run R05) the top's worst paths were wire from the one result slot register in the
north strip to the mask partition's ``mw_slot`` pins and lane 3's ``res_slot`` pins. The result
entry now keeps one copy of the slot for the slot tables, one for the mask partition and one for
each lane, all loaded from the same input under the same enable. Synthesis merged equal registers
until each copy was given a keep attribute. Left free, the placer put the slot tables' copy in
the south strip, which read -158 ps, so that copy is fenced into the north strip with the slot
lookup (``slot_lookup`` among the fences in the top's settings).

==================================== =================== ===================
Figure, placed at ss, ideal clocks   one slot register   one copy each
==================================== =================== ===================
WNS / TNS                            -13.3 / -41.0 ps    -6.6 / -21.9 ps
Worst hold at ff                     -0.6 ps             -0.6 ps
Cells / flops                        13,363 / 2,035      13,167 / 2,055
SLVT share                           0.8%                0.16%
==================================== =================== ===================

The worst placed paths now run from ``result0_slot`` to the ``sel_now_*`` pins and from the slot
tables' copy through the lookup to ``u_mask/mw_pd[3]``. ``make function-vrf_top`` passes lock,
design, bench, coverage (100% of lines and branches) and mutants (100%), with ``ops_per_cycle``
at 1.0, and ``make function-vrf_lane`` and ``make xcheck`` pass.

First clock tree of the top
---------------------------

``flow/scripts/top_cts.tcl`` takes the five partition clock pins off the clock net before the
tree is built, gives each its own branch from the port, and puts the top's registers behind a
head buffer. Each run reads every partition's insertion delay from its Liberty view (the middle
of the clock pin's minimum and maximum tree paths) and delays or advances the branch to it. The
views of the placed partitions have an ideal clock (a minimum tree path of 0 and a clock pin of
1,564 fF), so this run read views written from the partitions' clock-tree databases of run R07
outside ``make``: 283 ps of insertion in the lane and 279 ps in the mask at ss.

==================================== ================ ================
Figure (after repair)                ss               ff
==================================== ================ ================
Top registers, mean latency          567.4 ps         351.2 ps
Top registers, skew                  174.8 ps         127.0 ps
Partition pins, offset from target   -7.1 to -47.9 ps -0.8 to -40.5 ps
WNS / TNS                            -171.4 / -4,548  \-
Worst hold                           \-               +4.0 ps
Hold buffers                         2,951
==================================== ================ ================

Before repair the tree read -315.3 ps of setup at ss and -98.7 ps of hold at ff. The balance loop
does not converge: one BUFx4 step (about 23 ps) is larger than its 8 ps tolerance, and the outer
lanes' branches arrive 36 ps after the inner ones.

The worst setup path runs from the slot tables' copy of the result slot through the lookup to
``u_mask/c1_kind`` (the same cone feeds ``mw_pd``, ``mw_valid`` and ``mw_direct``):

::

   618.5 ^ res_slot_q[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
   959.0 v u_mask/c1_kind[0] (vrf_mask)
  1336.0 ^ u_mask/clk (vrf_mask)
  -513.5  787.6   library setup time
          -171.4   slack (VIOLATED)

The data leave 392 ps after the top registers' mean clock arrival. ``c1_kind`` has a budget of
200 ps (Partition budgets), because it was meant to come straight from the issue register, and
``mw_pd`` and ``mw_valid`` have 380 ps. The debug core's ``mask_ok`` brings the slot lookup into
``c1_kind`` through the debug read select, so the miss is one of the budgets and the logic, not
of the tree. At placement, with the views of the placed partitions and ideal clocks, the path
was not among the worst, and why the two views differ by that much at this pin was not traced.
The debug arbitration or the budgets must change. The top's skew of 175 ps adds to it, since the launching copy is clocked 51 ps after the
mean.

A global route of this tree on M2 to M7 (``flow/scripts/top_route.tcl`` on a copy of the tree
database, outside ``make``) had no overflow and light use (M2 24.7%, M3 19.4%, M4 27.0%, M5
11.4%, M6 16.2%, M7 1.0%). With its parasitics setup read -193.5 ps at ss and hold -36.1 ps at
ff. Repair fixed hold (+0.03 ps) with 874 cells and stopped at -186.9 ps on ``u_mask/c1_kind[0]``
(RSZ-0062), the budget miss above. Detailed routing was stopped with the pass, so there is no
routed top, fill or merged GDS yet.

Noticed
-------

* Synthesis merges the top's ``rst_q`` into ``rst_mask_q``: the netlist has only
  ``rst_mask_q_reg``, although the RTL keeps the two registers apart on purpose.
* The fence of the slot lookup is held in the top's settings, not in the floorplan plan, so
  ``check_plan.py`` does not check it.
