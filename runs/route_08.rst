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

Part of the sign-off command ran on this database after signoff_09, beside
the CI trial of 0386880 (``signoff run signoff/tisza_ftj.toml --only
parasitics,slack,electrical,corners,clocks -j 4 --out
build/signoff/route08``)::

  PASS  electrical   19 of 19 items passed, 1121 s
  PASS  parasitics   3 of 3 items passed, 1124 s
  PASS  slack        63 of 63 items passed, 1128 s
  PASS  corners      14 of 14 items passed, 1128 s

The worst setup slack was 49.7 ps (func64 SS, ``u_up_rx/out_dlp_inverted``
to the parse's drop counts; signoff_09: 44.9 ps), 121.6 ps in func32 (the
trace chain's end at ``scan_out[14]``), and the worst hold 9.0 ps at FF
into a scan input in the jam engine (signoff_09: 8.6 ps). The clocks check
of that call had not ended when this record was written.

Not run on route_08: the rest of the whole sign-off command (power, static
drop, routing, DRC, LVS, crossings, the netlist and gate-level checks and
the constraint checks) and the mutant check outside CI.
