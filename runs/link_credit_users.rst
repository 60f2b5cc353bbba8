Link credits placed by users
============================

Four bench cases of link credits failed on the RTL of ``e82c03f``, and the
patch in ``link_credit_overlap.rst`` left all four failing. Every case has
one slice that uses the devices named, and every idle slice kept the same
share of them.

- F, a burst of 40 tokens on a link of 64 credits after a core reset, swept
  over the 64 starts of the window. Each idle slice kept 6, the pool 16,
  and the recall that the stall called waited for the sweep.
- H, a hot expert whose ``CANDIDATES`` replicas sit on links of 64 credits.
  Each move to the next replica found 6 credits kept and stalled 2 cycles
  before the first grant out of turn.
- J, an expert with a near replica on a link of ``L`` credits and a far one
  at cost 200. The slice kept fewer than 8 of the near link and passed over
  it until its request was granted.
- K, a choice in slice A beside slice B, which spends the same device every
  ``P`` cycles. B was busy at every recall and kept its credits, and A's
  choice was dropped for *no link credit* after 139 cycles.

Cause and fix
-------------

Idle credit was spread over every slice, so a link of fewer than about 80
credits left each slice fewer than the 8 that cover the 8 cycles from a
first pick to its first grant out of turn. Only one slice can spend a
device that only its map names, so the top now records, from the map beats
that it passes on, which slices use each device (``tdu_link_users``), and
places idle credit only there (plan, *Link credits*):

- a regular visit lets the users keep up to 16 and takes back what the
  other slices hold, and a device with one user keeps no pool reserve,
- a recall refills the idle users after the demanding slices, and a map
  row that makes a slice a new user recalls the device,
- at a recall a busy slice gives back at least one credit but never its
  last, and the slice whose notice called the visit keeps its credit there
  and is served as demanding,
- a visit that leaves any waiting slice with nothing calls the next one.

The caller rule came from run ``contention``. With only the first two, the
recall that a passed-over pick called took back the one credit that the
slice's own request had just brought, and the case of pooled credit after a
passed-over replica failed at seed 0 (``2051a5b`` mends it). Its first form
compared the notice with the recall choice, and the top's placement read
-201 ps into ``reclaim_hold``; ``bb5c4b6`` compares it with the reclaim
register, and placement read +0.2 ps. The last rule answers the recall
model's case of one credit split between two waiting slices.

The bench's own reads of idle pools and its case of a waiting slice beside
a busy one were written for the old rules, and were restated from the new
ones (``1b7dd76``). Both fail on ``e82c03f``, and the contention case also
fails on a copy of the present RTL whose busy slice keeps up to 16 at a
recall (seeds 0, 2 and 5).

Results
-------

The cases run at the end of bench run ``credits``. Figures at seed 0, both
``CANDIDATES`` values giving the same figures except H's counts (the
present RTL at ``185d580``):

.. list-table::
   :header-rows: 1

   * - case
     - ``e82c03f``
     - ``185d580``
   * - F, starts over 14 cycles of 64, worst latency
     - 27, 20 cycles
     - 0, 11 cycles
   * - H, choices in cycles (``CANDIDATES`` 8 and 4)
     - 1,293 in 1,337 and 573 in 609
     - 1,293 in 1,293 and 573 in 573
   * - J, choices to the far replica of 12, ``L`` = 16, 24, 32, 48, 64,
       79, 128
     - 7, 7, 6, 4, 2, 1, 0
     - 0 at every ``L``
   * - K, choice in slice A, ``P`` = 10, 12, 16
     - *no link credit* after 139, 139, dispatched after 72
     - dispatched after 36, 34, 30

Seeds 1 to 3 gave the same verdicts. Run ``contention``, in which every
slice uses every device, failed at seeds 1 and 4 to 8 of 0 to 8 on
``e82c03f``, and passes at seeds 0 to 8 at ``185d580``. ``make bench``
passes 12 of 12 and ``make bench-candidates`` 3 of 3 there. After both
resets with the map written again, J at 24 credits sends no choice far;
without the rewrite it sends 7 of 12, which the interface note allows.

Synthesis of the top gave 39,539 cells at ``bb5c4b6``, against 34,517
cells at ``e82c03f``. Its route stage (``top_route_32``) read -87.9 ps into
``reclaim_visit``, through the 64-step OR chain of the recall choice, which
synthesis had left as 19 AND4 gates in series. ``36e9de0`` takes the first
ready device by a prefix OR in six steps; yosys's ``equiv_induct`` proved
the allocator equal to that of ``bb5c4b6`` (3,512 equivalence cells), and
the route stage of ``top_route_33`` read +2.0 ps. The users record holds 512 flops with two lookups of it.
The slice gave 19,999 cells, since only the keep at a recall changed.

Open
----

- A device that several slices use still leaves each fewer than 16 on a
  short link, so a burst or a hot expert's move there can stall and a
  choice can take a dearer replica (plan, *What follows*, design review U5).
- After a core reset the placement is complete about two windows after the
  network has returned its credits (U3). Both resets clear the record, and
  the host must write the map again (U7).
- A busy slice gives back one credit a recall (U4).
- A scratch copy of the cases that asserted both resets without writing
  the map again failed F, H and J as on ``e82c03f``, as the interface note
  now allows.
