spares_01: spare-cell clusters placed and checked on both levels
================================================================

Release 1.3 builds both levels with the spare-cell clusters of *Spare
cells*: 22 spares and seven TIELOx1 ties a cluster, created after the first
global placement, FIXED, supplies joined, inputs tied, gates and ties set
dont_touch, spare flops hung on the tree and stitched into the chains.

Development runs
----------------

The creation script and the check were first run on the slice in flow
variants from the merged RTL, at four threads, to the final layout:

* with 15 clusters of 21 spares (the plan's first table, which summed to 21
  and not 22), 420 spare and tie records were compared from global
  placement to the tree, the global routes and the final layout: none
  changed place, size or placement status, gate and tie wiring was
  identical, and only the flops' clock, scan enable and scan input were
  joined, as intended. All 30 spare flops were in the chains at depth five
  of the tree. The check refused a copy with one cluster removed and one with
  a spare input left open;
* with the plan as changed after its review (20 clusters in the slice, a
  BUFx4 added), the check passed on the placed, tree and final layouts, and
  refused six spoiled copies (a cluster removed, an input left open, the
  share cut below 2%, a spare on a design tie, a tie with nine loads, a spare
  left PLACED), each on its own FAIL line. A copy with one spare's VDD cut
  failed the supply test.

The top's clusters were created on a copy of its placed database in a
scratch session and its chains stitched by the flow's own hook: 30 clusters
inside the spine, the two timer flops in cluster c10 at (16.15, 135.41) um,
10.8 um from the centroid of the 69 ``tmr_clk`` registers, in the timer
chain at positions 65 and 66, and the 60 ``clk`` spare flops in the core
chains. The largest distance first read 25.3 um beside key bank 3; the
clusters were then packed squarer (rows weigh twice their distance from the
target, not eight times), and it read 23.6 um.

Two faults found on the way were fixed in the flow: the stitch hooks must
source the creation script first, and a tie net that shares its tie cell's
name left the net without parasitics in the sign-off extraction (its inner
nodes ``NET:N`` were read as pins of the cell), which failed the parasitics
check on all 140 tie nets of the slice and 210 of the top. Tie nets are now
``spare_cNN_low_N``.

On the layouts of Release 1.3
-----------------------------

``make spare-cells`` on the final slice and the top after its hold ECO
(working build, the same layouts as the release run):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spp_slice``
     - ``foglia_spp``
   * - Clusters
     - 20 (5 x 4)
     - 30 (10 x 3), one with two timer flops
   * - Spares / ties
     - 440 / 140
     - 662 / 210
   * - Placed standard cells with spares and ties (fill out, taps in)
     - 17,683
     - 27,569
   * - Without spares and ties
     - 17,103
     - 26,697
   * - Share of spares
     - 2.49%
     - 2.40%
   * - Largest distance to the farthest cell of a complete cluster
     - 18.6 um
     - 22.5 um
   * - Every other item
     - PASS
     - PASS

Spares by type in the slice: 40 each of INVx1, NAND2x1, NOR2x1, AND2x2,
OR2x2, OR4x1, AO22x1 and SDFHx1, 20 each of INVx2, BUFx2, BUFx4, AND4x1,
OA211x2 and AOI22x1. The top has 30 of each single type and 60 of each pair,
and 62 SDFHx1.

The slice's floorplan check read a placed utilization of 48.7% against its
window of 46.6% to 48.6%, set around 47.6% for the content of Release 1.0.
The clusters add 57.7 um2 (0.49% of the core), so the window moved up by
half a point to 47.1% to 49.1%; the outline is unchanged.

Not run: a rehearsal of the metal-only procedure on the released
databases, so the procedure rests on the review and the router's notes.
