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

The final layout of the top (`top_route_17`): eight slices in two rows of
four, the strip of top logic along the south edge, and the M7 straps over
the slices. The slice alone is `runs/slice_final.png`.

## Status

The slice `tdu_slice` signs off at its outline of 85.104 x 69.93 um: its
full sign-off run ended in SIGNOFF PASS with 28 checks passed (run
`slice_final_3`, commit `5e7d7fd`, recorded in `runs/signoff.csv`). Through
the late kit update its ECO level `tdu_slice_eco` signs off too
(`slice_eco_2`, SIGNOFF PASS with 29 checks, run again with `--record` on
2026-12-26 with the same figures).

The top `tdu` is not signed off. Its last full sign-off run is that of
`top_route_17` after its ECO stage (flow of commit `a735d11`,
`runs/top_route_17.rst`, lines in `runs/reports/signoff_tdu.txt`). It
ended in SIGNOFF FAIL with 21 checks passed:

- Route, deck, LVS, slack (setup +6.6 ps, hold +2.0 ps), equivalence and
  the RTL check all pass now. They failed only on their stale rows in
  `signoff/pending`, which are removed.
- Two checks are left: `clocks` (one flop at 81.8 ps of clock slew at TT,
  and the port registers' skew) and `electrical` (slew and capacitance on
  the nets to the north row of slices, buffered with delay cells).
- A new tree stage for both is in the flow. The top built with it
  (`top_route_23`, `runs/top_route_23.rst`) routes with no violation after
  seven passes, with clock skew of 104.2 ps at SS and 70.5 ps at FF on
  the extracted route (184.2 and 115.4 ps on `top_route_17`). Its ECO
  stage stopped twice in the detailed route on a pin without an access
  point (DRT-1231). The stage now routes the top afresh after its repair,
  and that run had not ended at this commit, so the top has no new
  sign-off run.

The top's ECO level `tdu_eco` ran on that top (`top_eco_2`,
`runs/kit_eco_try.rst`), and its sign-off ended in SIGNOFF OPEN with 26
checks passed. It misses setup by 47.7 ps on one clock-gate enable and has
three slew pins. It also carries the frozen tree's clock misses and 17
moved cells that its `[frozen]` table does not list. Release
1.0 is not declared.

The RTL is frozen at commit `2c51b56` (see the plan, *RTL freeze*, which
also lists the changes made since, each with its reason). The slice is
85.104 x 69.93 um and the top 380.7 x 190.35 um.

## Targets

