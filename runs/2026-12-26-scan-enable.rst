2026-12-26-scan-enable
======================

Block ``srch``, layout of release 1.5 (commit 695220e's flow, final.def md5 1a5acca3), built from RTL by ``make
build/srch/final.gds build/srch/final.v``. Release 1.5's constraints held ``scan_en`` constant by case analysis in
all three modes (1 in ``shift``, 0 in ``func`` and ``capture``) and left it out of the tester input list, so no
check timed its switching through its buffer tree to the scan enables and the clock gates' test enables. This run
makes it a tester input in ``shift`` and ``capture`` (commit 4a87a8c), times it with ``signoff run signoff/srch.toml
--only timing -j 4`` and with the new ``make scan-enable-report`` (commit f31b0ed), and rebuilds the layout with the
flow on the new constraints.

Decision
--------

``scan_en`` is timed in ``shift`` and in ``capture``, with the 10 ns budget of every tester input (input delay 0 to
10 ns against the mean arrival of ``scan_clk``), and stays at 0 in ``func``. The tester lowers it after the last
shift edge and raises it after the capture edge. The fall must hold past the last shift edge and the rise settle
before the next shift edge, which are checks at shift edges; the fall must settle before the capture edge and the
rise hold past it, which are checks at the capture edge. So each mode has one setup and one hold check on it, and
both time it. With the case analysis gone the two test modes read the same constraints, and no other check of
either mode went: sign-off's count of timed endpoints rose from 132,179 (release 1.5, runs/signoff.csv) to 173,945,
that is by 20,883 in each of the two modes, the count of ``scan_en``'s enables, and the worst hold of the test modes
is still release 1.5's +0.017 ns at ff_n40C_1v95, on a lane synchronizer.

Sign-off timing on release 1.5
------------------------------

``signoff run signoff/srch.toml --only timing -j 4 --out build/timing_r15`` on the copied release 1.5 build: a
passing run, ``SIGNOFF PARTIAL``, parasitics, electrical, corners, slack (72 of 72 items), exceptions,
constrained, clocks and sdc all passing, in 11 minutes. Excerpt:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 328 s
   pass setup/shift/ss_100C_1v60: 15.1 ns (at least 0), u_rq_ram.u_macro/dout0[12] to u_report_out.read_word[12]$_DFFE_PP_/D
   pass hold/shift/ff_n40C_1v95: 0.016696 ns (at least 0), g_lane[2].u_lane_rx.reserved_gray[1]$_DFFE_PP0P_/Q to g_lane[2].u_lane_rx.g_reserved_sync[1].u_sync.stage[0]$_DFF_PP0_/D
   pass setup/capture/ss_100C_1v60: 15.1 ns (at least 0), u_rq_ram.u_macro/dout0[12] to u_report_out.read_word[12]$_DFFE_PP_/D
   pass hold/capture/ff_n40C_1v95: 0.016696 ns (at least 0), g_lane[2].u_lane_rx.reserved_gray[1]$_DFFE_PP0P_/Q to g_lane[2].u_lane_rx.g_reserved_sync[1].u_sync.stage[0]$_DFF_PP0_/D
   PASS  exceptions   3 of 3 items passed, 652 s
   PASS  constrained  26 of 26 items passed, 652 s
   PASS  clocks       30 of 30 items passed, 652 s
   PASS  sdc          38 of 38 items passed, 652 s
   figures: ... setup_slack_ns=0.11779 hold_slack_ns=0.016696 ... timed_endpoints=1.7394e+05 exceptions=20 excepted_endpoints=468

The worst paths of each mode are not on ``scan_en``. Its own figures come from ``make scan-enable-report
SIGNOFF_PARASITICS=build/timing_r15/parasitics``, which reads the routed DEF with the sign-off's SPEF of each
corner and the committed constraints in one OpenROAD session per mode and corner, with on-chip variation and
propagated clocks as sign-off sets them. Times in ns; ``shift`` and ``capture`` gave the same figures to the last
digit.

=============  ==============  ======================  ==============  ======================
corner         worst setup     at                      worst hold      at
=============  ==============  ======================  ==============  ======================
ss_100C_1v60   +17.1307        a scan flop (divider)   +1.0607         a scan flop (cluster 1)
tt_025C_1v80   +22.6531        a clock gate (divider)  +0.5038         a scan flop (cluster 4)
ff_n40C_1v95   +24.7793        a clock gate (divider)  +0.3163         a scan flop (cluster 4)
=============  ==============  ======================  ==============  ======================

The endpoints are ``u_measure.u_divider.stage_remainder[14][4]$_DFFE_PP_/SCE`` (setup at ss),
``u_measure.u_divider.u_stage_gate.u_icg/SCE`` (setup at tt and ff),
``u_corr_array.g_cluster[1].u_cluster.x_zero[11]$_DFFE_PP_/SCE`` (hold at ss) and
``u_corr_array.g_cluster[4].u_cluster.g_corr[9].u_corr.acc_q[3]$_DFF_P_/SCE`` (hold at tt and ff). The clock gates
alone had at worst +17.1935 setup at ss and +0.8855 hold at ff. In each mode and at each corner 20,883 endpoints
were timed for setup and for hold: the scan enables of 20,707 chain flops and the test enables of 176 clock gates,
no other pin, and every driver of the tree carried parasitics. Before this change the same layout timed none of
them.

The tree and the worst hold path
--------------------------------

The tree is the port buffer (``input19658``, ``buf_1``) and 1,697 buffers and inverters that placement's repair laid
for slew and fanout; each enable lies 4 to 22 cells behind the port (48 enables at 4 cells, 2,842 at 11, 32 at 22).
The worst hold at ff_n40C_1v95 is at one of the nearest enables: ``scan_en`` reaches it 0.47 ns after the input
delay's reference (the port, the port buffer, ``inv_4``, ``buf_2`` and an ``inv_8`` with 28 loads), at 2.01 ns,
against the correlator's leaf clock at 1.71 ns behind its cluster gate, 0.05 ns of uncertainty and -0.06 ns of
library hold time; the reference register is clocked at 1.54 ns. No delay at the tree's root was needed, and none
was added.

Layout rebuilt on the new constraints
-------------------------------------

The constraints are inputs of the clock-tree, routing, ECO and finishing stages, whose test-mode scenes now time
``scan_en`` in their hold repair. ``make build/srch/final.gds build/srch/final.v`` on commit 4a87a8c redid those
four stages in 7 minutes and gave final.def md5 1a5acca3, release 1.5's, so the GDS and netlist stages, whose
stamps hash final.def, had nothing to redo (final.v md5 f7b53597). With its worst hold at +0.3 ns against the
flow's 0.1 ns margin, no ``scan_en`` endpoint was repaired, and the summary lines of every stage's log equal
release 1.5's. ``make route-check`` passes (no router DRC marker, wiring fault, unrouted net or antenna
fault; the flow's own extraction reads ``shift`` and ``capture`` at +0.048 ns hold at ff_n40C_1v95, ``scan_en``
included), and ``make floorplan-check`` passes with 8 of 9 rules and the listed open item ``spare_crowding`` (group
g41), as in release 1.5. ``signoff run signoff/srch.toml --only timing -j 4 --out build/timing_rebuilt`` on the
rebuilt layout passed the same eight groups (slack 72 of 72 items) with every figure of its report equal to the
first run's, and ``make scan-enable-report`` on its parasitics gave the table above again. A comment on the scan
enable's case analysis in the clock-tree stage then changed (commit aa88763); that stage gave the same database,
so no later stage was redone and final.def stays md5 1a5acca3.

