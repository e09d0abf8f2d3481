faults_01: the review cases put back into the RTL
=================================================

Each finding of the design review that a bench run covers (R1 to R4 and S1
to S3, *Design review*) and both counterexamples of the protocol models
(*Protocol models*) is now a deliberate fault of the RTL, kept as a patch in
``tests/faults/`` and listed as a ``[[fault]]`` of a sign-off configuration.
The sign-off command plants each patch in a copy of the project and must see
the named bench run fail there while it passes on the clean tree. One more
fault gives key results wrong slots, so that the slice's slot check of key
results fires.

A fault inside the slice is listed in ``signoff/spp_slice.toml``, since the
slice's bench is the top's bench with the slice in its place and sees every
one of them. Faults in the top's own modules, and the S1 fault, which spans
both levels, are listed in ``signoff/foglia_spp.toml``. Each patch changes as
little as it can to bring the reviewed failure back:

.. list-table::
   :header-rows: 1
   :widths: 8 28 8 10

   * - Case
     - Fault (patch)
     - Level
     - Caught by
   * - R1
     - The dispatcher sends to a slice whenever its queue holds a beat and
       ignores the credits (``r1_ingress_credits``).
     - top
     - ``backlog``
   * - R1
     - A slice starts with six egress credits against the merge's four-entry
       buffer (``r1_egress_credits``).
     - slice
     - ``backlog``
   * - R2
     - Acceptance no longer needs a key-request credit
       (``r2_key_credit``).
     - slice
     - ``key_order``
   * - R2
     - The crossbar tags each result with the slot at the head of the
       winning queue, one stage early (``slot_check``).
     - top
     - ``key_order``
   * - R3
     - A core reset leaves the key staging register valid
       (``r3_staging_reset``).
     - top
     - ``core_reset``
   * - R4
     - The key-table commit fires at once, without waiting for earlier
       lookups (``r4_commit_barrier``).
     - top
     - ``key_order``
   * - S1
     - ``key_quiet`` covers issued requests only, and the top does not wait
       for its spine FIFOs and bank pipeline (``s1_quiet_requests``).
     - top
     - ``key_order``
   * - S2
     - QPN[23:10] is not checked against the stored upper QPN
       (``s2_upper_qpn``).
     - slice
     - ``qpn_fault``
   * - S3
     - A ``KEY_FAULT`` record does not set its row's fault mark
       (``s3_fault_mark``).
     - slice
     - ``qpn_fault``
   * - transport model
     - ACK and NAK return only the credit increment, not the packets that
       leave the window (``model_credit_span``).
     - slice
     - ``psn_window``
   * - pipeline model
     - Locks and parked events are matched on the whole QPN, not on the row
       QPN[9:2] (``model_whole_qpn``).
     - slice
     - ``qpn_fault``

Runs
----

Both configurations ran the faults check alone::

   signoff run signoff/spp_slice.toml -j 4 --only faults --out build/bench/slice-faults -v
   signoff run signoff/foglia_spp.toml -j 4 --only faults --out build/bench/top-faults -v

The slice's run::

   PASS  faults       6 of 6 items passed, 726 s
     pass s2_upper_qpn: caught by bench:run/test=qpn_fault: BENCH FAIL cycle 303 test qpn_fault: pair 16 record 10004100000064000001123456789abc, expected 10004108000064000000000000000000 (beat accepted in cycle 278)
     pass s3_fault_mark: caught by bench:run/test=qpn_fault: BENCH FAIL cycle 418 test qpn_fault: pair 64 record 10294400d91959000002123456789abc, expected 10294406d91959000000123456789abc (beat accepted in cycle 381)
     pass r2_key_credit: caught by bench:run/test=key_order: %Error: spp_slice_completion.sv:339: Assertion failed in foglia_spp_tb.dut.u_slice_0.u_completion: key result for slot 0, oldest outstanding lookup is in slot 4
     pass r1_egress_credits: caught by bench:run/test=backlog: BENCH FAIL cycle 2307 test backlog: unexpected record 10294301af4647000017e41aae6a670d, after: backlog on one slice: 500 beats per 1000 cycles
     pass model_credit_span: caught by bench:run/test=psn_window: BENCH FAIL cycle 403 test psn_window: pair 25 record 20294190000000000004000710000049, expected 20294190000000000006000000000000 (beat accepted in cycle 344)
     pass model_whole_qpn: caught by bench:run/test=qpn_fault: BENCH FAIL cycle 297 test qpn_fault: pair 16 record 18000108000064000000000710000031, expected 30004108000000000000000000000000 (beat accepted in cycle 279)

