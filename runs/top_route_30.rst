top_route_30: the strip's horizontal margin on the global route
=================================================================

``top_route_29`` placed and built the tree of the present top (``7c57a61``)
with setup +0.5 ps and hold +1.9 ps, and its first global route then read
setup -483.9 ps and hold -223.0 ps. This record finds the cause in the
strip's horizontal tracks and takes the route stage again with a smaller
margin there.

The cause
---------

The route stage held back 25% of M2 to M6 everywhere. Probes read
``top_route_29``'s first global route (``5_1_route_global.odb``, whose
guides the database keeps). The probe scripts are not part of the flow.

- The route took 24 of its 30 rounds to clear overflow and ended with
  694,759 um of wire, against 554,006 um for the top of ``8578952`` at
  the same step. M5 and M7 took twice the old demand.
- The clock's mean insertion at SS rose from 694.8 ps after the tree to
  802.6 ps, and its skew from 56.6 to 353.9 ps (latest sink 1,056.8 ps).
- The longest detours were branch nets of the clock tree. Its guides
  take ``clknet_5_8_0_clk_regs``, 119 um of span inside the strip, up on
  M7 over slice 1 to the channel between the rows at y = 110 um, along
  that channel on M4 and M6, and back down the channel at x = 185 um:
  584 um of guide.
- Counting the guides on M2, M4 and M6 that cross a vertical cut of the
  strip gives the horizontal use against the tracks left after the margin
  (700 on M2, 569 on M4, 387 on M6). Between x = 105 and 155 um M4 and
  M6 ran at 88% to 103% even after the detours. Of the 1,887 guides
  across x = 135 um, about 1,000 are the reorder buffer's read and write
  nets, and the link allocator has 25.

  ======  ==========  ==========  ==========
  x (um)  M2          M4          M6
  ======  ==========  ==========  ==========
  85      545 (78%)   463 (81%)   177 (46%)
  115     471 (67%)   547 (96%)   342 (88%)
  135     493 (70%)   587 (103%)  366 (95%)
  145     577 (82%)   554 (97%)   383 (99%)
  205     464 (66%)   522 (92%)   336 (87%)
  ======  ==========  ==========  ==========

After the tree the present top has 4,610 more cells and 291 more flops
than the top of ``8578952`` (44,285 against 39,675), and only the link
allocator changed. Its cells stand east of x = 140 um. The old top's
guides were not kept, so its use at these cuts is not known.

The fix
-------

The 25% margin serves pin access, and the strip's cells take their pins
on M1 and M2, while the slices' pins are on M5. Two margins on M4 and M6
in the strip, with 25% kept from 2 um below the slices northwards by a
region adjustment, were tried from ``top_route_29``'s tree database on
its first global route alone (7 threads, scratch folders):

==========================  ============  ===========  ============
first global route          M4, M6 10%    M4, M6 15%   25% (before)
==========================  ============  ===========  ============
rounds to clear overflow    8             13           24
wire                        577,239 um    588,094 um   694,759 um
setup WNS, SS               -42.0 ps      -108.6 ps    -483.9 ps
hold WNS, FF                -15.6 ps      -11.1 ps     -223.0 ps
clock skew, SS              76.7 ps       73.4 ps      353.9 ps
runtime                     1 min 39 s    4 min 18 s   13 min 46 s
==========================  ============  ===========  ============

The region adjustment printed 546 warnings of the form::

  [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65526

The router sets such an edge, one of no capacity at the region's border
over a slice, to the wrapped value, so a guide could then run over a
slice on M4 or M6. ``flow/top_route_margins.tcl`` therefore sets 10% on
M4 and M6 by layer, over the channels too, and 25% on M2, M3 and M5.
``top_route_30`` is the route stage of ``top_route_29``'s tree database
with it, at 8 threads. Its first global route:

==========================  ============
first global route          top_route_30
==========================  ============
rounds to clear overflow    5
wire                        582,330 um
M7 guides across a slice    557
setup WNS, SS               -65.4 ps
hold WNS, FF                -24.5 ps
clock skew, SS              93.6 ps
==========================  ============

What is not yet known
---------------------

Whether the detailed route clears the strip and the channels with 10%
held back on M4 and M6. The ECO stage's fallback route in ``flow/eco.tcl`` still sets 25% on
M2 to M6, because that script is shared with the slice, and only runs when
the ECO route stops on DRT-1231.
