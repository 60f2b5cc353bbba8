Helvetios-TDU integration
=========================

``tdu`` is a hard block of 380.7 x 190.35 um in ASAP7, with eight hardened
``tdu_slice`` partitions of 85.104 x 69.93 um inside it. Its signal pins are
on the south edge on M5 and, for the register port, on the west edge on M4
and M6. Its supply pins are the M9 straps. It has two clocks, two active-low
resets and nine scan chains. The ports and their protocols are given in the
*Helvetios-TDU interface* note, and the design in the *Helvetios-TDU
implementation plan*. This note gives what the chip needs to place, power,
clock and time the block.

Every figure below names the run that made it. ``top_route_8`` is the top's
final layout and ``slice_final_2`` the slice's.

Sign-off status
---------------

The slice is signed off, with SIGNOFF PASS in its sign-off run on
``slice_final_2``. The top is not. Its sign-off run on ``top_route_8`` ended
in SIGNOFF FAIL, and the following stand open:

- The detailed route left 459 violations, nearly all in one corner of the
  strip among the reorder buffer's flops. With them stand 53 deck
  violations and 42 LVS shorts, so the GDS of ``top_route_8`` is not fit to
  tape out.
- Setup misses by 6.8 ps at SS and hold by 29.8 ps at FF in function mode,
  and flat timing over both levels misses setup by 101.0 ps at SS.
- Clock slew of 159 ps at TT against 60 ps at 2,242 of the top's flops, and
  slew above 320 ps at 128 pins at SS.
- The constraints, RTL, pin plan and top flow have changed since
  ``top_route_8`` (the bound on ``reg_rst_n`` in shift mode, each slice's
  ``req_side``, the slew limit at the slice pins, the interleaved token and
  dispatch pins, the reorder buffer's datapath and the chains that start at
  their slices), and no later top has been routed.

Views made from ``top_route_8`` are therefore for floorplanning, power
planning and early timing at the chip level only. The ECO stage repairs
such a route, and views of its databases are made the same way.

Hand-off views
--------------

``make handoff`` writes the views of each level from its final database into
``build/handoff/<level>/``. The levels are ``tdu_slice`` and ``tdu`` from
the frozen databases, and ``tdu_slice_eco`` and ``tdu_eco`` from the ECO
databases. ``make handoff-tdu`` makes one level. Each folder holds a
``manifest.sha1`` of its views and the logs of the sessions that wrote them.
The ECO databases are built on the kit update (the *Kit update* record), so
their views take its libraries, wire capacitance and extraction rules.

==========================  ======================================================
file                        contents
==========================  ======================================================
``tdu.gds``                 layout, with the slices' own GDS in their cells
``tdu.lef``                 abstract with the pins, every layer up to M7 obstructed over the whole block
``tdu_pins.csv``            each signal pin's edge, layer and centre as placed
``tdu.v``                   netlist without fill, decap and taps
``tdu_<corner>.lib``        timing model at ``slow``, ``fast`` and ``typical``
``tdu_<corner>.spef``       parasitics named by corner
``tdu_<mode>.sdc``          constraints of ``func`` and ``shift``
``tdu_slice.lef``           the slice's abstract
``tdu_slice_<corner>.lib``  the slice's timing model at each corner
==========================  ======================================================

The slice's own folder holds the same views for ``tdu_slice``. The slice's
abstract and models let the top's netlist be read with its slices, for
example to time ``tdu.v`` with ``tdu_<corner>.spef``.

