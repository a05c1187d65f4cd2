# Tektite-SRCH

Tektite-SRCH is the compressed-mode interfrequency cell searcher of a WCDMA handset modem, one flat block
(`srch`) on sky130hd at 107.52 MHz with 12 SRAM macros. During each transmission gap it captures 2,816 chips
from both receive chains. Before the next gap it finds slot timing, code group and scrambling code, and then
searches the paths of up to 32 listed cells and reports RSCP, RSSI, Ec/Io and frame timing against the serving
cell's frame. The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst) holds the notes for chip
integration, and [doc/releases.rst](doc/releases.rst) the history of releases 1.0 to 1.6.

<img src="doc/layout.png" alt="routed layout of release 1.6" width="480">

In release 1.6 every overrun strobe writes its own ERROR record and a gap stays busy until its records are written; a
gap takes its step enables and `cg_shift` at its accepted strobe; a restart keeps the `st_exp_init` of its own write;
the lane link sends no samples for chips 510 and 511 of each 512-chip block, which the deskew stores as zero words, so
that a PHY that keeps the link rules carries the stream for ever; the testbench's PHY runs at exactly the serving chip
rate; and `scan_en` is timed as a tester input in `shift` and `capture` (review rows G1 to G6 of
[doc/design_review.rst](doc/design_review.rst) give the reasons). The block is laid out from the RTL with the flow,
outline, macros, pins, power grid and clock structure of release 1.5. It is signed off at commit 600f86d:
`make signoff` in a clean clone with an empty HOME built the layout from synthesis to the GDS (final.def md5
c1c582bb) and ended in `SIGNOFF PASS` on `signoff/srch.toml` in `func`, `shift` and `capture` at three corners, with
every check of the project's own passing, the floorplan check with its one open item (run 2026-12-26-release-1.6).
Two items stay open in `signoff/pending`: the global-route overflow before detailed routing, and one spare group
beside a gcell that the routing stage crowds (see Open items). Releases 1.5, 1.4, 1.3 and 1.2 stay signed off as
released by `make signoff-release-1.5`, `-1.4`, `-1.3` and `-1.2`, which check out each release's own commit under
`build/releases`; these targets need the repository's history.

## Targets and measured figures

Each figure names the run that made it. Sign-off figures come from run 2026-12-26-release-1.6 (`make signoff` in a
clean clone of commit 600f86d, `signoff run signoff/srch.toml --record`), whose record is `runs/signoff.csv`; the
project's own figures come from its make targets in the same run, and the before-and-after table against release 1.5
is in the run's record.

