Whole sign-off runs on route_03 that gave no verdict
====================================================

After signoff_02, two more whole runs of the sign-off command were started
on the layout of route_03 (RTL 0427b7a), each alone on the machine apart
from short simulations. Neither ended with a verdict line, because the
timing audit behind the checks clocks, sdc, constrained and exceptions
could not finish within the session. We stopped both.

signoff_03 (commit 1233923, bench of nine runs, ``-j 4 --record``) ran for
2 h 0 min. It reported lock, size (OPEN, listed), structure, design,
placement, equiv, LVS (7 of 7 in 974 s, against 2 h 31 min at two jobs in
signoff_02), grid, bench (16 of 16), coverage, crossings, power and rtl, all
passing, and frozen, rebuilt and antenna N/A. A run of only the four audit
checks beside it (``--only clocks,sdc,constrained,exceptions -j 3``, its own
folder) ran the audit of func64 at SS alone for 15 minutes while the
sessions of func32 and shift were done. With three parallel jobs, the
corners of func64 waited for its audit and took every worker, so the modes
would have been audited one after the other, about six hours in all. We
stopped both to start again with more jobs.

signoff_04 (commit 0d97ff9, bench of ten runs with ``dlp``, ``-j 7
--record``) ran for 2 h 5 min. Every check but ir, routing, the four audit
checks, goals and record reported:

=========== ======= ==========================================================
check       verdict items
=========== ======= ==========================================================
lock        PASS    2 of 2
design      PASS    14 of 14
bench       PASS    17 of 17 (ten runs)
coverage    PASS    3 of 3
mutants     PASS    2 of 2 (survivors 25 and 97 only)
gatesim     PASS    20 of 20
size        OPEN    1 of 2; 158,120 cells against 150,000, in ``signoff/pending``
equiv       PASS    6 of 6
rtl         PASS    7 of 7
structure   PASS    6 of 6
crossings   PASS    12 of 12
placement   PASS    4 of 4
macros      PASS    11 of 11
grid        PASS    7 of 7
power       PASS    6 of 6
drc         PASS    3 of 3
lvs         PASS    7 of 7
parasitics  PASS    3 of 3
electrical  PASS    19 of 19
slack       PASS    63 of 63
corners     PASS    14 of 14
antenna     N/A     the kit has no antenna rules
frozen      N/A     the configuration freezes nothing
rebuilt     N/A     no view is listed
=========== ======= ==========================================================

The audits of func32 and shift at SS started 1 h 47 min into the run. The
audit of func64 had its script written but did not start: the command lets
a run on the database start only while its estimate of memory fits beside
its own process, which held about 27 GB after the routing and LVS checks, so
only two audits could run at once, and the ir and routing checks waited
too. The third audit would have ended about 6 h 15 min into the run. We
stopped the run after 2 h 5 min, once the fixes of review findings E1 to E3
were to go into the RTL, since the audits would have judged the layout
before them.

We also tried once to page the command's idle memory out to swap so that
the third audit could start. The process's resident memory fell from 27 GB
to 2 GB, but the waiting runs start only when another run on the database
ends, so nothing started before the stop. Paging changes no result.

What this leaves for the next whole run:

- Start it first and alone at seven jobs. Its other checks take about
  1 h 50 min here, and the audits take about 2 h 15 min each.
- Two audits run side by side; the third follows, so a whole run takes
  about 6 h 15 min on this machine.
- The audit checks, goals and record have no result on any routed layout
  of the block. The early run of CI judges sdc, constrained and exceptions
  on the placed layout with ideal clocks.
