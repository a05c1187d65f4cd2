# Tektite-SRCH

Tektite-SRCH is the compressed-mode interfrequency cell searcher of a WCDMA handset modem, one flat block
(`srch`) on sky130hd at 107.52 MHz with 12 SRAM macros. During each transmission gap it captures 2,816 chips
from both receive chains. Before the next gap it finds slot timing, code group and scrambling code, and then
searches the paths of up to 32 listed cells and reports RSCP, RSSI, Ec/Io and frame timing against the serving
cell's frame. The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) holds the notes for chip
integration.

![routed layout](doc/layout.png)

The block is routed to a GDS and **signed off** in all three modes: the whole `signoff run signoff/srch.toml`, in
`func`, `shift` and `capture` at three corners, ends in `SIGNOFF PASS` (run 2026-12-24-release-1.0, on the layout of
commit a80aee8), and every check of the project's own passes on the same layout. One item stays open in
`signoff/pending` (below). Release 1.0 is commit d9060d9 (see Release 1.0).

## Targets and measured figures

Each figure names the run that made it. Sign-off figures come from run 2026-12-24-release-1.0
(`signoff run signoff/srch.toml --record` on the layout of commit a80aee8, final.def md5 2d1b1e21), whose record is
`runs/signoff.csv`. The project's own figures come from its make targets on the same layout. `runs/README.rst` holds
the table of layout runs.

| target | measured | run |
|---|---|---|
| about 82,000 cells | 84,085 cells after synthesis at `NUM_CORR` = 112 | 2026-12-24-release-1.0 |
| outline near 1.6:1 at 55% starting utilization, die at most 5,501,000 um2 | 2987.24 x 1841.44 um die (5,500,823 um2), 1.62:1, 55.0% starting utilization | `make floorplan-check`, 2026-12-24-release-1.0 (goal die_area_um2) |
| setup at ss_100C_1v60, 9.3 ns, 5% OCV, 3% uncertainty, every mode | +0.306 ns worst setup slack over func, shift and capture at three corners (func, ss_100C_1v60) | 2026-12-24-release-1.0 |
| hold at ss and ff, 50 ps | +0.078 ns worst hold slack (ff_n40C_1v95, alike in all three modes) | 2026-12-24-release-1.0 |
| scan_clk 40 ns, 1.2 ns setup and 0.05 ns hold uncertainty, in shift and capture | capture and shift pass at every corner; capture setup +15.606 ns (ss), hold +0.409 ns (ss), +0.174 ns (tt), +0.078 ns (ff) | 2026-12-24-release-1.0 |
| port budgets, 5% derates, 6.0 ns crossing bound | sdc, constrained, exceptions and clocks pass | 2026-12-24-release-1.0 |
| skew 0.6 ns in any domain | 0.142 ns (core_clk, ss); lanes and hclk 0.036 ns or less | `make clock-report` at commit a80aee8 |
| insertion 4.5 ns on core_clk, 3.5 ns on the others | 2.999 ns core_clk, 2.262 ns lanes, 1.012 ns hclk (ss); scan_clk 4.253 ns over all roots | `make clock-report` at commit a80aee8 |
| clock-tree slew within the constraints' 1.0 ns | 0.364 ns worst tree pin | `make clock-report` at commit a80aee8 |
| Gray pointers: 6.0 ns data path, 1.0 ns arrival spread | 2.115 ns worst path, 0.729 ns worst spread (every corner passes) | `make gray-report` at commit a80aee8 |
| chip in the capture SRAM within 6 core cycles of the last elastic-buffer read | 3 core edges, held by assertions in the RTL that every testbench run checks | bench, 2026-12-24-release-1.0 |
| static IR drop 3% per rail, 4 mW per SRAM | 1.90% VGND, 1.60% VPWR, fed at both ends of each met5 strap; 215.5 mW | 2026-12-24-release-1.0 |
| lane test: five 256-chip captures bit-exact, two entries of margin | pass; link skew 7.88 words, deepest fill 9 of 32 | `lane` run, 2026-12-24-release-1.0 |
| search within 494,592 cycles of the capture's end | 383,842 cycles | `workload` run, 2026-12-24-release-1.0 |
| routing on met1 to met5, no overflow before detailed routing | first placement's global route 0; routing stage's 1 track over the adjusted capacity on 1 gcell edge, with free tracks (open); then 0 router DRC markers, 0 antenna faults, KLayout DRC and LVS clean | 2026-12-24-groute-causes, 2026-12-24-release-1.0 |
| coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 98.5% of lines, 97.7% of branches; mutants 29 of 30 and 20 of 20 | 2026-12-24-release-1.0 |
| scan: 21 chains, each in one domain | all 21 flushed in the routed netlist against their stitched lengths | `make scan-shift` at commit a80aee8 |

