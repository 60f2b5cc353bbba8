Link credits of shared devices: bench run shared and a first try at a mend
==========================================================================

Bench run ``shared`` holds four cases on devices that several slices use.
It was added at ``17625b6`` and stands outside the sign-off bench, whose
twelve runs pass. At ``79fda7c`` (RTL of ``36e9de0``) it misses all four:

.. list-table::
   :header-rows: 1

   * - case
     - requirement
     - ``CANDIDATES`` = 8
     - ``CANDIDATES`` = 4
   * - shared burst: 40 tokens, one a cycle, on a link of 64 credits that
       every slice uses, 300 to 360 cycles after the credits return from a
       core reset, 12 starts over the window (and 4 on 128 credits)
     - every token within 14 cycles
     - worst 17 cycles, 5 of 12 starts late (128 credits: 11, none late)
     - the same
   * - shared hot: a hot expert with ``CANDIDATES`` replicas on links of 64
       credits that every slice uses, three rounds
     - one choice a cycle, each on the nearest replica with room
     - 1,260 choices in 1,302 cycles, 132 not on the nearest replica
     - 540 in 559, 56 not on the nearest
   * - shared near: 12 tokens on an expert with a near replica (cost 1)
       on a link of ``L`` credits that every slice uses and a far one
       (cost 200)
     - all 12 on the near replica
     - far choices 7, 6, 4, 2, 1 and 0 at ``L`` = 24, 32, 48, 64, 79, 128
     - the same
   * - slow spender: slice B spends the device every 12 cycles, slice A
       then bursts 10 tokens, two users, ``L`` = 17, 32, 64
     - every token within 14 cycles
     - worst 55, 11 and 11 cycles, at most 5, 8 and 8 credits away
     - worst 64, 24 and 11 cycles, at most 8, 9 and 10 away

The figures at ``CANDIDATES`` = 4 come from ``make bench-candidates``. Before the cases left run ``credits``, the same cases gave 17
cycles and 4 late starts, 1,260 choices in 1,298 cycles with 135 far, the
same far choices, and 84 cycles on 17 credits (``6113898``, branch run),
since the state that earlier cases leave differs.

Cause
-----

Idle credit of a shared device is placed over its users before their
demand is known, and the paths that move it are slow.

- A pick can spend only its slice's own quota. A grant out of turn is
  spendable 8 cycles after the pick that asks, and a recall's grant 15
  cycles after its reclaim leaves the top. A recall waits for a visit of
  its device in flight and for the regular visit when the sweep is within
  14 visits.
- With ``n`` users a link of ``L`` credits leaves each about
  ``(L - 16) / n``. A burst needs 8 in the slice to bridge to its first
  grant, which eight users hold only above 64 + 16 credits. Below that the
  pick takes the far replica or stalls, whatever the recall does. The
  shared near case at ``L`` = 24 cannot meet the requirement while a pick
  must have the credit in its own slice, because the top learns of the
  burst only two cycles after its first pick.
- A busy slice takes a grant of up to 16 at every request below 15 and
  keeps up to 16 at a regular visit whatever its rate, so a slice that
  spends a short link slowly holds most of it (slow spender).

The try
-------

``runs/link_credit_demand_try.patch`` applies to the RTL of ``68c30bd``
(which ``79fda7c`` keeps). It was run on a copy of the tree with the bench
of ``79fda7c``, and was not landed. It changes:

- A choice whose nearest candidate with room has no quota waits for that
  device's credit for up to 32 cycles instead of taking a dearer replica,
  and a device whose wait gave nothing is passed over until a grant of two
  or more of it arrives (slice, ``tdu_picker`` and ``tdu_quota_table``).
- A grant arriving at the slice's pins is spendable one edge sooner, and a
  reclaim and a refresh of one device at one edge are both taken.
- Recalls skip only the devices of the last four launches and the next
  four regular visits, since a second visit need only read its pool after
  the first one's write.
- A slice that spent at none of the seven edges before a pick asks only
  below 4 credits and gets up to 4, and the top serves an urgent request
  (results dispatched by that slice lately, or the device of its latest
  notice) with up to 16. An urgent grant that leaves the pool below 16
  calls a recall, with the asking slice as its caller.
- A busy slice is no longer a demanding slice at a regular visit, and a
  demanding slice gets at most 32 at a visit.

Results on ``CANDIDATES`` = 8 (bench of ``79fda7c``):

.. list-table::
   :header-rows: 1

   * - run or case
     - ``79fda7c``
     - the try
   * - shared burst, 64 credits
     - 17 cycles, 5 of 12 late
     - 18 cycles, 11 of 12 late
   * - shared hot
     - 1,260 in 1,302, 132 far
     - 1,260 in 1,398, none far
   * - shared near, far choices at 24 to 128
     - 7, 6, 4, 2, 1, 0
     - 0 at every ``L``, worst token 20 cycles at 24
   * - slow spender, 17 credits
     - 55 cycles
     - 21 cycles
   * - workload
     - 1000 tokens a kcycle, 11 cycles
     - 938 tokens a kcycle, worst 79 cycles, 3,637 tokens late
   * - credits, contention
     - pass
     - ``credits`` misses case N (29 cycles), ``contention`` fails its
       pooled-credit case

