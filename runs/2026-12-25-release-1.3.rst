2026-12-25-release-1.3
======================

``make signoff`` in a clean clone of commit 87d7c63 with an empty HOME: the flow of release 1.2 from synthesis to the
GDS (final.def md5 1ee13e04), the release identity of the rebuilt start (all 12 hashes of
``signoff/base_identity.txt`` matched), the patches of ``eco/refused`` applied to a copy of the RTL, model and
testbench, the patched RTL synthesized (84,555 cells), the edited netlist proved against it by sign-off's ``equiv``
(48 s) and ``rtl`` (284 s) before any wire was laid, the change made by ``eco/refused/eco.tcl`` (final.def md5
c3b06bb4), the whole ``signoff run signoff/srch-refused.toml --record`` in ``func``, ``shift`` and ``capture`` at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, then every check of the project's own on the changed layout. It ended
with exit 0 after 64 minutes and wrote the revision's rows of ``runs/signoff.csv``. This is the release run of
revision 1.3. ``.ci/run`` in a clean clone of the same commit, beside it, passed in 19 minutes with the same two
layouts (final.def md5 1ee13e04 and c3b06bb4) and all 12 hashes matched.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  antenna      1 of 1 items passed, 147 s
   PASS  bench        21 of 21 items passed, 159 s
   PASS  placement    4 of 4 items passed, 197 s
   PASS  macros       11 of 11 items passed, 208 s
   PASS  parasitics   3 of 3 items passed, 275 s
   PASS  electrical   28 of 28 items passed, 278 s
   PASS  slack        72 of 72 items passed, 306 s
   PASS  corners      15 of 15 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  crossings    12 of 12 items passed, 442 s
   PASS  exceptions   3 of 3 items passed, 523 s
   PASS  clocks       30 of 30 items passed, 525 s
   PASS  constrained  26 of 26 items passed, 526 s
   PASS  sdc          38 of 38 items passed, 527 s
   PASS  frozen       11 of 11 items passed, 532 s
   PASS  coverage     3 of 3 items passed, 551 s
   PASS  power        8 of 8 items passed, 972 s
   PASS  routing      6 of 6 items passed, 1084 s
   PASS  rtl          7 of 7 items passed, 1110 s
   PASS  ir           2 of 2 items passed, 1166 s
   PASS  lvs          11 of 11 items passed, 1284 s
   PASS  gatesim      24 of 24 items passed, 1294 s
   PASS  mutants      2 of 2 items passed, 1372 s
   PASS  drc          3 of 3 items passed, 1943 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch-refused: 30 passed; not applicable: rebuilt, levels, faults, record

   goals power_mw 173.01 (at most 185), cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0,
         nets_rerouted 41 (at most 45)
   ir drop 1.3647 % on the worst rail (at most 3), 24.6 mV
   coverage 98.55 % of lines, 96.16 % of branches; mutants 100 % of all and of control

The project's own checks on the changed layout, in the order that ``make signoff`` ran them:

.. code-block:: text

   base_identity: PASS placement, base layers and 4 routed layers match signoff/base_identity.txt, changed masks
                  mcon met1 via met2 via2 met3
   XCHECK PASS: 5376 cycles, no unknown control output
   XCHECK PASS: STATUS read as 0x00000000 after 8 wait cycles, bit 6 (refused) 0
   bridge_reset_order: FAIL (see build/bridge/run.log)
   bridge-reset-order: the miss is an open item of signoff/pending
   check_route: no router DRC marker, wiring fault, unrouted net or antenna fault
   clock_report: every clock within core_clk 4.5 scan_clk 4.5 * 3.5 ns of insertion, 0.6 ns of skew and 1.0 ns of slew
   gray_report: every Gray pointer within 6.0 ns of path and 1.0 ns of spread at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   scan_shift: PASS (21 chains)
   spare groups: 71, used spares 21: spare_g35 a21oi inv_0 mux2 nand2_0 nand2_1 nor2_0 nor2_1 o21ai xor2,
                 spare_g39 a21oi inv_0 inv_1 mux2 nor2_0 nor2_1 sdfrtp, spare_g66 inv_1 nand2_0 nand2_1 nor2_0 nor2_1
   spare groups: 923 cells against the places of build/refused/layout/placed.def, 0 moved, changed or missing
   floorplan: 9 passed, 0 failed
   check_phy_view: PASS 20 pins of 4 lanes match the budgets of constraints/func.sdc
   lef_check: build/refused/layout/handoff/srch.lef matches the layout
   handoff-timing: PASS

``make equivalence`` named ``spare_g39_sdfrtp`` after the synthesized register ``u_gap_seq.refused$_DFFE_PP0P_`` in
its copy of the routed netlist and proved the routed netlist equal to the synthesized one register by register
(3 s) and to the patched RTL (20 s).

Before and after
----------------

==============================================  ===========================  ===========================
figure                                          release 1.2 (9b73a88)        release 1.3 (87d7c63)
==============================================  ===========================  ===========================
sign-off                                        PASS, 29 checks              PASS, 30 checks (frozen)
cells after synthesis                           84,712                       84,555
placed instances, fill aside                    100,558                      100,558
cells added, removed, moved or resized          -                            0, 0, 0, 0
spare cells used                                none                         21 of 923 (g66 5, g35 9, g39 7)
nets routed again                               -                            41 (39 of the gate list)
changed masks                                   -                            mcon, met1, via, met2, via2, met3
workload power                                  173.01 mW                    173.01 mW
worst setup, func / shift / capture (ss)        +0.165 / +14.718 / +14.718   +0.164 / +14.722 / +14.722
worst hold, func / shift / capture (ff)         +0.016 / +0.016 / +0.016     +0.016 / +0.016 / +0.016
new paths: worst setup (ss) and hold (ff)       -                            +0.295 and +0.340 ns
core_clk skew and insertion (ss)                0.286 and 3.988 ns           0.286 and 3.988 ns
scan_clk insertion, all roots (ss)              4.238 ns                     4.238 ns
clock-tree slew, worst pin                      0.393 ns                     0.393 ns
Gray pointers, worst path and spread            1.691 and 0.634 ns           1.691 and 0.634 ns
static IR drop, worst rail                      1.36%                        1.36%
coverage, lines and branches                    98.5% and 96.1%              98.55% and 96.16%
bench runs, sign-off's sum (this machine)       89 s (CI of 87d7c63)         72 s (68 s in CI)
==============================================  ===========================  ===========================

