Own checks
==========

``make checks`` holds the block to the targets of the *Helvetios-TDU
implementation plan* that the sign-off command does not measure. Each check
prints one PASS or FAIL line with its figure and exits non-zero on a miss.
A missing database, report or figure, a tool that is not found, a crash and a
time-out of 600 s all fail. Every check runs, and the target fails after the
last one if any failed. A single check runs as ``make checks-NAME``, and the
logs are kept in ``build/checks``.

The layout checks are run by ``openroad -python`` on ``checks/targets.py``.
They read the final databases ``build/tdu_slice/6_final.odb`` and
``build/tdu/6_final.odb``. For a preview before routing, the placed databases
can stand in for them::

    make checks SLICE_DATABASE=build/tdu_slice/4_place.odb TOP_DATABASE=build/tdu/4_place.odb

Only a run on the final databases counts.

The ECO levels are held to the same targets by ``make checks-eco``, which
reads ``build/tdu_slice_eco/6_final.odb`` and ``build/tdu_eco/6_final.odb``
with the reports of their sign-off runs in ``build/signoff/tdu_slice_eco``
and ``build/signoff/tdu_eco``, and keeps its logs in ``build/checks_eco``.
``ECO_SLICE_RUN`` and ``ECO_TOP_RUN`` may name other runs, such as a trial.
The four-state run reads only the RTL, which the ECO does not change, so its
line in that set is the RTL's verdict and says nothing about the ECO
netlists.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - figure
     - passes when
   * - ``utilization``
     - Floorplan, slice filled to 53%
     - area of the slice's standard cells with taps and tie cells, without fill
       and decap, plus its two macros, over the core area
     - 51% to 55%, and exactly two macros
   * - ``channels``
     - Floorplan, 12 um channels
     - gap between neighbouring ``tdu_slice`` instances of a row, and between
       the top edge of the lower row and the bottom edge of the upper row
     - exactly eight placed slices in two rows of four, no gap above 12 um,
       and no overlap
   * - ``outline``
     - Floorplan, die exactly 2:1 with the long side south
     - die width minus twice the die height
     - within one manufacturing grid step (1 nm), and the width is the longer
       side
   * - ``slvt``
     - SLVT at most a quarter of the cells
     - standard cells whose master ends in ``_SL``, over all standard cells,
       with fill, decap and taps left out
     - at most 25% in the slice, at the top, and over the eight slices and
       the top together
   * - ``ir``
     - Power, 2.5% static drop on each rail
     - ``ir_drop_pct`` of the slice plus ``ir_drop_pct`` of the top
     - at most 2.5%
   * - ``xcheck``
     - Clocks, resets and modes, and the Resets section of the interface note
     - samples of a control output that are X or Z
     - none, with tokens taken and dispatched, and no RTL assertion fired

The slices are found by their master, so a slice that is renamed or moved is
still counted. The block figure of ``slvt`` counts the slice's cells once for
each ``tdu_slice`` instance in the top.

Each level's report gives ``ir_drop_pct`` for its worst rail only, so the sum
bounds the drop of every rail from the top's pins to a cell in a slice. A rail
can therefore fail this check while its own two drops add up to less than
2.5%. The check reads ``build/signoff/tdu_slice/report.json`` and
``build/signoff/tdu/report.json`` (``SLICE_REPORT`` and ``TOP_REPORT``), and
fails when the ``ir`` check was not run. It also fails when the database that
a report names among its inputs is not the database given to the check, so a
report of an older layout is never used.

Four-state run
--------------

``checks/xcheck_tb.sv`` runs the RTL of ``tdu`` in Icarus with both resets
held for exactly their minimum length, 8 rising edges of ``clk`` for
``rst_n`` and 4 rising edges of ``reg_clk`` for ``reg_rst_n``, with ``clk`` at
1.25 ns and ``reg_clk`` at 10 ns. The bench then loads layer 1 of the replica
map and the occupancy of all 64 rows of every slice and the link costs, makes
layer 1 active with a swap-end, sets ``ENABLE`` and offers random tokens,
random load beats and random register reads for 600 cycles.

