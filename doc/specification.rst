==========================
Tektite-SRCH specification
==========================

Tektite-SRCH is the compressed-mode interfrequency cell searcher of a WCDMA
handset modem. It is one flat block, ``srch``, on sky130hd, clocked at 28
times the chip rate of 3.84 Mcps, a ratio that the parameter ``CHIP_CYCLES``
sets (see Chip ratio). During each transmission gap it captures 2,816 chips,
one slot and one symbol, from both receive chains into SRAM. Before the next
gap it searches that capture for slot timing, code group and scrambling code,
and then runs a path search over up to 32 listed cells. For each cell it
reports RSCP, RSSI, Ec/Io and the frame timing against the serving cell's
frame. Slot-timing energies, code-group energies and filtered RSCP are kept in
SRAM from one gap to the next.

The block holds about 84,000 cells and 12 SRAM macros. Its size is set by the
parameter ``NUM_CORR``, the number of correlators, a multiple of 16 from 96 to
160 with a default of 112. The default is the size nearest the planned 82,000
cells at the first synthesis (see Measured figures). ``C = NUM_CORR / 16`` is
the number of correlator clusters. All arithmetic is two's complement unless
stated, and "saturated" means clamped to the range of the field.

The ports, record formats and registers are specified in Tektite-SRCH
interface, which this document calls the interface.

Function
========

The host writes the cell list and ``CTRL`` through the AHB-Lite port. A
``gap_start`` strobe arms a capture. The capture begins at the next chip that
carries an ALN marker from the link and has a valid serving-frame chip
number. It stores 2,816 chips and sums the RSSI, and the gap sequencer writes a
GAP record at its end. The gap sequencer then runs the enabled steps in a fixed
order:

1. Slot timing (ST). PSC correlation at all 5,120 half-chip positions of a
   slot on both chains, accumulated across gaps, and the peak position ``P*``.
2. Code group (SSC). Correlation with all 16 SSCs at the peak, accumulated in
   the slot of the serving frame where the peak falls, then the code-group
   decision over the 15 slots.
3. Scrambling code (SC). CPICH correlation with the eight primary codes of
   the decided group, giving a SYNC record.
4. Path search (PS). For each valid entry of the cell list, CPICH correlation
   at 256 half-chip positions around the expected timing, the four strongest
   paths, filtered RSCP and Ec/Io, giving a CELL record.

A DONE record with the cycle count of the search closes it. With
``CTRL.short_capture`` set the capture stores 256 chips and no search follows.

Timing conventions
==================

Serving-frame chips are numbered 0 to 38,399 from the ``gap_frame`` strobe.
Positions are counted in half-chips, as a frame offset ``T`` from 0 to
76,799 or as a slot position ``P`` from 0 to 5,119. The stamp of a capture is
the serving-frame chip number of capture chip 0, always a multiple of 512.

A correlator that starts at capture chip ``s`` on half-chip ``h`` tests

* ``P = (2*(stamp + s) + h) mod 5120`` for PSC and SSC,
* ``T = (2*(stamp + s - phi0) + h) mod 76800`` for CPICH, where ``phi0`` is the
  code phase at its first chip.

``T`` is the serving-frame offset, in half-chips, at which the cell's frame
(code phase 0) begins.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 45 15

   * - unit
     - module
     - domain
     - job
     - cells at N = 128 (estimate)
   * - lane receivers
     - ``lane_rx`` x 4
     - lane, core
     - input register, SKP drop, ALN tag, 32-entry elastic buffer with Gray
       pointers, head register, high-water mark, error counts
     - 2,400
   * - deskew
     - ``lane_deskew``
     - core
     - aligns the four buffers on ALN, drops spurious ALN, pairs words into
       32-bit chip words, emits the zero chips of positions 510 and 511,
       flags misalignment
     - 600
   * - capture writer
     - ``capture``
     - core
     - frame timer from ``gap_frame``, chip numbering, capture start, stamp,
       RSSI, capture SRAM writes
     - 1,800
   * - sample bus
     - ``sample_bus``
     - core
     - sequential capture reads, per-macro read registers, 6:1 select,
       pipelined broadcast to the clusters
     - 1,500
   * - correlator array
     - ``corr_array``, ``corr_cluster`` x C, ``correlator`` x N, ``code_gen``
       in each correlator
     - core
     - complex despreading, one hypothesis per correlator and pass, dump
       collection
     - 58,000
   * - energy accumulation
     - ``energy``
     - core
     - I^2 + Q^2, chain combining, slot-timing accumulation with a shared
       exponent, running peak, code-group accumulation
     - 5,000
   * - measurement unit
     - ``measure``
     - core
     - code-group and scrambling-code decisions, four strongest paths, RSCP,
       Ec/Io divider, SYNC and CELL records
     - 8,500
   * - gap sequencer
     - ``gap_seq``
     - core
     - register file, job control, pass schedule, cluster configuration,
       code-phase stepper, path-state RAM port, GAP, ERROR and DONE records
     - 4,500
   * - AHB-Lite port
     - ``ahb_port``
     - hclk, core
     - AHB-Lite slave and toggle bridge into the register file
     - 1,500
   * - report output
     - ``report_out``
     - core
     - record arbiter, report queue and output skid buffer
     - 500

Lane receivers
--------------

Each lane clock delivers one 4-bit word and a control flag. The lane side
registers both at the pin. It drops SKP, turns ALN into a pending flag that
tags the next stored sample word, and counts reserved control codes in an
8-bit saturating counter before dropping them. Sample words are stored as
``{aln, data}`` in 32 entries of lane-domain flops.

The write pointer is a 6-bit binary count with a registered Gray copy, which
the core reads through a 3-stage synchronizer. The read pointer returns in Gray
through a 3-stage synchronizer in the lane domain. The write side counts the
fill as ``wr_ptr - rd_ptr_synced``, keeps the largest fill seen as the
high-water mark, and drops a word that would take the fill above 32, which
sets a sticky overflow flag. The high-water mark and the reserved count only
step by one, so they cross to the core Gray coded through a synchronizer on
each bit. The core decodes them and registers the result, so its view follows
the synchronizers by one core cycle.

The core side holds the head of the buffer in a one-word head register. When
the buffer holds a word (``rd_ptr != wr_ptr_synced``) and the head register is
empty or being popped, ``storage[rd_ptr]`` is loaded into the head register
and ``rd_ptr`` advances in the same edge. The crossing path is therefore
storage, read mux and head register, and the deskew works from core flops
alone. ``not_empty`` is 1 while the head register is valid and the lane is not
in reset. The fill and the high-water mark count the words behind the head
register, so a lane holds at most 33 words in all.

Deskew
------

``lane_deskew`` has two states. While UNLOCKED it discards, lane by lane, each
head word without an ALN tag. When all four heads hold ALN-tagged words it
becomes LOCKED at the early phase, with the chip's position in its 512-chip
block at 0. While LOCKED it pops all four lanes in the same cycle whenever
all four are non-empty. The early words are held in a register and the late
words complete the chip, so ``chip_valid`` pulses in the cycle after the late
words are taken, with ``chip_aln`` set when the early words carried ALN. The
position counts up by one with each chip.

The link sends no words for positions 510 and 511. After the chip at
position 509 the deskew takes no words for two cycles and emits a chip in
each of them, with ``chip_word`` all zero and ``chip_aln`` 0, so that the
zero chips follow chip 509 at once, whenever the lanes deliver the next
words. The position then returns to 0.

At the early phase of position 0 all four ALN tags must be 1, at the early
phase of any other position all must be 0, and at the late phase all must be
0. A violation counts in the 8-bit saturating ``misalign_count``, discards the
offending words that carry no ALN tag and returns to UNLOCKED, so that ALN
words at the heads of all four lanes lock the deskew again at once. A lane
reset returns to UNLOCKED at once and pulses ``lock_lost``. Chips lost within
a block put the next ALN at a position other than 0, which counts as a
misalignment, and the lanes lock again on that ALN.

While UNLOCKED, an ALN head that waits while the other lanes drop 16 words,
more than any legal skew, is taken as spurious and dropped as well. A lost or
extra ALN on one lane therefore never fills that lane's buffer, and all four
lanes lock again at the next real ALN.

A word sampled at a lane pin is written into the buffer at the next lane edge,
14 core cycles later at 7.68 MHz. The core's synchronizer shows the new write
pointer 2 to 3 core cycles after that, the head register loads the word at the
next core edge and, for the last word of a chip, the deskew registers
``chip_valid`` and the chip word at the edge after. A chip therefore reaches
the deskew output 18 to 19 core cycles after the last of its words is sampled.

The chip word is laid out as given under Capture word in the interface.

Capture writer
--------------

The frame timer counts core cycles 0 to ``CHIP_CYCLES - 1`` (0 to 27) within a
chip and chips 0 to 38,399 within a frame. The registered ``gap_frame`` strobe
sets both to 0 in its own cycle and makes the timer valid. On a chip with
``chip_aln`` set while the timer is valid, the chip number becomes ``512 *
(timer_chip >> 9)`` and is marked valid. Every other chip, the zero chips of
positions 510 and 511 included, takes the previous number plus one, modulo
38,400. This is why the link delay has the limit given under Lane link in the
interface.

A lock loss (``lock_lost``, from a lane reset or a misalignment) marks the
number invalid, and the next ALN chip sets it afresh without counting a slip.
While the number is valid, an ALN chip whose number differs from the running
count takes the new number and counts in the 8-bit saturating
``frame_slip_count``. A slip is therefore seen only when whole blocks go
missing while the lock holds (a link silent from the end of one block to a
later ALN, for example) or when ``gap_frame`` moves. Chips lost within a block
cost the lock at the next ALN instead (see Deskew).

Because the link sends ALN at fixed serving chips and the chips are numbered
from it, the stamp depends on the serving time of the chip alone. Link delay
and lane relocking do not move the measured timing of a cell.

A capture arm from the gap sequencer waits for the first chip with
``chip_aln`` and a valid number. That chip becomes capture chip 0, and its
number is the stamp. Chip ``n`` (0 to 2,815, or 0 to 255 for a short capture)
is written as a whole word to macro ``n >> 9`` at address ``n[8:0]``. The zero
chips of positions 510 and 511 are written like any other, so a full capture
holds ten zero words (chips 510 and 511 of each of its five blocks) and a
short capture none. Capture owns the write side of the capture RAM while it
runs, and the sample bus owns the read side otherwise.

The sequencer accepts a strobe at the edge after the pin register samples
``gap_start`` and registers ``capture_arm`` at the next, and the capture writer
waits from the third edge after the pin register's. A chip that reaches the
deskew output at that edge or later can start the capture, and the time-out
counts from that edge.

The RSSI of a capture is the sum over its chips of
``I_e^2 + Q_e^2 + I_l^2 + Q_l^2`` for each chain (20 bits unsigned), and
``rssi_total`` is the sum of both chains (21 bits). After the last chip the
capture pulses ``done`` and holds the stamp and ``rssi_total`` until the next
capture starts.

