============================
Tektite-SRCH design review
============================

Tektite-SRCH (block ``srch``) is the compressed-mode interfrequency cell
searcher of a WCDMA modem, specified in Tektite-SRCH specification. Its
architecture was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. Each
finding below gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. No requirement was eased.

Testbench runs are named as in the testbench. The twelve sign-off runs are
``lane``, ``workload``, ``resets``, ``random_start``, ``errors``,
``slot_timing``, ``cpich_phase``, ``frame_boundary``, ``full_scale``,
``cell_replace``, ``test_mode`` and ``search_reads``. A further run,
``code_group`` (15 gaps), passes but stays out of the sign-off list for its
length. The flow checks are the floorplan check, the global route of the
first placement and ``signoff run --early``, all three in CI, and
``signoff run`` timing in ``shift`` and ``capture``. CI also runs a four-state
simulation from power-up, which fails if ``report_valid``, ``hreadyout`` or
``hresp`` is unknown after the resets.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Each accumulator negated its own addend by its own code chip. A CPICH
       received at 90 degrees of carrier phase then summed to about 45 over
       2,048 chips instead of about 2,048, and the cell was lost in the
       scrambling-code step and in path search. PSC and SSC hid the fault
       because their I and Q chips are equal.
     - serious
     - The code chip pair selects a quarter-turn of the sample, and each
       accumulator adds one operand. The loop stays select, negate and
       16-bit add.
     - ``cpich_phase`` (0, 45, 90 and 180 degrees and a random phase, bit
       for bit against the model), mutants on the select
   * - R2
     - The code generator ran freely, but the scrambling code restarts
       every 38,400 chips. A frame boundary 1,000 chips into a 2,048-chip
       integration cost 6.2 dB. Boundaries between capture chips 640 and
       2,176 cannot be avoided and hit about 4% of cell-gaps.
     - serious
     - The cluster configuration carries the chips to the frame end and the
       phase-0 state, and the generator reloads at that count.
     - ``frame_boundary`` (neighbour frame boundaries inside the
       integration, and a capture across the serving frame end)
   * - R3
     - A lane reset alone in mid-capture set the write pointer to 0, so the
       core saw 21 words in a 16-entry buffer, read stale words and
       misaligned chain 1 I until the next ALN. A lane held in reset hung
       the capture, and a core reset alone was the mirror case.
     - serious
     - Each crossing is reset as one unit. A lane reset clears the core side
       and the deskew lock and ends the capture with an ERROR record. A core
       reset clears every write side. A capture that gets no chip within the
       capture timeout is abandoned. The minimum reset length covers the
       round trip.
     - ``resets`` (each lane reset alone in mid-capture, one held far
       beyond the capture timeout), ``random_start``, ``errors`` (a silent
       link times the capture out)
   * - R4
     - The AHB toggle bridge replayed the last held write after a core reset
       alone, executed a transfer that was never held after ``hresetn``
       alone, and stalled or accepted transfers while the core was in reset.
     - serious
     - Either reset, synchronized into the other domain, clears the toggles
       and synchronizer state on both sides. While the core is in reset the
       port answers ERROR at once. The held registers stay unreset (see S1).
     - ``resets`` (``core_rst_n`` during an AHB write, ``hresetn`` in
       mid-transfer, an access in the first cycle after each reset)
   * - R5
     - Slot-timing energies hold four positions a word. Adjacent positions
       drained on consecutive cycles read the same word before the first
       write had landed, about five cycles later, and three of four updates
       were lost.
     - serious
     - The four positions of a word, both chains combined, make one
       read-modify-write, and a read waits for a write to the same word in
       flight.
     - ``slot_timing`` (three gaps, peak over adjacent positions of one
       word)
   * - R6
     - The macro LEFs put ``clk0``, ``csb0``, ``web0`` and the upper address
       bits on the west edge, ``clk1`` and some ``addr1`` bits on the top
       edge and ``csb1`` on the east edge. A macro flush with the west core
       edge, tier 1 flush with the north edge, or tiers 2 and 3 abutted could
       not be routed.
     - serious
     - Orientations alternate within each tier, so that neighbours share a
       control channel and a tie channel, and no macro lies within 14 um of
       a core edge. Tier 1 stands a routing gap below the north edge, and
       tiers 2 and 3 keep a gap between their backs.
     - floorplan check in CI (channels, orientation, edges), global route
       in CI
   * - R7
     - Shift mode runs every root at 40 ns, and a lane input held to its
       functional 52 ns budget missed setup there by about 13.5 ns.
     - serious
     - Functional budgets apply in ``func`` only. In ``shift`` every port is
       timed against ``scan_clk`` with the tester's budget, stated in the
       sign-off limits for mode ``shift``.
     - ``signoff run`` timing in ``shift``, ``--early`` in CI (the shift
       budgets)
   * - R8
     - The schedule left out the code-phase stepper. At one step a cycle a
       cell needed about 23,000 cycles, about 740,000 for 32 cells, against
       the cycle budget. At ``NUM_CORR`` = 80 the schedule left 2,722 cycles, fewer
       than stepping the 8 candidate codes takes.
     - serious
     - The stepper applies 256 steps a cycle, then single steps, and works
       on the next cell during the current cell's passes. The 8 candidate
       codes have their own row in the schedule. The usable minimum of
       ``NUM_CORR`` is 96.
     - ``workload`` (``search_cycles`` against the schedule at the chosen
       ``NUM_CORR``)
   * - R9
     - A cluster shares one code state, so the 16 SSCs needed 16 clusters
       and two passes at ``NUM_CORR`` = 128, and the 8 codes two passes
       below 8 clusters.
     - minor
     - In SSC mode the correlator index selects the SSC, so one cluster
       covers all 16. The schedule shows two scrambling-code passes below 8
       clusters.
     - ``workload``, ``code_group`` (outside the sign-off list)
   * - R10
     - A 16-bit accumulator that added ``I + Q`` with both at -8 reached
       32,768 and wrapped.
     - minor
     - The fix of R1 adds one operand of at most 8 in magnitude a chip, so
       the accumulators cannot wrap (see Correlator arithmetic in the
       specification).
     - ``full_scale``
   * - R11
     - As the write side counts it, a 16-entry elastic buffer filled to
       about 14 with 8 words of skew, which left the two-entry margin with
       nothing to spare.
     - minor
     - The buffer has 32 entries.
     - ``lane`` (high-water mark of each lane against the margin)

