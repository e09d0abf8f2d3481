Foglia-SPP specification
========================

Foglia-SPP is the per-queue-pair transport processor of one port of a
dual-port 400G RDMA NIC. It takes one transport event a cycle at 800 MHz
(1 GHz in the faster speed grade), keeps the protocol state of 1,024 queue
pairs, checks each event against that state, looks up the memory key that
the event names, and emits one result record a cycle. It is built in ASAP7
as a top level ``foglia_spp`` that holds four copies ``u_slice_0`` to
``u_slice_3`` of one hardened slice ``spp_slice``. The slice index is
QPN[1:0], so each slice owns 256 pairs.

What is seen at the pins (beats, records, registers, processing rules,
ordering and resets) is specified in *Foglia-SPP interface*, and the slice
boundary in *Slice partition ports*.

A typical event takes this path. A ``RECV`` beat for QPN 0x000013 enters at
the west pins and is registered by the dispatcher. QPN[1:0] = 3 sends it to
slice 3, where the in-flight match finds no lock on row 0x04, so the event is
accepted and the four context banks are read at row 0x04. Two cycles later
the PSN is checked, the next cycle computes the new state and sends a key
lookup to the spine, and the context is written back two cycles after that.
The key entry reaches the slice at A+8, joins the record in the completion
buffer, and the record leaves through the egress merge at the east pins.

Speed grades
------------

The block comes in two speed grades. The 800 MHz grade (``clk`` 1.25 ns) is
Release 1.4. The 1.0 GHz grade (``clk`` 1.0 ns) is Release 1.5, which is
Release 1.4's function laid out again at the shorter period on the same slice
outline, die, bump array and floorplan, with new masks on every layer.
Figures elsewhere in this document are those of the 800 MHz grade unless
they name the 1.0 GHz grade.

The two grades have the same behaviour in core-clock cycles. Every latency,
every ordering and every record at the pins is the same cycle for cycle,
with the lock held six cycles, a lookup returning in five and the match and
stall settling in one. An RTL change made for speed is taken only when the
equivalence checker proves it equal to Release 1.4's RTL, or else it is
listed in this section as a difference between the grades. The testbench
alone cannot show it, because it checks latency only where the path is free,
and a record held behind a busy slice could leave a cycle late unnoticed.

The timestamp's age spans the timer clock too, so it has a bound of its own
in each grade (*Foglia-SPP interface*, section "Timestamp"). It is 69.6 ns
at 1.0 ns, or 73.6 ns through a ``TIMESTAMP`` read, against 72.6 ns and
77.6 ns at 1.25 ns. Both grades read the same ``ID``, and the NIC's own device
identification tells them apart.

.. list-table:: Targets of the 1.0 GHz grade
   :header-rows: 1
   :widths: 3 3 2 5

   * - Target
     - 1.0 GHz grade
     - 800 MHz grade
     - Reason
   * - core clock
     - 1.0 ns at SS (0.63 V, 100 C) with 5% OCV, in func and capture
     - 1.25 ns
     - the grade's speed, judged at the corner and derate of the 800 MHz
       grade so that the two are comparable
   * - hold
     - at FF and SS
     - same
     - hold does not depend on the period
   * - uncertainty
     - 37 ps setup, 8 ps hold
     - same
     - jitter and the tree's own uncertainty do not shrink with the period
   * - scan shift
     - 10 ns
     - same
     - the shift rate is set by the tester and the scan wiring
   * - timer clock
     - 6.4 ns, asynchronous, crossed at the top
     - same
     - the NIC's timer reference is 156.25 MHz in both grades
   * - port budgets outside
     - ingress 560 ps, egress 625 ps, both directions
     - same
     - the header parser's own delay and the wire across the die to the DMA
       scheduler do not shrink with this block's clock, so the block keeps
       1,000 - 560 - 37 = 403 ps and 1,000 - 625 - 37 = 338 ps
   * - slice ports outside
     - 713 ps
     - 963 ps
     - the slice keeps 250 ps of each registered port path, as at 1.25 ns,
       so the top gets 1,000 - 37 - 250 = 713 ps
   * - latency and throughput
     - lock 6, lookup 5, match and stall 1 cycle, and 1,000 events per
       1,000 cycles, 500 into one slice (1.0 G events/s)
     - same in cycles (800 M events/s)
     - the grade changes speed and nothing else, judged by the testbench run
       at 1.0 ns
   * - SLVT share
     - at most 32% of each level's cells, spares counted apart, LVT
       unrestricted
     - same
     - the leakage allowance stays, and the spares are there for later
       fixes, not for speed, so they would only dilute the share
   * - static IR drop
     - at most 3% per rail at 1.25 times peak power at 1.0 GHz, slice and top
       combined, with SRAM power scaled with the clock (1.875 mW per 256x64,
       3.25 mW per 256x128)
     - at 800 MHz, 1.5 and 2.6 mW
     - power rises with the clock while the grid and bumps stay the same
   * - outline
     - slice 139.536 x 88.02 um, die 302.928 x 270.54 um, channels at most
       12 um, a third of M6 reserved, layers and bumps unchanged
     - same
     - the grade reuses the floorplan, the bump array and the block's place
       in the NIC
   * - clock skew
     - under the own bound of 30 ps
     - same
     - skew takes a larger share of the shorter period
   * - spare cells
     - at least 2% of placed cells, a complete cluster within 25 um of every
       cell
     - same
     - a later fix must be possible in metal on the new masks too
   * - capacitance margin
     - at both levels, the top included
     - slice only
     - the 800 MHz top had none: ``out_tready``'s port buffer lost 37 ps under
       the coupling bound
   * - coupling
     - setup and hold with the coupling bound at each level and flat,
       reported, with a negative slack listed as a miss with its paths and
       cause
     - same
     - a coupling penalty is a larger share of the shorter period
   * - own checks
     - every own check of Release 1.4 (scan shift through every chain, the
       reset X-check, flat timing in every mode at SS and FF, latency, SLVT,
       M6 bands, channels, over-block slew, hold cells, spare cells, views),
       listed in `Verification`_
     - same
     - the grade must pass what the 800 MHz part passed

Top level
---------

The top contains the dispatcher, the register block, the key table with its
crossbar, the egress merge and the timestamp crossing, and the four key banks
``u_key_bank_0`` to ``u_key_bank_3``.

