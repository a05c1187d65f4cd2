2026-12-25-release-1.4
======================

``make signoff`` in a clean clone of commit c9c0c5f with an empty HOME: the flow of release 1.2 from synthesis to the
GDS (final.def md5 1ee13e04, all 12 hashes of ``signoff/base_identity.txt`` matched), the change of revision 1.3
without its proof (final.def md5 c3b06bb4, all 12 hashes of ``signoff/refused_identity.txt`` matched), the patches of
``eco/refused`` and ``eco/bridge`` applied to a copy of the RTL, model and testbench, the patched RTL synthesized
(84,118 cells), the edited netlist proved against it by sign-off's ``equiv`` (47 s) and ``rtl`` (275 s) before any
wire was laid, the change made by ``eco/bridge/eco.tcl`` (final.def md5 b88ea7ad), the whole ``signoff run
signoff/srch-bridge.toml --record`` in ``func``, ``shift`` and ``capture`` at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, then every check of the project's own on the changed layout. It ended with exit 0 after 73 minutes and
wrote the revision's rows of ``runs/signoff.csv``. This is the release run of revision 1.4. ``.ci/run`` in a clean
clone of the same commit, beside it, passed in 19 minutes with the same three layouts (final.def md5 1ee13e04,
c3b06bb4 and b88ea7ad) and every identity matched.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  bench        21 of 21 items passed, 163 s
   PASS  macros       11 of 11 items passed, 183 s
   PASS  antenna      1 of 1 items passed, 188 s
   PASS  placement    4 of 4 items passed, 257 s
   PASS  parasitics   3 of 3 items passed, 362 s
   PASS  electrical   28 of 28 items passed, 365 s
   PASS  corners      15 of 15 items passed, 383 s
   PASS  slack        72 of 72 items passed, 393 s
   PASS  crossings    12 of 12 items passed, 453 s
   PASS  equiv        6 of 6 items passed, 464 s
   PASS  frozen       11 of 11 items passed, 630 s
   PASS  coverage     3 of 3 items passed, 638 s
   PASS  exceptions   3 of 3 items passed, 662 s
   PASS  constrained  26 of 26 items passed, 666 s
   PASS  clocks       30 of 30 items passed, 666 s
   PASS  sdc          38 of 38 items passed, 668 s
   PASS  rtl          7 of 7 items passed, 1127 s
   PASS  power        8 of 8 items passed, 1130 s
   PASS  routing      6 of 6 items passed, 1234 s
   PASS  ir           2 of 2 items passed, 1284 s
   PASS  mutants      2 of 2 items passed, 1416 s
   PASS  lvs          11 of 11 items passed, 1437 s
   PASS  gatesim      24 of 24 items passed, 1534 s
   PASS  drc          3 of 3 items passed, 2081 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch-bridge: 30 passed; not applicable: rebuilt, levels, faults, record

   goals power_mw 173.01 (at most 185), cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0,
         nets_rerouted 7 (at most 13)
   ir drop 1.3647 % on the worst rail (at most 3), 24.6 mV
   coverage 98.554 % of lines (2,045 of 2,075), 96.157 % of branches (1,026 of 1,067)
   mutants 30 of 30 caught (2 proved equivalent), control 20 of 20 (1 proved equivalent, 1 set aside)
   bench: the runs took 99 s in all

The project's own checks on the changed layout, in the order that ``make signoff`` ran them:

