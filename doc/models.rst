Protocol models
===============

We check parts of the design with small Murphi models. ``model/credit.m``
holds the link-credit messages between the allocator and the slices as the
plan stood before the recalls, ``model/recall.m`` holds the same messages
with the recalls out of turn as the present RTL builds them, and
``model/pick.m`` holds the slice pipeline from the replica map read to the
pick. ``make model`` turns each into a C verifier
with rumur, compiles it and runs it with four threads, with the outputs in
``build/model``. A model that finds an error, or that runs for more than five
minutes, fails the target. The target is not part of CI.

All three models advance one clock edge per rule, and the rule's parameters
are the inputs at that edge, so every fixed distance of the *Helvetios-TDU
implementation plan* is counted in edges as the RTL will count it. Idle
message slots and pipeline registers are undefined, which keeps the state
space small.

The first runs, on the first issue of the plan, failed with one
counterexample each (see Counterexamples below). The plan now carries both
fixes: the waiting flag of a device clears when its reclaim leaves and is set
again by any later notice or *waiting* answer, and swap-end waits until every
row buffer credit is back at the top. The models follow the plan as it now
stands, including the keep of 16, the refill of short idle slices from what
the demanding slices leave and the credit requests out of turn, which an
empty pool now serves with nothing. Both pass. The recall model, written
later against the RTL and since brought to the rules by which the allocator
knows the users of each device, still fails on review row K5, and with that
check off on the second waiting slice of a split of one credit.

.. list-table::
   :header-rows: 1

   * - model
     - rules
     - states
     - run time
     - result
   * - ``credit.m``
     - first issue of the plan
     - about 0.3 to 0.5 million (the count varies with thread timing)
     - 3 s
     - fails, an idle slice keeps a credit that a waiting choice asked for
   * - ``credit.m``
     - refills after the demanding slices and grants out of turn from an
       empty pool, as the plan now says
     - 11,128,673
     - 183 s
     - passes
   * - ``pick.m``
     - first issue of the plan
     - about 0.15 to 0.4 million
     - 5 s
     - fails, a choice uses a stale replica row
   * - ``pick.m``
     - swap-end waits for the row credits, as the plan now says
     - 3,790,516
     - 216 s
     - passes
   * - ``recall.m``
     - the RTL with the users of each device, 1 device, 2 credits
     - 24,007
     - under 1 s
     - fails, review row K5
   * - ``recall.m``
     - the same with the K5 check off, 1 credit
     - 4,315,732
     - 155 s
     - fails, a second waiting slice is left to a regular visit
   * - ``recall.m``
     - the same with the K5 check off, 2 credits, one user
     - 167,970
     - 5 s
     - no check fails, the inserted recall is not reached

The last ``make model`` took 343 s for all three models (credit passes
after 153 s, pick after 169 s, and recall fails on K5 within a second),
with the machine shared with other runs, so the times of other runs may
differ.

Each check of ``credit.m`` and ``pick.m`` was also seen to fail once on a
deliberately broken copy. In ``pick.m`` a picker without the forward broke the room check, a quota read
one stage early spent a credit that was not there, and a top that pushed rows
without credit overflowed the row buffer. In ``credit.m`` a lost reclaim
amount and a pool that kept what it granted broke conservation. The other
checks of ``credit.m`` failed on these copies, each at once unless a time is
given:

- A split that ignored waiting slices left a pool credit with a waiting
  slice for more than two windows.
- A blind time of three edges served a request that a pick had made before
  the previous grant out of turn landed.
- A grant out of turn allowed while the sweep holds the pool took a credit
  at the pool read that the sweep had read as well, which broke
  conservation.
- A grant out of turn allowed at the edge that sends the reclaim met the
  reclaim at the slice.
- A grant out of turn of 2 passed the width of 3 after 122 s. An empty idle
  slice was refilled to 3, kept 2 at the next reclaim and then took a grant
  out of turn of 2.
- A split that refilled the short idle slices before the demanding slices
  refilled an idle slice while a busy slice got less than the cap.
- A refill taken from the whole pool rather than from what the demanding
  slices left handed out more than the pool held.

We ran the first two and the last three of these copies on the model as it
now stands, and the others on its previous version.

Credit model
------------