Read back in ``sta`` from these files alone (the top's netlist, SPEF and
function constraints, and the slice's models), the views of ``top_route_8``
and ``slice_final_2`` give a setup slack of -6.77 ps at SS and a hold slack
of -29.80 ps at FF, as the top's sign-off run does.

Pins
----

Every bus keeps the bit order of the network interface, with bit 0 furthest
west on the south edge and furthest south on the west edge. South pins are
spaced evenly over the edge, about 0.88 um apart. Token in and dispatch out
are interleaved bit by bit (``token_in_data[b]`` just west of
``dispatch_data[b]``), in two halves on either side of the handshakes,
resets and clock, so that each bit of the reorder buffer stands over its two
pins. West pins are about 0.29 um apart and take M4 and M6 in turn, so
neighbours on one layer stand two slots apart. The positions below are the
centres of the first and last bit as the floorplan places them from
``tdu_pins.csv`` (the placement of ``top_route_12``), along the edge from
the die's south-west corner. M5 and M4 pins are 24 nm wide and M6 pins
32 nm.

South edge, M5, west to east:

=======================================  =====  ===  =================
port                                     width  dir  x (um)
=======================================  =====  ===  =================
``load_data``                            64     in   1.020 to 56.460
``load_addr``                            12     in   57.372 to 67.068
``load_valid``                           1      in   67.932
``load_ready``                           1      out  68.796
``token_in_data``, bits 0 to 63          64     in   74.988 to 185.964
``dispatch_data``, bits 0 to 63          64     out  75.852 to 186.828
``token_in_valid``                       1      in   187.692
``token_in_ready``                       1      out  188.604
``rst_n``                                1      in   189.468
``clk``                                  1      in   190.332
``scan_en``                              1      in   191.244
``dispatch_valid``                       1      out  192.108
``dispatch_ready``                       1      in   192.972
``token_in_data``, bits 64 to 127        64     in   193.884 to 304.860
``dispatch_data``, bits 64 to 127        64     out  194.748 to 305.724
``credit_return``                        64     in   310.140 to 365.628
``scan_in[k]``                           8      in   366.492 to 378.828
``scan_out[k]``                          8      out  367.356 to 379.692
=======================================  =====  ===  =================

The scan pins of chains 0 to 7 alternate, ``scan_in[0]``, ``scan_out[0]``,
``scan_in[1]`` and so on.

West edge, south to north:

===============  =====  ===  ========================================  ================
port             width  dir  layer                                     y (um)
===============  =====  ===  ========================================  ================
``reg_rdata``    32     out  M4 for even bits, M6 for odd bits         1.020 to 10.384
``reg_ack``      1      out  M4                                        10.668
``reg_rst_n``    1      in   M6                                        10.960
``reg_clk``      1      in   M4                                        11.244
``reg_req``      1      in   M6                                        11.600
``reg_write``    1      in   M4                                        11.868
``reg_addr``     16     in   M6 for even bits, M4 for odd bits         12.176 to 16.716
``reg_wdata``    32     in   M6 for even bits, M4 for odd bits         16.976 to 26.364
``scan_in[8]``   1      in   M6                                        26.640
``scan_out[8]``  1      out  M4                                        26.988
===============  =====  ===  ========================================  ================

The floorplan places these pins from the pin table
``constraints/tdu_pins.csv``, and the hand-off fails when a placed pin leaves
its planned edge, layer or order.

Clocks
------

The two clocks are asynchronous to each other. Both have 38 ps of setup and
8 ps of hold uncertainty and 5% of on-chip variation in the constraints.
The input capacitance is that of the top's models.

===========  ============  ============  =======================
clock        function      shift         input capacitance
===========  ============  ============  =======================
``clk``      1.25 ns       10 ns         10.8 fF SS, 11.6 fF FF
``reg_clk``  10 ns         10 ns         3.8 fF SS, 4.2 fF FF
===========  ============  ============  =======================

The top's ``clk`` tree delays its own flops to meet the slices' flops, each
of which also sits behind its slice's own tree. The figures below are the
flow's own, from the final database of each run, and count a ``BUFx2``
driving the clock port, as the constraints set for every input.

========================================  ==============================  ==============================  =================
``clk`` arrival after the port (ps)        slow                            fast                            run
========================================  ==============================  ==============================  =================
top's 7,494 flops                         672.6 to 771.5, mean 713.5       310.9 to 378.0, mean 338.2      ``top_route_8``
top's skew                                98.9                            67.0                            ``top_route_8``
furthest slice's flops from the top mean  -86.5 (slice 4)                 +28.7 (slice 7)                 ``top_route_8``
inside a slice, after its clock pin       236.4 to 324.7, skew 88.3       123.2 to 173.3, skew 50.2       ``slice_final_2``
========================================  ==============================  ==============================  =================

The 77 ``reg_clk`` flops see their clock 96.9 to 105.8 ps after the port at
the slow corner (skew 8.9 ps) and 42.9 to 49.8 ps at the fast corner (skew
7.0 ps), on ``top_route_8``.

The hand-off models take an ideal edge at the clock port instead, which is
about 62 ps earlier at the slices' clock pins at the slow corner (slice 4's
pin at 315.0 against 376.8 ps on ``top_route_8``). The models made from
``top_route_8`` and ``slice_final_2`` give these clock tree paths, without
on-chip variation:

============  ==================  ==================  ==================
path (ps)     slow                typical             fast
============  ==================  ==================  ==================
``clk``       294.2 to 673.1      227.6 to 492.7      177.0 to 387.4
``reg_clk``   61.8 to 75.8        45.1 to 58.1        35.8 to 48.0
============  ==================  ==================  ==================

