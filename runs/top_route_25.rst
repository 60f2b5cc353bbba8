top_route_25: the top's global route crosses the slices on M7
==============================================================

The top's remaining sign-off misses after ``top_route_23`` were the slew
of the nets from the strip to the north row of slices, the hold of the
paths into slice 6 and the port skew at ``u_reorder.dispatch_valid``
(``top_route_23.rst``). This record follows the first two to one cause in
the global router, and ``top_route_25`` is the top built again with the
fix, from its placement on.

The cause
---------

The plan (*Floorplan*, *Risks*) runs the far row's nets on M7 straight
down across the near row, which uses M6 at most, and keeps most M7 tracks
free of supply straps for them. The route did not. Probes read
``top_route_24``'s database before its detailed route
(``5_2_route_repair.odb``, the route stage's second global route). The
probe scripts are not part of the flow.

- Of the top's 29,531 routed nets, none had an M7 guide that crosses a
  slice. 660 nets reach the north row, and their guides run through the
  channels between the slices on M3 and M5. The worst slew net of
  ``top_route_23``, ``net5576`` (``place5576`` to slice 6's
  ``row_data[7]`` at x = 216.0 um), was guided from the strip 66 um east
  to the channel at x = 281.6 um, up that channel on M5 from y = 35.9 to
  107.2 um, and back west on M4 to its pin. The detailed route followed:
  251.7 um of wire and 104 vias for 85 um of span.
- The router's resources: M7 has 586,278 on the top, and 1,753,996 with
  the eight slices taken out of the database. The straps on M7 cost
  10,396. At a gcell over the middle of slice 2 the router's grid reads
  M7 as full (capacity 9, usage 9) with no guide there, so the slice
  takes M7 away.
- The slice's abstract obstructs M1 to M6 over its whole area. The same
  database read with copies of that abstract gave M7 these resources:

  ===============================================  ==========
  slice abstract                                   M7
  ===============================================  ==========
  as written by the flow                           586,278
  M6 obstruction inset by 0.6 um on every side     622,349
  M6 obstruction in ten strips with 0.5 um gaps    655,708
  no M6 obstruction                                1,753,996
  no obstruction at all                            1,753,996
  ===============================================  ==========

  So the router takes M7 away wherever the slice obstructs M6 under it.
  Raising the top's highest routing layer to M8 did not change it.
- The router's other engine (``global_route -use_cugr``) did cross the
  slices (411 long M7 guides), but it found no clock nets under the
  route's settings and left 11,925 nets with overflow, so it was not
  taken.

The fix
-------

``flow/top_groute.tcl`` makes each full global route of the top (two in
the placement stage, two in the route stage and the ECO stage's fresh
one) with the slices standing on a copy of their abstract that obstructs
M1 to M5 only, and an obstruction of the whole slice on M6 in the block
instead, which the router keeps to without taking M7 away. The detailed
route sees the abstract as it is. The first try swapped the slices onto a
copy without timing views, and the timer stopped on signal 11
(``sta::equivCellsArcs`` under ``dbStaCbk::inDbInstSwapMasterBefore``), so
the copy now carries the slice's Liberty under its own name.

On ``top_route_24``'s database before its detailed route, the route
stage's second global route made again with and without the fix:

==========================================  ===================  ===================
measure                                     as in the flow       slices crossed
==========================================  ===================  ===================
M7 guides across a slice                    0                    370
wire length                                 499,179 um           480,602 um
overflow                                    0                    0
setup at SS                                 -29.1 ps             -14.4 ps
hold at FF                                  -11.2 ps             -12.2 ps
slew violations                             7                    3
slice clock pins at SS                      433.9 to 539.9 ps    433.8 to 447.8 ps
slice 6's flops from the top's mean, SS     +79.5 ps             -13.6 ps
==========================================  ===================  ===================

Slice 6's clock feed had run round through a channel like the data nets.
On the fixed route all eight slice clock pins lie within 14 ps at SS.

The worst setup path then left was the one that had held every top route
of the last two builds: ``u_link_alloc.sweep_select[34]`` to
``u_link_alloc.pool_saturated``, -10.0 ps at SS on a global route of the
fixed placement. Global placement had put the flop at x = 67.8 um, beside
its one load in the register file, 194 um from ``_43155_``, the AO22 that
makes its D, and repair had put two ``BUFx6f`` on the wire between them.
Its Q paths have about 1,000 ps of slack. ``flow/top_place.tcl`` now puts
a flop whose D path has less than 50 ps of setup slack on the placement
estimate, whose Q paths have at least 200 ps more, and that stands more
than 20 um from the logic that drives its D, beside that logic, and takes
out the buffers between them that drive nothing else (``FLW-0184``). It
moved five flops: ``pool_saturated`` and four of ``u_link_alloc.rank_ones``
(65.6 to 71.2 um, D slack -12.0 to -18.3 ps on the placement estimate).
A first version called ``remove_buffers`` with the buffers as a list; the
resizer read the list as one name it could not find, removed all 11,435
buffers of the top and stopped on signal 6, so the buffers are now taken
out by the database.

``top_route_25``
----------------

Placement and tree stage of the fixed flow, in a worktree's build folder,
from the same floorplan as ``top_route_24`` (the slice's views unchanged):

============================================  ==================  ==================
measure                                       ``top_route_24``    ``top_route_25``
============================================  ==================  ==================
placement stage, global route wire length     457,908 um          426,637 um
placement stage, setup on the global route    -2.1 ps             +2.1 ps
after the tree, setup / hold                  +2.7 / +2.4 ps      +1.9 / +2.9 ps
============================================  ==================  ==================

The route stage's second global route (the one its detailed route used to
follow), and a second, smaller repair round on it followed by a third
route, read at SS (setup, slew) and FF (hold), in a probe of the route
stage up to its detailed route:

==========================================  ==============  ==============
measure                                     second route    third route
==========================================  ==============  ==============
setup                                       +5.2 ps         +1.6 ps
hold                                        -0.7 ps         -0.4 ps
slew violations                             4               0
M7 guides across a slice                    571             576
cells added by the second round                             40
==========================================  ==============  ==============

The route stage now makes that second round and routes from the third
global route.

Port registers
--------------

Sign-off's port skew had failed at ``u_reorder.dispatch_valid`` on
``top_route_23`` (64.0 ps from the mean of the port registers, against
62.5 ps). A probe listed the registers on port paths (``get_fanout`` from
the data inputs, ``get_fanin`` to the outputs, clock gates left out) with
their clock arrival at SS on ``top_route_25``'s third global route: 581
flops from 702.6 to 740.1 ps, and then ``skid_valid`` and
``dispatch_valid`` at 789.3 and 789.4 ps, about 72 ps after the mean. The two share
``clkbuf_leaf_173_clk_regs``, which stands far from its parent: 137.8 ps
from ``clkbuf_4_9__f_clk_regs``'s output to the leaf's, against 39.3 ps
for the parent itself. After the tree, on the placement estimate, the two
read +54.6 and +53.2 ps.

Commit ``1b3bf78`` adds a rule to the tree stage. After the balance, a
port register more than 30 ps from the mean moves to a leaf of ungated
flops within 25 um whose flops are nearest to the mean, if that leaf is
within 15 ps of it (``FLW-0187``). Run on ``top_route_25``'s placement,
it moved both registers to ``clkbuf_leaf_177_clk_regs`` (696.9 ps against
a mean of 699.9 ps over 583 port registers). On a global route of that
tree, without the route stage's repair, the flops on port paths lie from
695.7 to 728.3 ps at SS, within 15 and 18 ps of the probe's mean. ``top_route_25`` itself was
built before this rule, so its sign-off should still show the miss.

Kit ECO with the route's copy of the abstract (``top_eco_4``)
-------------------------------------------------------------

Commit ``1b3bf78`` also has the top's kit ECO hold the slices on the
route's copy of their abstract, with the ECO slice's views, from before
its repair to the end of its incremental route. It was run by hand with
its make rule's environment on ``top_route_23``'s final database (the
frozen top of the last sign-off) and ``slice_eco_2``'s views, in a
worktree's folder, at four threads:

- 15 withdrawn cells swapped, none to another outline. 179 cells added,
  resized, reshaped or moved; one frozen cell moved (the datapath flop
  that stopped the stage in DPL-0033 before ``f4516c5``). 185 nets were
  routed again, and 134 M7 guides of them cross a slice.
- Detailed route: 895, 39, 32 and 0 violations over four passes.
- ECO's own timing on the new kit: setup +9.6 ps at SS (-2.3 ps before
  the ECO), hold +3.1 ps at FF (-21.7 ps before), one pin over 320 ps
  (``g_slice[5].u_slice/cost_write``, 325.2 ps). Whether the ECO routed
  that net again was not read.

