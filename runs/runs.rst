Runs
====

The runs to placement come first. Each is ``make place-<level>`` (or
``synth-<level>``) from a clean ``build/<level>`` at 8 threads. Timing is at
placement with ideal clocks:
setup at the slow corner, hold at the fast corner, both with the derates and
uncertainty of the SDC and with every flop already swapped for its scan twin.
Utilization counts cells, taps and macros over the core. Cells include taps
and end caps. These runs were not routed, so there is no DRC count, and
``check_placement`` reported no violation in any of them.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - utilization
     - cells
   * - ``slice_place_1``
     - ``tdu_slice``
     - placement
     - -6.1
     - -10.2
     - 0.1
     - 0.099
     - not routed
     - 44.0%
     - 21,036
   * - ``slice_place_2``
     - ``tdu_slice``
     - placement
     - -2.1
     - -2.1
     - 0.4
     - 0.099
     - not routed
     - 48.3%
     - 20,583
   * - ``slice_place_3``
     - ``tdu_slice``
     - placement
     - 0.6
     - 0.0
     - -0.6
     - 0.100
     - not routed
     - 51.5%
     - 22,921
   * - ``tdu_synth_1``
     - ``tdu``
     - synthesis
     - not placed
     - not placed
     - not placed
     - not placed
     - not routed
     - not placed
     - 26,835
   * - ``top_place_1``
     - ``tdu``
     - placement
     - -6.3
     - -37.7
     - -12.3
     - 0.099
     - not routed
     - 80.9%
     - 30,925
   * - ``top_place_2``
     - ``tdu``
     - placement
     - -2.9
     - -2.9
     - -13.5
     - 0.100
     - not routed
     - 80.9%
     - 30,635
   * - ``top_place_3``
     - ``tdu``
     - placement
     - 7.9
     - 0.0
     - -12.1
     - 0.099
     - not routed
     - 80.5%
     - 30,400
   * - ``top_place_4``
     - ``tdu``
     - placement
     - -7.9
     - -60.5
     - -14.5
     - 0.100
     - not routed
     - 80.5%
     - 30,424
   * - ``top_place_5``
     - ``tdu``
     - placement
     - -8.5
     - -50.4
     - -14.5
     - 0.100
     - not routed
     - 80.6%
     - 31,809
   * - ``top_place_6``
     - ``tdu``
     - placement
     - 9.9
     - 0.0
     - -14.5
     - 0.100
     - not routed
     - 80.5%
     - 30,421
   * - ``top_place_7``
     - ``tdu``
     - placement
     - 9.9
     - 0.0
     - -14.5
     - 0.100
     - not routed
     - 80.5%
     - 30,421

``slice_place_1`` is the first slice on its committed RTL, at 89 x 82 um.
It set the die size (see ``slice_place_1.rst``). ``slice_place_2`` is the
current slice at 84.672 x 77.76 um, and its picture is ``slice_place_2.png``.
``slice_place_3`` kept four units as hierarchy and was not taken (see
``slice_place_3.rst``). ``tdu_synth_1`` is the top's synthesis with the eight
slices as black boxes; 3,880 of its cells are buffers from ABC.

The ``top_place`` runs place the top with the slices as blocks, timed by the
Liberty views of the placed slice, so their slack is an estimate.
Utilization there counts the slices, which fill 74% of the core. The first
two ran on the slice of 89 x 82 um, the rest on the resized one.
``top_place_3``, ``4`` and ``7`` are ``make place-tdu``, the others ran the
stage scripts by hand on the same inputs. From
``top_place_2`` on the top units are held in the strip during global
placement (see ``top_place_2.rst``). The global route gives the top's worst
paths 70 ps more than the placement estimate, so from ``top_place_6`` on
timing is repaired on it too (see ``top_place_6.rst``). ``top_place_5``
tried a fanout limit instead and was not taken. On the global route,
``top_place_7`` reads -10.2 ps and -231.7 ps with no overflow, and its
picture is ``top_place_7.png`` (slices grey, flops orange, logic blue,
buffers green).

