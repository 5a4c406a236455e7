Layout of the fix of the replay insertions
==========================================

route_08 is the first layout of RTL 0753446, which reads a held insertion
of a clean replay only once its beat has arrived (``runs/bench_11.rst``).
It was built with ``make final THREADS=4`` in a worktree of commit 7dc376d
with an empty build folder, beside the whole sign-off run signoff_09. The
flow, its settings and the fixed outline are those of route_05 and route_06.

Synthesis gave 163,911 cells with 29,595 registers (route_06: 161,093 and
29,595) and by its own estimate missed the clock by 77 ps (76 ps), on the
same path from the receive unit's start-of-flit register into the parse's
pending lookups. Placement and repair recovered it:

=========================== ======== ======== ======== ========== ==========
stage                       WNS (ps) TNS (ps) hold     SLVT share instances
=========================== ======== ======== ======== ========== ==========
placement (func64 SS/FF)    78.8     0        -6.1     7.88%      194,363
clock tree and repair       32.5     0        10.0     7.21%      197,625
global route, repaired      28.7     0        10.2     9.21%      199,350
final, extracted            39.4     0        9.1      8.65%      410,772
=========================== ======== ======== ======== ========== ==========

The final row counts fill and decap cells. Without them the layout figures
check counts 192,682 instances, an SLVT share of 9.53% (at most 32%) and a
final utilization of 61.88%. Global routing left 357 gcell edges over the
adjusted capacity after repair, each with free tracks, and detailed routing
and the antenna check ended with no marker. ``make final`` took 8 min 29 s.

The project's own layout checks ran on this database with
``scripts/run_steps.sh`` at four threads, and all 14 passed: feed points,
layout figures, clock check, rate switch at zero delay (30 of 30) and with
the SDF at SS and FF (60 of 60), the scan shift through all 16 chains and
the hand-off views, each with its failing case. The clock check gave 277.1
ps insertion and 32.6 ps skew for the core tree and 224.5 ps and 19.1 ps for
``trace_clk`` at SS (budget 350 ps and 80 ps). With delays the shortest
core clock pulses in the rate switch were those of the steady clock, 474 ps
low at the root and 470 ps at a leaf at SS. The equivalence proof of the
placed netlist passed in 36 s.

Not run on route_08: the whole sign-off command, with its timing at every
corner under the sign-off derates, power, static drop, routing, DRC and LVS
checks and the mutant check.
