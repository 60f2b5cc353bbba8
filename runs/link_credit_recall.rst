Link credit recalls
===================

Three bench cases, written from the interface note, failed on the RTL of
commit ``8578952`` in bench run ``credits``. In each, credits of a link sat
in slices that did not spend them while another slice needed them:

- A slice that had spent the near device of an expert kept up to 223 of
  its credits, granted at a visit while it was busy, so a second slice
  starting on that expert took the far replica (16 of 40 choices a round)
  and its tokens took up to 44 cycles.
- A burst of 40 tokens on a link of 64 or 128 credits found the pool empty,
  since idle slices kept all that the link held, and waited for the visit
  of its device (worst 45 cycles at 64 credits, 27 at 128).
- A choice stalled beside a slice that had spent one of five credits and
  kept three as busy, so the credits moved only at the visit after next,
  and at 6 of 32 offsets the choice was dropped for *no link credit* after
  139 cycles.

Fix
---

The allocator now inserts a visit out of turn, a recall, for a device whose
slice reports a stall, at most every other cycle. A recall reclaims with
``hold`` low, so idle slices give up what they keep, and its grant goes to
the waiting slices, or to the busy ones when none waits, with no refill of
idle slices. A recall that finds a waiting slice and nothing to give it
calls the next, at which a slice that was busy only at the visit before
gives up its credits. A busy slice gets at most 16 at a regular visit, and
idle slices are refilled only above a reserve of 16 in the pool, so a burst
finds a grant out of turn there. The slices are unchanged (``cbe6de7``).

Tried and dropped on the way, each on ``make bench``:

- A recall on every grant out of turn that left the pool below 32 stripped
  idle slices of popular links in run ``workload``, so 472 of 7,569 exact
  choices went to a dearer replica. Limited to links whose idle slices are
  short, it still sent 36 to 39 choices of run ``contention`` to a dearer
  replica.
- A recall allowed as soon as the visit before it had written its pool made
  recalls so frequent that a busy slice in run ``contention`` lost its
  credits, and bursts on the 64-credit link failed on more seeds.
- With the busy slice's grant at a recall capped at 16, the burst on the
  64-credit link stalled again after its first grant out of turn, since
  the recall gave it only 16 of the 42 credits that it freed.

Lines from ``make bench`` at ``8578952`` with the new cases, and at
``6f3ed59``::

    credits        FAIL    1613 ms  BENCH FAIL 13 misses: near credit held by a spent slice, round 0: 16 of 40 ...
    credits        pass    2459 ms

Results
-------

===========================================  ======================  ==============
case (bench run ``credits``)                 ``8578952``             ``6f3ed59``
===========================================  ======================  ==============
near credit held by a spent slice            16 of 40 far, 44 cyc.   0 far, 11 cyc.
burst, 64 credits, just after the visit      45 cycles               14 cycles
burst, 64 credits, half a window after       18 cycles               11 cycles
burst, 128 credits, just after the visit     27 cycles               11 cycles
burst, 128 credits, half a window after      16 cycles               11 cycles
choice beside credit kept in another slice   6 of 32 dropped         0, worst 51 cyc.
===========================================  ======================  ==============

The same figures come with ``CANDIDATES`` = 4, from the bench built by
``make bench-candidates`` and run with ``+test=credits``, except that the
choice beside kept credit is dispatched 59 cycles after its token at worst.
The burst on the 64-credit link just after its visit meets the limit of 14
with no cycle to spare. Run ``workload``
gives 1000 tokens a kcycle and a latency of 11 at both sizes, run ``hot``
1000 choices a kcycle.

What is still open
------------------

At ten seeds of run ``credits`` the burst on the 64-credit link just after
the visit of its device failed at seeds 1, 5 and 6 with ``CANDIDATES`` = 8
(worst 15 to 17 cycles) and at seeds 1, 3 and 9 with 4 (16 to 18 cycles),
13 tokens over the limit each time. The slice keeps 6, its first grant out
of turn empties the pool's reserve, and the recall that its first stall
calls can be spent 22 cycles after that stall, just after the 16 granted
credits run out. The sign-off bench runs seed 0, which passes. The design
review's K1 and K3 stay open as the README lists. The protocol models were
not extended to recalls.
