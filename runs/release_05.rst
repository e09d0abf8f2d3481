release_05: the release run of Release 1.4
==========================================

From a clean clone of commit 59093f1, beside the locked limits, with an
empty build folder (a new folder under ``/var/cache``) and an empty
``HOME``::

   make signoff SIGNOFF_FLAGS=--release
   make views

``make signoff`` built Release 1.3's layouts from the committed files,
synthesis and both flows with the top's hold ECO, then Release 1.4's change
on the rebuilt top (``metal-synth``, ``metal-change``), signed off the slice
and the changed top and ran every own check. It ended with 0 after 5,211 s;
``make views`` ended with 0 after 5,250 s in all. Nothing else ran beside it
but four mutant draws of three threads in its first minutes (mutants_05).

Summary lines
-------------

::

   SIGNOFF PASS spp_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS foglia_spp_eco: 32 passed; not applicable: antenna, rebuilt
   views: 24 files checked, 0 faults

The top's configuration passed ``frozen``, ``equiv``, ``rtl``, ``levels``,
``goals`` and ``record`` among its 32 checks:

::

   PASS  frozen       18 of 18 items passed, 453 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       9 of 9 items passed, 372 s
   PASS  record       20 of 20 items passed, 0 s

The frozen figures: 0 cells added, removed, resized or moved, 11 nets
rerouted; ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``
and ``clock_tree`` unchanged, and each held layer (V4 to V9, M5 to M9, Pad)
with 0 changes.

Release 1.3 rebuilt
-------------------

The rebuilt layouts of Release 1.3 are those of release_04:

::

   2597c2eee126435ad8901a08bdb34627  spp_slice base/6_final.def
   e4ce1b9f5b7c5473222be1254aa8b73b  foglia_spp eco/6_final.def (and metal_rev1/start/6_final.def)
   PASS equal: slice 6_final.gds against release_04's
   PASS equal: top eco/6_final.gds (the change's start) against release_04's

``metal-start`` refuses any other start. The changed top's DEF
(c85c702956af43aeb0f26a0f329b993e) is the working build's, so the change
repeats exactly. The slice's layout is Release 1.3's: the same DEF MD5, and
its GDS equal to release_04's shape for shape (``scripts/gds_equal.py``).
GDS SHA-256 of this run: slice
2b490513da6c7f0c5819cb03b46179ccf861749cff650e1fd6cfcb95b69d850b, changed
top af76993f5f3f486645f305e758325b1e5cee589349b69d9744fd50fe5622fdeb.

The change in this run
----------------------

::

   metal inside a non-default rule's spacing: released 0, changed 0 places
   scratch session: 0 violations on the routed nets
   wiring faults: released 0, changed 0
   rule violations in the area: released 0, changed 0, new 0
   metal dont_touch: 1034 listed, 0 missing, 0 not listed
   PASS the points that differ are exactly those of the 6 expected groups
   PASS no point differs

``metal-masks``: M2, M3 and M4 of the top cell and the via cells VIA12,
VIA23 and VIA34 differ, and the other 153 cells are equal. ``metal-spares``:
the three taken spares kept cell and place, every other spare is tied and
open, 659 free spares (2.39%), 22.5 um to the farthest cell.

Figures
-------

Release 1.4 against Release 1.3 (release_04):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.3 / 1.4
     - Top 1.3 / 1.4
     - Flat 1.3 / 1.4
   * - Setup slack at SS (func)
     - +115.3 / +115.3 ps
     - +131.0 / +131.0 ps
     - +117.4 / +117.4 ps
   * - Hold slack at FF
     - +10.9 / +10.9 ps
     - +11.4 / +11.4 ps
     - +10.9 / +10.9 ps
   * - Setup with coupling at SS
     - +89.8 / +89.8 ps
     - +93.1 / +93.1 ps
     - +91.3 / +91.3 ps
   * - Hold with coupling at FF
     - +7.3 / +7.3 ps
     - +6.4 / +6.4 ps
     - +2.3 / +2.3 ps
   * - Scan shift setup (10 ns)
     - +5.73 / +5.73 ns
     - +4.82 / +4.82 ns
     - \-
   * - Clock skew, own report at SS
     - 22.8 / 22.8 ps
     - 21.6 / 21.6 ps
     - \-
   * - IR drop at 1.25x, worst rail
     - 0.288% / 0.288%
     - 1.408% / 1.407%
     - 1.677% / 1.677% (VSS at ``u_slice_1``)
   * - Power at the workload
     - 17.97 / 17.97 mW
     - 97.75 / 97.73 mW
     - \-
   * - Hold cells, area
     - 1,149, 75.8 um2 / same
     - 727, 52.8 um2 / same
     - \-
   * - Placed cells, SLVT share
     - 15,918, 0.8% / same
     - 23,092, 0.2% / same
     - \-
   * - Mutants caught, all / control (default draw)
     - 96.7% / 95%, same
     - 100% / 90%, same
     - \-
   * - Faults caught
     - 8 of 8 / 8 of 8
     - 9 of 9 (5 of the review and 4 hand mutants of the change)
     - \-

No worst slack moved. The worst paths of every level and flat, with and
without the coupling bound, are those of Release 1.3; the change's paths
have hundreds of picoseconds to spare (metal_01). Latency (lock 6, lookup 5,
match 1 cycle), throughput (1,000 and 500 events per 1,000 cycles), scan
shift through all 8 and 37 chains, the reset X-check and the over-block
nets (least slew margin 64.7 ps) passed as in Release 1.3. The views check
found the slice's 16 M6 bands open, and the channels are those of the
unchanged floorplan.

Views
-----

Against Release 1.3's views (release_04), byte for byte: the top's LEF, its
three resolved SDC files and every slice view but the parasitics are the
same; the slice's parasitics differ only in their date line, and its GDS is
equal shape for shape. The top's GDS, netlist, parasitics and Liberty views
are new.

DRC of the changed top
----------------------

The sign-off command's draw in this run checked 174 of the top's 868
windows, among them all five that hold changed shapes and 12 of the 22
beside them (``make metal-windows metal-drc-listed``):

::

   unchecked: window 14 19, 15 19, 16 19, 17 16, 17 18, 19 16, 19 19, 20 19, 21 18, 21 19
   FAIL: 17 of 27 listed windows checked

The other 841 windows hold no change: the top cell's shapes outside the
changed boxes and every other cell are equal to Release 1.3's GDS shape for
shape, so drc_04's verdicts on them are carried over. Two further draws on
this GDS (drc_05) brought the listed windows to 22 of 27; five windows
beside the change stay open.
