Whole sign-off run on route_04
=============================

signoff_06 is the first whole run of the sign-off command on a routed layout
of the block that ended with a verdict line. It ran on commit 15eda83 (RTL
4bc2d41, the bench of ``runs/bench_05.rst``) with
``signoff run signoff/tisza_ftj.toml -j 7 --record``, on the layout of
route_04 rebuilt from the committed files with ``make final THREADS=8`` (10
minutes; the flow reported the figures of route_04 again: WNS 44.3 ps, TNS
0, hold 7.2 ps). It started at 21:57 and gave its verdict 4 h 20 min later:

::

    SIGNOFF OPEN tisza_ftj (not signed off): 27 passed; open: size;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

=========== ======= ======================================================= ========
check       verdict items and figures                                       time (s)
=========== ======= ======================================================= ========
lock        PASS    2 of 2                                                  0
size        OPEN    1 of 2; 159,762 logic cells against 150,000, listed     56
placement   PASS    4 of 4                                                  101
structure   PASS    6 of 6                                                  112
grid        PASS    7 of 7                                                  126
design      PASS    14 of 14                                                135
crossings   PASS    12 of 12; 138 crossings                                 266
equiv       PASS    6 of 6 (scan_en = 0; the 16 scan outputs not compared)  1313
bench       PASS    19 of 19 (twelve runs)                                  3014
lvs         PASS    7 of 7 (metal traced; no device deck for the kit)       3074
coverage    PASS    3 of 3; lines 99.79% (1936 of 1940), branches 99.57%    3128
                    (698 of 701)
gatesim     PASS    24 of 24; twelve runs on the synthesized and the final  5293
                    netlist, each from seeds 1 to 3 and all ones
power       PASS    6 of 6; 188.9 mW in the workload                        5520
drc         PASS    3 of 3 (107 of the die's 532 windows)                   5525
macros      PASS    11 of 11                                                5801
mutants     PASS    2 of 2; 29 of 30 (96.7%), 19 of 20 in control (95%)     5834
ir          PASS    2 of 2; worst 2.63% (18.4 mV)                           5930
parasitics  PASS    3 of 3                                                  5961
electrical  PASS    19 of 19                                                5962
slack       PASS    63 of 63; worst setup 51.2 ps (func64 SS), hold 5.4 ps  5976
                    (FF, every mode)
corners     PASS    14 of 14                                                5976
rtl         PASS    7 of 7                                                  6029
routing     PASS    6 of 6; 0 router violations, 1.83 m of wire             13500
exceptions  PASS    3 of 3; 22 exceptions over 446 endpoints, each with a   15617
                    reason and each matching a path
constrained PASS    26 of 26; 209,603 timed endpoints, none unconstrained   15619
clocks      PASS    27 of 27; latency 302.9 ps (scan_clk, shift SS), skew  15620
                    17.8 ps, port skew 10.2 ps, clock slew 29.9 ps
sdc         PASS    36 of 36                                                15624
goals       PASS    5 of 5; line rates 100% both ways, 4 matches a flit,    0
                    latency 14 and 3 cycles
antenna     N/A     the kit has no antenna rules
frozen      N/A     the configuration freezes nothing
rebuilt     N/A     no view is listed
levels      N/A     no macro is a hardened block
faults      N/A     no fault is listed in the configuration
record      N/A     19 figures written to ``runs/signoff.csv`` (``--record``)
=========== ======= ======================================================= ========

The notes of the run, in short: the two mutants that survive are 25 (the
read enable of the queue state register file stuck at 1) and 98 (the fetch
queue's bank take limit stuck at 1), as in signoff_05; the four lines and
three branches not covered are in ``ftj_write_queue.sv`` (the bank take
limit), ``up_parse.sv`` and ``ring_node.sv``; ``core_rst_n``, ``rate_sel``,
``ring_rst_n`` and ``trace_rst_n`` are timed by their maximum delay alone;
the optional ``core_clk`` of the limits matches no clock; timing and power
through the register files rest on their typical-only views; the routing
check held nets with a non-default rule to the LEF's spacing. The port skew
at SS is 10.2 ps for ``pclk64`` (at most 50 ps) over 2,087 port registers
and 4.9 ps for ``trace_clk`` over 1,026.

Against signoff_05, which ran the same checks in parts on the same layout,
coverage rose from 99.33% and 99.00% to 99.79% and 99.57% with the bench of
bench_05, and every other figure is the same. The checks routing and LVS
now have a result on route_04 (they had run only on route_03), and the
clocks, sdc, constrained, exceptions and goals checks have their first
result on a routed layout.

Memory and time. The command's own process held about 28 GB once the
routing and LVS checks had read the layout, and it starts a run on the
database only while its estimate fits in free memory, so on this 47 GB
machine only two of the three timing audits ran at once in signoff_04
(about 6 h 15 min for a whole run). Here, with a 32 GB swap area, the
process's idle memory was paged out once with ``scripts/pageout.py``, 1 h
35 min into the run (30.4 GiB; its resident memory fell from 28.0 to
1.7 GB), and within 4 minutes the audits of func64, func32 and shift at SS
started side by side. They took 1 h 57 min, 1 h 59 min and 2 h 40 min. Two
earlier page-outs that run advised only 2 GiB each, because the system call
takes about 2 GiB a call; the script now gives it 1 GiB pieces. Paging
changes no result of the run. The CI trials of commit 15eda83 ran beside
the first 55 minutes of the run.

An earlier start of this run on commit eb32427 ended while the machine was
being replaced and its log was lost; the ``runs/signoff.csv`` that it left
is the same, figure for figure, as the one this run wrote.

Not judged by this run: the project's own checks (they ran on route_04,
``runs/route_04.rst``, and in the CI trials), and the review case
``review_pack`` (E4), which stands in ``signoff/pending`` as
``review-cases``.
