Layout runs
===========

Each record in this folder describes one run on the block ``srch``, with its commit, its inputs and its figures. The
table below lists the runs that took the layout forward, and ``signoff.csv`` holds the sign-off's own record.

The runs up to 2026-12-24-energy-channel took the flow from synthesis to a global route of the first placement.
Their timing is the placed worst and total negative setup slack at ss_100C_1v60 with ideal clocks, the 5% derate and
0.279 ns of uncertainty, with the scan flip-flops in. Their hold is the placed worst hold slack before any hold
repair, and their overflow is the global router's final overflow in tracks over the adjusted capacity. Area is the
standard-cell area, taps included.

The four sign-off runs took the flow to the GDS. Their timing is the sign-off's worst slack over every mode and
three corners on extracted parasitics, and DRC counts the router's markers. Their overflow counts the edges over the
layers' own capacity in the routing stage's global route. Over the adjusted capacity the same global routes had 25,
25, 1 and 1 edges one track over (see 2026-12-24-route-adjustment and 2026-12-24-groute-causes). A dash marks a figure
that the run did not record.

=============================  =============  ========  ========  =========  ========  ===  ==========
Run                            Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)
=============================  =============  ========  ========  =========  ========  ===  ==========
2026-12-23-sizing              synthesis      -         -         -          -         -    -
2026-12-23-baseline-112        global route   -3.06     -62.48    -          36,460    -    1,072,092
2026-12-23-place-55-alternate  global route   -2.90     -2.90     -          45,020    -    -
2026-12-23-channel-limits      global route   -2.88     -2.88     -          5,360     -    -
2026-12-23-east-passage        global route   -2.87     -2.87     -          158       -    -
2026-12-23-keep-to-tracks      global route   1.17      0.00      -          266       -    -
2026-12-23-halo-30             global route   1.28      0.00      -          49        -    -
2026-12-23-lane-region         global route   1.02      0.00      -          61        -    -
2026-12-24-channel-a-40        global route   0.76      0.00      -          3,954     -    -
2026-12-24-halo-40             global route   1.56      0.00      -          44        -    1,059,633
2026-12-24-energy-channel      global route   0.64      0.00      -0.17      4         -    1,059,523
2026-12-24-signoff-first       GDS            0.438     0.00      0.096      0         0    1,058,600
2026-12-24-signoff-final       GDS            0.337     0.00      0.085      0         0    1,057,235
2026-12-24-signoff-closure     GDS            0.306     0.00      0.078      0         0    1,059,600
2026-12-24-release-1.0         GDS            0.306     0.00      0.078      0         0    1,059,600
2026-12-24-clock-gating-1      global route   -         -         -          -         -    -
2026-12-24-clock-gating-2      GDS            -4.411    -303.71   0.000      -         0    -
2026-12-24-clock-gating-3      GDS            0.213     0.00      0.071      -         0    -
2026-12-25-release-1.1         GDS            -0.266    -0.33     0.073      19        0    1,087,438
2026-12-25-eco-trials          GDS            0.114     0.00      0.047      19        0    1,087,455
2026-12-25-release-1.1b        GDS            0.105     0.00      0.037      22        0    1,078,403
2026-12-25-spare-cells         GDS            -         -         -          9         0    -
2026-12-25-release-1.2         GDS            0.165     0.00      0.016      9         0    1,102,103
2026-12-25-refused-eco         GDS            0.295     0.00      0.065      -         0    -
2026-12-25-release-1.3         GDS            0.164     0.00      0.016      9         0    1,102,103
2026-12-25-bridge-eco          GDS            0.161     0.00      0.016      -         0    -
2026-12-25-release-1.4         GDS            0.161     0.00      0.016      9         0    1,102,103
2026-12-25-fold-layout         GDS            0.118     0.00      0.017      50        0    1,101,630
2026-12-25-release-1.5         GDS            0.118     0.00      0.017      50        0    1,101,630
2026-12-26-release-1.6         GDS            0.042     0.00      0.066      41        0    1,111,142
=============================  =============  ========  ========  =========  ========  ===  ==========

The first four runs routed with the upper layers allowed off their tracks, which the router does when a placement
is crowded. Every later run keeps to the tracks, so that its overflow reads higher for the same placement. The
first four runs also carried the unregistered hresetn crossing of the earlier RTL, which alone missed by about 3 ns.

The three clock-gating runs are the attempts of record 2026-12-24-clock-gating-layout, with the finishing stage's own
slack figures; the first stopped in the routing stage's global route.

The row of 2026-12-25-eco-trials is its trial 4, ``make signoff`` on commit a5a440b, which carried the trees of
commit 3827214 through the new ECO stage; its overflow is the routing stage's, unchanged from the first run.

The row of 2026-12-25-spare-cells is its trial S3, the layout that the release run then built; its overflow is
the routing stage's over the adjusted capacity, and the record's table gives the other trials'.

The row of 2026-12-25-refused-eco is its final layout of the change, with the layout tool's own slack figures; the
change does not route globally, and the release runs' overflow is release 1.2's.

