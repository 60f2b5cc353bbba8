top_route_19 to top_route_22: the top's tree for sign-off's clock checks
========================================================================

Sign-off of ``top_route_17`` (``top_route_17.rst``) failed three things
that start in the tree stage or in the repairs:

* the clock slew at one flop, 81.8 ps at TT against 60 ps;
* the registers on port paths: 156 of 593 more than 62.5 ps from the mean
  at SS;
* slew and capacitance on the long nets to the north row of slices, where
  slew repair had used ``HB1xp67`` delay cells as wire buffers.

Flat timing also failed by 1.8 ps of hold inside slices 4 and 7.

These runs try tree stages on ``top_route_17``'s placement, each in a
worktree and build folder of its own at eight threads. Each was judged
after the tree and after the route stage's global route and repair, and
stopped before the detailed route. The clock figures are the project's own
(``report_top_clocks``: the latest arrival at the slow corner, the earliest
at the fast one, with each slice's flops at its pin plus its view's clock
tree path). Clock slew at TT was read by a probe on placement parasitics
with the typical libraries.

What the probes read on ``top_route_17``
----------------------------------------

After the tree, the slice clock pins' slew at TT was 26, 27, 33, 30, 288,
74, 73 and 288 ps (slices 0 to 7). One ``BUFx8`` in the channel between the
rows drove the clock pins of slices 4 and 7, 145 um either side of it.
The builder's log gives the cause::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 170.2 um.

The top's flops after the tree, at the slow corner, by the clock gate above
them::

    ungated                    n  1851  median 713.2  (697.1 to 759.1 ps)
    u_intake u_load_head_gate  n    76  median 651.0
    u_intake u_issue_data_gate n    67  median 645.4
    u_reorder u_payload_gate   n  3584  median 719.1  (654.2 to 747.5 ps)
    u_reorder u_result_gate    n   512  median 705.5

The ungated flops stand behind the builder's own chain of 14 delay buffers
(about 25 ps each at SS), which it put in to meet the slices' insertion.
The gated subtrees came out earlier than the builder's estimate. The load
gates' flops were the earliest, and sign-off found them below the port
registers' window. Two leaves of the ungated tree spread far beyond the
12 um asked of them: four flops over 83 um (``strip_rsp_status[15]``, the
81.8 ps slew) and 13 over 48 um (``u_reorder.dispatch_valid``, whose leaf
buffer alone took 143 ps at SS).

The runs
--------

+------------------+-------------------------------------------------------------+
| run              | tree stage                                                  |
+==================+=============================================================+
| ``top_route_19`` | macro sinks grouped within 20 um, then in turn: the last    |
|                  | driver moved to each far slice pin; a buffer beside the pin |
|                  | instead; the slices' pins balanced to the latest one        |
+------------------+-------------------------------------------------------------+
| ``top_route_20`` | builder's macro grouping; leaves split beyond 15 um; a      |
|                  | buffer beside each slice pin more than 12 um from its       |
|                  | driver; every clock gate and slice balanced to the ungated  |
|                  | flops' median; delay cells for hold repair alone            |
+------------------+-------------------------------------------------------------+
| ``top_route_21`` | as ``top_route_20``, leaves split beyond 30 um              |
+------------------+-------------------------------------------------------------+
| ``top_route_22`` | as ``top_route_21``, macro sinks grouped within 20 um       |
+------------------+-------------------------------------------------------------+

``top_route_19``:

* With the macro sinks within 20 um alone, each slice got a driver of its
  own. The north row's last delay buffers still stood in the strip, and
  drove the pins through the channel at 129 to 184 ps of slew at TT.
* Moving those buffers to the pins brought the slew to 22 to 26 ps. The
  long wire then stood in front of the register tree that they also
  drive, and its flops came up to 902 ps (skew 315.4 ps at SS).
* A buffer of its own beside each far pin gave 15 ps at TT, with the
  register tree as before (skew 172.5 ps SS, 94.0 ps FF).
* Balancing the slices' pins to the latest one (14 buffers) put them within
  20 ps. The route stage's global route then read setup -11.7 ps and hold
  -9.1 ps after repair, against +6.6 and -32.9 ps on ``top_route_17``, and
  clk skew 209.6 ps at SS. The strip's own flops still spread over
  573 to 759 ps. Not kept as it stood.

