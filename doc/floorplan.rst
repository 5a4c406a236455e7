Floorplan
=========

Tisza-FTJ is one flat level with two data paths across it. Upstream runs from
the device PHY on the east edge to the host PHY on the west edge, downstream
the other way, and the trace bus crosses both from south to north. We
therefore lay the block out in vertical bands: the PIPE registers along the
two long edges, the trace stages along the short edges, and the ten register
file macros in two half rows in the middle, where the parser, tracker and jam
engine that read them are placed. The scripts are ``flow/floorplan.tcl`` and
the files that it sources, with their settings in ``flow/config.tcl``.

The outline is fixed. The other figures below come from run place_03
(``runs/place_03.rst``), which synthesized 151,076 cells at ``HOLD_DEPTH``
32, unless a row names another run.

Outline
-------

Up to run route_04 the core was sized from the synthesized cell and macro
area at the specification's starting utilization of 52%, in a rectangle 1.5
times as tall as it is wide, with the width rounded up to eight placement
sites (0.432 um) and the height to eight rows (2.16 um), the pitch on which
the macros and their M4 pins line up. At RTL freeze we fixed the outline
that route_04 sized this way, so that a later change of the cells moves the
utilization and not the outline, the pins or the power grid. The die adds a
1.08 um margin on each side and must stay within the 50,400 um2 of the
outline goal. ``flow/floorplan.tcl`` stops on a larger die, and the floorplan
check holds the placed die to these settings (``outline.fixed``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core, fixed (``core_width``, ``core_height``)
     - 181.440 x 272.160 um
   * - die
     - 183.600 x 274.320 um, 50,365.2 um2
   * - cells and macros at synthesis (route_04)
     - 25,620 um2, 51.9% of the core
   * - utilization after the scan swap and taps (route_04, route_05)
     - 56.55%
   * - utilization final (route_05, release 1.0, with the hold delay cells)
     - 60.77%

Cells by unit
-------------

The plan's first estimate of about 50,000 cells did not carry the 512-bit
data paths of the receive and transmit units. The first synthesis gave
about three times that at every hold depth of the accepted range, and the
specification's planned size is now 160,000 cells, corrected from that
synthesis. We set ``HOLD_DEPTH`` to 32 there, as the depth of the range
nearest the first estimate.

The counts below come from ``make unit-counts`` on RTL 4bc2d41, a synthesis
of its own that keeps every module, and the CRC trees and key framers with
their borders, so that each cell belongs to one unit. That synthesis gives
156,527 cells and 29,001 registers, against 160,294 cells and 28,956
registers from the flat synthesis of the flow, since fewer cells are shared
and merged across the borders. Rows that start with "of it" are part of the
unit above them. Each receive unit holds three CRC trees (low, middle and
tail), and the transmit unit two. The ten register file macros are not
counted.

================================= ========= =========== =========
unit                              registers other cells     total
================================= ========= =========== =========
receive unit, upstream                4,074      21,738    25,812
of it, CRC trees (three)                  0       6,677     6,677
receive unit of the snoop             4,074      21,738    25,812
of it, CRC trees (three)                  0       6,677     6,677
snoop, without its receive unit       1,861      10,817    12,678
parse with its early framer           4,758      21,534    26,292
of it, early framer                       0       2,826     2,826
tracker                               2,386       9,720    12,106
jam engine                            6,280      25,248    31,528
transmit unit                         1,345       9,767    11,112
of it, CRC trees (two)                    0       5,739     5,739
downstream and trace pipes            2,569          11     2,580
ring node and registers               1,617       5,697     7,314
clocking and top level                   37       1,256     1,293
block                                29,001     127,526   156,527
================================= ========= =========== =========

Taps are placed every 25 um with endcaps at the row ends (3,126 taps and
1,984 endcaps), and kept 1 um clear of each macro.

Bands
-----

The bands hold the registers whose paths leave the block, so that the PIPE
and trace budgets of 570 ps and 400 ps inside the block are not spent on
wire. Each band is an exclusive placement region, because the placer fences
a region against all other cells whatever its type. A band is therefore sized
to its own cells, at 45% utilization and at least 2.16 um deep, and rounded up
to two rows. The bands are sized after the scan swap, since scan flops are
larger than the flops that they replace.

.. list-table::
   :header-rows: 1

   * - band
     - contents
     - cells
     - depth (um)
   * - south
     - ``trc_in_*`` registers
     - 512
     - 2.70
   * - north
     - ``trc_out_*`` registers
     - 514
     - 2.70
   * - west
     - ``hrx_*`` and ``htx_*`` registers, ``u_up_tx``
     - 1,859
     - 7.56
   * - east
     - ``drx_*`` and ``dtx_*`` registers, ``u_up_rx`` syndromes
     - 1,077
     - 3.78

The west and east bands run between the south and north bands. Every port
that switches gets a buffer of its own at placement, and the buffer joins the
band of the register behind it. Hold buffers on the input ports follow after
the clock tree (about 5,400 at the first tree, since the inputs have no
minimum delay outside).

Macro rows
----------

Each row holds five macros of one size, listed east to west in the order in
which their stage uses them. The south row holds the fetch tags and the four
command table ways (``fakeregfile_128x64``, 8.36 x 33.6 um), centred at a
third of the core height. The north row holds the queue state and the four
held lanes (``fakeregfile_64x64``, 8.36 x 28.0 um), centred at two thirds.

The pins of these macros are all on the west edge in M4, so a macro is placed
R0 (pins west) or MY (pins east). From the west each row is an R0 macro, an
MY and an R0 macro back to back across a 2 um gap, and the same again, with a
9 um channel at every pin edge. A row is 72.8 um long and centred on the die,
which leaves 45 to 48 um of free rows between a row end and each long-edge
band. The south row lies at y 73.44 to 107.04 um and the north row at y
164.16 to 192.16 um, with the rate mux at the die centre (y 135 um) between
them.

Each R0 macro sits 0.024 um east of the 0.432 um grid. On the grid its pin
column lies right on an M5 track, and the router then reached the pins by
vias whose M4 ends broke the end-of-line rule against the macro's own M4
rails (881 markers at the R0 pin edges in the first routing run, none at the
MY edges, whose pins lie between tracks).

Channels
--------

Two of the three channels in a row are shared by a pair of facing pin edges.
A channel must hold up to five hold buffers on every macro input as well as
the pin nets. A 128x64 macro has 146 inputs, so a shared channel needs room
for 1,460 buffers of 0.073 um2 (BUFx2), or 106 um2 of its 302 um2 (35%). The
64x64 channel needs 105 um2 of 252 um2 (42%). The channels and a 1 um halo
round each macro are blocked at global placement, the channels softly, so
that logic is kept out until the hold buffers are placed.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - order
   * - west
     - ``hrx_data``, ``htx_data``, their valid and start-of-flit pins, and
       the clocking pins
     - M4, M6
     - by lane from the south, each receive byte beside its transmit byte
   * - east
     - ``drx_data``, ``dtx_data``, their valid and start-of-flit pins
     - M4, M6
     - as on the west edge
   * - south
     - ``trc_in_*``, ``trace_clk``, ``trace_rst_n``
     - M5, M7
     - bit i at the same x as ``trc_out_data[i]``, rising to the east
   * - north
     - ``trc_out_*``
     - M5, M7
     - as on the south edge
   * - south-west corner
     - ring pins on the west edge, scan pins on the south edge
     - as the edge
     - within 12 um of the corner

Lanes 0 to 3 fill the south half of a PIPE edge and lanes 4 to 7 the north
half, with a 6 um gap at the middle for the valid, start-of-flit and clocking
pins. The 512 pins of a half edge share 119 um, a pitch of 0.23 um that
alternates between the two layers. The trace bits 0 to 255 lie west of a 6 um
gap at the middle of the short edges and bits 256 to 511 and the valid bit
east of it, at pitches of 0.29 and 0.34 um.

Power grid
----------

M1 and M2 carry the rails and M5 and M6 the straps, one pair every 5.4 um.
M7, M8 and M9 have one VDD and one VSS strap every 10.8 um, and the block's
supply pins are the M9 straps. M8 and M9 carry no signals, so their straps are
1.92 um wide, just under the deck's largest width of 2 um. M7 stays a signal
layer with a narrow pair (0.544 um) in each pitch, which lands the vias from
M6 to M8 and feeds every point of the M6 straps from within 5.4 um. An M5 grid
over each macro, one pair every 2.16 um, joins its M4 rails to the core M6
straps.

The block draws about 188 mW at TT in the workload run (270 mA), and the drop
limit is 3% of 0.7 V, 21 mV, from the feed points to any cell or macro pin.
The feed points stand for a staggered bump array: a VDD bump every 43.2 um
in x and y, VSS bumps on the same array moved by half a pitch in both, and
each 16 um pad landing on one M9 strap of its net at five points.

The first grid had M7 pairs, M8 and M9 straps every 21.6 um, 1.6 um wide, so
each net's mesh had 5.4 ohms a square. It was fed at one point for each
bump, with each VSS point 3.2 um from a VDD point, and dropped 49 mV at the
north macro row (run signoff_01). The drop analysis showed the largest
currents in the M9 straps beside the feed points (16 mA in one segment) and
in the M7 pairs that fed the macro rows (6 mA). The mesh at 10.8 um with
1.92 um straps has 2.2 ohms a square for each net. With it and the pad feed
together, the drop fell to 19.3 mV on VDD and 18.3 mV on VSS (run route_03),
so the two changes were not measured apart. The extra M7 pairs take about
15% of the M7 tracks, and the routed layout kept no router marker.

Clock trees
-----------

The rate mux cells are fixed at the die centre from the floorplan on. The
tree builder then grows the core tree from the mux output, the trace tree
from the trace mux and the ring tree from its own mux, with SLVT buffers
(``BUFx12f``, ``BUFx8``, ``BUFx4f``), clock wires on M5 to M7 and the skew
bounded at 40 ps, half the budget. The register files' clock pins stay on the
core tree, and the builder balances them with the registers: the clock check
counts them among the sinks and finds them within the tree's skew. After the
tree, repair sees each mode at SS and FF as a scene of its own, and the port
budgets are read again from the tree's mean arrival.

The clock check (``make clock-check``) times each tree alone at SS on the
extracted layout, without derates, and counts the register and macro clock
pins behind the tree's root. Each rate of the core tree is timed in its own
mode, with the other rate's branch gate held off: ``pclk64`` and
``trace_clk`` in ``func64``, ``pclk32`` in ``func32``. Run route_09 gave:

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - earliest (ps)
     - insertion (ps)
     - skew (ps)
     - budget (ps)
   * - core, ``pclk64``
     - 28,445
     - 241.5
     - 271.7
     - 30.2
     - 350, 80
   * - core, ``pclk32``
     - 28,445
     - 244.2
     - 273.7
     - 29.4
     - 350, 80
   * - trace
     - 1,028
     - 206.3
     - 224.3
     - 18.0
     - 350, 80

Routing and fill
----------------

Signals route on M2 to M7 with a global-route adjustment of 0.25 on every
layer, and clocks on M5 to M7. Repair runs once more on the global routes,
before detailed routing. Fill of each threshold (fillers and decaps) follows
routing, and the database and DEF are written before extraction. In run
route_03, 387 global-route edges went over the adjusted capacity and none over
the real one, detailed routing left no marker, and utilization rose from
56.5% at the floorplan (after the scan swap and taps) to 61.4% at the end.
