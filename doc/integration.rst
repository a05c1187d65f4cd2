=================================
Tektite-SRCH integration notes
=================================

Tektite-SRCH (block ``srch``) is delivered as one hardened sky130hd macro
with its SRAMs inside. It sits between the receive front end, which drives
the four lane links and the gap strobes, and the modem fabric, which reads
the report stream and drives the AHB-Lite port. Every signal port is
registered next to its pin, so the block's boundary timing is set by its own
registers and the port budgets. The ports, port budgets, registers and reset
behaviour are specified in Tektite-SRCH interface, which these notes call the
interface, and the design in Tektite-SRCH specification.

Pins
====

All pins are on the south edge of the macro. From west to east the groups
follow the pin order of the neighbouring blocks:

1. lanes 0 to 3 (``laneN_clk``, ``laneN_rst_n``, ``laneN_data[3:0]``,
   ``laneN_ctl``),
2. gap strobes (``gap_start``, ``gap_frame``),
3. report stream (``report_valid``, ``report_data[63:0]``,
   ``report_ready``),
4. AHB-Lite (``hclk``, ``hresetn`` and the bus signals).

``core_clk``, ``core_rst_n`` and the test pins sit beside the gap strobes,
and each scan chain's ``scan_in`` and ``scan_out`` beside the group of its
domain. The full pin sequence is written once, in the pin-order file of the
constraints, from which the pin placement step places the pins and the LEF
view takes its order. A change of neighbour order is made in that file alone.
The outline is given under Die and core in the specification.

Clocks
======

The functional clocks are asynchronous to each other, and the block needs no
phase relation between them. Inside the macro each clock root passes a test
mux and its own tree. The frequencies and the limits of the trees are given
under Clocks in the specification, and the port budgets, which count from the
mean clock arrival at the port registers, under Port timing in the interface.

The block counts the serving frame's chips in core cycles, ``CHIP_CYCLES`` of
them a chip, so ``core_clk`` must be ``CHIP_CYCLES`` times the chip rate of
3.84 Mcps. This block is built with 28 and signed off at 107.52 MHz. Run at
another rate without the matching parameter, it passes every check at its
pins while its frame timer drifts off the serving frame, and every stamp and
cell timing it reports is then wrong. A 122.88 MHz grade needs the block
built with 32 and signed off at 8.138 ns, which has not been done. The
testbench runs at that ratio and period, but no layout or timing was made
for it (see Chip ratio in the specification).

Resets
======

Each domain has its own active-low reset, which may be asserted at any time
and alone. The minimum length and the effect of each reset at the ports are
given under Resets in the interface.

``hresetn`` must be released synchronously to ``hclk``. The port takes the
core as in reset after ``hresetn`` until it has seen ``core_rst_n`` high on
two hclk edges. The fabric therefore starts no transfer to the port before
the third hclk edge, H3, after ``hresetn`` rises, and none while
``core_rst_n`` is low or within two hclk edges after it rises. A transfer
started earlier gets ERROR at once and has no effect, so a fabric that cannot
wait may retry it. The outcome at each edge is given under First access after
a reset in the interface.

Releases 1.0 to 1.3 carry a reset-order fault of the bridge, which release
1.4 corrected (see Release 1.4 in Tektite-SRCH releases). The second rule
above keeps a fabric clear of it on those releases too.

SRAM contents survive every reset and are undefined after power-up. After
power-up and after every core reset the host writes the whole cell list, as
given under ``CELL`` in the interface. After power-up it should also write
``CTRL`` with ``restart`` set.

Link PHY
========

The link PHY is outside the block. It must keep to the link rules under Lane
link in the interface and to the lane budget under Port timing there. It
sends no samples for the chips whose serving-frame chip number is 510 or 511
modulo 512, and sends each word when it is due and SKP otherwise, which keeps
the link delay bounded at any lane clock within +/-50 ppm. It may send SKP in
place of a due word when its spacing asks for it, fewer than 2.9 times per
512 chips on average. It should send no reserved control codes, since the
block counts them as errors.

