2026-12-25-fold-layout
======================

The layout of revision 1.5 from the folded RTL, with the flow of release 1.2 and the spare groups of review row F2,
run in a build of its own at 4 threads a stage. Synthesis gives 84,130 cells and 20,707 registers (release 1.4's
patched RTL 84,118). The flow from synthesis to the GDS takes about 9 minutes: placement with its first route 90 s,
clock trees 151 s, routing 67 s, the ECO stage 216 s (mostly its extraction), finishing 33 s, the GDS about 40 s.

Release 1.2's flow, unchanged, on the folded RTL
-------------------------------------------------

Commit e7cca02 (core groups only, by the rule of release 1.2): ``make groute`` 5 tracks over on 5 edges, the routing
stage's global route 27 edges before the repairs and 62 after (release 1.2: 3 and 9). The routing stage's own slack
was +0.713 ns setup and +0.075 ns hold. The floorplan check failed its spare rule on 4 core groups beside gcells of
the routing stage over 90% (g30, g35, g61 and one more, at 106% and above).

Spare groups by domain
----------------------

``flow/place.tcl`` takes a clock net for each domain after its clock mux, and places each domain's groups by the reach
rule of the core groups, from a first group beside the bridge (``hclk``) or beside each receiver (lanes). A group only
beside each receiver left 213 lane registers out of reach, up to 2,553 um, on a copy of the placement: the lane reset
synchronizers stand beside their pins, about 2 mm from the receivers, and lane input registers lie between. The
reach pass therefore added groups by the reset pins and between: 3 ``hclk`` groups and 6, 6, 5 and 5 lane groups
beside 71 core groups, 96 groups and 1,248 cells with 192 spare flip-flops. The worst distance from a register to a
spare flip-flop of its own domain is 110.9 um on ``hclk`` and 135.0, 171.1, 162.1 and 163.6 um on lanes 0 to 3.

Commit d412bcd (this layout): 99,261 placed cells without fill, taps, diodes and macros. The routing stage's slack
was +0.328 ns setup at ss and +0.091 ns hold at ff in ``func``, +0.048 ns hold in ``shift`` and ``capture``, with 0
router DRC markers, wiring faults, unrouted nets or antenna faults. ``signoff run signoff/srch.toml --only timing``
read +0.118 ns worst setup (the recovery of ``core_rst_n`` into ``u_core_reset_sync.stage[0]``) and +0.017 ns worst
hold (``shift`` and ``capture`` at ff). The clock report, with the spare flip-flops among the leaves (func,
ss_100C_1v60):

.. code-block:: text

   tree        registers  mean (ns)  max (ns)  skew (ns)  worst slew (ns)
   lane0_clk   227        2.192      2.220     0.049      0.269
   lane1_clk   227        2.519      2.532     0.075      0.325
   lane2_clk   225        2.150      2.163     0.021      0.223
   lane3_clk   225        2.001      2.016     0.036      0.316
   hclk        94         1.683      1.691     0.038      0.227
   spare flip-flops among the registers of each root: core_clk 142, lane0_clk 12, lane1_clk 12, lane2_clk 10,
   lane3_clk 10, hclk 6

Scan: 21 chains, 16 core chains of 1,234 or 1,235 flip-flops, 4 lane chains of 215 and the ``hclk`` chain of 88,
none through an inverter and none ending on a synchronizer's first stage. The refused flag ``u_gap_seq.refused`` is
flip-flop 966 of chain 13. ``make scan-shift`` passed all 21 chains with 2,534 shifts.

Global-route overflow
---------------------

The cause, read before any change from the router's per-gcell usage and capacity and from the layout picture:
``make groute`` is 5 tracks over on 5 horizontal edges, one track each, two on met1 at the mouth of the channel from
path search to the report queue and three on met3 in the south band. The routing stage's global route has 31 edges
before the repairs and 49 (50 tracks) after; 33 of the 49 lie at x 2435 to 2601 um and y 227 to 393 um (register
file, measurement, report queue, capture writer and lane receivers), the rest in the south band at x 1350 to 2110 um
and below tier 3's channel mouths. 46 of the 51 horizontal overflow edges lie in the gcell of a met4 strap or the one
west of it, where the straps' via stacks, every 50 um across the south band, leave 12 to 17 horizontal tracks against
about 24 elsewhere; chance would put about 31% there. The demand on those edges is local logic in windows 73 to 98%
full, east-west repair chains of 300 to 800 um carrying correlator dump and status signals of clusters 4 to 6, and
reset-tree branches. The spare groups of the domains did not cause the rise: release 1.2's flow without them gave 62.

The one attempt: a density limit of 60% over a 13.8 um column on each of the 59 met4 straps of the south band (y
110.88 to 391.68 um). Legalization and annealing filled the columns again (0.89 to 0.87), and the overflow rose to 7
at ``make groute`` and to 54 and 92 edges in the routing stage, with -0.35 ns of setup at the global-route estimate.
It was taken back. ``groute_overflow`` stays open in ``signoff/pending`` with the figures of this layout.

The spare rule beside crowded gcells
------------------------------------

The floorplan check fails one group of 96: core group g41 at 2535.5 356.3 um stands beside an edge at 2553.0 345.0
um that carries 13 tracks where 12 fit, nets of the report queue's write data and lane 1's status. The first
placement's route read 53 to 65% in the gcells around it, and a global route of the timed placement (``make
groute``'s route with its segments written) 53 to 71%, so no rule of the spare placement, which keeps groups out of
gcells over 80% in the first route, had a sign of it; the routing stage's repairs bring the demand.

One trial kept routing room at the groups instead: the routing stage's global route took 40% of met1 to met3 off the
capacity over each group and 13.8 um around it (``set_global_routing_region_adjustment``). The nets with pins inside
the groups' areas must still reach them, and the route overflowed 1,238 edges before the repairs and 1,507 after,
with 50 groups beside crowded gcells. It was taken back. The group stays beside its gcell as ``spare_crowding`` in
``signoff/pending``, which ``make floorplan-check`` accepts only for that kind of miss: with the row taken out the
check fails on the same layout, and a placement without the domain groups fails it with the row in.

Checks seen to fail
-------------------

- The domain spare rule: on a copy of the placement without the lane groups, 215 registers of each lane out of reach;
  with only each receiver's group kept, 8, 6, 75 and 124 lane registers out of reach.
- The chain rule: on a copy with inverters on two links of chain 3 (after flip-flops 100 and 201), both links listed
  and the check failed; the rule of release 1.4 passed the same copy, since the count was even.
- The clock report: on a copy with ``spare_lane0_g0_sdfrtp/CLK`` moved to a ``core_clk`` leaf net, it failed and
  named the flip-flop and both clocks.
- The chip-ratio stop: ``make synth`` with a design file and constraints at 8.138 ns and 28 cycles a chip stopped
  before synthesis (-12.5%); a design file whose period differs from the constraints' stopped too.
