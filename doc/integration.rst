=================================
Tektite-SRCH integration notes
=================================

Tektite-SRCH (block ``srch``) is delivered as one hardened sky130hd macro
with its SRAMs inside. It sits between the receive front end, which drives
the four lane links and the gap strobes, and the modem fabric, which reads
the report stream and drives the AHB-Lite port. Every signal port is
registered next to its pin (the report outputs through one 2:1 select after
their registers), so the block's boundary timing is set by its own registers
and the budgets below. The ports, registers and reset behaviour are specified
in the interface document (Tektite-SRCH interface).

Pins
====

All 242 pins are on the south edge of the macro. From west to east the groups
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
The outline is given in the specification (Measured figures).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 30 22 28

   * - clock pin
     - source
     - frequency
     - note
   * - ``core_clk``
     - modem PLL
     - 107.52 MHz (28 x 3.84 Mcps)
     - the frame timer counts 28 cycles a chip
   * - ``lane0_clk`` to ``lane3_clk``
     - link PHY, recovered per lane
     - 7.68 MHz +/-50 ppm
     - independent phases
   * - ``hclk``
     - fabric
     - 61.44 MHz
     -
   * - ``scan_clk``
     - tester
     - 25 MHz
     - shift and capture

The functional clocks are asynchronous to each other, and the block needs no
phase relation between them. Inside the macro each clock root passes a test
mux and its own tree (insertion delay 4.5 ns on the core clock and 3.5 ns on
the others, skew 0.6 ns). Port budgets count from the mean clock arrival at
the port registers.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 14 36 20 30

   * - mode
     - ports
     - clock
     - budget
   * - functional
     - ``lane*_data*``, ``lane*_ctl``
     - own lane clock
     - input 52 ns
   * - functional
     - ``gap_start``, ``gap_frame``
     - ``core_clk``
     - input 3.7 ns
   * - functional
     - ``report_*``
     - ``core_clk``
     - input and output 5.1 ns
   * - functional
     - AHB-Lite signals and ``hresetn``
     - ``hclk``
     - input and output 8.1 ns
   * - functional
     - ``scan_in[N]``, ``scan_out[N]``
     - clock of chain N
     - input and output 1 ns
   * - shift and capture
     - every port
     - ``scan_clk``
     - input and output 10 ns

Every input is characterized as driven by ``sky130_fd_sc_hd__buf_2`` and
every output into 10 fF. The scan data pins are idle in functional mode and
carry a nominal budget there.

Resets
======

Each domain has its own active-low reset, and each may be asserted
asynchronously at any time and alone. Every reset must stay low for at least
1,042 ns (8 periods of the slowest lane clock), long enough for the other
domains to clear their side of each crossing.

* ``core_rst_n`` and ``laneN_rst_n`` may be released at any time. The block
  synchronizes their release.
* ``hresetn`` must be released synchronously to ``hclk``. It drives the AHB
  flops directly, and its recovery and removal are timed from the pin within
  the 8.1 ns AHB input budget. The first address phase after release is
  captured and served normally. If the core is held in reset at that time,
  the port sees it two ``hclk`` edges after release and ends the transfer
  then in flight with ERROR. A fabric that can release ``hresetn`` while the
  core is still in reset retries on ERROR.
* After ``core_rst_n`` rises, AHB transfers get ERROR for 2 to 3 more
  ``hclk`` cycles.
* In ``test_mode`` the block's reset synchronizers are bypassed, and the
  tester drives every reset directly.

SRAM contents survive every reset and are undefined after power-up. After
power-up and after every core reset the host must write all 32 ``CELL``
entries (``valid`` 0 for unused ones) before the next search with path search
enabled. After power-up it should also write ``CTRL`` with ``restart`` set.

Link PHY
========

The link PHY is outside the block. At the block pins it must provide:

* one 4-bit word and ``laneN_ctl`` per lane clock, with lane 0 chain 0 I,
  lane 1 chain 0 Q, lane 2 chain 1 I and lane 3 chain 1 Q, two words per chip
  on every lane, the early half-chip sample first
* ALN on all four lanes right before the early sample of every chip whose
  serving-frame chip number is a multiple of 512
* SKP on each lane at least once every 1,024 words, anywhere between words
* at most 8 words of skew between lanes
* no reserved control codes (2 to 15), since the block counts them as errors
* data valid at most 52 ns after its lane clock at the block pins
* a link delay between 0 and 511 chips from a chip's serving time, as
  ``gap_frame`` sets it, to its arrival in the block

