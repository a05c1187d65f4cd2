2026-12-24-clock-gating-layout
==============================

The layout runs that took the clock gates of revision 1.1 (176 gates, 169 of them new) through routing, on the
outline, macros, pins and power grid of release 1.0. Each ran ``make gds`` from synthesis on a working tree; the RTL
is that of commit 0e1bac9 from the second attempt on, and the flow that of commit 068fabc at the last. Setup is the
finishing stage's own figure for ``func`` at ss_100C_1v60.

Reset trees
-----------

In release 1.0 synthesis strung the core reset along about 125 buffers, and repair turned the string into chains:
the recovery path from ``u_core_reset_sync.stage[1]`` to ``dump_full`` of correlator 0 in cluster 0 ran 7.8 ns from
the synchronizer's clock pin at ss_100C_1v60, with +1.336 ns of slack. The placement stage now rebuilds each net that
reaches 16 or more clear or preset pins as a tree from its driver. It splits the sinks into quadrants down to 32
sinks within 250 um a leaf (``buf_8``), puts a ``buf_16`` at each node and a repeater every 400 um of a branch, the
trunk from the driver included, and keeps the trees from repair until antenna repair. The raw resets had missed their
6.0 ns crossing bound once the reset synchronizers lay across the die from their pins, and annealing carried them
back to their scan neighbours, so the cells that each reset port reaches are fixed beside its port buffer.

The tree took three tries. Left to repair, the first tree's branches came back with chains of ``load_slew`` buffers,
about 20 on the way to cluster 3. Kept from repair, with the trunk alone left to it, the core trunk came back as 17
repair buffers, and in the sign-off run on that layout the wide leaves of the core reset in the lane domains reached
2.09 ns of slew (144 pins over 1.0 ns at ss_100C_1v60). With leaves held to 250 um, 14 node inputs of the lane trees
still reached 1.27 ns, because their quadrants lay across the die. With a repeater every 400 um of every branch the
trees reach 0.35 ns at placement, and the sign-off's electrical check passes.

=============================  ==========================  ==================================================
figure                         release 1.0                 revision 1.1
=============================  ==========================  ==================================================
core reset distribution        synthesis string, repaired  tree of 1,579 sinks, 448 buffers
path to cluster 0's dump_full  7.8 ns, about 25 buffers    6.01 ns, mux and 13 buffers
recovery slack (ss_100C_1v60)  +1.336 ns                   +3.233 ns
removal slack (ff_n40C_1v95)   -                           +1.783 ns
=============================  ==========================  ==================================================

The figures of revision 1.1 come from ``report_checks`` on the routed layout of the release run with the functional
constraints and the extracted parasitics of the flow. Of the 13 buffers one is repair's, between the synchronizer and
its bypass mux, 3 are trunk repeaters, 2 branch repeaters and 7 the root, nodes and leaf of the tree.

Attempt 1: enables from the energy unit's ready
-----------------------------------------------

The collector gate of each cluster and the array's output gate took the dump take, which comes from the energy
unit's ready through the array collector. Before repair the clock-tree stage found -1.448 ns at the collector gates'
enable pins, and setup repair then resized 28,785 cells and added 2,804 buffers, against 9,907 and 1,444 in release
1.0. The routing stage's global route stopped:

.. code-block:: text

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 414% near (676.2, 910.8) um.
   [ERROR GRT-0116] Global routing finished with congestion.

Its congestion report put 17,401 tracks of overflow at x 0 to 750 um and y 750 to 1,250 um, around the halo of C3,
on the nets of clusters 3 and 5, which placement had put into the open west end of tier 3. The enables now come from
registers: the collector gate opens while any dump register of the cluster is full or correlator 0 dumps, and the
output gate while any cluster of the pass being served holds a dump. Both are wider than the loads, which keep their
own conditions.

Attempt 2: the west pocket
--------------------------