Its sign-off was not run: ``top_route_23``'s netlist has the name clash
of ``top_route_23.rst``.

Route stage
-----------

``make signoff`` on the build folder (started 10:09) took
``top_route_25``'s placement and tree, built in a worktree by the flow of
``2bff129``, and ran the route stage of that commit at eight threads. The
third global route repeated the probe exactly (setup +1.6 ps, hold
-0.4 ps, 576 M7 guides across a slice).

- Detailed route: 18,209, 3,532, 3,051, 134, 1, 1 and **0** violations
  over seven passes (``top_route_24``: 20,119, 3,980, 3,151, 112, 8, 8
  and 0). The stage ended at 12:44, 2 h 35 min after it started.
- On its own extraction (``route_summary.txt``): setup +19.9 ps at SS,
  hold -0.9 ps at FF (4 endpoints from -0.2 to -0.9 ps) and 3 pins over
  320 ps at SS (330.3, 323.9 and 323.9 ps, all in the strip). On
  ``top_route_24``'s extraction these were -12.1 ps, -5.8 ps and 44.
- The slice clock pins lie at 384.2 to 417.4 ps at SS, slice 6 at +4.1 ps
  from the top's mean (397.5 to 490.2 ps and +73.4 ps on ``top_route_23``).
  The picture is ``runs/top_route_25_final.png``: the far row's nets run
  on M7 straight across the near row.

