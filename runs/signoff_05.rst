Sign-off checks in parts on route_04
====================================

The layout route_04 (RTL 4bc2d41) got no whole sign-off run: one needs about
6 h 15 min here (``runs/signoff_03.rst``). We ran the command's checks in
runs of their own folders instead, with ``--only``, on the same database,
beside the CI trial of commit a351cef. The command's verdict for each such
run is SIGNOFF PARTIAL, so none of them is a sign-off.

=========== ======= ==================================================== ============
check       verdict items                                                run
=========== ======= ==================================================== ============
size        OPEN    1 of 2; 159,764 cells against 150,000, listed        layout
placement   PASS    4 of 4                                               layout
structure   PASS    6 of 6                                               layout
grid        PASS    7 of 7                                               layout
equiv       PASS    6 of 6                                               layout
crossings   PASS    12 of 12                                             layout
gatesim     PASS    20 of 20 (ten bench runs, synthesized and final)     layout3
drc         PASS    3 of 3                                               layout3
parasitics  PASS    3 of 3                                               layout3
electrical  PASS    19 of 19                                             layout3
macros      PASS    11 of 11                                             layout3
slack       PASS    63 of 63, every mode at SS, TT and FF                layout3
corners     PASS    14 of 14                                             layout3
rtl         PASS    7 of 7                                               layout3
power       PASS    6 of 6; 188.9 mW in the workload                     layout3
ir          PASS    2 of 2; VDD 2.60% (18.2 mV), VSS 2.63% (18.4 mV)     layout3
lock        PASS    2 of 2                                               function2
design      PASS    14 of 14 (twelve bench runs)                         function2
bench       PASS    19 of 19 (twelve runs)                               function2
coverage    PASS    3 of 3; lines 99.33%, branches 99.00%                function2
mutants     PASS    2 of 2; 29 of 30, 19 of 20 in control logic          function2
antenna     N/A     the kit has no antenna rules                         layout
frozen      N/A     the configuration freezes nothing                    layout
rebuilt     N/A     no view is listed                                    layout
=========== ======= ==================================================== ============

The first run (``layout``, seven jobs) was killed by the kernel for want of
memory after 40 minutes, while the function checks of another run and of
the CI trial ran beside it; its six checks above had reported. ``layout3``
ran the rest at ten jobs and reported a worst setup slack of 51.2 ps and a
worst hold slack of 5.4 ps over every mode and corner. On the RTL, the CI trial of a351cef passed the
bench (17 of 17 items, ten runs), coverage and mutants, with three survivors:
25 and 98 as before, and 97, ``rx_sof`` stuck at 0 in the new lookup path
of the main parse. The bench then listed ``review_desync`` and
``review_dlp`` as runs, and ``function2`` judged that bench: mutant 97 is
caught, and 25 and 98 survive as before.

Not run on route_04: lvs, routing, the four timing audit checks, goals and
record. gatesim ran the ten bench runs of the description before the two
review runs were listed. LVS and routing passed on route_03, whose flow and grid are the
same.
