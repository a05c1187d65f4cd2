2026-12-24-power-breakdown
==========================

The power of release 1.0 by unit and by class, summed by ``scripts/power_breakdown.py`` from the per-instance
table (``power/instances.tsv``) of the whole sign-off run 2026-12-24-release-1.0, on the layout of commit a80aee8
(final.def md5 2d1b1e21). The table holds each instance's internal, switching and leakage power at tt_025C_1v80 in
``func``, with the activity of the ``workload`` run of the testbench on the routed netlist. The SRAM allowance of
4 mW for each macro is added as the sign-off counts it.

.. code-block:: text

   unit                 flip-flops    clock gates     clock tree  combinational           SRAM    total mW   flops
   correlator array          51.48           0.08           0.00           0.00           0.00       51.56   14384
   clock trees                0.00           0.00          35.89           0.00           0.00       35.89       0
   SRAMs                      0.00           0.00           0.00           0.00          33.41       33.41       0
   flat names                 0.01           0.00           0.00          21.52           0.00       21.54       3
   measurement unit           8.94           0.00           0.00           0.00           0.00        8.94    2069
   energy unit                4.59           0.00           0.00           0.00           0.00        4.59    1050
   gap sequencer              3.96           0.00           0.00           0.00           0.00        3.96     865
   sample bus                 2.25           0.00           0.00           0.00           0.00        2.25     356
   lane receivers             2.23           0.00           0.00           0.00           0.00        2.23    1248
   report output              1.45           0.00           0.00           0.00           0.00        1.45     332
   capture writer             0.83           0.00           0.00           0.00           0.00        0.83     170
   AHB port                   0.59           0.00           0.00           0.00           0.00        0.59     168
   deskew                     0.25           0.00           0.00           0.00           0.00        0.25      54
   top level                  0.02           0.00           0.00           0.02           0.00        0.04       6
   SRAM allowance                                                                                    48.00
   total                     76.60           0.08          35.89          21.54          33.41      215.52   20705
   
   12 SRAMs at 4.0 mW each, 7 clock gates, 20705 flip-flops, 207726 instances

Flip-flops and clock gates keep their register names in the routed netlist, so they are summed by unit. Synthesis
gives combinational cells flat names, so their 21.5 mW (with repair buffers) stand in one row, and the cells of
the clock trees in another. Almost all of the flip-flops' 76.6 mW is internal power at the clock pin: each scan
flip-flop clocked at 107.52 MHz costs about 3 to 4 uW whether its value changes or not. Only the seven cluster gates
stop any of them.

Register groups that hold their value for long stretches and clock every cycle, from ``--registers``:

======================================================  ======  =====
group                                                   flops   mW
======================================================  ======  =====
correlator dump registers (``dump_i``, ``dump_q``)        3,584   10.27
cluster configuration, last and wrap chips                749    3.21
cluster collector outputs and pass tags                  406    1.17
measurement unit                                         2,069    8.94
energy unit                                              1,050    4.59
gap sequencer                                              865    3.96
report output                                              332    1.45
capture writer                                             170    0.83
======================================================  ======  =====

The accumulators, the code generators' x and y registers and chip counters (8,512 flops, 32.0 mW) move on every
cycle of a pass, behind the cluster gates, and stay as they are. The lane receivers, the deskew and the AHB port
(together 3.1 mW) sit at the crossings or in other clock domains and stay ungated.

The script stops with exit 1 on a table that lacks the instance, cell and power columns, and on a power it cannot
read:

.. code-block:: text

   power_breakdown: /tmp/bad.tsv has no instance, cell and total_w columns
   power_breakdown: unreadable power in line 2: {'instance': 'u_x.q', 'cell': 'sky130_fd_sc_hd__sdfxtp_1', 'total_w': 'nan?'}
