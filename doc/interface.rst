======================
Tektite-SRCH interface
======================

Tektite-SRCH, the block ``srch``, captures chips from four lane links during
each transmission gap and reports the cells that it finds as 64-bit records.
It has four lane links from the receive front end, two gap strobes and the
report stream on the core clock, an AHB-Lite slave port on the fabric clock,
and the scan ports. Its internal structure and the derivations are in
Tektite-SRCH specification, which this document calls the specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``laneN_clk`` (N = 0 to 3)
     - in
     - 1
     -
     - lane clock, recovered by the link PHY
   * - ``laneN_rst_n``
     - in
     - 1
     - asynchronous
     - lane reset, active low
   * - ``laneN_data``
     - in
     - 4
     - ``laneN_clk``
     - lane word
   * - ``laneN_ctl``
     - in
     - 1
     - ``laneN_clk``
     - 1 marks a control symbol
   * - ``gap_start``
     - in
     - 1
     - ``core_clk``
     - gap strobe, arms a capture
   * - ``gap_frame``
     - in
     - 1
     - ``core_clk``
     - serving-frame strobe, chip 0 of the serving frame
   * - ``report_valid``
     - out
     - 1
     - ``core_clk``
     - a record is offered
   * - ``report_data``
     - out
     - 64
     - ``core_clk``
     - the record
   * - ``report_ready``
     - in
     - 1
     - ``core_clk``
     - the sink takes the record
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     - 1
     -
     - test clock
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 puts every clock root on ``scan_clk`` and bypasses the reset
       synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 shifts the scan chains
   * - ``scan_in[20:0]``
     - in
     - 21
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out[20:0]``
     - out
     - 21
     - ``scan_clk``
     - scan chain outputs

The frequencies of the clocks are given under Clocks in the specification.
``gap_start``, ``gap_frame``, ``report_ready`` and every AHB input go to
registers next to their pins. ``hreadyout``, ``hrdata`` and ``hresp`` come
from flops. ``report_valid`` and ``report_data`` come from the two registers
of the output skid buffer through one 2:1 select.

Port timing
-----------

Each budget counts from the mean clock arrival at the port registers of its
clock, as input delay for inputs and output delay for outputs. The least
delay is 0 ns for every port.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 12 34 20 34

   * - mode
     - ports
     - clock
     - budget
   * - ``func``
     - ``laneN_data``, ``laneN_ctl``
     - ``laneN_clk``
     - input 52 ns
   * - ``func``
     - ``gap_start``, ``gap_frame``
     - ``core_clk``
     - input 3.7 ns
   * - ``func``
     - ``report_valid``, ``report_data``, ``report_ready``
     - ``core_clk``
     - input and output 5.1 ns
   * - ``func``
     - AHB-Lite signals and ``hresetn``
     - ``hclk``
     - input and output 8.1 ns
   * - ``func``
     - ``scan_in[N]``, ``scan_out[N]``
     - clock of chain N
     - input and output 1 ns
   * - ``shift``, ``capture``
     - every port
     - ``scan_clk``
     - input and output 10 ns

Every input is taken as driven by ``sky130_fd_sc_hd__buf_2`` and every output
as driving 10 fF, in every mode. The scan data pins are idle in ``func`` and
carry a nominal budget there only so that no path end is left untimed. The
10 ns budgets of ``shift`` and ``capture`` are the tester's. The 52 ns lane
budget cannot fit the period of ``scan_clk`` and applies in ``func`` only.
In ``shift`` and ``capture`` the tester budget binds ``scan_en`` as well: its
setup and hold are timed at the scan enable of every scan flop and the test
enable of every clock gate. ``test_mode`` is static in every mode, and
``scan_en`` is held at 0 in ``func``.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - functional clocks at every root
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at every root, every clock gate held open
   * - ``capture``
     - 1
     - 0
     - ``scan_clk`` at every root, each clock gate on its functional enable

The ``scan_en`` column gives the value at the mode's clock edges. The tester
lowers ``scan_en`` after the last shift edge and raises it after the capture
edge, so ``shift`` and ``capture`` both time it as a tester input (see Port
timing): the fall holds past the last shift edge and settles before the
capture edge, and the rise holds past the capture edge and settles before
the next shift edge.

