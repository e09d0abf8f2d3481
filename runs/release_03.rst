release_03: the release run of Release 1.2
==========================================

A clean clone of commit cb4978a, beside the locked limits, with an empty
build folder and an empty ``HOME``, ran ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make views``. The run rebuilt Release
1.1's levels from the sources to GDS, applied the patches of ``eco/`` to a
copy of the sources, ran the ECO on the routed slice and streamed the top
again around it, and ran the sign-off command on both ECO configurations and
the project's own checks on the ECO layouts.

Every DEF of the run (the slice and top of Release 1.1, the ECO slice and
the top of Release 1.2) equals the working build's byte for byte, and the
GDS of both levels of Release 1.2 equals the working build's cell for cell
and shape for shape (``scripts/gds_equal.py``). The ECO in the clean clone
reported the same 25 fill cells, 48 nets and no repair as eco_01::

   atomic ECO: 25 fill cells removed
   atomic ECO: 48 nets routed again
   atomic ECO: 0 cells added or resized by repair

The equivalence checker then proved the routed ECO slice's netlist
(``spp_slice``) equal to the patched RTL.

The sign-off command with the release bars::

   SIGNOFF PASS spp_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL foglia_spp_eco (not signed off): 31 passed; failed: frozen; not applicable: antenna, rebuilt
   ERROR frozen       0 of 1 items passed, 14 s
           error run: frozen.start is the final layout itself [open: tool: ...]

Every check of the top passed, ``levels`` (the slice's run on this GDS and
RTL) and ``record`` included, but ``frozen``. That check cannot run where the
final layout equals its start byte for byte, as the top's does, and a
release run allows no open item, so the top's verdict is FAIL. The row in
``signoff/pending`` says so, and ``make top-frozen`` stands in for it.

Figures of the run (the record of the ECO configurations holds them within
2%):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Worst setup at SS
     - +93.2 ps
     - +212.9 ps
   * - Worst hold at FF
     - +10.8 ps
     - +11.5 ps
   * - Power at the workload
     - 17.846 mW
     - 97.02 mW
   * - Cells at synthesis
     - 12,699
     - 17,001
   * - Throughput (``test=workload``)
     - 500 events per 1,000 cycles into one slice
     - 1,000 events per 1,000 cycles

Every own check passed on the ECO layouts (``make own-checks`` with the
ECO's variables): both clock reports (slice skew 26.7 ps, top 29.5 ps at
SS, limit 30), ``scan-shift`` (8 and 37 chains), ``reset-xcheck``,
``flat-timing`` (setup +140.6 ps, hold +10.9 ps), ``latency`` (lock 6,
lookup 5, match 1 cycles), ``hold-cells`` (1,183 and 77.1 um2 in the slice,
876 and 65.6 um2 in the top), ``vt-share-final`` (1.2% and 0.3%),
``coupling`` (flat +100.0 ps setup, +4.5 ps hold), ``over-block-nets``,
``ir-maps`` (1.667% on VSS at ``u_slice_1`` at 1.25 times peak) and
``top-frozen``. ``make signoff`` exited with an error only because of the
top's verdict. ``make views`` then wrote and checked the hand-off views::

   M6 bands: 16 of at least 28 tracks open in build/views/spp_slice/spp_slice.lef
   views: 24 files checked, 0 faults

The whole run took 5,492 s. Its sign-off runs drew the default DRC windows
(36 of the slice's 126, 174 of the top's 868), which drc_03 counts with the
further draws.
