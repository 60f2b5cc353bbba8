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

The slice `tdu_slice` signs off: its full sign-off run on the final layout
ended in SIGNOFF PASS with 27 checks passed (run `slice_final_2`, RTL and
flow of commit `4bc59ec`). The top `tdu` has its final database and GDS
(run `top_route_8`, flow of commit `ab8f37d`), and its full sign-off run in
both modes at every corner ended in SIGNOFF FAIL with 19 checks passed; each
failed check has a row in `signoff/pending` with its figure and cause. The
detailed route of the top stopped after four passes with 459 violations in
one corner of the strip, and the route, deck, LVS, timing and clock-slew
misses all stand there. The block is not signed off.

The figures below come from the commits named in the table. Later commits
changed the shift mode's bound on `reg_rst_n`, the ECO stage, the route
stage's comment and each slice's `req_side` in the top's RTL; the top's
layout has not been built with them yet, so the next `make` redoes the top.

The RTL is frozen at commit `2c51b56` (see the plan, *RTL freeze*, which also
lists the changes made since, each with its reason). The slice is
85.104 x 73.17 um and the top 380.7 x 190.35 um.

## Targets

Each figure names the run that made it. Runs are listed in `runs/runs.rst`,
and sign-off's figures are in `runs/signoff.csv`.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| clock | 800 MHz (1.25 ns) | slice: setup +15.6 ps at SS, hold +4.2 ps at FF, every mode and corner | `slice_final_2`, sign-off | `4bc59ec` |
| | | top: setup -6.8 ps at SS, hold -29.8 ps at FF; recovery -2.93 ns in shift mode, met once the constraints bound `reg_rst_n` by one period of `clk` in each mode (`signoff run --only slack` and four more groups on the same database) | `top_route_8`, sign-off | `ab8f37d` |
| | | flat, both levels: function setup -101.0 ps at SS, hold -26.4 ps at SS and -29.8 ps at FF; shift hold -22.9 ps at SS and -21.4 ps at FF | `make flat-timing` on both sign-off runs | see below |
| throughput | 1000 tokens a kcycle | 1000 | bench `workload` in sign-off | `4bc59ec` |
| hot expert | 1000 choices a kcycle | 1000 | bench `hot` in sign-off | `4bc59ec` |
| latency | at most 14 cycles | 11 | bench `workload` in sign-off | `4bc59ec` |
| outline | 2:1, long side south | 380.7 x 190.35 um, exactly 2:1 | own check `outline` on `top_route_8` | `ab8f37d` |
| slice utilization | 53% | 51.37% (band 51 to 55%) | own check `utilization` on `slice_final_2` | `4bc59ec` |
| channels | at most 12 um | 11.664 um in a row, 11.88 um between rows | own check `channels` on `top_route_8` | `ab8f37d` |
| layers | slice M1 to M6, top M1 to M7 | slice: sign-off `routing` passes; top: on M2 to M7, with 459 route violations left | `slice_final_2`, `top_route_8` | `ab8f37d` |
| SLVT share | at most 25% | slice 0.45%, top 0.24%, block 0.42% | own check `slvt` | `ab8f37d` |
| static IR drop | 2.5% per rail (slice 1.0%, top 1.5%) | slice 0.34%, top 1.09%, summed 1.42% on the worst rail | sign-off `ir` of both levels, own check `ir` | `ab8f37d` |
| cells | planned 24,000 a slice and 14,000 at the top (limits of 48,000 and 28,000) | slice 19,773 synthesized, 20,323 routed; top 26,771 synthesized, 35,192 routed; block 186,681 | sign-off `size`, `slice_final_2`, `top_route_8` | `ab8f37d` |
| macros | 16 | 16 (two in each slice) | sign-off `macros` | `4bc59ec` |
| bench | every run passes | 12 of 12; coverage 100% of lines and branches; mutants 29 of 30 at both levels | the top's sign-off run | `ab8f37d` |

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
- The slice from synthesis to GDS and its views, with SIGNOFF PASS in both
  modes at every corner (`runs/reports/signoff_tdu_slice.txt`), and its scan
  shift through 2,027 flops (2,091 bits).
