drc_06: DRC draws on Release 1.5's GDS, past half of each die
=============================================================

The sign-off command's drc check runs the kit's deck on windows of about
10 um, 36 of the slice's 126 and 174 of the top's 868 in one run, drawn anew
by ``--seed`` and weighted towards the windows that hold the most wires.
Release 1.5 lays both levels out anew, so no earlier draw counts for it.
Further draws were made on the release run's GDS, as drc_04 did for Release
1.3, and counted together with the release run's own draws by
``scripts/drc_windows.py`` (the count behind ``make drc-coverage``).

Which GDS
---------

The draws read the GDS of release_06 in that run's own clone and build
folder, after the run had ended, from 02:41 to 03:44 on 2026-12-22, with no
other run beside them. Each draw's ``report.json`` records the SHA-256 of
the GDS that it read, and every draw recorded the release run's::

   spp_slice base/6_final.gds  91a99abb9716fd6e60174b60a82faf7e737b523d2478c583f55918a93b33d7a3
   foglia_spp eco/6_final.gds  61ddd2ebfa14d82dece5402bfeff09398f0465fa6818ce29ef968bc89b1dfa7e

Runs
----

From the release clone, one folder for each draw::

   make drc-seeds-slice DRC_SLICE_SEEDS="2 3 4" DRC_CORES=1
   make drc-seeds-top DRC_TOP_SEEDS="2 3" DRC_CORES=6      then "4 5", then "6 7"

The slice's three draws ran side by side at one thread each (1,296 to
1,443 s); the top's ran two at a time at six threads each (1,150 to
1,335 s a draw), fifteen threads in all. After each pair of top draws the
windows were counted, and the draws were to stop once more than half of the
die was covered; that came after seed 7.

Slice::

   build/signoff/spp_slice_1000: 36 windows, 36 of 126 together
   build/drc/spp_slice_1000_seed2: 36 windows, 55 of 126 together
   build/drc/spp_slice_1000_seed3: 36 windows, 68 of 126 together
   build/drc/spp_slice_1000_seed4: 36 windows, 68 of 126 together
   pass: 68 of 126 windows checked (54.0%, more than 50% needed)

Top::

   build/signoff/foglia_spp_1000: 174 windows, 174 of 868 together
   build/drc/foglia_spp_1000_seed2: 174 windows, 243 of 868 together
   build/drc/foglia_spp_1000_seed3: 174 windows, 291 of 868 together
   build/drc/foglia_spp_1000_seed4: 174 windows, 343 of 868 together
   build/drc/foglia_spp_1000_seed5: 174 windows, 379 of 868 together
   build/drc/foglia_spp_1000_seed6: 174 windows, 414 of 868 together
   build/drc/foglia_spp_1000_seed7: 174 windows, 440 of 868 together
   pass: 440 of 868 windows checked (50.7%, more than 50% needed)

Every draw on both levels passed (``PASS drc 3 of 3 items``), as did the
release run's own: no marker outside the rules that stock blocks break too,
which the command does not judge (11 or 12 such rules at the slice, 16,183
to 17,533 markers a draw; 13 or 14 at the top, 262,797 to 266,440 markers
a draw).

What the draws do not show
--------------------------

Half of each die is checked, not all of it: 58 of the slice's windows and
428 of the top's were drawn by no run. The slice's seed 4 added no window,
and each new top draw added fewer (69, 48, 52, 36, 35, 26), since the draw
favours the windows with the most wire, over the spine and the channels;
the windows inside the slices come up rarely at the top and are covered by
the slice's own draws, which read the same slice layout. The SRAMs have no
layout and are taken as their LEF pins, so a window over a bank checks the
wires over it and not the bank.