.. code-block:: text

   base_identity: PASS placement, base layers and 4 routed layers match signoff/refused_identity.txt, changed masks
                  mcon met1 via met2 via2 met3
   base_identity: PASS placement, base layers and 4 routed layers match signoff/base_identity.txt, changed masks
                  mcon met1 via met2 via2 met3
   XCHECK PASS: 5376 cycles, no unknown control output
   XCHECK PASS: STATUS read as 0x00000000 after 8 wait cycles, bit 6 (refused) 0
   reset_order: PASS (4 seeds on build/bridge/rtl)
   reset_order: PASS (2 seeds on build/bridge/layout/final.v)
   reset_order: FAIL (seeds 1 2 3 4 of 4 on build/refused/rtl)
   reset-order: release 1.3's RTL fails the run, as it must
   check_route: no router DRC marker, wiring fault, unrouted net or antenna fault
   clock_report: every clock within core_clk 4.5 scan_clk 4.5 * 3.5 ns of insertion, 0.6 ns of skew and 1.0 ns of slew
   gray_report: every Gray pointer within 6.0 ns of path and 1.0 ns of spread at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   scan_shift: PASS (21 chains)
   scan chains: chain 20 inverts after 16 and 17 flip-flops
   spare groups: 71, used spares 23: spare_g10 inv_0 inv_1, spare_g35 a21oi inv_0 mux2 nand2_0 nand2_1 nor2_0 nor2_1
                 o21ai xor2, spare_g39 a21oi inv_0 inv_1 mux2 nor2_0 nor2_1 sdfrtp, spare_g66 inv_1 nand2_0 nand2_1
                 nor2_0 nor2_1
   spare groups: 923 cells against the places of build/bridge/layout/placed.def, 0 moved, changed or missing
   floorplan: 9 passed, 0 failed
   check_phy_view: PASS 20 pins of 4 lanes match the budgets of constraints/func.sdc
   lef_check: build/bridge/layout/handoff/srch.lef matches the layout
   handoff-timing: PASS

``make equivalence`` kept the 23 used spares and two ties in its copy of the routed netlist, named
``spare_g39_sdfrtp`` after ``u_gap_seq.refused$_DFFE_PP0P_``, and proved the routed netlist equal to the synthesized
one register by register (3 s) and to the patched RTL (18 s).

Before and after
----------------

==============================================  ===========================  ===========================
figure                                          release 1.3 (87d7c63)        release 1.4 (c9c0c5f)
==============================================  ===========================  ===========================
sign-off                                        PASS, 30 checks (frozen)     PASS, 30 checks (frozen)
cells after synthesis                           84,555                       84,118
placed instances, fill aside                    100,558                      100,558
cells added, removed, moved or resized          0, 0, 0, 0 (against 1.2)     0, 0, 0, 0 (against 1.3)
spare cells used                                21 of 923                    23 of 923 (g10 2 more)
nets routed again                               41 (39 of the gate list)     7 (7 of the gate list)
changed masks against release 1.3               -                            mcon, met1, via, met2, via2, met3
changed masks against release 1.2               mcon, met1, via, met2,       mcon, met1, via, met2,
                                                via2, met3                   via2, met3
workload power                                  173.01 mW                    173.01 mW
worst setup, func / shift / capture (ss)        +0.164 / +14.722 / +14.722   +0.161 / +14.722 / +14.722
worst hold, func / shift / capture (ff)         +0.016 / +0.016 / +0.016     +0.016 / +0.016 / +0.016
changed nets: worst slew (ss), least hold (ff)  0.991 ns, +0.340 ns          0.441 ns, +0.204 ns
core_clk skew and insertion (ss)                0.286 and 3.988 ns           0.286 and 3.988 ns
scan_clk insertion, all roots (ss)              4.238 ns                     4.239 ns
hclk insertion (ss)                             1.264 ns                     1.264 ns
Gray pointers, worst path and spread            1.691 and 0.634 ns           1.691 and 0.634 ns
static IR drop, worst rail                      1.36%                        1.36%
hand-off against sign-off                       equal on every endpoint      equal on every endpoint
coverage, lines and branches                    98.55% and 96.16%            98.55% and 96.16%
mutants, all and control                        100% and 100%                100% and 100%
bench runs, sign-off's sum (this machine)       72 s                         99 s (beside CI)
reset-order run, revision's RTL                 -                            4 of 4 seeds pass
reset-order run, routed netlist                 -                            2 of 2 seeds pass
reset-order run on release 1.3's RTL            -                            4 of 4 seeds fail
==============================================  ===========================  ===========================