The same review checked the clock periods and uncertainties, the macro area
and the outline, the pins of the south edge, the falling-edge SRAM read into
a register beside each macro, the capture capacity, the dump drain rate
against the pass length, the gap arithmetic and the functional port budgets,
and found them sound. The accumulate loop fits the period only with a
carry-lookahead adder (see Correlator arithmetic in the specification).

R6 rests on the floorplan check and on the routed layout, which detailed
routing leaves without a DRC marker (run 2026-12-24-signoff-closure at commit
70f1612). The global route of the routing stage still overflows, as listed
under Measured figures in the specification. R7 rests on the constraints that
``--early`` checks and on sign-off timing of the routed layout in every mode
at three corners.

Second review
=============

A second review of the fixed architecture worked the resets, the timing
reference, the AHB start-up, the test modes and the cell list through it.
All five of its cases are fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reset from another domain changed running logic in mid-cycle. A
       held AHB register could be cleared asynchronously just before the
       core edge that read it, and a lane reset could drop the deskew lock
       at any point of a core cycle.
     - serious
     - Held registers have no reset. Each foreign reset is synchronized on
       both edges and applied as a synchronous clear. Pointers and toggles
       take one synchronizer stage more, so the clear arrives first.
     - ``resets``, ``random_start`` (resets at the minimum length, alone and
       together, in each cycle of a transfer between clocks)
   * - S2
     - Captures were matched to the serving frame by arrival time, so cell
       timing moved with the link delay. A lane that relocked 8 words later
       shifted every cell by 4 chips.
     - serious
     - The link sends ALN at serving chips that are multiples of 512, and
       chips are numbered from it, with the frame timer choosing only the
       multiple. A capture starts at an ALN chip and is stamped by its chip
       number.
     - ``lane`` (lane 2 is reset between captures and relocks 8 words
       later with a new skew, and the stamps, words and GAP records stay
       those of the model)
   * - S3
     - An AHB access in the first cycle after ``hresetn`` was lost, because
       the port's reset synchronizer still held the port in reset.
     - serious
     - The fabric releases ``hresetn`` synchronously to ``hclk``, and the AHB
       front end is reset from it directly. The core sees ``hresetn``
       through an hclk flop and a synchronizer, and the hclk side starts out
       taking the core as running, so the first address phase after
       ``hresetn`` alone is served with OKAY.
     - ``resets`` (the first transfers after each reset, and ``hresetn``
       at each point of a transfer)
   * - S4
     - In scan capture every root runs on ``scan_clk``, and lane pointer bits
       could reach the core synchronizers before the 4.5 ns core edge.
       Neither signed-off mode checks this.
     - serious
     - Scan capture is a signed-off mode (``test_mode`` 1, ``scan_en`` 0,
       ``scan_clk`` at every root), timed by ``signoff run`` at
       ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the tester budgets
       of shift. The test clock is balanced at each root, and the flow
       repairs hold in all three modes at once. The Gray-pointer report
       holds the pointer paths to the bounds given under Crossings in the
       specification.
     - ``signoff run`` timing in ``capture`` (run 2026-12-24-signoff-closure
       at commit 70f1612, hold +0.078 ns at ff_n40C_1v95 and setup
       +15.606 ns at ss_100C_1v60),
       ``make gray-report``, ``test_mode`` (the test muxes and the reset
       bypass in function)
   * - S5
     - Replacing a listed cell mixed the old cell's paths and filtered RSCP
       into the new cell's measurements.
     - serious
     - Cell-list writes are refused with ERROR while a capture or search
       runs, ``STATUS.busy`` shows when, and each accepted write clears the
       entry's paths and filter.
     - ``errors`` (a list write while busy), ``cell_replace``

