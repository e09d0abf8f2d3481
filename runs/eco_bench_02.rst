eco_bench_02: the orphan-half cases on Release 1.3's RTL
========================================================

Release 1.4 changes the top's register unit in two ways. A ``KEY_WRITE``
first half that finds the staging register valid still replaces it, and now
also produces an ``ERROR`` record with code 2 and bit 123 low, which
``ERRORS`` counts. ``ID`` reads 0x0000_5350_5000_0101. The RTL change is
``eco/rtl.patch``, and the model and bench changes are ``eco/model.patch``
and ``eco/bench.patch``, which ``make eco-source`` applies in that order to a
copy of Release 1.3's sources in ``build/eco/source``. The configuration
``signoff/foglia_spp_eco.toml`` runs the bench list of
``designs/foglia_spp_eco.json`` on that copy, which is Release 1.3's list
of twelve runs. The bench may have no more than twelve, so the new cases run
at the start of the ``registers`` run, ahead of its own cases, from the
clean start that their counts assume.

The model now reports an orphaning first half with the beat's own bits and
counts it in ``ERRORS``, and its ``ID`` is the new value. The ``registers``
run takes its expected ``ID`` from the model, so its own cases are not
edited. The new cases are a task of their own at the end of the bench
(``test_orphan_key``), which the ``registers`` run calls first. Each
case is judged from the records that left the block while its step ran,
against records written out from the specification, and the model checks
every record as in every run. A first half that orphans another carries
random bits in [122:110] and [99:64], so its record must carry exactly the
beat's bits [123:100] and [63:0]. Lookups of the written keys run on rows of
their own, one row per lookup, so a failed lookup flushes nothing else.

The orphan_key cases
--------------------

Each run below is ``+test=registers`` in the simulator: on the patched copy
by ``make eco-sim``, and on Release 1.3's RTL with the patched model and bench
by ``make eco-cases-on-release-1-3``. The cases were first written as a run
of their own, ``orphan_key``, with the same results.

