R10 Own checks and flat timing on the placed levels
===================================================

The project's own checks (``flow/checks/``) cover the targets that the sign-off command does not
measure. ``make checks`` runs them on the routed databases and the sign-off runs' outputs, which
don't exist yet. ``make checks-placed`` runs those that need neither a clock tree nor
parasitics on the placed databases of this pass (the partitions of run R07, the top of run R09),
and ``make checks-test`` shows each script failing on a bad input (22 tests, about 9 s, in CI).

============ ========================================================================= ======
Check        Placed result                                                             Verdict
============ ========================================================================= ======
SLVT share   lane 0 of 19,916 cells, mask 0 of 21,871, top 21 of 13,167 (0.16%),      PASS
             die 21 of 114,702 (0.02%), at most 28%
Utilization  lane 0.559 after the scan swap (plan 0.56), 0.582 placed; mask 0.595        PASS
             (plan 0.60), 0.609 placed; top 0.777 of its strips and channels
Channels     four channels and both edge margins 8.640 um, at most 10 um               PASS
Scan chains  lane 32 of 216 to 217 flops, mask 28 of 181 to 182, top 166 on clk of      PASS
             181 to 217 and 1 on dbg_clk of 146; 34,808 of 34,808 scan flops on a chain
============ ========================================================================= ======

Clock-pin slew, skew at the partition boundaries and the levels' shares of IR drop need a clock
tree, parasitics or a sign-off run, and were not run.

Flat timing
-----------

``flow/checks/flat_timing.py`` links the three levels' netlists under the top and times them in
sta, one session for each mode and corner. Here the netlists are the placed ones, with ideal
clocks and no wires, so only the structure of the script and the constraints is tried:

::

   PASS func ss setup: WNS 213.2 ps, TNS 0.0 ps, 0 endpoints violated
   FAIL func ff hold: WNS -12.9 ps, TNS -12057.7 ps, 1670 endpoints violated
   FAIL shift ss constrained: 76 unconstrained endpoints
   FAIL shift ff hold: WNS -12.9 ps, TNS -11771.2 ps, 1666 endpoints violated
   FAIL flat timing: 4 items missed

The hold misses are the lanes' macro data inputs, before any hold repair. The 76 endpoints left
unconstrained in shift mode are scan inputs of top registers, mostly ``access_wdata`` in the
debug core, behind its ``field_clk`` gate. The shift constraints must reach them, which is open.
The live path of ``flow/checks/clock_boundary.py`` has not run yet, only its judging of tables.
