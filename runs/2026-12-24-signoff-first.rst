2026-12-24-signoff-first
========================

The first whole ``signoff run signoff/srch.toml``, in ``func`` and ``shift`` at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, on the layout that ``make gds`` built from commit b1f2665 (clock trees, routing, fill and the GDS
merge on the placement of the 55% floorplan). It took 33 minutes and 9.9 GB.

.. code-block:: text

   PASS  grid, macros, placement, antenna, parasitics, slack (48 of 48), corners, equiv, coverage, exceptions,
         clocks (25 of 25), constrained, sdc, gatesim, power, routing, ir, mutants, lvs, drc, goals, size, bench
   FAIL  structure    5 of 6 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  electrical   17 of 19 items passed
   FAIL  rtl          5 of 6 items passed
   ERROR record       runs/signoff.csv has no row for srch
   figures: die_area_um2=5.5008e+06 cell_area_um2=1.0586e+06 wire_length_um=4.1942e+06 power_mw=213.48
            period_ns=9.3 setup_slack_ns=0.43759 hold_slack_ns=0.095637
   SIGNOFF FAIL srch (not signed off): 25 passed; failed: rtl, structure, crossings, electrical, record

Timing closed in both modes at every corner on the first routed layout, with 0.438 ns of setup and 0.096 ns of
hold slack. The router left no DRC marker, KLayout's DRC deck found nothing in the GDS and the extracted netlist
matched the database.

Failing classes
---------------

=====================================  ===================================================  =========================================
Class and report lines                 Diagnosis                                            Fix
=====================================  ===================================================  =========================================
structure: ``12 unread inputs``        hburst, hprot, htrans[0] and hwdata[30:27] are       listed under ``[[allow]]`` with the reason
(hburst[0..2], hprot[0..3], ...)       inputs that the AHB slave does not need
crossings: ``881 crossings with no``   no ``[[crossing]]`` entry had been written           entries by scheme: synchronizers for the
``[[crossing]] entry``                                                                      Gray codes, overflow flag and toggles,
                                                                                            qualified FIFO words and held AHB
                                                                                            transfers, and the resets (func only)
electrical: ``slew/func/ss_100C_1v60:  the test_mode net, which reaches the six clock       flow/cts.tcl frees test_mode for the
10 pins over; worst _066343_/S 1.418   muxes and the reset bypass muxes, stretched when     repair after the roots move, since repair
ns``                                   the clock-tree stage moved the roots to the core     skips nets that case analysis holds
                                       edge, and no repair touched it
rtl: ``891 of 20712 registers' next    synthesis rebuilt the next-state logic of the        listed under ``[[retimed]]``; the routed
states differ`` (u_measure.u_divider,  divider's data stages and of the Ec/Io result,       netlist stays proved equal to the RTL at
u_measure.ecio)                        which are read only behind their valid bits          every output by ``make equivalence``
record: no row in runs/signoff.csv     no recorded run yet                                  the next whole run is made with --record
=====================================  ===================================================  =========================================

The earlier scratch run on the trial layout also failed electrical on 121 SRAM address and mask pins over the
views' 0.04 ns slew limit and on 109 input ports without a buffer. Placement now buffers every input port, and
the SRAM pins are held to the constraints' 1.0 ns under ``[[timing.macro_pin]]``: neither shows here.

Not checked
-----------

The DRC deck treats the SRAMs as black boxes and did not check density. Power and IR drop take the SRAMs from
their Liberty alone, and the activity comes from a run without cell delays. The rtl check notes one RTL register
bit without a partner, ``rq_space[0]``, which synthesis removes because the sequencer only compares the queue space
with 2. Four mutants survive (see 2026-12-24-mutants).
