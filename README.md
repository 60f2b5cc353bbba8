# Helvetios-TDU

Helvetios-TDU is the token dispatch unit of our mixture-of-experts accelerator
die. It takes one token per cycle from the gating network, each with two
expert choices, and sends every choice to the cheapest replica of its expert
that has room and link credit, then joins the two choices again and
dispatches the token in arrival order. It is built in ASAP7 at 800 MHz as a
top level `tdu` holding eight copies of the hardened partition `tdu_slice`,
with 16 register-file macros. The specification is `doc/plan.rst`, with the
ports and registers in `doc/interface.rst`.

![tdu final layout](runs/top_final.png)

The final layout of the top (`top_route_26`, run `clean_1`): eight slices
in two rows of four, the strip of top logic along the south edge, and the
M7 straps over the slices. The slice alone is `runs/slice_final.png`.

## Status

One `make signoff` from a clean checkout at commit `cbc6bc9` (run
`clean_1`, 2026-12-27, record `runs/clean_1.rst`, lines in
`runs/reports/signoff_clean_1.txt`) rebuilt both levels and both ECO
levels from their sources. It gave:

| level | sign-off | figures |
|---|---|---|
| `tdu_slice` | SIGNOFF PASS, 28 checks | setup +15.5 ps, hold +9.9 ps |
| `tdu_slice_eco` | SIGNOFF PASS, 29 checks | setup +8.0 ps, hold +10.0 ps |
| `tdu` | SIGNOFF FAIL, 28 checks passed, `electrical` failed | setup +27.3 ps, hold +3.5 ps and port skew 32.7 ps, with 12 pins over the slew limit at SS (worst 637 ps) and 2 over the capacitance limit |
| `tdu_eco` | SIGNOFF PASS, 30 checks | setup +12.6 ps, hold +3.6 ps |

Flat timing, the scan shifts, the own checks and the hand-off of that run
pass at every level. So the block is not signed off, and release 1.0 is
not declared. The frozen top's one miss comes from its ECO stage:

- All the over-limit pins sit on six nets from slice outputs to strip
  flops.
- Each of those nets is driven by one of the stage's 20 hold buffers.
- The resizer put each of those hold buffers at its driver, the slice pin,
  so the buffer drove the whole net to the strip. The stage also timed the
  nets made by its repair with no wire, since it read only the route's
  SPEF with no estimate beneath it.

Commits `6d72c94` to `f80f770` give the top's ECO stage the kit ECO's
estimate and a slew repair after the hold buffers. Tried on a copy of
`clean_1`'s routed top, they left the miss as it was
(`runs/top_route_26_eco.rst`). The hold buffers had gone in at the slice
pins, in the channel between the slice rows, 80 um from their flops, and
the estimate read those nets within the limits. Commit `82ea8d1` moves
each new hold buffer beside its one load. On the same copy it moved 15 of
18 and routed to 0 violations. Its sign-off passed 28 checks, electrical
among them (setup +27.2 ps, hold +3.3 ps), and failed only `record`,
since the probe's worktree held `runs/signoff.csv` as of `cbc6bc9`. A
clean run with it has not been made.

Two changes made before `clean_1` closed what `top_route_25` had left
open:

- The top's constraints give the slices' views an early derate of 0.91
  (`cbc6bc9`, `runs/slice_view_derate.rst`). The views come from
  write_timing_model, which writes the slice's maximum-analysis delays
  without derate, so hold from a slice output read up to 12.5 ps better on
  the views than in flat timing. Flat timing failed by 2.85 ps on
  `top_route_25`'s ECO probe and passes on `clean_1` (+3.7 ps at FF).
- Port skew, open at 83.2 ps on `top_route_25`, is 32.7 ps on `clean_1`.
  The port-register rule of the tree stage (`1b3bf78`, `2bfd55f`) did
  this.

The RTL is frozen at commit `2c51b56` (see the plan, *RTL freeze*, which
also lists the changes made since, each with its reason). The slice is
85.104 x 69.93 um and the top 380.7 x 190.35 um.

## Targets