Revision 1.4 takes back the last part of the S3 fix. After ``hresetn`` the
hclk side now takes the core as in reset until it has seen ``core_rst_n``
high on two hclk edges, so with the core running the first carried address
phase is at the third hclk edge (see Review of revision 1.4).

Review of revision 1.1
======================

Revision 1.1 gates the clocks of ``core_clk`` register groups that hold their
value, to bring the workload's power to the goal given under Power in the
specification. The revision was read against the requirements and the
architecture for faults at limits, errors and mode changes and against the
power budget, and each case was checked against the RTL and constraints of
release 1.0 before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - An enable taken from a register that the asynchronous reset clears
       keeps the gate shut through a reset. A group cleared synchronously
       then keeps its value from before the reset, and a load at reset exit
       lands a cycle late, so an access in the first cycle after the reset
       reads the old value.
     - serious
     - Synchronous clears and reset-exit loads enter the gate enable
       directly from their source, and an enable register resets to 1
       (open).
     - The proofs of the eleven changed units of the 1.1 RTL against those
       of the 1.0 RTL with the gates taken as enables and the resets free in
       every cycle (``make revision-equivalence``; the top level's own change
       is not proved), ``resets`` and ``random_start`` unchanged, and
       sign-off ``gatesim`` from random starts (runs 2026-12-25-release-1.1
       and 2026-12-25-release-1.1b)
   * - P2
     - A reset flag asserted asynchronously into ``core_clk`` and used in a
       gate enable races the gate's latch, which closes before the leaf
       flops are clocked, so a register misses the edge that its state
       machine took.
     - serious (checked)
     - In the 1.0 RTL ``lane_in_reset`` comes from a two-stage synchronizer
       and foreign resets already act as synchronous clears (S1). Every
       enable is built from synchronous ``core_clk`` signals only.
     - Sign-off ``crossings``, and the enables as read in the RTL of the
       revision
   * - P3
     - In ``capture`` every root runs on ``scan_clk``, so a former crossing
       is a same-clock path. Deeper gated core trees against shallow lane
       and ``hclk`` trees would make hold repair on those paths eat the
       6.0 ns Gray-pointer budget of ``func``.
     - minor (checked)
     - ``capture`` already times the crossings with hold and carries no
       crossing exception. ``scan_clk`` stays balanced across the six
       roots, and the Gray pointers are measured again on the new trees.
       The first layout of the revision showed the risk: a hold cell put in
       for ``capture`` spread lane 2's reserved-code pointer over 1.273 ns
       (run 2026-12-25-release-1.1). The ECO stage now gives each hold cell
       on a crossing into a first stage the least delay that keeps hold,
       and sizes up the latest bit of a pointer that spreads over 0.8 ns.
     - ``signoff run`` timing in ``capture``, ``make gray-report``,
       ``make clock-report`` (run 2026-12-25-release-1.1b: 0.838 ns of
       spread at worst)
   * - P4
     - Where a gate takes the place of a register's hold path, an enable
       stuck at 1 reloads the register every cycle, which changes function.
       Listed as a power-only mutant, it would hide a test gap.
     - minor
     - Every gated register keeps its own load condition, so the gate
       enable only saves power. A survivor on a gate enable is listed as
       power-only once it is proved equal to the design, and any other
       survivor gets a test.
     - Sign-off ``mutants`` and the mutant record of the revision (runs
       2026-12-25-release-1.1 and 2026-12-25-release-1.1b: no survivor on a
       gate enable)
   * - P5
     - 185 mW needs 30.5 mW from the standard cells. The units outside the
       correlator array give about 20 mW, so without gates inside each
       correlator the goal is missed, and the lane, ``hclk`` and small
       groups offer under 2 mW and sit at the crossings.
     - budget
     - Each correlator gets a gate for its dump registers, and each cluster
       gates its configuration and output registers. The lane domains and
       ``hclk`` stay ungated.
     - Sign-off ``power_mw`` goal, and the power breakdown by unit
       (``scripts/power_breakdown.py``)

