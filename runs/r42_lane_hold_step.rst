R42 Lane ECO: a hold step at the failing endpoints on the routed database
=========================================================================

The lane's ECO of run R38 ends, after its threshold step, at +0.8 ps of setup at ss and -1.7 ps
of hold at ff in its own report, and sign-off reads +0.6 ps and -1.7 ps at ff in both modes on
three endpoints (``load_entry[109]_reg/QN`` into ``u_operand_c.operand_register[89]_reg/SI``).
This run adds a hold step to the ECO for such last misses and tries it on R38's routed ECO
database. Every step below ran by hand outside ``make``, with ``BUILD_DIR`` on a copy of R38's
``5_route.odb`` and ``6_1_eco.odb`` in ``/var/cache/farandole/s14/build_hold``, on three
threads. The step is not in the flow. It is kept as a patch against ``flow/scripts/eco.tcl`` and
``flow/scripts/eco.sh`` in ``flow/trials/lane_hold/eco_hold_step.diff``, because it stops the
lane's ECO at its own check on this database (below). The step, its routes, its check and the
runs on bad inputs ran on that code (one message worded differently), with the commands that
``flow/scripts/eco.sh`` gives them.

Cause
-----

The repair takes hold to zero on global-route estimates, and the routed wires then took up to
1.7 ps from three scan links. The threshold step keeps the cells of every path under 25 ps of
hold slack at ff as they are, so nothing in the ECO mends them. The ECO's own timing of R38's
database lists the three endpoints:

=================================================== =================================================== ========== ===========
Endpoint                                            Start                                               Hold at ff Setup at ss
=================================================== =================================================== ========== ===========
``u_operand_c.operand_register[89]_reg/SI``         ``load_entry[109]_reg/QN``                          -1.72 ps   +887.2 ps
``u_operand_b.operand_register[77]_reg/SI``         ``u_operand_c.operand_register[90]_reg/QN``         -0.21 ps   +960.5 ps
``u_load_merge.gen_entry[6].keep_entry[85]_reg/SI`` ``u_load_merge.gen_entry[8].keep_entry[85]_reg/QN`` -0.01 ps   +964.4 ps
=================================================== =================================================== ========== ===========

Each link's net has three pins: the register's output, a functional load and the scan input.

Change
------

``ECO_STEP=hold`` in ``flow/scripts/eco.tcl`` reads the extracted wires of ``6_1_eco.odb`` as
the threshold step does, and lists the endpoints under zero hold slack at ff with the functional
constraints and, in a session of its own (``ECO_STEP=hold_ends``), with the scan-shift
constraints. It sets every detailed wire aside, opens an incremental global route, and puts an
HB1xp67 (LVT) at each endpoint's own pin (``buffer_load``, now shared with
``hold_buffers_at_loads``). The buffers are legalized with every other cell locked. A buffer is
kept only where every path through its input net keeps positive setup at ss. The incremental
global route then routes the buffers' two nets per endpoint, every other wire is put back, and
the step fails if a net that it did not touch has no wire. It notes the wire of every untouched
net in ``6_0_hold_wires.txt`` and writes ``6_0_hold.odb``. ``route_rounds.sh`` routes it into
``6_1_hold.odb`` (``ROUTE_REPORT=hold_route``). ``ECO_STEP=hold_check`` then fails if the routes
changed the wire of any untouched net. Only after that check does ``6_1_hold.odb`` replace
``6_1_eco.odb`` and the report step run again. ``flow/scripts/eco.sh`` runs the hold step after
the threshold step's report when ``hold_ff_ps`` is below zero, for the partitions' ECO script
only.

Results
-------

The step's log::

   hold step: 3 endpoints below zero at ff: {u_operand_c.operand_register[89]_reg/SI} func {u_operand_b.operand_register[77]_reg/SI} func {u_load_merge.gen_entry[6].keep_entry[85]_reg/SI} func
   hold step: eco_hold_9 at u_operand_c.operand_register[89]_reg/SI, hold at ff 9.9 ps, setup at ss 541.1 ps through _01673_
   hold step: eco_hold_10 at u_operand_b.operand_register[77]_reg/SI, hold at ff 11.6 ps, setup at ss 661.3 ps through _00676_
   hold step: eco_hold_11 at u_load_merge.gen_entry[6].keep_entry[85]_reg/SI, hold at ff 9.8 ps, setup at ss 760.3 ps through _03588_
   hold step: 6 nets to route again, the wires of 27049 nets kept

