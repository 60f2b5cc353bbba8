clean_2: make signoff from a clean checkout
===========================================

``make signoff`` at commit ``19b7ca2``, into an empty build folder, at
8 threads (the kit ECO at 4), from 23:04 UTC on 2026-12-27 to 04:09 UTC
on 2026-12-28. Its top is ``top_route_27`` and its top ECO level
``top_eco_6``. Lines of its steps and sign-off runs are in
``reports/signoff_clean_2.txt``.

Result
------

Every step passed, and every level ended in SIGNOFF PASS::

    SIGNOFF PASS tdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tdu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in this run because ``make signoff`` runs
sign-off with ``--record``, which writes ``signoff.csv`` instead of
comparing with it.

=======================  ==================  ==================
figure                   ``clean_1``         ``clean_2``
=======================  ==================  ==================
``tdu`` sign-off         FAIL, electrical    PASS, 29 checks
slew pins over, SS       12 (worst 637 ps)   0
capacitance pins over    2                   0
top setup (sign-off)     +27.3 ps            +27.2 ps
top hold (sign-off)      +3.5 ps             +3.3 ps
port skew                32.7 ps             32.8 ps
flat hold, FF            +3.7 ps             +3.6 ps
flat hold, FF, ECO       +3.6 ps             +3.4 ps
``tdu_eco`` setup        +12.6 ps            +12.6 ps
``tdu_eco`` hold         +3.6 ps             +3.7 ps
=======================  ==================  ==================

Top, stage by stage
-------------------

- Route stage (2 h 7 min). It repeated ``clean_1``'s route exactly: the
  third global route read setup +10.7 ps and hold -2.4 ps, and the
  detailed route went 17,961, 3,576, 3,098, 113, 5, 2, 2 and 0 over eight
  passes.
- ECO stage (64 min). On the route's extraction (setup +32.3 ps, hold
  -3.9 ps) it added 4 slew buffers and 18 hold buffers, moved 15 of the
  hold buffers beside their load (``82ea8d1``) and found no hold
  violation after the move::

      [INFO RSZ-0032] Inserted 18 hold buffers.
      [INFO FLW-0213] 15 hold buffers moved beside their load
      [INFO FLW-0061] 22 nets routed again

  The incremental route went 1,456, 1,250, 1,245, 15 and 0 over five
  passes, and the stage's extraction read setup +31.9 ps and hold
  +3.3 ps. This is the database of probe 2 in ``top_route_26_eco.rst``.
- Sign-off: setup +27.2 ps and hold +3.3 ps over both modes and every
  corner, electrical 13 of 13 items, port skew 32.8 ps against 62.5 ps,
  and routing, drc and lvs pass.
- Kit ECO (``top_eco_6``): it swapped 11 withdrawn cells, found 9 slew
  pins under the new capacitance at its start (9 buffers, 1 cell
  resized) and 1 hold endpoint (1 buffer), and routed 13 nets again to 0
  violations in six passes (116, 16, 6, 2, 2 and 0), in 30 min. No frozen
  cell moved, and no slew miss was left for the L twins. ``make eco-diff``
  counts 22 touched instances (10 added, 12 resized, none moved), against
  37 in ``clean_1``. Sign-off: setup +12.6 ps, hold +3.7 ps, IR drop
  0.342% + 1.123% = 1.465% on the worst rail.
- Slice kit ECO: 16 instances resized in place, as in ``clean_1``.

Paths at risk under the new kit
-------------------------------

The kit ECO times its watched paths three times: the frozen database on
the frozen kit, the same database on the new kit before any repair, and
the ECO database (``kit_*_watch.txt`` in each level's report folder).
Slack in ps, slow corner for setup and fast corner for hold:

==========================  =========  ==================  ========
path group                  frozen     new kit, no repair  ECO
==========================  =========  ==================  ========
request crossbar, setup     479.0      456.6               456.5
request crossbar, hold      6.6        3.2                 3.2
request credits, setup      133.9      111.6               111.5
request credits, hold       7.1        6.3                 6.3
response crossbar, setup    63.0       23.7                23.7
response crossbar, hold     20.9       19.6                19.6
pick loop (slice), setup    77.1       34.2                50.8
pick loop (slice), hold     12.7       12.5                12.5
==========================  =========  ==================  ========

The response crossbar lost most, 39.3 ps, and the slice's pick loop
42.9 ps, of which its repair won back 16.6 ps. The wires between the
strip and the far row of slices are not among the watched groups. Flat
timing over both ECO levels, which times them through the slice
netlists, meets setup by 8.0 ps at SS and hold by 3.4 ps at FF.

Release runs
------------

The release runs (``signoff run --release``) are not part of
``make signoff``. They ran afterwards on this run's build folder at
4 threads, and their verdicts are the last lines of
``reports/signoff_clean_2.txt``.
