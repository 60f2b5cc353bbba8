top_route_23: the new tree stage routed in full
================================================

``top_route_22``'s detailed route (``top_route_19.rst``) was stopped by
the end of its session in pass 7. ``top_route_23`` is the same top built
again in the project's build folder by ``make finish-tdu``, from
``top_route_17``'s placement (same ``4_place.odb``, sha1 ``ff33adc``),
with the tree stage and the delay-cell rule of ``271d20c``, at eight
threads. The tree and the global route repeated ``top_route_22``'s
figures exactly.

Route stage
-----------

==========================================  ==================  ==================
measure                                     ``top_route_17``    ``top_route_23``
==========================================  ==================  ==================
skew after the tree, SS / FF                127.6 / 78.2 ps     75.8 / 49.8 ps
global route after repair, setup / hold     +6.6 / -32.9 ps     -7.4 / -9.2 ps
detailed route, violations by pass          19,270 ... 0 (9)    20,119, 3,980, 3,151, 112, 8, 8, **0** (7)
detailed route time                         about 2 h 10 min    7,838 s for the stage
extracted route, setup / hold               +11.0 / -10.8 ps    -12.1 / -6.9 ps
extracted clk skew, SS / FF                 184.2 / 115.4 ps    104.2 / 70.5 ps
==========================================  ==================  ==================

On the extracted route (``route_clocks.txt``) the slices' clock pins sit
at 397.5 to 490.2 ps at SS. Slice 6 is the latest, 73.4 ps after the
mean of the top's flops, and slices 0 to 2 the earliest.

ECO stage, first try (access points dropped)
--------------------------------------------

