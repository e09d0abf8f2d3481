mutants_04: better tests for the survivors of the other draws
=============================================================

Two of the four other draws of Release 1.3 missed the bar for all modules
(mutants_03): the slice's seed 2 at 23 of 30 and the top's seed 3 at 25 of
30. Their survivors change when an event is accepted, values that no run
set, or the initialization. The bench now checks these from the
specification, the RTL is unchanged, and every draw named below passes both
bars.

What the bench checks now
-------------------------

**The cycle of a record whose path is free.** The *Foglia-SPP
specification* (section "Pipeline") fixes when a slice accepts an event: in
the first read slot after it reaches the input register, when its pair has
no lock and no parked event and no release of a parked event takes that
slot. The bench cannot see the read slot, but it can see what follows from
it. On the idle block an in-order ``RECV`` with a lookup takes the same
number of cycles from acceptance at the pins to egress every time, one value
for each slice and parity of the acceptance cycle (21 and 20 cycles on every
slice). The new run measures those eight values first and then marks
some events as probes. A probe must take exactly its idle latency, or two
cycles more for each read slot that a release of a parked event took ahead
of it (seen as a record of the same slice leaving in the cycle the probe
would have used). The probes meet:

* another pair that holds a lock, 1 to 5 cycles ahead, on a row that differs
  in one bit, for every bit and both values of it,
* another pair with an event parked behind its lock,
* a burst of 14 events of one pair that fills the hold queue, with events
  of eight other pairs following while the queue drains,
* rows that last filled every hold-queue entry, once the queue is empty.

720 probes pass on the RTL.

**Every field, row and entry.** Every row of every slice is configured with
an upper QPN of its own. The 256 events of each slice then walk the 32 bits
of the length through the four ingress entries, each bit once set just
above its key's limit (``KEY_FAULT``) and once at the limit. Half the rows
take a fault, and the rows between them must stay unmarked. A beat
of a random kind then goes to each of the 1,024 rows with the bits that its
kind leaves undefined set at random (the PSN of a doorbell, the memory key
of an ``ACK``, the upper operand bits), and they must change nothing. Bursts
of 18 events of one pair on rows 0x00, 0xFF, 0x55 and 0xAA of every slice
fill all 12 hold-queue entries with each row bit at both values.

**The timestamp's high bits.** The bench drives ``tmr_ts`` from
0xFFFF_7FFF_FFFF_FF6A, so bits 63:48 and 46:8 are set from the start and
carry into bit 47 about 1 us into each run. Before, it started at
0x0000_0007_1000_0000, and bits 12 and above never changed in any run.

**Initialization from below.** The specification (sections "Resets" and
"Registers and initialization") has the slices leave reset four cycles after
``rst_n`` rises and clear one row a cycle, and keeps ``in_tready`` low until
every slice has raised ``init_done``. The port therefore cannot open before
260 cycles, and the bench now fails an opening before 260 cycles as well
as one after 262. On the RTL it opens after 262.

**Events in the first cycles after a reset.** The rows that the sweep
reaches last (0xFE and 0xFF of each slice) are configured, the core is
reset, and the beats queued during the reset are taken in the first cycles
that ``in_tready`` is high: a doorbell to each (``QPN_MISMATCH``), an
``ACK`` of the cleared row (``NOT_READY``), new configurations and lookups.

**Counters past their low bits.** 272 beats of unknown kind take ``ERRORS``
past bit 8, and ``EVENTS`` is read after more than 4,096 events.

These are all in a new run, ``+test=fields`` (21,256 cycles, about
1.2 s in the simulator), the twelfth and last that the bench may have. The
timestamp start and the lower bound apply to every run. The probes, the
length walk, the row marks, the bursts, the timestamp start and the lower
bound were each first seen to fail in the simulator on a copy of the RTL
with one of the survivors made by hand, before the sign-off runs.

Commands
--------

Each draw into a folder of its own, at most two at once, three threads
each::

   signoff run signoff/spp_slice.toml --only mutants -j 3 [--seed N] --out build/bench_a/mut_slice_{default,seedN}
   signoff run signoff/foglia_spp.toml --only mutants -j 3 [--seed N] --out build/bench_a/mut_top_{default,seedN}
   signoff run signoff/spp_slice.toml --only lock,design,bench -j 3 --out build/bench_a/slice-bench
   signoff run signoff/foglia_spp.toml --only lock,design,bench -j 3 --out build/bench_a/top-bench

The twelve runs also passed in the simulator, with the command line of
``make sim`` and logs of their own.

Results
-------

Before is mutants_03 (seeds 2 and 3) and release_04 (default), after is
this bench. The bars are 26 of 30 (85%) over all modules and 14 of 20 (70%)
in control logic.

