mutants_05: seeds 4 and 5, drawn once on Release 1.4's RTL and final bench
==========================================================================

Seeds 4 and 5 were held back while the bench's new tests were written
(mutants_04), so that no test was written against them, and were drawn
once at the end, on Release 1.4's RTL and the final bench (commit d0060f6):
the slice's configuration, whose RTL Release 1.4 leaves as it was, and the
top's Release 1.4 configuration, which draws from the patched copy in
``build/eco/source``. Each run had a folder of its own, at three threads::

   signoff run signoff/spp_slice.toml --only mutants --seed N -j 3 --out build/mut14/slice_seedN
   signoff run signoff/foglia_spp_eco.toml --only mutants --seed N -j 3 --out build/mut14/top_seedN

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, seed
     - All modules (bar 26 of 30, 85%)
     - Control (bar 14 of 20, 70%)
     - Verdict
     - Time
   * - slice, 4
     - 27 of 30 (90%)
     - 20 of 20
     - pass
     - 245 s
   * - slice, 5
     - 25 of 30 (83.3%)
     - 17 of 20 (85%)
     - FAIL
     - 286 s
   * - top, 4
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - pass
     - 578 s
   * - top, 5
     - 28 of 30 (93.3%)
     - 20 of 20
     - pass
     - 608 s

The slice's seed 5 misses the bar for all modules by one mutant. As the
release's terms ask, its survivors and those of the other draws are listed
as drawn and are answered in the next release. No test was written for
them here, and the release's mutant figures remain those of the default
draws in the release run.

Survivors as drawn
------------------

Slice, seed 4:

* 12: ``u_update.checks_pass`` stuck at 1 in ``checks_pass && is_doorbell``
  (the write enable of a doorbell), ``spp_slice_update.sv`` line 299.
* 14: ``u_hold_queue.row_hit[1]`` stuck at 0, ``spp_slice_hold_queue.sv``
  line 40.
* 31: ``slot_lookup[head]`` stuck at 1 in the head slot's fault term,
  ``spp_slice_completion.sv`` line 252.

Slice, seed 5:

* 3: bit 7 of the input row inverted in the lock match,
  ``spp_slice_admission.sv`` line 44.
* 7: the clock of slot 3's address gate inverted,
  ``spp_clock_gate.sv`` line 9.
* 12: bit 6 of the event's operand stuck at 0 in the grant term
  ``event_operand[7:0] != 0``, ``spp_slice_update.sv`` line 212.
* 13: the completion unit's output data not cleared by reset,
  ``spp_slice_completion.sv`` line 292.
* 24: ``u_ingress.buffer_busy`` stuck at 0, ``spp_slice_ingress.sv`` line 94.
* Control 93: ``init_done`` stuck at 1 in the read-slot phase term,
  ``spp_slice.sv`` line 105; 96: the key-request credit register not reset,
  ``spp_slice.sv`` line 71; 97: ``u_hold_queue.input_matches`` stuck at 0,
  ``spp_slice_hold_queue.sv`` line 44.

Top, seed 4:

* 2: ``!bank_busy`` stuck at 1 in the key table's bank grant (the
  redundant term of mutants_04), ``spp_key_table.sv`` line 174.
* 5: bit 2 of slice 0's credit count stuck at 1 in the dispatcher's idle
  term, ``spp_dispatcher.sv`` line 251.
* 14: slice 0's sweep end stuck at 1, so that slice alone raises
  ``init_done`` at once; the port still waits for the other three,
  ``spp_slice_context.sv`` line 28.
* Control 90: ``is_doorbell`` stuck at 1 in slice 0's write enable,
  ``spp_slice_update.sv`` line 299.

Top, seed 5:

* 24: bit 23 of slice 2's write-back MSN stuck at 0, a counter's high bit,
  ``spp_slice_update.sv`` line 501.
* 29: bit 10 of slice 2's ACK offset stuck at 0 in the window compare,
  ``spp_slice_update.sv`` line 322.

No drawn mutant of either top draw lands on the two lines that Release 1.4
changes in the register unit; the hand mutants of eco_bench_02 stand in for
them.
