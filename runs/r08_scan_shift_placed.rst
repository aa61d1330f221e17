R08 Scan shift simulation on the placed netlists
================================================

``make scan-shift-placed`` writes each level's netlist from its placed database, assembles the
top with the lane and mask netlists under their module names, traces every chain from
``scan_in[i]`` to ``scan_out[i]`` through buffers, inverters and partition ports, and shifts a
pseudo-random pattern through all of them in Icarus with ``test_mode`` and ``scan_en`` at 1.
Cell models are made at run time from the slow-corner Liberty files by Yosys, with a latch model
of the clock gate. Each chain's output must equal its input delayed by the chain's length and
inverted by the parity of its links.

::

   scan_shift: traced 167 chains, 34808 of 34808 scan flops on them (5 s)
   scan_shift: total: 167 chains of 146 to 217 flops, 34808 flops, 167 pass the shift, 0 fail, 0 differ from the netlist trace (132 s in all)
   scan_shift: SCAN SHIFT PASS

========================= ============ ==============
Chains                    Clock        Flops a chain
========================= ============ ==============
0 to 8                    clk          191
9                         clk          190
10                        dbg_clk      146
11 to 138 (four lanes)    clk          216 to 217
139 to 166 (mask)         clk          181 to 182
========================= ============ ==============

The run took 134 s (29 s to build, 88 s to shift). Verilator gave the same result in 257 s, of
which 240 s was the build, so Icarus is the default.

``make scan-shift-test`` ties one scan input low in a copy of the netlist and expects exactly the
affected chains to fail. Breaking chains 3, 10, 20 and 150 failed exactly chains 3, 10, 20, 52,
84, 116 and 150 (a break inside the lane hits all four lanes), with 14 to 46 mismatches each:

::

   scan_shift: BREAK TEST PASS: the shift failed exactly on chains [3, 10, 20, 52, 84, 116, 150]

Not yet run on the routed netlists, so clock-tree and hold buffers on the chains are untested.
Buffers and inverters are recognised by their cell names (BUF*, HB*, INV*).