Each figure names the run that made it. Runs are listed in `runs/runs.rst`,
and sign-off's figures are in `runs/signoff.csv`.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| clock | 800 MHz (1.25 ns) | slice: setup +15.5 ps, hold +9.9 ps, worst over both modes and every corner | `slice_final_3`, sign-off | `5e7d7fd` |
| | | top: setup +6.6 ps, hold +2.0 ps, worst over both modes and every corner; clock slew and port-register skew fail (see *Open items*) | `top_route_17`, sign-off | `a735d11` |
| | | flat, both levels: function setup +9.8 ps and hold +14.2 ps at SS, hold -1.8 ps at FF (inside slices 4 and 7); shift hold +14.2 ps at SS and -1.8 ps at FF on the same path, once the gated flops are timed in shift | `make flat-timing` on the sign-off runs of `slice_final_3` and `top_route_17` (shift figures with the check of `368f83d`) | `a735d11` |
| throughput | 1000 tokens a kcycle | 1000 | bench `workload` in sign-off | `a735d11` |
| hot expert | 1000 choices a kcycle | 1000 | bench `hot` in sign-off | `a735d11` |
| latency | at most 14 cycles | 11 | bench `workload` in sign-off | `a735d11` |
| outline | 2:1, long side south | 380.7 x 190.35 um, exactly 2:1 | own check `outline` on `top_route_17` | `a735d11` |
| slice utilization | 53% | 53.91% (band 51 to 55%) | own check `utilization` on `slice_final_3` | `5e7d7fd` |
| channels | at most 12 um | 11.664 um in a row, 11.88 um between rows | own check `channels` on `top_route_17` | `a735d11` |
| layers | slice M1 to M6, top M1 to M7 | sign-off `routing` passes at both levels | `slice_final_3`; `top_route_17` | `5e7d7fd`; `a735d11` |
| SLVT share | at most 25% | slice 0.57%, top 0.27%, block 0.52% | own check `slvt` on `slice_final_3` and `top_route_17` | `a735d11` |
| static IR drop | 2.5% per rail (slice 1.0%, top 1.5%) | slice 0.342%, top 1.119%, summed 1.461% on the worst rail | sign-off `ir` of both levels, own check `ir` on `slice_final_3` and `top_route_17` | `a735d11` |
| cells | planned about 185,000 after synthesis (plan, *Size*; first estimate 24,000 a slice and 14,000 at the top, limits of 48,000 and 28,000) | slice 19,773 synthesized, 20,342 routed (`slice_final_3`); top 26,965 synthesized, 33,754 routed (`top_route_17`); block 185,149 synthesized | sign-off `size` | `a735d11` |
| macros | 16 | 16 (two in each slice) | sign-off `macros` | `a735d11` |
| bench | every run passes | 12 of 12; coverage 100% of lines and branches; mutants 29 of 30 at both levels | the top's sign-off run | `a735d11` |
| scan | every chain shifts | slice: 2,091 bits through 2,027 flops; block: 37,905 bits through all nine chains (2,631, 3,394, 3,300, 2,527, 2,632, 3,395, 3,300, 2,527 and 75 flops), 48 minutes of Icarus | `make scan-shift-tdu_slice`, `make scan-shift-tdu` on `slice_final_3` and `top_route_17` | `a735d11` |
| | | ECO levels: the same 2,091 bits in the slice and 37,905 bits through the block | `make scan-shift-tdu_slice_eco`, `make scan-shift-tdu_eco` on `slice_eco_2` and `top_eco_2` | `a735d11` |
| own checks | all pass | 6 of 6 | `make checks` on `slice_final_3` and `top_route_17` | `a735d11` |
| register access | 5 `reg_clk` edges from `reg_req` to `reg_ack`, 13 for a POOL read (interface note) | held in every bench run; the mutant that made reads wait for the sweep is caught | `signoff run --only lock,design,bench,mutants` | `7091f47` |
| kit update by ECO, slice | every target under the new kit, no withdrawn cell | SIGNOFF PASS, 29 checks: setup +8.0 ps, hold +10.0 ps, IR 0.34%; 16 instances touched, all resized in place | `slice_eco_2` on `slice_final_3`, `make signoff-tdu_slice_eco` with `--record`, `make eco-diff-tdu_slice_eco` | `5e7d7fd` |
| kit update by ECO, top | every target under the new kit, no withdrawn cell | SIGNOFF OPEN, 26 checks passed: setup -47.7 ps at SS, hold +3.2 ps, open on clocks, electrical and frozen too; 206 instances touched (150 added, 56 resized, 17 moved); own checks 6 of 6 (`make checks-eco`, IR 0.342% + 1.122% = 1.464%) | `top_eco_2` on `top_route_17`, `make signoff-tdu_eco` with `--record`, `make eco-diff-tdu_eco` | `a735d11` |
| kit update by ECO, block | instances touched | 334 (8 x 16 in the slices and 206 at the top) | `make eco-diff` | `a735d11` |
| | | flat, both ECO levels: function setup -18.5 ps at SS (`token_in_valid` into the enable of `u_intake.u_token_second_gate`) and hold -2.2 ps at FF (inside slice 4); shift hold +17.2 ps at SS and +3.0 ps at FF | `make flat-timing-eco` | `a735d11` |

The flat timing ran with `flow/flat_timing.tcl` as committed with this
README, one session a mode and corner. The top's figures come from the
sign-off runs of 2026-12-26 on the databases built by the flow of the
commit named; the flow committed since then has a new tree stage that has
not been built to GDS (`runs/top_route_19.rst`).

## Open items

Closed:

- Specification, interface note, design review (R1 to R12, S1 to S3) and
  the two protocol models, which pass (`doc/models.rst`).