Dispatcher
~~~~~~~~~~

Every ingress beat is registered at the pins and decoded. Kinds 0x1 to 0x4 are
steered by QPN[1:0] into four per-slice FIFOs of four entries each, and from
there into the slices under credit (see `Credits and flow control`_).
Register beats, key-table beats and beats of unknown kind stay at the top.
``QP_CONFIG`` goes to the slice like any event, so that it is ordered with the
traffic of its pair.

``in_tready`` comes from flops. The pin register and one skid entry behind it
form a two-entry buffer in front of the decoder, and the ready flop falls when
both hold a beat. The synchronized core reset and the initialization status,
both flops, gate it on the way to the pin, so that the port closes in the
first cycle of a reset and opens in the cycle after the last sweep ends.
``out_tvalid`` is gated by the reset in the same way. A beat whose slice FIFO is full waits at the head
and holds back the beats behind it, so one full FIFO stops the whole ingress
after two beats, but no slice stall reaches the pins in the same cycle.
Register and key-table beats go to the register unit only against a credit
for its four-entry record buffer in the merge, because a read or an error
produces a record.

Key table and crossbar
~~~~~~~~~~~~~~~~~~~~~~

The key table holds 1,024 entries of 128 bits in four single-port banks
(fakeram_256x128, behind ``spp_sram_256x128``). The bank is key[1:0] and the
row key[9:2]. A 4x4 crossbar at the centre of the spine takes each slice's
requests into a four-entry FIFO of that slice, served head first. Each bank
serves one request a cycle, round robin over the slices whose head request
names it. A request that loses arbitration stays at the head of its FIFO.
Since each slice's requests leave in order and every bank has the same
latency, the results return to a slice in request order. Each result also
carries the completion slot of its event. The slice files the result by that
slot, and an assertion in the slice checks in simulation that it belongs to
the oldest outstanding lookup.

The lookup loop is counted from the cycle R in which the request is in the
slice's output register.

===== =====================================================
Cycle Step
===== =====================================================
R     request crosses to the spine register
R+1   arbitration and bank address
R+2   bank read into a register
R+3   return multiplexer into a register near the slice
R+4   result in the slice's input register
===== =====================================================

That is five cycles against the limit of six. The spare cycle is kept for a
repeater stage in case the floorplan needs one.

Key-table writes and the commit barrier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A key entry is written as two halves into a staging register, as the
*Foglia-SPP interface* section "Key table" specifies. The write must not
overtake lookups of events that entered before it, and lookups of later
events must see it. The dispatcher lowers ``in_tready`` as soon as it accepts
a second half at the pins. After an orphan second half, which the register
unit drops, the port stays closed until the half is dropped: two cycles when
nothing waits ahead of it, longer while its ``ERROR`` record waits for room in
the record buffer. For a valid one the commit waits until, for every slice,
all of these hold:

* its dispatch FIFO is empty,
* its ingress credit count is back at four,
* its ``key_quiet`` is high,
* its request FIFO at the spine is empty and no read or result of it is on
  the way back.

``key_quiet`` is low while any event in the slice, parked ones included,
still waits for its key result. Waiting for the results, and not only for the
requests, matters because requests can still sit in the crossbar FIFOs. The
slice lowers ``key_quiet`` no later than the cycle in which it sends the
credit for the event's input entry, and both signals pass through the same
two boundary registers. The top therefore never sees the credit back without
also seeing ``key_quiet`` low for that event. The commit then writes the bank,
and dispatch resumes in the next cycle.

The pause lasts about 20 cycles when a few lookups are queued (estimate). A
hold queue full of events of one pair stretches it to about 130 cycles
(estimate), because about twenty events of the pair then wait in the hold
queue and the buffers in front of it, and each holds the lock for six. While
``out_tready`` is held low the pause lasts until egress drains, since events
that cannot complete keep ``key_quiet`` low. Key-table writes are rare, so the
pause does not matter at the workload.

Egress merge
~~~~~~~~~~~~

The merge takes one record a cycle, round robin, from the four slices and
from the register port, which carries ``REG_DATA`` and ``ERROR`` records. Each
slice's records arrive under credit into a four-entry buffer. The record is
driven onto ``out_*`` from registers, and the record at the head is held until
``out_tready`` takes it.

Registers and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register map is in *Foglia-SPP interface*, section "Registers". A
``REG_READ`` passes the dispatcher in stream order, so it returns every write
and every count of the beats ahead of it.

After a core reset each slice clears its 256 context rows and the top clears
the 256 rows of each key bank, one row a cycle. ``in_tready`` stays low until
every slice has raised ``init_done`` and the top's own sweep is complete.

Slice
-----

A slice keeps 256 queue pairs of 256 bits each, in four banks
``u_context_bank_0`` to ``u_context_bank_3`` (fakeram_256x64, behind
``spp_sram_256x64``) that are read and written together at row QPN[9:2]. The
banks are single-port. Even cycles are read slots and odd cycles are write
slots, which is why a slice accepts at most one event every two cycles.

Pipeline
~~~~~~~~

======== ================================================================
Cycle    Stage
======== ================================================================
A-1      event in the input register, behind a four-entry credit buffer
A        in-flight match against every lock and every parked event,
         then accept, park or stall, and the context read is issued
A+1      context from the banks into a register
A+2      checks (upper QPN, state) and PSN classification
A+3      new PSN, MSN, credits and ACK-coalescing state, key request
         registered out
A+4      key request in the output register (cycle R of the lookup loop)
A+5      write-back in the next write slot, lock released at the end of
         the cycle
A+8      key result joins the record at the earliest
======== ================================================================

An event is accepted at A when its pair has no lock and no parked event, A is
a read slot, and a completion slot is free. A ``RECV`` also needs a free
key-request credit, which it reserves at acceptance so that the update stage
never waits to issue. Whether it looks up its key is known only after the PSN
check, and a ``RECV`` that does no lookup returns its reservation then. A
parked event of another pair that is ready for release goes ahead of the event
in the input register. It is released in a read slot, oldest first among
the parked events whose pair holds no lock, and it needs a free completion
slot and a key-request credit like a new event. Parking needs no read slot and
can happen in any cycle.

