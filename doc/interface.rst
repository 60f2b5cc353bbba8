Helvetios-TDU interface
=======================

This note gives what is seen at the ports and registers of ``tdu``, fully
enough to verify the block from. The design behind it is in the
*Helvetios-TDU implementation plan*.

Ports
-----

All data ports are on the south edge, except the register port on the west
edge. Every input lands in a flop and every output leaves a flop. The
exceptions are ``token_in_ready``, ``load_ready`` and ``dispatch_valid``,
which leave their flop through an AND gate with the synchronized core reset.
All ports but the register port and ``reg_clk`` are timed on ``clk``. Both clocks run
without stopping.

=========================  ===  =====  ============================================
port                       dir  width  meaning
=========================  ===  =====  ============================================
``clk``                    in   1      core clock, 800 MHz
``rst_n``                  in   1      core reset, active low, asserted asynchronously
``token_in_valid``         in   1      a token is offered
``token_in_ready``         out  1      the block takes a token at this edge
``token_in_data``          in   128    token word
``dispatch_valid``         out  1      a dispatch word is offered
``dispatch_ready``         in   1      the network takes it at this edge
``dispatch_data``          out  128    dispatch word
``credit_return``          in   64     one credit returned for each set bit's device
``load_valid``             in   1      a table-load beat is offered
``load_ready``             out  1      the block takes the beat at this edge
``load_addr``              in   12     ``{table[1:0], slice[2:0], row[6:0]}``
``load_data``              in   64     table row
``reg_clk``                in   1      register port clock, 100 MHz
``reg_rst_n``              in   1      register port reset, active low, asserted asynchronously
``reg_req``                in   1      four-phase request
``reg_write``              in   1      1 write, 0 read
``reg_addr``               in   16     byte address
``reg_wdata``              in   32     write data
``reg_ack``                out  1      four-phase acknowledge
``reg_rdata``              out  32     read data, valid while ``reg_ack`` is high
``scan_en``                in   1      scan shift enable, 0 in functional mode
``scan_in``                in   9      scan chain inputs
``scan_out``               out  9      scan chain outputs
=========================  ===  =====  ============================================

A transfer on a valid and ready port happens at each rising edge of ``clk``
at which both are high. The sender of a token or a load beat may lower its
valid, or change its word, before the transfer. ``token_in_ready`` and
``load_ready`` do not depend on the valid inputs in the same cycle. Once ``dispatch_valid`` is high, the word
is held until it is taken.

Token and dispatch words
------------------------

=============  ==========  ========================================
bits           field       meaning
=============  ==========  ========================================
``[15:0]``     token ID    returned unchanged
``[24:16]``    expert A    first choice, 0 to 511
``[33:25]``    expert B    second choice, 0 to 511
``[49:34]``    weight A    returned unchanged
``[65:50]``    weight B    returned unchanged
``[111:66]``   handle      returned unchanged
``[127:112]``  reserved    ignored in the token word
=============  ==========  ========================================

The dispatch word returns bits ``[111:0]`` of the token and adds the outcome
of each choice:

=============  ==========================================
bits           field
=============  ==========================================
``[117:112]``  device A
``[119:118]``  status A
``[125:120]``  device B
``[127:126]``  status B
=============  ==========================================

======  ===============  =====================================================
status  name             meaning
======  ===============  =====================================================
0       dispatched       sent to ``device``; the device's room and credit are spent
1       no room          some replica is valid, none has room left
2       no replica       no replica of the expert is valid
3       no link credit   a replica has room, but no credit came within the stall limit
======  ===============  =====================================================

The device field is 0 for every status but *dispatched*. The two choices of a
token are handled independently, and may name the same expert. Dispatch words
leave in the order in which the tokens were taken.

Choosing a replica
------------------