A capture is abandoned when ``lock_lost`` arrives while it is armed or
storing (cause 1), or when 4,096 core cycles pass without ``chip_valid``
(cause 2), counted from the arm and then from each chip. The time-out is a
count of core cycles, not of chips, so it stays 4,096 cycles at any
``CHIP_CYCLES``. Nothing is searched after an abandoned capture.

Sample bus
----------

A pass reads capture chips ``first_chip`` to ``last_chip``, one per cycle. The
chip index and a valid bit travel with the data through every stage.

.. list-table::
   :header-rows: 1
   :widths: 10 60

   * - stage
     - register
   * - 0
     - address and chip select into the macro (the input register inside
       the macro), only the macro of chip ``n >> 9`` selected
   * - 1
     - ``dout0`` of each macro, in a register beside the macro that is
       enabled only for that macro, with no logic in the half cycle after the
       falling edge
   * - 2
     - 6:1 select
   * - 3
     - copy at the centre of the array (``bus_valid``, ``bus_chip``,
       ``bus_word`` leave the unit here)
   * - 4
     - one copy at the input of each cluster

``pass_busy`` is high from ``pass_start`` until the last chip has left
stage 4. Between passes the same read port serves one-word host reads of the
capture window. A host read accepted in the cycle of an accepted
``gap_start`` has its address in the macro one cycle before the capture takes
the macros over, so the capture is armed without waiting for the read.

Correlator array
----------------

The array holds C clusters of 16 correlators. A cluster is configured by the
gap sequencer between passes, while ``pass_busy`` is low, through one
configuration write (``cfg_valid``, ``cfg_cluster``, ``cfg_data``). The fields
are packed least significant first.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - field
     - bits
     - position
     - meaning
   * - ``active``
     - 1
     - 0
     - the cluster takes part in this pass
   * - ``mode``
     - 2
     - 2:1
     - 0 PSC, 1 SSC, 2 CPICH
   * - ``base_chip``
     - 12
     - 14:3
     - capture chip at which correlator 0 starts
   * - ``length``
     - 1
     - 15
     - 0 for 256 chips, 1 for 2,048 chips
   * - ``chain``
     - 1
     - 16
     - chain (SSC mode only)
   * - ``phase``
     - 1
     - 17
     - half-chip (SSC mode only)
   * - ``x_start``
     - 18
     - 35:18
     - x register at the first chip (CPICH)
   * - ``y_start``
     - 18
     - 53:36
     - y register at the first chip (CPICH)
   * - ``x_zero``
     - 18
     - 71:54
     - x register at code phase 0 (CPICH), y being all ones there
   * - ``frame_left``
     - 16
     - 87:72
     - chips from the first chip to the frame end, 1 to 38,400 (CPICH)
   * - ``tag``
     - 16
     - 103:88
     - copied to the dumps, ``{step[1:0], last, block_or_index[12:0]}``
   * - (zero)
     - 16
     - 119:104
     -

Correlator ``k`` (0 to 15) starts at chip ``base_chip + (k >> 2)`` on chain
``k[0]`` and half ``k[1]`` in PSC and CPICH modes. In SSC mode every
correlator starts at ``base_chip`` on the configured chain and half, and
correlator ``k`` uses SSC number ``k + 1``, so one cluster covers all 16 SSCs.
All correlators of a cluster share the configuration and add their index, so
no per-correlator state is loaded.

A configuration with ``active`` set arms every correlator of the cluster. An
armed correlator starts when ``bus_chip`` equals its start chip. It clears
its accumulators, loads its code generator and integrates that chip and the
next ``L - 1`` (``L`` = 256 or 2,048). It then copies the accumulators into
its dump register and disarms. Each cluster has a clock gate that is enabled
while the cluster is armed, integrating or holding dumps.

The collector of each cluster passes its 16 dumps out in order of ``k``, with
the cluster tag. The array collector serves the clusters of a pass in
ascending order, skipping inactive ones, at one dump per cycle, and holds when
the energy unit stalls. A correlator that must dump while its dump register is
still full sets the sticky ``dump_overrun``, which is never expected.
``array_idle`` means that no correlator is armed, integrating or holding a
dump. Both flags are registered at the array output and so follow the array by
one cycle, because they gather state from every cluster across the die.

Energy accumulation
-------------------

The energy unit forms ``E = dump_i^2 + dump_q^2`` (30 bits unsigned) in a
pipeline of two or three stages. In PSC and CPICH modes, dumps ``k`` (chain 0)
and ``k + 1`` (chain 1) arrive one after the other and give the pair energy
``Ep = E(k) + E(k + 1)`` (31 bits) at offset ``o = 2*(k >> 2) + k[1]``, which
is also the pair index ``k >> 1``. The slot-timing and code-group updates are
given below. In the SC and PS steps the pair energies go to the measurement
unit with their cluster, offset and tag. The unit owns the three slot-timing
macros and writes the code-group macro during the SSC step. While idle it
also serves the host reads of the code-group and slot-timing windows. Its
``idle`` flag, like the array's, is registered and one cycle late.

Measurement unit
----------------

The measurement unit makes the code-group decision (14,400 reads of the
code-group RAM, one per cycle) and the scrambling-code decision, keeps the
four strongest paths of a cell, computes ``R``, the filtered RSCP ``F`` and
Ec/Io, and writes SYNC and CELL records. Ec/Io comes from a pipelined
non-restoring divider with one quotient bit per stage, 16 stages, and an
overflow test ``(F << 6) >= 65536 * rssi_total`` in front. The unit waits for
the last-pass dumps of each cell, then writes the path state and the CELL record.
It reads or writes the path-state RAM only through the grant of the gap
sequencer.

Gap sequencer
-------------

The gap sequencer holds the register file, arms captures, runs the steps,
configures clusters and starts passes. It writes the GAP record at the end of
a capture, every ERROR record (causes 1 to 4) and the DONE record. Between
steps, and before each cell's first pass, it waits until the array, the energy
unit, the measurement unit and the sample bus have been idle for four
consecutive cycles, which covers the one-cycle delay of the registered idle
flags. Before each cell's first pass it also waits until the measurement unit
has written the record of the previous cell and the report queue has room for
two records.

An accepted strobe starts a job, which takes ``short_capture``, the four
step enables and ``cg_shift`` into registers of its own. The job runs the
capture and the search and then stays busy until its GAP, abort or DONE
record and the overrun records of strobes during it are in its output
register, so that the records of two gaps never wait together. The overrun
records therefore all carry the running gap's number, and an 8-bit count,
saturating at 255, holds how many wait. The output register takes one record
at a time, GAP and abort records before overrun records, then the dump
overrun record and DONE last. The dump overrun flag is sticky until a core
reset, so its one record keeps its gap number in a register of its own. A
restart written to ``CTRL`` stores its ``st_exp_init`` beside the pending
restart, and the restart strobe to the energy unit carries that value.

The code-phase stepper computes the code state for code number ``n`` at phase
``p`` as ``X = A_x^(n+p) * X0`` and ``Y = A_y^p * Y0``. It applies the
constant 18 x 18 GF(2) matrix ``A^256`` once a cycle while 256 or more steps
remain, then single steps. The eight candidate codes of the SC step differ by
16 in ``n``, so after the first code each next state is the previous one
advanced by 16 single steps. For path search the stepper works on the next
cell while the current cell's passes run.

The sequencer owns the pins of the path-state macro. Its own accesses (host
reads of the list, the filtered RSCP and the stored paths, accepted host writes
of the list, and the list entry at the start of each cell) and those of the
measurement unit share the port, and the measurement unit uses read data only
for accesses that were granted.

Refused transfers
-----------------

``STATUS[6]``, ``refused``, is set when the register file answers a carried
transfer with ERROR. These are a write to a read-only register other than
``STATUS`` or to a window, a ``CELL`` write while ``STATUS.busy`` is 1 and a
window read while busy. A host that posts ``CELL`` writes or window reads
therefore learns of a refusal at a later poll as well as from ``hresp`` on
that transfer. The ERRORs that the ``hclk`` side gives at once (size,
alignment, unmapped address, core in reset) leave the flag, since those
transfers never reach the register file.

A write of ``STATUS`` is answered OKAY. It clears ``refused`` when data bit 6
is 1, and its other bits ignore writes. One transfer is in flight at a time,
so a set and a clear never meet in one cycle. A core reset clears the flag,
and ``hresetn`` alone or a lane reset alone leaves it. The register is given
under Register map in the interface.

The flag changes at the edge at which the register file takes the request,
the same edge that loads ``reg_ack_q`` and ``reg_error_q``. It decodes the
held address, write bit and write data of the bridge's core side, and the
bridge takes the answer one cycle later. The flag is a ``core_clk`` register
in a block of its own beside the register file, on the free clock and not
behind the register file's clock gate. Both forms give the same function,
since the flag changes only in the request cycle, when that gate is open.
The free clock keeps the register as release 1.4 has it, so that the proof
against that release pairs the two by name.

AHB-Lite port
-------------

The port accepts a transfer in the hclk domain, holds its address, direction
and write data, and flips a request toggle. The toggle reaches the core
through a 3-stage synchronizer, and the core copies the held transfer into
its own registers and performs the access in the register file, within the
time given under AHB-Lite port in the interface. Reads through the
path-state port (``CELL``, ``CELL_RSCP``, ``CELL_PATH``) are answered 4
cycles after the request, and reads of the code-group and slot-timing windows
5 cycles after it. A capture-window read is answered 6 cycles after the
request, a ``CELL`` write, which writes the entry's 7 words, 8 cycles after it
and every other access 1 cycle after it. The acknowledge toggle,
with read data and an error flag held in the core, returns through a 3-stage
synchronizer in the hclk domain, and the port completes the transfer with OKAY
or ERROR. The hclk side carries a transfer into the core only once it has
seen the core out of reset (see Reset order).

The request toggle flips at the end of the first data-phase cycle and reaches
the request register 3 to 4 core cycles later. The acknowledge toggle flips
one core cycle after the answer, so at most ``a + 5`` core cycles after the
request toggle for an answer ``a`` cycles after the request, and ``hreadyout``
rises 3 hclk edges after the first hclk edge that follows. Four core cycles at
107.52 MHz last as long as seven hclk cycles at 61.44 MHz, so a carried
transfer has at most ``4 + ceil(4*(a + 5)/7)`` wait states: 8 for a register,
10 through the path-state port and for the code-group and slot-timing windows,
11 for the capture window and 12 for a ``CELL`` write.

Report output
-------------

Two producers write 64-bit records into the report queue (RQ, see Memories),
the gap sequencer (GAP, ERROR and DONE) and the measurement unit (SYNC and
CELL). The capture writer writes no records. A fixed-priority arbiter
takes the sequencer first. A producer holds its record until it is taken, so
nothing is dropped, and when the queue is full the producers wait.

