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

The final layout of the top (`top_route_23`): eight slices in two rows of
four, the strip of top logic along the south edge, and the M7 straps over
the slices. The slice alone is `runs/slice_final.png`.

## Status

The slice `tdu_slice` signs off at its outline of 85.104 x 69.93 um: its
full sign-off run ended in SIGNOFF PASS with 28 checks passed (run
`slice_final_3`, commit `5e7d7fd`, recorded in `runs/signoff.csv`). Through
the late kit update its ECO level `tdu_slice_eco` signs off too
(`slice_eco_2`, SIGNOFF PASS with 29 checks). Both were run again with
`--record` as steps of `make signoff` on 2026-12-27, with the same
verdicts and figures.

The top `tdu` is not signed off. Its last full sign-off run is that of
`top_route_23` after its ECO stage, a step of `make signoff` on the build
folder (flow of commit `9867342`, `runs/top_route_23.rst`, lines in
`runs/reports/signoff_tdu.txt`). It ended in SIGNOFF FAIL with 18 checks
passed:

- Routing, drc, lvs, corners, the constraint checks, bench, coverage and
  mutants pass. Setup is +22.5 ps, and the clock slew that failed on
  `top_route_17` passes.
- Seven checks fail because sign-off cannot read the netlist. The tree
  stage had named 118 split and balance clock nets like their buffers, and
  Verilog does not allow a cell and a net of one name. The same clash cut
  those nets' parasitics in the flow's own timing and in sign-off's.
  Commit `39726c7` names them apart. Its tree stage and route stage repeat
  `top_route_23` exactly, through all seven passes of the detailed route
  (`top_route_24`, 0 violations; setup -12.1 ps and hold -5.8 ps on its
  own extraction). Its ECO stage had just started at this commit.
- Hold misses by 13.2 ps at FF into slice 6. The ECO stage's fresh route
  came after its hold repair and routed the clock nets again, which moved
  slice 6's clock pin from 490.2 to 543.3 ps at SS in the flow's own
  timing. The stage now keeps the clock nets' wires; this has not yet run.
- A probe signed off a copy of the database with the nets renamed as the
  new tree stage names them: 24 checks passed, and only slack (hold
  -14.2 ps), clocks, electrical and the levels check, which had no slice
  run in its folder, failed (`runs/top_route_23.rst`).
- Port skew is 64.0 ps against 62.5 ps, at `u_reorder.dispatch_valid`.
- 33 pins are over 320 ps of slew at SS (worst 398.5 ps), on nets from
  the strip to the north row that the detailed route detours. 13 of them
  were over the limit before the ECO stage and stayed over after its
  repair; its fresh route pushed the other 20 over. On the global route
  such nets read far less: the worst net of the route stage read 227.5 ps
  there and 742.0 ps once routed.

The hold miss into slice 6 and the slew misses have one cause, found
after that run (`runs/top_route_25.rst`). The global router took M7
away over every slice, because the slice's abstract obstructs M6 under
it, so no guide crossed a slice on M7. The plan (*Floorplan*) runs the
far row's nets on M7 across the near row. Instead they went round
through the channels between the slices: `net5576`, for example, had
251.7 um of wire and 104 vias for 85 um of span. Slice 6's clock feed
went round the same way, which put slice 6's clock pin 79.5 ps after
the top's mean at SS on the global route.

Commit `2bff129` does three things:

- Each full global route of the top swaps the slices onto a copy of
  their abstract without the M6 obstruction, with an obstruction of the
  whole slice on M6 in the block in its place. On `top_route_24`'s
  database this gave 370 guides across a slice, and the slice clock pins
  came within 14 ps of each other at SS (106 ps before).
- Placement puts five flops beside the logic of their D. Among them is
  `pool_saturated`, which was the top's worst setup path on every route
  and stood 194 um away.
- The route stage repairs its second global route once more and routes
  from a third. That route reads setup +1.6 ps, hold -0.4 ps and no slew
  violation (`top_route_25`, probe of the route stage).

`make signoff` on the build folder built `top_route_25` with this flow
(record `runs/top_route_25.rst`). Its route stage ended with 0 violations
after seven passes. On its own extraction it reads:

- setup +19.9 ps at SS;
- hold -0.9 ps at FF, at 4 endpoints;
- 3 pins over 320 ps at SS, worst 330.3 ps, all in the strip.

`top_route_24` read -12.1 ps, -5.8 ps and 44 pins. The slice clock pins
lie within 33 ps at SS, against 93 ps before. The ECO stage found those
misses and started its fresh route of the whole top, which takes about
3 h 20 min, so it was stopped.

The route stage's database was then signed off as it was, in a worktree:
a probe, not a flow result (`runs/reports/signoff_tdu_route25_probe.txt`).
It passed 17 checks, among them routing, drc, lvs, levels, mutants and
every check that the name clash had failed. What is open is on pending
rows:

