2026-12-24-redundant-logic
==========================

Three pieces of RTL were read against the cases they guard: the sequencer's wait for a capture-window read before
it arms a capture, the clear of a correlator's running flag on a load, and the 8-bit queue-space port from the
report output to the sequencer. The first two were survivors of the mutant check in run 2026-12-24-signoff-final
(commit e77f6ad), and the third held the unread bit ``rq_space[0]``. None of them guards a case that can occur, so
they came out in commit 1b6492b, the first RTL change since the freeze at commit becabfa. The arguments below follow
the RTL of commit e77f6ad, which equals that of becabfa.

In the arguments, edge n is the rising ``core_clk`` edge that ends cycle n, and a register set at edge n holds its
new value in cycle n + 1.

Window-read wait
----------------

``gap_seq`` takes a capture-window read at edge a only while ``busy`` is 0. A strobe taken at an earlier edge sets
``job_state`` and makes ``busy`` 1 at edge a, so the read gets ERROR. The earliest strobe that meets a taken read
is therefore taken at edge a itself, and no pass runs while the job is idle, so the sample bus serves the read at
once.

==========  ==================================================================================================
edge        read and capture, with the strobe taken at edge a and no wait
==========  ==================================================================================================
a           ``word_read_q`` and ``arm_pending`` set
a + 1       sample bus registers ``ram_cs`` and ``read_chip`` for the read, and ``capture_arm`` set
a + 2       each macro registers the read's select and address, since ``capturing`` is still 0, and
            the capture writer takes the arm and sets ``capturing``
a + 3       the read's ``dout0`` (driven after the falling edge of cycle a + 3) goes into the bank register,
            and the macros register the capture's select for the first time, 0 until a chip is stored
a + 4       earliest write of capture chip 0 into a macro
==========  ==================================================================================================

The read thus has its address in the macro one cycle before the capture takes the macros over, and a strobe taken
at a later edge only moves the capture further away. With ``window_read`` the arm waited until the read ended at
edge a + 5 and came at edge a + 6, so for a strobe taken at edge a + k (k = 0 to 4) it came 5 - k cycles later.
That delay is the wait's only effect at the pins. The timeout of a capture on a silent link, and its ERROR record,
came up to five cycles later. With or without the wait the capture writer is armed within eight cycles of the
strobe at the pin, inside the 28 cycles that the interface asks between the strobe and the ALN chip. The wait
guarded a meeting that cannot happen, and it came out with its register. ``arm_pending`` stays, so an unraced
capture is armed in the same cycle as before.

The bench's ``errors`` run races a capture-window read against a strobe at each core cycle of the read's round
trip and checks every OKAY word against the stream. With the bench of commit e77f6ad, the twelve runs printed the
same lines on the new RTL as in run 2026-12-24-signoff-final, apart from the simulator's own timing, and the
``errors`` run ended 25 core cycles (15 hclk cycles) earlier because its raced captures timed out earlier.

A scratch copy of the RTL counted, in the ``errors`` run, the strobes taken within six cycles after a window read,
and flagged any cycle in which the read side selected a capture macro while ``capturing`` was 1. One sweep met
the read at offsets 0 to 6 from it, the same cycle included, and the flag stayed clear. The sweep reaches the same
cycle only by the phase of hclk against ``core_clk``, though. With the capture armed one cycle earlier (a copy
that sets ``capture_arm`` at the strobe), the first sweep missed offset 0 and the run passed. The bench's race now
runs the sweep twice (``tb/srch_tb.sv``, ``capture_read_races``). On the new RTL and on the RTL of e77f6ad both
sweeps meet the read in its own cycle, and the run passes. On the copy with the early arm, the second sweep reads
capture word 160 wrong and the run fails:

.. code-block:: text

   BENCH FAIL: capture word 160 read 0xdc5d12c3 with gap_start 5 cycles after its address phase, expected 0x95866377 (at 3616643.2 ns)
   capture read races: 21 points in two sweeps, 33 reads served, 9 refused as busy
   BENCH FAIL: 1 mismatches in run errors

Running flag after load
-----------------------

Let the last chip of a pass be at bus stage 3 (``bus_valid``) in cycle x. Its ``last_hit`` gives ``stage_last`` in
cycle x + 1 and ``stage_finish`` in cycle x + 2, where ``dump_write`` fires and ``running`` clears at edge x + 2.
``pass_busy`` holds ``valid_4`` in cycle x + 1 and is 0 from cycle x + 2, so the sequencer leaves ``SQ_RUN`` at edge
x + 2. Its first configuration write is in cycle x + 3, ``cfg_valid`` in x + 4, and the cluster's ``arm``, which is
the correlators' ``load``, in x + 5. The other ways into ``SQ_CONFIG`` follow a drain of four idle cycles, or the
start of a search after the last one drained, so they come later still.

Every correlator that a load arms starts in the pass that follows. Its first chip, ``base + g`` for start group g
(``base`` in SSC), is at least the pass's ``first_chip`` (the least base of the active clusters), and its last chip
is at most ``last_chip``, since each extent (258, 255, 2,050 and 2,050 chips for ST, SSC, SC and PS) covers the
integration length less one and the start group, up to 3 (0 in SSC). The bus reads the chips in rising order, one a
cycle, and no chip of a pass exceeds 2,814, so no compare wraps. It follows that