With ``test_mode`` at 1 the tester drives every reset directly. Scan chains 0
to 15 run on ``core_clk``, 16 to 19 on ``lane0_clk`` to ``lane3_clk`` and 20
on ``hclk``. Each chain stays in one domain, and its length and order follow
from the netlist. No chain link passes through an inverter, so every
flip-flop holds the bit shifted into its place.

Lane link
=========

Each lane clock edge delivers one word.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - ctl
     - data
     - meaning
   * - 0
     - -8 to 7
     - sample, 4-bit two's complement
   * - 1
     - 0
     - SKP, dropped
   * - 1
     - 1
     - ALN, tags the next sample word
   * - 1
     - 2 to 15
     - reserved, counted in ``LANE_STATUS`` and dropped

Lane 0 carries chain 0 I, lane 1 chain 0 Q, lane 2 chain 1 I and lane 3
chain 1 Q. The link sends no samples for the last two chips of every
512-chip block, the chips whose serving-frame chip number is 510 or 511
modulo 512 (frame chips 38,398 and 38,399 among them), and the block stores
a zero word for each of them in its place in the capture (see Capture
word). Every other chip takes two sample words on every lane, the early
half-chip sample first. The link sends ALN on all four lanes right before
the early sample of every chip whose number is a multiple of 512, 75 times
per 38,400-chip frame. Each lane may insert SKP on its own between any two
words and must do so at least once every 1,024 words. The inter-lane skew
must not exceed 8 words.

Per 512 chips a lane carries ALN and 1,020 samples, 1,021 words, in 1,023.95
to 1,024.05 word slots at a lane clock within +/-50 ppm of 7.68 MHz, so about
three slots are left for SKP. A PHY that sends each word when it is due and
SKP otherwise keeps a bounded link delay for ever at any such lane clock,
with SKP at any allowed spacing. It has no word to send in the four slots of
chips 510 and 511, so it sends SKP there at least once every 1,021 words,
and an SKP that it sends in place of a due word elsewhere, for a shorter
spacing, delays the words behind it only until those slots. Such SKP must
stay below 2.9 per 512 chips on average.

The receiver aligns the lanes on ALN and then pairs words into chips. It
counts each chip's position in its block from the ALN chip, and after the
chip at position 509 it emits the zero chips of positions 510 and 511 at
once. The early words of the chip at position 0 must carry ALN on all four
lanes, and no other word may carry it. The receiver drops to UNLOCKED when
the ALN tags of the four early words differ, when the early words at
position 0 carry no ALN, when an early word at any other position or a late
word carries ALN, or when a lane is reset. It locks again at the next ALN on
all four lanes, which is the ALN itself when it came on all four lanes at
the wrong position. Misalignments are counted in ``LANE_STATUS``. Chips lost
within a block therefore cost the lock at the next ALN. While UNLOCKED, an
ALN word that waits at the head of its lane for longer than any legal skew is
dropped as spurious (see Deskew in the specification). A lost or extra ALN on
one lane therefore costs the lock until the next ALN but never fills a
buffer. A word that would take a lane's buffer above 32 entries is dropped
and sets the lane's sticky overflow bit.

The link delay, from a chip's serving time as the frame timer counts it to
its arrival at the deskew output, must lie between 0 and 511 chips. Within
that range the delay changes no stamp and no timing result, because the block
numbers chips from the ALN markers and not from their arrival time.
A chip reaches the deskew output 18 to 19 core cycles after the last of its
words is sampled at the lane pins.

Capture word
------------

A capture word (one chip, as stored and as read through the capture window)
holds lane ``L`` half ``h`` in bits ``[8*L + 4*h +: 4]``. The word of a chip
whose serving-frame chip number is 510 or 511 modulo 512, which the link does
not send, is zero (all eight samples 0). A full capture, which starts at an
ALN chip, holds ten such words, at capture chips 510, 511, 1,022, 1,023,
1,534, 1,535, 2,046, 2,047, 2,558 and 2,559, and a short capture none.

=========  =====  =========  =====
bits       chain  component  half
=========  =====  =========  =====
[3:0]      0      I          early
[7:4]      0      I          late
[11:8]     0      Q          early
[15:12]    0      Q          late
[19:16]    1      I          early
[23:20]    1      I          late
[27:24]    1      Q          early
[31:28]    1      Q          late
=========  =====  =========  =====

Gap strobes
===========