Each record takes two accesses of the RQ port, one for each word, and reads
go ahead of writes. The read side reads RQ (one cycle) into a two-entry skid
buffer at the pins. ``report_ready`` is registered at its pin and drives only
the skid buffer. A record that moved at the last edge is therefore still in
entry 0 for one cycle, so ``report_valid`` and ``report_data`` come from the
two entry registers through one 2:1 select, which shows entry 1 in the cycle
after a record has moved and entry 0 otherwise. The registered flag
``rq_room`` is 1 while the queue has room for two more records, which is all
that the gap sequencer reads of its fill. The queue's depth and the drain rate
that follows from two accesses a record are given under Report stream in the
interface.

Search schedule
===============

Each step is enabled by its ``CTRL`` bit and uses the enables in force when
the gap strobe was accepted.

Slot timing
-----------

The 5,120 slot positions form 640 blocks of 8. The blocks are visited in the
order ``b = (b0 + t) mod 640`` for ``t`` = 0 to 639, with
``b0 = ((2*stamp) mod 5120) / 8``. Pass ``p`` gives ``t = p*C + j`` to cluster
``j`` (clusters with ``t`` of 640 or more are inactive), for ``ceil(640/C)``
passes. The cluster runs PSC over 256 chips with ``base_chip = 4*t`` and tag
block ``b``, so correlator ``k`` covers position ``P = 8*b + 2*(k >> 2) + k[1]``
on chain ``k[0]``, starting at capture chip ``4*t + (k >> 2)``. A pass reads
chips ``4*p*C`` to ``4*(p*C + Ca - 1) + 258``, where ``Ca`` is the number of
active clusters, which is ``4*Ca + 255`` chips.

Code group
----------

The SSC step uses ``P*`` from this gap's ST step, or the last one known when
ST is disabled. With no ``P*`` known, the SSC and SC steps are skipped. The
slot start chip is ``s* = ((P* >> 1) - stamp) mod 2560`` and its serving slot
is ``r = ((stamp + s*) mod 38400) / 2560`` (0 to 14). Six clusters take
positions ``q_j = (P* - 1 + (j >> 1)) mod 5120`` on chain ``j & 1``, with half
``q_j & 1`` and ``base_chip = ((q_j >> 1) - stamp) mod 2560``, in SSC mode over
256 chips. This is one pass of about 258 chips when C is 6 or more. With
fewer clusters, clusters ``j >= C`` run in a second pass. When ``P*`` lies
within one half-chip of the slot boundary, the clusters sit at both ends of
the slot and the pass reads up to 2,815 chips.

After every SSC step with ``cg_en`` set, the measurement unit makes the
code-group decision.

Scrambling code
---------------

The SC step runs when ``sc_en`` is set and a code-group decision has been
made in this gap or an earlier one. With ``g*``, ``t*`` and ``P*`` of the
decision, the frame offset is ``T = (t* * 5120 + P*) mod 76800`` and the base is
``B = ((T - 4) mod 76800) & ~1``. Code ``i_code = 8*g* + j`` goes to cluster
``j`` (0 to 7) in CPICH mode over 2,048 chips with ``base_chip`` 0, the code
state at phase ``phi0 = (stamp - B/2) mod 38400`` as start,
``frame_left = 38400 - phi0`` and the phase-0 state as ``x_zero``. Correlator
``k`` tests ``T = B + 2*(k >> 2) + k[1]`` on chain ``k[0]``. With fewer than 8
clusters, codes ``j >= C`` run in a second pass. A pass reads chips 0 to 2,050.

Path search
-----------

Each valid list entry ``e`` is searched in ascending order of ``e``. The
window is ``W = ((T_e - 128) mod 76800) & ~1``, where ``T_e`` is the entry's
expected frame offset, and covers 32 blocks of 8 positions. Block ``u`` (0 to
31) tests ``T = W + 8*u + 2*(k >> 2) + k[1]``. Pass ``p`` gives
``u = p*C + j`` to cluster ``j`` with ``base_chip = 4*u``, in CPICH mode over
2,048 chips, for ``ceil(32/C)`` passes per cell. Every cluster of the cell
starts from the code state at ``phi0 = (stamp - W/2) mod 38400``, with
``frame_left = 38400 - phi0`` and the phase-0 state of the cell's code as
``x_zero``. The tag carries the block ``u`` and, on the cell's last pass, the
``last`` flag. A pass reads ``4*Ca + 2047`` chips, and the last chip read is at
most 2,174.

Cycle budget
------------

One gap interval at the shortest spacing of 8 slots is 8 x 2,560 chips, or
573,440 core cycles at 28 cycles a chip. The capture takes 2,816 chips, or
78,848 cycles, so the search must end within 494,592 cycles of the end of the
capture. The budget at another ratio is given under Chip ratio. The search
itself takes the same number of cycles at any ratio, so the table below and
its margins hold at 28 and grow at 32. The search cycle count runs from the
end of the capture to the writing of the DONE record and is reported in DONE
and ``SEARCH_CYCLES``.

The budget assumes that ``gap_start`` arrives shortly before the ALN chip at
which the capture should begin. An earlier strobe makes the capture wait for
the next ALN chip (see Gap strobes in the interface), and that wait comes out
of the search budget.

The estimates below count one cycle per chip read on the bus and an overhead
of ``C + 10`` cycles per pass for the configuration writes, the pipeline fill
and the turnaround of ``pass_busy``. Each cell adds the drain of its last pass
and the measurement, about ``16*C + 40`` cycles. All figures in the table are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 24 12 12 12 12

   * - step
     - passes
     - N = 96 (C = 6)
     - N = 112 (C = 7)
     - N = 128 (C = 8)
     - N = 160 (C = 10)
   * - slot timing, 256 chips
     - ``ceil(640/C)``: 107, 92, 80, 64
     - 31,600
     - 27,600
     - 24,400
     - 20,200
   * - code group, 16 SSCs
     - 1 (2 below C = 6)
     - 300
     - 300
     - 300
     - 300
   * - code-group decision
     -
     - 14,400
     - 14,400
     - 14,400
     - 14,400
   * - scrambling code, 8 codes
     - ``ceil(8/C)``: 2, 2, 1, 1
     - 4,100
     - 4,100
     - 2,100
     - 2,100
   * - code-phase stepping, 8 candidate codes
     -
     - 3,500
     - 3,500
     - 3,500
     - 3,500
   * - path search, 32 cells
     - ``32 * ceil(32/C)``: 192, 160, 128, 128
     - 400,200
     - 334,300
     - 268,400
     - 268,700
   * - drain and measurement per cell
     -
     - 4,400
     - 4,900
     - 5,400
     - 6,400
   * - total
     -
     - 458,500
     - 389,100
     - 318,500
     - 315,600
   * - margin to 494,592
     -
     - 36,100 (7%)
     - 105,500 (21%)
     - 176,100 (36%)
     - 179,000 (36%)

The code-phase stepping row is an allowance. Counted one state after the
other, the first SC code needs at most 435 cycles for ``X`` (``n + p`` stays
below 46,464, and the worst count there is 180 multi-steps and 255 single
steps), 404 for ``Y`` and 285 for the phase-0 state. The seven codes after it
need 32 cycles each, so the worst case is 1,348 cycles. Stepping for the
listed cells overlaps the previous cell's passes. The workload's measured
search (see Measured figures) comes out about 1.3% below the total at
``NUM_CORR`` = 112 and at 128.

Path search sets the budget. Its passes per cell fall only where
``ceil(32/C)`` falls, so ``NUM_CORR`` of 144 or 160 brings no gain in path
search over 128. At ``NUM_CORR`` = 80 the search would exceed the budget
(``ceil(32/5)`` = 7 passes per cell, about 466,000 cycles of path search
alone), which sets the usable minimum at 96.

Correlator arithmetic
=====================

The code chip pair ``(cI, cQ)``, each +1 or -1, selects a quarter-turn of the
sample ``(I, Q)``. This is the product of the sample with the conjugate code
divided by the constant ``1 - j``.

====  ====  ==============  ==============
cI    cQ    add to acc_i    add to acc_q
====  ====  ==============  ==============
+1    +1    I               Q
+1    -1    -Q              I
-1    +1    Q               -I
-1    -1    -I              -Q
====  ====  ==============  ==============

``I`` and ``Q`` are the signed 4-bit samples of the correlator's chain and
half in the chip word. Each accumulator adds one selected and conditionally
negated operand per chip. The accumulate
loop is one cycle (select, conditional negate, 16-bit add), and the operand
select may be pipelined in front of it from the registered sample and the
registered code, provided every correlator pairs chip ``m`` with code chip
``m``. Because a 16-bit ripple adder takes about 11.5 ns at ss_100C_1v60, the
add must be a carry-lookahead form.

``acc_i`` and ``acc_q`` are 16-bit signed. An operand lies between -8 and +8
(the negation of -8 is +8), so 2,048 chips give at most 16,384 in magnitude,
well inside the range of -32,768 to 32,767, and the accumulators cannot wrap.
Adding ``I + Q`` as one operand would reach 32,768 with both at -8 and wrap.
The energy ``dump_i^2 + dump_q^2`` is at most 2^29 and fits 30 bits, and a
pair energy fits 31 bits.

Codes
=====

The PSC and SSCs are those of 3GPP TS 25.213, section 5.2.3 (Synchronisation
codes). Both are complex with equal real and imaginary parts, so
``cI = cQ = c``. The code generator runs an 8-bit chip counter ``i`` (0 to
255) for both.

* PSC: ``c(i) = a[i mod 16] * s[i / 16]`` with
  ``a = <1,1,1,1,1,1,-1,-1,1,-1,1,-1,1,-1,-1,1>`` and outer signs
  ``s = <1,1,1,-1,-1,1,-1,-1,1,1,1,-1,1,-1,1,1>``, indices from 0.
* SSC number ``n`` (1 to 16): ``m = 16*(n - 1)``,
  ``c(i) = h_m(i) * z(i)``, ``h_m(i) = (-1)^popcount(m & i)``,
  ``z(i) = b[i mod 16] * zs[i / 16]`` with
  ``b = <1,1,1,1,1,1,-1,-1,-1,1,-1,1,-1,1,1,-1>`` and
  ``zs = <1,1,1,-1,1,1,-1,-1,1,-1,1,-1,-1,-1,-1,-1>``.

The downlink scrambling code is that of 3GPP TS 25.213, section 5.2.2
(Scrambling code). The generator holds ``X[17:0]`` and ``Y[17:0]`` with
``X[j] = x(i + j)`` and ``Y[j] = y(i + j)`` for the current chip ``i``.

* ``bI = X[0] ^ Y[0]``
* ``bQ = X[4] ^ X[6] ^ X[15] ^ Y[5] ^ Y[6] ^ Y[8] ^ Y[9] ^ Y[10] ^ Y[11] ^ Y[12]
  ^ Y[13] ^ Y[14] ^ Y[15]``
