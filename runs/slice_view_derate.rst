Slice views and hold at the top
===============================

Flat timing of ``top_route_25`` after its ECO probe
(``make flat-timing`` on the probe's sign-off runs, with the slice of
``slice_final_3``) failed hold in function and shift at both corners,
although the top's own sign-off of the same database met hold at every
corner (worst +2.4 ps at FF). Lines in
``runs/reports/flat_timing_route25_eco_probe.txt``::

    func   SS    hold      -1.2 ps
    func   FF    hold      -2.8 ps
    g_slice[2].u_slice/reply_amount[6]$_DFF_P_ -> strip_reply_amount[22]$_DFF_P_  -2.85 ps
    g_slice[7].u_slice/stall_device[5]$_DFF_P_ -> strip_stall_device[47]$_DFF_P_  -1.18 ps

Every failing path starts at a slice output and ends on a strip flop.

Cause
-----

On the first path, the fast view gives 192.5 ps from the slice's clock
pin to ``reply_amount[6]`` at its load of 3.43 fF. The top derates that by
0.95 to 182.9 ps. Flat timing reads 179.0 ps through the slice's own cells,
early-derated. The slice alone, in the view's own session, reads 185.0 ps
for that arc without derate and 175.7 ps with the early derate.

We wrote the fast view three ways: with the slice's constraints as they
are, without their general derates, and without any derate. The three
files came out the same. So write_timing_model writes the maximum
analysis's delays with no derate at all, the register files' included.
That is pessimistic for setup at the top and optimistic for hold.

Fix
---

``constraints/tdu.sdc`` puts an early cell derate on each slice where the
slice is a leaf cell, which is the case for its view and not in flat
timing. We read the six failing paths on the probe's database with the
top's sign-off setup (its netlist, SPEF and constraints, one corner a
session), for several values of that derate:

===============================  ======  =====  =====  =====  =====  =====
endpoint (corner)                0.95    0.92   0.915  0.91   0.90   flat
===============================  ======  =====  =====  =====  =====  =====
``strip_reply_amount[22]`` (FF)  +2.59   -3.18  -4.14  -5.10  -7.02  -2.85
``strip_rsp_device[16]`` (FF)    +2.35   -3.90  -4.95  -5.99  -8.08  -2.83
``strip_rsp_tag[29]`` (FF)       +6.27   +0.31  -0.68  -1.68  -3.66  -0.27
``strip_reply_amount[59]`` (FF)  +5.69   -0.26  -1.26  -2.25  -4.23  -0.11
``strip_stall_device[47]`` (SS)  +11.28  -0.12  -2.02  -3.92  -7.72  -1.18
``strip_stall_device[46]`` (SS)  +12.71  +1.33  -0.56  -2.46  -6.25  -0.46
===============================  ======  =====  =====  =====  =====  =====

Slacks in ps. At 0.92 three paths read above their flat slack, by up to
1.8 ps.

At 0.91 each path reads at least 0.4 ps below its flat slack. That value
is committed (``cbc6bc9``). Flat timing with the new constraints gave the
same figures as before (func SS -1.2 ps, FF -2.8 ps), so the derate does
not reach it. The derate costs the flow a few more hold buffers at slice
outputs: at FF, 11 endpoints of the probe read below zero with 0.91.

An earlier trial put the derate on every top cell named ``g_slice*``. That
also took the top's clock balance buffers in front of the slice clock pins
and read 0.92 about 1 ps too pessimistic. The committed filter takes only
the slices.

Not checked
-----------

- Hold into slice inputs was not compared. The view's check arcs come
  from the same command. Flat timing failed no such path on this database.
- The six paths are the only ones that flat timing failed. We did not
  compare the derated view against flat timing path by path over every
  slice output.
- The top's own hand-off models come from the same command, and no factor
  was measured for them (``doc/integration.rst``, *Timing views*).
