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

The final layout of the top (`top_route_8`): eight slices in two rows of
four, the strip of top logic along the south edge, and the M7 straps over
the slices. The slice alone is `runs/slice_final.png`.

## Status

The slice `tdu_slice` signs off at its new outline of 85.104 x 69.93 um:
its full sign-off run ended in SIGNOFF PASS with 28 checks passed (run
`slice_final_3`, commit `5e7d7fd`, recorded in `runs/signoff.csv`). The
slice was made as short as its two stacked register files allow so that
the top's strip grows from 29.97 to 36.45 um inside the same outline,
since on the narrower strip no top could be routed (`top_route_16`,
`runs/top_route_16.rst`).

The top `tdu` is not signed off. Its last full sign-off run is still that
of `top_route_8` (flow of commit `ab8f37d`, on the earlier slice
`slice_final_2`), which ended in SIGNOFF FAIL with 19 checks passed; each
failed check has a row in `signoff/pending`. The top on the new strip
(`top_route_17`, `runs/top_route_17.rst`, placement in
`runs/top_route_17_place.png`) places, builds its tree and routes globally
with the full capacity margin and no overflow, and its detailed route ends
with no violation after nine passes; see *Open items*.

Through the late kit update, the slice's ECO level `tdu_slice_eco` signs
off on the new slice too (`slice_eco_2`, SIGNOFF PASS with 29 checks). The top's ECO level has run only as a trial on
`top_route_8`, and release 1.0 is not declared.

The RTL is frozen at commit `2c51b56` (see the plan, *RTL freeze*, which also
lists the changes made since, each with its reason). The slice is
85.104 x 69.93 um and the top 380.7 x 190.35 um.

## Targets

Each figure names the run that made it. Runs are listed in `runs/runs.rst`,
and sign-off's figures are in `runs/signoff.csv`.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| clock | 800 MHz (1.25 ns) | slice: setup +15.5 ps, hold +9.9 ps, worst over both modes and every corner | `slice_final_3`, sign-off | `5e7d7fd` |
| | | top, on `slice_final_2`: setup -6.8 ps at SS, hold -29.8 ps at FF; recovery -2.93 ns in shift mode, met once the constraints bound `reg_rst_n` by one period of `clk` in each mode (`signoff run --only slack` and four more groups on the same database) | `top_route_8`, sign-off | `ab8f37d` |
| | | flat, both levels: function setup -101.0 ps at SS, hold -26.4 ps at SS and -29.8 ps at FF; shift hold -22.9 ps at SS and -21.4 ps at FF | `make flat-timing` on both sign-off runs | see below |
| throughput | 1000 tokens a kcycle | 1000 | bench `workload` in sign-off | `4bc59ec` |
| hot expert | 1000 choices a kcycle | 1000 | bench `hot` in sign-off | `4bc59ec` |
| latency | at most 14 cycles | 11 | bench `workload` in sign-off | `4bc59ec` |
| outline | 2:1, long side south | 380.7 x 190.35 um, exactly 2:1 | own check `outline` on `top_route_8` | `ab8f37d` |
| slice utilization | 53% | 53.91% (band 51 to 55%) | own check `utilization` on `slice_final_3` | `5e7d7fd` |
| channels | at most 12 um | 11.664 um in a row, 11.88 um between rows | own check `channels` on `top_route_8` | `ab8f37d` |
| layers | slice M1 to M6, top M1 to M7 | slice: sign-off `routing` passes; top: on M2 to M7, with 459 route violations left | `slice_final_3`; `top_route_8` | `5e7d7fd`; `ab8f37d` |
| SLVT share | at most 25% | slice 0.57%, top 0.24%, block 0.51% | own check `slvt` on `slice_final_3` and `top_route_8` | `5e7d7fd` |
| static IR drop | 2.5% per rail (slice 1.0%, top 1.5%) | slice 0.34% (`slice_final_3`); top 1.09% and summed 1.42% on the worst rail (`top_route_8` with `slice_final_2`) | sign-off `ir` of both levels, own check `ir` | `5e7d7fd`; `ab8f37d` |
| cells | planned about 185,000 after synthesis (plan, *Size*; first estimate 24,000 a slice and 14,000 at the top, limits of 48,000 and 28,000) | slice 19,773 synthesized, 20,342 routed (`slice_final_3`); top 26,973 synthesized (26,771 on `top_route_8`), 35,192 routed; block 185,157 synthesized | sign-off `size`, `slice_final_2`, `top_route_8`; top synthesis at `cd8023e` | `ab8f37d` |
| macros | 16 | 16 (two in each slice) | sign-off `macros` | `4bc59ec` |
| bench | every run passes | 12 of 12; coverage 100% of lines and branches; mutants 29 of 30 at both levels | the top's sign-off run | `ab8f37d` |
| register access | 5 `reg_clk` edges from `reg_req` to `reg_ack`, 13 for a POOL read (interface note) | held in every bench run; the mutant that made reads wait for the sweep is caught | `signoff run --only lock,design,bench,mutants` | `7091f47` |
| kit update by ECO, slice | every target under the new kit, no withdrawn cell | SIGNOFF PASS, 29 checks: setup +8.0 ps, hold +10.0 ps, IR 0.34%; 16 instances touched, all resized in place | `slice_eco_2` on `slice_final_3`, `make signoff-tdu_slice_eco` with `--record`, `make eco-diff-tdu_slice_eco` | `5e7d7fd` |
| kit update by ECO, top | every target under the new kit | trial on `top_route_8` only: setup -10.2 ps, hold -18.1 ps, 108 slew misses, 720 route violations after two passes | `kit_eco_try` | this commit's scripts |

