Layout with the fixed outline and hold delay cells
==================================================

route_05 is the layout that the whole run signoff_07 judged. It was built by
``make signoff`` from a clean clone of commit 4e00533 with an empty build
folder (``make final`` at eight threads, 9 min 57 s from synthesis to GDS).
The RTL is 4bc2d41, as in route_04. Two settings changed since route_04:

* the outline is fixed at route_04's core of 181.440 x 272.160 um (die
  183.6 x 274.32 um, 50,365.2 um2), no longer sized from the synthesis;
* hold repair may use the kit's hold delay cells HB1xp67 to HB4xp67 (run
  hold_01).

Synthesis gave the netlist of route_04 again (160,304 cells, 28,956
registers, 7 ps to spare by its estimate), so the floorplan is that of
route_04, and the layout equals the trial of run hold_01.

=========================== ======== ======== ======== ========== ==========
stage                       WNS (ps) TNS (ps) hold     SLVT share instances
=========================== ======== ======== ======== ========== ==========
placement (func64 SS/FF)    79.0     0        -6.2     6.04%      190,537
clock tree and repair       54.7     0        10.0     6.36%      193,686
global route                -16.5    -16.5    1.2      6.36%      193,686
global route, repaired      28.3     0        10.1     8.75%      195,425
final, extracted            44.9     0        8.8      8.46%      411,167
=========================== ======== ======== ======== ========== ==========

The final row counts fill and decap cells; the layout figures check counts
188,757 instances without them, with an SLVT share of 9.06% and a final
utilization of 60.77% (61.62% on route_04). Global routing left 428 gcell
edges over the adjusted capacity after repair (377 on route_04), each by at
most three tracks, and detailed routing and the antenna check ended with no
marker.

The flow's three worst setup ends at SS were the syndrome to error location
path of the receive unit (44.9 ps) and two paths from the receive unit's
start-of-flit register into the parse's lookup key and drop state (45.3 and
47.9 ps); its worst hold end was the tracker's insert time into the way 0
register file at FF (8.8 ps, in every mode).

The project's own checks ran on this database in make signoff, beside the
sign-off run, each with its failing case: four-state reset, review cases and
their control, cycle table, the controls of the bench, feed points, scan shift
through all 16 chains, the rate switch at zero delay, the clock check, the
layout figures and the hand-off views. The checks that came with later
commits (the rate switch with SDF, the new view checks, clock insertion at
every corner and the PIPE input hold) ran on a copy of this database's final
files from commit d9afe08; their figures are in ``runs/signoff_07.rst``.
