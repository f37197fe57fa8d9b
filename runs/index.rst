====
Runs
====

The table lists every run that decided something, newest last. Figures are at
SS with 5% OCV; WNS and TNS are setup slack, hold the worst hold slack, in ps.
A dash marks a figure that the stage does not give.

======  =============================  ==========  ========  =======  =====  ========  =====  =========================
Run     Level                          Stage       WNS       TNS      Hold   Overflow  DRC    Area (cells, um2)
======  =============================  ==========  ========  =======  =====  ========  =====  =========================
01      all, first synthesis           synthesis   -         -        -      -         -      112,472 cells
02      bank pipeline model            model       -         -        -      -         -      -
03      credit and link model          model       -         -        -      -         -      -
04      ``wgr_slice``                  placement   -18.8     -18.8    0.1    -         -      29,330 cells, 11,342 um2
04      ``wgr_xbar``                   placement   19.2      0.0      3.6    -         -      13,277 cells, 2,523 um2
04      ``wgr_top``                    placement   -14.3     -29.1    5.7    -         -      9,421 cells (own)
05      ``wgr_xbar``                   GDS         16.1      0.0      1.2    0         0      16,129 cells, 2,813 um2
06      ``wgr_xbar``                   sign-off    -         -        -0.7   0         0      16,129 cells
07      ``wgr_slice``                  GR          -38.8     -93.2    -20.3  0         -      -
08      ``wgr_xbar``                   sign-off    18.4      0.0      6.4    0         0      17,180 cells
08      ``wgr_slice``                  sign-off    -44.6     -953     -15.4  0         0      39,668 cells
09      ``wgr_slice``                  sign-off    -12.1     -44.6    -0.6   0         0      36,468 cells, 5,924 um2
10      ``wgr_top``                    sign-off    -30.2     -110.8   -40.3  0         0      14,427 cells, 2,460 um2
11      ``wgr_top``, development       sign-off    30.3      0.0      -13.4  0         -      14,153 cells, 2,427 um2
12      ``wgr_slice``                  sign-off    -32.2     -139.1   -50.0  0         0      38,593 cells, 6,093 um2
13      ``wgr_xbar``                   sign-off    24.0      0.0      6.4    0         0      17,442 cells, 2,909 um2
14      ``wgr_top``                    sign-off    44.9      0.0      -17.6  0         54     14,550 cells, 2,453 um2
15      ``wgr_slice``                  sign-off    -5.6      -5.6     3.5    0         0      36,304 cells, 5,929 um2
15      ``wgr_xbar``                   sign-off    25.5      0.0      6.4    0         0      17,767 cells, 2,932 um2
16      ``wgr_top``                    route       41.2      0.0      -17.6  0         6      -
17      ``wgr_xbar``                   sign-off    25.5      0.0      6.4    0         0      2,932 um2
17      ``wgr_slice``                  sign-off    -5.6      -5.6     3.5    0         0      5,929 um2
18      ``wgr_xbar``                   sign-off    25.5      0.0      6.4    0         0      17,767 cells, 2,932 um2
18      ``wgr_slice``                  sign-off    3.8       0.0      4.7    0         0      36,938 cells, 5,967 um2
19      ``wgr_top``                    sign-off    35.8      0.0      -4.4   0         2      13,431 cells, 2,376 um2
20      ``wgr_top``                    sign-off    47.7      0.0      -2.8   0         0      14,122 cells, 2,426 um2
21      ``wgr_top``, trial of round 3  slack only  48.0      0.0      2.8    -         -      run 20's database, section 3
21      ``wgr_slice``, version 2       GR          9.4       0.0      3.9    0         -      -
21      ``wgr_xbar``, version 2        GR          16.9      0.0      6.7    0         -      -
21      ``wgr_xbar``, version 2        sign-off    29.4      0.0      5.5    0         0      2,957 um2
21      ``wgr_slice``, version 2       sign-off    7.2       0.0      4.9    0         0      5,989 um2
22      ``wgr_xbar``, version 2        sign-off    29.4      0.0      5.5    0         0      2,957 um2
22      ``wgr_slice``, version 2       sign-off    7.2       0.0      4.9    0         0      5,989 um2
22      ``wgr_top``, version 2         GR          -21.0     -111.4   5.0    0         -      -
22      ``wgr_top``, version 2         sign-off    53.6      0.0      0.1    0         0      14,068 cells, 2,421 um2
22      all, flat, version 2           flat        8.1       -        0.1    -         -      -
23      ``wgr_xbar``, version 2        sign-off    14.4      0.0      5.1    0         0      18,074 cells, 2,954 um2
23      ``wgr_slice``, version 2       sign-off    7.2       0.0      4.9    0         0      37,134 cells, 5,989 um2
23      ``wgr_top``, version 2         GR          -19.5     -117.1   5.0    0         -      -
23      ``wgr_top``, version 2         sign-off    37.3      0.0      2.2    0         0      13,546 cells, 2,381 um2
23      all, flat, version 2           flat        8.1       -        2.2    -         -      -
24      ``wgr_top``, trunk trial       GR          -10.7     -38.1    5.0    0         -      -
24      ``wgr_top``, trunk trial       sign-off    28.6      0.0      0.1    0         0      2,411 um2
24      all, flat, trunk trial         flat        8.1       -        4.4    -         -      -
25      ``wgr_xbar``, version 2        sign-off    29.4      0.0      5.5    0         0      18,111 cells, 2,957 um2
25      ``wgr_slice``, version 2       sign-off    7.2       0.0      4.9    0         0      37,134 cells, 5,989 um2
25      ``wgr_top``, APB crossing      GR          -3.3      -6.1     4.7    0         -      -
25      ``wgr_top``, first route       sign-off    -         -        -      0         -      port skew 61.4 ps, stopped
25      ``wgr_top``, second repair     sign-off    56.3      0.0      -0.8   0         0      14,472 cells, 2,456 um2
25      all, flat, second repair       flat        8.1       -        -0.8   -         -      -
25      ``wgr_top``, third repair      sign-off    47.1      0.0      8.6    0         0      15,059 cells, 2,499 um2
25      all, flat, third repair        flat        8.1       -        4.9    -         -      -
26      ``wgr_xbar``, version 2        sign-off    14.4      0.0      5.1    0         0      18,074 cells, 2,954 um2
26      ``wgr_slice``, version 2       sign-off    7.2       0.0      4.9    0         0      37,134 cells, 5,989 um2
26      ``wgr_top``, crossing order    GR          -51.3     -328.0   4.7    0         -      stale reference register
26      ``wgr_top``, crossing order    sign-off    25.0      0.0      3.6    0         0      15,477 cells, 2,527 um2
26      all, flat                      flat        -14.6     -        3.5    -         -      ``cfg_req_valid[3]`` to ``u_slice3``
27      ``wgr_xbar``, version 2        sign-off    29.4      0.0      5.5    0         0      18,111 cells, 2,957 um2
27      ``wgr_slice``, version 2       sign-off    7.2       0.0      4.9    0         0      37,134 cells, 5,989 um2
27      ``wgr_top``, derated views     GR          -188.2    -18109   3.9    0         -      ``d2d_tx_flit[99]`` port
27      ``wgr_top``, derated views     sign-off    -35.1     -248.6   7.1    0         0      18,107 cells, 2,762 um2
27      all, flat                      flat        5.0       -        -17.0  -         -      ``d2d_rx_flit`` inputs, hold
28      ``wgr_xbar``, version 2        sign-off    29.4      0.0      5.5    0         0      18,111 cells, 2,957 um2
28      ``wgr_slice``, version 2       sign-off    7.2       0.0      4.9    0         0      37,134 cells, 5,989 um2
28      ``wgr_top``, tree, 6d0019d     CTS         -121.2    -328.3   2.1    -         -      D2D output ports
28      ``wgr_top``, tree, 19f398a     CTS         4.9       0.0      2.1    -         -      trial, engine ports +26.5
28      ``wgr_top``, tree, 19f398a     GR          -36.0     -         4.1    0         -      trial, engine ports
29      ``wgr_xbar``, version 2        sign-off    29.4      0.0      5.5    0         0      18,111 cells, 2,957 um2
29      ``wgr_slice``, version 2       sign-off    7.2       0.0      4.9    0         0      37,134 cells, 5,989 um2
29      ``wgr_top``, fc22ec6           CTS         4.5       0.0      2.1    -         -      slices 18.0 after registers
29      ``wgr_top``, fc22ec6           GR          -42.8     -330.3   4.5    0         -      engine ports
29      ``wgr_top``, fc22ec6           sign-off    16.4      0.0      8.0    0         0      17,478 cells, 2,682 um2
29      all, flat                      flat        8.1       -        4.9    -         -      every slice port in budget
======  =============================  ==========  ========  =======  =====  ========  =====  =========================