The layout routed with no DRC marker, but the finishing stage measured -4.411 ns of setup (TNS -303.7 ns) and 40
antenna faults. The worst paths ran from ``armed`` to the accumulators of cluster 3 with wires of up to 0.685 pF and
2.9 ns of slew, routed round the crowded pocket. Placement had put 5,391 and 5,221 cells into the pocket's two 250 um
windows, against 4,809 and 4,890 in release 1.0, about 85% of the rows after the clock gates and their trees.

A density limit of 65% now covers the pocket (x 10.12 to 624.0 um, y 391.68 to 827.68 um) in both global placements,
found from the tier table.

Attempt 3
---------

With the limit the windows held 3,295 and 3,727 cells after placement, the clock-tree stage began repair at
-2.007 ns, and routing ended with no DRC marker, no antenna fault and positive slack in every mode. The wiring check
found one loop, on the leaf net ``reset_tree__002898__0_0_0_net`` through a pin shape on li1 at (377.15, 17.85) um.
The finishing stage now routes such a net again on its own before the constraints are read, and the check then finds
none. ``signoff run --only power,ir`` on this layout gave 171.13 mW and passed the IR drop.

Attempt 4: reset trees and antennas
-----------------------------------

The whole sign-off, started on the layout of commit cf38e0f and stopped once two checks had failed, found 126 pins
over the 1.0 ns slew limit at ss_100C_1v60, led by the top node of a lane reset tree at 2.62 ns, whose trunk, kept
from repair, crossed the die from the lane pins without a repeater. The antenna check failed one met4 net at exactly
the rule's ratio (400.00), which the router's own check passes. The finishing stage now gives every net within 10%
of an antenna ratio a diode and routes it again. A second whole run, on the layout of commit aaf62a0 with the trunks
left to repair, passed every check but the electrical one (2.09 ns at the core reset's lane-domain leaves), and the
reset trees were then rebuilt as described above. The last layout (commit 068fabc) passes
``signoff run --only parasitics,electrical,antenna``.

===================  ==========  ========  =========  ===  ========  ====================
run                  setup (ns)  TNS (ns)  hold (ns)  DRC  antennas  wiring faults
===================  ==========  ========  =========  ===  ========  ====================
attempt 1            -           -         -          -    -         global route stopped
attempt 2            -4.411      -303.714  0.000      0    40        0
attempt 3            +0.213      0.000     +0.071     0    0         1
attempt 4 (aaf62a0)  +0.213      0.000     +0.105     0    0         0
068fabc              +0.183      0.000     +0.067     0    0         0
===================  ==========  ========  =========  ===  ========  ====================

Global routes
-------------

On the last layout (commit 068fabc) the first placement's global route (``make groute``) ends 9 tracks over the
adjusted capacity on 9 gcell edges, one track each, and the routing stage's global route, after the trees and the
repairs, 20 tracks over on 20 edges, every edge with free tracks left. The routing stage's edges lie in the first
rows along the south pins between x = 704 and 2,450 um, where the port buffers and now the reset synchronizers are
fixed, and in the south band under the western correlator clusters (x = 152 to 235 um, y = 90 to 180 um). Release
1.0 had 0 and 1. Detailed routing leaves no DRC marker. Both figures stand in ``signoff/pending``, and no attempt at
them was made in this revision.

Release layout
--------------

The energy unit's read registers then became one packed register (commit 3827214), so that the sign-off's RTL reader
saw no memory, and the layout moved with the netlist. On it the raw core reset reaches the lane-1 core-reset
synchronizer 0.043 ns over its 6.0 ns crossing bound at ss_100C_1v60, through a 1.17 ns delay cell that hold repair
put in for ``shift`` and ``capture`` at ff_n40C_1v95. Two runs gave hold repair a setup margin: 0.15 ns at the
clock-tree stage and 0.1 ns at the routing stage left three lane-0 input paths 0.024 ns short of hold at ff in
``shift`` and ``capture``, and 0.15 and 0 ns left the same crossing 0.079 ns over. The margins were taken out again,
and the release stands on the layout of commit 3827214. The sign-off's own extraction finds that crossing 0.266 ns
over and two more of the raw core reset (into hclk and lane 0) 0.037 and 0.030 ns over; all three stand in
``signoff/pending`` (run 2026-12-25-release-1.1).
