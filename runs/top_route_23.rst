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
