Foglia-SPP interface
====================

Foglia-SPP takes transport events on one 128-bit AXI4-Stream, keeps the
transport state of 1,024 queue pairs, and returns one result record for every
event on a second 128-bit AXI4-Stream. This page gives everything that can be
seen at the pins: ports, beat and record layouts, the register map, the rules
that turn an event into a record, and the outcome wherever two requests meet on
one pair, key or resource. Bit numbers count from 0 at the least significant
bit. Numbers in the form 0x.. are hexadecimal.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     - (1.25 ns, 1.0 ns)
     - Core clock, 1.25 ns in the 800 MHz grade and 1.0 ns in the 1.0 GHz
       grade
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low, asynchronous; it acts two cycles after it
       falls and ends two cycles after it rises
   * - ``in_tdata``
     - 128
     - in
     - ``clk``
     - Event beat
   * - ``in_tvalid``
     - 1
     - in
     - ``clk``
     - Beat valid
   * - ``in_tready``
     - 1
     - out
     - ``clk``
     - Beat accepted when high together with ``in_tvalid``
   * - ``out_tdata``
     - 128
     - out
     - ``clk``
     - Result record
   * - ``out_tvalid``
     - 1
     - out
     - ``clk``
     - Record valid
   * - ``out_tready``
     - 1
     - in
     - ``clk``
     - Record taken when high together with ``out_tvalid``
   * - ``tmr_clk``
     - 1
     - in
     - (6.4 ns)
     - Timer reference clock, asynchronous to ``clk``
   * - ``tmr_rst_n``
     - 1
     - in
     - async
     - Timer reset, active low, asynchronous; it acts two ``tmr_clk``
       cycles after it falls and ends two cycles after it rises
   * - ``tmr_ts``
     - 64
     - in
     - ``tmr_clk``
     - Free-running timestamp
   * - ``scan_en``
     - 1
     - in
     - static
     - Scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - Test mode: resets and clock gates under pin control
   * - ``scan_in``
     - 37
     - in
     - ``clk``, ``tmr_clk``
     - Scan chain inputs
   * - ``scan_out``
     - 37
     - out
     - ``clk``, ``tmr_clk``
     - Scan chain outputs

Both streams carry single-beat transfers, so there is no ``tlast``, ``tkeep``
or ``tuser``. A beat on ``in_tdata`` is accepted in every cycle in which
``in_tvalid`` and ``in_tready`` are both high. Once ``out_tvalid`` is high it
stays high, and ``out_tdata`` stays unchanged, until ``out_tready`` takes the
record.

``scan_en`` and ``test_mode`` must be low in functional operation. Scan chains
0 to 31 belong to the slices (chains 8k to 8k+7 to slice k), 32 to 35 to the
top's core logic and 36 to the timer logic; every chain stays in one clock
domain.

Event beats
-----------

Every beat has the same header. The fields below it depend on the kind.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - Kind
   * - 123:100
     - Queue pair number (QPN)
   * - 99:76
     - Packet sequence number (PSN)
   * - 75:44
     - Memory key
   * - 43:0
     - Operand

.. list-table:: Event kinds
   :header-rows: 1

   * - Kind
     - Name
     - Handled by
     - Operand
   * - 0x1
     - ``RECV``, received request header
     - slice
     - [31:0] length in bytes, [33:32] opcode (0 send, 1 RDMA write, 2 RDMA
       read, 3 atomic), [34] last packet of its message, [35] ACK requested
   * - 0x2
     - ``ACK``, received acknowledgement
     - slice
     - [7:0] credit increment, [8] NAK (0 for an ACK)
   * - 0x3
     - ``DOORBELL``, send request from the host
     - slice
     - [7:0] number of packets to send
   * - 0x4
     - ``QP_CONFIG``, queue-pair configuration
     - slice
     - [7:0] ACK coalescing threshold, [15:8] initial credits
   * - 0x5
     - ``REG_WRITE``
     - top
     - see `Registers`_
   * - 0x6
     - ``REG_READ``
     - top
     - see `Registers`_
   * - 0x7
     - ``KEY_WRITE``
     - top
     - see `Key table`_