The flat timing ran with `flow/flat_timing.tcl` as committed with this
README, one session a mode and corner, on the sign-off runs of `slice_final_2`
and `top_route_8`.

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
  flops (2,091 bits). The ECO stage now repairs slew too, which the first
  sign-off run of this slice failed by 1.3 ps on one net of 86 loads.
- The top from floorplan to GDS on the earlier slice (`top_route_8`) and
  its full sign-off run; gate-level simulation, IR drop, crossings, levels, power, mutants and
  coverage pass there (`runs/reports/signoff_tdu.txt`).
- The own checks of `doc/checks.rst` on the final databases: 6 of 6 pass.
- The block's scan shift on the final netlists of `top_route_8` and
  `slice_final_2`: 36,429 bits through all nine chains (3,094, 3,313, 2,660,
  2,785, 3,094, 3,313, 2,661, 2,786 and 75 flops), in 36 minutes of Icarus.
- Recovery of `reg_rst_n` in shift mode, which failed at -2.93 ns in the
  full run: the constraints now bound it by one period of `clk` in each
  mode, and the slack group passes it on the same database.
- CI (`make ci`) passed from an empty HOME on a clone at commit `08fa14c`
  in 438 s on this machine.
- `make signoff` now also runs both scan shifts, flat timing on the kit's
  Liberty and the own checks on the ECO levels, after their sign-off runs.
  Flat timing fails on any cell that no Liberty holds, such as a withdrawn
  one, since the timer would otherwise leave it out.
- The register port's access bound: 5 edges of `reg_clk` from `reg_req` to
  `reg_ack`, 13 for a POOL read, in the interface note and held by the
  bench; the mutant that made every read wait for the sweep is caught
  (`runs/mutants.rst`).
- The planned size, corrected in the plan (*Size*) to about 185,000 cells
  after synthesis, with its reason.
- The cause of the RTL check's undecided registers: they need 140 to 400
  conflicts, and the check runs its deeper pass only when no point differs,
  which the slices' rewired `scan_in` pins prevented. On `top_route_8`'s
  netlist with those pins tied back to their ports, `rtl` passed 6 of 6.
- The kit update: `make kit` derives it from the installed platform into
  `build/kit` by rules that read the Liberty (47 cells withdrawn, M1 to M5
  capacitance raised 12% in the flow and in sign-off's extraction,
  `runs/kit_update.rst`); the ECO stage `flow/kit_eco.tcl`, its levels
  `tdu_slice_eco` and `tdu_eco`, the count of touched instances
  (`make eco-diff`) and the hand-off views (`make handoff`,
  `doc/integration.rst`).

In the top's flow since `top_route_8`, placed and routed globally but not
yet through a full detailed route (`runs/top_route_9.rst`,
`runs/top_route_16.rst`, `runs/top_route_17.rst`):

- The reorder buffer is a datapath: each entry's 128 payload flops fixed in
  one row, bit b over its token and dispatch pins, which the pin plan
  interleaves, with the intake's two token registers over the same columns
  and each entry's result fields at a place of their own along the strip,
  so that no part of the strip holds all of the result-write logic.