The worst setup in ``func`` fell by 3 ps, on the reset crossing from ``core_rst_n`` to the lane synchronizers'
first stages, whose driver ``net43`` now has the bridge synchronizer's first stage as a fourth load. The hold of the
whole block is the same +0.016 ns at ff_n40C_1v95, on a path that the change does not touch. The changed-net row of
release 1.3 gives its tapped nets' slew on sign-off's parasitics and its new paths' hold from the layout tool's
extraction (run 2026-12-25-refused-eco); that of release 1.4 comes from ``make bridge-net-report`` on sign-off's
parasitics, below. The bench's sum ran beside the CI run on a loaded machine; its runs took 62.0 s against 60.3
and 60.5 s for release 1.3's patched bench in a quieter comparison (run 2026-12-25-bridge-eco).

Power by class is release 1.3's to 0.01 mW: the 23 used spares carry 0.005 mW, and the 900 unused ones 0.671 mW
(``scripts/power_breakdown.py --netlist``).

Changed nets
------------

``make bridge-net-report`` on the routed netlist with sign-off's parasitics of each corner and the hand-off
constraints of each mode; slew is the worst at the net's pins at ss_100C_1v60, setup the worst through its driver at
ss in any mode, and hold the worst through its driver at ff_n40C_1v95 in any mode, with the constraints' 50 ps hold
uncertainty:

=================================  ========  =========  =================  =====
net                                slew, ns  setup, ns  hold, ns           loads
=================================  ========  =========  =================  =====
``u_core_reset_to_hclk.stage[0]``  0.441     13.665     +0.276             2
``u_core_reset_to_hclk.stage[1]``  0.408     8.666      +1.033             1
``core_in_reset_h``                0.439     8.666      +1.033             1
``bridge_scan_inverted``           0.219     13.665     +0.410             1
``net43``                          0.067     0.161      +0.204 (shift)     4
``spare_g10_low``                  0.005     -          -                  25
``net18246``                       -         -          -                  0
=================================  ========  =========  =================  =====

Every changed net ends at 0.441 ns of slew or less against the 1.0 ns limit, and the two nets of release 1.3 at
0.991 and 0.984 ns are not among them and stay as they were. ``net43`` has no hold check in ``func``, which sets
none from the reset ports; in ``shift`` and ``capture`` its worst is +0.204 ns. ``spare_g10_low`` is a tie, and
``net18246`` keeps its driver, the release's inverter, without a load.

Masks
-----

Against the release 1.3 identity (``make bridge-masks``, ``build/bridge/layout/masks.txt``); against release 1.2
(``masks_1.2.txt``) the same six layers change and the others match:

.. code-block:: text

   line         status     may change  release           this layout
   placement    unchanged  no          257174adc6e01cd1  257174adc6e01cd1
   base_layers  unchanged  no          7ba6155de256480b  7ba6155de256480b
   mcon         changed    yes         de701397c6e3c0f2  d30ee78bc0ac8169
   met1         changed    yes         3fa24610659b2385  b04ebc11e88f28e4
   via          changed    yes         6179d5f7bee35fa3  c4daac14ce5cc3ea
   met2         changed    yes         06328b547bb16aa9  2747a2136e59c025
   via2         changed    yes         b972b6a813c822cb  867a31e90b0716b0
   met3         changed    yes         6ac5828e1beeed13  7870dd5d68236dad
   via3         unchanged  no          6e22b800caea4b89  6e22b800caea4b89
   met4         unchanged  no          a4d85232d7c86f88  a4d85232d7c86f88
   via4         unchanged  no          479af31c55307914  479af31c55307914
   met5         unchanged  no          bf6c3370a73248e4  bf6c3370a73248e4

Reset-order run
---------------

``make reset-order`` within ``make signoff``. On the patched RTL, with random late resolution of the first stage of
five synchronizers, each seed ran 160 or 161 trials of the first part (71 or 72 with ``hresetn`` first, 54 with
``core_rst_n`` first, 35 or 36 together; 960 or 966 transfers) and the 32 trials of the second, with 0 failures:

