drc_04: further draws of the sampled DRC on Release 1.3's GDS
=============================================================

The sign-off command's drc check runs the kit's deck on windows of about
10 um, 36 of the slice's 126 and 174 of the top's 868 in one run, drawn anew
by ``--seed`` and weighted towards the windows that hold the most wires.
Release 1.3 laid out both levels again, so every earlier draw is void, and
the draws were made again on Release 1.3's GDS: the base draws of the
release run's own sign-off runs, and further seeds, each into a folder of
its own and counted together by ``scripts/drc_windows.py`` (the count behind
``make drc-coverage``).

Which GDS
---------

The draws read the GDS of the release run as made again on 2026-12-21
(release_04, "The release run made again"), in that run's own build folder,
after the run had ended, with no other run beside them. Each draw's
``report.json`` records the SHA-256 of the GDS that it read, and every draw
recorded the same as the release run's own sign-off runs::

   spp_slice base/6_final.gds  fae97120cfe03fee8acea365b66b30a74d6e53d052e934e14fde4baa2a6cf4b4
   foglia_spp eco/6_final.gds  e817c2a02c2ace93ceb3c71d4b9753b11236c7e9061b7ebda97d48531604b58d

The earlier draws on the first release run's GDS (the slice's seeds 2 and 3
and the top's seed 2, started beside that run by a fault in their wait
script, which matched the word ``done`` in make's echo of a shell loop) were
lost with the machine that held them, before the top's draws had reached
half of its die, and are not counted here. The counts that they had reached
(64 of 126 windows at the slice, 244 of 868 at the top after two draws) are
those that seeds 2 and 3, and seed 2, gave again here.

Runs
----

From the release clone, one folder for each draw::

   signoff run signoff/spp_slice.toml --only drc --seed N -j 1 --out build/drc/spp_slice_seedN
   signoff run signoff/foglia_spp.toml --only drc --seed N -j 7 --out build/drc/foglia_spp_seedN

The slice's seeds 2 and 3 ran one after the other at one thread (3,011 and
2,691 s); the top's draws ran two at a time at seven threads each (2,468 to
2,762 s a draw), fourteen threads for the top and one for the slice, from
11:58 to 14:10. After each top draw the windows were counted, and the draws
stopped once more than half of the die was covered: seed 8, begun at 14:11,
was stopped at once and does not count.

Slice::

   build/signoff/spp_slice: 36 windows, 36 of 126 together
   build/drc/spp_slice_seed2: 36 windows, 52 of 126 together
   build/drc/spp_slice_seed3: 36 windows, 64 of 126 together
   pass: 64 of 126 windows checked (50.8%, more than 50% needed)

Top::

   build/signoff/foglia_spp: 174 windows, 174 of 868 together
   build/drc/foglia_spp_seed2: 174 windows, 244 of 868 together
   build/drc/foglia_spp_seed3: 174 windows, 295 of 868 together
   build/drc/foglia_spp_seed4: 174 windows, 345 of 868 together
   build/drc/foglia_spp_seed5: 174 windows, 377 of 868 together
   build/drc/foglia_spp_seed6: 174 windows, 410 of 868 together
   build/drc/foglia_spp_seed7: 174 windows, 439 of 868 together
   pass: 439 of 868 windows checked (50.6%, more than 50% needed)

Every draw on both levels passed (``PASS drc 3 of 3 items``): no marker
outside the rules that stock blocks break too, which the command does not
judge (11 such rules at the slice, 16,294 markers in its seed 3; 13 at the
top, 268,277 markers in its seed 7). The SRAMs have no layout and are taken
as their LEF pins, so a window over a bank checks the wires over it and not
the bank.

What the draws do not show
--------------------------

Half of each die is checked, not all of it. Each new top draw added fewer
windows (70, 51, 50, 32, 33, 29), because the draw favours the windows over
the spine and the channels, which hold the top's own wires; the windows
inside the slices come up rarely at the top and are covered by the slice's
own draws, which read the same slice layout. The windows that no draw has
reached, 62 of the slice's and 429 of the top's, are unchecked.
