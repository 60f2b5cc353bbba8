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

The change is reverted (``6536a06``) and the stage was started again,
this time as a step of ``make signoff``. A worktree trial of the same
change on ``top_route_17``'s routed database had been killed by the
kernel for memory while the main route ran beside it, so the change went
into the main run untried. Two top routes need about 40 GB together and
this machine has 47 GB, so two top routes are never run side by side.
