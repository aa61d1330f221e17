Farandole-VRF specification
===========================

Farandole-VRF is the predicated vector and mask register file of one core's vector unit, in ASAP7
at 900 MHz (``clk``, 1.111 ns). It holds 128 physical 512-bit vector registers and 40 physical
64-bit mask registers. Every cycle it takes one operation, delivers its three 512-bit operands
and 64 byte enables four cycles later, writes one execution result and one load return, and
forwards results that are not yet in the register file. Every write is a merge under the byte
enables that the writing operation had at issue. What is seen at the ports is given in
:doc:`interface`. This page describes how the block is built, floorplanned and clocked.

Levels
------

============== ============ ============================= ==================================================
Level          Module       Instances                     Holds
============== ============ ============================= ==================================================
top            ``vrf_top``  1                             issue register and decode, slot tables, tag
                                                          compares and bypass selects, result and load
                                                          entry registers, debug port, error register,
                                                          reset distribution, port buffers
lane partition ``vrf_lane`` ``u_lane0`` to ``u_lane3``    bits [128k+127:128k] of every vector register in
                                                          12 macros, operand registers and muxes, bypass
                                                          entries, merge state of every slot
mask partition ``vrf_mask`` ``u_mask``                    40 mask registers in flip-flops, mask logic and
                                                          test, byte-enable expansion, merge state of mask
                                                          destinations, ``operand_pred``
============== ============ ============================= ==================================================

The sizing parameters live in ``vrf_pkg``: ``BYPASS_DEPTH`` (D, 3 to 6, set to 6 after trial
synthesis), ``SLOTS`` (16) and ``LOAD_SLOTS`` (16). No level overrides a parameter of another, so each partition's RTL is
the RTL that is hardened.

Clocks are ``clk`` and ``dbg_clk`` (5.0 ns, asynchronous). Resets are ``rst_n`` and
``dbg_rst_n``, both synchronous and active low. Modes are ``func`` and ``shift``. The partitions
have only ``clk``. The crossing between the two clocks lies in the top.

Changes from the first plan
---------------------------

Two cases of the second review of the plan changed the architecture. Both are in
:doc:`design_review`.

* Loads are merged like execution results. A load is issued as an operation of its own kind with
  a load slot, reads its old destination as operand c, and leaves its byte enables and kept bytes
  in the lane's load merge state. The load return names the slot (``load_slot``) in place of a
  destination tag. Without this a masked load overwrote the bytes it should have kept.
* A vector compare writes a mask register. Its slot names a mask destination, and the result
  bus's bits [63:0] are merged into the mask register under the compare's byte enables. Without
  this no mask could depend on vector data.

The issue bundle and the debug port follow from these: ``iss_kind`` has four codes, and
``iss_hold`` never rejects an issue.

Four later changes came from the layout runs (run R11):

* A debug mask access waits for a cycle with no result grant in the result entry register, of
  any kind, in place of one with no compare result. The compare flag came from the slot table
  through the result slot, and that lookup left the C1 selects into the mask partition
  (``c1_kind`` and the rest) 190 ps over their budget after the top's first clock tree.
* A debug vector access compares its register with every slot's destination and then selects
  the registered slot's match, in place of comparing after the slot lookup, and the mask target
  is decoded as the fields are copied. The lookup first had left the debug write strobes into
  the lanes 137 ps late after the top's clock tree. The rule itself is unchanged.
* The mask write port's register and data select on the registered result grant in place of
  the debug write. The two agree whenever ``mw_valid`` is 1, because a debug write is made only
  without a grant, and the debug write's decode had left the 64 data bits 46 ps short of the
  mask partition at placement.
* The mask partition's reset register is kept apart from the top's. Synthesis had merged the
  two, so the partition's reset hung on the top's reset net.

Two more came after RTL freeze, from the sign-off run of the top (run R13). Both are described
under Debug access.

* A debug vector write is decided one cycle before it is made, and the lanes' write strobes come
  from registers. The decision through the slot lookup had left the strobes 187.9 ps late.
* A debug mask read is decided one cycle before it is injected, and the C1 selects take their
  control from a register. The state decode had left ``c1_pd`` 177.8 ps late.

One more came from the flat timing of the routed design (run R18), also described under Debug
access.

* A debug vector read is decided one cycle before it is injected, and each lane's read rows and
  enables come from registers of their own beside the lane's read pins. The decision ran
  through the load slot lookup into one select for all four lanes, and the path from
  ``ld_slot_q[1]`` to the read address of lane 3's ``u_sram_a_odd_hi`` ended 193.1 ps late at
  ss.