The shortest ``clk`` path ends at slice 4's clock pin, and the slice's own
tree (195.2 to 250.2 ps in its slow model) comes after it. The longest ends
at the top's own flops.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in each clock domain that they reach. Every other flop
is reset synchronously, so both clocks must run while a reset is held.

===============  ==============================  ==========================  ===========================================
reset            minimum assertion               synchronized in             release to the flops
===============  ==============================  ==========================  ===========================================
``rst_n``        8 rising edges of ``clk``       ``clk``                     the top's units, then the slices through one strip flop and the slice's pin flop
``reg_rst_n``    4 rising edges of ``reg_clk``   ``reg_clk`` and ``clk``     the register front end and the receiving side of the register handshake
===============  ==============================  ==========================  ===========================================

The minimum lengths are those of the interface note (*Resets*), and the
four-state run of the RTL passes with both resets held for exactly these
lengths. After a core reset the block holds ``token_in_ready``,
``load_ready`` and ``dispatch_valid`` low until at most 4 edges after
``rst_n`` rises, and ignores ``credit_return`` until the 16th rising edge of
``clk`` after it, so the network's initial credits must come at that edge or
later.

The release of ``rst_n`` is timed like any other ``clk`` input. The release
of ``reg_rst_n`` is timed on ``reg_clk``, and into ``clk`` it is bounded by
one period of ``clk`` in each mode, with no hold relation. The full sign-off
run of ``top_route_8`` still bounded it by 1.25 ns in shift mode as well,
which left -2.93 ns of recovery slack against the port's 4 ns budget. With
the present constraints the same database meets it.

Power
-----

``VDD`` and ``VSS`` are each 35 vertical M9 straps of 1.6 um, 10.8 um apart
for each net, over the whole height of the block (y from 0.261 to
190.089 um). The first ``VSS`` strap is centred at x = 2.54 um and the first
``VDD`` strap at x = 7.94 um. Inside, M8 straps cross the die at the same
pitch, M7 straps 10.8 um apart reach the slices' M6 supply pins, and M1 and
M2 rails run in the strip and the channels. M8 and M9 carry only power. The
chip's grid must connect to every M9 strap.

Static IR drop is at most 2.5% on each rail inside the block, shared as 1.0%
inside a slice and 1.5% at the top. Sign-off computes it with ideal supplies
at the pins of each level, so the chip's own drop to the M9 straps comes on
top of these figures.

========  ====================  ====================  =================
rail      slice                 top                   sum
========  ====================  ====================  =================
``VDD``   0.337% (2.36 mV)      1.087% (7.61 mV)      1.424%
``VSS``   0.321% (2.25 mV)      0.822% (5.75 mV)      1.143%
========  ====================  ====================  =================

The slice's figures come from the sign-off run of ``slice_final_2`` and the
top's from that of ``top_route_8``. The block draws 127.3 mW in the top's
sign-off power check, 120.5 mW of it in the eight slices. The register
files' power comes from their typical view alone, so the slice's share of
power and IR drop is an estimate.

Timing views
------------

Each corner's model is written in a session with that corner's libraries
alone, from the final database and its SPEF. The standard cells take the
platform's RVT, LVT and SLVT libraries at that corner. The register files
(``fakeregfile_128x64`` and ``fakeregfile_64x64``) have a typical view only,
which stands in at every corner with a derate of 10% instead of the 5% of
the other cells (0.90 early, 1.10 late), so the read data comes 240 ps after
the clock instead of 218 ps.

===========  ======================  ============================  ====================
corner       standard cells          register files                slice model
===========  ======================  ============================  ====================
``slow``     SS                      typical, derated by 10%       ``tdu_slice_slow``
``fast``     FF                      typical, derated by 10%       ``tdu_slice_fast``
``typical``  TT                      typical, derated by 10%       ``tdu_slice_typical``
===========  ======================  ============================  ====================

- The models come from the flow's function constraints, in which the scan
  enable is left free, so the scan pins keep their arcs. They are written
  without the constraints' driving cell, which would otherwise add its delay
  to every arc.
- The extraction rules, the platform's and the kit update's alike, hold one
  process corner, and the layer RC values are the same at every corner.
  Each level is extracted once, and its ``<corner>.spef`` files are that
  extraction under each corner's name. The hand-off fails if the rules ever
  hold more than one corner.
- The constraints of each mode are written out from the project's own, on
  the final database. Port budgets count from the clock edge at the
  register whose arrival is nearest the mean of the block's registers, named
  by ``-reference_pin``, and not from the clock port.
