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

The final layout of the top of release 1.0 (`top_route_27`, run `clean_2`):
eight slices in two rows of four, the strip of top logic along the south
edge, and the M7 straps over the slices. The slice of the present design
is `runs/slice_final_4.png`.

## Status

The present design is not signed off. Release 1.0 (commit `19b7ca2`) was
signed off at every level in run `clean_2`. Since then the RTL has changed
in four ways, each with its reason in the plan (*Changes after the
freeze*):

- Link credits, requests and recalls. A slice keeps 16 credits of every
  device and asks for more out of turn, stall notices call recall visits
  out of turn, a busy slice gets at most 16 at a regular visit, and the
  pool keeps a reserve of 16 (`73dec31` to `7c57a61`).
- Link credits placed by users. The top records which slices' replica maps
  use each device and places idle credit only there, a recall refills the
  idle users and serves the slice that called it, and a busy slice gives
  back at least one credit at a recall but never its last (`247d9f0` to
  `36e9de0`, record `runs/link_credit_users.rst`). This changes the slice
  (`tdu_quota_table`) as well as the top.
- Resets. `token_in_ready`, `load_ready` and `dispatch_valid` are gated by
  the synchronized core reset (`73dec31`).
- Registers. A POOL read no longer waits for the sweep (`cbe6de7`).

The present RTL still misses the requirements on links of devices that
several slices use: a burst, a hot expert's replica moves, the nearest
replica and a burst beside a slow spender miss there. Bench run `shared`
measures four such cases, which stand in `signoff/pending` with their
figures (record `runs/link_credit_demand.rst`). Tries at a mend were run
on the bench and not kept. The nearest (`runs/link_credit_wait_try.patch`,
for the RTL of `68c30bd`) lets a choice wait for its nearest replica's
credit and moves credit sooner. It passes workload, hot and credits and
takes the near replica at every link, but misses a burst at one start, the
hot expert's moves and the slow spender, and fails a `contention` case
written for the old rule.

The levels of the present design stand as follows (figures from the runs
named, at the commits named):

| level | state | run | commit |
|---|---|---|---|
| `tdu_slice` | SIGNOFF PASS, 28 checks: setup +10.3 ps, hold +8.5 ps, IR drop 0.337%, mutants 28 of 30 and 19 of 20 in control logic, utilization 54.996% by sign-off's count (`slice_final_5`, lines in `runs/reports/signoff_slice_final_5.txt`); scan shift PASS, 2,095 bits through 2,031 flops | `make finish-tdu_slice`, `make signoff-tdu_slice` with `--record`, `make scan-shift-tdu_slice` | `3536b96` (layout of `9436d7b`, whose slice sources are unchanged since) |
| `tdu` | not finished: `top_route_33` reached setup +2.0 ps and hold -8.9 ps after the route stage's repairs on the global route, 50,210 cells, 662,060 um of wire, and 23,795 violations after the first detailed-route pass (`top_route_31`: 22,774); the run ended with its session, before its database was written, and has not been run again; not signed off | `make build/tdu/5_route.odb` | `36e9de0` (RTL unchanged since) |
| `tdu_slice_eco` | SIGNOFF PASS, 29 checks: setup +9.8 ps, hold +8.4 ps, 24 instances touched (`slice_eco_4`, lines in `runs/reports/signoff_slice_eco_4.txt`); scan shift PASS, 2,095 bits through 2,031 flops | `make eco-tdu_slice_eco`, `make signoff-tdu_slice_eco` with `--record`, `make scan-shift-tdu_slice_eco` | `620646e` |
| `tdu_eco` | not rebuilt | | |

The last signed-off layouts are release 1.0's (`19b7ca2`), which have the
link credit and reset defects that the present design repairs. The present
RTL has not been through a signed-off top, the kit ECO of the top, the
scan shifts, flat timing, the hand-off views or the release runs. The slice of
the present RTL is signed off (`slice_final_5`), and so is its kit ECO
(`slice_eco_4`).

The kit ECO scripts (`flow/kit_update.py`, `flow/kit_eco.tcl`) and the ECO
stages serve the new layout unchanged, so no script of release 1.0 is
obsolete. The patch `runs/link_credit_overlap.patch` applies to
`tdu_link_alloc.sv` of `344258f` only; the present RTL does not need it.