Checks seen to fail
-------------------

``make scan-enable-report`` was seen to fail three ways on the release 1.5 layout, one mode and corner each:

- with release 1.5's ``capture.sdc`` (``SCAN_ENABLE_SDC_DIR`` with ``scan_en`` under case analysis), at
  ff_n40C_1v95: ``scan_enable_report: FAIL scan_en reaches no endpoint``;
- with the new ``capture.sdc`` and one more line, ``set_input_delay {*}$tester -min -1.0 [get_ports scan_en]``, at
  ff_n40C_1v95: ``FAIL capture ff_n40C_1v95: hold slack -0.6837 ns at
  u_corr_array.g_cluster[4].u_cluster.g_corr[9].u_corr.acc_q[3]$_DFF_P_/SCE``;
- with ``SIGNOFF_PARASITICS`` naming a folder that does not exist: ``FAIL build/nowhere/ff_n40C_1v95.spef can't be
  read``.

Each exited 1 and left no report file.

Weaknesses
----------

- ``shift.sdc`` and ``capture.sdc`` are now the same file, and the two modes time the same paths; they stay two
  modes because the tester's sequences differ and the sign-off configuration, the hand-off views and the flow's
  scenes name both.
- The sign-off's record check compares against runs/signoff.csv, which still holds release 1.5's 132,179 timed
  endpoints; a run without ``--record`` fails that figure until the next release run writes 173,945.
- The tree's hold margin at ff_n40C_1v95 (+0.316 ns) comes from the repair's tree as it falls, with the nearest
  enables four cells behind the port. The flow does not aim at it; its hold repair would mend a miss at each
  endpoint, not at the root.

After this run
--------------

The project's tree no longer holds ``make scan-enable-report`` or ``scripts/scan_enable_report.tcl``: sign-off's
timing makes the same setup and hold checks at every enable in both modes and at every corner, and the project writes
no check that sign-off makes. The figures of the table above stay as this run's reading of the sign-off's paths.