- hold -0.9 ps;
- the 3 slew pins;
- port skew 83.2 ps at SS against 62.5 ps. Four port registers share one
  late leaf: `dispatch_valid`, `skid_valid` and the core reset
  synchronizer's two flops.

A second probe took that database through the ECO stage with the
changed nets routed around the kept wires, and then signed it off
(`runs/reports/signoff_tdu_route25_eco_probe.txt`). That route ended at
0 violations in 1 h 31 min. Hold and slew were then met at every corner,
and port skew was the one check open (85.2 ps).

Commit `1b3bf78` adds two more fixes. Neither is in `top_route_25`'s
placement, tree or route.

- The tree stage moves a port register more than 30 ps from the mean of
  the port registers to a leaf near that mean. `dispatch_valid` and
  `skid_valid` shared a leaf 137.8 ps from its parent, and read +72 ps on
  `top_route_25`'s global route. With the rule they move, and the port
  registers lie from 695.7 to 728.3 ps at SS on a global route of the
  tree. Commit `2bfd55f` counts the reset synchronizers too, which the
  probe sign-off found on the same leaf. On `top_route_25`'s placement
  the rule then moves all four.
- The kit ECO's incremental route crosses the slices on M7 too. Tried on
  `top_route_23`'s final database (`top_eco_4`): setup +9.6 ps, hold
  +3.1 ps and one slew pin at 325.2 ps in its own timing, with the route
  at 0 violations after four passes. The DPL-0033 stop of the last
  session is gone.

The top's ECO level `tdu_eco` was not built on `top_route_23`. The kit
ECO stopped in legalization (DPL-0033): its repair had grown a FIRM flop
of the reorder buffer's datapath one site into its neighbour, and the
legalizer does not move FIRM cells. The stage now hands such a cell to
the legalizer; run up to its detailed route on `top_route_23`, it then
passed legalization. Its last sign-off is that of `top_eco_2` on
`top_route_17` (SIGNOFF OPEN, 26 checks passed).
Release 1.0 is not declared.

The RTL is frozen at commit `2c51b56` (see the plan, *RTL freeze*, which
also lists the changes made since, each with its reason). The slice is
85.104 x 69.93 um and the top 380.7 x 190.35 um.

## Targets