The ECO stage found setup -12.1 ps, hold -6.9 ps and 44 slew violations.
It added 50 buffers and 29 hold buffers and resized 4 cells (115 cells
changed, 192 nets routed again). Commit ``c22a626`` had the top's ECO
stage drop the access points that the route stage stored, as the kit ECO
does, to clear the M1 and M2 spacing markers that held ``top_route_17``'s
ECO route at 1,314 and 1,281 violations after its second and third
passes. It did not clear them, and it broke the route::

    [INFO DRT-0199]   Number of violations = 4179.
    [INFO DRT-0199]   Number of violations = 1329.
    Metal Spacing      368    874      1      0      2      0      0      8      0
    [ERROR DRT-1231] Pin u_intake.load_head_data\[22\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 148 DRT-1231

The change was reverted (``6536a06``) and the stage started again as a
step of ``make signoff``, with the stored access points. It went the same
way, 4,179 and 1,329 violations, and stopped at the same pin in its third
pass::

    [ERROR DRT-1231] Pin u_intake.load_head_data\[22\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 137 DRT-1231

So the access points are not the cause, and the revert's message says
more than the run showed. The router's pin access found a point for that
pin, and its third pass then lost it. This is a known class of router
failure, in which a pin that pin access served has no access point during
the detailed route.

Commit ``7b2334d`` had the top's ECO stage keep one site clear on each
side of every new cell. Before its run got far, a copy of the unpadded
stage wrote its placed database for a look at the pin. Within 3 um of the
flop the placement after the repair equals the routed database's, and
the pin's net (``_18102_`` from ``_34798_``) was not among those routed
again. Nothing that the ECO changed came near the pin, so the padding
could not have helped. That run was stopped.

The route stage's full route of the same placement had passed the pin in
every pass, so commit ``d025869`` has the top's ECO stage route every
signal net afresh after its repair: the wires and the stored access points
go, and a new global route with the route stage's 25% margin gives the
detailed route its guides. The first pass of the ECO route had taken up
every net anyway, so this adds one global route, about 10 minutes, to a
stage of about two hours. The stage was started again on
``top_route_23``'s routed database at 21:25 by the make rule's own
command, with the stamp written as the rule writes it, while
``make eco-tdu_slice`` ran the slice's ECO stage again beside it, since
the stage's script is one of its inputs too.

A worktree trial of the dropped access points on ``top_route_17``'s
routed database had been killed by the kernel for memory while the main
route ran beside it, so that change went into the main run untried. Two
top routes need about 40 GB together and this machine has 47 GB, so two
top routes are never run side by side.

ECO stage, fresh route
----------------------

The repair was the same as before (50 buffers, 29 hold buffers, 115 cells
changed). The new global route ended with no overflow, 500,068 um and
29,610 nets, in 2 minutes. The detailed route, read from the stage's
output while it ran::

    pass    0       1      2     3    4    5    6    7
    ECO     19,741  3,929  3,542  205  41   35   16   15
    route   20,119  3,980  3,151  112   8    8    0

It passed the third pass, where the routes around kept wires had
stopped. At the last landing it was in its ninth pass with 15 violations
left, converging more slowly than the route stage's own detailed route of
nearly the same placement. The top's finish, its sign-off, the kit ECO on
it and the block's scan shift were set to start when the stage ends; none
had started.

The end of that session stopped the stage in its ninth pass. On
2026-12-27 it was started again at 00:21 by the same command on the same
databases. It repeated the first passes exactly (19,741 and 3,929
violations).

What the ECO stage repairs, and why the route stage leaves it
--------------------------------------------------------------

Probes read ``top_route_23``'s routed database with the route stage's
extraction (reduced, as the ECO stage reads it), and the database that the
route stage routes from, ``5_2_route_repair.odb``, with its global route
made again as the stage makes it. The probe scripts are not part of the
flow.

*Slew.* 44 pins are over 320 ps at SS on the extracted route. They are
the nets of about 85 to 120 um from the strip to the north row of slices
(``row_data``, ``refresh_grant``, ``reclaim_hold`` and the replies of slice
5). Most are driven by ``BUFx2`` cells that placement put in, and a few by
the slices' own outputs. On the global route the same pins read 194 to
363 ps, and the worst, ``g_slice[6].u_slice/row_data[7]``, read 227.5 ps
against 742.0 ps extracted. Its net has 85 um of half perimeter but about
250 um of routed wire and 104 vias, and 51.1 fF against 25.3 fF for a
net of the same span routed in about 135 um (``row_data[11]`` of slice 4,
333.8 ps). The detailed route makes
these detours near the north slices' pins, where the global route sees
none. A larger driver does not cure it: with ``BUFx12f`` in place of the
``BUFx2`` the same pin reads 595.2 ps.

*Correction* (``top_route_25.rst``): the detour is not the detailed
route's. The global route's own guides for ``net5576`` on
``top_route_24``'s database, whose global route repeats this one, already
run 66 um east to the channel at x = 281.6 um, up it and back west to the
pin. The global router had no M7 over any slice. The 227.5 ps above is
its estimate of that detoured route.

*Timing.* The route stage repairs on its first global route and then
routes afresh, and the second global route, which the detailed route
follows, is not repaired again. On it, setup was -29.1 ps at SS
(``g_slice[4].u_slice/scan_in``) and -10.1 ps (``u_link_alloc.pool_saturated``),
and hold -11.2 ps at FF. Extracted, setup is -12.1 ps at
``pool_saturated`` and hold -6.9 ps at ``strip_reply_amount[22]`` (-3.7 ps
on the global route). The failing endpoints are largely the same, but
not their figures: ``scan_in`` meets once extracted, and the worst hold
endpoint on the global route, a scan input in the reorder buffer, reads
-11.2 ps there and -2.2 ps extracted.

*A second repair round on that global route* was tried in a worktree and
judged at the global route, with an incremental global route after it:

============================  ==========  ===========  =========  ==========
margins (slew, setup, hold)   cells added  setup (SS)  hold (FF)  slew pins
============================  ==========  ===========  =========  ==========
none (the stage as it is)     0           -29.1 ps     -11.2 ps   7
40%, 10 ps, 5 ps              849         -103.4 ps    -9.5 ps    40 (worst 1,359 ps)
20%, 10 ps, 5 ps              131         -22.2 ps     +5.0 ps    3
============================  ==========  ===========  =========  ==========

The wide slew margin put 800 buffers into the strip, which legalization
spread far from their nets. The narrow one met hold but not setup, and
neither can see the detours that make the extracted slew. So a route
stage that leaves the ECO stage nothing is not in reach this way, and
neither round was put into the flow.

*Extraction names.* The top's tree stage named each split and balance
net like its buffer. A SPEF keeps nets and instances in one name map, and
the flow's timer then read those nets' nodes as pins of the buffers and
dropped them (STA-1652, 118 clock nets, past the message limit of 1,000).
The flow's own extracted clock figures of ``top_route_23`` therefore have
those nets' parasitics in part only. Commit ``39726c7`` names the nets
apart. Its tree stage and route stage, run again in a worktree up to the
detailed route, gave the same logs and the same summaries as
``top_route_23``, so the built database stands for that commit up to its
names.

ECO stage, second run
---------------------

The run started at 00:21 repeated the first run's counts and went on to
the end. Its detailed route took ten passes::

    pass    0       1      2      3    4   5   6   7   8   9
    ECO     19,741  3,929  3,542  205  41  35  16  15  15  0

The stage took 12,094 s (3 h 22 min, peak 22.0 GB). The last violations
sat in one spot of the strip near x = 202 um, y = 7 to 19 um, among the
reorder buffer's gated clock nets. On its own extraction the stage reads
setup +22.5 ps at SS and hold -13.2 ps at FF, 33,812 cells and no route
violation. The slices' clock pins spread over 127.3 ps at SS (73.4 ps
before the stage), a figure that rests in part on the nets below whose
parasitics were dropped.

``make signoff`` on the built folder
------------------------------------

``make signoff`` then ran on the build folder from 03:43
(``build/signoff_steps``):

- Slice: ``signoff-tdu_slice`` SIGNOFF PASS (28 checks) and
  ``signoff-tdu_slice_eco`` SIGNOFF PASS (29 checks), both recorded; both
  slice scan shifts passed 2,091 bits through 2,027 flops.
- ``signoff-tdu``: SIGNOFF FAIL, 18 checks passed, among them routing, drc,
  lvs, corners, constrained, sdc, exceptions, bench, coverage and mutants.
  Its figures went to ``signoff.csv``. Failed:

  - gatesim, equiv, rtl, structure, crossings, power and ir: sign-off's
    Yosys refuses the netlist (``Cannot add cell
    `\clkbuf_leaf_135_clk_regs_split_5' because a signal with the same
    name was already created``). This is the clash of net and instance
    names above.
  - parasitics: 118 of 29,610 nets with no or partial parasitics at each
    corner, the same 118 nets.
  - slack: hold -13.2 ps at FF in both modes, from
    ``g_slice[6].strip_req_row[0]`` into slice 6's ``req_row[0]``, 6 of
    16,314 endpoints. Setup +22.5 ps.
  - clocks: port skew 64.0 ps at SS against 62.5 ps, at
    ``u_reorder.dispatch_valid`` (0.69 ns against a mean of 0.626 ns).
    The clock slew that failed on ``top_route_17`` passes.
  - electrical: 33 pins over 320 ps at SS (worst 398.5 ps at
    ``g_slice[4].u_slice/refresh_valid``), 4 at TT and 1 at FF (321.0 ps).
    The ECO's fresh route detoured other nets of the strip to the north
    row than the ones that the repair buffered.

- ``scan-shift-tdu``: Icarus refuses the netlist on the same names
  (``has already been declared in this scope``).
- ``flat-timing``: fails with 254 drivers without parasitics, for
  example ``clkbuf_leaf_135_clk_regs_split_5/Y``. The check's rule against
  drivers without parasitics caught the clash.
- ``checks``: 5 of 6 pass; ``ir`` fails, since sign-off's report has no IR
  figure when its netlist cannot be read.
- ``eco-tdu_eco``: the kit ECO stopped in legalization with DPL-0033.
  ``wire8448``, a ``BUFx12f_ASAP7_75t_R`` that the in-place rule kept at its
  origin, sat flush against a flop, while the top pads every cell by one
  site. Commit ``4020f5d`` made the rule keep that padding free, but a
  trial of the stage up to its detailed route (below) showed that the
  diagnosis was wrong. The steps that read the kit ECO (its sign-off,
  scan shift, flat timing, checks, and the hand-off) were not run.

So ``top_route_23`` cannot sign off: its netlist is not legal Verilog.
Its tree stage was run again with the names apart (``39726c7``), in a
second build folder from the same placement, and its route stage
followed. Up to the detailed route it repeats ``top_route_23``.

Probes after the run
--------------------

*Sign-off with the names apart.* A copy of the ECO stage's database had
its 118 clashing nets renamed by script as the tree stage of ``39726c7``
names them, and was finished, streamed and signed off in a worktree of
that commit. It is a probe, not a flow result. SIGNOFF FAIL with 24
checks passed: gatesim, equiv, rtl, structure, crossings, power, ir and
parasitics now pass. What fails is hold, -14.2 ps at FF into slice 6's
``req_row[0]`` (7 endpoints), the same port skew (63.8 ps) and the same 33
slew pins, and the levels check, since that folder held no slice run.
The hold path's capture clock reaches slice 6 through
``g_slice6_clk_pin_buf``, 134.4 ps at FF after the long clock wire from
``delaybuf_36_clk`` (45.7 fF). In the flow's own timing, slice 6's clock
pin moved from 490.2 ps at SS after the route stage to 543.3 ps after the
ECO stage's fresh route, which routed the clock nets again too. The ECO
stage now keeps the clock nets' wires in that fresh route; that rule has
not yet been run. That long clock net, ``delaynet_36_clk``, spans about
90 um of half perimeter from the strip up the channel at x = 231 um. It
had 191.6 um of wire and 33 vias after the route stage and 224.8 um and 64
vias after the ECO stage: it detours in the channels like the data nets
below, so keeping its wires holds slice 6 where the route stage left it
(+73.4 ps from the mean at SS), not closer.

The probe's power figure was 8.26 mW, against 127.69 mW recorded for
``top_route_17``. The top's own cells read about the same in both (7.2 and
8.3 mW). The difference is the slices: ``top_route_17``'s run counted
120.47 mW of macro power, eight times the slice's own sign-off figure of
15.06 mW, and the probe's folder held no slice run, so it counted none.

*Kit ECO.* The stage was run on ``top_route_23``'s final database up to
its detailed route, with debug prints. The cell it kept at its origin was
``place5102``, with room to spare. The overlap was the flop
``u_reorder.g_entry[7].entry_payload[63]``, a FIRM cell of the reorder
buffer's datapath, which the repair grew from ``SDFHx1`` to ``SDFHx2``
(one site wider) into ``wire8448`` beside it. The in-place rule skipped it
as not PLACED, and the legalizer does not move FIRM cells. The stage now
hands such a grown fixed cell that does not fit to the legalizer and gives
its status back after. Run again up to the detailed route, it kept 2 cells,
released 1, moved that flop to fit (``FLW-0206``) and passed legalization.
The padding rule of ``4020f5d`` stays, since the legalizer checks the
padding of kept cells too.

*Slew before and after the ECO stage.* The 33 pins over 320 ps at SS in
the sign-off run were read on the route stage's extraction, as the ECO
stage reads it. 13 of them were already over 320 ps there, among them
``g_slice[6].u_slice/row_data[9]`` (574.6 ps before, 380.5 ps after) and
``strip_rsp_tag[25]`` (402.1 and 355.1 ps), whose driver is a slice
output. The other 20 read 208 to 315 ps before. So the ECO stage's slew
repair (50 buffers, 10% margin) left 13 of the nets it worked on still
over the limit once they were routed again, and the new route pushed 20
more over it. On the route stage's extraction, 41 input pins read over
320 ps, 258 between 256 and 320 ps, 559 between 224 and 256 ps and
2,717 between 192 and 224 ps, so a wider margin in that repair would
reach hundreds of nets in the channels that detour them.

*The top with the names apart* (``top_route_24``). In ``/var/cache/names-build``, ``make
route-tdu`` at ``4020f5d`` ran the tree stage again from
``top_route_23``'s placement and then the route stage. Its detailed route
read 20,119, 3,980, 3,151, 112, 8, 8 and 0 violations over seven passes,
exactly as ``top_route_23``'s did; the stage took 11,222 s beside other
runs. On its own extraction, now with the 118 clock nets read in full,
setup is -12.1 ps at SS and hold -5.8 ps at FF (-6.9 ps with the names
clashing). Its stages were then copied into the project's build folder
(``top_route_23``'s own went to ``tdu_route23`` there), and ``make
eco-tdu`` was started on them at 07:06; the end of the session stops it.
It redid the slice's ECO stage (0 violations), then found on the top 44
slew violations, setup -12.1 ps and hold -5.8 ps, added 50 buffers and 28
hold buffers (114 cells changed) and began the detailed route with the
clock nets' wires kept. At 07:51 the first pass stood at 80% with 16,286
violations, where the fresh route of every net had 19,741 at the end of
its first pass.
