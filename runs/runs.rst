Layout runs
===========

One row per layout run that decided something, revision A, at 740.7 ps. WNS and TNS are setup at
the slow corner and hold WNS is at the fast corner, from the flow's own report of the last stage
reached (``6_final_timing.rpt`` after routing, ``5_1_grt.log`` at global route or where detailed
routing did not close, ``4_1_cts.log`` after the tree). Where a run went through sign-off, the
record gives sign-off's own figures as well. Overflow counts gcell edges over the adjusted capacity at global route. Area is
the flow's design area with macros, and its utilization. P1 to P4 were made on the RTL of
``e6f1f16`` to ``a5e15a4`` (ideal clocks, ``3_place_timing.rpt``). The later runs were made on
``ab68380`` with the layout scripts and settings that ``6fc5e87`` then committed; the record
named in the last column tells what changed. L8 to L14, X6 to X9 and T7 to T17 were made on
the RTL of ``3907fdb``; their scripts are those of ``7c166c6`` but for the changes that their
record names. T11 to T17 have the crosstalk buffering off. X7 repeats X5 exactly. L14, X9 and
T17 are the layouts of ``aa76c16``, whose final reports time the func mode alone (scan_en and
test_mode held at 0); the earlier rows' WNS of the top lies on scan_en. L15 to L19, X10, T18
and T19 are on the outline with the map beside the lanes (outline record); L15 to L17 give the
WNS after placement. X11, X12 and T22 to T25 are revision B (revision B record). L20, X13 and
T26 are the layouts of ``make signoff`` on a clean checkout of ``3fdc6dc``; T27 and X14 are
rebuilt from ``efc3175`` and ``97e9394`` in that checkout, T28 from ``8f0d4d4`` and X15 and T29
from ``2cd7668`` in a clean clone. T30 to T36 are the tops rebuilt in that clone at ``02c439b`` and
``df1724f`` (outline record). L21, X16, T37, X17 and T38 are the layouts of ``make signoff`` on
a clean checkout of ``9ec808a``, and T39 is revision B's top rebuilt from its routed stage at
``e4923fb`` in that checkout.

