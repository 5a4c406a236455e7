Whole run on the fix of E4
==========================

signoff_09 is the whole sign-off run on commit b2e24c5: RTL f052dd1 with
the fix of review finding E4, and the snoop's early feed input tied low
(finding E4.12, the same netlist). It ran in a clean clone with an empty
build folder as ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: the flow
to GDS, the whole sign-off command, the project's own checks on the same
database and the hand-off views. ``make final`` took 450 s and built layout
route_07, which repeats route_06 figure for figure (flow WNS 38.1 ps, TNS 0,
hold 8.7 ps, 412,469 instances with fill). The sign-off command took 10,794
s (3 h 0 min), and the whole ``make signoff`` 3 h 7 min, from 00:25 to
03:33. The command's verdict line::

    SIGNOFF PASS tisza_ftj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

With ``--record`` the command writes its 19 recorded figures into
``runs/signoff.csv`` instead of comparing them, so the record check stands
as not applicable. The file was renewed from this run.

Sign-off checks
---------------

The seconds are as the command printed them. Its checks start together and
wait for cores and memory, so the long ones include waiting.

=========== ======= ======================================================= ========
check       verdict items and figures                                       time (s)
=========== ======= ======================================================= ========
lock        PASS    2 of 2                                                  0
size        PASS    2 of 2; 160,582 logic cells (161,083 synthesized),      43
                    29,595 registers
placement   PASS    4 of 4; die 183.6 x 274.32 um (50,365.2 um2),           70
                    utilization 61.85%
design      PASS    14 of 14                                                70
structure   PASS    6 of 6                                                  79
grid        PASS    7 of 7                                                  102
crossings   PASS    12 of 12; 138 crossings                                 222
equiv       PASS    6 of 6 (scan_en = 0; the 16 scan outputs not compared)  340
coverage    PASS    3 of 3; lines 99.90%, branches 99.74%                   949
bench       PASS    19 of 19 (twelve runs)                                  1018
gatesim     PASS    24 of 24                                                1253
lvs         PASS    7 of 7 (metal traced; no device deck for the kit)       1303
drc         PASS    3 of 3; 0 violations in 107 of the die's 532 windows    1783
macros      PASS    11 of 11                                                1787
rtl         PASS    7 of 7                                                  2020
power       PASS    6 of 6; 189.4 mW in the workload (75.1 mW in the        2036
                    register files, by their views)
mutants     PASS    2 of 2; 29 of 30 (96.7%), 19 of 20 in control (95%)     2090
parasitics  PASS    3 of 3                                                  2118
electrical  PASS    19 of 19                                                2118
slack       PASS    63 of 63; worst setup 44.9 ps (func64 SS), hold 8.6 ps  2123
                    (FF, every mode)
corners     PASS    14 of 14                                                2123
ir          PASS    2 of 2; worst 2.73% (19.1 mV)                           2223
routing     PASS    6 of 6; 0 router violations, 1.87 m of wire, 2,199,860  9366
                    vias
exceptions  PASS    3 of 3; 22 exceptions over 446 endpoints                10714
constrained PASS    26 of 26; 214,076 timed endpoints                       10715
clocks      PASS    27 of 27; latency 307.8 ps, skew 22.0 ps, port skew     10715
                    13.9 ps, clock slew 36.6 ps
sdc         PASS    36 of 36                                                10718
goals       PASS    6 of 6; line rates 100% both ways, 4 matches a flit,    0
                    latency 14 and 3 cycles
faults      PASS    13 of 13                                                11
record      N/A     19 figures written to ``runs/signoff.csv``              0
frozen      N/A     the configuration freezes nothing
rebuilt     N/A     no view is listed
antenna     N/A     the kit has no antenna rules
levels      N/A     no macro is a hardened block
=========== ======= ======================================================= ========

The surviving mutants are 25 and 98, as in signoff_06 and signoff_08 (see
the README); mutants 22 and 91 were proved equivalent. The power and the
static drop take each register file from its Liberty and the configuration's
figure, and timing through the register files rests on their typical-only
views, so those figures are estimates.

Worst paths
-----------

From the endpoint slacks of the command's timing audits
(``scripts/worst_paths.py build/signoff/tisza_ftj/timing``), in ps. The
five worst hold paths are the same in func64, func32 and shift:

============ ================================================================================ ====== =====
mode, check  worst five (start to end)                                                        corner slack
============ ================================================================================ ====== =====
func64 setup ``u_up_rx/out_sof`` to ``u_up_parse/drops_held[0][0][1][0]``                     SS     44.9
             ``u_dn_snoop/expected[1]`` to ``u_dn_snoop/run_carry[4]``                        SS     51.5
             ``u_dn_snoop/expected[1]`` to ``u_dn_snoop/commit_carry[4]``                     SS     52.2
             ``u_dn_snoop/expected[1]`` to ``u_dn_snoop/run_carry[8]``                        SS     52.7
             ``u_up_rx/out_sof`` to ``u_up_parse/drops_held[0][0][3][0]``                     SS     53.0
