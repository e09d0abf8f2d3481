drc_05: DRC of the windows that Release 1.4's change touches
============================================================

The change's shapes lie in 5 of the sign-off command's 868 DRC windows of
the top, and 22 windows lie beside them (``make metal-windows``, from the
comparison of Release 1.3's and Release 1.4's GDS; release_05). Every other
window holds no change: the top cell's other shapes and every other cell are
equal to Release 1.3's GDS shape for shape, so drc_04's verdicts on those
windows carry over.

Draws
-----

On the release run's GDS of the changed top (SHA-256
af76993f5f3f486645f305e758325b1e5cee589349b69d9744fd50fe5622fdeb, the file
of release_05, read in place after the run had ended), in the release
run's clone, each draw into a folder of its own::

   signoff run signoff/foglia_spp_eco.toml --only drc --seed N -j 5 --out build/drc/foglia_spp_eco_seedN
   make metal-drc-listed METAL_DRC_SEEDS="2 3"

Seeds 2 and 3 ran side by side at five threads each from 19:46, beside the
CI run of commit 0bdc529 (four threads) for its first 17 minutes. Seed 4
started at 20:06 at four threads and was stopped at 20:43 with 53 of its
174 windows done, so that the other two could end within the session; it
counts for nothing.

Results
-------

Both draws ended with ``PASS drc 3 of 3`` (3,713 and 3,757 s): the GDS is
the database's, and the deck found nothing that it judges (the markers of
the 13 rules that stock blocks break too are not judged, as in every
earlier draw). Counted together with the release run's own draw::

   build/signoff/foglia_spp_eco: 174 windows, 174 of 868 together
   build/drc/foglia_spp_eco_seed2: 174 windows, 244 of 868 together
   build/drc/foglia_spp_eco_seed3: 174 windows, 295 of 868 together
   unchecked: window 14 19, 15 19, 17 16, 19 19, 20 19
   FAIL: 22 of 27 listed windows checked

.. list-table::
   :header-rows: 1

   * - Windows of the top
     - Count
   * - Checked on Release 1.4's GDS (three draws), clean
     - 295 of 868
   * - Of them holding changed shapes
     - 5 of 5
   * - Of them beside the change
     - 17 of 22
   * - Carried over from drc_04 (no change, checked on Release 1.3's GDS)
     - 416, of which 143 not also drawn here
   * - Checked in all, on one GDS or the other
     - 438 of 868 (50.5%)

The five windows beside the change that no draw on Release 1.4's GDS
reached are 14 19, 15 19, 17 16, 19 19 and 20 19; one of them (17 16) was
checked clean on Release 1.3's GDS in drc_04. They hold no changed shape,
but a window's deck sees the shapes of its neighbours within its clip, so
they stay open until a draw on this GDS reaches them. The router's own
count after the change is 0 (the sign-off command's routing figure
``router_violations`` in release_05), and its check of the area of the
change found no new violation (metal_01).

The slice's GDS is Release 1.3's, shape for shape (release_05), so drc_04's
slice draws stand: 64 of 126 windows.