One more came from the top's placement on the partitions' R16 and R17 views with the view
derates of run R25 (run R27), also described under Debug access.

* Each lane's debug write strobes come from registers of their own, which an operation, a
  result or a load of the register at the pins clears as the strobe is registered. A hit
  register by the result pins had cancelled the strobes of all four lanes in the write cycle, and
  the path from ``u_debug_core.r1_hit_q`` to ``u_lane3/wr_even_dbg`` ended 116.0 ps late at ss
  after placement.

Pipeline
--------

Cycles are counted as in :doc:`interface`.

===== ========================================== ======================================== =====================================
Cycle Top                                        Lane                                     Mask partition
===== ========================================== ======================================== =====================================
C0    issue pins, issue register and each
      lane's read rows and enables at edge 1
C1    checks and decode, slot tables written     macros sample the read rows at edge 2    Pg, Pn, Pm read, registered at
      at edge 2, tag                                                                      edge 2, with forwarding from C2
      compare of each source against the 16
      slot destinations (slot-match vector)
C2    source tags against the bypass tags as     bank select, operand register at edge 3  Pg expanded into byte enables, mask
      they stand in C3, one-hot selects at                                                logic writes Pd at edge 3, merge
      edge 3; slot of the granted result at the                                           state of a vector compare at edge 3
      pins against the slot-match vector,
      merge-now select at edge 3
C3    selects and merge-state writes drive the   operand mux, output register at edge 4,  flags computed, predicate register
      lanes                                      merge state of the slot at edge 4        at edge 4
C4    ``operand_valid``                          operands on the south pins               predicate and flags on the pins
===== ========================================== ======================================== =====================================

Merge-now select. The slot-match vector leaves out every slot that is free in C2. The slot whose
registered grant clears it at edge 2 is left out as the vector is formed in C1. The slot granted
at the result pins in C1, which its registered grant clears at edge 3, is taken out in C2 by that
registered grant, so the result pins' path to the selects is unchanged. A grant on such a slot in
C2 is dropped, so it must select no merge-now operand.

Execution write. In R0 the top selects the granted bus and registers data and slot at edge R0+1.
In R1 each lane reads its merge state by slot and forms ``result & be | keep``. That value is the
merge-now operand in R1 and enters execution entry 0 at edge R1+1. Entries shift each cycle, and
entry D-3 drives the write of the even bank of all three copies, so the macros hold the value from
edge R1+D-1. The top looks up the slot's destination in R1 and carries the tag down a tag pipeline
beside the data. A compare's result instead goes from the result register to the mask partition,
which merges it with its own merge state and writes it at edge R1+1.

Load write. Load data is registered in the top's north strip at edge L0+1, crosses the die in L1,
is merged with the lane's load merge state and enters load entry 0 at edge L1+1. Entry D-3 drives
the odd-bank write.

Coverage of the bypass. An operation in C3 needs every result with R1 <= C0+3. The macros, read
at edge C0+2, return results written at edge R1+D-1 <= C0+1, that is R1 <= C0+2-D. Execution
entries 0 to D-1 hold R1 from C0+3-D to C0+2 in C3, and merge-now covers R1 = C0+3. These meet
without a gap for every D from 3 to 6. For D above 3 the extra entries are write pipeline, which
lets entry D-3 sit beside the macro columns. Loads have no merge-now, so a load is visible when
L1 <= C0+2, which gives the rule L0 <= C1. The newest match wins: merge-now, then entry 0 upward,
then the operand register.

Slots. A slot is held from its issue until its result is granted. An operation's operands leave
in C4, so an execution unit of n stages returns the result in C5+n at the earliest and holds the
slot for 6+n cycles. Sixteen slots therefore sustain one operation per cycle for n up to 10.

Partition interfaces
--------------------

The partitions see no issue bundle. The top decodes every operation and drives them stage by
stage.

``vrf_lane`` (one of four):