The model holds two slices, one device and five credits that the network
holds for the link. Only slice 0 sends credit requests. The numbers of the
plan are scaled down together.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - model
   * - quota width
     - 255
     - 3
   * - pool width
     - 255
     - 5
   * - credits of the link
     - up to 255
     - 5
   * - keep
     - 16
     - 2
   * - largest grant out of turn
     - 16
     - 1
   * - largest grant of the sweep to a demanding slice
     - 223
     - 1
   * - largest refill of a short idle slice
     - 16, the keep
     - 2, the keep
   * - a pick asks for credit when it leaves fewer than
     - 15
     - 1
   * - window
     - 64 cycles
     - 8 edges
   * - stall limit
     - 128 cycles, two windows
     - 16 edges, two windows
   * - reclaim sent to refresh sent
     - fixed, grant at the slice within 16 cycles
     - 6 edges
   * - pick that asks to first pick that can spend the grant
     - 8 cycles
     - 5 edges
   * - requests ignored after a grant out of turn
     - 6 cycles
     - 4 edges
   * - reorder buffer
     - 32 entries
     - 2 entries
   * - lane FIFO
     - 8 entries
     - 2 entries

In the plan the quota width is the keep, the cap and the largest grant out of
turn added up. In the model these add up to 4, but no quota reaches 4 under
the present rules, so we set the width to 3, which the run reaches. With the
width at 4 a full run (11,128,673 states, 194 s) found no error but never
filled a quota, so its cover failed the run. The link holds two credits more than a quota can, so that the width
check rests on the split rule and the requests rather than on conservation.
In the design the link's credits are at most the pool's 255, and
conservation alone keeps a quota within 8 bits.

With a keep of 2 the request threshold scales to 1, so a pick asks only when
it leaves the quota empty, and in every cycle of a stall.

The sweep steps through the window one position an edge and visits the device
at position 0, so the other seven positions stand for the visits of other
devices. A visit puts ``reclaim(d, hold)`` in the strip flop at edge ``t``.
It is in the slice pin flops at ``t + 1``, applied to the quotas at ``t + 2``,
and the answers are in the slice output flops at ``t + 3`` and in the strip at
``t + 4``. The top reads the pool with the answers at ``t + 5``, splits it and
writes what is left at ``t + 6``, and the refresh is applied at ``t + 8``.
Between the read and the write the pool register is not updated. Returns in
that time are counted aside and added at the write. A stall notice is in the
slice output flop at the edge of the first failed try, in the strip one edge
later, and sets the waiting flag one edge after that. A credit return passes
the input flop before it reaches the pool.

A request is in the slice output flop at the edge of the pick that makes it
and in the strip one edge later. The top serves it one edge after that at the
earliest. It takes up to one credit from the pool and puts the refresh in the
slice's strip flop at that edge, and the slice applies it two edges later. A
pick up to two edges after the grant still reads the quota without it, so a
request from such a pick reaches the top up to four edges after the grant,
and the top ignores the slice's requests for those four edges. The plan's six
cycles follow from its own flops in the same way. A request is not served at
``t``, ``t + 5`` or ``t + 6`` and waits in the top for the next edge. A
request whose pool is empty is served with nothing. No refresh leaves, but
the request is cleared and the slice's requests are ignored for four edges,
as after any other grant out of turn.

A token carries two choices, each with one replica that has room, on a slice
that the rule picks. Its choices enter their lanes at the accept edge and the
first try is made at the next edge. The result is in the reorder buffer at
the edge of the decision, the token leaves at the next edge once both choices
are decided, and its spent credits then go back to the network. The network
returns a credit at any edge while it holds one.

The model checks these properties:

- Credits are conserved. The pool, or the amount that the sweep holds between
  its read and its write, both quotas, the grants and reclaimed amounts in
  flight, the credits spent on choices not yet dispatched and the credits held
  by the network always add up to five.
- No grant hands out more than the pool and the answers hold, and no pool or
  quota passes its width. The quota check covers grants out of turn that land
  at any edge between a reclaim and its grant.
- No grant out of turn serves a request that a pick made before the slice's
  previous grant out of turn with credit was applied, so a slice has at most
  one such grant in flight.
- A short idle slice is refilled only when every demanding slice got the
  cap. Idle slices then take only credit that no demanding slice could.
