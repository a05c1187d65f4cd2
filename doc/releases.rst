=====================
Tektite-SRCH releases
=====================

Each section below gives one release of the block ``srch``, newest first,
with its commit, the md5 of its routed DEF, the figures of its release run,
what changed, its known faults and how to rebuild it. Every figure names its
run, whose record holds the rest. The design of revision 1.6 is the one that
Tektite-SRCH specification, which this document calls the specification,
describes, and the earlier releases stay buildable from their own commits.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 32 20 14

   * - release
     - commit
     - final.def md5
     - layout
     - release run
     - bridge reset order
   * - 1.6
     - 600f86d
     - c1c582bb
     - laid out again from the RTL, four faults of the function mended
     - 2026-12-26-release-1.6
     - correct
   * - 1.5
     - 695220e
     - 1a5acca3
     - laid out again from the RTL, both metal changes in the RTL
     - 2026-12-25-release-1.5
     - correct
   * - 1.4
     - c9c0c5f
     - b88ea7ad
     - release 1.3 with the bridge's core reset synchronizer changed in
       metal
     - 2026-12-25-release-1.4
     - correct
   * - 1.3
     - 87d7c63
     - c3b06bb4
     - release 1.2 with the refused flag in metal
     - 2026-12-25-release-1.3
     - fault
   * - 1.2
     - 9b73a88
     - 1ee13e04
     - from the RTL, with spare cells
     - 2026-12-25-release-1.2
     - fault
   * - 1.1
     - 23946dd
     - 42b7f8c2
     - from the RTL, with clock gates
     - 2026-12-25-release-1.1b
     - fault
   * - 1.0
     - d9060d9
     - 2d1b1e21
     - from the RTL
     - 2026-12-24-release-1.0
     - fault

Rebuilding a release
====================

``make signoff-release-1.5``, ``make signoff-release-1.4``, ``make
signoff-release-1.3`` and ``make signoff-release-1.2`` at the head sign off
those releases as they were released. Each makes a checkout of the release's
own commit under ``build/releases``, 695220e, c9c0c5f, 87d7c63 or 9b73a88,
runs that commit's ``make signoff`` there, and then checks that the final.def it built has the
released md5. The release's own flow, RTL, testbench and sign-off
configuration therefore sign it off, whatever the head has changed since.
The checkout needs the repository's history, so these targets run in a clone
of the repository and fail in an export of its files.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - target
     - commit
     - final.def in the checkout
     - released md5
   * - ``make signoff-release-1.5``
     - 695220e
     - ``build/srch/final.def``
     - 1a5acca3c7fd4e2fe761f4c0841329cf
   * - ``make signoff-release-1.4``
     - c9c0c5f
     - ``build/bridge/layout/final.def``
     - b88ea7ad74930a051ce389d8e4db5cae
   * - ``make signoff-release-1.3``
     - 87d7c63
     - ``build/refused/layout/final.def``
     - c3b06bb48a8546f161f1098019c3ebf6
   * - ``make signoff-release-1.2``
     - 9b73a88
     - ``build/srch/final.def``
     - 1ee13e04c9ec485a59d54ad448e46f19

Releases 1.1 and 1.0 are rebuilt and signed off by ``make signoff`` in a
clean clone of their commits, 23946dd and d9060d9, with the flow and checks
that each had.

Identity of a release
=====================

No routed database or GDS is committed, so a metal-only change is made on a
rebuild of its release. It starts only when the rebuild matches the
release's identity, which holds a hash of the placement, a hash of the GDS
base layers and a hash of each routed layer (``make base-identity``). The
placement hash covers the name, master, location and orientation of every
instance of final.def, fill and taps included. The base-layer hash covers
the GDS layers from the wells and diffusion up to the contacts, the cells'
own li1 and mcon included and the router's pin vias left out. The routed
layers are mcon to met5 with their vias. A rebuild that moves one cell by
one site or routes one net differently fails the match. The changed masks
of a metal-only change are listed by comparing its GDS with these hashes
layer by layer.

The identities of releases 1.2, 1.3 and 1.4 are given in their sections.
Revisions 1.5 and 1.6 are each laid out again, so neither shares a placement
or base layer with an earlier release, and a metal change of an earlier
release does not apply to them. ``signoff/base_identity.txt`` holds the
identity of the newest release.

Limits of every release
=======================

These hold for every release below and are not repeated there. The SRAMs
have typical timing views only, so every SRAM timing and power figure is an
estimate, and the DRC deck treats them as black boxes. DRC density was not
checked. Sign-off searched crossings in ``func`` and ``capture``, not in
``shift``. The LEF abstract was read against the layout but not tried in a
placement at the chip level. The code-group allocation is the project's own
comma-free code, not the table of 3GPP TS 25.213 (see Code-group allocation
in the specification).

Release 1.6
===========

Revision 1.6 mends four faults of the function of release 1.5 and two checks
that were weaker than the statement of work (review rows G1 to G6), and lays
the block out again from the RTL with the flow, outline, macro places, pin
order, power grid and clock structure of release 1.5.

Figures
-------