================== ===== === ===== ===========================================================
Port               Width Dir Cycle Meaning
================== ===== === ===== ===========================================================
``clk``            1     in        Core clock
``rd_row_a/b/c``   6     in  C1    Row of each copy's read (register bits [6:1])
``rd_en_a/b/c``    2     in  C1    Bank to read in each copy: bit 0 even, bit 1 odd
``sel_exec_a/b/c`` D     in  C3    One-hot select of an execution entry
``sel_load_a/b/c`` D     in  C3    One-hot select of a load entry
``sel_now_a/b/c``  1     in  C3    Select the merged result of this cycle (overrides the rest)
``mb_write``       1     in  C3    Write the execution merge state of ``mb_slot``
``lmb_write``      1     in  C3    Write the load merge state of ``mb_slot``
``mb_slot``        4     in  C3    Slot of the merge-state write
``mb_zeroing``     1     in  C3    Keep zero in place of operand c
``be``             16    in  C3    Byte enables of this lane's 16 bytes
``res_data``       128   in  R1    Registered result
``res_slot``       4     in  R1    Its slot
``ld_data``        128   in  L1    Registered load data
``ld_slot``        4     in  L1    Its load slot
``wr_even_en``     2     in  W     Write the even bank's lo (bit 0) and hi (bit 1) macros
``wr_even_row``    6     in  W     Row of the even-bank write
``wr_even_dbg``    1     in  W     Even-bank write data is ``dbg_wdata``, not entry D-3
``wr_odd_en``      2     in  W     Odd bank, as above
``wr_odd_row``     6     in  W
``wr_odd_dbg``     1     in  W
``dbg_wdata``      64    in  W     Debug write data
``operand_a/b/c``  128   out C4    Operand output registers
``scan_en``        1     in        Scan enable, also the clock gates' test enable
``scan_in``        32    in        Scan chain inputs
``scan_out``       32    out       Scan chain outputs
================== ===== === ===== ===========================================================

W is the cycle of the write. The macros sample it at the edge that ends W. The lane holds no
valid bit and has no reset: the top drives every enable.

``vrf_mask``:

=================== ===== === ===== =====================================================
Port                Width Dir Cycle Meaning
=================== ===== === ===== =====================================================
``clk``             1     in        Core clock
``rst_n``           1     in        Synchronous reset from the top's reset register
``c1_valid``        1     in  C1    An operation is in C1 (dropped issues excluded)
``c1_kind``         2     in  C1    Its kind
``c1_pg``           6     in  C1    Governing mask
``c1_pn``           6     in  C1    Mask source n
``c1_pm``           6     in  C1    Mask source m
``c1_pd``           6     in  C1    Mask destination
``c1_mask_op``      4     in  C1    Mask operation
``c1_esize``        2     in  C1    Element size
``c1_zeroing``      1     in  C1    Zeroing
``c1_slot``         4     in  C1    Execution slot (kind 3)
``mw_valid``        1     in  R1    Write a mask register from a result or the debug port
``mw_direct``       1     in  R1    Write ``mw_data`` as it is (debug), not merged
``mw_slot``         4     in  R1    Slot of the result
``mw_pd``           6     in  R1    Mask register
``mw_data``         64    in  R1    Result bits [63:0] or debug data
``be``              64    out C3    Byte enables, bits [16k+15:16k] to lane k
``operand_pred``    64    out C4    Byte enables of the operation in C4
``mask_test_valid`` 1     out C4    Flags valid
``mask_test_flags`` 3     out C4    {N, Z, C}
``scan_en``         1     in        Scan enable, also the clock gates' test enable
``scan_in``         28    in        Scan chain inputs
``scan_out``        28    out       Scan chain outputs
=================== ===== === ===== =====================================================

For a kind 3 operation the mask partition reads the old mask destination ``c1_pd`` through the
port of Pm.

Debug access
------------

The debug side runs on ``dbg_clk``. When ``dbg_req`` is 1 and the synchronized acknowledge is 0,
it captures address, write flag and data, and one ``dbg_clk`` cycle later raises its internal
request. The request crosses a two-flop synchronizer into ``clk``. When the core side sees it
rise it copies the fields, which have then been stable for a full ``dbg_clk`` period, raises
``iss_hold`` and waits for a cycle in which the access cannot meet the pipeline (see
:doc:`interface`). A vector read is injected into C1 as an operation that reads copy 0, has no
selects and raises no ``operand_valid``. Its data is taken from the lane's ``operand_a`` output in
its C4. A mask read is injected the same way as a read of Pg with byte elements, and its data is
taken from ``operand_pred``. Writes take the bank's write port (``wr_*_dbg``) or the mask write
port (``mw_direct``). The core side then raises its acknowledge, which crosses a two-flop
synchronizer into ``dbg_clk``. The debug side captures the read data and drops its request when it
sees the acknowledge, and the core side drops the acknowledge when it sees the request fall. The
core side abandons an access that it has not made when the request falls first.

