Hold delay cells for hold repair
================================

Most cells that hold repair inserts sit on the PIPE inputs, behind the
input ports and ahead of their first registers. The SDC gives those ports a
minimum delay of 0 from the mean clock arrival, so at FF every such path
must make up the hold time, the 5% OCV on about 260 ps of clock insertion and
the 10 ps of uncertainty out of its own cells. Up to route_04 the repair could
use only BUFx2 and BUFx4, because the flow bars every ``*xp*`` cell, and so
the kit's hold delay cells HB1xp67 to HB4xp67 as well.

Change
------

``flow/config.tcl`` names the four RVT hold delay cells, and
``flow/cts_repair.tcl`` and ``flow/route.tcl`` allow them only around
``repair_timing -hold``, so that setup repair and ``repair_design`` still
never choose them. Everything else stayed as in route_04: RTL 4bc2d41, the
same synthesis netlist and the same outline. We ran ``make final THREADS=8``
in a build folder of its own (4 min 43 s from the floorplan to GDS) and the
sign-off power check alone on its result (``--only power``).

Results
-------

================================= ================ ================
figure                            route_04         this run
================================= ================ ================
hold cells after the tree         5,126            2,318
hold cells, final                 7,426            4,041
area of the hold cells, final     674.7 um2        301.7 um2
instances before fill, final      198,887          195,425
cell area before fill, final      30,427.5 um2     30,007.3 um2
WNS at the tree, at global route  54.7, -21.7 ps   54.7, -16.5 ps
final WNS and hold (flow)         44.3, 7.2 ps     44.9, 8.8 ps
SLVT share (flow, final)          6.39%            8.46%
workload power (sign-off)         188.9 mW         186.6 mW
================================= ================ ================

Final hold cells of this run: 2,237 HB1xp67, 192 HB2xp67, 462 HB3xp67,
1,122 HB4xp67, 18 BUFx2 and 10 BUFx4. The power of route_04 is that of the
whole run signoff_06; the power of this run is from the power check alone on
its database (2,380 s, 6 of 6 items), with the same workload and activity
source.

The SLVT share rose by two points. Repair on global routes swapped more cells
to SLVT here (17,092 SLVT instances against 13,237 at that stage), which we
did not trace further. It stays far under the 32% cap.

We kept the change. The whole sign-off run of the next layout judges it; no
whole run was made on this trial database. A placement of the input
registers further from their ports, which would lengthen the paths without
cells, was not tried: the bands keep those registers at the edges for the
setup budgets of the PIPE ports.
