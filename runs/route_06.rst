Layout of the fix of review finding E4
======================================

route_06 is the first layout of RTL f052dd1, which fixes review finding E4
(``runs/bench_09.rst``). It was built with ``make final THREADS=4`` in a
clean worktree with an empty build folder, from the RTL and flow files of
commit 73ef40a, beside the release run signoff_08. The flow, its settings
and the fixed outline are those of route_05. The placement step ran once.
Its first clock tree step was stopped by a memory guard while signoff_08
held most of the machine, and ``make final`` was started again, so the clock
tree and later steps ran from the saved placement.
The run was made on commit 180bd35, which became 73ef40a when the fix was
rebased onto the release records, and the two hold the same RTL and scripts.

Synthesis gave 161,093 cells with 29,595 registers (route_05: 160,304 and
28,956), and by its own estimate missed the clock by 76 ps, where route_05's
estimate met it with 7 ps to spare. Its latest path runs from the receive
unit's start-of-flit register into the parse's pending lookups, the path
that the fix widened from six to eight requests. Placement and repair
recovered it:

=========================== ======== ======== ======== ========== ==========
stage                       WNS (ps) TNS (ps) hold     SLVT share instances
=========================== ======== ======== ======== ========== ==========
placement (func64 SS/FF)    78.9     0        -6.3     7.68%      193,296
clock tree and repair       46.9     0        10.1     7.87%      196,796
global route, repaired      26.6     0        10.1     9.98%      199,171
final, extracted            38.1     0        8.7      9.55%      412,469
=========================== ======== ======== ======== ========== ==========

The final row counts fill and decap cells. Without them the layout figures
check counts 192,503 instances, an SLVT share of 10.33% (at most 32%) and a
final utilization of 61.85% (route_05: 188,757, 9.06% and 60.77%). Global
routing left 511 gcell edges over the adjusted capacity after repair, each
with free tracks, and detailed routing and the antenna check ended with no
marker.

The project's own checks ran on this database with ``scripts/run_steps.sh``
at four threads, and each passed: the four-state reset check, the review
cases (4 of 4), their control, the cycle table check and its failing case,
``make bench-feed-control``, the scan shift through all 16 chains and its
failing case, the rate switch at zero delay (30 of 30) and with the SDF at
SS and FF (60 of 60) with their failing cases, the clock check, the layout
figures and the hand-off views with their failing cases. The clock check gave
280.8 ps insertion and 37.9 ps skew for the core tree and 229.0 ps and 17.4
ps for ``trace_clk`` at SS (budget 350 ps and 80 ps; route_05: 259.7 and
29.3 ps, 221.4 and 15.3 ps). With delays the shortest core clock pulses in
the rate switch were those of the steady clock, as on route_05 (467 ps low at
a leaf at SS, 481 ps at FF).

Not run on route_06: the whole sign-off command. Its timing at every corner
with the sign-off derates, its power, static drop and routing checks, and
the release bars are the next whole run.