* ``cI = bI ? -1 : +1`` and ``cQ = bQ ? -1 : +1``
* step: ``X' = {X[0] ^ X[7], X[17:1]}`` and
  ``Y' = {Y[0] ^ Y[5] ^ Y[7] ^ Y[10], Y[17:1]}``

At phase 0 of code 0, ``X = 18'h00001`` and ``Y = 18'h3FFFF``. Code ``n`` at
phase ``p`` has ``X`` advanced by ``n + p`` steps and ``Y`` by ``p`` steps.
The primary code ``i_code`` (0 to 511) is code number ``16*i_code``. The
generator starts with ``X = x_start``, ``Y = y_start`` and chip count 0. After
chip ``m`` it loads ``X = x_zero`` and ``Y = 18'h3FFFF`` when
``m + 1 = frame_left`` and steps otherwise, so a 2,048-chip integration that
crosses the cell's frame boundary follows the code's restart every 38,400
chips. The Q taps give ``z_n((i + 131072) mod 262143)``, which the reference
model checks.

Code-group allocation
=====================

The code-group decision uses a comma-free code defined by the project. It is
not the allocation table of 3GPP TS 25.213 (section 5.2.3), and the block
needs that table to work on a live network. The allocation is computed in one
place of the measurement unit (and once in the reference model), so the
table of the standard can replace it there alone.

Over GF(16) with primitive polynomial ``x^4 + x + 1`` (``alpha`` = 2, field
addition is XOR), group ``g`` (0 to 63) has ``a = g & 15`` and ``c = g >> 4``
(0 to 3 as field elements). In slot ``s`` (0 to 14) it sends SSC number

``ssc(g, s) = (a + alpha^s + c * alpha^(2s)) + 1``

which lies between 1 and 16. A cyclic shift by ``t`` slots gives
``a + alpha^t * x + c * alpha^(2t) * x^2`` with ``x = alpha^s``. The
difference between two distinct pairs ``(g, t)`` is then a nonzero polynomial
of degree at most 2 in ``x``, so any two agree in at most 2 of the 15 slots.
This makes every shift of every code word distinct. Group 0 sends SSCs 2, 3,
5, 9, 4, 7, 13, 12, 6, 11, 8, 15, 16, 14 and 10 in slots 0 to 14.

Slot-timing accumulation
========================

Slot-timing energies are kept as 8-bit mantissas with one shared exponent
``st_exp`` (0 to 31), four positions to a 32-bit word. Position ``P`` is in
word ``w = P >> 2`` (0 to 1,279), macro ``E(w >> 9)``, address ``w[8:0]``, bits
``[8*(P & 3) +: 8]``.

For each position the update is

* ``v = Ep >> st_exp``
* ``old = st_clear ? 0 : (st_halve ? m_old >> 1 : m_old)``
* ``m_new = min(255, old + v)``

Pairs 0 to 3 of a cluster form one word (positions ``8b`` to ``8b + 3``) and
pairs 4 to 7 the next. The four positions of a word, both chains combined, are
updated in one read-modify-write with ``wmask`` 4'hF. A read of a word whose
write is still in flight waits for it, because adjacent positions drained on
consecutive cycles would otherwise overwrite each other's updates.

The peak of the step (``peak_m``, ``peak_pos``) is updated in processing order
when ``m_new`` is strictly greater, starting below 0 so that the first
position is taken. At the end of the step, when ``peak_m >= 128``, ``st_exp``
becomes ``min(31, st_exp + 1)`` and ``st_halve`` becomes 1, so that the next
step halves the old mantissas as it reads them. Otherwise ``st_exp`` stays and
``st_halve`` becomes 0. ``st_clear`` is 1 only for the first ST step after a
reset or a restart, and the rest of a restart is given under ``CTRL`` in the
interface. With 256-chip integration ``Ep`` stays below 2^24, so an
exponent of 24 or more always gives ``v`` = 0.

Code-group accumulation and decision
====================================

In the SSC step each dump of cluster ``j`` (0 to 5 in order) and correlator
``k`` gives ``e = E >> cg_shift``, accumulated in code-group word
``r*16 + k`` for the serving slot ``r`` of this gap:

* ``old = (cg_seen[r] == 0 && j == 0) ? 0 : CG[r*16 + k]``
* ``CG[r*16 + k] = min(2^32 - 1, old + e)``

After the step ``cg_seen[r]`` is set. The same read-modify-write interlock
applies as in slot timing.

The decision forms, for ``g`` = 0 to 63 and ``t`` = 0 to 14,

``S(g, t) = sum over s = 0..14 of CG[((s + t) mod 15)*16 + ssc(g, s) - 1]``

in 36 bits, where a slot with ``cg_seen`` clear reads as 0. The best is taken
strictly greater in the order ``g`` outer, ``t`` inner, both ascending. The
result ``g*``, ``t*`` and the ``P*`` in force at the decision are held until
the next decision, and the decision stays valid until a restart.

Scrambling-code decision and path search
========================================

The pair energies of the SC step arrive in the order of the passes, clusters and
offsets. The best is taken strictly greater in arrival order and gives code
``j*`` and offset ``o*``, so ``i_code = 8*g* + j*`` and
``T_sc = (B + o*) mod 76800``.

For path search, the measurement unit keeps a list of four (energy,
position) pairs over the cell's 256 positions in arrival order. The list
starts empty, and an empty place ranks below every energy. A new pair enters
when its energy is strictly greater than the fourth and is placed after equal
energies. The position is ``T = (W + 8*u + o) mod 76800`` with ``u`` from the
tag.

Measurements
============

.. list-table::
   :header-rows: 1
   :widths: 16 54 10 20

   * - quantity
     - definition
     - bits
     - reported in
   * - ``rssi[c]``
     - sum over the captured chips of ``I_e^2 + Q_e^2 + I_l^2 + Q_l^2`` of
       chain ``c``, at most 720,896 for 2,816 chips
     - 20
     -
   * - ``rssi_total``
     - ``rssi[0] + rssi[1]``
     - 21
     - GAP, ``RSSI``
   * - ``Ep``
     - pair energy of one position, both chains
     - 31
     -
   * - SYNC energy
     - best SC pair energy ``>> 7``, saturated
     - 24
     - SYNC
   * - ``R``
     - sum of the four path energies, saturated
     - 32
     -
   * - ``F``
     - ``R`` when the entry's filter is not valid, else
       ``F_old + ((R - F_old) >>> 2)`` (signed difference, arithmetic shift),
       then written back with the filter marked valid
     - 32
     - ``CELL_RSCP``
   * - ``rscp_f``
     - ``F < 2048 ? {5'd0, F[10:0]} : {e[4:0], (F >> e)[10:0]}`` with
       ``e = msb_index(F) - 10``, so ``F`` is about ``rscp_f[10:0] << rscp_f[15:11]``
     - 16
     - CELL
   * - ``ecio``
     - ``min(65535, floor((F << 6) / rssi_total))``, 65,535 when
       ``rssi_total`` is 0
     - 16
     - CELL
   * - ``T``
     - position of the strongest path
     - 17
     - CELL

``F`` lies between ``F_old`` and ``R`` and fits 32 bits. For one path sampled
on time with equal power on both chains, ``Ep = 2 * 2048^2 * P_c`` and
``rssi_total = 11264 * P_t`` for per-sample CPICH power ``P_c`` and total
power ``P_t``, so ``ecio`` is about 47,660 times the linear Ec/Io (-10 dB
reads about 4,770). Noise adds about 93 to ``ecio`` through the four paths.
These two figures are derived for an ideal case and are estimates.

Memories
========

All twelve macros are sky130 1RW+1R memories behind the wrappers
``sram_512x32`` (``sky130_sram_2kbyte_1rw1r_32x512_8``) and ``sram_256x32``
(``sky130_sram_1kbyte_1rw1r_32x256_8``). Port 0 carries all traffic and port 1
is tied off, since capture and search never overlap and every state update is
a read-modify-write well below the rate of the port. Read data appears after
the falling edge of the cycle after the address edge, and every user registers
it at the next rising edge. The 512 x 32 macro measures 683.10 x 416.54 um
(0.2845 mm2) and the 256 x 32 macro 479.78 x 397.50 um (0.1907 mm2), so the
nine and three of them take 3.13 mm2. The macros come with typical-corner
timing only, so every SRAM timing figure is an estimate. No reset changes SRAM
contents, and they are undefined after power-up.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 50

   * - macro
     - size
     - instance
     - contents and layout
   * - C0 to C5
     - 512 x 32
     - ``g_capture_ram[0..5].u_ram``
     - capture buffer, chip ``n`` at macro ``n >> 9``, address ``n[8:0]``, in
       the chip-word layout. Chips 0 to 2,815 are written, words 2,816 to
       3,071 are not written.
   * - E0 to E2
     - 512 x 32
     - ``g_energy_ram[0..2].u_ram``
     - slot-timing mantissas, four positions a word, 1,280 words (E2 uses
       addresses 0 to 255)
   * - CG
     - 256 x 32
     - ``u_cg_ram``
     - code-group energies, word ``r*16 + k`` for slot ``r`` (0 to 14) and
       SSC ``k + 1``, 240 words
   * - PS
     - 256 x 32
     - ``u_ps_ram``
     - path state, 8 words per entry ``e`` at ``8*e`` (see below)
   * - RQ
     - 256 x 32
     - ``u_rq_ram``
     - report queue, one record in two words, the low word at the even
       address

.. list-table:: Path-state words of entry ``e``
   :header-rows: 1
   :widths: 12 88

   * - word
     - contents
   * - 0
     - list entry ``{[26:10] T_e, [9:1] i_code, [0] valid}``, written only on
       accepted host writes
   * - 1 to 4
     - paths ``{[31:17] energy >> 16, [16:0] position T}``, the strongest
       first
   * - 5
     - ``F``
   * - 6
     - ``[0]`` filter valid
   * - 7
     - unused

An accepted host write of a list entry clears words 1 to 6 of that entry. No
reset clears the list, so the host writes it again after a core reset (see
``CELL`` in the interface). While the block is not busy the host can read the
stored paths, the code-group words and the slot-timing words through
read-only windows of the register map.

Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 14 12 14

   * - clock
     - source
     - frequency
     - period
     - setup uncertainty
     - insertion, skew
   * - ``core_clk``
     - modem PLL
     - 107.52 MHz
     - 9.300 ns
     - 0.279 ns
     - 4.5 ns, 0.6 ns
   * - ``lane0_clk`` to ``lane3_clk``
     - link PHY, recovered
     - 7.68 MHz +/-50 ppm
     - 130.200 ns (the +50 ppm edge)
     - 3.906 ns
     - 3.5 ns, 0.6 ns
   * - ``hclk``
     - fabric
     - 61.44 MHz
     - 16.276 ns
     - 0.489 ns
     - 3.5 ns, 0.6 ns
   * - ``scan_clk``
     - tester, shift and capture
     - 25 MHz
     - 40.000 ns
     - 1.200 ns
     - 4.5 ns over every root, 0.6 ns

Setup uncertainty is 3% of each period and hold uncertainty is 0.05 ns on
every clock. The six functional clocks are mutually asynchronous. Each of the
six roots (``clk_core``, ``clk_lane[0..3]``, ``clk_h``) passes through a
``clock_mux`` (a ``sky130_fd_sc_hd__mux2_4``) that selects ``scan_clk`` when
``test_mode`` is 1, so every root has one test clock.

The signed-off modes are ``func``, ``shift`` and scan capture (``capture``),
which the interface defines under Test modes. Each is timed at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 with a derate of 5% early and late, and of 10%
on the SRAM cells, whose timing views are typical only. The port budgets of
each mode are given under Port timing in the interface.

Chip ratio
----------

The frame timer and the chip numbering of the capture writer step once every
``CHIP_CYCLES`` core cycles. ``CHIP_CYCLES`` is a parameter of ``srch``,
which passes it to ``capture``, and ``core_clk`` must be ``CHIP_CYCLES``
times the chip rate of 3.84 Mcps. The design sets it to 28, for 107.52 MHz.
A grade at 122.88 MHz would set it to 32.

A gap interval at the shortest spacing is 8 slots of 2,560 chips, 20,480
chips, and the capture takes 2,816 of them. The table gives both in core
cycles, with the search's budget after the capture.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 18 16 18

   * - ``CHIP_CYCLES``
     - ``core_clk``
     - period
     - gap interval
     - capture
     - after the capture
   * - 28
     - 107.52 MHz
     - 9.300 ns
     - 573,440
     - 78,848
     - 494,592
   * - 32
     - 122.88 MHz
     - 8.138 ns
     - 655,360
     - 90,112
     - 565,248

The capture's quiet time-out stays 4,096 core cycles at either ratio, since
it bounds a wait and counts no chips.

The frame timer is the only count of chips in core cycles. A parameter that
does not match the clock therefore passes every check made in core cycles
while the timer drifts off the serving frame. At 28 cycles a chip and
8.138 ns it runs 14% fast, and every stamp and reported timing is wrong. The
flow stops where the constrained core period times ``CHIP_CYCLES`` differs
from the chip time of 260.417 ns by more than 0.1%. At 28 and 9.300 ns the
product is 260.400 ns, 0.006% short.

The testbench times its frame model from the chip time of its own lane
stream, takes the core period as a run setting and checks the frame timer
against the stream. ``make chip-ratio`` runs every bench run once with the
design at 32 cycles a chip and ``core_clk`` at 8.138 ns, and all must pass.
It then runs the design at 28 with the same period, which must fail on the
frame-timer check. The 122.88 MHz grade is not signed off. These runs show
only that the bench is ready for it (F3 in Tektite-SRCH design review).

Resets
------

Each domain has its own active-low reset port. ``core_rst_n`` and
``laneN_rst_n`` pass through a ``reset_sync`` in their domain (two flops,
asynchronous assertion, synchronous release) to give ``rst_core_n`` and
``rst_lane_n[N]``. ``hresetn`` goes directly to every hclk flop. The fabric
releases it synchronously to ``hclk``, and its recovery and removal are timed
from the port within the AHB input budget. With no synchronizer in the way,
the port answers the first address phase after release. It carries a
transfer into the core only once it has seen the core out of reset (see Reset
order). In ``test_mode`` the reset synchronizers are bypassed so that the
tester drives every reset.

``hresetn`` reaches the core through the hclk flop ``ahb_running``, which
``hresetn`` clears and which loads 1 on every edge, so the core sees the AHB
side leave reset one hclk edge after ``hresetn``. The flop is needed because
``hresetn`` arrives late in the hclk cycle, at the end of the AHB input
budget, and from the pin the crossing would not meet its bound (see
Crossings).

A reset from another domain does not act asynchronously on running logic.
Its assertion and its release both pass a 2-stage ``synchronizer``, and it
acts as a synchronous clear in the receiving domain.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - signal
     - domain
     - clears
   * - ``lane_in_reset[N] = sync(~laneN_rst_n)``
     - core
     - core side of lane N's buffer (read pointer, head register, the
       decoded high-water mark and reserved count), the deskew lock and the
       chip number, and ends a capture in progress with cause 1
   * - ``core_in_reset = sync(~core_rst_n)``
     - lane N
     - write side of lane N's buffer (write pointer, synchronized read
       pointer, ALN flag, high-water mark, counts, overflow) and blocks writes
   * - ``ahb_in_reset = sync(~ahb_running)``
     - core
     - core side of the bridge (acknowledge toggle, request state)
   * - ``core_in_reset_h = ~sync(core_rst_n)``
     - hclk
     - hclk side of the bridge (request toggle, acknowledge state), and
       makes the port answer ERROR at once while it is 1