Records:

- `01 First synthesis and the size plan <01_first_synthesis.rst>`_
- `02 Egress bank head depth after a stall <02_bank_head_depth.rst>`_
- `03 D2D link-down hold time <03_link_down_hold.rst>`_
- `04 Every level through placement <04_placement.rst>`_
- `05 Crossbar from placement to GDS <05_crossbar_to_gds.rst>`_
- `06 First sign-off of the crossbar <06_crossbar_signoff.rst>`_
- `07 Slice clock tree and global route <07_slice_clock_tree_and_route.rst>`_
- `08 Both partitions routed and signed <08_partition_signoff.rst>`_
- `09 Slice with enable flops, to sign-off <09_slice_enable_flops.rst>`_
- `10 Top assembled with routed partitions <10_top_assembly.rst>`_
- `11 Top clock trunk, development assembly <11_top_clock_trunk.rst>`_
- `12 Slice with registered read-back, new tree and grid <12_slice_fixes.rst>`_
- `13 Crossbar with its root delay, signed <13_crossbar_root_delay.rst>`_
- `14 Top with the trunk, the new grid and runs 12 and 13 <14_top_assembly.rst>`_
- `15 Slice and crossbar with balanced gates and the repair stage <15_partition_repair.rst>`_
- `16 Top on run 15's partitions, stopped in route <16_top_route_stop.rst>`_
- `17 make signoff from a fresh clone, partial <17_release_run.rst>`_
- `18 make signoff with the capture register on enable flops, partial <18_capture_enable_run.rst>`_
- `19 The top on run 18's partitions, with late port repair <19_top_on_run18.rst>`_
- `20 The top with the clock nets held through the repair route <20_top_trunk_held.rst>`_
- `21 make signoff from a fresh clone, against budget version 2 <21_clean_budget_v2.rst>`_
- `22 make signoff from a fresh clone, the release run <22_release_run.rst>`_
- `23 One uninterrupted make signoff from a fresh clone, release 1.0 <23_clean_release_run.rst>`_
- `24 The crossbar's group buffer beside the south pair's, not kept <24_crossbar_group_beside_pair.rst>`_
- `25 Every level rebuilt with the mended APB crossing <25_apb_crossing_run.rst>`_
- `26 One make signoff from a fresh clone, crossing order mended <26_crossing_order_run.rst>`_
- `27 One make signoff with derated partition views <27_derated_views_run.rst>`_
- `28 The top's tree stage aligned to the slices, stopped in route <28_top_tree_alignment_run.rst>`_
- `29 The top's clocks aligned again on the routed wires <29_top_clocks_on_routed_wires_run.rst>`_