Each figure names the run that made it. Runs are listed in `runs/runs.rst`,
and sign-off's figures are in `runs/signoff.csv`.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| clock | 800 MHz (1.25 ns) | slice: setup +15.5 ps, hold +9.9 ps, worst over both modes and every corner | `slice_final_3`, sign-off | `5e7d7fd` |
| | | top: setup +22.5 ps, hold -13.2 ps at FF, worst over both modes and every corner; port-register skew 64.0 ps against 62.5 ps; the netlist is unreadable (see *Status*) | `top_route_23` after its ECO stage, sign-off | `9867342` |
| | | top, earlier: setup +6.6 ps, hold +2.0 ps; clock slew and port-register skew failed | `top_route_17`, sign-off | `a735d11` |
| | | flat, both levels: function setup +9.8 ps and hold +14.2 ps at SS, hold -1.8 ps at FF (inside slices 4 and 7); shift hold +14.2 ps at SS and -1.8 ps at FF on the same path, once the gated flops are timed in shift | `make flat-timing` on the sign-off runs of `slice_final_3` and `top_route_17` (shift figures with the check of `368f83d`); on `top_route_23` the check fails with 254 drivers without parasitics, the clock nets whose names clash | `a735d11`; `9867342` |
| throughput | 1000 tokens a kcycle | 1000 | bench `workload` in sign-off | `a735d11` |
| hot expert | 1000 choices a kcycle | 1000 | bench `hot` in sign-off | `a735d11` |
| latency | at most 14 cycles | 11 | bench `workload` in sign-off | `a735d11` |
| outline | 2:1, long side south | 380.7 x 190.35 um, exactly 2:1 | own check `outline` on `top_route_17` | `a735d11` |
| slice utilization | 53% | 53.91% (band 51 to 55%) | own check `utilization` on `slice_final_3` | `5e7d7fd` |
| channels | at most 12 um | 11.664 um in a row, 11.88 um between rows | own check `channels` on `top_route_17` | `a735d11` |
| layers | slice M1 to M6, top M1 to M7 | sign-off `routing` passes at both levels | `slice_final_3`; `top_route_17` | `5e7d7fd`; `a735d11` |
| SLVT share | at most 25% | slice 0.57%, top 0.41%, block 0.54% | own check `slvt` on `slice_final_3` and `top_route_23` | `9867342` |
| static IR drop | 2.5% per rail (slice 1.0%, top 1.5%) | slice 0.342%, top 1.119%, summed 1.461% on the worst rail | sign-off `ir` of both levels, own check `ir` on `slice_final_3` and `top_route_17` | `a735d11` |
| cells | planned about 185,000 after synthesis (plan, *Size*; first estimate 24,000 a slice and 14,000 at the top, limits of 48,000 and 28,000) | slice 19,773 synthesized, 20,342 routed (`slice_final_3`); top 26,965 synthesized, 33,754 routed (`top_route_17`); block 185,149 synthesized | sign-off `size` | `a735d11` |
| macros | 16 | 16 (two in each slice) | sign-off `macros` | `a735d11` |
| bench | every run passes | 12 of 12; coverage 100% of lines and branches; mutants 29 of 30 at both levels | the top's sign-off run | `a735d11` |
| scan | every chain shifts | slice: 2,091 bits through 2,027 flops; block: 37,905 bits through all nine chains (2,631, 3,394, 3,300, 2,527, 2,632, 3,395, 3,300, 2,527 and 75 flops), 48 minutes of Icarus | `make scan-shift-tdu_slice`, `make scan-shift-tdu` on `slice_final_3` and `top_route_17` | `a735d11` |
| | | ECO levels: the same 2,091 bits in the slice and 37,905 bits through the block | `make scan-shift-tdu_slice_eco`, `make scan-shift-tdu_eco` on `slice_eco_2` and `top_eco_2` | `a735d11` |
| own checks | all pass | 5 of 6 on `top_route_23`: `ir` fails, since sign-off's report has no IR figure when the netlist cannot be read; 6 of 6 on `top_route_17` | `make checks` on `slice_final_3` with each top | `9867342`; `a735d11` |
| register access | 5 `reg_clk` edges from `reg_req` to `reg_ack`, 13 for a POOL read (interface note) | held in every bench run; the mutant that made reads wait for the sweep is caught | `signoff run --only lock,design,bench,mutants` | `7091f47` |
| kit update by ECO, slice | every target under the new kit, no withdrawn cell | SIGNOFF PASS, 29 checks: setup +8.0 ps, hold +10.0 ps, IR 0.34%; 16 instances touched, all resized in place | `slice_eco_2` on `slice_final_3`, `make signoff-tdu_slice_eco` with `--record`, `make eco-diff-tdu_slice_eco` | `5e7d7fd` |
| kit update by ECO, top | every target under the new kit, no withdrawn cell | SIGNOFF OPEN, 26 checks passed: setup -47.7 ps at SS, hold +3.2 ps, open on clocks, electrical and frozen too; 206 instances touched (150 added, 56 resized, 17 moved); own checks 6 of 6 (`make checks-eco`, IR 0.342% + 1.122% = 1.464%) | `top_eco_2` on `top_route_17`, `make signoff-tdu_eco` with `--record`, `make eco-diff-tdu_eco` | `a735d11` |
| kit update by ECO, block | instances touched | 334 (8 x 16 in the slices and 206 at the top) | `make eco-diff` | `a735d11` |
| | | flat, both ECO levels: function setup -18.5 ps at SS (`token_in_valid` into the enable of `u_intake.u_token_second_gate`) and hold -2.2 ps at FF (inside slice 4); shift hold +17.2 ps at SS and +3.0 ps at FF | `make flat-timing-eco` | `a735d11` |

The flat timing ran with `flow/flat_timing.tcl` as committed with this
README, one session a mode and corner. The top's figures come from the
sign-off runs on the databases built by the flow of the commit named.
`top_route_23` was built by the flow of `9867342`. The flow committed
since differs in net names of the tree stage (`39726c7`), which repeat
that top up to its detailed route, and in the kit ECO (`4020f5d`).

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
- The own checks of `doc/checks.rst` on `slice_final_3` and
  `top_route_17`: 6 of 6 pass.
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

- **Top netlist**: closed. The clash of 118 clock net names with their
  buffers' names (`top_route_23`) is fixed in the tree stage (`39726c7`).
  The probe sign-off of `top_route_25`'s route passes gatesim, equiv,
  rtl, structure, crossings, power, ir and parasitics, and their pending
  rows are gone.