## Release 1.0

Release 1.0 is the design at commit `19b7ca2`, as one `make signoff` from
a clean checkout built it (run `clean_2`, record `runs/clean_2.rst`, lines
in `runs/reports/signoff_clean_2.txt`). Every level ended in SIGNOFF PASS,
and `signoff run signoff/LEVEL.toml --release` then passed on each level
on that run's build folder:

| level | sign-off | release | setup | hold |
|---|---|---|---|---|
| `tdu_slice` | SIGNOFF PASS, 28 checks | PASS, 29 checks | +15.5 ps | +9.9 ps |
| `tdu_slice_eco` | SIGNOFF PASS, 29 checks | PASS, 30 checks | +8.0 ps | +10.0 ps |
| `tdu` | SIGNOFF PASS, 29 checks | PASS, 30 checks | +27.2 ps | +3.3 ps |
| `tdu_eco` | SIGNOFF PASS, 30 checks | PASS, 31 checks | +12.6 ps | +3.7 ps |

Its hand-off views are listed in `doc/integration.rst`. It has the link
credit and reset defects that the present design repairs.

## Targets

Each figure names the run that made it. Runs are listed in `runs/runs.rst`,
and sign-off's figures are in `runs/signoff.csv`. Rows of the present design
come first. Rows that only release 1.0 has measured say so, since the
present top has not been built to the end.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput | 1000 tokens a kcycle | 1000, and 1000 with `CANDIDATES` = 4 | bench `workload` in `make bench` and `make bench-candidates` | `3536b96` |
| hot expert | 1000 choices a kcycle | 1000, and 1000 with `CANDIDATES` = 4; a hot expert on links of 64 credits of a device that one slice uses takes 1,293 choices in 1,293 cycles through its replica moves (573 in 573 with 4). **Missed** on links of 64 credits that every slice uses: 1,260 choices in 1,302 cycles, 132 not on the nearest replica (`signoff/pending`) | bench `hot` and `credits`, the same; bench `shared` | `3536b96`; `79fda7c` |
| nearest replica | each choice to the nearest replica with room and link capacity | on a near link that one slice uses, 12 of 12 choices near at 16 to 128 credits. **Missed** on a near link that every slice uses: 7, 6, 4, 2 and 1 of 12 choices far at 24, 32, 48, 64 and 79 credits, none at 128 (`signoff/pending`) | bench `credits`; bench `shared` | `3536b96`; `79fda7c` |
| latency | at most 14 cycles | 11, and 11 with `CANDIDATES` = 4, in the measured workload; a burst of 40 tokens on a link of 64 credits after a core reset, at every one of the 64 starts of the window: worst 11 cycles at both sizes (20 at `e82c03f`). **Missed** on links that several slices use: a burst on 64 credits that every slice uses takes up to 17 cycles at 5 of 12 starts, and a burst beside a slow spender on 17 credits up to 55 cycles (`signoff/pending`) | bench `workload` and `credits`, the same; bench `shared` | `3536b96`; `79fda7c` |
| bench | every run passes | the sign-off bench's 12 runs pass, coverage 100% of lines and branches, top mutants passing (CI run at `185d580`); `make bench` 12 of 13, run `shared` fails with 9 misses (outside the sign-off bench) | `make bench`; `signoff run signoff/tdu.toml --only lock,design,bench,coverage,mutants` | `79fda7c`; `185d580` |
| clock, slice | 800 MHz (1.25 ns) | setup +10.3 ps, hold +8.5 ps, worst over both modes and every corner | `slice_final_5`, sign-off of `tdu_slice` | `3536b96` |
| slew and capacitance, slice | the cell library's limits | met, 13 of 13 items | `slice_final_5`, sign-off `electrical` | `3536b96` |
| static IR drop, slice | 1.0% of the 2.5% per rail | 0.337% | `slice_final_5`, sign-off `ir` | `3536b96` |
| cells and macros, slice | planned about 185,000 in the block, 16 macros | 19,997 synthesized in the slice, two macros | `slice_final_5`, sign-off `size` and `macros` | `3536b96` |
| slice mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | `slice_final_5`, sign-off `mutants` | `3536b96` |
| slice utilization | 53% | 55.00% (band 51 to 55%), at the top of the band | own check `utilization` on `slice_final_5` | `3536b96` |
| clock, top | 800 MHz (1.25 ns) | release 1.0 only: setup +27.2 ps, hold +3.3 ps, port-register skew 32.8 ps against 62.5 ps | `clean_2`, sign-off of `tdu` | `19b7ca2` |
| flat timing | setup and hold over both levels | release 1.0 only: setup +15.5 ps at SS, hold +3.6 ps at FF | `clean_2`, `make flat-timing` | `19b7ca2` |
| outline | 2:1, long side south | release 1.0 only: 380.7 x 190.35 um, exactly 2:1 | `clean_2`, own check `outline` | `19b7ca2` |
| channels | at most 12 um | 11.664 um in a row, 7.83 um between rows by the floorplan log of `top_route_31` (own check not yet run on it); release 1.0: 11.664 and 11.88 um | `top_route_31` floorplan; `clean_2`, own check `channels` | `563e639`; `19b7ca2` |
| SLVT share | at most 25% | release 1.0 only: block 0.53% | `clean_2`, own check `slvt` | `19b7ca2` |
| static IR drop | 2.5% per rail | release 1.0 only: 1.461% summed on the worst rail | `clean_2`, own check `ir` | `19b7ca2` |
| kit update by ECO | every target under the new kit | release 1.0 only: SIGNOFF PASS at both ECO levels, 150 instances touched in the block | `clean_2` | `19b7ca2` |
| register access | 5 `reg_clk` edges from `reg_req` to `reg_ack` (interface note) | held in every bench run | `make bench` | `6f3ed59` |

