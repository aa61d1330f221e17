Runs
====

Each row is a run that decided something. WNS and TNS are at the slow corner, hold at the fast
corner, both with ideal clocks until a clock tree is built. Overflow and DRC count are left blank
for stages that don't route.

Rows marked ``see rec.`` ran on the commit that adds their record. Detailed routing counts are
the violations after the last iteration that ran.

===== ========= ========== ============ ========= ======== ========== ======== ====== =========== ==========
Run   Commit    Level      Stage        WNS (ps)  TNS (ps) Hold (ps)  Overflow DRC    Area (um2)  Record
===== ========= ========== ============ ========= ======== ========== ======== ====== =========== ==========
R01   951a3d0   all        synthesis    \-        \-       \-         \-       \-     see record  r01_synthesis
R02   951a3d0   all        bench        \-        \-       \-         \-       \-     \-          r02_function
R03   9bee830   vrf_lane   placement    +17.0     0        -34.7      \-       \-     3,929.8     r03_bypass_depth
R04   8c6b9e2   vrf_lane   placement    +13.1     0        -34.7      \-       \-     3,525.6     r04_partition_place
R04   8c6b9e2   vrf_mask   placement    +115.3    0        -0.5       \-       \-     3,620.9     r04_partition_place
R05   dcf60e6   vrf_top    placement    -14.7     -29.2    -0.5       \-       \-     1,724.3     r05_top_place
R05   d307a59     vrf_lane   placement    +35.0     0        -35.4      \-       \-     3,892.3     r05_top_place
R05   d307a59     vrf_mask   placement    +116.1    0        -0.3       \-       \-     3,621.8     r05_top_place
R05   d307a59     vrf_top    placement    -13.3     -41.0    -0.6       \-       \-     1,797.5     r05_top_place
R06   trial     vrf_lane   clock tree   -1.1      -2.2     +1.4       5,674    \-     \-          r06_partition_cts_trial
R06   trial     vrf_mask   clock tree   +34.7     0        +1.1       0        \-     \-          r06_partition_cts_trial
R07   see rec.  vrf_lane   clock tree   +6.8      0        -6.6       \-       \-     \-          r07_partition_route
R07   see rec.  vrf_mask   clock tree   +3.8      0        -3.7       \-       \-     \-          r07_partition_route
R07   see rec.  vrf_lane   detail route \-        \-       \-         0        1,564  \-          r07_partition_route
R07   see rec.  vrf_mask   detail route \-        \-       \-         0        5,124  \-          r07_partition_route
R08   see rec.  all        scan shift   \-        \-       \-         \-       \-     \-          r08_scan_shift_placed
R09   see rec.  vrf_top    placement    -6.6      -21.9    -0.6       \-       \-     1,785.6     r09_top_slot_copies_and_tree
R09   see rec.  vrf_top    clock tree   -171.4    -4,548   +4.0       \-       \-     \-          r09_top_slot_copies_and_tree
R11   see rec.  vrf_lane   clock tree   +2.6      0        -3.7       \-       \-     \-          r11_partition_trees_and_capped_route
R11   see rec.  vrf_mask   clock tree   +5.9      0        -1.9       \-       \-     \-          r11_partition_trees_and_capped_route
R11   see rec.  vrf_lane   final        -115.5    -71,251  -123.4     0        3,312  4,553.7     r11_partition_trees_and_capped_route
R11   see rec.  vrf_mask   final        -128.4    -10,808  -13.3      0        11,664 4,061.2     r11_partition_trees_and_capped_route
R12   see rec.  vrf_top    clock tree   -126.6    -806.9   +4.6       \-       \-     \-          r12_top_frozen_rtl
R12   see rec.  vrf_top    final        -156.2    -4,827   -28.5      0        209    2,316.3     r12_top_frozen_rtl
R13   see rec.  vrf_lane   sign-off     -133.9    \-       -123.4     \-       \-     \-          r13_signoff_first_pass
R13   see rec.  vrf_mask   sign-off     -134.0    \-       -13.3      \-       \-     \-          r13_signoff_first_pass
R13   see rec.  vrf_top    sign-off     -187.9    \-       -70.1      \-       \-     \-          r13_signoff_first_pass
R13   see rec.  all        flat timing  -282.3    -214,845 -123.4     \-       \-     \-          r13_signoff_first_pass
R14   trial     vrf_lane   detail route \-        \-       \-         0        4,046  \-          r14_routing_trials
R14   trial     vrf_mask   detail route \-        \-       \-         0        29,828 \-          r14_routing_trials
R15   see rec.  vrf_lane   clock tree   +8.3      0        -2.6       \-       \-     \-          r15_second_pass
R15   see rec.  vrf_mask   clock tree   +5.9      0        -1.9       \-       \-     \-          r15_second_pass
R15   see rec.  vrf_top    clock tree   -64.9     -1,112   +1.7       \-       \-     \-          r15_second_pass
R15   see rec.  vrf_top    global route -86.0     -1,797   -29.2      0        \-     \-          r15_second_pass
R15   see rec.  vrf_lane   sign-off     -104.9    \-       -15.9      0        307    4,579.6     r15_second_pass
R15   see rec.  vrf_mask   sign-off     -116.9    \-       -14.6      0        1,497  4,060.0     r15_second_pass
R16   bad6057   vrf_top    global route -110.0    -5,933   -2.2       0        \-     \-          r16_routing_rounds
R16   trial     vrf_top    global route -388.5    -35,712  -144.1     0        \-     \-          r16_routing_rounds
R16   trial     vrf_top    placement    \-        \-       \-         \-       \-     \-          r16_routing_rounds
R16   ac355af   vrf_lane   sign-off     -106.6    \-       -18.5      0        13     4,579.6     r16_routing_rounds
R16   ac355af   vrf_mask   sign-off     -112.8    \-       -12.6      0        687    4,060.0     r16_routing_rounds
R16   bad6057   vrf_top    detail route \-        \-       \-         0        2,251  \-          r16_routing_rounds
R17   trial     vrf_top    placement    -7.3      -20.2    \-         \-       \-     \-          r17_top_padding
R17   e8e3ced   vrf_top    placement    -4.0      -11.7    -35.5      \-       \-     1,825.0     r17_top_padding
R17   e8e3ced   vrf_top    clock tree   -59.2     -378.2   +4.3       \-       \-     \-          r17_top_padding
R17   e8e3ced   vrf_top    global route -241.2    -641.8   -4.0       0        \-     \-          r17_top_padding
R17   e8e3ced   vrf_top    detail route \-        \-       \-         0        137    \-          r17_top_padding
R17   e8e3ced   vrf_mask   sign-off     -110.9    \-       -12.6      0        123    4,060.0     r17_top_padding
R17   e8e3ced   vrf_top    sign-off     -227.1    \-       -24.5      0        137    2,368.0     r17_top_padding
R17   e8e3ced   vrf_top    detail route \-        \-       \-         0        33     \-          r17_top_padding
R17   e8e3ced   vrf_top    sign-off     -227.3    \-       -24.7      0        33     2,368.0     r17_top_padding
R17   e8e3ced   all        flat timing  -562.8    -119,955 -21.1      \-       \-     \-          r17_top_padding
R18   trial     vrf_top    placement    -14.4     -62.7    -35.5      \-       \-     1,845.4     r18_top_clean_route
R18   trial     vrf_top    clock tree   -74.9     -521.7   +4.0       \-       \-     \-          r18_top_clean_route
R18   trial     vrf_top    global route -45.4     -1,257   -14.0      0        \-     \-          r18_top_clean_route
R18   1c8c38c   vrf_top    placement    -46.8     -487.6   -35.5      \-       \-     1,845.4     r18_top_clean_route
R18   1c8c38c   vrf_top    clock tree   -74.5     -805.0   +3.9       \-       \-     \-          r18_top_clean_route
R18   1c8c38c   vrf_top    global route -88.5     -1,100   -3.3       0        \-     \-          r18_top_clean_route
R18   4904772   vrf_top    detail route \-        \-       \-         0        0      \-          r18_top_clean_route
R18   see rec.  vrf_top    sign-off     -150.0    \-       -16.7      0        0      2,389.9     r18_top_clean_route
R18   trial     vrf_mask   clock tree   -6.5      -7.4     -1.4       \-       \-     \-          r18_top_clean_route
R18   trial     vrf_lane   global route \-        \-       \-         149      \-     \-          r18_top_clean_route
R19   trial     vrf_mask   clock tree   +11.1     0.0      -1.1       \-       \-     \-          r19_mask_clock_gates
R19   trial     vrf_mask   global route +12.2     0.0      0.0        0        \-     3,862.3     r19_mask_clock_gates
R19   trial     vrf_mask   detail route \-        \-       \-         0        476    \-          r19_mask_clock_gates
R20   trial     vrf_lane   global route +0.2      0.0      0.0        0        \-     \-          r20_lane_pin_edges
R20   trial     vrf_lane   detail route \-        \-       \-         0        250    \-          r20_lane_pin_edges
R21   trial     vrf_mask   clock tree   -7.3      -40.1    -3.1       \-       \-     \-          r21_timing_correlation
R21   trial     vrf_mask   global route \-        \-       \-         0        \-     \-          r21_timing_correlation
R21   trial     vrf_lane   clock tree   -10.6     \-       -7.1       \-       \-     \-          r21_timing_correlation
R21   trial     vrf_lane   global route \-        \-       \-         168      \-     \-          r21_timing_correlation
R21   trial     vrf_lane   sign-off     -106.6    \-       -34.2      \-       \-     \-          r21_timing_correlation
R22   trial     all        power grid   \-        \-       \-         \-       \-     \-          r22_grid
R23   see rec.  vrf_top    placement    -0.1      -0.1     -35.5      \-       \-     1,895.1     r23_debug_read_injection
R24   trial     vrf_top    clock tree   -80.2     -1,191   +2.4       \-       \-     \-          r24_top_clock
R24   trial     vrf_top    global route -95.1     -2,091   -3.7       0        \-     \-          r24_top_clock
R25   trial     all        views        \-        \-       \-         \-       \-     \-          r25_handoff_views
R26   see rec.  vrf_top    bench        \-        \-       \-         \-       \-     \-          r26_reset_tests
R27   dbfea5b   vrf_lane   placement    +10.2     0        -4.7       \-       \-     \-          r27_integration
R27   dbfea5b   vrf_lane   clock tree   -1.5      -3.1     -5.1       \-       \-     \-          r27_integration
R27   dbfea5b   vrf_lane   global route +1.9      \-       -1.3       0        \-     \-          r27_integration
R27   dbfea5b   vrf_mask   placement    +98.7     0        -0.2       \-       \-     \-          r27_integration
R27   dbfea5b   vrf_mask   clock tree   +52.7     0.0      -7.3       \-       \-     \-          r27_integration
R27   dbfea5b   vrf_mask   global route +73.1     \-       0.0        0        \-     \-          r27_integration
R27   dbfea5b   vrf_mask   detail route \-        \-       \-         0        0      \-          r27_integration
R27   trial     vrf_mask   sign-off     +36.9     \-       -10.6      0        0      3,926.6     r27_integration
R27   dbfea5b   vrf_lane   detail route \-        \-       \-         0        1      \-          r27_integration
R27   trial     vrf_lane   sign-off     -25.6     \-       -12.5      0        1      \-          r27_integration
R27   trial     vrf_top    placement    -116.0    -409.2   -32.8      \-       \-     2,015.9     r27_integration
R27   trial     vrf_top    clock tree   -237.7    -12,036  +2.4       \-       \-     \-          r27_integration
R27   trial     vrf_top    global route -248.8    -10,806  -6.4       0        \-     \-          r27_integration
R28   trial     vrf_top    placement    -43.3     -362.0   -32.9      \-       \-     2,027.0     r28_debug_write_cancel
R28   06445ce   vrf_top    placement    -64.6     -160.7   -32.7      \-       \-     2,028.9     r28_debug_write_cancel
R28   trial     vrf_top    clock tree   -217.4    -16,572  -24.2      \-       \-     \-          r28_debug_write_cancel
R28   trial     vrf_top    global route -228.4    -8,783   -51.8      0        \-     \-          r28_debug_write_cancel
R29   trial     vrf_top    clock tree   -100.6    -1,750   +3.3       \-       \-     \-          r29_top_tree_latency
R29   trial     vrf_top    global route -110.2    -2,901   -8.5       0        \-     \-          r29_top_tree_latency
R30   33593d6   vrf_top    bench        \-        \-       \-         \-       \-     \-          r30_cancel_tests
R31   ead45f5   vrf_mask   clock tree   +63.3     0.0      -1.6       \-       \-     \-          r31_partition_signoff
R31   ead45f5   vrf_mask   global route +60.2     \-       +8.0       0        \-     \-          r31_partition_signoff
R31   ead45f5   vrf_mask   detail route \-        \-       \-         0        1      \-          r31_partition_signoff
R31   443d2de   vrf_mask   ECO          +25.1     0.0      +5.1       0        0      \-          r31_partition_signoff
R31   61b7681   vrf_mask   sign-off     +24.9     \-       +5.1       0        0      4,002.3     r31_partition_signoff
R31   b867885   vrf_lane   clock tree   -0.2      \-       -10.8      \-       \-     \-          r31_partition_signoff
R31   b867885   vrf_lane   global route +0.1      \-       -17.3      0        \-     \-          r31_partition_signoff
R31   aaee02e   vrf_lane   global route +0.1      \-       -17.3      0        \-     \-          r31_partition_signoff
R31   trial     vrf_lane   global route +0.2      \-       -15.1      0        \-     \-          r31_partition_signoff
R32   34a6630   vrf_top    global route -51.6     -740.1   -35.0      0        \-     \-          r32_top_global
R32   trial     vrf_top    clock tree   -19.2     -317.7   +0.7       \-       \-     \-          r32_top_global
R32   trial     vrf_top    global route +0.9      0        +0.6       0        \-     \-          r32_top_global
R33   81449b5   vrf_top    bench        \-        \-       \-         \-       \-     \-          r33_test_items
R34   24cb4a5   vrf_mask   clock tree   +63.3     0.0      -1.6       \-       \-     \-          r34_routes_under_make
R34   24cb4a5   vrf_mask   global route +60.2     \-       +8.0       0        \-     \-          r34_routes_under_make
R34   24cb4a5   vrf_mask   detail route \-        \-       \-         0        1      \-          r34_routes_under_make
R34   24cb4a5   vrf_mask   ECO          +25.1     0.0      +5.1       0        0      \-          r34_routes_under_make
R34   323f1ec   vrf_mask   sign-off     +24.9     \-       +5.1       0        0      4,002.3     r34_routes_under_make
R34   24cb4a5   vrf_lane   global route +0.2      \-       -15.1      0        \-     \-          r34_routes_under_make
R34   24cb4a5   vrf_lane   detail route \-        \-       \-         0        212    \-          r34_routes_under_make
R34   trial     vrf_lane   global route \-        \-       \-         45       \-     \-          r34_routes_under_make
R34   24cb4a5   vrf_top    detail route -79.9     \-       -13.7      0        1      \-          r34_routes_under_make
R34   trial     vrf_top    ECO          -28.6     -124.0   -4.0       0        0      \-          r34_routes_under_make
R34   trial     vrf_top    sign-off     -30.8     \-       -4.0       0        0      \-          r34_routes_under_make
R35   trial     vrf_lane   clock tree   +0.8      0        -13.5      \-       \-     \-          r35_scan_restitch
R35   trial     vrf_lane   global route +0.8      \-       0.0        0        \-     \-          r35_scan_restitch
R36   7b7d4c0   vrf_lane   clock tree   +0.8      0.0      -13.5      \-       \-     \-          r36_lane_restitched_route
R36   7b7d4c0   vrf_lane   global route +0.8      \-       0.0        0        \-     \-          r36_lane_restitched_route
R36   7b7d4c0   vrf_lane   detail route -73.0     \-       -6.6       0        4      \-          r36_lane_restitched_route
R36   38e2845   vrf_lane   ECO          \-        \-       \-         0        7      \-          r36_lane_restitched_route
R36   5a10f07   vrf_lane   clock tree   -7.5      -31.4    -8.2       \-       \-     \-          r36_lane_restitched_route
R36   5a10f07   vrf_lane   global route +14.8     \-       0.0        0        \-     \-          r36_lane_restitched_route
R36   trial     vrf_top    clock tree   -50.8     -799.6   -10.8      \-       \-     \-          r36_lane_restitched_route
R36   trial     vrf_top    clock tree   -13.8     -257.9   +0.8       \-       \-     \-          r36_lane_restitched_route
R37   d6d1220   vrf_mask   sign-off     +24.6     0        +2.8       \-       0      4,001.6     r37_lane_eco_pin_edges
R37   e3b2baf   vrf_lane   detail route -40.4     \-       -23.3      0        2      \-          r37_lane_eco_pin_edges
R37   19414aa   vrf_lane   ECO          -123.0    -250.0   -7.1       0        0      \-          r37_lane_eco_pin_edges
R37   trial     vrf_lane   ECO          -150.9    -1262.8  -0.9       0        0      \-          r37_lane_eco_pin_edges
R37   trial     vrf_lane   ECO          \-        \-       \-         0        1      \-          r37_lane_eco_pin_edges
R37   trial     vrf_lane   ECO          \-        \-       \-         0        11     \-          r37_lane_eco_pin_edges
R37   trial     vrf_lane   ECO          \-        \-       \-         0        1      \-          r37_lane_eco_pin_edges
R37   0c16493   vrf_lane   ECO          \-        \-       \-         0        1      \-          r37_lane_eco_pin_edges
R37   d6d1220   vrf_top    clock tree   0.0       0.0      +1.3       \-       \-     \-          r37_lane_eco_pin_edges
R37   d6d1220   vrf_top    global route -23.2     -64.5    +0.2       0        \-     \-          r37_lane_eco_pin_edges
R37   d6d1220   vrf_top    detail route \-        \-       \-         0        0      \-          r37_lane_eco_pin_edges
R38   trial     vrf_lane   ECO          \-        \-       \-         0        1      \-          r38_lane_eco_kept_wires
R38   trial     vrf_lane   ECO          -45.5     -160.7   -1.1       0        0      \-          r38_lane_eco_kept_wires
R38   trial     vrf_lane   ECO          \-        \-       \-         0        1      \-          r38_lane_eco_kept_wires
R38   33fe2b7   vrf_lane   ECO          -20.9     -151.3   -1.7       0        0      \-          r38_lane_eco_kept_wires
R38   trial     vrf_lane   ECO          -18.9     -441.6   -1.8       0        0      \-          r38_lane_eco_kept_wires
R38   33fe2b7   vrf_lane   final        -20.9     -151.3   -1.7       0        0      4,666.8     r38_lane_eco_kept_wires
R38   33fe2b7   vrf_lane   sign-off     -21.1     \-       -1.7       \-       0      4,666.8     r38_lane_eco_kept_wires
R38   76ecf45   vrf_lane   ECO          +0.8      0        -1.7       0        0      \-          r38_lane_eco_kept_wires
R38   76ecf45   vrf_lane   final        +0.8      0        -1.7       0        0      4,666.8     r38_lane_eco_kept_wires
R38   see rec.  vrf_lane   sign-off     +0.6      \-       -1.7       \-       0      4,666.8     r38_lane_eco_kept_wires
R38   33fe2b7   vrf_mask   sign-off     +24.6     0        +2.8       \-       0      4,001.6     r38_lane_eco_kept_wires
R39   trial     vrf_top    ECO          -20.7     -2100.4  \-         0        0      \-          r39_top_eco_routes
R39   8c2e1de   vrf_top    ECO          -20.7     -2093.0  \-         0        58     \-          r39_top_eco_routes
R39   trial     vrf_top    ECO          -20.7     -2093.0  \-         0        50     \-          r39_top_eco_routes
R40   trial     vrf_lane   IR probe     \-        \-       \-         \-       \-     \-          r40_lane_ir_cause
R41   trial     vrf_lane   detail route \-        \-       \-         0        5      \-          r41_lane_stack_drop
R42   trial     vrf_lane   ECO          +0.7      0        +0.0       0        0      \-          r42_lane_hold_step
R43   260f041   vrf_lane   clock tree   -6.1      -12.3    -22.4      \-       \-     \-          r43_rebuild_clock_slew
R43   87e520a   vrf_lane   clock tree   -3.8      -9.4     -8.5       \-       \-     \-          r43_rebuild_clock_slew
R43   87e520a   vrf_lane   global route \-        \-       -18.6      \-       \-     \-          r43_rebuild_clock_slew
R43   trial     vrf_lane   global route \-        \-       \-         0        \-     \-          r43_rebuild_clock_slew
R43   5ba5c48   vrf_lane   clock tree   -3.8      -5.2     -3.5       \-       \-     \-          r43_rebuild_clock_slew
R43   6203cd0   vrf_lane   global route +0.9      \-       -21.6      0        \-     \-          r43_rebuild_clock_slew
R43   3ba7848   vrf_lane   clock tree   -21.2     -247.1   -9.1       \-       \-     \-          r43_rebuild_clock_slew
R43   trial     vrf_lane   detail route \-        \-       \-         0        1998   \-          r43_rebuild_clock_slew
R43   87e520a   vrf_mask   clock tree   +47.0     0        -1.4       \-       \-     \-          r43_rebuild_clock_slew
R43   87e520a   vrf_mask   detail route \-        \-       \-         0        0      \-          r43_rebuild_clock_slew
R43   87e520a   vrf_mask   ECO          +19.6     0        +4.5       0        0      \-          r43_rebuild_clock_slew
R43   87e520a   vrf_mask   sign-off     +19.6     \-       +4.5       \-       0      4,010.9     r43_rebuild_clock_slew
R43   e0b6167   vrf_top    place        \-        \-       \-         \-       \-     2,029.5     r43_rebuild_clock_slew
R43   e0b6167   vrf_top    clock tree   -154.8    -5876.6  +0.1       \-       \-     \-          r43_rebuild_clock_slew
R43   e0b6167   vrf_top    global route -248.9    -3880.1  0.0        0        \-     \-          r43_rebuild_clock_slew
R44   trial     vrf_lane   clock tree   \-        \-       \-         \-       \-     \-          r44_slew_margin_top_hold
R44   93a3156   vrf_lane   clock tree   -10.0     -326.7   -35.0      \-       \-     \-          r44_slew_margin_top_hold
R44   93a3156   vrf_lane   global route -15.8     \-       -9.6       0        \-     \-          r44_slew_margin_top_hold
R44   93a3156   vrf_lane   detail route \-        \-       \-         0        453    \-          r44_slew_margin_top_hold
R44   93a3156   vrf_mask   clock tree   +21.1     0        -1.4       \-       \-     \-          r44_slew_margin_top_hold
R44   93a3156   vrf_mask   global route +50.7     \-       +6.5       0        \-     \-          r44_slew_margin_top_hold
R44   93a3156   vrf_mask   detail route \-        \-       \-         0        0      \-          r44_slew_margin_top_hold
R44   4c02a1b   vrf_mask   ECO          +36.3     0        -8.6       0        0      \-          r44_slew_margin_top_hold
R44   b8ef1a5   vrf_mask   ECO          +36.1     0        +2.4       0        0      \-          r44_slew_margin_top_hold
R44   b8ef1a5   vrf_mask   sign-off     +35.6     \-       +2.4       \-       0      4,010       r44_slew_margin_top_hold
R44   93a3156   vrf_top    clock tree   -147.3    -5543.5  +1.6       \-       \-     \-          r44_slew_margin_top_hold
R44   3df7393   vrf_top    clock tree   -147.3    -2597.4  -27.6      \-       \-     \-          r44_slew_margin_top_hold
R44   4c02a1b   vrf_top    global route -329.6    -5930.0  -5.2       0        \-     \-          r44_slew_margin_top_hold
R44   4c02a1b   vrf_top    detail route \-        \-       \-         0        1120   \-          r44_slew_margin_top_hold
R45   trial     vrf_lane   clock tree   -5.5      -60.6    -8.4       \-       \-     \-          r45_lane_channel_detours
R45   trial     vrf_lane   global route \-        \-       \-         836      \-     \-          r45_lane_channel_detours
R45   trial     vrf_lane   clock tree   -13.3     -70.4    -7.3       \-       \-     \-          r45_lane_channel_detours
R45   trial     vrf_lane   global route \-        \-       \-         1,579    \-     \-          r45_lane_channel_detours
R45   9f57bfd   vrf_lane   clock tree   -12.1     -43.6    -8.6       \-       \-     \-          r45_lane_channel_detours
R45   9f57bfd   vrf_lane   global route -60.5     \-       -19.6      0        \-     \-          r45_lane_channel_detours
R45   see rec.  vrf_mask   ECO          +36.1     0        +2.4       0        0      \-          r45_lane_channel_detours
R45   see rec.  vrf_mask   sign-off     +35.6     \-       +2.4       \-       0      4,010       r45_lane_channel_detours
R45   trial     vrf_top    placement    -0.8      \-       -78.9      \-       \-     \-          r45_lane_channel_detours
R46   e0d1ae9   vrf_lane   detail route -105.5    -5918.5  -14.0      0        4      \-          r46_lane_routed_top_fences
R46   e0d1ae9   vrf_lane   ECO          -24.7     \-       -7.5       \-       110    \-          r46_lane_routed_top_fences
R46   e0d1ae9   vrf_top    placement    -23.7     -55.4    -51.6      \-       \-     2,042.9     r46_lane_routed_top_fences
R46   e0d1ae9   vrf_top    clock tree   -10.9     -42.4    -25.1      \-       \-     \-          r46_lane_routed_top_fences
R46   e0d1ae9   vrf_top    global route -57.2     -194.8   -4.2       0        \-     \-          r46_lane_routed_top_fences
R46   e0d1ae9   vrf_top    detail route \-        \-       \-         0        83     \-          r46_lane_routed_top_fences
R46   93f9ee0   vrf_lane   clock tree   -4.5      -22.7    -8.3       \-       \-     \-          r46_lane_routed_top_fences
R46   93f9ee0   vrf_lane   global route -0.9      \-       -8.1       0        \-     \-          r46_lane_routed_top_fences
R47   918499e   vrf_lane   placement    +3.0      0        -25.0      \-       \-     3,967.8     r47_debug_wdata_two_cycles
R47   918499e   vrf_lane   clock tree   -6.7      -11.5    -5.0       \-       \-     \-          r47_debug_wdata_two_cycles
R47   918499e   vrf_lane   global route -4.1      \-       -8.5       0        \-     \-          r47_debug_wdata_two_cycles
R47   918499e   vrf_lane   detail route \-        \-       \-         0        3,729  \-          r47_debug_wdata_two_cycles
R47   trial     vrf_lane   clock tree   -0.9      \-       -7.3       \-       \-     \-          r47_debug_wdata_two_cycles
R47   trial     vrf_lane   global route \-        \-       \-         36       \-     \-          r47_debug_wdata_two_cycles
R47   trial     vrf_lane   clock tree   -7.1      \-       -4.6       \-       \-     \-          r47_debug_wdata_two_cycles
R47   trial     vrf_lane   global route \-        \-       \-         1        \-     \-          r47_debug_wdata_two_cycles
R47   918499e   vrf_top    placement    -29.4     -66.3    -51.6      \-       \-     2,016.5     r47_debug_wdata_two_cycles
R47   918499e   vrf_top    clock tree   -8.1      -10.3    -28.4      \-       \-     \-          r47_debug_wdata_two_cycles
R47   918499e   vrf_top    global route -134.7    -241.9   -4.3       0        \-     \-          r47_debug_wdata_two_cycles
===== ========= ========== ============ ========= ======== ========== ======== ====== =========== ==========

