Helvetios-TDU implementation plan
=================================

Helvetios-TDU is the token dispatch unit of the accelerator die. It takes one
token per cycle from the gating network, each with two expert choices, and
sends every choice to one replica of its expert. Among the replicas of an
expert it takes the cheapest device that still has room and whose link still
has credit. The two choices of a token are joined again and leave as one
dispatch word, in the order in which the tokens arrived. The block is built in
ASAP7 at 800 MHz with our own Yosys and OpenROAD scripts. It synthesizes to
about 185,000 cells and 16 register-file macros, in two levels: eight copies
of the hardened partition ``tdu_slice`` under the top ``tdu``. The size and
the reason it differs from the first estimate are given under *Size*.

This note is the specification of the block. What is seen at the ports and
registers is given in the *Helvetios-TDU interface* note. Where the two notes
overlap, the interface note is the one that a testbench is written from.

Names
-----

==============================  ==========================================
item                            name
==============================  ==========================================
top level                       ``tdu``
hardened partition              ``tdu_slice``, eight instances
core clock, 800 MHz             ``clk``
register port clock, 100 MHz    ``reg_clk``, asynchronous to ``clk``
resets, active low              ``rst_n`` (core), ``reg_rst_n`` (register port)
modes                           ``func``, ``shift`` (scan shift at 100 MHz)
sizing parameter                ``CANDIDATES``, replicas per expert, 4 to 8
==============================  ==========================================

Experts and slices
------------------

There are 512 experts, 64 in each of eight slices. Expert ``e`` is owned by
slice ``e[2:0] ^ e[5:3] ^ e[8:6]`` and stands in row ``e[8:3]`` of that
slice. The map from ``e`` to ``{slice, row}`` is a bijection, so every expert
has exactly one owner, and neighbouring expert IDs spread over all slices.

Every slice holds, for each of its 64 experts:

- a replica map row in each of two layers, with ``CANDIDATES`` entries of
  ``{valid, spare, device[5:0]}``,
- an occupancy row with the room left on each replica, 8 bits each,

and for each of the 64 destination devices a link cost (8 bits, a copy in
every slice) and a quota of link credits (8 bits, its own).

Pipeline
--------

A stage below is the work that ends at the named clock edge. Edge 0 is the
edge at which ``token_in_valid`` and ``token_in_ready`` are both high.

=====  ================  =====  ==============================================
edge   stage             where  work
=====  ================  =====  ==============================================
0      accept            top    token captured in the input skid buffer
1      intake            top    tag, layer stamp, slice hash, payload into the reorder buffer
2      request crossbar  top    choice on its slice lane, flopped in the strip
3      slice pins        slice  flopped at the slice's input pins
4      ingress           slice  FIFO with bypass, replica map read address taken by the macro
5      map and cost      slice  replica row arrives, link cost looked up for each candidate
6      rank              slice  precedence matrix, occupancy read address taken by the macro
7      pick              slice  occupancy row arrives, best candidate with room and quota, write-back
8      result            slice  flopped at the slice's output pins
9      result crossbar   top    flopped in the strip
10     reorder           top    result written into the token's entry
11     dispatch          top    dispatch output flop loaded, ``dispatch_valid`` high
=====  ================  =====  ==============================================

Latency is counted from the accept edge to the edge that loads the dispatch
output flop, so the uncontended figure is 11 cycles against the limit of 14.
A receiver that holds ``dispatch_ready`` high takes the word one edge later.
The three spare cycles belong to the design and are not used to pipeline the
wires to the far slices. Each wire between the strip and a slice gets exactly
one cycle in each direction.

Throughput is one token per cycle. The request crossbar has two lanes into
every slice, so a token whose two choices land in one slice is taken in one
cycle and queued there. A slice retires one operation per cycle, so such a
slice is the one case of contention. The reorder buffer has 32 entries. The
intake stalls only when the reorder buffer, a slice FIFO or a slice row buffer
is full.

Pick stage
----------

These are the only stalls and bypasses of the slice pipeline.

- The occupancy read for an operation is taken by the macro at the edge that
  starts its pick cycle. A write from the operation ahead lands at that same
  edge and the macro returns the old row, so the picker takes the row that the
  operation ahead wrote instead of the macro's row when the expert rows match.
  Two operations apart, the macro already holds the write.
- A candidate is eligible when it is valid, its room is above zero and the
  quota of its device is above zero. The pick reads the quota flops in its own
  cycle, so it sees the spend of the pick ahead and a refresh that landed at
  the same edge.
- Candidates are ordered by link cost, lowest first, and ties go to the lower
  candidate index. The first eligible candidate in that order is taken. Its
  room and the quota of its device drop by one at the end of the pick cycle.
- If no candidate is valid, the choice is dropped with status *no replica*.
  If some candidate is valid but none has room, it is dropped with status
  *no room*. Neither makes a write.
