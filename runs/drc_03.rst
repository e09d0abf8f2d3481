drc_03: further draws of the sampled DRC on Release 1.2's GDS
=============================================================

The sign-off command's drc check runs the kit's deck on windows of about
10 um, 36 of the slice's 126 and 174 of the top's 868 in one run, drawn anew
by ``--seed`` and weighted towards the windows that hold the most wires.
Release 1.2 changed the slice's GDS, and with it the top's, so the draws of
drc_02 do not count, and every draw was made again on Release 1.2's GDS:
the base draws of the whole sign-off runs of the ECO configurations on the
working build, and further seeds (``make drc-seeds-slice`` at two cores a
draw, ``make drc-seeds-top DRC_TOP_SEEDS=...`` at three), counted together
by ``make drc-coverage`` (``scripts/drc_windows.py``).

The working build's GDS of both levels equals the release run's (release_03)
cell for cell and shape for shape (``scripts/gds_equal.py``, which reads
both with KLayout and ignores the time stamps; it refuses Release 1.1's
slice GDS against Release 1.2's), so these draws are draws of the release
layouts.

Slice::

   build/signoff/spp_slice_eco: 36 windows, 36 of 126 together
   build/drc/spp_slice_eco_seed2: 36 windows, 55 of 126 together
   build/drc/spp_slice_eco_seed3: 36 windows, 63 of 126 together
   build/drc/spp_slice_eco_seed4: 36 windows, 68 of 126 together
   pass: 68 of 126 windows checked (54.0%, more than 50% needed)

Each slice draw passed (``PASS drc 3 of 3 items``, 1,532 to 1,636 s).

Top::

   release_03 (its own draw): 174 windows, 174 of 868 together
   build/drc/foglia_spp_eco_seed2: 174 windows, 245 of 868 together
   build/drc/foglia_spp_eco_seed3: 174 windows, 297 of 868 together
   build/drc/foglia_spp_eco_seed4: 174 windows, 350 of 868 together
   build/drc/foglia_spp_eco_seed5: 174 windows, 384 of 868 together
   FAIL: 384 of 868 windows checked (44.2%, more than 50% needed)

The top's draws 2 to 5 passed (``PASS drc 3 of 3 items``), seeds 2 to 4
each in 6,108 to 6,378 s on three cores beside the other runs, seed 5 in
1,686 s on ten cores after the release run. The base draw here is the
release run's own, which is the same draw as that of the working build's
whole run (same seed, same layout). A first draw of seed 5, stopped at 78
of its windows so that the release run could have the machine, was made
again whole afterwards. Every completed draw on both levels was clean: no marker outside
the rules that stock blocks break too.

The top is still under half of its die. Each new draw adds fewer windows
(71, 52, 53, 34), because the draw favours the windows over the spine and the
channels, which hold the top's own wires, and windows inside the slices come
up rarely. At about five hours of one core a draw (4.7 to 5.3), reaching half of the
die would take two or three more draws. The item stays open.