A vector write is decided one cycle before it is made, so that ``wr_*_dbg`` and the write enables
and row that go with them come straight from registers. Decided and made in one cycle, the
strobes were 188 ps late at the lane pins at the slow corner (run R13). A decision in cycle t
checks the bypass entries as they will stand in the write cycle. The entry that moves into entry
D-3 must be empty, and no R1 or L1 stage and no bypass entry up to D-2 may hold the register. The
result and the load at the pins in cycle t, which are in R1 and L1 during the write, are compared
with the register through their slots. A hit, or an operation at the issue pins, which is in C1
during the write, clears the strobe as it is registered, so the write is cancelled. Each lane has
its own strobe registers, placed between the slot lookup and the lane's write pins. The
decision can repeat in the write cycle, so a cancelled write is retried at once, and a write that
was made is made once more after the same checks.
The state machine steps to its acknowledge on a write that is made, unless a result of the
register is at the pins in the write cycle (see below), so the acknowledge rises and ``iss_hold``
falls on the edge at which the macros take the data. An operation issued in the
write cycle or later samples its rows after that edge, and the debug side sees the acknowledge
only through its synchronizer, so nothing that the acknowledge lets through can read the register
before the write. A write that is not cancelled is made even if the request falls in the write
cycle.

A vector read is decided one cycle before it is injected as well. Each lane has its own
registers for the read rows and enables, placed beside its read pins, and they take the issue
pins or the debug register at the edge before C1, so no select lies between them and the lanes.
A decision in cycle t checks the bypass entries as they will stand in the read cycle. No R1 or
L1 stage and no bypass entry up to D-4 may hold the register, because these stand in entries 0
to D-3 in the read cycle. An operation in C1 and the registered hits of the result and load at
the pins cancel the read in its cycle, and the decision is made again. No decision is made in the cycle of a
read, so a read is injected once. Decided and injected in one cycle, the read reached lane 3's
macros 193 ps late at ss (run R18).

``iss_hold`` rises at the edge at which the fields are copied and falls at the edge that ends the
cycle in which a vector write is made or a vector read injected. Its first cycle is therefore the
first that decides the access, and on an idle block it lasts two cycles. A result or load of
another register at the pins in that cycle changes nothing, and neither does it in R1 or L1 in the
next cycle. An issue at the pins in that cycle cancels the access, which the next decision makes
one cycle later, so that ``iss_hold`` lasts three cycles. A result or load of the register itself
cancels the access, which then waits until the register has left R1 or L1 and the entries that
its decision checks, so that ``iss_hold`` lasts D + 3 cycles for a write and D + 1 for a read.
A result of the register at the pins in the cycle in which a write is made or a read injected can
already be in the operands of an operation issued before the access, whose C2 that cycle is, and
it reaches the bank only later. The strobes and read enables come from registers, so the write or
read is made all the same, but the state machine keeps waiting with ``iss_hold`` at 1 and decides
the access again once the register has left R1 and the entries. ``iss_hold`` then lasts D + 4
cycles for a write and D + 2 for a read, or D + 5 and D + 3 after an issue in its first cycle. A
load at the pins in that cycle is written after the access, which no operation issued before it
can see, because an operation sees a load only with L0 <= C1.
A mask write, and an access to a register of space 1 above 39, is made in the first cycle in which
nothing blocks it, so on an idle block ``iss_hold`` then lasts one cycle. For a mask read it lasts
two.

A mask read is decided one cycle before it is injected in the same way, so that the flag that
drives the C1 selects into the mask partition comes straight from a register. Decided and
injected in one cycle, the selects missed the budget of the mask partition's C1 inputs at the slow
corner. A decision needs C1 to be empty, so C2 is empty in the read cycle. An operation in C1 or
a granted result in the read cycle cancels the read, and the decision is made again. The state
machine steps to its read state only on a read that is injected, so ``read_done`` follows that
read to its C4. Like a write, a read that is not cancelled is injected even if the request falls
in its cycle, and its data is then not taken.

In test mode (``test_mode`` at 1) the core side ignores the synchronized request, so that scan
capture can't start an access from the debug side's state.

Both state machines have four states in two bits, so no code is unused, and synthesis keeps
their encoding.

Reset
-----

``rst_n`` is registered once in the top, and that register resets the top. A second register
in parallel drives the mask partition's ``rst_n``, so both levels leave reset on the same edge.
A copy registered twice would hold the mask partition in reset for the first issue after
``rst_n`` ends and lose it. The valid bits of the issue, result and load entry
registers also take the ``rst_n`` pin directly, so that no transfer is accepted in the first cycle
of a reset. ``dbg_rst_n`` resets the debug side directly. The synchronizer flops are reset by
their own domain's reset. Control outputs are known from the third ``clk`` edge of a ``rst_n``
reset and the first ``dbg_clk`` edge of a ``dbg_rst_n`` reset.
