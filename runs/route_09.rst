Layout of the six mends
=======================

route_09 is the first layout of RTL 435f23c, which mends the six faults of
``runs/bench_12.rst``. It was built with ``make final THREADS=8`` in a
worktree of commit 17331c2 with an empty build folder. The flow, its
settings and the fixed outline are those of route_05 to route_08. The whole
run signoff_10 rebuilt it from a clean clone at the same thread count, and
its synthesis netlist and its final netlist, DEF and SPEF are the same
files byte for byte.

Synthesis gave 162,732 cells with 29,606 registers (route_08: 163,911 and
29,595) and by its own estimate missed the clock by 88 ps (77 ps).
Placement and repair recovered it:

=========================== ======== ======== ======== ========== ==========
stage                       WNS (ps) TNS (ps) hold     SLVT share instances
=========================== ======== ======== ======== ========== ==========
placement (func64 SS/FF)    71.4     0        -5.7     8.39%      195,480
clock tree and repair       47.8     0        10.0     8.61%      199,161
global route, repaired      26.8     0        10.2     10.62%     200,432
final, extracted            42.0     0        9.3      10.05%     412,766
=========================== ======== ======== ======== ========== ==========

The final row counts fill and decap cells. Without them the layout figures
check counts 193,764 instances, an SLVT share of 10.99% (at most 32%) and a
final utilization of 62.26%. Global routing left 144 gcell edges over the
adjusted capacity after repair, each with free tracks, and detailed routing
and the antenna check ended with no marker. ``make final`` took 8 min 12 s.

Own checks on this database, at four threads, with their last lines::

  make equivalence          EQUIVALENT (placed netlist against the RTL, about a minute)
  make layout-figures       SLVT 10.99% (at most 32) pass, utilization 62.26%
  make clock-check          core tree 271.7 ps, skew 30.2 ps; trace_clk 224.3 ps, 18.0 ps (SS) pass
  make rate-switch          rate-switch: 30 passed, 0 failed (shortest pulses 500 ps)
  make rate-switch-sdf      rate-switch-sdf: 0 passed, 60 failed
  make rate-switch-sdf-test rate-switch-sdf-test: 2 passed, 0 failed
  make clock-insertion      pclk64 241.5 to 271.7 ps at SS, all pass
  make input-hold           3019 of 4187 hold cells are behind input ports

The rate switch with the layout's delays now holds every pulse to the
specification's 500 ps. The shortest pulses are the steady 64 GT/s clock's
own low phases, 474 ps at the mux output and 468 ps at a leaf at SS (487
and 481 ps at FF), so all 60 cases fail the pulse check and no other check.
The step stands in ``signoff/pending``. Its failing case runs the bypassed
gate with a 450 ps bar and finds exactly the pulse checks of every switch
back to 64 GT/s.

Not run on this worktree: the scan shift, the hand-off views, the feed
points and the floorplan checks, which the whole run signoff_10 runs on its
copy of the database.
