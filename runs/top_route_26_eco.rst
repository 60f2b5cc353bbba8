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
output. The stage moved 15 of its 18 hold buffers, and the second hold
repair found no violation::

    [INFO RSZ-0032] Inserted 18 hold buffers.
    [INFO FLW-0213] 15 hold buffers moved beside their load
    [INFO RSZ-0033] No hold violations found.

The route ended at 0 violations after five passes (1,456, 1,250, 1,245,
15 and 0), and the stage's extraction read setup +31.9 ps and hold
+3.3 ps. ``signoff run signoff/tdu.toml --only slack,clocks,electrical``
on the finished database passed all three::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed

=====================  ==================  ==================
figure                 ``clean_1``         probe 2
=====================  ==================  ==================
slew pins over, SS     12 (worst 637 ps)   0
capacitance pins over  2                   0
setup (sign-off)       +27.3 ps            +27.2 ps
hold (sign-off)        +3.5 ps             +3.3 ps
=====================  ==================  ==================

The full sign-off of the probe then ended with 28 checks passed and one
failed, ``record``::

    SIGNOFF FAIL tdu (not signed off): 28 passed; failed: record
    fail wire_length_um: 3.99e+05, recorded as 4.3564e+05 (within 8.71e+03)

``record`` compares the run's figures with ``runs/signoff.csv``, and the
probe's worktree held that file as of ``cbc6bc9``, without ``clean_1``'s
figures (``clean_1`` itself read 3.9912e+05). Every other check passed.
The slice's ECO stage was held back, and no clean run has been made with
``82ea8d1``.

Probe 3: kit ECO of probe 2
---------------------------

The kit ECO of the top then ran on probe 2's final database, with
``clean_1``'s slice ECO level and kit beside it, by the same commands as
``make eco-tdu_eco`` and then ``signoff run signoff/tdu_eco.toml`` at
4 threads. It swapped 11 withdrawn cells, found 9 slew pins under the new
capacitance at its start (9 buffers, 1 cell resized) and 1 hold endpoint
(1 buffer), and routed 13 nets again to 0 violations::

    [INFO FLW-0205] 11 withdrawn cells swapped, 0 of them to another outline
    [INFO FLW-0207] 11 cells added, resized, reshaped or moved, 0 frozen cells of them moved
    [INFO FLW-0208] 13 nets routed again

Its sign-off passed 29 checks, with setup +12.6 ps and hold +3.7 ps, and
failed only ``record`` on the worktree's old ``runs/signoff.csv``, as
probe 2 did. So the hold buffers' move does not break the ECO level.
