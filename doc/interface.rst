Interface of Farandole-VRF
==========================

Farandole-VRF holds 128 physical 512-bit vector registers and 40 physical 64-bit mask registers
for one core's vector unit. You issue one operation per cycle on the north edge. Its three
operands and its byte enables leave on the south edge four cycles later. Execution results come
back on the south edge and load data on the north edge, and both are written as merges under the
byte enables that the operation had at issue. This page gives what is seen at every port and
register, with the cycle in which it is seen, so that you can verify the block from it.

Cycles are counted on ``clk``. An operation that is on the issue pins in cycle C0 is in stage Cn
in cycle C0 + n. A result that is on the result pins in cycle R0, and a load that is on the load
pins in cycle L0, are counted the same way. "Edge n" is the rising edge of ``clk`` that ends
cycle n - 1.

Clocks and resets
-----------------

============= ========= ====================================================================
Port          Period    Use
============= ========= ====================================================================
``clk``       1.111 ns  Core clock. Every port except the debug port is synchronous to it.
``dbg_clk``   5.0 ns    Debug port clock, asynchronous to ``clk``. It must run at this
                        period, for which the minimum reset lengths are derived.
``rst_n``     \-        Active-low reset, synchronous to ``clk``.
``dbg_rst_n`` \-        Active-low reset, synchronous to ``dbg_clk``.
============= ========= ====================================================================

In scan shift (``test_mode`` and ``scan_en`` at 1) both clocks run at 10 ns. In functional
operation ``test_mode`` and ``scan_en`` must be 0.

Ports
-----

All ports are sampled or driven at the rising edge of their clock.

====================== ===== ====== ===============================================================
Port                   Width Dir    Meaning
====================== ===== ====== ===============================================================
``iss_valid``          1     in     An operation is issued in this cycle (C0).
``iss_kind``           2     in     0 vector, 1 load, 2 mask, 3 vector compare (see `Issue`_).
``iss_src_a``          7     in     Vector register of operand a.
``iss_src_b``          7     in     Vector register of operand b.
``iss_src_c``          7     in     Vector register of operand c, the old destination.
``iss_dst``            7     in     Vector destination (even for kind 0, odd for kind 1).
``iss_slot``           4     in     Execution slot (kinds 0 and 3) or load slot (kind 1).
``iss_pg``             6     in     Governing mask register.
``iss_esize``          2     in     Element size: 0 byte, 1 half word, 2 word, 3 double word.
``iss_zeroing``        1     in     Inactive bytes of the destination become zero, not kept.
``iss_pn``             6     in     Mask source n (kind 2).
``iss_pm``             6     in     Mask source m (kind 2).
``iss_pd``             6     in     Mask destination (kinds 2 and 3).
``iss_mask_op``        4     in     Mask operation (kind 2).
``iss_hold``           1     out    The block asks the scheduler to stop issuing (debug access).
``load_valid``         1     in     Load data is returned in this cycle (L0).
``load_slot``          4     in     Load slot that the data belongs to.
``load_data``          512   in     Load data, byte i in bits [8i+7:8i].
``mask_test_valid``    1     out    A mask operation's flags are valid (its C4).
``mask_test_flags``    3     out    {N, Z, C} of the mask operation.
``operand_valid``      1     out    An operand bundle is valid (C4 of a kind 0 or 3 operation).
``operand_a``          512   out    Operand a.
``operand_b``          512   out    Operand b.
``operand_c``          512   out    Operand c.
``operand_pred``       64    out    Byte enables of the operation, one bit a byte.
``result0_data``       512   in     Result bus 0.
``result0_slot``       4     in     Slot of result bus 0.
``result1_data``       512   in     Result bus 1.
``result1_slot``       4     in     Slot of result bus 1.
``result_grant``       2     in     Bit b: result bus b carries a result in this cycle (R0).
``dbg_req``            1     in     Debug request (four-phase, ``dbg_clk``).
``dbg_write``          1     in     The request is a write.
``dbg_addr``           11    in     {space, register[6:0], chunk[2:0]}.
``dbg_wdata``          64    in     Write data.
``dbg_ack``            1     out    Debug acknowledge.
``dbg_rdata``          64    out    Read data, valid while ``dbg_ack`` is 1 after a read.
``scan_en``            1     in     Scan shift enable.
``test_mode``          1     in     Test mode. The core side then ignores debug requests, and
                                    serves them again once ``test_mode`` is 0, without a reset.
``scan_in``            167   in     Scan chain inputs.
``scan_out``           167   out    Scan chain outputs.
====================== ===== ====== ===============================================================

