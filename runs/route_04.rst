Layout of the mended early key framing
======================================

The design review of the early key framing found that one corrected byte
could leave up to 17 gapless flits unchangeable (E1), that a crossing CQ
write could be looked up through a flit without payload (E2), and that a
correction ahead of a crossing header made the next flit untrusted (E3). The
bench cases ``review_desync``, ``review_dlp`` and ``review_tail`` failed on
the frozen RTL. Commit 4bc2d41 took the fixes of run e1_fix_01 into the RTL,
with these findings as the reason, and we rebuilt the layout from it with the
flow, constraints and grid of route_03 (``make final``, 8 threads, in a build
folder of its own, 10 minutes from synthesis to GDS).

Synthesis gave 160,304 cells and 28,956 registers (158,928 and 28,893 on
RTL 0427b7a), with an estimated 7 ps to spare at 1 GHz.

=========================== ======== ======== ======== ========== ==========
stage                       WNS (ps) TNS (ps) hold     SLVT share instances
=========================== ======== ======== ======== ========== ==========
placement (func64 SS/FF)    79.0     0        -6.2     6.04%      190,537
clock tree and repair       54.7     0        9.7      6.26%      196,494
global route                -21.7    -23.4    -5.8     6.26%      196,494
global route, repaired      27.7     0        10.1     6.66%      198,887
final, extracted            44.3     0        7.2      6.89%      192,219
=========================== ======== ======== ======== ========== ==========

The final SLVT share and instance count are the layout figures' (without
fill, decap and taps). The congestion report lists 377 gcell edges over the
adjusted capacity after repair, and detailed routing and the antenna check
ended with no marker.

=============================== ============== ==============
figure                          route_03       route_04
=============================== ============== ==============
cells at synthesis              158,928        160,304
final WNS, hold (flow)          54.6, 9.6 ps   44.3, 7.2 ps
core clock insertion, skew      270.2, 37.7 ps 259.7, 29.9 ps
trace clock insertion, skew     221.6, 18.8 ps 221.1, 15.8 ps
utilization at sizing           51.8%          51.9%
utilization at the floorplan    56.5%          56.55%
utilization final               61.4%          61.62%
SLVT share                      8.12%          6.89%
clock-to-output, SS/TT/FF       385.3/284.6/   380.5/278.8/
(pclk64 to htx_data[0])         229.5 ps       224.0 ps
=============================== ============== ==============

The project's own checks ran on this layout, each with its failing case
seen to fail: scan shift through all 16 chains (2,368 shift cycles), the
rate switch on the final netlist (18 of 18 cases, shortest core clock pulse
500 ps), the clock check, the layout figures, the feed points (240 on M9, as
in the sign-off configuration) and the hand-off views. On the RTL the
four-state check (74 of 74), the cycle table check and the DLP control of
the testbench passed, and the review cases gave 3 of 4 (``review_pack``, E4,
still fails).

The sign-off checks that ran on this layout are in run signoff_05. No whole
sign-off run was made on it.
