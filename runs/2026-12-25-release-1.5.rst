2026-12-25-release-1.5
======================

``make signoff`` in a clean clone of commit 695220e with an empty HOME: the RTL proved against release 1.4's patched
RTL (``make fold-equivalence``, 15 s), the flow from synthesis to the GDS (chip-ratio stop passed, final.def md5
1a5acca3c7fd4e2fe761f4c0841329cf), the whole ``signoff run signoff/srch.toml --record`` in ``func``, ``shift`` and
``capture`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, then every check of the project's own. It ended with exit
0 after 74 minutes and wrote the rows of ``srch`` in ``runs/signoff.csv``. This is the release run of revision
1.5. A run of the same target on commit b6e135b, with the scripts of the later commits copied in as it went, gave the
same layout and every figure below (66 minutes, exit 0). ``.ci/run`` passed on commit 2fb7b6f in 34 minutes with the
same layout.

.. code-block:: text

   revision_eq: PASS, 3 units equal to c9c0c5f with its patches, registers paired by name, after 15 s: capture gap_seq srch
   chip_ratio: PASS, core_clk 9.300 ns x 28 cycles a chip = 260.400 ns against 260.417 ns, -0.006%
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 126 s
   PASS  placement    4 of 4 items passed, 155 s
   PASS  bench        21 of 21 items passed, 181 s
   PASS  macros       11 of 11 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  parasitics   3 of 3 items passed, 276 s
   PASS  electrical   28 of 28 items passed, 278 s
   PASS  crossings    12 of 12 items passed, 297 s
   PASS  corners      15 of 15 items passed, 304 s
   PASS  slack        72 of 72 items passed, 305 s
   PASS  coverage     3 of 3 items passed, 362 s
   PASS  exceptions   3 of 3 items passed, 504 s
   PASS  constrained  26 of 26 items passed, 505 s
   PASS  clocks       30 of 30 items passed, 505 s
   PASS  sdc          38 of 38 items passed, 507 s
   PASS  routing      6 of 6 items passed, 746 s
   PASS  rtl          7 of 7 items passed, 862 s
   PASS  power        8 of 8 items passed, 917 s
   PASS  ir           2 of 2 items passed, 1040 s
   PASS  lvs          11 of 11 items passed, 1147 s
   PASS  gatesim      24 of 24 items passed, 1149 s
   PASS  mutants      2 of 2 items passed, 1266 s
   PASS  drc          3 of 3 items passed, 1666 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's figures: 84,118 cells after synthesis, 99,383 placed, 1,101,630 um2 of cells; 172.77 mW of workload power
(24.90 mW in the clock trees), 1.36% IR drop; +0.118 ns worst setup (the recovery of ``core_rst_n`` into
``u_core_reset_sync``, ``func`` at ss) and +0.017 ns worst hold (``shift`` and ``capture`` at ff, +0.028 ns in
``func``); 98.55% of lines and 96.16% of branches; mutants 100% of all and of control; 383,842 search cycles; the
bench's twelve runs took 61 s. The notes of the run (SRAM views typical only, crossings not searched in ``shift``,
92 of 62,850 compare points of ``rtl`` on random cycles, density not checked) are those of the earlier releases.

Own checks
----------

Every check of the project's own passed; the floorplan check passed with its one open item.

.. code-block:: text

   check_route: no router DRC marker, wiring fault, unrouted net or antenna fault; func_ss_100C_1v60 setup +0.328 hold +0.486, ...
   clock_report: every clock within core_clk 4.5 scan_clk 4.5 * 3.5 ns of insertion, 0.6 ns of skew and 1.0 ns of slew
   spare flip-flops among the registers of each root: core_clk 142, lane0_clk 12, lane1_clk 12, lane2_clk 10, lane3_clk 10, hclk 6
   gray_report: every Gray pointer within 6.0 ns of path and 1.0 ns of spread at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   SCAN PASS: 21 chains, 2534 shifts
   XCHECK PASS: 5376 cycles, no unknown control output
   XCHECK PASS: STATUS read as 0x00000000 after 8 wait cycles, bit 6 (refused) 0
   route_usage: 99557 nets, 432 x 266 gcells of 6.9 um, 49 edges over capacity in the router's report, 237 gcells over 90% on met1 to met3
   scan chains: 21 of 21 stitched, 21 expected
   spare groups: 71 with an unused flip-flop, 19759 core_clk registers, 0 farther than 200.0 um from one
   spare groups: hclk, 6 unused spare flip-flops, 88 registers, 0 farther than 200.0 um from one, worst 110.9 um
   spare groups: lane0_clk, 12 unused spare flip-flops, 215 registers, 0 farther than 200.0 um from one, worst 135.0 um
   spare groups: lane1_clk, 12 unused spare flip-flops, 215 registers, 0 farther than 200.0 um from one, worst 171.1 um
   spare groups: lane2_clk, 10 unused spare flip-flops, 215 registers, 0 farther than 200.0 um from one, worst 162.1 um
   spare groups: lane3_clk, 10 unused spare flip-flops, 215 registers, 0 farther than 200.0 um from one, worst 163.6 um
   FAIL spares: spare group g41 at 2535.5 356.3 um stands in or beside a gcell at 108% on met1 to met3
   floorplan: 8 passed, 1 failed
   floorplan-check: the crowded gcells beside spare groups are an open item of signoff/pending
   check_phy_view: PASS 20 pins of 4 lanes match the budgets of constraints/func.sdc
   lef_check: build/srch/handoff/srch.lef matches the layout
   base_identity: PASS all 12 hashes match signoff/base_identity.txt
   reset_order: PASS (4 seeds on rtl)
   reset_order: PASS (1 seeds on build/srch/final.v)
   reset_order: seed 1 FAIL in 132 s (simulator exit 1; 217 BENCH FAIL lines; part 1: 161 trials, 176 failures; part 2: 32 trials, 8 failures)
   reset-order: release 1.2's bridge fails the run, as it must
   chip_ratio: PASS (12 runs at 32 cycles a chip and 8.138 ns, and +test=resets at 28 cycles failing the frame timer check)

- Clock report (func, ss_100C_1v60): core_clk 4.027 ns insertion and 0.338 ns skew; lanes 2.016 to 2.532 ns and
  0.021 to 0.075 ns; ``hclk`` 1.691 ns and 0.038 ns; scan_clk 4.298 ns over all roots in ``shift`` and ``capture``;
  0.390 ns worst tree slew.
- Gray pointers: 1.583 ns worst path (lane 1 write pointer) and 0.612 ns worst spread (lane 2 reserved-code count).
- Reset-order run: on the RTL, seeds 1 to 4 pass in 99 to 137 s each; part 1 160 or 161 trials and part 2 32 trials
  with 0 failures, part 3 1,057 to 1,060 trials at 2 ns steps with 0 failures and the high-water mark at most 6 of
  14. On the routed netlist, seed 1 passes in 634 s with 536 part-3 trials at 4 ns steps. On the RTL with release
  1.2's ``srch.sv``, seed 1 fails with 217 bench failures, as it must. Apart from the release run, the sweep at 2 ns
  steps on the routed netlist of the same layout (final.def md5 1a5acca3) passed one seed in 1,166 s: 1,058 part-3
  trials with 0 failures and the high-water mark at most 6.
- Hand-off timing: every compared endpoint of the hand-off SPEF equal to sign-off's in all 15 mode, corner and check
  pairs; worst +0.1164 ns setup (``func``, ss) and +0.0167 ns hold (``shift`` and ``capture``, ff).
- Net report of the folded fixes (``eco/fold_nets.txt``, sign-off's parasitics): ``u_gap_seq.refused`` 0.313 ns of
  slew at ss, least hold +0.319 ns at ff; ``u_core_reset_to_hclk.stage[0]`` and ``stage[1]`` 0.103 and 0.201 ns,
  least hold +0.185 and +0.776 ns.

The procedures for a later metal fix were read on this base: a session on the routed database of the same layout
that sourced ``eco/procs.tcl`` found all 1,152 spare gates and flip-flops of the 96 groups unused by its
``spare_unused`` (142, 6, 12, 12, 10 and 10 flip-flops on ``core_clk``, ``hclk`` and lanes 0 to 3), and
``net_layers`` and ``above_met3`` read the refused flag's net on li1 to met3.

Against release 1.4
-------------------

Release 1.4's figures come from its release run 2026-12-25-release-1.4, which its rebuild on this head reproduced
(2026-12-25-release-1.4-rebuild).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.4
     - release 1.5
   * - worst setup slack (ss_100C_1v60)
     - +0.161 ns, ``func``, reset crossing into lane 0's synchronizer
     - +0.118 ns, ``func``, recovery of ``core_rst_n`` into its core
       synchronizer
   * - worst hold slack (ff_n40C_1v95)
     - +0.016 ns, every mode
     - +0.017 ns in ``shift`` and ``capture``, +0.028 ns in ``func``
   * - workload power (tt_025C_1v80, ``func``)
     - 173.01 mW
     - 172.77 mW
   * - clock power
     - 25.12 mW
     - 24.90 mW
   * - cells after synthesis (sign-off's count)
     - 84,118
     - 84,118
   * - placed cells, fill aside
     - 100,558
     - 99,383
   * - spare cells
     - 923 in 71 groups, all on ``core_clk``, 23 used
     - 1,248 in 96 groups (71 core, 3 ``hclk``, 22 lane), none used
   * - cell area
     - 1,102,103 um2
     - 1,101,630 um2
   * - global-route overflow, first placement
     - 3 tracks
     - 5 tracks on 5 edges
   * - global-route overflow, routing stage
     - 9 tracks on 9 edges
     - 50 tracks on 49 edges
   * - router DRC markers, KLayout DRC and LVS
     - 0, clean
     - 0, clean
   * - skew (ss, ``func``)
     - 0.286 ns core_clk; lanes and hclk 0.073 ns or less
     - 0.338 ns core_clk; lanes and hclk 0.075 ns or less
   * - insertion (ss, ``func``)
     - 3.988 ns core_clk, 2.364 ns lanes, 1.264 ns hclk
     - 4.027 ns core_clk, 2.532 ns lanes, 1.691 ns hclk
   * - scan_clk insertion over all roots
     - 4.239 ns
     - 4.298 ns
   * - IR drop, worst rail
     - 1.36%
     - 1.36%
   * - line and branch coverage
     - 98.55%, 96.16%
     - 98.55%, 96.16%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - bench runs together
     - 55.6 s (the bench's own timing at commit 6a8a4a4)
     - 58 s

The hclk tree's insertion rose by 0.43 ns: its three spare groups stand beside the bridge, beside the ``hclk``
synchronizer of ``core_rst_n`` at that pin, and at the bridge's west end, so the tree reaches farther. It stays
within its 3.5 ns limit. The overflow of the routing stage rose from 9 to 50 tracks, and release 1.2's flow without
the domain groups gave 62 on the same RTL (run 2026-12-25-fold-layout).

Diff of the testbench against release 1.4's patched bench
---------------------------------------------------------

Release 1.4's patched bench is ``tb/`` at commit 6a8a4a4, where the patches of revisions 1.3 and 1.4 were applied as
they stood. Each hunk of the change to it, with its reason:

``tb/srch_tb_pkg.sv``

- ``FRAME_BLOCKS`` and ``CHIP_NS`` (1000/3.84 ns), the serving chip time, which the frame model now uses in place of
  core cycles (review row F3).
- ``aln_sent_ns`` and ``aln_sent_stream``, when each lane sent the early sample of each ALN chip by frame block, so
  that the frame timer check knows when the chip reached the block.

``tb/lane_phy.sv``

- The PHY records those send times.

``tb/srch_tb.sv``

- ``CHIP_CYCLES`` and ``FRAME_CYCLES`` removed, so that no chip timing comes from a cycle count; ``GAP_CHIPS`` for
  the search budget and ``STAMP_FIELD`` to hand the stamp to the frame timer check added.
- The frame model's state moves from cycles to real time (``frame_origin_ns``, ``frame_chip_ns``, ``frame_index``,
  ``frame_strobe_cycle``), and ``gap_frame`` strobes at the first core edge at or after each frame's real start.
- ``chip_cycle`` and the cycle-based ``timer_chip`` give way to ``edge_cycle_at``, ``frame_start_ns``,
  ``chip_time_ns``, a real-time ``timer_chip`` and ``set_frame_origin``; ``start_frame_timing`` and
  ``pulse_gap_start`` use them.
- The frame timer check: its tolerance, the window in which an ALN chip reaches the block, ``check_frame_timer`` (the
  exact stamp and a link-delay self-check) and ``expect_gap_record``.
- ``start_stream`` waits in real time and takes a link delay, which the probes need.
- ``expect_own_gap`` and ``run_case_gap`` send each stamp to the frame timer check and compare the rest of the GAP
  record as before; the test that moves a late case gap by a whole frame works in real time.
- The workload's search budget comes from 17,664 chips of real time and the run's period (494,623 cycles at 9.3 ns,
  565,249 at 8.138 ns), in place of a fixed count.
- ``frame_timer_probes``: two short captures whose ALN chips reach the block just inside the two ends of a frame
  block, in the ``resets`` run, which hold the timer to 0.1%.
- Reset-order part 3 (review row F1): ``lane_order_trial`` and ``reset_order_part3`` hold a lane reset and
  ``core_rst_n`` low while the link sends, release them in either order with the second swept over two lane periods,
  take a short capture at chip 0 of a new timeline, read back 8 capture words and the RSSI, and read every lane's
  ``LANE_STATUS``: high-water mark at most 14, overflow, reserved-code, misalignment and slip counts at 0. It prints
  its summary line after parts 1 and 2.
- Test mode sets the frame origin through ``set_frame_origin``, and its chip time is the chip time scaled by the scan
  period over the core period, so that a chip lasts as many scan_clk cycles as core_clk cycles.
- The lane source's chip period comes from the serving chip time; its 1% slowness, which leaves room for SKP and ALN,
  is kept.
- Start values of the new variables, the ``+lane_order_step_ns`` plusarg (the full sweep only when it is given;
  sign-off's ``resets`` run carries 8 lane trials) and a watchdog that grows by 100 us a trial.

``tests/reset_order/late_resolution.sv`` resolves 65 first stages in 25 groups late, the lanes' core and lane reset
synchronizers and the bits of their write and read pointer synchronizers added to the bridge's five. Its edge and
input blocks request a resolution and an initial block forces the stage, which avoids a level block releasing a force
and a wait of 1 ps at every edge. ``scripts/reset_order.sh`` reads ``tb/``, passes the step (2 ns on RTL, 4 ns on the
netlist, whose trials run eight times slower), requires part 3's summary (trials, captures, step, high-water mark, 0
failures) and counts the read pointers' late resolutions over the four lanes together, since the slowest lane may see
none in a seed.
