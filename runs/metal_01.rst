metal_01: Release 1.4's metal-only change on Release 1.3's routed top
=====================================================================

The change of *Release 1.4 change: a metal-only fix of the register unit*
was built on the working build of Release 1.3, whose top DEF has the MD5
recorded in release_04 (e4ce1b9f5b7c5473222be1254aa8b73b). The targets, in
order, with the router at eight threads::

   make metal-synth metal-change PNR_THREADS=8
   make metal-cones metal-spares metal-masks metal-windows metal-paths metal-bad

``metal-change`` takes a few minutes: the netlist edits and the cut (2 s
of the router and 2 s of Python), the scratch route (25 s, 10 s of it the
detailed router), and the checks of the released and the changed layout in
the area of the change with the stock report and GDS merge.

Cones
-----

The top synthesised from the patched RTL has 17,028 cells (Release 1.3:
17,001). Against Release 1.3's final netlist, 28 of 10,097 points differ,
exactly the six expected groups::

   points compared: 10097, 2 x 65536 vectors
   points that differ: 28
   PASS the points that differ are exactly those of the 6 expected groups

The changed layout's netlist against the new synthesis::

   points that differ: 0
   PASS no point differs

Wiring
------

.. list-table::
   :header-rows: 1

   * - Net
     - Mode
     - Old elements kept
     - New wire (um)
   * - ``_09300_``
     - cut back, stub to ``_26822_/A1``
     - 12 of 17
     - 17.3
   * - ``_09301_``
     - stub to ``_18190_/Y``
     - 24 of 24
     - 15.6
   * - ``net1235``
     - stub to ``_20003_/C``
     - 65 of 65
     - 17.0
   * - ``_16561_``
     - stub to ``_25456_/B``
     - 39 of 39
     - 4.1
   * - ``_16511_``
     - routed anew
     - 0 of 7
     - 7.1
   * - ``eco_first_half_free``
     - new
     - none
     - 0.9
   * - ``eco_key_write_term``
     - new
     - none
     - 20.4
   * - ``eco_read_bit0``
     - new
     - none
     - 15.4
   * - ``spare_c25_low_0``, ``spare_c25_low_1``, ``spare_c26_low_2``
     - cut back
     - 16 of 20, 19 of 22, 16 of 22
     - none

The first route put an M4 wire of ``eco_read_bit0`` on the track beside the
scratch register's gated clock trunk (``clknet_0__09251_``), 24 nm from it
over 1.27 um, where the trunk's non-default rule asks 48 nm. The router's
check warned of it (DRT-9801) and counted no violation, so the comparison
passed; the review found it (M1 of the Release 1.4 review). Held clock shapes
are now widened by the rule's extra spacing in the scratch session. The
second route, recorded here, has no such place, and a route without the
widening is refused by ``make metal-bad``.

In the area of the change (150.918 to 203.970 um by 162.807 to
181.173 um)::

   metal inside a non-default rule's spacing: released 0, changed 0 places
   scratch session: 0 violations on the routed nets
   wiring faults: released 0, changed 0
   rule violations in the area: released 0, changed 0, new 0
   PASS no wiring fault or rule violation is added in the area of the change

The final database carries the released one's 1,034 dont_touch settings::

   metal dont_touch: 1034 listed, 0 missing, 0 not listed

Masks
-----

``make metal-masks`` compares the released and the changed GDS. Only the
top cell differs: M2 (6 pieces removed, 28 added), M3 (2, 31), M4 (0, 12),
and the via cells VIA12 (13 added, 6 removed), VIA23 (38, 4) and VIA34
(24, 0), which also hold M1 enclosures. The other 153 cells, the slices'
among them, are equal shape for shape. The masks that change are M1, V1,
M2, V2, M3, V3 and M4.

The changed shapes lie in x = 154.3 to 201.0 um and y = 166.0 to 178.0 um,
in 5 DRC windows of the sign-off command's 868 (columns 15, 16 and 20, rows
17 and 18); 22 windows lie beside them (``make metal-windows``). The other
841 windows hold no change.

Spares
------

``make metal-spares``: the three taken spares keep cell and place, every
other spare is tied with its output open, and 659 free spares are 2.39% of
the 27,569 placed standard cells. The farthest cell from a complete cluster
is 22.5 um away (as before; the check still counts ``c25`` and ``c26`` as
complete, with their taken spares left out).

::

   used by a fix: c25 AND2x2 (spare_c25_AND2x2_0)
   used by a fix: c25 NAND2x1 (spare_c25_NAND2x1_0)
   used by a fix: c26 OR2x2 (spare_c26_OR2x2_0)

Paths
-----

Worst paths through each taken spare on the changed top's own extraction,
func mode (``make metal-paths``):

.. list-table::
   :header-rows: 1

   * - Through
     - Setup at SS
     - Hold at FF
   * - ``spare_c25_AND2x2_0/Y``
     - +530.4 ps, to ``u_registers.error_count[25]``
     - +122.5 ps, to ``u_dispatcher.record_credit[0]``
   * - ``spare_c25_NAND2x1_0/Y``
     - +548.4 ps, to ``u_registers.error_count[25]``
     - +122.5 ps, to ``u_dispatcher.record_credit[0]``
   * - ``spare_c26_OR2x2_0/Y``
     - +417.7 ps, to a record buffer entry's bit 0
     - +94.9 ps, to a record buffer entry's bit 0

Bad inputs
----------

``make metal-bad`` refused every spoiled input: a cone list without the
``ERRORS`` group (``FAIL differs, not expected``), one with a group that does
not change (``FAIL expected to differ, equal``), a changed netlist whose
NAND2 spare reads ``stage_valid`` inverted (``FAIL 24 points differ where
none may``), a layout with a new wire moved by three tracks (``FAIL the
change adds wiring faults``), the route without widened clock shapes
(``FAIL the change puts metal inside a non-default rule's spacing``) and a
GDS with one M1 shape of INVx1 removed (``FAIL cell INVx1_ASAP7_75t_L: layer
19/0 differs``).

Sign-off on the working build
-----------------------------

A first ``--only frozen,equiv`` run on the first route passed (18 and 6
items, 11 nets rerouted, no cell changed), and a run with the held layers
M1 to M4 in place of V4 and above failed on M1 to M4, as a held-layer list
must. The whole run of ``signoff/foglia_spp_eco.toml --record`` on the final
route passed 30 checks (setup +131.0 ps at SS, hold +11.4 ps at FF, faults
9 of 9, mutants 30 of 30 and 18 of 20) and failed ``levels``, because the
working build held no run of the slice. With the slice's release_04 run of
the same GDS copied in, ``--only levels`` passed, and ``--only power
--record`` wrote the power with the slices' share (97.745 mW; the whole run
had counted the top alone, 25.845 mW). Those two short runs were not given
folders of their own, so they emptied the whole run's folder; its log and
the recorded figures remain. The release run (release_05) made every check
again from a clean clone.

Not checked here
----------------

The cone comparison is one cycle in functional mode; the sequences of the
specification run on the changed netlist in the sign-off command's
``gatesim`` and the whole counter is proved by ``equiv``. The scratch
session's own rule report holds 11,967 violations between held shapes
(widened clock shapes against their neighbours, kept wiring against its own
pins); none involves a routed net. No DRC deck ran on the changed windows
here.