Each of these synchronizers starts, under the reset of its receiving domain,
from the value that shows the other side in reset, so a domain treats the
other side as in reset until it has seen otherwise. The synchronizer of
``core_in_reset_h`` holds "core running" and resets to 0 under ``hresetn``.
After ``hresetn`` the port therefore answers ERROR at once until it has seen
``core_rst_n`` high on two hclk edges, and with the core running it carries
the address phases from the third hclk edge on. The reasons and the port's
outcome edge by edge are given under Reset order.

A core reset that begins during a transfer shows at the port two hclk edges
later, and the transfer then in flight ends with ERROR. It is neither lost nor
replayed. Gray pointers and bridge toggles cross through 3-stage
synchronizers, one stage more than the reset synchronizers, so the clear that
a reset causes always arrives one cycle before the pointer or toggle change
that the same reset causes. Held data registers (the AHB held address and
write data, the elastic-buffer storage, the read data held in the core) have
no reset, so a foreign reset cannot change them in mid-cycle.

Minimum reset length
--------------------

A reset must last until the far side has applied its clear and the cleared
pointer or toggle has come back through its 3-stage synchronizer. A 2-stage
synchronizer asserts within 3 periods of its clock (one to sample the edge and
two stages), and a 3-stage one passes a change within 4. The table adds the
release of the reset synchronizer on the near side as well, so it is a
conservative bound.

.. list-table::
   :header-rows: 1
   :widths: 16 28 30 14 12

   * - reset
     - far-side clear
     - return through 3 stages
     - near-side release
     - total
   * - ``laneN_rst_n``
     - 3 core cycles, 27.9 ns
     - 4 lane periods, 520.8 ns
     - 2 lane periods, 260.4 ns
     - 809 ns
   * - ``core_rst_n``
     - 3 lane periods, 390.6 ns
     - 4 core cycles, 37.2 ns
     - 2 core cycles, 18.6 ns
     - 446 ns
   * - ``hresetn``
     - 3 core cycles, 27.9 ns
     - 4 hclk cycles, 65.1 ns
     - none
     - 93 ns

The minimum reset length under Resets in the interface covers the worst case
above, 809 ns, with 230 ns to spare. The testbench holds its resets for that
minimum.

Reset order
===========

A side of a crossing acts only on a view of the other side's reset that it
has seen, never on one that it assumes. The order of the releases matters at
two crossings, the AHB bridge and the lane buffers.

AHB bridge
----------

``hresetn`` goes directly to every ``hclk`` flop, and the fabric releases it
synchronously to ``hclk`` (S3 in Tektite-SRCH design review), so the bridge
acts on the first ``hclk`` edge after the release. The hclk side takes an
address phase only while ``core_in_reset_h`` is 0. It then holds
``hreadyout`` low and flips ``req_toggle`` in the next cycle, as it goes from
BUS_DATA to BUS_WAIT. When ``core_in_reset_h`` is 1 in BUS_DATA or BUS_WAIT
it answers the two-cycle ERROR, and in every state it clears ``req_toggle``
to 0 while ``core_in_reset_h`` is 1.

The core side passes ``req_toggle`` through a 3-flop synchronizer that the
core reset clears and compares it with ``req_seen``, which resets to 0. It
takes a difference as a request unless ``ahb_in_reset`` is 1, and flips
``ack_toggle`` when the register file answers. The hclk side ends BUS_WAIT
on an edge of ``ack_toggle`` seen through its own 3-flop synchronizer.

``ahb_in_reset`` is a 2-flop ``core_clk`` synchronizer of the registered
``hresetn`` (``ahb_running``), which the core reset sets to 1.
``core_in_reset_h`` is the complement of ``u_core_reset_to_hclk``, a 2-flop
``hclk`` synchronizer of ``core_rst_n`` that ``hresetn`` resets to 0. After
``hresetn`` the hclk side therefore takes the core as in reset until the
synchronizer has seen ``core_rst_n`` high on two ``hclk`` edges, and it never
issues a request on an assumed view of the core reset. Releases 1.0 to 1.3
took the core as running after ``hresetn``, and the fault that followed is
given under Release 1.4 in Tektite-SRCH releases.

Why no request can go stale
---------------------------

Let ``core_rst_n`` rise at t0, with ``hresetn`` already high. Edges E1 to E4
are the ``hclk`` edges that follow t0.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - event
     - edge
     - time after t0
   * - the first stage samples ``core_rst_n`` high
     - E1
     - 0 to 16.3 ns
   * - ``core_in_reset_h`` falls
     - after E2
     - at least 16.3 ns
   * - the first carried address phase is sampled
     - E3
     - at least 32.6 ns
   * - ``req_toggle`` flips
     - E4
     - at least 48.8 ns
   * - the request reaches the core side's compare, through its three flops
     -
     - at least 67.4 ns
   * - the core reset synchronizer releases
     -
     - by about 18.6 ns
   * - ``ahb_in_reset`` falls
     -
     - by about 37.2 ns

By the time the core side leaves both of its resets, ``req_toggle``,
``req_seen``, ``ack_toggle`` and the hclk side's view of ``ack_toggle`` are
all 0. Every later edge of ``req_toggle`` is therefore a real request.

The same holds when ``core_rst_n`` rises first or both rise together. When
``core_rst_n`` rises first, the count starts at the first ``hclk`` edge after
``hresetn`` rises, H1, at which ``ahb_running`` loads 1, and ``ahb_in_reset``
falls 2 to 3 core cycles later, well before H4. A first stage that resolves
late delays its release by one edge only, which the margins above cover.

First access after ``hresetn``
------------------------------

With the core running and ``hresetn`` released just after ``hclk`` edge H0,
an address phase sampled at H1 or H2 gets the two-cycle ERROR at once,
without effect. The first carried address phase is sampled at H3. With the
core in reset, ERROR at once lasts until two edges after ``core_rst_n``
rises. The outcome of each edge is given under First access after a reset in
the interface, and the fabric's rule under Resets in Tektite-SRCH integration
notes.

The ERRORs at H1 and H2 are those of release 1.4, whose function the design
keeps at every port. A stall in their place would be a change of function.
Like the other ERRORs given at once, they leave ``STATUS.refused``.

