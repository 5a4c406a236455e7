Integration notes
=================

Tisza-FTJ is placed twice on the chip, once per x8 port, in line between the
host-side PHY on its west edge and the device-side PHY on its east edge. The
PHYs abut the block, and the analyzer's trace bus runs straight through it
from the capture block below to trace memory above. These notes give what
chip integration must provide and what it can rely on. Every figure names
the run or make target that gave it, on layout route_09 (RTL 435f23c), which
the sign-off run signoff_11 rebuilt from a clean checkout.

Outline and pins
----------------

The outline is fixed. The die is 183.6 x 274.32 um (the abstract's ``SIZE``). Every pin lies on the die edge, on M4 and M6 on the west and east
edges and on M5 and M7 on the south and north edges, and neighbouring pins
alternate between the two layers of their edge.

.. list-table:: Pins by edge (``make views``)
   :header-rows: 1

   * - edge
     - pins
     - layers
     - span along the edge (um)
   * - west
     - ring pins (20), then ``hrx_data`` and ``htx_data`` (1,024), with
       ``hrx_valid``, ``hrx_sof``, ``htx_valid``, ``htx_sof``, ``pclk64``,
       ``pclk32``, ``core_rst_n``, ``rate_sel`` and ``rate_ack`` in the
       middle gap
     - M4, M6
     - ring 0.78 to 11.73, PIPE 13.12 to 273.17, middle pins 134.94 to
       139.40
   * - east
     - ``drx_data`` and ``dtx_data`` (1,024), with ``drx_valid``,
       ``drx_sof``, ``dtx_valid`` and ``dtx_sof`` in the middle gap
     - M4, M6
     - PIPE 13.12 to 273.17, middle pins 135.28 to 139.02
   * - south
     - ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in`` and
       ``scan_out`` (35), then ``trc_in_data`` and ``trc_in_valid`` (513),
       with ``trace_clk`` and ``trace_rst_n`` in the middle gap
     - M5, M7
     - scan 0.68 to 11.82, trace 13.16 to 182.41
   * - north
     - ``trc_out_data`` and ``trc_out_valid`` (513)
     - M5, M7
     - 13.16 to 182.41

Positions are measured from the south-west corner, along y on the west and
east edges and along x on the south and north edges. On a PIPE edge the
pins run by lane from the south: each group of eight receive bits is
followed by the eight transmit bits of the same byte, so ``hrx_data[7:0]``
lies beside ``htx_data[7:0]``. Bit i of the trace bus has the same x on both
short edges, so every trace net can run straight north. ``tisza_ftj_pins.txt``
lists every pin with its edge, order, layer and position, and ``make views``
checks that the abstract agrees with it.

Power
-----

The supply pins are 17 VDD and 17 VSS straps on M9, 1.92 um wide and running
the height of the block, one of each every 10.8 um (VSS from x = 1.92 um,
VDD from x = 7.32 um). The block's own M8 straps run east to west under
them and stand in the abstract as obstructions. Signals use M1 to M7 only,
so the chip may route across the block on M8 and M9 where the grid leaves
room.

The block's static drop was judged with its supply fed at a staggered bump
array: a VDD bump every 43.2 um in x and y from (21.6, 21.6) um, VSS bumps
on the same array from (43.2, 43.2) um, and each 16 um pad landing on the
nearest M9 strap of its net at five points, 120 feed points a rail.
``scripts/power_sources.py`` writes these points from the floorplan, and
``make power-sources`` checks that the sign-off configuration holds them.

.. list-table:: Static drop (run signoff_11, limit 3% of 0.7 V = 21 mV)
   :header-rows: 1

   * - rail
     - block's drop
     - left for the chip
   * - VDD
     - 2.73% (19.1 mV)
     - 0.27% (1.9 mV)
   * - VSS
     - 2.62% (18.3 mV)
     - 0.38% (2.7 mV)

Because the drops of the levels add, the chip's grid from the bumps to the
block's feed points may take at most 0.27% of the supply on either rail,
about a tenth of the limit. The block's figure holds only if the chip feeds
the straps at least as densely as the array above. The drop takes each
register file as 2 mW, as the specification does, so it is an estimate.

Clocks
------

``pclk64`` (1.0 GHz) and ``pclk32`` (500 MHz) come from the same PHY PLL,
with ``pclk32`` rising on every other rising edge of ``pclk64``. Both must
run whenever the link is up, whichever rate is in use, because the rate mux
synchronizes each branch enable on its own clock. ``trace_clk`` (1.0 GHz)
is asynchronous to the core and feeds only the two trace stages,
``ring_clk`` (100 MHz) is asynchronous and feeds only the ring node, and
``scan_clk`` (100 MHz) is used only with ``scan_mode`` high.

The table gives the insertion from the clock pin to the registers and macro
clock pins of each tree, with the specification's driving cell
(``BUFx4_ASAP7_75t_R``) on the pin and without derates, each rate in its own
mode and each corner read alone (``make clock-insertion`` on route_09). The chip balances the PHYs'
and the trace neighbours' clocks against these figures. The port budgets
count from the mean arrival at the registers, which lies between the two
columns.

.. list-table:: Clock insertion (ps)
   :header-rows: 1

   * - clock
     - SS earliest
     - SS latest
     - TT earliest
     - TT latest
     - FF earliest
     - FF latest
   * - ``pclk64`` (core tree)
     - 241.5
     - 271.7
     - 184.6
     - 210.4
     - 154.6
     - 179.1
   * - ``pclk32`` (core tree)
     - 244.2
     - 273.7
     - 186.3
     - 211.5
     - 155.8
     - 179.8
   * - ``trace_clk``
     - 206.3
     - 224.3
     - 160.5
     - 175.0
     - 136.2
     - 149.2

The specification's budget is 350 ps of insertion and 80 ps of skew for
each tree. The insertion of the register files' clock pins rests on their
typical-only views at every corner.

Port timing
-----------

The PIPE ports take 40% of the period outside the block (400 ps at 64 GT/s,
800 ps at 32 GT/s), the trace inputs 550 ps and outputs 500 ps, and the ring
ports 4 ns, each counted from the mean clock arrival at the block's
registers. The minimum delay outside every port is 0 from that arrival,
because the PHYs and the trace neighbours abut the block and no minimum was
specified. Hold repair therefore put 3,019 of its 4,187 cells, buffers and
the kit's hold delay cells, in chains behind the input ports (``make
input-hold`` on route_09, chain delays at FF):

