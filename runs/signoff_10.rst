Release run on the six mends, stopped
=====================================

signoff_10 is the whole sign-off run on commit 2e02ccc (RTL 435f23c, the
six mends of ``runs/bench_12.rst``). It ran in a clean clone with an empty
build folder as ``make signoff THREADS=8 SIGNOFF_ARGS=--release``.
``make final`` took 683 s and built layout route_09, the same files as the
worktree build of ``runs/route_09.rst`` (flow WNS 42.0 ps, TNS 0, hold
9.3 ps). The sign-off command started at 04:42 and had given 25 verdicts
when it was stopped at 07:56, after 3 h 14 min, so that the work could land
within the session. It gave no verdict line and wrote no report, so this
run signs nothing off.

The command's three timing audits at SS (one for each mode), which feed the
exceptions, constrained and sdc checks, were still running after 2 h 19 min
each: the func64 audit had reached 1,205 of its 3,135 ports in the
port-by-port pass, and the shift audit 219. The routing check had judged
five of its six strips by 05:37 and started no more, and the clocks, goals,
faults and record checks had not reported. The Makefile's note on
SIGNOFF_JOBS says that each mode's audit holds a worker for every corner,
so we take it that these checks waited for workers; we did not confirm it.
In signoff_09 the same audits ended after 2 h 59 min of
the command. We did not find why they ran slower here.

Sign-off checks
---------------

The verdicts that the command printed, with its seconds (its checks start
together and wait for cores and memory)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 72 s
  PASS  design       14 of 14 items passed, 78 s
  PASS  placement    4 of 4 items passed, 137 s
  PASS  structure    6 of 6 items passed, 170 s
  PASS  grid         7 of 7 items passed, 174 s
  PASS  crossings    12 of 12 items passed, 430 s
  PASS  equiv        6 of 6 items passed, 752 s
  PASS  bench        19 of 19 items passed, 1439 s
  PASS  coverage     3 of 3 items passed, 1599 s
  PASS  gatesim      24 of 24 items passed, 2053 s
  PASS  macros       11 of 11 items passed, 2094 s
  PASS  power        6 of 6 items passed, 2405 s
  PASS  lvs          7 of 7 items passed, 2725 s
  PASS  drc          3 of 3 items passed, 2795 s
  PASS  ir           2 of 2 items passed, 2941 s
  PASS  parasitics   3 of 3 items passed, 3376 s
  PASS  electrical   19 of 19 items passed, 3377 s
  PASS  slack        63 of 63 items passed, 3389 s
  PASS  corners      14 of 14 items passed, 3389 s
  PASS  mutants      2 of 2 items passed, 3551 s
  PASS  rtl          7 of 7 items passed, 3726 s

Not judged by this run: routing, exceptions, constrained, clocks, sdc,
goals, faults, record and levels. A later call on the worktree copy of the
same database (``signoff run signoff/tisza_ftj.toml --only routing,clocks
-j 4 --out build/signoff/rc10``) gave::

  PASS  routing      6 of 6 items passed, 2015 s

Its clocks check was still in its timing audits at SS when the work
landed, so clocks stays unjudged. The sdc, constrained and
exceptions checks passed in the early run on the placed layout of the CI
trial of 2e02ccc (36 of 36, 26 of 26 with about 214,150 timed endpoints, 3 of 3
with 22 exceptions over 446 endpoints), and the faults check passed 25 of
25 on the RTL of 435f23c (``runs/bench_12.rst``); neither stands in for the
release run.

Figures read from the checks' own outputs: the static drop is 2.73% (19.1
mV) on VDD and 2.62% (18.3 mV) on VSS, and the workload power is 190 mW,
with the register files as their Liberty and the configuration state them,
so both are estimates. The mutant check caught 29 of 30 and 18 of 20 in
control. The survivors are 25 and 98, as before, and 91 (control), which
starts the reset loop of the hold entries' state at 1, so that entry 0
keeps its state across a core reset. No listed run held a completion in
entry 0 at a core reset. The run ``reset_hold`` (commit 2a7e6be, after this
run) does, and the fault ``reset_skips_entry`` plants that mutant; see the
README.