Lane buffers
------------

Each lane sees the core reset through ``u_core_reset_to_lane``, a 2-flop
synchronizer in the lane domain that the lane reset sets to 1, "core in
reset". A lane released just before ``core_rst_n`` therefore blocks writes
until it has seen the core running on two lane edges. Had the synchronizer
started from "core running", as the bridge's did before release 1.4, such a
lane would write at its first edge on a stale view of the core reset. The
core would read that entry, and the lane's clear one edge later would move
the write pointer back by more than one Gray step, so that the core would
see a fill near 31 (F1 in Tektite-SRCH design review). In the other direction
``u_lane_reset_to_core`` starts from "lane in reset" under the core reset, as
the table under Resets gives.

Reset-order run
---------------

The reset-order test is part of the testbench's ``resets`` run, since the
bench holds twelve runs. Its first part takes each release order of
``hresetn`` and ``core_rst_n``, ``hresetn`` first, ``core_rst_n`` first and
both together. It sweeps the second release in steps of 0.9 ns from before
the first queued address phase to three ``hclk`` cycles after it, with six
reads and writes queued behind the resets in each trial, about 160 trials in
all. Every OKAY read must return its own register and every OKAY write must
have landed. Every ERROR write must be without effect, and no transfer may
wait forever.

Its second part releases ``hresetn`` on an ``hclk`` edge, with the core
running and with it in reset, and puts a read or a write on each of the
first eight edges. Each outcome is checked against the row of ``hresetn``
under First access after a reset in the interface, and an OKAY without
effect fails (B1 in Tektite-SRCH design review).

Its lane part takes each lane reset against ``core_rst_n``, in both orders.
Sign-off's ``resets`` run carries 8 of its trials, one for each lane and
order. In ``make reset-order`` it sweeps the second release over two lane
periods from a random start, in steps of 2 ns on the RTL and of 4 ns on the
routed netlist, whose trials run eight times slower, and adds two aimed
trials for each lane and order. After each trial it checks the elastic-buffer pointers
by the words that the lane delivers, in order with none lost or repeated, the
high-water marks through ``LANE_STATUS`` against the margin under Elastic
buffer, and the misalignment, overflow and reserved-code counts, which stay 0
where nothing was wrong (F1 in Tektite-SRCH design review).

The ``hclk`` start phase is random, and in the ``resets`` run ``hclk`` runs
246 or 369 ppm off nominal, either way, as the seed draws it. At nominal
frequencies ``core_clk`` is exactly 1.75 times ``hclk``, so the ``hclk``
edges fall at only four phases of the core period and a fixed sweep never
takes the late path of a first stage (B2 in Tektite-SRCH design review).

A check of the project's own, ``make reset-order``, runs the test outside
sign-off on the RTL over several seeds and on the routed netlist. On the RTL
the first stage of the synchronizers on the bridge's reset and toggle paths
(``u_core_reset_to_hclk``, ``u_ahb_port.u_req_sync``,
``u_ahb_port.u_ack_sync``, ``u_ahb_reset_to_core`` and
``u_core_reset_sync``) and on the lane crossings (``u_core_reset_to_lane``,
``u_lane_reset_to_core``, ``u_lane_reset_sync`` and the write and read
pointer synchronizers of each lane), 65 first stages in all, takes the old or
the new value at random when its input changed within 0.5 ns before the edge,
and the run reports the count of late resolutions of each group. Sign-off's gate simulation
runs the ``resets`` run on the synthesized and the routed netlist from one
seed.

Floorplan
=========

All signal pins are on the south edge, from west to east in the order of the
neighbouring blocks, which is lanes, gap strobes, report stream and AHB-Lite.
Clock, reset and scan pins sit beside the group of their domain. The twelve macros stand in
three tiers in the north, and the standard cells fill the south band and the
west end of tier 3.

::

   north +-----------------------------------------------------------------+
         |  C0 MY    C1 R0    C2 MY    E0 R0                 tier 1        |
         |  channel A: port registers of tiers 1 and 2, sample-bus root    |
         |  C3 R180  C4 MX    C5 R180     E1 MX              tier 2        |
         |  (logic)         E2 MY     CG R0   PS MY   RQ R0   tier 3        |
         |  south band: standard cells                                     |
   south +-----------------------------------------------------------------+
            lanes    gap strobes    report stream    AHB-Lite

The macro pins set the arrangement. In R0, ``clk0``, ``csb0``, ``web0`` and
the upper address bits lie on the west edge between 40 and 185 um from the
bottom, and the data and mask pins on the bottom edge. ``clk1`` and some
``addr1`` bits lie on the top edge and ``csb1`` on the east edge. These port-1
ties need routing access too. Port-0 controls therefore face west in R0 and
MX and east in MY and R180, and data faces south in R0 and MY and north in MX
and R180.

Tier 1 (MY and R0) and tier 2 (R180 and MX) turn their data pins towards each
other across channel A, which holds the read and write registers of C0 to C5,
E0 and E1 and the root of the sample bus. Global placement holds channel A to
a density of 15%, which keeps room there for the routes. Tier 3 (MY and R0)
stands back to back with tier 2, keeps to the east edge and faces the south
band. Its open west end lets the sample bus and the capture write path reach
channel A.

Within each tier the orientations alternate, so that two neighbours share one
control channel and the next two share one tie channel. A control channel is
at least 40 um wide (80 um in tier 3) and a tie channel at least 20 um. The
channel between C5 and E1 is 100 um wide, because it carries the data of E0
and E1, the capture write data and most other routes between channel A and the
east of the south band. Every macro keeps at least 14 um from the core edge,
has a halo of 20 um beside it and 40 um above and below it, and stands on a
row that puts its top edge on the routing grid.

Power uses met1 rails, met4 vertical straps every 100 um and met5 horizontal
straps every 60 um, each 1.6 um wide, and the met5 straps cross the macros to
reach their met4 rings. Signals route on met1 to met5. The static drop limit
is 3% per rail, with 4 mW counted for each SRAM.

The halos leave 28.4 um of rows free in channel A, between y = 1,324.22 and
1,352.64 um, where the strap pattern has a VGND strap but no VPWR strap. The
grid generator adds a VPWR strap there at y = 1,337.9 um and ends it at the
last vertical strap, 16.2 um short of the east core edge. The finishing stage
lengthens it to both core edges, so that the chip grid joins all 61 met5
straps at their ends like the others (see Power in the integration notes).

Die and core
------------

The outline was fixed at the RTL freeze, from the netlist signed off in run
2026-12-24-signoff-final at commit e77f6ad, whose standard cells take
844,306 um2 before taps.
At a starting utilization of 55% they need 1,535,102 um2 of core outside the
macros and their halos. The twelve macros take 3,132,984 um2, and their halos,
clipped at the core edge and counted once where they overlap, 730,566 um2
more, so the core needs 5,398,652 um2.

Tier 2 is the widest tier. Its four 512 x 32 macros are 2,732.40 um wide, and
with its channels and the least gap at its east end it needs 2,953.66 um. The
core is 29 sites wider, 2,967.00 um (6,450 sites of 0.46 um), which brings the
die to 1.62:1. Of the widths up to 60 sites beyond tier 2, this one left the
tallest south band at 55%. The height is the needed area over that width,
1,819.57 um, rounded up to 669 rows of 2.72 um. A margin of 10 um, rounded up
to 22 sites on the west and east and to 4 rows on the south and north,
surrounds the core.

.. list-table:: Outline, in um
   :header-rows: 1
   :widths: 16 28 28 28

   * - box
     - lower left
     - upper right
     - size
   * - die
     - 0.00, 0.00
     - 2,987.24, 1,841.44
     - 2,987.24 x 1,841.44, 5,500,823 um2
   * - core
     - 10.12, 10.88
     - 2,977.12, 1,830.56
     - 2,967.00 x 1,819.68, 5,398,991 um2

The macros take 58% of the core. The starting utilization that the floorplan
check measured is given under Measured figures.

Tiers and channels
------------------

Every macro stands on the highest row that leaves the least gap above it and
puts its top edge 0.8 to 1.5 um above a multiple of 6.9 um, where the SRAM top
edges routed. The least gap is 20 um to the north core edge for tier 1,
100 um of channel A for tier 2, and 30 um between the backs of tiers 2 and 3
for tier 3. Tiers 2 and 3 therefore stand 3 and 10 rows lower than their least
gaps allow, and the south band takes the rest of the height. Rows are counted
from the south core edge.

.. list-table:: Tiers, north to south, in um
   :header-rows: 1
   :widths: 8 22 18 18 34

   * - tier
     - row of the bottom edge
     - top edge
     - above 6.9 um grid
     - gap above
   * - 1
     - 508 (1,392.64)
     - 1,809.18
     - 1.38
     - 21.38 to the core edge
   * - 2
     - 315 (867.68)
     - 1,284.22
     - 0.82
     - 108.42 of channel A
   * - 3
     - 140 (391.68) for E2, 147 (410.72) for CG, PS and RQ
     - 808.22
     - 0.92
     - 59.46 between the backs

The south band is 380.80 um high under E2 and 399.84 um under CG, PS and RQ.

Channels are whole sites. An edge gap is 14.26 um (31 sites), a control
channel 56.12 um (122 sites) in tiers 1 and 2 and 80.04 um (174 sites) in tier
3, a tie channel 36.34 um (79 sites), and the channel between C5 and E1
100.28 um (218 sites). Tiers 1 and 2 start at the west core edge and tier 3 at
the east core edge, and the gap at the other end takes the rest of the width.

.. list-table:: Channels, west to east, in um
   :header-rows: 1
   :widths: 10 90

   * - tier
     - west to east
   * - 1
     - edge 14.26, C0, control 56.12, C1, tie 36.34, C2, control 56.12, E0,
       edge 71.76
   * - 2
     - edge 14.26, C3, control 56.12, C4, tie 36.34, C5, control 100.28, E1,
       edge 27.60
   * - 3
     - open 633.88, E2, control 80.04, CG, tie 36.34, PS, control 80.04, RQ,
       edge 14.26

Soft blockages cover the channels between neighbours in a tier, the gap from
the east end of each tier to the core edge, and the gap between the backs of
tiers 2 and 3. Taps stay out of the halos. The pins are spread evenly along
the south edge from 40 um inside each corner, with six empty places between
groups, each on the nearest met2 track, 0.28 um wide and 2.0 um deep. In run
2026-12-24-floorplan-script, on a working tree of commit a707e04, the floorplan script placed
exactly these sizes, the floorplan on which the signed-off layout was built.

Spare cells
-----------

Spare cells let a functional fix after tape-out be made in metal alone.
Core groups serve the ``core_clk`` registers. Domain groups serve those of
``hclk`` and of each lane clock, since both metal fixes of the earlier
releases lay in the AHB path, and a fix there that needs a register needs
one on its own clock (F2 in Tektite-SRCH design review).

