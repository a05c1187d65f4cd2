2026-12-25-release-1.1b
=======================

``make signoff`` in a clean clone of commit 23946dd with an empty HOME: the flow from synthesis through the ECO stage
to the GDS, the whole ``signoff run signoff/srch.toml --record`` in ``func``, ``shift`` and ``capture`` at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, then every check of the project's own, the hand-off views and the LEF
check, on final.def md5 42b7f8c2. It ended with exit 0 after 50 minutes and wrote ``runs/signoff.csv``. The sign-off
ends in ``SIGNOFF PASS`` (29 checks), with the power goal met at 168.45 mW, and every check of the project's own
passed: route check, clock report, Gray-pointer report, scan flush, four-state check, floorplan check, PHY view,
proof against release 1.0, hand-off views and LEF check. ``.ci/run`` in another clean clone of the same commit passed
in 16 minutes 43 seconds. This is the release run of revision 1.1; the trials that led to commit 23946dd are in
run 2026-12-25-eco-trials. Commit dc81ae3 moves the ECO stage's slew repair call into a layout hook with the same
options; ``make gds`` in a clean clone of it gave the same final.def (md5 42b7f8c2).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  bench        21 of 21 items passed, 89 s
   PASS  antenna      1 of 1 items passed, 123 s
   PASS  placement    4 of 4 items passed, 158 s
   PASS  macros       11 of 11 items passed, 181 s
   PASS  parasitics   3 of 3 items passed, 238 s
   PASS  electrical   28 of 28 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  slack        72 of 72 items passed, 271 s
   PASS  corners      15 of 15 items passed, 272 s
   PASS  crossings    12 of 12 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 370 s
   PASS  exceptions   3 of 3 items passed, 458 s
   PASS  constrained  26 of 26 items passed, 460 s
   PASS  clocks       30 of 30 items passed, 460 s
   PASS  sdc          38 of 38 items passed, 462 s
   PASS  routing      6 of 6 items passed, 715 s
   PASS  rtl          7 of 7 items passed, 1140 s
   PASS  power        8 of 8 items passed, 1284 s
   PASS  ir           2 of 2 items passed, 1349 s
   PASS  gatesim      24 of 24 items passed, 1443 s
   PASS  mutants      2 of 2 items passed, 1544 s
   PASS  lvs          11 of 11 items passed, 1609 s
   PASS  drc          3 of 3 items passed, 2058 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   goals power_mw pass 168.45 (at most 185)
   ir drop/VGND pass 1.3006 % (at most 3), 23.4 mV at clkbuf_3_1_0__000770_ (1289.84, 261.12)
   mutants all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   mutants control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

What changed since the first release run
----------------------------------------

Run 2026-12-25-release-1.1 (commit 814d918) ended in ``SIGNOFF FAIL`` on slew, with setup open on three raw core
reset crossings and the clock and Gray-pointer reports over their limits. Commit 23946dd adds two things to the flow
and nothing to the RTL:

- In the clock-tree stage the test clock's port buffer is a ``clkbuf_16`` that drives the core clock mux's test
  input alone, with one branch of ``clkbuf_8`` repeaters every 500 um for the lane and hclk muxes on each side, in
  place of the ``clkbuf_1`` and three inverters that repair had laid. The balancing of the roots in ``shift`` follows
  as before.
- An ECO stage on the routed database (``flow/eco.tcl``), timed on the kit's maximum and minimum RC rules with one
  corner for each mode. Its log on this layout:

.. code-block:: text

   eco: g_lane\[1\].u_core_reset_to_lane.stage\[0\]$_DFF_PP1_: clkdlybuf4s50_1 to clkdlybuf4s15_1, setup 0.068 to
        0.476 ns, hold 0.286 to 0.113 ns
   eco: g_lane\[2\].u_core_reset_to_lane.stage\[0\]$_DFF_PP1_: clkdlybuf4s50_1 to clkdlybuf4s15_1, setup -0.036 to
        0.460 ns, hold 0.275 to 0.119 ns
   eco: 28 hold cells resized on 28 crossing chains
   eco: u_core_reset_to_hclk.stage[0]$_DFF_PN0_/D: branch at _067142_ from net net47 to net11495, setup -0.069 to
        0.109 ns, hold 0.447 to 0.380 ns
   eco: _067562_/A1: branch at _067562_ from net net11496 to net19079, setup -0.042 to 0.208 ns, hold 0.062 to
        0.062 ns
   eco: 2 crossing branches moved
   eco: g_lane[1].u_lane_rx.g_high_water_sync spread 0.991 to 0.772 ns at the slow corner
   eco: 1 cells sized up on Gray pointer paths
   eco: 2 nets over 0.9 ns of slew at the slow corner: _003444_ _040439_
   eco: 1 cells added, 31 resized or moved and 0 removed, 72 nets changed
   eco: 72 nets routed again, 0 wiring faults, 0 antenna violations
   eco: func_ss_100C_1v60 setup worst slack -0.041 ns