Expert ``e`` belongs to slice ``e[2:0] ^ e[5:3] ^ e[8:6]``, row ``e[8:3]``.
Its replica map row in the active layer has ``CANDIDATES`` entries
(candidate ``i`` in bits ``8i+7:8i``: bit 7 valid, bit 6 spare and ignored,
bits 5 to 0 device). Its occupancy row holds the room of candidate ``i`` in
bits ``8i+7:8i``. Entries at and above ``CANDIDATES`` are ignored.

Candidates are ordered by the link cost of their device, lowest first, with
ties to the lower index. A candidate is eligible when it is valid, its room is
above zero and its slice holds a credit of its device. The first eligible
candidate in that order is taken, its room drops by one and one credit of its
device is spent. Choices of one slice are handled one at a time in the order
in which their tokens were taken, choice A before choice B, so each sees the
room that the one before it left.

Each slice holds credit of the devices that its replica map uses and asks
the top for more as soon as it runs low. A slice uses a device when a map
row written into it, in either layer, names the device in a valid candidate.
The top keeps this record through a core reset, as the map is kept, and
clears it only while both resets are asserted. After both resets the host
must write every map row that it uses again, as after power-up, because the
record then holds only the rows written since. An idle slice keeps up to 16
credits of each device that it uses. A device that one slice uses rests in
that slice up to 16 credits and in the pool beyond, and a device that no
slice has been recorded to use is shared by every slice. A choice goes to
the first candidate with room in that order, with no delay, while its slice
keeps 8 or more credits of that device or the pool holds enough for its
requests, and its outcome then follows from the tables. Every slice that uses
a device keeps 16 of it once the network holds 144 credits of it, and fewer
suffice for fewer users (48 for two, 80 for four). On a smaller link shared
by several slices, a slice that has spent what it kept takes the next
candidate with room and credit until a grant reaches it, 8 cycles after its
first pick, or up to 15 when other slices ask at the same time. When a slice lacks credit of a device, it waits and tries
again every cycle, and the top recalls what other slices hold of that device
without spending it. When the credit of a device is short in the whole
block, the slice waits for up to 128 cycles and then gives status *no link
credit*. How credits are shared out is in the *Link credits* section of the
implementation plan. It guarantees that credits are conserved, that a slice
with a hot expert takes one choice per cycle, and that a lone token or a
burst on one device after an idle window meets the latency limit, on every
link of a device that one slice uses, and on a shared link once every user
keeps 16. These hold once the placement is complete, about two windows after
the network has returned its credits. When the network holds at least 248 credits of a device
and every slice has been idle for three windows, every slice that uses the
device keeps 16 of them and ``POOL`` of that device reads 16 less for each
such slice than the network holds.

Link credits
------------

A set bit of ``credit_return`` returns one credit of its device, at each edge
at which it is high. The network starts with no credit in the block and
returns its initial credits through the same port after a core reset. A
dispatched choice spends one credit of its device. The network must never
return more credits of a device than it holds, and holds at most 255 for each
device. A pool that would pass 255 stays at 255 and sets ``POOL_SATURATED``.

After a core reset, ``credit_return`` is ignored until the 16th rising edge of
``clk`` after ``rst_n`` rises. Bits at that edge and later count, bits at the
15th edge and earlier are ignored.

Table loads
-----------

A beat writes one 64-bit row, addressed by ``{table[1:0], slice[2:0],
row[6:0]}``.

=====  ============  ==========================================================
table  name          row and data
=====  ============  ==========================================================
0      replica map   ``row`` is ``{layer, expert row[5:0]}``; the row of candidates
1      occupancy     ``row[5:0]`` is the expert row, ``row[6]`` ignored; eight rooms
2      link costs    ``row[2:0]`` is the device group, ``slice`` and ``row[6:3]`` ignored; byte ``i`` is the cost of device ``8 * row + i``, written into every slice
3      control       row 0 swap-begin, row 1 swap-end, other rows ignored; ``slice`` and data ignored
=====  ============  ==========================================================

Loads are ordered with tokens by the edge at which they are taken. A beat and
a token taken at the same edge are ordered beat first.