The wait mends the near replica and the hot expert's replica order, but
every wait of 7 cycles for a grant delays every later token of a slice
that dispatches in order, so the sustained workload misses the latency
limit from its first wait on. A variant with the wait switched off
(``WAIT_EDGES`` = 0) kept the workload at 1000 tokens a kcycle and 11
cycles but sent 132 of its 7,574 judged choices to a dearer replica,
because slow slices then ran short of the cheapest device, and left the
shared burst at 18 cycles (10 of 12 starts late) and the shared hot case
at 1,260 in 1,297 with 139 far.

Two more variants of the try, on the same bench, separate the parts:

.. list-table::
   :header-rows: 1

   * - variant
     - workload
     - shared cases
   * - wait of 32 cycles, requests and grants as in the design (every
       request below 15, grants of up to 16)
     - 959 tokens a kcycle, worst 62 cycles
     - near 0 far at every ``L``; burst 18 cycles, 10 of 12 late; hot
       1,260 in 1,403; slow spender 31 and 22 cycles on 17 and 32
       credits; ``credits`` and ``contention`` fail
   * - no wait, requests and grants as in the design, the other changes
       of the try kept
     - 1000 tokens a kcycle, 11 cycles, but 300 of 7,574 judged choices
       to a dearer replica
     - near 5, 4, 2 far at 24, 32, 48 credits; burst 18 cycles, 10 of 12
       late; hot 1,260 in 1,290 with 143 far; slow spender 31 and 22
       cycles; ``credits`` and ``contention`` fail

A third variant keeps only the wait, the grant spendable at the pins, the
reclaim and refresh of one device at one edge, and the shorter recall
skips, with the placement, requests and grants of the design
(``runs/link_credit_wait_try.patch``, for the RTL of ``68c30bd``; the
request and grant-size logic of the try is still in it, switched off).
As first run it still gave a demanding slice up to 223 at every visit,
and ``credits`` missed a near-replica case on latency (worst 29 cycles):
the slice that had spent the near device held 179 of its credits and took
a grant of 208 more, so the other slice's requests found an empty pool
and its choice waited 13 cycles for a recall. With a busy slice held
again to 16 at a visit, and only a waiting slice served up to 223 (the
patch as committed):

.. list-table::
   :header-rows: 1

   * - run or case
     - ``79fda7c``
     - the third variant
   * - workload, hot, credits, random seed 1
     - pass
     - pass (workload 1000 tokens a kcycle, 11 cycles)
   * - contention
     - passes
     - its pooled-credit case expects the second choice to pass over the
       cheap replica, which it now waits for, so the case never runs and
       the run fails
   * - shared burst, 64 credits
     - 17 cycles, 5 of 12 late
     - 16 cycles, 1 of 12 late
   * - shared hot
     - 1,260 in 1,302, 132 far
     - 1,260 in 1,334, none far
   * - shared near, far choices at 24 to 128
     - 7, 6, 4, 2, 1, 0
     - 0 at every ``L``, worst token 17 cycles at 24
   * - slow spender, 17, 32 and 64 credits
     - 55, 11, 11 cycles
     - 43, 11, 11 cycles

In a full ``make bench`` of the patch the other runs (loads, regs, the
three resets, random seeds 1 to 3) pass too. At ``CANDIDATES`` = 4
(``make bench-candidates``) workload, hot and credits pass, and run
``shared`` gives 16 cycles at 1 of 12 starts, 540 choices in 567 cycles
with none far, no far choice at any ``L``, and 64, 23 and 11 cycles for
the slow spender. This is the nearest to a mend that was run. It was not
run on the mutants, coverage or a layout. The hot
expert now stalls at its replica moves (74 cycles over 21 moves) instead
of taking farther replicas, a burst misses by 2 cycles at one start, and
the slow spender still holds most of a short link.

So the top's changes alone already leave slices of the workload short of
its cheapest device (device 12, used by every slice at 255 credits). The
likely cause is the recall that an urgent grant calls when it leaves the
pool below 16: a recall takes back all that idle users keep and gives the
caller at most 32, so on a link that every slice spends, recalls follow
one another and strip the other users. This was not traced further.

What follows
------------

A pick spends only its own slice's quota, and the top learns of a burst
two edges after its first pick at the earliest, since both sides of every
slice port are flopped. A grant is then spendable no sooner than about five
edges after that pick, so a slice needs about five credits of its own to
start a burst without a stall or a farther replica. Eight users of a link
of 24 credits hold three each, so on such a link the nearest-replica rule
can be met only by a choice that waits for the credit, and a wait delays
every later token of the slice. The cases of run ``shared`` at the smallest
links can therefore be met only by the wait, with a placement that keeps
every user from running short where the link is large enough, and grants
that follow a slice's rate. Nothing of the tries is in the design.

From the third variant the open cases point at two things. At a hot
expert's move the slice holds about 6 of the next device and waits about
3 cycles for its first grant, so a request for the next replica's device
before the move (when the picked replica's room runs low) would cover it.
The slow spender still takes grants of 16 at every request below 15, which
the first try's grants by rate cut to 21 cycles. The ``contention`` case of
pooled credit then needs restating for the wait. The layout of the
present RTL is unchanged by this work, and the four cases stay listed in
``signoff/pending``.
