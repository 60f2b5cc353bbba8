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

Every figure below names the run that made it. The hand-off views come
from run ``clean_2``, one ``make signoff`` from a clean checkout at commit
``19b7ca2``, which is release 1.0. The present design changes the link
credit allocator, the reset gating of the ready outputs and the POOL read
time, with the same ports, pins and outline. Its top has not been built to
the end or signed off, so no view of it is handed over yet, and the figures
below are release 1.0's. Its top is ``top_route_27``, its top ECO
level ``top_eco_6``, and its slice repeats ``slice_final_3``. The sections
on pins, clocks, power and port budgets still give the figures of
``top_route_17``, an earlier top on the same floorplan, and have not been
read again on ``top_route_27``.

Sign-off status
---------------

=================  ==========================  ===============  =========  ========
level              run                         sign-off         setup      hold
=================  ==========================  ===============  =========  ========
``tdu_slice``      ``clean_2``                 PASS, 28 checks  +15.5 ps   +9.9 ps
``tdu``            ``clean_2`` (top_route_27)  PASS, 29 checks  +27.2 ps   +3.3 ps
``tdu_slice_eco``  ``clean_2``                 PASS, 29 checks  +8.0 ps    +10.0 ps
``tdu_eco``        ``clean_2`` (top_eco_6)     PASS, 30 checks  +12.6 ps   +3.7 ps
=================  ==========================  ===============  =========  ========

Setup and hold are the worst over both modes and all three corners. Flat
timing over both levels meets setup and hold in both modes at SS and FF
(hold +3.6 ps at FF), and so does flat timing over both ECO levels
(+3.4 ps at FF). ``signoff run --release`` passed on all four levels on
the same build folder.

Hand-off views
--------------

``make handoff`` writes the views of each level from its final database into
``build/handoff/<level>/``. The levels are ``tdu_slice`` and ``tdu`` from
the frozen databases, and ``tdu_slice_eco`` and ``tdu_eco`` from the ECO
databases, all of ``clean_2``. ``make handoff-tdu`` makes one level. Each folder holds
a ``manifest.sha1`` of its views and the logs of the sessions that wrote
them. The ECO databases are built on the kit update (the *Kit update*
record), so their views take its libraries, wire capacitance and
extraction rules.

==========================  ======================================================
file                        contents
==========================  ======================================================
``tdu.gds``                 layout, with the slices' own GDS in their cells
``tdu.lef``                 abstract with the pins, M1 to M9 obstructed over the whole block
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
example to time ``tdu.v`` with ``tdu_<corner>.spef``. The views of
``top_route_17`` and ``slice_final_3`` have not been read back in ``sta``
from these files alone, so we have no figure yet for how their timing
compares with the top's sign-off run.

Pins
----

Every bus keeps the bit order of the network interface, with bit 0 furthest
west on the south edge and furthest south on the west edge. South pins are
spaced evenly over the edge, about 0.88 um apart. Token in and dispatch out
are interleaved bit by bit (``token_in_data[b]`` just west of
``dispatch_data[b]``), in two halves on either side of the handshakes,
resets and clock, so that each bit of the reorder buffer stands over its two
pins. West pins are about 0.38 um apart and take M4 and M6 in turn, so
neighbours on one layer stand two slots apart. The positions below are the
centres of the first and last bit as placed in ``top_route_17``, from the
pin table of its hand-off views, along the edge from the die's south-west
corner. M5 and M4 pins are 24 nm wide and M6 pins 32 nm.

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
``reg_rdata``    32     out  M4 for even bits, M6 for odd bits         1.020 to 12.688
``reg_ack``      1      out  M4                                        13.068
``reg_rst_n``    1      in   M6                                        13.456
``reg_clk``      1      in   M4                                        13.836
``reg_req``      1      in   M6                                        14.224
``reg_write``    1      in   M4                                        14.604
``reg_addr``     16     in   M6 for even bits, M4 for odd bits         14.992 to 20.604
``reg_wdata``    32     in   M6 for even bits, M4 for odd bits         21.008 to 32.700
``scan_in[8]``   1      in   M6                                        33.104
``scan_out[8]``  1      out  M4                                        33.468
===============  =====  ===  ========================================  ================