A group holds 12 spare cells of sky130_fd_sc_hd: two ``inv_2``, two
``nand2_2``, two ``nor2_2``, one each of ``a21oi_2``, ``o21ai_2``,
``mux2_2`` and ``xor2_2``, and one each of the scan flip-flops ``sdfrtp_2``
(reset to 0) and ``sdfstp_2`` (set to 1). The group's own ``conb_1`` ties
every input: data, selects, ``SCE`` and ``SCD`` low, ``RESET_B`` and
``SET_B`` high. No output is connected. The cells stand in two rows, the
flip-flops and inverters in one and the tie and the gates in the other, about
30 um long.

There are 70 core groups, 910 cells or about 1% of the synthesized cells,
and a few more where the timed placement carries registers out of reach. The
placement script sets the 70 in three passes, by query on the first
placement, which orders the scan chains:

- one group in each square of a 240 um grid over the core that holds
  ``core_clk`` registers, at the register nearest the square's centroid. This
  covers the south band, the west end of tier 3, channel A and every channel
  between macros that holds registers;
- one more group wherever a ``core_clk`` register is still farther than
  180 um from a group, 90% of the 200 um rule, since the timed placement still
  moves the registers;
- the rest in proportion to the ``core_clk`` registers of each unit, at the
  centroids of equal slices of the unit's registers.

Each group moves from its point to the place within 40 um, then 80 um, where
the first placement has the fewest pins. It keeps out of every gcell, and its
neighbours, that the first placement's global route fills over 80% on met1 to
met3, keeps 60 um from every other group and 25 um from the south core edge,
and stands in a channel that a soft blockage keeps free only when no other
place lies within 80 um, in four rows of about 15 um where the channel is
narrow. Then it may go up to 160 um away. A register
that the first placement leaves over a macro counts at the nearest point of a
row. The groups are fixed before the timed global placement, so that the
placer spreads the logic around them. Where the timed placement leaves a
register farther than 180 um from every group, a group is added near it and
the timed placement runs again with it fixed.

Domain groups are set by the same reach rule, one domain at a time, over that
domain's registers, with the flip-flops on the domain's clock net after its
clock mux, as those of the core groups take ``core_clk`` after its mux. The
first ``hclk`` group, ``spare_hclk_g0``, stands beside the bridge
(``u_ahb_port``), and the first group of each lane, ``spare_laneN_g0``,
beside its receiver (``g_lane[N].u_lane_rx``). The reach pass then adds a
group wherever a register of the domain is still farther than 180 um from one
of its own: the ``hclk`` synchronizer of ``core_rst_n`` and each lane's
reset synchronizers stand beside their reset pins, about 2 mm from the
receivers, and some lane input registers lie between. A register fixed beside
a reset pin counts at its pin. The layout of revision 1.5 has 3 ``hclk``
groups and 6, 6, 5 and 5 groups of lanes 0 to 3, beside 71 core groups.

The floorplan check holds the groups to these rules: 70 to 77 core groups of
the cells above, every ``core_clk`` register within 200 um of the centre of a
core group, every ``hclk`` and lane register within 200 um of a spare
flip-flop on the same clock root, every spare input on its group's tie but
the flip-flops' clocks, every spare output unloaded, every spare fixed, and
no group in or beside a gcell whose usage on met1 to met3 in the routing
stage's global route is over 90%. Usage counts the nets that cross each gcell
edge in the router's segments against the edge's tracks less the layer
adjustment, and an edge that the router reports over capacity counts as full.

Spare flip-flops are leaves of their domain's tree, clocked always, and join
no scan chain. The scan flush and the chain checks leave ``spare_*`` out.
The combinational spares, the ties and the tie nets are kept from repair.
Every name begins with ``spare_`` and names its group, and a domain group's
name gives its domain, so that a metal change and the checks find a spare of
the right clock by query.

A metal-only change that uses a spare disconnects the spare's inputs from the
tie net and connects them to the nets of the fix, and connects its output to
the loads. A spare's pins lie on li1, so each new connection starts with a new
mcon and runs on met1 and above. A register built from a spare flip-flop keeps
its leaf and joins no scan chain, and the change says so. The change starts
only from a rebuild that matches the release's identity (see Identity of a
release in Tektite-SRCH releases).

Power
=====

The power goal is 185 mW for the workload run of the testbench at
tt_025C_1v80 in ``func``, with 4 mW counted for each SRAM, as the sign-off
measures it on the routed netlist. It is the target of revision 1.1 and
stands beside the specification's limits as the goal ``power_mw``.

Release 1.0 used 215.5 mW on the workload (run 2026-12-24-release-1.0): 48.0
mW of SRAM allowance, 33.4 mW of SRAM Liberty power and 134.1 mW in standard
cells. Of the cells, 76.6 mW was flip-flop power, almost all of it at clock
pins, 35.9 mW the clock trees and 21.5 mW combinational logic. Registers that
hold their value for long stretches clocked on every cycle: 10.3 mW in the
correlators' dump registers, 4.4 mW in the clusters' configuration and output
registers, and 19.8 mW in the measurement unit, the energy unit, the gap
sequencer, the report output and the capture writer (run
2026-12-24-power-breakdown). Putting these 34.5 mW behind gates that are
closed most of the time, with the tree below each gate, leaves about 180 mW
less the gates' own power, and the goal keeps about 5 mW for the gates, the
registers that must stay open and the estimate's error. The accumulators and
code generators of the correlators move on every cycle of a pass and stay
behind the cluster gates only. The lane domains and ``hclk`` hold under 2 mW
and stay ungated.

The SRAMs have typical Liberty views only, so the SRAM power and every power
figure are estimates.

Scan and clock gating
=====================

Every flop is a scan flop. Each of the 21 chains stays inside one domain, as
listed under Test modes in the interface, so no lockup latches are needed. No
chain ends on the first stage of a synchronizer, and no chain link passes
through an inverter, so every flip-flop holds the bit shifted into its place.
The refused flag is a register of a core chain like any other, and the spare
flip-flops stay outside the chains. ``scan_out`` is tied to 0 in the RTL and
the flow stitches the chains from the placement.

Clock gates are ``sky130_fd_sc_hd__sdlclkp_4`` cells behind ``clock_gate``,
with ``scan_en`` on the test enable, so every gate is open in shift. In
capture the functional enables act. There are 176 gates, all in
``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - unit
     - gates
     - register groups
   * - correlator array
     - 134
     - each cluster's bus and correlator state (7), each correlator's dump
       registers (112), each cluster's configuration and collector (14), the
       array's output registers (1)
   * - energy accumulation
     - 17
     - each pipeline stage behind its valid bit, the energy and code-group
       read registers, the SRAM port, the peak and the step state
   * - measurement unit
     - 7
     - decision, pair, scrambling-code, path, path list and result
       registers, and the divider's stages
   * - gap sequencer
     - 9
     - register file, job, cycle count, step state, pass configuration,
       window, cell fetch, path-state port, and the code-phase stepper
   * - capture writer
     - 4
     - frame timer, control, SRAM write and RSSI sums
   * - sample bus
     - 3
     - read address, select stage and broadcast word
   * - report output
     - 2
     - queue port and read registers

Every gated register keeps its own load condition, so a gate that opens in
more cycles than its registers load costs power and never changes a value.
A gate's enable is the OR of the load conditions of its group, built from
``core_clk`` registers and logic only, with synchronous clears and loads at
reset exit entering it directly. The gates of registers with an asynchronous
reset are also held open by a register that the core reset sets and that
clears in the first cycle after it, so that those registers see clock edges
through the reset as they did without the gates. The lane domains and
``hclk`` have no gates.

``scan_en`` reaches the scan enables of the 20,707 chain flops and the test
enables of the 176 clock gates through its port buffer and a tree of buffers
and inverters that the placement's repair builds for slew and fanout: 1,698
cells in revision 1.5, with each enable 4 to 22 cells behind the port. It is a
tester input with the 10 ns budget in shift and capture (see Test modes and
Port timing in the interface), and the flow's hold repair in those modes
times it so. Its hold slack is least at the enables nearest the port at
ff_n40C_1v95, and its setup slack is large against the 40 ns period.
Sign-off's timing checks every enable in both modes at every corner; the
figures stand under Measured figures.

In scan capture every root runs on ``scan_clk``. Paths between domains then
become timed paths with the insertion delays of the functional trees, and a
lane pointer bit launched from a 3.5 ns root can reach a core synchronizer
before the 4.5 ns core edge. Capture is therefore a signed-off mode of its
own, with the tester budgets of shift. Delay cells on the test input of the
faster muxes balance the test clock at each root, so the mean arrival of
``scan_clk`` in every domain is within 0.15 ns of the core tree's. The flow
repairs hold in the functional, shift and capture modes together (see S4 in
Tektite-SRCH design review).

The scan shift check simulates the routed netlist, flushes every chain with a
pseudo-random stream of its own, and checks that ``scan_out`` repeats it after
exactly the number of flops that placement stitched into that chain. The
floorplan check lists every chain link through an inverter and fails on any.

The chains are stitched from the placement of revision 1.5, and the refused
flag, outside every chain in releases 1.3 and 1.4, is now in one. The
scan-out streams and the test patterns of release 1.4 therefore do not carry
over, and patterns are generated anew from the chains of revision 1.5 (F4 in
Tektite-SRCH design review).