The row of 2026-12-25-bridge-eco is its final layout C, with sign-off's slack from a run of every layout check; the
row of 2026-12-25-release-1.4 is the release run of the same layout.

The row of 2026-12-25-fold-layout is its layout with the spare groups by domain, with the timing of ``signoff run
--only timing`` and the routing stage's overflow; the row of 2026-12-25-release-1.5 is the release run of the same
layout (final.def md5 1a5acca3).

The row of 2026-12-26-release-1.6 is the release run of revision 1.6 (final.def md5 c1c582bb), with the routing
stage's overflow in tracks.

Other records hold runs that decided something.

- 2026-12-26-release-1.6, the release run of revision 1.6: ``SIGNOFF PASS`` on ``signoff/srch.toml``, every check of
  the project's own, the table against release 1.5, the failing runs of the new tests on release 1.5 and the test
  cases written again.
- 2026-12-26-lane-link, the lane link with no samples for chips 510 and 511 of each block: the testbench's PHY at the
  serving chip rate, the lane test and the long lane run on release 1.5's RTL and on the deskew with zero chips, and
  the fault itself shown with every sample sent.

- 2026-12-26-scan-enable, ``scan_en`` timed as a tester input in ``shift`` and ``capture``: sign-off's timing on the
  layout of release 1.5 with and without the change, its tree and the layout rebuilt on the new constraints
  (final.def md5 1a5acca3 again); the report script that it used is no longer in the tree.
- 2026-12-25-release-1.5, the release run of revision 1.5: the proof against release 1.4, ``SIGNOFF PASS`` on
  ``signoff/srch.toml``, every check of the project's own, the reset-order and chip-ratio runs, the table against
  release 1.4 and the diff of the testbench against release 1.4's patched bench.
- 2026-12-25-fold-layout, the layout of revision 1.5: spare groups by domain, the chains, the overflow's cause and the
  attempt taken back, the group beside a crowded gcell and the routing-room trial.
- 2026-12-25-release-1.4-rebuild, ``make signoff-release-1.4`` on the head of revision 1.5: release 1.4 signed off
  again in a checkout of its commit, final.def md5 b88ea7ad.
- 2026-12-25-release-1.4, the release run of revision 1.4: ``SIGNOFF PASS`` on ``signoff/srch-bridge.toml`` with
  ``frozen``, every check of the project's own on the changed layout, the reset-order run, the masks against both
  releases, the changed nets on sign-off's parasitics and the hand-off against sign-off.
- 2026-12-25-bridge-eco, the change of revision 1.4: the four gate lists, sign-off's miss on the plan's first D, the
  scan chain through ``core_in_reset_h``'s buffers, the script's stops and the reset-order run's seeds and faults.
- 2026-12-25-release-1.3, the release run of revision 1.3: ``SIGNOFF PASS`` on ``signoff/srch-refused.toml`` with
  ``frozen``, every check of the project's own on the changed layout, the masks and the hand-off against sign-off.
- 2026-12-25-refused-eco, the change of revision 1.3: held nets, the seven gate lists and their slews, the pairing of
  the spare register in the proofs, the frozen layers and the bridge's ordering fault.
- 2026-12-25-release-1.2, the release run of revision 1.2: ``SIGNOFF PASS`` with every check of the project's own,
  the hand-off timing and the base identity, and the before-and-after table against release 1.1.
- 2026-12-25-spare-cells, the spare groups, their rule and usage map, the base identity and the four attempts at
  the global-route overflow.
- 2026-12-25-handoff-timing, the trace of the hand-off SPEF against sign-off's, the extraction moved to OpenROAD and
  ``make handoff-timing``.
- 2026-12-25-release-1.1b, the release run of revision 1.1: ``SIGNOFF PASS`` with every check of the project's own,
  and the before-and-after table against release 1.0 and the first run of the revision.
- 2026-12-25-eco-trials, the causes of the first run's misses, the ECO stage on the routed database and the test
  clock's distribution, and the trials that led to them.
- 2026-12-25-release-1.1, the first whole sign-off of revision 1.1 (``SIGNOFF FAIL`` on slew), with the power by unit
  and class before and after.
- 2026-12-24-clock-gating-layout, the layout of the clock gates, the reset trees and the attempts that led to them.
- 2026-12-24-power-breakdown, the power of release 1.0 by unit and class.

- 2026-12-24-signoff-first, 2026-12-24-signoff-final, 2026-12-24-signoff-closure and 2026-12-24-release-1.0, the
  whole sign-off runs, with their failing classes, fixes and figures; the last also holds the release run of
  ``make signoff``.
- 2026-12-24-groute-causes, the global-route overflow, its causes and the three attempts.
- 2026-12-24-floorplan-script, the floorplan script on the frozen outline.
- 2026-12-24-redundant-logic, the RTL review after the mutant check.
- 2026-12-24-route-adjustment, the routing stage's reservation for pin access.
- 2026-12-23-sizing, the ``NUM_CORR`` setting.
- 2026-12-24-mutants, the mutation check and the tests that answered its survivors.
- 2026-12-24-xcheck-fault, the four-state check seen to fail.
- 2026-12-24-equivalence, the proof of the placed netlist, seen to fail on a changed gate.
