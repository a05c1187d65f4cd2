2026-12-24-signoff-closure
==========================

``signoff run signoff/srch.toml --record`` at commit 70f1612, in ``func``, ``shift`` and ``capture`` at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, on the layout that ``make gds`` built from that commit (final.def md5
ac125e4e4cf032645127a5f04feed036). It took 32 minutes and wrote ``runs/signoff.csv``. The limits now bind scan_clk
in shift and capture and hold the die to 5,501,000 um2.

.. code-block:: text

   PASS  lock, design, size, grid, bench (21 of 21), structure, antenna, placement, macros, equiv, parasitics,
         electrical (28 of 28), corners, crossings (12 of 12), slack (72 of 72), coverage, exceptions,
         constrained, clocks (30 of 30), sdc (38 of 38), routing, gatesim, mutants, rtl, power, ir, lvs, drc,
         goals (2 of 2)
   figures: bench_search_cycles=3.8384e+05 synth_cells=84085 die_area_um2=5.5008e+06 core_area_um2=5.399e+06
            cell_area_um2=1.0596e+06 wire_length_um=4.3001e+06 power_mw=215.52 period_ns=9.3
            setup_slack_ns=0.30643 hold_slack_ns=0.07833
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout differs from that of run 2026-12-24-signoff-final in the RTL change of commit 1b6492b, hold repair in all
three modes, the global-route fixes of run 2026-12-24-groute-causes, and plain names for the delay cells at SRAM
clock pins and test-mux inputs.

Two earlier runs on the way did not pass. At commit 53e7017 (port buffers of every port held above their pins),
electrical failed on two clock-mux selects, ``_074149_/S`` at 1.282 ns and ``u_hclk_mux.u_mux/S`` at 1.246 ns of
slew at ss_100C_1v60 against 1.0 ns, since the test_mode buffer drove the selects of every root from its pin, and
the clock report put scan_clk 0.02 ns past the 4.5 ns insertion limit at ss. The test ports' buffers were left
free and the test clock's port buffer became a clkbuf_8 (commit 70f1612). Before that, at commit 1b6492b, sign-off's
own extraction wrote two delay-cell nets with escaped brackets in their names that its SPEF reader refused
(STA-1670), which stopped every timing check; the delay cells now get plain names (commit 53e7017).

Figures
-------

==================================  ===================================  ====================================
Figure                              2026-12-24-signoff-final (e77f6ad)   2026-12-24-signoff-closure (70f1612)
==================================  ===================================  ====================================
verdict                             PASS, func and shift                 PASS, func, shift and capture
worst setup slack                   +0.337 ns                            +0.306 ns (func, ss_100C_1v60)
worst hold slack                    +0.085 ns                            +0.078 ns (ff_n40C_1v95, every mode)
capture setup, hold                 not timed by sign-off                +15.606 ns (ss); +0.409 (ss),
                                                                         +0.174 (tt), +0.078 ns (ff)
clock-pin slew at tt_025C_1v80      115 ps of 150                        113 ps of 150
port skew, worst                    0.207 ns                             0.318 ns
static IR drop                      1.97% VGND, 1.66% VPWR               1.90% VGND, 1.60% VPWR
power of the workload               214.0 mW                             215.5 mW
cells after synthesis               83,921                               84,085
lines, branches covered             98.5%, 97.7%                         98.5%, 97.7%
mutants caught                      28 of 30, 19 of 20                   29 of 30, 20 of 20
router DRC markers, KLayout DRC     0, 0                                 0, 0
wire length                         4.198 m                              4.300 m
global route over adjusted          placement 4, routing stage 25        placement 0, routing stage 1
capacity (edges)
==================================  ===================================  ====================================

The project's own checks ran in ``make ci`` in a clean clone of commit 70f1612 with an empty HOME, which built the
same final.def and passed in 23 minutes: core_clk skew 0.142 ns and insertion 2.999 ns at ss_100C_1v60 (lanes
2.262 ns, hclk 1.012 ns, scan_clk 4.253 ns over every root), tree-pin slew of 0.364 ns at most against 1.0 ns, Gray
pointers within 2.115 ns of path and 0.729 ns of spread at every corner, all 21 scan chains flushed, the four-state
check, the floorplan check, the PHY-view check, the route check and the equivalence proof of the routed netlist.

make signoff from a clean checkout
----------------------------------

``make signoff`` in a clean clone of commit b7555a7 (this layout with runs/signoff.csv recorded), with an empty
HOME, rebuilt the design from the RTL to the GDS (the same final.def, md5 ac125e4e...), ran the whole sign-off and
then every check of the project's own, and ended with exit 0 after 37 minutes:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   check_route: no router DRC marker, wiring fault, unrouted net or antenna fault; func_ss_100C_1v60 setup +0.612 ...
   clock_report: every clock within core_clk 4.5 scan_clk 4.5 * 3.5 ns of insertion, 0.6 ns of skew and 1.0 ns of slew
   gray_report: every Gray pointer within 6.0 ns of path and 1.0 ns of spread at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   scan_shift: PASS (21 chains)
   XCHECK PASS: 5376 cycles, no unknown control output
   floorplan: 8 passed, 0 failed
   check_phy_view: PASS 20 pins of 4 lanes match the budgets of constraints/func.sdc

The clone had no lock to compare, so lock was not applicable there; the run in the working checkout passed it.

Not checked
-----------

The DRC deck treats the SRAMs as black boxes and did not check density. The SRAMs have typical
timing views only, so paths through them are estimates. Power and IR drop count each SRAM as Liberty and the 4 mW
allowance give it, from an activity without cell delays. The rtl check rests 92 of 62,844 compare points on 20,000
random cycles, and compares only with scan_en at 0. Crossings were searched in ``func`` and ``capture``; the shift
mode was not. One mutant survives (see 2026-12-24-redundant-logic).