Commit 600f86d, final.def md5 c1c582bb4adc44bc7dbe8f2059c4bf84, release run
2026-12-26-release-1.6 (``make signoff`` in a clean clone with an empty HOME,
exit 0 after 76 minutes). The record holds the table against release 1.5
and the failing runs of the new tests on release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - release 1.6
   * - sign-off
     - ``SIGNOFF PASS`` on ``signoff/srch.toml``, 29 checks in ``func``,
       ``shift`` and ``capture`` at three corners, ``scan_en`` timed in
       ``shift`` and ``capture``
   * - cells after synthesis
     - 85,037; 1,209 spare cells in 93 groups, none used
   * - workload power
     - 175.1 mW
   * - worst setup and hold
     - +0.042 ns (recovery of ``core_rst_n``, ss) and +0.066 ns (``shift``
       and ``capture`` at ff)
   * - global-route overflow
     - 4 tracks at the first placement, 41 on 40 edges in the routing
       stage (open)
   * - spare groups
     - 71 core, 3 ``hclk``, 5, 6, 5 and 3 of lanes 0 to 3; g40 beside a
       gcell at 94% (open)
   * - clock skew and insertion (ss, ``func``)
     - core_clk 0.522 ns and 4.145 ns; lanes and ``hclk`` 0.074 ns or less
       and at most 2.559 ns
   * - IR drop
     - 1.40%
   * - coverage and mutants
     - 98.57% of lines, 96.11% of branches, 30 of 30 and 20 of 20
   * - lane test and long lane run
     - pass at the serving chip rate; the long run over 8.1 frames from a
       link delay of 496 chips, 304 captures checked word for word
   * - reset-order run
     - 4 of 4 seeds pass on the RTL (lane part: 1,057 to 1,060 trials at
       2 ns steps, high-water mark at most 6 of 14), 1 of 1 on the routed
       netlist (536 lane trials at 4 ns steps); release 1.2's bridge fails
   * - chip-ratio runs
     - every run passes at 32 cycles a chip and 8.138 ns; the resets run at
       28 and 8.138 ns fails on the frame timer alone
   * - scan
     - 21 chains flushed, no inverting link
   * - release identity
     - ``signoff/base_identity.txt`` of this layout, matched by the release
       run

Changes since release 1.5
-------------------------

- Every ``gap_start`` strobe while busy writes its own ERROR cause 3 record
  with the running gap's number, in strobe order; up to 255 wait in the
  sequencer and a strobe beyond that is ignored without a record. A job
  stays busy until its GAP, abort or DONE record and its overrun records
  are written, so records of two gaps never wait together (review row G1).
- A job takes ``short_capture``, the four step enables and ``cg_shift`` at
  its accepted strobe (G2).
- A restart keeps the ``st_exp_init`` of its own write while it waits for a
  search (G3).
- The lane link sends no samples for chips 510 and 511 of each 512-chip
  block, and the deskew emits a zero word for each right after the chip at
  position 509 and takes ALN at position 0 alone. A lane then carries 1,021
  words in 1,023.95 to 1,024.05 slots per 512 chips, so a PHY that keeps the
  rules carries the stream with a bounded delay for ever. The reference
  model stores the same zero words, and the test cases were written again
  from it (G4).
- The testbench's PHY keeps every link rule at exactly the serving chip
  rate with lanes at +/-50 ppm, up to 8 words of skew and SKP in place of
  a due word after 1,015 to 1,023 words on two lanes and 512 to 1,023 on
  the other two, and ``make lane-long`` runs one stream over more than
  eight frames (G5).
- ``scan_en`` is a tester input with the 10 ns budget in ``shift`` and
  ``capture``, timed at every scan enable and clock-gate test enable (G6).
- ``GAP_INFO.sequence`` is documented, and read by the model, as the number
  of the last completed capture, and the interface settles ten rules that
  it left to a guess.
- ``make signoff`` and CI no longer run the proof against release 1.4 and
  the report of the folded fixes' nets, which hold for release 1.5; release
  1.5 is signed off by ``make signoff-release-1.5``.

Known faults and limits
-----------------------

- Open in ``signoff/pending``: the global-route overflow (4 tracks at the
  first placement, 41 on 40 edges in the routing stage, detailed routing
  clean) and spare group g40 beside a gcell that the routing stage fills to
  94%.
- The zero words of chips 510 and 511 take 2 of every 512 chips out of each
  capture; the model and the search results include them.
- A 122.88 MHz grade is not signed off.
- No mask of release 1.5 carries over, since the block is placed and routed
  again.
- The testbench's runs take longer together than the 40 s that the
  sign-off's bench rules advise.

Rebuilding
----------

``make signoff`` in a clone of the release's commit rebuilds the block from
the RTL and signs it off.

Release 1.5
===========

Revision 1.5 is the next base for metal fixes. It writes the changes of
revisions 1.3 and 1.4 into the RTL, the model and the testbench as ordinary
code, and lays the block out again from the RTL with the flow of release
1.2 and its outline, macro places and orientations, pin order, power grid
and clock tree structure.

Figures
-------

Commit 695220e, final.def md5 1a5acca3c7fd4e2fe761f4c0841329cf,
release run 2026-12-25-release-1.5 (``make signoff`` in a clean clone with an
empty HOME, exit 0 after 74 minutes). The record holds the
table against release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - release 1.5
   * - sign-off
     - ``SIGNOFF PASS`` on ``signoff/srch.toml``, 29 checks in ``func``,
       ``shift`` and ``capture`` at three corners
   * - proof against release 1.4's patched RTL
     - ``capture``, ``gap_seq`` and the whole ``srch`` equal, 20,731
       registers paired by name, none inverted, 12 s
   * - cells after synthesis
     - 84,118; 99,383 placed, 1,248 of them spare cells in 96 groups
   * - workload power
     - 172.8 mW
   * - worst setup and hold
     - +0.118 ns (recovery of ``core_rst_n``, ss) and +0.017 ns (``shift``
       and ``capture`` at ff); +0.028 ns hold in ``func``
   * - global-route overflow
     - 5 tracks at the first placement, 50 on 49 edges in the routing
       stage (open)
   * - spare groups
     - 71 core, 3 ``hclk``, 6, 6, 5 and 5 of lanes 0 to 3; g41 beside a
       gcell at 108% (open)
   * - ``hclk`` and lane trees (ss, ``func``)
     - insertion 1.691 ns and 2.016 to 2.532 ns, skew 0.038 ns and 0.021 to
       0.075 ns, with 6 and 10 to 12 spare leaves
   * - IR drop
     - 1.36%
   * - coverage and mutants
     - 98.55% of lines, 96.16% of branches, 30 of 30 and 20 of 20
   * - reset-order run
     - 4 of 4 seeds pass on the RTL (lane part: 1,057 to 1,060 trials at
       2 ns steps, high-water mark at most 6 of 14), 1 of 1 on the routed
       netlist (536 lane trials at 4 ns steps, and 1,058 at 2 ns in a pass
       of its own); release 1.2's bridge fails
   * - chip-ratio runs
     - 12 of 12 runs pass at 32 cycles a chip and 8.138 ns; the resets run
       at 28 and 8.138 ns fails on the frame timer alone
   * - scan
     - 21 chains flushed, no inverting link
   * - release identity
     - ``signoff/base_identity.txt`` of this layout, matched by the release
       run

