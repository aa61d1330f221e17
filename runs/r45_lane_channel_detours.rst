R45: lane channel detours between the columns
=============================================

This run reran the mask and the lane from their floorplans under ``make`` (mask stages on 6
threads, lane stages on 8, routes on 8), after the partitions' functional SDCs had their scan
comment corrected (commit ``68e5bc9``). It looked for the cause of R44's lane detailed routing,
which stopped in the mouth of the hi channel, and tried two changes before the one that was kept.

Cause
-----

A probe of R44's global-route database counted the detour buffers that ``split_channel_nets``
puts in front of the loads of a net that runs from one channel into another. The hi channel's
lower mouth (y 64 to 73.44 um) held 131 of them against 31 in the lo channel's, and the nets
crossing into each channel were about the same (730 hi, 694 lo). Most hi buffers carry a NAND2
from the lo channel into an OAI21 in the hi channel, on the debug write data: each ``dbg_wdata``
bit enters on the lo half's north pins and feeds both halves, so the placer puts the shared gate
beside the port and its select in the lo channel. The buffers were placed at the far channel's
mouth in four rows, which put about 130 extra cells and their pins into the window where 541 of
R44's 546 markers stood.

Trials
------

- Copying each gate whose output feeds another channel into that channel, at placement (134
  copies, 62 moves), cut the nets through the lower mouths from 698 and 699 to 652 and 652 and the
  detour buffers in the hi mouth's band from 131 to 54. The copies' port inputs then reached the
  hi channel over the north rows, 235 detour buffers stood in the upper mouths (R44: 107), and
  global routing overflowed (836 on M4, 31 nets routed over the middle macro column).
- The same with the macro rows 2.16 um lower (north rows 7.1 um in place of 4.9 um) overflowed
  again (1,579, 57 nets over the column). The copies were dropped. The lower rows were kept,
  because the north rows also take the pins' buffers and the upper detours.

Change
------

A signal from one channel into another gets its buffer under or over the macro column between
the two channels, with about 1 um of row per buffer (``flow/scripts/channels.tcl``, commit
``9f57bfd``). Clock detours and nets that enter from outside the macro rows keep their buffers at
the channel's mouth. A level without macro columns splits no net, so the mask is unchanged.

================================= ========== ==========
Lane tree stage                   R44        R45
================================= ========== ==========
Detour buffers                    278        273
In the hi mouth's band            131        0
Under the middle column (south)   \-         166
Over the middle column (north)    \-         44
Nets into the hi channel (south)  730        677
Setup at ss after repair (ps)     -10.0      -12.1
Hold at ff after repair (ps)      -35.0      -8.6
================================= ========== ==========

The lane's global route has no overflow, but after its repair (741 cells, ``RSZ-0062`` and
``RSZ-0066``) setup reads -60.5 ps at ss (``sel_load_c[1]`` into
``u_load_merge.gen_entry[6].keep_entry[117]``) and hold -19.6 ps at ff (``dbg_wdata[33]`` into
``u_sram_c_even_lo``), against -15.8 and -9.6 ps in R44. The cause was not read: the lower macro
rows leave the south region 2.16 um less, and the detours between the columns lengthen some
nets. The detailed route, the ECO and everything after them did not run, so it is not known yet
whether the lane now routes.

Mask
----

The mask's rerun reproduced R44's figures: ECO setup +36.1 ps at ss, hold +2.4 ps at ff, clock-pin
slew 59.6 ps at ss, no router marker. Its tree and routing stages read ``channels.tcl`` before
commit ``9f57bfd``, so a later ``make`` runs them again. Sign-off of its final stage:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=7.1998 period_ns=1.111 setup_slack_ns=0.035572 hold_slack_ns=0.002361 ...
   SIGNOFF PASS vrf_mask: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The own checks (clock slew, SLVT share, scan chains, utilization, pin table) and the views were
not run on this final stage; they passed on R44's, whose figures it repeats.

Top
---

The top's misses at R44's global routing were read on its routed database. The wires over the
mask partition ran four to six times their placed length on the global routes (``_04127_``
42 um placed, 233 um routed), which the tree stage's estimate does not show. The result pins'
hit (``r0_holds_access``) is formed in the north strip by the slot lookup, but ``r1_hit_reg`` was
fenced by the result pins in the south and the debug state machine stood in the channel west of
the mask partition, so the hit crossed the die twice (``_12507_`` drove 37.1 fF with 216 ps of
slew over the mask partition). The registered grants ``res_grant_q`` stood in the same channel,
so the C1 cone into the slot entries' clock gates crossed the mask partition twice as well.

The registered grants now join the slot lookup's fence, and ``r1_hit_reg``, the debug state
machine, ``core_ack_reg`` and ``iss_hold_reg`` get a fence of their own above the mask partition
beside it (commit ``7a2725a``). With that placement the registers' tree ended earlier, the
partition branches needed a tree head, and the tree stage stopped with an error in
``tree_loads`` at a slew split of the root's net, which now ends the walk (commit ``09531fa``).
That tree stage has not run to its end.

=================================== ============ ============
Top placement (R44's lane views)    R44          R45
=================================== ============ ============
Setup at ss (ps)                    -25.1        -0.8
Hold at ff (ps)                     -78.7        -78.9
``r1_hit`` endpoint (ps)            -18.6        +108.1
``res_grant_q`` endpoints (ps)      -4.5         +175.5
Write strobes (ps)                  -0.5         +15.9
=================================== ============ ============

These are placement figures with ideal clocks and estimated wires, from a build outside the
repository's build folder on the lane's tree-stage views of R44. The top has no tree stage or
global route with these fences.

Not run
-------

The lane's detailed routing, ECO, final stage, sign-off and views; the top past placement; the
mask's views; flat timing.