Areas are placed standard-cell area without macros, taps or fill. Rows marked ``trial`` ran
outside ``make``: R06 on copies of the R04 placements, with the overflow of a trial global
route, R14 from the floorplan with changed settings, stopped after a few iterations of
detailed routing (lane after iteration 3, mask after iteration 0), and R16's top trials, one to
global route (scan feed repeaters) and one that stopped in global placement (density 0.60). R16's
top detailed route is the count after iteration 15, with the router still running. R17's top
trial is the padded placement pC of its record, on a copy of the power grid; its other four
placement trials are listed there. R18's top trials ran the top with the slew limit alone under
``make`` before the run itself replaced them; its mask trial is the tree stage with the gate
copies on a grid, and its lane trial the global route with a region adjustment at the macros'
pin edges. R19 to R22, R24 and R25 ran outside ``make`` on copies of the
databases of runs R16 to R18: R19 the mask's tree and global route on R17's placement with a
trial copy of the functional constraints that limits clock paths to 80 ps, and its detailed route
the count after round 1; R20 the lane's global route with pin-edge strips on R16's tree, and its
detailed route the count after iteration 8 of round 2, stopped there; R21 the stages re-timed and
run again with sign-off's wire values and the new hold budgets, the lane's sign-off row timing
only; R22 the grids rebuilt on the routed R16, R17 and R18 databases; R24 the top's tree and
global route on R18's placement and the partitions' R16 and R17 views; R25 the views written
from the R16, R17 and R18 final databases. R27's top rows ran under ``make`` on the partitions' R16 and R17 views written
again with the view writer of R25 (``VIEW_DIR``), and R28's top trials the tree and global route
on R28's placement with the same views; R28's placement trial fenced the write strobes over the
lanes' pins. R29 the top's tree and global route on R27's placement with the same views. R27's partition sign-off rows ran on copies outside ``make``: the
mask's clean route and the lane's route after its fourth round, each through the final stage
without ECO repair; the partitions' rounds 2 on ran with the stack dropping as it was committed
during the run (see the record). R31's mask ECO and sign-off ran outside ``make`` after its routing stage failed on one marker (see the record), and the lane's global route is that of its first route, which was stopped in its second round of detailed routing. R32 the top's tree and global route on the placement of commit 34a6630 with R27's views; its first row is that commit's own global route. R33's bench row is the sign-off bench of its record. R34's top detailed route is that of the top's stages of R32 on R27's partition views (``VIEW_DIR``), with setup and hold read by its ECO on the routed wires before repair; the ECO trial ran outside ``make`` on R27's lane views and this run's mask views and routed to 0 markers in three rounds, and its sign-off trial ran the layout checks on a copy of the top's configuration that names R27's lane. R34's lane detailed route is the count after its second round; its third stood at 183 when it was stopped. The lane's global-route trial derated M3 by 0.20 and overflowed. R35 the lane's tree and global route on R34's placement outside ``make``, with the scan chains stitched again after the tree at a cost of 2 um for each ps of expected hold miss. R36's lane detailed route gives the setup and hold that its ECO read on the routed wires before repair, and its ECO row the markers after the ECO's fourth round of routes, when it was stopped (no timing after repair was written). R36's top trials ran the tree stage outside ``make`` on R34's placement and R27's partition views: the first with HB4xp67 delay chains (and branch drivers moved toward their loads), the second with the branch drivers moved only; neither was kept. R37's lane detailed route gives the timing that its ECO read on the routed wires before repair. Its ECO rows ran under ``make`` on commits between those named, each stopped or failed and followed by the next: every HB cell; HB1xp67 only; setup paths kept from the hold repair with hold buffers at the loads (count after five rounds of routes); the M5 closure of the whole edge strips (count after two rounds); the M5 closure beside the wires already there (count after round 1, when it was stopped); the same with the marked nets' wires given no place (commit 0c16493, count after six rounds, when the stage failed); the rows without timing stopped before the ECO's report. R37's top rows ran under ``make`` on views of the lane written from its global route outside the repository (``VIEW_DIR``) and R34's mask views. R38's lane ECO rows ran by hand outside ``make`` on copies of R37's routed lane, each with a copy of the ECO script: the nearer M5 via track closed (count after round 1, stopped); both tracks closed; with the untouched wires kept as well (count after five rounds, stopped); the committed ECO (commit 33fe2b7's code, eight threads), whose outputs were put into the build folder under the stage's own stamp; a second pass of the ECO on the committed one's routes; the threshold step (commit 76ecf45's code) on the committed ECO's routes, put into the build folder the same way (its two earlier trials timed nets whose wires the swap had dropped, and have no row). Its final rows ran under ``make``; the sign-off row of 33fe2b7 is the run on the pending list without the rows that the first run found passing, and the last sign-off row is the run on the threshold step's final stage; the mask's sign-off ran on its ECO's files of this run.

R39's first top row is the threshold step tried on a copy of R37's routed top before any ECO; its ECO row ran under ``make`` on R37's top stages (``VIEW_DIR``, the lane's views from its global route) and the final partitions' views, with setup from the repair on the global-route estimate and the markers of round 1 (round 2 held at 58 for four iterations and was stopped); its trial row is the same ECO outside ``make`` with a hold margin of 0 ps, stopped at the start of round 2. R40 probed the lane's IR drop on copies of R38's final stage outside the flow. R41's lane detailed route ran by hand outside ``make`` on four threads from the global route of the current flow with the stack drop of ``flow/trials/stack_drop``, and was stopped as its fourth round started; the count is round 3's. R42 ran the hold step of ``flow/trials/lane_hold`` by hand on R38's ECO database; its routes ended without markers but failed the step's check of untouched wires.