``gap_frame`` is a one-cycle pulse at chip 0 of the serving frame. The frame
timer takes the strobe cycle as chip 0, cycle 0, and counts ``CHIP_CYCLES``
core cycles a chip, 28 at 107.52 MHz (see Chip ratio in the specification).
A strobe at any other time reloads the timer and counts as a frame slip at
the next ALN chip whose number then changes. No capture starts before the
timer has seen one ``gap_frame``, and a strobe in every frame keeps it
aligned.

``gap_start`` is a one-cycle pulse. Every cycle in which it is 1 counts as a
strobe. A strobe is accepted when ``CTRL.enable`` is 1 and the block is not
busy (``STATUS.busy`` = 0). An accepted strobe increments the gap sequence
number (modulo 64) and arms a capture. The first accepted strobe after a core
reset is gap 1. The capture is armed 3 core cycles after the edge that
samples ``gap_start`` at its pin. The capture starts at the first chip
that carries ALN, has a valid chip number and reaches the deskew output after
the arm. The strobe must therefore reach the pin at least one chip (28 core
cycles at 107.52 MHz) before the ALN chip at which the capture should start.
An earlier strobe makes the capture wait for that ALN chip, up to 512 chips,
and the wait comes out of the search time before the next gap (see Cycle
budget in the specification).

An accepted strobe starts a job, which holds ``STATUS.busy`` at 1 until the
last of its records is written: the DONE record after a search, the GAP
record after a short capture or the ERROR record (cause 1 or 2) after an
abandoned capture, and the ERROR cause 3 record of every strobe that came
while it was busy. ``busy`` falls at the core edge at which that record is
written. A record is written when the sequencer takes it into its output
register, where it waits while the report queue is full (see Report stream),
so a sink that stops holds the job busy.

Report stream
=============

A record moves at a rising edge of ``core_clk`` at which ``report_valid`` and
``report_ready`` are both 1. Once ``report_valid`` is 1 it stays 1 with
``report_data`` unchanged until the record moves, a core reset excepted.
``report_ready`` may be 0 for any length of time. Records wait in the 128
places of the report queue and are not dropped. With the queue full, the
search waits before its next cell, so a sink that stops for long enough
delays the search.

With ``report_ready`` held at 1, a backlog drains at the rate of the queue's
port, which needs two accesses for each record. The first two records leave
on consecutive cycles and then two records every seven cycles, so a full
backlog of 129 records (a full queue and the output buffer) drains in 449
core cycles.

Record formats
--------------

The type is in bits [63:60]. Bits not listed are 0, and types 0, 3 and 7 to
15 do not occur.

.. list-table:: SYNC (type 1), written by the scrambling-code step
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [59:51]
     - ``i_code``, primary scrambling code 0 to 511
   * - [50:34]
     - ``T_sc``, frame offset in half-chips, 0 to 76,799
   * - [33:28]
     - ``g*``, code group of the decision used
   * - [27:24]
     - ``t*``, slot shift of the decision used
   * - [23:0]
     - best pair energy ``>> 7``, saturated

.. list-table:: CELL (type 2), one for each valid list entry
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [59:55]
     - list entry ``e``
   * - [54:38]
     - ``T``, frame offset of the strongest path in half-chips
   * - [37:22]
     - ``ecio``
   * - [21:6]
     - ``rscp_f``, filtered RSCP as ``{exponent[4:0], mantissa[10:0]}``
   * - [5:0]
     - gap sequence number

.. list-table:: GAP (type 4), written at the end of a capture
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [59:44]
     - stamp, serving-frame chip number of capture chip 0
   * - [43:23]
     - ``rssi_total``
   * - [22:17]
     - gap sequence number
   * - [16:0]
     - 0

.. list-table:: ERROR (type 5)
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [59:56]
     - cause: 1 lane reset or misalignment during a capture, 2 capture
       timeout, 3 overrun (gap strobe while busy), 4 dump overrun (internal,
       never expected)
   * - [55:50]
     - gap sequence number
   * - [49:0]
     - 0

.. list-table:: DONE (type 6), written at the end of a search
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [59:54]
     - gap sequence number
   * - [53:32]
     - 0
   * - [31:0]
     - search cycles, from the end of the capture to the writing of this
       record