The lock is held from A to the end of A+5, six cycles against the limit of
seven. An event of the same pair accepted at A+6 or later reads the written
context. Events of one pair at least seven cycles apart never park. One
acceptance every two cycles and a six-cycle lock mean that at most three locks
are held at once, so the slice has three lock entries. The pipeline model
checks that a fourth is never needed.

Records leave the eight-entry completion buffer in acceptance order. The
context write-back never waits for the key result, so a busy crossbar cannot
stretch a lock. A key result joins its record no earlier than the cycle after
the write-back, which means a record never leaves before its context is
written. A completion slot is reserved at acceptance, so egress backpressure
stops acceptance and never a write-back.

Transport rules
~~~~~~~~~~~~~~~

The rules for each event kind are given in *Foglia-SPP interface*, section
"Processing". The transport model settled four of them:

* An ``ACK`` returns the credits of the packets it acknowledges,
  ``(p + 1 - oldest) mod 2^24``, and a NAK those of every outstanding packet,
  ``(next - oldest) mod 2^24``. The credit increment is added on top, and the
  sum saturates at 255. Without the returned span a requester whose packets
  were lost after a grant deadlocks with no credits and nothing outstanding.
* A retry timeout reaches the block as an ``ACK`` event with the NAK bit set
  and the oldest unacknowledged PSN. The rewound packets are sent again
  through new doorbells.
* A NAK inside the window rewinds the next PSN even when the responder has
  moved on. The packets sent again are answered as ``DUPLICATE``, which is
  safe.
* A ``DUPLICATE`` leaves NAK outstanding set and the ACK count unchanged. The
  next in-order packet clears it, and if the NAK was lost the retry timeout
  recovers.

The returned span is reduced to eight saturated bits at A+2, beside the
window differences, so that A+3 only adds three bytes. Computed whole at A+3
it was the slowest path of the slice at synthesis.

Hold queue
~~~~~~~~~~

An event whose pair matches a lock or a parked event goes into the hold
queue. It parks behind a parked event of its pair even when the pair holds no
lock. A parked event is released, oldest first and ahead of new input, once
its pair holds no lock, and it then takes the lock again. Other pairs pass
parked events, so records of different pairs in one slice leave in acceptance
order and not in stream order. When the hold queue is full and the arriving
event matches, the input stalls until an entry frees. Fullness is judged at
the start of the cycle, so an entry freed by a release is offered to the
input in the next cycle.

The queue has 12 entries (``HOLD_DEPTH`` = 12). Any depth from 4 to 12 was
acceptable, and 8 was assumed. The first synthesis put the slice at 10,448 to
12,253 cells over that range, far under its estimate of 26,000, and 12 is the
depth that comes nearest it (run synth_01).

The match compares QPN[9:2], the row, and not the full QPN. Two QPNs that
differ only above bit 9 (0x000010 and 0x000410) share a row, so they must be
serialized like one pair. The context stores the QPN[23:10] of the last
``QP_CONFIG``, and an event whose upper bits differ gets ``QPN_MISMATCH`` at
A+2 and leaves the context as it was. Such an event still holds the row's lock
for its six cycles. The pipeline model found a lost update between the two
QPNs of a row when the match compared the whole QPN.

The match and the stall it raises must settle in one cycle. There are at most
three locks and 12 parked entries to compare, each an 8-bit equality. The
stall reaches the 130 input flops through the enable of their clock gate, so
it drives a few gate enables instead of 130 multiplexers.

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 2 3

   * - Case
     - Handling
   * - two events of one pair within six cycles
     - the later one parks and is released after the write-back
   * - context read and write in the same cycle
     - even read slots and odd write slots
   * - hold queue full and the event matches
     - input stalls through the clock-gate enable
   * - egress held low
     - completion slot reserved at acceptance, so acceptance stops and the write-back goes on
   * - several slices on one key bank
     - per-slice FIFO at the spine, credit reserved at acceptance, slot checked on return
   * - key-table write behind queued lookups
     - commit barrier on ``key_quiet``
   * - QPNs that differ only above bit 9
     - match on the row, upper QPN stored and checked
   * - later events after a key fault
     - fault mark per row at the completion buffer output
   * - core reset between the two halves of a key write
     - staging valid bit, orphan half dropped with an ``ERROR`` record

Key faults
~~~~~~~~~~

A key fault is known only at A+8, after the write-back, so the state update
of the faulted event stands. Each slice keeps a fault mark for each of its 256
rows at the output of the completion buffer. A ``KEY_FAULT`` record sets the
mark of its row as it leaves. Later ``RECV``, ``ACK`` and ``DOORBELL``
records of that row leave as ``FLUSHED``, and a ``QP_CONFIG`` record clears
the mark. Because records of one pair leave in stream order, the mark covers
every event that entered after the faulted one, including those already in
the pipeline. Without the mark, an in-order header right behind the fault
would get a normal record and the host could send a cumulative ACK over the
refused operation.

Credits and flow control
------------------------

Every signal between the top and a slice is registered on both sides, so a
ready signal would reach the sender two cycles late. The three streams use
credits instead. The sender starts with four credits after reset, spends one
per transfer, and gets one back for each one-cycle credit pulse. Nothing is
sent without a credit, so nothing is dropped.

Counting the boundary registers on both sides, the buffer write and the
pulse, a credit can be spent again six cycles after it was spent on ingress,
five on egress and four on the key request. A slice takes or sends at most
one event every two cycles, so four credits keep up with it on every stream
while the round trip stays within eight cycles. The two spare cycles are what
a repeater stage on a boundary path may use.

=================== =============== ======================= =================
Stream              Sender          Receiving buffer        Credit returned
=================== =============== ======================= =================
ingress             top dispatcher  slice input buffer, 4   entry moves on to
                                                            the input register
egress              slice           top merge buffer, 4     record taken by
                                                            the merge
key request         slice           spine FIFO, 4           request issued to
                                                            its bank
=================== =============== ======================= =================

With a backlog on one slice, that slice accepts one event every two cycles
(500 per 1,000 cycles). After an egress pause the merge drains the four
buffers at one record a cycle and the slices resume at full rate.

Clocking
--------

Core clock
~~~~~~~~~~

``clk`` (1.25 ns) enters on the west edge near the spine's centre line. The
top's tree starts with a trunk of BUFx12f stages, no more than 40 um apart,
along that line to a hub at the die centre. From the hub four equal branches
run to the slice clock pins, which sit at the middle of each slice's south
edge, each with one stage halfway and one in front of the pin. One more stage
below the hub is the root of the top's register tree, which the tree builder
grows under it and balances across the gated branches. The trunk and the
branches are placed by the flow's own script and kept as they are (run
top_cts_03).

