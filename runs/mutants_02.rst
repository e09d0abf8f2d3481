mutants_02: better tests for the surviving mutants
==================================================

The mutant check ran on both levels on the frozen RTL, with the slot check
of key results back in the completion buffer (assertions are left out of the
mutated RTL, so it plays no part here)::

   signoff run signoff/spp_slice.toml --only mutants --out build/bench/slice-mutants
   signoff run signoff/foglia_spp.toml --only mutants --out build/bench/top-mutants

Both passed their bars, with seven survivors between them::

   PASS  mutants      2 of 2 items passed, 232 s
           note: survivor 3 (all): rtl/slice/spp_slice_hold_queue.sv:64: 'park && free_slot[i]' stuck at 0 as the condition of 'eligible_next[i] = input_stays_free;', in the logic of u_hold_queue.eligible_next
           note: survivor 27 (all): rtl/slice/spp_slice_completion.sv:129: u_completion.g_slot[6].stamp_hit stuck at 0 as the condition of 'if (stamp_hit) begin', in the logic of u_completion.g_slot[6].fault_q
           note: survivor 103 (control): rtl/slice/spp_slice_update.sv:297: 'c_write <= is_config' stuck at 1, in the logic of u_update.c_write
           note: survivor 105 (control): rtl/slice/spp_slice_admission.sv:51: u_admission.key_credit_ready stuck at 1
   PASS  mutants      2 of 2 items passed, 356 s
           note: survivor 7 (all): rtl/slice/spp_slice_hold_queue.sv:40: u_slice_1.u_hold_queue.valid[7] inverted in 'valid[i] && entry[i][9:2] == input_row', in the logic of u_slice_1.u_hold_queue.row_hit
           note: survivor 90 (control): rtl/top/spp_timestamp_sync.sv:82: u_timestamp_sync.request_history inverted
           note: survivor 103 (control): rtl/slice/spp_slice_admission.sv:44: u_slice_3.u_admission.lock_valid[2] stuck at 0 in 'lock_valid[k] && lock_row[k] == input_row', in the logic of u_slice_3.u_admission.lock_match

Three of them change what the specification fixes, and the bench now
catches them. Of the other four, three change nothing that the
specification fixes, and one (top 90) cannot show in any simulation of the
RTL, for the reasons given below. Each case was
first tried on a copy of the RTL with the mutation made by hand, in the
simulator from a random two-state start, and then in a new mutant run of
the sign-off command.

Caught by new cases
-------------------

**Slice 105, key-request credit.** With ``key_credit_ready`` stuck at 1 a
slice accepts a ``RECV`` without a key-request credit. No earlier run ever
ran a slice out of credits: the lookups of all four slices together never
exceeded what bank 0 serves in a cycle, because the pins deliver one beat a
cycle. The new case at the end of ``key_order`` first fills every slice's
hold queue with events of one pair (36 rounds over the four slices), then
sends lookups of three other pairs of each slice, all on bank 0. The parked
events and the new ones together let each slice accept up to one lookup
every two cycles, twice its share of the bank, so every slice runs out of
credits and waits. A copy of the RTL with a counter added showed 46 read
slots a slice lost to the credit, all in this case and none in the rest of
the run. The mutant instead pushes a fifth request into a full spine FIFO,
which overwrites the oldest one. The lost lookup's record then waits for
ever, the input stops, and the bench fails with "input stopped under the
bank 0 overload". (With the assertions in place, as when the same change is
planted as a fault in faults_01, the slot check fires first.) On the RTL the
case prints ``bank 0 overload: 322 beats accepted in 388 cycles``.

**Slice 3, eligibility of a newly parked event.** The mutant does not mark
an event that parks in a write slot as ready for the next read slot, so an
event that arrives in the last cycle of its pair's lock leaves two cycles
late, and an event of another pair right behind it goes first. The
specification (*Foglia-SPP specification*, section "Hold queue") releases a
parked event ahead of new input as soon as its pair holds no lock, so the
order is fixed. Two new cases in ``collisions`` check it:

* On an idle slice, a pair's second event follows its first after a gap of
  0 to 10 cycles, with another pair's event right behind it. As the gap
  grows, the second event must start to leave ahead of the other pair's and
  keep doing so; the order may flip only once. The mutant flips it three
  times (gaps 3, 4 and 5).
* The mutation sits in one hold-queue entry, and the idle-slice case only
  ever parks in entry 0, so a sign-off run with that case alone still
  counted the mutant as a survivor. The second case keeps the hold queue full of one
  pair, which frees one entry every six cycles. A second pair's event is let
  through to be accepted four cycles before a release, and its next event
  waits behind the full queue and parks in the freed entry in the last
  cycle of the lock. Its record must leave ahead of a third pair's event
  right behind it. Twelve rounds a slice walk the parked event through all
  12 entries. A copy with the mutation in each single entry fails in each.

**Top 7, a freed hold-queue entry still matching.** In slice 1 the mutant
lets entry 7 match the input while it is empty, so an event of the pair
that last used the entry parks although its pair holds no lock and has no
parked event. The last case of ``release_order_cases`` fills every entry of
the hold queue with one pair, drains it, and then repeats the gap sweep
against that pair and against a pair that never parked. The outcome must
be the same for both. With the mutant the flip comes one cycle earlier for
the stale pair.

