Bench run 08: one process a test
================================

The sign-off bench, coverage and mutant checks each compile the testbench
with the design, and in the CI trial of commit 3702150 the bench and
coverage checks ended 36 and 38 minutes into a function step of about 76
minutes. Nearly all of it went into compiling one C++ function. The test selection called every
test task from one initial block, the compiled simulation inlines every task
and function into its caller, and so all fifteen tests with the tasks they call
became a single timed process of about 204,000 lines (15 MB of C++), which
no compiler job can split. On this machine the bench check alone took 30 min
41 s, nearly all of it in compiling that file (``signoff run ... --only bench
-j 4`` on a clean clone of b76dca2, beside the release run).

Each test now runs in an initial block of its own. A common block reads the
plusargs, runs the reference model's self-check and the reset sequence, and
then releases the test named by ``+test``, which ends with the same
``finish()`` as before. An unknown test name still fails at once. The
compiled bench now has no file larger than 4.2 MB, and it compiles in 1 min
4 s at four jobs.

The change alters no stimulus or check. We ran the fifteen tests of the old
and the new bench, both compiled as the sign-off command compiles them, at
seeds 1, 2, 3 and 77 (60 pairs of runs): every run printed the same lines,
apart from the file name in the simulator's ``$finish`` line and its run
time. ``review_pack`` fails in both with the same first error (review
finding E4), and the other fourteen pass at every seed. In the project's
simulator ``make bench-case CASE=workload`` and ``make
bench-replay-control`` pass, ``make review-cases`` gives 3 of 4 as before,
and ``make bench-case CASE=nosuch`` fails with the unknown test.

The sign-off command prints a time for each check. Its checks start
together and wait for cores, so for these three the time is about when each
ended, counted from the start of the step:

=================================== ================ ===================
``make function`` (lock, design,    before           after
bench, coverage, mutants), eight    (CI trial of     (clean clone of
jobs                                3702150)         6f6da91)
=================================== ================ ===================
bench                               2178 s           95 s
coverage                            2282 s           106 s
mutants                             not recorded     680 s
whole step                          about 76 min     11 min 23 s
=================================== ================ ===================

The figures of the function checks did not move: bench 19 of 19 with the
same six figures (line rates 100%, 4 matches a flit, latency 14 and 3,
21,452 cycles), coverage 3 of 3, mutants 2 of 2 with the survivors 25 and
98. The run after the change ran beside the release run signoff_08, so its
times are upper bounds. The mutant check is now the longest part of the
step.