Changes since release 1.4
-------------------------

- The refused flag of release 1.3 is a register of the register file in
  ``gap_seq``, and the hclk synchronizer of ``core_rst_n`` of release 1.4,
  with ``core_in_reset_h`` its complement, is written in ``srch``. The
  model's refused flag and the testbench's refused and reset-order tests are
  ordinary code. In ``func`` the RTL does what release 1.4 does at every
  port, cycle for cycle, reset cycles included, and the equivalence checker
  proves it against release 1.4's patched RTL with every input free in
  every cycle (``make fold-equivalence``). The ERROR at H1 and H2 after
  ``hresetn`` stays.
- ``CHIP_CYCLES``, a parameter of ``srch`` passed to ``capture``, sets the
  core cycles of a chip for the frame timer and the chip numbering. It is 28,
  which gives the timer of the earlier releases. The testbench times its
  frame model from the chip time of its own lane stream, takes the core
  period as a run setting and checks the frame timer against the stream.
  ``make chip-ratio`` runs every bench run at 32 cycles a chip and 8.138 ns,
  which must pass, and a run at 28 and 8.138 ns, which must fail. The flow
  stops where the constrained core period times ``CHIP_CYCLES`` differs
  from the chip time of 260.417 ns by more than 0.1% (review row F3).
- The reset-order run gains each lane reset against ``core_rst_n``, both
  orders, with the second release swept over two lane periods in steps of
  at most 2 ns and late resolution, checking pointers, high-water marks and
  error counts (review row F1).
- The core spare groups are placed again by the rule of release 1.2.
  Domain groups have their flip-flops on ``hclk`` or lane leaves, the first
  beside the bridge or beside each receiver and more by the same reach rule,
  3 for ``hclk`` and 22 for the lanes, since each lane's reset synchronizers
  stand beside their pins about 2 mm from the receiver. The floorplan check fails unless every ``hclk`` and lane register
  has a spare flip-flop of its own domain within 200 um (review row F2).
- All 21 scan chains are stitched again, one domain each and none through
  an inverter, and the floorplan check fails any inverting link. The
  refused flag joins a core chain. The two inverting links of release 1.4's
  hclk chain are gone. The scan-out streams and patterns of release 1.4 do
  not carry over, and patterns are generated anew from the chains of
  revision 1.5 (review row F4).
- The global-route overflow was attempted once more on the new placement,
  from its cause, the met4 straps' via stacks in the south band, and the
  attempt was taken back (run 2026-12-25-fold-layout).
- Releases 1.2, 1.3 and 1.4 are signed off by ``make signoff-release-1.2``,
  ``-1.3`` and ``-1.4`` in checkouts of their own commits (see Rebuilding a
  release).

Known faults and limits
-----------------------

- A 122.88 MHz grade is not signed off. The bench passes every run at 32
  cycles a chip and 8.138 ns, but no layout or timing was made at that
  period.
- With the core running, an address phase at the first or second ``hclk``
  edge after ``hresetn`` still gets ERROR at once without effect, as in
  release 1.4. A stall in its place would be a change of function.
- Test patterns of release 1.4 do not apply, since the chains differ.
- Open in ``signoff/pending``: the global-route overflow (5 tracks at the
  first placement, 50 on 49 edges in the routing stage, detailed routing
  clean) and spare group g41 beside a gcell that the routing stage fills to
  108% (run 2026-12-25-fold-layout).
- No mask of releases 1.2 to 1.4 carries over, since the block is placed
  and routed again.
- The testbench's runs take longer together than the 40 s that the
  sign-off's bench rules advise.
- Found after release (review rows G1 to G6, mended in revision 1.6): an
  overrun strobe that comes while an earlier overrun record waits leaves no
  record of its own; the step enables and ``cg_shift`` are taken at the end
  of the capture rather than at the accepted strobe; a restart that waits
  for a search takes ``st_exp_init`` from a later ``CTRL`` write; the lane
  link has no room for ALN and SKP beside two samples a chip, so a PHY that
  keeps every rule leaves the delay range after about seven frames and every
  stamp is then 512 chips off; the testbench's link ran 1% slow and hid it;
  and ``scan_en`` is timed in no mode.

Rebuilding
----------

``make signoff`` in a clone of the release's commit rebuilds the block from
the RTL and signs it off, and so does ``make signoff-release-1.5`` at a later
head.

Release 1.4
===========

Release 1.4 is commit c9c0c5f, final.def md5
b88ea7ad74930a051ce389d8e4db5cae. It corrects the reset order of the AHB
bridge as a second metal-only change, on the layout of release 1.3 with two
more of its spare cells.

Figures
-------