The testbench holds a behavioural model of the PHY (independent lane phases
at +/-50 ppm, up to 8 words of skew, SKP and ALN placement). The Liberty view
``views/link_phy.lib`` gives the PHY's outputs as a cell ``link_phy`` with one
clock pin per lane. Each word and control pin changes from 3.5 ns to 52.0 ns
after the rising edge at that pin, and the lane resets have no arc. The
block's constraints count the same budget, 0.0 ns to 52.0 ns, from the lane
clock at its registers, which lags the PHY's clock pin by the lane-clock
insertion delay (at most 3.5 ns, 2.57 ns measured at ss_100C_1v60). The
PHY's 3.5 ns of hold therefore covers any layout within the insertion limit.
``make phy-view-check`` compares the view with the lane budgets of the
functional constraints and fails on any difference.

Gap strobes
===========

``gap_frame`` is a one-cycle pulse on chip 0 of each serving frame. The block
must see one before its first capture, and a strobe each frame keeps the
frame timer aligned.

``gap_start`` is a one-cycle pulse per transmission gap. It should reach the
pin at least one chip (28 core cycles) before the ALN chip at which the
capture is to start, and no earlier than needed. The capture starts at the
first ALN chip after the strobe, and every chip of waiting comes out of the
search time before the next gap. At the shortest gap spacing of 8 slots the
search has 494,592 core cycles after the capture when the strobe comes just
ahead of the ALN chip. A strobe that arrives while a capture or search runs
is reported as an overrun and that gap is not captured.

Hand-off views
==============

``make views`` writes the hand-off views of the routed layout into
``build/srch/handoff``, and rebuilds each from the routed database when the
layout or its inputs change. Every file below came from one run.

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 31 9 15 11 22 12

   * - file
     - mode
     - corner
     - make target
     - run
     - commit
   * - ``srch.gds``
     - all
     - all
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch.lef``
     - all
     - all
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch.v``
     - all
     - all
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_ss_100C_1v60.spef``
     - all
     - ss_100C_1v60
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_tt_025C_1v80.spef``
     - all
     - tt_025C_1v80
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_ff_n40C_1v95.spef``
     - all
     - ff_n40C_1v95
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_func.sdc``
     - func
     - all
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_shift.sdc``
     - shift
     - all
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_capture.sdc``
     - capture
     - all
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_func_ss_100C_1v60.lib``
     - func
     - ss_100C_1v60
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_func_tt_025C_1v80.lib``
     - func
     - tt_025C_1v80
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_func_ff_n40C_1v95.lib``
     - func
     - ff_n40C_1v95
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_shift_ss_100C_1v60.lib``
     - shift
     - ss_100C_1v60
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_shift_tt_025C_1v80.lib``
     - shift
     - tt_025C_1v80
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_shift_ff_n40C_1v95.lib``
     - shift
     - ff_n40C_1v95
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_capture_ss_100C_1v60.lib``
     - capture
     - ss_100C_1v60
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_capture_tt_025C_1v80.lib``
     - capture
     - tt_025C_1v80
     - ``views``
     - ``make views``
     - 70f1612
   * - ``srch_capture_ff_n40C_1v95.lib``
     - capture
     - ff_n40C_1v95
     - ``views``
     - ``make views``
     - 70f1612
   * - ``link_phy.lib``
     - func
     - all
     - ``views``
     - ``make views``
     - 70f1612
   * - ``pins.txt``
     - all
     - all
     - ``views``
     - ``make views``
     - 70f1612

The GDS is the merged layout with the cell and SRAM layouts. The netlist is
the routed one without taps, fill and antenna diodes. ``link_phy.lib`` is a
copy of the PHY view described under Link PHY, and ``pins.txt`` a copy of the
pin-order file. The routed database itself is not handed off. A
``README.rst`` beside the files repeats the notes of this section for the
integrator.

Parasitics
----------

Each corner is extracted from the routed layout with the kit's RC rules for
sign-off, the maximum set for ss_100C_1v60, the nominal set for tt_025C_1v80
and the minimum set for ff_n40C_1v95. The SPEF files also hold the antenna
diodes, which the netlist leaves out, so a timer reports their nodes as not
found and times those nets without the diodes' small load.

Constraints
-----------