For ``QP_CONFIG`` the PSN field gives the starting PSN of both directions, and
the memory-key field holds the pair's settings: [23:0] protection domain,
[27:24] allowed access, [31:30] new state (0 ``RESET``, 1 ``READY``,
2 ``ERROR``; 3 is taken as ``ERROR``).

Bits that a beat's kind does not name are ignored.

A beat of any other kind (0x0, 0x8 to 0xF) is not passed on. It produces an
``ERROR`` record with code 1.

Queue pairs and slices
----------------------

The block serves queue pairs 0 to 1,023 by QPN[9:0]. QPN[1:0] selects the slice
and QPN[9:2] the pair's row in that slice. A pair remembers the upper bits
QPN[23:10] that its last ``QP_CONFIG`` carried, and an event whose upper bits
differ is refused with status ``QPN_MISMATCH`` and changes nothing. Two QPNs
that differ only above bit 9 therefore never share state by accident.

Result records
--------------

Every event produces exactly one record, except register writes that succeed
and key-table halves that are not orphaned (see `Key table`_). Records share
one layout.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - Record type
   * - 123:100
     - QPN of the event (register address for ``REG_DATA``, and zero in
       [123:108])
   * - 99:96
     - Status
   * - 95:72
     - PSN field
   * - 71:48
     - MSN field
   * - 47:0
     - Address or timestamp

The address or timestamp field holds the key-table entry's base[47:0] when the
event performed a key lookup that passed, zero when its lookup failed, and
otherwise the timestamp ``ts_now[47:0]`` as the slice saw it when it accepted
the event (zero while ``ts_valid`` is low, see `Timestamp`_). A ``FLUSHED``
record keeps the address or timestamp field that its own status would have
given.

.. list-table:: Record types and status codes
   :header-rows: 1

   * - Type
     - Status
     - Meaning
     - PSN field
     - MSN field
   * - 0x1 ``RECV``
     - 0 ``ACCEPTED``
     - in order, key passed, no ACK due yet
     - event PSN
     - new MSN
   * - 0x1 ``RECV``
     - 1 ``ACCEPTED_ACK``
     - in order, key passed, send an ACK now
     - event PSN
     - new MSN
   * - 0x1 ``RECV``
     - 2 ``DUPLICATE``
     - PSN behind the window, send an ACK again
     - expected PSN minus 1
     - MSN
   * - 0x1 ``RECV``
     - 3 ``NAK_SEQUENCE``
     - PSN ahead of the expected one, send a sequence NAK
     - expected PSN
     - MSN
   * - 0x1 ``RECV``
     - 4 ``DROPPED``
     - PSN ahead, a sequence NAK is already outstanding
     - expected PSN
     - MSN
   * - 0x1 ``RECV``
     - 5 ``KEY_FAULT``
     - in order, key lookup failed, send an access NAK
     - event PSN
     - new MSN
   * - 0x2 ``ACK``
     - 0 ``ACKED``
     - ACK inside the window
     - new oldest unacknowledged PSN
     - [7:0] new credit count
   * - 0x2 ``ACK``
     - 1 ``NAK_RETRY``
     - NAK inside the window, resend from the PSN field
     - event PSN
     - [7:0] new credit count
   * - 0x2 ``ACK``
     - 2 ``STALE``
     - PSN outside the window, ignored
     - event PSN
     - [7:0] credit count
   * - 0x3 ``DOORBELL``
     - 0 ``GRANTED``
     - packets granted
     - first PSN to send
     - [7:0] packets granted
   * - 0x3 ``DOORBELL``
     - 9 ``NO_CREDIT``
     - not enough credits, or a count of zero, nothing granted
     - next PSN
     - [7:0] credit count
   * - 0x4 ``CONFIG``
     - 0
     - configuration applied
     - starting PSN
     - 0
   * - any of 0x1 to 0x3
     - 6 ``FLUSHED``
     - the pair has an unreported key fault (see `Key faults`_)
     - event PSN
     - 0
   * - any of 0x1 to 0x3
     - 7 ``NOT_READY``
     - the pair's state is not ``READY``
     - event PSN
     - 0
   * - any of 0x1 to 0x3
     - 8 ``QPN_MISMATCH``
     - QPN[23:10] differs from the configured value
     - event PSN
     - 0
   * - 0x5 ``REG_DATA``
     - 0 read, 1 unknown address
     - register read data in [63:0] (zero for an unknown address)
     - \-
     - \-
   * - 0x6 ``ERROR``
     - 1 unknown kind, 2 orphan key half, 3 write to a read-only or unknown
       register
     - beat's own bits [123:100] in [123:100] and [63:0] in [63:0]
     - \-
     - \-