- Every message arrives in a state that expects it. A sweep refresh without an
  outstanding reclaim, a reclaim before the previous grant, a reclaim and a
  refresh of one device at one slice at one edge, two refreshes on one port,
  an answer without an open visit, a second answer, a pool read before every
  answer and a result for a decided choice are errors.
- A credit in the pool while a slice waits for that device is granted to a
  waiting slice within two windows, by the sweep or out of turn.
- At a reclaim sent after a waiting choice's notice has reached the top, while
  that choice still waits, no idle slice keeps a credit. This is the plan's
  promise that credits held by idle slices move to a waiting slice within one
  window.
- Every token is dispatched. Lanes hold choices in token order, every
  undecided choice sits in exactly one lane, and the oldest token's choices
  are at the front of their lanes. Each of them is decided within the stall
  limit, so the oldest token leaves within two stall limits. A copy without
  the drop at the limit fails at once. We did not keep a counter of the oldest
  token's age, because it multiplied the states by more than six, and rumur's
  liveness pass did not finish within five minutes.

Covers show that the run reaches a busy slice keeping credits, a refill of a
short idle slice, the one credit of an empty idle slice, a capped grant, a
grant to a waiting slice, a grant out of turn landing between a reclaim and
its grant, a request ignored after a grant out of turn, a request held back
while the sweep holds the pool, a request served from an empty pool, a full
quota and a drop for no link credit.

To write the model we had to decide these points, which the plan leaves open:

- The rotating start of the split is kept for each device and moves at each
  visit of that device. A single start that moves at every visit would give
  every device the same start in every window, since 64 visits a window is a
  multiple of eight slices, so the leftover of a device would always go to the
  same slice. The plan should say that the start is kept for each device.
- A spend at the edge of a reclaim makes the slice busy for that reclaim, and
  the busy flag clears at the reclaim.
- A slice answers *waiting* when its pick fails for lack of quota on ``d`` in
  the cycle that ends at the reclaim edge, the first cycle of a stall
  included.
- A notice that reaches the top at the edge that sends the reclaim sets the
  flag again, so it holds for the next visit.
- A credit return that reaches the pool at the read or later is added at the
  write, so it waits for the next visit.
- The stall limit counts failed tries, and the choice is dropped at the try
  that reaches the limit. The try that drops sends no request.

The model leaves out a second device, so the sweep's grant never meets a
grant out of turn on one refresh port. The rule that a grant out of turn
waits for a cycle in which the sweep grants that slice nothing is therefore
not exercised, although two refreshes on one port would be an error. Each
choice has one candidate, so no pick passes over a better candidate for lack
of quota. The stall notice and the request that the plan sends after such a
pick are left out. Slice 1 sends no requests, so the round robin over the
slices is not exercised either. With both slices asking, an earlier version of
the model already ran for 315 s, past the time-out. The model also leaves
out the cost ranking and further replicas, the latency of the crossbars and
of the reorder buffer, back-pressure on the dispatch port, the lane credit
loop, the reset with the window in which returns are ignored, and pool
saturation, which needs a network that returns more than it holds.

The model does not show that the refill needs its cap at the keep. A copy
without that cap passed every check in 216 s, since with five credits on the
link no refill lifted a quota past 3.

Pick model
----------

The model holds one slice from the ingress, where the replica map read is
taken, through the map and rank stages to the pick. It has two expert rows,
two candidates (candidate ``c`` on device ``c``, device 1 the cheaper), a room
of 0 or 1 for each candidate, a quota of 0 or 1 for each device, a stall limit
of 2 and the row buffer of two entries with its credit counter at the top.
Both macros are two-port and return the old row when a read and a write of
that row meet at one edge.

At every edge the lane offers a choice, an occupancy write, a replica map
write for the inactive layer, a swap-end at the intake or nothing, and a
refresh or a reclaim may land on either quota. A write pushes its row into the
row buffer, which takes one row credit. The credit comes back through the
slice output flop and the strip flop two edges after the write is made. The
pipeline has exactly the stalls and bypasses of the plan's *Pick stage*
section:

- The choice entering the pick takes the row written by the operation ahead
  when the rows match, and the macro's row otherwise. The forward applies
  only when the operation ahead made an occupancy write at that edge, so a
  drop, a result without a write or a map write forwards nothing.
