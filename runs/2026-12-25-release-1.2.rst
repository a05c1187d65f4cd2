2026-12-25-release-1.2
======================

``make signoff`` in a clean clone of commit 9b73a88 with an empty HOME: the flow from synthesis through the ECO stage
to the GDS, the whole ``signoff run signoff/srch.toml --record`` in ``func``, ``shift`` and ``capture`` at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, then every check of the project's own, the hand-off views, the LEF
check, ``make handoff-timing`` and ``make base-identity``, on final.def md5 1ee13e04. It ended with exit 0 after
61 minutes, beside a CI run on another clone, and wrote ``runs/signoff.csv``. The sign-off ends in ``SIGNOFF PASS`` (29 checks), with the power goal met
at 173.01 mW, and every check of the project's own passed: route check, clock report, Gray-pointer report, scan
flush, four-state check, floorplan check with the spare rule, PHY view, proof against release 1.0, hand-off views,
LEF check, hand-off timing and base identity. This is the release run of revision 1.2. The same ``make signoff`` on
commit 08c752a, whose layout is the same (final.def md5 1ee13e04), had passed in 49 minutes; the commits between add
the equivalence script's handling of the spare cells and documents. ``.ci/run`` in a clean clone of commit ee4f07f,
which takes the spare groups' centroid from the reset trees' procedure, passed in 22 minutes on the same final.def
(md5 1ee13e04).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  bench        21 of 21 items passed, 79 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  macros       11 of 11 items passed, 150 s
   PASS  placement    4 of 4 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 257 s
   PASS  electrical   28 of 28 items passed, 258 s
   PASS  crossings    12 of 12 items passed, 279 s
   PASS  corners      15 of 15 items passed, 282 s
   PASS  slack        72 of 72 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  constrained  26 of 26 items passed, 486 s
   PASS  exceptions   3 of 3 items passed, 486 s
   PASS  clocks       30 of 30 items passed, 487 s
   PASS  sdc          38 of 38 items passed, 488 s
   PASS  routing      6 of 6 items passed, 1131 s
   PASS  power        8 of 8 items passed, 1290 s
   PASS  rtl          7 of 7 items passed, 1376 s
   PASS  lvs          11 of 11 items passed, 1421 s
   PASS  ir           2 of 2 items passed, 1439 s
   PASS  gatesim      24 of 24 items passed, 1474 s
   PASS  mutants      2 of 2 items passed, 1597 s
   PASS  drc          3 of 3 items passed, 2146 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   goals power_mw pass 173.01 (at most 185)
   ir drop/VGND pass 1.3646 % (at most 3), 24.6 mV at clkbuf_leaf_3__000770_ (1371.26, 250.24)
   mutants all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   mutants control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

Before and after
----------------

==============================================  ===========================  ===========================
figure                                          release 1.1 (23946dd)        release 1.2 (9b73a88)
==============================================  ===========================  ===========================
sign-off                                        PASS                         PASS
cells after synthesis                           84,712                       84,712
placed instances, fill aside                    99,211                       100,558
spare cells                                     none                         923 in 71 groups, 142 flops
cell area                                       1,078,403 um2                1,102,103 um2
placement density (sign-off utilisation)        78.5%                        78.9%
workload power                                  168.45 mW                    173.01 mW
workload power without the spare cells' own     168.45 mW                    172.33 mW
worst setup, func / shift / capture (ss)        +0.105 / +15.323 / +15.323   +0.165 / +14.718 / +14.718
worst hold, func / shift / capture (ff)         +0.091 / +0.037 / +0.037     +0.016 / +0.016 / +0.016
core_clk skew (ss)                              0.352 ns                     0.286 ns
core_clk insertion (ss)                         3.909 ns                     3.988 ns
lanes and hclk insertion (ss)                   2.126 and 1.269 ns           2.364 and 1.248 ns
scan_clk insertion, all roots (ss)              4.232 ns                     4.238 ns
clock-tree slew, worst pin                      0.364 ns                     0.393 ns
Gray pointers, worst path and spread            1.711 and 0.838 ns           1.691 and 0.634 ns
static IR drop, worst rail                      1.30%                        1.36%
global route, placement and routing stage       35 and 22 tracks             3 and 9 tracks
==============================================  ===========================  ===========================

The figures of release 1.1 come from run 2026-12-25-release-1.1b and its CI run, those of this run from its
sign-off, its own checks (``make clock-report``, ``make gray-report``) and ``scripts/power_breakdown.py`` on its
per-instance power table. The placement's global route (3 tracks) comes from ``make groute`` in the CI runs of
commits 08c752a and ee4f07f, which built the same placement; the routing stage's (9 tracks on 9 gcell edges, each
with free tracks left) from this run's route log.

Power by class, in mW:

==============  ===========  ===========
class           release 1.1  release 1.2
==============  ===========  ===========
flip-flops      43.24        43.45
clock gates     0.50         0.50
clock trees     22.28        24.58
combinational   20.94        22.26
SRAM Liberty    33.49        33.53
spare cells     -            0.68
SRAM allowance  48.00        48.00
total           168.45       173.01
==============  ===========  ===========

The spare cells' own power is 0.68 mW, and the clock pins of their 142 flip-flops load the tree with about 312 fF,
about 0.11 mW of switching power by the breakdown's estimate. The clock trees rose by 2.3 mW and the combinational
cells by 1.3 mW on a layout that moved everywhere; how much of the rise the spares' clock branches make was not
split out. The plan's estimate was about 1 mW.

