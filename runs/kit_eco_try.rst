kit_eco_try: both levels through the late kit update
====================================================

These runs take the frozen slice (``slice_final_2``) and the best routed top
so far (``top_route_8``) through the late kit release by ECO. The kit is
derived by ``make kit`` into ``build/kit`` (``runs/kit_update.rst``). The
stage scripts ran by hand on the two snapshots, with the environment that
``mk/kit_eco.mk`` gives them, four threads and one OpenROAD session at a
time, as ``make eco-tdu_slice_eco FROZEN_SLICE=build/snap_slice_final_2``
would run them::

    python3 flow/kit_update.py
    env LEVEL=tdu_slice [KIT_STEP=frozen] START_DIR=build/snap_slice_final_2 ECO_DIR=build/tdu_slice_eco \
        KIT_DIR=build/kit openroad -exit -no_init -no_splash -threads 4 flow/kit_eco.tcl
    env LEVEL=tdu KIT_STEP=frozen START_DIR=build/snap_top_route_8 SLICE_VIEWS=build/snap_slice_final_2/views \
        ECO_DIR=build/tdu_eco KIT_DIR=build/kit openroad ... flow/kit_eco.tcl
    env LEVEL=tdu START_DIR=build/snap_top_route_8 SLICE_VIEWS=build/tdu_slice_eco/views ECO_DIR=build/tdu_eco \
        KIT_DIR=build/kit ROUTE_ITERATIONS=1 openroad ... flow/kit_eco.tcl

The GDS and the slice's views followed the rules of ``mk/kit_eco.mk``.
Setup is at the slow corner and hold at the fast corner, as the stage's
summaries read them. "Frozen" is the start on the platform's kit and
its own extraction, "before" is the start on the new kit and the new
extraction with the withdrawn cells swapped, and "after" is the ECO's
extracted result.

Withdrawn cells
---------------

The derivation withdraws 47 cells: 40 SLVT AOI and OAI gates of three to
nine inputs, four SLVT inverters and buffers at their family's smallest
area (``INVx1``, ``INVxp33``, ``INVxp67``, ``BUFx2``) and ``HB1xp67`` in each
of the three flavours. The databases hold these instances of them:

=====================  ===============  ===============  ======
withdrawn cell         rule             swapped for      count
=====================  ===============  ===============  ======
slice
AOI211x1_ASAP7_75t_SL  complex          AOI211x1 (L)          2
AOI221x1_ASAP7_75t_SL  complex          AOI221x1 (L)          1
AOI22x1_ASAP7_75t_SL   complex          AOI22x1 (L)           1
OAI21x1_ASAP7_75t_SL   complex          OAI21x1 (L)           2
BUFx2_ASAP7_75t_SL     drive            BUFx2 (L)             2
INVx1_ASAP7_75t_SL     drive            INVx1 (L)             4
top
BUFx2_ASAP7_75t_SL     drive            BUFx2 (L)             6
INVx1_ASAP7_75t_SL     drive            INVx1 (L)             1
HB1xp67_ASAP7_75t_R    hold             HB2xp67 (R)          17
=====================  ===============  ===============  ======

Every SLVT swap is to the LVT twin, whose outline and pins are the same, so
those cells keep their place and wires. The 17 hold buffers of the top grow
one site and are legalized and routed again with the repair's cells.

Slice
-----

The new kit costs the slice 33.7 ps of setup. Its 12 failing endpoints
are in the quota table, on paths from the picker's device registers through
``place2781`` (64 loads) and the swapped ``OAI21x1`` cell ``_25092_``. Hold
moved by 0.5 ps. The far pins of 12 long nets went over the Liberty's
320 ps slew at SS (worst ``_25700_/B`` at 327.4 ps)::

    before   setup WNS slow  -18.1 ps   TNS -90.9 ps   hold WNS fast  4.7 ps
    repair   Resized 6 instances: 2 up, 0 up match, 0 down, 4 VT
             Inserted 2 buffers in 2 nets (slew), 1 buffer (setup), pins swapped on 1
    route    violations 194, 9, 0 after three passes