The stage's own count ends at -0.041 ns on an accumulator path of correlator 9 in cluster 0 (to ``acc_q[15]``),
which its setup repair left alone. Sign-off reads that path at +0.442 ns, and its worst figure is +0.105 ns on the
core reset's crossing into hclk, where the stage read +0.109 ns. The hand-off SPEF, from the same kit rules as the
stage, reads the accumulator path at -0.042 ns in ``make views``; the sign-off sets its own cut resistances before
it extracts, and the difference was not traced further.

Power
-----

By ``scripts/power_breakdown.py`` on the sign-off's per-instance tables of release 1.0 (run 2026-12-24-release-1.0)
and of this run, at tt_025C_1v80 in ``func`` on the workload's activity:

================  ================  =================
unit              release 1.0 (mW)  revision 1.1 (mW)
================  ================  =================
correlator array  51.56             37.06
measurement unit  8.94              0.47
energy unit       4.59              0.37
gap sequencer     3.96              0.29
report output     1.45              0.13
capture writer    0.83              0.18
sample bus        2.25              2.13
lane receivers    2.23              2.23
AHB port          0.59              0.59
deskew            0.25              0.25
top level         0.04              0.04
clock trees       35.89             22.28
flat names        21.54             20.94
SRAMs             33.41             33.49
SRAM allowance    48.00             48.00
total             215.52            168.45
================  ================  =================

=============  ================  =================
class          release 1.0 (mW)  revision 1.1 (mW)
=============  ================  =================
flip-flops     76.60             43.24
clock gates    0.08              0.50
clock tree     35.89             22.28
combinational  21.54             20.94
SRAM           33.41             33.49
=============  ================  =================

Before and after
----------------

==========================================  ===================  ====================  ======================
figure                                      release 1.0          1.1, first run        1.1, this run
==========================================  ===================  ====================  ======================
sign-off                                    PASS                 FAIL (slew)           PASS
workload power                              215.5 mW             169.2 mW              168.4 mW
worst setup slack                           +0.306 ns            -0.266 ns             +0.105 ns
worst hold slack                            +0.078 ns            +0.073 ns             +0.037 ns
core_clk skew (ss)                          0.142 ns             0.335 ns              0.352 ns
core_clk insertion (ss)                     2.999 ns             3.921 ns              3.909 ns
scan_clk insertion, all roots (ss)          4.253 ns             5.425 ns              4.232 ns
Gray pointers, worst path and spread        2.115 and 0.729 ns   2.258 and 1.273 ns    1.711 and 0.838 ns
cells after synthesis                       84,085               84,712                84,712
cell area                                   1,059,600 um2        1,087,438 um2         1,078,403 um2
static IR drop, worst rail                  1.90%                1.30%                 1.30%
global route, placement and routing stage   0 and 1              35 and 19             35 and 22
clock gates                                 7                    176                   176
==========================================  ===================  ====================  ======================

The figures of release 1.0 come from run 2026-12-24-release-1.0 on the layout of commit a80aee8, those of the first
run of revision 1.1 from run 2026-12-25-release-1.1, and those of this run from its sign-off and its own checks
(``make clock-report``, ``make gray-report``). The placement's global route (35 tracks) comes from ``make groute``
in the CI run of the same commit; the routing stage's (22 tracks on 22 gcell edges over the adjusted capacity, each
with free tracks left) from this run's route log. Detailed routing leaves no marker.

Reset distribution
------------------

The core reset reaches its registers through the buffer trees that the placement builds, as in the first run of
revision 1.1: the worst recovery path through them at ss_100C_1v60, from ``u_core_reset_sync.stage[1]`` to
``u_energy.in_valid``, keeps +1.823 ns of slack in this run.

Mutants
-------

The draw of this run caught 30 of 30 mutants over all modules and 20 of 20 in control logic, with 2 and 1 others
proved equal to the design and one set aside by the sign-off's rules. No survivor is a clock-gate enable, and no gate
or register was added or removed for a mutant.

Not checked
-----------

DRC density, the inside of the SRAMs (black boxes in the decks) and crossings in ``shift`` were not checked. The SRAM
power and timing rest on typical-only views and are estimates. The top level's own change is not proved against
release 1.0 (see ``tools/README.rst``).