While writing these we found that the order checks of the hold-queue cases
in ``collisions`` (a fifth pair passing a fourth event that waits for its
pair's write-back) were started by ``fork ... join_none`` with arguments that
the simulator reads only once the parent blocks, which was after the whole
stimulus had been queued. They watched the wrong pair and record and could
not fail. A first fix copied the arguments into automatic variables of the
fork, but the sign-off command's bench build of that version had not
finished after 60 minutes (``error run: make had not finished after 60
minutes``), against about two minutes before. The bench now keeps the order
in which every record left (``taken_serial``) and checks each expected order
once both records are out, at the end of ``drain``. Both the old cases and
the new ones use it, and the old cases now check the order that their
comment states: the fifth pair's record leaves before the fourth event's,
not before the record after it. All 192 of these checks pass, and all fail
when the comparison is inverted.

Survivors left, with the reason
-------------------------------

**Slice 27**, ``spp_slice_completion.sv`` line 129, slot 6::

   if (stamp_hit) begin
     address_q <= stamp;
     fault_q <= 1'b0;

With the condition stuck at 0 for ``fault_q`` only, the timestamp write
loads ``fault_q`` with the key check of whatever result is on the inputs.
``fault_q`` is read only for a record that made a lookup (``slot_lookup``),
and such a record leaves only after its result has arrived, at A+8 or later,
which writes ``fault_q`` again. The stamp is written at A+1. The value the
mutant leaves is therefore always overwritten before it is read, and the
clear at the stamp is redundant.

**Slice 103**, ``spp_slice_update.sv`` line 297::

   c_write <= is_config
              || (checks_pass && is_recv && (in_order || (!behind && !nak_outstanding)))
              || (checks_pass && is_doorbell && grant);

With the first term stuck at 1 every event writes its row back, also those
that change nothing (``QPN_MISMATCH``, ``NOT_READY``, ``DUPLICATE``,
``DROPPED``, ``STALE``, ``NO_CREDIT``). Such an event writes back exactly
the context that it read at A+1, and the row's lock keeps every other event
of the row out from A to the write-back at A+5, so the row holds the same
value afterwards. The spare bits of the row are written as zero by every
write-back and the clearing sweep. Only the power of the banks changes.

**Top 103**, ``spp_slice_admission.sv`` line 44, slice 3: the lock of the
write-back stage (``lock_valid[2]``) is left out of the in-flight match.
That lock is held only in cycle A+5, which is always a write slot, and no
event is accepted in a write slot. An event of the pair that reaches the
input register in that cycle then waits there instead of parking, and is
accepted at A+6 from the input instead of being released from the queue at
A+6. Because it occupies the input register, no event can park behind it,
so every parked event is older than it and would go first in either case;
the acceptance order is the same. What moves is the credit for the next
input entry, which comes back one cycle later. That shifts ``in_tready``
by a cycle in traffic where events of a pair are closer than seven cycles,
for which the interface gives no rate, and the four credits still cover the
round trip of seven cycles.

**Top 90**, ``spp_timestamp_sync.sv`` line 82: the history of the
synchronized request is inverted, so the core sees the request's rise one
cycle late and loads ``ts_now`` (and raises ``ts_valid``) one cycle later in
each handshake, with the same sample. Every value of ``ts_now`` and its
order stay the same; only the moment it changes moves by 1.25 ns. The
bound on the age of ``ts_now`` (*Foglia-SPP interface*, section
"Timestamp", 72.6 ns) counts three receiving periods for each synchronizer,
while a simulation without delays never takes more than two. In simulation
the handshake takes at most 6T + 6t = 45.9 ns against the 8T + 8t of the
bound, and the age stays at most 7T + 10t = 57.3 ns with the mutant, far
inside 72.6 ns. The mutant would use up one of the spare periods only when
every synchronizer takes its third period, which no run of the RTL can
produce, so no bench run can catch it. We note it as a gap of the RTL
bench and not as a proof that the line is redundant.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all
     - Mutants caught, control
     - Survivors
   * - slice, before
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 3, 27, 103, 105
   * - slice, after
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 27, 103
   * - top, before
     - 29 of 30 (96.7%), one more proved equivalent
     - 18 of 20 (90%)
     - 7, 90, 103
   * - top, after
     - 30 of 30 (100%), one more proved equivalent
     - 18 of 20 (90%)
     - 90, 103

The bars are 85% of all mutants and 70% of the control ones. In the after
runs mutant 3 failed ``collisions`` on the tenth round of the full-queue case
(``record 20 of pair 108 left after record 10 of pair 112``, the same
failure as the hand-made copy with the mutation in entry 3), mutant 105
failed ``key_order`` (``input stopped under the bank 0 overload``, 214 beats
in 2,000 cycles), and top mutant 7 failed ``collisions`` with::

   BENCH FAIL cycle 10906 test collisions: slice 1: order against a row that filled the hold queue '{'h0, 'h0, 'h1, 'h1, 'h1, 'h1, 'h1, 'h1}, against a fresh row '{'h0, 'h0, 'h0, 'h1, 'h1, 'h1, 'h1, 'h1}

The before runs used the command's default number of cores. The after runs
used four (``signoff run ... -j 4 --only design,bench,mutants`` into
``build/bench/slice-final`` and ``build/bench/top-final``) and also passed
their design and bench checks. The draw is the command's default seed, and
no other seed was tried. The new cases take ``collisions`` from 7,776 to
18,068 cycles and ``key_order`` from 2,376 to 2,865, and each of the ten
runs still takes one to three seconds in the simulator.
