2026-12-24-mutants
==================

``signoff run signoff/srch.toml --only coverage,mutants``, first at commit 8486b13 and again at commit bd6d7f5.

The first run caught 24 of 30 mutants over all modules (26 needed) and 18 of 20 in control logic. Coverage passed.
The survivors showed what the testbench could not see: the stored paths of each cell, the slot-timing table and the
code-group energies had no way out of the block, a gap with slot timing off after reset was never run, a one-cycle
bubble on ``report_valid`` was not judged, nothing ran in test mode, and a capture-window read never raced a gap
strobe.

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   survivor 1 (all): rtl/measure.sv:551: u_measure.write_index[0] inverted
   survivor 11 (all): rtl/report_out.sv:206: u_report_out.skid_valid1 stuck at 0
   survivor 21 (all): rtl/clock_mux.sv:9: ... clk_test stuck at 1 at pin A1 of u_core_clock_mux.u_mux

The RTL gained read windows for the paths, the code-group energies and the slot-timing table (commit becabfa), and
the testbench reads them against the model, holds the queue's drain to its measured schedule, races the capture
window against gap_start, runs a gap without slot timing after reset, and adds the ``test_mode`` run (commit
bd6d7f5). The second run passed both bars.

=========================  ===========  ===========
Figure                     8486b13      bd6d7f5
=========================  ===========  ===========
All modules, caught        24 of 30     27 of 30
Control logic, caught      18 of 20     19 of 20
Coverage                   pass         pass
=========================  ===========  ===========

Four mutants survived the second run. The order of the measurement unit's path writes changes only when the unit is
refused the path-state port during its write-back, and no run read the path state while a search was writing it.
The run ``search_reads`` (commit 3a96b84) reads CELL and CELL_RSCP from the GAP record to the DONE record with random
waits. With ``write_index[0]`` inverted it found five wrong words (path 0 of entry 12, path 2 of three entries and F
of entry 23), in Verilator and in the simulator alike, and the whole sign-off run 2026-12-24-signoff-final counts the
mutant as caught.

Three mutants survive and stay listed. A clock-gate enable stuck at 1 on cluster 0 changes power only; a probe on the
gated clock caught it in a scratch bench, but the sign-off's bench rules refuse a probe inside the design, so it is
not committed. The window-read interlock in the sequencer and a correlator's running flag after load have no effect
at the pins, as directed tests showed (the capture takes the RAMs only in the third cycle after a strobe, after the
read address has been sampled, so the interlock only arms a capture up to five cycles earlier; the flag differs only
while ``armed`` is also set). Both look like logic without a function, and are left for the next review of the RTL.

The window-read interlock and the clear of the running flag on a load guarded cases that cannot occur, as run
2026-12-24-redundant-logic shows cycle by cycle from the RTL, and both came out in commit 1b6492b together with the
unread bit ``rq_space[0]``. The bench's race of a capture-window read against ``gap_start`` now sweeps twice, and in
this run both sweeps met the read in the cycle in which the core takes it. ``signoff run signoff/srch.toml --only
mutants`` on that RTL caught 29 of 30 over all modules and 20 of 20 in control logic. The clock-gate mutant of
cluster 0 is the one survivor and stays listed.

=========================  ===========  ===========
Figure                     e77f6ad      1b6492b
=========================  ===========  ===========
All modules, caught        28 of 30     29 of 30
Control logic, caught      19 of 20     20 of 20
Survivors                  3            1
=========================  ===========  ===========