.. list-table::
   :header-rows: 1

   * - Level, seed
     - All, before
     - All, after
     - Control, before
     - Control, after
     - Survivors after
     - Time
   * - slice, default
     - 29 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20
     - 27, 103 (control)
     - 293 s
   * - slice, 2
     - 23 of 30 (FAIL)
     - 28 of 30
     - 20 of 20
     - 20 of 20
     - 7, 13
     - 225 s
   * - slice, 3
     - 26 of 30
     - 28 of 30
     - 19 of 20
     - 19 of 20
     - 8, 9, 91 (control)
     - 264 s
   * - top, default
     - 30 of 30
     - 30 of 30
     - 18 of 20
     - 18 of 20
     - 90, 103 (control)
     - 555 s
   * - top, 2
     - 26 of 30
     - 26 of 30
     - 18 of 20
     - 18 of 20
     - 2, 4, 12, 26, 91 and 95 (control)
     - 681 s
   * - top, 3
     - 25 of 30 (FAIL)
     - 26 of 30
     - 18 of 20
     - 19 of 20, one more set aside
     - 3, 5, 9, 14, 97 (control)
     - 636 s

Every run passed with no mutant on, in Verilator, so the new run also
builds and passes there. The top's seed 3 was first drawn before the last
case of the new run (the burst that fills the hold queue) was added. It was
drawn again on the final bench at four threads (454 s, into
``build/mut14/top_seed3``) with the same result: 26 of 30 and 19 of 20, the
same survivors. The other five draws and both bench checks ran on the
final bench. The slice's seed 2 was also run once before that case, with 27
of 30 (mutant 15 still standing).

The bench checks passed at the slice (``PASS bench 15 of 15 items passed,
154 s``, tested through the top as ``u_slice_0`` to ``u_slice_3``) and at
the top (``PASS bench 16 of 16 items passed, 123 s``), both with the
workload's figures unchanged (1,000 and 500 events per 1,000 cycles, 5,644
cycles).

Survivors
---------

Slice, seed 2. Mutants 5 (``init_done`` raised in the first cycle of the
sweep) and 15, 16, 17 and 18 are caught. Mutant 5 fails the lower bound on
initialization (``initialization took 259 cycles after rst_n rose``) in the
first run that the command tries (``registers``), and no other check sees
it. The key banks finish their sweep two cycles before the slices, so the port
opens three cycles early, and a beat needs more cycles than that to reach a
context bank. Mutant 15 is the row match stuck at 1 for entry 8 alone, so
it shows only while entry 8 is full. The burst case catches it. Mutant 16
(bit 41 of ingress entry 2, length bit 17 of the event) and 18 (row 220
marked by a fault on any row of its slice) fail the field walk. Mutant 17
(entry 10 matching while empty) fails the probes of rows that filled the
queue. Two stand:

* 7, bit 3 of the write-back lock's row stuck at 1 in the in-flight match.
  A copy with the same change in the first lock (``lock_row[0]``) fails the
  new run, and this one does not. The write-back lock is held only at A+5,
  a write slot. For a row with bit 3 clear it drops out of the match, the
  case that mutants_02 argued for the top's mutant 103. For a row that
  differs from the locked one only in bit 3, the event parks in that write
  slot instead of waiting in the input register. It is released at A+6,
  behind any older parked event, which is when it would have been accepted
  from the input register. Only the credit of its input entry comes back a
  cycle early. The
  interface fixes the rates of ``in_tready`` and not its cycles, so this
  changes nothing that the specification fixes.
* 13, bit 2 of ``key_req_slot``'s reset value. The port differs only from
  reset to the first key request, while ``key_req_valid`` is low. The top
  writes the slot into its request queue only with ``key_req_valid``
  (*Slice partition ports*), so no bank, result or record sees it.

Slice, seed 3. Mutants 17 (bit 8 of hold-queue entry 6 lost in the compare
with the locks, which releases a parked event while its pair is locked) and
20 (the lock of stages A+3 and A+4 always valid) are caught by the bursts
and the probes. Three stand:

* 8, the chip enable of context bank 1 stuck at 1. The bank reads its row
  in cycles where nothing uses the data, and is enabled during reset, where
  the sweep that follows writes every row. The command does not set it
  aside because the enable also acts in reset. Nothing at the pins changes.
* 9, ``row_hit[2]`` inverted. While entry 2 is empty every event parks and
  is released in the next read slot, so an event that reaches the input
  register in a read slot is accepted two cycles late, on the idle block as
  well. The probes compare with the idle latency and cannot see a shift
  that is always there, and the interface gives no latency from pin to pin.
  It is a weakness of the bench. A fixed latency in the specification, or
  in the slice's port timing, would let the probes catch it.
