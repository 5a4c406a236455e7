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

![final layout of route_09 (RTL 435f23c), clock wires shown](runs/final.png)

**Main carries the mends of six RTL faults (RTL 435f23c) and is not signed
off.** Each fault was seen at the ports of the RTL of 27e1359, and each mend
has a bench run that fails before it and passes after, and a planted fault
that the faults check catches (`runs/bench_12.rst`):

- The snoop parses the replay of a host flit that an aligned flit stepped
  over (`fetch_tag_replay`). Before, the replay was never parsed, its SQ
  entries were lost and a fetch-tag entry could stay valid until a core
  reset, losing every later fetch on its tag index.
- A copy of a device flit whose good copy already passed out of sequence is
  never changed, because the host may have kept that copy
  (`replay_kept_copy`). Before, a held completion could reach the host twice.
- A hold takes its release from the same value of `DELAY_CYCLES` or
  `REORDER_CYCLES` as its decision (`setting_write`). Before, a completion
  decided as a write acted could be held for good.
- Doorbells queue only in the 32-deep queue-state queue (`doorbell_burst`).
  Before, they were dropped once about 15 waited.
- A crossing CQ write is looked up only when its next flit follows at the
  port, also across a change of the early feed (`cross_gap_two`).
- Only an MWr that can be a CQ write is kept open at a flit end, so a
  correction ahead of another MWr no longer restarts the next flit
  (`corrected_mwr`).

No ECO or metal change was made: the layout route_09 is built anew by the
flow (`runs/route_09.rst`), and the tree holds no ECO script. Two release
runs of the whole sign-off on it gave no verdict. signoff_10 (commit
2e02ccc) was stopped after 3 h 14 min of the command, and signoff_11 (commit
38e9786, `make signoff THREADS=8 SIGNOFF_ARGS=--release` from a clean clone)
was killed by the kernel for memory after 3 h 35 min, when a CI trial was
started beside its timing audits (`runs/signoff_10.rst`,
`runs/signoff_11.rst`). Each gave 22 PASS and 3 N/A with no failure, and
neither judged routing, exceptions, constrained, clocks, sdc, goals, faults
or record. A separate call passed routing on the same database (6 of 6).
The project's own checks beside signoff_11 all ended: 24 passed and one is
the listed miss, the rate switch with the layout's delays, which holds every
core clock pulse to the specification's 500 ps and fails in all 60 cases on
the steady 64 GT/s clock's own low phase (474 ps at the rate mux output at
SS; see below and `signoff/pending`). After 38e9786, commit a6bdc7f times
each rate of the core tree in its own mode in the clock check (its `pclk32`
line had repeated the `pclk64` branch), the hold model follows the kept span
(`doc/models.rst`), and the other commits change documents and records. The
clock check change touches the clock tree stage's report only: `make final`
at eight threads on a6bdc7f rebuilt the stages from the clock tree on and
gave a final database byte for byte equal to route_09's.

**The last signed-off state is commit b2e24c5** (signoff_09, `runs/signoff_09.rst`:
SIGNOFF PASS with 29 checks passed), which carries the lost insertion of a
clean replay (`runs/bench_11.rst`) and the six faults above. **Release 1.0
is commit b76dca2** (signoff_08), with the same faults. Neither is
recommended for use; no release follows 1.0 yet.