Fields marked with a dash are zero. The MSN field of the ``ACK`` and
``DOORBELL`` records holds an 8-bit count in its low bits and zero above.

Queue-pair state
----------------

Each pair holds the following state, cleared to zero by a core reset.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Set by ``QP_CONFIG`` to
   * - state
     - 2
     - memory key [31:30]
   * - upper QPN
     - 14
     - QPN[23:10]
   * - protection domain
     - 24
     - memory key [23:0]
   * - allowed access
     - 4
     - memory key [27:24]
   * - expected PSN (responder)
     - 24
     - PSN
   * - MSN
     - 24
     - 0
   * - ACK count
     - 8
     - 0
   * - ACK threshold
     - 8
     - operand [7:0]
   * - NAK outstanding
     - 1
     - 0
   * - next PSN (requester)
     - 24
     - PSN
   * - oldest unacknowledged PSN
     - 24
     - PSN
   * - credits
     - 8
     - operand [15:8]

PSN arithmetic is modulo 2^24. For an event with PSN ``p`` the distance
``d = (p - expected) mod 2^24`` decides a ``RECV``.

Processing
----------

An event first meets two checks, in this order. If the event's QPN[23:10]
differs from the pair's upper QPN, the record is ``QPN_MISMATCH``. Otherwise,
if the pair's state is not ``READY``, the record is ``NOT_READY``. Neither
changes the state. ``QP_CONFIG`` skips both checks and always applies. After
a core reset every row holds upper QPN 0 and state ``RESET``, so an event with
QPN 0x000412 to a cleared row gets ``QPN_MISMATCH`` and one with QPN 0x000012
gets ``NOT_READY``. In the
rest of this section the pair is ``READY`` and its upper QPN matches.

``RECV``, with ``d`` as above:

* ``d = 0`` (in order): the expected PSN advances by one, MSN advances by one
  when bit 34 (last) is set, NAK outstanding is cleared, and the ACK count
  advances by one. An ACK is due when bit 35 is set or when the new count is at
  least the threshold; the count then returns to zero. A key lookup follows
  (see `Key check`_). The status is ``ACCEPTED_ACK`` when an ACK is due and
  ``ACCEPTED`` otherwise, unless the lookup fails.
* ``d >= 2^23`` (behind): ``DUPLICATE``, no state change.
* ``0 < d < 2^23`` (ahead): ``NAK_SEQUENCE`` if no NAK is outstanding, which
  then sets NAK outstanding; otherwise ``DROPPED``.

``ACK`` with PSN ``p``: it is inside the window when
``(p - oldest) mod 2^24 < (next - oldest) mod 2^24``. Credits count the
packets that may still be sent, so every packet that leaves the window gives
its credit back.

* An ACK inside the window sets the oldest unacknowledged PSN to ``p + 1``
  and adds ``(p + 1 - oldest) mod 2^24`` plus the credit increment to
  credits (``ACKED``).
* A NAK inside the window sets both the oldest unacknowledged and the next
  PSN to ``p`` and adds ``(next - oldest) mod 2^24`` plus the credit
  increment to credits (``NAK_RETRY``). The packets from ``p`` on are sent
  again through new doorbells. A retry timeout is given to the block as such
  a NAK at the oldest unacknowledged PSN.
* Outside the window nothing changes (``STALE``).

Credits saturate at 255. For example, a pair configured with 4 credits that
was granted a doorbell of 4 from PSN 100 and then takes a NAK at PSN 102 has
4 credits again, and its next doorbell of 2 is granted from PSN 102. Without
the returned span the credits of lost packets would never come back.