Review of revision 1.2
======================

Revision 1.2 adds spare cells for metal-only changes, makes the hand-off
timing agree with sign-off endpoint by endpoint, and works on the global-route
overflow, with the RTL unchanged. The revision was read against the
requirements and the plan for faults in the spare cells, the hand-off
agreement and the routability rule, and in a later metal-only ECO that must
use the spares. The channel-A figures were recomputed from the macro sizes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - Agreement judged on the worst slack alone passes a flow fix that moves
       the accumulator path from +0.03 to +0.50 ns while the next path, at
       +0.06 ns, stays within 50 ps of sign-off's worst. Port paths, which
       chip integration times from this set, are never compared.
     - serious
     - ``make handoff-timing`` times each mode and corner in fresh sessions
       on the routed netlist and the written SDC, once with the hand-off SPEF
       and once with the sign-off's SPEF, and compares every port endpoint
       and every endpoint within 0.5 ns of the worst, setup at ss and tt and
       hold at every corner, against a 50 ps limit. It names the accumulator
       path of correlator 9 in cluster 0.
     - ``make handoff-timing`` in the release run, and its failure with the
       ff SPEF in the ss sessions (run 2026-12-25-handoff-timing)
   * - Q2
     - Shared by register count, channel A (about 680 of 20,700 ``core_clk``
       registers) gets about 2 of 70 groups, but it runs about 2,730 um
       between macro rows about 417 um tall, so a port register of C1 or C2
       is over 200 um from any group.
     - serious
     - Groups go first on a 240 um grid over every area that holds
       ``core_clk`` registers, channel A and the channels between macros
       included, then wherever a register is still out of reach, and only
       then by register count. The floorplan check holds every ``core_clk``
       register within 200 um of a group.
     - Floorplan check's spare rule in the release run, and its failure on
       a layout with a group removed (run 2026-12-25-spare-cells)
   * - Q3
     - No database or GDS is committed, so a metal-only ECO runs on a rebuild.
       A thread-count or tool change that moves one cell by one site still
       passes the ECO's sign-off, while its metal no longer fits the
       fabricated base layers.
     - serious
     - The release records a hash of the placement (name, master, location
       and orientation of every instance) and one of the GDS base layers
       (``make base-identity``), committed in ``signoff/base_identity.txt``,
       and the target fails on a rebuild that differs. The ECO flow of a
       later revision starts only from a rebuild that matches.
     - Release 1.2 record, and the script's failure on a layout with one cell
       moved by one site (run 2026-12-25-spare-cells); the routed layers of
       the start are checked as well since revision 1.3 (E5)
   * - Q4
     - Most groups by register count fall in the correlator array, about a
       third under the western clusters, a named hot spot. 0 overflow still
       allows 100% usage there, or can be reached by raising assumed
       capacity, so a later three-net fix finds no tracks.
     - serious
     - A group moves away from gcells that the first placement's global
       route fills over 80%, and the floorplan check fails on any group in or
       beside a gcell over 90% on met1 to met3 in the routing stage's global
       route. Overflow was worked on by lowering demand only, with the layer
       adjustments of release 1.1 kept.
     - Floorplan check's spare rule on the routing stage's usage map, and
       ``make groute``, in the release run
   * - Q5
     - With ``dfrtp_2`` alone, spare flops have no scan input and reset only
       to 0, so a fix to a clock-gate enable register (which resets to 1)
       spends both inverters.
     - minor
     - Each group has one ``sdfrtp_2`` and one ``sdfstp_2`` with ``SCE`` and
       ``SCD`` tied low, and the chain checks leave ``spare_*`` out until an
       ECO uses one.
     - Floorplan check (contents, ties, chains) and ``make scan-shift`` in
       the release run
   * - Q6
     - About 140 always-clocked spare flops at about 5.5 uW each, plus new
       clock branches into gated areas, cost about 1 mW, not under 0.5 mW.
     - minor
     - The plan states about 1 mW, and the workload's power is reported with
       and without the spares.
     - Power breakdown of the release run (``scripts/power_breakdown.py``,
       spare row)
   * - Q7
     - Spares inserted after global placement are not seen by the placer, so
       legalization pushes about 11,000 um2 into rows at target density, hot
       spots and channel A included.
     - minor
     - Groups are fixed before the timed global placement. Where that
       placement carries registers out of reach, the added groups are fixed
       and the timed placement runs again.
     - Placement density and ``make groute`` of the release run