Each slice branch is shortened by the slice's own insertion delay (169 ps
mean at SS, slice_signoff_02), so that slice flops and top flops see the same
latency. After the tree is built, the four front stages of the slice
branches are tried in every size of the buffer list, and the size that brings
the slice flops nearest the aim is kept. Only when no size reaches it is a
delay stage added, below the top root for a late slice branch or in front of
each slice pin for an early one. Arrivals are taken midway between early and
late at the slow corner, as the port budgets are. The aim is 8 ps early on
placement estimates, because extraction after routing brings the top flops
11 ps earlier against the hub and the slice pins only 3 ps earlier
(top_clock_06).

================================== ====================== ===================
Figure (routed, extracted)         SS                     FF
================================== ====================== ===================
slice flops against top flops      -6.2 to -3.8 ps        +2.0 to +4.3 ps
skew among the top flops           27.2 ps (limit 30)     21.9 ps
key bank clock pins against flops  -3.5 to +0.2 ps        not reported
================================== ====================== ===================

These figures are from top_clock_06. The top flops' skew passes at SS by less
than 3 ps. Its late end is the key table's request queues, whose clock gates
hang two buffer levels below the other gates.

SRAM clock pins are taken off the root while the tree is built and then hang
on the register tree of their level. In the top each key bank gets a
trunk-sized buffer, because a BUFx4 left the banks 21 to 33 ps late on their
20 fF clock pins (top_route_05). The slice's tree uses BUFx4 to BUFx16f only.
A BUFx2 on the long branch to the west edge had left the ingress registers
37 ps behind the rest (slice_route_07). The top's port registers are balanced
with its other registers, which keeps the port budgets counted from the mean
clock arrival (see `Port budgets`_).

Every register bank with an enable is clocked through ``spp_clock_gate``.

Timer clock and the timestamp crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tmr_clk`` (6.4 ns) is asynchronous to ``clk`` and clocks only the timer
logic, which is placed at the west end of the spine next to the timer pins.
The timestamp crosses in a four-phase request and acknowledge handshake. The
timer side loads ``tmr_ts`` into a 64-bit holding register when request and
acknowledge are both low, raises the request, and keeps the register still
until the acknowledge returns. The core side loads the register into
``ts_now`` when the synchronized request rises. Request and acknowledge each
cross a two-stage ``spp_sync``.

The holding register is stable for at least two core cycles before the core
loads it, because the request needs that long through the synchronizer. We
bound the 64 data paths with a maximum delay of one core period (1.0 ns in the 1.0 GHz grade, 1.25 ns in the 800 MHz grade,
ignoring clock latency) and take them out of the hold check, which is enough
to have every bit settled when it is loaded. The same bound applies to the
request and acknowledge paths into their synchronizers. The age bound of
``ts_now`` (72.6 ns at 1.25 ns, 69.6 ns at 1.0 ns) is derived in
*Foglia-SPP interface*, section "Timestamp".

Resets
------

``rst_n`` and ``tmr_rst_n`` are asynchronous at the pins. ``spp_reset_sync``
turns each into a synchronous reset of its own domain, two cycles late at
both edges. All functional flops have a synchronous reset, because the kit's
scan flops have no asynchronous one. The top registers its synchronized core
reset once more for each slice, in a flop placed toward that slice, and the
slice registers it again before it fans out. The slices therefore leave reset
two cycles after the top's own logic, which the clearing sweep and
``init_done`` absorb. These reset flops are scan flops like any other, so in
capture the reset of a slice is set by the loaded pattern.

A core reset alone drops every event in flight and every record not yet
taken, clears the registers, counters, staging register and fault marks, and
starts the clearing sweep. Only the SRAM contents survive the reset itself,
and the sweep then clears them. ``in_tready`` and ``out_tvalid`` stay low
until the sweep is done, so no port accepts a transfer while the logic behind
it is in reset. The timer domain runs on. A request that is still high when the core leaves
reset is taken as a new one, which is safe because the timer side keeps its
sample still while the request is high. ``ts_valid`` is low until that first
value arrives.

A timer reset alone clears the timer side of the handshake. The core domain
sees the timer domain's reset through a two-stage ``spp_sync`` and drops
``ts_valid``, while ``ts_now`` keeps its last value. The core's acknowledge
follows the synchronized request, so it falls once the reset has cleared the
request, and the handshake restarts from idle when the reset ends. Events
keep flowing, with a zero timestamp in their records until the first new
value arrives.

Test
----

There are three modes.

========= ============ ============== ======================================
Mode      ``scan_en``  ``test_mode``  Clocks
========= ============ ============== ======================================
func      0            0              ``clk`` 1.25 ns, ``tmr_clk`` 6.4 ns
shift     1            1              both 10 ns (100 MHz)
capture   0            1              functional periods
========= ============ ============== ======================================

Every flop is a scan flop. ``scan_en`` is the test enable of every clock gate,
so all gates are open during shift. In ``test_mode`` the reset synchronizers
are bypassed and the pin drives each domain's reset directly, so the tester
controls it. ``scan_en`` is distributed by a buffer tree in each level.

Scan is inserted after the floorplan and the chains are stitched by location
after the first global placement. Each slice has eight chains, the top's core
logic four and the timer logic one, 37 in all, so that no chain crosses a
clock domain. The chain numbering at the pins is in *Foglia-SPP interface*,
section "Ports".

Once the clock tree is built, and before hold repair, the chains are ordered
again along the tree: the flops of a level's chains (the top's core chains
together, its timer chain alone) are put in the order of a depth-first walk
of the tree, so that the flops of one leaf net follow each other and sibling
leaves follow each other, and the walk is cut into chains of equal length
that keep their ports. A shift hop then crosses between leaves only where one
leaf's flops end. In the slice 5,187 of its 5,394 hops lie on one leaf, 166
cross between leaves of one branch and 41 between branches; in the top 7,716
of 8,077, 279 and 82 (hold_01). Each slice chain has 675 or 676 flops, chains
32 to 35 have 2,003 or 2,004 and chain 36 has 69. A hop that crosses gets
what hold repair gives it, a hold cell where its arrival difference calls
for one; no lock-up latch is used. Before release 1.1 the chains kept the
order of placement, and most hops crossed the tree (hold_01).

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is a 1.6:1 rectangle at 53% utilization after routing, counting
standard cells (taps included, fill and decap excluded) and macros over the
core area. The four context banks take 4 x 16.72 x 42.0 um = 2,809 um2.