``DOORBELL`` with count ``n``: when ``n > 0`` and credits are at least ``n``,
the record is ``GRANTED`` with the next PSN as first PSN, the next PSN advances
by ``n`` and credits fall by ``n``. Otherwise ``NO_CREDIT``.

Key check
~~~~~~~~~

Only an in-order ``RECV`` looks up its memory key. Key bits [9:0] select the
entry, bits [12:10] must equal the entry's check bits, and bits [31:13] are not
used. The lookup passes when every one of these holds:

* the entry is valid,
* its check bits equal key [12:10],
* its protection domain equals the pair's,
* its rights and the pair's allowed access both have the bit of the opcode
  (bit 0 send, bit 1 RDMA write, bit 2 RDMA read, bit 3 atomic),
* the event's length is at most the entry's length,
* for an atomic (opcode 3), the event's length is exactly 8.

An atomic (``CmpSwap`` or ``FetchAdd``) works on one 64-bit word, and the
header parser always gives it a length of 8, so any other length means that
the header was corrupted on the way. Such an atomic fails its lookup even
when the entry is long enough. For example, an atomic of length 16 against a
valid entry of length 4,096 with every right gives ``KEY_FAULT``, and so does
an atomic of length 8 against an entry of length 4. The record is the same
``KEY_FAULT`` as for any other failed lookup, with no code of its own, and
the firmware decides how the requester is told. The lookup is still issued,
and takes as long as any other. This rule holds from Release 1.2. Releases
1.0 and 1.1 judge an atomic by the other rules alone.

A failed lookup gives ``KEY_FAULT``. The state update of the event stands (the
expected PSN and MSN have advanced) because the write-back does not wait for
the lookup.

Key faults
~~~~~~~~~~

A ``KEY_FAULT`` record marks its pair as faulted. Every later record of a
faulted pair, of type ``RECV``, ``ACK`` or ``DOORBELL``, leaves with status
``FLUSHED`` in place of its own status, so that nothing after the fault is
acknowledged. The mark belongs to the pair's row, so a ``QPN_MISMATCH``
record on a marked row also leaves as ``FLUSHED``, and so does a second
``KEY_FAULT``. ``QP_CONFIG`` of the row clears the mark. The mark is applied
as records leave their slice, in record order, so it covers every event that
entered after the faulted one, including those already in flight. A core reset
clears every mark.

Key table
---------

The key table holds 1,024 entries of 128 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127
     - valid
   * - 126:124
     - check bits
   * - 123:120
     - rights
   * - 119:96
     - protection domain
   * - 95:64
     - length in bytes
   * - 63:0
     - base address

An entry is written by two ``KEY_WRITE`` beats. Bit 123 of the beat is the half
number, bits [109:100] the key index, and bits [63:0] the data: the first half
(0) carries entry bits [63:0] and the second half (1) entry bits [127:64]. The
first half is held in a staging register and sets its valid bit. The second
half commits the entry if the staging register is valid and holds the same
index, and then clears the valid bit. A core reset clears the staging register,
and the key table is cleared to zero (every entry invalid) after every core
reset.

Two cases break this sequence, and each produces an ``ERROR`` record with code
2 (orphan key half): a second half that finds no matching first half, and,
from Release 1.4, a first half that finds the staging register valid and so
orphans the half held there. The record carries the beat's own bits like every
``ERROR`` record, so its bit 123 tells the two cases apart. ``ERRORS`` counts
these records with the others.

.. list-table:: Key-table halves
   :header-rows: 1

   * - Half
     - Staging register
     - Outcome
     - Record
   * - first (0)
     - empty
     - held, valid bit set
     - none
   * - first (0)
     - valid, any index
     - replaces the held half, valid bit stays set
     - ``ERROR`` code 2 from Release 1.4, none in Releases 1.0 to 1.3
   * - second (1)
     - valid, same index
     - entry committed, valid bit cleared
     - none
   * - second (1)
     - empty, or valid with another index
     - dropped, staging register left as it was
     - ``ERROR`` code 2

