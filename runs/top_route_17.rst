top_route_17: a shorter slice and a 36 um strip
===============================================

The slice is now 85.104 x 69.93 um, as short as its two stacked register
files allow (plan, *Floorplan*), and the top's outline is unchanged at
380.7 x 190.35 um. The floorplan script derives the rest::

    [INFO FLW-0101] die 380.700 x 190.350 um, slices 85.104 x 69.930 um
    [INFO FLW-0102] strip 36.450 um, channels 11.664 um between columns and 11.880 um between rows, ...

Both levels were built by make in a folder of their own from the commit
that adds this record, at eight threads.

Slice (``slice_final_3``)
-------------------------

+-----------------------------+------------------+------------------+
|                             | ``slice_final_2``| ``slice_final_3``|
+=============================+==================+==================+
| core                        | 82.944 x 71.01 um| 82.944 x 67.77 um|
+-----------------------------+------------------+------------------+
| utilization once routed     | 51.4%            | 53.9%            |
+-----------------------------+------------------+------------------+
| cells                       | 20,323           | 20,342           |
+-----------------------------+------------------+------------------+
| detailed route              | 0 violations     | 0 violations     |
+-----------------------------+------------------+------------------+
| setup, hold (final, flow)   | +9.6, +5.4 ps    | +11.9, +9.9 ps   |
+-----------------------------+------------------+------------------+

Sign-off's first run on this slice failed only ``electrical``: a BUFx10 in
the slice drove 86 loads, and its far pins read 321.3 ps of slew at the
slow corner and 335.5 ps at the fast one, against 320 ps. The ECO stage
took the routed slice as it was, since it looked only at setup, hold and
route violations. It now counts slew violations too and repairs them with
10% in hand before timing (``flow/eco.tcl``), and on this slice it found
16, inserted one buffer and seven hold buffers, and routed eight nets
again with no violation left.

``make signoff-tdu_slice`` with ``--record`` then gave SIGNOFF PASS with
28 checks passed (setup +15.5 ps, hold +9.9 ps, IR drop and the rest in
``signoff.csv``, lines in ``reports/signoff_tdu_slice.txt``), and
``make scan-shift-tdu_slice`` passed 2,091 bits through 2,027 flops.

Top
---

After the tree, on the slice's views before its slew repair: setup
+6.8 ps, hold +1.6 ps, ``clk`` 723.6 ps mean at the slow corner (656.2 to
789.7 ps), skew 133.4 ps slow and 80.0 ps fast. That tree was routed
globally in folders of their own, 30 rounds:

+-----------+-----------+------------+------------+---------+
| M2, M3    | M4 to M6  | overflow   | wire       | time    |
+===========+===========+============+============+=========+
| 25%       | 0         | 0          | 478,166 um | 16 s    |
+-----------+-----------+------------+------------+---------+
| 25%       | 25%       | 0          | 492,351 um | 61 s    |
+-----------+-----------+------------+------------+---------+

against 490,776 um on the placement's own route with no margin. The
route stage therefore holds the slice's 25% on M2 to M6 again.

The run itself (``make route-tdu`` on the final slice views): after the
tree setup +2.7 ps, hold +1.8 ps, ``clk`` 724.1 ps mean at the slow corner
(657.0 to 784.6 ps), skew 127.6 ps slow and 78.2 ps fast. The route
stage's global route converged with 493,616 um of wire and no non-default
rule dropped::

    setup WNS slow         -46.3 ps
    hold WNS fast          -43.1 ps
    clk mean slow          741.8 ps (662.3 to 844.4 ps)
    clk skew slow          182.1 ps
    clk skew fast          111.9 ps

After repair and a second global route (498,098 um): setup +6.6 ps and
hold -32.9 ps at the fast corner with 198 hold buffers inserted, left to
the ECO stage, which repairs hold on the extracted route.

The detailed route, against ``top_route_16`` on the 30 um strip:

+----------------------+----------------+----------------+
| after pass           | top_route_16   | top_route_17   |
+======================+================+================+
| 1                    | 29,358         | 19,270         |
+----------------------+----------------+----------------+
| 2                    | stopped        | 3,870          |
+----------------------+----------------+----------------+
| 3                    |                | 3,321          |
+----------------------+----------------+----------------+
| 4                    |                | 149            |
+----------------------+----------------+----------------+
| 5                    |                | 11             |
+----------------------+----------------+----------------+
| 6, 7, 8, 9           |                | 2, 1, 1, 0     |
+----------------------+----------------+----------------+