- Full-size RTL, frozen at `2c51b56`, and the top-level bench: 12 runs pass
  in about 5 s, with 100% of 742 lines and 246 branches covered, and mutants
  caught 29 of 30 over all modules at both levels, in the top's sign-off run.
- The slice at 85.104 x 69.93 um from synthesis to GDS and its views, with
  SIGNOFF PASS in both modes at every corner (`slice_final_3`,
  `runs/reports/signoff_tdu_slice.txt`), and its scan shift through 2,027
  flops (2,091 bits).
- The top on the 36.45 um strip from floorplan to GDS (`top_route_17`):
  - The reorder buffer is laid out as a datapath. The global route
    converges with the slice's 25% margin.
  - The detailed route ends with no violation after nine passes. After the
    ECO stage's hold and slew repair, the route ends with none after seven.
  - Sign-off passes routing, the deck, LVS, slack, equivalence, the RTL
    check (no register undecided, since each chain now starts at its
    slice), crossings, gate-level simulation, IR drop, power, levels, bench,
    coverage and mutants.
- The block's scan shift on `top_route_17` and `slice_final_3`: 37,905 bits
  through all nine chains.
- The own checks of `doc/checks.rst` on the final databases: 6 of 6 pass.
- The register port's access bound: 5 edges of `reg_clk` from `reg_req` to
  `reg_ack`, 13 for a POOL read. It is in the interface note and held by
  the bench, and the mutant that made every read wait for the sweep is
  caught (`runs/mutants.rst`).
- The planned size, corrected in the plan (*Size*) to about 185,000 cells
  after synthesis, with its reason.
- The kit update:
  - `make kit` derives it from the installed platform into `build/kit` by
    rules that read the Liberty: 47 cells withdrawn, and M1 to M5
    capacitance raised 12% in the flow and in sign-off's extraction
    (`runs/kit_update.rst`).
  - The ECO stage `flow/kit_eco.tcl`, its levels `tdu_slice_eco` and
    `tdu_eco`, the count of touched instances (`make eco-diff`) and the
    hand-off views (`make handoff`, `doc/integration.rst`), built for all
    four levels on the databases above.
- CI (`make ci`) passed from an empty HOME on a clone (see *Test*).

Open, each listed in `signoff/pending`:

- **Top clocks** (`top_route_17`):
  - One flop, `strip_rsp_status[15]`, reads 81.8 ps of clock slew at TT
    against 60 ps. Its leaf spreads four flops over 83 um.
  - 156 of the 593 port registers stand more than 62.5 ps from the mean
    at SS, and 4 at TT and FF. The load registers come 70 to 80 ps early,
    under the intake's load gates. `u_reorder.dispatch_valid` comes 95.9 ps
    late, on a leaf spread over 48 um.
  - The committed tree stage splits spread leaves and gives a far slice
    clock pin a buffer of its own. It also balances every clock gate and
    slice to the ungated flops. In `top_route_22` this took skew after the
    tree from 127.6 / 78.2 ps to 75.8 / 49.8 ps, and on the global route
    to 95.6 / 63.8 ps, with setup -7.4 ps and hold -9.2 ps. Its detailed
    route reported 20,119, 3,980, 3,151, 112, 8 and 8 violations after its
    first six passes, against 19,270, 3,870, 3,321, 149, 11 and 2 for
    `top_route_17`, and had not ended at the last commit.
- **Top electrical** (`top_route_17`): 58 pins over 320 ps at SS (worst
  742.5 ps) and 14 drivers over their capacitance limit. Slew repair had
  taken the `HB1xp67` delay cells as wire buffers on the 82 to 94 um nets
  to the north row. The flow now makes them usable for hold repair alone.
- **Flat timing** (`top_route_17`): hold -1.8 ps at FF inside slices 7 and
  4, in function and in shift mode. The clock pins of those slices were
  driven from 145 um away, with 288 ps of slew at TT, which the new tree
  stage gives a buffer beside the pin. Until `368f83d` the check left the
  gated flops untimed in shift mode (12,443 of 23,803 register clock
  pins), since the clock gates' Liberty passes no rising edge with the
  scan enable held high. It now reads those cells as sign-off does and
  fails on any flop without its clock.