When a first half replaces a valid staging register, the half held there is
lost and its entry is never committed. The record lets the firmware see that a
key was not written. The record names the new half (its index and data), not
the one that it replaced, which is the last first half sent before it. For
example, a first half of key 20 followed by a first half and a second half of
key 21 commits key 21 and leaves key 20 as it was. The first half of key 21
produces an ``ERROR`` record with status 2, bit 123 low, key index 21 in bits
[109:100] and its own data in bits [63:0]. A first half does not close the
port, and it does not reopen a port that a second half has closed (see
`Ordering`_). The record shares code 2 with a dropped second half, because a
new code would need a new connection into the record path at the far end of
the spine. This rule holds from Release 1.4. Releases 1.0 to 1.3 replace the
staging register without a record, and ``ERRORS`` does not count the half.

Registers
---------

``REG_WRITE`` and ``REG_READ`` carry the register address in bits [107:100],
and ``REG_WRITE`` its data in bits [63:0]. A read produces a ``REG_DATA``
record with the address in [107:100] and the value in [63:0]. A write to a
read-only or unknown address produces an ``ERROR`` record with code 3 and
changes nothing. A successful write produces no record.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - RO
     - release identifier, see below
   * - 0x01
     - ``SCRATCH``
     - RW
     - 64 bits, reset to zero
   * - 0x02
     - ``EVENTS``
     - RO
     - [31:0] events passed to the slices since reset
   * - 0x03
     - ``ERRORS``
     - RO
     - [31:0] ``ERROR`` records produced since reset
   * - 0x04
     - ``TIMESTAMP``
     - RO
     - ``ts_now``
   * - 0x05
     - ``STATUS``
     - RO
     - [0] ``ts_valid``, [1] initialization done
   * - 0x06
     - ``KEY_WRITES``
     - RO
     - [31:0] key-table entries committed since reset

The counters wrap at 2^32. ``EVENTS`` counts beats of kinds 0x1 to 0x4.
Bits that the map does not name read as zero.

The low byte of ``ID`` is the revision of the block's function. It is 0
through Release 1.3 and 1 from Release 1.4, whose change to orphaned key
halves (see `Key table`_) was made as a metal-only revision of the 800 MHz
die. The 1.0 GHz grade has the same function and reads the same ``ID``,
although its masks are all new, so ``ID`` does not tell the grades apart.
The grade is identified outside the block, by the NIC's own device
identification.

.. list-table:: ``ID`` by release
   :header-rows: 1

   * - Release
     - ``ID``
   * - 1.0 to 1.3
     - 0x0000_5350_5000_0100
   * - 1.4 (800 MHz) and 1.5 (1.0 GHz)
     - 0x0000_5350_5000_0101

Timestamp
---------

``tmr_ts`` is sampled in the ``tmr_clk`` domain and carried into the core
domain by a four-phase handshake, where it becomes ``ts_now``. ``ts_valid`` is
low after a core reset until the first value arrives, and low while the timer
domain is in reset and until the first value after that reset arrives. While
``ts_valid`` is low, records carry zero in place of the timestamp. A core
reset clears ``ts_now`` to zero. Otherwise ``ts_now`` keeps its last value
while ``ts_valid`` is low.

The age bound follows from the handshake. The timer side samples ``tmr_ts``
into a holding register and raises its request only when both request and
acknowledge are low. Each direction crosses a two-stage synchronizer, which
takes at most three receiving periods, and the receiving side answers in the
following cycle, so one crossing costs at most four receiving periods. With T
the timer period (6.4 ns) and t the core period, one full handshake takes at
most 8T + 8t. The core loads a sample at most 4t after it was taken, and
keeps it until the next sample is loaded, one handshake later. The sampled
value can itself be one timer period old. The age of ``ts_now``, the time
since ``tmr_ts`` last held that value, is therefore at most 9T + 12t.

A ``TIMESTAMP`` or ``STATUS`` read returns ``ts_now`` or ``ts_valid`` as it was
at most four cycles after the read beat was accepted, so the value that a
``TIMESTAMP`` read returns was on ``tmr_ts`` no more than 9T + 16t before the
read beat was accepted, and never later than the record leaving. A record's
timestamp is the value that ``ts_now`` held at most four cycles before its
slice accepted the event.

The bounds depend on the core period, so each speed grade (*Foglia-SPP
specification*, section "Speed grades") has its own.