- If a candidate has room but none of those has quota, the slice stalls. The
  stalled choice keeps its occupancy row in a hold register and tries again
  every cycle. Every stage behind it holds, and the operation in the rank
  stage keeps its read address on the occupancy macro, so it reads again each
  cycle and takes the forward when the stall ends.
- A stall lasts at most ``STALL_LIMIT`` = 128 cycles. A choice still without
  quota then is dropped with status *no link credit*. The bound is needed
  because a credit spent by one choice returns only after its token is
  dispatched, and that token can wait in the reorder buffer behind the stalled
  choice. 128 cycles cover the stall notice, the recalls of the device, their
  grants and the transit both ways (see Link credits).
- Occupancy writes and replica map writes from table loads travel as
  operations in the slice's lane, in order with the choices. Both are made at
  the pick stage, with the row taken from the head of the slice's row buffer.
  An occupancy write is forwarded like a pick.

Link credits
------------

Each destination device ``d`` has a credit pool of 8 bits at the top, and each
slice holds a quota of 8 bits for ``d``. A set bit of ``credit_return`` adds
one credit to its pool. Pools are zero after a core reset, and the network
returns its initial credits through the same port. A pool that would pass 255
stays at 255 and sets the sticky error bit ``POOL_SATURATED``.

Credits are conserved. For each device, the pool, the quota in every slice,
the grants and reclaimed amounts in flight, the credits spent on choices not
yet dispatched, and the credits dispatched and not yet returned by the network
always add up to the credits that the network holds for that link. No credit
is granted twice.

Credits move between the pool and the slices in two ways. Visits reclaim what
slices do not need and share the pool out, and requests out of turn take
credit from the pool for a slice that runs low.

Idle credit is placed only where it can be spent. A slice *uses* device ``d``
when a replica map row written into it holds a valid candidate on ``d``
(index below ``CANDIDATES``). The top records this from every map beat that
it passes to a slice, in both layers. The record is cleared only while both
resets are asserted, because the map is kept through a core reset. After
both resets, as after power-up, the host must write every map row that it
uses again, because the record then holds only the rows written since. A row
that is written again leaves its old devices recorded, which only lets that
slice keep credit that it may not spend. A device that no slice is recorded
to use counts as used by every slice.

Visits
~~~~~~

The allocator sweeps the devices, one a cycle, so a window is 64 cycles when
no recall is inserted (below). A visit of device ``d`` sends two messages to
every slice, exactly 11 cycles apart at the top.

1. **Reclaim.** The top sends ``reclaim(d, hold)``, with ``hold`` set for
   each slice on its own. ``hold`` is 1 at a regular visit for a slice that
   uses ``d``, and for a slice whose stall notice on ``d`` called this visit
   (its *caller*, below). It is 0 for the other slices and at a recall. The slice takes
   its quota ``q`` after any spend at that edge and keeps ``keep`` of it:

   - ``keep`` = min(``q``, 16) if ``hold`` is 1,
   - ``keep`` = min(``q - 1``, 16) if ``hold`` is 0, ``q`` is 2 or more,
     and the slice spent a credit of ``d`` since its previous reclaim of
     ``d`` or spends one at this edge (the slice is *busy* on ``d``), and
     ``keep`` = ``q`` if such a busy slice holds one,
   - else ``keep`` = 0.

   So a slice that does not use ``d`` gives back all that it holds at every
   visit unless it is spending it, and a busy slice gives back at least one
   credit at every recall but never its last.

   It returns ``q - keep`` when ``q`` is above ``keep``, and answers with the
   returned amount and four flags: *busy*, *waiting* (its pick stage is
   stalled and the best candidate with room is on ``d``), *empty* (its quota
   of ``d`` is now zero) and *short* (it is now below 16).
2. **Grant.** When the answers have reached the pool, the top splits the pool
   ``p`` and sends ``refresh(d, grant)`` with a grant for each slice. The
   slice adds its grant to its quota, after any spend at that edge.

The split rule at the grant of ``d``:

- If some slice answered *waiting*, the demanding slices are those, and no
  other slice gets anything.
- Otherwise the demanding slices are those that answered *busy* and the
  visit's callers. Every other slice that uses ``d`` and answered *empty*
  gets one credit, in index order from a start that rotates by one at
  every visit, while the pool lasts. This holds at a recall too, which has
  taken back what idle slices kept.
- The rest ``r`` of the pool is split over the ``n`` demanding slices: each
  gets ``r >> ceil(log2 n)``, and the first of them from the rotating start
  also gets what is left over. A grant to a waiting slice, or to a busy one
  at a recall, is at most 223, so that a quota with its kept 16 and one
  grant out of turn never passes 255. A grant to a busy slice at a regular
  visit is at most 16, so that the pool keeps what a busy slice does not
  spend, and a busy slice takes more through requests.