The outline was sized twice. The first estimate of 26,000 cells came to about
3,600 um2 after scan and repair (4,700 scan flops at 0.365 um2 and 21,300
other cells at about 0.085 um2) and gave a core of 139.05 x 86.94 um. The
first synthesized netlist was much smaller (11,326 cells, 4,880 of them
registers). Placed on that core it reached only 44.4% (slice_place_01), so we
sized the core from the placed area. That core held the slice until
``HOLD_DEPTH`` went to 12 and the clock tree and hold repair were added, which
took it to 56.0% placed and 62.3% routed (slice_route_08). Routing adds about
11% to the placed area, mostly hold buffers on the scan paths. We therefore
sized the core a second time, from the routed area (slice_route_09).

============================ =============== ================= ==================
Step                         First estimate  First placement   After routing
============================ =============== ================= ==================
cells, taps and banks        6,409 um2       5,363 um2         6,281 um2
core area at 53%             12,092 um2      10,119 um2        11,851 um2
core at 1.6:1                139.1 x 86.9 um 127.2 x 79.5 um   137.8 x 86.1 um
on whole sites and rows      139.05 x 86.94  127.008 x 79.38   137.376 x 85.86
============================ =============== ================= ==================

The core is now 2,544 sites (0.054 um) by 318 rows (0.27 um), 11,795 um2, at
exactly 1.6:1. The nearest size of 319 rows would hold 1,345 M6 tracks, and
its 16 reserved bands of 28 would fall just short of a third (see `M6 reserved
band`_), so the core is one row lower. A margin of 1.08 um (four rows) on every
side makes the slice outline 139.536 x 88.02 um. In slice_route_09 the slice
placed at 47.9% and routed at 53.0% (6,248 um2).

The floorplan check in CI holds the placed slice of the 1.0 GHz grade to
47.1% to 51.7%. The upper end is the 53% after routing divided by the growth
from placement to routing, which is derived in *1.0 GHz timing plan*, section
"Area". The 800 MHz grade's window was 47.1% to 49.1%, that is 53% divided by
the 1.11 that routing added in Release 1.0, with about a point either side,
moved up by the 0.5% of the core that Release 1.3's spare clusters take.

The RTL is frozen, and with it the outlines: the slice at 139.536 x 88.02 um
(core 137.376 x 85.86 um, 12,282 um2 of die) and the top die at
302.928 x 270.54 um (81,954 um2). From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and the outline changes
only with a new freeze.

Slice macros and pins
~~~~~~~~~~~~~~~~~~~~~

The four context banks sit along the north edge of the core. Each bank has
all its signal pins on one long side (M4), so the banks are placed in two
pairs, MY and R0, whose pin fields face each other across a 20 um channel.
The outer banks sit flush with the west and east core edges, so that no row
too short for a tap is left beside them. The banks take 4 x 16.72 = 66.9 um
of the 137.4 um width and 42 um of the 85.9 um height. That leaves a 30.5 um
gap between the pairs and about 41.7 um of full-width rows below the banks'
halos, where the logic fills the south part next to the three port edges.

The 20 um channel takes the 2 x 139 signal wires of a pair. With the vertical
layers M3 and M5, about 49 tracks per micron, it offers about 970 tracks, so
the wires use under a third of them. The rest of the channel, less the
2.16 um halo on either side, holds rows for the registers at the bank pins.
The bank's y position is chosen so that its M4 pins land on M4 tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Ports
   * - west
     - spine-side half
     - ``in_data``, ``in_valid``, ``in_credit``
   * - east
     - spine-side half
     - ``out_data``, ``out_valid``, ``out_credit``
   * - south
     - 4% to 14% of the width
     - ``rst_n``, ``init_done``, test ports
   * - south
     - 16% to 47%
     - ``key_rsp_*``
   * - south
     - middle (M5)
     - ``clk``
   * - south
     - 53% to 64%
     - ``key_req_*``, ``key_quiet``
   * - south
     - 66% to 96%
     - ``ts_stamp``

Fractions along the south edge count from the west corner in the slice's own
orientation. The clock pin is fixed at the middle of the south edge because
the top's tree branches equally to the four slice clock pins.

Top die, spine and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   +----------------+--+----------------+   north
   | slice 0  (R0)  |  | slice 1  (R0)  |
   | context banks  |ch| context banks  |
   | in W     out E |  | in W     out E |
   |    key, clk S  |  |    key, clk S  |
   +----------------+--+----------------+
   | dispatch | crossbar + key banks | merge |   spine
   +----------------+--+----------------+
   |    key, clk N  |  |    key, clk N  |
   | slice 2  (MX)  |ch| slice 3  (MX)  |
   +----------------+--+----------------+   south

The south row is mirrored about the x axis, so every slice's south edge faces
the spine and its spine-side port halves stay next to it. The spine runs the
full width. Its height is set by the key banks, which are 84 um tall, and is
91.8 um (340 rows), which leaves 3.9 um above and below them. The dispatcher
sits at the west end next to the ingress and timer pins, the merge at the
east end next to the egress pins, and the four key banks in the middle in two
facing pairs like the slice's, with the crossbar between the pairs at the
centre of the die. The channels between the key banks are 30 um, so the bank
cluster is 4 x 16.72 + 3 x 30 = 156.9 um wide and leaves 73.0 um at each end
of the spine for the dispatcher and the merge.

The banks' channels were first 20 um, as in the slice. Each fakeram_256x128
has 267 signal pins on one 84 um edge in M4, and the banks block M1 to M4, so
the wiring that crosses the cluster from west to east is left with M6. Global
routing of that floorplan overflowed in the cluster, and 30 um channels
cleared it (run top_grt_04). The same run settled two router settings of the
top. Global routing keeps back 15% of the vertical layers and none of the
horizontal ones, in place of the platform's 25%. The repair after global
routing is skipped, because it buffered some 5,800 nets that fly over or enter
the slices, which no limit asks for, and overflowed the channels again. Setup
and hold are repaired on the built clock tree instead and judged again on the
routed and extracted layout.

