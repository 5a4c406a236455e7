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

![final layout, clock wires shown](runs/final.png)

**Status: not signed off.** The last whole sign-off run that ended is
signoff_06 (commit 15eda83, layout route_04, RTL 4bc2d41): SIGNOFF OPEN with
size as the only listed miss (`runs/signoff_06.rst`). Since then the
specification's limits changed (160,000 planned cells, a die of at most
50,400 um2), the size check passes against them (commit e0e50ff, `--only
size`), the outline is fixed at route_04's, and the layout route_05 (RTL
4bc2d41, hold delay cells freed for hold repair) routes with no router or
antenna marker (`runs/route_05.rst`). The whole run signoff_07 on route_05
(commit 4e00533) did not finish: the machine was replaced while its timing
audits ran, and its report was lost with its build folder, so none of its
figures stand here. A whole run on route_05 is the next step. The faults
check now takes 17 s (12 of 12, commit 8a70c17, `--only faults`). The CI
trial of commit 3702150 passed 18 of 18 steps with `review-cases` listed,
in 76 min at eight threads (bench 36 min and coverage 38 min of it).
Review finding E4 (`review_pack`) is still open in the RTL. Each row below
names the run that gave its figure (records in `runs/`): the sign-off
figures come from signoff_06 on commit 15eda83, the layout figures from
route_04 or route_05 as named.

| target | specification | measured | run |
| --- | --- | --- | --- |
| upstream line rate | 100% | 100% | bench `+test=workload` |
| downstream line rate | 100% | 100% | bench `+test=workload` |
| completions matched per flit | 4 | 4.00 | bench `+test=workload` |
| upstream latency | at most 14 cycles | 14 | bench, every run |
| downstream latency | at most 4 cycles | 3 | bench, every run |
| bench runs | all pass | 12 of 12 on RTL 4bc2d41 | signoff_06 bench check |
| replayed corruption of a rejected flit (review case S6) | status corrupted again from the entry, with no lookup | pass: 3 clean copies repeated, 2 corrected copies poisoned, both keys still in the table | `make bench-replay-control` (run bench_06) |
| project faults of the RTL | each caught | 12 of 12 | faults check on 8d4842a (run bench_06, whole bench) and on 8a70c17 (one named run a fault) |
| RTL coverage, lines and branches | 90% | 99.79%, 99.57% | signoff_06 coverage check |
| RTL coverage, lines and branches | 90% | 99.90%, 99.72% | bench_07 coverage check (commit f97d138) |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff_06 mutants check |
| cells | 160,000 planned (at most 240,000 at synthesis) | 159,762 logic cells at synthesis, hold depth 32 | size check, commit e0e50ff |
| setup and hold, every mode and corner, extracted | not negative | not negative in any of the 63 items; worst setup 51.2 ps, hold 5.4 ps | signoff_06 slack check |
| slew, capacitance, port buffers | Liberty's and the SDC's limits | 19 of 19 items pass | signoff_06 electrical check |
| core clock insertion and skew, both rates | 350 ps, 80 ps | 259.7 ps, 29.9 ps (`pclk64`); 261.8 ps, 29.2 ps (`pclk32`) | route_04 clock check (SS, no derates); `make clock-insertion` for `pclk32` |
| clock tree items of sign-off (latency, skew, port skew, slew) | the limits | 27 of 27; latency 302.9 ps (scan_clk), skew 17.8 ps, port skew 10.2 ps, slew 29.9 ps | signoff_06 clocks check |
| constraints, exceptions | every endpoint constrained, every exception reasoned | sdc 36 of 36, constrained 26 of 26, exceptions 3 of 3 (22 exceptions) | signoff_06 |
| trace clock insertion and skew | 350 ps, 80 ps | 221.1 ps, 15.8 ps | route_04 clock check |
| SLVT share | at most 32% | 6.89% of 192,219 instances | route_04 layout figures |
| starting utilization | 52%, 1.5:1 | 51.9% of synthesized cells and macros, 181.4 x 272.2 um core; 56.55% after the scan swap and taps | route_04 layout figures |
| final utilization | | 61.62% | route_04 layout figures |
| router markers, antenna | none | 0, 0 | route_04 |
| opens, shorts, routing rules | none | 6 of 6 items, 0 router violations | signoff_06 routing check |
| IR drop | at most 3% per rail | 2.60% VDD, 2.63% VSS | signoff_05 ir check; signoff_06 ir check, worst 2.63% |
| DRC, LVS | clean | DRC 3 of 3 items; LVS 7 of 7 (metal traced, no device deck) | signoff_06 drc and lvs checks |
| final netlist equal to synthesis | proof | proved (scan_en = 0) | signoff_06 equiv check |
| clock domain crossings | every crossing listed and synchronized | 12 of 12 items | signoff_06 crossings check |
| scan shift through all 16 chains, final netlist | every bit back | 16 of 16 chains | `make scan-shift`, route_04 |
| rate switch on the final netlist (review finding R6) | no core clock pulse under 500 ps, every beat once | 30 of 30 cases at zero delay, shortest pulse 500 ps; 60 of 60 with SS and FF delays, no pulse shorter than the steady 64 GT/s clock's (469 ps low at a leaf at SS); every beat once | `make rate-switch`, `make rate-switch-sdf`, route_04 |
| hand-off views | load alone, agree with the database and the pin order | 12 of 12 load; 192 clock-to-output arcs within 0.67 ps of the database; SDC files stand alone; 3,144 pins agree | `make views`, route_04 |
| control outputs known after each reset (four states) | none unknown | none unknown, 74 checks at both rates, RTL | `make four-state` |
| review cases of the early key framing | all pass | 3 of 4: **missed** (`review_pack`, E4) | `make review-cases` |