The testbench holds a behavioural model of the PHY at exactly the serving chip
rate of its frame model. Each lane sends each word at its first clock edge at
or after the word's due time, the chip's serving time plus the link delay and
the lane's skew, and SKP at every other edge. Every lane has its own phase and
a rate of nominal, +/-25 or +/-50 ppm, the lanes are up to 8 words apart, and
two lanes send SKP in place of a due word after 1,015 to 1,023 words without
one, the other two after a random 512 to 1,023. The Liberty view
``views/link_phy.lib`` gives the PHY's outputs as a cell ``link_phy`` with one
clock pin per lane. Each word and control pin changes from 3.5 ns to 52.0 ns
after the rising edge at that pin, and the lane resets have no arc. The
block's constraints count the same budget, 0.0 ns to 52.0 ns, from the lane
clock at its registers, which lags the PHY's clock pin by the lane-clock
insertion delay of at most 3.5 ns. The PHY's 3.5 ns of hold therefore covers
any layout within the insertion limit. ``make phy-view-check`` compares the
view with the lane budgets of the functional constraints and fails on any
difference.

Gap strobes
===========

``gap_frame`` is needed once before the first capture and then in every
frame. ``gap_start`` should reach the pin at least one chip before the ALN
chip at which the capture is to start, and no earlier than needed, because
every chip of waiting comes out of the search time before the next gap (see
Gap strobes in the interface and Cycle budget in the specification). A strobe
that arrives while the block is busy (a capture or search runs, or the
records of the last gap wait behind a report sink that has stopped) is
reported as an overrun, and that gap is not captured.

Hand-off views
==============

``make views`` writes the hand-off views of the routed layout into
``build/srch/handoff``, and rebuilds each from the routed database when the
layout or its inputs change. ``make signoff-release-1.5``, ``-1.4``,
``-1.3`` and ``-1.2`` write the set of that release in its own checkout under
``build/releases`` (see Rebuilding a release in Tektite-SRCH releases). Every
set has the same files and the same checks.

The figures in this section came from one run of ``make views`` within
``make signoff`` at commit 9b73a88, the layout of release 1.2 (run
2026-12-25-release-1.2). Releases 1.3 and 1.4 changed only the timing of the
nets that they routed again. Revisions 1.5 and 1.6 are each laid out again
from the RTL, so their own figures are those of their release records (see
Release 1.5 and Release 1.6 in Tektite-SRCH releases).

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 30 10 18 42

   * - file
     - mode
     - corner
     - contents
   * - ``srch.gds``
     - all
     - all
     - layout with the cell and SRAM layouts merged
   * - ``srch.lef``
     - all
     - all
     - abstract (see Abstract)
   * - ``srch.v``
     - all
     - all
     - routed netlist without taps, fill and antenna diodes
   * - ``srch_ss_100C_1v60.spef``
     - all
     - ss_100C_1v60
     - parasitics (see Parasitics)
   * - ``srch_tt_025C_1v80.spef``
     - all
     - tt_025C_1v80
     - parasitics
   * - ``srch_ff_n40C_1v95.spef``
     - all
     - ff_n40C_1v95
     - parasitics
   * - ``srch_func.sdc``
     - func
     - all
     - constraints (see Constraints)
   * - ``srch_shift.sdc``
     - shift
     - all
     - constraints
   * - ``srch_capture.sdc``
     - capture
     - all
     - constraints
   * - ``srch_func_ss_100C_1v60.lib``
     - func
     - ss_100C_1v60
     - timing model (see Timing models)
   * - ``srch_func_tt_025C_1v80.lib``
     - func
     - tt_025C_1v80
     - timing model
   * - ``srch_func_ff_n40C_1v95.lib``
     - func
     - ff_n40C_1v95
     - timing model
   * - ``srch_shift_ss_100C_1v60.lib``
     - shift
     - ss_100C_1v60
     - timing model
   * - ``srch_shift_tt_025C_1v80.lib``
     - shift
     - tt_025C_1v80
     - timing model
   * - ``srch_shift_ff_n40C_1v95.lib``
     - shift
     - ff_n40C_1v95
     - timing model
   * - ``srch_capture_ss_100C_1v60.lib``
     - capture
     - ss_100C_1v60
     - timing model
   * - ``srch_capture_tt_025C_1v80.lib``
     - capture
     - tt_025C_1v80
     - timing model
   * - ``srch_capture_ff_n40C_1v95.lib``
     - capture
     - ff_n40C_1v95
     - timing model
   * - ``link_phy.lib``
     - func
     - all
     - copy of the PHY view (see Link PHY)
   * - ``pins.txt``
     - all
     - all
     - copy of the pin-order file

The routed database itself is not handed off. A ``README.rst`` beside the
files repeats the notes of this section for the integrator.