- What the demanding slices leave above a reserve, ``r'``, goes to the
  ``m`` idle slices that use ``d`` and answered *short*:
  each gets ``r' >> ceil(log2 m)``, at most 16, on top of its one. The
  reserve is 16 when more than one slice uses ``d``, for the requests of
  the others, and 0 when one slice does.
- What is still left stays in the pool, where requests take it.

A recall is a visit inserted out of turn, which takes the credits that idle
slices keep, and what a slice kept as busy at the visit before, to a slice
that waits or passed over the device, and places the rest over the users
again. A stall notice from a slice sets the recall flag of its device (see
below), and so does a map row that makes a slice a user of the device. The
slice whose notice is the latest it sent, and names the visited device, is
the visit's caller, whether the visit is a recall or the regular visit that
serves as one. In a cycle whose last launch was a regular visit, the top
launches a recall of a flagged device instead of the next regular visit, and
the regular sweep waits for one cycle. The flagged device nearest at or
above the sweep position goes first. A recall skips a device with a visit in
flight between its reclaim and its grant, a device whose grant out of turn
leaves at the same edge as the reclaim would, and a device that the regular
sweep reaches within its next 14 visits. The regular visit of such a device
serves as its recall, with ``hold`` 0 and the recall's split. A launch of the
device clears its flag. A visit at which some slice waits and the pool gives
it nothing sets the flag again, because a busy slice may have kept the
credits that the waiting slice needs, and it is no longer busy at the next
visit unless it spends again.

Requests out of turn
~~~~~~~~~~~~~~~~~~~~

A slice sends a request with the device when a pick leaves it fewer than 15
credits of that device. It asks for the device of its best candidate with
room when a pick passed over that candidate for lack of quota, and in every
cycle of a stall. The top keeps the latest request of each slice and grants
one request a cycle, in round-robin order over the slices that it can
serve, with up to 16 credits from the pool of its device. The grant travels
as a refresh on the slice's own refresh port, in a cycle in which the visit
grants that slice nothing. It is not made while a visit holds that pool
between its read and its write, or when the device is one of the two that
the next regular reclaim can carry, and the request then waits. A grant of
zero, from an empty pool, also serves the request.

The request path, edge by edge, for a pick at edge ``P``: the request is in
the slice's pin flop at ``P + 1`` and in the strip at ``P + 2``. The top
chooses it at ``P + 3`` and loads its refresh flop ``A`` at ``P + 4``, taking
the credits from the pool at that edge. The grant is in the strip at
``A + 1``, in the slice's pin flop at ``A + 2`` and in the quota at ``A + 3``,
so the pick at ``A + 4 = P + 8`` can spend it. A request that reaches the
strip at ``A + 4`` or earlier can predate the grant, so the top ignores the
served slice's requests from ``A - 1`` to ``A + 4``. A slice then has at most
one grant out of turn in flight, and a request is made with at most 14
credits, so a quota stays below 256: 14 and 16 after a grant, or the kept 16,
one grant of at most 223 and 16 out of turn.

Stall notices
~~~~~~~~~~~~~

A slice reports a stall at once. In the first cycle of a stall, and after a
pick that passed over its best candidate with room for lack of quota, it
sends a notice with the device of that candidate, and the top sets the recall
flag of that device. A notice that arrives while a visit of the device is in
flight sets the flag for the next one. When nothing delays it, the recall's
reclaim leaves the top 7 cycles after the pick that stalls, and its grant can
be spent 15 cycles after that, so a lone waiting slice can spend the credits
that idle slices keep 22 cycles after its stall begins, and what another
slice kept as busy about 12 cycles after that. The delays add up when
several slices stall at once. A recall waits for a visit of its device in
flight (up to 12 cycles), and recalls of other flagged devices nearer the
sweep position go first, one every other cycle, while a device within 14
visits of the sweep waits for its regular visit, which then takes up to 28
cycles. With seven other slices stalled on devices whose recalls find
nothing, the wait reaches about 107 cycles, and about 125 with a second
round for a busy slice's credits, which is close to the stall limit of 128.
Every slice that holds two or more credits of the device gives back at
least one at a recall, and a recall that finds a slice waiting and gives it
nothing calls the next one, so a waiting choice is served while a slice
holds two or more credits of its device. The last credit of a busy slice
stays with it, because a recall that the slice called itself would
otherwise take the credit that its own request had just brought.

What follows
~~~~~~~~~~~~

- A slice spends what it keeps of a device while its first grant out of
  turn comes, 8 cycles after its first pick when no other request goes
  first, and up to 15 cycles when the other seven slices ask in the same
  cycle, since the top grants one request a cycle. Later grants keep it
  going while the pool has credit. A slice that keeps 16 credits of a
  device therefore covers a burst, a hot expert's move to that replica and
  the nearest replica for every choice.