The top's run::

   PASS  faults       5 of 5 items passed, 658 s
     pass r4_commit_barrier: caught by bench:run/test=key_order: BENCH FAIL cycle 1370 test key_order: pair 5 record 102940518d84190000228ba2eb750d69, expected 102940518d84190000220f654143cd6c (beat accepted in cycle 1348)
     pass r3_staging_reset: caught by bench:run/test=core_reset: BENCH FAIL cycle 1817 test core_reset: unexpected record 50000060000000000000000000000001
     pass r1_ingress_credits: caught by bench:run/test=backlog: BENCH FAIL cycle 1783 test backlog: in_tready still high after 300 cycles of egress pause, after: backlog on one slice: 700 beats per 1000 cycles
     pass s1_quiet_requests: caught by bench:run/test=key_order: BENCH FAIL cycle 2641 test key_order: pair 4 record 102940417ec0f0000059c46ebf82f6ff, expected 102940417ec0f00000593b91407d0900 (beat accepted in cycle 2584)
     pass slot_check: caught by bench:run/test=key_order: %Error: spp_slice_completion.sv:339: Assertion failed in foglia_spp_tb.dut.u_slice_3.u_completion: key result for slot 5, oldest outstanding lookup is in slot 4

Both runs note that the project is over 3 GB, so the copies lacked about 200
built files of over 1 MB. The faults need only the sources, so nothing they
read was missing. ``r3_staging_reset`` shows itself as an unexpected
``KEY_WRITES`` read of 1 after the reset: the second half of key 37 was
committed against the half staged before the reset. ``r1_ingress_credits``
shows the backlogged slice above its own rate (700 beats per 1,000 cycles,
because the dispatcher no longer waits for credits and the slice's buffer
overwrites beats) and the input never closing under the egress pause. The two faults caught by the slot check are seen by
the assertion before any record is compared.

Where the bench first fell short
--------------------------------

Before these runs each patch was tried on a copy of the RTL with every bench
run in the simulator (from a random two-state start, as the sign-off command
runs the bench). Two faults were not caught by the runs that the review
names:

* ``r2_key_credit`` is the same change as the slice's mutant 105, which
  survived every run of the earlier bench (mutants_02). No run had let a
  slice run out of key-request credits, because the lookups of all slices
  together never exceeded one a cycle. The new bank-overload case in
  ``key_order`` does, and the fault then overwrites a queued request.
* ``s1_quiet_requests`` passed ``key_order`` and failed only some tries of
  ``random``, by chance. The S1 case of ``key_order`` (four slices let go
  together after an egress stall, with a key write behind them) does not
  bring the S1 failure back: after the stall the slices accept only as the
  merge frees their completion slots, about one event every four cycles
  each, so no lookup is still queued at the crossbar when the last request
  has left the slices. A write to key 16 now follows the bank-overload
  case, whose spine FIFOs are still full when every slice has issued its
  last request. With the fault the queued lookups read the new entry, and
  their records carry the new base address (the S1 line of the top's run
  above). The *Design review* still names the egress-stall case for S1.

The first version of ``r1_ingress_credits`` gave the dispatcher six credits a
slice. It hung every run at the watchdog, because the dispatcher counts a
slice as idle only with exactly four credits home, so the first key write
never committed. That caught nothing of R1, and the patch now ignores the
credits instead; it is then caught by the backlog of ``backlog`` and by most
other runs.

Which runs catch each fault
---------------------------

From the simulator runs on patched copies of the final bench (every run,
random two-state start):

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing runs
   * - ``r1_ingress_credits``
     - workload, collisions, psn_window, backlog, key_order, qpn_fault,
       core_reset, timer
   * - ``r1_egress_credits``
     - collisions, backlog, key_order, qpn_fault, core_reset, timer,
       registers, random
   * - ``r2_key_credit``
     - key_order
   * - ``slot_check``
     - all ten
   * - ``r3_staging_reset``
     - core_reset
   * - ``r4_commit_barrier``
     - key_order, registers, random
   * - ``s1_quiet_requests``
     - key_order
   * - ``s2_upper_qpn``
     - psn_window, qpn_fault, core_reset, random
   * - ``s3_fault_mark``
     - key_order, qpn_fault, random
   * - ``model_credit_span``
     - collisions, psn_window, random
   * - ``model_whole_qpn``
     - psn_window, qpn_fault, random

R5 to R8 have no fault here. R5 to R7 are floorplan, routing and timing
cases, and R8 corrected a bound in the documents, which every run checks
against the timestamps it sees. Each fault was planted once, and the bench
runs keep their fixed seeds.