- Data inputs are X while their valid, or ``reg_req``, is low, and random
  while it is high.
- ``credit_return`` is X up to the 15th edge after ``rst_n`` rises, which the
  block ignores, and random after it.
- ``scan_in`` is X throughout, with ``scan_en`` low.
- The tables are loaded before ``ENABLE`` is set, because the macros hold X
  from power-up.

From the first rising edge under each reset on, every edge of either clock
checks ``token_in_ready``, ``load_ready``, ``dispatch_valid``, ``scan_out``
and ``reg_ack``. ``dispatch_data`` is checked while ``dispatch_valid`` is high
and ``reg_rdata`` while ``reg_ack`` is high. ``XCHECK_SEED`` picks the random
seed (1 by default).

Icarus needs ``-g2012`` and the platform's RVT sequential cell models, which
hold the ICG of ``tdu_clock_gate``. Icarus 13 makes an undriven implicit wire
of a package constant named in a port expression, which it did for
``OP_CHOICE`` on the replica map's read enable in ``tdu_slice``. The bench
therefore sets ``default_nettype none`` and is read right after the package,
and the compile is run with ``-Wimplicit`` and fails on any implicit wire.

Current figures
---------------

``make checks`` on the final databases of ``slice_final_2`` and
``top_route_8`` and on their sign-off reports, at commit ``ab8f37d``:

.. list-table::
   :header-rows: 1

   * - check
     - database
     - figure
     - verdict
   * - ``utilization``
     - slice, final
     - 51.37% of the 82.944 x 71.010 um core
     - PASS
   * - ``channels``
     - top, final
     - 11.664 um in a row, 11.880 um between the rows
     - PASS
   * - ``outline``
     - top, final
     - 380.700 x 190.350 um, 0 nm off 2:1
     - PASS
   * - ``slvt``
     - slice final, top final
     - slice 0.45% (88 of 19,524), top 0.24% (73 of 30,489), block 0.42%
       (777 of 186,681)
     - PASS
   * - ``ir``
     - both sign-off reports
     - slice 0.337% + top 1.087% = 1.424% on the worst rail
     - PASS
   * - ``xcheck``
     - RTL
     - 4,810 edges checked, 417 tokens taken and dispatched, 1,192 load
       beats, 19 register accesses
     - PASS

Seeds 2, 3 and 4 passed the four-state run as well, on the RTL before the
assertions were armed by the first reset; they were not run again since.

Each check was seen to fail on a bad input, which was kept out of the
repository:

- ``utilization`` on a database that does not exist, and on the slice as it
  stands.
- ``channels`` on copies of the placed top with slice 5 moved 1 um east
  (12.664 um), with slice 1 moved 12 um west onto slice 0 (overlap), with
  slice 7 removed (seven instances), and on a truncated database (status 134).
- ``outline`` on copies with the die 2 nm taller (4 nm off) and turned
  upright. A die 1 nm wider passes, at the grid step.
- ``slvt`` on a copy of the slice with every third RVT logic cell swapped for
  its SLVT twin (slice 30.88%, block 26.74%).
- ``ir`` on reports of 1.0% and 1.6% (2.6%), a report without the ``ir``
  check, one without the figure, and one made from another database. Reports
  of 0.8% and 1.2% pass.
- ``xcheck`` with ``u_intake.enable`` forced to X for 2.5 ns, which made
  ``token_in_ready`` X and stalled the loads, on the earlier slice RTL that
  wrote the pin flops of both lanes in a loop (Icarus stops at the
  loop-indexed struct select), and without the net-type directive (the
  implicit ``OP_CHOICE``).
- A time-out of 2 s and an ``openroad`` that is not on the path both print a
  FAIL line.
