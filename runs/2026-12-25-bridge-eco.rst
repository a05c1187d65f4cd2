2026-12-25-bridge-eco
=====================

The change of revision 1.4 (``eco/bridge/eco.tcl``) was built on the rebuilt release 1.3 database (final.def md5
c3b06bb4, all 12 hashes of ``signoff/refused_identity.txt`` matched) in four gate lists, each made by the ECO script
at 4 threads in a scratch folder and read with the layout tool's own timing, and the first and last with sign-off's
``equiv`` and ``rtl`` on the edited netlist and a sign-off run of every layout check. The make flow at 4 threads
gave the same final.def as the scratch run of the same script. This record gives what each layout showed and the
change that followed.

Gate lists
----------

==========  ==============================================  ==========  =========================================
layout      first D, core_in_reset_h, scan input            nets        what it showed
==========  ==============================================  ==========  =========================================
A (plan)    g10 inv_2 on the inverted net, g10 inv_2,        7           sign-off setup -0.037 ns, core_rst_n to
            g10 nor2_2 with its other input on the low tie               the first stage (below)
B           g10 nor2_2 with both inputs on the inverted     7           layout tool's setup on that path +0.097
            net, g10 inv_2, g10 nor2_2                                   ns, against +0.167 ns in A
without     g10 inv_2 on the inverted net, g10 inv_2, the   5           scan shift: the hclk chain fails in every
scan spare  last stage's scan input left on the first Q                 bit
C (final)   ``net43``, g10 inv_2, g10 inv_2                 7           sign-off passes every layout check
==========  ==============================================  ==========  =========================================

In every layout the router closed the route at once with 0 violations and freed no held net, and the routed checks
read 0 antenna violations, 0 router DRC markers, 0 wiring faults and 0 unrouted nets.

First D
-------

Layout A is the plan's gate list with the scan spare of B5. Sign-off's ``equiv`` (57 s) and ``rtl`` (285 s) proved
its edited netlist, and a sign-off run of every layout check passed 21 of them, ``frozen`` among them, and failed
``slack`` on one endpoint (its DRC was stopped once C was under way):

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.037099 ns (at least 0), core_rst_n to u_core_reset_to_hclk.stage[0]$_DFF_PN0_/D;
   1 of 42095 endpoints miss, by 0.0371 ns in all

   4.1827 v input external delay
   4.4804 v rebuffer12704/X (sky130_fd_sc_hd__buf_12)
   4.7294 v hold29642/X (sky130_fd_sc_hd__clkbuf_2)
   4.9959 v rebuffer43/X (sky130_fd_sc_hd__buf_16)
   5.1802 ^ rebuffer18246/Y (sky130_fd_sc_hd__inv_2)         26.2 fF
   5.3607 v spare_g10_inv_0/Y (sky130_fd_sc_hd__inv_2)       20.5 fF
   5.3629 v u_core_reset_to_hclk.stage[0]$_DFF_PN0_/D        arrival
   6.0000   max_delay, -0.6742 library setup, 5.3258 required

