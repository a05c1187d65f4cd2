2026-12-24-route-adjustment
===========================

The routing stage's global route reserves part of met1 and met2 for pin access (``set_global_routing_layer_adjustment``
0.45 and 0.35, 0.1 above). On the clock-tree database of commit e77f6ad it ends with 26 gcell edges one track over
that adjusted capacity (25 after the repairs on global routes), each with free tracks left, so no edge is over the
layers' own capacity. Detailed routing then needs six passes to reach no violation. The router's congestion report
puts the edges in the south band, in horizontal runs between y = 145 and 210 um, where the port logic, the lane
receivers and the report and AHB units meet the pins.

The reservation was lowered in a scratch copy of the flow, on the same clock-tree database. Edges are those over the
adjusted capacity after the first global route; setup is the finishing stage's own figure at ss_100C_1v60.

=====  =========================================  =====  ==================  ============
Trial  Adjustment (met1, met2, met3, met4, met5)  Edges  Detailed route      Setup (ns)
=====  =========================================  =====  ==================  ============
base   0.45 0.35 0.1 0.1 0.1                      26     3,018 to 0 in 6     +0.469
b      as base, 200 congestion iterations         26     -                   -
a      0.40 0.30 0.1 0.1 0.1                      5      -                   -
c      0.35 0.30 0.1 0.1 0.1                      3      -                   -
d      0.40 0.25 0.1 0.1 0.1                      7      -                   -
e      0.40 0.30 0.05 0.05 0.1                    9      -                   -
f      0.35 0.25 0.1 0.1 0.1                      1      48 to 0 in 3        +0.613
g      0.35 0.20 0.1 0.1 0.1                      4      -                   -
h      0.35 0.25 0.1 0.05 0.1                     1      -                   -
i      0.30 0.25 0.1 0.1 0.1                      0      3,145 to 0 in 6     -0.019
=====  =========================================  =====  ==================  ============

Setting f leaves one vertical edge at (2408, 269) um over by one track, routes with no DRC marker, and improves setup.
Setting i removes the last edge but costs setup, because the wires into crowded pins take detours. Neither was
taken into the flow: the signed-off layout of run 2026-12-24-signoff-final keeps the base setting, and a change of
the routing stage needs a new whole sign-off run.

Next fix: take setting f into ``flow/route.tcl`` with the next change of the layout, and look at the last edge, which
carries nets of the gap sequencer.