Review of revision 1.3
======================

Revision 1.3 adds the sticky ``STATUS.refused`` as a metal-only ECO on the
release 1.2 layout, built from its spare cells, with the RTL, testbench,
constraints and layout scripts of release 1.2 frozen. The revision was read
against the interface, the release 1.2 netlist and the rules of a metal-only
change for faults in the proof of the edited netlist, the decode that it
needs, the layers that it may change, the reset of the flag and the identity
of the layout that it starts from.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The flag is a spare flip-flop and keeps its ``spare_*`` name, while
       synthesis of the patched RTL names the register ``refused`` inside
       ``gap_seq``. A register-by-register proof that cannot pair the two
       fails.
     - serious
     - The edited netlist is proved against the patched RTL by sign-off's
       ``equiv`` before the layout is touched, with the spare flip-flop
       paired with the RTL register. The ECO script confirms by name the
       instance that it reconnects.
     - Sign-off ``equiv`` and ``rtl`` on the netlist edit, then on the ECO
       layout
   * - E2
     - A ``STATUS`` write with bit 6 at 1 and at 0. Release 1.2 has no
       ``STATUS`` write decode, only a minimized error term shared with the
       other read-only registers, so gating that term with an existing net
       would answer the write of another read-only register with OKAY too.
     - serious
     - The taps are found by their function. The ``STATUS`` decode is built
       from the held address bits of the core side, through buffered bits
       and the release's own partial decodes, since its address-low decode
       is too weak to reach a spare. The gate list is given by cell type
       and drawn from the nearest groups.
     - The patched testbench (``STATUS`` and every other read-only register
       written with bit 6 at 0 and at 1), ``equiv``
   * - E3
     - A spare's pins lie on li1, so its first connection needs a new mcon.
       Destroying the wire of a net routed partly above met3 removes its
       upper-layer shapes too, so a frozen list of met1 to met3 fails
       whatever the new route.
     - serious
     - The contact layer mcon is allowed. The ECO script lists the layers of
       each net that it will touch and stops on one above met3. Another tap
       is then chosen, as for ``reg_ack_q``, ``reg_error_q`` and the
       buffered write bit, or the allowed layers are widened.
     - The ECO script's layer listing, sign-off ``frozen``
   * - E4
     - A refusal, then ``hresetn`` alone, then a ``STATUS`` read. The
       nearest reset leaf can be the bridge's reset, which ``hresetn`` also
       asserts, and the flag then reads 0.
     - moderate
     - The reset net is chosen by function, traced back to the core reset
       synchronizer.
     - The patched testbench (a refusal, then ``hresetn`` alone and each
       lane reset alone at the minimum length, then a ``STATUS`` read that
       expects 1), ``equiv`` on the resets
   * - E5
     - ``make`` rebuilds release 1.2 with different routing that still
       matches the placement and base-layer hashes. ``frozen`` then passes
       against that start, while the GDS of revision 1.3 needs new via3 to
       met5 masks.
     - moderate
     - The release identity gains a hash of every routed layer, taken from a
       rebuild with the release's DEF md5. The ECO starts only on a full
       match, and the changed masks are listed against those hashes.
     - ``make base-identity``, seen failing on a start with one rerouted
       net, and the mask list of the release 1.3 record

Review of revision 1.4
======================