- A replica-map beat for the active layer is discarded and sets
  ``MAP_ACTIVE_WRITE``. A beat for the inactive layer is written, and every
  token taken after a swap-end that activates that layer uses it.
- An occupancy beat takes effect for every choice of a token taken after it,
  and for no choice of a token taken before it.
- A choice that is not yet picked when a link-cost beat is taken, and whose
  token is taken fewer than 32 cycles after the beat, may be ranked by the old
  or the new costs. This covers the choices of earlier tokens that wait behind
  a credit stall, because costs are looked up late in the slice pipeline.
  Choices picked before the beat is taken use the old costs, and tokens taken
  32 or more cycles after it use the new costs.
- Swap-begin stops token intake (``token_in_ready`` low) after it is taken.
  Swap-end waits until every earlier map and occupancy beat has been
  written, then flips the active layer and opens token intake again. A token taken
  at the same edge as swap-begin is ordered after it, so it waits and uses the
  new layer. Tokens taken before swap-begin use the old layer, and every
  occupancy beat taken between swap-begin and swap-end takes effect after
  their choices.
- Swap-end without swap-begin flips the layer. A second swap-begin has no
  further effect.

The layer is 0 after a core reset. Memory contents are kept through a core
reset, and the link costs are cleared to 0.

Where requests meet
-------------------

==========================================  ==============================================================
requests                                    outcome
==========================================  ==============================================================
replica-map write and a read of one row     never meet: writes go only to the inactive layer, reads only to the active one
occupancy write and a pick of one expert    ordered as their beat and token were taken; the pick sees the row written before it, and its own decrement is lost if the write comes after it
two picks of one expert                     in order, each sees the room the one before it left (choice A before choice B of one token)
grant and spend of one device in a slice    both apply at the same edge, so the quota moves by the grant minus the spend
reclaim and spend of one device in a slice  the spend comes first, and the reclaim returns what is above the kept amount after it
link-cost write and lookups                 old or new costs for a choice not yet picked when the beat is taken, unless its token is taken 32 or more cycles after it, as above
swap and loads                              in the order taken; a map beat for the layer that a swap-end activates is written if taken before the swap-end, even while the swap-end waits, and discarded as an active-layer write if taken after it
token and load beat at the same edge        beat first
register access and a core reset            completes with the value from before the reset, or waits and completes after it
register access and a register-port reset   may or may not be made, a write whole or not at all
write of ERROR and a new error at one edge  the bit stays set
==========================================  ==============================================================

Registers
---------

The register port is a four-phase handshake on ``reg_clk``. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and
holds them until ``reg_ack`` is high. The block raises ``reg_ack`` when the
access is done, with ``reg_rdata`` valid for a read. The host then drops
``reg_req``, and the block drops ``reg_ack`` at most 5 edges of ``reg_clk``
after the first edge that samples ``reg_req`` low. The host must not raise
``reg_req`` again before ``reg_ack`` is low. Addresses are byte addresses of
32-bit registers. An address with bits 1:0 nonzero is unmapped. An access to
an unmapped address is acknowledged, a read returns 0 and a write has no
effect.

The access time is bounded. Every access takes at most 5 rising edges of
``reg_clk``, counted from the first edge that samples ``reg_req`` high to the
edge that raises ``reg_ack``. Edge 1 registers ``reg_req`` and edge 2 raises
the request towards ``clk``. The ``clk`` side takes four of its edges to
synchronize the request, start and acknowledge, so the acknowledge rises at
most 5 ns after edge 2. Edges 3 and 4 synchronize it and edge 5 raises
``reg_ack``. The acknowledge rises at least 5 ns before the edge that must
sample it, which covers a ``clk``-side synchronizer that settles a cycle late.

The bound holds outside resets. An access that meets a core reset may wait
for its end (see Resets), and completes within the bound counted
from the first edge of ``reg_clk`` after ``rst_n`` rises. After ``reg_rst_n``
rises, the front end takes ``reg_req`` from the second edge of ``reg_clk`` on.

