clean_1: make signoff from a clean checkout
===========================================

``make signoff`` at commit ``cbc6bc9``, into an empty build folder, at
8 threads (the kit ECO at 4), from 15:33 to 21:00 UTC on 2026-12-27.
Its top is ``top_route_26``. Lines of its steps and sign-off runs are in
``reports/signoff_clean_1.txt``.

Result
------

Every step passed except the frozen top's sign-off. That run ended in
SIGNOFF FAIL with 28 checks passed and one failed (``electrical``)::

    SIGNOFF FAIL tdu (not signed off): 28 passed; failed: electrical
    fail slew/func/SS: 12 pins over; worst strip_stall_device[42]$_DFF_P_/D 0.6369 ns (at most 0.32)
    fail capacitance/func/SS: 2 pins over; worst hold8635/Y 24.98 fF (at most 23.04)

=======================  ==============================================
step                     result
=======================  ==============================================
``tdu_slice``            SIGNOFF PASS, 28 checks
``tdu_slice_eco``        SIGNOFF PASS, 29 checks
``tdu``                  SIGNOFF FAIL, 28 passed, electrical failed
``tdu_eco``              SIGNOFF PASS, 30 checks
scan shift, slice        2,091 bits through 2,027 flops, both levels
scan shift, block        37,887 bits through nine chains (33.6 min)
flat timing              passes: function hold +12.1 ps at SS, +3.7 ps at FF
flat timing, ECO levels  passes: function hold +15.3 ps at SS, +3.6 ps at FF
own checks               6 of 6 at both levels
hand-off                 built for all four levels
=======================  ==============================================

Top, stage by stage
-------------------

- Route stage (2 h 9 min). The third global route read setup +10.7 ps
  and hold -2.4 ps, and one slew pin took its L twin. The detailed route
  went 17,961, 3,576, 3,098, 113, 5, 2, 2 and 0 over eight passes. The
  stage's extraction read setup +32.3 ps and hold -3.9 ps, and the five
  worst hold paths all run from slice 5 or 7 into the strip.
- ECO stage (62 min). It added 4 slew buffers and 20 hold buffers and
  routed 22 nets again around the kept wires: 1,549, 1,256, 1,254, 19 and
  0 over five passes. It then read setup +31.9 ps and hold +3.5 ps.
- Sign-off: setup +27.3 ps and hold +3.5 ps over both modes and every
  corner, port skew 32.7 ps against 62.5 ps (83.2 ps on ``top_route_25``),
  and routing, drc and lvs pass. The slice clock pins lie from 381.5 to
  406.4 ps at SS.
- Kit ECO (``top_eco_5``): 13 withdrawn cells swapped, 24 cells added,
  resized or reshaped, no frozen cell moved, 30 nets routed again, 0
  violations. Its repair at the start took up the slew misses of the
  frozen top, and no slew miss was left for the L twins. Sign-off: setup
  +12.6 ps, hold +3.6 ps.

Cause of the electrical fail
----------------------------

All 12 slew pins and both capacitance pins sit on six nets from slice
outputs to strip flops, each driven by a hold buffer of the ECO stage
(``hold8622`` to ``hold8635``). The resizer put each buffer at its driver,
the slice pin, so the buffer drove the whole net to the strip. The stage
also read only the route's reduced SPEF, with no estimate under it, so
the nets that its repair made had no wire at all. The kit ECO had met that
second fault earlier and places an estimate after the incremental route's
start, with the SPEF read again over it.

The ECO stage first took the kit ECO's estimate and a second slew repair
after its hold buffers (commits ``6d72c94``, ``ca7cd74`` and ``f80f770``).
The slice's ECO stage is left as it signed off. A first version made the
estimate before the stage's decision and stopped on EST-0104, which is why
the estimate now comes after ``global_route -start_incremental``. On a
copy of this run's route the estimate alone changed nothing: the buffers
still went in at the slice pins (``top_route_26_eco.rst``). Commit
``82ea8d1`` moves each new hold buffer beside its one load.

Not yet done
------------

No clean run has been made at a commit with either fix.