====  =========  ===================  ====================  =====================  =====================  ===================  =================
seed  result     part 1 OKAY / ERROR  u_core_reset_to_hclk  u_ahb_port.u_req_sync  u_ahb_port.u_ack_sync  u_ahb_reset_to_core  u_core_reset_sync
====  =========  ===================  ====================  =====================  =====================  ===================  =================
1     PASS       721 / 245            6 (4 old)             134 (76 old)           148 (70 old)           8 (4 old)            9 (3 old)
2     PASS       721 / 245            9 (5 old)             192 (95 old)           106 (38 old)           10 (5 old)           28 (12 old)
3     PASS       716 / 244            6 (5 old)             192 (109 old)          99 (51 old)            15 (7 old)           13 (8 old)
4     PASS       716 / 244            9 (5 old)             145 (71 old)           150 (85 old)           9 (4 old)            15 (6 old)
====  =========  ===================  ====================  =====================  =====================  ===================  =================

The second part gave 12 OKAY and 20 ERROR on every seed. On the routed netlist, seeds 1 and 2 passed (723 and 720
OKAY, 243 and 246 ERROR in the first part, 12 and 20 in the second). On release 1.3's RTL all four seeds failed with
217 to 228 bench failures each (175 to 186 in the first part, 8 in the second).

Hand-off against sign-off
-------------------------

``make handoff-timing`` on the hand-off set of the changed layout, worst slack in ns of each check on the hand-off SPEF
and on the sign-off's SPEF of the same corner:

.. code-block:: text

   Hand-off SPEF against sign-off SPEF, same netlist and SDC, slack in ns
   compared: ports, and endpoints within 0.5 ns of the worst; limit 0.050 ns

   mode     corner        check    hand-off   sign-off  compared   over    largest  largest at
   func     ss_100C_1v60  setup      0.1606     0.1606       286      0    +0.0000  -
   func     ss_100C_1v60  hold       0.3866     0.3866     11250      0    +0.0000  -
   func     tt_025C_1v80  setup      1.9822     1.9822       337      0    +0.0000  -
   func     tt_025C_1v80  hold       0.0882     0.0882     35010      0    +0.0000  -
   func     ff_n40C_1v95  hold       0.0159     0.0159     40936      0    +0.0000  -
   shift    ss_100C_1v60  setup     14.7221    14.7221      2075      0    +0.0000  -
   shift    ss_100C_1v60  hold       0.3615     0.3615     10376      0    +0.0000  -
   shift    tt_025C_1v80  setup     16.4137    16.4137      2127      0    +0.0000  -
   shift    tt_025C_1v80  hold       0.0882     0.0882     37006      0    +0.0000  -
   shift    ff_n40C_1v95  hold       0.0159     0.0159     42866      0    +0.0000  -
   capture  ss_100C_1v60  setup     14.7221    14.7221      2075      0    +0.0000  -
   capture  ss_100C_1v60  hold       0.3615     0.3615     10376      0    +0.0000  -
   capture  tt_025C_1v80  setup     16.4137    16.4137      2127      0    +0.0000  -
   capture  tt_025C_1v80  hold       0.0882     0.0882     37006      0    +0.0000  -
   capture  ff_n40C_1v95  hold       0.0159     0.0159     42866      0    +0.0000  -

   accumulator u_corr_array.g_cluster[0].u_cluster.g_corr[9].u_corr.acc_q[15]$_DFF_P_/D, func ss_100C_1v60 setup: hand-off 1.4249 ns, sign-off SPEF 1.4249 ns

Not checked
-----------

- ``make signoff-release-1.3`` was not run on this commit. Its recipe takes the change of revision 1.3 from the make
  functions that revision 1.4 shares, and this run and CI built the release 1.3 layout with them and matched all 12
  hashes of its identity.
- Sign-off runs the reset-order test from one seed; the late resolution on RTL and the spread over seeds run only in
  ``make reset-order``.
- The bench still runs over the sign-off's advised 40 s.