Outputs that carry data (``operand_a`` to ``operand_pred``, ``mask_test_flags``, ``dbg_rdata``)
are undefined when their valid or acknowledge is 0. Control outputs (``iss_hold``,
``operand_valid``, ``mask_test_valid``, ``dbg_ack``) are known from the third ``clk`` edge of a
``rst_n`` reset and from the first ``dbg_clk`` edge of a ``dbg_rst_n`` reset.

Issue
-----

An issue is accepted in every cycle in which ``iss_valid`` is 1 and the block is not in reset,
whatever ``iss_hold`` shows. Nothing is ever stalled, so the block takes one operation per cycle
without a gap. An accepted issue that breaks a rule of `Protocol errors`_ is dropped: it reads
and writes nothing and delivers nothing.

==== ================ ============================================================================
Kind Name             What it does
==== ================ ============================================================================
0    vector           Reads ``iss_src_a``, ``iss_src_b`` and ``iss_src_c``, sends the operand
                      bundle in C4, and takes execution slot ``iss_slot``. Its result is written
                      to ``iss_dst`` (even) as a merge.
1    load             Reads ``iss_src_c`` (the old destination) and takes load slot ``iss_slot``.
                      The returned data is written to ``iss_dst`` (odd) as a merge. No bundle.
2    mask             Mask logic or mask test on the mask registers (see `Mask operations`_).
                      Raises ``mask_test_valid`` in C4. No vector register is read.
3    vector compare   As kind 0, but its result (bits [63:0] of the result bus) is written to
                      mask register ``iss_pd`` as a merge. ``iss_dst`` is not used.
==== ================ ============================================================================

Byte enables
~~~~~~~~~~~~

Every kind reads the governing mask register ``iss_pg``. Byte i of the operation is enabled when
bit ``i & ~(2**iss_esize - 1)`` of that register is 1, so each element takes the bit of its
lowest byte. ``operand_pred`` carries these 64 byte enables in C4. Mask registers 40 to 63 read
as zero, so an operation governed by one of them enables nothing.

Merge
~~~~~

When an operation of kind 0, 1 or 3 is issued, the block keeps, for its slot, the byte enables
and the bytes to keep: the old destination (operand c for kinds 0 and 1, mask register ``iss_pd``
for kind 3) outside the enabled bytes, or zero there when ``iss_zeroing`` is 1. When the result
or load data arrives, the new register value is the arriving data in the enabled bytes and the
kept bytes elsewhere. For kind 3 the same holds bit by bit over the 64 bits of the mask.

The old destination is read at issue, with the same forwarding as any operand, so the merge uses
the value that operand c had in C4. Data bytes outside the enabled bytes are ignored.

Operand bundle
~~~~~~~~~~~~~~

For kinds 0 and 3, ``operand_valid`` is 1 in C4 and ``operand_a``, ``operand_b``, ``operand_c``
and ``operand_pred`` carry the values of the three source registers and the byte enables. A
source register's value is the value written by the newest write that the wake-up rules below
make visible to the operation. Operand bits [128k+127:128k] come from lane k.

Execution results
-----------------

In cycle R0, ``result_grant`` bit b marks a result on bus b for slot ``resultb_slot``. At most
one bit may be set. The result is written as a merge into the slot's destination: the vector
register of a kind 0 operation, or the mask register of a kind 3 operation. The slot is free from
cycle R0 + 1 and may be named by a new issue from then on. The block also accepts a new issue on
the slot in R0 itself. The set of the slot's valid bit by the new issue and the clear by the
result then fall on one edge, and the set wins.

A result can reach the pins no earlier than C0 + 5 of its operation. A granted result on a slot
that is not in flight is dropped without trace.

Loads
-----

A load is issued as kind 1 with a load slot. In cycle L0, ``load_valid`` with ``load_slot``
returns its data, which is written as a merge into the load's destination. The load slot is free
from L0 + 1, and, as for execution slots, a new load issue may also name it in L0 itself. Load
data can reach the pins no earlier than C0 + 5 of its load. A load return on a load slot that is
not in flight is dropped without trace. The 16 load slots are separate from the 16 execution
slots.

A result and a load in the same cycle are both written, because they go to different banks
(even and odd registers).

Wake-up rules
-------------

The scheduler may issue a dependent operation so that its source is produced

* by a vector result (kind 0) with R0 <= C2 of the dependent, that is up to two cycles before the
  result reaches the pins;
* by a load with L0 <= C1 of the dependent, up to one cycle before the load reaches the pins;
* by a mask operation (kind 2) in any earlier cycle, so back to back. This holds for ``iss_pn``,
  ``iss_pm``, for ``iss_pg`` of any kind and for the old mask destination of a vector compare;
* by a vector compare (kind 3) with R0 <= C0 - 1, from the cycle after its result reaches the
  pins. This holds for ``iss_pg``, ``iss_pn``, ``iss_pm`` and for the old mask destination.

