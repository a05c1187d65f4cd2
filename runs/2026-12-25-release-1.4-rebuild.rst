2026-12-25-release-1.4-rebuild
==============================

``make signoff-release-1.4`` on commit 176c588 of the head, run once from a clean environment (``env -i`` with an
empty HOME), with the head's ``rtl/`` and ``tb/`` already moving on to revision 1.5. The target made a checkout of the
release's own commit c9c0c5f under ``build/releases/1.4``, ran that commit's ``make signoff`` there, and then
compared the checkout's ``build/bridge/layout/final.def`` with the released one. It ended with exit 0 after 67
minutes.

.. code-block:: text

   release 1.4: checkout of commit c9c0c5f in build/releases/1.4
   base_identity: PASS all 12 hashes match signoff/base_identity.txt
   base_identity: PASS all 12 hashes match signoff/refused_identity.txt
   SIGNOFF PASS srch-bridge: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   base_identity: PASS placement, base layers and 4 routed layers match signoff/refused_identity.txt, changed masks mcon met1 via met2 via2 met3
   base_identity: PASS placement, base layers and 4 routed layers match signoff/base_identity.txt, changed masks mcon met1 via met2 via2 met3
   reset_order: PASS (4 seeds on build/bridge/rtl)
   reset_order: PASS (2 seeds on build/bridge/layout/final.v)
   reset_order: FAIL (seeds 1 2 3 4 of 4 on build/refused/rtl)
   scan_shift: PASS (21 chains)
   release 1.4: final.def md5 b88ea7ad74930a051ce389d8e4db5cae, the released one

The release's sign-off passed the same checks as its release run (2026-12-25-release-1.4), with two differences of
bookkeeping. ``lock`` is not applicable, since no folder of locked files stands beside a checkout under ``build/``,
and the locked files of the head no longer hold the release's RTL or testbench. ``record`` wrote the release's
figures into the checkout's own copy of ``runs/signoff.csv``, which the head does not take. Every figure equals the
release run's: 84,118 cells after synthesis, 0 cells added, removed, moved or resized and 7 nets rerouted, 173.01
mW, +0.161 ns setup (``func``, ss_100C_1v60) and +0.016 ns hold (ff_n40C_1v95), 1.36% IR drop, 98.55% of lines and
96.16% of branches, mutants 100% of all and of control, 0 DRC violations. The reset-order run on release 1.3's RTL
failed all four seeds with 217 to 228 bench failures, as it must. Every own check of the release passed.

The target needs the repository's history: it reads commit c9c0c5f with ``git worktree``. Releases 1.2 and 1.3 are
signed off the same way by ``make signoff-release-1.2`` (commit 9b73a88, final.def md5 1ee13e04) and ``make
signoff-release-1.3`` (commit 87d7c63, final.def md5 c3b06bb4); neither was run on this head. The run's log is kept
outside the repository; the lines above are copied from it.
