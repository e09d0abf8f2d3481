mutants_03: other mutant draws on Release 1.3's RTL
===================================================

The sign-off command's mutants check draws 30 mutants over all modules and
20 more in control logic; the release runs use its default draw, and
``--seed N`` gives another. Release 1.3's figures (96.7% and 95% at the
slice, 100% and 90% at the top) are of the default draw only, and no other
seed had been tried (mutants_02). These runs try seeds 2 and 3 at both
levels, on the RTL and bench of Release 1.3 (the working tree of the
release commit, whose RTL and bench are unchanged since), each into a
folder of its own::

   signoff run signoff/spp_slice.toml --only mutants --seed N -j J --out build/mut/spp_slice_seedN
   signoff run signoff/foglia_spp.toml --only mutants --seed N -j J --out build/mut/foglia_spp_seedN

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, seed
     - All modules (bar 26 of 30, 85%)
     - Control (bar 14 of 20, 70%)
     - Verdict
   * - slice, default (release_04)
     - 29 of 30
     - 19 of 20
     - pass
   * - slice, 2
     - 23 of 30 (76.7%)
     - 20 of 20
     - FAIL
   * - slice, 3
     - 26 of 30 (86.7%)
     - 19 of 20
     - pass
   * - top, default (release_04)
     - 30 of 30
     - 18 of 20
     - pass
   * - top, 2
     - 26 of 30 (86.7%)
     - 18 of 20
     - pass
   * - top, 3
     - 25 of 30 (83.3%)
     - 18 of 20
     - FAIL

Threads: the slice's seed 2 at one (712 s), its seed 3 at four (176 s),
the top's seed 3 at four (469 s) and its seed 2 at eight (332 s; a first
run of it at one thread was stopped to give it more). Every run ended with
its verdict; none timed out.

Two of the four other draws miss the bar for all modules. The bench is
weaker than the default draw shows: the default draw's figures are the
release's, and they stand as the command's verdict, but they are not a
measure of the bench in general. This is an open item of Release 1.3.

Survivors
---------

Slice, seed 2 (seven of the all-modules draw):

* ``u_context.init_done`` stuck at 1 (``spp_slice_context.sv`` line 28): the
  slice takes events during its clearing sweep.
* ``u_admission.lock_row[3]`` stuck at 1 in the in-flight match
  (``spp_slice_admission.sv`` line 44).
* Bit 2 of ``u_update.key_req_slot``'s reset value inverted
  (``spp_slice_update.sv`` line 463): the output differs only from reset to
  the first key request, while ``key_req_valid`` is low.
* The hold queue's row match stuck at 1, for every entry and for entry 10
  (``spp_slice_hold_queue.sv`` line 40, two mutants): an event is taken for
  a match of a parked row when it is not one.
* Bit 41 of ingress entry 2 stuck at 0 (``spp_slice_ingress.sv`` line 42).
* Bit 220 of ``u_completion.fault_mark`` stuck at 1: row 220 is always
  marked as faulted.

Slice, seed 3: a bank's chip enable stuck at 1, the hold queue's
``row_hit[2]`` inverted, bit 8 of hold-queue entry 6 stuck at 0 in the
slot-lock compare, ``stage_valid[4]`` stuck at 1 in ``lock_valid``, and,
in control logic, ``out_credit`` stuck at 0 in ``egress_ready``.

Top, seed 3: ``bank_busy`` of key bank 2 stuck at 0, bit 23 of
``error_count`` stuck at 0, bit 12 of the timestamp stamp stuck at 0, the
context bank's enable with the reset term stuck, a request-queue entry's
clock gate clock inverted, and, in control logic, the in-flight match of
slice 0 stuck at 1 and a reset of the timestamp sync's request history
stuck at 0.

Top, seed 2 (passes the bars): the slices' hold-queue row match stuck at 0
in slice 1, so that an event is not seen to match a parked row; the reset
of the dispatcher's command valid stuck off; the timestamp sync's request
edge inverted in its history term; the key table's bank grant taken while
a bank is busy; and, in control logic, a return clock gate's enable and the
egress merge's output gate enable held on.

What the survivors have in common (from reading the RTL lines above, not
from a run of any new test): most change when or whether an event waits,
not what the slice writes or sends (a match taken where there is none, an
enable held on, a busy flag lost), so they show only in the cycle on which
an output appears, which the bench's checks of order and content do not
time; some change a value that the stimulus never sets (bit 41 of an
ingress entry, row 220, bit 23 of a 32-bit error count, bit 12 of the
timestamp); one, the top's seed-2 survivor in slice 1's row match, lets an
event pass a parked row of its own queue pair, which the bench's checks of
order and context would show in a run where it mattered; why no run of the
top's bench reaches that case was not looked into; and two change
an output only while its valid is low after
reset, where the command counts every cycle. The better tests that they
call for are checks of the cycle of each output against the reference
model under parked and in-flight rows, stimulus that sets every field and
row, a timestamp and an error count that reach their high bits, and checks
of every output from reset to its first valid. None was written in this
release, and the design is not changed for them.
