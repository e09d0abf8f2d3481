eco_01: the atomic-length ECO on the routed slice
=================================================

Release 1.2 refuses an atomic whose length is not 8 (*Release 1.2 change:
length of an atomic*). The change was mapped into Release 1.1's routed slice
by ``make eco`` (``flow/spp_slice/eco_atomic.tcl``), and the top was streamed
again around the result. This record is of the working build, whose slice
DEF before the ECO equals release_02's line for line.

Start database
--------------

``build/pnr/spp_slice/results/asap7/spp_slice/base/6_final.odb``, the routed
slice of Release 1.1 after its hold ECO, as ``make`` rebuilds it from the
frozen scripts. The ECO writes its own flow variant, ``atomic``, beside it
(6_final.odb, .def, .gds, .v, .spef and the views in ``abstract_atomic``).

The net finder (``make eco-nets``) simulated the routed netlist with 512
random vectors, the key check passing in 21 of them, and found exactly one
net for each function it needed: the 32 selected length bits (``_07685_``
for bit 0 to ``_07569_`` for bit 31), the two selected opcode bits
(``_07747_``, ``_07742_``) and the key fault ahead of its buffer
(``_07755_``, driven by an ``AO221x2``, whose only load is ``rebuffer854``).
``make eco-nets-bad`` shows it refusing a netlist without the fault gate.

What the ECO touched
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Detail
   * - Cells added
     - 13
     - ``eco_atomic_*``: one ``INVx1``, ten ``OR4x1``, one ``OA211x2``, one
       ``OR2x2``, all LVT
   * - Fill cells removed
     - 25
     - 12 ``DECAPx2``, 11 ``FILLERxp5``, 2 ``FILLER``, in exact-width runs
       under the new cells (the frozen check does not count fill)
   * - Start cells moved, removed or resized
     - 0
     -
   * - Nets routed again
     - 49
     - 48 whose pins changed (32 length bits, 2 opcode bits, the key fault,
       13 new nets), and ``net318``
   * - Repair cells
     - 0
     - setup and hold repair in every mode found nothing to do

``net318`` (``input318`` to ``hold1508``) was not touched by the change.
The router moved its via from M1 to M2 at ``hold1508/A`` by 36 nm, and the
short M3 wire with it, to keep its spacing to the pins of
``eco_atomic_length_wrong1``, which now stands in the next sites to the left.

Every new cell is placed where the fill cells were, so no start cell moved,
and the detailed router routed only the nets whose wires were removed. The
whole ECO, with the report and the GDS merge, took about a minute and a
half on four threads.

Timing
------

The flow's own extraction (coupling counted twice at SS and not at FF, as
the slice's hold ECO reads it), worst slack in each mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, capture
     - +93.99 ps
     - +93.80 ps
     - +10.21 ps
     - +10.21 ps
   * - shift
     - +5,641.57 ps
     - +5,641.57 ps
     - +10.21 ps
     - +10.21 ps

The worst setup path through the key fault runs from ``key_rsp_slot_q[0]``
through the slot multiplexer and the length comparison to
``u_completion.g_slot[4].address_q[41]``. The new ``OR2x2`` adds 33 ps to
it, and its slack fell from +183.8 to +149.4 ps. The worst hold path through
the fault rose from +70.7 to +83.3 ps. Repair with a hold margin of 7 ps (the slice's margin after routing)
and a setup margin of 0 found nothing in any mode::

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.

The sign-off run of the ECO configuration (``signoff run
signoff/spp_slice_eco.toml --record``) gave::

   SIGNOFF PASS spp_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release_02 (Release 1.1)
     - Release 1.2 slice
   * - Worst setup, SS
     - +93.18 ps
     - +93.16 ps
   * - Worst hold, FF
     - +10.85 ps
     - +10.85 ps
   * - Placed cells
     - 14,949
     - 14,962
   * - Cells at synthesis
     - 12,706
     - 12,699 (the patched RTL)
   * - Power at the workload
     - 17.849 mW
     - 17.846 mW
   * - Frozen (ports, pins, pin order, outline, clock tree, placement)
     - 
     - 0 changes; cells added 13, removed 0, resized 0, moved 0, nets
       rerouted 49

Equivalence: ``make eco-equiv`` proved the routed ECO netlist equal to the
patched RTL (``Verdict: EQUIVALENT``, scan held off), and the sign-off
command's ``equiv`` (against the patched RTL's synthesis) and ``rtl`` checks
passed.

The top
-------

The top's database is Release 1.1's (the hold ECO's variant), copied into
the variant ``atomic`` and streamed again with the ECO slice's GDS
(``make top-eco-atomic``); its DEF equals Release 1.1's byte for byte
(``make top-frozen``). No fix was needed at the top, so no cell was added
there. The whole sign-off run of the top's ECO configuration with the ECO
slice's views and GDS (``signoff run signoff/foglia_spp_eco.toml --record
-j 6``) gave::

   SIGNOFF OPEN foglia_spp_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, record

``frozen`` cannot run, because the command refuses a start that equals the
final DEF (``frozen.start is the final layout itself``); it is a ``tool:``
row in ``signoff/pending``. Flat timing and the coupling check ran on the
ECO slice's netlist and the sign-off extraction of both ECO runs
(``make own-checks`` with the ECO layouts), and every own check passed.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - release_02
     - Release 1.2
   * - Top setup at SS / hold at FF
     - +212.9 / +11.5
     - +212.9 / +11.5
   * - Flat setup at SS / hold at FF
     - +140.6 / +10.9
     - +140.6 / +10.9
   * - Slice with coupling, setup / hold
     - +19.5 / +7.1
     - +19.5 / +7.3
   * - Top with coupling, setup / hold
     - +180.5 / +4.5
     - +180.5 / +4.5
   * - Flat with coupling, setup / hold
     - +100.0 / +4.5
     - +100.0 / +4.5

The top's power at the workload is 97.02 mW (97.06 in release_02), its own
clock skew at SS 29.5 ps and the slice's 26.7 ps, and the worst IR drop of
both levels together at 1.25 times peak power 1.667% on VSS at
``u_slice_1``, as in Release 1.1. The hold cells are unchanged (slice
1,183 and 77.1 um2, top 876 and 65.6 um2).

Not checked here: the ECO was not tried with a different placement of its
cells, and the extraction of the flow and of sign-off were only compared
through the worst paths above.
