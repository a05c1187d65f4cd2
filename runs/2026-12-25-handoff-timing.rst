2026-12-25-handoff-timing
=========================

Block ``srch``, layout of release 1.1 (commit 23946dd, final.def md5 42b7f8c2), read from the clone of the release
run 2026-12-25-release-1.1b. The hand-off SPEF read the accumulator path of correlator 9 in cluster 0 (endpoint
``u_corr_array.g_cluster[0].u_cluster.g_corr[9].u_corr.acc_q[15]$_DFF_P_/D``) at -0.042 ns of setup at
ss_100C_1v60 in ``func``, and the ECO stage at -0.041 ns, where sign-off read the same layout at +0.442 ns. This
record traces the difference, moves the flow's extraction to the one that sign-off runs, and adds
``make handoff-timing``. Timing sessions ran in OpenSTA's ``sta`` and extraction in OpenROAD 26Q2, on a work tree of
commit 1f5f372 with the changes below, with every output in a scratch build folder.

Trace
-----

Two fresh ``sta`` sessions at ss_100C_1v60, each with the routed netlist ``final.v``, the written ``srch_func.sdc``,
the corner's Liberty and the SRAM views, one on the hand-off SPEF and one on the sign-off's own SPEF of the corner.
The sign-off's timing script reads the committed constraints, whose derates are the written file's (0.95 early and
1.05 late, 0.90 and 1.10 on SRAM cells), sets on-chip variation with reconvergence credit, propagates every real
clock, and reads the SPEF before and again after the constraints. On its own SPEF the session gave the sign-off
report's figures for the path to 0.1 ps. The path runs from the correlator's ``code_swap`` register through 23
stages to ``acc_q[15]``. Times in ns.

=====================================  ========  ========  ========  ==========
Term                                   hand-off  sign-off  sign-off  difference
                                       SPEF      SPEF      report
=====================================  ========  ========  ========  ==========
launch clock latency                   4.0815    4.1181    4.1181    -0.0366
data path, cell delays                 8.5285    8.0607              +0.4678
data path, net delays                  0.0161    0.0161              0.0000
data arrival                           12.6256   12.1950   12.1950   +0.4306
capture clock latency                  3.7265    3.7697    3.7697    -0.0432
clock uncertainty                      -0.2790   -0.2790   -0.2790   0.0000
reconvergence credit                   0.2814    0.2852    0.2852    -0.0038
library setup time                     0.4451    0.4393    0.4393    +0.0058
data required                          12.5838   12.6366   12.6366   -0.0528
slack                                  -0.0418   +0.4416   +0.4416   -0.4834
=====================================  ========  ========  ========  ==========

The sign-off report folds each net's delay into the cell after it, so it gives no split of the data path. Every cell
of the data path is 9 to 44 ps slower on the hand-off SPEF, while the wire delays agree. Both clock paths arrive 37
to 43 ps earlier on it, and these two shifts nearly cancel in the slack.

Net by net, total capacitance (fF) and resistance (ohm) in the two SPEF files:

==========================================  ==========  ==========  =====  ==========  ==========
Net                                         C hand-off  C sign-off  ratio  R hand-off  R sign-off
==========================================  ==========  ==========  =====  ==========  ==========
``code_swap`` (launch register output)      14.510      11.693      1.24   258.0       268.6
``_007810_``                                11.078      8.937       1.24   203.1       216.0
``_058029_``                                12.369      9.870       1.25   140.4       144.8
``_058054_`` (into ``acc_q[15]``)           4.351       3.205       1.36   63.2        64.7
23 data nets of the path                    164.42      137.75      1.19   2,146       2,219
``clknet_0__000770_`` (core tree root)      186.30      192.74      0.97   260.9       331.2
``clknet_leaf_31__000919_`` (launch leaf)   46.67       38.81       1.20   687.0       720.0
16 clock nets of both paths                 974.74      997.07      0.98   3,403       3,937
all nets of the block                       1,005,700   931,463     1.08   10.43 M     10.91 M
==========================================  ==========  ==========  =====  ==========  ==========