## Release 1.0

Release 1.0 is commit d9060d9. `make signoff` in a clean clone of it, with an empty HOME, rebuilt the block from the
RTL to the GDS, ended in `SIGNOFF PASS` (29 checks in `func`, `shift` and `capture` at three corners, record 16 of
16), passed every check of the project's own, wrote the hand-off views and passed the LEF check, with exit 0 after
46 minutes (runs/2026-12-24-release-1.0.rst). CI passed on the same commit in 19 minutes.

The hand-off set is written by `make views` into `build/srch/handoff`: `srch.gds`, the LEF abstract `srch.lef`, the
routed netlist `srch.v`, SPEF for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, self-contained SDC for `func`,
`shift` and `capture`, nine Liberty models (each mode at each corner), the PHY view `link_phy.lib` and the pin order
`pins.txt`. The routed database is rebuilt by `make` and is not committed. [doc/integration.rst](doc/integration.rst)
describes each file and the join points of the chip grid.

Open at the release, each with its figure and cause (see Open items):

- `groute_overflow` in `signoff/pending`: 1 track over the adjusted capacity on 1 gcell edge in the routing stage's
  global route, where the dump buses of the western correlator clusters cross the south band; detailed routing is
  clean.
- One surviving mutant of 30 (a clock-gate enable stuck at 1), which costs power only.
- SRAM timing and power are estimates from typical views, and DRC density was not checked.
- Crossings were not searched in `shift`, and the abstract was not tried at the chip level.

## RTL freeze

The RTL was frozen at commit becabfa. One change followed, in commit 1b6492b: a review of the logic that the mutant
check found without effect at the pins showed that the sequencer's wait for a window read and the clear of a
correlator's running flag on load guarded cases that cannot occur, and that the sequencer reads only whether the
report queue has room for two records. That logic came out (run 2026-12-24-redundant-logic). The outline that 55%
starting utilization gave is a die of 2987.24 x 1841.44 um (5.501 mm2) around a core of 2967.00 x 1819.68 um
(5.399 mm2), fixed in `flow/settings.tcl` and derived in the specification's floorplan section. A later RTL change
needs a reason from a report, a review or a failing test.

Revision 1.1 changed the RTL after the freeze for the reason of the power report of release 1.0: 20,705 flip-flops
clocked on every cycle behind 7 clock gates, 76.6 mW of flip-flop power of the 215.5 mW (run
2026-12-24-power-breakdown). It adds 169 clock gates in front of `core_clk` register groups that hold their value,
and one register (`core_gate_open`) that holds the gates of registers with an asynchronous reset open through a core
reset. Every gated register keeps its own load condition. The eleven changed units are proved equal to those of
release 1.0 with the gates taken as enables (`make revision-equivalence`), and the locked testbench passes unchanged.
The review of the revision is in [doc/design_review.rst](doc/design_review.rst) (P1 to P5).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs `signoff run signoff/srch.toml --only lock,design,bench,coverage,mutants`, the four-state check, and the
flow at full size from synthesis through detailed routing to the GDS. It then fails on a router DRC marker, an
unrouted net, a wiring fault, an antenna fault, an unconnected supply pin or negative slack that `signoff/pending`
does not list, proves the routed netlist equal to the RTL with `scan_en` and `test_mode` at 0, and runs the clock,
Gray-pointer, scan-shift and PHY-view checks. It takes about 23 minutes.

`make signoff` rebuilds from a clean checkout to the GDS, runs the whole `signoff run signoff/srch.toml`, then
every check of the project's own, writes the hand-off views and reads the LEF abstract against the layout. Any
failure fails it. Its release run is described under Release 1.0. `make` alone rebuilds every result from the
committed files into `build/`, and each stage is redone only when the content of its inputs changes.

