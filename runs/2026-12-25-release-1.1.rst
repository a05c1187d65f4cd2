2026-12-25-release-1.1
======================

``make signoff`` in a clean clone of commit 814d918 with an empty HOME: the flow from synthesis to the GDS, the whole
``signoff run signoff/srch.toml --record`` in ``func``, ``shift`` and ``capture`` at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, then every check of the project's own, the hand-off views and the LEF check, on final.def md5 e7621179, and wrote
``runs/signoff.csv``. Its sign-off took 37 minutes; the views and the LEF check were still running when this record
was written, so their result is not recorded here. ``.ci/run`` in another clean clone of the same commit failed on
the clock report, and on commit 7d95990 on the Gray-pointer report; the head's Makefile then passed the Gray-pointer
report, scan flush and PHY-view steps in that clone. Commit 814d918 has the RTL and flow of commit 3827214. The sign-off ends in
``SIGNOFF FAIL`` on slew (7 pins up to 1.164 ns at ss_100C_1v60), with setup in ``func`` at ss_100C_1v60 open on
three raw core reset crossings, so revision 1.1 is not signed off. Of the project's own checks the clock report
found ``scan_clk`` over the 4.5 ns insertion it holds the test clock to (5.425 ns) and the Gray-pointer report lane
2's reserved-code pointer with 1.273 ns of spread. All three misses now stand in ``signoff/pending``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  bench        21 of 21 items passed, 114 s
   PASS  antenna      1 of 1 items passed, 164 s
   PASS  placement    4 of 4 items passed, 194 s
   PASS  macros       11 of 11 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  parasitics   3 of 3 items passed, 298 s
   FAIL  electrical   25 of 28 items passed, 308 s
   PASS  crossings    12 of 12 items passed, 323 s
   PASS  corners      15 of 15 items passed, 324 s
   OPEN  slack        71 of 72 items passed, 331 s
   PASS  coverage     3 of 3 items passed, 440 s
   PASS  exceptions   3 of 3 items passed, 560 s
   PASS  clocks       30 of 30 items passed, 561 s
   PASS  constrained  26 of 26 items passed, 562 s
   PASS  sdc          38 of 38 items passed, 564 s
   PASS  routing      6 of 6 items passed, 701 s
   PASS  rtl          7 of 7 items passed, 929 s
   PASS  power        8 of 8 items passed, 1345 s
   PASS  ir           2 of 2 items passed, 1433 s
   PASS  lvs          11 of 11 items passed, 1441 s
   PASS  gatesim      24 of 24 items passed, 1554 s
   PASS  mutants      2 of 2 items passed, 1687 s
   PASS  drc          3 of 3 items passed, 2216 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_search_cycles=3.8384e+05 synth_cells=84712 die_area_um2=5.5008e+06 core_area_um2=5.399e+06 cell_a
   SIGNOFF FAIL srch (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt,

Power
-----

The power goal of revision 1.1 is 185 mW for the workload at tt_025C_1v80 in ``func``, with 4 mW for each SRAM. By
``scripts/power_breakdown.py`` on the sign-off's per-instance tables of release 1.0 (run 2026-12-24-release-1.0) and of
this run:

================  ================  =================
unit              release 1.0 (mW)  revision 1.1 (mW)
================  ================  =================
correlator array  51.56             37.16
measurement unit  8.94              0.47
energy unit       4.59              0.37
gap sequencer     3.96              0.29
report output     1.45              0.13
capture writer    0.83              0.18
sample bus        2.25              2.19
lane receivers    2.23              2.23
AHB port          0.59              0.59
deskew            0.25              0.25
top level         0.04              0.05
clock trees       35.89             22.56
flat names        21.54             21.30
SRAMs             33.41             33.42
SRAM allowance    48.00             48.00
total             215.52            169.19
================  ================  =================

=============  ================  =================
class          release 1.0 (mW)  revision 1.1 (mW)
=============  ================  =================
flip-flops     76.60             43.39
clock gates    0.08              0.50
clock tree     35.89             22.56
combinational  21.54             21.31
SRAM           33.41             33.42
=============  ================  =================

Almost all of the saving is flip-flop power at clock pins behind closed gates (76.6 to 43.4 mW) and the clock trees
below the gates (35.9 to 22.6 mW). The 176 gates cost 0.50 mW. The correlator array keeps 37.16 mW in the
accumulators and code generators, which move on every cycle of a pass, and the sample bus, the lane receivers and
the AHB port are as before. Combinational power grew by 0.5 mW, in the enables and the reset trees.

Before and after
----------------

=========================================  ==================  ============================================
figure                                     release 1.0         revision 1.1
=========================================  ==================  ============================================
workload power                             215.5 mW            169.2 mW
worst setup slack                          +0.306 ns           -0.266 ns (3 raw core reset crossings, open)
worst hold slack                           +0.078 ns           +0.073 ns
core_clk skew (ss)                         0.142 ns            0.335 ns
core_clk insertion (ss)                    2.999 ns            3.921 ns
scan_clk insertion, all roots (ss)         4.253 ns            5.425 ns (open)
Gray pointers, path and spread             2.115 and 0.729 ns  2.258 and 1.273 ns (open)
cells after synthesis                      84,085              84,712
cell area                                  1,059,600 um2       1,087,438 um2
static IR drop, worst rail                 1.90%               1.30%
global route, placement and routing stage  0 and 1             35 and 19 (open)
clock gates                                7                   176
=========================================  ==================  ============================================

The figures of release 1.0 come from run 2026-12-24-release-1.0 on the layout of commit a80aee8, and those of
revision 1.1 from this run and its own checks (``make clock-report``, ``make gray-report``), the global routes from
run 2026-12-24-clock-gating-layout on the same layout.

Open setup paths
----------------

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.26642 ns (at least 0), core_rst_n to
   g_lane[1].u_core_reset_to_lane.stage[0]$_DFF_PP1_/D; 3 of 42094 endpoints miss, by 0.3332 ns in all
   fail slew/func/ss_100C_1v60: 7 pins over; worst _085856_/S 1.164 ns (at most 1), _085857_/S 1.164 ns (at most 1)

The raw core reset reaches its synchronizers into lane 1, hclk and lane 0, which the placement fixes beside the
``core_rst_n`` pin, through delay cells, 1.17 ns (``dlygate4sd3_1``) into lane 1. Hold repair put them in for
``shift`` and ``capture`` at ff_n40C_1v95, where the tester's input budget counts from the mean clock arrival and the
short paths missed hold. In ``func`` the paths are bound to 6.0 ns from the port's budget, and the sign-off finds
them 0.266, 0.037 and 0.030 ns over; the flow's own extraction saw the lane-1 path alone, 0.043 ns over. Two layouts
gave hold repair a setup margin, and both missed the window from the other side or by more (figures of the flow's
own extraction):

=========================================  ============================  ===================================
hold repair's setup margin (trees, route)  func ss_100C_1v60 setup (ns)  shift and capture ff_n40C_1v95 hold
=========================================  ============================  ===================================
0 and 0 (this release)                     -0.043                        +0.074 (met)
0.15 and 0.1                               +0.019                        -0.024 on three lane-0 input paths
0.15 and 0                                 -0.079                        met
=========================================  ============================  ===================================

A fix is left for the next revision: a delay cell sized for the window by a scripted ECO, or the lane-domain
synchronizers of the core reset placed where the wire gives the delay.

Mutants
-------

The draw of this run caught 30 of 30 mutants over all modules and 20 of 20 in control logic. Three mutants that
survived earlier draws of the revision, on lines unchanged since release 1.0 (a bit of the code stepper's step
count, a constant of the divider's stage index, the condition above the sequencer's short-capture setting), were
proved equal to the design and replaced, now that the sign-off's prover reads the energy unit's registers as
registers and no longer meets a memory cell. One, ``dump_write`` stuck at 1 as a correlator's dump condition, was set
aside by the sign-off's rules. No survivor is a clock-gate enable, and no gate or register was added or removed for
a mutant.

Not checked
-----------

DRC density, the inside of the SRAMs (black boxes in the decks) and crossings in ``shift`` were not checked. The SRAM
power and timing rest on typical-only views and are estimates. The top level's own change is not proved against
release 1.0 (see ``tools/README.rst``).