From run 2026-12-25-release-1.4, ``make signoff`` in a clean clone of commit
c9c0c5f with an empty HOME, which ended with exit 0 after 73 minutes. CI
passed on the same commit in 19 minutes with the same three layouts.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - measured
   * - sign-off
     - ``SIGNOFF PASS`` on ``signoff/srch-bridge.toml``, 30 checks in
       ``func``, ``shift`` and ``capture`` at three corners, ``frozen``
       among them
   * - starts
     - release 1.2 rebuilt to final.def md5 1ee13e04 and release 1.3 to
       c3b06bb4, all 12 hashes of each identity matched
   * - cells after synthesis of the patched RTL
     - 84,118
   * - cells added, removed, moved or resized
     - 0, 0, 0 and 0 against release 1.3
   * - spare cells used
     - 23 of 923, ``spare_g10_inv_0`` and ``spare_g10_inv_1`` beside the
       21 of release 1.3
   * - nets routed again
     - 7, all of the gate list, against a bound of 13
   * - changed masks
     - mcon, met1, via, met2, via2 and met3, against release 1.3 and
       against release 1.2
   * - power of the workload
     - 173.01 mW
   * - worst setup slack
     - +0.161 ns (``func``, ss_100C_1v60, the reset crossing into lane 0's
       synchronizer)
   * - worst hold slack
     - +0.016 ns (every mode, ff_n40C_1v95)
   * - changed nets on sign-off's parasitics
     - 0.441 ns of slew at most at ss, +0.204 ns of hold at least at ff
       (``make bridge-net-report``)
   * - clock trees
     - core_clk skew 0.286 ns and insertion 3.988 ns, hclk insertion
       1.264 ns, scan_clk 4.239 ns over all roots (ss_100C_1v60)
   * - Gray pointers
     - 1.691 ns worst path, 0.634 ns worst spread
   * - static IR drop
     - 1.36% on the worst rail
   * - coverage and mutants
     - 98.55% of lines and 96.16% of branches, mutants 30 of 30 and 20 of
       20
   * - reset-order run
     - 4 of 4 seeds pass on the patched RTL with late resolution, 2 of 2 on
       the routed netlist, and 4 of 4 fail on release 1.3's RTL with 217 to
       228 bench failures each
   * - hand-off against sign-off
     - equal on every compared endpoint in all 15 mode, corner and check
       pairs

Identity of the layers, against release 1.3:

.. code-block:: text

   line         release 1.3                                                        release 1.4
   placement    257174adc6e01cd16a08642cca1916cd1c34ac9e506b9e4421d1c89635fa7ebb   unchanged
   base_layers  7ba6155de256480bbf40d22c5e3dd62de9f8de8675c586f8519d7809403e397c   unchanged
   mcon         de701397c6e3c0f2740ee5e36ff6a45a06caf0ac0a8f20a2dc6c38cece447fa3   d30ee78bc0ac81693f8f0de168a8b1f4f1981538ab81532545f6b3a5ec0ad355
   met1         3fa24610659b23858997dc9df3abcb6995b1fa4913cc2a4115c8a2cf90a5b1ea   b04ebc11e88f28e492cb21414a7dfcbcf96bee638a41f0dfa2ae9e1d619b6d94
   via          6179d5f7bee35fa3a84336b4bb03c3c71b4047740e47c5a9071ad11e3d85dba8   c4daac14ce5cc3ea40ac390ca97672bdc15bc50fbcde4ae1252384c33f810bc2
   met2         06328b547bb16aa980cfeffee879229c9f05c09fc157af45f4da26716548bcb3   2747a2136e59c0254a96287d83032096e5d0f1d24324a034051bdd6a2a1a4344
   via2         b972b6a813c822cbd7758c608750b1766edfa1ed2c0fdd7e67f72244042398c3   867a31e90b0716b0e225e95deec74d5dd979daf5b9e94a7db5c17dc2f1d0632e
   met3         6ac5828e1beeed13ba209c4890c452a3aabadf593a0342b62a7f66ee424b1e2e   7870dd5d68236dad3ef17ac99dd7e25f517e29cc80ebb70a0c230881fb33c5a5
   via3         6e22b800caea4b899fb9bf3782d019d5b650b4d8284878b9c00b5ebc68fb8013   unchanged
   met4         a4d85232d7c86f88e8e4055dd35bde928ca8867ca1ef7f3f3c9b467b3071afa4   unchanged
   via4         479af31c55307914093c09bdf35ab272181602337feb2132bbb357f89cdaef46   unchanged
   met5         bf6c3370a73248e48e7f54f8e2541fc19054fca8a54c8daa0658ea5c874989de   unchanged

Changes since release 1.3
-------------------------

Up to release 1.3 the bridge's ``hclk`` side took the core as running after
``hresetn`` until its synchronizer showed otherwise. Release 1.4 makes
``u_core_reset_to_hclk`` a synchronizer of ``core_rst_n`` itself, reset to 0
under ``hresetn``, with ``core_in_reset_h`` its complement. After
``hresetn`` the hclk side then takes the core as in reset until it has seen
``core_rst_n`` high on two ``hclk`` edges. With the core running, an address
phase at the first or second ``hclk`` edge after ``hresetn`` gets ERROR at
once, and the first carried one is at the third. The reasons are given under
Reset order in the specification.

In metal, the synchronizer's two flops keep their cells, names and reset.
The first stage's D moves from an inverter's output to ``net43``, the
buffered ``core_rst_n`` 6 um away. ``spare_g10_inv_1`` on the last stage's Q
drives ``core_in_reset_h`` into its buffer line. The hclk scan chain runs on
through that line to ``u_ahb_port.bus_state[2]``, so ``spare_g10_inv_0`` on
the first stage's Q drives the last stage's scan input and keeps the chain
shifting the data it shifted in release 1.3. Seven nets are routed again on
met1 to met3 while every other net is held. No cell is added, removed, moved
or resized, and the release's inverter ``rebuffer18246`` stays in place with
no load.

The plan had a spare inverter on the inverted net drive the first D. That
edit was built and proved, and sign-off read its path from ``core_rst_n`` at
-0.037 ns of setup against the 6.0 ns bound of the reset crossing, since the
nearest spare group lies about 100 um from the synchronizer (run
2026-12-25-bridge-eco, review row B6).

The sources of the change are the patches ``eco/bridge/rtl.patch`` and
``eco/bridge/bench.patch``, applied after those of release 1.3 by ``make
bridge-sources``, and the script ``eco/bridge/eco.tcl`` on the shared
procedures of ``eco/procs.tcl``. The script finds every net by function,
lists each net whose pins change with its layers, and stops on one that the
gate list does not name or one wired above met3. The edited netlist is
proved by sign-off's ``equiv`` and ``rtl`` before any wire is laid.
``signoff/srch-bridge.toml`` freezes the layout against the rebuilt release
1.3 with via3 to met5 kept, and admits no cell added, removed, moved or
resized and at most 13 rerouted nets. The release adds ``make reset-order``,
``make bridge-net-report``, ``make bridge-masks`` and the floorplan check's
rule on the inverting links of a chain.