Revision 1.4 corrects the reset order of the AHB bridge as a metal-only ECO
on the release 1.3 layout, built from three of its spare cells, with the RTL,
testbench, constraints and layout scripts of the releases frozen. The
revision's plan was read against the specification, the RTL of the bridge
and the rules of a metal-only change, for faults in the port's outcome after
each reset, the test that must show the fault, the nets that the change
touches and the timing argument that no request can go stale. B5 comes from
reading the netlist of release 1.3 against the plan's gate list, and B6 from
sign-off's slack on the first edit.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The plan's reset paragraph said that every reset is released through
       a synchronizer in its own domain. With one on ``hresetn`` the bridge
       stays in reset for two edges after the release while ``hreadyout`` is
       high, so address phases at H1 and H2 end OKAY with no effect and those
       at H3 and H4 get ERROR. The outcome that the plan gives, ERROR at H1
       and H2 and carried from H3, is then wrong. Checked against the
       specification, where ``hresetn`` goes directly to every hclk flop
       since S3, so the bridge acts at H1.
     - serious (checked)
     - The plan states the direct ``hresetn`` of S3 and gives the port's
       outcome edge by edge, ERROR at H1 and H2 with the core running and
       carried from H3. Tektite-SRCH integration notes tell the fabric,
       under Resets, to start no transfer before H3.
     - Reset-order test, second part (a read or a write on each of the
       first eight edges after ``hresetn``, with the core running and in
       reset, an OKAY without effect failing)
   * - B2
     - A 1 ns sweep with nominal clocks. 107.52 MHz is exactly 1.75 times
       61.44 MHz, so hclk edges fall at only four phases of the core period.
       In RTL, or in a netlist without timing checks, every first
       synchronizer stage then resolves the same way, and the late path that
       the timing argument counts is never taken. With the library's checks
       on, some steps land in a recovery or setup window, and an X fails a
       correct netlist.
     - moderate
     - A random hclk start phase and hclk a few hundred ppm off nominal. On
       the RTL the first stage takes the old or the new value at random when
       its input changed within about 0.5 ns of the edge, over several
       seeds, and the late resolutions are counted.
     - Reset-order test on the RTL (``make reset-order``, several seeds,
       counts reported) and on the routed netlist. It must still fail on
       release 1.3.
   * - B3
     - The plan moved the first D onto the raw ``core_rst_n`` net, which
       runs along the south band to the core and lane reset synchronizers.
       Its pins change, so the ECO would destroy and route again a net of
       about two millimetres through the most crowded rows. The route can
       fail, a met4 segment stops the script, and the bound on rerouted nets
       taken from the gate list does not count it.
     - minor
     - The raw net is left as it is. A spare inverter on the existing
       inverted net drives the first D, and a second one on the last Q
       drives ``core_in_reset_h``. An inverted net shared with other loads
       would either trade the first D for the spare's input at the same
       place or be routed again on met1 to met3 and counted in the bound.
       The script lists every net whose pins change and stops on one that
       the gate list does not name.
     - The script's listing of nets and layers before the edit against the
       gate list, sign-off ``frozen`` and ``equiv``, and the
       ``nets_rerouted`` goal
   * - B4
     - The timing argument counted "three edges, about 49 ns" from the
       release of ``core_rst_n`` to the request. This mixes the first
       carried address phase (E3, at least 32.6 ns) with the toggle (E4, at
       least 48.8 ns).
     - minor
     - The toggle at E4, at least 48.8 ns after the release, and the request
       at the core side's compare at least 67.4 ns after it, against the
       core side's release by about 37.2 ns.
     - The B2 run with random first-stage resolution
   * - B5
     - The plan's gate list had two inverters. In the release 1.3 netlist
       the scan chain runs on from the last stage of the synchronizer,
       through the buffer line of ``core_in_reset_h``, to the scan input of
       ``u_ahb_port.bus_state[2]``. An inverter on the last stage's Q alone
       turns the chain's data over from there on, so the chain no longer
       shifts what it shifted in release 1.3.
     - moderate
     - A second spare inverter of the same group inverts the first stage's
       Q onto the last stage's scan input, so the chain shifts exactly as in
       release 1.3. The script stops unless exactly one scan input lies
       below the buffer line.
     - The project's scan shift check on the routed netlist, seen failing
       the hclk chain in every bit on an edit without the second inverter
       (run 2026-12-25-bridge-eco), and sign-off ``equiv``
   * - B6
     - The first D on a spare inverter of the inverted net, as B3 fixes it.
       The nearest spare group lies about 100 um from the synchronizer, and
       the way there and back with one more stage put the path from
       ``core_rst_n`` to the first stage 0.037 ns over the 6.0 ns bound of
       the reset crossing at ss in sign-off. B3's premise does not hold in
       this layout: the port enters beside the synchronizers, and every net
       of its buffer tree lies within 25 um of the pin.
     - serious
     - The first D takes ``net43``, the buffered ``core_rst_n`` 6 um away,
       and the old inverter is left without a load. ``net43`` is a short net
       of met1 and met2, routed again on met1 to met3 and counted in the
       bound. The port's own net is not touched. The script picks the net by
       its place in the port's buffer tree and its driver's reach.
     - Sign-off ``slack``, ``frozen``, ``equiv`` and the ``nets_rerouted``
       goal (run 2026-12-25-bridge-eco and the release 1.4 record)

