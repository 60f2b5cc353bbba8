top_route_26 ECO probes: hold buffers and slew at the top
=========================================================

``clean_1``'s frozen top failed sign-off on ``electrical`` alone, with
12 pins over the slew limit and 2 hold buffers over their capacitance
limit (``clean_1.rst``). The probes below take a copy of that run's
routed database (``5_route.odb`` and its SPEF) through the ECO stage
again, in a worktree, with ``make finish-tdu`` and then
``signoff run signoff/tdu.toml`` on the result. The slice's ECO stage was
held back with ``make -o``, so the slice and its views are ``clean_1``'s.

Probe 1: placement estimate (``f80f770``)
-----------------------------------------

The stage now makes a placement estimate after the incremental route's
start and reads the SPEF again over it, and repairs slew again after the
hold buffers. It added 4 slew buffers and 18 hold buffers (20 in
``clean_1``), and its second slew repair found nothing. The route ended
at 0 violations after five passes (1,504, 1,256, 1,250, 20 and 0). Sign-off
is unchanged in kind::

    FAIL  electrical   1 of 13 items passed
    fail slew/func/SS: 13 pins over; worst strip_stall_device[42]$_DFF_P_/D 0.6366 ns (at most 0.32)
    fail capacitance/func/SS: 2 pins over; worst hold8633/Y 24.97 fF (at most 23.04)

Its ``record`` check failed too, since the worktree's ``runs/signoff.csv``
was that of ``cbc6bc9``, from before ``clean_1``'s figures.

The estimate was not the cause. The failing hold buffers are HB4xp67
cells that the resizer put at the driver, the slice's output pin. The
legalizer then placed them in the channel between the slice rows,
about 80 um north of their flops in the strip:

====================  ==================  ====================================
buffer                at (um)             load
====================  ==================  ====================================
``hold8633``          346.5, 108.8        ``strip_stall_device[42]``, 341.2, 30.0
``hold8623``          349.4, 108.5        ``strip_reply_waiting[7]``, 348.4, 30.8
``hold8622``          186.6, 74.8         ``strip_rsp_tag[29]``, 161.5, 30.8
``hold8625``          186.6, 75.3         ``strip_reply_valid[5]``, 155.1, 32.7
``hold8626``          187.0, 74.0         ``strip_rsp_tag[26]``, 160.2, 29.7
====================  ==================  ====================================

The estimate read those nets within the limits, and their routes over the
south row came out at about 25 fF.

Probe 2: hold buffers beside their load (``82ea8d1``)
-----------------------------------------------------

After the hold repair, each new hold buffer that stands more than 20 um
from its one load is moved beside that load, and hold is repaired again
before the second slew repair. The long wire is then driven by the slice's
output. This probe was started at 21:31 UTC and its result is not in this
record yet.