Every data net of the path carries 6 to 36 % more capacitance on the hand-off SPEF, less of it as coupling. Over
the block the hand-off SPEF holds 636 pF to ground and 370 pF of coupling, where sign-off's holds 494 pF and 438 pF.
The excess falls with the size of the net: the median ratio is 1.36 for the 42,672 nets under 2 fF, 1.21 from 2 to
5 fF, 1.15 from 5 to 10 fF, 1.10 from 10 to 20 fF, 1.07 from 20 to 50 fF and 1.01 above.

Cause
-----

Extraction of the same layout at ss_100C_1v60 with the kit's maximum RC rules, timed as above:

==================================================================  =============
Extraction                                                          slack (ns)
==================================================================  =============
router's own, as the hand-off SPEF was written                      -0.0418
router's own, with the kit's cut resistances and model 0 chosen     -0.0402
OpenROAD on the DEF, cuts without resistance                        +0.4396
OpenROAD on the DEF, with the platform's via values                 +0.4401
OpenROAD on the DEF, with the kit's cut resistances                 +0.4416
==================================================================  =============

The cause is the extractor. The router's own extraction reads short nets about a quarter heavier than OpenROAD's,
which sign-off runs, and the 23 loaded stages of this path add up to 0.47 ns. The cut resistances are a second,
small difference. The routed database holds the platform's via values (via3 0.377 and via4 0.0058 ohm), where
sign-off sets the kit's 3.41 and 0.38 ohm. They make up most of the 14 % of resistance that the path's clock nets
lack on the hand-off SPEF (3 % with the kit's values), and under 2 ps of its slack. The choice of model 0 changes nothing, since the rules hold one model and OpenROAD
takes it by default; its SPEF was the same to the byte with and without it. The sign-off's post-processing of its
raw file changes nothing either: OpenROAD's own SPEF of the layout with sign-off's cut resistances is identical to
sign-off's ``parasitics/CORNER.spef`` at all three corners, apart from the date line. None of the router's
extraction settings that were tried came closer. Exact pricing, effort, neighbour reach, context depth and coupling
threshold left the SPEF unchanged, and three older versions of its extraction still read the path's first nets 16 to
17 % heavier.

Fix
---

- ``flow/extract.tcl`` now runs in OpenROAD. It reads the technology, cell and SRAM LEF and the DEF, sets the kit's
  cut resistances, and extracts one SPEF for each pair of rules and output file that it is given.
- ``flow/settings.tcl`` holds the cut resistances (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm), the
  RESISTANCE of each cut layer in the kit's ``sky130_fd_sc_hd__nom.tlef``. The platform's technology LEF gives the
  cuts none. Sign-off sets these nominal values at every corner, and so does the flow, although the kit's maximum
  and minimum technology LEF give other values.
- ``flow/layout.mk`` writes the hand-off SPEF of each corner from ``final.def`` through that script, and passes the
  extractor to the ECO stage. ``flow/eco.tcl`` (``extract_corners``) writes the layout as DEF and has OpenROAD
  extract both of its corners in one session, then reads the two files as before.

Re-extracted with the new script, the release layout's SPEF files are identical to sign-off's at all three corners
apart from the date line, and the accumulator path reads +0.4416 ns on the hand-off set. Extraction takes 41 to 46 s
a corner in place of 6 s.

The ECO stage was run with the new extraction on the routed database of the release layout, in a scratch folder.
It resized 23 hold cells in place of 28, moved the same two crossing branches (hclk's to +0.112 ns, the bypass mux's
to +0.196 ns), sized the same Gray pointer cell, changed 60 nets in place of 72, and ended at +0.112 ns of setup in
``func`` at the slow corner (was -0.041 ns) and +0.087 ns of hold in ``shift`` and ``capture`` at the fast corner
(was +0.062 ns). It took 3 min 18 s in place of 50 s.

Hand-off timing
---------------

``make handoff-timing`` times each mode at each corner in two fresh sessions of ``flow/handoff_timing.tcl``, on the
hand-off SPEF and on the sign-off's SPEF of the corner (``SIGNOFF_PARASITICS``, by default
``build/signoff/srch/parasitics``), with the routed netlist and the written SDC in both. Each session writes the
worst slack of every endpoint for setup and hold, with whether the endpoint is a port and whether its worst path
starts at one, and ends its file with the counts. The comparison fails on a missing file, a line it cannot read or
counts that do not match, on any negative slack of the hand-off set (setup at ss_100C_1v60 and tt_025C_1v80, hold
at all three corners), and on any port endpoint or endpoint within ``HANDOFF_TIMING_WINDOW_NS`` (0.5) of the worst of
either reading whose slacks differ by more than ``HANDOFF_TIMING_LIMIT_NS`` (0.050). Its table goes to
``build/srch/handoff_timing.txt`` and is printed. With ``-j3`` the 18 sessions (31 to 50 s each) and the comparison
(11 s) took 194 s.