.. list-table:: Hold cells behind the input ports
   :header-rows: 1

   * - ports
     - cells
     - area (um2)
     - mean chain (ps)
     - longest chain (ps)
   * - ``hrx_data``
     - 1,063
     - 81.8
     - 50.4
     - 66.8
   * - ``drx_data``
     - 837
     - 69.1
     - 49.0
     - 67.3
   * - ``drx_sof``
     - 1
     - 0.1
     - 10.7
     - 10.7
   * - ``trc_in_data``
     - 1,095
     - 85.0
     - 54.4
     - 61.6
   * - ``scan_in``
     - 23
     - 1.9
     - 40.5
     - 55.7

If the chip can guarantee a minimum delay outside the PIPE receive ports,
hold repair needs that much less delay on each of them. A guaranteed 70 ps
at FF covers the longest chain, so all 1,900 cells (150.9 um2) on
``hrx_data`` and ``drx_data`` could go, and a smaller guarantee shortens
each chain by about its own value. These savings are estimated from the
chain delays, and no layout was repaired against a larger minimum.

Resets
------

The three resets are active low, and each acts on its own domain alone.
Each is asserted asynchronously and released through a two-flop
synchronizer in its domain, so the domain's clock must run for at least two
edges after release before the block leaves reset. No port accepts a
transfer while the logic behind it is in reset. ``core_rst_n`` must stay low
for at least 20 ns, and ``rate_sel`` must not change in the last 20 ns before
``core_rst_n`` rises, or the rate mux can cut a runt pulse into the core
clock.