R43 rebuilt every level from empty under ``make``. Its first lane tree row is the tree stage before its clock-slew step; its second lane global-route row is a copy of the stage outside ``make`` that routes every net again after the repair (no overflow). Its lane rows up to the trials ran on hold budgets that the run then changed; the rows at ``5ba5c48`` and ``6203cd0`` ran on the new ones, and the detailed-route trial, stopped in round 1, on the copy with the earlier budgets. The top ran on lane views written from the lane's tree stage and mask views from the mask's global route (``VIEW_DIR``), with estimated wires; its place row is the second form of the merge-now mend. The lane's global-route row is its repair's hold; the stage failed on congestion.

R44 reran the mask from its tree stage, the lane from its floorplan and the top to global routing under ``make``. Its first lane tree row is the trial without the tree builder's gate balance, stopped in its repair (setup -208.0 ps before repair). The lane's detailed-route row is the count at the tenth iteration of round 2, when it was stopped (round 1 ended at 546). The top's detailed route ran on its global route for its figures only and was stopped in round 1 at its tenth iteration. The mask's first ECO row is the repeater behind the ICGx5 (hold -8.6 ps at ff on its final stage), the second the gate copy that replaced it. The top ran on lane views from this run's lane tree stage and the mask's views of R43's final stage (``VIEW_DIR``); its first tree row is the hold repair without a guard, the second the committed guard by driver slack, and its global route the second form of the buffers at the loads (the first stopped on ``EST-0104``).


