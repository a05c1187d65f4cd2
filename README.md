# Tektite-SRCH

Tektite-SRCH is the compressed-mode interfrequency cell searcher of a WCDMA handset modem, one flat block
(`srch`) on sky130hd at 107.52 MHz with 12 SRAM macros. During each transmission gap it captures 2,816 chips
from both receive chains. Before the next gap it finds slot timing, code group and scrambling code, and then
searches the paths of up to 32 listed cells and reports RSCP, RSSI, Ec/Io and frame timing against the serving
cell's frame. The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) holds the notes for chip
integration.

![routed layout](doc/layout.png)

The block is routed to a GDS and **signed off**: the whole `signoff run signoff/srch.toml`, in both modes at three
corners, ends in `SIGNOFF PASS` (run 2026-12-24-signoff-final), and every check of the project's own passes on the
same layout. One item of the project's own stays open (below).

## Targets and measured figures

Each figure names the run that made it. Sign-off figures come from run 2026-12-24-signoff-final
(`signoff run signoff/srch.toml --record` on the layout of commit e77f6ad), whose record is
`runs/signoff.csv`; `runs/README.rst` holds the table of layout runs.

| target | measured | run |
|---|---|---|
| about 82,000 cells | 83,921 cells after synthesis at `NUM_CORR` = 112 | 2026-12-24-signoff-final |
| outline near 1.6:1 at 55% starting utilization | 2987.24 x 1841.44 um die (5.50 mm2), 1.62:1, 55.0% starting utilization, 78% after routing with macros | `make floorplan-check` at commit e77f6ad, 2026-12-24-signoff-final |
| setup at ss_100C_1v60, 9.3 ns, 5% OCV, 3% uncertainty, both modes | +0.337 ns worst setup slack over both modes and three corners | 2026-12-24-signoff-final |
| hold at ss and ff, 50 ps | +0.085 ns worst hold slack (ff_n40C_1v95) | 2026-12-24-signoff-final |
| port budgets, 5% derates, 6.0 ns crossing bound | sdc, constrained, exceptions and clocks pass | 2026-12-24-signoff-final |
| skew 0.6 ns in any domain | 0.300 ns (core_clk, ss); lanes and hclk 0.063 ns or less | `make clock-report` at commit e77f6ad |
| insertion 4.5 ns on core_clk, 3.5 ns on the others | 3.151 ns core_clk, 2.259 ns lanes, 1.198 ns hclk (ss); scan_clk 4.043 ns over all roots | `make clock-report` at commit e77f6ad |
| clock-tree slew within the constraints' 1.0 ns | 0.368 ns worst tree pin; 115 ps at clock pins (tt) in sign-off | `make clock-report` at commit e77f6ad |
| Gray pointers: 6.0 ns data path, 1.0 ns arrival spread | 2.098 ns worst path, 0.629 ns worst spread (every corner passes) | `make gray-report` at commit e77f6ad |
| chip in the capture SRAM within 6 core cycles of the last elastic-buffer read | 3 core edges, held by assertions in the RTL that every testbench run checks | bench, 2026-12-24-signoff-final |
| static IR drop 3% per rail, 4 mW per SRAM | 1.97% VGND, 1.66% VPWR, fed at both ends of each met5 strap; 214 mW | 2026-12-24-signoff-final |
| lane test: five 256-chip captures bit-exact, two entries of margin | pass; link skew 7.88 words, deepest fill 9 of 32 | `lane` run, 2026-12-24-signoff-final |
| search within 494,592 cycles of the capture's end | 383,842 cycles | `workload` run, 2026-12-24-signoff-final |
| routing on met1 to met5, no overflow before detailed routing | routing stage's global route 25 tracks over the adjusted capacity, one on each of 25 gcell edges, all with free tracks (open); then 0 router DRC markers, 0 antenna faults, KLayout DRC and LVS clean | 2026-12-24-signoff-final, 2026-12-24-route-adjustment |
| coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 98.5% of lines, 97.7% of branches; mutants 28 of 30 and 19 of 20 | 2026-12-24-signoff-final |
| scan: 21 chains, each in one domain | all 21 flushed in the routed netlist against their stitched lengths | `make scan-shift` at commit e77f6ad |

## RTL freeze