.. list-table:: Ports during and after each reset
   :header-rows: 1

   * - reset
     - during reset
     - after release
   * - ``core_rst_n``
     - ``hrx`` and ``drx`` beats are dropped, ``htx`` and ``dtx`` are idle
       from the first core clock edge, ``rate_ack`` shows the running rate,
       ring requests are answered with an error
     - each direction starts at the next beat with ``sof`` set; the queue
       state is cleared in 64 core cycles, and ring requests get an error
       until the ring side has seen the reset notice, for the number of
       ``ring_clk`` cycles that the specification gives (register ring)
   * - ``trace_rst_n``
     - both trace stages are cleared and ``trc_out_valid`` is low from the
       first ``trace_clk`` edge
     - the first beat after the release has passed the synchronizer is
       passed normally
   * - ``ring_rst_n``
     - the node is idle and ``ring_out_valid`` is low from the first
       ``ring_clk`` edge; a request in flight is dropped without a response
     - the core side ends the handshake of the dropped request by itself

The netlist and four-state benches start traffic about 400 ns after the
release of ``core_rst_n``, which covers all of the above at either rate.

Rate switch
-----------

The PHYs and the exerciser must follow the handshake of the specification
(clocks and rate switch):

1. The exerciser changes ``rate_sel``, at any time outside the window
   before the end of a core reset that Resets gives.
2. Each PHY finishes the flit in progress, may start further flits for at
   most 8 cycles of its current clock, and then holds ``valid`` low.
3. The block waits until neither ``hrx_valid`` nor ``drx_valid`` has been
   high for 16 cycles and its pipeline is empty, then moves the core clock
   to the new branch.
4. ``rate_ack`` takes the new value once the core runs on the new clock.
   Each PHY samples ``rate_ack`` on its current clock, moves to the new
   clock when it sees ``rate_ack`` equal to ``rate_sel``, and launches its
   first beat on the next launch edge of the new clock. A PHY must never
   launch a beat on the old clock after it has seen the change.

Both PHY clocks must run throughout. While the core clock moves it stays
low for up to 7.5 ns (64 to 32 GT/s) or 3.0 ns (32 to 64 GT/s), and
``rate_ack`` follows ``rate_sel`` after 36.7 to 71.6 ns, depending on when
the last flit ends. These figures come from the netlist simulations of the
layout route_09, which switch each way at every beat phase of a running flit and
with idle links where one PHY starts a flit in cycle 0, 3 or 7 after the
change, at two phases of ``pclk32`` against ``pclk64``:

.. list-table:: Rate switch on the final netlist (layout route_09)
   :header-rows: 1

   * - run
     - cases
     - shortest core clock pulse, high and low (ps)
     - beats
   * - ``make rate-switch``, zero delay
     - 30 of 30 pass
     - 500 and 500 at the mux output and at a leaf
     - 1,008 each way, each out once and in order
   * - ``make rate-switch-sdf``, SS delays
     - 0 of 30 pass (pulses under 500 ps)
     - 526 and 474 at the mux output, 532 and 468 at a leaf
     - 1,008 each way, each out once and in order
   * - ``make rate-switch-sdf``, FF delays
     - 0 of 30 pass (pulses under 500 ps)
     - 513 and 487 at the mux output, 519 and 481 at a leaf
     - 1,008 each way, each out once and in order

With gate delays the core clock misses the specification's 500 ps. The
tree's unequal rise and fall delays give the steady 64 GT/s clock low
phases of 468 ps (SS) and 481 ps (FF) at a leaf, and no switch gives a
shorter pulse than the steady clock, so every case fails the pulse check
and no other check. The chip's clock budget must allow for that duty cycle.
In the runs with delays the PHYs
launch 100 ps after the core clock reaches the leaf, as the port budgets
assume, and no timing check of the cell models fails once the benches start
checking. Launched 100 ps after their own clock pin instead, the beats change
inside the input registers' capture window and the run fails.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 13 on
the core clock tree, 14 on the trace tree and 15 on the ring tree. With
``scan_mode`` high, ``scan_clk`` drives all three trees, and ``scan_en``
selects shift. ``scan_mode`` may change only while ``scan_clk`` is low. The
flops of the rate-mux branch control and the reset synchronizers are not in
the chains.

