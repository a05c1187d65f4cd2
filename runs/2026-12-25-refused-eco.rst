2026-12-25-refused-eco
======================

The change of revision 1.3 (``eco/refused/eco.tcl``) was built on the rebuilt release 1.2 database in seven layouts
of the gate list, each made by the ECO script and read with the layout tool's own timing and, for the last ones, with
sign-off's ``electrical``, ``frozen`` and ``goals``. The runs used 8 threads in scratch folders and then the make flow
at 4 threads, which gave the same routes. This record gives what each layout showed and the change that followed.

Held nets
---------

The first layout reconnected the spares, destroyed the wires of the 24 changed nets and ran the global and detailed
router on the whole database. The router closed the route in under two seconds but rewired 90 other nets to make
way, some of them on met4, so the masks above met3 changed too. Marking every other net dont_touch gave the same 90
nets. With every other net marked special for the route, and cleared afterwards, the router takes their wiring as
fixed and rewires nothing else: the next layouts changed exactly the nets of the gate list. Where the router still
leaves a violation or finds no way into a taken pin, the script frees the held nets at that place that have no wire
above met3 and routes again; no clock net is freed.

Spare pins and slew
-------------------

==========  =====================================  =============  ============================================
layout      spares                                 nets rerouted  what it showed
==========  =====================================  =============  ============================================
1           12 in g35, g68, g39                    26             setup -1.413 ns (the flag went g35 to g68 and
                                                                   back); the clear was decoded wrongly (a21oi)
2           13, decode in g68                      49             g68's nand2 to a21oi columns lie under met4
                                                                   vias; 24 held nets freed
3           12, decode in g35                      25             sign-off electrical: 29 pins over 1.0 ns at
                                                                   ss, up to 2.03 ns, and 3 over capacitance
6           16, decode in g35, flag in g39         25             the same taps feeding one cell each: still
                                                                   1.04 to 1.38 ns
9 to 13     19 to 21, decode in g66                38 to 41       buffered address bits in place of the
                                                                   release's weak decode; 1.03 to 1.14 ns left
14 (final)  21 in g66, g35, g39                    41             sign-off electrical and frozen pass
==========  =====================================  =============  ============================================

Sign-off's slew report of layout 3 named the cause: the register file's decode cells are weak (the address-low
decode is a ``nor4_2``, the idle request a ``nand2_1`` with ten loads, reg_error_q's old next state an
``o2bb2ai_1``), and the nearest spare group lies 60 to 90 um away, where the router's detours make the new branches
100 to 190 um long:

.. code-block:: text

   spare_g39_nor2_0/A                      1.000000    2.029365   -1.029365 (VIOLATED)
   _080666_/Y                              1.000000    2.029074   -1.029074 (VIOLATED)
   _128618_/Y                              1.000000    2.014874   -1.014873 (VIOLATED)
   remap22126/Y                            1.000000    1.561279   -0.561279 (VIOLATED)
   _080666_/Y                             93.393997  130.390396  -36.996399 (VIOLATED)

A probe with one pin of the spare straight below each net gave 0.93 ns on the idle request and 0.89 ns on the old
next state, against 0.49 and 0.35 ns in the release. The final gate list therefore gives each weak net one pin of
the nearest spare, builds the STATUS decode in spare_g66 from buffered address bits (bits 10 and 15 from ``buf_2``
and ``clkbuf_4`` copies, bit 9 inverted) and the release's own partial decode of bits 11 to 14, adds bits 8 to 6 in
spare_g35, and sends only strong outputs (``nand2_2``, ``inv_2``, ``mux2_2``) on the long ways. The address bits 9,
10 and 15 are each carried upright by a net with met4 wiring, which the script does not take. The decode of bits 11
to 14 ends 0.991 ns at ss on sign-off's parasitics, the closest of all, and the second index-2 net 0.984 ns.

Layout 14 on sign-off's parasitics, slew at ss of each net of the release that the change taps:

=======================  ==========  ===========
net                      driver      slew (ns)
=======================  ==========  ===========
bits 11 to 14 decode     nand2_1     0.991
index 2, east            nand2_1     0.984
old next state           o2bb2ai_1   0.911
idle request             nand2_1     0.804
index 2, west            inv_2       0.635
bit 10                   buf_2       0.785
bit 15                   clkbuf_4    0.712
bits 8 to 6 decode       or3_1       0.523
bit 9, inverted          inv_1       0.343
=======================  ==========  ===========

Equivalence
-----------

Sign-off's ``equiv`` and ``rtl`` paired the spare flip-flop with the RTL register through the output net, which the
script names ``u_gap_seq.refused``, and proved the first edited netlist with the flag behind the register file's
clock gate in the RTL (equiv 211 s, rtl 404 s). The project's equivalence checker did not: it paired the registers
but found different clocks, since the spare is clocked every cycle. The RTL patch now puts the flag on the free
clock in a block of its own, with the refused requests decoded beside the register file's branches. The checker then
stopped at the pairing itself, since it takes no guess, and its script now names the used spare flip-flop in its
copy of the routed netlist after the synthesized register that drives the same net. Both proofs pass on the final
layout (layout, register by register, 4 s; routed netlist against the patched RTL, 21 s).

Frozen layers
-------------

``[frozen] layers`` lists the layers that must stay as in the start. With mcon to met3 listed, the first sign-off
failed each of them, as expected of the layers that change. With li1, via3, met4, via4 and met5 listed, li1 failed
on the 20 new pin vias, since each ``L1M1_PR`` brings its li1 pad. The configuration now keeps via3, met4, via4 and
met5, and says why li1 changes. A KLayout comparison of the merged li1 layer of the release and this layout in the
region of the change (x 2280 to 2530 um, y 90 to 260 um) found no difference, while mcon differed in 66 polygons:
the pads lie on the cells' own li1 pins. This comparison was run once by hand and is not a check of the project.

Findings
--------

- A bench written for the revision found that the AHB bridge of every release answers queued transfers out of
  order when ``hresetn`` is released first and ``core_rst_n`` rises 1 to 6 ns after the first address phase. It is
  kept as ``make bridge-reset-order`` and listed in ``signoff/pending``; the RTL is frozen.
- The bench runs about 68 s in all, against the 40 s that gate simulation and mutants are meant to take; release 1.2
  took 68 to 90 s on the same machine.
