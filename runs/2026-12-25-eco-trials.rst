2026-12-25-eco-trials: the ECO stage and the test clock of revision 1.1
=========================================================================

Block ``srch``. Starting point: the release run 2026-12-25-release-1.1 (commit 814d918, layout of commit 3827214),
which ended in ``SIGNOFF FAIL`` on slew and left setup open on three raw core reset crossings, and whose clock and
Gray-pointer reports missed their limits. This record holds the causes as traced, the ECO stage that
``flow/eco.tcl`` became, and the trials on the way, with their figures. Scratch layouts were built with
``make BUILD=...`` from the commits named; sign-off figures come from ``signoff run signoff/srch.toml --only
timing,electrical,parasitics`` (and ``clocks,crossings`` where named) in a work tree of the commit, and the last two
from ``make signoff`` in clean clones.

Causes
------

Raw core reset crossings (setup, -0.266 ns). The core reset's synchronizers into the lanes and hclk stand beside
the ``core_rst_n`` pin. The port's input delay follows the core tree's mean arrival (4.1 ns at ss_100C_1v60), so
the 6.0 ns bound leaves about 1.3 ns from the pin to each first stage's D, setup time included. Hold repair for
``shift`` and ``capture`` at ff_n40C_1v95 had put delay cells on these short paths: a ``dlygate4sd3_1`` of 1.17 ns at
the slow corner into lane 1. The flow's own timing read that path at -0.043 ns, on the platform's RC rules with two
corners in one session. Read on the kit's maximum RC rules with one corner for each mode, as sign-off reads it, the
same path came to -0.215 ns against sign-off's -0.266 ns.

Slew (7 pins at 1.164 ns). All seven pins lay on one net: the test-mode port buffer (an ``inv_8``) driving the
select pins of the five reset bypass muxes and the hclk clock mux, 2.0 mm along the south edge. Every mode holds
``test_mode`` constant, so repair left the net alone, and the flow read it with no transition at all. The platform's
RC rules give the net 0.336 pF, the kit's maximum rules 0.482 pF.

Gray spread (1.273 ns). Lane 2's reserved-code count pointer, bit 4, passed a ``dlygate4sd3_1`` (1.335 ns at
ss_100C_1v60) that hold repair had put there for ``capture``, where the crossing is timed as a same-clock path.

Test clock insertion (5.425 ns). Between the ``scan_clk`` pin and the core clock mux lay a ``clkbuf_1`` port buffer,
a ``clkinv_8`` that also drove an 800 um branch to hclk, and an ``inv_8`` that fed the core mux and four lane
branches: 2.154 ns from the pin through the core mux at ss_100C_1v60 on sign-off's parasitics, against 0.41 ns for
``core_clk``. Repair had sized the net as a data net.

The ECO stage
-------------

``flow/eco.tcl`` reads the routed database of ``flow/route.tcl`` and writes ``eco.odb``, which ``flow/finish.tcl``
fills and checks. It extracts the design with the kit's maximum rules for ss_100C_1v60 and minimum rules for
ff_n40C_1v95, reads ``func`` at the slow corner and ``shift`` and ``capture`` at the fast corner, and then:

1. resizes each chain of hold cells that alone feeds a synchronizer's first stage to the least delay that keeps
   0.1 ns of hold at the fast corner, from masters no wider than the cell;
2. runs setup repair on the paths under 0.1 ns at the slow corner, on their cells alone;
3. moves the branch of a crossing, or of another end of a reset port's bounded paths, that still misses 0.1 ns of
   setup to the nearest earlier net of its buffer chain that meets it, with hold held;
4. sizes up the cells on the latest bit's path of a Gray pointer whose bits spread over 0.8 ns, to sizes that fit
   where each cell stands;
5. repairs the slew of nets over 0.9 ns at the slow corner, with 25% margin and a repeater every 400 um, with the
   ports under case analysis freed and every other net held;
6. legalizes new and resized cells with the others locked, destroys the wiring of every changed net, and routes it
   again incrementally.

Trials
------

Each on the routed database of commit 3827214 unless another commit is named.

1. Slew repair over the whole design to 0.6 ns, on the platform's rules: 213 cells added and 588 nets changed, and
   the design came back with slews of 3.1 ns and -1.823 ns of setup. Repair was then kept to the nets over the
   target, every other net held.
2. Platform rules, two corners in the session: the lane-1 crossing went from -0.113 to +0.334 ns by that count, but
   the hclk crossing, whose chain ends in an inverter, was not reached. Chains were then followed through
   single-input cells, and the stage moved to the kit's rules and one corner for each mode.
3. Kit rules, slew target 0.9 ns without margin: sign-off's setup passed, but two pins of the new branch to hclk's
   mux read 1.016 ns (a ``buf_4`` driving 962 um), where the stage read under 0.9 ns. Repair then took 25% of margin
   and a 400 um wire limit.
4. Commit a5a440b (the stage with the trees of commit 3827214), ``make signoff`` in a clean clone with an empty
   HOME: ``SIGNOFF PASS`` (29 checks) with 169.19 mW, setup +0.114 ns and hold +0.047 ns at worst, IR drop 1.30%,
   final.def md5 71a5f485; every own check passed but the clock report, at 5.427 ns for ``scan_clk``, which
   ``signoff/pending`` listed, and ``make signoff`` ended with exit 0 after 52 minutes. CI passed on the same commit
   in 13 min 43 s.
5. Test clock drivers sized to their strongest cells in the ECO stage: the legalizer moved the larger port buffer
   off its place, the port's own net grew to 0.059 pF, and the insertion stayed at 5.431 ns. Not kept.
6. Test clock rebuilt in the clock-tree stage (a ``clkbuf_16`` at the port for the core mux, branches of
   ``clkbuf_8`` every 500 um for the others), first try: the four new nets had the names of their buffers, came out
   of sign-off's extraction with no or partial parasitics, and ``shift`` and ``capture`` missed hold by up to
   0.395 ns on the hclk crossings (46 endpoints at tt_025C_1v80) and output hold by up to 0.038 ns on ``hrdata``.
7. The same with the nets named ``*_net``, as every other net that the flow makes: parasitics, electrical and hold
   passed everywhere, and setup missed by 0.038 ns on the test input of the core reset's bypass mux
   (``_067562_/A1``), which the stage did not yet serve. The clock report read 4.231 ns for ``scan_clk``; the
   Gray report failed lane 1's high-water pointer at 1.006 ns of spread, through an ``inv_1`` on a long branch.
8. The branch move extended to the ends of the reset ports' bounded paths: it first took the bypass mux to the
   port's own net (+1.802 ns), and then, as kept, to the nearest tap that meets the margin (+0.208 ns by the stage's
   count); hclk's crossing +0.109 ns.
9. Gray sizing, first try: legalization moved a ``clkbuf_8`` 350 um from its place, and lane 1's high-water spread
   grew to 1.589 ns in the Gray report, where the stage had read 0.557 ns before legalization. Only sizes that fit
   in place were then allowed.
10. Commit 23946dd: the stage read the spread down from 0.991 to 0.772 ns with one cell sized; the Gray report
    passed (0.838 ns at worst), the clock report passed (4.232 ns), and sign-off's slack, electrical and parasitics
    checks passed. This commit went to the release run 2026-12-25-release-1.1b.