The channels beside and between the slices are plain. They have no rows, so
only the spine holds the top's cells. The west and east side channels are
6 um and each carry about 130 wires along the outer slices' port halves (the
dispatcher to slices 0 and 2, slices 1 and 3 to the merge). With the vertical
layers M3, M5 and M7, a channel offers about 62 tracks per micron, so 6 um
gives about 370 tracks for the 130 wires. The centre channel is set to
11.9 um, under the limit of 12 um, and comes to 11.856 um on the M5 pitch. It
carries the test wires from the south pins to the spine, and the buses that
cross it from the neighbouring slice's reserved M6 band to the facing pins.

The die follows from the slice abstract. The floorplan script reads the
slice's size from its LEF and adds the channels, the spine and the margins.

=========== ====================================================================
Item        Size
=========== ====================================================================
die width   6.0 + 139.536 + 11.856 + 139.536 + 6.0 = 302.928 um
die height  1.62 + 88.02 + 91.80 + 88.02 + 1.08 = 270.54 um
spine       y = 89.64 to 181.44 um
content     20 SRAM macros, four slices and the top's own cells
=========== ====================================================================

Each slice starts on the M5 pitch (0.048 um), because its south-edge pins are
on M5, so the centre channel is the largest multiple of that pitch under
11.9 um. The spine must start on a row, and the mirrored south slices' M4 pins
must land on the top's M4 tracks. The first height above the 1.08 um margin
that meets both puts 1.62 um below the south row. The top of top_clock_06 and
ir_01 is built on this die. The earlier die of 282.192 x 257.58 um, on the
first-placement outline, is the one that runs top_place_01 to top_route_05
used.

M6 reserved band
~~~~~~~~~~~~~~~~

Slices route on M2 to M6 and leave a third of the M6 tracks to the top.
Taking every third track would leave 0.080 um between reserved wires, so no
strap of useful width would fit. The reserved third is therefore a contiguous
band in each period of the M6 power straps. The period is 84 tracks of
0.064 um (5.376 um, in place of the usual 5.4 um), so that every period has
the same track pattern. Of the 84 tracks about 12 lie under the VDD and VSS
straps (0.288 um each), 44 carry the slice's signals and a band of 28 is
left to the top, which is exactly a third. The core's 318 rows hold 1,341 M6
tracks, and 16 bands (the part period at the north edge still holds one) keep
448 of them, 33.4% (slice_route_09). The bands are routing blockages in the
slice and stay open in its abstract.

The top routes its west-east buses over the neighbouring slice on these
bands: the dispatcher to slices 1 and 3 over slices 0 and 2, and slices 0 and
2 to the merge over slices 1 and 3. The spine-side half of a slice is about
43 um, eight strap periods, so it offers 8 x 28 = 224 reserved tracks for the
130 wires of one bus. A flight over the slice and the centre channel is about
150 um on M6 and needs no repeaters (under 85 ps, estimate). The top routes
signals up to M7. In top_route_05, 11.7 mm of the top's M6 wiring ran over the
slices on their bands and 23.3 mm of M7 crossed them, on 893 nets.

Power grid and bumps
--------------------

The slice grid has M1 and M2 rails on every row, M5 straps (0.12 um on a
5.4 um period) and M6 straps at full width (0.288 um) in the two thirds of
M6 that the slice owns, on the 5.376 um period of the reserved bands. Its M6
straps are its supply pins. The context banks have their VDD and VSS pins as
M4 bars across the whole bank, and the slice's M5 straps drop onto them.

The top repeats the slice's rails and M5 and M6 straps in the spine, and the
key banks connect to its M5 straps in the same way. Over the whole die it adds
M7 straps (0.544 um, a VDD and VSS pair every 5.4 um), which land on the
slices' M6 pins, and M8 straps (1.6 um, a pair every 5.4 um) for power alone.

VDD and VSS bumps alternate in a checkerboard on a 50 um grid centred on the
die. The bump script takes the die's size over the pitch, rounded, as the
number of columns and rows. On the 302.928 x 270.54 um die this gives 6
columns and 5 rows, 30 bumps, 15 of each rail, at x = 26.464 + 50 i um
(i = 0 to 5) and y = 35.27 + 50 j um (j = 0 to 4), with VDD where i + j is
even. Each bump is a feed point on a 16 um M9 pad of its own rail. A pad spans
three M8 periods and joins only its own rail's straps below it, which gives
the sign-off IR check 135 feed points on each rail (ir_01).

IR-drop budget
~~~~~~~~~~~~~~

The limit is a static drop of 3% of the supply per rail at 1.25 times peak
power. Drop is linear in current, so at peak power the limit is
3% / 1.25 = 2.4%. The drops of the two levels add, so the budget is shared.

======================================= ========= =====================
Part of the path                        Share     At 0.7 V (typical)
======================================= ========= =====================
inside a slice, from its M6 pins        0.6%      4.2 mV
bumps to slice pins and top cells       1.8%      12.6 mV
total at peak                           2.4%      16.8 mV
======================================= ========= =====================

The slice gets the smaller share because a cell is at most half a strap
period along its rail from an M5 strap, which is fed by M6 straps that are
pins along their whole length. The top carries the whole die's current down
from the bumps. The kit gives M8 and M9 no resistance, so the flow's own drop
analysis of the top takes their resistance from the extraction rules.

The drops were measured by the sign-off power and IR checks, which feed each
rail at its bumps and load the grid with the workload's power at the typical
corner (run ir_01).

========= ======= ================ ================ ========================
Level     Share   VDD drop         VSS rise         Worst place
========= ======= ================ ================ ========================
slice     0.6%    0.230% (1.61 mV) 0.216% (1.51 mV) inside the slice
top       1.8%    0.908% (6.35 mV) 1.120% (7.84 mV) slice supply pins
                                                    farthest from a bump
sum       2.4%    1.14%            1.34%
========= ======= ================ ================ ========================

The block draws 97.5 mW at the workload, 91.5 mW of it in the slices and the
key banks, and each slice 18.0 mW. The SRAMs count only the power below, and
glitch power is left out, so all these figures are estimates. Current density
was not checked.

Peak power is that of the testbench's workload run: an event every cycle to
distinct pairs, spread evenly over the slices, each with a key lookup. For
IR, every SRAM is taken as accessed every cycle.