| target | measured | run |
|---|---|---|
| about 82,000 cells | 85,037 cells after synthesis at `NUM_CORR` = 112; 84,727 in sign-off's count, buffers and ties aside; 1,209 spare cells in 93 groups, none used | 2026-12-26-release-1.6 |
| outline near 1.6:1 at 55% starting utilization, die at most 5,501,000 um2 | 2987.24 x 1841.44 um die (5,500,823 um2), 1.62:1, 55.0% starting utilization | `make floorplan-check`, 2026-12-26-release-1.6 (goal die_area_um2) |
| workload power at most 185 mW (tt_025C_1v80, `func`, 4 mW for each SRAM) | 175.1 mW with the spare cells (release 1.5 172.8 mW) | 2026-12-26-release-1.6 (goal power_mw) |
| setup at ss_100C_1v60, 9.3 ns, 5% OCV, 3% uncertainty, every mode | +0.042 ns worst setup slack (`func`, the recovery of `core_rst_n` into its synchronizer), +0.077 ns on a register path; release 1.5 +0.118 ns | 2026-12-26-release-1.6 |
| hold at ss and ff, 50 ps | +0.066 ns worst hold slack (`shift` and `capture` at ff_n40C_1v95); release 1.5 +0.017 ns | 2026-12-26-release-1.6 |
| scan_clk 40 ns, 1.2 ns setup and 0.05 ns hold uncertainty, in shift and capture | shift and capture pass at every corner | 2026-12-26-release-1.6 |
| `scan_en` within the tester's 10 ns budget, setup and hold in shift and capture at every corner | timed at 20,883 enables in each mode (20,707 scan enables, 176 clock-gate test enables); no negative slack | 2026-12-26-release-1.6 |
| port budgets, 5% derates, 6.0 ns crossing bound | sdc, constrained, exceptions, crossings and clocks pass | 2026-12-26-release-1.6 |
| skew 0.6 ns in any domain | 0.522 ns (core_clk, ss_100C_1v60); lanes and hclk 0.074 ns or less | `make clock-report`, 2026-12-26-release-1.6 |
| insertion 4.5 ns on core_clk, 3.5 ns on the others | 4.145 ns core_clk, 2.559 ns lanes, 1.449 ns hclk (ss_100C_1v60, latest register); scan_clk 4.416 ns over all roots in shift and capture | `make clock-report`, 2026-12-26-release-1.6 |
| clock-tree slew within the constraints' 1.0 ns | 0.388 ns worst tree pin, clock gates included | `make clock-report`, 2026-12-26-release-1.6 |
| Gray pointers: 6.0 ns data path, 1.0 ns arrival spread | 1.542 ns worst path and 0.628 ns worst spread (lane 2 reserved-code count), every corner passes | `make gray-report`, 2026-12-26-release-1.6 |
| chip in the capture SRAM within 6 core cycles of the last elastic-buffer read | 3 core edges, held by assertions in the RTL that every testbench run checks | bench, 2026-12-26-release-1.6 |
| lane test: phases independent, +/-50 ppm, up to 8 words of skew, five 256-chip captures bit for bit, two entries of margin | passes at exactly the serving chip rate, deepest fill 9 of 32; the long run of one stream over 8.1 frames from a link delay of 496 chips, 304 captures checked word for word, delay 501.2 to 502.9 chips throughout, fill 8 of 32 | `lane` run and `make lane-long`, 2026-12-26-release-1.6 |
| static IR drop 3% per rail, 4 mW per SRAM | 1.40% on VGND, 1.22% on VPWR, fed at both ends of each met5 strap | 2026-12-26-release-1.6 |
| frame timer at 1/3.84 MHz a chip: `CHIP_CYCLES` times the core period | 28 x 9.3 ns = 260.400 ns, -0.006% against 260.417 ns; every capture's stamp against the lanes' chip time, two probes to 0.1%; at 32 cycles and 8.138 ns every run passes, at 28 and 8.138 ns the resets run fails on the frame timer alone | synthesis's ratio stop, bench, `make chip-ratio`, 2026-12-26-release-1.6 |
| search within 494,592 cycles of the capture's end | 383,842 cycles | `workload` run, 2026-12-26-release-1.6 |
| routing on met1 to met5, no overflow before detailed routing | first placement's global route 4 tracks over, the routing stage's 41 on 40 gcell edges (open); then 0 router DRC markers, 0 antenna faults, KLayout DRC and LVS clean | `make groute`, 2026-12-26-release-1.6 |
| coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 98.57% of lines, 96.11% of branches; mutants 100% of all and of control | 2026-12-26-release-1.6 |
| the reset order of the bridge and of each lane against `core_rst_n` | 4 of 4 seeds pass on the RTL (lane part: 1,057 to 1,060 trials at 2 ns steps, high-water mark at most 6 of 14, 0 failures), 1 of 1 on the routed netlist (536 lane trials at 4 ns steps), and the RTL with release 1.2's bridge fails it with 217 bench failures | `make reset-order`, 2026-12-26-release-1.6 |
| scan: 21 chains, each in one domain, none through an inverter | 16 core chains of 1,236, 4 lane chains of 215 and the hclk chain of 88, all flushed in the routed netlist against their stitched lengths; no inverting link | `make scan-shift`, `make floorplan-check`, 2026-12-26-release-1.6 |
| spare groups within 200 um of every `core_clk` register, every `hclk` and lane register within 200 um of a spare flip-flop of its own domain, none by a gcell over 90% on met1 to met3 | 71 core groups for 19,776 registers; 3 hclk groups (worst register 172.6 um) and 5, 6, 5 and 3 lane groups (149.5, 135.9, 122.8 and 143.1 um); group g40 beside a gcell at 94% (open) | `make floorplan-check`, 2026-12-26-release-1.6 |
| hand-off set against sign-off: no negative slack, 50 ps at ports and near the worst | no negative slack; every compared endpoint equal to sign-off's SPEF in all 15 mode, corner and check pairs (worst +0.043 ns setup, +0.068 ns hold) | `make handoff-timing`, 2026-12-26-release-1.6 |

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs `signoff run signoff/srch.toml --only lock,design,bench,coverage,mutants`, the four-state check, the
chip-ratio runs and the long lane run beside the flow at full size from synthesis through detailed routing to the
GDS. It then fails on a router DRC marker, an unrouted net, a wiring fault, an antenna fault, an unconnected supply
pin or negative slack that `signoff/pending` does not list, proves the routed netlist equal to the RTL with `scan_en`
and `test_mode` at 0, and runs the floorplan check with the spare and chain rules, the clock, Gray-pointer,
scan-shift and PHY-view checks, the release identity and the reset-order run.