- A device that one slice uses is kept by that slice, up to 16 credits
  after the first visit (17 until the next), and the pool holds the rest,
  so a link of 16 credits or fewer rests whole in the slice. A lone token,
  a burst, a hot expert through its replica moves and the nearest replica
  then hold on every link.
- A device that ``n`` slices use leaves each of them 16 once the link
  holds 48 credits for two users, 65 for three, 80 for four, 99 for five,
  114 for six, 129 for seven and 144 for eight. Shares round down, so on
  smaller links a user keeps ``k`` below 16 and the pool keeps 16 or a few
  more, or less than 16 on links of fewer than about ``16 + n`` credits,
  where every empty user still gets one. A burst then stalls, a hot
  expert's move costs stall cycles and a choice takes the next replica with
  credit once the slice has spent its ``k`` and its grant has not arrived,
  which happens when ``k`` is below 8, or below 15 when other slices ask in
  the same cycles. Its notice recalls what the other users keep. On such
  links the design misses the requirements' latency limit, hot-expert rate
  and nearest-replica rule, as bench run ``shared`` measures. The cause is
  the placement of a short link's credit over several slices before their
  demand is known.
- The placement is made by the visits. After a core reset, it is complete
  once the network has returned its credits and the sweep has visited each
  device twice since, about two windows. A map row that makes a slice a new
  user of a device recalls the device, which places its credit over the new
  users within about 30 cycles.
- When the network holds at least 248 credits of a device and every slice
  has been idle for three windows, every slice that uses the device keeps
  16 and ``POOL`` reads 16 less for each user than the network holds, 128
  less when every slice is a user.
- A busy slice keeps what it needs through requests, and the pool keeps the
  rest, so a slice that starts spending a device later finds credit in the
  pool although another slice spent the device before it.
- A slice with a hot expert takes one choice per cycle on a device whose
  pool has credit, since it holds 14 credits when it asks and a grant comes
  8 cycles later.
- A busy slice gives back one credit at a recall. When two slices share a
  short link and one spends it between every two recalls, the other gets
  about one credit for each recall that it calls, one every 22 to 25
  cycles in the bench, so a burst in it is slow although none of its
  choices is dropped. This misses the latency limit (case slow spender of
  run ``shared``).

After a core reset, ``credit_return`` is ignored until the pools leave reset.
Every set bit at the 16th rising edge of ``clk`` after ``rst_n`` rises, or
later, counts. Bits at the 15th edge and earlier are ignored.

Tables, layers and loads
------------------------

The table-load port carries a 64-bit row with a 12-bit address
``{table[1:0], slice[2:0], row[6:0]}`` under valid and ready. The tables are
the replica map (0), the occupancy (1), the link costs (2, broadcast to every
slice, eight costs a row) and the control table (3), which holds the swap
commands.

Loads enter at the intake in order with tokens. The intake stamps every
choice with the active layer. A replica-map row is written only into the
inactive layer. A beat for the active layer is discarded and sets the sticky
error bit ``MAP_ACTIVE_WRITE``, so it can never wait for a swap queued behind
it. A beat for the inactive layer does not wait: it travels in the slice's
lane behind every earlier choice of that slice, which has read its row by the
time the write is made at the pick stage. A choice behind the write reads the
map at ingress while the write is still on its way to the pick stage, so
swap-end waits until every slice's row buffer is empty, that is until every
earlier map and occupancy write has been made, before it flips the layer.

The occupancy has one layer, so a swap is a short barrier. Swap-begin stops
the intake from taking tokens. Occupancy rows for the new layer then follow
every old-layer choice through the slices in order. Swap-end flips the layer
and takes tokens again, so every new-layer choice sees the new rows. Occupancy
rows written outside a swap take effect for the choices that reach the pick
stage after them, which are those accepted after the row.

Link-cost rows are written into every slice's cost table from the broadcast
bus as they arrive. The order between a cost write and choices in flight is
free.

Every replica-map and occupancy row goes to its slice in two parts: the write
operation in the slice's lane and the 64-bit row in the slice's row buffer.
The row buffer has two entries, and the top keeps a credit counter for it
beside the counter for the lane FIFO. A row leaves the buffer when its write
is made at the pick stage, which returns its credit. So each row stays with
its operation however long a stall holds the operation back.

Slice interface
---------------

Every slice port is flopped next to its pin. The top side of every port is
flopped in the strip. A message sent from a strip flop at edge ``t`` is in the
slice's pin flop at edge ``t + 1``, and likewise back.

