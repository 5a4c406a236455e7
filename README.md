# Tisza-FTJ

Tisza-FTJ is the flit-mode NVMe completion jammer of a PCIe storage exerciser.
It sits in line on one x8 link between the host-side and the device-side PHY.
Downstream 512-bit beats pass through three register stages while a snoop
records every NVMe command that the device fetches. Upstream flits are
corrected and checked (FEC and CRC), parsed, matched against the recorded
commands in a 4-way hashed table, and their completions passed, delayed,
corrupted or reordered by a per-queue policy, with held completions reinserted
into NOP slots of later flits and CRC and FEC regenerated. A 512-bit trace bus
of the analyzer crosses the block on its own clock. The block is flat SystemVerilog
taken to layout in ASAP7 at 1.0 GHz, with ten two-port SRAM macros and three
modes (64 GT/s, 32 GT/s and scan shift) on one database.

![final layout of route_07 (signoff_09, commit b2e24c5), clock wires shown](runs/final.png)

**The whole run signoff_09 signs off commit b2e24c5**, which carries the
fix of review finding E4. It built the layout route_07 from a clean
checkout with an empty build folder (`make signoff THREADS=8
SIGNOFF_ARGS=--record`: the flow to GDS, the whole sign-off command, the
project's own checks and the hand-off views) and ended with

    SIGNOFF PASS tisza_ftj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

in 3 h 0 min, within 3 h 7 min for the whole `make signoff`
(`runs/signoff_09.rst`). All three modes sign off on the one routed
database, and the project's own checks passed on it, 27 of 27 with no
listed miss: all eight lookups of `review_pack` are made now. The record
check stands as not applicable because a run with `--record` writes
`runs/signoff.csv` instead of comparing it. Every figure below comes from
signoff_09 unless another run is named.

**Main is one RTL fix ahead of that run.** After signoff_09 the run
`replay_slot` showed that a clean replay of a flit whose held insertion lies
in slot 4, 5 or 6 leaves without it, so the held completion never reaches
the host. The fault is in release 1.0 and in b2e24c5. Commit 0753446 reads
such an insertion only once its beat has arrived (`runs/bench_11.rst`); the
bench, coverage and faults checks pass on it, and its layout route_08 meets
timing in the flow and in the sign-off slack check, and passes every own
layout check (`runs/route_08.rst`). The whole sign-off command has not run
on it.

**Release 1.0 is commit b76dca2 (tag `v1.0`)**, signed off with the
release bars by signoff_08 (`runs/signoff_08.rst`) on RTL 4bc2d41, with
`review_pack` (E4) as its listed miss. It has the replay fault above.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sign-off of all three modes on one routed database | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable (record written) | signoff_09 |
| upstream line rate | 100% | 100% | signoff_09 goals, bench `+test=workload` |
| downstream line rate | 100% | 100% | signoff_09 goals, bench `+test=workload` |
| completions matched per flit | 4 | 4.00 | signoff_09 goals, bench `+test=workload` |
| upstream latency | at most 14 cycles | 14 | signoff_09 goals, every run |
| downstream latency | at most 4 cycles | 3 | signoff_09 goals, every run |
| bench runs, RTL and both netlists | all pass | 12 of 12 on the RTL; 24 of 24 gate-level items | signoff_09 bench and gatesim checks |
| review cases and settled rules of the early key framing | all pass | 5 of 5 on b2e24c5 (signoff_09); 9 of 9 with the runs of bench_10 and bench_11 on 0753446 | `make review-cases` |
| clean replay with a held insertion in slot 4 to 6 | the insertion repeated | **fails** on b2e24c5 and release 1.0; passes on 0753446 | `replay_slot`, bench_11 |
| replayed corruption of a rejected flit (review case S6) | status corrupted again from the entry, with no lookup | pass, and each of its failing copies caught | `make bench-replay-control`, signoff_09 |
| project faults of the RTL | each caught | 13 of 13; 17 of 17 on 0753446 | signoff_09 and bench_11 faults checks |
| RTL coverage, lines and branches | 90% | 99.90%, 99.74% | signoff_09 coverage check |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff_09 mutants check |
| cells | 160,000 planned (at most 240,000 at synthesis) | 160,582 logic cells, 29,595 registers, hold depth 32 | signoff_09 size check |
| outline | die at most 50,400 um2 | 183.6 x 274.32 um, 50,365.2 um2 | signoff_09 placement check |
| setup and hold, every mode and corner, extracted | not negative | 63 of 63 items; worst setup 44.9 ps (func64 SS), hold 8.6 ps (FF) | signoff_09 slack check |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | 19 of 19 items | signoff_09 electrical check |
| core clock insertion and skew, both rates | 350 ps, 80 ps | 280.8 ps, 37.9 ps at SS | `make clock-check`, signoff_09 |
| trace clock insertion and skew | 350 ps, 80 ps | 229.0 ps, 17.4 ps at SS | `make clock-check`, signoff_09 |
| clock tree items of sign-off (latency, skew, port skew, slew) | the limits | 27 of 27; latency 307.8 ps, skew 22.0 ps, port skew 13.9 ps, slew 36.6 ps | signoff_09 clocks check |
| constraints, exceptions | every endpoint constrained, every exception reasoned | sdc 36 of 36, constrained 26 of 26 (214,076 endpoints), exceptions 3 of 3 (22 exceptions) | signoff_09 |
| SLVT share | at most 32% | 10.33% of 192,503 instances | `make layout-figures`, signoff_09 |
| utilization | 52% at the start | 57.35% after the scan swap and taps, 61.85% final | `make layout-figures`, signoff_09 |
| router markers, opens, shorts, routing rules | none | 0 router violations, 6 of 6 items | signoff_09 routing check |
| IR drop | at most 3% per rail | worst 2.73% (19.1 mV) | signoff_09 ir check |
| DRC, LVS | clean | DRC 3 of 3 items, 0 violations; LVS 7 of 7 (metal traced, no device deck) | signoff_09 drc and lvs checks |
| final netlist equal to synthesis | proof | 6 of 6 items (scan_en = 0) | signoff_09 equiv check |
| placed netlist equal to the RTL | proof | EQUIVALENT in 41 s (CI trial of b2e24c5), 36 s on route_08 | `make equivalence` |
| clock domain crossings | every crossing listed and synchronized | 12 of 12 items, 138 crossings | signoff_09 crossings check |
| workload power | | 189.4 mW (75.1 mW in the register files, an estimate) | signoff_09 power check |
| scan shift through all 16 chains, final netlist | every bit back | 16 of 16 chains | `make scan-shift`, signoff_09 |
| rate switch each way on the final netlist, at every beat phase and with idle links | no core clock pulse under 500 ps, every beat exactly once | zero delay: 30 of 30, shortest pulses 500 ps; SS and FF delays: 60 of 60, shortest pulses those of the steady clock (526 and 474 ps at the root, 533 and 467 ps at a leaf at SS; 514 and 486, 519 and 481 at FF); 504 beats each way, each out once and in order | `make rate-switch`, `make rate-switch-sdf`, signoff_09 |
| hand-off views | load alone, agree with the database and the pin order | 12 of 12 load and agree | `make views`, signoff_09 |
| control outputs known after each reset (four states) | none unknown | 74 checks at both rates, RTL | `make four-state`, signoff_09 |

## Building and testing

`make test` is the test command and what CI runs (`.ci/run`). It runs three
lanes side by side:

- the sign-off command's lock, design, testbench, coverage and mutant checks
  on the RTL (`make function`);
- the four-state reset check, the review cases of the early key framing
  with their control, the check of the upstream cycle table
  against the RTL, and the four controls of the testbench: the run `dlp` must
  fail on each copy that reads the received DLP bytes, `review_desync` on each
  copy that mishandles the flits that the early parse started from another
  state and, after a one-cycle gap, on a copy whose early parse never takes
  the late feed (`make bench-feed-control`), `replay_corrupt` on each copy that loses a corruption on a replayed
  copy, and each settled rule of the specification has a copy of the RTL that
  breaks it and a run that must catch it (`make bench-rules-control`);
- the failing case of the synthesis step's check for inputs left open and
  wires without a driver (`make synth-test`), synthesis and placement with
  the floorplan check, the check that the
  sign-off configuration's feed points are those of the floorplan, the early
  sign-off run on the placed layout, and the equivalence proof of the placed
  netlist, each with its failing case.

On a clean clone of commit 0386880 (RTL 0753446), `.ci/run` passed 21 of
21 steps in 10 min 57 s at eight threads (the function lane 656 s with the
mutant check 29 of 30 and 19 of 20, placement 101 s, early sign-off 350 s,
equivalence 37 s and its failing case 73 s). On b2e24c5 it passed 20 of 20
in 11 min 15 s, beside the whole run signoff_09. On commit 5e5012e, before the fix of
E4, it passed 18 steps with `review-cases` listed, in 10 min 56 s. The CI trial of commit 3702150 took 76 min, nearly all
of it compiling the testbench as one process (`runs/bench_08.rst`).

`make signoff` builds the layout from a clean checkout to GDS (`make final`:
synthesis, floorplan, placement, clock trees, repair in every mode and
corner, routing, fill, extraction and the GDS merge, about 6 minutes at
eight threads), runs the whole sign-off command on it, and beside it the
project's own checks on the same database, each with its failing case: the
checks of `make test` that need no layout, the feed points, the scan shift
through every chain and the rate switch on the final netlist at zero delay
and with the layout's SDF at SS and FF, clock insertion and skew,
utilization and the SLVT share, and the hand-off views (`make views`:
abstract LEF, Liberty at SS, TT and FF for both rates, netlist, SPEF, GDS
and the SDC of each mode, each loaded alone and checked against the database
and the pin order). `SIGNOFF_ARGS` passes `--release` or `--record` to the
sign-off command, which takes only one of them in a run. `make
clock-insertion` and `make input-hold` give the tree insertion at every
corner and the hold cells behind the input ports for `doc/integration.rst`.
A step that fails but stands in `signoff/pending` under its own name is
counted as a listed miss. Other targets: `make synth`, `make place`, `make
cts`, `make route`, `make picture`, `make model` (protocol models, outside
CI).

The project needs the machine's `signoff` command (sign-off checks), the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`, Verilator, OpenROAD, KLayout's
Python module and the team's synthesis, layout, simulation and equivalence
tools; `tools/README.rst` names them, their versions and which step each
runs. `build/` holds every result and is rebuilt from the committed files.

## RTL freeze

The RTL was frozen at commit 0427b7a. Two changes have followed, each with
its reason in the commit message: commit 4bc2d41 took in the fixes of the
review findings E1, E2 and E3 of the early key framing, and commit f052dd1,
after release 1.0, the fix of E4 (`doc/design_review.rst`). Commit b2e24c5
tied low the early feed input that the fix had left open at the snoop's
receive unit (finding E4.12): synthesis gave the same netlist, and the
equivalence proof, which had found no answer, passed in 36 s. Commit
0753446 took in the fix of the lost insertion of a clean replay
(`runs/bench_11.rst`), found by the run `replay_slot`. Release 1.0,
the layouts route_04 and route_05 and the whole runs signoff_06 and
signoff_08 are on 4bc2d41, route_06 is on f052dd1, the whole run signoff_09
and its layout route_07 are on b2e24c5, and route_08 is on 0753446. Every further RTL
change needs a reason from a report, a review finding or a failing test,
written in its commit message.

## Documents

- `doc/spec.rst`: the specification (formats, pipeline, tables, policies,
  replays, clocks, resets, ring).
- `doc/interface.rst`: ports, registers, counters and the outcome of requests
  that meet.
- `doc/design_review.rst`: the review cases with their fixes and tests.
- `doc/models.rst`: the protocol models and what they found.
- `doc/constraints.rst`: the timing budgets and every exception.
- `doc/floorplan.rst`: outline, bands, macros, pins, grid, clock trees and
  routing.
- `doc/integration.rst`: notes for chip integration and the hand-off views.

## Open

`signoff/pending` lists no miss: signoff_09 passed every check and every
own step. These stay open or are weaknesses:

- Main's RTL (0753446, the fix of the replay insertions) has had no whole
  sign-off run and no release; signoff_09 signs off b2e24c5, one RTL commit
  before it. Its layout route_08 has had the flow, the own layout checks, the
  equivalence proof and the sign-off timing and electrical checks (worst
  setup 49.7 ps, hold 9.0 ps), and the mutant check has run on it only in
  CI.
  No release follows release 1.0 yet.
- After a corrected flit and a gap of one or two cycles the early parse
  takes the late feed, on which the packing of `review_pack` still loses two
  lookups, as the specification states. The late feed can last through any
  run of gapless flits, which the specification does not bound, and the
  bench's model expects every lookup there, so no run puts a tight packing
  on it (findings E4.7 and E4.8 in `doc/design_review.rst`).
- A whole sign-off run holds about 28 GB in the command's own process once
  the routing and LVS checks have read the layout, and the command starts
  the three timing audits at SS side by side only while its memory estimate
  fits. On this 47 GB machine that needed a 32 GB swap area and the
  command's idle memory paged out (`scripts/pageout.py`), in signoff_06,
  signoff_08 and signoff_09. `make signoff` does not page.
- Mutants 25 and 98 survive (signoff_06, signoff_08, signoff_09). Mutant 25 holds the
  read enable of the queue state register file at 1. The jam engine takes
  the read data only in the cycle after an enabled read, and in that cycle
  the word is the same with the mutant, because a read and a write of one
  word at one edge give the old word either way. The twelve listed runs,
  `review_tail`, `replay_corrupt` and the four-state check passed on a copy
  with the enable tied high, with our register file model and with one that
  returns unknown data when the read is not enabled, and a probe that read
  queue state words soon after six core resets and swept a read across
  doorbell writes to the same word at 260 offsets read the same 274 words
  from both copies (`runs/bench_06.rst`). Only power differs, which the
  mutant check does not judge. The command sets such a mutant aside only for
  macros with the pin names of fakeram, OpenRAM or IHP, and the kit's
  register files have other pin names. Mutant 98 holds the fetch queue's
  bank take limit at 1. No beat completes more than four SQ fetch headers,
  so the limit never binds: the run `table` carries beats with parts of five
  reads, four recorded, and 98 still survives it (`runs/bench_07.rst`).
- The static drop meets 3% by 0.27 points (signoff_09), with the supply fed at a
  staggered array of 16 um pads (`doc/integration.rst`). A sparser feed at
  the chip level would break it.
- Hold repair puts 2,905 of its 4,041 cells behind the input ports (`make
  input-hold`, signoff_08), because their minimum delay outside is 0 from
  the mean clock arrival. The SLVT share rose from 6.89% (route_04) to 9.06%
  with the hold delay cells, because repair on global routes swapped more
  cells to SLVT (`runs/hold_01.rst`).
- The clock check times each clock in the `func64` constraints, where case
  analysis holds the `pclk32` branch gate off, so its `pclk32` line repeats
  the `pclk64` tree. `make clock-insertion` reads `pclk32` in `func32`
  (261.6 ps, 28.5 ps at SS); the check itself is unchanged.
- With gate delays the steady 64 GT/s core clock has low phases of 467 ps
  (SS) and 481 ps (FF) at a leaf (signoff_08 and signoff_09), from the tree's unequal rise and fall, so
  the specification's 500 ps holds only at zero delay. The check with delays
  holds switch pulses to the steady clock's own widths.
- The limits name an optional `core_clk` that matches no clock (the SDC makes
  no generated clock). `rate_sel` matches the PIPE entry (`rate_*`) while the
  specification calls it asynchronous: its budget is taken against `pclk64`
  at both rates so that the 1 ns crossing bound can hold (`doc/constraints.rst`).
- The scan shift simulation uses zero-delay gates; the rate switch also runs
  with the layout's SDF at SS and FF. Scan capture and changes of
  `scan_mode` are not simulated. Timing and power through the register files
  rest on their typical-only Liberty and are estimates.
- The bench models the flits that the early parse started from another state
  (`runs/bench_05.rst`) and, since bench_10, three settled rules of their
  boundary state. Their lookups are timed as the main parse issues
  them, and so is beat 0 of the gapless flit after them, one a cycle against
  the 8 + b deadline, and such a flit must take no held completion. Outside
  these flits it expects every one of the first four lookups to be made and
  does not time them. Its run `dlp` catches a block that takes the
  PAYLOAD or ALIGNED flag or any bit of the FSN of a corrected flit in either
  direction, or its ACK_VALID flag or any bit of ACKN downstream, from the
  received bytes.
- Release 1.0 and commit b2e24c5 lose a held completion when a flit whose
  first insertion lies in slot 4, 5 or 6 is replayed clean: the jam engine
  read the recorded insertion before its beat had arrived, so the copy left
  without it. The run `replay_slot` fails on both. Commit 0753446 reads an
  insertion only once its beat is at the engine's input, and `replay_slot`
  passes in `make review-cases` (`runs/bench_11.rst`). Its layout route_08
  passes the flow and every own layout check (`runs/route_08.rst`), but the
  whole sign-off command has not run on it.
- The failing cases of the netlist and the layout (rate switch, scan shift,
  clock check, figures, floorplan, feed points, equivalence) need a built
  layout and stay make steps, as do the copies of `make
  bench-replay-control`, whose run is not in the design description. The
  faults check judges the project faults of the RTL: thirteen in
  signoff_09, sixteen since bench_10 and seventeen since bench_11, all
  caught on 0753446.
