# Tektite-SRCH

Tektite-SRCH is the compressed-mode interfrequency cell searcher of a WCDMA handset modem, one flat block
(`srch`) on sky130hd at 107.52 MHz with 12 SRAM macros. During each transmission gap it captures 2,816 chips
from both receive chains. Before the next gap it finds slot timing, code group and scrambling code, and then
searches the paths of up to 32 listed cells and reports RSCP, RSSI, Ec/Io and frame timing against the serving
cell's frame. The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) holds the notes for chip
integration.

![routed layout](doc/layout.png)

Revision 1.4 is signed off at commit c9c0c5f: `make signoff` in a clean clone with an empty HOME rebuilt release 1.2
and matched it to its identity, made the change of release 1.3 and matched it to that release's identity, then
proved and made the metal-only change that fixes the reset order of the AHB bridge, and ended in `SIGNOFF PASS` on
`signoff/srch-bridge.toml` (30 checks in `func`, `shift` and `capture` at three corners, `frozen` among them) with
the workload's power at 173.0 mW against the 185 mW goal; every check of the project's own passed on the changed
layout, the reset-order run among them with no fall-back to `signoff/pending` (run 2026-12-25-release-1.4). The
change uses two more spare cells, adds, removes, moves or resizes no cell, routes 7 nets again and changes the masks
mcon to met3 alone. One item stays open in `signoff/pending` for release 1.4: the global-route overflow of release
1.2 before detailed routing (3 and 9 tracks), which leaves detailed routing clean. The bridge's ordering fault stays
listed there as a miss of releases 1.0 to 1.3. Release 1.3 (commit 87d7c63) is signed off by `make
signoff-release-1.3`, release 1.2 (commit 9b73a88) by `make signoff-release-1.2`, and releases 1.1 and 1.0 stay
buildable (see Release 1.4).

## Targets and measured figures

Each figure names the run that made it. Sign-off figures come from run 2026-12-25-release-1.4 (`make signoff` in a
clean clone of commit c9c0c5f, which rebuilds release 1.2 to final.def md5 1ee13e04, makes the change of release 1.3
to final.def md5 c3b06bb4, then the change of revision 1.4 to final.def md5 b88ea7ad, and runs `signoff run
signoff/srch-bridge.toml --record`), whose record is `runs/signoff.csv`. The project's own figures come from its make
targets on the changed layout in the same run, and the first placement's global route from `make groute` in the CI
runs of the release 1.2 layout (commits 08c752a and c9c0c5f, same placement). `runs/README.rst` holds the table of
layout runs.