`make signoff` builds the layout from a clean checkout to the GDS, runs the whole
`signoff run signoff/srch.toml --record` and then every check of the project's own: route check, clock and
Gray-pointer reports, scan flush, four-state check, floorplan check, PHY view, hand-off views, LEF check, hand-off
timing, release identity, reset-order run, chip-ratio runs and the long lane run. Any failure fails it. `make` alone
rebuilds every result from the committed files into `build/`, and each stage is redone only when the content of its
inputs changes. Synthesis first stops where the constrained core period times `CHIP_CYCLES` lies more than 0.1% from
the chip time.

| target | what it builds or checks |
|---|---|
| `make synth` | netlist at `build/srch/synth.v`, after the chip-ratio stop |
| `make floorplan` | outline, macros, pins, taps, scan flops and power grid |
| `make place` | placed design with spare groups in every domain, 21 stitched scan chains and buffered ports, `build/srch/placed.def` |
| `make groute` | global route of the placement and its overflow |
| `make cts` | test clock distribution, clock trees from each root mux, SRAM clock balance, test-clock balance and hold repair in all three modes |
| `make route` | global route, repair, antenna repair and detailed routing on met1 to met5 |
| `make eco` | the ECO on the routed database: crossing hold cells, setup, branch points, Gray pointer sizing and slew |
| `make final` | fill, routed checks and extraction: `build/srch/final.def`, `final.spef` |
| `make gds` | `build/srch/final.gds`, merged with the cell and SRAM layouts |
| `make views` | hand-off views in `build/srch/handoff`: GDS, LEF, Liberty by mode and corner, netlist, SPEF by corner, self-contained SDC by mode, PHY view, pin order |
| `make lef-check` | the LEF abstract against the routed DEF (`scripts/check_lef.py`) |
| `make signoff` | the layout, the whole sign-off and the project's own checks |
| `make signoff-release-1.5`, `-1.4`, `-1.3`, `-1.2` | a checkout of the release's commit (695220e, c9c0c5f, 87d7c63, 9b73a88) under `build/releases`, its own `make signoff`, and its final.def against the released md5 |
| `make fold-equivalence` | release 1.5's RTL proved against release 1.4's patched RTL, registers paired by name (`tools/revision_eq.py`); it holds at commit 695220e, whose `make signoff` ran it, and neither `make signoff` nor CI runs it since |
| `make reset-order` | the resets run with late first-stage resolution of the bridge's and the lane crossings' synchronizers: 4 seeds on the RTL, 1 on the routed netlist, and 1 on the RTL with release 1.2's bridge, which must fail (`scripts/reset_order.sh`) |
| `make chip-ratio` | every testbench run at 32 cycles a chip and 8.138 ns, and the resets run at 28 and 8.138 ns, which must fail on the frame timer (`scripts/chip_ratio.sh`) |
| `make lane-long` | the long lane run: one stream at the serving chip rate for more than eight frames from a link delay of 496 chips, with a checked short capture at every second ALN chip, in about 70 s (`scripts/lane_long.sh`) |
| `make chip-ratio-check` | the chip-ratio stop alone (`scripts/check_chip_ratio.py`) |
| `make net-report` | slew, setup and hold of chosen nets on sign-off's parasitics in every mode at ss and ff; by default the nets of release 1.5's folded fixes, for a metal-only change its rerouted nets (`eco/net_report.tcl`, `NET_REPORT_NETS`); last run by `make signoff` at commit 695220e, and neither `make signoff` nor CI runs it since |
| `make route-check` | router DRC, wiring, unrouted nets, antennas and slack against `signoff/pending` (`scripts/check_route.py`) |
| `make clock-report` | insertion delay, skew and tree slew of every clock at each corner and mode, the clock gates and the spare leaves of each root (`scripts/clock_report.tcl`) |
| `make gray-report` | path and arrival spread of every Gray-coded crossing at each corner (`scripts/gray_report.tcl`) |
| `make scan-shift` | a flush of every scan chain of the routed netlist in the simulator (`scripts/scan_shift.sh`) |
| `make phy-view-check` | the link PHY's Liberty view against the lane budgets (`scripts/check_phy_view.tcl`) |
| `make equivalence` | the routed netlist proved equal to the RTL with scan held off |
| `make xcheck` | the four-state simulation: no control output unknown after reset |
| `make floorplan-check` | the floorplan check of the placed design and the flow's settings, with the spare and chain rules on the routing stage's usage map (`scripts/route_usage.py`) |
| `make handoff-timing` | the hand-off set timed against sign-off's SPEF in each mode and corner, endpoint by endpoint (`flow/handoff_timing.tcl`) |
| `make base-identity` | hashes of the placement, of the GDS base layers and of each routed layer, against `signoff/base_identity.txt` (`scripts/base_identity.py`), the start of a later metal-only change |
| `make early` | `signoff run --early` on the placed DEF |
| `make picture` | `doc/placed.png` and `doc/layout.png` |
| `python3 scripts/power_breakdown.py T` | the sign-off's per-instance power table `T` summed by unit and by class |
| `make -C model test` | the reference model's self-test |
| `make -C model cases` | the testbench cases under `tests/cases`, regenerated from the model |