.. list-table:: Timestamp bounds by grade
   :header-rows: 1

   * - Grade
     - t
     - Handshake, 8T + 8t
     - Age of ``ts_now``, 9T + 12t
     - Through a ``TIMESTAMP`` read, 9T + 16t
   * - 800 MHz
     - 1.25 ns
     - 61.2 ns
     - 72.6 ns
     - 77.6 ns
   * - 1.0 GHz
     - 1.0 ns
     - 59.2 ns
     - 69.6 ns
     - 73.6 ns

The value loaded first after a core reset is an exception. A request that
the timer side raised while the core was in reset is taken when the core
leaves it, so that value can be as old as the reset was long. It is replaced
one handshake later, long before ``in_tready`` opens at the end of
initialization, so no read or record carries it.

Ordering
--------

Where two requests can meet, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two events of one pair
     - Processed in stream order. The later event sees every state change of
       the earlier one, however close together they arrive.
   * - Records of one pair
     - Leave in stream order.
   * - Records of different pairs in one slice
     - Leave in the order the slice accepted the events. A later event can
       be accepted ahead of a parked one of another pair, so this order is
       not the stream order.
   * - Records of different slices, and ``REG_DATA`` and ``ERROR`` records
     - The order between them is free. ``REG_DATA`` and ``ERROR`` records
       leave in stream order among themselves.
   * - ``KEY_WRITE`` against lookups
     - A lookup of an event that entered before the second half reads the
       old entry. A lookup of an event that entered after it reads the new
       entry. ``in_tready`` is low from the second half until every lookup
       of an earlier event has returned and the entry is committed. That
       takes about 20 cycles at full traffic and more with parked events,
       and lasts while ``out_tready`` is held low with records waiting.
       After a second half that finds no matching first half, ``in_tready``
       is low until the half is dropped: two cycles when nothing waits ahead
       of it, longer while its ``ERROR`` record waits for room in the record
       buffer.
   * - ``REG_WRITE`` against traffic and ``REG_READ``
     - A read returns every write that entered before it. ``EVENTS`` and
       ``ERRORS`` count exactly the beats that entered before the read.
   * - Lookups from several slices on one key bank
     - Served one a cycle, round robin over the slices. Each slice's lookups
       complete in its request order. Records are not reordered by it.
   * - Queue-pair events on the same row of one slice with different
       QPN[23:10]
     - The event whose upper bits match the configuration is processed. The
       other is refused with ``QPN_MISMATCH``.

Resets
------

Both resets are sampled by their own clock, so the clock must run while the
reset is low, for at least three cycles. A core reset (``rst_n`` low) drops every event in flight and every record not
yet taken, clears all queue-pair state, key-table entries, registers, counters,
key faults and the staging register, and sets ``ts_valid`` low. It leaves the
timer domain alone. ``in_tready`` and ``out_tvalid`` are low during the reset
and until the initialization that follows it is done. Initialization clears
all 256 rows of each slice and all 256 rows of each key bank, and takes 260
cycles or fewer after ``rst_n`` rises (plus two cycles for the synchronizer).
The first beat is accepted in the first cycle in which ``in_tready`` is high.

A timer reset (``tmr_rst_n`` low) resets only the timer domain. ``ts_now``
keeps its value, ``ts_valid`` falls within four ``clk`` cycles of the timer
reset acting, and the handshake restarts when the reset ends. Event traffic
goes on undisturbed.

``ts_valid``, bit 0 of ``STATUS`` and every timestamp are undefined until
``tmr_rst_n`` has been low for three running ``tmr_clk`` cycles, and while
``tmr_clk`` is stopped. To keep them meaningful from power-up, run ``tmr_clk``
and let the timer reset act before ``rst_n`` is released.

Throughput and latency
----------------------

The block accepts one beat a cycle when the events are spread evenly over the
four slices and events of one pair are at least seven cycles apart. Spread
evenly means that each group of four events in stream order holds one event
for each slice, in any order. One slice accepts one event every two cycles. A
pair's lock is held from acceptance at cycle A to the write-back at A+5, six
cycles. A key lookup returns to the slice within six cycles of its request
when no other slice uses the same bank. An event whose pair is locked waits in
the slice's hold queue, and other pairs pass it.