.. list-table::
   :header-rows: 1

   * - Case
     - What is sent
     - Release 1.4 (patched copy)
     - Release 1.3 RTL
   * - 0
     - ``ID`` read before the cases
     - seen
     - missed (0x..._0100)
   * - 1
     - first half of key 300 over an empty staging register, no record
     - seen
     - seen
   * - 2
     - its second half commits key 300 (lookup passes)
     - seen
     - seen
   * - 3
     - two first halves of key 310, ``ERROR`` record of the second
     - seen
     - missed (no record)
   * - 4
     - the second half commits key 310 with the later first half
     - seen
     - seen
   * - 5
     - first half of key 320, then of key 321, ``ERROR`` record of the second
     - seen
     - missed (no record)
   * - 6
     - second half of key 321 commits it, key 320 stays unwritten
     - seen
     - seen
   * - 7
     - first halves of keys 330 and 331, then the second half of 330:
       two ``ERROR`` records, bit 123 low for 331 and high for 330
     - seen
     - missed (only the second half's record)
   * - 8
     - neither key commits on the dropped half (both lookups fail), then
       the second half of 331 commits it
     - seen
     - seen
   * - 9
     - ``ERRORS`` read back (4)
     - seen
     - missed (1)
   * - 10
     - ``KEY_WRITES`` read back (13)
     - seen
     - seen
   * - 11
     - 48 lookups, then first halves of keys 341 and 340 and the second
       half of 340 back to back, ``ERROR`` record of the half of 340
     - seen
     - missed (no record)
   * - 12
     - eight lookups of key 340 right behind its second half read the new
       entry
     - seen
     - seen
   * - 13
     - ``ID`` read after the cases
     - seen
     - missed (0x..._0100)

On the patched copy the cases end with ``orphan_key: 14 cases, 0 missed``
and the run with ``BENCH PASS``. On Release 1.3's RTL it fails, and exactly
the seven cases that the change decides are missed::

   BENCH FAIL cycle 2350 test registers: unexpected record 50000030000000000000000000000001
   BENCH FAIL cycle 3384 test registers: unexpected record 50000000000000000000535050000100
     case 0, ID before the cases: missed, 50000000000000000000535050000101 not seen, 50000000000000000000535050000100 not expected,
     case 3, first half over a valid staging register of its own index, ERROR record: missed, 6387d362000000007490f7aa491701e7 not seen,
     case 5, first half over a valid staging register of another index, ERROR record: missed, 62de941200000000de182a82aa45bc5d not seen,
     case 7, two first halves and a second half of the first, ERROR records with bit 123 low and high: missed, 674114b200000000f02b7347047266b7 not seen,
     case 9, ERRORS read back: missed, 50000030000000000000000000000004 not seen, 50000030000000000000000000000001 not expected,
     case 11, first half orphaned behind lookups, with the barrier raised, ERROR record: missed, 638bd542000000008477d8d82fffa99e not seen,
     case 13, ID after the cases: missed, 50000000000000000000535050000101 not seen, 50000000000000000000535050000100 not expected,
   orphan_key: 14 cases, 7 missed

The other seven cases have the same outcome in both releases and guard what
the change must keep: no record over an empty staging register, the
replacement of the staged half, the dropped second half, and the commit
barrier. Case 1 fails on one hand mutant below and case 12 on another. The
commit cases (2, 4, 6, 8 and 10) failed on none of them, because no mutant of
the new terms reaches the commit.

Of the other runs on Release 1.3's RTL with the patched model and bench, run
by hand with the target's command and their own plusargs while the cases
were a run of their own, ``registers`` failed on ``ID``, on its first half of
key 201 over key 200 (a record missing) and on ``ERRORS``, ``random`` on its
eight ``ID`` reads, and the other nine passed. On the patched copy
``make eco-sim`` passes all twelve runs, ``fields`` among them.

Hand mutants and faults
-----------------------

Four mutants of the new terms are planted as patches of ``eco/rtl.patch``
(``tests/faults/eco14_*.patch``), each a fault of the configuration that must
fail the ``registers`` run. The cases that each one misses were taken from a
run of the cases (then ``orphan_key``) in the simulator on a copy with the
fault planted:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cases missed
     - First failure
   * - ``eco14_error_dropped``, the new term dropped
     - 3, 5, 7, 9, 11
     - ``ERRORS`` read as 1, 4 expected
   * - ``eco14_error_over_empty``, the term raised by every first half
     - 1, 3, 5, 7, 9, 11
     - an ``ERROR`` record for each first half of the set-up
   * - ``eco14_barrier_release``, the barrier released by the term
     - 12
     - all eight lookups read the old base of key 340
   * - ``eco14_revision_zero``, the revision byte left at 0
     - 0, 13
     - ``ID`` reads 0x0000_5350_5000_0100

The barrier mutant is caught only because the 48 lookups ahead keep the
commit waiting. The orphaning half reaches the register unit after its second
half has closed the port, the mutant opens the port again, and the eight
lookups behind are dispatched while the commit waits.

``signoff run signoff/foglia_spp_eco.toml --only faults -j 2 --out
build/eco_b/faults`` passed 9 of 9 in 1,571 s (the five review faults of the
top and the four above, each built with ``make eco-source``), with the cases
as the run ``orphan_key``. The faults need only the sources, so the check ran
without the change's layout. A first run of the same command caught eight
faults and failed on the ninth, whose ``make eco-source`` stopped on a bench
hunk: the base bench had gained a run in its list of test names while the
check ran. With the cases moved into ``registers``, the faults now name that
run, and the check is repeated in the whole sign-off run of the
configuration.

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff validate signoff/foglia_spp_eco.toml``
     - valid
   * - ``signoff run signoff/foglia_spp_eco.toml --only lock,design,bench -j 4 --out build/eco_layout/so_bench14``
     - lock, design and bench (16 of 16) pass with the cases in ``registers``,
       workload 1,000 and 500 events per 1,000 cycles, 5,644 cycles
   * - ``signoff run signoff/foglia_spp_eco.toml --only faults -j 2 --out build/eco_b/faults``
     - 9 of 9
   * - ``signoff run signoff/foglia_spp_eco.toml --only mutants -j 3 --out build/eco_b/mut_default``
     - 30 of 30 over all modules, 18 of 20 in control logic, 563 s

The mutant draw on the patched RTL gives the figures of Release 1.3's
default draw at the top (mutants_03), with the same two survivors in control
logic: 90 (``request_history`` of the timestamp crossing inverted) and 103
(``lock_valid[2]`` of slice 3 stuck at 0 in the lock match). No drawn mutant
lands on the two changed lines of the register unit, so the draw says
nothing about the change, and the hand mutants above stand in for it.

The protocol models need no change, because neither the transport model nor
the slice pipeline model holds the register unit, the staging register or
key-table writes (*Protocol models*).

Not checked
-----------

* Coverage, netlist simulation and the layout checks of the configuration
  were not run here; the whole sign-off runs of the configuration make
  them.
* The order of the two ``ERROR`` records of case 7 is not checked, and
  neither is ``in_tready`` while a first half orphans another.
* The base bench was being changed in the tree while these runs were made
  (a new run and stronger checks, since committed as 648fbc5). The bench
  check under the sign-off command, ``make eco-sim`` and the run on Release
  1.3's RTL were repeated last, on 648fbc5's bench, with the results above.
  The faults and mutant runs were made on earlier states of it.
* With the cases as a run of their own and the base bench's new run
  ``fields``, the list would hold 13 runs, and the design check fails
  (``bench/runs: 13 runs (at most 12)``), so the cases moved into
  ``registers``.
* ``+seed`` still changes nothing in this bench (eco_bench_01), so each run
  was seen with one stream only.