- A stalled choice keeps its row in the hold register and tries again every
  cycle with the quotas of that cycle. Every stage behind it holds and no item
  enters. The choice in the rank stage takes its row at the edge at which the
  stall ends, which is what the repeated read gives.
- The pick spends the quota of the chosen device at its own edge, and a
  refresh or a reclaim at that edge applies after the spend.
- Occupancy and map writes are made at the pick with the row at the head of
  the row buffer.

Beside the pipeline the model keeps an in-order model that applies the
operations one at a time as they retire. The checks are:

- every choice sees the replica row and the room that the in-order model
  gives, in each cycle that it tries,
- every write takes its own row from the row buffer, the macros always hold
  the in-order rows, and no room goes below zero,
- no credit is spent that the quota does not hold,
- the row buffer never overflows and never lacks the row of a write, and the
  rows in the buffer, the credits in flight and the counter always add up to
  two.

Covers show a choice that picks after a stall, a drop for no link credit, the
forward from a pick, from an occupancy write and at the end of a stall, and a
refresh at the edge of a spend.

To keep the space small, map writes change only the valid bit of candidate 1,
so *no replica* is out of reach, and the lane FIFO is left out because items
enter only while the pipeline moves. Cost writes and swap-begin, which only
stops tokens, are also left out. With the fix below the occupancy path passes
every check, so the forward, the hold register, the quota timing and the row
buffer agree with the in-order model.

Recall model
------------

``model/recall.m`` holds the link credits of one device as the RTL moves
them, with the recalls out of turn and the users of the device. The
allocator side follows ``tdu_link_alloc`` and the slice side follows
``tdu_quota_table`` and the picker's stall, notice and request flags.
Unlike the credit model, every distance is the RTL's own, counted in edges
from the edge that loads the reclaim register:

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - step of a visit
   * - 0
     - top
     - reclaim register loaded with the hold of each slice, the flag of the
       device cleared
   * - 2
     - slice
     - reclaim in the slice pin flops
   * - 3
     - slice
     - quota kept, reply register loaded, busy flag cleared
   * - 5
     - top
     - reply in the strip
   * - 8
     - top
     - pool read with the replies and the return of that cycle
   * - 11
     - top
     - refresh register loaded with the grants
   * - 12
     - top
     - pool written with what was left and the returns since the read
   * - 14
     - slice
     - grant in the quota, spendable by the pick at edge 15

A request from a pick at edge ``P`` is in the strip at ``P + 2``, chosen at
``P + 3`` and taken from the pool at ``P + 4``, and the grant reaches the
quota at ``P + 7``. A stall notice sets the recall flag at ``P + 3``. The
recall choice, ``visiting``, ``ahead`` over 14 launches, the rule that a
recall follows only a regular launch, the split with ``stage_recall``, the
re-flag of a starved visit, ``BUSY_GRANT_MAX``, ``RESERVE``, the round robin
with its blind edges and the two devices that the next regular reclaim can
carry are taken over as written. So are the reply flags, a spend at the
reclaim edge that sends no request, and a refresh of zero from an empty pool
that is sent only when the sweep uses the port at that edge.

Users and keep
~~~~~~~~~~~~~~

The allocator knows which slices use each device. A slice uses a device
when a replica map row written into it names the device, and when no slice
is recorded for a device, every slice counts as a user. The model follows
the rules that came with this record:

- A regular visit sends hold to the users of the device and to no other
  slice. A recall, inserted or served by the regular launch, sends hold to
  no slice.
- With hold, a slice keeps up to ``KEEP``. Without hold, a slice that is busy
  on the device keeps at most one credit less than it holds, and at most
  ``KEEP``, so it always gives back at least one. Busy means a spend since
  its previous reclaim of the device or a spend at the reclaim edge. Any
  other slice without hold keeps nothing.
- At a regular visit the ones and the refills go only to idle users, and
  the pool holds ``RESERVE`` back from the refills only when more than one
  slice uses the device.

The set of users is chosen at reset and kept for the whole run. Each of the
three sets that are not empty is a start state, so one run covers every
slice as a user, which also stands for no recorded user, and each slice as
the only user. A slice outside the set has no replica on the device and
takes no choice on it. At an inserted recall the RTL carries the users of
the sweep position rather than those of the recalled device. A recall
refills no slice, so they are never used there, and the model does not hold
them.