The run was then stopped in its sixth pass by mistake: a command meant to
stop ``top_route_18`` in its own folder matched this run's process too. Its
detailed route was started again from the repaired database
(``5_2_route_repair.odb``) with the route script's remaining steps, at the
same eight threads. The second run gave the same counts pass by pass
(19,270, 3,870, 3,321, 149 and 11), then 2 after the sixth pass and 1
after the seventh, about 12 minutes a pass by then::

    violation type: Metal Spacing
        srcs: net:net6201 net:VDD
        bbox = (213.1130, 4.7680) - (213.1670, 4.8330) on Layer M6

That last marker is a signal wire beside a supply shape on M6 in the
strip. The eighth pass left it, and the ninth cleared it: the detailed
route ended with no violation, 2 hours 9 minutes after the second run
started. On the extracted route (``route_summary.txt``)::

    setup WNS slow          11.0 ps
    hold WNS fast          -10.8 ps
    cells                  33631
    clk mean slow          707.8 ps (625.1 to 809.3 ps)
    clk skew slow          184.2 ps
    clk skew fast          115.4 ps
    route violations           0

Hold is left to the ECO stage. The tree's skew grew on the route from
127.6 to 184.2 ps at the slow corner. The database was copied into the
project's build folder for ``make finish-tdu``.

ECO stage, finish and sign-off
------------------------------

The ECO stage (``flow/eco.tcl``) found 41 slew violations on the extracted
route besides the hold miss::

    [INFO FLW-0064] setup 11.0 ps and hold -10.8 ps on the extracted route, 41 slew and 0 route violations: repairing
    [INFO RSZ-0038] Inserted 39 buffers in 83 nets.
    [INFO RSZ-0032] Inserted 84 hold buffers.
    [INFO FLW-0060] 123 cells added, resized or moved by the repair
    [INFO FLW-0061] 120 nets routed again

Its detailed route takes up every net again in its first pass. Bounded at
eight passes, it stood at 3,947 and 1,314 violations after two and was
stopped at the end of a session. With the route stage's 19 passes
(``a735d11``) it ran again from the same database and went 3,947, 1,314,
1,281, 72, 5, 5 and **0** after the seventh pass, in 6,031 s at eight
threads. On the ECO's extracted route: setup +9.8 ps, hold +2.0 ps,
``clk`` 708.1 ps mean at the slow corner (624.6 to 811.3 ps), skew
186.7 ps slow and 116.9 ps fast, 33,754 cells. ``make finish-tdu`` then
wrote the final database and GDS.

``make signoff-tdu`` with ``--record`` (excerpt in
``reports/signoff_tdu.txt``) gave SIGNOFF FAIL with 21 checks passed.
Against ``top_route_8``:

+-------------+-----------------------------------+-----------------------------------+
| check       | ``top_route_8``                   | ``top_route_17``                  |
+=============+===================================+===================================+
| routing     | 459 route violations              | passes                            |
+-------------+-----------------------------------+-----------------------------------+
| drc         | 53 deck violations                | passes                            |
+-------------+-----------------------------------+-----------------------------------+
| lvs         | 42 shorts                         | passes                            |
+-------------+-----------------------------------+-----------------------------------+
| slack       | setup -6.8 ps, hold -29.8 ps      | setup +6.6 ps, hold +2.0 ps       |
+-------------+-----------------------------------+-----------------------------------+
| equiv, rtl  | scan_in pins differ, 6 registers  | pass                              |
|             | undecided                         |                                   |
+-------------+-----------------------------------+-----------------------------------+
| clocks      | slew at TT over 60 ps at 2,242    | slew 81.8 ps at 1 flop; port      |
|             | flops                             | skew at SS 95.9 ps (156 of 593)   |
+-------------+-----------------------------------+-----------------------------------+
| electrical  | slew at 128 pins at SS            | slew at 58 pins at SS (742.5 ps), |
|             |                                   | capacitance at 14 drivers         |
+-------------+-----------------------------------+-----------------------------------+