``top_route_20`` to ``top_route_22`` (``flow/top_cts.tcl``,
``flow/top_clock.tcl``):

+-----------------------------+------------------+------------------+------------------+------------------+
|                             | ``top_route_17`` | ``top_route_20`` | ``top_route_21`` | ``top_route_22`` |
+=============================+==================+==================+==================+==================+
| leaves split (copies)       | none             | 35 (57)          | 12 (15)          | 12 (15)          |
+-----------------------------+------------------+------------------+------------------+------------------+
| buffers at slice clock pins | none             | 6                | 6                | 4                |
+-----------------------------+------------------+------------------+------------------+------------------+
| balance buffers (gates and  | none             | 170 (114)        | 124 (79)         | 103 (74)         |
| slices)                     |                  |                  |                  |                  |
+-----------------------------+------------------+------------------+------------------+------------------+
| after the tree: clk skew    | 127.6 / 78.2     | 100.8 / 67.0     | 80.0 / 51.7      | 75.8 / 49.8      |
| SS / FF (ps)                |                  |                  |                  |                  |
+-----------------------------+------------------+------------------+------------------+------------------+
| after the tree: clk mean SS | 724.1            | 751.3            | 745.5            | 690.9            |
+-----------------------------+------------------+------------------+------------------+------------------+
| after the tree: setup, hold | +2.7, +1.8       | +5.7, +1.6       | +2.7, +1.4       | +2.7, +2.4       |
+-----------------------------+------------------+------------------+------------------+------------------+
| global route after repair:  | +6.6, -32.9      | -24.6, -7.0      | -164.8, -167.1   | -7.4, -9.2       |
| setup, hold (ps)            |                  |                  |                  |                  |
+-----------------------------+------------------+------------------+------------------+------------------+
| global route after repair:  | 166.6 / 105.4    | not read         | 117.0 / 79.2     | 95.6 / 63.8      |
| clk skew SS / FF (ps)       |                  |                  |                  |                  |
+-----------------------------+------------------+------------------+------------------+------------------+

``top_route_20``'s clock figures on the global route were written over by
the next run before they were read.

* ``top_route_20``: the worst path after repair ran from
  ``u_link_alloc.pool[320]`` to ``u_link_alloc.pool_saturated``, 1.13 ns
  of logic. The launch flop's leaf took 87 ps, and its parent drove 19
  sinks. The 57 leaf copies hang on their leaves' parents and load them, so
  the next run split only beyond 30 um.
* ``top_route_21``: after the tree it was the best yet, but on the global
  route the slices of the north row came 150 to 240 ps late. With the
  builder's 170 um macro groups, one ``BUFx8`` drove the new pin buffers of
  slices 4 and 7, 145 um either side, and on the global route that leaf
  alone took 295 ps at SS. Hold fell to -167.1 ps.
* ``top_route_22``: with the macro sinks within 20 um, each slice has its
  own driver. Against ``top_route_17`` at the same stage, skew falls by
  71 ps at SS and 42 ps at FF, and hold by 23.7 ps, for 14 ps of setup (one
  endpoint at -7.4 ps). On the global route the slices' pins spread over
  434 to 540 ps at SS, against 423 to 446 ps after the tree. The north
  row's pin buffers are driven through 82 um of channel from the strip, and
  that wire reads 109 ps on the global route against its estimate at
  placement. The balance is made on placement parasitics, which is what
  the tree stage has.

The delay cells (``HB1xp67`` to ``HB4xp67``) are now unset from the
dont-use list only around each hold repair (``repair_hold_with_delay_cells``
in ``flow/top_clock.tcl``). This answers ``top_route_17``'s electrical
misses.

``top_route_22``'s flow is the one committed. Its route stage was run
again in its own folder through the detailed route, which reported 20,119
violations after its first six passes as 20,119, 3,980, 3,151, 112, 8 and
8, against 19,270, 3,870, 3,321, 149, 11 and 2 for ``top_route_17``. It had
not ended when this record was written, and its ECO stage and sign-off are
still to come. No sign-off run has been made of these trees. Still open:

* the slices' spread on the global route;
* the -7.4 ps setup on the global route, which the route stage's repair
  left;
* whether the port registers fall within 62.5 ps of the mean at SS once
  routed. Sign-off measures this, and the flow has no figure for it.