## Building and testing

`make test` is the test command and what CI runs (`.ci/run`): the sign-off
command's lock, design, testbench, coverage and mutant checks on the RTL, the
four-state reset check and its failing case, the review cases of the early
key framing (a listed miss) with their control, the check of the upstream
cycle table against the RTL, the three controls of the testbench (the run
`dlp` must pass on the RTL and fail on each copy that reads the received DLP
bytes, or only their ALIGNED or ACK_VALID flag or bits 9:8 of the FSN or
ACKN, `review_desync` must fail on each copy that mishandles the flits that
the early parse started from another state, and `replay_corrupt`, a run that
the design description has no room for, must pass on the RTL and fail on each
copy that loses a corruption on a replayed copy), then synthesis and placement
cycle table against the RTL, the three controls of the testbench (the run `dlp`
must pass on the RTL and fail on each copy that reads the received DLP bytes,
or only their ALIGNED or ACK_VALID flag or bits 9:8 of the FSN or ACKN,
`review_desync` must fail on each copy that mishandles the flits that the
early parse started from another state, and each settled rule of the
specification has a copy of the RTL that breaks it and a run that must catch
it, `make bench-rules-control`), then synthesis and placement
with the floorplan check (and its failing case), the early sign-off run on
the placed layout, the check that the sign-off configuration's feed points
are those of the floorplan (and its failing case), and the equivalence proof
of the placed netlist with its failing case. On a clean clone of commit
15eda83, `.ci/run` ran all 17 steps in 39 min 39 s, beside the whole
sign-off run signoff_06: 16 passed, and the review cases stood as the
listed miss. Commit d56a14f then made `.ci/run` check first that the kit's
Liberty and LEF files are under `$FLOW_HOME` (`make check-kit`, seen to
fail with `FLOW_HOME` unset or pointing elsewhere); a clean clone of d56a14f
ran `.ci/run` alone in 43 min 29 s with the same result (16 passed, the
review cases listed). Later commits change records and the README, and
since commit 8d4842a the sign-off configuration, the failing-case patches,
the bench and the steps of `make test` (`runs/bench_06.rst`); `.ci/run` has
not been run on them.
review cases listed). Later commits leave the RTL as it is and add the
control `bench-rules-control` (`runs/bench_07.rst`), which `.ci/run` has not
yet run on a clean clone.