A source that breaks these rules reads an undefined value. Where several writes of one register
are in flight, the newest visible one wins.

A read of a register row in the same cycle as a write to that row returns undefined data from the
macro. The block never uses such data: any write that can meet an operand read on one edge is
still held in a bypass entry, which takes precedence.

Mask operations
---------------

A mask operation (kind 2) reads ``iss_pn``, ``iss_pm`` and ``iss_pg`` in C1. ``iss_esize`` and
``iss_zeroing`` are ignored, and the governing mask applies bit by bit.

==== ======== ====================================== =========================
Code Name     Written to ``iss_pd``                  Flags taken from
==== ======== ====================================== =========================
0    AND      (Pn & Pm) & Pg                         the written value
1    BIC      (Pn & ~Pm) & Pg                        the written value
2    ORR      (Pn \| Pm) & Pg                        the written value
3    ORN      (Pn \| ~Pm) & Pg                       the written value
4    EOR      (Pn ^ Pm) & Pg                         the written value
5    NAND     ~(Pn & Pm) & Pg                        the written value
6    NOR      ~(Pn \| Pm) & Pg                       the written value
7    SEL      (Pn & Pg) \| (Pm & ~Pg)                the written value
8    PTEST    nothing                                Pn
9-15 reserved dropped, counted as a protocol error   \-
==== ======== ====================================== =========================

The flags are those of a predicate test of value V under Pg. N is bit f of V, where f is the
lowest bit set in Pg. Z is 1 when V & Pg is zero. C is the inverse of bit l of V, where l is the
highest bit set in Pg. With Pg zero, the flags are N = 0, Z = 1, C = 1. ``mask_test_flags`` is
{N, Z, C} and ``mask_test_valid`` is 1 in C4 of every mask operation that is not dropped. The
flags are taken from the computed value also when ``iss_pd`` is 40 to 63, whose write is ignored.

The mask registers have two write ports. A mask operation writes at the end of its C2, and a
vector compare's result at the end of R0 + 1. When both write one register on the same edge, the
mask operation's value is kept. Writes to registers 40 to 63 are ignored.

``iss_hold``
------------

``iss_hold`` is 1 while a debug access is pending, and from the second cycle of a ``rst_n`` reset to
the first cycle after it. It never rejects an issue. The scheduler should stop issuing operations
and loads no later than the second cycle after it sees ``iss_hold`` at 1, and stay stopped while it
is 1. Issues that still arrive are accepted and executed, and only delay the access. The execution
units and the load unit keep returning the results and loads that are in flight.

Debug port
----------

The debug port reads or writes 64 bits of any register. It is a four-phase handshake on
``dbg_clk``:

1. You drive ``dbg_write``, ``dbg_addr`` and ``dbg_wdata`` and raise ``dbg_req``. Hold them
   until ``dbg_ack`` is 1.
2. The block raises ``dbg_ack`` once the access is made. After a read, ``dbg_rdata`` is valid
   while ``dbg_ack`` is 1.
3. You drop ``dbg_req``. The block drops ``dbg_ack``, and is ready for a new request once
   ``dbg_ack`` is 0.

================ ============ ========================= ===============================================
``dbg_addr[10]`` [9:3]        [2:0]                     Target
================ ============ ========================= ===============================================
0                register     chunk: lane = chunk[2:1], Bits [64 chunk + 63 : 64 chunk] of vector
                              half = chunk[0]           register ``dbg_addr[9:3]``
1                0 to 39      ignored                   Mask register
1                40 to 126    ignored                   Reads zero, writes ignored
1                127          ignored                   Error register (a write clears it)
================ ============ ========================= ===============================================

A request takes about six ``dbg_clk`` cycles from ``dbg_req`` to ``dbg_ack`` on an idle block,
and longer under traffic. While it is pending the block raises ``iss_hold`` and waits for a cycle
in which the access cannot meet the pipeline:

* A vector read or write waits until no operation is in C1 and no stage from the result or load
  entry register to the last bypass entry holds the register. A write also waits for a cycle in
  which the bank's write port is free.
* A mask read or write waits until no operation is in C1 or C2 and no result is granted in the
  result entry register, whatever its kind.

A vector or mask access is made in the last cycle in which ``iss_hold`` is 1. It is ordered after
every operation issued before that cycle and every write of the register that reached the pins
before ``iss_hold`` rose, and before every operation issued in that cycle or later and every write
that reaches the pins after ``iss_hold`` falls. A write of the register that reaches the pins
while ``iss_hold`` is 1 may fall before or after the access, but falls before it when an
operation issued before the access reads it.

Error register
~~~~~~~~~~~~~~