| target | what it builds or checks |
|---|---|
| `make synth` | netlist at `build/srch/synth.v` |
| `make floorplan` | outline, macros, pins, taps, scan flops and power grid |
| `make place` | placed design with 21 stitched scan chains and buffered ports, `build/srch/placed.def` |
| `make groute` | global route of the first placement and its overflow |
| `make cts` | clock trees from each root mux, SRAM clock balance, test-clock balance and hold repair in all three modes |
| `make route` | global route, repair, antenna repair and detailed routing on met1 to met5 |
| `make final` | fill, routed checks and extraction: `build/srch/final.def`, `final.spef` |
| `make gds` | `build/srch/final.gds`, merged with the cell and SRAM layouts |
| `make views` | hand-off views in `build/srch/handoff`: GDS, LEF, Liberty by mode and corner, netlist, SPEF by corner, self-contained SDC by mode, PHY view, pin order |
| `make lef-check` | the LEF abstract against the routed DEF: size, pins, pin order, supply straps, obstructions (`scripts/check_lef.py`) |
| `make signoff` | the whole sign-off and the project's own checks |
| `make route-check` | router DRC, wiring, unrouted nets, antennas and slack against `signoff/pending` (`scripts/check_route.py`) |
| `make clock-report` | insertion delay, skew and tree slew of every clock at each corner and mode (`scripts/clock_report.tcl`) |
| `make gray-report` | path and arrival spread of every Gray-coded crossing at each corner (`scripts/gray_report.tcl`) |
| `make scan-shift` | a flush of every scan chain of the routed netlist in the simulator (`scripts/scan_shift.sh`) |
| `make phy-view-check` | the link PHY's Liberty view against the lane budgets (`scripts/check_phy_view.tcl`) |
| `make equivalence` | the routed netlist proved equal to the RTL with scan held off |
| `make xcheck` | the four-state simulation: no control output unknown after reset |
| `make floorplan-check` | the floorplan check of the placed design and the flow's settings |
| `make early` | `signoff run --early` on the placed DEF |
| `make picture` | `doc/placed.png` and `doc/layout.png` |
| `make -C model test` | the reference model's self-test |
| `make -C model cases` | the testbench cases under `tests/cases`, regenerated from the model |

Each check of the project's own was seen to fail once on a bad input: the route check on a summary with router
DRC markers and unlisted hold slack, the Gray-pointer report on a layout with delay cells on one pointer bit
(`tests/gray/slow_bit.sh`), the scan flush on a netlist with two scan inputs exchanged
(`tests/scan/break_chain.py`), the PHY-view check with the lane-clock insertion allowance taken away, the clock
report's limits on lowered figures, and the four-state check on a planted fault (run 2026-12-24-xcheck-fault).

The testbench (`tb/`, top `srch_tb`) has twelve runs, each selected by `+test=NAME` and listed in
`design.json`. A further run, `code_group`, spans 15 gaps and is kept out of the sign-off list for its length.
[doc/design_review.rst](doc/design_review.rst) maps each review finding to its run.

## Tools

The project needs the `signoff` command (1.6d), which is its sign-off: only `SIGNOFF PASS` counts as signed
off, and the project writes no check of its own that `signoff` makes. Synthesis, place and route, simulation
and equivalence run on the team's tools, which [tools/README.rst](tools/README.rst) names with their versions
and the step that each runs; `tools/tools.mk` is the make include that calls them. OpenROAD draws the pictures
and runs the floorplan check, OpenSTA the PHY-view check, and KLayout merges the GDS. The design is flat, so
there is no timing across levels to check and no script for it.

## Open items

Open, in `signoff/pending`:

- `groute_overflow`: the routing stage's global route, after the trees and the repairs on global routes, is 1 track
  over the adjusted capacity on 1 gcell edge, with free tracks left, where the dump buses of the western correlator
  clusters cross the south band. Three attempts at its causes (the pin-access reservation, the placer's routability
  target and port buffers above their pins) took the first placement's global route from 4 tracks to 0 and the
  routing stage's from 25 to 1 (run 2026-12-24-groute-causes). Detailed routing leaves no DRC marker.

Known weaknesses, none of them a failing check:

- One mutant survives (runs/2026-12-24-redundant-logic.rst): a clock-gate enable stuck at 1 costs power only, and a
  probe that sees it would have to sit inside the design, which the sign-off's bench rules refuse.
- The SRAMs have typical timing views only, so every figure that rests on SRAM timing is an estimate, and the DRC
  deck treats them as black boxes. Density was not checked.
- Sign-off searched crossings in `func` and `capture`, not in `shift`. Scan shift is also checked by the flush of
  every chain in zero-delay simulation. The equivalence proof holds scan off.
- The code-group allocation is the project's own comma-free code, not the table of 3GPP TS 25.213; a live network
  needs the standard's table in its place (see the specification).
- The LEF abstract was read against the layout by `make lef-check` but was not tried in a placement at the chip
  level. The level straps are completed by an ECO in the finishing stage, because the grid generator ends the
  VPWR strap that it adds along channel A short of the east core edge (run 2026-12-24-release-1.0).
- `make signoff` takes about an hour and 10 GB; CI leaves the whole sign-off and the views out and runs the flow,
  its checks and the sign-off's function checks in about 23 minutes.