===========================  ===  ============================================
port                         dir  meaning
===========================  ===  ============================================
``clk``                      in   core clock
``rst_n``                    in   synchronous core reset from the top, active low
``scan_en``                  in   scan shift enable
``scan_in``                  in   the slice's scan chain input
``scan_out``                 out  the slice's scan chain output
``req_valid[1:0]``           in   one operation on each lane
``req_op[3:0]``              in   two bits a lane: 0 choice, 1 occupancy write, 2 map write
``req_tag[9:0]``             in   five bits a lane: reorder entry of the choice
``req_side[1:0]``            in   one bit a lane: 0 choice A, 1 choice B
``req_layer[1:0]``           in   one bit a lane: layer stamp, or the layer that a map write writes
``req_row[11:0]``            in   six bits a lane: expert row ``e[8:3]``
``req_credit``               out  one lane FIFO entry was freed
``row_push``                 in   ``row_data`` holds the row of this slice's next write operation
``row_credit``               out  one row buffer entry was freed
``cost_write``               in   ``row_data`` holds a link-cost row for every slice
``cost_row[2:0]``            in   costs of devices ``8 * cost_row`` to ``8 * cost_row + 7``
``row_data[63:0]``           in   shared by row pushes and cost writes
``reclaim_valid``            in   reclaim of ``reclaim_device``
``reclaim_device[5:0]``      in
``reclaim_hold``             in   idle slices keep 16 credits, low at a recall
``refresh_valid``            in   grant of ``refresh_device``, by the sweep or out of turn
``refresh_device[5:0]``      in
``refresh_grant[7:0]``       in   credits added to the quota
``reply_valid``              out  answer to a reclaim
``reply_amount[7:0]``        out  credits returned to the pool
``reply_busy``               out
``reply_waiting``            out
``reply_empty``              out
``reply_short``              out  keeps fewer than 16
``stall_valid``              out  first cycle of a stall, or a pick that passed over its best candidate with room
``request_valid``            out  asks for credit of ``request_device``
``request_device[5:0]``      out  device of the request, or of the best candidate with room in a stall
``rsp_valid``                out  result of one choice
``rsp_tag[4:0]``             out
``rsp_side``                 out
``rsp_device[5:0]``          out
``rsp_status[1:0]``          out  0 dispatched, 1 no room, 2 no replica, 3 no link credit
===========================  ===  ============================================

Lane 0 is written into the slice FIFO ahead of lane 1 in the same cycle. A
choice's lane operation and its row never share a cycle with another load,
because the intake merges one item a cycle.

Timing inside the slice, counted from the edge at which a message is in the
slice's input pin flop:

- a reclaim or a refresh is applied to the quota flops one edge later,
- the answer to a reclaim is in the output pin flops two edges later,
- a cost write lands in the cost flops one edge later.

Every slice operation retires in order, one a cycle at most. The lane FIFO has
eight entries and the top keeps a credit counter for each slice, so a slice
never receives an operation that it has no room for. The counter starts at 8
after reset, and at 2 for the row buffer.

Top units
---------

==================  ==========================================================
unit                job
==================  ==========================================================
``tdu_intake``      token and load skid buffers, tag allocation, layer stamp, slice hash, swap barrier, enable
``tdu_xbar_req``    two lanes to each slice, FIFO and row credit counters, the broadcast row bus
``tdu_link_alloc``  64 credit pools, the sweep and recalls, reclaim and grant, the recall flags, credit requests and grants out of turn, the ignore window after reset
``tdu_xbar_rsp``    eight result lanes into the reorder buffer
``tdu_reorder``     32-entry reorder buffer in flops, joins both choices, in-order dispatch with an output skid buffer
``tdu_regport``     request and acknowledge front end in ``reg_clk``
``tdu_csr``         handshake receiver and registers in ``clk``
==================  ==========================================================

Slice units
-----------

=======================  =====================================================
unit                     job
=======================  =====================================================
``tdu_slice_ingress``    lane FIFO of 8 entries with two write ports and bypass, row buffer of 2 entries
``tdu_replica_map``      wrapper and write control of the 128x64 replica map
``tdu_cost_table``       64 link costs of 8 bits in flops, one lookup for each candidate
``tdu_quota_table``      64 quotas of 8 bits in flops, spend, reclaim and refresh, credit requests
``tdu_rank``             pairwise cost comparison into a precedence matrix
``tdu_picker``           one-cycle pick with the forward and the hold register, stall limit, occupancy write-back
``tdu_occupancy``        wrapper of the 64x64 occupancy macro
=======================  =====================================================

Shared wrappers are ``tdu_regfile_128x64`` and ``tdu_regfile_64x64`` (the
macros), ``tdu_clock_gate`` (the ASAP7 ICG with ``scan_en`` on its test
enable), ``tdu_sync`` (two-flop synchronizer) and ``tdu_reset_sync``
(asynchronous assertion, synchronous release).

Memories
--------