The RTL has moved on since. It now lets a busy slice keep its last credit at
a recall, refills idle users at recalls too, recalls a device that gains a
user, and lets the slice whose notice called a visit keep its credit there.
None of these is in the model. With ``KEEP`` at 1, keeping the last credit
makes the keep at a recall the same as before the users came in, so the
model could not tell those two rules apart.

Scaling and abstractions
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - RTL
     - model
   * - slices
     - 8
     - 2
   * - devices with traffic
     - 64
     - 1
   * - users of the device
     - from the map rows written, all slices while none is recorded
     - chosen at reset, slice 0, slice 1 or both
   * - positions on the sweep
     - 64
     - 16, the device at position 0
   * - credits of the link
     - up to 255
     - 2
   * - ``KEEP``, ``TOP_UP_MAX``, ``BUSY_GRANT_MAX``, ``RESERVE``
     - 16 each
     - 1 each
   * - ``GRANT_MAX``
     - 223
     - 2
   * - a pick asks for credit when it leaves fewer than
     - 15
     - 1
   * - quota width
     - 255
     - 4, ``KEEP + GRANT_MAX + TOP_UP_MAX``
   * - ``STALL_LIMIT``
     - 128
     - 128
   * - pipeline distances, ``AHEAD_EDGES``, ``BLIND_EDGES``
     - as built
     - as built

Each slice has one choice at its pick stage, on the device, and a new choice
may enter at any edge at which the stage frees up. A spent credit goes
straight to the network, which returns it at any later edge, so the reorder
buffer and the dispatch are left out (the credit model holds them). Since
the network may hold a credit for as long as it likes, every dispatch delay
is covered.

We had to abstract three things to finish a run:

- The sweep has 16 positions. A recall could be inserted only at the two
  positions after the device's regular launch, where the device is more
  than 14 launches away, but that regular visit is still in flight there,
  so no recall is ever inserted. Every recall is a regular launch that
  serves as one, as in the RTL within 14 launches. An earlier issue of this
  section said that both paths were reached. The covers of the finished
  runs show that they are not. With 32 positions the regular visit ends
  while the device is still more than 14 launches away, so a recall can be
  inserted, and we ran such copies with one user (see Results).
- A stall may end with *no link credit* at any try after its first, which
  covers the limit of 128 without a counter in each slice, and also allows
  longer stalls. None of the checks below depends on a stall ending. Slice 0
  counts its tries only while the block holds credit of the device at every
  try, which is what the check of service needs. The limit stays at the
  RTL's 128. An early copy with the limit at 32 dropped a choice while slice
  1 held the credit, because with 16 positions the second recall waits for
  the regular launch, and its path is longer than 32 edges.
- The request flags that tell whether a request predates the last grant out
  of turn are kept only when ``STALE_CHECK`` is true.

Checks and covers
~~~~~~~~~~~~~~~~~

The model checks these properties:

- Credits are conserved. The pool, or what a visit holds between its read
  and its write with the returns counted since, the quotas, the replies and
  grants in flight and the credits held or returned by the network always
  add up to the credits of the link.
