drc_01: further draws of the sampled DRC on both levels
=======================================================

The sign-off command's drc check runs the kit's deck on windows of about
10 um: on 36 of the slice's 126 and 174 of the top's 868, drawn anew by
``--seed``. Its draw is weighted: on the top, windows over the spine and the
channels came up in nearly every draw, and windows inside the slices only
now and then. We ran the check again on the final GDS of each level with
further seeds, each into its own folder (``make drc-seeds-slice
drc-seeds-top``), and counted the windows that all runs checked together
(``make drc-coverage``, ``scripts/drc_windows.py``). The count places each
window by the extent of its vias, which the clip cuts at the window's
edges. ``make drc-coverage-bad`` shows one draw of the slice refused.

Every draw passed: no marker outside the rules that stock blocks break too.

The seeds ran on the layouts of slice_route_10 and of top_route_10 with the
coupling-aware hold ECO, which the release run rebuilt from a clean clone
with the same DEF, line for line (dates aside). The base draws are those of
the release run, release_01.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Windows each
     - Checked together
     - Share of the die
   * - ``spp_slice``
     - release_01 and seeds 2 to 4
     - 36
     - 68
     - 54.0%
   * - ``foglia_spp``
     - release_01 and seeds 2 to 6
     - 174
     - 411
     - 47.4%

::

   release_01 (its own draw): 36 windows, 36 of 126 together
   build/drc/spp_slice_seed2: 36 windows, 55 of 126 together
   build/drc/spp_slice_seed3: 36 windows, 63 of 126 together
   build/drc/spp_slice_seed4: 36 windows, 68 of 126 together
   pass: 68 of 126 windows checked (54.0%, more than 50% needed)
   release_01 (its own draw): 174 windows, 174 of 868 together
   build/drc/foglia_spp_seed2: 174 windows, 241 of 868 together
   build/drc/foglia_spp_seed3: 174 windows, 292 of 868 together
   build/drc/foglia_spp_seed4: 174 windows, 343 of 868 together
   build/drc/foglia_spp_seed5: 174 windows, 375 of 868 together
   build/drc/foglia_spp_seed6: 174 windows, 411 of 868 together
   FAIL: 411 of 868 windows checked (47.4%, more than 50% needed)

The top stays just under half of its die after six draws: each new draw
added fewer windows than the last (67, 51, 51, 32, 36), because the windows
over the spine were drawn again and again. Item open: a seventh draw was
running when this was recorded.