## Open items

Closed:

- Specification, interface note, design review (R1 to R12, S1 to S3, L1 to
  L10, K1 to K6, F1 to F3, U1 to U7) and the two protocol models, which
  pass on the plan before the recalls (`doc/models.rst`).
- The link credit repairs: a second token four cycles after the first
  takes 11 cycles and the nearer replica, a hot expert takes one choice a
  cycle through its replica moves, the random workload at `CANDIDATES` = 4
  gives 1000 tokens a kcycle, a slice that starts on a device that another
  slice spent before takes the near replica, and a choice beside credit
  kept in another slice is dispatched. Each has a case in bench runs
  `workload`, `hot` and `credits`, which failed before the repair.
- Link credits of a device that one slice uses, at `CANDIDATES` = 8 and 4
  (bench run `credits`, cases F, H, J and K, which failed at `e82c03f`):
  a burst of 40 tokens on a link of 64 credits after a core reset meets
  the latency limit at all 64 starts (worst 11 cycles, 20 before), a hot
  expert on links of 64 credits takes one choice a cycle through its
  moves, a choice takes the near replica on links of 16 to 128 credits, and
  a choice beside a slice that spends the device every 10 to 16 cycles is
  dispatched (30 to 36 cycles) instead of dropped. The bench's own reads
  of idle pools follow the users, and run `contention` judges a waiting
  slice beside a busy one by the new keep rule and passes at seeds 0 to 8
  (figures at `185d580` in `runs/link_credit_users.rst`).
- No port takes a transfer at the first edge after `rst_n` falls (bench
  run `reset_core`).
- The goals are measured on spread tables from the first token of the
  traffic, with no relaxed tokens, with the hot expert's replica moves in
  the window, and at `CANDIDATES` = 4 and 8.
- Release 1.0, signed off at every level.

Open:

- The present top has no signed-off layout. The slice and its kit ECO are
  signed off (`slice_final_5`, `slice_eco_4`). The last top build
  (`top_route_33`, on the floorplan of `top_route_31`) ended in its
  detailed route; `top_route_31`'s detailed route on the 40.5 um strip had
  reached 25 violations after six passes on the RTL before the users. The
  present top is 5,000 cells larger, and its first global route needed 25
  extra rounds against 2, so whether its detailed route converges is open
  (design review F1, F3). No layout was started for a mend of the shared
  links, since none was kept. The top's sign-off, its kit
  ECO, both scan shifts, flat timing, the hand-off views and the release
  runs are not run on the present RTL. `doc/integration.rst` gives release
  1.0's views.