The error register counts protocol errors. It is cleared by ``rst_n`` and by a debug write to it.
An access to the error register is made in the first cycle of ``iss_hold``. A read returns the
errors of issues and grants made up to three cycles before that cycle, and a clear removes those
made up to two cycles before it.

======= =====================================================================
Bits    Meaning
======= =====================================================================
[0]     Both result buses were granted in one cycle
[1]     An issue named a slot (execution or load) that was still in flight
[2]     A load was issued to an even destination
[3]     A vector operation was issued to an odd destination
[4]     A mask operation had a reserved code
[31:16] Number of protocol errors, saturating at 65535
others  Zero
======= =====================================================================

Protocol errors
---------------

=========================================== ==========================================================
Case                                        Outcome
=========================================== ==========================================================
``result_grant`` = 3                        Both dropped, counted; error bit 0. Slots stay in flight.
Issue on a slot in flight                   Issue dropped; error bit 1. The slot keeps its operation.
Load (kind 1) with ``iss_dst`` even         Issue dropped; error bit 2.
Vector (kind 0) with ``iss_dst`` odd        Issue dropped; error bit 3.
Mask operation with code 9 to 15            Issue dropped; error bit 4.
Result or load on a slot not in flight      Dropped, not counted.
Mask register 40 to 63 named                Reads zero, writes ignored, not counted.
=========================================== ==========================================================

Several errors in one cycle set several bits and add one to the count for each.

Reset
-----

``rst_n`` resets the core side: the pipeline's valid bits, the slot tables, ``iss_hold``, the
error register and the core side of the debug port. ``dbg_rst_n`` resets the debug side: its
state machine, its request and ``dbg_ack``. The registers, the merge state and the bypass data
are not reset, and keep their values through either reset.

No port accepts a transfer while the logic behind it is in reset. During ``rst_n`` issues,
results and loads are ignored. During ``dbg_rst_n``, ``dbg_req`` is ignored and ``dbg_ack`` is 0.

* ``rst_n`` alone: every operation, result and load in flight is lost, and the core side drops its
  acknowledge. A write that is already past the pins when ``rst_n`` falls (a result or load in
  the last D + 2 cycles, a mask operation in the last 3) may still reach its register or not:
  that outcome is free. Operand bundles and mask test flags due in the first two cycles of the
  reset, their valid bits included, are undefined, and none is delivered later. A debug request
  that the debug side still holds is then served again from the start. A write so served may also
  have been made before the reset. The request is always one that ``dbg_ack`` has not yet
  answered.
* ``dbg_rst_n`` alone: the debug side drops its request. The core side either abandons an access
  that it has not made or completes it, and then drops its acknowledge. A new request is accepted
  only after that acknowledge has dropped, so it can never be answered by the old one.
* Both together, as at power-up: ``dbg_rst_n`` must see two ``dbg_clk`` edges before ``rst_n``
  ends.

Minimum lengths:

============= ===================== ==========================================================
Reset         Minimum               Why
============= ===================== ==========================================================
``dbg_rst_n`` 2 ``dbg_clk`` cycles  The request must stay low long enough for the core side's
                                    two-flop synchronizer and state machine to see it fall
                                    (3 ``clk`` cycles, under one ``dbg_clk`` period), with a
                                    period of margin.
``rst_n``     12 ``clk`` cycles     With both resets asserted together, the debug side is
                                    reset by its second ``dbg_clk`` edge (10 ns) and the core
                                    side's synchronizer must then flush the request (2 cycles):
                                    10 ns + 2 x 1.111 ns is under 12 cycles (13.3 ns).
============= ===================== ==========================================================

Registers
---------

============================== ======== ================================================================
Register                       Reset    Contents
============================== ======== ================================================================
Vector registers 0 to 127      none     512 bits each, lanes of 128 bits, in 48 register-file macros
Mask registers 0 to 39         none     64 bits each, in flip-flops
Execution slot table           invalid  16 entries: valid, destination, vector or mask destination
Load slot table                invalid  16 entries: valid, destination
Merge state                    none     Byte enables and kept bytes of each execution and load slot
Bypass entries                 invalid  ``BYPASS_DEPTH`` (6) execution and 6 load entries per lane
Error register                 0        See `Error register`_
============================== ======== ================================================================

Scan
----

With ``test_mode`` at 1 and ``scan_en`` at 1 every flip-flop shifts from ``scan_in[i]`` to
``scan_out[i]`` along chain i, at most 250 flip-flops long. Chains 0 to 9 are the top level's
on ``clk``, chain 10 is on ``dbg_clk``, chains 11 to 138 are the lanes' (32 each, lane 0 first)
and chains 139 to 166 are the mask partition's.