- No visit reads its pool before the previous visit of the device has
  written it, and no device is launched while a visit of it is in flight
  (the RTL's own assertion).
- No grant hands out more than the pool held at the read, no pool passes the
  credits of the link and no quota passes its width. With 2 credits no quota
  can reach the width of 4, so the width check rests on conservation, as it
  does in the RTL.
- A short idle slice is refilled only when every demanding slice got the
  cap.
- A grant out of turn never takes the refresh port from a non-zero sweep
  grant.
- Every message arrives in a state that expects it. A reclaim before the
  grant of the previous visit, a reclaim and a refresh of the device at one
  slice at one edge and a sweep refresh without a reclaim outstanding are
  errors.
- At a reclaim sent after a stalled choice's notice had set the flag, while
  that choice still stalls, no idle slice keeps a credit.
- A choice of slice 0 that stalls while the block holds credit of its device
  at every try is not dropped for *no link credit*, so it gets a credit
  within the 128 tries. The block here is the pool, or what a visit holds,
  the quotas and the replies and grants in flight.
- With ``STALE_CHECK`` true, no grant out of turn with credit serves a
  request that a pick made before the slice's previous grant out of turn
  with credit reached its quota.
- At a reclaim without hold, a slice that holds credit of the device gives
  back at least one.
- A slice that does not use the device never holds credit of it, in its
  quota or in a grant on its way there.

The model has covers for a busy slice keeping a credit at a recall, a busy
slice giving back its last credit at a recall, a refill of a short idle
slice, a refill of a lone user without a reserve, a recall at a busy slice
with no slice waiting, a grant out of turn landing between a reclaim and its
grant, a request held back while a visit holds the pool, a request ignored
after a grant out of turn, a request served from an empty pool, an inserted
recall, a regular launch serving as the recall, a recall waiting for the
regular launch, a starved visit and a drop for no link credit. Rumur counts
a cover that is never reached as an error, so a finished run passes only if
it reaches every cover. The refill covers used to fire at any visit with a
fill above zero, even when no slice was short. They now need a short idle
slice.

Results
~~~~~~~

The model as committed still fails on review row K5, within a second. With
that check off and 1 credit, it still fails on the second waiting slice of
a split of one credit (see Counterexamples), so the new rules do not remove
that case. With that check off and 2 credits, the run with every slice as a
user does not finish in five minutes, which counts as a failure. Every run
with one user finishes with no check failing. With 16 positions none of
them reaches the inserted recall. With 32 positions and 2 credits every
cover is reached and the run passes.

We ran every copy with rumur on four threads, with the machine shared with
other runs. The state count at an error varies with the timing of the
threads. The 1-credit run stopped once at 5,368,512 states after 174 s and
once at 4,315,732 states after 155 s.

.. list-table::
   :header-rows: 1

   * - run
     - users
     - states
     - run time
     - result
   * - as committed, 2 credits, ``STALE_CHECK`` true
     - all three sets
     - 24,007
     - under 1 s
     - fails on K5, with slice 0 the only user, at depth 14
   * - the same
     - every slice
     - 136,215
     - 3 s
     - fails on K5 at depth 14
   * - 2 credits, ``STALE_CHECK`` false
     - all three sets
     - more than 7.2 million
     - stopped at 300 s
     - time-out, no error found by then
   * - 1 credit, ``STALE_CHECK`` false
     - all three sets
     - 4,315,732
     - 155 s
     - fails, an idle slice keeps a credit that a waiting choice asked for,
       with every slice a user, at depth 36
   * - the same without the check of the notice
     - all three sets
     - more than 8.9 million
     - stopped at 300 s
     - time-out, no error found by then
   * - 2 credits, ``STALE_CHECK`` false
     - slice 0
     - 167,970
     - 5 s
     - no check fails, the inserted recall is not reached
   * - the same
     - slice 1
     - 138,658
     - 4 s
     - no check fails, the inserted recall is not reached
   * - 1 credit, ``STALE_CHECK`` false
     - slice 0
     - 70,600
     - 2 s
     - no check fails, the inserted recall, both refills and a busy slice
       keeping credit at a recall are not reached
   * - the same
     - slice 1
     - 61,110
     - 2 s
     - the same
   * - 32 positions, 2 credits, ``STALE_CHECK`` false
     - slice 0
     - 638,166
     - 17 s
     - passes, every cover reached
   * - the same
     - slice 1
     - 559,640
     - 14 s
     - passes, every cover reached
   * - 32 positions, 1 credit, ``STALE_CHECK`` false
     - slice 0
     - 267,164
     - 6 s
     - no check fails, both refills and a busy slice keeping credit at a
       recall are not reached
   * - the same
     - slice 1
     - 242,078
     - 6 s
     - the same
   * - 32 positions, 1 credit, ``STALE_CHECK`` false
     - every slice
     - more than 8.1 million
     - stopped at 300 s
     - time-out, no error found by then

With 1 credit no refill is possible and no busy slice can keep a credit at a
recall, since both need two credits. Since a run stops at its first error,
the other checks hold only over the states explored before it. No state of
any run broke conservation, the order of visits, a message check, a width,
the keep without hold, the users or the service of slice 0. We did not run
32 positions with 2 credits and every slice a user, and we have no bench
run of these rules.

We broke each new rule on purpose, in a copy with 2 credits and
``STALE_CHECK`` false:

- A reclaim without hold that let a busy slice keep up to ``KEEP``, as
  before the users came in, failed the check of the keep after 57,474
  states (1 s), at depth 20. Slice 0, the only user, stalls and flags the
  device, gets and spends a credit out of turn, gets a second, and the
  regular launch that serves as the recall leaves it that credit.
- A split that gave ones to idle slices outside the users failed the check
  of the users after 11,553 states (under 1 s), at depth 12, with slice 0
  the only user.

We broke two other rules on the previous version of the model, before the
users, each in a copy with 1 credit and ``STALE_CHECK`` false, run on one
thread:

- A recall that let idle slices keep their credit, as a regular visit does,
  failed the check of the notice after 981,272 states (143 s). Both slices
  stall, the one returned credit goes out of turn to slice 0, whose stall
  then ends, and the regular launch that serves as the recall leaves slice 0
  its idle credit while slice 1 waits with its notice at the top.
- A recall that did not skip a device with a visit in flight, with the
  launch assertion removed, failed after 2,008,493 states (263 s). The flag
  was set at the edge of the regular launch, the recall was launched one
  edge later, and the message check found its reclaim at the slices before
  the regular visit's grant.
- The same copy without that message check, which leaves only the check of
  the pool read, was stopped after 2.24 million states (313 s) to free the
  threads, with no error yet. The read check was therefore not seen to fail.

The model leaves out a second device, so a grant out of turn never gives
way to the sweep's grant of another device on the port, and the recall
choice never picks between flagged devices. Each choice has one candidate,
so the pass-over notice and the skipped request are left out. An earlier
version with two devices, 32 positions and 3 credits had not finished after
20 million states in ten minutes. The users never change during a run, so
the model leaves out the first map row that turns *every slice* into the
recorded ones, a map row written while a visit that carries the old users
is in flight, and a slice that picks from map rows kept through a reset of
both domains, which clears the users. The reset window for returns, pool
saturation and the reply sum tree are also left out.

Counterexamples
---------------

Late stall notice clears the waiting flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace, in the terms of the full design:

#. After reset no slice holds a credit of device ``d`` and the network holds
   its credits. The visit of ``d`` sends ``reclaim(d, 1)``. Both slices
   answer not busy, not waiting and empty.
#. Just after slice B has applied the reclaim, a choice reaches B's pick
   whose only replica with room is on ``d``. B has no quota, so it stalls and
   sends its notice.
#. One credit of ``d`` comes back on ``credit_return``.
#. The notice sets the waiting flag one edge before the grant. At the grant
   no slice has answered *waiting*, so the pool credit goes to slice A as the
   credit of an empty idle slice (A is first from the rotating start), and the
   flag is cleared.
#. The next visit sends hold 1. A keeps its credit, and B, which now answers
   *waiting*, is granted from an empty pool. The model stops here with the
   error.
#. Only the visit after that sends hold 0. Its grant reaches B about two
   windows and the distance after the stall began, more than 128 cycles, so
   B's choice is dropped with status *no link credit* while A held an idle
   credit of ``d`` all along.

The same path is taken when A already holds an idle credit from an earlier
visit and the pool is empty. The window is open whenever the reclaim-to-grant distance
is above the shortest the flops allow (5 edges from strip flop to strip flop),
so the plan's bound of 16 cycles leaves up to ten cycles of every visit in
which a notice is lost. At the shortest distance the model passes, but only
because a notice that meets the grant sets the flag.

The *Link credits* section of the plan now clears the waiting flag of ``d``
when the reclaim of ``d`` leaves, and any later notice or *waiting* answer,
a notice at that same edge included, sets it again. The model passes with
that rule. The bench run ``credits`` replays the trace with the top's own
distance. The device's only credit is held back by the network until a
stall has begun, the token is taken at each of the 64 positions of the
sweep in turn, and every choice must be dispatched before the stall limit.

Map write behind a swap-end
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace, in the terms of the full design:

#. Layer 0 is active. A replica map beat for layer 1, row ``r`` of slice
   ``s`` clears a candidate.
#. A swap-end is taken next, so layer 1 becomes active.
#. A token is taken next, with a choice on row ``r`` of slice ``s``. It is
   stamped with layer 1.
#. The choice reads the replica map at its ingress edge, which comes before
   the map write ahead of it is made at the pick stage, so it uses the old row
   and can be dispatched to the cleared candidate.

A choice stalled in slice ``s`` makes the case easier to meet. It holds the
map write back for up to 128 cycles while the host finishes the swap, and the
first choices of the new layer queue right behind the write in the slice's
lane. The
plan's argument covers the choices ahead of the map write but assumes that
every later choice of that slice uses the active layer, which a swap-end
breaks. The interface promise that every token taken after the swap-end uses
the new row does not hold.

The *Tables, layers and loads* section of the plan now says that swap-end
takes effect only once every slice's row buffer credit counter is back at 2,
so that every map write taken before it has been made. The model passes with
that rule. The bench run ``loads`` replays the trace, once without and
once with a choice stalled for credit ahead of the map write in slice
``s``, and checks that the token's choice uses the new row.

Request at the edge of a grant out of turn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is review row K5, which the recall model meets at the RTL's distances.
The model as committed stops here at depth 14, with slice 0 the only user,
and a copy with every slice a user stops here at the same depth.

#. A choice of slice 0 stalls on ``d`` with no quota. The network returns
   one credit, and the pool holds it.
#. The slice's request is chosen at ``A - 1`` and the grant of 1 leaves at
   ``A``. The slice's requests are then ignored up to ``A + 4``.
#. The grant reaches the quota at ``A + 3``, but the pick at that edge reads
   the quota before it, fails again and asks. The request is in the strip at
   ``A + 5``.
#. The network returns a second credit. The request is chosen at ``A + 6``
   and served with that credit at ``A + 7``, although the slice spent its
   first grant at ``A + 4`` and asked before it could see it.

The plan says that a request reaching the strip at ``A + 4`` or earlier can
predate the grant, but the pick at ``A + 3`` reaches the strip at ``A + 5``.
Ignoring the served slice's requests for seven edges would meet the plan's
promise of one grant out of turn in flight. The review accepted K5 with no
fix, because the quota stays within its width. We left the check on, so
``make model`` fails until one of the two changes.

Second waiting slice after a split of one credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run with 1 credit and ``STALE_CHECK`` false stops here at depth 36,
before and after the users came in. With the users it stops with every
slice a user, and both runs we made reached the same edges from edge 17 on.
In the terms of the design:

#. The link's only credit is in the network. Both slices stall on ``d``,
   and their notices flag ``d``.
#. The regular launch at edge 17 serves as the recall and clears the flag.
   Both slices answer *waiting* with nothing.
#. The network returns the credit at edge 24, and the read at edge 25 finds
   1. Both slices demand, each share is ``1 >> 1 = 0``, and the first from
   the start, slice 1, gets the 1. Because the first demanding slice got
   something, the visit is not starved and does not flag ``d`` again.
#. Slice 1's stall ends with *no link credit* at edge 31, at the try before
   the grant reaches its quota, so the credit lands in an idle slice.
#. The next regular launch, at edge 33, sends hold to both slices, because
   the flag is clear, slice 0 sent its only notice before edge 17 and both
   slices use ``d``. At edge 36 idle slice 1 keeps its credit while slice 0
   still waits.

In the RTL, slice 0 then answers *waiting* at that visit, the visit finds
the pool empty and calls a recall, and only that recall moves slice 1's
credit. The wait grows by up to a window and a recall, so slice 0 can reach
the stall limit while an idle slice holds the credit it needs. The rule at
fault is the test of ``share_starved``, which looks only at the grant of the
first demanding slice. Flagging the device again when any waiting slice gets
nothing would close it.

The users do not close it. Slice 1 uses ``d``, so the regular visit lets it
keep up to ``KEEP``, and the new keep at a reclaim without hold never
applies. With one user the case cannot arise, since the other slice takes
no choice on ``d``. The test of ``share_starved`` in the RTL is unchanged.

In the model a stall may end at any try. In the RTL, slice 1's stall ends
there only if its 128th failed try falls in the 11 edges between its
*waiting* answer and its grant. The network may hold the credit for that
long, so we expect the RTL to reach this case as well, but the model does not
show it, and no bench run replays it yet.