The floorplan places these pins from the pin table
``constraints/tdu_pins.csv``, and the hand-off fails when a placed pin leaves
its planned edge, layer or order.

Clocks
------

The two clocks are asynchronous to each other. Both have 38 ps of setup and
8 ps of hold uncertainty and 5% of on-chip variation in the constraints.
The input capacitance is that of the hand-off models of ``top_route_17``.

===========  ============  ============  =======================
clock        function      shift         input capacitance
===========  ============  ============  =======================
``clk``      1.25 ns       10 ns         11.8 fF SS, 12.6 fF FF
``reg_clk``  10 ns         10 ns         3.1 fF SS, 3.5 fF FF
===========  ============  ============  =======================

The top's ``clk`` tree delays its own flops to meet the slices' flops, each
of which also sits behind its slice's own tree. The figures below are the
flow's own, from the final database of each run, and count a ``BUFx2``
driving the clock port, as the constraints set for every input.

========================================  ==============================  ==============================  ==================
``clk`` arrival after the port (ps)        slow                            fast                            run
========================================  ==============================  ==============================  ==================
top's 7,494 flops                         624.6 to 811.3, mean 708.1       287.2 to 404.2, mean 330.8      ``top_route_17``
top's skew                                186.7                           116.9                           ``top_route_17``
furthest slice's flops from the top mean  -86.0 (slice 0)                 +39.2 (slice 7)                 ``top_route_17``
inside a slice, after its clock pin       216.5 to 327.6, skew 111.0      115.8 to 175.2, skew 59.4       ``slice_final_3``
========================================  ==============================  ==============================  ==================

The 77 ``reg_clk`` flops see their clock 87.4 to 94.5 ps after the port at
the slow corner (skew 7.0 ps) and 37.8 to 42.7 ps at the fast corner (skew
5.0 ps), on ``top_route_17``.

The hand-off models take an ideal edge at the clock port instead. At the
slow corner this puts the ``clk`` paths of ``top_route_17`` about 90 to
105 ps earlier than the flow's figures above (278.3 against 365.8 ps at the
earliest slice clock pin, 707.1 against 811.3 ps at the latest top flop).
The models made from ``top_route_17`` and ``slice_final_3`` give these
clock tree paths for a rising edge, without on-chip variation:

============  ==================  ==================  ==================
path (ps)     slow                typical             fast
============  ==================  ==================  ==================
``clk``       278.3 to 707.1      209.2 to 524.4      168.2 to 415.4
``reg_clk``   56.9 to 69.1        41.2 to 51.1        32.1 to 41.2
============  ==================  ==================  ==================

The shortest ``clk`` path ends at a slice's clock pin, and the slice's own
tree (178.2 to 256.3 ps in its slow model) comes after it. The longest ends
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
one period of ``clk`` in each mode, with no hold relation. The sign-off run
of ``top_route_17`` meets all recovery and removal checks in both modes,
the closest being the removal of ``reg_rst_n`` at its first synchronizer
flop (+17.4 ps at FF).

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
``VDD``   0.342% (2.39 mV)      1.119% (7.83 mV)      1.461%
``VSS``   0.321% (2.25 mV)      0.881% (6.17 mV)      1.202%
========  ====================  ====================  =================

The slice's figures come from the sign-off run of ``slice_final_3`` and the
top's from that of ``top_route_17``. The block draws 127.7 mW in the top's
sign-off power check on ``top_route_17``, 120.5 mW of it in the eight
slices at the 15.06 mW of ``slice_final_3``'s own run. The register files'
power comes from their typical view alone, so the slice's share of power
and IR drop is an estimate.

Timing views
------------

Each corner's model is written in a session with that corner's libraries
alone, from the final database and its SPEF. The standard cells take the
platform's RVT, LVT and SLVT libraries at that corner. The register files
(``fakeregfile_128x64`` and ``fakeregfile_64x64``) have a typical view only,
which stands in at every corner. The slice's own sign-off and flat timing
derate them by 10% instead of the 5% of the other cells (0.90 early, 1.10
late), so that the read data comes 240 ps after the clock instead of 218 ps.