- The top from floorplan to GDS (`top_route_8`) and its full sign-off run;
  gate-level simulation, IR drop, crossings, levels, power, mutants and
  coverage pass there (`runs/reports/signoff_tdu.txt`).
- The own checks of `doc/checks.rst` on the final databases: 6 of 6 pass.
- The block's scan shift on the final netlists of `top_route_8` and
  `slice_final_2`: 36,429 bits through all nine chains (3,094, 3,313, 2,660,
  2,785, 3,094, 3,313, 2,661, 2,786 and 75 flops), in 36 minutes of Icarus.
- Recovery of `reg_rst_n` in shift mode, which failed at -2.93 ns in the
  full run: the constraints now bound it by one period of `clk` in each
  mode, and the slack group passes it on the same database.
- CI (`make ci`) passed from an empty HOME on a clone at commit `794d050`
  in 423 s on this machine.

Open, each listed in `signoff/pending`:

- The top's detailed route: 459 violations after four passes, 285 of them in
  one 20 x 10 um bin among the reorder buffer's payload flops; with them the
  deck's spacing rules (53), LVS shorts (42) and the unrepaired timing and
  slew of that route. The route was falling by a factor of eight a pass when
  its bound stopped it (`runs/top_route_5.rst`). The ECO stage, which now
  repairs such a route, put in 330 hold buffers and brought it from 1,938 to
  75 violations in five passes (`top_eco_1`), but had not finished when this
  was written, so the figures above are still `top_route_8`'s.
- The top's clock slew: 159 ps at TT against 60 ps at 2,242 flops, since its
  leaves of 20 flops within 30 um were chosen for skew alone.
- Equivalence of the slices' `scan_in` pins, which the scan chains rewire
  after synthesis and which `[[inserted]]` cannot name (a `tool:` row), and
  registers that the RTL check leaves undecided: six on `top_route_8`, four
  once the RTL drives each slice's `req_side` from the lanes' constant side
  (the plan, *RTL freeze*). That RTL change passed the bench, coverage and
  mutants, but the top's layout has not been built from it yet.
- Flat timing fails: function setup -101.0 ps at SS on the broadcast of
  `strip_refresh_device` into the slices. Its buffer drives 135 fF to six
  slices with no repeater, so slice 7's pin sees 1,649 ps of slew, far
  outside the slice view's tables: the top's own timing reads +103.6 ps on
  that path (an `sta` run on the top's sign-off netlist and SPEF with the
  slice's slow view), flat timing -101.0 ps. The top's constraints set no
  maximum transition for repair to hold at the slice pins.

Weaknesses found and not yet answered:

- The top's `clk` tree is about 714 ps long at the slow corner, since it
  delays the top's flops to meet the slices' own trees; its skew is 99 ps at
  the slow corner and 67 ps at the fast one (`top_route_8`).
- The middle of the strip, where the reorder buffer stands, holds up to 70%
  of its rows and 23 pins a square micron; the route's violations gather
  there.
- Six mutants survive, each with its reason in `runs/mutants.rst`. One of
  them makes every register read wait up to 63 cycles for the sweep, which
  no test can catch while the interface sets no bound on access time.
- A top-level scan shift takes about 36 minutes in Icarus.
- The detailed route's bound is `-droute_end_iter 3`, which ran four passes
  (numbered 0 to 3); `top_route_8` ran with a comment and warning that said
  three, since corrected.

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
about 7 minutes on this machine at commit `794d050`.

    make signoff

rebuilds both levels from their sources to GDS, runs the sign-off of each
with `--record`, the scan shift of the slice and of the whole block, flat
timing over both levels and the own checks of `doc/checks.rst`. It has not
yet run end to end as one command; its steps ran one by one for the figures
above. At 8 threads the slice took about 35 minutes from its sources to its
views and its sign-off run about 12 minutes; the top took about 2 hours to
its GDS, most of it in the detailed route, and its sign-off run 17 minutes;
the block's scan shift about 36 minutes.
