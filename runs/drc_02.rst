drc_02: further draws of the sampled DRC on Release 1.1's GDS
==============================================================

The sign-off command's drc check runs the kit's deck on windows of about
10 um: 36 of the slice's 126 and 174 of the top's 868 in one run, drawn anew
by ``--seed``. Release 1.1 changed both layouts, so the draws of drc_01 on
Release 1.0's GDS do not count for it, and the draws were made again on the
final GDS of the working build, whose DEF equals the release run's line for
line (dates aside): ``make drc-seeds-slice`` (seeds 2 to 4, two cores each)
and ``make drc-coverage``'s count (``scripts/drc_windows.py``), with the
release run's own draw (release_02) as the base.

Slice::

   release_02 (its own draw): 36 windows, 36 of 126 together
   build/drc/spp_slice_seed2: 36 windows, 55 of 126 together
   build/drc/spp_slice_seed3: 36 windows, 63 of 126 together
   build/drc/spp_slice_seed4: 36 windows, 68 of 126 together
   pass: 68 of 126 windows checked (54.0%, more than 50% needed)

Every slice draw passed (``PASS drc 3 of 3 items``, 1,476 to 1,560 s each),
with no marker outside the rules that stock blocks break too.

Top: only the release run's own draw, 174 of 868 windows (20.0%), was
completed on Release 1.1's GDS. A second draw (seed 2, three cores) was
started beside the release run and stopped after 42 minutes, unfinished, so
that the release run's own draw could have the machine. A draw of the top
takes about 40 minutes of the whole machine (drc_01), and Release 1.0 needed
six draws to reach 47.4%, so more than half of the top's die needs about
eight draws, some five hours of the machine. The item is open.