The models carry no derate. OpenROAD's write_timing_model writes each arc as
the delay of the level's maximum analysis, without the derates that its
constraints set: slice views written with all of the slice's derates, with
only the register files' and with none came out the same. So:

- A user's late derate applies to the arcs as it does to its own cells.
- For hold the arcs read late. The top's constraints (*DERATES*) put an
  early derate of 0.91 on the slices' views in place of the 0.95 of its own
  cells. On ``top_route_25`` after its ECO probe, flat timing of both
  netlists failed six paths from slice outputs into the strip by up to
  2.85 ps at FF and 1.18 ps at SS. With the views derated by 0.95, sign-off
  read those paths 5.4 and 12.5 ps better than flat timing did. With 0.91,
  it read each at least 0.4 ps worse.
- The top's own models come from the same command. No factor was measured
  for them. An integrator who times hold at the block's ports from these
  models should allow for the same effect.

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
- The models' area is the sum of their cells' area (29,216.5 um2 for
  ``top_route_17``, 2,998.2 um2 for ``slice_final_3``). The abstract gives
  the outline.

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

===============================  ===============================================  ===============================================
figure                           value                                            run
===============================  ===============================================  ===============================================
slice, every mode and corner     setup +15.5 ps at SS, hold +9.9 ps at FF          ``clean_2``, sign-off (*estimate*)
top, function                    setup +27.2 ps at SS, hold +3.3 ps at FF          ``clean_2``, sign-off
top, shift                       setup +444.2 ps at SS, hold +3.3 ps at FF         ``clean_2``, sign-off
flat, function                   setup +15.5 ps at SS, hold +11.8 ps at SS and     ``clean_2``, flat timing (*estimate*)
                                 +3.6 ps at FF
flat, shift                      setup +444.2 ps at SS, hold +11.8 ps at SS and    ``clean_2``, flat timing (*estimate*)
                                 +3.6 ps at FF
===============================  ===============================================  ===============================================

On ``top_route_17`` flat timing had missed hold by 1.8 ps at FF on scan
links inside slices 7 and 4, whose clock pins saw up to 288 ps of clock
slew from one far leaf. The tree stage has since been rebuilt, and
``clean_1`` and ``clean_2`` meet hold flat at every corner.

Scan
----

In shift mode ``scan_en`` is high, both clocks run at 100 MHz and both
resets are held high. The clock gates pass the clock while ``scan_en`` is
high. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to
7 shift on ``clk``, each through slice ``k`` and part of the top's flops,
and chain 8 shifts on ``reg_clk``. No chain mixes clocks, and the reset
synchronizers are on no chain. Every scan flop passes the inverse of its
scan input to its only output, so a chain with an odd count of flops
inverts. Each slice stands at the head of its chain, right after
``scan_in[k]`` as the RTL connects it, with all of the chain's top flops
after its ``scan_out``.

=====  ===========  =====  ===============================  =========
chain  clock        flops  of which                         inverting
=====  ===========  =====  ===============================  =========
0      ``clk``      2,631  2,027 slice, then 604 top        yes
1      ``clk``      3,394  2,027 slice, then 1,367 top      no
2      ``clk``      3,300  2,027 slice, then 1,273 top      no
3      ``clk``      2,527  2,027 slice, then 500 top        yes
4      ``clk``      2,632  2,027 slice, then 605 top        no
5      ``clk``      3,395  2,027 slice, then 1,368 top      yes
6      ``clk``      3,300  2,027 slice, then 1,273 top      no
7      ``clk``      2,527  2,027 slice, then 500 top        yes
8      ``reg_clk``  75     75 top                           yes
=====  ===========  =====  ===============================  =========

These chains are those of ``top_route_17`` with ``slice_final_3``, through
which the block's scan shift test passed 37,905 bits. The chains are
stitched during placement, so a rebuilt top has chains of other lengths,
which the test's chain trace reads from the netlist. Shift gives every port
4 ns of the 10 ns period. Neither mode times ``scan_en`` at 800 MHz, since
the enable settles at the tester's pace between shift and capture.
