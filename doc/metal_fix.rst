Release 1.4 change: a metal-only fix of the register unit
=========================================================

Release 1.4 changes two things in the top's register unit, as
*Foglia-SPP interface* states from that release on. A ``KEY_WRITE`` first
half that finds the staging register valid still replaces it, and now also
produces an ``ERROR`` record with code 2 that ``ERRORS`` counts. ``ID`` reads
0x0000_5350_5000_0101, whose low byte is the revision of the block's
function. The change is made on Release 1.3's routed top with its spare
cells, so that every cell, its place and the fill stay as they were and only
metal and via masks change. The slice does not change.

Release 1.3 stays what ``make`` rebuilds. The RTL change is ``eco/rtl.patch``,
applied with the bench's and the model's patches to a copy in
``build/eco/source`` (``make eco-source``). The layout steps are in
``mk/eco_layout.mk`` and ``flow/foglia_spp/metal_*.tcl``, and they build the
flow variant ``rev1`` of the top. Figures below come from run metal_01.

RTL
---

The register unit's error term for a key-table beat gains the first-half
case::

   error = key_half ? !stage_hit : stage_valid      (was key_half && !stage_hit)

and the ``ID`` constant's bit 0 is set. ``record_valid``, ``record_done`` and
the ``ERRORS`` increment all follow from ``error``, so the new record takes the
record credit that every key-table beat already holds. The orphan release
(``key_half && !stage_hit``) and the staging register's own enable and valid
do not change, so the commit barrier is neither raised nor released by the
new record.

Changed cones
-------------

No tool computes a functional patch, so the change was worked out from the
netlists. ``make metal-synth`` synthesises the patched RTL as the release
flow does, and ``make metal-cones`` simulates that netlist and Release 1.3's
final netlist of the top (``6_final.v`` of the hold-ECO variant) on the same
131,072 random vectors of every register, port and macro output, and
compares each register input, clock-gate enable, macro and block input and
output port. Registers match by name; gates and nets do not. The points that
differ, 28 of 10,097 compared, fall into the six groups that the RTL change
predicts, listed in ``flow/foglia_spp/metal_cones.txt`` and here in four
rows:

.. list-table::
   :header-rows: 1

   * - Group
     - Points
     - Why it changes
   * - ``u_registers.error_count``
     - bits 0 to 11 reached by the vectors
     - ``ERRORS`` counts the new record
   * - ``u_egress_merge.u_record_buffer`` count, write pointer, entry gates
     - 9
     - a first half over a valid staging register now writes a record
   * - ``u_dispatcher.record_credit``
     - 3
     - a beat with a record returns no credit at once
   * - ``u_egress_merge.u_record_buffer.g_entry[*].value[0]``
     - 4
     - bit 0 of a read of ``ID``

The count bits above 11 are reached by no vector, because a random state
carries that far once in 2^12 vectors or less. They are in the group by
name, and the equivalence check of the sign-off command proves the whole
counter. The same comparison of the changed layout's netlist against the new
synthesis finds no point that differs.

Cut points and gates
--------------------

In Release 1.3's netlist, ``record_valid`` is one net, ``net2839`` (a BUFx12f
behind the inverter of the AO221x1 ``_18223_``), which drives the record
buffer at the far end of the spine, the dispatcher's record credit and the
error counter's enable. Its first term, ``A1 * A2``, is the key-write beat
that raises no error: ``A1`` is ``_09300_`` (the beat is a key write) and
``A2`` is ``_09328_`` (``stage_hit || !key_half``). The new term is
``!(stage_valid && !key_half)``, so ``A1`` moves to a new net that ANDs it in.
``A1`` is cut rather than ``A2`` because ``_09328_`` also feeds the barrier
logic (the OA211x2 ``_26838_``, whose cone ends at ``u_dispatcher.barrier``),
and its wiring runs on M5 and M6 to x = 110 um, while ``_09300_`` is local and
on M1 to M3. ``_09300_``'s other loads (the staging gate's enable and the
staging valid) keep it.

Bit 0 of a record is an AO32x1, ``_25403_``, that selects the read value
(``_16511_``, an AO221x1 over the registers) for a read and the beat's data
otherwise. Its ``A1`` moves to a new net that ORs in ``_16561_``, the
``address == 0`` decode (an AND4x1 that already serves the ``ID`` bits that
are 1).