| target | measured | run |
|---|---|---|
| about 82,000 cells | 84,118 cells after synthesis of the patched RTL at `NUM_CORR` = 112 (release 1.3: 84,555, release 1.2: 84,712); 100,558 placed with taps, fill aside, 923 of them spare cells, 23 of those used | 2026-12-25-release-1.4 |
| outline near 1.6:1 at 55% starting utilization, die at most 5,501,000 um2 | 2987.24 x 1841.44 um die (5,500,823 um2), 1.62:1, 55.0% starting utilization | `make floorplan-check`, 2026-12-25-release-1.4 (goal die_area_um2) |
| workload power at most 185 mW (tt_025C_1v80, `func`, 4 mW for each SRAM) | 173.0 mW with the spare cells, 172.3 mW without the unused ones' own 0.67 mW; releases 1.3 and 1.2 173.0 mW, release 1.1 168.4 mW | 2026-12-25-release-1.4 (goal power_mw), power breakdown |
| setup at ss_100C_1v60, 9.3 ns, 5% OCV, 3% uncertainty, every mode | +0.161 ns worst setup slack (`func`, the reset crossing into lane 0's synchronizer); release 1.3 +0.164 ns | 2026-12-25-release-1.4 |
| hold at ss and ff, 50 ps | +0.016 ns worst hold slack (every mode at ff_n40C_1v95) | 2026-12-25-release-1.4 |
| scan_clk 40 ns, 1.2 ns setup and 0.05 ns hold uncertainty, in shift and capture | shift and capture pass at every corner | 2026-12-25-release-1.4 |
| port budgets, 5% derates, 6.0 ns crossing bound | sdc, constrained, exceptions, crossings and clocks pass | 2026-12-25-release-1.4 |
| skew 0.6 ns in any domain | 0.286 ns (core_clk, ss_100C_1v60); lanes and hclk 0.073 ns or less | `make clock-report`, 2026-12-25-release-1.4 |
| insertion 4.5 ns on core_clk, 3.5 ns on the others | 3.988 ns core_clk, 2.364 ns lanes, 1.264 ns hclk (ss_100C_1v60); scan_clk 4.239 ns over all roots in shift and capture | `make clock-report`, 2026-12-25-release-1.4 |
| clock-tree slew within the constraints' 1.0 ns | 0.393 ns worst tree pin, clock gates included | `make clock-report`, 2026-12-25-release-1.4 |
| Gray pointers: 6.0 ns data path, 1.0 ns arrival spread | 1.691 ns worst path, 0.634 ns worst spread (lane 1 high-water pointer), every corner passes | `make gray-report`, 2026-12-25-release-1.4 |
| chip in the capture SRAM within 6 core cycles of the last elastic-buffer read | 3 core edges, held by assertions in the RTL that every testbench run checks | bench, 2026-12-25-release-1.4 |
| static IR drop 3% per rail, 4 mW per SRAM | 1.36% on the worst rail, fed at both ends of each met5 strap | 2026-12-25-release-1.4 |
| lane test: five 256-chip captures bit-exact, two entries of margin | pass | `lane` run, 2026-12-25-release-1.4 |
| search within 494,592 cycles of the capture's end | 383,842 cycles | `workload` run, 2026-12-25-release-1.4 |
| routing on met1 to met5, no overflow before detailed routing | first placement's global route 3 tracks over, the routing stage's 9 on 9 gcell edges (open); then 0 router DRC markers, 0 antenna faults, KLayout DRC and LVS clean on the changed layout | 2026-12-25-release-1.2, 2026-12-25-spare-cells, 2026-12-25-release-1.4 |
| coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 98.55% of lines, 96.16% of branches of the patched RTL; mutants 100% of all and of control | 2026-12-25-release-1.4 |
| scan: 21 chains, each in one domain | all 21 flushed in the routed netlist of the changed layout against their stitched lengths; the hclk chain inverts after its 16th and 17th flip-flops and shifts its data unchanged; the 141 unused spare flip-flops and the flag `spare_g39_sdfrtp` outside the chains | `make scan-shift`, `make floorplan-check`, 2026-12-25-release-1.4 |
| spare groups within 200 um of every `core_clk` register, none by a gcell over 90% on met1 to met3 | 71 groups, each still with an unused flip-flop; 19,758 registers all within reach; no group in or beside a crowded gcell; 23 spares used, none moved or changed | `make floorplan-check`, 2026-12-25-release-1.4 |
| hand-off set against sign-off: no negative slack, 50 ps at ports and near the worst | no negative slack; every compared endpoint within 0.1 ps of sign-off's SPEF in all 15 mode, corner and check pairs (worst +0.161 ns setup, +0.016 ns hold) | `make handoff-timing`, 2026-12-25-release-1.4 |
| revision 1.4: a metal-only change, no cell added, removed, moved or resized | `frozen` against the rebuilt release 1.3 passes (ports, clock tree, placement, base layers, pins, pin order, outline; via3 to met5 kept); 0, 0, 0 and 0 cells | 2026-12-25-release-1.4 (goals) |
| revision 1.4: rerouted nets within the gate list's bound | 7 of at most 13, all of the gate list | 2026-12-25-release-1.4 (goal nets_rerouted) |
| revision 1.4: the start equal to release 1.3, and the changed masks listed against both releases | all 12 hashes of `signoff/base_identity.txt` and all 12 of `signoff/refused_identity.txt` matched; masks mcon, met1, via, met2, via2 and met3 changed against each release, placement, base layers and via3 to met5 unchanged | `make bridge-masks`, 2026-12-25-release-1.4 |
| revision 1.4: every changed net within the slew limit at ss, and hold at least 0 at ff with the 50 ps uncertainty | 0.441 ns the worst slew of a changed net (release 1.3 left 0.991 and 0.984 ns on two nets, untouched); +0.204 ns the least hold through a changed net's driver, on sign-off's parasitics | `make bridge-net-report`, 2026-12-25-release-1.4 |
| revision 1.4: the reset order fixed, the patched testbench and mutants | reset-order run: 4 of 4 seeds pass on the patched RTL with late first-stage resolution, 2 of 2 on the routed netlist, and 4 of 4 fail on release 1.3's RTL; bench 21 of 21 runs, gate simulation 24 of 24, coverage and mutants pass on the patched design; `equiv` and `rtl` prove the edited netlist before routing and the changed layout after | `make reset-order`, 2026-12-25-release-1.4 |

## Release 1.4

Release 1.4 is commit c9c0c5f, the reset order of the AHB bridge fixed as a second metal-only change, on the layout of
release 1.3 with two more of its spare cells. Up to release 1.3 the bridge's `hclk` side took the core as running
after `hresetn` until its synchronizer showed otherwise, so a transfer queued while `core_rst_n` rose just after
`hresetn` could be refused at the port and performed in the core, and later reads got the answer of the one before.
Revision 1.4 takes the core as in reset after `hresetn` until the synchronizer has seen `core_rst_n` high on two
`hclk` edges: with the core running, an address phase at the first or second `hclk` edge after `hresetn` gets ERROR at
once, and the first carried one is at the third (specification, Revision 1.4; interface, First access after a reset;
integration notes, Resets).

`make signoff` in a clean clone of it, with an empty HOME, rebuilt release 1.2 from the RTL to the GDS and matched
it to `signoff/base_identity.txt`, made the change of release 1.3 and matched it to `signoff/refused_identity.txt`
(placement, base layers and each routed layer of a rebuild whose final.def md5 is c3b06bb4), applied the patches of
`eco/refused` and then `eco/bridge` to a copy of the RTL, model and testbench, synthesized the patched RTL, proved
the edited netlist against it with sign-off's `equiv` and `rtl` before any wire was laid, made the change
(`eco/bridge/eco.tcl`), ran the whole `signoff run signoff/srch-bridge.toml --record` in `func`, `shift` and
`capture` at three corners and every check of the project's own on the changed layout, and ended in `SIGNOFF PASS`
(30 checks, `frozen` and the goals of no cell added, removed, moved or resized and 7 rerouted nets of at most 13
among them) with the power goal met at 173.0 mW, with every check of the project's own passing and exit 0 after 73
minutes. CI passed on the same commit in 19 minutes with the same three layouts (runs/2026-12-25-release-1.4.rst).

The patches are `eco/bridge/rtl.patch` (the synchronizer `u_core_reset_to_hclk` of `core_rst_n` itself, reset to 0,
with `core_in_reset_h` its complement) and `eco/bridge/bench.patch` (the reset-order test in the `resets` run, and
the earlier checks of the first transfers after a reset brought to the new outcome); the model does not cover the
bridge and has no patch. The change keeps the synchronizer's two flops and moves the first stage's data to `net43`,
the buffered `core_rst_n` 6 um away, since the plan's spare inverter on the inverted net, about 100 um away at the
nearest spare group, missed sign-off's setup by 0.037 ns on the reset crossing (run 2026-12-25-bridge-eco). Two
inverters of spare group g10 give `core_in_reset_h` from the last stage and turn the scan chain's data back on the
last stage's scan input, since the hclk chain runs on through `core_in_reset_h`'s buffers to the bridge. Seven nets
are routed again on met1 to met3 while every other net is held, every one of them named by the gate list. No cell is
added, removed, moved or resized; the release's inverter `rebuffer18246` stays with no load. The masks that change
are mcon, met1, via, met2, via2 and met3, against release 1.3 and against release 1.2; via3 to met5, the placement
and the base layers are those of both releases (`make bridge-masks`). The nets that the change routed again are
drawn in [doc/bridge_change.png](doc/bridge_change.png) (`make bridge-picture`).

Identity of the start (`signoff/refused_identity.txt`, release 1.3) and the layers of release 1.4:

    line         release 1.3 and the rebuilt start                                  release 1.4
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

Release 1.3 is signed off by `make signoff-release-1.3` on the head (not run on this commit; its layout is rebuilt
and matched by every `make signoff` and CI run) or by `make signoff` on commit 87d7c63 (final.def md5 c3b06bb4).
Release 1.2 is signed off by `make signoff-release-1.2` on the head or `make signoff` on commit 9b73a88 (final.def md5
1ee13e04). Release 1.1 is rebuilt and signed off by `make signoff` in a clean clone of commit 23946dd (final.def md5
42b7f8c2), and release 1.0 in one of commit d9060d9 (final.def md5 2d1b1e21), whose sign-off fails the lock's file
comparison on the RTL alone, since the lock holds the RTL of releases 1.1 and later.

Changes since release 1.3:

- The patches of `eco/bridge`, applied by `make bridge-sources` after those of `eco/refused` to `build/bridge`, with
  a design file that points at the copy.
- `eco/bridge/eco.tcl`, on the shared procedures of `eco/procs.tcl`, finds the synchronizer, its old data net, the
  port's buffer tree and `core_in_reset_h`'s loads and scan input by function, lists every changed net with its
  layers and stops on one that the gate list does not name or one above met3, writes the edited netlist for the
  proof, reconnects, routes the changed nets with every other net held, and checks and extracts the result.
- `signoff/srch-bridge.toml` beside the configurations of releases 1.3 and 1.2, with `[frozen]` against the rebuilt
  release 1.3 layout; `make signoff` signs off the revision and `make signoff-release-1.3` release 1.3.
- `signoff/refused_identity.txt`; `make reset-order` (`scripts/reset_order.sh`, `tests/reset_order/late_resolution.sv`);
  `make bridge-net-report` (`eco/net_report.tcl`); the floorplan check's chain parity; one make recipe each for a
  revision's patched sources, its proof and its routed change.

Open at the release, each with its figure and cause (see Open items): the global-route overflow of release 1.2, the
first D taken from `net43` in place of the plan's spare (review row B6), the hclk chain's two inverting links, the
limits of the reset-order run's late-resolution model, hold slack of +0.016 ns, and the items carried from release
1.3.

## Release 1.3

Release 1.3 is commit 87d7c63, the refused-transfer flag `STATUS[6]` made as a metal-only change on the layout of
release 1.2 with 21 of its spare cells. `make signoff` in a clean clone of it, with an empty HOME, rebuilt release
1.2 from the RTL to the GDS, matched it to the release identity in `signoff/base_identity.txt` (placement, base
layers and each routed layer), applied the patches of `eco/refused` to a copy of the RTL, model and testbench,
synthesized the patched RTL, proved the edited netlist against it with sign-off's `equiv` and `rtl` before any wire
was laid, made the change (`eco/refused/eco.tcl`), ran the whole `signoff run signoff/srch-refused.toml --record` in
`func`, `shift` and `capture` at three corners and every check of the project's own on the changed layout, and
ended in `SIGNOFF PASS` (30 checks, `frozen` and the goals of no cell added, removed, moved or resized and 41
rerouted nets of at most 45 among them) with the power goal met at 173.0 mW, with every check of the project's own
passing and exit 0 after 64 minutes. CI passed on the same commit in 19 minutes with the same layouts
(runs/2026-12-25-release-1.3.rst).

The change taps 13 nets of the release, found by their function, and takes 21 spares from groups g66, g35 and g39
(specification, Revision 1.3). It routes 41 nets again on met1 to met3 while every other net is held: the 39 nets of
its gate list and two held nets that the router freed beside spare_g39. No cell is added, removed, moved or resized.
The masks that change are mcon, met1, via, met2, via2 and met3; via3, met4, via4 and met5 are the release's, and so
are the placement and the base layers (`make refused-masks`). Sign-off's `frozen` keeps via3 to met5 and allows li1,
since each new pin via brings its li1 pad; the merged li1 of the change's region compared equal to the release's in
a KLayout comparison run once by hand (run 2026-12-25-refused-eco). The nets that the change routed again are drawn
in [doc/refused_change.png](doc/refused_change.png) (`make refused-picture`).

Identity of the start, against which the change's flow checks every rebuild (`signoff/base_identity.txt`), and the
layers of release 1.3:

    line         release 1.2 and the rebuilt start                                  release 1.3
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

`signoff/srch.toml` stays and signs off release 1.2: `make signoff-release-1.2` on the head or `make signoff` on
commit 9b73a88 rebuild and sign it off (final.def md5 1ee13e04). Release 1.1 is rebuilt and signed off by `make
signoff` in a clean clone of commit 23946dd (final.def md5 42b7f8c2), and release 1.0 in one of commit d9060d9
(final.def md5 2d1b1e21). The lock now holds the RTL, design file and constraints of release 1.2, which are those of
release 1.1, so the sign-off of release 1.0 on its own commit fails the lock's file comparison on the RTL alone.

Later commits record the release and change documents, and take the two synthesis rules and two simulator file lists
from one recipe each; the release's synthesis stamp is unchanged, and CI on the landed head rebuilds both layouts.

Changes since release 1.2:

- The patches `eco/refused/rtl.patch` (the flag on the free clock in its own block of `gap_seq`, with the refused
  requests decoded beside the register file's branches, and a `STATUS` write answered OKAY), `bench.patch` and
  `model.patch`, applied by `make refused-sources` to `build/refused`, with a design file that points at the copy.
- `eco/refused/taps.py` finds the tapped nets by their function; `eco/refused/eco.tcl` picks, for each tap, the
  unused net nearest to its new pins for its drive, stops on any touched net wired above met3, writes the edited
  netlist for the proof, reconnects 21 spares, routes the changed nets with every other net held, and checks and
  extracts the result.
- `signoff/srch-refused.toml` beside `signoff/srch.toml`, both on a common part and the locked limits; `make
  signoff` signs off the revision and `make signoff-release-1.2` the release.
- A hash of each routed layer in the release identity, `make refused-masks` for the mask list, the floorplan check's
  count of used spares, a `STATUS` read in the four-state check, the equivalence script's handling of used spares,
  and `make bridge-reset-order` (see Open items).

Open at the release, each with its figure and cause (see Open items): the global-route overflow of release 1.2, the
bridge's ordering fault, hold slack of +0.016 ns, the new paths' slews within 1% of the limit on two tapped nets,
and the items carried from release 1.2.

## Release 1.2

Release 1.2 is commit 9b73a88. `make signoff` in a clean clone of it, with an empty HOME, rebuilt the block from the
RTL to the GDS, ran the sign-off in `func`, `shift` and `capture` at three corners and ended in `SIGNOFF PASS` (29
checks) with the power goal met at 173.0 mW, passed every check of the project's own, wrote the hand-off views,
passed the LEF check and `make handoff-timing`, and wrote the base identity, with exit 0 after 61 minutes
(runs/2026-12-25-release-1.2.rst). The same layout had passed the same run on commit 08c752a. Later commits change
documents and records, and take the spare groups' centroid from the reset trees' procedure; CI in a clean clone of
commit ee4f07f passed in 22 minutes on the same final.def (md5 1ee13e04).

Base identity of the release, from `make base-identity` (`scripts/base_identity.py`) in the release run, and in
`signoff/base_identity.txt`, against which `make base-identity` checks every rebuild:

    placement    257174adc6e01cd16a08642cca1916cd1c34ac9e506b9e4421d1c89635fa7ebb
    base_layers  7ba6155de256480bbf40d22c5e3dd62de9f8de8675c586f8519d7809403e397c

The placement hash covers the name, master, location and orientation of every one of the 199,086 instances of
`final.def`, fill and taps included. The base-layer hash covers the GDS layers from the wells and diffusion up to
the contacts, the cells' own li1 and mcon included and the router's pin vias left out, placed as in the layout. A
metal-only ECO of a later revision starts only from a rebuild that matches both.

Changes since release 1.1:

- 71 spare groups of 12 cells and a tie each (923 cells, 142 spare flip-flops on the `core_clk` tree and in no
  chain), fixed before the timed placement on a 240 um grid over every area with `core_clk` registers, then where a
  register is out of reach and then by unit, away from gcells that the first placement's route fills. The floorplan
  check holds them to their rule (specification, Spare cells; run 2026-12-25-spare-cells). Their own power is
  0.68 mW; the clock trees use 2.3 mW more than in release 1.1 and the combinational cells 1.3 mW more, on a layout
  that moved everywhere.
- The ECO stage and the hand-off SPEF are extracted in OpenROAD with the kit's cut resistances, which gives
  sign-off's SPEF to the byte, and `make handoff-timing` compares the hand-off set with sign-off's parasitics
  endpoint by endpoint. On release 1.1 the layout tool's own extraction had read the accumulator path of cluster 0
  0.48 ns worse than sign-off (run 2026-12-25-handoff-timing).
- A 60% density limit over the first 100 um of rows along the south pins: the first placement's global route fell
  from 35 to 3 tracks over and the routing stage's from 22 to 9.
- `make base-identity`, a spare row in the power breakdown, the chain count and the equivalence copy leaving
  `spare_*` out, and one procedure for taking a buffer out in the clock-tree script.

Open at the release, each with its figure and cause (see Open items): the global-route overflow in
`signoff/pending` (3 and 9 tracks, the south band 75 to 87% full), hold slack of +0.016 ns, the top level's change of
1.1 not proved against release 1.0, SRAM figures that are estimates, DRC density unchecked, crossings not searched in
`shift`, the abstract untried at the chip level, and a testbench that runs over the sign-off's advised 40 s.

Earlier releases stay buildable from their commits: `git checkout 23946dd` (release 1.1) or `git checkout d9060d9`
(release 1.0) in a clean clone, and `make signoff` there, rebuild and sign off that release with the flow and
checks it had, as described below.

## Release 1.1

Release 1.1 is commit 23946dd. `make signoff` in a clean clone of it, with an empty HOME, rebuilt the block from the
RTL to the GDS, ran the sign-off in `func`, `shift` and `capture` at three corners and ended in `SIGNOFF PASS` (29
checks) with the power goal met at 168.45 mW, passed every check of the project's own, wrote the hand-off views and
passed the LEF check, with exit 0 after 50 minutes (runs/2026-12-25-release-1.1b.rst). CI passed on the same commit in
17 minutes. The first release run of the revision, on commit 814d918, had ended in `SIGNOFF FAIL` on slew with three
raw core reset crossings over their bound and two of the project's own checks over their limits (run
2026-12-25-release-1.1); commit 23946dd cures these in the flow alone, with the RTL unchanged (run
2026-12-25-eco-trials). Later commits change records and documents, and move one slew repair call of the ECO stage
into a layout hook with the same options; `make gds` in a clean clone of commit dc81ae3 gave the release's final.def
again (md5 42b7f8c2).

Changes since release 1.0:

- 169 clock gates in front of `core_clk` register groups that hold their value, and one register that holds the
  gates of registers with an asynchronous reset open through a core reset (see RTL freeze). The workload's power
  fell from 215.5 to 168.4 mW (run 2026-12-25-release-1.1b), most of it in flip-flop clock pins and the clock trees.
- Reset nets rebuilt as buffer trees from their synchronizers before the clock trees, and the reset synchronizers
  fixed beside their pins. The core reset reaches correlator 0 of cluster 0 in 6.01 ns with +3.233 ns of recovery
  slack, against 7.8 ns and +1.336 ns (run 2026-12-24-clock-gating-layout).
- A placement density limit over the open west end of tier 3, a reroute of nets with wiring faults and a diode on
  every net within 10% of an antenna ratio in the finishing stage.
- `make revision-equivalence` proves the eleven changed units equal to release 1.0, and the power breakdown script
  sums the sign-off's power by unit and class.
- The test clock's port buffer drives the core clock mux alone, with one branch of repeaters for the other roots on
  each side: `scan_clk` reaches the core registers at 4.232 ns, against 5.425 ns in the first run.
- An ECO stage on the routed database (`flow/eco.tcl`): the hold cells on crossings into synchronizer first stages
  take the least delay that keeps hold in `shift` and `capture`, a crossing's branch moves up its buffer chain where
  it still misses setup, a Gray pointer's latest bit has its cells sized up in place, and nets over 0.9 ns of slew
  are repaired, the test-mode select net among them; the changed nets are then routed again.

Open at the release, each with its figure and cause (see Open items): the global-route overflow in
`signoff/pending`, the top level's change not proved against release 1.0, SRAM figures that are estimates, DRC
density unchecked, crossings not searched in `shift`, the abstract untried at the chip level, and a testbench that
runs over the sign-off's advised 40 s.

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

Revisions 1.3 and 1.4 change the function in metal on frozen base layers, so their RTL changes are patches that make
applies to copies, and the locked RTL stays that of release 1.2. Revision 1.3 adds the refused-transfer flag for the
reason of a host that learns of a refusal only from `hresp`; revision 1.4 fixes the bridge's reset order for the
reason of the failing test `make bridge-reset-order` (review rows E1 to E5 and B1 to B6).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs `signoff run signoff/srch.toml --only lock,design,bench,coverage,mutants`, the four-state check and
`signoff run --only lock,design,bench` on the patched copies of revisions 1.3 and 1.4 beside the flow at full size
from synthesis through detailed routing to the GDS. It then fails on a router DRC marker, an unrouted net, a wiring
fault, an antenna fault, an unconnected supply pin or negative slack that `signoff/pending` does not list, proves
the routed netlist equal to the RTL with `scan_en` and `test_mode` at 0, proves each unit that revision 1.1 changed
equal to release 1.0, runs the floorplan check with the spare rule, the clock, Gray-pointer, scan-shift and PHY-view
checks and the release identity. It then makes the change of revision 1.3 without its proof, matches it to the
release 1.3 identity, makes the change of revision 1.4 on it without its proof, and checks both routes and masks.

`make signoff` rebuilds release 1.2 from a clean checkout to the GDS and checks its identity, makes the change of
revision 1.3 and checks the identity of release 1.3, applies the patches of `eco/bridge`, proves the edited netlist
of revision 1.4 with sign-off's `equiv` and `rtl`, makes the change, runs the whole `signoff run
signoff/srch-bridge.toml --record`, then every check of the project's own on the changed layout: mask lists against
releases 1.3 and 1.2, four-state check, reset-order run, route check, clock and Gray-pointer reports, scan flush,
floorplan check with the used spares, PHY view, hand-off views, LEF check, hand-off timing, the equivalence proof
and the changed-net report. Any failure fails it. `make signoff-release-1.3` and `make signoff-release-1.2` run the
sign-off of those releases and their checks as they were. `make` alone rebuilds every
result from the committed files into `build/`, and each stage is redone only when the content of its inputs
changes.

| target | what it builds or checks |
|---|---|
| `make synth` | netlist at `build/srch/synth.v` |
| `make floorplan` | outline, macros, pins, taps, scan flops and power grid |
| `make place` | placed design with 21 stitched scan chains and buffered ports, `build/srch/placed.def` |
| `make groute` | global route of the first placement and its overflow |
| `make cts` | test clock distribution, clock trees from each root mux, SRAM clock balance, test-clock balance and hold repair in all three modes |
| `make route` | global route, repair, antenna repair and detailed routing on met1 to met5 |
| `make eco` | the ECO on the routed database: crossing hold cells, setup, branch points, Gray pointer sizing and slew, and the changed nets routed again (`flow/eco.tcl`) |
| `make final` | fill, routed checks and extraction: `build/srch/final.def`, `final.spef` |
| `make gds` | `build/srch/final.gds`, merged with the cell and SRAM layouts |
| `make views` | hand-off views in `build/srch/handoff`: GDS, LEF, Liberty by mode and corner, netlist, SPEF by corner, self-contained SDC by mode, PHY view, pin order |
| `make lef-check` | the LEF abstract against the routed DEF: size, pins, pin order, supply straps, obstructions (`scripts/check_lef.py`) |
| `make signoff` | revision 1.4: releases 1.2 and 1.3 rebuilt and matched to their identities, the change proved and made, the whole sign-off and the project's own checks on the changed layout |
| `make signoff-release-1.3` | release 1.3: release 1.2 rebuilt and matched, the change of 1.3 proved and made, its whole sign-off and the project's own checks on its layout |
| `make signoff-release-1.2` | the whole sign-off of release 1.2 and the project's own checks on its layout |
| `make refused-sources` | the patches of `eco/refused` applied to copies of the RTL, model and testbench in `build/refused` |
| `make refused-layout` | the change of revision 1.3 on the rebuilt database, its GDS and routed netlist in `build/refused/layout` (`REFUSED_PROVE=0` leaves out the proof) |
| `make refused-masks` | the changed layout's GDS against the release identity, layer by layer, with only mcon to met3 allowed to change |
| `make refused-xcheck` | the four-state check on the patched RTL |
| `make refused-picture` | `doc/refused_change.png`, the nets that the change routed again |
| `make bridge-reset-order` | queued reads across a release of `hresetn` ahead of `core_rst_n`, each answer against its register, on a release's RTL (`BRIDGE_RTL`; open item of releases 1.0 to 1.3) |
| `make bridge-sources` | the patches of `eco/refused` and then `eco/bridge` applied to copies of the RTL, model and testbench in `build/bridge` |
| `make bridge-layout` | the change of revision 1.4 on the rebuilt and matched release 1.3 database, its GDS and routed netlist in `build/bridge/layout` (`BRIDGE_PROVE=0` leaves out the proof) |
| `make bridge-masks` | the changed layout's GDS against the identities of releases 1.3 and 1.2, layer by layer, with only mcon to met3 allowed to change |
| `make bridge-xcheck` | the four-state check on the patched RTL of revision 1.4 |
| `make reset-order` | the reset-order run: the patched RTL with random late resolution of five synchronizers' first stages over four seeds, the routed netlist over two, and release 1.3's RTL, which must fail it (`scripts/reset_order.sh`) |
| `make bridge-net-report` | each net that revision 1.4 routed again, on sign-off's parasitics: slew at ss and setup and hold in every mode at ss and ff (`eco/net_report.tcl`) |
| `make bridge-picture` | `doc/bridge_change.png`, the nets that the change routed again |
| `make route-check` | router DRC, wiring, unrouted nets, antennas and slack against `signoff/pending` (`scripts/check_route.py`) |
| `make clock-report` | insertion delay, skew and tree slew of every clock at each corner and mode, and the clock gates with their registers (`scripts/clock_report.tcl`) |
| `make gray-report` | path and arrival spread of every Gray-coded crossing at each corner (`scripts/gray_report.tcl`) |
| `make scan-shift` | a flush of every scan chain of the routed netlist in the simulator (`scripts/scan_shift.sh`) |
| `make phy-view-check` | the link PHY's Liberty view against the lane budgets (`scripts/check_phy_view.tcl`) |
| `make equivalence` | the routed netlist proved equal to the RTL with scan held off |
| `make revision-equivalence` | each unit that revision 1.1 changed proved equal to release 1.0, clock gates as enables (`tools/revision_eq.py`) |
| `make xcheck` | the four-state simulation: no control output unknown after reset |
| `make floorplan-check` | the floorplan check of the placed design and the flow's settings, with the spare rule on the routing stage's usage map (`scripts/route_usage.py`) |
| `make handoff-timing` | the hand-off set timed against sign-off's SPEF in each mode and corner, endpoint by endpoint (`flow/handoff_timing.tcl`) |
| `make base-identity` | hashes of the placement, of the GDS base layers and of each routed layer, checked against `signoff/base_identity.txt` (`scripts/base_identity.py`) |
| `make early` | `signoff run --early` on the placed DEF |
| `make picture` | `doc/placed.png` and `doc/layout.png` |
| `python3 scripts/power_breakdown.py T` | the sign-off's per-instance power table `T` summed by unit and by class |
| `make -C model test` | the reference model's self-test |
| `make -C model cases` | the testbench cases under `tests/cases`, regenerated from the model |

Each check of the project's own was seen to fail once on a bad input: the route check on a summary with router
DRC markers and unlisted hold slack, the Gray-pointer report on a layout with delay cells on one pointer bit
(`tests/gray/slow_bit.sh`), the scan flush on a netlist with two scan inputs exchanged
(`tests/scan/break_chain.py`), the PHY-view check with the lane-clock insertion allowance taken away, the clock
report's limits on lowered figures, the four-state check on a planted fault (run 2026-12-24-xcheck-fault), the proof
against release 1.0 on a capture writer whose timer gate lost one load condition, and the power breakdown on tables
without its columns or with a power it cannot read (run 2026-12-24-power-breakdown). The checks of revision 1.2 were
seen to fail too: the spare rule on a layout with one group removed, the base identity on a layout with one cell
moved by one site, the chain count on a netlist with a scan flip-flop outside the chains (run 2026-12-25-spare-cells),
`make handoff-timing` with the fast SPEF in the slow sessions (run 2026-12-25-handoff-timing), and the equivalence
script on a netlist where a spare's tie net reaches another cell (run 2026-12-25-release-1.2). Those of revision 1.3
were seen to fail as well: the routed-layer hashes on a start with one net rerouted, the change's script on a tap
wired on met4, the floorplan check on a used spare moved by one site, on an output left on its tie and on a spare
flip-flop's scan enable taken off its tie, the four-state check on a flag without reset, the equivalence script on a
spare flip-flop whose net no synthesized register drives, and the patched testbench on release 1.2's RTL and on ten
planted faults of the flag (run 2026-12-25-refused-eco). Those of revision 1.4 were seen to fail: the change's script
on a start where met3 is not allowed and on a gate list that leaves out a changed net, the scan flush and the
floorplan check's chain parity on the edit without the scan spare, and the reset-order run on release 1.3's RTL, on
its outcome table shifted by one edge, on the late-resolution window set to 0 and on a missing or failing simulator
(run 2026-12-25-bridge-eco).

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

- `groute_overflow`: the first placement's global route is 3 tracks over the adjusted capacity and the routing
  stage's, after the trees and the repairs, 9 tracks on 9 gcell edges, one track each with free tracks left, under
  the western correlator clusters, at the mouths of tier 3's two control channels and at three columns of the south
  band (run 2026-12-25-release-1.2). Release 1.1 had 35 and 22 and release 1.0 0 and 1. The density limit over the
  first rows along the south pins took most of it; three further attempts, density limits below the mouths of all
  three or of the two control channels of tier 3 and over the rows under the western clusters, each made it worse,
  since the south band holds 75 to 87% of its rows in cells and a limit in one part fills the rest (run
  2026-12-25-spare-cells). Detailed routing leaves no DRC marker.
- `bridge_reset_order`: the AHB bridge of releases 1.0 to 1.3 answers a run of queued transfers out of order when
  `hresetn` is released first and `core_rst_n` rises 1 to 6 ns after the address phase of the first. That transfer
  gets ERROR but the core performs it, and each later read gets the answer of the one before until an idle gap
  (`make bridge-reset-order`, 5 of 36 reads wrong, run 2026-12-25-release-1.3). The row serves only `make
  signoff-release-1.3` and `make signoff-release-1.2`, whose RTL is frozen. Revision 1.4 fixes the fault in metal,
  and `make signoff` runs the reset-order run with no fall-back to this row.

Known weaknesses, none of them a failing check:

- Revision 1.4 takes the first stage's data from `net43`, a buffered copy of `core_rst_n` 6 um from it, where the
  plan's review row B3 asked for the raw reset net to stay as it was and a spare inverter on the inverted net to
  drive the stage. That edit missed sign-off's setup by 0.037 ns on the reset crossing's 6.0 ns bound (run
  2026-12-25-bridge-eco). The port's own net is untouched, and `net43` is a short net of met1 and met2 beside the
  pin, routed again on met1 to met3 and counted in the bound (review row B6).
- The release's inverter `rebuffer18246`, which drove the first stage until revision 1.3, stays in place with its
  input on `net43` and no load.
- The hclk scan chain has two inverting links from revision 1.4, at the synchronizer's two stages, so that it
  shifts the same data as before while its last stage holds the complement of its bit; a pattern generator's chain
  description must mark that cell (see the integration notes, Scan).
- The reset-order run's late resolution acts on the first stage of five synchronizers, only for input changes within
  0.5 ns before the edge, and settles within the cycle; it never applies to the recovery of `hresetn`, which the
  fabric releases synchronously. Sign-off runs the bench from one seed, so it checks one draw of the `hclk` phase
  and frequency offset; the six-seed spread with late resolution runs only in `make reset-order`. A seed could fail
  on a synchronizer that by chance drew no late resolution, with odds of about 2e-5 estimated for the least-hit one.
- Line 137 of the bridge (a transfer abandoned in its data phase by a core reset) is still not covered: only a core
  reset asserted one or two edges before an address phase reaches it.
- `make signoff-release-1.3` was not run on the landed head, whose recipes for the change of revision 1.3 now come
  from shared make functions; CI and `make signoff` rebuild the release 1.3 layout with them and match all 12 hashes
  of its identity.
- The change of revision 1.3 taps the register file's weak decode cells, and two of the tapped nets end within 1% of
  the 1.0 ns slew limit at ss on sign-off's parasitics: the release's decode of address bits 11 to 14 (0.991 ns) and
  the index-2 net that reaches spare_g39 (0.984 ns). The nearest spare group lies 60 um or more from those cells
  (run 2026-12-25-refused-eco); sign-off's `electrical` passes.
- The changes' scripts repeat the finishing stage's routed checks and extraction, since the layout scripts of
  release 1.2 are frozen and its finishing stage has no procedure to call. The procedures of revision 1.4
  (`eco/procs.tcl`) repeat those of revision 1.3's script, which stays as released.

- Hold slack is +0.016 ns at ff_n40C_1v95 in every mode (release 1.1 +0.037 ns), from a correlator's code
  generator of cluster 4 into the sample bus's `data_2[23]`; the routing stage's hold repair aims at 0.1 ns on
  global-route parasitics, and the margin was lost after it.
- The spare groups' usage rule counts the tracks of each gcell edge less the layer adjustment, and leaves out the
  tracks that the power grid's via stacks take beside each met4 strap, except on edges that the router reports over
  capacity (run 2026-12-25-spare-cells).
- The workload's power rose by 4.6 mW over release 1.1, of which the spare cells' own is 0.68 mW; the rest is in the
  clock trees (+2.3 mW) and combinational cells (+1.3 mW) of a layout that moved everywhere, and was not split
  further between the spares' clock branches and the new placement.
- The RTL of revision 1.1 is proved equal to release 1.0 unit by unit. The whole block gave the equivalence checker
  no answer within 815 s with free registers and 1,337 s with the resets named, and registers paired one to one
  were refused, so the top level's own change (the `core_gate_open` register and the connections of `scan_en` and
  `gate_open` to the units) is not proved against release 1.0 (see [tools/README.rst](tools/README.rst)). The whole
  design is proved against its own RTL by `make equivalence`, and the locked testbench passes unchanged.
- The equivalence proof leaves the unused spare cells out of its copy of the routed netlist, after checking that
  nothing they drive reaches another cell or a port, and names the used spare flip-flop after the synthesized
  register that drives the same net; sign-off's own `equiv` and `rtl` checks read the netlist as it is.
- The SRAMs have typical timing views only, so every figure that rests on SRAM timing or power is an estimate, and
  the DRC deck treats them as black boxes. Density was not checked.
- Sign-off searched crossings in `func` and `capture`, not in `shift`. Scan shift is also checked by the flush of
  every chain in zero-delay simulation. The equivalence proofs hold scan off, so the clock gates' test enable is
  proved nowhere; every gate has `scan_en` on its test pin in the RTL, and the scan flush passes through them.
- The code-group allocation is the project's own comma-free code, not the table of 3GPP TS 25.213; a live network
  needs the standard's table in its place (see the specification).
- The LEF abstract was read against the layout by `make lef-check` but was not tried in a placement at the chip
  level. The level straps are completed by an ECO in the finishing stage, because the grid generator ends the
  VPWR strap that it adds along channel A short of the east core edge (run 2026-12-24-release-1.0).
- The testbench's runs take about 60 to 75 s together on this machine with the clock gates in, over the 40 s that
  the sign-off's bench rules advise, which makes the gate-level and mutant checks slow; the bench is locked for this
  release.
- `make signoff` takes about 75 minutes (73 in run 2026-12-25-release-1.4) and 10 GB; CI leaves the whole sign-off and the views out and runs the
  flow, its checks and the sign-off's function checks side by side.
- The hand-off timing sessions find 1,559 output pins without parasitics, 852 of them the unconnected outputs of the
  spare cells; both readings see the same pins.
