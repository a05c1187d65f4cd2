2026-12-26-lane-link
====================

Block ``srch``, testbench runs of the lane link in the simulator, with the RTL of release 1.5 (commit a69cc5b) and
with the deskew that emits the zero chips of positions 510 and 511 (commit a371368 and its merge into this branch).
Each run used seed 1 unless given, 4 simulator threads and 9.3 ns of core period.

The fault
---------

The statement of work asks for four 4-bit lanes at 7.68 MHz +/-50 ppm, with a skip symbol at least every 1,024
words, and one chip word of two half-chip samples on two chains. Release 1.5's interface asked for two sample words
of every chip on every lane, ALN before the early sample of every chip whose serving-frame number is a multiple of
512, SKP at least once every 1,024 words and a link delay of 0 to 511 chips. Per 512 chips a lane then carries 1,024
samples, one ALN and at least one SKP, 1,026 words, in 1,024 word slots at the nominal clock and 1,024.05 at
+50 ppm. A PHY that keeps every rule falls back about one chip every 512 chips and leaves the delay range after
about seven frames, and every stamp is then 512 chips off. The bench of release 1.5 could not show it: its chip
source ran 1% slower than the serving chip rate, and every capture started a new stream 16 chips behind the frame
timer.

The link now sends no samples for chips 510 and 511 of each block, and the deskew emits a zero chip in their place.
Per 512 chips a lane carries ALN and 1,020 samples, 1,021 words, in 1,023.95 to 1,024.05 slots.

Runs on release 1.5's RTL
-------------------------

=====================================  ======  ==============================================================
run                                    result  first failures
=====================================  ======  ==============================================================
``+test=lane``                         fail    ``lane test gap 0: lane 0 frame slip count 1, expected 0``;
                                               20 mismatches, one slip for each ALN after a chip 509
``make lane-long`` on release 1.5      fail    ``long run capture 1: lane 0 frame slip count 2, expected 0``;
                                               1,217 BENCH FAIL lines in 58 s
``+test=lane_long +every_chip_sent``   fail    the link sends every chip's samples with all lanes at +50 ppm,
                                               as release 1.5's rules asked, from a delay of 496 chips:
                                               ``ALN chip 5632 left the deskew 6142.9 to 6144.5 chips after
                                               gap_frame, outside its block``, then ``stamp 7168, expected
                                               6656`` and a frame slip at capture 6, and the same at every
                                               later capture; lanes 1 and 3, which send SKP more often, lag
                                               lanes 0 and 2 further in every block, so that lane 0's
                                               high-water mark reaches 31 at capture 45 and the lane
                                               overflows from capture 46
=====================================  ======  ==============================================================

Runs on the deskew with zero chips
----------------------------------

=====================================  ======  ==============================================================
run                                    result  figures
=====================================  ======  ==============================================================
the 12 runs of the bench list and      pass    each in 1 to 18 s of wall time
``code_group``
``+test=lane``, seeds 1 to 8           pass    link skew 6.91 to 7.86 words, deepest fill 9 of 32
``+test=random_start``, seeds 1 to 7   pass
``make lane-long``                     pass    67 s; 304 captures over 311,749 chips of one stream (8.1
                                               frames), link delay of the ALN chips 501.2 to 502.9 chips
                                               from first to last, skew 6.77 words, fill 8 of 32
``+test=lane_long``, seed 2            pass    65 s; delay 500.8 to 503.0 chips, skew 6.60 words, fill 9
=====================================  ======  ==============================================================

The link delay that the long run reports runs from the serving start of an ALN chip to its leaving the deskew,
with the lanes' skew, the pin register and the buffer crossing in it, and it stayed within 2.2 chips over the
eight frames.

Sign-off's design and bench checks in Verilator
-----------------------------------------------

``signoff run signoff/srch.toml --only design,bench`` stops on the RTL of commit a371368: Verilator does not elaborate
the deskew assertion ``zero_chips_follow_position_509`` (``Unexpected 'not' in sequence expression context``, and with
the negation written as a comparison, ``Unsupported: Implication with sequence expression``). On a copy of the tree in
which the assertion takes the chip of two cycles earlier with ``$past(..., 2) |->``, the same command passed design
(14 of 14) and bench (21 of 21), with 63 s of runs (61 s in release 1.5's record) against the 40 s that the bench
entry of ``design.json`` gives. Commit 67146ac writes the assertion in that form.