- **Top kit ECO** (`top_eco_2`, SIGNOFF OPEN): setup -47.7 ps at SS through two swapped
  `HB2xp67` cells, 3 slew pins, the frozen tree's clock misses, and 17
  moved cells that `[frozen]` does not list. The kit ECO now keeps a
  swapped or resized frozen cell at its origin wherever its new outline
  fits (`c54a55b`). Tried on the same top (`top_eco_3`), it moved 7 cells
  instead of 17 and its own timing read setup +5.0 ps at SS. The cells
  that still move are listed under `except` once the frozen top that
  signs off is known.
- **Release 1.0** is not declared, since the frozen top and its ECO do not
  sign off.
- **`make signoff` end to end** has not run from a clean checkout. Its
  steps now run side by side (`b9a7b9f`). One run on this session's build
  folder (log `build/signoff_steps`, commit `6536a06`) passed the slice's
  build, both slice sign-offs (SIGNOFF PASS, 28 and 29 checks, recorded)
  and both slice scan shifts, and stopped where the top's ECO stage failed.
  The steps that needed the top were not started, as intended. From an
  empty build folder the top needs about 2 h 10 min of detailed route, and
  its ECO stage, which now routes the top afresh, about as long again.

Weaknesses found and not yet answered:

- The route stage's repair leaves hold misses that the ECO stage then
  repairs on the extracted route: 198 hold buffers at the global route,
  then -32.9 ps after the second global route, on `top_route_17`. Each such
  ECO costs a detailed route of the whole top.
- The ECO stage reads the extracted networks reduced, since the resizer
  stopped on the full ones. With reduced networks it did not see the far
  pins' slew that sign-off and the flow's own full-network timing read.
- On the global route the slices' clock pins spread over 434 to 540 ps at
  SS in `top_route_22`, against 423 to 446 ps after the tree. The balance
  is made on placement parasitics.
- The ECO levels' sign-off had timed fewer endpoints than the frozen
  levels' (6,808 against 8,646 in the slice, 21,650 against 32,990 at the
  top), all of them in shift mode. The kit's sequential cells were written
  gzipped, and sign-off's timer mends the clock gates' scan-enable arc in
  plain Liberty only, so with `scan_en` held high every gated flop lost its
  clock. Function mode timed every one of them. The kit now keeps the
  platform's plain files for those cells, and `make signoff-tdu_slice_eco`
  on `slice_eco_2` with that kit times 8,646 endpoints (SIGNOFF PASS).
- The top's `clk` tree is about 700 ps long at the slow corner, since it
  delays the top's flops to meet the slices' own trees.
- Four mutants survive, each with its reason in `runs/mutants.rst`.
- A block scan shift takes about 48 minutes in Icarus.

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
from an empty HOME on a clone at commit `f022f6c` in about 7.5 minutes on
this machine.

    make signoff

rebuilds both levels from their sources to GDS, runs the sign-off of each
with `--record`, the scan shift of the slice and of the whole block, flat
timing over both levels and the own checks of `doc/checks.rst`, then takes
both levels through the kit update by ECO and runs the same sign-offs,
scan shifts, flat timing and checks on them, and last builds the hand-off
views of all four levels. Its steps run side by side where their inputs
allow (the Makefile lists what each step waits for): the block's scan
shifts, the kit ECO of the slice and the slice's runs go on beside the
top's detailed route and sign-off. Each step writes its output to
`build/signoff_steps/STEP.log`, and the target names every failed step at
the end. It has not yet run end to end as one command; its steps ran one
by one for the figures above. At 8 threads, one step at a time:

- The slice took about 35 minutes from its sources to its views, and its
  sign-off run about 12 minutes.
- The top took about 2 hours 30 minutes to its routed database, most of it
  in the detailed route (`top_route_17`). Its ECO stage took 1 hour
  40 minutes, and its sign-off run about 30 minutes.
- The top's kit ECO took 33 minutes.
- The block's scan shift took about 48 minutes.

Side by side, the longest chain is the slice's build, the top's build,
the top's kit ECO and the block's scan shift on it: about 5 hours from an
empty build folder if the top's ECO stage has nothing to repair, and
about 6 hours 40 minutes if it repairs and routes again. These are sums
of the times above, not a measured run.
