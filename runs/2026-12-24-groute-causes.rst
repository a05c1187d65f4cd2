2026-12-24-groute-causes
========================

Both global routes of commit e77f6ad overflowed the adjusted capacity: the first placement's (``make groute``) by 4
tracks on 4 gcell edges, and the routing stage's by 25 tracks on 25 edges, one track each, every edge with free
tracks left. Detailed routing was clean in both cases. Trials ran in scratch worktrees with build folders of their
own, each through the first global route and then through routing and finishing. Setup is the finishing stage's
own figure for func at ss_100C_1v60.

Map before
----------

Edges over the adjusted capacity, from the router's congestion reports (gcells of 6.9 um). The unit named is the one
whose cells fill most of a 27.6 um window around the edge, read from the clock-tree database.

=============  ======  =========================  ==============  =======================================
Route          Edges   Where (x, y in um)         Window fill     Units and nets
=============  ======  =========================  ==============  =======================================
placement      4       2401, 228                  0.43            gap sequencer
placement              2394 and 2415, 407         0.23            mouth of the PS to RQ control channel
placement              718, 166                   0.77            correlator cluster 5
routing stage  22 H    x 2150 to 2660, y 145-305  0.23 to 0.59    energy, sequencer, measurement, lanes
routing stage          x 700 to 1610, y 186-297   0.50 to 0.77    correlator clusters 4 and 5
routing stage  3 V     2249, 255 and 2408-2415,   0.23 to 0.52    PS to RQ channel mouth
                       407
=============  ======  =========================  ==============  =======================================

The mean cell fill of the south band is 0.73, and every overflowing edge but two lay in a window that was emptier.
The placement route put all its overflow on met1 (horizontal) and met2 (vertical), the two layers with room kept
for pin access, while met3 was 39% used. Of the 334 nets on the routing stage's edges, 191 were made by timing repair
(inverter pairs that carry signals 300 to 650 um between the energy unit and sequencer at x = 2070 to 2200 um and
the measurement unit and lanes at x = 2500 to 2720 um). 167 of the 230 port buffers stood more than 10 um from
their pins along the south edge, 68 of them more than 50 um and the lane-0 clock mux 445 um, so their wires ran
along the pin edge.

Attempts
--------

Three fixes, each at one cause, were tried and judged at global route.

=====  ================================================  =====  =========  ==========  ========  ======
Trial  Change (RTL)                                      Place  Routing    DR passes   Setup     DRC
=====  ================================================  =====  =========  ==========  ========  ======
base   met1 0.45, met2 0.35 (becabfa)                    4      26 to 25   6           +0.469    0
A      met1 0.35, met2 0.25 in placement and routing     2      2 to 1     6           +0.547    0
B      as A, with capture in the repairs                 2      3 to 2     6           +0.562    0
C      met1 0.30, met2 0.25                              1      0          6           +0.352    0
D      as B, placer's routability target 0.7 for 0.8     0      2 to 1     6           +0.387    0
E      as C and D                                        1      0          6           +0.075    0
F      as E (present RTL)                                2      3 to 1     6           +0.242    0
G      as B, port buffers above their pins (present)     2      4 to 1     6           +0.451    0
H      as C, port buffers above their pins (present)     0      4 to 3     6           +0.688    0
I      as H, test ports' buffers left free               1      3 to 1     6           +0.448    0
K      as I, test clock's port buffer a clkbuf_8         0      3 to 1     6           +0.612    0
=====  ================================================  =====  =========  ==========  ========  ======

The reservation of 0.45 and 0.35 was sized for the densest rows. The edges that overflowed lay in rows that cells
filled to half or less, and the detailed router needed the same six passes (2,949 to 3,145 markers at the first) with
0.30 and 0.25, so the smaller reservation costs no pin access. The placer's routability target spread the cells
further but cost setup (trials D to F), so it stays at 0.8. The port buffers now stand in the first row right above
their pins, and are fixed there (``flow/place.tcl``); the clock muxes go to their pins when the trees are built, as
before. Trial H failed sign-off's slew limit at two clock-mux selects, because the test_mode buffer held at its
pin drove the selects of every root from there, and it put the test clock 0.02 ns past the core insertion limit.
The test ports (test_mode, scan_en and scan_clk) are therefore left free (trial I), and the test clock's port buffer
is a clkbuf_8 (trial K), since repair treats scan_clk as data in the functional constraints and left the smallest
buffer on it.

Map after
---------

Trial K is the flow at commit 70f1612. The first placement's global route ends with no overflow (``make groute``).
The routing stage's route, after the tree, ends with 3 edges one track over the adjusted capacity and, after the
repairs on global routes, with 1, which has free tracks, and detailed routing leaves no marker. A separate first
global route of the same clock-tree database put its edges here:

=============  ======  ==============================  ==================================================
Route          Edges   Where (x, y in um)              Nets
=============  ======  ==============================  ==================================================
placement      0       -                               -
routing stage  1       x = 1401 to 1414, y = 241-283;  dump and pass tags of correlator clusters 2 and 3 on
                       1704, 317 before repair         their way east to the dump collector at x = 1500-1830
=============  ======  ==============================  ==================================================

The last edges carry the dump buses of the western correlator clusters, which cross the south band from west to east
to the collector beside the energy unit, with the clock and hold buffers that the tree stage added. The routing
stage's overflow stays in signoff/pending with this figure and cause after the three attempts above. Not tried: a
change of the dump path's structure or of the floorplan, which is frozen.