Figures come from signoff_11, signoff_10 and route_09 (the same database)
unless another run is named.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sign-off of all three modes on one routed database | SIGNOFF PASS | **not reached on main**: 22 PASS and 3 N/A, 9 checks not judged when the run was killed (routing passed in a separate call) | signoff_11, signoff_10 |
| upstream line rate | 100% | 100% | sign-off bench figures on 435f23c (bench_12), bench `+test=workload` |
| downstream line rate | 100% | 100% | sign-off bench figures on 435f23c (bench_12), bench `+test=workload` |
| completions matched per flit | 4 | 4.00 | sign-off bench figures on 435f23c (bench_12), bench `+test=workload` |
| upstream latency | at most 14 cycles | 14 | sign-off bench figures on 435f23c (bench_12), every run |
| downstream latency | at most 4 cycles | 3 | sign-off bench figures on 435f23c (bench_12), every run |
| bench runs, RTL and both netlists | all pass | 12 of 12 on the RTL (19 of 19 items); 24 of 24 gate-level items | signoff_10 bench and gatesim checks |
| review cases and settled rules of the early key framing | all pass | 15 of 15 on 2e02ccc; 16 of 16 with `reset_hold` on 2a7e6be | signoff_10 own steps; `make review-cases` on 2a7e6be |
| the six faults of bench_12 | each run fails before the mend and passes after | fail on 27e1359, pass on 435f23c | `make review-cases`, bench_12 |
| project faults of the RTL | each caught | 25 of 25 on 435f23c; 26 of 26 with `reset_skips_entry` | bench_12 and the faults check of 2a7e6be |
| RTL coverage, lines and branches | 90% | 99.33%, 97.73% | CI trial of 2e02ccc; signoff_10 coverage check passed |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff_10 mutants check |
| cells | 160,000 planned (at most 240,000 at synthesis) | 162,732 synthesized, 29,606 registers | signoff_10 size check (passed), synthesis |
| outline | die at most 50,400 um2 | 183.6 x 274.32 um, 50,365.2 um2 | signoff_10 placement check |
| setup and hold, every mode and corner, extracted | not negative | 63 of 63 items; worst setup 51.0 ps (func64 SS), hold 9.5 ps (FF) | signoff_10 slack check |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | 19 of 19 items | signoff_10 electrical check |
| core clock insertion and skew, both rates | 350 ps, 80 ps | pclk64 271.7 ps, 30.2 ps; pclk32 273.7 ps, 29.4 ps at SS | `make clock-check` of a6bdc7f on route_09 |
| trace clock insertion and skew | 350 ps, 80 ps | 224.3 ps, 18.0 ps at SS | `make clock-check` of a6bdc7f on route_09 |
| clock tree items of sign-off (latency, skew, port skew, slew) | the limits | not judged on route_09 (the clock check above passes) | signoff_10 and `--only routing,clocks` stopped first |
| constraints, exceptions | every endpoint constrained, every exception reasoned | sdc 36 of 36, constrained 26 of 26, exceptions 3 of 3 (22 exceptions) on the placed layout; not judged on the routed one | early run of the CI trial of 2e02ccc |
| SLVT share | at most 32% | 10.99% of 193,764 instances | `make layout-figures`, signoff_10 |
| utilization | 52% at the start | 57.64% after the scan swap and taps, 62.26% final | `make layout-figures`, signoff_10 |
| router markers, opens, shorts, routing rules | none | 6 of 6 items | `signoff run --only routing,clocks` on route_09 (routing in 2,015 s) |
| IR drop | at most 3% per rail | worst 2.73% (19.1 mV, VDD), 2.62% on VSS | signoff_10 ir check |
| DRC, LVS | clean | DRC 3 of 3 items; LVS 7 of 7 (metal traced, no device deck) | signoff_10 drc and lvs checks |
| final netlist equal to synthesis | proof | 6 of 6 items (scan_en = 0) | signoff_10 equiv check |
| placed netlist equal to the RTL | proof | EQUIVALENT in 58 s | CI trial of 2e02ccc, route_09 |
| clock domain crossings | every crossing listed and synchronized | 12 of 12 items | signoff_10 crossings check |
| workload power | | 190 mW (register files as their Liberty and the configuration state, an estimate) | signoff_10 power check |
| scan shift through all 16 chains, final netlist | every bit back | 16 of 16 chains | `make scan-shift`, signoff_10 |
| rate switch each way on the final netlist, at every beat phase and with idle links | no core clock pulse under 500 ps, every beat exactly once | zero delay: 30 of 30, shortest pulses 500 ps. **Missed with the layout's delays**: 0 of 60, shortest pulses 474 ps low at the mux output and 468 ps at a leaf at SS (487 and 481 ps at FF), the steady clock's own low phases; 504 beats each way in every run, each out once and in order | `make rate-switch`, `make rate-switch-sdf` (listed miss), signoff_10 |
| hand-off views | load alone, agree with the database and the pin order | 12 of 12 load and agree | `make views`, signoff_10 |
| control outputs known after each reset (four states) | none unknown | 74 checks at both rates, RTL | `make four-state`, signoff_10 |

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

On a clean clone of commit 2e02ccc (RTL 435f23c), `.ci/run` passed 21 of
21 steps in 18 min 18 s at eight threads, beside the flow and the start of
signoff_10 (the function lane 1,040 s with the mutant check 29 of 30 and 18
of 20 and coverage 99.33% of lines and 97.73% of branches, placement 192 s,
early sign-off 605 s, equivalence 58 s and its failing case 185 s). On 2a7e6be, with
`reset_hold`, it passed 21 of 21 in 16 min 23 s beside a sign-off call on
route_09 (review cases 16 of 16, mutants 29 of 30 and 18 of 20).
On d22c099 (the clock check of a6bdc7f and the hold model) it passed 21 of
21 in 20 min 43 s beside signoff_11, whose process the kernel then killed
for memory. Alone on the machine, the CI trial of 0386880 took 10 min 57 s.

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

The RTL was frozen at commit 0427b7a. Later changes each have
its reason in the commit message: commit 4bc2d41 took in the fixes of the
review findings E1, E2 and E3 of the early key framing, and commit f052dd1,
after release 1.0, the fix of E4 (`doc/design_review.rst`). Commit b2e24c5
tied low the early feed input that the fix had left open at the snoop's
receive unit (finding E4.12): synthesis gave the same netlist, and the
equivalence proof, which had found no answer, passed in 36 s. Commit
0753446 took in the fix of the lost insertion of a clean replay
(`runs/bench_11.rst`), found by the run `replay_slot`. Commit 435f23c took
in the mends of six faults seen at the ports (`runs/bench_12.rst`). Release
1.0, the layouts route_04 and route_05 and the whole runs signoff_06 and
signoff_08 are on 4bc2d41, route_06 is on f052dd1, the whole run signoff_09
and its layout route_07 are on b2e24c5, route_08 is on 0753446, and route_09
and the runs signoff_10 and signoff_11, which gave no verdict, are on 435f23c. Every further RTL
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