The ECO stage then found those misses and repaired them (26 cells, 28
nets), and started its fresh route of every signal net. That route takes
about 3 h 20 min, which would end after the session, so it was stopped at
12:53.

Probe sign-off of the route stage's database
--------------------------------------------

Not a flow result: the route stage's database was copied into a
worktree's folder as the ECO stage's output, finished by the flow's
finish script and GDS rule of ``7bd3165``, and signed off there with the
slice's recorded run beside it (``runs/reports/signoff_tdu_route25_probe.txt``).

- Pass, among others: routing, drc, lvs, corners, macros, grid, size,
  placement, design, bench, coverage, constrained, exceptions, sdc.
- The checks that ``top_route_23`` failed on the name clash (gatesim,
  equiv, rtl, structure, crossings, power, ir, parasitics) fail only on
  their pending rows: nothing fails under them, and sign-off asks for
  the rows to go. They were removed.
- Open on their pending rows:

  - slack: hold -0.9 ps at FF in both modes, 4 of 16,314 endpoints,
    2.5 ps in all, from ``u_intake.issue_data[6]`` to
    ``g_slice[4].strip_row_data[2]``'s scan input;
  - electrical: the same 3 slew pins, worst 330.3 ps;
  - clocks: port skew 83.2 ps at SS at ``dispatch_valid``, 4 of 593 port
    registers over. The four are ``dispatch_valid``, ``skid_valid`` and
    the core reset synchronizer's two flops, all on one leaf. The rule
    of ``1b3bf78`` had skipped the reset ports. ``2bfd55f`` counts them,
    and on ``top_route_25``'s placement the rule then moves all four
    (``FLW-0187``).

The run ended in SIGNOFF FAIL with 17 checks passed. The failures are the
eight stale pending rows above and ``record``, since the probe's figures
are not recorded (wire length 398,850 um against 435,640 um recorded for
``top_route_23``; power 128.51 mW with the slices counted). It ran for
22 minutes.

Incremental ECO route (probe, running at the end of the session)
----------------------------------------------------------------