========================  =========  =========  =========
slice                     frozen     before     after
========================  =========  =========  =========
setup WNS, SS (ps)        15.6       -18.1      3.9
setup TNS, SS (ps)        0.0        -90.9      0.0
hold WNS, FF (ps)         4.2        4.7        4.7
pick loop setup, SS (ps)  48.0       27.3       46.5
pick loop hold, FF (ps)   12.3       12.3       12.3
slew misses               0          12         0
route violations          0          -          0
========================  =========  =========  =========

The pick loop's worst setup path ends at the picker's clock gate enable
(``u_picker.u_gate.u_icg/ENA``) and its worst hold path at the scan input of
``u_picker.device[2]``. The loop lost 20.7 ps to the new kit. The repair
took ``_35531_``, the inverter that drives the clock gate's enable, from
RVT to LVT, which cut its delay from 64.2 to 52.1 ps and the enable's slew
from 94 to 80 ps.

Sign-off of the ECO level (``signoff run signoff/tdu_slice_eco.toml --only
lock,design,gatesim,logic,timing,layout,decks,project --out
build/signoff/tdu_slice_eco_try``)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  frozen       4 of 5 items passed
            fail placement: 1 changes: _25005_ (was 56.16 8.37 MX, is 56.106 8.37 MX)
    ERROR record       runs/signoff.csv has no row for tdu_slice_eco
    SIGNOFF FAIL tdu_slice_eco (not signed off): 25 passed; failed: frozen, record

Sign-off's extraction with the new rules gives 23.37 pF of wire at every
corner, against 20.88 pF for the frozen slice (+11.9%), with setup
+3.87 ps at SS and hold +4.67 ps at FF. ``_25005_`` is an inverter that the
repair took from ``INVx1`` to ``INVx2``, and legalization moved it one site.
The configuration now lists it under ``[frozen] except``, and
``--only frozen`` passes with it. The record check fails until the level has
a row in ``runs/signoff.csv``, which ``make signoff`` writes with
``--record``.

Top
---

The top holds no withdrawn complex gate. Its 17 ``HB1xp67_ASAP7_75t_R`` are
slew buffers (``load_slew*``) in the strip, and they became ``HB2xp67``.
On the new kit the top's setup fell by 17.8 ps and its TNS went from -21.9 to -284.5 ps over 40 endpoints, the worst at a
payload clock gate enable of the reorder buffer. The repair was large,
because the slew and hold misses that the start already had (see
``signoff/pending``) are repaired with the new ones::

    repair_design   Found 449 slew violations. Resized 95 instances.
                    Inserted 432 buffers in 447 nets.
    repair_timing   Found 40 endpoints with setup violations.
                    Resized 114 instances: 3 up, 0 up match, 0 down, 111 VT
                    [WARNING RSZ-0062] Unable to repair all setup violations.
                    Found 344 endpoints with hold violations. Inserted 341 hold buffers.
    legalization    999 cells added, resized, reshaped or moved; 1215 nets routed again
    route           10620 violations after the first pass, 720 after the second

The trial bounded the detailed route at two passes (``ROUTE_ITERATIONS=1``)
to finish in the time at hand. 645 of the 720 markers lie in the strip
below y = 30 um (231 ``Lef58EolKeepOut``, 186 metal spacing, 151 shorts,
88 cut spacing), against 459 left by ``top_route_8`` itself. The make rule
runs the flow's bound of eight passes.

=============================  =========  =========  =========
top                            frozen     before     after
=============================  =========  =========  =========
setup WNS, SS (ps)             -6.8       -24.6      -10.2
setup TNS, SS (ps)             -21.9      -284.5     -18.6
hold WNS, FF (ps)              -29.8      -31.7      -18.1
request crossbar setup, SS     285.8      256.7      269.5
request crossbar hold, FF      -9.3       -8.0       4.5
request credits setup, SS      119.9      88.8       94.4
request credits hold, FF       7.6        7.9        4.6
response crossbar setup, SS    73.6       26.1       75.3
response crossbar hold, FF     16.7       16.1       12.8
slew, cap and fanout misses    435        626        108
route violations               459        -          720
=============================  =========  =========  =========