Every slice holds two macros of the platform, so the block holds 16.

===========  ======================  ============  ================================================================
instance     macro                   words x bits  contents
===========  ======================  ============  ================================================================
replica map  ``fakeregfile_128x64``  128 x 64      row ``{layer, expert row}``, candidate ``i`` in bits ``8i+7:8i``
occupancy    ``fakeregfile_64x64``   64 x 64       row ``expert row``, room of candidate ``i`` in bits ``8i+7:8i``
===========  ======================  ============  ================================================================

Both are two-port, one read and one write, with both clocks on ``clk``. Read
data comes 218 ps after the read clock edge in the typical-only view, which
sign-off derates by 10% to 240 ps. Inputs need 50 ps of setup and 50 ps of
hold. A read and a write of one row at the same edge return the old row. A
read with the read enable low leaves the output unchanged. The shipped
simulation models do not have the ports of the LEF, so the testbench uses our
own models, and every figure that rests on these views is an estimate.

Clocks, resets and modes
------------------------

``clk`` has a period of 1.25 ns and ``reg_clk`` of 10 ns. Both have 38 ps of
setup and 8 ps of hold uncertainty, with 5% OCV. The register port is a
four-phase request and acknowledge. The request is synchronized into ``clk``,
the registers live in ``clk``, and the acknowledge is synchronized back. The
address, write data and read data cross as held data qualified by the
synchronized request or acknowledge. The ``reg_clk`` domain is only the front
end.

Each reset is synchronized in its own domain with asynchronous assertion and
synchronous release, and then drives synchronous resets, because no ASAP7 scan
flop has an asynchronous reset. The core reset reaches the slices through one
distribution flop in the strip and the slice's pin flop.

In ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is high. There
are nine chains. Chain ``k`` for ``k`` from 0 to 7 runs through slice ``k``
and part of the top's ``clk`` flops. Chain 8 holds the ``reg_clk`` flops. No
chain mixes clocks, and no chain ends on a synchronizer's first stage. The
reset synchronizers are not on any chain.

Clock trees
-----------

The slice's tree hangs both register files on the flops' tree at the flops'
mean arrival. On the final slice (run ``slice_final``) the flops see the
clock 253.3 to 339.8 ps after the slice's clock pin at the slow corner and
131.0 to 179.5 ps at the fast corner, a skew of 86.5 ps and 48.5 ps, with at
most 38.1 ps of slew at any clock pin. These are the flow's own figures
from the final database (``runs/reports/tdu_slice_final_summary.txt``).

The top's tree treats each slice as a sink that must see the clock early by
the clock tree path of its Liberty view, so the top's own flops are delayed
by a chain of buffers at the root to meet the slices' flops. After the
tree of ``top_route_3``, the top's 7,494 ``clk`` flops see the clock 649.0 to
788.6 ps after the port at the slow corner (mean 742.3 ps, skew 139.6 ps)
and 305.9 to 392.7 ps at the fast corner (skew 86.8 ps). Counting the
slices' own insertion delay, the flops of the furthest slice are 50.7 ps
ahead of the mean of the top's flops at the slow corner, and those of the
furthest at the fast corner 41.1 ps behind it. The 77 ``reg_clk`` flops see their clock at 102.0 ps with 5.1 ps
of skew. These are the flow's own figures after the tree
(``flow/top_clock.tcl``). The tree is long because the slices' trees are,
and it leaves the top's hold to buffers.

Size
----

The plan's first estimates were 24,000 cells a slice and 14,000 at the top.
``CANDIDATES`` scales the map and cost lookups, the rank matrix and the
picker. The first synthesis of the slice gives these counts:

==============  ===========  ===========
``CANDIDATES``  cells        area (um2)
==============  ===========  ===========
4               15,191       2,340
5               16,319       2,450
6               17,625       2,580
7               19,177       2,740
8               20,340       2,860
==============  ===========  ===========

Eight, the end of the range, comes nearest the estimate, so ``CANDIDATES``
is 8 and the slice's estimate is corrected to about 20,000 cells after
synthesis. The top synthesizes to 26,779 cells with the slices as black
boxes, of which about 3,800 are buffers, so its estimate is corrected to
about 27,000. Nothing is padded and no function is cut. The counts come
from ``flow/candidates_sweep.sh`` (``runs/candidates.txt``) and the top's
synthesis run ``tdu_synth_2``.

The planned size of the block is therefore about 185,000 cells after
synthesis, not the 206,000 of the first estimate (eight slices of 24,000
and a top of 14,000). The frozen RTL gives 19,773 cells a slice and 26,973
at the top, 185,157 in all. The slice stays about 4,200 cells under its
estimate even at the end of the range of ``CANDIDATES``, the parameter that
moves its size most, so the estimate was high for the slice as specified.
The top is about 13,000 cells over its estimate. The reorder buffer alone
holds 32 entries of 128 bits, 4,096 flops before its read multiplexer.
Placement, the clock trees and
the repairs add about 7% to each level (``slice_final_2``: 20,323 cells a
slice; ``top_route_8``: 35,192 at the top).

