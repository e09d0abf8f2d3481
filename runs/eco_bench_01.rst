eco_bench_01: the atomic-length cases on Release 1.1's RTL
==========================================================

The bench of the ECO configuration (``eco/model.patch`` and
``eco/bench.patch`` on a copy of the sources) adds the run
``atomic_length``: 50 cases on each of the four slices, in mid-traffic and
under random egress backpressure, so that most key results return to a
completion slot that is not at the head. A case counts only when its record
has left the block, matched the reference model in all 128 bits and carried
the case's status, and the run fails when any case is not seen on any slice.

* cases 0 to 8: atomics of length 0, 1, 7, 8, 9, 0x10, 0x108, 0x80000008
  and 0xFFFFFFFF against an entry of length 0xFFFFFFFF with every other rule
  met (only length 8 passes),
* cases 9 to 35: opcodes 0, 1 and 2 with the same nine lengths (all pass),
* cases 36 to 39: an atomic of length 8 without the atomic right in the
  entry, without it in the pair's allowed access, against an entry of length
  7 (all three refused) and of length 8 (passes),
* cases 40 to 45: after each refusal by length, the ``FLUSHED`` records of
  its pair (a send right behind it, a doorbell, an ACK, a second refused
  atomic with address zero, an atomic of length 8 with its address kept, a
  ``QPN_MISMATCH``),
* case 46: the ``QP_CONFIG`` that clears the mark, and cases 47 to 49: an
  atomic of length 8, a send and a doorbell of that pair afterwards
  (``ACCEPTED``, ``ACCEPTED``, ``GRANTED``).

The existing runs now send every atomic that should pass with length 8, as
the header parser does; only ``random`` keeps atomics of random length, so
it exercises the rule too. Their other stimulus is drawn in the same order
as before, and the workload's figures did not change (5,644 cycles, 1,000
and 500 events per 1,000 cycles).

On Release 1.1's RTL
--------------------

``make eco-cases-on-release-1-1`` runs ``atomic_length`` with the patched
model and bench on Release 1.1's RTL in the simulator. It fails, and every
case whose outcome the change decides is missed on each of the four
slices::

   BENCH FAIL cycle 530 test atomic_length: pair 64 record 10294400a92d230000010a13efc71fa9, expected 10294405a92d23000001000000000000 (beat accepted in cycle 498)
   BENCH FAIL cycle 536 test atomic_length: pair 68 record 102944402511cf0000010a13efc71fa9, expected 102944452511cf000001000000000000 (beat accepted in cycle 500)
   BENCH FAIL cycle 542 test atomic_length: pair 64 record 10294400a92d240000020a13efc71fa9, expected 10294406a92d240000000a13efc71fa9 (beat accepted in cycle 499)
         4   not seen: case 0, atomic of length 0x0
         4   not seen: case 1, atomic of length 0x1
         4   not seen: case 2, atomic of length 0x7
         4   not seen: case 4, atomic of length 0x9
         4   not seen: case 5, atomic of length 0x10
         4   not seen: case 6, atomic of length 0x108
         4   not seen: case 7, atomic of length 0x80000008
         4   not seen: case 8, atomic of length 0xffffffff
         4   not seen: case 40, FLUSHED send right behind a refused atomic
         4   not seen: case 41, FLUSHED doorbell after a refused atomic
         4   not seen: case 42, FLUSHED ACK after a refused atomic
         4   not seen: case 43, FLUSHED second refused atomic, address zero
         4   not seen: case 44, FLUSHED atomic of length 8, address kept
         4   not seen: case 45, FLUSHED QPN_MISMATCH after a refused atomic
   atomic_length: 50 cases on each of 4 slices, 56 not seen

The first line is the atomic of length 0 on slice 0: Release 1.1 accepts it
with the entry's base (status 0), where the rule asks for ``KEY_FAULT``
(status 5) with address zero. The third is the send behind it, accepted
where it should be flushed.

The other 36 cases (length 8, opcodes 0 to 2, the refusals by the older
rules and the ``QP_CONFIG``) have the same outcome in Release 1.1, so they
cannot fail there. They guard what the change must keep. Each group of them
was seen to fail on a mutant of the new term (below). With the patched
model, ``random`` also fails on Release 1.1 (an atomic of random length
accepted at cycle 900), and the other nine runs pass.

On the patched RTL every run passes, ``atomic_length`` in 1,904 cycles
(``50 cases on each of 4 slices, 0 not seen``), also with seeds 2 to 5.

Mutants
-------

The sign-off command's mutant draw on the patched RTL caught 29 of 30 at the
slice (19 of 20 in control logic) and 30 of 30 at the top (18 of 20). The
survivors (slice 27 and 103, top 90 and 103) are those of Release 1.1
(mutants_02). No mutant of either draw lands on the new term, so the draw
says nothing about it. Eleven mutants of the term were made by hand in
copies of the patched sources, and ``atomic_length`` fails on each:

.. list-table::
   :header-rows: 1

   * - Mutant of the term
     - Cases not seen (of 200)
   * - ``== 8`` made ``<= 8``
     - 12 (lengths 0, 1 and 7)
   * - ``== 8`` made ``>= 8``
     - 24 (lengths 9 and above)
   * - the opcode compared with 2
     - 92
   * - the term dropped (Release 1.1)
     - 56
   * - ``||`` made ``&&``
     - 132
   * - only length bits [7:0] compared
     - 8 (lengths 0x108 and 0x80000008 alone)
   * - only length bits [3:0] compared
     - 8 (lengths 0x108 and 0x80000008 alone)
   * - the length of the head slot in place of the responding slot
     - 9
   * - the constant made 16
     - 32
   * - opcode bit 0 alone
     - 32
   * - the opcode compared with 0
     - 84

The head-slot mutant first survived the run's own cases and was caught only
by background traffic. Random egress backpressure in the case phase, which
keeps records waiting at the head while results return to other slots, now
catches it from cycle 555. Two of these mutants, ``<= 8`` and the head slot,
are planted as faults in the slice's ECO configuration, where each must fail
``atomic_length``.

Weaknesses
----------

* ``+seed`` changes nothing in this bench, in Release 1.1 too: the seed is
  set in another initial block than the one that runs the test, so seeds 1,
  7 and 8 give the same stream. It was left alone, because mending it would
  change the stimulus of every run.
* An atomic of a wrong length that is out of order (``DUPLICATE``,
  ``NAK_SEQUENCE``, ``DROPPED``) does no lookup and is checked only in the
  random run, not counted as a case.