Hand-off views
--------------

``make views`` writes the block's views into ``build/views`` from the final
database, its SPEF and its GDS. It starts no stage of the flow, so ``make
final`` must have run first, and it refuses views of a database that is
rewritten while it runs.

============================== ==============================================
File                           Contents
============================== ==============================================
``tisza_ftj.gds``              Final layout, as ``make final`` wrote it
``tisza_ftj.lef``              Abstract: signal pins on M4 to M7 at the
                               edges, supply straps on M9, M1 to M7 closed
                               inside a 1 um band along the edges, M8 and M9
                               with the grid's own shapes
``tisza_ftj.v``                Final netlist, without fill, decap and tap
                               cells
``tisza_ftj.spef``             Parasitics extracted from the routed layout
``tisza_ftj_MODE.sdc``         Constraints of ``func64``, ``func32`` and
                               ``shift``, resolved by the timer
``tisza_ftj_RATE_CORNER.lib``  Timing model for ``func64`` or ``func32`` at
                               ``ss``, ``tt`` or ``ff``
``tisza_ftj_pins.txt``         Pins of each edge in order, south to north and
                               west to east, with layer and position
============================== ==============================================

The SDC files stand alone. They source no file of a tool, use no variable
or expression, and give each port budget against a named register clock pin
near the mean arrival (``-reference_pin``). The timer writes every driving
cell with the library of the first corner it loaded, so that name is taken
out and the files hold at any corner.

Each timing model is written in a session that has loaded only its own
corner's libraries, from its mode's SDC without the ``set_driving_cell``
lines. A session with SS and FF both loaded gave the FF model the SS minimum
period of the core clock, and a driving cell would be counted into every
arc, the clock ports' too. A model leaves out the port delays, loads and
derates of the constraints, and the exceptions with ``-to`` or
``-through``, which here are the bounds between clocks inside the block, so
the chip applies its own OCV to it.

``make views`` ends with these checks, each seen to fail in ``make
views-test`` on the case named:

.. list-table:: Checks of the views (make views beside run signoff_11, layout route_09)
   :header-rows: 1

   * - check
     - result
     - failing case
   * - every view exists and is not empty
     - 14 files
     - an empty file
   * - models made without driving cells
     - 6 of 6
     - the hand-off SDC, which has them
   * - clock-to-output of ``htx_data[0]`` and minimum period fall from SS
       to TT to FF
     - late fall 392.2, 286.2 and 229.9 ps at 64 GT/s
     - the SS model in place of the FF one
   * - each model's clock-to-output of eight outputs (PIPE, ``rate_ack``,
       trace, ring), early and late, against the final database at the same
       corner with the hand-off SDC and its drivers
     - 192 arcs, each within the tolerance of 1% or 2 ps
     - the FF model against the SS report
   * - the SDC files stand alone
     - 9,483, 9,483 and 9,484 resolved constraints
     - the block's own SDC
   * - the abstract's pins agree with the pin order in edge, layer,
       position and order
     - 3,144 signal pins
     - ``htx_data[0]`` and ``htx_data[1]`` traded
   * - each view loads in a session of its own (GDS in KLayout, the rest in
       the layout tool, SPEF and SDC over the hand-off netlist)
     - 12 of 12
     - each view cut in half

The models are compared with the database at the port's load plus the pin's
own capacitance, and with the SDC's global derate applied to the model. The
difference comes from table interpolation. The database report uses the
flow's extraction, which is the hand-off SPEF.

Estimates
---------

The ten register files have a typical Liberty view only, which every corner
reads. Figures that rest on it are estimates:

- the timing models' arcs and checks through the register files at every
  corner (the constraints derate the register files by 10%, which the
  models leave out, as they leave out every derate),
- the clock insertion to the register files' clock pins,
- the static drop, which takes each register file as 2 mW.