The fault it corrects
---------------------

Releases 1.0 to 1.3 fail when both resets are low, ``hresetn`` rises first,
and ``core_rst_n`` rises within about one ``hclk`` cycle of the first queued
address phase, 1 to 6 ns after it in the project's run. The hclk side takes
that transfer as if the core were running and flips ``req_toggle``. One or
two edges later ``core_in_reset_h`` shows the reset, which has already
ended, so the transfer is answered ERROR and ``req_toggle`` is cleared. The
core side, out of reset by then, reads both edges of the toggle as requests.
It performs the refused transfer and acknowledges twice. The acknowledges
then run one ahead of the requests, and each later read gets the answer of
the read before it until an idle gap. On release 1.3, ``make
bridge-reset-order`` found 5 of 36 reads wrong (run 2026-12-25-release-1.3).

The tables below give the first access after a reset in releases 1.0 to
1.3. H1 to H3 are the hclk edges after ``hresetn`` rises and E1 to E3 those
after ``core_rst_n`` rises, as under First access after a reset in the
interface.

.. list-table:: After ``hresetn``, releases 1.0 to 1.3
   :header-rows: 1
   :widths: 20 40 40

   * - address phase
     - core running
     - core in reset
   * - H1
     - carried
     - ERROR after two wait states, without effect while the core stays in
       reset
   * - H2
     - carried
     - ERROR after one wait state
   * - H3 and later
     - carried
     - ERROR at once before E3

.. list-table:: After ``core_rst_n``, with ``hresetn`` high, releases 1.0 to 1.3
   :header-rows: 1
   :widths: 20 80

   * - address phase
     - outcome
   * - E1 and E2
     - ERROR at once, or carried where ``hresetn`` rose shortly before and
       the port still takes the core as running
   * - E3 and later
     - carried, from E4 when the first stage takes ``core_rst_n`` late at E1

A fabric that starts no transfer before the third hclk edge after
``hresetn``, and none while ``core_rst_n`` is low or within two hclk edges
after it rises, stays clear of the fault (see Resets in Tektite-SRCH
integration notes).

Known faults and weaknesses
---------------------------

- With the core running, an address phase at the first or second ``hclk``
  edge after ``hresetn`` gets ERROR at once without effect. A stall in its
  place needed an ``hclk`` flip-flop, and every spare flip-flop is a
  ``core_clk`` leaf (review row F2).
- The first D takes ``net43``, where the plan's review row B3 asked for the
  raw reset net to stay as it was and a spare inverter on the inverted net
  to drive the stage (review row B6). The port's own net is untouched.
- The hclk chain, ``scan_in[20]`` to ``scan_out[20]``, 88 flip-flops long,
  has two inverting links, one from its 16th flip-flop,
  ``u_core_reset_to_hclk.stage[0]``, to the 17th, ``stage[1]``, and one
  from the 17th to the 18th, ``u_ahb_port.bus_state[2]``. The data shifted
  out is that shifted in, as in release 1.3, but ``stage[1]`` holds the
  complement of the bit at its place in the chain. A chain description for
  pattern generation marks that cell as inverted, and patterns made for
  release 1.3 are made again for release 1.4, whose logic differs at that
  synchronizer.
- The refused flag, ``spare_g39_sdfrtp``, stays outside the scan chains, and
  the hclk side's ERRORs do not set it (see Release 1.3).
- The reset-order run's late resolution acts on the first stage of five
  synchronizers, only for input changes within 0.5 ns before the edge, and
  settles within the cycle. It never applies to the recovery of
  ``hresetn``. Sign-off runs the bench from one seed, and the spread over
  seeds with late resolution runs only in ``make reset-order``.
- Line 137 of the bridge, a transfer abandoned in its data phase by a core
  reset, is not covered.
- The global-route overflow and the hold slack of release 1.2 stay, and so
  do the slews of release 1.3's tapped nets.

Rebuilding
----------

``make signoff-release-1.4`` at the head, or ``make signoff`` in a clean
clone of commit c9c0c5f. Either rebuilds release 1.2 and matches its
identity, makes the change of release 1.3 and matches that identity,
applies the patches of ``eco/refused`` and ``eco/bridge``, proves the edited
netlist, makes the change and runs the whole ``signoff run
signoff/srch-bridge.toml --record`` and every check of the project's own on
the changed layout. The head's target then checks the final.def md5.

Release 1.3
===========

Release 1.3 is commit 87d7c63, final.def md5
c3b06bb48a8546f161f1098019c3ebf6. It adds the refused-transfer flag
``STATUS[6]`` as a metal-only change on the layout of release 1.2, with 21
of its spare cells.

Figures
-------

From run 2026-12-25-release-1.3, ``make signoff`` in a clean clone of commit
87d7c63 with an empty HOME, which ended with exit 0 after 64 minutes. CI
passed on the same commit in 19 minutes with the same two layouts.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - measured
   * - sign-off
     - ``SIGNOFF PASS`` on ``signoff/srch-refused.toml``, 30 checks in
       ``func``, ``shift`` and ``capture`` at three corners, ``frozen``
       among them
   * - start
     - release 1.2 rebuilt to final.def md5 1ee13e04, all 12 hashes of its
       identity matched
   * - cells after synthesis of the patched RTL
     - 84,555
   * - proof of the edited netlist before routing
     - sign-off's ``equiv`` in 48 s and ``rtl`` in 284 s
   * - cells added, removed, moved or resized
     - 0, 0, 0 and 0 against release 1.2
   * - spare cells used
     - 21 of 923, 5 in g66, 9 in g35 and 7 in g39
   * - nets routed again
     - 41, the 39 of the gate list and two held nets that the router freed
       beside spare_g39, against a bound of 45
   * - changed masks
     - mcon, met1, via, met2, via2 and met3
   * - power of the workload
     - 173.01 mW
   * - worst setup and hold slack
     - +0.164 ns and +0.016 ns
   * - new paths
     - +0.295 ns of setup at ss and +0.340 ns of hold at ff, on the layout
       tool's extraction
   * - static IR drop
     - 1.36% on the worst rail
   * - coverage and mutants
     - 98.55% of lines and 96.16% of branches, mutants 100% of all and of
       control
   * - hand-off against sign-off
     - every compared endpoint within 0.1 ps, no negative slack