Each check of the project's own was seen to fail once on a bad input; the records name the runs. Those of revision
1.6: the long lane run and the `lane` run on release 1.5's RTL, the gap strobe cases of the `errors` and
`slot_timing` runs on release 1.5's RTL and each of their checks with its expectation changed, and the whole
testbench on release 1.5's RTL, which fails 11 of its 12 runs (runs 2026-12-26-lane-link and
2026-12-26-release-1.6). Those of revision 1.5: the chip-ratio stop on a design file and constraints at 8.138 ns with
28 cycles a chip and on a design file whose period differs from the constraints'; the bench's frame timer check with
the RTL at 28 cycles a chip and 8.138 ns, the gap budget at 12 ns, the lane reset-order part on a write pointer that
survives a core reset and on a dropped word, and `make chip-ratio` on a timer that steps once every 27 cycles, on one
fixed at 32 and on a failure of another kind; the reset-order run with release 1.2's bridge in every sign-off run;
the floorplan check's domain spare rule without the lane groups, its chain rule on two inverting links, the open-item
fall-back on a placement without the domain groups and with the `spare_crowding` row taken out, and the clock report
on a spare flip-flop moved to another tree (runs 2026-12-25-fold-layout and 2026-12-25-release-1.5). Those of earlier
releases are listed in their records and in the release notes.

Scripts that this layout no longer needs stay in the tree, outside the build and CI. `eco/procs.tcl` holds the
procedures of a metal-only change, as the changes of releases 1.3 and 1.4 ran them (commits 87d7c63 and c9c0c5f); it
was last read on the base of release 1.5 and not on this one. `make net-report` (`eco/net_report.tcl`,
`eco/fold_nets.txt`) and `make fold-equivalence` (`tools/revision_eq.py` and its job template) ran in
`make signoff` at commit 695220e. The RTL patches of releases 1.3 and 1.4 stand in those releases' commits, from
which `make fold-equivalence` reads them.

The testbench (`tb/`, top `srch_tb`) has twelve runs, each selected by `+test=NAME` and listed in `design.json`, with
the core period a run setting (`+period_ns`). Its link model keeps every link rule at exactly the serving chip rate,
with each lane at its own phase and rate within 50 ppm, up to 8 words of skew and SKP in place of a due word after
1,015 to 1,023 words on two lanes and 512 to 1,023 on the other two. Two further runs stay out of the sign-off list for
their length: `code_group` (15 gaps) and `lane_long` (one stream over more than eight frames, `make lane-long`).
[doc/design_review.rst](doc/design_review.rst) maps each review finding to its run.

## Tools

The project needs the `signoff` command (1.6d), which is its sign-off: only `SIGNOFF PASS` counts as signed off, and
the project writes no check of its own that `signoff` makes. Synthesis, place and route, simulation and equivalence
run on the team's tools, which [tools/README.rst](tools/README.rst) names with their versions and the step that
each runs; `tools/tools.mk` is the make include that calls them. OpenROAD draws the pictures and runs the floorplan
check, OpenSTA the PHY-view check and the net report, and KLayout merges the GDS. The release targets and the proof
against release 1.4 need git and the repository's history.

## Open items

Open, in `signoff/pending`:

- `groute_overflow`: the first placement's global route is 4 tracks over the adjusted capacity on 4 edges, and the
  routing stage's, after the trees and the repairs, 41 tracks on 40 edges, all in the south band at y 159 to 393 um,
  33 of them horizontal (release 1.5: 5 and 50). In release 1.5, 46 of the 51 horizontal overflow edges lay in the
  gcell of a met4 strap or the one west of it, where the straps' via stacks leave 12 to 17 tracks against about 24;
  one attempt, a 60% density limit over a column at each strap of the south band, made it 7 and 93 and was taken
  back (run 2026-12-25-fold-layout). No new attempt was made on this layout. Detailed routing leaves no DRC marker.
- `spare_crowding`: core spare group g40 stands beside a gcell that the routing stage's global route fills to 94% of
  met1 to met3 (release 1.5: g41 beside 108%). The spare placement keeps groups out of gcells over 80% in the first
  route, which had no sign of it; a trial that kept routing room over every group overflowed 1,507 edges on release
  1.5 and was taken back (run 2026-12-25-fold-layout). `make floorplan-check` accepts only this kind of miss while the
  row stands.

Known weaknesses, none of them a failing check:

- Setup slack is +0.042 ns at ss on the recovery of `core_rst_n` into its synchronizer (release 1.5 +0.118 ns), and
  core_clk's skew is 0.522 ns against the 0.6 ns limit (release 1.5 0.338 ns).
- The interface gives a full backlog as 129 records (the queue and the output buffer); the testbench counts 131
  records ahead of a record that waits in the sequencer's output register, and accepts 130 to 132 there. The
  difference is not resolved.
- Overrun strobes beyond 255 waiting records are ignored without any trace; the interface states the bound.
- The lane test's 256-chip captures start on an ALN chip and never reach chip 510, so the zero chips are checked
  through the full captures of the cases and the long run's stamps, not through the lane test's words. The bench's SKP
  spacing in place of a due word goes down to 512 words; shorter spacings that the word arithmetic still allows are
  not exercised.
- The reset-order run's late resolution acts on first stages only, for input changes within 0.5 ns before the edge,
  and never on the recovery of `hresetn`. Sign-off's `resets` run carries 8 lane trials of one seed; the full sweep
  runs only in `make reset-order`, which steps the lane part by 4 ns on the routed netlist to keep that pass near 10
  minutes (the 2 ns sweep on the netlist was run on release 1.5 only).
- The frame timer check holds the timer to 0.1% through two probes of the `resets` run and every capture's stamp; a
  timer wrong by less than about 0.06% slow or 0.14% fast would pass.
- Line 137 of the bridge (a transfer abandoned in its data phase by a core reset) is still not covered.
- The testbench's runs take about 100 s together in sign-off's build (99 s in the release run), over the 40 s that the
  sign-off's bench rules advise, which makes the gate-level and mutant checks slow.
- `make signoff-release-1.5`, `-1.4`, `-1.3` and `-1.2` were not run on this head (`-1.4` was run on release 1.5's
  head, run 2026-12-25-release-1.4-rebuild). In a checkout under `build/releases`, the lock is not applicable, since
  no locked files stand beside it.
- `shift.sdc` and `capture.sdc` are the same file since both time `scan_en`; the two modes stay apart because the
  tester's sequences differ and the hand-off views and the flow's scenes name both. `scan_en`'s hold margin at ff
  comes from the tree that the placement's repair builds; the flow does not aim at it.
- The spare flip-flops of the domain groups add leaves to the lane and hclk trees; the reach rule needed 22 domain
  groups, not the plan's six, since the lane reset synchronizers stand beside their pins about 2 mm from the
  receivers.
- The SRAMs have typical timing views only, so every figure that rests on SRAM timing or power is an estimate, and
  the DRC deck treats them as black boxes. Density was not checked.
- Sign-off searched crossings with scan off. Scan shift is checked by the flush of every chain in zero-delay
  simulation. The equivalence proofs hold scan off, so the clock gates' test enable is proved nowhere.
- A 122.88 MHz grade is not signed off: the bench passes every run at 32 cycles a chip and 8.138 ns, but no layout
  was made at that period.
- The code-group allocation is the project's own comma-free code, not the table of 3GPP TS 25.213; a live network
  needs the standard's table in its place (see the specification).
- The LEF abstract was read against the layout by `make lef-check` but was not tried in a placement at the chip
  level. The level straps are completed by an ECO in the finishing stage, because the grid generator ends the VPWR
  strap that it adds along channel A short of the east core edge. The top level of revision 1.1 is not proved
  against release 1.0 (see the release notes).
- `make signoff` takes about 76 minutes; CI leaves the whole sign-off and the views out and runs the flow, its
  checks and the sign-off's function checks side by side.