The fields are defined in the specification (Measurements). Every record of
a gap carries that gap's sequence number. An overrun record carries the
number of the gap that was running, since the strobe it reports was not
accepted. A dump overrun does not stop the search.

Record order
------------

The records of one gap appear in this order:

1. GAP, at the end of the capture,
2. SYNC, when the scrambling-code step runs,
3. CELL, for each valid list entry in ascending entry order, when path search
   runs,
4. DONE, at the end of the search.

A short capture writes GAP alone. An abandoned capture writes one ERROR
record (cause 1 or 2) in place of this sequence, and nothing is searched.
Overrun records are written in strobe order, each as soon as the sequencer's
output register is free, except that a GAP or ERROR cause 1 or 2 record
waiting at the same time goes first, and DONE follows every overrun record
of its job except that of a strobe taken at the edge at which DONE is
written, which follows DONE.

AHB-Lite port
=============

The port is an AHB-Lite slave. It takes a transfer when ``hsel``,
``htrans[1]`` and ``hready`` are 1 at a rising edge of ``hclk``. Only word
transfers (``hsize`` = 3'b010) at word-aligned addresses are supported.
``hburst`` and ``hprot`` are ignored, and every beat of a burst is handled as
a single transfer. IDLE and BUSY get OKAY with no wait state.

An accepted transfer is carried into the core, performed in the register file
and answered. ``hreadyout`` is 0 from the first data-phase cycle until the
last cycle of the response. The number of wait states depends on the phase of
the two clocks. It is made up of the request passing a 3-stage synchronizer
into the core, the access (at most 16 core cycles, capture-window reads
included) and the acknowledge passing a 3-stage synchronizer back. A carried
transfer has at most 12 wait states at the rated clocks. Write data
is taken in the first data-phase cycle. ``hrdata`` is valid in the last
cycle of an OKAY read and unspecified otherwise.

An ERROR response takes two cycles, the first with ``hreadyout`` 0 and
``hresp`` 1, the second with ``hreadyout`` 1 and ``hresp`` 1. ERROR comes in
the first data-phase cycle, with no wait state, when

* ``hsize`` is not 3'b010 or ``haddr[1:0]`` is not 0,
* the address is not mapped (see Register map), holes inside a window
  included,
* the core is in reset, or not yet seen out of reset on two hclk edges since
  ``hresetn`` rose (``core_in_reset_h`` is 1, see First access after a
  reset).

ERROR comes after the wait states of a carried transfer when

* a read-only register other than ``STATUS``, or a window, is written,
* a ``CELL`` entry is written while ``STATUS.busy`` is 1,
* a ``CELL_PATH``, ``CAPTURE``, ``CG`` or ``ST`` word is read while
  ``STATUS.busy`` is 1.

Each ERROR of this second list sets ``STATUS.refused``, and those of the first
list do not. A write of ``STATUS`` is carried, gets OKAY after the wait states
of a carried transfer, and clears ``refused`` where data bit 6 is 1.

Apart from setting ``refused``, a rejected transfer has no effect. The host
sees one transfer at a time, so its own writes and reads of one register take
effect in bus order.

First access after a reset
--------------------------

``hresetn`` rises just after hclk edge H0, and H1, H2 and H3 are the hclk
edges that follow. ``core_rst_n`` rises at t0, and E1, E2 and E3 are the
first hclk edges after t0. Each row gives the outcome of a transfer whose
address phase is sampled at that edge, with no transfer before it. "ERROR at
once" is the two-cycle ERROR in the first data-phase cycle, without effect,
and "carried" a transfer performed in the register file and answered after
its wait states.

The hclk side takes the core as in reset after ``hresetn`` until it has seen
``core_rst_n`` high on two hclk edges (see Reset order in the
specification).

.. list-table:: After ``hresetn``
   :header-rows: 1
   :widths: 20 40 40

   * - address phase
     - core running
     - core in reset
   * - H1
     - ERROR at once
     - ERROR at once
   * - H2
     - ERROR at once
     - ERROR at once
   * - H3 and later
     - carried
     - ERROR at once before E3

.. list-table:: After ``core_rst_n``, with ``hresetn`` high
   :header-rows: 1
   :widths: 20 80

   * - address phase
     - outcome
   * - E1
     - ERROR at once
   * - E2
     - ERROR at once
   * - E3 and later
     - carried, from E4 when the first stage of the synchronizer takes
       ``core_rst_n`` late at E1

The ERRORs given at once leave ``STATUS.refused`` unchanged. Releases 1.0 to
1.3 answered differently after ``hresetn``, as given under Release 1.4 in
Tektite-SRCH releases.

Register map
============

Addresses are byte addresses, and every access is one word. Bits not listed
read 0 and ignore writes. A bit marked W1C is cleared by a write of 1 and
kept by a write of 0.

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 18 40

   * - address
     - name
     - access
     - reset value
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x5352_4348
     - "SRCH"
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - enables and settings
   * - 0x0008
     - ``STATUS``
     - RO, bit 6 W1C
     - 0x0000_0000
     - state of the block
   * - 0x000C
     - ``ST_STATE``
     - RO
     - 0x0000_0000
     - slot-timing exponent and peak
   * - 0x0010
     - ``CG_RESULT``
     - RO
     - 0x0000_0000
     - code-group decision
   * - 0x0014
     - ``SEARCH_CYCLES``
     - RO
     - 0x0000_0000
     - cycle count of the last search, as in its DONE record
   * - 0x0018
     - ``GAP_INFO``
     - RO
     - 0x0000_0000
     - stamp and gap sequence number
   * - 0x001C
     - ``RSSI``
     - RO
     - 0x0000_0000
     - ``[20:0]`` ``rssi_total`` of the last completed capture
   * - 0x0020 + 4N (N = 0 to 3)
     - ``LANE_STATUS`` N
     - RO
     - 0x0000_0000
     - lane N counters
   * - 0x0100 + 4e (e = 0 to 31)
     - ``CELL`` e
     - RW
     - undefined after power-up
     - cell-list entry
   * - 0x0200 + 4e (e = 0 to 31)
     - ``CELL_RSCP`` e
     - RO
     - undefined after power-up
     - filtered RSCP ``F`` of entry e
   * - 0x0300 + 32e + 4p (e = 0 to 31, p = 0 to 3)
     - ``CELL_PATH`` e, p
     - RO
     - undefined after power-up
     - path p of entry e, p = 0 the strongest
   * - 0x4000 + 4n (n = 0 to 3,071)
     - ``CAPTURE`` n
     - RO
     - undefined after power-up
     - capture word n
   * - 0x7000 + 4a (a = 0 to 239)
     - ``CG`` a
     - RO
     - undefined after power-up
     - code-group energy of slot ``a / 16`` (rounded down) and SSC
       ``(a mod 16) + 1``
   * - 0x8000 + 4w (w = 0 to 1,279)
     - ``ST`` w
     - RO
     - undefined after power-up
     - slot-timing mantissas of positions ``4w`` to ``4w + 3``

The mapped ranges are 0x0000 to 0x002C, 0x0100 to 0x017C, 0x0200 to 0x027C,
0x4000 to 0x6FFC, 0x7000 to 0x73BC and 0x8000 to 0x93FC, and in 0x0300 to
0x06EC the words whose address bit 4 is 0. Every other address in 0x0000 to
0xFFFF is unmapped. ``CELL_PATH``, ``CAPTURE``, ``CG`` and ``ST`` are the
windows.

.. list-table:: CTRL
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [0]
     - ``enable``
     - 1 accepts gap strobes
   * - [1]
     - ``st_en``
     - runs slot timing
   * - [2]
     - ``cg_en``
     - runs the code-group step and decision
   * - [3]
     - ``sc_en``
     - runs the scrambling-code step
   * - [4]
     - ``ps_en``
     - runs path search
   * - [12:8]
     - ``st_exp_init``
     - exponent that a restart loads
   * - [19:16]
     - ``cg_shift``
     - right shift of SSC energies before accumulation
   * - [20]
     - ``short_capture``
     - 1 captures 256 chips and runs no search
   * - [31]
     - ``restart``
     - write 1 to clear the accumulation state, reads 0

``CTRL`` reads back its fields as last written, and bit 31 and the bits not
listed as 0. ``enable``
acts on the next strobe. A capture and its search use the other fields as
they stood when the strobe was accepted, so a write during a capture or
search takes effect at the next gap. A restart sets ``st_clear`` for the next
ST step, loads ``st_exp`` from ``st_exp_init`` of the same write, clears
``st_halve``, ``cg_seen`` and the code-group decision, and keeps the last
``P*``. It acts at once unless a search is running, and otherwise when that
search ends. A core reset leaves the accumulation state as a restart with
``st_exp_init`` 0 does, except that no ``P*`` is known until the next ST
step.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [0]
     - ``busy``
     - a job runs, from the accepted strobe until its last record is
       written (see Gap strobes)
   * - [1]
     - ``capturing``
     - a capture is armed or storing
   * - [2]
     - ``searching``
     - from the end of a full capture until its DONE record is written
   * - [3]
     - ``locked``
     - deskew is locked
   * - [4]
     - ``number_valid``
     - the chip number is valid
   * - [5]
     - ``cg_valid``
     - a code-group decision has been made since the last restart
   * - [6]
     - ``refused``
     - sticky, the register file has answered a carried transfer with ERROR
       since the last clear
   * - [30:16]
     - ``cg_seen``
     - bit ``r`` set when slot ``r`` holds code-group energy

A write of ``STATUS`` clears ``refused`` when data bit 6 is 1 and leaves it
when bit 6 is 0, and the other bits ignore writes. The ERRORs that set
``refused`` are listed under AHB-Lite port. The flag changes at the core edge
at which the register file takes the transfer, so a ``STATUS`` read that
follows a refused transfer returns 1. A core reset clears it, and ``hresetn``
or a lane reset alone leaves it (see Resets).

.. list-table:: ST_STATE
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [4:0]
     - ``st_exp``
     - exponent for the next ST step
   * - [5]
     - ``st_halve``
     - the next ST step halves the stored mantissas
   * - [20:8]
     - ``peak_pos``
     - peak position ``P*`` of the last ST step, following the running peak
       while a step runs, 0 to 5,119
   * - [31:24]
     - ``peak_m``
     - peak mantissa of the last ST step, following the running peak while a
       step runs

.. list-table:: CG_RESULT
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [5:0]
     - ``g*``
     - code group
   * - [11:8]
     - ``t*``
     - slot shift, 0 to 14
   * - [28:16]
     - ``P*``
     - slot position in force at the decision
   * - [30]
     - ``all_seen``
     - all 15 bits of ``cg_seen`` are set
   * - [31]
     - ``valid``
     - a decision has been made since the last restart. A restart clears
       ``valid``, and ``g*``, ``t*`` and ``P*`` keep the last decision.

.. list-table:: GAP_INFO
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [15:0]
     - stamp
     - stamp of the last completed capture
   * - [21:16]
     - sequence
     - gap sequence number of the last completed capture, as in its GAP
       record

.. list-table:: LANE_STATUS N
   :header-rows: 1
   :widths: 12 22 66

   * - bits
     - field
     - meaning
   * - [5:0]
     - high-water mark
     - largest number of words seen behind the head register of lane N,
       0 to 32
   * - [6]
     - overflow
     - sticky, a word was dropped on lane N
   * - [15:8]
     - reserved count
     - reserved control symbols on lane N, saturating at 255
   * - [23:16]
     - misalignment count
     - deskew misalignments, the same in all four registers, saturating
   * - [31:24]
     - frame slip count
     - ALN chips whose number differed from the running count while the
       count was valid, the same in all four registers, saturating

Bits [6:0] and [15:8] are cleared by a reset of lane N or of the core, and
read 0 while the core sees lane N in reset. Bits [31:16] are cleared by a
core reset. A lock loss (a lane reset or a misalignment) makes the chip count
invalid, and the next ALN chip starts it afresh without counting a slip.

.. list-table:: CELL e
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [0]
     - ``valid``
     - the entry takes part in path search
   * - [9:1]
     - ``i_code``
     - primary scrambling code, 0 to 511
   * - [26:10]
     - ``T_e``
     - expected frame offset in half-chips, 0 to 76,799 (larger values are
       reserved)

A write to ``CELL`` e is accepted only while ``STATUS.busy`` is 0. It stores
bits [26:0] and clears the entry's paths, filtered RSCP and filter-valid
flag, so the next measurement of the entry starts a new filter. A read
returns the stored word.

The cell list is held in SRAM, which no reset clears and which is undefined
after power-up. A core reset can also cut short a list write, which clears
the entry's words one after the other, or the write-back of a measurement.
The host must therefore write all 32 entries (with ``valid`` 0 for unused
ones) after every core reset, before the next search with ``ps_en``.

``CELL_RSCP`` e reads ``F`` of entry e, which is 0 after a write of the entry
and is updated at each measurement. ``CAPTURE`` n reads chip word n of the
capture buffer. Words 0 to 2,815 hold the last full capture (0 to 255 after a
short capture, the rest keeping older contents), and words 2,816 to 3,071 are
not written by a capture.

.. list-table:: CELL_PATH e, p
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - [16:0]
     - ``T``
     - frame offset of the path in half-chips
   * - [31:17]
     - energy
     - pair energy of the path ``>> 16``

``CELL_PATH`` e, p reads path-state word ``8e + 1 + p``, the four strongest
paths of the entry's last measurement in descending order of energy. It reads
0 after an accepted write of ``CELL`` e until the entry's first path search.

``CG`` a reads the raw 32-bit code-group energy, as accumulated. A slot whose
``cg_seen`` bit is 0 reads its stored words, although the decision takes them
as 0. ``ST`` w holds the mantissa of position ``4w + l`` in bits
``[8l + 7:8l]`` (l = 0 to 3), as last written. Until the next slot-timing step
reads them, these are the mantissas before the halving that ``st_halve``
announces or the clear that a restart causes. ``CG`` and ``ST`` words that no
step has written since power-up are undefined.

Resets
======

Every reset must be held low for at least 1,042 ns (8 periods of the slowest
lane clock, 112 core cycles or 64 hclk cycles). Resets may be asserted at any
time and in any combination. ``core_rst_n`` and ``laneN_rst_n`` may be
released at any time. ``hresetn`` must be released synchronously to
``hclk``. No port accepts a transfer while the logic behind it is known to be
in reset, and the AHB port carries a transfer into the core only once it has
seen the core out of reset since ``hresetn`` rose.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - reset
     - effect of this reset alone
     - ports during and after it
   * - ``core_rst_n``
     - Clears all core logic: capture, search, registers, counters, the
       report queue and the core sides of the lane buffers and the bridge.
       Each lane clears the write side of its buffer, and the hclk side of
       the bridge clears its request. A search or capture in progress is
       lost, with no record. SRAM contents are kept, and the host writes the
       cell list again.
     - ``report_valid`` is 0 from assertion and the queue restarts empty.
       Gap strobes are ignored. Lane words are dropped until 2 to 3 lane
       cycles after release, and the deskew relocks at the next ALN. The
       frame timer is invalid until the next ``gap_frame``. Every AHB
       transfer gets ERROR at once while ``core_in_reset_h`` is 1, which
       lasts from 2 to 3 hclk edges after assertion until 2 to 3 hclk edges
       after release. A transfer waiting for its acknowledge when it rises
       ends with ERROR.
   * - ``laneN_rst_n``
     - Clears lane N's receiver and the core side of its buffer, and
       unlocks the deskew. A capture that is armed or storing ends with
       ERROR cause 1. A running search is not affected. Lane N's fields in
       ``LANE_STATUS`` read 0.
     - Lane N words are dropped from assertion until about 4 lane cycles
       after release. The deskew relocks at the next ALN on all four lanes.
       The other ports are not affected.
   * - ``hresetn``
     - Clears the hclk side of the AHB port (``hreadyout`` 1, ``hresp`` 0)
       and, through the hclk flop ``ahb_running`` and a synchronizer, the
       core side of the bridge. The core side leaves reset 2 to 3 core
       cycles after the first hclk edge that follows the rise of
       ``hresetn``. A register access that the core has already begun
       completes in the core, and its acknowledge is discarded.
     - No transfer is accepted while ``hresetn`` is 0. The hclk side starts
       out taking the core as in reset. With the core running, an address
       phase at the first or second hclk edge after release, H1 or H2, gets
       ERROR at once without effect, and the first carried address phase is
       at H3. With the core in reset, ERROR at once lasts until two hclk
       edges after ``core_rst_n`` rises (see First access after a reset).
   * - ``core_rst_n``, for ``STATUS.refused``
     - Clears the flag with the rest of the register file.
     - ``refused`` reads 0 after release until a transfer is refused.
   * - ``hresetn``, for ``STATUS.refused``
     - Keeps the flag, which is cleared by the core reset alone and not by
       the reset of the bridge's core side. A refused access that the core
       has already begun completes and sets the flag, although its ERROR is
       discarded.
     - ``refused`` reads as before the reset, or 1 after such an access.
   * - ``laneN_rst_n``, for ``STATUS.refused``
     - Keeps the flag.
     - ``refused`` reads as before the reset.

An access whose ERROR came from a core reset may still have been performed
before the reset. A ``CELL`` write performed in this way stays in the cell
list, since SRAM keeps its contents.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - both producers of report records in one cycle
     - The sequencer's record (GAP, ERROR or DONE) goes first, then the
       measurement unit's (SYNC or CELL). Each producer keeps its own order,
       and no record is dropped.
   * - ``gap_start`` while ``STATUS.busy`` is 1 (a capture armed or storing,
       a search, or records of the job waiting)
     - The strobe is ignored and the sequencer writes ERROR cause 3 with the
       number of the running gap, one record for each strobe. The capture or
       search goes on unchanged, and the job stays busy until the record is
       written. Up to 255 overrun records wait in the sequencer, and a
       strobe that comes while 255 wait is ignored with no record. Reaching
       that bound takes a report queue held full and strobes far closer
       together than gaps.
   * - ``gap_start`` while ``CTRL.enable`` is 0
     - Ignored, with no record, busy or not.
   * - ``gap_start`` and ``gap_frame`` in one cycle
     - Both act. The timer reloads and the capture is armed.
   * - ``gap_start`` before the first ``gap_frame``
     - The capture waits, busy, until a ``gap_frame`` has made the timer
       valid and the next ALN chip arrives. The timeout does not run out
       while chips arrive.
   * - ``gap_start`` while the deskew is unlocked
     - The capture ends with ERROR cause 2 unless the lanes lock before the
       capture timeout (see Capture writer in the specification). ALN comes
       only every 512 chips, much later than the timeout, so this is the
       usual outcome.
   * - ``gap_frame`` during a capture
     - The capture goes on and keeps its stamp. The timer reloads, and the
       next ALN chip takes its number from the new frame and counts a slip
       if the number changes.
   * - ``CELL`` write while ``STATUS.busy`` is 1
     - ERROR, and the entry is unchanged. ``STATUS.refused`` is set.
   * - ``CELL`` write close to an accepted ``gap_start``
     - The order is free. The write either completes with OKAY before busy
       rises, and the entry takes part in that gap's search, or gets ERROR.
   * - ``CELL`` or ``CELL_RSCP`` read during a search
     - OKAY. ``CELL_RSCP`` of the entry being measured returns ``F`` from
       before or after its update, in one piece. The order is free.
   * - ``CTRL`` write during a capture or search
     - OKAY, and stored at once. It takes effect at the next accepted
       strobe, and a restart in it acts at once during a capture and, during
       a search, when the search ends. A later write leaves a waiting
       restart and its ``st_exp_init`` unchanged, unless it is a restart too,
       which replaces the waiting one.
   * - ``CTRL`` write close to an accepted ``gap_start``
     - The order is free. The write applies to this gap or the next.
   * - ``CELL_PATH``, ``CAPTURE``, ``CG`` or ``ST`` read while
       ``STATUS.busy`` is 1
     - ERROR, and ``STATUS.refused`` is set.
   * - a refused transfer and a ``STATUS`` write that clears ``refused``
     - They do not meet. One transfer is in flight at a time, and the flag
       changes only at the core edge at which the register file takes a
       transfer.
   * - window read close to an accepted ``gap_start``
     - The order is free. The read either completes with OKAY and returns
       the word as it stood before the strobe, or gets ERROR.
   * - read of a register that changes in the same core cycle
     - The read returns the register as it stood before or after the change.
       The order is free.
   * - capture RAM, capture writer and sample bus
     - They do not meet. The capture writer owns the macros while capturing,
       and the search and host reads use them only while no capture runs.
   * - path-state RAM, sequencer and measurement unit
     - The sequencer owns the port and grants it to the measurement unit.
       Host writes to the list are accepted only while no search runs, so
       they cannot meet a measurement. Host reads share the port and return
       whole words.
   * - code-group RAM, energy unit and decision
     - They do not meet. The decision starts after the SSC step has ended and
       the energy unit is idle.
   * - report queue full
     - Producers wait and nothing is dropped. The search waits before its
       next cell, the job stays busy while its records wait, and a long
       stall can make the next strobe an overrun.