Crossings
=========

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` at
6.0 ns with its hold check removed. No clock groups and no blanket false paths
are used. Each Gray pointer also keeps its arrival spread across its bits
within 1.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - signal
     - direction
     - method
   * - write pointer, 6 bits
     - lane to core
     - Gray, registered at the source, 3-stage synchronizer
   * - buffer storage, 32 x 5 bits
     - lane to core
     - read into the core head register, qualified by the write pointer
   * - read pointer, 6 bits
     - core to lane
     - Gray, 3-stage synchronizer
   * - high-water mark, reserved count, overflow
     - lane to core
     - Gray counts stepping by one and a sticky bit, synchronizer per bit
   * - lane reset, core reset
     - both ways
     - 2-stage synchronizer
   * - request toggle
     - hclk to core
     - 3-stage synchronizer
   * - held address, direction, write data
     - hclk to core
     - qualified by the request toggle, copied into core registers
   * - acknowledge toggle
     - core to hclk
     - 3-stage synchronizer
   * - read data, error flag
     - core to hclk
     - qualified by the acknowledge toggle
   * - ``hresetn`` (as ``ahb_running``), ``core_rst_n``
     - hclk to core, core to hclk
     - 2-stage synchronizer

Sizes and margins
=================

Elastic buffer
--------------

Per 512 chips a lane carries ALN and 1,020 samples, 1,021 words, in 1,023.95
to 1,024.05 word slots at a lane clock within +/-50 ppm of 7.68 MHz, which
leaves about three slots for SKP. A PHY that sends each word when it is due
and SKP otherwise falls behind the due times by ALN and by any SKP that it
sends in place of a due word, below 2.9 per 512 chips on average, and
catches up in the four slots of chips 510 and 511, where it has no word to
send. Its link delay therefore stays bounded for ever, and the lanes' lag
behind the due times never adds up across blocks. The deskew emits the zero
chips without waiting for words, so they add nothing to the fill.

As the write side counts it, behind the head register, the fill can reach
about 14 words. Of these, 8 come from inter-lane skew, one from an SKP on one
lane, one from word pairing and up to four from the read pointer still in its
3-stage synchronizer. The 32 entries leave about 18 spare against the two
entries required, so the lane test and the long lane run must see a
high-water mark of 30 or less. Both saw at most 9.

While the lanes relock after a lane reset, an ALN head waits while the reset
lane drops 16 words, so the fill can reach about 23. An ALN word that another
lane writes up to 4 core cycles before the reset pin rises reaches its head
once the core sees the reset lane out of reset, and waits there. The reset
lane writes its first word 4 to 5 lane cycles after the rise (two edges of its
reset synchronizer, two to see the core running, one to write) and its 16th
word 15 lane cycles later, or 16 with an SKP. The waiting head is dropped and
the next word loaded 7 to 8 core cycles after that, and the waiting lane's
write side sees the move at the third of its edges after. From the ALN word to
the last word counted before that, at most 22 lane cycles and 12 core cycles
pass, so the fill reaches at most 22 words, or 23 with an SKP on the reset
lane, which leaves 9 of the 32 entries.

Chip to SRAM
------------

The last late word of a chip enters its lane's head register at one core
edge, which is the last elastic-buffer read of that chip. The deskew takes the
pair in the next cycle and registers the chip word at the next edge, and the
capture writer registers the RAM port at the edge after that. The macro's
input register therefore takes the chip at the third core edge after the last
head load, against the 6 cycles allowed. The RTL assertions
``late_words_taken_after_load``, ``chip_follows_late_words`` and
``chip_reaches_ram`` hold each of these steps in every simulation.

Pins
----

The south edge carries 242 pins. They are 28 for the lanes, 2 for the gap
strobes, 66 for the report stream, 99 for AHB-Lite with ``hclk`` and
``hresetn``, 2 for the core clock and reset, and 45 for scan and test. Along
the 2,987 um edge that is an average pitch of 12.3 um.

Report queue
------------

One gap writes at most 35 records (GAP, SYNC, 32 CELL and DONE) and any ERROR
records, so the report queue holds more than three gaps.

Measured figures
================

Every figure below names the run that produced it. They are the figures of
release 1.6, laid out from the RTL. Sign-off figures come from its release
run 2026-12-26-release-1.6 on the layout of commit 600f86d, and the
project's own figures from its make targets in the same run. The figures of
earlier releases are given in Tektite-SRCH releases and kept in the run
records.

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - figure
     - target
     - measured
     - run
   * - cells after the first synthesis
     - about 82,000
     - 93,588 at ``NUM_CORR`` = 128, 83,687 at 112
     - 2026-12-23-baseline-112
   * - cells after synthesis
     - about 82,000
     - 85,037 at ``NUM_CORR`` = 112 (84,727 in sign-off's count, buffers
       and ties aside); 84,118 for release 1.5
     - 2026-12-26-release-1.6, 2026-12-25-release-1.5
   * - search cycles of the workload
     - at most 494,592
     - 383,842 at ``NUM_CORR`` = 112, 22% to spare
     - 2026-12-26-release-1.6 (workload run)
   * - search cycles of the workload at ``NUM_CORR`` = 128
     - at most 494,592
     - 314,474
     - 2026-12-23-sizing, the workload run of the testbench on the RTL of
       commit 8cbdeea
   * - die
     - near 1.6:1, at most 5,501,000 um2
     - 2987.24 x 1841.44 um (5,500,823 um2), 1.62:1
     - 2026-12-24-release-1.0
   * - core
     -
     - 2967.00 x 1819.68 um (5.40 mm2)
     - 2026-12-24-release-1.0
   * - starting utilization
     - 55% outside the macros and halos
     - 55.0% of 1,535,441 um2
     - ``make floorplan-check`` at commit a80aee8
   * - worst setup slack
     - 0 or more, func, shift and capture, three corners
     - +0.042 ns (func, ss_100C_1v60, the recovery of ``core_rst_n`` into
       its core synchronizer); +0.077 ns on a register path
     - 2026-12-26-release-1.6
   * - worst hold slack
     - 0 or more
     - +0.066 ns (shift and capture, ff_n40C_1v95)
     - 2026-12-26-release-1.6
   * - ``scan_en`` at every scan enable and clock-gate test enable
     - 0 or more, setup and hold, shift and capture, three corners
     - no negative slack at 20,883 enables in each mode; on release 1.5's
       layout setup +17.131 ns (ss_100C_1v60), hold +0.316 ns
       (ff_n40C_1v95), alike in both modes
     - 2026-12-26-release-1.6; sign-off's paths through ``scan_en`` in
       2026-12-26-scan-enable
   * - clock skew
     - at most 0.6 ns in any domain
     - 0.522 ns (core_clk, ss_100C_1v60); lanes and hclk 0.074 ns or less
     - ``make clock-report``, 2026-12-26-release-1.6
   * - clock insertion delay
     - 4.5 ns core_clk, 3.5 ns the others
     - 4.145 ns core_clk, 2.559 ns lanes, 1.449 ns hclk (ss_100C_1v60,
       latest register); scan_clk 4.416 ns over all roots in shift and
       capture
     - ``make clock-report``, 2026-12-26-release-1.6
   * - Gray-coded crossings
     - 6.0 ns path, 1.0 ns arrival spread
     - 1.542 ns worst path and 0.628 ns worst spread (lane 2 reserved-code
       count), the worst at any corner
     - ``make gray-report``, 2026-12-26-release-1.6
   * - lane test and the long lane run
     - five 256-chip captures bit for bit, two entries of elastic-buffer
       margin, lanes at +/-50 ppm with up to 8 words of skew
     - passes at the serving chip rate, deepest fill 9 of 32; one stream
       over 8.1 frames from a link delay of 496 chips, 304 captures word for
       word, delay 501.2 to 502.9 chips, deepest fill 8 of 32
     - ``lane`` run and ``make lane-long``, 2026-12-26-release-1.6
   * - static IR drop
     - 3% per rail
     - 1.40% on the worst rail (VGND), fed at both ends of each met5 strap
     - 2026-12-26-release-1.6
   * - power of the workload
     - at most 185 mW (revision 1.1)
     - 175.1 mW at tt_025C_1v80, 4 mW counted for each SRAM, spare cells
       included; 172.8 mW in release 1.5, 168.4 mW in release 1.1 and
       215.5 mW in release 1.0
     - 2026-12-26-release-1.6, 2026-12-25-release-1.5, 2026-12-25-release-1.1b,
       2026-12-24-release-1.0
   * - router DRC markers, antenna faults
     - none
     - none; KLayout DRC and LVS clean
     - 2026-12-26-release-1.6
   * - global-route overflow of the first placement, kept to the tracks
     - none
     - 4 tracks on 4 edges (open); release 1.5 5 tracks
     - ``make groute``, 2026-12-26-release-1.6
   * - global-route overflow of the routing stage
     - none
     - 41 tracks over the adjusted capacity on 40 gcell edges, all in the
       south band (open; release 1.5 50); detailed routing then clean
     - 2026-12-26-release-1.6
   * - mutants over all modules
     - 26 of 30 caught or proved
     - 30 of 30
     - 2026-12-26-release-1.6
   * - mutants in control logic
     - 14 of 20 caught or proved
     - 20 of 20
     - 2026-12-26-release-1.6
   * - line and branch coverage
     - 90%
     - 98.57% of lines, 96.11% of branches
     - 2026-12-26-release-1.6
   * - spare groups
     - about 70, every ``core_clk`` register within 200 um, every ``hclk``
       and lane register within 200 um of a spare flip-flop of its domain,
       none by a gcell over 90%
     - 71 core groups of 13 cells for 19,776 registers; 3 ``hclk`` and 19
       lane groups, the worst register 172.6 um from its spare flip-flop;
       group g40 beside a gcell at 94% (open); no spare used
     - ``make floorplan-check``, 2026-12-26-release-1.6
   * - hand-off timing against sign-off
     - no negative slack, 50 ps at ports and near the worst
     - no negative slack; every compared endpoint equal to sign-off's SPEF
       in all 15 mode, corner and check pairs (worst +0.043 ns setup,
       +0.068 ns hold)
     - ``make handoff-timing``, 2026-12-26-release-1.6

``NUM_CORR`` was set to 112 after the first synthesis. At 128 the block came
out 14% above the planned 82,000 cells, 112 came nearest to it, and 96 gave
75,164 (run 2026-12-23-sizing, RTL of commit 8cbdeea). The search at 112
still leaves more than a fifth of its budget. The search cycles are counted
at the report port from the GAP record to the DONE record.

Every mutant of the draw of run 2026-12-26-release-1.6 is caught or proved
equal to the design, but one that the sign-off's rules set aside. The
order of the measurement unit's path-state writes (``write_index[0]``) is
caught by the ``search_reads`` run, which reads the cell list and filtered
RSCP while a search writes them.

The RTL was frozen at commit becabfa. The one change since then, in commit
1b6492b, takes out logic without a function and narrows the queue-space port
to the flag that the sequencer reads, for the reasons given in run
2026-12-24-redundant-logic. Revision 1.1 added the clock gates for the reason
of the power report of release 1.0 (run 2026-12-24-power-breakdown), as given
under Power and under Scan and clock gating. Revisions 1.3 and 1.4 added the
refused flag and corrected the reset order of the bridge as metal-only
changes, with their RTL as patches on the frozen RTL, for the reasons given
under Release 1.3 and Release 1.4 in Tektite-SRCH releases.

Revision 1.5 writes both patches into the RTL as ordinary code and makes the
chip ratio the parameter ``CHIP_CYCLES``, whose value of 28 gives the frame
timer of the earlier releases. In ``func`` its RTL does what release 1.4 does
at every port, cycle for cycle, reset cycles included. The equivalence
checker proves it against release 1.4's patched RTL with the resets and
every other input free in every cycle (``make fold-equivalence``). Nothing
else in the function changes. In ``shift`` the chains differ, as given under
Scan and clock gating. A further RTL change needs a reason from a report, a
review or a failing test.

Revision 1.6 changes the function for the findings G1 to G4 of Tektite-SRCH
design review (Review of revision 1.6): one overrun record for every strobe
while busy, with a job busy until its records are written; the job's step
enables and ``cg_shift`` taken at the accepted strobe; a restart that keeps
the ``st_exp_init`` of its own write; and a lane link that sends no samples
for chips 510 and 511 of each block, stored as zero words (see Deskew). Its
RTL is therefore not proved against release 1.5, and each change is covered
by the runs that the review names.
