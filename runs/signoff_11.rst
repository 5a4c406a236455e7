Release run on the six mends, lost to memory
============================================

signoff_11 is the whole sign-off run on commit 38e9786 (RTL 435f23c), in a
clean clone with an empty build folder, as ``make signoff THREADS=8
SIGNOFF_ARGS=--release``. ``make final`` took 446 s and built layout
route_09 again (its database is the same file as the worktree build of
``runs/route_09.rst``). The sign-off command started at 09:16. At about
12:51 the kernel ran out of memory and killed the command's process, and its
timing audits with it, so the run gave no verdict line and signs nothing
off. The CI trial of d22c099 had been started beside it at 12:45; together
with the command's process (9.6 GB resident, 19 GB in swap) and its three
audits (about 4.7 GB each) it left no memory, and the command's process was
the one killed.

Sign-off checks
---------------

The verdicts that the command printed before it was killed, with its
seconds::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 70 s
  PASS  placement    4 of 4 items passed, 85 s
  PASS  design       14 of 14 items passed, 95 s
  PASS  structure    6 of 6 items passed, 116 s
  PASS  grid         7 of 7 items passed, 127 s
  PASS  equiv        6 of 6 items passed, 318 s
  PASS  crossings    12 of 12 items passed, 384 s
  PASS  bench        19 of 19 items passed, 1452 s
  PASS  coverage     3 of 3 items passed, 1534 s
  PASS  gatesim      24 of 24 items passed, 2320 s
  PASS  macros       11 of 11 items passed, 2385 s
  PASS  lvs          7 of 7 items passed, 2611 s
  PASS  power        6 of 6 items passed, 2639 s
  PASS  parasitics   3 of 3 items passed, 2721 s
  PASS  electrical   19 of 19 items passed, 2722 s
  PASS  slack        63 of 63 items passed, 2736 s
  PASS  corners      14 of 14 items passed, 2736 s
  PASS  drc          3 of 3 items passed, 2930 s
  PASS  ir           2 of 2 items passed, 3023 s
  PASS  rtl          7 of 7 items passed, 3384 s
  PASS  mutants      2 of 2 items passed, 3422 s

Not judged: routing, exceptions, constrained, clocks, sdc, goals, faults,
record and levels. The three SS timing audits started at about 10:02 and ran
side by side. They had passed every port once (3,135) and about 2,500 of them
a second time in func64 and func32 at 12:43, and all three had written their
last port when they were killed. The static drop is 2.73% (19.1 mV) on VDD
and 2.62% (18.3 mV) on VSS, as in signoff_10. The mutant check caught 29 of
30 and 18 of 20 in control; the survivors are 25, 91 and 98.

Own checks
----------

All 25 steps of ``make signoff`` beside the command ended before it was
killed: 24 passed (clock-check 18 s, views 156 s, scan-shift 154 s,
rate-switch 20 s, review-cases 16 s) and rate-switch-sdf is the listed miss
(``signoff/pending``).

Memory
------

The page-out loop (``scripts/pageout.py``) paged the command's process at
09:32 and 09:40, with 15.7 GB of swap in use at the second. From 10:03 to
12:45 the machine held 38 GB used, 19 GB of swap and about 10 GB available.
The next whole run needs the machine to itself, with nothing started beside
its audits.