One note needs no fix. ``core_in_reset_h`` clears ``req_toggle`` in every
state, so a core reset alone while the bridge is idle after an odd number of
transfers leaves both toggles at 0.

The same review worked ordinary traffic through the revision, ``hresetn``
first at every offset of ``core_rst_n``, ``core_rst_n`` first and both
together, one late stage in any of the three reset synchronizers, and
``hresetn`` or ``core_rst_n`` asserted in mid-transfer, and found them
sound. It also found sound the metal-only build with the existing
``sdfrtp`` cells, scan, and the flag of revision 1.3, which the new ERRORs
given at once do not set.

Review of revision 1.5
======================

Revision 1.5 writes the changes of revisions 1.3 and 1.4 into the RTL as
ordinary code, makes the chip ratio the parameter ``CHIP_CYCLES``, and lays
the block out again from the RTL with the outline, macro places and
orientations, pin order, power grid and tree structure of release 1.2. Its
plan was read against the specification, the RTL and the layouts of releases
1.2 to 1.4, for faults in the resets that the fold touches, in the metal
fixes that the new base must still allow, in a grade with another core clock
and in the claim that the function stays that of release 1.4. L1 and L2 are
the first two lane edges after a lane reset is released.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The bridge's synchronizer of ``core_rst_n`` started from "core
       running" up to release 1.3. Were the lane-side synchronizers of
       ``core_rst_n`` reset by their lane reset the same way, a lane released
       just before ``core_rst_n`` would write at L1 on a stale view of the
       core reset. The core would read that entry, and the lane's clear at L2
       would move the write pointer back by more than one Gray step, so that
       the core would see a fill near 31. Checked against the RTL, where
       ``u_core_reset_to_lane`` resets to 1, "core in reset", so the write
       side waits until it has seen the core running on two lane edges.
     - moderate (checked)
     - None needed in the design. The reset-order run gains each lane reset
       against ``core_rst_n``.
     - The lane part of the reset-order run (``make reset-order``), with
       each lane reset against ``core_rst_n`` in both orders, the second
       release swept over two lane periods in steps of at most 2 ns with late
       resolution, and the pointers, high-water marks and error counts
       checked after each trial
   * - F2
     - Every spare flip-flop of release 1.2 is a ``core_clk`` leaf. Revision
       1.4 kept the ERROR at H1 and H2 because a stall needs an ``hclk``
       flip-flop, and revision 1.3 left the hclk side's ERRORs out of the
       refused flag for the same reason. A base placed again by the rule of
       release 1.2 would leave every fix that needs an ``hclk`` or lane
       flip-flop impossible in metal, while both metal fixes so far lay in
       the AHB path.
     - moderate
     - Two spare groups beside the bridge with their flip-flops on ``hclk``
       leaves, and one beside each lane receiver on its lane clock. Every
       ``hclk`` and lane register has a spare flip-flop of its own domain
       within 200 um.
     - The floorplan check's spare rule by domain (``make
       floorplan-check``), and the clock report's ``hclk`` and lane trees
       with the new leaves (``make clock-report``)
   * - F3
     - With the bench's frame model and core period both taken from
       ``CHIP_CYCLES``, a grade constrained at 8.138 ns that left the
       parameter at 28 would pass the bench at a self-consistent 9.3 ns and
       pass timing at 8.138 ns. In silicon its frame timer would run 14%
       fast, and every stamp and reported timing would be wrong.
     - moderate
     - The bench times its frame model from the chip time of its own lane
       stream, takes the core period as a run setting and checks the frame
       timer against the stream. The flow stops where the constrained core
       period times ``CHIP_CYCLES`` differs from the chip time by more than
       0.1%.
     - The chip-ratio runs (``make chip-ratio``, every run at 32 cycles a
       chip and 8.138 ns passing and a run at 28 and 8.138 ns failing on the
       frame-timer check), and the flow's ratio stop, seen failing on a
       design file whose core period does not match
   * - F4
     - The plan claimed the function of release 1.4 "at every port, cycle
       for cycle". In ``shift`` the refused flag, a spare outside every chain
       in releases 1.3 and 1.4, joins a core chain, and every chain is
       stitched again, so the scan-out streams and the patterns of release
       1.4 do not carry over.
     - minor
     - The claim is limited to ``func``, and the patterns are generated
       anew from the chains of revision 1.5.
     - The scan shift simulation through every chain of the routed netlist
       (``make scan-shift``), and the floorplan check's chain rule, which
       fails any inverting link