`signoff/pending` lists one miss, the rate switch with the layout's delays
(`rate-switch-sdf`), below. These stay open or are weaknesses:

- Main (RTL 435f23c) has no SIGNOFF PASS and no release. The release runs
  signoff_10 (stopped) and signoff_11 (killed for memory) left routing,
  exceptions, constrained, clocks, sdc, goals, faults and record unjudged;
  every check they did judge passed, and routing passed in a separate call
  on the same database. The next whole run needs the machine to itself for
  about 4 h, with nothing started beside its SS timing audits.
- The requirements' 500 ps pulse bar holds for the rate switch only at zero
  delay. With the layout's delays the steady 64 GT/s clock itself has low
  phases of 474 ps at the mux output and 468 ps at a leaf at SS (487 and 481
  ps at FF), because the clock tree's rise and fall delays differ, so every
  case of `make rate-switch-sdf` fails its pulse check (no other check of
  those runs fails, and no switch gives a shorter pulse than the steady
  clock). The step is listed in `signoff/pending`.
- Mutant 91 (control) survived signoff_10's mutant check: it starts the
  reset loop of the hold entries' state at 1, so entry 0 keeps its state
  across a core reset. The run `reset_hold` (2a7e6be) holds a completion in
  entry 0 at a core reset and checks that nothing of it survives, and the
  fault `reset_skips_entry` plants the mutant. With the simulator's four
  states that fault is caught at power-up, where entry 0 is never cleared,
  before the run reaches its reset; started from zeros, as the mutant check
  runs, the run catches it at its reset checks (by hand, not in make).
  `reset_hold` is in `make review-cases`, not in the twelve runs of the
  design description, so the mutant check does not run it.
- Mutants 25 and 98 survive (signoff_06 to signoff_10). Mutant 25 holds the
  read enable of the queue state register file at 1. The jam engine takes
  the read data only in the cycle after an enabled read, and in that cycle
  the word is the same with the mutant, because a read and a write of one
  word at one edge give the old word either way (`runs/bench_06.rst`). Only
  power differs, which the mutant check does not judge. Mutant 98 holds the
  fetch queue's bank take limit at 1. No beat completes more than four SQ
  fetch headers, so the limit never binds (`runs/bench_07.rst`).
- The snoop keeps one stepped-over run. A second aligned flit that steps
  over more before the first run is filled replaces it, and a last
  completion among the first run's replays then leaves its fetch-tag entry
  valid until a core reset. Under selective replay a flit of the run that
  passed good as out of sequence is never sent again, so the run waits at
  it and later bad flits of the run are not parsed, with the same leak.
  When a fetch's last completion is parsed before a fill flit with its
  earlier ones, those SQ entries are not inserted (the specification says
  so). No run covers these cases; they were found by reasoning.
- The kept span of the upstream parse is a bound, not a set: it can cover an
  FSN that never passed good, whose in-order copy then passes unchanged.
- The hold model (`doc/models.rst`) tells the kept span from the former
  rule only with a flit that carries a tail and a whole completion; with
  plain tail flits the former rule passes it too. Its host keeps at most one
  flit, and reset is not modelled.
- After a corrected flit and a gap of one or two cycles the early parse
  takes the late feed, on which the packing of `review_pack` still loses two
  lookups, as the specification states. The late feed can last through any
  run of gapless flits, which the specification does not bound, and the
  bench's model expects every lookup there, so no run puts a tight packing
  on it (findings E4.7 and E4.8 in `doc/design_review.rst`).
- A whole sign-off run holds about 28 GB in the command's own process. On
  this 47 GB machine it needs a 32 GB swap area, and the command's idle
  memory was paged out by hand (`scripts/pageout.py`) in signoff_06 to
  signoff_11. `make signoff` does not page.
- The static drop meets 3% by 0.27 points (signoff_10), with the supply fed
  at a staggered array of 16 um pads (`doc/integration.rst`). A sparser feed
  at the chip level would break it.
- Hold repair puts 3,019 of its 4,187 cells behind the input ports (`make
  input-hold` on route_09), because their minimum delay outside is 0 from
  the mean clock arrival.
- The limits name an optional `core_clk` that matches no clock (the SDC makes
  no generated clock). `rate_sel` matches the PIPE entry (`rate_*`) while the
  specification calls it asynchronous: its budget is taken against `pclk64`
  at both rates so that the 1 ns crossing bound can hold (`doc/constraints.rst`).
- The scan shift simulation uses zero-delay gates; the rate switch also runs
  with the layout's SDF at SS and FF. Scan capture and changes of
  `scan_mode` are not simulated. Timing and power through the register files
  rest on their typical-only Liberty and are estimates.
- `up_jam.sv` uses `do_hold`, `do_corrupt` and `free_entry` ahead of their
  declarations (synthesis warning SV-003, since release 1.0).
- The failing cases of the netlist and the layout (rate switch, scan shift,
  clock check, figures, floorplan, feed points, equivalence) need a built
  layout and stay make steps, as do the copies of `make
  bench-replay-control`, whose run is not in the design description.