==========  ============  ======  ==========================================
address     name          access  contents
==========  ============  ======  ==========================================
``0x0000``  ID            RO      ``0x7D01_00NN``, ``NN`` is ``CANDIDATES``
``0x0004``  CONTROL       RW      bit 0 ``ENABLE``: tokens are taken only while set
``0x0008``  STATUS        RO      bit 0 active layer, bit 1 swap in progress, bit 2 token intake open
``0x000C``  ERROR         W1C     bit 0 ``MAP_ACTIVE_WRITE``, bit 1 ``POOL_SATURATED``
``0x0010``  TOKENS        RO      tokens dispatched, modulo 2^32
``0x0014``  DROP_ROOM     RO      choices with status *no room*
``0x0018``  DROP_REPLICA  RO      choices with status *no replica*
``0x001C``  DROP_CREDIT   RO      choices with status *no link credit*
``0x0100``  POOL[0..63]   RO      ``0x0100 + 4d``: credit pool of device ``d``, bits 7 to 0
==========  ============  ======  ==========================================

Every register is 0 after a core reset, except ID. Bits not listed read 0.
TOKENS and the DROP counts include only the dispatch words that the network
has taken (``dispatch_valid`` and ``dispatch_ready`` high), not words loaded
into the output flop. Token intake is open when ``ENABLE`` is set and no swap
is in progress. Swap in progress is set when the intake reaches swap-begin,
after the items taken before it, and cleared when swap-end flips the layer.
``ERROR`` bits are sticky and clear when written with 1. A bit that is set and
cleared at the same edge stays set. A count or pool read is a snapshot at the
edge at which the read is made. A dispatch word taken at an edge is in the
counts two edges later. A write to CONTROL takes effect for tokens
offered from the next cycle on; whether a token offered while the write lands
is taken is free.

Resets
------

Both resets are asserted asynchronously and released synchronously inside
the block.

================  ===============================  ==============================================
reset             minimum length                   clears
================  ===============================  ==============================================
``rst_n``         8 rising edges of ``clk``         every pipeline, the reorder buffer, pools, quotas, link costs, registers, layer
``reg_rst_n``     4 rising edges of ``reg_clk``     the register front end and its handshake
================  ===============================  ==============================================

A core reset alone:

- drops ``token_in_ready``, ``load_ready`` and ``dispatch_valid`` as soon as
  ``rst_n`` falls, through the asynchronous clear of the reset synchronizer,
  so no transfer is made at any edge while ``rst_n`` is low, the first one
  included. They stay low until the intake is out of reset, at most 4 edges
  after ``rst_n`` rises,
- loses every token and beat in flight, and every credit in the block; the
  network resets its credit state with the core and ignores words lost this
  way,
- clears ``ENABLE``, so tokens are not taken until the host has reloaded the
  occupancy and set ``ENABLE`` again; loads are taken as soon as
  ``load_ready`` is high,
- keeps the replica map and occupancy contents,
- lets a register access that meets it either complete with the value from
  before the reset, or wait without acknowledge and complete after the reset
  with the value from after it. The reset clears neither the handshake nor the
  read data, so a read made before the reset returns that value even when
  ``reg_ack`` rises after the reset. A write that meets a core reset is
  either made before the reset, and then cleared by it, or made after it.

A register-port reset alone clears the front end and the handshake in both
domains. It holds ``reg_ack`` low. An access cut by it may or may not have
been made, and a write is made whole or not at all. The core keeps running,
and the first access after the reset completes normally.

Both resets together, from any state, leave the block as after power-up with
the memory contents kept.

Scan
----

In ``shift`` mode ``scan_en`` is high and both clocks run at 100 MHz. Chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 hold ``clk``
flops, chain ``k`` the flops of slice ``k`` and part of the top's. Chain 8
holds the ``reg_clk`` flops. ``scan_en`` is 0 in functional mode, and
``scan_in`` is then ignored. The RTL ties ``scan_out`` low; the chains are
stitched during layout.
