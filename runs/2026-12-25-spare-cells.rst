2026-12-25-spare-cells
======================

Block ``srch``, revision 1.2: spare groups, their rule in the floorplan check, the base-identity hashes and the
attempts at the global-route overflow. Trials ran on work trees of commit 1f5f372 with the changes below, each with
a build folder of its own, through the first global route (``make groute``) and the routing stage, and the later
ones through the GDS. Overflow is in tracks over the adjusted capacity, from the router's own report: for the
routing stage, at its first global route and after the repairs on global routes.

Spare groups
------------

A group is 12 spare cells and their tie cell (see Spare cells in the specification). The placement script sets 70
groups after the first placement, which orders the scan chains, and fixes them before the timed placement. The
first version set each group at the place with the fewest pins of the first placement within 40 um of its point.
Three faults showed in the floorplan check and were mended in the script:

- The first placement is not legalized and leaves registers over macros, and a grid square's centroid can lie on a
  macro. A point is now the register nearest the centroid, and a register over a macro counts at the nearest point
  of a row.
- Registers that legalization takes into the channels between macros (the E2 to CG and PS to RQ control channels of
  tier 3 and the narrow C3 to C4 channel of tier 2) were 200 to 497 um from any group. A group may now stand in a
  channel that a soft blockage keeps free when no other place lies within 80 um, in four rows of about 15 um where
  the channel is narrow, and the timed placement is followed by a second reach pass, whose groups are fixed before
  the timed placement runs again. On the release layout that pass added one group in the E2 to CG channel.
- Groups stood in or beside gcells over 90% in the routing stage's global route. A group now keeps out of the gcells
  that the first placement's global route fills over 80%. That route runs in a session of its own: in the placement's
  session the global routes in memory changed the parasitics that the timed placement and its repair read, and the
  routing stage then had 103,333 nets against 100,509 and 190 edges over at its first global route.

Usage map
---------

``scripts/route_usage.py`` counts the nets that cross each gcell edge on each layer in the router's segments
(``route_segments.txt``, written after the routing stage's incremental route), and divides the tracks used on met1
to met3 by the tracks that cross the edges, less the layer adjustments, with macros blocking met1 to met4. A gcell
takes the fuller of its two edges on each layer, and an edge that the router's congestion report lists counts as
full. A model that also took the power grid's vias from the tracks matched the capacity of 10 of the 22 edges that
the router's report of the release 1.1 layout gives, and lay within 3 tracks of the rest, but it read met2 beside
every met4 strap over the capacity where the router reported no overflow. So the power grid is left out of the
capacity, and only the router's own report stands for it.

Routability
-----------

============  ===================================================================  =========  ===============
Trial         Change                                                               Placement  Routing stage
============  ===================================================================  =========  ===============
release 1.1   commit 23946dd, no spares                                            35         18, 22
B0            spare groups, first version                                          15         17, 28
A1            B0 and 60% density over the first 100 um of rows along the south     6          8, 11
              pins
A2            A1 and 60% below the mouths of all three tier 3 channels, 40 um      16         88, 79
              beyond each side, up to tier 3
A3            A1 and 65% below the mouths of the two tier 3 control channels,      159        not run
              20 um beyond each side
S1            A1 with the mended spare placement (points on rows, no far groups)   12         5, 12
S2            S1 and the first placement's global route in the placement session   7          190, 210
S3            S1 and that route in a session of its own, second reach pass         3          13, 9
A4            S3 and 70% density over the rows under the western clusters          16         70, 53
============  ===================================================================  =========  ===============

The maps were read before each attempt. B0 and release 1.1 overflowed in the first 100 um of rows along the south
pins, on horizontal edges at the columns of the met4 straps, where the straps' via stacks take up to 10 of the 24
horizontal tracks of a gcell. A1 moved the cells above those rows, and what was left lay at the mouths of the two tier 3
control channels (x = 1,400 to 1,407 and 2,421 to 2,504 um) and under the western clusters. A2 and A3 held the band
below the mouths, and the cells they pushed out filled the band between them, most at x = 1,700 to 1,900 um, where
the overflow rose to 79 and 159. A4 held the rows under the western clusters and moved the overflow east. The south
band holds 75 to 87% of its rows in cells, so a density limit in one part of it raises the rest.

S3 is the layout of the release. Its placement route is 3 tracks over (at the E2 to CG channel's mouth and in the
band below the PS to RQ channel), and the routing stage's 9 edges one track over each, every one with free tracks
left, under the western clusters (x = 200 to 303 um, y = 193 to 379 um), at both tier 3 control channel mouths and
at x = 855, 1,055 and 2,656 um. ``groute_overflow`` stays in ``signoff/pending`` with these figures.

Checks seen to fail
-------------------

- Floorplan check, spare rule: on a copy of S3's ``placed.def`` with group ``spare_g24`` (the E2 to CG channel's)
  removed, ``FAIL spares`` with four sample-bus registers 219.7 to 281.7 um from the nearest group. S3 itself
  passes: 71 groups, all 19,758 ``core_clk`` registers within 200 um, none in or beside a gcell over 90%.
- Floorplan check, scan chains: the chain walk did not follow ``bufbuf`` cells, which repair put on a chain in A1,
  and failed there on a sound chain. It now follows them.
- ``scripts/base_identity.py`` on the release 1.1 layout, with one cell (``_065615_``, ``inv_6``) moved by one site
  in a copy of the DEF and in a copy of the GDS: both hashes change and ``--expect`` exits 1. A met1 box and an li1
  box added to the top cell of a GDS copy leave the base-layer hash unchanged, since at the top level li1 and mcon
  are the router's pin vias. A box on a layer that is neither base nor metal stops it.
- ``tests/scan/scan_chains.py``: a netlist copy with one more scan flip-flop outside the chains fails (20,707 against
  20,706), and copies with two flops named ``spare_*`` pass with two exempted.
- ``scripts/power_breakdown.py``: the release 1.1 table gives 168.45 mW with no spare row, and a copy with 39 rows of
  spare cells gives the spare row and the totals with and without them.

Not done
--------

- The capacity of the usage map leaves out the tracks that the power grid's vias take beside each strap, except on
  edges that the router reports over capacity.
- No attempt moved logic out of the south band, which holds 75 to 87% of its rows in cells.