* 91 (control), ``out_credit`` stuck at 0 in ``egress_ready``. A credit
  returned in a cycle is spent one cycle later, so with its credits used up
  a slice sends a record a cycle late. The interface fixes one record a
  cycle out of the merge after a pause and 500 per 1,000 cycles for a
  slice, which the backlog run still measures, and leaves the cycle of each
  slice's record to the merge. It stands with that reason.

Top, seed 3. Mutant 7 (bit 12 of the stamp toward the slices stuck at 0) is
caught by the new timestamp start, in every run. The in-flight match of
slice 0 stuck at 1 (95 in mutants_03, 96 in this run, where a new control
mutant was set aside by rule and the draw moved by one) fails the probes
behind a locked pair. Four of all modules stand, which is still within the
bar:

* 3, ``bank_busy`` of key bank 2 stuck at 0. The bank is busy during the
  clearing sweep and in the cycle of a key-table commit. The sweep runs
  only while every slice is in its own sweep, and the commit fires only
  when every request queue of the crossbar is empty, so no bank has a
  request to grant while it is busy. The term is redundant, so this
  mutant (and seed 2's mutant 26, the same term stuck in ``bank_grant``)
  changes nothing.
* 5, bit 23 of ``error_count`` stuck at 0. It shows only once 2^23 =
  8,388,608 ``ERROR`` records have been produced. The register port takes
  one beat a cycle at most, so a test needs more than 8.4 million cycles
  (10.5 ms of simulated time), against a watchdog of 40,000 cycles a run
  and 40 s for all twelve runs. The counter is separate scan flops in the
  netlists, so it cannot be preloaded. The new run carries ``ERRORS`` past
  bit 8 and ``EVENTS`` past bit 12 instead. This is a weakness of the
  bench, not an equivalent mutant.
* 9, the reset term of slice 1's context-bank enable stuck. As for slice
  mutant 8, the bank is enabled during reset and the sweep then writes
  every row.
* 14, the clock of the ICG of request-queue entry 0 inverted. The entry
  loads half a cycle early, on the falling edge, with the value that the
  rising edge would load, because its inputs change only at rising edges.
  The entry is never written while it is the head being read, since a
  slice sends a request only against a credit that the queue returns after
  the pop. In a simulation without delays nothing else changes. The fault
  is one of timing, for the timing checks and not for the bench.

One control mutant stands, 97 (96 in mutants_03), the reset of the
timestamp crossing's request history lost. The request's rise is then
seen in every cycle in which the synchronized request is high, and
``ts_now`` is loaded again with the same sample, which the timer side
holds until the acknowledge comes back. ``ts_valid`` follows the same
rise and the timer's reset as before.

Top, seed 2. The same six survive, within both bars, and none of
them changes what the specification fixes:

* 2, slice 1's hold-queue row match stuck at 0. An event of a pair with a
  parked event and no lock is not seen to match. Its pair's parked event is
  then eligible and goes ahead of the input, as the specification orders,
  so the event waits in the input register instead of parking and then
  parks behind the lock that the release takes. The order and every record
  stay the same, and only the credit of its input entry returns later.
* 4, the reset of the dispatcher's ``command_valid`` lost. The flop is
  loaded with ``take_command`` in every cycle, which is low while the pin
  register is in reset, so it is low after the first cycle of a reset, and
  the interface requires at least three.
* 12, the history term of the timestamp request's rise inverted. The core
  loads the same sample one cycle later in each handshake, as for the top's
  mutant 90 in mutants_02, far inside the bound on the age of ``ts_now``.
* 26, ``!bank_busy`` stuck at 1 in ``bank_grant``. Redundant, as for seed
  3's mutant 3.
* 91 (control), the enable of key result register 1 held on. The register
  loads in every cycle, and the slice reads ``key_rsp_entry`` only with
  ``key_rsp_valid``.
* 95 (control), the reset term of the egress register's enable lost. The
  register then keeps its last record through a reset, while
  ``out_tvalid``, a flop of its own, is low. The interface fixes
  ``out_tdata`` only while ``out_tvalid`` is high.

Default draws. The slice's survivors are those of release_04, 27 and 103,
with the reasons that mutants_02 gives, and so are the top's, 90 and 103
(control). The top's mutant 103, the write-back lock left out of slice 3's
match, is the case of the slice's seed-2 mutant 7 for rows with bit 3
clear.

Not run
-------

Seeds 4 and 5 were not drawn. They are drawn once, on the final bench of
Release 1.4. Coverage and the netlist simulations (gatesim) were not run on
the new bench, nor ``make sim`` itself, whose logs go to the CI folder.