The ECO stage's fresh route of every signal net (``d025869``) came in
because its incremental route of ``top_route_23`` had stopped on
DRT-1231. A copy of ``flow/eco.tcl`` without the fresh route was started
at 12:57 in a worktree on ``top_route_25``'s routed database. It repairs
as the stage does (26 cells added, resized or moved, 28 nets routed
again), and then routes those nets alone around the kept wires. Its
detailed route left 1,481, 1,228, 1,229, 38, 11, 11 and **0** violations
over seven passes, with no DRT-1231. The fresh route's first pass had
left 18,209 on the route stage and about 20,000 in the ECO stages of
``top_route_23`` and ``top_route_24``. From the written placement to the
end of the route it took 1 h 31 min, against about 3 h 20 min for the
fresh route. On its own extraction it reads setup +19.8 ps at SS, hold
+2.4 ps at FF and no slew violation (full RC networks, read by a probe).

So ``flow/eco.tcl`` routes the changed nets around the kept wires again,
at both levels. At the top, a route that stops is followed by the fresh
route, with every signal net but the clock's stripped of its wires and
access points. That fallback has not been run in this form. The finish
and sign-off of the probe's database were not run.

Two changes for the next build (``flow/eco.tcl``, ``flow/top_route.tcl``)
----------------------------------------------------------------------

- *In-place slew repair in the ECO stage.* The three slew pins of the
  route stage are all on one net, ``_04307_``, driven by
  ``u_reorder.g_entry[19].g_side[0].entry_result[4]``'s QN
  (``SDFHx1_ASAP7_75t_R``, FIRM). The platform's R, L and SL cells share
  their layouts but for the implant layers. In a probe on the route
  stage's extraction, the flop's L twin cleared all three pins with setup
  (+19.9 ps) and hold (-0.9 ps) unchanged. The ECO stage now gives each R
  driver of a pin over the limit its L twin of the same outline before
  it decides whether to repair. Its front part, run on
  ``top_route_25``'s routed database, made that one swap (``FLW-0190``)
  and then read 0 slew violations. If the report of slew violators
  yields no pin, the stage stops (``FLW-0189``). The pattern was seen to
  find the three pins in the real report and none in a copy whose
  verdict word was changed.
- *Hold margin of the route stage's second repair round: 6 ps* instead
  of 3 ps. The extraction read -0.9 ps at 4 endpoints after a round with
  3 ps. On that extraction 21 data pins had less than 2 ps, 37 less than
  4 ps and 60 less than 6 ps.

Neither has been through a detailed route yet. Probes:

- The route stage of the current flow was run up to its detailed route
  in a worktree, on ``top_route_25``'s placement with the tree stage of
  ``2bfd55f`` (four port registers moved). Its third global route read
  setup +8.8 ps, hold +4.7 ps and 3 slew violations at the global route,
  with 33,443 cells (55 more than ``top_route_25``'s route). The same
  database routed again in a process of its own read +7.9 ps, +5.0 ps
  and none, so the global route differs from one session to another by
  a few ps and a few slew pins.
- The swap is now a procedure, ``slew_twins`` in ``flow/top_clock.tcl``.
  The route stage also calls it on the route that its detailed route
  follows. Run on ``top_route_25``'s extraction, it made the one swap and
  left 0 slew violations.

Probe sign-off after the incremental ECO route
----------------------------------------------

The incremental ECO probe's database was finished and signed off in the
same worktree as the first probe, whose ``signoff/pending`` still held
the rows removed since (``runs/reports/signoff_tdu_route25_eco_probe.txt``).
It is not a flow result.

- Routing, drc, lvs, levels and mutants pass, among 17 checks.
- ``slack`` and ``electrical`` fail only on their pending rows: nothing
  fails under them. Hold and slew are met at every corner in both modes.
- Open: port skew 85.2 ps at SS, 4 of 593 port registers over, as on the
  route stage's database. The tree rule of ``2bfd55f`` moves all four on
  this placement but is not in this build.
- ``record`` fails because a probe's figures are not recorded (wire
  length 399,140 um).

With the tree rule in, the current flow is expected to close every open
check of the top. Only a clean run can show that.