Those six checks failed only on their rows in ``signoff/pending``, which
the run found stale, and the rows are removed. What is left:

* ``clocks``: ``strip_rsp_status[15]`` reads 81.8 ps of clock slew at TT.
  Its leaf buffer drives four flops spread over 83 um of the strip, beyond
  the 12 um that the builder's clusters are asked to hold. The registers on
  port paths must stand within 5% of the period (62.5 ps) of the mean
  arrival. At SS, 156 of 593 do not: the 152 load registers, under the
  intake's two load gates, come 70 to 80 ps early, and
  ``u_reorder.dispatch_valid`` comes 95.9 ps late. Its leaf spreads 13 flops
  over 48 um, and the leaf buffer's delay alone is 143 ps. At TT and FF,
  only 4 registers are outside.
* ``electrical``: at SS, 58 pins are over 320 ps of slew, the worst
  742.5 ps at ``place7191/A``, and 14 drivers are over their capacitance,
  the worst ``wire8985`` with 34.2 fF against 23.04 fF. These are the
  nets between the strip and the north row of slices (82 to 94 um). Slew
  repair had buffered them with ``HB1xp67`` delay cells, which the top's
  stages unset from the dont-use list for hold repair and left usable for
  the whole stage. The flow's own timing on the full extracted networks
  reads the same 742.5 ps. The ECO stage reads them reduced, since the
  resizer stopped on the full networks, and it did not see these pins.

``make flat-timing`` on this run and ``slice_final_3``'s: function setup
+9.8 ps and hold +14.2 ps at SS. Function hold is -1.8 ps at FF on scan
links inside slices 7 and 4 (``u_picker.precedence[25]`` into
``row_data_q[3]/SI``). The clock pins of those two slices were driven by
one leaf 145 um away, and saw 288 ps of slew at TT against 25 to 74 ps at
the other six. Shift meets setup and hold at both corners, with hold
+14.8 ps at SS and +2.2 ps at FF. The refresh broadcast's -101.0 ps on
``top_route_8`` is gone.

The causes of the three misses lie in the tree stage and in the use of the
delay cells. ``top_route_20`` (``top_route_19.rst``) takes them up.

Where the violations stand
--------------------------

The markers after the second pass (``route_drc.rpt-1.rpt``) all but ten lie
in the strip, 3,264 of the 3,870 at 100 to 260 um along it. By height
there::

    y (um)     0-6   6-12  12-18  18-24  24-30  30-36
    markers    389    784    403    888    582    218

Below 18 um are the reorder buffer's entry rows, and at 17.8 and 18.4 um
the intake's two token registers, fixed over the same columns. At 18 to
30 um two markers in three are on M2. Cell density after the tree, by
20 um of x over the strip's two bands::

    x (um)            0   20   40   60   80  100  120  140  160  180  200  220  240  260  280  300  320  340  360
    rows 0 to 18 um  31   35    8   21   68   72   73   75   71   65   77   71   73   58   17   42   42   28    1
    rows 18 to 36 um 14   29   13    8    8   37   34   33   34   34   33   34   37   25   29   38   37   22    0

The fixed flops fill about 46% of the entry rows, and the placer adds the
read multiplexer and the write logic there up to 65% to 77%, while the
rows above stay at about a third. The wider strip took the overflow out of
the global route, and the detailed route's leftovers after its second
pass followed the columns: the entry rows at three quarters full, and the
M2 pin access just above the two fixed intake rows. The later passes
cleared nearly all of them.

top_route_18: a density cap over the entry rows
-----------------------------------------------

Tried in a folder of its own while ``top_route_17`` routed: a soft
placement blockage with a 60% density cap over the entry rows and the
intake rows. After global placement the entry rows held 56% to 60%
against 62% to 67% without the cap (by 20 um of x at 80 to 260 um), and
the logic moved to the rows above. The tree met setup (+4.7 ps, hold
+1.6 ps), but the route stage's global route read setup -60.9 ps, and
-54.3 ps after repair, against +6.6 ps in ``top_route_17``, since the
read multiplexer and the write logic now stood further from the flops.
With ``top_route_17``'s fifth pass at 11 violations the cap was not
needed, and the run was stopped before its detailed route. The flow has
no cap.