- Link credits of a device that several slices use miss the requirements
  (design review U4, U5). Such a device leaves each user fewer than 16
  credits on a short link (below 144 credits for eight users, 48 for two),
  so a burst stalls, a hot expert's move costs stall cycles, and a choice
  takes a dearer replica until its grant out of turn arrives, 8 cycles
  after its first pick or up to 15 when other slices ask in the same
  cycles. Bench run `shared` (in `make bench` and `make bench-candidates`,
  not in the sign-off bench) misses four cases at `79fda7c`, listed in
  `signoff/pending` with their figures and causes. The tries recorded in
  `runs/link_credit_demand.rst` were not kept: the first broke the
  workload's latency (worst 79 cycles), and the nearest still misses three
  of the four cases.
- After a core reset, the placement by users is complete about two windows
  after the network has returned its credits (U3). Both resets clear the
  users record while the map keeps its rows, so the host must write the
  map again after both resets (U7); without that, a scratch run of cases
  F, H and J gave the figures of `e82c03f`.
- Design review U4: a busy slice gives back one credit a recall, so a
  burst in a slice beside one that spends a short shared link between
  every two recalls gets about one credit every 22 to 25 cycles (bench
  run `contention`; case slow spender of run `shared`, 55 cycles on 17
  credits).
- Design review K1: with seven other slices stalled at once, a stalled
  slice waits about 107 to 125 cycles for its recall. No bench case stalls
  seven slices at once.
- The own floorplan check (`make check-top`) on `top_route_31`'s placement
  passes outline, slices, pins, layers and chains and fails `scan` on 49
  flops, whose scan enable reaches them through a cell that the check does
  not take for a buffer. Not yet traced.
- The slice is full. It places at 53.04% and ends at 55.00%, the top of
  the own check's band around the plan's 53%, so CI's floorplan check now
  holds the placed slice to 55% instead of 53%, and any further slice logic
  needs a larger slice outline.
- The mutant that makes a slice ask for credit after most picks on one
  device survives at both levels (`runs/mutants.rst`).
- The recall model fails (`doc/models.rst`). It holds the rules of
  `247d9f0`, not the later ones (the last credit kept at a recall, the
  refill at a recall, the caller, and the starved flag for every waiting
  slice). As committed it meets design review K5. With that check off and
  one credit it finds one credit split between two waiting slices, with the
  second left to a regular visit, which `bb5c4b6` answers in the RTL by
  calling a recall whenever a waiting slice gets nothing. The model has not
  been run on that rule.

Weaknesses found and not yet answered:

- The top's ECO stage repairs once, on the route before its own, and does
  not act on the timing of the route that it makes.
- The slice's ECO stage has no estimate under its repair and does not move
  its hold buffers.
- The slices' views carry no derate measured path by path, and hold into
  slice inputs was not compared against flat timing.
- The ECO stage reads the extracted networks reduced.
- The top's `clk` tree is about 620 ps long at the slow corner.
- Mutants that survive are listed with their reasons in `runs/mutants.rst`.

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
with its floorplan check, and the early sign-off of both levels. The
`.ci/run` at 4 threads passed in a clean clone with an empty HOME at
`79fda7c` in 17 min.

    make bench

runs the bench's 13 runs: the sign-off bench's twelve and run `shared`,
which holds the link-credit cases that the present design misses, so the
target fails on that run and names it.

    make bench-candidates

builds the bench again from a copy of the sources with `CANDIDATES` set to
4 and runs `workload`, `hot`, `credits` and `shared`, since the sign-off bench takes the
parameter only as the package sets it. Any other run of that build, or of
the sign-off bench at another seed, is started as
`build/bench_candidates/obj/Vtdu_tb +test=credits +seed=N +period_ns=1.25`.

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

From an empty build folder at 8 threads it took 5 h 4 min (`clean_2`,
23:04 to 04:09 UTC):

| step | time |
|---|---|
| slice, sources to views | 34 min |
| top, synthesis to final database | 3 h 24 min (route stage 2 h 7 min, ECO stage 1 h 4 min) |
| top sign-off | 15 min |
| top kit ECO (4 threads) | 31 min |
| block scan shift, frozen and ECO | 35 min each |
| hand-off | 9 min |

The ECO stage's time is that of its incremental route, with 18 hold
buffers and 4 slew buffers. Had it found nothing to repair, the run would
have taken about an hour less. If that route stops, the stage routes the
top afresh, which took about 3 h 20 min on `top_route_23`.