- The constraints hold 320 ps of slew on every pin, slice pins included,
  with 20% in hand in the repairs. The broadcast buffers that the flow put
  in before global placement were removed by the placer's timing-driven
  repair in every run since `top_route_10`, which buffers those nets
  itself; they now go in after it, where no net is left with three slice
  loads.
- Each chain starts at its slice, so each slice's `scan_in` stays on its
  port as the RTL connects it, and the top's flops follow gate by gate.
- The tree takes 12 flops within 12 um, and each payload gate is cloned four
  ways. On the 36 um strip after the tree: setup +2.7 ps, hold +1.8 ps,
  `clk` 724.1 ps mean at the slow corner, skew 127.6 ps slow and 78.2 ps
  fast (`top_route_17`).
- The route stage's global route converges with the slice's 25% margin on
  the 36 um strip (493,616 um of wire). On the 30 um strip every margin
  failed: 25% overflowed, 10% on M4 to M6 converged only by detours through
  the channels (clk skew 352 ps), and none on M4 to M6 left the detailed
  route with 29,358 violations after its first pass.

Open, each listed in `signoff/pending`:

- The top's detailed route on the 36 um strip (`top_route_17`). Its detailed route went from 19,270 violations after the first pass to 3,870, 3,321, 149 and 11 after the fifth (against 29,358 after the first on the 30 um strip). Stopped by mistake there and run again from the repaired database, it gave the same counts, then 2, 1, 1 and 0 after the sixth to ninth passes: the top routes with no violation. On the extracted route setup is +11.0 ps at SS and hold -10.8 ps at FF, left to the ECO stage, and the clock's skew is 184.2 ps at SS and 115.4 ps at FF. `make finish-tdu` then started from that database: its ECO stage took on 41 slew violations and the hold miss (39 buffers, 84 hold buffers, 120 nets routed again), and its bounded detailed route reported 3,947 violations after its first pass and 1,314 after its second and was still routing when this README was written. No top on this strip has yet reached GDS or sign-off.
  Until a top routes clean, `top_route_8` stands with its 459 route
  violations, 53 deck violations, 42 LVS shorts, setup -6.8 ps, hold
  -29.8 ps, clock slew and pin slew misses, all on the earlier slice.
- The equivalence and RTL check of the slices' `scan_in` pins and the six
  undecided registers, which the new chains remove but which no routed top
  has shown yet.
- Flat timing: -101.0 ps of setup at SS on `top_route_8`, from the
  refresh broadcast into the slices, which the slew limit at the slice pins
  addresses on the next routed top.
- The ECO levels. `tdu_slice_eco` signs off on `slice_final_3` (`slice_eco_2`, SIGNOFF PASS with 29 checks, its scan shift passing on the ECO netlist). The top's ECO ran only as a trial on
  `top_route_8` (`runs/kit_eco_try.rst`), and its rows stand in
  `signoff/pending`. The hand-off views of the top were built only from a
  copy of `top_route_8`.
- Release 1.0 is not declared, since neither the frozen top nor its ECO
  signs off.
- `make signoff` has not run end to end as one command.

Weaknesses found and not yet answered:

- The top's `clk` tree is about 714 ps long at the slow corner on
  `top_route_8` (724 ps after the tree on `top_route_17`), since it delays
  the top's flops to meet the slices' own trees.
- The broadcasts into the slices are buffered by the placer's own repair,
  not one buffer per row of slices as planned. Only flat timing on a
  routed top will show whether every slice pin holds 320 ps.
- Four mutants survive, each with its reason in `runs/mutants.rst`.
- A top-level scan shift takes about 36 minutes in Icarus.
- The route stage's global route drops the clock's non-default rule one
  batch of nets at a time when it overflows, restarting its rounds each
  time; an overflowing route then takes over half an hour to give up.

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
with its floorplan check, and the early sign-off of both levels. It took
492 s from an empty HOME on this machine at commit `77593ec`.

    make signoff

rebuilds both levels from their sources to GDS, runs the sign-off of each
with `--record`, the scan shift of the slice and of the whole block, flat
timing over both levels and the own checks of `doc/checks.rst`, then takes
both levels through the kit update by ECO and runs the same sign-offs,
scan shifts, flat timing and checks on them. It has not
yet run end to end as one command; its steps ran one by one for the figures
above. At 8 threads the slice took about 35 minutes from its sources to its
views and its sign-off run about 12 minutes; the top took about 2 hours to
its GDS, most of it in the detailed route, and its sign-off run 17 minutes;
the block's scan shift about 36 minutes.
