Design review
=============

The plan was reviewed by reading against the requirements, for faults in
ordinary operation, at limits, errors and mode changes, and against the
budgets. A second reading added S1 to S3, the review of the credit requests
out of turn (*Link credits* in the plan) added L1 to L10, and the review of
the recalls out of turn added K1 to K6, the review of the narrower
channel between the slice rows added F1 to F3, and the review of the
placement of idle credit by users added U1 to U7. Each row gives the failing case,
its severity, the fix that the specification now carries, and the bench run
or model that covers it. Every bench run named below passes on the RTL of
the present design, in ``make bench`` and in the sign-off command's bench,
coverage and mutants checks of both levels, except run ``shared``, which
stands outside the sign-off bench and misses the cases of U4 and U5. The credit and pick
models passed as ``doc/models.rst`` records, on the plan before the
recalls. The recall model holds the recalls of the present RTL and fails,
on K5 and on a case that no row covers yet. The floorplan findings are covered by the own checks of
``doc/checks.rst`` on the final layouts of ``clean_2`` (release 1.0), which
passed 6 of 6 at the frozen and at the ECO levels.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Device 7 has one credit, held by slice 2. Token T sends A to slice 1
       and B to slice 2, both with room only on device 7. B spends the
       credit and A stalls. The credit returns only after T is dispatched,
       and T waits in the reorder buffer for A, so the block hangs.
     - serious
     - A stall is bounded, and the choice is then dropped with status
       *no link credit*. The conservation sum counts credits spent on
       choices not yet dispatched.
     - bench run ``credits``, model ``credit.m``
   * - R2
     - A hot expert with one valid replica and a pool of 255. A 6-bit quota
       grants at most 63 a window, so the slice stalls once a window.
     - serious
     - Quotas and grants are 8 bits. A busy slice keeps 16 at a reclaim and
       can be granted up to 239, so it holds 64 or more.
     - bench run ``hot`` (``hot_choices_per_kcycle`` of 1000)
   * - R3
     - Layer 0 is active. The host sends a map row for layer 0, then a swap.
       The row waits while its layer is active and the swap waits behind
       it, so both ready outputs stay low.
     - serious
     - A beat for the active layer is discarded and sets
       ``MAP_ACTIVE_WRITE``.
     - bench run ``loads``
   * - R4
     - A core reset clears pools and quotas while credits are spent or
       dispatched, so credits are lost or doubled, and returns just after
       the reset are dropped before the pools leave reset.
     - serious
     - The network resets its credit state with the core. ``credit_return``
       counts from the 16th edge after ``rst_n`` rises.
     - bench run ``reset_core`` (credit at the 15th and 16th edge)
   * - R5
     - The occupancy has one layer. Choices merged between a swap and the
       occupancy reload see the old room of a new replica.
     - serious
     - Swap-begin stops token intake, occupancy rows follow the old-layer
       choices in lane order, swap-end flips the layer and resumes.
     - bench run ``loads``, model ``pick.m`` (writes as operations)
   * - R6
     - A quota read one stage ahead of the pick misses a refresh that lands
       at the pick edge, so a credit is spent twice.
     - minor
     - The pick reads the quota flops in its own cycle.
     - bench run ``credits``, model ``pick.m``
   * - R7
     - The split rule gives an idle slice no quota, so a lone token after an
       idle window stalls for most of a window.
     - minor
     - Idle slices keep one credit at a reclaim and empty idle slices get one
       at the grant, while the pool lasts.
     - bench run ``workload`` (lone token, ``latency_max_cycles``)
   * - R8
     - Remainders reclaimed at a visit reach the pool after that visit's
       grant and wait a whole window.
     - minor
     - The reclaim and the grant of one visit are now a fixed distance
       apart, so reclaimed credits are granted in the same visit.
     - model ``credit.m`` (granted within two windows)
   * - R9
     - The core raises the acknowledge of a register read, then ``rst_n``
       falls, clearing the acknowledge and read data, so the host repeats
       the read or takes cleared data.
     - minor
     - The core reset does not clear the handshake or its held read data, and
       no access starts while the core is in reset.
     - bench run ``reset_core`` (reset in each cycle of a read)
   * - R10
     - After a core reset the layer is 0 and the occupancy holds counts of
       discarded choices, yet tokens are taken at once.
     - minor
     - ``ENABLE`` is cleared by the core reset and holds ``token_in_ready``
       low until the host reloads the tables and sets it.
     - bench run ``reset_core``
   * - R11
     - The latency table put the far wire and the ingress in one cycle.
     - minor
     - The table has 11 stages, leaving 3 spare against the limit of 14.
     - bench run ``workload`` (``latency_max_cycles`` of 11)
   * - R12
     - Slices of 89 x 80 um with an 18 um strip give 396 x 194 um, not 2:1.
     - minor
     - The relation ``s = 2(w - h) + 6`` is in the plan, and slices of
       89 x 82 um with a 20 um strip give 396 x 198 um. The final slices of
       85.104 x 69.93 um give a 36.45 um strip and 380.7 x 190.35 um.
     - own check ``outline`` on ``clean_2``
   * - S1
     - A refresh that replaces the quota before the reclaimed remainders
       reach the pool leaves every slice without credit every other window
       when the pool is small, and strands reclaimed credits of a hot slice.
     - serious
     - A refresh adds to the quota. Each visit reclaims first, keeping up to
       16 in every slice unless another slice waits, and grants the pool a
       fixed distance later, after the remainders have arrived.
     - bench runs ``workload`` (lone tokens in twelve windows in a row on a
       link of eight credits) and ``hot``, model ``credit.m``
   * - S2
     - Link ``d`` has 4 credits held one each by idle slices 0 to 3. A
       choice in slice 5 whose only replica is on ``d`` stalls, the next
       visit finds an empty pool, and the choice is dropped at the 64-cycle
       limit although all four credits were free.
     - serious
     - A stalling slice sends a notice at once. The next reclaim of ``d``
       then lets idle slices keep nothing, and the grant goes to the waiting
       slices only. The stall limit is 128 cycles, which covers the notice,
       the next reclaim, the grant and the transit both ways.
     - bench run ``credits`` (idle credits move to a waiting slice, stall
       notice at every sweep position), model ``credit.m``
   * - S3
     - An old-layer choice in slice 2 stalls for credit. Occupancy rows for
       experts 0 and 1 of that slice queue behind it, and with a single row
       buffer the second row overwrites the first.
     - serious
     - The slice's row buffer has two entries with its own credit counter at
       the top, and a row leaves the buffer only when its write is made.
     - bench run ``loads``, model ``pick.m``
   * - L1
     - Link ``d`` has 4 credits, all kept by idle slice 1. Token T spends
       one in slice 1 with choice B, which makes slice 1 busy, and choice A
       stalls in slice 0. At the next reclaim the busy slice 1 keeps its 3,
       and at the one after, 124 cycles on, the grant comes too late for
       the stall limit of 128, so A is dropped with 3 credits unused.
     - serious
     - A stall notice calls a recall of ``d`` out of turn, and a visit that
       finds a waiting slice and gives it nothing calls the next one. Slice
       1 keeps its 3 as busy at the first recall and gives them up at the
       second, about 12 cycles later. A slice that stays busy at every
       visit still keeps its credits (K1).
     - bench run ``credits`` (choice beside credit kept in another slice,
       32 offsets), bench run ``contention`` (a busy slice keeps its credits
       when another waits)
   * - L2
     - Slice 1 keeps every credit of a scarce link ``d``, and an expert of
       slice 0 with a cheaper replica on ``d`` always takes its dearer one,
       so nothing ever asks for ``d``.
     - serious
     - A pick that passes over its best candidate with room for lack of
       quota sends a request for that device and a stall notice, so idle
       slices give up what they keep of it at its next visit.
     - bench run ``credits`` (busy at every visit, both choices on one
       device)
   * - L3
     - A link of 100 credits: eight idle slices are short, the pool cannot
       give each 16, so each keeps one for ever, and a hot expert moving to
       that link stalls 7 cycles.
     - serious
     - Short idle slices share what the demanding slices leave, each up to
       16, instead of 16 or nothing.
     - bench runs ``credits`` (links of 64 credits) and ``workload``
   * - L4
     - Seven other slices ask at the same time and the sweep holds the pool,
       so a grant out of turn comes 20 cycles after the request, later than
       the 14 credits left.
     - serious
     - Partly. A request goes out when a pick leaves fewer than 15, the
       second spend of a window, so uniform traffic seldom asks. Eight
       slices asking at once can still make a burst wait.
     - open, listed in the README
   * - L5
     - The sweep grants a slice on many devices in a row, so its grant out
       of turn waits for the refresh port.
     - serious
     - Partly. The round robin skips a slice whose port is taken and serves
       the others. A slice busy on many consecutive devices still waits.
     - open, listed in the README
   * - L6
     - Grants follow neither use nor need, so credits move to slices that
       seldom spend them and the pool empties.
     - serious
     - A busy slice gets at most 16 at a regular visit and takes more
       through requests, idle slices are refilled only above a reserve of
       16, and recalls take what idle slices keep to a waiting slice. The
       split over busy slices still ignores how much each spent.
     - bench run ``credits`` (near credit held by a slice that spent it,
       bursts on links of 64 and 128 credits)
   * - L7
     - The blind time after a grant out of turn had no stated origin and no
       margin.
     - minor
     - The plan gives the request path edge by edge, and the ignored edges
       from one before the grant leaves to four after. A grant of zero also
       serves the request.
     - bench runs ``workload``, ``hot`` and ``random`` (the quota table's
       assertion that a refresh never passes 255)
   * - L8
     - A core reset alone in traffic leaves credits in flight.
     - minor
     - None needed. The network resets its credit state with the core, as
       the interface note says under *Resets*.
     - bench run ``reset_core``
   * - L9
     - "The whole pool is handed out" contradicts the cap on a grant.
     - minor
     - The plan states the cap on each grant to a demanding slice.
     - text only
   * - L10
     - The unit tables and the record of RTL changes after the freeze did
       not name the change.
     - minor
     - Both name it, with its reason.
     - text only
   * - K1
     - Slice 0 stalls on ``d`` while seven other slices stall on devices
       nearer the sweep whose recalls find nothing and are flagged again.
       Their recalls go first, ``d`` waits for its regular visit, and slice
       0 can spend after about 107 cycles, or 125 with a second round for a
       busy slice's credits. A slice that spends ``d`` once a window is busy
       at every recall and keeps up to 16 while slice 0 is dropped for
       *no link credit*.
     - serious
     - A busy slice now gives back at least one credit at every recall, so
       the slice that spends once a window no longer keeps credit from a
       waiting one. The wait of up to about 125 cycles with seven slices
       stalled at once is not changed, and the plan states it.
     - bench run ``credits``, case K (a slice spending every 10, 12 and 16
       cycles beside a waiting one). The long wait stays open, listed in
       the README, and no bench case stalls seven slices at once.
   * - K2
     - After a recall, short idle slices on a link of 144 to about 150
       credits get shares that round to zero, so they stay at 15 and
       ``POOL`` reads 21, not 16.
     - serious
     - The plan and the interface note state the settled rule from 248
       credits, and from 144 only after a core reset. The bench holds the
       settled pool to the rule from 248.
     - bench run ``credits`` (settled pool reads)
   * - K3
     - A hot expert moves to a replica on a link of 64 credits, where its
       slice keeps 6. Its request out of turn is spendable 8 cycles after
       the first pick, so the move costs 2 stall cycles, and 7 after a
       recall left the slice none.
     - serious
     - Idle credit goes only to the slices that use a device, and a device
       with one user keeps no pool reserve, so that slice keeps 16 of a
       link of 64. A device that several slices use still leaves each
       fewer than 16 below the links that the plan gives (144 credits for
       eight users), and the plan states the stall.
     - bench run ``credits``, case H (links of 64 credits, one user).
       Shared short links stay open, listed in the README
   * - K4
     - On a link of 24 credits every slice keeps 1. A second choice of the
       same expert one cycle after the first finds quota 0 and takes the
       dearer replica while the pool holds 16, against "its outcome follows
       from the tables alone".
     - serious
     - The same placement by users. A device that one slice uses rests in
       that slice, so both choices take the near replica on any link. The
       interface note says when a choice still takes the next candidate
       with credit: on a shared link on which a user keeps fewer than 16.
     - bench run ``credits``, case J (links of 16 to 128 credits, one
       user). Shared short links stay open, listed in the README
   * - K5
     - The top ignores a served slice's requests up to edge ``A + 4``, but
       the pick at ``A + 3`` still reads the old quota and can ask again, so
       a second grant of 16 follows at once.
     - minor
     - None. The quota stays below 256 (a slice holds only its link's
       credits), and the second grant only moves credit from the pool
       early.
     - bench runs ``hot`` and ``random`` (the quota table's assertion that
       a refresh never passes 255), model ``recall.m`` (fails on it)
   * - K6
     - A recall called by a pass-over notice finds no waiting slice and
       gives a busy slice up to 223 of the pool, so a third slice starting
       on the device finds the pool empty.
     - minor
     - None. The larger grant at a recall lets a burst on a link of 64
       credits live through its recall, and the third slice's own notice
       calls the next recall.
     - bench run ``credits`` (bursts on links of 64 and 128 credits)
   * - U1
     - Device 7 has 255 credits, and slices 0 and 1 use it and keep 16
       each. Slice 2 becomes a user, passes over the device and calls a
       recall. Every slice is idle there, gives back all and gets nothing,
       so the users hold nothing of the device until the next visit.
     - serious
     - A recall refills the idle users after the demanding slices, and the
       slice whose notice called the visit keeps its credit there and is
       served as demanding.
     - bench run ``contention`` (pooled credit after a passed-over
       replica), run ``credits``
   * - U2
     - A map row makes slice 2 a user of a device. Its credit is placed
       only at the device's next regular visit, up to 64 cycles later, and
       a swap can end before that.
     - serious
     - A map row that makes a slice a new user recalls the device.
     - bench run ``credits`` (case J after both resets with the map
       written again)
   * - U3
     - After a core reset the first visit of a device finds at most one
       returned credit, so its one user keeps 1 until the next visit, and
       a burst then stalls.
     - serious
     - None. The plan and the interface note state that the placement is
       complete about two windows after the network has returned its
       credits.
     - text only, the bench's cases start 400 to 600 cycles after a reset
   * - U4
     - Two slices use a link of 17 credits. Slice 0 keeps 15 and spends
       one every 12 cycles, so it is busy at every recall and gives back
       one each time. A burst of ten choices in slice 1 takes about 139
       cycles while slice 0 holds ten or more.
     - serious
     - None yet. The plan states the rate. Smaller grants to a slice that
       spends slowly brought the worst token from 55 to 21 cycles in a
       try that was not kept (``runs/link_credit_demand.rst``).
     - bench run ``shared``, case slow spender, misses (55 cycles on 17
       credits); run ``contention`` serves a waiting slice beside a busy
       one on 32 credits. Listed in ``signoff/pending``
   * - U5
     - Eight users keep 8 of a link of 80 credits. Two slices make their
       first picks in one cycle, and the top grants one request a cycle, so
       the second grant is spendable a cycle late and that slice takes a
       dearer replica. With seven requests ahead the wait is 15 cycles.
     - serious
     - None yet. The plan and the interface note promise the limits only
       where a user keeps 16, and give the links on which it does. A wait
       for the nearer device's credit mended the near replica but broke the
       sustained workload's latency in a try that was not kept
       (``runs/link_credit_demand.rst``).
     - bench run ``shared``, cases shared burst, shared hot and shared
       near, miss on links that every slice uses (17 cycles on 64 credits,
       1,260 choices in 1,302 cycles, 7 of 12 far on 24 credits). Listed
       in ``signoff/pending``
   * - U6
     - The plan's figures ``16 + 8n`` and ``(L - 16) / n`` are wrong for
       three, five, six and seven users, since shares round down, and a
       lone empty user keeps 17 until its next visit.
     - minor
     - The plan gives the links on which every user keeps 16, as computed
       by running the split rule until it settles.
     - text only
   * - U7
     - Both resets clear the users record while the map keeps its rows. A
       host that then writes one row naming a device makes that slice its
       only user, and a slice whose kept rows name it gets no placement.
     - minor
     - The interface note requires the host to write every map row that it
       uses again after both resets, as after power-up.
     - bench run ``credits`` (case J after both resets, with and without
       the map written again)
   * - F1
     - The strip grows by 11% (135 to 150 rows) for a top that grew by 17%
       in synthesized cells since the last strip whose detailed route
       converged, so its height per cell is 5% smaller than then. The plan
       gives no track count that shows the route will now converge.
     - serious
     - None in the plan. The first global route on the 40.5 um strip needs
       1 extra round against 5, with 6.6% less wire (``top_route_31.rst``).
       Whether its detailed route converges is the test.
     - ``top_route_31``, open, listed in the README
   * - F2
     - The 2:1 rule ``s = 2(w - h) + c/2`` assumes one channel width and
       one margin, and no longer gives the strip. The array leaves 0.108 um
       of the width unstated.
     - minor
     - The plan says that the die is derived with 12 um channels and then
       held while the row channel narrows, and gives the east margin of
       2.7 um.
     - text only
   * - F3
     - The clock figures of the plan come from ``top_route_3`` on the old
       floorplan, and the far row's clock buffers now have 13 free rows of
       the channel instead of 28.
     - minor
     - None yet. The figures are measured again on the first routed top of
       the new floorplan.
     - open, listed in the README
