2026-12-26-release-1.6
======================

``make signoff`` in a clean clone of commit 600f86d with an empty HOME: the flow from synthesis to the GDS
(chip-ratio stop passed, final.def md5 c1c582bb4adc44bc7dbe8f2059c4bf84), the whole ``signoff run signoff/srch.toml
--record`` in ``func``, ``shift`` and ``capture`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, then every check of
the project's own. It ended with exit 0 after 76 minutes and wrote the rows of ``srch`` in ``runs/signoff.csv``.
This is the release run of revision 1.6. The same flow on the same commit in the working tree gave the same final.def
before the run. ``.ci/run`` passed on commit f5f6bd1, with the bench scripts' shared checks of the later commits, in
33 minutes with the same layout (base identity matched, reset-order run and long lane run passing).

.. code-block:: text

   chip_ratio: PASS, core_clk 9.300 ns x 28 cycles a chip = 260.400 ns against 260.417 ns, -0.006%
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  antenna      1 of 1 items passed, 136 s
   PASS  placement    4 of 4 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 269 s
   PASS  electrical   28 of 28 items passed, 271 s
   PASS  slack        72 of 72 items passed, 292 s
   PASS  corners      15 of 15 items passed, 294 s
   PASS  macros       11 of 11 items passed, 339 s
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  crossings    14 of 14 items passed, 394 s
   PASS  bench        21 of 21 items passed, 396 s
   PASS  exceptions   3 of 3 items passed, 524 s
   PASS  constrained  26 of 26 items passed, 525 s
   PASS  clocks       30 of 30 items passed, 526 s
   PASS  sdc          38 of 38 items passed, 526 s
   PASS  coverage     3 of 3 items passed, 555 s
   PASS  routing      6 of 6 items passed, 1082 s
   PASS  lvs          11 of 11 items passed, 1097 s
   PASS  power        8 of 8 items passed, 1285 s
   PASS  rtl          7 of 7 items passed, 1333 s
   PASS  gatesim      24 of 24 items passed, 1339 s
   PASS  ir           2 of 2 items passed, 1342 s
   PASS  mutants      2 of 2 items passed, 1401 s
   PASS  drc          3 of 3 items passed, 1802 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   chip_ratio: PASS, core_clk 9.300 ns x 28 cycles a chip = 260.400 ns against 260.417 ns, -0.006%
   chip_ratio: PASS, core_clk 9.300 ns x 28 cycles a chip = 260.400 ns against 260.417 ns, -0.006%
   chip_ratio: PASS, core_clk 9.300 ns x 28 cycles a chip = 260.400 ns against 260.417 ns, -0.006%
   chip_ratio: PASS, core_clk 9.300 ns x 28 cycles a chip = 260.400 ns against 260.417 ns, -0.006%

Sign-off's figures: 85,037 cells after synthesis (84,727 in sign-off's count, buffers and ties aside), 101,374 placed,
1,111,142 um2 of cells; 175.10 mW of workload power (26.31 mW in the clock trees by the project's breakdown), 1.40% IR
drop on VGND and 1.22% on VPWR; +0.042 ns worst setup (the recovery of ``core_rst_n`` into ``u_core_reset_sync``,
``func`` at ss; +0.077 ns on the worst register path, ``u_capture.ram_wdata[12]`` to ``u_capture.chip_energy[9]``)
and +0.066 ns worst hold (``shift`` and ``capture`` at ff, +0.070 ns in ``func``); 174,132 timed endpoints; 98.57%
of lines and 96.11% of branches; mutants 100% of all and of control; 383,842 search cycles; the bench's twelve runs
took 99 s. The notes of the run (SRAM views typical only, crossings searched with scan off, 92 of 62,901 compare
points of ``rtl`` on random cycles, density not checked) are those of the earlier releases.

Own checks
----------

Every check of the project's own passed; the floorplan check passed with its one open item.

.. code-block:: text

   check_route: no router DRC marker, wiring fault, unrouted net or antenna fault; func_ss_100C_1v60 setup +0.086 hold +0.509, func_ff_n40C_1v95 setup +2
   spare flip-flops among the registers of each root: core_clk 142, lane0_clk 10, lane1_clk 12, lane2_clk 10, lane3_clk 6, hclk 6
   clock_report: every clock within core_clk 4.5 scan_clk 4.5 * 3.5 ns of insertion, 0.6 ns of skew and 1.0 ns of slew
   gray_report: every Gray pointer within 6.0 ns of path and 1.0 ns of spread at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   SCAN PASS: 21 chains, 2536 shifts
   XCHECK PASS: 5376 cycles, no unknown control output
   XCHECK PASS: STATUS read as 0x00000000 after 8 wait cycles, bit 6 (refused) 0
   route_usage: 101470 nets, 432 x 266 gcells of 6.9 um, 40 edges over capacity in the router's report, 202 gcells over 90% on met1 to met3
   scan chains: 21 of 21 stitched, 21 expected
   spare groups: 93, used spares 0
   spare groups: used spares by type: none
   spare groups: 1209 cells against the places of build/srch/placed.def, 0 moved, changed or missing
   spare groups: 71 with an unused flip-flop, 19776 core_clk registers, 0 farther than 200.0 um from one
   spare groups: hclk, 6 unused spare flip-flops, 88 registers, 0 farther than 200.0 um from one, worst 172.6 um
   spare groups: lane0_clk, 10 unused spare flip-flops, 215 registers, 0 farther than 200.0 um from one, worst 149.5 um
   spare groups: lane1_clk, 12 unused spare flip-flops, 215 registers, 0 farther than 200.0 um from one, worst 135.9 um
   spare groups: lane2_clk, 10 unused spare flip-flops, 215 registers, 0 farther than 200.0 um from one, worst 122.8 um
   spare groups: lane3_clk, 6 unused spare flip-flops, 215 registers, 0 farther than 200.0 um from one, worst 143.1 um
   spare groups: 1 in or beside a gcell over 90% of met1 to met3
   FAIL spares: spare group g40 at 2540.1 204.0 um stands in or beside a gcell at 94% on met1 to met3
   floorplan: 8 passed, 1 failed
   floorplan-check: the crowded gcells beside spare groups are an open item of signoff/pending
   check_phy_view: PASS 20 pins of 4 lanes match the budgets of constraints/func.sdc
   lef_check: build/srch/handoff/srch.lef matches the layout
   base_identity: PASS all 12 hashes match signoff/base_identity.txt
   reset_order: PASS (4 seeds on rtl)
   reset_order: PASS (1 seeds on build/srch/final.v)
   reset_order: seed 1 FAIL in 117 s (simulator exit 1; 217 BENCH FAIL lines; part 1: 161 trials, 176 failures; part 2: 32 trials, 8 failures), see build
   reset-order: release 1.2's bridge fails the run, as it must
   chip_ratio: PASS (12 runs at 32 cycles a chip and 8.138 ns, and +test=resets at 28 cycles failing the frame timer check)
   lane_long: rtl PASS in 62 s

- Clock report (func, ss_100C_1v60, mean and latest register): core_clk 3.889 and 4.145 ns, skew 0.522 ns; lanes
  2.008 to 2.559 ns, skew 0.012 to 0.074 ns; ``hclk`` 1.418 and 1.449 ns, skew 0.048 ns; scan_clk 4.154 and
  4.416 ns over all roots in ``shift`` and ``capture``; 0.388 ns worst tree slew.
- Gray pointers: 1.542 ns worst path and 0.628 ns worst spread, both on lane 2's reserved-code count.
- Hand-off timing: every compared endpoint of the hand-off SPEF equal to sign-off's in all 15 mode, corner and check
  pairs; worst +0.0427 ns setup (``func``, ss) and +0.0682 ns hold (``shift`` and ``capture``, ff).
- Lane test (sign-off's ``lane`` run): link skew 7.07 words, deepest elastic-buffer fill 9 of 32. Long lane run:
  304 captures over 311,749 chips of one stream (8.1 frames), link delay of the ALN chips 501.2 to 502.9 chips,
  skew 6.77 words, deepest fill 8 of 32, 62 s.
- Reset-order run: on the RTL, seeds 1 to 4 pass in 107 to 113 s each; part 1 161 trials and part 2 32 trials with
  0 failures, part 3 1,057 to 1,060 trials at 2 ns steps with 0 failures and the high-water mark at most 6 of 14. On
  the routed netlist, seed 1 passes in 658 s with 536 part-3 trials at 4 ns steps. On the RTL with release 1.2's
  ``srch.sv``, seed 1 fails with 217 bench failures, as it must.
- Chip-ratio runs: the 12 runs pass at 32 cycles a chip and 8.138 ns, and the resets run at 28 cycles and 8.138 ns
  fails on the frame timer check alone.

Against release 1.5
-------------------

Release 1.5's figures come from its release run 2026-12-25-release-1.5 (commit 695220e).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.5
     - release 1.6
   * - worst setup slack (ss_100C_1v60)
     - +0.118 ns, ``func``, recovery of ``core_rst_n`` into its core
       synchronizer
     - +0.042 ns, the same path
   * - worst hold slack (ff_n40C_1v95)
     - +0.017 ns in ``shift`` and ``capture``, +0.028 ns in ``func``
     - +0.066 ns in ``shift`` and ``capture``, +0.070 ns in ``func``
   * - timed endpoints
     - 132,179
     - 174,132 (``scan_en`` timed at 20,883 enables in each test mode)
   * - workload power (tt_025C_1v80, ``func``)
     - 172.77 mW
     - 175.10 mW
   * - clock power, as each record gives it
     - 24.90 mW in the clock trees
     - 26.90 mW (sign-off's clock power), 26.31 mW in the clock trees by
       ``scripts/power_breakdown.py``
   * - cells after synthesis
     - 84,118
     - 85,037
   * - cell area
     - 1,101,630 um2
     - 1,111,142 um2
   * - spare cells
     - 1,248 in 96 groups (71 core, 3 ``hclk``, 22 lane), none used
     - 1,209 in 93 groups (71 core, 3 ``hclk``, 19 lane), none used
   * - global-route overflow, first placement
     - 5 tracks on 5 edges
     - 4 tracks on 4 edges
   * - global-route overflow, routing stage
     - 50 tracks on 49 edges
     - 41 tracks on 40 edges
   * - spare group beside a crowded gcell
     - g41 at 108%
     - g40 at 94%
   * - router DRC markers, KLayout DRC and LVS
     - 0, clean
     - 0, clean
   * - skew (ss, ``func``)
     - 0.338 ns core_clk; lanes and hclk 0.075 ns or less
     - 0.522 ns core_clk; lanes and hclk 0.074 ns or less
   * - insertion (ss, ``func``)
     - 4.027 ns core_clk, 2.532 ns lanes, 1.691 ns hclk
     - 4.145 ns core_clk, 2.559 ns lanes, 1.449 ns hclk
   * - scan_clk insertion over all roots
     - 4.298 ns
     - 4.416 ns
   * - Gray pointers, worst path and spread
     - 1.583 ns, 0.612 ns
     - 1.542 ns, 0.628 ns
   * - IR drop, worst rail
     - 1.36%
     - 1.40%
   * - line and branch coverage
     - 98.55%, 96.16%
     - 98.57%, 96.11%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - search cycles of the workload
     - 383,842
     - 383,842
   * - bench runs together (sign-off's build)
     - 61 s
     - 99 s

The two gap-strobe case sets add about 19 s to the ``errors`` and ``slot_timing`` runs, and the bench now streams at
the serving rate to the end of each stream's last block. The setup slack of the ``core_rst_n`` recovery path fell by 0.076 ns with the new placement: it is the
path from the port into the first stage of the core reset synchronizer, which the flow's repair leaves to the
placement. Core_clk's skew rose from 0.338 to 0.522 ns, within the 0.6 ns limit. The workload's power rose by
2.3 mW, 2.0 mW of it in the clock trees.

The new tests on release 1.5
----------------------------

Each test of revision 1.6 was run on the RTL of release 1.5 (``rtl/`` of commit a69cc5b, the same as 695220e) and
failed there. Runs in the simulator with 4 threads and seed 1.

The gap-sequencer cases, with the testbench of commit 9df53b1 (before the link change) on release 1.5's RTL; they
run inside the ``errors`` and ``slot_timing`` runs and alone as ``+test=overrun_records`` and
``+test=gap_settings``:

.. code-block:: text

   overrun_records: 13 BENCH FAIL lines
   BENCH FAIL: 3 strobes in consecutive cycles while armed, sink ready: 2 records, expected 3: 2 x ERROR cause 3 of gap 1; expected 3 x ERROR cause 3 of gap 1
   BENCH FAIL: 5 strobes in consecutive cycles while storing, sink ready: 3 records, expected 5: 3 x ERROR cause 3 of gap 1; expected 5 x ERROR cause 3 of gap 1
   BENCH FAIL: 8 strobes 2 cycles apart while storing, sink held: 5 records, expected 8: 5 x ERROR cause 3 of gap 1; expected 8 x ERROR cause 3 of gap 1
   BENCH FAIL: 8 strobes 3 cycles apart while storing, sink held: 7 records, expected 8: 7 x ERROR cause 3 of gap 1; expected 8 x ERROR cause 3 of gap 1
   BENCH FAIL: 9 strobes with the queue full after 129 that filled it: 134 records, expected 140: 131 x ERROR cause 3 of gap 2, GAP 2, ERROR cause 3 of gap 2, DONE 2; expected 131 x ERROR cause 3 of gap 2, GAP 2, 7 x ERROR cause 3 of gap 2, DONE 2
   BENCH FAIL: 260 strobes in consecutive cycles with the queue full: 134 records, expected 388: ...
   BENCH FAIL: capture abandoned with its records waiting: STATUS 0x00000000, expected 0x00000001 under mask 0x00000007
   BENCH FAIL: full capture after the abandoned one: 4 records, expected 3: ERROR cause 2 of gap 6, ERROR cause 3 of gap 7, GAP 7, DONE 7; expected ERROR cause 3 of gap 6, GAP 6, DONE 6
   gap_settings: 9 BENCH FAIL lines
   BENCH FAIL: 0x00000B03 at the strobe, 0x00000B1F written during the capture: 4 records, expected 2: GAP 3, SYNC, CELL 0 of gap 3, DONE 3; expected GAP 3, DONE 3
   BENCH FAIL: 0x00000B1F at the next strobe, 0x00000B03 written during the capture: 2 records, expected 4: GAP 4, DONE 4; expected GAP 4, SYNC, CELL 0 of gap 4, DONE 4
   BENCH FAIL: cg_shift written during the capture: 16 of the 16 CG words of slots 0 and 2 differ
   BENCH FAIL: ... restarts with 4 and 20 and a plain write with 7 during the search: ST_STATE 0xff0f1607 after the search, st_exp 7 and st_halve 0, expected 20 and 0
   BENCH FAIL: ... a restart with 2 and a plain write with 17 during the search: ST_STATE 0x790d0b11 after the search, st_exp 17 and st_halve 0, expected 2 and 0

Sign-off's own bench build of the same testbench on release 1.5 failed ``errors`` and ``slot_timing`` alike (19 of 21
items).

The lane link, with the testbench of revision 1.6 on release 1.5's RTL:

.. code-block:: text

   +test=lane: 21 BENCH FAIL lines; lane test gap 0: lane 0 frame slip count 1, expected 0 (one slip for each ALN after a chip 509)
   make lane-long: lane_long: FAIL, 1,217 BENCH FAIL lines; long run capture 1: lane 0 frame slip count 2, expected 0
   +test=lane_long +every_chip_sent (every chip's samples sent, as release 1.5's rules asked, all lanes at +50 ppm, from a link delay of 496 chips):
   BENCH FAIL: frame timer: long run capture 5: ALN chip 5632 left the deskew 6142.9 to 6144.5 chips after gap_frame, outside its block
   BENCH FAIL: frame timer: long run capture 6: stamp 7168, expected 6656, where the ALN chip left the deskew 7169.2 to 7170.8 chips after gap_frame
   BENCH FAIL: long run capture 6: lane 0 frame slip count 1, expected 0

The last run shows the fault itself: the chip with serving number 6,656 is captured with stamp 7,168 and a frame slip
is counted, and from then on every capture is 512 chips off; lanes 1 and 3 fall further behind every block, and lane
0's high-water mark reaches 31 at capture 45 and the lane overflows from capture 46 (run 2026-12-26-lane-link).

The whole testbench of revision 1.6 (``signoff run --only design,bench``) on release 1.5's RTL fails 11 of its 12
runs, since every capture of a chip 510 or 511, and every later ALN, differs once the link leaves those chips out;
only ``test_mode`` passes.

``scan_en``: sign-off's timing of release 1.5's layout with release 1.5's constraints times none of the 20,707 scan
enables and 176 clock-gate test enables from ``scan_en``, which every mode holds constant; with revision 1.6's
constraints on the same layout it times 20,883 more endpoints in each of ``shift`` and ``capture`` and meets them
(+17.131 ns setup at ss, +0.316 ns hold at ff; run 2026-12-26-scan-enable).

Test cases
----------

The link's zero words changed the reference model's output for every full capture, and ``make -C model cases``
wrote the cases again: ``gapN_records.hex`` and ``gapN_reads.hex`` of all 27 full-capture gaps (``cell_replace`` 0
to 2, ``code_group`` 0 to 14, ``cpich_phase`` 0, ``frame_boundary`` 0 and 1, ``full_scale`` 0 and 1,
``slot_timing`` 0 to 2, ``workload`` 0), since each full capture now holds 10 zero words; ``workload/case.hex`` and
``workload/README.rst`` with 30 new reads of capture words 508 to 513 of each of the five blocks;
``frame_boundary/case.hex`` and ``frame_boundary/README.rst`` with 6 new reads of capture words 1,532 to 1,537 (frame
chips 38,396 to 38,399, 0 and 1); and ``tests/cases/README.rst``, which describes the link as the testbench runs it.
Every case and every check was kept; ``lane_test`` and every ``chips.hex``, ``writes.hex`` and mask file are
unchanged (run 2026-12-26-lane-link).