`make signoff` builds the level from a clean checkout to GDS (`make final`:
synthesis, floorplan, placement, clock trees, repair in every mode and
corner, routing, fill, extraction and the GDS merge), runs the whole sign-off
command on it, and then the project's own checks, each with its failing
case: the four-state reset check, the review cases of the early key framing
with their control, the cycle table check, the three controls of the
testbench, the feed point check, the scan shift through every
chain and the rate switch on the final netlist, at zero delay and with the
layout's SDF at SS and FF, clock insertion and skew, utilization
and the SLVT share, and the hand-off views (`make views`: abstract LEF,
Liberty at SS, TT and FF for both rates, netlist, SPEF, GDS and the SDC of
each mode, each loaded alone and checked against the database and the pin
order). `make clock-insertion` and `make input-hold` give the tree
insertion at every corner and the hold buffers behind the input ports for
`doc/integration.rst`. A step that fails but stands in `signoff/pending` under its own
name is counted as a listed miss. Other targets: `make synth`, `make place`,
`make cts`, `make route`, `make picture`, `make model` (protocol models,
outside CI).

The project needs the machine's `signoff` command (sign-off checks), the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`, Verilator, OpenROAD, KLayout's
Python module and the team's synthesis, layout, simulation and equivalence
tools; `tools/README.rst` names them, their versions and which step each
runs. `build/` holds every result and is rebuilt from the committed files.

## RTL freeze

The RTL was frozen at commit 0427b7a. One change has followed, with its
reason in the commit message: commit 4bc2d41 took in the fixes of the review
findings E1, E2 and E3 of the early key framing (`doc/design_review.rst`).
The layout route_04, the sign-off checks of signoff_05 and the whole run
signoff_06 were made on it,
and route_03 and the sign-off runs signoff_02 to signoff_04 on 0427b7a. The
bench has changed since the freeze (new runs and sharper checks,
`runs/bench_02.rst` to `runs/bench_05.rst`). Every further RTL change needs
a reason from a report, a review finding or a failing test, written in its
commit message.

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

Each sign-off miss stands in `signoff/pending` with its figure and cause.

- Review finding E4 of the early key framing (`doc/design_review.rst`) is
  open: four CQ writes in beats 2 and 3 with the last one crossing, then four
  in beats 0 and 1 of the next flit, give six lookup deadlines in four read
  cycles, and `review_pack` fails (the listed miss `review-cases`). E1 to E3
  are fixed in the RTL and E5 in the bench, and E6 was corrected in the
  specification. `make review-cases-control` shows the cases of E1 to E3
  failing with the fixes taken out of copies of the RTL.
- A whole sign-off run takes 4 h 20 min here at seven jobs
  (`runs/signoff_06.rst`), most of it in the timing audit behind the checks
  clocks, sdc, constrained and exceptions (2 to 2 h 40 min a mode at SS).
  The command's own process holds about 28 GB after the routing and LVS
  checks, and it starts the audits only while its memory estimate fits, so
  on this 47 GB machine all three run side by side only after its idle
  memory is paged out to swap by hand (`scripts/pageout.py`, a 32 GB swap
  area); without that a whole run takes about 6 h 15 min. `make signoff`
  does not page.
- The faults check judges the twelve project faults of the RTL
  (`[[fault]]` in `signoff/tisza_ftj.toml`), and it passed with all twelve
  caught (run bench_06): the fixes of E1 and of E2 and E3 taken out, the three
  copies that mishandle flits started from another state, the five that read
  the received DLP and a core clock branch that does not wait for the other
  each fail a bench run, and the reset case of the downstream pipe fails the
  four-state check. With the whole bench for each fault the check
  took 2 h 7 min at four jobs; each bench fault now names the one run that
  catches it (`make bench-case`), and the check took 17 s. The failing cases of the netlist and the
  layout (rate switch, scan shift, clock check, figures, floorplan, feed
  points, equivalence) need a built layout and stay make steps only, and so
  do the copies of `make bench-replay-control`, whose run is not in the
  design description.
- Mutants 25 and 98 survive (signoff_05, signoff_06). Mutant 98, the fetch
  queue's bank take limit, changes no port, because no beat completes more
  than four SQ fetches (`runs/bench_02.rst`). Mutant 97, in the new lookup
  path of the main parse, survived the CI trial of a351cef and is caught
  since `review_desync` and `review_dlp` are listed runs.
