top_route_5 to top_route_8: the top on the 30 um strip
======================================================

These runs are the top on the views of ``slice_final_2``, whose slice is
85.104 x 73.17 um, so that the floorplan gives a strip of 29.97 um in a die
of 380.7 x 190.35 um (``FLW-0102`` of the floorplan stage). Setup is at the
slow corner and hold at the fast corner, as the flow's summaries read them;
none of these runs was extracted. ``top_route_5`` is ``make route-tdu`` at
commit ``4bc59ec``. ``top_route_6`` and ``7`` ran the stage scripts of that
commit by hand, each with the edits named, in a folder of their own from
the same floorplan.

top_route_5: the wider strip alone
----------------------------------

Placement at the slice's density of 0.62, the tree as in ``top_route_3``
and no capacity margin in the global route. After the tree: +7.1 ps setup,
-2.6 ps hold, 34,018 cells, ``clk`` 747.7 ps mean at the slow corner with
153.4 ps of skew (74.1 ps at the fast corner). The global route converged
at once::

    M2   830293   168809   20.33%   0 / 0 / 0
    M3  1010248   178082   17.63%   0 / 0 / 0
    M4   803686   172040   21.41%   0 / 0 / 0

Repair on it went from -36.3 ps setup and -24.0 ps hold to +2.0 ps and
-9.0 ps. The detailed route left 33,807 violations after its first pass
(24.6 minutes), 11,712 after the second and 10,777 after the third, against
80,548 and 62,844 after the first two on the 20 um strip. It was stopped.

top_route_6: density 0.5 and the slice's capacity margin
--------------------------------------------------------

Placement at 0.5 and 25% of M2 to M6 held back in the global route, which
converged after its extra rounds with 27.1%, 24.6% and 29.8% used on M2 to
M4. Repair went from -28.1 ps and -28.5 ps to -11.5 ps setup and -22.7 ps
hold. The detailed route left 21,832, 6,241 and 5,583 violations after its
first three passes and was stopped. The markers of its second pass show
where the rest are::

    6,241 markers, 6,239 in the strip (y below 30 um)
    by 20 x 10 um bin: (220, 10) 471, (200, 10) 347, (240, 15) 315, ...
    Lef58EolKeepOut M2 1,470   Short M3 1,276   Lef58EolKeepOut M4 470
    with VDD or VSS as one source: 1,554, of which Short M3 1,167

The cells of that database, in 20 x 10 um bins of the strip, fill 43% to
70% of the rows, and the bins of 200 to 260 um hold 4,000 to 4,645 pins
each, about 23 a square micron. The M3 shorts against the supplies lie at
x = 2.0 + 5.4 k um, under the M7 straps, where the stack from the M2 rails
to M7 has two columns of cuts and pads on M3 to M6 as wide as the strap.

top_route_7: a site of padding
------------------------------

As ``top_route_6`` with one site of padding on each side of every cell in
global and detailed placement. After the tree +5.3 ps and -8.8 ps with
34,635 cells; repair on the global route went from -42.6 ps and -34.9 ps
to -8.4 ps and -27.6 ps. The detailed route left 20,611 violations after
its first pass, against 21,832 without the padding, and was stopped.

top_route_8: padding and one column of cuts
-------------------------------------------

``make route-tdu`` at commit ``ab8f37d``: ``top_route_7`` with one column
of cuts in the stacks from the rails to M7, and a detailed route bounded by
``-droute_end_iter 3`` that goes on with what is left, so that the top
reaches its GDS and sign-off. The bound let four passes run (numbered 0 to
3), where the stage's comment and warning say three.

After the tree +3.2 ps and -6.8 ps, 34,611 cells, ``clk`` 731.3 ps mean at
the slow corner with 110.9 ps of skew (67.0 ps at the fast corner). The
global route converged with 28.2%, 23.9% and 31.2% used on M2 to M4; M3
offers 795,668 tracks' worth against 750,367 with the wide pads. Repair on
it went from -51.2 ps and -22.2 ps to -19.3 ps setup and -35.0 ps hold.

The detailed route left::

    pass 0   19,141      pass 2   3,695
    pass 1    4,533      pass 3     459

The M3 shorts against the supplies are gone; after pass 1, 668 of the 923
markers that touch a supply are M6 spacing at the narrow stacks, and after
pass 3, 62 of 459. Of the 459, 285 lie in one bin of 20 x 10 um at
x = 200 to 220 um, y = 10 to 20 um, in the reorder buffer's payload flops and
their multiplexers, and 340 in the four bins from 200 to 240 um. The route
was falling by a factor of eight a pass when it stopped, so a bound of a
few more passes is the next step.

On the extracted route the flow reads -6.8 ps setup (TNS -21.9 ps) at the
slow corner and -29.8 ps hold at the fast corner, with 35,192 cells and
``clk`` 713.5 ps mean, 98.9 ps of skew slow and 67.0 ps fast. The ECO stage
took the database as it was, since a repair would route it all again.

The worst hold paths on the global route of ``top_route_7`` are scan links
between reorder-buffer flops (for example ``g_entry[9].entry_payload[83]``
QN to ``g_entry[30].entry_payload[83]`` SI at -36.0 ps), whose capture flop
sits on a leaf of the payload's clock gate with 61 ps of wire and 184 ps of
slew at its clock pin on that route. The final picture is
``top_final.png``.

top_eco_1: the ECO stage on a route with violations
---------------------------------------------------

``flow/eco.tcl`` as committed with this record, run by hand on the routed
database of ``top_route_8`` (its make rule would first redo the top, whose
constraints and RTL have changed since in ways that leave the function
mode's flow as it was). The stage read -6.8 ps setup and -29.8 ps hold on
the extracted route with 459 violations and repaired: 7 cells changed Vt
for setup, and 330 hold buffers went in for 332 endpoints, 364 cells in
all. Its detailed route, bounded at pass 8, worked on the old violations
and the new nets together::

    pass 0   1,938      pass 3   260
    pass 1   1,074      pass 4    75
    pass 2   1,068      pass 5    59 at 40%, after 30 minutes

The hold buffers stand in the same corner of the strip as the old
violations, which is why the first passes read more than the route stage
left. The run had not finished when the session's time ran out, so it has
no final database, timing or sign-off.