The synthesized cell count fell by 157 because the patched RTL is synthesized anew; the layout keeps the release's
cells and proves equal to both netlists. The new paths' slacks come from the layout tool's timing on its own
extraction in the change's log (``eco: through ...``), the worst of every output of a taken spare in every scene,
with the constraints' uncertainty; sign-off's timing, which passes in every mode and corner, reads the whole block
and does not list them apart. Power by class is the release's to 0.01 mW: the 21 used spares carry 0.005 mW, and
the 902 unused ones 0.671 mW (``scripts/power_breakdown.py --netlist``).

Spares used, by group and type: g66 ``inv_2`` 1, ``nand2_2`` 2, ``nor2_2`` 2; g35 ``nand2_2`` 2, ``nor2_2`` 2,
``a21oi_2``, ``o21ai_2``, ``xor2_2``, ``inv_2``, ``mux2_2``; g39 ``inv_2`` 2, ``nor2_2`` 2, ``a21oi_2``, ``mux2_2``,
``sdfrtp_2``. The new register is ``spare_g39_sdfrtp`` (``u_gap_seq.refused``), a ``core_clk`` leaf outside the 21
scan chains, which the scan flush left unchanged.

Masks against the release identity (``make refused-masks``, ``build/refused/layout/masks.txt``):

.. code-block:: text

   line         status     may change  release           this layout
   placement    unchanged  no          257174adc6e01cd1  257174adc6e01cd1
   base_layers  unchanged  no          7ba6155de256480b  7ba6155de256480b
   mcon         changed    yes         ac3ccc247417c55a  de701397c6e3c0f2
   met1         changed    yes         25d7d8be3326069a  3fa24610659b2385
   via          changed    yes         60398144193a15cb  6179d5f7bee35fa3
   met2         changed    yes         19dd79c106e53489  06328b547bb16aa9
   via2         changed    yes         fdf97eae87539bd1  b972b6a813c822cb
   met3         changed    yes         dccec46079a38b19  6ac5828e1beeed13
   via3         unchanged  no          6e22b800caea4b89  6e22b800caea4b89
   met4         unchanged  no          a4d85232d7c86f88  a4d85232d7c86f88
   via4         unchanged  no          479af31c55307914  479af31c55307914
   met5         unchanged  no          bf6c3370a73248e4  bf6c3370a73248e4

Hand-off against sign-off
-------------------------

``make handoff-timing`` on the hand-off set of the changed layout, worst slack in ns of each check on the hand-off SPEF
and on the sign-off's SPEF of the same corner:

.. code-block:: text

   Hand-off SPEF against sign-off SPEF, same netlist and SDC, slack in ns
   compared: ports, and endpoints within 0.5 ns of the worst; limit 0.050 ns

   mode     corner        check    hand-off   sign-off  compared   over    largest  largest at
   func     ss_100C_1v60  setup      0.1638     0.1638       286      0    +0.0000  -
   func     ss_100C_1v60  hold       0.3869     0.3869     11283      0    +0.0000  -
   func     tt_025C_1v80  setup      1.9822     1.9822       336      0    +0.0000  -
   func     tt_025C_1v80  hold       0.0882     0.0882     35011      0    +0.0000  -
   func     ff_n40C_1v95  hold       0.0159     0.0159     40936      0    +0.0000  -
   shift    ss_100C_1v60  setup     14.7219    14.7219      2075      0    +0.0000  -
   shift    ss_100C_1v60  hold       0.3618     0.3618     10411      0    +0.0000  -
   shift    tt_025C_1v80  setup     16.4136    16.4136      2127      0    +0.0000  -
   shift    tt_025C_1v80  hold       0.0882     0.0882     37007      0    +0.0000  -
   shift    ff_n40C_1v95  hold       0.0159     0.0159     42866      0    +0.0000  -
   capture  ss_100C_1v60  setup     14.7219    14.7219      2075      0    +0.0000  -
   capture  ss_100C_1v60  hold       0.3618     0.3618     10411      0    +0.0000  -
   capture  tt_025C_1v80  setup     16.4136    16.4136      2127      0    +0.0000  -
   capture  tt_025C_1v80  hold       0.0882     0.0882     37007      0    +0.0000  -
   capture  ff_n40C_1v95  hold       0.0159     0.0159     42866      0    +0.0000  -

   accumulator u_corr_array.g_cluster[0].u_cluster.g_corr[9].u_corr.acc_q[15]$_DFF_P_/D, func ss_100C_1v60 setup: hand-off 1.4249 ns, sign-off SPEF 1.4249 ns

Not checked
-----------

- The change's paths are timed by sign-off with the whole block and not reported apart; the per-output figures
  above rest on the layout tool's extraction.
- The bench still runs over the sign-off's advised 40 s, and the bridge's ordering fault stays open.
- The KLayout comparison of the merged li1 was made by hand on this layout's GDS (run 2026-12-25-refused-eco) and is
  not part of ``make signoff``.