After F4 the claim is that in ``func`` the RTL of revision 1.5 does what
release 1.4 does at every port, cycle for cycle, reset cycles included. It
rests on the proof of the RTL against release 1.4's patched RTL with every
input free in every cycle (``make fold-equivalence``). The ERROR at H1 and H2
after ``hresetn`` therefore stays, since a stall in its place would be a
change of function.

Review of revision 1.6
======================

Revision 1.6 mends four faults of the function of release 1.5 and two checks
that were weaker than the statement of work or the documents, and lays the
block out again from the RTL. Each finding below was found by working the
case through the documents and the RTL of release 1.5, and each test named
fails on release 1.5 (run 2026-12-26-release-1.6).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The sequencer kept one overrun flag and one gap number. A strobe
       that came while an earlier overrun record waited for the record
       register or for a full report queue merged into it: three strobes in
       consecutive cycles gave two ERROR cause 3 records, and with the
       queue full most strobes left none. A GAP or abort record of a short
       or abandoned capture could be overwritten the same way once the next
       strobe was accepted.
     - moderate
     - One ERROR cause 3 record for every strobe while busy, counted in the
       sequencer up to 255 waiting; a job stays busy until its GAP, abort or
       DONE record and its overrun records are written, so records of two
       gaps never wait together.
     - The ``errors`` run (overrun cases: bursts with the sink ready and
       held, the queue full with 4 to 11 strobes, the 255 bound, an
       abandoned capture with records waiting)
   * - G2
     - The step enables and ``cg_shift`` were taken from ``CTRL`` at the end
       of the capture, so a write during a capture changed that gap's
       search.
     - moderate
     - Every field of the job is taken at the accepted strobe.
     - The ``slot_timing`` run (CTRL cases in both directions and
       ``cg_shift`` written during a capture)
   * - G3
     - A restart that waited for a search loaded ``st_exp`` from the live
       ``st_exp_init`` field, which a later ``CTRL`` write changed.
     - moderate
     - The restart keeps the ``st_exp_init`` of its own write until it acts.
     - The ``slot_timing`` run (restarts with 2, and with 4 and 20, each
       followed by a plain write during the search)
   * - G4
     - The lane link had no room for ALN and SKP beside two samples a chip:
       1,026 words per 512 chips in 1,024.05 slots at most. A PHY keeping
       every rule fell back about a chip every 512 chips and left the delay
       range after about seven frames, and every stamp and timing was then
       512 chips off.
     - severe
     - The link sends no samples for chips 510 and 511 of each 512-chip
       block and the deskew stores a zero word for each, so a lane carries
       1,021 words in 1,023.95 to 1,024.05 slots.
     - The ``lane`` run at the serving chip rate and ``make lane-long``
       (more than eight frames of one stream from a link delay of 496
       chips, every capture checked word for word)
   * - G5
     - The testbench's chip source ran 1% slower than the serving chip rate
       and every capture started a new stream 16 chips behind the frame
       timer, which hid G4.
     - moderate
     - The bench's PHY keeps every link rule at exactly the serving chip
       rate, with lanes at +/-50 ppm, up to 8 words of skew and SKP in
       place of a due word after 1,015 to 1,023 words on two lanes and 512
       to 1,023 on the other two.
     - The ``lane`` run and ``make lane-long``
   * - G6
     - Every mode held ``scan_en`` constant by case analysis, so its
       switching through its tree to about 20,700 scan enables and 176
       clock-gate test enables was timed nowhere.
     - moderate
     - ``scan_en`` is a tester input with the 10 ns budget in ``shift`` and
       ``capture``.
     - Sign-off's timing in ``shift`` and ``capture`` at every corner
       (20,883 more endpoints in each mode)