Both cuts sit on pins of the register unit's own cells, so the nets that
cross the key-bank cluster keep their drivers and their wiring: the record
valid (``net2839``), the record data (``net3604`` and the other bits into the
buffer) and the credit return to the dispatcher.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
     - Output net, load
   * - ``spare_c25_NAND2x1_0``
     - ``!(stage_valid && !key_half)``
     - ``_09301_`` (``stage_valid``, an INVx1 of the flop's QN),
       ``net1235`` (``!key_half``, a BUFx2 of the flop's QN)
     - ``eco_first_half_free``, the AND2x2 beside it
   * - ``spare_c25_AND2x2_0``
     - key write and no first half over a valid register
     - ``_09300_``, ``eco_first_half_free``
     - ``eco_key_write_term``, ``_18223_/A1``
   * - ``spare_c26_OR2x2_0``
     - read value bit 0 with the revision bit
     - ``_16511_``, ``_16561_``
     - ``eco_read_bit0``, ``_25403_/A1``

Cluster ``c25`` (centre 162.94, 165.91 um in *Spare-cell map*) lies 16 to
19 um (Manhattan) from the cells of the first cut, on the same side of key
bank 2 (x = 166.4 to 183.2 um), and ``c26`` (196.56, 166.19 um) 4 to 12 um
from those of the second, between banks 2 and 3. No route crosses a bank, a slice or a reserved band, and no
spare flop is taken.

Nets and wiring
---------------

Eleven nets change their pins. Each keeps its old wiring where its pins stay:

.. list-table::
   :header-rows: 1

   * - Net
     - Change
     - Wiring
   * - ``_09301_``, ``net1235``, ``_16561_``
     - gain a spare input
     - old wiring kept (``net1235`` reaches M7, ``_16561_`` M5); a stub from
       the spare to the nearest kept pin
   * - ``_09300_``
     - loses ``_18223_/A1``, gains the AND2x2
     - the branch to the lost pin is cut back, the rest kept, a stub added
   * - ``_16511_``
     - loses its only load, gains the OR2x2
     - routed anew (its old wire, M1 to M3, led only to the lost pin)
   * - ``eco_first_half_free``, ``eco_key_write_term``, ``eco_read_bit0``
     - new
     - routed
   * - ``spare_c25_low_0``, ``spare_c25_low_1``, ``spare_c26_low_2``
     - lose the taken spares' inputs
     - the branches to those pins are cut back; every other spare on them
       stays tied

The cut (``scripts/eco/metal_routes.py scratch``) removes each via and M1
shape on a lost pin and then every wire left with an open end, and stops if
what is left no longer joins every kept pin or if a net that loses no pin
would lose any wiring. The new wiring is routed in a scratch session
(``flow/foglia_spp/metal_route.tcl``): every other net, and the kept part of
each changed net, becomes a special net there, shape for shape, so that the
routers hold it and move nothing of it. A stub net holds only the new pin and
the nearest kept pin, with the kept wiring within 0.2 um of that pin lifted
out so that the router can reach it. A special wire carries no non-default
rule, so the held shapes of every clock net with the tree's rule
(``CTS_NDR_0``, twice the spacing) are drawn wider there by the rule's extra
spacing, and new wires keep the rule's distance from them. The new wiring is
limited to M2 to M4 and then spliced into the patched DEF beside the kept
wiring (``metal_routes.py splice``). Stubs and new nets add 97.7 um of wire.

The router's check in the scratch session reports many violations, all
between held shapes: a kept wire that now stands as a net of another name
over its own pins (shorts and minimum areas at those pins) and the widened
clock shapes against their neighbours. They are artefacts of the session,
and ``make metal-final`` fails on any of them that involves a routed net.

The changed database is read from the spliced DEF, so it holds what a DEF
holds: the released database's 528,458 route guides and its rule markers are
not carried over, and the router makes them again if it runs. Its 1,034
dont_touch settings (spares, ties, tie nets and the clock trunk's cells) are
written out from the released database first and set again, and
``make metal-final`` checks the final database against that list.

Masks
-----

The new wiring uses M2, M3 and M4 and the vias V1, V2 and V3, whose M1
enclosures also change the M1 mask. M5 and above, V4 and above and every base
layer are held: the sign-off configuration's ``[frozen]`` table lists V4 to
V9, M5 to M9 and Pad as held layers and keeps ``base_layers``. No net needed
a layer above M4. The masks that change are therefore M1, V1, M2, V2, M3, V3
and M4, seven of the metal stack's masks.

Timing and rules
----------------

The new paths are short, and the spares drive one load each, so no spare
buffer is needed. On the changed top with its own extraction, in func mode
(``make metal-paths``), the worst setup paths through the three spares end
at ``u_registers.error_count[25]`` with +530 ps and +548 ps and at a record
buffer entry's bit 0 with +418 ps at SS; the worst hold paths end at
``u_dispatcher.record_credit[0]`` with +123 ps and at a record buffer entry
with +95 ps at FF. ``make metal-final`` checks the wiring (opens, dead
ends), the router's design rules and the places where metal lies inside a
non-default rule's spacing, in the area of the change (53 x 18 um around
every pin of a changed net), on the released and the changed layout: no
wiring fault, no violation and no such place in either. The first route of
the change, before the clock shapes were widened, put an M4 wire of
``eco_read_bit0`` 24 nm from the scratch register's gated clock trunk
(``clknet_0__09251_``) for 1.27 um, half the rule's spacing; the router
warned of it and the violation count did not show it, so the comparison now
counts those places too. The sign-off command's timing group times every
mode at every corner on the changed top.

What is checked
---------------

* ``make metal-cones``: the changed groups, and none left in the layout.
* ``make metal-final``: wiring and rules in the area of the change.
* ``make metal-spares``: the taken spares keep cell and place, every other
  spare stays tied with its output open.
* ``make metal-masks``: layers and via cells of the top cell that differ
  between the two GDS files.
* The sign-off command on ``signoff/foglia_spp_eco.toml``: ``frozen``
  against Release 1.3's DEF, keeping ``base_layers``, ``ports``, ``pins``,
  ``pin_order``, ``outline`` and ``clock_tree`` and the held layers, with
  goals of no cell added, removed, resized or moved and at most the eleven
  nets of this plan rerouted; ``equiv`` and ``rtl`` of the changed layout
  against the patched RTL and its synthesis; ``gatesim``, the bench on the
  changed layout's netlist.
* ``make metal-bad``: the cone comparison refuses a list without one group,
  a list with a group that does not change, and a changed netlist whose
  NAND2 spare reads ``stage_valid`` inverted; the rule comparison refuses a
  layout with one new wire moved by three tracks and one routed without the
  widened clock shapes; the GDS comparison refuses a file with one shape of a
  standard cell removed.
