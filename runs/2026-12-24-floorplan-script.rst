2026-12-24-floorplan-script
===========================

``make floorplan`` and ``make place`` on a working tree of commit a707e04 with a new ``flow/floorplan.tcl`` and a
new floorplan part of ``flow/settings.tcl``, against ``make floorplan`` on a clean checkout of a707e04. Each ran in a
build folder of its own outside the repository (``$NEW`` and ``$OLD`` below), from the same synthesized netlist
(synth.v md5 dfa57080da39c3c3fae9c305c5580670, 83,921 cells), copied in with its SRAM views and stamps so that
synthesis did not run again.

The floorplan script no longer searches over outlines and rows. It initializes the fixed die and core from the
settings, places each macro, found by master and instance name, at the orientation and lower left corner of its
tier, takes the soft blockages and the density limit of channel A from the macros as placed, and places the pins
from ``constraints/pins.txt`` as before. The sizes are derived in the specification, section Floorplan.

A short script in the layout tool wrote a DEF from each stage's database (``read_db``, then ``write_def``), in a
session of its own for each. Every database of the floorplan target is the same byte for byte, and so are both DEFs:
die, core, 1,706 rows, tracks, the origin and orientation of all 12 macros, 20,610 taps, 14 blockages, 242 pins and
the power grid. The placement of the new floorplan gives the same placed.def as the project's build of a707e04, so
the clock tree, routing and the signed-off layout start from the same input.

.. code-block:: text

   md5sum $OLD/{floorplan,scan,pdn}.odb $NEW/{floorplan,scan,pdn}.odb
   d10a1da2e8dc5e920219381054c209aa  floorplan.odb, both
   5c3d63507ab2cb6c31522c02dfe734d4  scan.odb, both
   cc802cd16ab4ddfc934dd310092b2798  pdn.odb, both

   diff $OLD/floorplan.def $NEW/floorplan.def    identical, md5 4bc70bb5f2f7167bb414562a94b7ccd4
   diff $OLD/pdn.def $NEW/pdn.def                identical, md5 0f39d0645751b395b58249a55b0af643

   md5sum build/srch/placed.def $NEW/placed.def
   01348c10dc9680f35581baa54732e854  both

   make BUILD=$NEW floorplan-check
   PASS utilization, macros, orientation, keep-outs, channels, pins, routing-layers, scan-chains
   floorplan: 8 passed, 0 failed

The comparison was seen to fail once. With CG moved one site east in a copy of the settings, the floorplan DEF
differed in 171 lines: the CG component, the two soft blockages beside it and 168 rows cut around its halo.

The floorplan target (floorplan, scan and power grid) took 8.2 s with the search and 2.8 s without it, and
placement 41 s on 4 threads. Not run: the clock tree, routing and sign-off, whose input is unchanged. Since every
layout stage hashes ``flow/settings.tcl``, the next build redoes them all from the same placed.def.