Parasitics
----------

Each corner is extracted from the routed layout with the kit's RC rules for
sign-off, the maximum set for ss_100C_1v60, the nominal set for tt_025C_1v80
and the minimum set for ff_n40C_1v95, by OpenROAD's extractor on the routed
DEF with the kit's cut resistances, as the sign-off extracts it. On the layouts
of releases 1.1 and 1.2 the files equal the sign-off's own to the byte, apart
from the date line. The SPEF files also hold the antenna diodes, which the
netlist leaves out, so a timer reports their nodes as not found and times those
nets without the diodes' small load.

``make handoff-timing`` reads the set as chip integration does, in a fresh
timing session for each mode and corner: the routed netlist, the SPEF of one
corner, the written SDC of one mode and the Liberty views. It compares every
port endpoint and every endpoint within 0.5 ns of the worst with a session on
the sign-off's SPEF of the same corner, and fails on a difference over 50 ps
or on any negative slack of the hand-off set. On the release 1.2 layout every
compared endpoint agreed to 0.1 ps (run 2026-12-25-release-1.2). Release 1.1's
hand-off SPEF had come from the layout tool's own extraction, which read the
accumulator path of correlator 9 in cluster 0 at -0.042 ns of setup, 0.48 ns
worse than the sign-off (run 2026-12-25-handoff-timing).

Spare cells
-----------

The netlist holds spare cells in groups of 12 and a tie, every instance named
``spare_`` with its group: inverters, NAND, NOR, AOI, OAI, mux and XOR gates
and one ``sdfrtp_2`` and one ``sdfstp_2`` flip-flop a group, each group tied
by its own ``conb_1``. Their inputs are tied and their outputs unloaded. A
timer that reports unloaded outputs or pins without parasitics counts the
outputs of the spares among them.

The spares are kept for later metal fixes, and they are grouped by clock
domain so that a fix that needs a register finds one on its own clock. The
core groups (``spare_gNN``) lie within 200 um of every ``core_clk`` register.
Three groups have their flip-flops on ``hclk`` (``spare_hclk_gN``), the
first beside the AHB bridge, and each lane has five or six on its own clock
(``spare_laneN_gN``), the first beside its receiver and others beside the
reset synchronizers at the reset pins, so that every ``hclk`` and lane
register has a spare flip-flop of its own domain within 200 um. The spare flip-flops are clocked always and
join no scan chain, and a register made from one later stays outside the
chains (see Spare cells in the specification).

No spare is used in revision 1.5. The refused flag is an ordinary register of
the register file, ``u_gap_seq.refused``, and sits on a core scan chain.

Constraints
-----------

The SDC files are plain SDC. They source no file and call no procedure of
the sign-off, and they can be read with the Liberty views, the routed netlist
and the SPEF of a corner alone. Each is written from the routed netlist with the
three corners' parasitics loaded and the clocks propagated, one session a
mode. The written file keeps every port budget against a reference pin, the
clock pin of the register whose clock arrival is nearest the mean arrival of
its clock at all three corners. The budgets then follow the tree at any
corner in one file, which a mean arrival written in as a number would not.
Read them with the clocks propagated.

The port budgets assume the mean clock arrivals at the registers below, in
ns, from ``make views`` on the layout of release 1.2 (commit 9b73a88, run
2026-12-25-release-1.2). ``scan_clk`` has the same tree in shift and
capture.

.. list-table:: Mean clock arrival
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk``
     - 3.981
     - 2.163
     - 1.436
   * - ``lane0_clk``
     - 2.435
     - 1.375
     - 0.927
   * - ``lane1_clk``
     - 2.314
     - 1.294
     - 0.864
   * - ``lane2_clk``
     - 2.205
     - 1.257
     - 0.846
   * - ``lane3_clk``
     - 2.441
     - 1.353
     - 0.906
   * - ``hclk``
     - 1.295
     - 0.710
     - 0.480
   * - ``scan_clk``
     - 4.222
     - 2.303
     - 1.530

``make views`` reads each written file back in a fresh timing session beside
the committed constraints of its mode, with the same three corners loaded.
It fails unless the worst setup and hold slack agree at every corner and the
written file reads without a warning. In run 2026-12-25-release-1.2 they
agreed to the printed 0.1 ps in all three modes.

