2026-12-24-release-1.0
======================

``signoff run signoff/srch.toml --record`` at commit a80aee8, in ``func``, ``shift`` and ``capture`` at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, on the layout that ``make gds`` built from that commit (final.def md5
2d1b1e21e3f80252a55872be556d7df7). It took 35 minutes and wrote the same ``runs/signoff.csv`` as run
2026-12-24-signoff-closure.

.. code-block:: text

   PASS  lock, design, size, grid, structure, bench (21 of 21), antenna, placement, macros, equiv, parasitics,
         electrical (28 of 28), crossings (12 of 12), corners, slack (72 of 72), coverage, exceptions,
         constrained (26 of 26), clocks (30 of 30), sdc (38 of 38), routing, gatesim, mutants, power, ir, rtl,
         lvs, drc, goals (2 of 2)
   ir    note: static, with ideal supplies: VGND at the 60 points of power.sources; VPWR at the 62 points
   figures: bench_search_cycles=3.8384e+05 synth_cells=84085 die_area_um2=5.5008e+06 core_area_um2=5.399e+06
            cell_area_um2=1.0596e+06 wire_length_um=4.3001e+06 power_mw=215.52 period_ns=9.3
            setup_slack_ns=0.30643 hold_slack_ns=0.07833
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Channel A strap
---------------

``make lef-check`` failed on the layout of commit 70f1612 on one VPWR pin shape:

.. code-block:: text

   lef_check: FAIL VPWR shape met5 10.120 1337.100 2960.920 1338.700, no join point at its low end, no join point
              at its high end, not from core edge to core edge

The strap is not one of the pattern. The halos of tiers 1 and 2 leave the rows of channel A free only between
y = 1,324.22 and 1,352.64 um, where the pattern has the VGND strap at 1,330.88 um but no VPWR strap, so the VPWR
rails there joined nothing. The grid generator found the part cut off, laid a VPWR strap along the channel and ended
it at the last vertical strap, x = 2,960.12 um:

.. code-block:: text

   [INFO PDN-0251] Building again: parts of the grid are cut off (0 blocks, 1 rails and straps).
   [INFO PDN-0254] With straps laid along the lanes between blocks, the grid is whole.
   [INFO PDN-0263] Straps added or lengthened for rails whose straps blocks cut short: 1.

Two fixes were tried. A strap of the pattern's own in the channel (an ``add_pdn_stripe`` with ``-nets VPWR`` and
``-number_of_straps 1`` at y = 1,337.9 um) changed the generator's repair. Its own repair had also laid short
vertical straps in the lane at the west core edge, which join the grid of tiers 1 and 2 to the rest. With the new
strap it laid other lane straps, reported the upper part still cut off (PDN-0259), and ``check_power_grid`` failed
(PSM-0069). Lengthening the strap in the power-grid stage passed the LEF check, but it changed the routing
capacity that placement reads. The placement came out different (116,247 instances against 116,234), the first
placement's global route rose from 0 to 2 tracks over (met5, at the south die edge), and the routing stage's one
edge moved to the mouth of the channel between PS and RQ. That fix was not kept.

The kept fix is an ECO in the finishing stage, on the routed layout. Every met5 strap that stops short of a core
edge is lengthened to both edges, pin shape included, and the power sources gain join points at x = 11.0 and
2,976.0 um on y = 1,337.9 um. Placement and routing are unchanged (placed.def md5 87e6be3b as before), the router's
DRC check after the ECO finds no marker, and the final.def differs from that of commit 70f1612 only in the strap
and in the VPWR pin shapes, which the DEF writes relative to a new first shape.

=======================================  ==========================  ==========================
Figure                                   commit 70f1612              commit a80aee8
=======================================  ==========================  ==========================
``make lef-check``                       FAIL, VPWR strap at 1337.9  PASS, 31 VPWR and 30 VGND
                                                                     straps joined at both ends
join points in ``[power]``               60 VPWR, 60 VGND            62 VPWR, 60 VGND
static IR drop (sign-off)                1.90% VGND, 1.60% VPWR      1.90% VGND, 1.60% VPWR
worst setup, hold (sign-off)             +0.306 ns, +0.078 ns        +0.306 ns, +0.078 ns
=======================================  ==========================  ==========================

Own checks and views
--------------------

On the layout of commit a80aee8 the route check, clock report, Gray-pointer report, scan flush, floorplan check,
PHY-view check and ``make groute`` passed with the figures of commit 70f1612: core_clk skew 0.142 ns and insertion
2.999 ns at ss_100C_1v60, tree-pin slew 0.364 ns at most, Gray pointers within 2.115 ns of path and 0.729 ns of
spread, 21 chains flushed and the first placement's global route 0 tracks over. ``make views`` wrote every hand-off
file in 12 minutes with ``-j2`` beside the sign-off run, and each written SDC timed as its committed constraints did
(func setup 0.4469 ns at ss_100C_1v60 and hold 0.0979 ns at ff_n40C_1v95, shift and capture 15.6093 and 0.0867 ns).

Not checked
-----------

The DRC deck treats the SRAMs as black boxes and did not check density. The SRAMs have typical timing views only.
Power and IR drop count each SRAM as Liberty and the 4 mW allowance give it, from an activity without cell delays.
The rtl check rests 92 of 62,844 compare points on 20,000 random cycles and compares only with scan_en at 0.
Crossings were searched in ``func`` and ``capture``, not in ``shift``. One mutant survives (see
2026-12-24-redundant-logic). The abstract was not tried in a placement at the chip level.

Release run
-----------

Release 1.0 is commit d9060d9, which holds the layout of commit a80aee8 and the record of this run.
``make signoff`` in a clean clone of d9060d9, with an empty HOME, rebuilt the design from the RTL to the GDS (the
same final.def, md5 2d1b1e21...), ran the whole sign-off, every check of the project's own, ``make views`` and
``make lef-check``, and ended with exit 0 after 46 minutes:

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
   sdc_slack: ss_100C_1v60 setup 0.4469 hold 0.5206      (func, committed and written constraints alike)
   sdc_slack: ss_100C_1v60 setup 15.6093 hold 0.4012     (shift and capture, alike)
   lef_check: PASS VPWR: 31 straps on met5, each joined at both ends, 62 join points
   lef_check: build/srch/handoff/srch.lef matches the layout

The clone had no lock to compare, so lock was not applicable there; the run in the working checkout passed it.
``.ci/run`` in another clean clone of d9060d9 with an empty HOME passed in 19 minutes, run beside it, and built the
same final.def.