Each figure names the run that made it. Runs are listed in `runs/runs.rst`,
and sign-off's figures are in `runs/signoff.csv`.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| clock | 800 MHz (1.25 ns) | slice: setup +15.5 ps, hold +9.9 ps, worst over both modes and every corner | `clean_1`, sign-off of `tdu_slice` | `cbc6bc9` |
| | | top: setup +27.3 ps, hold +3.5 ps, worst over both modes and every corner, with port-register skew of 32.7 ps against 62.5 ps | `clean_1`, sign-off of `tdu` | `cbc6bc9` |
| | | flat, both levels: function setup +15.5 ps at SS, hold +12.1 ps at SS and +3.7 ps at FF, and shift hold the same | `clean_1`, `make flat-timing` | `cbc6bc9` |
| slew and capacitance | the cell library's limits, 320 ps at the top's pins | slice: met. Top: 12 pins over at SS (worst 637 ps) and 2 hold buffers over their capacitance limit, all on six nets of the ECO stage's hold buffers (see *Status*) | `clean_1`, sign-off `electrical` | `cbc6bc9` |
| throughput | 1000 tokens a kcycle | 1000 | bench `workload` in sign-off | `cbc6bc9` |
| hot expert | 1000 choices a kcycle | 1000 | bench `hot` in sign-off | `cbc6bc9` |
| latency | at most 14 cycles | 11 | bench `workload` in sign-off | `cbc6bc9` |
| outline | 2:1, long side south | 380.7 x 190.35 um, exactly 2:1 | `clean_1`, own check `outline` | `cbc6bc9` |
| slice utilization | 53% | 53.91% (band 51 to 55%) | `clean_1`, own check `utilization` | `cbc6bc9` |
| channels | at most 12 um | 11.664 um in a row, 11.88 um between rows | `clean_1`, own check `channels` | `cbc6bc9` |
| layers | slice M1 to M6, top M1 to M7 | sign-off `routing` passes at both levels | `clean_1` | `cbc6bc9` |
| SLVT share | at most 25% | slice 0.57%, top 0.36%, block 0.53% | `clean_1`, own check `slvt` | `cbc6bc9` |
| static IR drop | 2.5% per rail (slice 1.0%, top 1.5%) | slice 0.342%, top 1.119%, summed 1.461% on the worst rail | `clean_1`, sign-off `ir` of both levels and own check `ir` | `cbc6bc9` |
| cells | planned about 185,000 after synthesis (plan, *Size*; first estimate 24,000 a slice and 14,000 at the top, limits of 48,000 and 28,000) | slice 19,773 synthesized and 19,587 placed, top 26,965 synthesized and 28,679 placed, block 185,149 synthesized | `clean_1`, sign-off `size` | `cbc6bc9` |
| macros | 16 | 16 (two in each slice) | `clean_1`, sign-off `macros` | `cbc6bc9` |
| bench | every run passes | 12 of 12, coverage 100% of lines and branches, mutants 29 of 30 at both levels | `clean_1`, sign-off of both levels | `cbc6bc9` |
| scan | every chain shifts | slice: 2,091 bits through 2,027 flops. Block: 37,887 bits through all nine chains (2,631, 3,393, 3,301, 2,527, 2,631, 3,394, 3,302, 2,527 and 75 flops), 33.6 minutes of Icarus | `clean_1`, `make scan-shift-tdu_slice` and `make scan-shift-tdu` | `cbc6bc9` |
| | | ECO levels: the same 2,091 bits in the slice, and 37,887 bits through the block | `clean_1`, `make scan-shift-tdu_slice_eco` and `make scan-shift-tdu_eco` | `cbc6bc9` |
| own checks | all pass | 6 of 6 at the frozen levels and 6 of 6 at the ECO levels | `clean_1`, `make checks` and `make checks-eco` | `cbc6bc9` |
| register access | 5 `reg_clk` edges from `reg_req` to `reg_ack`, 13 for a POOL read (interface note) | held in every bench run, and the mutant that made reads wait for the sweep is caught | `signoff run --only lock,design,bench,mutants` | `7091f47` |
| kit update by ECO, slice | every target under the new kit, no withdrawn cell | SIGNOFF PASS, 29 checks: setup +8.0 ps, hold +10.0 ps, IR 0.34%. 16 instances touched, all resized in place | `clean_1`, sign-off of `tdu_slice_eco` and `make eco-diff-tdu_slice_eco` | `cbc6bc9` |
| kit update by ECO, top | every target under the new kit, no withdrawn cell | SIGNOFF PASS, 30 checks: setup +12.6 ps, hold +3.6 ps, IR 0.342% + 1.123% = 1.465% in `make checks-eco`. 37 instances touched (13 added, 24 resized, none moved) | `clean_1` (`top_eco_5`), sign-off of `tdu_eco` and `make eco-diff-tdu_eco` | `cbc6bc9` |
| kit update by ECO, block | instances touched | 165 (8 x 16 in the slices and 37 at the top) | `make eco-diff` on `clean_1` | `cbc6bc9` |
| | | flat, both ECO levels: function setup +8.0 ps at SS, hold +15.3 ps at SS and +3.6 ps at FF, and shift hold the same | `clean_1`, `make flat-timing-eco` | `cbc6bc9` |

The flat timing ran with `flow/flat_timing.tcl`, one session a mode and
corner. Every figure above comes from the one run `clean_1`, made by
`make signoff` at commit `cbc6bc9` from an empty build folder, except the
register-access row.

## Open items

Closed:

- Specification, interface note, design review (R1 to R12, S1 to S3) and
  the two protocol models, which pass (`doc/models.rst`).
- Full-size RTL, frozen at `2c51b56`, and the top-level bench: 12 runs
  pass, with 100% of lines and branches covered, and mutants caught 29 of
  30 at both levels.