Identity of the layers, against release 1.2:

.. code-block:: text

   line         release 1.2                                                        release 1.3
   placement    257174adc6e01cd16a08642cca1916cd1c34ac9e506b9e4421d1c89635fa7ebb   unchanged
   base_layers  7ba6155de256480bbf40d22c5e3dd62de9f8de8675c586f8519d7809403e397c   unchanged
   mcon         ac3ccc247417c55a3ce5c7f2e309a831a3ae86e78860e2b5d5b44cdaac93fd4d   de701397c6e3c0f2740ee5e36ff6a45a06caf0ac0a8f20a2dc6c38cece447fa3
   met1         25d7d8be3326069a1bb6de88167ffec383a97a394e3740eb29a0439fb9838970   3fa24610659b23858997dc9df3abcb6995b1fa4913cc2a4115c8a2cf90a5b1ea
   via          60398144193a15cb0a0ee0c73dc9e65f4976e209028519637021e44426ea303a   6179d5f7bee35fa3a84336b4bb03c3c71b4047740e47c5a9071ad11e3d85dba8
   met2         19dd79c106e53489ba7d70b6ba5a6e167d9e3156387017c3eb872c5fcc4ef3c2   06328b547bb16aa980cfeffee879229c9f05c09fc157af45f4da26716548bcb3
   via2         fdf97eae87539bd1d25c767f4565bcc9eb6855c58558e4085531dd801f7f29cb   b972b6a813c822cbd7758c608750b1766edfa1ed2c0fdd7e67f72244042398c3
   met3         dccec46079a38b1942be88ee300827b254cc82cf0dec89343357f61aecbd74a1   6ac5828e1beeed13ba209c4890c452a3aabadf593a0342b62a7f66ee424b1e2e
   via3         6e22b800caea4b899fb9bf3782d019d5b650b4d8284878b9c00b5ebc68fb8013   unchanged
   met4         a4d85232d7c86f88e8e4055dd35bde928ca8867ca1ef7f3f3c9b467b3071afa4   unchanged
   via4         479af31c55307914093c09bdf35ab272181602337feb2132bbb357f89cdaef46   unchanged
   met5         bf6c3370a73248e48e7f54f8e2541fc19054fca8a54c8daa0658ea5c874989de   unchanged

Changes since release 1.2
-------------------------

In release 1.2 a host that posts ``CELL`` writes or window reads learns of
a refusal only from ``hresp`` on that transfer. Release 1.3 adds the sticky
``STATUS.refused``, set by each ERROR of the register file, and answers a
``STATUS`` write with OKAY, clearing the flag where data bit 6 is 1. A
``STATUS`` write got ERROR before, as any write of a read-only register did.
The function is given under Refused transfers in the specification.

Release 1.2 has no decode of a ``STATUS`` write, since its register file
answers the writes of every read-only register through one minimized error
term. The change builds the decode and the flag from 13 nets of the release
netlist, each found by its function (``eco/refused/taps.py``), and from 21
spares of groups g66, g35 and g39, 20 of them combinational. The register
file's decode cells are weak and lie 60 um or more from any spare group, so
each weak net feeds a single pin of the nearest spare, and the ``STATUS``
decode is built from buffered address bits and the release's own partial
decodes. The flag is ``spare_g39_sdfrtp`` on its ``core_clk`` leaf, outside
the scan chains. Its reset is taken by function from a register-file
register that the core reset alone clears. It enters the read data on the
hold term of the ``o21ai`` that loads ``reg_rdata_q[6]``, since that cell's
data input carries the SRAM read path, which has no time for a further cell.

The script ``eco/refused/eco.tcl`` lists the layers of every net that it
will touch and stops on one wired above met3. It routes the changed nets
again on met1 to met3 while every other net is marked special and held,
since the router otherwise moves sound wires of other nets, met4 and met5
included. The edited netlist is proved against the patched RTL by
sign-off's ``equiv`` and ``rtl`` before any wire is laid.

The sources of the change are the patches ``eco/refused/rtl.patch``,
``bench.patch`` and ``model.patch``, applied by ``make refused-sources``.
``signoff/srch-refused.toml`` freezes the layout against the rebuilt release
1.2, allows changes on mcon to met3 alone, and admits no cell added,
removed, moved or resized and at most 45 rerouted nets. The release identity
gains a hash of each routed layer, and the release adds ``make
refused-masks``, the floorplan check's count of used spares, a ``STATUS``
read in the four-state check and ``make bridge-reset-order``.

Known faults and weaknesses
---------------------------

- The bridge's reset-order fault (see Release 1.4). ``make
  bridge-reset-order`` fails on this release, and its sign-off lists the
  miss as an open item.
- The ERRORs that the ``hclk`` side gives at once (size, alignment,
  unmapped address, core in reset) do not set the flag, since no spare
  flip-flop is clocked by ``hclk``.
- The flag is outside the scan chains, so scan does not test it.
- Two tapped nets end within 1% of the 1.0 ns slew limit at ss on
  sign-off's parasitics, the release's decode of address bits 11 to 14 at
  0.991 ns and the index-2 net that reaches spare_g39 at 0.984 ns.
- The new paths' slacks rest on the layout tool's extraction. Sign-off
  times them with the whole block and does not report them apart.
- The merged li1 of the change's region was compared with the release's
  once by hand (run 2026-12-25-refused-eco), not by ``make signoff``.
- The global-route overflow and the hold slack of release 1.2 stay.

Rebuilding
----------

