Mutant survivors
================

The sign-off command's mutants check passes at both levels on the present
RTL. For each survivor of its draws we added a bench case where the mutant
changes what the ports show, and checked that the case fails with the
mutant applied by hand to a copy of the RTL and passes without it. The rest
change nothing that the interface makes visible, for the reasons given, or
are still open.

Killed by new cases
-------------------

==================================================  ====================================================
mutant                                              case (run ``credits`` unless named)
==================================================  ====================================================
register read made to wait for the sweep (top)       every access held to its access-time bound, all runs
reclaim's busy test sees a wrong candidate device    a choice in every slice meets every reclaim position
map write taken for a choice in the picker          map writes spend no credit, pools read exactly
device 63's quota seen above one                    last credit spent by the choice ahead
busy flag cleared by the reclaim of any device      busy at every visit, two devices in slice 0
bit 3 of device 11's current quota stuck at 0       grant of more than eight credits
device 63's quota above one, bit 7 stuck at 1       one credit for both choices (run ``contention``)
no stall notice from a pick that passed over        idle credits move to a passed-over replica (``contention``)
a pick that passed over asks for no credit          pooled credit taken after a passed-over replica (``contention``)
busy flag never held, devices 44 and 56             busy slice keeps its credits for a waiting one (``contention``)
busy slice 0 also counted as idle in the split      lone tokens in slice 0 after it spent its credit (``workload``)
==================================================  ====================================================

Each failed with its mutant, for example::

    BENCH FAIL reg_ack for the read of 0000 came 12 reg_clk edges after reg_req, bound 5 (edge 145, 181370)
    BENCH FAIL POOL[29] reads 57 with every slice idle, expected 56 (64 credits in the block)
    BENCH FAIL token 0383 taken at edge 17834: choice B of expert 297: device 63, the case requires 62
    BENCH FAIL POOL[11] reads 4 with every slice idle, expected 12 (20 credits in the block)

The register case holds every access to the bound that the *Helvetios-TDU
interface* note gives under Registers, 5 edges of ``reg_clk`` from
``reg_req`` to ``reg_ack``, in the bench's register host, so every run that
makes register accesses is held to it, except accesses that meet a reset.

On the present RTL the draws give these figures (bars 26 of 30 and 14 of
20):

==========  ==================  ==================  =====================================
level       all                 control             run
==========  ==================  ==================  =====================================
``tdu``        28 of 30            19 of 20            ``signoff run`` of CI, at ``6f3ed59``
``tdu_slice``  28 of 30            19 of 20            ``slice_final_4`` sign-off, ``6f3ed59``
==========  ==================  ==================  =====================================

Survivors
---------

- ``tdu.sv``, the row of slice 0's lane 1 loaded on every cycle (top): the
  slice uses a lane's row only while the lane is valid, and on those edges
  the strip flop loads the same value. Port traces of all twelve runs were
  the same with and without it in an earlier draw.
- ``tdu.sv``, slice 3's refresh valid held high (top, control): the
  refresh is low only during a core reset and about 11 edges after it, when
  every grant is 0, so the mutant adds a grant of 0.
- ``tdu_quota_table.sv``, the low test of a credit request with the upper
  half of the quota taken as zero, for device 37 in slice 4 (top) and
  device 58 (slice): the slice asks for 16 more after most picks on that
  device although it holds plenty. No credit is lost, since a quota cannot
  pass the link's own total, and the next visit returns what the busy slice
  holds above 16. It shows only as a pool drained by one slice while a
  second slice bursts on the same device within one window. No case of
  that kind is in the bench yet, so this survivor is open.
- ``tdu_clock_gate.sv``, cost group 2's gate clocked on the falling edge
  (slice): a link-cost row lands half a cycle earlier with the same data,
  which the interface's 32-cycle window for a cost beat allows either way.
- ``tdu_rank.sv``, the occupancy read enable held high (slice, control):
  the extra reads come only when no choice waits, and no one uses their
  data.

Draws of the placement by users
-------------------------------

The RTL of the placement by users draws new mutants. The slice's draw at
``185d580`` caught 25 of 30, below its bar, and cases L, M and N of run
``credits`` (``3536b96``) were added for three of its survivors: the busy
flag of device 44, and of device 56, set only in a cycle that spends, and
the notice of a pick that passed over held off. Each failed with its
mutant in the sign-off command's own mutant bench.

==============  ==========  ==========  ==================================================
level           all         control     run
==============  ==========  ==========  ==================================================
``tdu``         26 of 30    17 of 20    ``signoff run`` with CI's checks, at ``185d580``
``tdu_slice``   28 of 30    19 of 20    ``slice_final_5`` sign-off, at ``3536b96``
==============  ==========  ==========  ==================================================

Survivors not yet answered by a case or a reason:

- top: the row of slice 0's lane 1 loaded on every cycle (as above); bit 31
  of the users record read as zero when a map row is written, so a new
  user of device 31 calls no recall; the request's low test of device 37
  in slice 4 (as above); slice 4's waiting flag compared with a wrong
  reclaim device bit; the recall-inserted flag inverted; bit 1 of the
  request round robin's start inverted.
- slice: a cost table clock gate's clock inverted; the request's low test
  (as above); the occupancy read enable held high.
