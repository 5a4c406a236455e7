Release run of release 1.0
==========================

signoff_08 is the release run of release 1.0, commit b76dca2 (RTL 4bc2d41,
the bench of ``runs/bench_07.rst``). It ran from a clean clone with an empty
build folder as ``make signoff THREADS=8 SIGNOFF_ARGS=--release``: the flow
to GDS, the whole sign-off command with the release bars, the project's own
checks on the same database and the hand-off views. ``make final`` took 345
s and rebuilt layout route_05 figure for figure (WNS 44.9 ps, TNS 0, hold
8.8 ps, 411,167 instances with fill). The sign-off command took 12,457 s (3
h 28 min), and the whole ``make signoff`` ran from 18:40 to 22:12. The
command's verdict line::

    SIGNOFF PASS tisza_ftj: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A release run compares its figures with ``runs/signoff.csv`` and cannot
write it, and the command refuses ``--release`` with ``--record`` in one
run. The record check passed 21 of 21 against the figures of signoff_06, so
the file was not renewed. An earlier start of this run with both options
stopped at that refusal after 2 s and was begun again from an empty build
folder.

Sign-off checks
---------------

The seconds are as the command printed them. Its checks start together and
wait for cores and memory, so the long ones include waiting.

=========== ======= ======================================================= ========
check       verdict items and figures                                       time (s)
=========== ======= ======================================================= ========
lock        PASS    2 of 2                                                  0
size        PASS    2 of 2; 159,762 logic cells (160,294 synthesized),      34
                    28,956 registers
placement   PASS    4 of 4; die 183.6 x 274.32 um (50,365.2 um2),           67
                    utilization 60.77%
structure   PASS    6 of 6                                                  75
design      PASS    14 of 14                                                117
grid        PASS    7 of 7                                                  121
equiv       PASS    6 of 6 (scan_en = 0; the 16 scan outputs not compared)  1976
crossings   PASS    12 of 12; 138 crossings                                 2013
lvs         PASS    7 of 7 (metal traced; no device deck for the kit)       2838
coverage    PASS    3 of 3; lines 99.90%, branches 99.71%                   4200
bench       PASS    19 of 19 (twelve runs)                                  4422
parasitics  PASS    3 of 3                                                  4894
electrical  PASS    19 of 19                                                4895
slack       PASS    63 of 63; worst setup 56.9 ps (func64 SS), hold 7.8 ps  4901
                    (FF, every mode)
corners     PASS    14 of 14                                                4901
power       PASS    6 of 6; 186.6 mW in the workload (75.1 mW in the        6488
                    register files, by their views)
macros      PASS    11 of 11                                                8305
drc         PASS    3 of 3; 0 violations in 107 of the die's 532 windows    8594
ir          PASS    2 of 2; worst 2.63% (18.4 mV)                           8661
gatesim     PASS    24 of 24                                                8687
rtl         PASS    7 of 7                                                  8824
mutants     PASS    2 of 2; 29 of 30 (96.7%), 19 of 20 in control (95%)     9053
routing     PASS    6 of 6; 0 router violations, 1.82 m of wire, 2,124,003  10604
                    vias
exceptions  PASS    3 of 3; 22 exceptions over 446 endpoints                12311
constrained PASS    26 of 26; 209,603 timed endpoints                       12312
clocks      PASS    27 of 27; latency 302.8 ps (scan_clk, shift SS), skew   12312
                    17.3 ps, port skew 9.9 ps, clock slew 30.2 ps
sdc         PASS    36 of 36                                                12352
goals       PASS    6 of 6; line rates 100% both ways, 4 matches a flit,    0
                    latency 14 and 3 cycles
faults      PASS    12 of 12                                                10
record      PASS    21 of 21 against ``runs/signoff.csv``                   0
frozen      N/A     the configuration freezes nothing
rebuilt     N/A     no view is listed
antenna     N/A     the kit has no antenna rules
levels      N/A     no macro is a hardened block
=========== ======= ======================================================= ========

The surviving mutants are 25 and 98, as in signoff_06 (see the README). The
power and the static drop take each register file from its Liberty and the
configuration's figure, and timing through the register files rests on
their typical-only views, so those figures are estimates.

Worst paths
-----------

From the endpoint slacks of the command's timing audits
(``scripts/worst_paths.py build/signoff/tisza_ftj/timing``), in ps. The
five worst hold paths are the same in func64, func32 and shift:

============ ============================================================================== ====== =====
mode, check  worst five (start to end)                                                      corner slack
============ ============================================================================== ====== =====
func64 setup ``u_up_rx/out_sof`` to ``u_up_parse/lookup_key[15]``                           SS     56.9
             ``u_up_rx/out_sof`` to ``u_up_parse/drops_held[0][0][3][1]``                   SS     58.1
             ``u_up_rx/error_location[15]`` to ``u_up_rx/check_difference[12]``             SS     59.9
             ``u_up_rx/out_sof`` to ``u_up_parse/pending[0][13]``                           SS     60.6
             ``u_dn_snoop/u_rx/syndrome_sum[17]`` to ``u_dn_snoop/u_rx/error_location[20]`` SS     60.8
func32 setup ``u_trace_pipe/north_data_inverted[8]`` to ``scan_out[14]``                    SS     148.8
             ``trc_in_data[508]`` to ``u_trace_pipe/south_data[508]``                       SS     152.9
             ``trc_in_data[5]`` to ``u_trace_pipe/south_data[5]``                           SS     153.5
             ``trc_in_data[433]`` to ``u_trace_pipe/south_data[433]``                       SS     157.1
             ``trc_in_data[495]`` to ``u_trace_pipe/south_data[495]``                       SS     157.2