The request crossbar is every path into the strip's request flops
(``g_slice*.strip_req_*``), the request credits every path from the
crossbar's own registers (``u_xbar_req.*``), and the response crossbar the
paths from the strip's response flops (``strip_rsp_*``) into the reorder
buffer (``u_reorder.*``). The response crossbar lost 47.5 ps of its setup
to the capacitance, the most of the three, and the ECO won it back. The
request crossbar's scan links into the strip flops now meet hold. The
misses count the pins that ``report_check_types -violators`` lists at both
corners.

After the ECO the worst setup path ends at ``u_xbar_req.lane_one[3]``
(-10.2 ps) and the worst hold path at the strip flop ``strip_rsp_side[5]``
(-18.1 ps). The slices' flops see the clock 74.0 ps before the top's mean
at SS, against 86.5 ps on the frozen kit, since the new capacitance slows
the top's tree (mean 713.5 to 732.0 ps) more than the slices' own. 42 start
cells moved: 24 resized gates, 14 of the 17 ``load_slew*`` cells that grew,
three repair buffers and the flop ``u_link_alloc.sweep[5]``
(``SDFHx1`` to ``SDFHx4``). ``signoff/tdu_eco.toml`` lists them under
``[frozen] except``. The slices and every other cell of the start stayed.

Sign-off of the top's ECO, on the snapshot (``signoff run
signoff/tdu_eco.toml -D frozen=build/snap_top_route_8 --only
frozen,slack,electrical,parasitics --out build/signoff/tdu_eco_try``)::

    PASS  frozen       6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 108 pins over; worst g_slice[6].u_slice/row_data[40] 0.788 ns (at most 0.32)
    FAIL  slack        35 of 42 items passed
            fail setup/func/SS: -0.010232 ns (at least 0), u_intake.token_head_data[29]$_DFF_P_/QN
                 to u_xbar_req.lane_one[3]$_SDFF_PN1_/D; 2 of 16220 endpoints miss
            fail hold/func/FF: -0.018094 ns (at least 0), g_slice[5].u_slice/rsp_side
                 to strip_rsp_side[5]$_DFF_P_/D; 10 of 16218 endpoints miss
    SIGNOFF FAIL tdu_eco (not signed off): 2 passed; failed: slack, electrical

The worst hold miss is the response side at the south edge, from a slice's
``rsp_side`` pin into its strip flop, which the watched response crossbar
(strip flops into the reorder buffer) does not cover. The slew misses are
mostly at the slices' ``row_data`` pins on the strip's broadcast nets. The
frozen top had 128 pins over at SS (``signoff/pending``). The ECO's repair
reported none left before the route, and the extracted result has 108, so
the next trial should compare the repair's view of those nets with the
extraction. The rest of the top's checks were not run, since its route is
not finished.

What failed or went unchecked
-----------------------------

* The first slice trial repaired hold to the flow's 10 ps margin. Its 15
  buffers sat among the scan flops, and the detailed route's third pass
  stopped on ``[ERROR DRT-1231] Pin u_rank.rank_device\[22\]$_DFF_P_/SI
  does not have access point``. Hold is now repaired to zero in the slice,
  which keeps the frozen slice's 4.2 ps.
* In that trial the route's first pass also flagged 136 spacing markers
  between the untouched clock roots and the rails, from their non-default
  rule. The stage drops the rule before the route, and the rails and the
  roots pass sign-off's routing and DRC checks as routed.
* The second slice trial ended at -15.5 ps, although repair had reported
  +5.3 ps: with no estimate, the resizer timed every net it changed by wire
  load models, which give it no wire (``EST-0027``). The stage now estimates changed nets from
  placement and keeps the extraction of the rest.
* The top's first trial stopped at extraction (``ODB-0390 order_wires
  failed: net net10666, shorts to another term``), since the wider
  ``HB2xp67`` cells leave wires that end off their pins until the route. The
  stage now extracts the start, whose nets the swaps do not change.
