top_route_16: result fields along the strip and no margin above M3
=================================================================

``make route-tdu`` at commit ``08fa14c`` on the views of ``slice_final_2``,
eight threads. Setup is read at the slow corner and hold at the fast one,
as the flow's summaries read them.

Result fields along the strip
-----------------------------

Each entry's two result fields (16 flops, 1.76 um apart) now stand in its
gate row, entry 0 furthest west and each entry 7.2 um east of the one
before, so that each entry's write logic is placed beside its own fields
(picture ``top_route_16_place.png``, the diagonal of scan flops across the
columns). In ``top_route_14`` the fields in one block moved the hot spot
with them, so here no 50 um of the strip holds more than a few entries'
write logic.

``top_route_15`` had tried the same and stopped after global placement.
The cause was in the flow, not in OpenROAD's placer. The timing-driven
placer keeps its own repair of slew and wire length, which buffered every
net into the slices and removed the 36 broadcast buffers that the flow had
inserted ahead of it. The loop that then moved those buffers used the
stale handles::

    [INFO GPL-1014] Final placement area: 4113.19 (+7.65%)
    stl_vector.h:1130: ... Assertion '__n < this->size()' failed.

The same had happened unnoticed before. The tree databases of
``top_route_10`` and ``12``, which were kept, hold no broadcast buffer. The buffers now go in after global
placement, where no net is left with three slice loads, so the broadcasts
are buffered by the placer's repair and not one buffer per row of slices.
Setup repair no longer removes buffers, and legalization may move a cell
150 rows, since repeaters of the far row's nets can land over a slice up
to half its height from a channel (``DPL-0036`` on one such repeater).

+-------------------------------------+----------------+----------------+
|                                     | top_route_12   | top_route_16   |
+=====================================+================+================+
| placement's global route, wire      | 482,877 um     | 490,776 um     |
+-------------------------------------+----------------+----------------+
| setup there (before the tree)       | -13.5 ps       | -40.3 ps       |
+-------------------------------------+----------------+----------------+
| after the tree: setup, hold         | +6.5, +1.3 ps  | +4.3, +0.8 ps  |
+-------------------------------------+----------------+----------------+
| ``clk`` mean at the slow corner     | 765.7 ps       | 726.1 ps       |
+-------------------------------------+----------------+----------------+
| ``clk`` skew, slow and fast         | 141.5, 71.2 ps | 109.9, 63.7 ps |
+-------------------------------------+----------------+----------------+

The worst path after placement runs in ``u_link_alloc`` (``sweep[4]`` to
``rank_ones[1]``), as before, and the tree's repair met it.

Capacity margin of the global route
-----------------------------------

The tree's database was routed globally in folders of their own, with the
capacity held back on each layer as below. Overflow is FastRoute's total
over gcell edges.

+-----------+-----------+--------+------------+------------+-------------------------------+
| M2, M3    | M4 to M6  | rounds | overflow   | wire       | note                          |
+===========+===========+========+============+============+===============================+
| 25%       | 25%       | 5      | 13,099     |            | strip at 140 to 220 um        |
+-----------+-----------+--------+------------+------------+-------------------------------+
| 25%       | 10%       | 23     | 0          | 635,349 um | detours, see below            |
+-----------+-----------+--------+------------+------------+-------------------------------+
| 20%       | 0         | 30     | 0          | 515,790 um | in 35 s                       |
+-----------+-----------+--------+------------+------------+-------------------------------+
| 25%       | 0         | 30     | 0          | 519,258 um | in 49 s, taken                |
+-----------+-----------+--------+------------+------------+-------------------------------+

With 10% on M4 to M6 the route converged only by detours. 688 nets ran
more than 100 um beyond their bounding box, up a channel between slices,
along the channel between the rows and down another one. The clock trunk
went the same way, and ``clk`` read 667.1 to 1,019.5 ps at the slow corner
(skew 352.4 ps, setup -1,279.9 ps). That route stage was stopped. Across
the strip at 200 um, 1,162 nets cross with all their pins in the strip,
772 of them repeated wires, which the strip's horizontal tracks at a 10%
margin could not hold. CUGR (``global_route -use_cugr``) on the same
database left 9,027 of overflow and was not used.

The margin is now held only on M2 and M3, where the cells' pins are
reached, as in the slice. M4 to M6 carry no pin.

In every five-round probe, about a hundred far-row nets also ran straight
over a slice of the near row, where no track is free; these are left to
the later rounds, which take them down the channels.

Route
-----

On the route stage's global route, with the margin as taken::

    setup WNS slow         -25.8 ps
    hold WNS fast          -32.0 ps
    clk mean slow          743.3 ps (666.8 to 781.6 ps)
    clk skew slow          114.8 ps
    clk skew fast           66.4 ps

After repair and a second global route, setup was -15.4 ps and hold
-0.6 ps with 33,954 cells. The detailed route then left 29,358 violations
after its first pass (25.5 minutes), spread over M2 to M6::

    Viol/Layer          M2     M3     M4     M5     M6
    Metal Spacing      761    744   1734     79   2667
    Short             2848    578   1624    106    686
    eolKeepOut        6219   1349   2718    410    202

and 20,462 at 60% of its second pass, against 21,832 and 6,241 after the
first two passes of the run before ``top_route_8``. It was stopped there.
With no margin on M4 to M6 the global route fills those layers in the
strip, and the detailed route cannot follow it.

Cause and next step
-------------------

Every setting of the margin either overflows the strip, detours through
the channels or leaves the detailed route too full. The strip's horizontal
tracks are the limit: across it at 200 um, 1,162 nets with all their pins
in the strip compete for about 1,600 tracks on M2, M4 and M6 at the
slice's margin. The outline cannot grow, but the slice can be shorter. The
two register files stacked at the slice's east edge need 68.7 um of core
with their halos, so a slice of 85.104 x 69.93 um keeps them and widens
the strip from 29.97 to 36.45 um, with the top's outline unchanged. That
is the next run, ``top_route_17``.