Routed runs
-----------

Each of these is ``make finish-<level>`` at 8 threads, from the stage that
its inputs changed. Setup is at the slow corner and hold at the fast corner
on the extracted wires of the final database, with propagated clocks, as the
flow's final report reads them. Route violations are the detailed router's
count. Sign-off is the last line of ``signoff run`` on that database.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL, flow
     - setup WNS (ps)
     - hold WNS (ps)
     - route violations
     - utilization
     - cells
     - sign-off
   * - ``slice_route_1``
     - ``tdu_slice``
     - ``8e90ef4``, ``ce24cbf``
     - -33.6
     - 3.4
     - 0
     - 53.3%
     - 21,689
     - FAIL (slack, mutants, record)
   * - ``slice_route_2``
     - ``tdu_slice``
     - ``2c51b56``, ``ce24cbf``
     - -3.7
     - 8.3
     - 0
     - 51.4%
     - 20,402
     - FAIL (slack, electrical, record)
   * - ``slice_final``
     - ``tdu_slice``
     - ``2c51b56``, ``94a2f86``
     - 9.6
     - 5.4
     - 0
     - 51.4%
     - 20,370
     - PASS, 27 checks
   * - ``slice_final_2``
     - ``tdu_slice``
     - ``4bc59ec``, ``4bc59ec``
     - 15.6
     - 4.2
     - 0
     - 51.4%
     - 20,323
     - PASS, 27 checks
   * - ``top_cts_1``
     - ``tdu``
     - ``8e90ef4``, ``e1c4020``
     - not reached
     - -118.3, stopped
     - not routed
     - not written
     - not written
     - not run
   * - ``top_cts_2``
     - ``tdu``
     - ``8e90ef4``, ``e1c4020``
     - -296.6 (tree)
     - 0.9 (tree)
     - not routed
     - 81.4%
     - 36,262
     - not run
   * - ``top_cts_3``
     - ``tdu``
     - ``8e90ef4``, ``9258753``
     - -15.7 (tree)
     - 0.2 (tree)
     - not routed
     - 81.3%
     - 36,181
     - not run
   * - ``top_route_1``
     - ``tdu``
     - ``2c51b56``, ``9258753``
     - 1.0 (tree)
     - 1.1 (tree)
     - global route stopped, overflow
     - not read
     - not read
     - not run
   * - ``top_route_2``
     - ``tdu``
     - ``2c51b56``, ``4d61275`` with the tree edits of ``17919b7``
     - 1.7 (tree)
     - -2.7 (tree)
     - global route stopped, overflow
     - 81.1%
     - 34,667
     - not run
   * - ``top_route_3``
     - ``tdu``
     - ``2c51b56``, ``17919b7``
     - 3.4 (global route)
     - -22.6 (global route)
     - 80,548 after the first pass and 62,844 after the second, not finished
     - 81.1%
     - 34,667 after the tree
     - not run
   * - ``top_route_4``
     - ``tdu``
     - ``2c51b56``, ``2ce891d`` with the blockage moved
     - -0.2 (tree)
     - -12.9 (tree)
     - global route overflowing, stopped
     - 81.1%
     - 34,989
     - not run
   * - ``top_route_5``
     - ``tdu``
     - ``4bc59ec``, ``4bc59ec``
     - 2.0 (global route)
     - -9.0 (global route)
     - 33,807, 11,712 and 10,777 after three passes, stopped
     - 76.6%
     - 34,491
     - not run
   * - ``top_route_6``
     - ``tdu``
     - ``4bc59ec``, ``4bc59ec`` with placement at 0.5 and 25% capacity margin
     - -11.5 (global route)
     - -22.7 (global route)
     - 21,832, 6,241 and 5,583 after three passes, stopped
     - 76.7%
     - 35,156
     - not run
   * - ``top_route_7``
     - ``tdu``
     - as ``top_route_6`` with a site of padding
     - -8.4 (global route)
     - -27.6 (global route)
     - 20,611 after the first pass, stopped
     - 76.7%
     - 35,190
     - not run
   * - ``top_route_8``
     - ``tdu``
     - ``4bc59ec``, ``ab8f37d``
     - -6.8
     - -29.8
     - 459 after four passes
     - 76.7%
     - 35,192
     - see ``signoff.csv``
   * - ``top_eco_1``
     - ``tdu``
     - ``4bc59ec``, ECO stage of the commit that adds its record
     - not reached
     - not reached
     - 1,938, 1,074, 1,068, 260 and 75 after five passes, not finished
     - not written
     - 35,522 after the repair
     - not run
   * - ``top_route_9``
     - ``tdu``
     - ``b8d5abe``, working tree of ``cd8023e`` with the buses side by side
     - -17.1 (tree)
     - 1.7 (tree)
     - global route overflowing, stopped
     - 76.5%
     - 33,231 after the tree
     - not run
   * - ``top_route_10``
     - ``tdu``
     - ``b8d5abe``, ``cd8023e``
     - -0.7 (tree)
     - 2.0 (tree)
     - global route overflowing; converged by detours (clk skew 617 ps), stopped
     - 76.5%
     - 33,182 after the tree
     - not run
   * - ``top_route_11``
     - ``tdu``
     - as ``top_route_10`` with an entry every third row, own folder
     - -1.8 (tree)
     - 2.0 (tree)
     - 44,460 overflows in a five-round global route
     - not read
     - not read
     - not run
   * - ``top_route_12``
     - ``tdu``
     - ``b8d5abe``, ``97ef886``
     - 6.5 (tree)
     - 1.3 (tree)
     - 24,548 overflows in a five-round global route
     - not read
     - not read
     - not run
   * - ``top_route_13``
     - ``tdu``
     - as ``top_route_12`` with the write cones moved, own folder
     - -40.5 (placement)
     - not reached
     - not routed, stopped in repair
     - not read
     - not read
     - not run
   * - ``top_route_14``
     - ``tdu``
     - as ``top_route_12`` with the result fields in the middle
     - 1.4 (tree)
     - 1.3 (tree)
     - 29,946 overflows in a five-round global route
     - not read
     - not read
     - not run
   * - ``top_route_15``
     - ``tdu``
     - as ``top_route_12`` with each entry's fields spread along the strip
     - not reached
     - not reached
     - OpenROAD stopped after global placement (signal 6)
     - not read
     - not read
     - not run
   * - ``kit_eco_try``
     - ``tdu_slice``, ``tdu``
     - the kit ECO on copies of ``slice_final_2`` and ``top_route_8``
     - slice 3.9, top -10.2
     - slice 4.7, top -18.1
     - slice 0; top 720 after two passes, stopped
     - not read
     - not read
     - top: frozen and parasitics pass, slack and electrical fail
   * - ``slice_eco_1``
     - ``tdu_slice_eco``
     - ``4bc59ec``, the commit that adds this row
     - see ``signoff.csv``
     - see ``signoff.csv``
     - 0
     - not read
     - not read
     - see ``signoff.csv``
   * - ``top_route_16``
     - ``tdu``
     - ``08fa14c``, own folder
     - -15.4 (global route)
     - -0.6 (global route)
     - 29,358 after the first pass, stopped in the second
     - 76.6%
     - 33,954
     - not run
   * - ``slice_final_3``
     - ``tdu_slice``
     - ``5e7d7fd``
     - +11.9
     - +9.9
     - 0
     - 53.9%
     - 20,342
     - PASS, 28 checks
   * - ``slice_eco_2``
     - ``tdu_slice_eco``
     - ``5e7d7fd``, the commit that adds this row
     - see ``signoff.csv``
     - see ``signoff.csv``
     - 0
     - not read
     - not read
     - PASS, 29 checks
   * - ``top_route_17``
     - ``tdu``
     - ``5e7d7fd``, own folder
     - +11.0 (extracted route)
     - -10.8 (extracted route)
     - 0 after nine passes (run again from the repaired database)
     - 73.5%
     - 33,631
     - not run
   * - ``top_route_18``
     - ``tdu``
     - as ``top_route_17`` with a density cap over the entry rows, own folder
     - -54.3 (global route)
     - -9.3 (global route)
     - not routed, stopped
     - not read
     - not read
     - not run
   * - ``top_route_17`` after its ECO stage
     - ``tdu``
     - ``a735d11``
     - +6.6 (sign-off)
     - +2.0 (sign-off)
     - 0 after seven ECO passes
     - 73.5%
     - 33,754
     - FAIL, 21 checks: clocks and electrical
   * - ``top_eco_2``
     - ``tdu_eco``
     - ``a735d11``, on ``top_route_17``
     - -47.7 (sign-off)
     - +3.2 (sign-off)
     - 0 after four passes
     - not read
     - 33,912
     - OPEN, 26 checks (run again after the slice ECO level): slack, electrical, clocks, frozen
   * - ``top_route_19``
     - ``tdu``
     - tree trials on ``top_route_17``'s placement, own folder
     - -11.7 (global route)
     - -9.1 (global route)
     - not routed, stopped
     - not read
     - not read
     - not run
   * - ``top_route_20``
     - ``tdu``
     - leaf split at 15 um, gate balance, own folder
     - -24.6 (global route)
     - -7.0 (global route)
     - not routed, stopped
     - 73.5%
     - not read
     - not run
   * - ``top_route_21``
     - ``tdu``
     - leaf split at 30 um, own folder
     - -164.8 (global route)
     - -167.1 (global route)
     - not routed, stopped
     - not read
     - not read
     - not run
   * - ``top_route_22``
     - ``tdu``
     - as ``top_route_21`` with macro sinks within 20 um, own folder
     - -7.4 (global route)
     - -9.2 (global route)
     - 20,119, 3,980, 3,151, 112, 8 and 8 after six passes, not ended
     - 73.5%
     - 33,733
     - not run
   * - ``top_route_23``
     - ``tdu``
     - ``271d20c`` flow, as ``top_route_22``, in the project's build folder
     - -12.1 (extracted route)
     - -6.9 (extracted route)
     - 20,119, 3,980, 3,151, 112, 8, 8 and 0 after seven passes
     - 73.6%
     - 33,733
     - not run: the ECO stage stopped twice on DRT-1231
   * - ``top_route_23`` ECO
     - ``tdu``
     - its ECO stage (``d025869``, fresh route after the repair), then ``make signoff`` on the build folder
     - +22.5 (sign-off, SS)
     - -13.2 (sign-off, FF)
     - 19,741 ... 15, 15, 0 after ten passes
     - 73.6%
     - 33,812
     - FAIL, 18 passed: netlist unreadable (net and buffer names clash), hold, port skew, slew
   * - ``top_route_24``
     - ``tdu``
     - ``4020f5d`` flow (nets named apart), tree and route of ``top_route_23``'s placement, second build folder
     - -12.1 (extracted route)
     - -5.8 (extracted route)
     - 20,119, 3,980, 3,151, 112, 8, 8 and 0 after seven passes
     - 73.6%
     - 33,733
     - not run: ECO stage started at the end of the session
   * - ``top_route_24`` ECO
     - ``tdu``
     - its ECO stage with the clock wires kept (``f4516c5``), started again by ``make signoff`` on the build folder
     - not read
     - not read
     - 22,585, 4,072 and 3,172 after three passes; stopped for ``top_route_25``
     - 73.6%
     - not read
     - not run
   * - ``top_route_25``
     - ``tdu``
     - ``2bff129`` flow (global routes cross the slices on M7, flops by their D logic, second repair), placement on, worktree then the build folder
     - +19.9 (extracted route)
     - -0.9 (extracted route; probe sign-off -0.9 at FF)
     - 18,209, 3,532, 3,051, 134, 1, 1 and 0 after seven passes
     - 73.5%
     - 33,388
     - probe of the route stage's database without the ECO stage: FAIL, 17 passed; open hold, 3 slew pins, port skew; ECO stage's fresh route stopped for time
   * - ``top_route_25`` ECO probe
     - ``tdu``
     - ``ada3f10`` ECO stage (incremental route) on the route stage's database, worktree
     - +19.8 (extracted route)
     - +2.4 (probe sign-off, FF); flat timing -2.8 at FF and -1.2 at SS, from slice outputs (``slice_view_derate.rst``)
     - 1,481, 1,228, 1,229, 38, 11, 11 and 0 after seven passes
     - 73.5%
     - not read
     - probe sign-off: FAIL, only port skew (85.2 ps) open
   * - ``top_route_26`` (``clean_1``)
     - ``tdu``
     - ``cbc6bc9``, ``make signoff`` from an empty build folder
     - +27.3 (sign-off)
     - +3.5 (sign-off); flat timing +3.7 at FF
     - route stage 17,961, 3,576, 3,098, 113, 5, 2, 2 and 0; ECO stage 1,549, 1,256, 1,254, 19 and 0
     - 73.5%
     - 28,679 placed
     - FAIL, 28 checks passed: electrical (12 slew pins, worst 637 ps, and 2 capacitance pins on the ECO stage's hold buffers)
   * - ``top_eco_5`` (``clean_1``)
     - ``tdu_eco``
     - ``cbc6bc9``, kit ECO of ``top_route_26``
     - +12.6 (sign-off)
     - +3.6 (sign-off)
     - 0 after its route
     - 73.5%
     - 37 instances touched
     - PASS, 30 checks
   * - ``top_route_27`` (``clean_2``)
     - ``tdu``
     - ``19b7ca2``, ``make signoff`` from an empty build folder
     - +27.2 (sign-off)
     - +3.3 (sign-off); flat timing +3.6 at FF
     - route stage 17,961, 3,576, 3,098, 113, 5, 2, 2 and 0; ECO stage 1,456, 1,250, 1,245, 15 and 0
     - 73.5%
     - 28,677 placed
     - PASS, 29 checks; ``--release`` PASS, 30 checks
   * - ``top_eco_6`` (``clean_2``)
     - ``tdu_eco``
     - ``19b7ca2``, kit ECO of ``top_route_27``
     - +12.6 (sign-off)
     - +3.7 (sign-off); flat timing +3.4 at FF
     - 116, 16, 6, 2, 2 and 0
     - 73.5%
     - 22 instances touched
     - PASS, 30 checks; ``--release`` PASS, 31 checks
   * - ``slice_final_4``
     - ``tdu_slice``
     - ``8578952`` (slice sources as at ``aa05f5a``), ``make finish-tdu`` from an empty build folder
     - +18.1 (sign-off)
     - +7.0 (sign-off)
     - 0
     - 54.79% (own check)
     - 20,012 synthesized
     - PASS, 28 checks, at ``aa05f5a`` and again at ``6f3ed59``
   * - ``top_route_29``
     - ``tdu``
     - ``7c57a61``, ``make finish-tdu`` on ``slice_final_4``
     - +0.5 after its tree stage, -483.9 on its first global route
     - +1.9 after its tree stage, -223.0 on its first global route
     - not reached
     - 74.4% at placement
     - 41,982 placed
     - not run, route stage stopped for ``top_route_30``
   * - ``slice_eco_3``
     - ``tdu_slice_eco``
     - ``9d81fd9``, ``make eco-tdu_slice_eco`` on ``slice_final_4``
     - +5.5 (sign-off)
     - +6.5 (sign-off)
     - 0
     - 54.8%
     - 16 instances touched
     - PASS, 29 checks
   * - ``top_route_30``
     - ``tdu``
     - ``9d81fd9``, route stage of ``top_route_29``'s tree database
     - -65.4 on its first global route, -20.6 after repair
     - -24.5 on its first global route, +0.4 after repair
     - 554 after seven passes, stopped at the end of a session
     - 75.2% after repair
     - 44,721 after repair
     - not run
   * - ``top_route_31``
     - ``tdu``
     - ``563e639``, route stage on a 40.5 um strip, ``top_route_29``'s netlist
     - -46.6 on its first global route, -2.1 after repair
     - -5.3 on its first global route, +2.7 after repair
     - 25 after six passes, detailed route still running
     - 75.0% at its first global route
     - 43,956 after repair
     - not run
   * - ``slice_final_5``
     - ``tdu_slice``
     - ``9436d7b``, ``make finish-tdu_slice`` from an empty build folder
     - +10.3 (sign-off)
     - +8.5 (sign-off)
     - 0
     - 54.996%
     - 19,997 synthesized
     - SIGNOFF PASS, 28 checks, at ``3536b96``
   * - ``slice_eco_4``
     - ``tdu_slice_eco``
     - ``9436d7b``, ``make eco-tdu_slice_eco`` on ``slice_final_5``
     - +9.8 (sign-off)
     - +8.4 (sign-off)
     - 0
     - 54.998%
     - 24 instances touched
     - fails ``frozen`` (one moved inverter) and mutants at ``185d580``
   * - ``top_route_32``
     - ``tdu``
     - ``bb5c4b6``, ``make build/tdu/5_route.odb`` on ``slice_final_5``
     - +0.2 at placement, -28.6 after its tree, -83.2 on its first global
       route, -87.9 after the route stage's repairs
     - +2.0 after its tree, +3.0 after repair
     - stopped in the first pass of its detailed route
     - 76.1% after repair
     - 49,361 after repair
     - not run
   * - ``top_route_33``
     - ``tdu``
     - ``36e9de0``, ``make build/tdu/5_route.odb`` on ``slice_final_5``
     - -1.7 at placement, +2.8 after its tree, -276.3 on its first global
       route, -64.0 after repair, +2.0 after the second repair
     - +3.2 after its tree, -55.7 on its first global route, -8.9 after
       the second repair
     - 23,795 after its first pass (``top_route_31``: 22,774), detailed route running
     - 76.3% after repair
     - 50,210 after repair
     - not run
   * - ``top_eco_3``
     - ``tdu_eco``
     - ``c54a55b`` kit ECO by hand on ``top_route_17``, own folder
     - +5.0 (ECO's own timing)
     - +3.1 (ECO's own timing)
     - 0 after seven passes
     - not read
     - not read
     - not run

``slice_route_1`` and ``slice_route_2`` have their records. ``slice_final``
is ``slice_route_2`` routed again with 20 ps of setup margin and 10% of slew
margin in the repair on the global route (commit ``94a2f86``). Its ECO stage
found nothing to repair. Sign-off's run ``build/signoff/tdu_slice`` gave
SIGNOFF PASS with its figures in ``signoff.csv``, and its lines are kept in
``reports/signoff_tdu_slice.txt``.

``slice_final_2`` is the slice at 85.104 x 73.17 um, made wider than tall
for the top's strip, with the slice assertions armed by the first reset
(plan, *RTL freeze*), built by ``make finish-tdu_slice`` from a clean
``build/tdu_slice``. Its global route read -22.1 ps before repair and
+11.6 ps after, the detailed route ended with no violation, and the ECO
stage found nothing to repair. Sign-off's run gave SIGNOFF PASS (27 checks,
IR drop 0.34% on VDD and 0.32% on VSS), its lines replace those of
``slice_final`` in ``reports/signoff_tdu_slice.txt`` and its figures those
in ``signoff.csv``, and its scan shift passed 2,091 bits through 2,027
flops. The picture ``slice_final.png`` is this run's.

The ``top`` runs stand on the slice views of the run before them, and their
setup and hold are the flow's estimate at the stage named, since none of
them was extracted. ``top_cts_1`` and ``top_cts_2`` have their record in
``top_cts_1.rst``. ``top_cts_3`` ran the tree stage by hand on the placement
of ``top_cts_2`` with the scan enable's setup paths set false. The
``top_route`` runs have their record in ``top_route_1.rst``.

``top_route_17`` after its ECO stage is the database that ``make
finish-tdu`` and ``make signoff-tdu`` with ``--record`` took, recorded in
``top_route_17.rst`` with its sign-off lines in
``reports/signoff_tdu.txt``. ``top_eco_2`` is the kit ECO of it, recorded
in ``kit_eco_try.rst`` with its lines in ``reports/signoff_tdu_eco.txt``.
``top_route_19`` to ``top_route_22`` are tree stages tried on its placement,
recorded in ``top_route_19.rst``. ``top_route_23`` is ``top_route_22`` built again by ``make
finish-tdu`` in the project's build folder, recorded in
``top_route_23.rst``, and ``top_eco_3`` is the kit ECO's in-place rule
tried on ``top_route_17``, recorded in ``kit_eco_try.rst``. ``top_route_23``
ECO is that top after its ECO stage, with the sign-off run of ``make
signoff`` on the build folder (figures in ``signoff.csv``, lines in
``reports/signoff_tdu.txt``), recorded in ``top_route_23.rst``.

``top_route_5`` to ``top_route_8`` stand on the views of ``slice_final_2``
and its 30 um strip, and have their record in ``top_route_5.rst``.
Utilization there counts the slices. ``top_route_9`` to ``top_route_15``
lay the reorder buffer out as a datapath, and have their record in
``top_route_9.rst``. ``kit_eco_try`` has its record in ``kit_eco_try.rst``,
and ``slice_eco_1`` is ``make signoff-tdu_slice_eco`` with ``--record`` on
``slice_final_2`` and the kit of ``runs/kit_update.rst``.
``top_route_8`` is the first top with a
final database and GDS; its figures are the flow's on the extracted route.

``clean_1`` is ``make signoff`` at ``cbc6bc9`` from an empty build folder,
recorded in ``clean_1.rst`` with its lines in
``reports/signoff_clean_1.txt``. It built the slice again from its sources
with ``slice_final_3``'s figures (SIGNOFF PASS, setup +15.5 ps, hold
+9.9 ps) and its ECO level (SIGNOFF PASS), and the top as
``top_route_26`` with its kit ECO ``top_eco_5``. ``top_route_25`` ECO
probe has its flat timing in ``slice_view_derate.rst``.

``clean_2`` is ``make signoff`` at ``19b7ca2`` from an empty build folder,
recorded in ``clean_2.rst`` with its lines in
``reports/signoff_clean_2.txt``. Its slice and slice ECO level repeat
``clean_1``'s figures, and its top is ``top_route_27`` with its kit ECO
``top_eco_6``. Every level signed off in it, and the release runs on its
build folder passed.

``slice_final_4`` is the slice of the present design, built by ``make
finish-tdu`` at ``8578952`` in an empty build folder. Its sources are those
of ``aa05f5a``, since the slices did not change after ``029f93e``. ``make
signoff-tdu_slice`` with ``--record`` at ``aa05f5a`` gave SIGNOFF PASS with
28 checks, mutants 28 of 30 and 19 of 20 in control logic, and IR drop
0.337% (lines in ``reports/signoff_slice_final_4.txt``, picture
``slice_final_4.png``), and so did the same run at ``6f3ed59`` after the
last bench cases. The first such run, at ``69f9699``, failed
``gatesim`` on all 24 runs, since the allocator's new check fired on flops
that start at one before the reset, which ``aa05f5a`` mends. The top of
that build folder at ``8578952`` was stopped in its detailed route, since
the allocator changed. ``top_route_29`` is the top of the present design.
Its first build at ``aa05f5a`` read -109 ps at placement, from the sweep
position through the recall choice into the reclaim register, two 64-bit
carry chains in series. ``7c57a61`` takes the sweep's upper devices from a
register and the first ready device from an OR chain, and placement read
+1.4 ps. Its first global route then read -483.9 ps with 694,759 um of
wire, against 554,006 um and -125.2 ps for the top of ``8578952`` at the
same step, and its repair was running when the records were written.
``top_route_30`` takes its route stage again with 10% held back on M4
and M6 (``top_route_30.rst``), and ``top_route_31`` on a strip widened to
40.5 um, with 15% held back (``top_route_31.rst``). ``slice_eco_3`` is the kit ECO of
``slice_final_4``, with its lines in ``reports/signoff_slice_eco_3.txt``.
The bench cases of the allocator change are recorded in
``link_credit_recall.rst``. Recalls that follow a regular visit of their
device in flight, tried as a patch that is not in the RTL, and the burst on
the 64-credit link at 20 seeds and at every start in the window, are
recorded in ``link_credit_overlap.rst``.

``slice_final_5`` is the slice with the keep at a recall of the placement
by users (``runs/link_credit_users.rst``), built from an empty build folder
on a new machine, and ``slice_eco_4`` its kit ECO. ``make signoff-tdu_slice``
at ``9436d7b`` failed only on bench expectations written for the old
credit rules, which ``1b7dd76`` restated, and at ``185d580`` only on
mutants, 25 of 30 against 26. With the bench cases of ``3536b96`` it gave
SIGNOFF PASS with 28 checks and 28 of 30 mutants (lines in
``reports/signoff_slice_final_5.txt``), and the own check ``utilization``
read 55.00%, at the top of its band. Both scan shifts passed, 2,095 bits through
2,031 flops. ``top_route_32`` is the top of ``bb5c4b6``. Its route stage
read -87.9 ps into the recall choice's ``reclaim_visit``, through a chain
of 19 AND4 gates that the 64-step OR of the recall choice had become, so
its detailed route was stopped and ``top_route_33`` starts from synthesis
with the prefix OR of the next commit, which yosys proved equal to the old
allocator (3,512 equivalence cells).


``top_route_33`` is the top of the present RTL. Its first global route
needed 25 extra rounds and 677,644 um of wire, against 2 rounds and
546,530 um on ``top_route_31`` with the RTL before the users, and 807 M7
guides crossed a slice. After the route stage's two repairs it read +2.0 ps
of setup and -8.9 ps of hold with 662,060 um, and its detailed route
started. Whether that route converges on the 40.5 um strip with 50,210
cells is design review F1. The sign-off of ``slice_eco_4`` at ``620646e``
with the one moved inverter listed under the frozen placement's exceptions
gave SIGNOFF PASS with 29 checks (lines in
``reports/signoff_slice_eco_4.txt``).
Its detailed route read 23,795 violations after its first pass and ended
with its session, before its database was written. It has not been run
again.

The bench cases of devices that several slices use, and a try at a mend
that was run on the bench only and not kept, are recorded in
``link_credit_demand.rst``. No layout was made for it.

``top_route_34`` is ``make finish-tdu_slice`` and ``make
build/tdu/5_route.odb`` from an empty build folder on a new machine at
``a27c950``, with the RTL of ``36e9de0``, at 8 threads. The slice ended at
setup +10.3 ps and hold +8.5 ps, as ``slice_final_5``. The top's
placement read -1.7 ps and its tree stage +2.8 ps of setup and +3.2 ps of
hold with 49,440 cells, the figures of ``top_route_33``. Its first global
route needed at least 19 extra rounds and 681,325 um of wire and read
-392.2 ps of setup and -36.3 ps of hold, against 677,644 um and -276.3 ps
on ``top_route_33``, so the runs part at the global route although their
placements and trees agree. The route stage's first repair left -107.6 ps
and -10.1 ps (``top_route_33``: -64.0 ps), and its second global route
read 665,109 um after 10 extra rounds. The run ends with its session
before its detailed route.