* The top's second trial stopped in the route's third pass on ``[ERROR
  DRT-1231] Pin strip_reply_waiting\[2\]$_DFF_P_/SE does not have access
  point``, as the slice's first trial had. The stage now drops the access
  points that the frozen route stored before it routes. The slice's final
  trial ran its three passes with that change, but the top's was bounded at
  two, so a third pass of the top has not run since.
* One start of the top's stage ended after 11 s with no message in its log.
  The next start, with the same inputs, ran through.
* The sign-off's function group (bench, coverage, mutants) was not run on
  the slice ECO, since the RTL and the bench are those of the frozen slice.
  Flat timing and the scan shift test were not run on the ECO netlists.

slice_eco_1
-----------

``make signoff-tdu_slice_eco`` with ``--record`` then ran the slice's ECO
from ``build/tdu_slice`` (``slice_final_2``) with the committed scripts and
signed it off in full: SIGNOFF PASS, 29 checks, setup +3.9 ps at SS and
hold +4.7 ps at FF, IR drop 0.337%, no DRC violation (excerpt in
``reports/signoff_tdu_slice_eco.txt``, figures in ``signoff.csv``).
``make eco-diff-tdu_slice_eco`` counts the instances touched against the
frozen slice::

    added      3
    removed    0
    resized    17
    moved      1
    touched    20
    fill       5 added, 11 removed, 0 moved, 18 resized

slice_eco_2
-----------

The same stage on the shorter slice (``slice_final_3``, commit
``5e7d7fd``), by ``make eco-tdu_slice_eco`` and ``make
signoff-tdu_slice_eco`` with ``--record``. Ten withdrawn cells were
swapped in place, and the repair resized 16 instances and added, removed
and moved none, so the ``[frozen]`` table no longer excuses any instance
(its first run failed ``frozen`` on the one name left from
``slice_eco_1``)::

    added      0
    removed    0
    resized    16
    moved      0
    touched    16

The pick loop, on the frozen slice timed with the new kit and then after
the ECO::

    pick loop         slow max     77.1 ps  ->  50.8 ps   u_picker.u_gate.u_icg/ENA
    pick loop         fast min     12.7 ps  ->  12.5 ps   u_picker.last_row[31]$_DFF_P_/SI

Sign-off: SIGNOFF PASS, 29 checks, setup +8.0 ps, hold +10.0 ps, IR drop
0.342%, clock slew 29.2 ps at TT (excerpt in
``reports/signoff_tdu_slice_eco.txt``, figures in ``signoff.csv``). The
slice's scan shift passes on the ECO netlist (``make
scan-shift-tdu_slice_eco``, 2,091 bits through 2,027 flops), and ``make
handoff-tdu_slice handoff-tdu_slice_eco`` built both slice levels' views.

top_eco_2
---------

The kit ECO of the top on ``top_route_17`` after its ECO stage (flow of
commit ``a735d11``; the ECO ran at ``5267442``),
by ``make eco-tdu_eco`` and ``make signoff-tdu_eco`` with ``--record``.
The frozen top held 34 withdrawn cells. 23 of them changed outline: the
14 ``HB1xp67`` cells that slew repair had used as wire buffers, among
them, became ``HB2xp67`` and were legalized. The stage ran in 1,957 s at
four threads: the make rule of ``5267442`` started it at eight, but the
script pins four itself, so that rule changed nothing and is reverted. Its detailed route went 4,602, 112, 54 and **0** violations
after four passes. The withdrawn cells and their swaps are listed in
``build/tdu_eco/reports/kit_swaps.txt``.

Watched paths (``kit_*_watch.txt``: the frozen top on the frozen kit,
the same on the new kit, and after the ECO)::

    request crossbar   slow max   485.8  ->  463.1  ->  463.5 ps
    request crossbar   fast min     2.2  ->    2.2  ->    4.4 ps
    request credits    slow max    56.8  ->   33.3  ->   42.8 ps
    request credits    fast min     8.5  ->    8.8  ->    8.7 ps
    response crossbar  slow max    34.5  ->    2.2  ->   36.1 ps
    response crossbar  fast min    31.2  ->   29.3  ->   29.5 ps