The SDC files are plain SDC. They source no file and call no procedure of
the sign-off, and read with the Liberty views, the routed netlist and the
SPEF of a corner alone. Each is written from the routed netlist with the
three corners' parasitics loaded and the clocks propagated, one session a
mode. The written file keeps every port budget against a reference pin, the
clock pin of the register whose clock arrival is nearest the mean arrival of
its clock at all three corners. The budgets then follow the tree at any
corner in one file, which a mean arrival written in as a number would not.
Read them with the clocks propagated.

The port budgets assume these mean clock arrivals at the registers, in ns.
``scan_clk`` has the same tree in shift and capture.

.. list-table:: Mean clock arrival
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk``
     - 3.030
     - 1.647
     - 1.103
   * - ``lane0_clk``
     - 1.796
     - 1.002
     - 0.685
   * - ``lane1_clk``
     - 2.329
     - 1.287
     - 0.864
   * - ``lane2_clk``
     - 2.222
     - 1.207
     - 0.806
   * - ``lane3_clk``
     - 2.022
     - 1.095
     - 0.735
   * - ``hclk``
     - 1.029
     - 0.558
     - 0.373
   * - ``scan_clk``
     - 4.226
     - 2.294
     - 1.506

``make views`` reads each written file back in a fresh timing session beside
the committed constraints of its mode, with the same three corners loaded.
It fails unless the worst setup and hold slack agree at every corner and the
written file reads without a warning. In ``make views`` at commit 70f1612 they agreed to the
printed 0.1 ps in all three modes.

.. list-table:: Worst slack of the written constraints, in ns
   :header-rows: 1
   :widths: 34 33 33

   * - mode
     - setup at ss_100C_1v60
     - hold at ff_n40C_1v95
   * - func
     - 0.4469
     - 0.0979
   * - shift
     - 15.6093
     - 0.0867
   * - capture
     - 15.6093
     - 0.0867

Read one corner at a time, as the sign-off reads them, the committed
constraints choose the register nearest the mean at that corner alone, so
their slack can differ from the written files' by a few ps at the corners
that do not bind. On the layout before the last reroute, hold at
ss_100C_1v60 in shift and capture came out 1.6 ps higher and setup at
ff_n40C_1v95 in func 1.2 ps higher; this was not repeated on the present
layout.

Timing models
-------------

Each model is written in a session of its own mode and corner, on the SPEF of
that corner with the clock trees propagated. It takes the mode's written
constraints without their ``set_driving_cell`` lines, since a driving cell
would be counted into every arc. The models carry no derates. The SRAMs have
a typical view only (TT, 1.8 V, 25 C), which every corner reads, but no path
from or to a port passes through an SRAM. The shift and capture models have
the same arcs, since the port budgets are alike in both modes and the scan
flops' Liberty checks the data input whatever the scan enable holds.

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

On the layout of commit 70f1612 the check fails on one VPWR strap. It runs on met5 at
y = 1337.9 um from the west core edge to x = 2960.92 um, 16.2 um short of
the east core edge, and the chip grid's join points leave it out at both
ends. Everything else matched.

Power
=====

The block's grid uses met1 rails, met4 vertical straps and met5 horizontal
straps, and the met5 straps cross the macros to reach their met4 rings. The
chip grid connects to the block's met5 straps. The block's own static
IR-drop budget is 3% per rail, with 4 mW counted for each of the 12 SRAMs
(48 mW in all). The drops of the chip grid and of the block add, so the chip's
analysis must leave room for the block's 3%. The workload draws 215.5 mW at tt_025C_1v80, SRAMs included,
and with each rail fed at both ends of its met5 straps, where the chip grid
joins them, the static drop is 1.90% on VGND and 1.60% on VPWR (run
2026-12-24-signoff-closure). A chip grid that joins the straps along their
length leaves less.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - functional clocks at every root
   * - shift
     - 1
     - 1
     - ``scan_clk`` at every root, 25 MHz
   * - capture
     - 1
     - 0
     - ``scan_clk`` at every root

There are 21 chains (``scan_in[20:0]``, ``scan_out[20:0]``): chains 0 to 15
in the core domain, 16 to 19 in lanes 0 to 3 and 20 in the ``hclk`` domain.
Each chain stays in one domain, so no lockup latches are needed. Every flop
is a scan flop, and ``scan_en`` holds every clock gate open during shift. The
scan stitching splits the core flops evenly into 16 stripes from west to
east, so the chain lengths follow from the netlist. Functional, shift and
capture are the signed-off modes.