The RTL is frozen at commit becabfa, the last commit that changed `rtl/`. The whole sign-off runs called for no
further RTL change: their findings were mended in the flow and in the sign-off configuration. The outline that
55% starting utilization gave is a die of 2987.24 x 1841.44 um (5.501 mm2) around a core of 2967.00 x 1819.68 um
(5.399 mm2), measured in run 2026-12-24-energy-channel and again by `make floorplan-check` on every later layout.
A later RTL change needs a reason from a report, a review or a failing test.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs `signoff run signoff/srch.toml --only lock,design,bench,coverage,mutants`, the four-state check, and the
flow at full size from synthesis through detailed routing to the GDS. It then fails on a router DRC marker, an
unrouted net, a wiring fault, an antenna fault, an unconnected supply pin or negative slack that `signoff/pending`
does not list, proves the routed netlist equal to the RTL with `scan_en` and `test_mode` at 0, and runs the clock,
Gray-pointer, scan-shift, scan-capture and PHY-view checks. It took 21 minutes in a clean clone at commit e77f6ad.

`make signoff` rebuilds from a clean checkout to the GDS, runs the whole `signoff run signoff/srch.toml`, and
then every check of the project's own; any failure fails it. In a clean clone of commit 46b9494 it passed in 36
minutes (runs/2026-12-24-signoff-final.rst). `make` alone rebuilds every result from the committed
files into `build/`, and each stage is redone only when the content of its inputs changes.

| target | what it builds or checks |
|---|---|
| `make synth` | netlist at `build/srch/synth.v` |
| `make floorplan` | outline, macros, pins, taps, scan flops and power grid |
| `make place` | placed design with 21 stitched scan chains and buffered ports, `build/srch/placed.def` |
| `make groute` | global route of the first placement and its overflow |
| `make cts` | clock trees from each root mux, SRAM clock balance, test-clock balance and hold repair in both modes |
| `make route` | global route, repair, antenna repair and detailed routing on met1 to met5 |
| `make final` | fill, routed checks and extraction: `build/srch/final.def`, `final.spef` |
| `make gds` | `build/srch/final.gds`, merged with the cell and SRAM layouts |
| `make views` | hand-off views in `build/srch/handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, PHY view |
| `make signoff` | the whole sign-off and the project's own checks |
| `make route-check` | router DRC, wiring, unrouted nets, antennas and slack against `signoff/pending` (`scripts/check_route.py`) |
| `make clock-report` | insertion delay, skew and tree slew of every clock at each corner and mode (`scripts/clock_report.tcl`) |
| `make gray-report` | path and arrival spread of every Gray-coded crossing at each corner (`scripts/gray_report.tcl`) |
| `make scan-shift` | a flush of every scan chain of the routed netlist in the simulator (`scripts/scan_shift.sh`) |
| `make capture-timing` | setup and hold in scan capture, which neither signed-off mode times (`scripts/capture_timing.tcl`) |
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

- `groute_overflow`: global routes overflow the adjusted capacity before detailed routing. The first placement's,
  kept to the tracks, is 4 tracks over on 4 gcell edges (`make groute` at commit 162d056), and the routing stage's
  is 25 tracks over, one on each of 25 gcell edges in the south band, every one with free tracks left (run
  2026-12-24-route-adjustment). Detailed routing leaves no DRC marker. A smaller reservation for pin access
  (met1 0.35, met2 0.25) left one edge and improved setup in a scratch run; it waits for the next layout change,
  since it needs a new whole sign-off run.

Known weaknesses, none of them a failing check:

- Three mutants survive (runs/2026-12-24-mutants.rst). A clock-gate enable stuck at 1 costs power only, and a probe
  that sees it would have to sit inside the design, which the sign-off's bench rules refuse. The window-read
  interlock of the sequencer and a correlator's running flag after load change nothing at the pins and look like
  logic without a function; they are left for the next review of the RTL.
- The RTL holds one register bit that nothing reads, `rq_space[0]` (the sequencer only compares the queue space
  with 2), which synthesis removes.
- The SRAMs have typical timing views only, so every figure that rests on SRAM timing is an estimate, and the DRC
  deck treats them as black boxes. Density was not checked.
- Sign-off searched crossings in `func` only. Scan shift is checked by the flush of every chain in zero-delay
  simulation and by shift-mode timing; capture by the scan-capture report. The equivalence proof holds scan off.
- The code-group allocation is the project's own comma-free code, not the table of 3GPP TS 25.213; a live network
  needs the standard's table in its place (see the specification).
- The hand-off timing models share one extracted RC set across their three corners, and there is no model of the
  shift mode.
- `make signoff` and the whole sign-off take about 40 minutes and 10 GB; CI leaves the whole run out and runs the
  flow, its checks and the sign-off's function checks in about 21 minutes.
