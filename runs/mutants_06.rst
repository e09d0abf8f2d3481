mutants_06: mutant draws of seeds 2 to 5 on the 1.0 GHz grade
===============================================================

The grade's RTL is Release 1.4's, merged, and its bench is the locked one,
run at ``+period_ns=1.0``. Seeds 2 to 5 were drawn once each at both levels,
one after another at three threads, each into a folder of its own, from
22:53 to 23:54, beside the trial's layout runs and the first whole sign-off
runs::

   signoff run signoff/spp_slice_1000.toml --only mutants --seed N -j 3 --out build/mut15/spp_slice_1000_seedN
   signoff run signoff/foglia_spp_1000.toml --only mutants --seed N -j 3 --out build/mut15/foglia_spp_1000_seedN

The default draw is part of each whole sign-off run (release_06).

.. list-table::
   :header-rows: 1

   * - Level, seed
     - All modules (bar 85%)
     - Control (bar 70%)
     - Verdict
     - Release 1.4 (mutants_04, mutants_05)
     - Time
   * - slice, 2
     - 28 of 30 (93.3%)
     - 20 of 20
     - pass
     - 28 of 30, 20 of 20
     - 173 s
   * - slice, 3
     - 28 of 30 (93.3%)
     - 19 of 20
     - pass
     - 28 of 30, 19 of 20
     - 212 s
   * - slice, 4
     - 26 of 30 (86.7%)
     - 20 of 20
     - pass
     - 27 of 30, 20 of 20
     - 292 s
   * - slice, 5
     - 25 of 30 (83.3%)
     - 17 of 20 (85%)
     - FAIL
     - 25 of 30, 17 of 20
     - 320 s
   * - top, 2
     - 26 of 30 (86.7%)
     - 18 of 20
     - pass
     - 26 of 30, 18 of 20
     - 583 s
   * - top, 3
     - 26 of 30 (86.7%)
     - 19 of 20
     - pass
     - 26 of 30, 19 of 20
     - 615 s
   * - top, 4
     - 27 of 30 (90%)
     - 19 of 20
     - pass
     - 27 of 30, 19 of 20
     - 638 s
   * - top, 5
     - 28 of 30 (93.3%)
     - 20 of 20
     - pass
     - 28 of 30, 20 of 20
     - 649 s

Every draw gives Release 1.4's counts but the slice's seed 4, which catches
one fewer (26 against 27). At 1.0 ns the draw set three mutants aside by its
rule (a RAM's idle pins, unused reads or order of words, or scan mode) and
proved one equivalent, so it drew another set than at 1.25 ns. The slice's
seed 5 stays one under the bar, as in mutants_05.

Survivors
---------

The bench is locked, so no test was written for them. They stay listed
with the test that each needs, for the release that opens the bench:

* Hold queue and in-flight match (slice 2, 3, 4 and 5; top 2): a row-hit
  bit or a lock-row bit stuck, and ``input_matches`` stuck at 0. A run that
  parks events behind every lock and hold-queue row, with rows that differ
  in each bit of the row index, and checks each released record's cycle.
* Resets held off (slice 5; top 2 and 3): ``rst_n_q`` stuck at 1 in the
  completion buffer's output register and the key credit, and the
  dispatcher's queue reset. A reset in the middle of traffic that checks
  every output from the reset to its first valid record.
* Clock-gate clock inverted (slice 5; top 3): a gate's clock pin inverted.
  A check of the cycle of each record against the model under a busy
  slice, so that a register loaded half a cycle late shows.
* Key table and bank arbitration (top 2, 3 and 4): ``bank_busy`` stuck and
  a return gate's enable stuck at 1. Lookups that collide on one bank in
  consecutive cycles, with each record's cycle checked.
* Credit and idle terms (slice 3 and 5; top 4): ``out_credit`` stuck at 0,
  ``buffer_busy`` stuck at 0, a slice-credit bit stuck in the dispatcher's
  idle term. Egress back-pressure held for longer than the buffers, and a
  check of ``in_tready`` in every cycle against the model's credits.
* Long counters and high bits (top 3 and 5): ``ERRORS`` bit 23 and an
  MSN's bit 23 stuck at 0, and an ACK offset's bit 10. These need counts
  past 2^23 or ACK windows past 1,024, which a short run does not reach.
* Initialization and doorbells (slice 4 and 5; top 4): ``init_done``'s
  sweep end, a doorbell's grant term, ``c_recv_in_order`` in the record's
  MSN and ``checks_pass`` in the write enable. Doorbells with zero packets
  at each operand bit, refused events of every kind with the context write
  checked, and a read of every row right after initialization.
* Timestamp request edge (top 2 and 3): the request-rise term inverted and
  its history register's reset. The own timestamp simulation checks the
  crossing's age and handshake at both periods, but not through the top's
  bench, whose ``timer`` run does not time each request.