=====  ==========  ========  ===============  ==========  ==========  =========  ==============================  =========  ==============  ===============
run    date        level     stage reached    WNS (ps)    TNS (ps)    hold (ps)  overflow                        DRC        area (um2)      record
=====  ==========  ========  ===============  ==========  ==========  =========  ==============================  =========  ==============  ===============
P1     2026-12-25  lane      placement        +32.1       0           --         --                              --         6,476 (42%)     placement_a
P2     2026-12-25  crossbar  placement        +53.5       0           --         --                              --         7,877 (51%)     placement_a
P3     2026-12-25  top       placement        -26.8       -282.7      --         --                              --         81,614 (75%)    placement_a
P4     2026-12-25  top       placement        +50.9       0           --         --                              --         81,614 (75%)    placement_a
L1     2026-12-25  lane      tree             -425.2      -97,592     -646.6     --                              --         7,733 (51%)     clock_tree_a
L2     2026-12-25  lane      detailed route   +21.8       0           +15.0      12 edges, free tracks           1,198      6,899 (45%)     route_a
L3     2026-12-25  lane      detailed route   +22.7       0           +15.0      18 edges, free tracks           106        6,974 (46%)     route_a
L4     2026-12-25  lane      GDS              +23.9       0           +7.8       21 edges, free tracks           0          7,073 (46%)     route_a
L5     2026-12-25  lane      GDS, sign-off    +26.1       0           +9.8       13 edges, free tracks           0          7,178 (47%)     signoff_a
L6     2026-12-25  lane      GDS, sign-off    +33.0       0           +13.5      9 edges, free tracks            0          7,163 (47%)     signoff_a
L7     2026-12-25  lane      GDS, sign-off    +24.7       0           +9.1       6 edges, free tracks            0          7,078 (46%)     signoff_a
X1     2026-12-25  crossbar  global route     -115.5      --          +6.1       23 edges, free tracks           --         8,760 (57%)     clock_tree_a
X2     2026-12-25  crossbar  detailed route   +10.1       0           +2.4       23 edges, free tracks           2,114      8,594 (56%)     route_a
X3     2026-12-25  crossbar  GDS, sign-off    +12.6       0           +12.7      17 edges, free tracks           0          8,525 (55%)     signoff_a
X4     2026-12-25  crossbar  GDS              -4.8        -15.2       +12.5      17 edges, free tracks           0          8,603 (56%)     clock_tree_a
X5     2026-12-25  crossbar  GDS, sign-off    +8.7        0           +12.7      14 edges, free tracks           0          8,547 (55%)     signoff_a
L8     2026-12-25  lane      tree             --          --          --         --                              --         --              top_rebuild_a
L9     2026-12-25  lane      GDS              -14.8       -24.6       -37.5      --                              0          --              top_rebuild_a
L10    2026-12-25  lane      GDS              +19.9       0           +8.4       --                              0          --              top_rebuild_a
L11    2026-12-25  lane      GDS              +20.1       0           +8.5       --                              0          --              top_rebuild_a
L12    2026-12-25  lane      GDS, sign-off    +17.1       0           +12.0      74 tracks, free tracks          0          7,271 (48%)     top_rebuild_a
L13    2026-12-25  lane      GDS, sign-off    +20.1       0           +12.8      --                              0          7,318 (48%)     top_rebuild_a
L14    2026-12-25  lane      GDS, sign-off    +24.1       0           +10.5      66 tracks, free tracks          0          7,194 (47%)     top_rebuild_a
X6     2026-12-25  crossbar  GDS              +18.6       0           +11.9      --                              0          --              top_rebuild_a
X7     2026-12-25  crossbar  GDS, sign-off    +8.7        0           +12.7      34 tracks, free tracks          0          8,547 (55%)     top_rebuild_a
X8     2026-12-25  crossbar  GDS              +17.3       0           +11.1      --                              0          --              top_rebuild_a
X9     2026-12-25  crossbar  GDS, sign-off    +12.2       0           +13.1      52 tracks, free tracks          0          8,497 (55%)     top_rebuild_a
T1     2026-12-25  top       global route     --          --          --         stopped at pin access           --         82,103 (76%)    route_a
T2     2026-12-25  top       global route     --          --          --         1,347 nets over 1,262 tracks    --         82,077 (76%)    route_a
T3     2026-12-25  top       global route     -88.3       --          +15.0      901 edges, free tracks          --         82,897 (77%)    route_a
T4     2026-12-25  top       global route     --          --          --         overflow, failed                --         82,080 (76%)    clock_tree_a
T5     2026-12-25  top       detailed route   --          --          --         forced past overflow            264,980    83,043 (77%)    route_a
T6     2026-12-25  top       GDS, sign-off    -47.9       -182.9      -6.4       901 edges, free tracks (T3)     89         82,897 (77%)    signoff_a
T7     2026-12-25  top       global route     --          --          --         1,602 tracks, free tracks       --         --              top_rebuild_a
T8     2026-12-25  top       global route     --          --          --         1,593 nets over 1,431 tracks    --         --              top_rebuild_a
T9     2026-12-25  top       global route     --          --          --         236 tracks, free tracks         --         --              top_rebuild_a
T10    2026-12-25  top       detailed route   --          --          --         236 tracks, free tracks         1,643      --              top_rebuild_a
T11    2026-12-25  top       GDS              -205.2      -7,927.7    +13.5      3 tracks, free tracks           0          --              top_rebuild_a
T12    2026-12-25  top       GDS              -200.2      -7,709.7    -7.9       --                              0          82,426 (76%)    top_rebuild_a
T13    2026-12-25  top       GDS, sign-off    -175.2      -6,732.1    +11.0      9 tracks, free tracks           0          82,327 (76%)    top_rebuild_a
T14    2026-12-25  top       GDS              -167.5      -6,400.3    +9.2       --                              0          82,225 (76%)    top_rebuild_a
T15    2026-12-25  top       GDS              -225.5      -8,686.7    +9.5       --                              0          --              top_rebuild_a
T16    2026-12-25  top       GDS, sign-off    -153.8      -5,493.2    +12.4      7 tracks, free tracks           0          82,297 (76%)    top_rebuild_a
T17    2026-12-25  top       GDS, sign-off    +0.6        0           +12.5      7 tracks, free tracks           0          82,297 (76%)    top_rebuild_a
L15    2026-12-25  lane      global route     +22.8       0           --         16,034 edges                    --         --              outline_a
L16    2026-12-25  lane      global route     +24.8       0           --         28,076 edges                    --         --              outline_a
L17    2026-12-25  lane      detailed route   +14.0       0           --         1,935 edges                     1,186      --              outline_a
L18    2026-12-25  lane      GDS              +13.1       0           +6.3       144 edges                       2          --              outline_a
L19    2026-12-25  lane      GDS, sign-off    +23.8       0           +11.2      106 edges                       0          7,018 (67%)     outline_a
X10    2026-12-25  crossbar  GDS, sign-off    +24.9       0           +10.1      1,623 edges                     0          8,403 (56%)     outline_a
T18    2026-12-25  top       placement        +4.5        0           --         --                              --         --              outline_a
T19    2026-12-25  top       GDS              +18.2       0           +7.5       4 edges                         0          62,796 (73%)    outline_a
T20    2026-12-25  top       GDS, sign-off    +11.8       0           +15.8      --                              0          --              outline_a
T21    2026-12-25  top       GDS, sign-off    +9.3        0           +14.8      12 edges                        0          62,813 (73%)    outline_a
X11    2026-12-25  crossbar  GDS              +7.5        0           +12.7      2,346 edges                     0          --              revision_b
X12    2026-12-25  crossbar  GDS, sign-off    +10.7       0           +12.3      2,209 edges                     0          8,383 (61%)     revision_b
T22    2026-12-25  top       GDS              +1.8        0           -21.8      4 edges                         0          --              revision_b
T23    2026-12-25  top       GDS              +1.8        0           +13.0      --                              0          --              revision_b
T24    2026-12-25  top       GDS              +2.9        0           +19.7      --                              0          --              revision_b
T25    2026-12-25  top       GDS, sign-off    +7.2        0           +17.7      0 edges                         0          61,392 (73%)    revision_b
L20    2026-12-25  lane      GDS, sign-off    +23.8       0           +13.8      --                              0          --              outline_a
X13    2026-12-25  crossbar  GDS, sign-off    +23.1       0           +13.4      --                              0          --              outline_a
T26    2026-12-25  top       GDS, sign-off    +0.3        0           +16.8      --                              0          --              outline_a
X14    2026-12-26  crossbar  GDS              -0.1        -0.1        +13.7      --                              0          --              revision_b
T27    2026-12-26  top       GDS              -1.3        -1.3        +13.0      --                              0          --              outline_a
T28    2026-12-26  top       GDS              +0.2        0           +18.5      --                              0          --              revision_b
X15    2026-12-26  crossbar  GDS, sign-off    +22.1       0           +14.1      --                              0          --              revision_b
T29    2026-12-26  top       GDS              -0.9        -1.5        +18.3      --                              0          --              revision_b
T30    2026-12-26  top       GDS, timing      +1.2        0           +13.0      --                              0          --              outline_a
T31    2026-12-26  top B     GDS, timing      -0.7        -1.1        +15.0      --                              0          --              outline_a
T32    2026-12-26  top       GDS              -2.8        -3.7        +13.8      --                              0          --              outline_a
T33    2026-12-26  top B     GDS              -0.7        -1.1        +15.0      --                              0          --              outline_a
T34    2026-12-26  top       GDS              -2.8        -3.7        +14.0      --                              0          --              outline_a
T35    2026-12-26  top B     GDS, timing      +6.0        0           +15.0      --                              0          --              outline_a
T36    2026-12-26  top       GDS, timing      +7.6        0           +13.0      --                              0          --              outline_a
L21    2026-12-26  lane      GDS, sign-off    +23.8       0           +13.8      --                              0          --              outline_a
X16    2026-12-26  crossbar  GDS, sign-off    +23.1       0           +13.4      --                              0          --              outline_a
T37    2026-12-26  top       GDS, sign-off    +7.6        0           +13.0      --                              0          --              outline_a
X17    2026-12-26  xbar B    GDS, sign-off    +22.1       0           +14.1      --                              0          --              revision_b
T38    2026-12-26  top B     GDS, sign-off    +6.0        0           +15.0      --                              0          --              revision_b
T39    2026-12-26  top B     GDS, sign-off    +10.0       0           +13.6      --                              0          --              revision_b
T40    2026-12-26  top       GDS, flat        +9.8        0           +19.2      --                              0          --              outline_a
T41    2026-12-26  top B     GDS, flat        +12.0       0           +17.1      --                              0          --              outline_a
T42    2026-12-26  top       GDS, flat        +8.8        0           +19.2      --                              0          --              outline_a
E1     2026-12-26  lane ECO  detailed route   --          --          --         7,924 tracks (incremental)      9,476      --              eco_lane_1_1
E2     2026-12-26  lane ECO  GDS              -611.3      -33,084     +13.8      200 tracks (incremental)        0          --              eco_lane_1_1
E3     2026-12-26  lane ECO  GDS              -356.6      -38,726     +13.8      --                              0          --              eco_lane_1_1
E4     2026-12-26  lane ECO  GDS              -102.9      -2,388      +13.8      --                              0          --              eco_lane_1_1
E5     2026-12-26  lane ECO  GDS              +9.4        0           +13.8      --                              0          --              eco_lane_1_1
E6     2026-12-26  lane ECO  GDS, sign-off    +9.0        0           +13.8      --                              0          --              eco_lane_1_1
E7     2026-12-26  lane ECO  GDS, sign-off    +13.9       0           +13.8      105 tracks (incremental)        0          --              eco_lane_1_1
S1     2026-12-27  lane      GDS, sign-off    +13.8       0           +13.8      tie nets only                   0          --              spares_1_2
S2     2026-12-27  crossbar  GDS, sign-off    +23.1       0           +13.4      tie nets only                   0          --              spares_1_2
S3     2026-12-27  xbar B    GDS, sign-off    +22.1       0           +14.1      tie nets only                   0          --              spares_1_2
S4     2026-12-27  top       GDS, sign-off    +8.7        0           +19.2      tie nets only                   0          --              spares_1_2
S5     2026-12-27  top B     GDS, sign-off    +9.2        0           +17.2      tie nets only                   0          --              spares_1_2
F1     2026-12-27  top       GDS, sign-off    +8.7        0           +19.2      ECO nets only                   0          --              stream_1_3
F2     2026-12-27  top B     GDS, sign-off    +9.2        0           +17.2      ECO nets only                   0          --              stream_1_3
=====  ==========  ========  ===============  ==========  ==========  =========  ==============================  =========  ==============  ===============

F1 and F2 are release 1.3's metal-only ECOs of ``cc7b020`` on S4 and S5, in the working build.
Their nine nets were routed in a scratch session, so the DRC column is the router's count there.

S1 to S5 are release 1.2's spare stages of ``98ae704`` on E7, X16, X17 and the two 1.1 tops, in
the working build. Their tie nets were routed in a scratch session and spliced in, so the DRC
column is the router's count there.

E1 to E7 are release 1.1's ECO of the routed lane L21 (its rebuilt 1.0 layout), on the RTL that
``eco/`` patches; E1 did not close its route, so it has no timing. E7 is the ECO of record; E6 was
signed off too and missed the goal on net growth. T6 is the detailed route of T3's global route; its extraction stopped on the router's shorts, so
its timing figures are sign-off's and its area is that of T3. WNS of the top at global route is
that of the functional paths. The flow's own worst path there
runs from ``scan_en`` into the ``host_clk`` clock gates (-287 to -341 ps), which the sign-off modes
hold by case analysis (see the sign-off record).