Hand-off against sign-off
-------------------------

``make handoff-timing``, worst slack in ns of each check on the hand-off SPEF and on the sign-off's SPEF of the same
corner, with the routed netlist and the written SDC in both:

.. code-block:: text

   Hand-off SPEF against sign-off SPEF, same netlist and SDC, slack in ns
   compared: ports, and endpoints within 0.5 ns of the worst; limit 0.050 ns

   mode     corner        check    hand-off   sign-off  compared   over    largest  largest at
   func     ss_100C_1v60  setup      0.1652     0.1652       285      0    +0.0000  -
   func     ss_100C_1v60  hold       0.3856     0.3856     11121      0    +0.0000  -
   func     tt_025C_1v80  setup      1.9797     1.9797       336      0    +0.0000  -
   func     tt_025C_1v80  hold       0.0882     0.0882     35012      0    +0.0000  -
   func     ff_n40C_1v95  hold       0.0159     0.0159     40939      0    +0.0000  -
   shift    ss_100C_1v60  setup     14.7180    14.7180      2074      0    +0.0000  -
   shift    ss_100C_1v60  hold       0.3605     0.3605     10312      0    +0.0000  -
   shift    tt_025C_1v80  setup     16.4111    16.4111      2126      0    +0.0000  -
   shift    tt_025C_1v80  hold       0.0882     0.0882     37006      0    +0.0000  -
   shift    ff_n40C_1v95  hold       0.0159     0.0159     42866      0    +0.0000  -
   capture  ss_100C_1v60  setup     14.7180    14.7180      2074      0    +0.0000  -
   capture  ss_100C_1v60  hold       0.3605     0.3605     10312      0    +0.0000  -
   capture  tt_025C_1v80  setup     16.4111    16.4111      2126      0    +0.0000  -
   capture  tt_025C_1v80  hold       0.0882     0.0882     37006      0    +0.0000  -
   capture  ff_n40C_1v95  hold       0.0159     0.0159     42866      0    +0.0000  -

   accumulator u_corr_array.g_cluster[0].u_cluster.g_corr[9].u_corr.acc_q[15]$_DFF_P_/D, func ss_100C_1v60 setup: hand-off 1.4249 ns, sign-off SPEF 1.4249 ns

   PASS

Release 1.1's hand-off set, from run 2026-12-25-handoff-timing, against the sign-off's SPEF of the same layout:

========  ============  =====  ========  ========
mode      corner        check  hand-off  sign-off
========  ============  =====  ========  ========
func      ss_100C_1v60  setup  -0.0418   0.1260
func      tt_025C_1v80  setup  2.3885    2.3354
func      ff_n40C_1v95  hold   0.1035    0.0909
shift     ss_100C_1v60  setup  15.2738   15.3228
shift     ff_n40C_1v95  hold   0.0613    0.0252
========  ============  =====  ========  ========

``capture`` read as ``shift`` in both releases.

Base identity
-------------

``make base-identity`` in this run, committed as ``signoff/base_identity.txt``:

.. code-block:: text

   placement 257174adc6e01cd16a08642cca1916cd1c34ac9e506b9e4421d1c89635fa7ebb
   base_layers 7ba6155de256480bbf40d22c5e3dd62de9f8de8675c586f8519d7809403e397c
   base_identity: 199086 components in build/srch/final.def
   base_identity: 33 base layers, 539 cells and 199086 top-level instances with base shapes in build/srch/final.gds

Spare groups
------------

The placement set 70 groups (51 on the 240 um grid, 5 for registers out of reach, 14 by unit: 10 for the correlator
array, 2 for the measurement unit, 1 each for the energy unit and the gap sequencer), and after the timed placement
one more in the control channel between E2 and CG, where the sample bus's registers had gone; the timed placement
then ran again. The floorplan check found 71 groups, all 19,758 ``core_clk`` registers within 200 um of one, and
none in or beside a gcell over 90% on met1 to met3 in the routing stage's global route. The chain count left the
142 spare flip-flops out, and the scan flush passed on all 21 chains. Sign-off's ``equiv`` and ``rtl`` read the
spare cells in and passed; the project's equivalence proof leaves them out of its copy after checking that nothing
they drive reaches another cell or port, and on a netlist copy where a spare's tie net reached the inverter on an
AHB address register it failed.

ECO stage
---------

Timed on OpenROAD's extraction of the routed layout, the ECO stage resized 72 hold cells on 68 crossing chains,
moved one crossing branch, sized no Gray pointer cell, repaired 3 nets over 0.9 ns of slew and routed 166 nets
again, ending at +0.161 ns of setup in ``func`` at the slow corner and +0.016 ns of hold in ``shift`` and
``capture`` at the fast one.

Mutants
-------

The draw was that of release 1.1: 30 of 30 mutants over all modules and 20 of 20 in control logic caught, with 2 and
1 others proved equal to the design and one set aside by the sign-off's rules.

Not checked
-----------

DRC density, the inside of the SRAMs (black boxes in the decks) and crossings in ``shift`` were not checked. The SRAM
power and timing rest on typical-only views and are estimates. The top level's change of revision 1.1 is not proved
against release 1.0 (see ``tools/README.rst``). The ECO flow of a later revision that starts from the base identity is
not written.