- **Top hold** (probe sign-off of `top_route_25`'s route): -0.9 ps at FF,
  4 endpoints. Before, `top_route_23` read -13.2 ps into slice 6, whose
  clock feed detoured through a channel. With the global routes across
  the slices (`2bff129`) slice 6 sits +4.1 ps from the mean. The ECO
  stage repairs the rest, but its fresh route of the whole top takes
  about 3 h 20 min. It has not run on `top_route_25`.
- **Top clocks** (same probe): port skew 83.2 ps at SS against 62.5 ps.
  Four port registers share one leaf that stands 137.8 ps from its
  parent. The tree-stage rule of `1b3bf78` and `2bfd55f` moves all four
  on `top_route_25`'s placement. It has not been routed or signed off.
- **Top electrical** (same probe): 3 pins over 320 ps at SS, worst
  330.3 ps, in the strip. `top_route_23` had 33. Those were the nets of
  85 to 120 um from the strip to the north row, which ran up to three
  times their span through the channels. Their global route had no M7
  over any slice (`runs/top_route_25.rst`), not detours of the detailed
  route as `runs/top_route_23.rst` first said. `2bff129` gives the
  global route M7 there.
- **Flat timing**: not run on `top_route_25`. On `top_route_23` it failed
  with 254 drivers without parasitics, from the name clash. The last
  figures are `top_route_17`'s.
- **Top kit ECO**: not signed off on a top of the current flow. Run by
  hand on `top_route_23`'s final database with the flow of `1b3bf78`
  (`top_eco_4`), it got past the DPL-0033 stop and its route ended at 0
  violations. Its own timing read setup +9.6 ps, hold +3.1 ps and one
  pin at 325.2 ps. No sign-off ran, since that netlist has the name
  clash. Its last sign-off, `top_eco_2` on `top_route_17`, was SIGNOFF
  OPEN with setup -47.7 ps at SS, 3 slew pins, the frozen tree's clock
  misses and 17 moved cells. The in-place rule moves 7 there instead
  (`top_eco_3`).
- **Release 1.0** is not declared, since the frozen top and its ECO do not
  sign off.
- **`make signoff` end to end** has not run from a clean checkout. On the
  build folder (03:43 to 04:20 on 2026-12-27, after the top's ECO stage,
  log `build/signoff_steps`) it passed the slice's build, both slice
  sign-offs (SIGNOFF PASS, recorded), both slice scan shifts and the
  top's finish, failed the top's sign-off, block scan shift, flat timing,
  own checks and kit ECO as above, and did not start the steps that read
  the kit ECO. From an empty build folder the top's route stage takes
  about 2 h 35 min (`top_route_25`). An ECO stage that repairs anything
  takes about 1 h 30 min more with the incremental route of `ada3f10`,
  and about 3 h 20 min if that route stops and the fresh one follows. The
  whole run then takes about 5, 6 or 8 hours (see *Test*).

Weaknesses found and not yet answered:

- The ECO stage routed every signal net of the top afresh once it
  repaired anything, about 3 h 20 min, since its incremental route had
  stopped on DRT-1231 (`runs/top_route_23.rst`). On `top_route_25` the
  route stage repairs its route twice, and its extraction still missed by
  0.9 ps of hold and three slew pins.
  - An incremental ECO route of that database, tried as a probe, ended
    with 0 violations after seven passes. It took 1 h 31 min and read
    setup +19.8 ps, hold +2.4 ps and no slew violation
    (`runs/top_route_25.rst`).
  - So the stage routes around the kept wires again, and falls back to
    the fresh route only if that route stops (`ada3f10`). The fallback
    has not been run in that form.
  - Two changes aim to leave the ECO stage nothing; neither has been
    through a detailed route yet:
    - An R driver of a slew miss first takes its L twin of the same
      outline, which keeps every wire (`b686f12`, a procedure since
      `c87d301`), in the ECO stage and on the route stage's last global
      route. On `top_route_25` that cleared all three pins.
    - The route stage's second round keeps 6 ps of hold (`db76000`). A
      probe of the current route stage up to its detailed route read
      setup +8.8 ps and hold +4.7 ps on its last global route.
- The ECO stage repairs once, on the route before its own, and does not
  time the route it makes: on `top_route_23` it ended with hold -13.2 ps
  and new slew pins.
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
from an empty HOME on a clone at commit `e53f28b` in 546 s on this
machine, beside a top detailed route at 8 threads.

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
the end. It has not yet run end to end from a clean checkout; on the
build folder it ran once with every stage already built up to the top's
ECO stage (see *Open items*). At 8 threads, one step at a time:

- The slice took about 35 minutes from its sources to its views, and its
  sign-off run about 10 minutes.
- The top took about 3 hours to its routed database, most of it in the
  route stage (2 h 35 min on `top_route_25`). Its ECO stage took
  3 h 22 min with the fresh route (`top_route_23`); the incremental route
  took 1 h 31 min in a probe (`top_route_25`). Its sign-off run took about
  22 minutes.
- The top's kit ECO took 33 minutes (`top_eco_2`).
- The block's scan shift took about 48 minutes (`top_route_17`).

Side by side, the longest chain is the slice's build, the top's build
and ECO stage, the top's kit ECO and the block's scan shift on it. From
an empty build folder that is about 5 hours if the ECO stage has nothing
to repair, about 6 hours 30 minutes with its incremental route, and
about 8 hours 20 minutes with the fresh one. These are sums of the times
above, not measured runs.