shift setup  ``u_clocking/u_rate_control/select32`` to ``u_branch64/u_select/stage1``       SS     784.7
             ``u_clocking/u_rate_control/select32`` to ``u_branch32/u_select/stage1``       SS     786.1
             ``u_clocking/u_branch64/u_reset/stage2`` to ``u_branch64/enable``              SS     795.2
             ``u_clocking/u_branch64/u_rate_sel/stage1`` to ``stage2``                      SS     795.7
             ``core_rst_n`` to ``u_clocking/u_core_reset/stage2`` (SETN)                    SS     823.6
hold         ``u_dn_snoop/u_rx/buffer_stored[1958]`` to ``buffer_stored[2470]``             FF     7.8
             ``u_up_track/insert_stage_time[29]`` to ``u_way0/u_macro/wdata_in[51]``        FF     7.9
             ``u_up_track/insert_stage_time[17]`` to ``u_way0/u_macro/wdata_in[39]``        FF     8.1
             ``u_up_track/insert_stage_key[10]`` to ``u_way0/u_macro/wdata_in[10]``         FF     8.4
             ``u_up_track/insert_stage_time[23]`` to ``u_way0/u_macro/wdata_in[45]``        FF     8.7
============ ============================================================================== ====== =====

What limits them:

- func64 setup: the upstream receive unit's start-of-flit register fans out
  to the parse's key framing and lookup queue across the upper band, and
  the FEC error location of both receive units is a deep XOR and compare
  tree. These are the paths that the flow also reports worst.
- func32 setup: the core paths have twice the period, so the trace paths
  lead. Their budgets (550 ps in, 500 ps out of the 1 ns ``trace_clk``
  period) leave about 150 ps, and ``scan_out[14]`` is the trace chain's end,
  timed against ``trace_clk`` with 40% outside.
- shift setup: only the clock control and reset synchronizers run on the
  core clocks there, at their full period.
- hold: the same paths in every mode, at FF. The snoop's receive buffer
  moves a stored beat to the next stage with no logic between the registers,
  and the tracker's insert stage drives the register file's write data,
  whose hold check comes from the typical-only view. Hold repair left 7.8
  ps on them.

Own checks
----------

The steps of ``make signoff`` beside the sign-off command, on the same
database (``build/signoff_steps``), in seconds:

=================================================== ====== ==============================
step and its failing case                           time   result
=================================================== ====== ==============================
four-state, four-state-test                         1, 1   74 of 74; test passes
review-cases                                        2      3 of 4, listed miss
                                                           (``review_pack``, E4)
review-cases-control                                5      pass
cycle-table, cycle-table-test                       1, 1   pass, pass
bench-dlp-, bench-desync-, bench-replay-control     4, 2,  pass
                                                    3
bench-rules-control                                 14     16 of 16
power-sources, power-sources-test                   1, 0   240 feed points; test passes
scan-shift, scan-shift-test                         111,   16 of 16 chains; test passes
                                                    69
rate-switch, rate-switch-test                       11, 16 30 of 30; test passes
rate-switch-sdf, rate-switch-sdf-test               45, 48 60 of 60; test passes
clock-check, clock-check-test                       7, 6   pass; test passes
layout-figures, layout-figures-test                 1, 2   pass; test passes
views, views-test                                   90, 10 pass; 12 of 12
=================================================== ====== ==============================

``run_steps.sh`` ended with ``25 passed, 0 failed`` and ``listed misses:
review-cases``. The rate switch, each way at every beat phase of a running
flit and with idle links where a PHY starts a flit in cycle 0, 3 or 7,
gave these shortest core clock pulses, and every one of the 504 beats each
way left exactly once and in order in every run::

  zero delay: high and low 500 and 500 ps at the root, 500 and 500 ps at the leaf
  SS delays:  high and low 527 and 473 ps at the root, 533 and 467 ps at the leaf
  FF delays:  high and low 514 and 486 ps at the root, 519 and 481 ps at the leaf

With delays these are the pulses of the steady 64 GT/s clock, whose low
phase at a leaf is below 500 ps from the tree's unequal rise and fall (see
the README). The clock check gave 259.7 ps insertion and 29.3 ps skew for the
core tree and 221.4 ps and 15.3 ps for ``trace_clk`` at SS, and the layout
figures 188,757 instances, an SLVT share of 9.06% and a final utilization of
60.77%. ``make clock-insertion`` and ``make input-hold`` ran on the same
database after the steps (``doc/integration.rst``).

Memory
------

The command's own process grew to 24.3 GB by 19:30, and its idle memory was
paged out to a 32 GB swap area (``scripts/pageout.py``, run by a watch loop
outside make when the process held over 20 GB and less than 16 GB was free),
and once more by hand at 19:46. The three SS timing audits then started at
20:07, 20:10 and 20:14 and ran side by side. The trial builds of
``runs/bench_08.rst`` and of layout route_06 ran beside the run; one of the
latter's steps was stopped by a memory guard when less than 3 GB was free.
Paging changes no result.

Not judged here: the testbench change of ``runs/bench_08.rst`` (made after
b76dca2) and the fix of review finding E4, which is not in the released RTL.