Worst paths
-----------

From the endpoint slacks of the finished timing runs
(``scripts/worst_paths.py build/signoff/tisza_ftj/timing``), in ps:

============ ================================================================================ ====== =====
mode, check  worst three (start to end)                                                       corner slack
============ ================================================================================ ====== =====
func64 setup ``u_dn_snoop/u_rx/error_correct[1]`` to ``u_dn_snoop/u_rx/check_difference[10]`` SS     51.0
             ``u_up_rx/error_location[6]`` to ``u_up_rx/check_difference[63]``                SS     60.9
             ``u_up_parse/expected[2]`` to ``u_up_parse/pending[4][35]``                      SS     63.6
func32 setup ``u_trace_pipe/north_data_inverted[3]`` to ``scan_out[14]``                      SS     96.2
             ``trc_in_data[12]`` to ``u_trace_pipe/south_data[12]``                           SS     146.0
             ``trc_in_data[4]`` to ``u_trace_pipe/south_data[4]``                             SS     148.3
shift setup  ``u_clocking/u_rate_control/select32`` to ``u_branch64/u_select/stage1``         SS     774.3
             ``u_clocking/u_rate_control/select32`` to ``u_branch32/u_select/stage1``         SS     778.1
             ``core_rst_n`` to ``u_clocking/u_core_reset/stage2`` (set)                       SS     790.3
hold         ``u_up_jam/stage_data[2][177]`` to ``u_up_jam/stage_data[3][247]`` (SI)          FF     9.5
             ``u_up_jam/entry_due[4]`` to ``u_up_jam/entry_head[4]`` (SI)                     FF     9.5
             ``u_dn_snoop/u_rx/rx_data[383]`` to ``u_dn_snoop/u_rx/rx_data[416]`` (SI)        FF     9.5
============ ================================================================================ ====== =====

The worst func64 path moved from the upstream parse's lookup queue
(signoff_09, 44.9 ps) to the snoop's receive unit, whose CRC check did not
change. The hold paths are the same in every mode, into scan inputs (SI) of
neighbouring flops.

Own checks
----------

The steps of ``make signoff`` beside the command, on the same database
(``build/signoff_steps``), in seconds. All 25 ended before the stop: 24
passed and one is the listed miss.

=================================================== ============ ==============================
step and its failing case                           time         result
=================================================== ============ ==============================
four-state, four-state-test                         3, 1         74 of 74; test passes
review-cases, review-cases-control                  33, 16       15 of 15; control passes
cycle-table, cycle-table-test                       3, 4         pass, pass
bench-dlp-, bench-desync-, bench-feed-,             14, 8, 5, 9  pass
bench-replay-control
bench-rules-control                                 40           16 of 16
power-sources, power-sources-test                   2, 1         240 feed points; test passes
scan-shift, scan-shift-test                         179, 195     16 of 16 chains; test passes
rate-switch, rate-switch-test                       15, 30       30 of 30; test passes
rate-switch-sdf, rate-switch-sdf-test               113, 82      0 of 60, listed; test passes
clock-check, clock-check-test                       16, 8        pass; test passes
layout-figures, layout-figures-test                 3, 3         pass; test passes
views, views-test                                   139, 15      pass; 12 of 12
=================================================== ============ ==============================

The rate switch with delays fails on the pulse check alone: the shortest
pulses are the steady 64 GT/s clock's own low phases, 474 ps at the mux
output and 468 ps at a leaf at SS, 487 and 481 ps at FF.

Memory
------

The page-out loop (``scripts/pageout.py`` on the command's process when it
held over 20 GB) paged at 04:57, 05:13 and 05:28, and was stopped at 05:31
with 28 GB of swap in use. By 07:45 the swap cache held 17.6 GB that the
kernel's available figure did not count. Paging changes no result. The CI
trial of 2e02ccc ran beside the flow and the first 10 minutes of the
command.