Worst slack in ns of each check, before on the release hand-off SPEF and after on the re-extracted one, with the
number of compared endpoints over the limit and the largest difference before. After the fix every compared
endpoint agrees to the printed 0.1 ps and the target passes.

========  ============  =====  ========  ========  ========  =========  ==========  ==========
Mode      Corner        Check  Sign-off  Before    After     Compared   Over limit  Largest
                               SPEF                          (after)    before      before
========  ============  =====  ========  ========  ========  =========  ==========  ==========
func      ss_100C_1v60  setup  0.1260    -0.0418   0.1260    290        65          -0.4834
func      ss_100C_1v60  hold   0.4532    0.4707    0.4532    16,907     179         -0.2185
func      tt_025C_1v80  setup  2.3354    2.3885    2.3354    379        55          +0.2206
func      tt_025C_1v80  hold   0.1943    0.2091    0.1943    39,280     41          -0.1732
func      ff_n40C_1v95  hold   0.0909    0.1035    0.0909    41,116     11          -0.1145
shift     ss_100C_1v60  setup  15.3228   15.2738   15.3228   2,102      1,827       -0.2934
shift     ss_100C_1v60  hold   0.3120    0.3017    0.3120    5,843      1,931       +0.2923
shift     tt_025C_1v80  setup  16.7800   16.8341   16.7800   2,169      286         +0.1881
shift     tt_025C_1v80  hold   0.0830    0.1408    0.0830    36,480     349         +0.1468
shift     ff_n40C_1v95  hold   0.0252    0.0613    0.0252    42,754     142         +0.1019
========  ============  =====  ========  ========  ========  =========  ==========  ==========

``capture`` gave the same figures as ``shift`` in every row. Before the fix the target failed with 9,422 faults.
Besides the setup miss, the old hand-off SPEF was optimistic on hold at ff_n40C_1v95 in ``shift`` and ``capture``.
The core reset's first stage into lane 0 read +0.1009 ns there, where the sign-off's SPEF gives +0.0252 ns, the
worst hold of those modes. The core reset's crossings into the lanes were up to 0.29 ns off at ss_100C_1v60.

The check was seen to fail in four ways:

- The ss_100C_1v60 sessions given the fast SPEF (``HANDOFF_TIMING_SPEF_ss_100C_1v60`` set to
  ``srch_ff_n40C_1v95.spef``): ``FAIL`` with 9,748 faults and exit 2, the accumulator path at +0.8974 against
  +0.4416 ns and ``scan_out[18]`` 0.537 ns apart in ``func`` setup.
- ``SIGNOFF_PARASITICS`` set to a folder that does not exist: the first sign-off sessions stopped with the missing
  file named, and the target with exit 2.
- The comparison run by hand on copies of the session files, once with one slack replaced by ``n/a`` and once with
  the end line of one file removed: it stopped on the unread line and on the missing end line, with exit 1 and no
  table.
- The release hand-off SPEF, as above.

Not done
--------

- The cut resistances are the kit's nominal values at every corner, as in sign-off, and not the values of the kit's
  maximum and minimum technology LEF.
- Why the router's extraction reads short nets heavier was not traced inside the router.
- The layout of revision 1.2, which the ECO stage now repairs on these parasitics, is recorded with its own
  ``make handoff-timing`` table in its release run.