========================== ======= ======== ===============
Macro                      Count   Each     Total
========================== ======= ======== ===============
fakeram_256x64 (slice)     16      1.5 mW   24.0 mW
fakeram_256x128 (top)      4       2.6 mW   10.4 mW
all macros                 20               34.4 mW
========================== ======= ======== ===============

Timing budgets
--------------

Corners and margins
~~~~~~~~~~~~~~~~~~~

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with uncertainty of 37 ps for setup and 8 ps for hold in every mode. OCV is
5% on cells and nets, early and late, and 10% on the SRAMs, which have only a
typical view. Every path that starts or ends at an SRAM is therefore an
estimate. The SRAM model gives 218 ps from clock to read data and a setup and
hold of 50 ps on its inputs. The hold requirement is longer than a nearby
flop's clock-to-output, so hold repair adds delay on the address and data pins
of every bank.

Hold repair builds its delays from the kit's hold cells (HB1xp67 to
HB4xp67), which every other step leaves alone, as it does the kit's other
weak cells. Its margins come from measurements on the routed layouts, hold
slack at FF set against the sign-off extraction end by end for the ends under
50 ps (``make hold-margin``, ``hold-margin-eco``, ``hold-margin-slice-route``).
Before routing, hold is repaired on the placement estimate, which read hold
better than the plain sign-off extraction by a median of 0.4 ps in the slice
and 0.7 ps in the top, 3.6 and 7.0 ps at 90% of the ends and 11.2 and 21.3 ps
at 99%: the slice takes 12 ps and the top 7 ps there. Once routed, each level
has a hold ECO on its own extraction, read as the coupling check reads the
sign-off one, with coupling left out at FF and counted twice at SS; it pads
only the ends under its margin. The slice's extraction and the sign-off one,
both read so, differed by 6.3 ps at 99% of the ends, and the top's by 12.3
ps, so the ECOs' margins are 7 ps (slice) and 13 ps (top). A blanket margin
that covered the coupling bound before routing (19 ps in the slice) put a
hold cell on nearly every shift hop (hold_01). The shift paths are timed at
the functional period in the layout flow, as before.

Port budgets
~~~~~~~~~~~~

Port budgets at the top count from the mean clock arrival at the port
registers, so their insertion delay is not charged to the budget. Inputs have
a minimum outside delay of zero.

========== ================ ============================================
Port       Outside (max)    Left inside
========== ================ ============================================
``in_*``   560 ps           1,250 - 560 - 37 = 653 ps
``out_*``  625 ps           1,250 - 625 - 37 = 588 ps
``tmr_ts`` 3,200 ps         6,400 - 3,200 - 37 = 3,163 ps
========== ================ ============================================

The ingress pins sit on the west edge beside the spine and the egress pins on
the east edge beside it, next to the dispatcher and the merge.

Slice boundary
~~~~~~~~~~~~~~

Every slice port other than the clock and the test inputs is registered on
both sides, so each boundary path runs from a register in one level to a
register in the other within one cycle. The slice keeps about 250 ps of each
path and the top the rest. The slice's constraints give the outside 963 ps of
every port, which leaves the slice 1,250 - 963 - 37 = 250 ps. The minimum
outside delay of each functional input is 25 ps, the clock-to-output of the
fastest scan flop of the kit at FF (26.8 ps) with the 5% early derate, since
a register of the top launches it from the mean clock arrival; the scan
inputs, which come from the top's ports, keep zero, as do the top's own
inputs.
The top's 963 ps covers its register's clock-to-output and the flights over
the neighbouring slice. The scan ports get 40% of the period outside, in
every mode. Flat timing checks the boundary paths as a whole.

Critical loops
~~~~~~~~~~~~~~

================ ======================= =====================================
Path             Requirement             Plan
================ ======================= =====================================
match and stall  one cycle               about 0.35 ns of logic in about
                                         1.07 ns (estimate)
key lookup       6 cycles from request   5 cycles (R to R+4), one spare
lock             7 cycles at most        6 cycles (A to A+5)
================ ======================= =====================================

The 1.07 ns for the match is the period less the uncertainty, the flop's
clock-to-output and the clock gate's enable setup. The crossbar paths from
four slices converge on the four banks at the spine centre. For that reason
a request first crosses into its spine FIFO (R), so that arbitration and the
bank address start from registers beside the banks (R+1).

Results
~~~~~~~

================================ ========================= =========================
Figure                           Slice (slice_signoff_03)  Top (top_signoff_02)
================================ ========================= =========================
setup slack, SS / TT / FF        +78 / +134 / +160 ps      +223 / +325 / +381 ps
hold slack, SS / TT / FF         +26 / +17 / +11 ps        +32 / +20 / +13 ps
clock latency, skew, port skew   169, 31, 15 ps            354, 27, 9 ps
events per 1,000 cycles          1,000 overall, 500 into   \-
                                 one slice (workload run)
================================ ========================= =========================

Paths through the SRAMs rest on their typical-only views, so those slacks are
estimates. Flat across the hierarchy (flat_01) the worst setup is +132.6 ps
inside a slice and the worst hold across the boundary +13.7 ps at FF.

Vt mix
~~~~~~

Synthesis and repair draw on the LVT and SLVT libraries, with LVT listed
first so that flops and clock buffers are LVT. SLVT may take at most 32% of
the cells, and LVT is unrestricted. CI counts the share on the slice's placed
design and the top's synthesized netlist. The routed slice of slice_route_09
has 96 SLVT cells of 20,319 (0.5%), and the routed top of top_route_05 had 72
of 27,083.

Verification
------------

The specification and a transaction-level reference model come first. The
model takes the event stream and produces the expected records, keeping
stream order for the key table. It is written from *Foglia-SPP interface*.