Floorplan
---------

A slice is 85.104 x 69.93 um, with a core of 82.944 x 67.77 um inside four
rows of margin, so that standard cells (taps included, fill left out) and
both macros fill 54% of the core on the final layout. The first placed
slice at 89 x 82 um filled 44% and a slice at 84.672 x 77.76 um routed at
50.3%, so the core was scaled by the square root of the ratio and rounded
to the placement grid, which gave 82.512 x 75.6 um at the freeze. The top's
first detailed route on that slice did not converge (``top_route_3``: a
19.98 um strip held the top's logic at 69% of its rows before the tree, and
80,548 violations were left after the first pass), so the slice was made
11.934 um wider than tall at the same area (6,227.1 against 6,237.9 um2),
which widens the strip to 29.97 um with the outline still 2:1. On that
strip no setting of the global route's capacity margin gave a route that
the detailed router could follow (``top_route_16``): the strip's horizontal
tracks were too few for the nets that run along it. The slice was then made
as short as its two stacked register files allow, 69.93 um, which widens
the strip to 36.45 um at the same outline and fills the slice's core to
54%. When the link allocator grew by 4,610 cells, the detailed route of that
strip stopped converging again (``top_route_30``), and the channel between
the rows was narrowed from 11.88 to 7.83 um, which widens the strip to
40.5 um.

- The slice's signal pins are on the south edge on M5. Both macros sit
  flush with the east edge near the south, with their pins facing the logic
  and room for hold buffers on that side. The pick stage sits between the
  occupancy pins and the result pins.
- The top is exactly 2:1 with the long side south. Slices stand in two rows
  of four, with channels of 11.664 um between the columns and 7.83 um
  between the rows. A strip along the south edge holds
  the top units under the columns that they serve, with the reorder buffer
  at the middle under the token and dispatch pins. The register port sits at
  the west end.
- The reorder buffer is laid out as a datapath. The pin plan interleaves
  ``token_in_data[b]`` and ``dispatch_data[b]``, in two halves on either
  side of the handshakes, resets and clock, and bit b of every entry stands
  in one column over its two pins, one row an entry, with the intake's two
  token registers over the same columns and each entry's payload gate in
  the row above it. The columns are 1.76 um apart, so a scan flop of
  1.35 um fills three quarters of its row. The placer fills the free rows
  with the read multiplexer, the clock tree and the rest of the strip.
- With slices ``w`` by ``h``, a strip ``s``, channels ``c`` and a margin
  ``m`` on the other three sides, the width is ``4w + 3c + 2m`` and the
  height ``s + 2h + c + m``. The outline is 2:1 when ``s = 2(w - h) + c/2``,
  so slices 15.174 um wider than tall give a strip of 36.348 um with 12 um
  channels. The floorplan script derives the outline from the slice's
  abstract and rounds every length to the rows and sites. It gives a die of
  380.7 x 190.35 um and margins of 2.592 um west, 2.7 um east and 2.16 um
  north, since the array stands on a grid of 8 sites.
- With the die held at that outline, the channel between the rows is then
  narrowed from 11.88 to 7.83 um (an 8 um target rounded to the rows),
  which widens the strip by 4.05 um to 40.5 um, 150 rows. The halos of
  2 um leave 13 rows of the channel free, about 4,900 um of row for the far
  row's clock buffers and repeaters. At 36.45 um the strip's
  horizontal tracks ran full under the reorder buffer once the link
  allocator grew, and the detailed route did not converge. The channel
  between the rows still holds the far row's repeaters and clock buffers
  beside the slices' halos of 2 um.
- The far row's nets run on M7 straight across the near row. The global
  router counts M7 over a slice as blocked, since the slice's abstract
  obstructs M6 over its whole area, so every global route of the top
  stands the slices on a copy of their abstract without that obstruction,
  with a block obstruction on M6 in its place. M7 over the slices also
  carries the power straps that reach the slices' M6 pins, nine tracks in
  ten left free.
- Layers are M1 to M6 in a slice and M1 to M7 at the top. M8 and M9 carry
  only power.

Power
-----

The slice grid has M1 and M2 rails and M5 and M6 straps, with its pins on M6.
The top adds M7 straps to reach the slices' M6 pins, and M8 and M9 over the
whole die, with its pins on M9. Static IR drop is at most 2.5% on each rail,
shared as 1.0% inside a slice and 1.5% at the top. Each occupancy macro draws
2 mW and each replica map 1 mW.

RTL freeze
----------