* At every load ``running`` is already 0, so the clear on load never changes it.
* From the load to the start, ``bus_valid`` is 0 until the pass begins, and in the pass ``start_hit`` comes before
  ``last_hit``. ``finish`` is therefore 0 while ``armed`` is 1, and a load never meets ``first`` or ``dump_write``.

The mutant (``running`` set by a load) changed ``running`` only while ``armed`` was 1 and ``finish`` 0, so it
changed neither ``dump_write`` nor the cluster's ``busy``, which ORs both flags. The clear came out, and ``running``
now takes only ``first`` and ``dump_write``. The flag itself stays, because it keeps a stale ``last_hit`` of a
cluster that no load armed in the pass from writing a dump.

The scratch copy also checked, in all twelve runs and in ``code_group``, that no load found ``running`` set, that no
load met ``first`` or ``dump_write``, and that ``finish`` never came while ``armed`` was set. None of them fired.

Queue-space port
----------------

``report_out`` registered the free records as the 8-bit ``rq_space``, and ``gap_seq`` read only
``rq_space >= 8'd2`` into ``queue_room``. Bit 0 was unread and synthesis removed it, and bits 7 to 1 fed that
compare alone. ``report_out`` now registers the compare of the same next value as ``rq_room`` (reset to 1, as 128
free records is at least 2), and ``gap_seq`` registers ``queue_room <= rq_room``. ``queue_room`` thus holds the same
value in every cycle as before, and nothing changes at the pins.

Changes
-------

======================  ======================================================================================
file                    change (lines of e77f6ad, then of 1b6492b)
======================  ======================================================================================
``rtl/gap_seq.sv``      ``window_read`` removed (340, 742, 796, 1013 and 1044), so the arm at 792 to 797 waits
                        for nothing. Input ``rq_room`` (90) and ``queue_room <= rq_room`` (844) replace
                        ``rq_space`` and its compare (90 and 846).
``rtl/correlator.sv``   the clear of ``running`` on ``load`` removed (95), ``running`` set and cleared at 100
                        to 104
``rtl/report_out.sv``   port ``rq_room`` (7), free records as ``space`` (76 to 80) and the ``rq_room`` register
                        (113 and 140) replace the ``rq_space`` register (7, 107, 134 and 135)
``rtl/srch.sv``         ``rq_room`` in place of ``rq_space`` (524, 607 and 636)
``tb/srch_tb.sv``       race sweep run twice in ``capture_read_races``
======================  ======================================================================================

Results
-------

``signoff run signoff/srch.toml --only lock,design,bench,coverage`` and ``--only mutants``, each with an output
folder of its own, on the RTL of commit 1b6492b with the race sweep run twice. Both passed. A first pair of runs
on the same RTL with the bench of commit e77f6ad gave the same mutant figures and coverage.

===============================  =================================  ==============================
Figure                           2026-12-24-signoff-final, e77f6ad  this run, 1b6492b
===============================  =================================  ==============================
All modules, caught              28 of 30 (2 proved equivalent)     29 of 30 (2 proved equivalent)
Control logic, caught            19 of 20 (1 proved equivalent)     20 of 20 (1 proved equivalent)
Survivors                        clock gate of cluster 0,           clock gate of cluster 0
                                 ``window_read`` arm, running
                                 flag after load
Lines, branches covered          98.5%, 97.7%                       98.5%, 97.7%
Search cycles (``workload``)     383,842                            383,842
===============================  =================================  ==============================

The draw follows each expression's text, so the two removed expressions gave their places to other mutants. Mutant
31 is now a stuck bit of the code stepper's ``jumps_left``, and the control draw gained a mutant of the correlator's
``armed``. Both are caught.

The clock-gate mutant stays listed. Holding the enable of cluster 0's clock gate at 1 changes the power only, and
no run at the pins can see it, since the bench rules refuse a probe inside the design.

Other checks on the same RTL ran in a copy of the working tree outside the repository. ``make xcheck`` passed
(``XCHECK PASS: 5376 cycles, no unknown control output``), ``make -C model test`` passed 21 of 21,
``make -C model cases`` wrote cases equal to ``tests/cases``, and the reference of the equivalence check was
built from the RTL with one warning fewer than from the RTL of e77f6ad. Synthesis in build folders of their own,
with the same flow settings, gave the figures below.

=============================  ==============  ==============
Synthesis                      RTL of e77f6ad  RTL of 1b6492b
=============================  ==============  ==============
cells                          83,933          84,097
registers                      20,712          20,705
cell area (um2)                3,977,289.8     3,976,475.3
=============================  ==============  ==============

The seven registers are ``window_read`` and six of the seven that ``rq_space`` kept. The cell count moves with the
timing-driven mapping. A copy with the new sequencer and report output but the old correlator gave 84,250 cells.

Not checked
-----------

The layout was not rebuilt, so the proof of the routed netlist against the RTL, gate simulation, timing and every
layout figure still belong to the layout of e77f6ad, and none of the whole sign-off was run on this RTL. The arm
timing in a race has no check at the pins, since the interface does not fix it. The two sweeps met the read in its
own cycle in this run, but the bench cannot see that offset and a later change of timing could move it.
README.md's known weaknesses and tools/README.rst still name ``rq_space[0]`` and the two removed survivors.