``make signoff-release-1.3`` at the head, or ``make signoff`` in a clean
clone of commit 87d7c63. Either rebuilds release 1.2 and matches its
identity, applies the patches of ``eco/refused``, proves the edited
netlist, makes the change and runs the whole ``signoff run
signoff/srch-refused.toml --record`` and every check of the project's own on
the changed layout. The head's target then checks the final.def md5.

Release 1.2
===========

Release 1.2 is commit 9b73a88, final.def md5
1ee13e04c9ec485a59d54ad448e46f19. It adds spare cells for metal-only changes
and makes the hand-off timing agree with sign-off, with the RTL of release
1.1.

Figures
-------

From run 2026-12-25-release-1.2, ``make signoff`` in a clean clone of commit
9b73a88 with an empty HOME, which ended with exit 0 after 61 minutes. The
same layout had passed the same run on commit 08c752a in 49 minutes, and CI
in a clean clone of commit ee4f07f passed in 22 minutes on the same
final.def.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - measured
   * - sign-off
     - ``SIGNOFF PASS`` on ``signoff/srch.toml``, 29 checks in ``func``,
       ``shift`` and ``capture`` at three corners
   * - cells after synthesis
     - 84,712
   * - placed instances, fill aside
     - 100,558
   * - spare cells
     - 923 in 71 groups, 142 of them flip-flops on the ``core_clk`` tree
   * - cell area
     - 1,102,103 um2
   * - power of the workload
     - 173.01 mW, 172.33 mW without the spare cells' own
   * - worst setup slack, ``func``, ``shift`` and ``capture`` at ss
     - +0.165, +14.718 and +14.718 ns
   * - worst hold slack at ff
     - +0.016 ns in every mode
   * - clock trees
     - core_clk skew 0.286 ns and insertion 3.988 ns, lanes 2.364 ns and
       hclk 1.248 ns of insertion, scan_clk 4.238 ns over all roots, tree
       slew 0.393 ns at worst
   * - Gray pointers
     - 1.691 ns worst path, 0.634 ns worst spread
   * - static IR drop
     - 1.36% on the worst rail
   * - global-route overflow
     - 3 tracks at the first placement, 9 tracks on 9 gcell edges in the
       routing stage, detailed routing clean
   * - mutants
     - 30 of 30 over all modules, 20 of 20 in control logic
   * - hand-off against sign-off
     - every compared endpoint within 0.1 ps, no negative slack

Identity, from ``make base-identity`` in the release run for the placement
and base layers, and from a rebuild with the release's final.def md5 for
the routed layers:

.. code-block:: text

   placement    257174adc6e01cd16a08642cca1916cd1c34ac9e506b9e4421d1c89635fa7ebb
   base_layers  7ba6155de256480bbf40d22c5e3dd62de9f8de8675c586f8519d7809403e397c
   mcon         ac3ccc247417c55a3ce5c7f2e309a831a3ae86e78860e2b5d5b44cdaac93fd4d
   met1         25d7d8be3326069a1bb6de88167ffec383a97a394e3740eb29a0439fb9838970
   via          60398144193a15cb0a0ee0c73dc9e65f4976e209028519637021e44426ea303a
   met2         19dd79c106e53489ba7d70b6ba5a6e167d9e3156387017c3eb872c5fcc4ef3c2
   via2         fdf97eae87539bd1d25c767f4565bcc9eb6855c58558e4085531dd801f7f29cb
   met3         dccec46079a38b1942be88ee300827b254cc82cf0dec89343357f61aecbd74a1
   via3         6e22b800caea4b899fb9bf3782d019d5b650b4d8284878b9c00b5ebc68fb8013
   met4         a4d85232d7c86f88e8e4055dd35bde928ca8867ca1ef7f3f3c9b467b3071afa4
   via4         479af31c55307914093c09bdf35ab272181602337feb2132bbb357f89cdaef46
   met5         bf6c3370a73248e48e7f54f8e2541fc19054fca8a54c8daa0658ea5c874989de

Changes since release 1.1
-------------------------

- 71 spare groups of 12 cells and a tie each, 923 cells with 142 spare
  flip-flops on the ``core_clk`` tree and in no chain, fixed before the
  timed placement on a 240 um grid over every area with ``core_clk``
  registers, then where a register is out of reach and then by unit, away
  from gcells that the first placement's route fills (run
  2026-12-25-spare-cells). Their own power is 0.68 mW.
- The ECO stage and the hand-off SPEF are extracted in OpenROAD with the
  kit's cut resistances, which gives sign-off's SPEF to the byte, and ``make
  handoff-timing`` compares the hand-off set with sign-off's parasitics
  endpoint by endpoint (run 2026-12-25-handoff-timing).
- A 60% density limit over the first 100 um of rows along the south pins.
  The first placement's global route fell from 35 to 3 tracks over and the
  routing stage's from 22 to 9.
- ``make base-identity``, a spare row in the power breakdown, and the chain
  count and the equivalence copy leaving ``spare_*`` out.

Known faults and weaknesses
---------------------------

- The bridge's reset-order fault (see Release 1.4).
- A host learns of a refused transfer only from ``hresp`` on that transfer.
- Every spare flip-flop is a ``core_clk`` leaf, so a metal fix that needs an
  ``hclk`` or lane register cannot be made (review row F2).
- The global-route overflow of 3 and 9 tracks stays open in
  ``signoff/pending``, under the western correlator clusters, at the mouths
  of tier 3's two control channels and at three columns of the south band.
  Three further density limits each made it worse (run
  2026-12-25-spare-cells).
- Hold slack is +0.016 ns at ff_n40C_1v95 in every mode, from a
  correlator's code generator of cluster 4 into the sample bus's
  ``data_2[23]``. The routing stage's hold repair aims at 0.1 ns on
  global-route parasitics, and the margin was lost after it.
- The workload's power rose by 4.6 mW over release 1.1, of which the spare
  cells' own is 0.68 mW. The rest, in the clock trees and combinational
  cells of a layout that moved everywhere, was not split further.
- The top level's change of revision 1.1 is not proved against release 1.0.