- The models' area is the sum of their cells' area (29,249.7 um2 for the
  top, 2,992.0 um2 for the slice). The abstract gives the outline.

Port budgets, in ps, as the time outside the block (all minimum delays are
0):

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - function
     - shift
   * - ``token_in_valid``, ``token_in_data``, ``dispatch_ready``, ``rst_n``,
       ``scan_en``, ``scan_in[7:0]`` (inputs)
     - ``clk``
     - 560
     - 4000
   * - ``credit_return`` (input)
     - ``clk``
     - 500
     - 4000
   * - ``load_valid``, ``load_addr``, ``load_data`` (inputs)
     - ``clk``
     - 440
     - 4000
   * - ``token_in_ready``, ``dispatch_valid``, ``dispatch_data``,
       ``load_ready``, ``scan_out[7:0]`` (outputs)
     - ``clk``
     - 625
     - 4000
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (inputs)
     - ``reg_clk``
     - 4000
     - 4000
   * - ``reg_rst_n``, ``scan_in[8]`` (inputs)
     - ``reg_clk``
     - 560
     - 4000
   * - ``reg_ack``, ``reg_rdata`` (outputs)
     - ``reg_clk``
     - 4000
     - 4000
   * - ``scan_out[8]`` (output)
     - ``reg_clk``
     - 625
     - 4000

Inputs are driven by a ``BUFx2`` and outputs load 5 fF. The timing figures
are below. A figure marked *estimate* includes paths to or from the register
files, so it rests on their typical view.

===============================  ===============================================  ==============================================
figure                           value                                            run
===============================  ===============================================  ==============================================
slice, every mode and corner     setup +15.6 ps at SS, hold +4.2 ps at FF          ``slice_final_2``, sign-off (*estimate*)
top, function                    setup -6.8 ps at SS, hold -29.8 ps at FF          ``top_route_8``, sign-off
top, shift                       hold -29.8 ps at FF                               ``top_route_8``, sign-off
flat, function                   setup -101.0 ps at SS, hold -26.4 ps at SS and   flat timing on both sign-off runs (*estimate*)
                                 -29.8 ps at FF
flat, shift                      hold -22.9 ps at SS, -21.4 ps at FF               flat timing on both sign-off runs (*estimate*)
===============================  ===============================================  ==============================================

The flat setup miss is on the broadcast of the refresh device into the
slices, whose buffer drives six slices with no repeater. Slice 7's pin sees
1,649 ps of slew there, far outside the slice model's tables, so the top's
own timing reads +103.6 ps on that path while flat timing follows the slow
edge into the slice.

Scan
----

In shift mode ``scan_en`` is high, both clocks run at 100 MHz and both
resets are held high. The clock gates pass the clock while ``scan_en`` is
high. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to
7 shift on ``clk``, each through slice ``k`` and part of the top's flops,
and chain 8 shifts on ``reg_clk``. No chain mixes clocks, and the reset
synchronizers are on no chain. Every scan flop passes the inverse of its
scan input to its only output, so a chain with an odd count of flops
inverts.

=====  ===========  =====  ===============================  =========
chain  clock        flops  of which                         inverting
=====  ===========  =====  ===============================  =========
0      ``clk``      3,094  697 top, 2,027 slice, 370 top    no
1      ``clk``      3,313  955 top, 2,027 slice, 331 top    yes
2      ``clk``      2,660  408 top, 2,027 slice, 225 top    no
3      ``clk``      2,785  631 top, 2,027 slice, 127 top    yes
4      ``clk``      3,094  719 top, 2,027 slice, 348 top    no
5      ``clk``      3,313  1,091 top, 2,027 slice, 195 top  yes
6      ``clk``      2,661  435 top, 2,027 slice, 199 top    yes
7      ``clk``      2,786  657 top, 2,027 slice, 102 top    no
8      ``reg_clk``  75     75 top                           yes
=====  ===========  =====  ===============================  =========

These chains are those of ``top_route_8`` and ``slice_final_2``, through
which the block's scan shift test passed 36,429 bits. The chains are
stitched during placement, so a rebuilt top has chains of other lengths,
which the test's chain trace reads from the netlist. The present flow puts
each slice at the head of its chain, right after ``scan_in[k]`` as the RTL
connects it, with all of the chain's top flops after its ``scan_out``. Shift gives every port
4 ns of the 10 ns period. Neither mode times ``scan_en`` at 800 MHz, since
the enable settles at the tester's pace between shift and capture.
