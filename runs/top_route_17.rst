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
