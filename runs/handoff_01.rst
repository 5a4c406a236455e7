Rate switch with delays and hand-off checks on route_04
=======================================================

The rate switch had run only on the final netlist with zero-delay gates, and
the hand-off views were checked only for their existence and for
clock-to-output falling from SS to FF. We ran both on the routed database of
route_04 (RTL 4bc2d41), unchanged, with the make targets of this run's
commits, in a clean checkout that held only ``build/flow/6_final.*``.

Rate switch
-----------

The bench now also switches with both links idle, where one PHY starts a
single flit in cycle 0, 3 or 7 after it sees the change, and it measures
the shortest core clock pulse at the rate mux output and at the clock pin of
the rate select register. ``make rate-switch-sdf`` writes an SDF of the final
database at SS and at FF, each in a layout session with that corner's
Liberty and the SPEF, and runs the same cases with it annotated. The
simulator applied every SDF entry. With delays the PHYs launch 100 ps after
the core clock reaches the leaf (333 ps after the pin at SS, 250 ps at FF),
as the port budgets count from the mean arrival.

::

  steady 64 GT/s pulses: high and low 525 and 475 ps at the root, 531 and 469 ps at the leaf
  shortest core clock pulses: high and low 525 and 475 ps at the root, 531 and 469 ps at the leaf
  timing checks failed: 179 during the resets and settling, 0 later
  rate-switch-sdf: 60 passed, 0 failed

======================== ================== ===================================
figure                   before             after
======================== ================== ===================================
cases                    18, zero delay     30 at zero delay, 60 with SS and
                                            FF delays
shortest pulse           500 ps (mux out)   500 ps at zero delay; SS 475 ps
                                            low at the mux, 469 ps at the
                                            leaf; FF 486 and 481 ps
failing cases            gate without latch gate without latch (zero delay
                         (zero delay)       and SS), PHYs launching from
                                            their pin (SS, timing checks)
======================== ================== ===================================

The steady 64 GT/s clock already has low phases under 500 ps at the leaf
with delays, from the tree's unequal rise and fall, so the check with
delays holds each switch pulse to the steady clock's own width. No switch
pulse was shorter. The gate without latch gives a 394 ps high pulse at the
mux at SS in each switch back to 64 GT/s (10 ps at zero delay). The timing
checks during the resets are release and start-up events (the trace reset
synchronizer's removal check among them) and are counted, not judged.

A first try of the second failing case had no bound on the run, and the
simulation with an unknown core clock never ended. The bench now stops
itself after 10 us and counts that as a failure.

Hand-off views
--------------

The hand-off SDC files held ``set_driving_cell -library`` with the SS
library's name, and a header that listed the libraries of both corners, so
they could not be read at TT or FF alone. Both are now taken out, and the
timing views are made from these files without their driver lines, in place
of the block's own SDC read with a disabled ``set_driving_cell``. The new
checks gave:

::

  32 arcs within 1% or 2 ps of the database            (each of six views)
  tisza_ftj_func64.sdc: 9483 constraints, all resolved
  tisza_ftj.lef: 3144 signal pins as in tisza_ftj_pins.txt (1053 west, 1028 east, 550 south, 513 north)
  Loaded spef view tisza_ftj.spef: every driven net annotated (3994 open outputs)

The first database comparison differed by 19 ps on ``rate_ack``, because the
models index their tables by the whole output net, which includes the pin's
own capacitance (5.28 fF for ``rate_ack``). Read at the SDC load plus that
capacitance, the largest difference over all 192 arcs is 0.67 ps. The first
load check of the SPEF counted 3,994 open outputs (unused carry and read data
pins) as unannotated nets, and now counts only nets with a load.
``make views-test`` saw each new check fail on its case (12 of 12).

Unchecked and left alone
------------------------

- The database check uses the flow's extraction, which is the hand-off
  SPEF. Sign-off extracts with other via resistances. A single session held
  the SS view of ``func64`` against sign-off's own SS parasitics and found
  differences up to 3.7 ps, with one arc (3.23 ps against 3.21 ps allowed)
  just over the tolerance. That comparison is not a make target.
- The clock check reads ``pclk32`` in the ``func64`` constraints, so its
  ``pclk32`` line repeats the ``pclk64`` tree. ``make clock-insertion``
  reads each rate in its own mode.
- The block's SDC gives ``ring_*`` and ``scan_*`` a driving cell, which
  also matches the output ports ``ring_out_*`` and ``scan_out*``; the timer
  warns and ignores those.
- Scan shift still runs at zero delay only.