The three buffers were placed at most 1.1 um from their endpoints. ``eco_hold_9`` (x 54.05 um,
y 76.95 um) and ``eco_hold_10`` (x 49.09 um, y 72.36 um) are in the hi channel's mouth. Round 1
of the routes went from 51 markers after its first iteration to 1, which stood through its
last five (``Recheck`` on the untouched ``net6214`` at x 53.58 um, y 69.88 um). Round 2
dropped 12 supply vias and patches beside it and ended without markers. The check then failed::

   route_rounds: detailed routing ends with 0 violations
   Error: eco.tcl, 799 hold check: the routes changed 74 of 27049 untouched nets: _00103_ _00232_ _00249_ _00674_ _00781_ _00816_ _00820_ _00937_ _00939_ _00941_

None of the 74 nets lost its wire, but their shapes changed. Among them are the neighbours of
the markers in round 1 (``net2780``, ``_12582_``, ``_03394_``), the nets of eight detour
buffers (``detour_86`` to ``detour_115``) and five clock nets (``clknet_leaf_32_clk_regs`` and
branches of ``u_operand_a.operand_clk`` and ``u_operand_b.operand_clk``). The detailed router moved wires of
other nets around the new ones to clear its markers, so the step keeps every untouched wire
through the global route but not through the detailed routes.

The routed database was timed with the report step on a copy outside the build folder, although
it failed the check:

====================== ======= =====================
                       R38 ECO R42 hold step
====================== ======= =====================
Setup at ss (ps)       +0.8    +0.7
TNS at ss (ps)         0       0
Hold at ff (ps)        -1.7    +0.0 (0.006)
Hold at ss (ps)        +5.2    +5.2
Endpoints under zero   3       0
Pins over slew         0       0
Cells added            \-      3 HB1xp67
Route markers          0       0 (rounds of 1 and 0)
Untouched nets changed \-      74 of 27,049
====================== ======= =====================

After the routes the three scan inputs read +14.8, +15.7 and +11.1 ps of hold at ff and +861.5,
+931.8 and +941.6 ps of setup at ss. The chain stopped at the check, so ``6_1_eco.odb`` in
the build folder is still R38's database.

Scan shift
----------

The shift constraints find no miss at ff in the flow's timing (+0.6 ps at worst, before and
after), although sign-off reads the same -1.7 ps in shift as in functional mode. The registers
of ``u_operand_c`` are clocked through ``u_operand_c.u_operand_gate.u_icg``, whose SE pin is at
1 in shift, and OpenSTA reports the path into
``u_operand_c.operand_register[89]_reg/SI`` as unconstrained with that endpoint unclocked. So the
flow's shift timing misses at least this link, and the hold step finds such misses in
functional mode only.

Checks on bad inputs
--------------------

Both guards were run on a copy with the wire of one untouched net (``_01000_``) removed:

* ``ECO_STEP=hold`` on a copy of ``6_1_eco.odb`` without it stopped before writing a database:
  ``Error: eco.tcl, 775 hold step: _01000_ has no detailed wire and is not routed again``.
* ``ECO_STEP=hold_check`` on a copy of ``6_0_hold.odb`` passed (``every one of 27049 untouched
  nets keeps its wire``), and on the same copy without the wire failed:
  ``hold check: the routes changed 1 of 27049 untouched nets: {_01000_ (no wire)}``.

Not done
--------

* The step's routes change 74 untouched nets and drop 12 supply vias, so the hold step in the
  flow stops at its check. A fix must keep the buffers out of the routers' way in the hi
  mouth, for example by placing them where their regions hold fewer wires, and was not tried.
* The shift timing of registers behind clock gates was not mended.
* No final stage or sign-off ran on the routed hold step, nothing ran under ``make``, and the
  mask's ECO was not run again (its hold is +2.8 ps, so the step would not run there).