.. list-table:: Worst slack of the written constraints, in ns
   :header-rows: 1
   :widths: 34 33 33

   * - mode
     - setup at ss_100C_1v60
     - hold at ff_n40C_1v95
   * - func
     - 0.1652
     - 0.0159
   * - shift
     - 14.7180
     - 0.0159
   * - capture
     - 14.7180
     - 0.0159

Read one corner at a time, as the sign-off reads them, the committed
constraints choose the register nearest the mean at that corner alone. Their
slack can therefore differ from the written files' by a few ps at the corners
that do not bind. This comparison was last made on a layout of release 1.0.

Timing models
-------------

Each model is written in a session of its own mode and corner, on the SPEF of
that corner with the clock trees propagated. It takes the mode's written
constraints without their ``set_driving_cell`` lines, since a driving cell
would be counted into every arc. The models carry no derates. The SRAMs have
a typical view only (TT, 1.8 V, 25 C), which every corner reads, but no path
from or to a port passes through an SRAM. The shift and capture models have
the same arcs, since both modes time every port with the same budgets,
``scan_en`` included, and the scan flops' Liberty checks the data input
whatever the scan enable holds.

Abstract
--------

The abstract obstructs li1 and met1 to met5 over the whole macro except one
routing pitch around each pin and, for a pin that reaches the core boundary,
the way from there to the die edge. ``make lef-check`` reads it once against
the routed DEF, the pin-order file and the join points of the chip grid in the
sign-off configuration. It fails on any difference.

The check reads the macro size against the die, every pin's shapes,
direction and use against the DEF, the signal pins' place on the south edge
and their order from west to east, and the supply pins. Each of these must
lie on met5, every join point on a strap of its net, and every strap must
run from the west to the east core edge with a join point at each end.
Finally no obstruction may cover a pin or its way to the die edge, and no
area away from the pins may be left open. The check does not read the
antenna figures, the well layers, whether another net's metal lies within the
opened pitch around a pin, or the GDS. The abstract was not tried in a
placement at the chip level.

On the layout of commit 9b73a88 (run 2026-12-25-release-1.2), as on those of
releases 1.0 and 1.1, ``make lef-check`` passes. It finds the 242
signal pins on the south edge in the order of the pin-order file, and 31 VPWR
and 30 VGND straps, each from core edge to core edge with a join point at both
ends. It was seen to fail on an abstract with two pins exchanged, and on the
layout of commit 70f1612, whose VPWR strap along channel A ended 16.2 um short
of the east core edge (run 2026-12-24-release-1.0).

Power
=====

The chip grid joins the block's met5 straps at both ends, at the west and
east edges of the core. Every strap is 1.6 um wide and runs from x = 10.12 to
2,977.12 um, and it is a pin of its net in the abstract.

.. list-table:: Join points of the chip grid, in um
   :header-rows: 1
   :widths: 12 58 30

   * - net
     - strap centres (y)
     - join points (x)
   * - VPWR
     - 40.88 + 60 k for k = 0 to 29, and 1,337.9 in channel A
     - 11.0 and 2,976.0
   * - VGND
     - 70.88 + 60 k for k = 0 to 29
     - 11.0 and 2,976.0

The block's grid and its own static IR-drop limit are given under Floorplan
in the specification. The drops of the chip grid and of the block add, so the
chip's analysis must leave room for the block's limit. The sign-off reads the
block's drop with the supplies fed at these join points, and the power and the
drop that it measured are given under Measured figures in the specification.
A chip grid that joins the straps along their length leaves less drop.

Scan
====

The test modes and the scan chains are given under Test modes in the
interface, and all three modes are signed off. Every flop is a scan flop, and
``scan_en`` holds every clock gate open during shift. ``scan_en`` has the
tester's 10 ns budget in shift and capture, as every other port, so the
chip's path from the tester to the block's pin must fit it. The scan stitching
splits the core flops evenly into 16 stripes from west to east, so the chain
lengths follow from the netlist. Each chain stays in one domain, so no lockup
latches are needed.

No chain link passes through an inverter, so every flip-flop holds the bit
shifted into its place. The refused flag is on a core chain, and the spare
flip-flops are on none.

The chains of revision 1.5 are stitched anew from its placement, and the
refused flag, outside every chain in releases 1.3 and 1.4, is now in one.
The scan-out streams and the test patterns of release 1.4 therefore do not
carry over. Patterns for revision 1.5 are generated anew from its routed
netlist, which holds the chains as stitched.
