2026-12-24-signoff-final
========================

``signoff run signoff/srch.toml --record`` at commit e77f6ad, in ``func`` and ``shift`` at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, on the layout that ``make gds`` built from that commit (final.def md5
b4d30dc59560c51cf3206d3b370c4c53). It took 37 minutes and 10.2 GB, and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, design, size, bench (21 of 21), grid, structure (7 of 7), antenna, placement, macros,
         parasitics, electrical (19 of 19), corners, slack (48 of 48), crossings (10 of 10), equiv, coverage,
         exceptions, constrained, clocks (25 of 25), sdc, routing, gatesim, power, ir, mutants, rtl, lvs, drc, goals
   figures: synth_cells=83921 die_area_um2=5.5008e+06 cell_area_um2=1.0572e+06 wire_length_um=4.1983e+06
            power_mw=214.01 period_ns=9.3 setup_slack_ns=0.33736 hold_slack_ns=0.085063
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A run of the same layout at commit fba3eb5, before the ``search_reads`` testbench run and the feed points of the
supplies, had passed the same way with the same timing figures. Between the first whole run
(2026-12-24-signoff-first) and this one the layout changed at the clock-tree stage's first repair, which now also
sees the nets that test_mode holds constant in the functional constraints (285 buffers in 261 nets), and everything
after it was placed and routed again. The routed DEF is the same byte for byte when the flow is run again, in a clean clone too.

Figures
-------

==================================  ===================================  ====================================
Figure                              2026-12-24-signoff-first             2026-12-24-signoff-final
==================================  ===================================  ====================================
verdict                             FAIL (structure, crossings,          PASS
                                    electrical, rtl, record)
worst setup slack                   +0.438 ns                            +0.337 ns (func, ss_100C_1v60,
                                                                         core_rst_n to the hclk reset
                                                                         synchronizer)
worst hold slack                    +0.096 ns                            +0.085 ns (ff_n40C_1v95, a scan
                                                                         input)
clock-pin slew at tt_025C_1v80      -                                    115 ps of 150
port skew, worst                    -                                    0.207 ns (scan_clk, ss), of 1.2
static IR drop                      0.08% (fed along the straps)         1.97% VGND, 1.66% VPWR (fed at
                                                                         the straps' ends)
power of the workload               213.5 mW                             214.0 mW
lines, branches covered             -                                    98.5%, 97.7%
mutants caught                      27 of 30, 19 of 20                   28 of 30, 19 of 20
router DRC markers, KLayout DRC     0, 0                                 0, 0
wire length                         4.194 m                              4.198 m
==================================  ===================================  ====================================

The project's own checks on the same layout (``make clock-report gray-report scan-shift capture-timing
route-check``) give a core_clk skew of 0.300 ns and insertion of 3.151 ns at ss_100C_1v60 (lanes 2.259 ns, hclk
1.198 ns, scan_clk 4.043 ns over every root), tree-pin slew of 0.368 ns at most against the constraints' 1.0 ns,
Gray-coded crossings within 2.098 ns of path and 0.629 ns of spread at every corner, all 21 scan chains flushed,
and scan-capture hold of +0.455 ns (ss) and +0.057 ns (ff).

Sign-off's own clock_skew figure (0.282 ns) is the spread of the mean arrivals of the clocks; the 0.300 ns of the
clock report is the spread over every register and SRAM of core_clk, midway between early and late arrival.

Not checked
-----------

The DRC deck treats the SRAMs as black boxes and did not check density. The SRAMs have typical timing views only,
so paths through them are estimates. Power and IR drop count each SRAM as Liberty and the 4 mW allowance give it,
from an activity without cell delays. The rtl check rests 92 of 62,865 compare points (bits of the capture's chip
energy and of the energy unit's products) on 20,000 random cycles, and takes the divider's and Ec/Io's next states
from the ``[[retimed]]`` entry; the equivalence check proves those outputs. Crossings were searched in ``func``
only, and the shift mode was not. Three mutants survive (see 2026-12-24-mutants).

make signoff from a clean checkout
----------------------------------

``make signoff`` in a clean clone of commit 46b9494, with an empty HOME, rebuilt the design from the RTL to the GDS
(the same final.def, md5 b4d30dc5...), ran the whole sign-off and then every check of the project's own, and ended
with exit 0 after 36 minutes:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS srch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   check_route: no router DRC marker, wiring fault, unrouted net or antenna fault; func_ss_100C_1v60 setup +0.469 ...
   clock_report: every clock within core_clk 4.5 scan_clk 4.5 * 3.5 ns of insertion, 0.6 ns of skew and 1.0 ns of slew
   gray_report: every Gray pointer within 6.0 ns of path and 1.0 ns of spread at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   scan_shift: PASS (21 chains)
   XCHECK PASS: 5376 cycles, no unknown control output
   floorplan: 8 passed, 0 failed
   check_phy_view: PASS 20 pins of 4 lanes match the budgets of constraints/func.sdc

The clone had no lock to compare, so lock was not applicable there; the run in the working checkout passed it.