- The slice, its ECO level and the top's ECO level sign off in `clean_1`
  (SIGNOFF PASS), and `signoff run --release` on the slice passed every
  release bar there (29 checks).
- Flat timing over both levels in both modes at SS and FF, and over both
  ECO levels. It failed on `top_route_25` and passes on `clean_1`
  (`runs/slice_view_derate.rst`).
- Port skew at the top, 32.7 ps on `clean_1`.
- The top's route: 0 violations after the route stage and after the ECO
  stage, and drc and lvs pass in sign-off.
- Both scan shifts at both levels, and the own checks of `doc/checks.rst`,
  6 of 6 at the frozen and at the ECO levels.
- The register port's access bound (5 edges of `reg_clk` from `reg_req`
  to `reg_ack`, 13 for a POOL read), in the interface note and held by the
  bench (`runs/mutants.rst`).
- The planned size, corrected in the plan (*Size*) to about 185,000 cells
  after synthesis, with its reason.
- The kit update (`make kit`, `runs/kit_update.rst`), the kit ECO of both
  levels, the count of touched instances (`make eco-diff`) and the
  hand-off views of all four levels (`make handoff`,
  `doc/integration.rst`), all built by `clean_1`.
- CI (`make ci`) passes from an empty HOME on a clone (see *Test*).

Open, each listed in `signoff/pending`:

- **Top electrical** (`tdu:electrical`). `clean_1`'s frozen top has 12
  pins over the slew limit at SS (worst 637 ps) and 2 hold buffers over
  their capacitance limit. The cause is in *Status*. A first fix, the
  placement estimate, did not clear it on a copy of `clean_1`'s route. The
  second, hold buffers beside their load (`82ea8d1`), cleared it there
  (electrical, slack and clocks pass). It has not been through a clean
  run, so the row stays.
- **Release 1.0** waits for a clean `make signoff` in which the frozen top
  signs off too. From an empty build folder that run took 5 h 8 min.

Weaknesses found and not yet answered:

- The top's ECO stage repairs once, on the route before its own, and does
  not act on the timing of the route that it makes. `clean_1` shows what
  that costs. Its new estimate answers the cause seen there, but a miss of
  another kind would still reach sign-off.
- The slice's ECO stage keeps the old way, with no estimate under its
  repair, since the signed-off slice was built so. Its sign-off passes
  electrical. Changing it rebuilds every view and the whole top.
- The slices' views carry no derate. The top's early derate of 0.91 was
  set from six paths that flat timing failed on one database, and it was
  not compared path by path over every slice output. Hold into slice
  inputs was not compared. The top's own hand-off models have the same
  property, and no factor was measured for them (`doc/integration.rst`,
  *Timing views*).
- The ECO stage reads the extracted networks reduced, since the resizer
  stopped on the full ones.
- The top's `clk` tree is about 670 ps long at the slow corner, since it
  delays the top's flops to meet the slices' own trees.
- Four mutants survive, each with its reason in `runs/mutants.rst`.

## Tools

The project needs the installed tools: Yosys (with read_slang), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off. Only a `signoff run` that ends in SIGNOFF PASS is signed
off. `make model` also needs Debian's `rumur`.

## Test

    make ci

runs what CI runs (`.ci/run` calls it): the sign-off command on the sources,
the bench, coverage and mutants, the slice flow through global placement
with its floorplan check, and the early sign-off of both levels. It passed
from an empty HOME on a clone at commit `cbc6bc9` in 519 s, and at
`6b67557` in 448 s, on this machine beside a top detailed route at
8 threads.

    make signoff

rebuilds both levels from their sources to GDS, runs the sign-off of each
with `--record`, the scan shift of the slice and of the whole block, flat
timing over both levels and the own checks of `doc/checks.rst`, then takes
both levels through the kit update by ECO and runs the same sign-offs,
scan shifts, flat timing and checks on them, and last builds the hand-off
views of all four levels. Its steps run side by side where their inputs
allow (the Makefile lists what each step waits for). Each step writes its
output to `build/signoff_steps/STEP.log`, and the target names every
failed step at the end.

From an empty build folder at 8 threads it took 5 h 8 min (`clean_1`,
15:33 to 20:41 UTC):

| step | time |
|---|---|
| slice, sources to views | 37 min |
| top, synthesis to final database | 3 h 23 min (route stage 2 h 9 min, ECO stage 1 h 2 min) |
| top sign-off | 15 min |
| top kit ECO (4 threads) | 32 min |
| block scan shift, frozen and ECO | 34 and 35 min |
| hand-off | 9 min |

The ECO stage's time is that of its incremental route, with 20 hold
buffers and 4 slew buffers. Had it found nothing to repair, the run would
have taken about an hour less. If that route stops, the stage routes the
top afresh, which took about 3 h 20 min on `top_route_23`.