func32 setup ``u_trace_pipe/north_data_inverted[2]`` to ``scan_out[14]``                      SS     119.8
             ``trc_in_data[505]`` to ``u_trace_pipe/south_data[505]``                         SS     122.7
             ``trc_in_data[432]`` to ``u_trace_pipe/south_data[432]``                         SS     124.6
             ``trc_in_data[504]`` to ``u_trace_pipe/south_data[504]``                         SS     125.3
             ``trc_in_data[507]`` to ``u_trace_pipe/south_data[507]``                         SS     125.3
shift setup  ``u_clocking/u_rate_control/select32`` to ``u_branch32/u_select/stage1``         SS     721.9
             ``u_clocking/u_rate_control/select32`` to ``u_branch64/u_select/stage1``         SS     723.6
             ``u_clocking/u_branch32/enable`` to ``u_rate_control/u_running32/stage1``        SS     786.9
             ``u_clocking/u_branch64/u_reset/stage2`` to ``u_branch64/enable``                SS     796.3
             ``u_clocking/u_rate_control/select32`` to ``u_branch32/u_select/stage1``         TT     816.5
hold         ``u_up_rx/out_fix_inverted[103]`` to ``u_up_rx/buffer_stored[998]`` (SI)         FF     8.6
             ``u_up_jam/reorder_release[8]`` to ``u_up_jam/overdue_setting[8]`` (SI)          FF     9.7
             ``u_up_jam/reorder_release[3]`` to ``u_up_jam/reorder_release[1]`` (SI)          FF     10.0
             ``u_up_rx/out_fix_inverted[100]`` to ``u_up_parse/beat_raw[100]`` (SI)           FF     10.5
             ``u_regs/cq_base[57]`` to ``u_up_rx/buffer_stored[2364]`` (SI)                   FF     10.6
============ ================================================================================ ====== =====

What limits them:

- func64 setup: the upstream receive unit's start-of-flit register fans out
  to the parse's lookup queue and drop counts, which the fix of E4 widened
  from six to eight requests (synthesis estimated it 76 ps short; placement
  and repair recovered it). The snoop's sequence check feeds its boundary
  carry through a 10-bit compare.
- func32 setup: the core paths have twice the period, so the trace paths
  lead, as in signoff_08. Their budgets leave about 120 ps, and
  ``scan_out[14]`` is the trace chain's end, timed against ``trace_clk``.
- shift setup: only the clock control and reset synchronizers run on the
  core clocks there, at their full period.
- hold: the same paths in every mode, at FF, all into scan inputs (SI) of
  neighbouring flops in a chain, which are stitched by location with no
  logic between. Hold repair left 8.6 ps on them.

Own checks
----------

The steps of ``make signoff`` beside the sign-off command, on the same
database (``build/signoff_steps``), in seconds. ``run_steps.sh`` ended with
``27 passed, 0 failed`` and no listed miss:

=================================================== ============ ==============================
step and its failing case                           time         result
=================================================== ============ ==============================
four-state, four-state-test                         1, 0         74 of 74; test passes
review-cases, review-cases-control                  4, 6         5 of 5; control passes
cycle-table, cycle-table-test                       1, 1         pass, pass
bench-dlp-, bench-desync-, bench-feed-,             4, 3, 2, 3   pass
bench-replay-control
bench-rules-control                                 17           16 of 16
power-sources, power-sources-test                   1, 0         240 feed points; test passes
scan-shift, scan-shift-test                         87, 76       16 of 16 chains; test passes
rate-switch, rate-switch-test                       15, 16       30 of 30; test passes
rate-switch-sdf, rate-switch-sdf-test               55, 66       60 of 60; test passes
clock-check, clock-check-test                       12, 7        pass; test passes
layout-figures, layout-figures-test                 2, 2         pass; test passes
views, views-test                                   93, 11       pass; 12 of 12
=================================================== ============ ==============================

The rate switch, each way at every beat phase of a running flit and with
idle links, gave these shortest core clock pulses, and every one of the 504
beats each way left exactly once and in order in every run::

  zero delay: high and low 500 and 500 ps at the root, 500 and 500 ps at the leaf
  SS delays:  high and low 526 and 474 ps at the root, 533 and 467 ps at the leaf
  FF delays:  high and low 514 and 486 ps at the root, 519 and 481 ps at the leaf

The clock check gave 280.8 ps insertion and 37.9 ps skew for the core tree
and 229.0 ps and 17.4 ps for ``trace_clk`` at SS (budget 350 ps and 80 ps),
and the layout figures 192,503 instances, an SLVT share of 10.33% and a
final utilization of 61.85%. The pictures ``runs/final.png`` and
``runs/placed.png`` are of this database.

Memory
------

The watch loop of signoff_08 (``scripts/pageout.py``) paged the command's
idle memory out twice: at 00:42, when its process held 22.4 GB and 15.2 GB
were available (15.1 GB resident after), and at 00:58, at 27.0 GB and 10.6 GB
available (0.4 GB resident after, 14.7 GB available). It was not paged
again. The CI trial of b2e24c5, the
bench work of bench_10 and bench_11 and the trial layout route_08 ran
beside it. Paging changes no result.

Not judged here: the fix of the replay insertions (0753446, after
b2e24c5), whose run ``replay_slot`` fails on this RTL, and the hand-off
views' clock-insertion and input-hold figures of ``doc/integration.rst``,
which stay those of signoff_08.