The path is the reset crossing's 6.0 ns bound from the port. The nearest spare group, g10, lies about 100 um north of
the synchronizer, and the way there and back loads the release's inverter and the spare with 20 to 26 fF each. The
extra inversion also turns the data at the first stage into a falling edge when ``core_rst_n`` falls, which has the
longer setup time. The layout tool read the same path at +0.167 ns, about 0.2 ns better than sign-off (0.12 ns of it
in the input delay, which follows the clock tree's latency). Layout B made the first-D inverter a ``nor2_2`` with
both inputs tied, for the stronger pull-down of two transistors, and read +0.097 ns: the second input on the long
wire slowed the release's inverter more than the pull-down gained.

The port ``core_rst_n`` enters at x = 701 um on the south edge, and the three buffers after it and the synchronizers
of the core, the lanes and the bridge all lie within 25 um of the pin. The net ``net43`` (``rebuffer43``,
``buf_16``) carries ``core_rst_n`` 6 um from the first stage, on met1 and met2, to three loads within 20 um. Layout C
takes the first D from it, routes ``net43`` again with its fourth load, and leaves the release's inverter
``rebuffer18246`` in place with no load. The port's own net stays as it is. The script picks the net by walking the
port's buffer tree and taking the driver nearest to the first stage for its drive strength, as the taps of revision
1.3 were taken. Sign-off's ``equiv`` (54 s) and ``rtl`` (338 s) proved C's edited netlist, and ``make`` proved it
again (44 s and 274 s) and routed the same edit.

Scan chain
----------

The last stage's Q drives a line of three buffers (``load_slew25015``, ``load_slew20025``, ``load_slew20026``) east
to the bridge, whose last net carries four functional loads and the scan input of ``u_ahb_port.bus_state[2]``, the
next flop of the hclk chain. That net is wired on met4 and met5, so the inverter cannot go at its far end without a
change above met3. With the inverter at the last stage's Q and nothing else, the project's scan shift check on the
edited netlist failed the hclk chain:

.. code-block:: text

   SCAN chain 20 length 88: FAIL (hclk, 2447 of 2447 bits wrong, 0 unknown, first at shift 88; scan_out[20]
   follows no scan input)
   scan_shift: FAIL (20 of 21 chains pass, simulator exit 1)

With a second inverter between the first stage's Q and the last stage's scan input, all 21 chains pass, on the edited
netlist of A and on the routed netlist of C.

Stops
-----

Two copies of the script were run on the same start, each with one bad input, and each stopped before the edit. With
met3 left out of the allowed layers it stopped on ``u_core_reset_to_hclk.stage[1]``, which is wired on met3 and
via2. With the spare group's tie net left out of the named nets it stopped with ``net spare_g10_low would change,
and the gate list does not name it``.

Layout C on sign-off's parasitics
---------------------------------

A sign-off run of every layout check on layout C (``--only`` without the function checks) passed all 21 that ran:
``slack`` 72 of 72 items, ``frozen`` 11 of 11, ``electrical``, ``routing``, ``drc`` (1,762 s), ``lvs``, ``power``
(173.01 mW) and ``ir`` (1.36%) among them. ``goals`` read 0 cells added, removed, moved or resized and 7 rerouted
nets, and errored only on the bench's figure, which that run did not make. Worst slack: setup +0.161 ns, hold +0.016
ns. ``make bridge-net-report`` on its parasitics (hand-off constraints, worst of every mode):

=================================  ==============  ===============  =============  =====
net                                slew at ss (ns)  setup at ss (ns)  hold at ff (ns)  loads
=================================  ==============  ===============  =============  =====
``u_core_reset_to_hclk.stage[0]``  0.441           13.665           0.276          2
``u_core_reset_to_hclk.stage[1]``  0.408           8.666            1.033          1
``core_in_reset_h``                0.439           8.666            1.033          1
``bridge_scan_inverted``           0.219           13.665           0.410          1
``net43``                          0.067           0.161            0.204          4
``spare_g10_low``                  0.005           -                -              25
``net18246``                       -               -                -              0
=================================  ==============  ===============  =============  =====

``net43``'s setup is the reset crossing bound of its other loads, the lane synchronizers' first stages, which was the
block's worst path in release 1.3 too (+0.164 ns); its hold is in ``shift`` and ``capture``, since ``func`` sets no
hold check from the reset ports.

Reset-order run
---------------

The patched testbench (``eco/bridge/bench.patch``) puts the reset-order test into its ``resets`` run. ``scripts/
reset_order.sh`` ran that run in the simulator with the late-resolution module on the RTL of revision 1.4 over six
seeds, and every seed passed. Each seed ran 160 to 163 trials of the first part (960 to 978 transfers, about 720
OKAY and 245 ERROR) and the 32 trials of the second (12 OKAY, 20 ERROR), with no failure. Late resolutions, with
those that kept the old value in brackets:

====  ====================  =====================  =====================  ===================  =================
seed  u_core_reset_to_hclk  u_ahb_port.u_req_sync  u_ahb_port.u_ack_sync  u_ahb_reset_to_core  u_core_reset_sync
====  ====================  =====================  =====================  ===================  =================
1     6 (4)                 134 (76)               148 (70)               8 (4)                9 (3)
2     9 (5)                 192 (95)               106 (38)               10 (5)               28 (12)
3     6 (5)                 192 (109)              99 (51)                15 (7)               13 (8)
4     9 (5)                 145 (71)               150 (85)               9 (4)                15 (6)
5     5 (4)                 166 (95)               129 (64)               12 (9)               10 (4)
6     8 (1)                 198 (105)              126 (64)               9 (6)                16 (7)
====  ====================  =====================  =====================  ===================  =================

The same run on release 1.3's RTL failed every seed of four, with 175 to 186 failures in the first part and 8 in the
second (217 to 228 ``BENCH FAIL`` lines a seed): 97 to 100 transfers answered OKAY where the revision refuses them
at H1 or H2, 61 to 63 refused after wait states, 10 to 21 stale read answers and 2 to 4 refused writes that landed,
the last two only with ``hresetn`` first and ``core_rst_n`` 0.4 ns ahead of H1 to 16 ns after it. It was also seen
failing on two planted faults in scratch copies: the second part's outcome table shifted by one edge (2 failures,
at H3 with the core running) and the late-resolution window set to 0 (no late resolution at any of the five
synchronizers), and on a missing simulator, a simulator that exits 1 and a missing RTL folder.

Sign-off's ``bench`` passed 21 of 21 items on the patched copy. Its twelve runs took 62.0 s together, against 60.3
and 60.5 s in two runs of release 1.3's patched bench with the same settings, and the ``resets`` run's simulated
time grew from 3.98 to 4.39 ms. Coverage reached
98.55% of lines (2,045 of 2,075) and 96.16% of branches (1,026 of 1,067), and ``mutants`` caught 30 of 30 drawn
(2 more proved equivalent) and 20 of 20 in control logic.