The self-checking top-level testbench is written from the specification by
someone other than the RTL's author. It compares every record with the
model's and checks every timestamp against the age bound. The slices are
tested where they stand, through the top. Each run is selected by name
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 2 5

   * - Run
     - What it drives and checks
   * - ``workload``
     - the peak workload over 64 pairs, ``FIGURE events_per_kcycle`` at
       least 1,000 and the activity for power, then 16 pairs of one slice,
       ``FIGURE slice_events_per_kcycle`` at least 500
   * - ``collisions``
     - events of one pair back to back past the hold queue, pairs closer
       than seven cycles, requester state carried from event to event, the
       release order of a parked event against other pairs at every gap and
       in every hold-queue entry
   * - ``psn_window``
     - the PSN window across the wrap, ACK coalescing thresholds of 0, 1 and
       255, the ACK window and credits, states other than ``READY``
   * - ``backlog``
     - a backlog on one slice, and an egress pause with two backlogged slices
       (no loss, full rate after release)
   * - ``key_order``
     - every lookup on one bank, key writes among lookups, an invalidation
       right behind users of the key with parked events, a key write behind
       a crossbar backlog after an egress stall, and every slice out of
       key-request credits under a bank 0 overload with a key write behind
   * - ``qpn_fault``
     - QPNs that differ above bit 9, and each kind of key fault followed by
       events of the pair
   * - ``core_reset``
     - a core reset in mid-traffic with an access in the first cycle of
       ``in_tready``, and a reset between the two halves of key 37
   * - ``timer``
     - ``TIMESTAMP`` reads under egress backpressure and a timer reset in
       mid-traffic
   * - ``registers``
     - every register, error records, orphan halves, counters read right
       behind traffic
   * - ``random``
     - a random mix of every kind of beat under random egress backpressure

Two Murphi models are run before the slice RTL: the per-pair transport rules
(PSN window, duplicates, NAK, ACK and credit return), and the slice pipeline
cycle by cycle with its locks, hold queue, read and write slots and
completion buffer, for three QPNs on two rows (two of them differ only above
bit 9), a hold queue of two and a completion buffer of five entries in place
of eight, which ran past five minutes. Their results, what they leave out and
the decisions they forced are in *Protocol models*. The decisions are stated
above, in `Pipeline`_, `Hold queue`_ and `Transport rules`_.

Beyond the sign-off checks, the project has checks of its own, the same in
both grades. ``make signoff`` runs those on the routed levels after the two
sign-off runs, CI runs those on the sources and the placed slice, and
``make views`` checks the views that it writes.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 4 3 6

   * - Check
     - Target
     - Levels, modes and corners
   * - scan shift through every chain
     - ``scan-shift``
     - both levels' latest netlists, simulated in shift mode
   * - no control output unknown after reset
     - ``reset-xcheck``
     - both levels' latest netlists, four-state simulation
   * - flat timing across the boundary
     - ``flat-timing``
     - the top with the slices' netlists in all four places and sign-off's
       extraction, func, shift and capture at SS and FF
   * - latency in cycles (lock, lookup, match)
     - ``latency``
     - the RTL of the top, measured inside the slices
   * - clock skew and insertion delay
     - ``slice-clock-report``, ``top-clock-report``
     - routed slice in func at SS, routed top in func at SS and FF
   * - hold cells, count and area
     - ``hold-cells``
     - routed slice and the top after its hold ECO, flow mode at FF
   * - SLVT share, spares left out
     - ``vt-share-final``, ``vt-share`` in CI
     - both routed levels, and in CI the placed slice and the synthesized top
   * - timing with the coupling bound
     - ``coupling``
     - slice, top and flat, func, shift and capture at SS and FF, setup and
       hold
   * - slew and capacitance of nets into and over the slices
     - ``over-block-nets``
     - routed top, func at SS with sign-off's extraction
   * - static IR drop at 1.25 times peak power
     - ``ir-maps``
     - both levels and their sum, from the sign-off runs' drop
   * - spare cells, share and cluster distance
     - ``spare-cells``, ``spare-cells-placed`` in CI
     - both final layouts, and in CI the placed slice
   * - floorplan targets (utilization, keep-outs, pin sides, macro
       orientation, chains, routing layers, M6 bands)
     - ``slice-check``
     - placed slice
   * - channel widths
     - ``top-floorplan``
     - top outline, by construction: the floorplan script derives the
       channels, so the centre channel cannot exceed ``SLICE_CHANNEL_MAX``
       (11.9 um)
   * - hand-off views
     - ``views`` (``views-check``)
     - both levels, Liberty at SS, TT and FF, SPEF at SS, TT and FF, SDC of
       func, shift and capture, LEF with the M6 bands open
   * - timestamp age and handshake
     - ``timestamp-age``
     - ``spp_timestamp_sync`` alone at 1.0 ns and 1.25 ns

The top's grid step also checks macro legality, slice orientation and supply
connections.

The testbench holds the timestamp to the 800 MHz grade's figures (77.6 ns,
and 61.2 ns for a handshake) at either period. At 1.0 ns they are looser than
the grade's own bounds, and an age up to 4 ns past its bound would pass. The
crossing's own simulation (``tests/timestamp``) therefore runs
``spp_timestamp_sync`` alone over 32 phases of the timer clock against the
core clock with random timer values. At 1.0 ns it holds the age to 69.6 ns,
a read to 73.6 ns and a handshake to 59.2 ns, and at 1.25 ns to 72.6, 77.6
and 61.2 ns. It measures the age as the testbench does, from the time
``tmr_ts`` last held the value. A handshake is timed as *Foglia-SPP
interface* counts it, over all four crossings, from one rise of the request
to the next. Each synchronizer's first stage takes a changed input one cycle
late at random, because a zero-delay simulation never shows that third
receiving period, which the bounds allow for. The first value after a core
reset is left out, as *Foglia-SPP interface* explains.

The worst age found is 55.2 ns at 1.0 ns and 56.2 ns at 1.25 ns, which is
the exact worst case of eight timer periods and four core periods. The worst
handshake is 51.2 ns at both periods. The core's side of every crossing takes
less than one timer period, so a handshake ends on the eighth timer edge at
the latest.

The age bound counts each crossing at its longest on its own and keeps the
rest as margin. That margin hides one added synchronizer stage, which reaches
69.0 ns against 69.6 ns at 1.0 ns. The handshake bound does not, because the
added stage costs a whole timer period in each of the acknowledge's two
crossings, so the handshake takes ten timer periods (64.0 ns against 59.2 ns).
``make timestamp-age-bad`` gives ``spp_sync`` a third stage and requires the
run at 1.0 ns to fail on the handshake. A stage added on the core's side alone
adds only core periods and stays within every bound (an age of 56.2 ns and a
handshake of 51.2 ns at 1.0 ns), so this simulation does not catch it.
