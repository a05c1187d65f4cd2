2026-12-24-clock-gating-layout
==============================

The layout runs that took the clock gates of revision 1.1 (176 gates, 169 of them new) through routing, on the
outline, macros, pins and power grid of release 1.0. Each ran ``make gds`` from synthesis on a working tree; the RTL
is that of commit 0e1bac9 from the second attempt on, and the flow that of commit cf38e0f at the last. Setup is the
finishing stage's own figure for ``func`` at ss_100C_1v60.

Reset trees
-----------

In release 1.0 synthesis strung the core reset along about 125 buffers, and repair turned the string into chains:
the recovery path from ``u_core_reset_sync.stage[1]`` to ``dump_full`` of correlator 0 in cluster 0 ran 7.8 ns from
the synchronizer's clock pin at ss_100C_1v60, with +1.336 ns of slack. The placement stage now rebuilds each net that
reaches 16 or more clear or preset pins as a tree from its driver, splitting the sinks into quadrants down to 32 a
leaf (``buf_16`` at the nodes, ``buf_8`` at the leaves), and keeps the trees from repair until antenna repair. A first
tree left to repair came back with chains of ``load_slew`` buffers between its nodes (about 20 on the way to cluster
3), so the trees are now kept from it. The raw resets then missed their 6.0 ns crossing bound, because the reset
synchronizers lay across the die from their pins and annealing carried them back to their scan neighbours, so the
cells that each reset port reaches are fixed beside its port buffer.

=============================  ==========================  ==================================================
figure                         release 1.0                 revision 1.1 (last run)
=============================  ==========================  ==================================================
core reset tree                synthesis string, repaired  6 trees; core reset 1,579 sinks in 5 buffer levels
path to cluster 0's dump_full  7.8 ns, about 25 buffers    4.70 ns, mux and 5 buffers
recovery slack (ss_100C_1v60)  +1.336 ns                   +4.424 ns
removal slack (ff_n40C_1v95)   -                           +1.281 ns
=============================  ==========================  ==================================================

The figures of the last run come from ``report_checks`` on ``final.odb`` and ``final.spef`` with the functional
constraints.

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

=================  ==========  =========  =========  ========  ==========  =====================
run                setup (ns)  TNS (ns)   hold (ns)  DRC       antennas    wiring faults
=================  ==========  =========  =========  ========  ==========  =====================
attempt 1          -           -          -          -         -           global route stopped
attempt 2          -4.411      -303.714   0.000      0         40          0
attempt 3          +0.213      0.000      +0.071     0         0           1
last (cf38e0f)     +0.213      0.000      +0.071     0         0           0
=================  ==========  =========  =========  ========  ==========  =====================

Global routes
-------------

The first placement's global route (``make groute``) ends 8 tracks over the adjusted capacity on 8 gcell edges, one
track each: six in the first rows along the south pins between x = 700 and 1,450 um, where the port buffers and now
the reset synchronizers are fixed, and two at the mouth of the PS to RQ control channel (x = 2,408 and 2,422 um,
y = 407 um). The routing stage's global route ends 22 tracks over on 21 edges after the repairs, every edge with free
tracks left. Detailed routing leaves no DRC marker. Both figures stand in ``signoff/pending``; no attempt at them was
made in this revision.