The RTL is frozen at commit ``2c51b56``, the last change that a report
called for (the quota table's decoded held devices, from the setup miss of
``slice_route_1``). After the freeze an RTL change needs a reason from a
report, a review or a failing test. At the freeze the slice is 82.512 x
75.6 um (6,237.9 um2 of die, 5,901.1 um2 of core), sized for 53% and filled
to 51.4% once routed, and the top is 370.44 x 185.22 um, exactly 2:1 with
the long side south, derived from the slice's abstract as *Floorplan*
describes.

Changes after the freeze, each with its reason:

- Slice outline (no RTL change): 85.104 x 73.17 um (6,227.1 um2 of die,
  5,889.9 um2 of core), filled to 51.4% once routed (``slice_final_2``), and a
  top of 380.7 x 190.35 um, still exactly 2:1. Reason: the top's detailed
  route on a 19.98 um strip did not converge (``top_route_3``, see
  *Floorplan*).
- Slice outline again (no RTL change): 85.104 x 69.93 um (5,951.3 um2 of
  die, 5,621.1 um2 of core), filled to 53.9% once routed, with the top's
  outline unchanged and its strip 36.45 um. Reason: the top's route on the
  29.97 um strip did not converge (``top_route_16``, see *Floorplan*).
- ``tdu_slice_ingress`` and ``tdu_quota_table``: their simulation assertions
  start only once a reset has reached the slice. Reason: the top's gate-level
  simulation in sign-off failed at 1 ns, when the slice's flops still held
  their random start values before the top's reset pipeline delivered the
  reset. The assertions stand outside synthesis, but the edit still changed
  the slice's synthesized netlist (19,655 to 19,773 cells), so it went in
  with the new outline.
- ``tdu``: each slice's ``req_side`` takes the lanes' constant side
  directly, without the register that held it. Reason: sign-off's ``rtl``
  check on ``top_route_8`` found ``strip_req_side[1]`` of every slice only
  in the RTL, since synthesis had replaced it by its constant input, so the
  slice pin ``req_side[1]`` differed from the RTL's register, which starts
  at 0. With the change, the same check on the same netlist lists no
  ``req_side`` pin and four undecided registers instead of six, and the
  bench, coverage and mutants pass as before.
- ``tdu_quota_table``, ``tdu_picker``, ``tdu_slice``, ``tdu_link_alloc`` and
  ``tdu``: a slice keeps 16 credits of every device and asks for more out of
  turn, with the new slice pins ``reply_short``, ``request_valid`` and
  ``request_device`` (*Link credits*). Reason: failing bench cases. With one
  credit kept by an idle slice and more only at the next visit of the sweep,
  a second token on one device four cycles after the first took 29 to 39
  cycles to dispatch, took a dearer replica although the pool held 247
  credits, and a hot expert moving between replicas made 341 choices in 420
  cycles.
- ``tdu_intake`` and ``tdu_reorder``: ``token_in_ready``, ``load_ready`` and
  ``dispatch_valid`` are ANDed with the synchronized core reset. Reason: a
  failing bench case. The flops that drive them are cleared only at the first
  edge after ``rst_n`` falls, so that edge took a token and a load beat that
  the reset then lost.
- ``tdu_link_alloc`` and ``tdu_csr``: stall notices call recall visits out
  of turn, a busy slice gets at most 16 at a regular visit, idle slices are
  refilled only above a reserve of 16 in the pool, and a POOL read takes the
  pool flop at once (*Link credits*, *Registers* in the interface note).
  Reason: failing bench cases. A slice that spent a device before kept up to
  223 of its credits while another slice took the far replica, a burst on a
  link of 64 or 128 credits waited for the visit of its device while idle
  slices kept the credits, and a choice was dropped for no link credit while
  a slice that had spent one credit kept three. The slices are unchanged.
- Top floorplan (no RTL change): the channel between the slice rows is
  narrowed from 11.88 to 7.83 um, and the strip widened from 36.45 to
  40.5 um, at the same outline. Reason: the detailed route of the top with
  the grown link allocator left 554 violations in the strip after seven
  passes (``top_route_30``).
- ``tdu_link_users`` (new), ``tdu_link_alloc``, ``tdu_quota_table`` and
  ``tdu``: idle credit of a device is placed only in the slices whose
  replica map uses it, a regular visit sets ``hold`` for each slice on its
  own, a device with one user keeps no pool reserve, and a busy slice gives
  back at least one credit at a recall (*Link credits*). Reason: failing
  bench cases. On links of 24 to 79 credits every idle slice kept fewer
  than 8, so a choice took the dearer replica while the pool held 16, a
  hot expert stalled 2 cycles at each move, and a burst after a core reset
  missed the latency limit at 25 of 64 starts. A slice that spent a device
  between every two recalls kept its credits while a choice in another
  slice was dropped for *no link credit*.