R45 reran the mask and the lane from their floorplans under ``make``. Its first two lane rows are the trial with the gates copied into the channels, the next two the same with the macro rows 2.16 um lower; both global routes stopped on overflow. The mask's rows ran on the plan of commit ``9f57bfd`` and, from its tree stage, on ``channels.tcl`` before that commit, which splits no net at a level without macro columns. The top's placement row ran outside the repository's build folder on R44's lane views with the fences of commit ``7a2725a``.

R46 took the lane from R45's global route to detailed routing and its ECO, and the top from its floorplan to detailed routing, under ``make``. The lane's detailed-route row gives the timing that its ECO read on the routed wires before repair, and its ECO row the timing after the repair and the markers of its routes in round 2, where they held for seven iterations and the stage was stopped. The top ran on lane views written from R46's lane global route and the mask's views of R44's final stage (``VIEW_DIR``); its detailed-route row is the count after the fifteenth of round 1's sixteen iterations, when it was stopped. The lane rows at ``93f9ee0`` are the trial with the macro rows back up, run under ``make`` in a worktree with that commit's files before it was committed; its detailed route was stopped in round 1 at 797 markers (no row).

R47 ran the lane from its floorplan to detailed routing and the top from its floorplan to global routing under ``make``, on the constraints of ``918499e``. The lane's tree stage and placement carry stamps written with an earlier form of its shift SDC, which no stage reads; they were kept with ``make -o``. Its detailed-route row is the count at the tenth iteration of round 1, when it was stopped. The top ran on lane views written from R46's lane global route and the mask's views of R44's final stage (``VIEW_DIR``). Its lane trials ran under ``make`` in worktrees of their own from the floorplan: the first two rows keep half the sites under the mouths free in global placement, the next two put the ``dbg_wdata`` pins over the middle column; both global routes stopped on overflow.