- Mutant 25 holds the read enable of the queue state register file at 1, and
  no port can show it. The jam engine takes the read data only in the cycle
  after an enabled read, and in that cycle the word is the same with the
  mutant, because a read and a write of one word at one edge give the old
  word either way. We ran the twelve runs of the design description,
  `review_tail`, `replay_corrupt` and the four-state check on a copy with the
  enable tied high, with our register file model and with one that returns
  unknown data when the read is not enabled. We also ran a probe that read
  queue state words soon after six core resets and swept a read across
  doorbell writes to the same word at 260 offsets. Every run passed on
  both copies, and the 274 words read were the same (`runs/bench_06.rst`).
  Only power differs, which the mutant check does not judge. The sign-off
  command sets such a mutant aside only for macros with the pin names of
  fakeram, OpenRAM or IHP, and the kit's register files have other pin
  names, so 25 stays a survivor.
- Mutants 25 (a register file read enabled every cycle) and 98 (the fetch
  queue's bank take limit) survive (signoff_05, signoff_06). Neither changes the ports,
  since the read data is used only after an enabled read and no beat
  completes more than four SQ fetch headers (`runs/bench_02.rst`). The run
  `table` now carries beats with parts of five reads, four recorded, and 98
  still survives it (`runs/bench_07.rst`). Mutant 97, in
  the new lookup path of the main parse, survived the CI trial of a351cef
  and is caught since `review_desync` and `review_dlp` are listed runs.
- The static drop meets 3% by 0.37 points on VSS (route_04), with the
  supply fed at a staggered array of 16 um pads (`doc/integration.rst`). A
  sparser feed at the chip level would break it.
- After the clock tree, hold repair puts 4,053 buffers on the PIPE receive
  data and 2,053 on the trace inputs (`make input-hold`, route_04), because
  their minimum delay outside is 0 from the mean clock arrival.
- The clock check times each clock in the `func64` constraints, where case
  analysis holds the `pclk32` branch gate off, so its `pclk32` line repeats
  the `pclk64` tree. `make clock-insertion` reads `pclk32` in `func32`
  (261.8 ps, 29.2 ps at SS); the check itself is unchanged.
- With gate delays the steady 64 GT/s core clock has low phases of 469 ps
  (SS) and 481 ps (FF) at a leaf, from the tree's unequal rise and fall, so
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
  (`runs/bench_05.rst`). Their lookups are timed as the main parse issues
  them, and so is beat 0 of the gapless flit after them, one a cycle against
  the 8 + b deadline, and such a flit must take no held completion. It does
  not judge these lookups and insertions where they rest on one of the open
  details below, which no run reaches. Outside these flits it expects every
  one of the first four lookups to be made and does not time them (E4). Its
  run `dlp` catches a block that takes the PAYLOAD or ALIGNED flag or any bit
  of the FSN of a corrected flit in either direction, or its ACK_VALID flag or
  any bit of ACKN downstream, from the received bytes. A corrected ACK_VALID
  flag that clears is checked against a corrupted and an inserted entry, and
  one that sets against a corrupted entry only.
- Six questions that the bench left open are settled in the specification as
  the RTL does them, each with a check and a copy of the RTL that it catches
  (`make bench-rules-control`, `runs/bench_07.rst`): the trace reset of beats
  in flight, SQ fetch reads in one beat, the ready order of entries with one
  release time, queued writes across a rate switch, a crossing CQ write whose
  next flit is not changeable (STRADDLED, with its entry kept, now checked to
  the end of every run), and the use of every bit of the three time
  settings. The doorbell and insert queues drain within the quiet cycles of a
  switch, so their part of the busy flag has no failing case at the ports.
- Questions on the specification that the bench leaves open: for a flit that
  the early parse started from another state it does not say whether the count of CQ
  writes ahead of a crossing header belongs to the compared state, whether the
  early parse restarts an aligned flit by the received or the corrected DLP,
  or whether a crossing lookup has until cycle 8 + 3 of the flit where it
  starts or cycle 8 of the flit that holds its key.