The flow's own timing after the ECO (``kit_final_summary.txt``): setup
-42.0 ps at SS on one endpoint, hold +3.2 ps at FF. Instances touched
(``make eco-diff``): 150 added, 0 removed, 56 resized and 17 moved, 206 in
all. With the slice's 16 in each of its eight copies, the block has
334.

Sign-off (``build/signoff/tdu_eco``) first gave SIGNOFF FAIL with 20
checks passed. ``routing``, ``drc``, ``lvs``, ``equiv`` and ``rtl`` failed
only on their rows in ``signoff/pending``, which the run found stale, and
those rows are removed. ``levels`` failed because the slice ECO's GDS had
been written again since its own run (its database was byte-identical),
and without that level the run gave 7.37 mW of power, the top's own cells
alone. ``make signoff-tdu_slice_eco`` with ``--record`` passed again, and
the top's ECO run, started by the same ``signoff run`` command as its make
rule, then gave SIGNOFF OPEN with 26 checks passed, 128.2 mW and every
failure on a pending row (lines in ``reports/signoff_tdu_eco.txt``). The
own checks on the ECO levels pass 6 of 6, with IR drop 0.342% + 1.122% =
1.464%. What is left:

* ``slack``: setup -47.7 ps at SS from ``token_in_valid`` to the enable
  of ``u_intake.u_token_second_gate``. The port's path reaches the gate
  through two ``HB2xp67`` cells: the input buffer and a wire buffer that
  the swap made out of ``HB1xp67``.
* ``electrical``: 3 pins over 320 ps at SS, the worst 402.3 ps at
  ``g_slice[5].u_slice/reclaim_device[5]``. The frozen top had 58. The swap
  of the ``HB1xp67`` wire buffers to larger cells repaired most of them.
* ``clocks``: the frozen top's tree, with the same misses as
  ``top_route_17``, a little worse (slew 90.6 ps at TT, port skew 101.2 ps
  at SS).
* ``frozen``: the 17 moved cells are not listed under ``except``: the
  swapped wire buffers and ``hold8866``.

Every one of these goes back to the frozen top's use of delay cells as
wire buffers, or to its tree. The frozen flow's fixes
(``top_route_19.rst``) need a new frozen top before this ECO runs again.

top_eco_3 (trial, in-place rule)
--------------------------------

The kit ECO of ``top_route_17`` again, in a worktree at commit
``b9a7b9f`` with the legalization rule of ``c54a55b``: a frozen cell
that a swap or the repair gave a larger outline keeps its origin, locked,
wherever the new outline stays in its row without overlapping another
cell of the start (the fillers are out). The script was run by hand with
``START_DIR`` on a copy of ``top_route_17`` and the slice ECO's views of
``slice_eco_2``, at the script's four threads; it was not signed off.

* 34 withdrawn cells swapped, 23 of them to another outline, as before.
* 38 resized or reshaped frozen cells kept their origin. 7 did not fit
  and were legalized: ``wire8979`` and ``wire8970`` (to ``HB2xp67``),
  ``wire8977``, ``wire8976``, ``wire8968``, ``wire8962`` (resized to
  ``BUFx2``) and ``wire7603`` (to ``BUFx3``). ``top_eco_2`` had moved 17.
* 197 cells added, resized, reshaped or moved; 250 nets routed again.
* Detailed route: 4,593, 90, 45, 2, 1, 1 and **0** violations after seven
  passes.
* The ECO's own timing (``kit_final_summary.txt``): setup **+5.0 ps** at
  SS and hold +3.1 ps at FF, against -42.0 ps and +3.2 ps in
  ``top_eco_2``: the swapped buffers on ``token_in_valid``'s path now stay
  where they were. 3 pins are still over the slew limit in the ECO's
  report.

The rule is kept. The cells that still move are the ones whose right
neighbour abuts; ``[frozen]`` lists such cells under ``except`` by name
once the frozen top that signs off is known.