Rebuilding
----------

``make signoff-release-1.2`` at the head, or ``make signoff`` in a clean
clone of commit 9b73a88. Either rebuilds the block from the RTL to the GDS,
runs the whole ``signoff run signoff/srch.toml --record`` and every check of
the project's own, writes the hand-off views and checks the base identity.
The head's target then checks the final.def md5.

Release 1.1
===========

Release 1.1 is commit 23946dd, final.def md5
42b7f8c2a07957a2f844ce7b9f044b86. It gates the clocks of ``core_clk``
register groups that hold their value, to bring the workload's power under
the 185 mW goal.

Figures
-------

From run 2026-12-25-release-1.1b, ``make signoff`` in a clean clone of
commit 23946dd with an empty HOME, which ended with exit 0 after 50 minutes.
CI passed on the same commit in 17 minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - measured
   * - sign-off
     - ``SIGNOFF PASS``, 29 checks in ``func``, ``shift`` and ``capture`` at
       three corners
   * - cells after synthesis
     - 84,712
   * - cell area
     - 1,078,403 um2
   * - clock gates
     - 176
   * - power of the workload
     - 168.45 mW
   * - worst setup and hold slack
     - +0.105 ns and +0.037 ns
   * - clock trees
     - core_clk skew 0.352 ns and insertion 3.909 ns, scan_clk 4.232 ns
       over all roots
   * - Gray pointers
     - 1.711 ns worst path, 0.838 ns worst spread
   * - static IR drop
     - 1.30% on the worst rail
   * - global-route overflow
     - 35 tracks at the first placement, 22 in the routing stage
   * - mutants
     - 30 of 30 over all modules, 20 of 20 in control logic

The first release run of the revision, on commit 814d918, had ended in
``SIGNOFF FAIL`` on slew, with setup open on three raw core reset crossings
and the clock and Gray-pointer reports over their limits (run
2026-12-25-release-1.1). Commit 23946dd cures these in the flow alone, with
the RTL unchanged (run 2026-12-25-eco-trials).

Changes since release 1.0
-------------------------

- 169 clock gates in front of ``core_clk`` register groups that hold their
  value, 176 in all, and one register, ``core_gate_open``, that holds the
  gates of registers with an asynchronous reset open through a core reset.
  The workload's power fell from 215.5 to 168.4 mW.
- Reset nets rebuilt as buffer trees from their synchronizers before the
  clock trees, with the reset synchronizers fixed beside their pins.
- A placement density limit over the open west end of tier 3, a reroute of
  nets with wiring faults and a diode on every net within 10% of an antenna
  ratio in the finishing stage.
- The test clock's port buffer drives the core clock mux alone, with one
  branch of repeaters for the other roots on each side.
- An ECO stage on the routed database for crossing hold cells, setup
  branch points, Gray pointer sizing and slew (``flow/eco.tcl``).
- ``make revision-equivalence`` proves the eleven changed units equal to
  release 1.0, and the power breakdown sums the sign-off's power by unit
  and class.

Known faults and weaknesses
---------------------------

- The bridge's reset-order fault (see Release 1.4).
- The hand-off SPEF came from the layout tool's own extraction, which read
  the accumulator path of correlator 9 in cluster 0 at -0.042 ns of setup,
  0.48 ns worse than sign-off (run 2026-12-25-handoff-timing). Release 1.2
  corrected it.
- The top level's own change is not proved against release 1.0. The whole
  block gave the equivalence checker no answer in time.
- The global-route overflow of 35 and 22 tracks. Detailed routing is clean.
- No spare cells.

Rebuilding
----------

``make signoff`` in a clean clone of commit 23946dd rebuilds the block from
the RTL to the GDS and signs it off with the flow and checks of the
release. ``make gds`` in a clean clone of commit dc81ae3 gave the same
final.def.

Release 1.0
===========

Release 1.0 is commit d9060d9, which holds the layout of commit a80aee8,
final.def md5 2d1b1e21e3f80252a55872be556d7df7. It is the first release.

Figures
-------

From run 2026-12-24-release-1.0, ``make signoff`` in a clean clone of commit
d9060d9 with an empty HOME, which ended with exit 0 after 46 minutes. CI
passed on the same commit in 19 minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - measured
   * - sign-off
     - ``SIGNOFF PASS``, 29 checks in ``func``, ``shift`` and ``capture`` at
       three corners, record 16 of 16
   * - cells after synthesis
     - 84,085
   * - cell area
     - 1,059,600 um2
   * - power of the workload
     - 215.52 mW
   * - worst setup and hold slack
     - +0.306 ns and +0.078 ns
   * - clock trees
     - core_clk skew 0.142 ns and insertion 2.999 ns, tree-pin slew
       0.364 ns at most
   * - Gray pointers
     - 2.115 ns worst path, 0.729 ns worst spread
   * - static IR drop
     - 1.90% on VGND, 1.60% on VPWR
   * - global-route overflow
     - 0 tracks at the first placement, 1 in the routing stage

Changes
-------

The first release. The finishing stage lengthens the VPWR strap that the
grid generator adds along channel A to both core edges, so that the chip
grid joins every met5 strap at its ends (run 2026-12-24-release-1.0).

Known faults and weaknesses
---------------------------

- The bridge's reset-order fault (see Release 1.4).
- 20,705 flip-flops clocked on every cycle behind 7 clock gates took
  76.6 mW of the 215.5 mW (run 2026-12-24-power-breakdown), which revision
  1.1 answered with clock gates.
- One surviving mutant of 30, a clock-gate enable stuck at 1, which costs
  power only.
- The global-route overflow of 1 track on 1 gcell edge in the routing stage,
  where the dump buses of the western correlator clusters cross the south
  band. Detailed routing is clean.

Rebuilding
----------

``make signoff`` in a clean clone of commit d9060d9 rebuilds the block from
the RTL to the GDS and signs it off with the flow and checks of the release.
Its sign-off there fails the lock's file comparison on the RTL alone, since
the lock holds the RTL of later releases.
