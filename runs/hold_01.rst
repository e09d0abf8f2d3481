hold_01: where release 1.0's hold buffers stood, and what took them out
========================================================================

Almost a third of release 1.0's placed cells were hold buffers. This record
holds the breakdown of both levels before and after, the measurement that
sets the repair margins, and the candidates that were judged on the way. Each
candidate was built from the floorplan to GDS (about 2 minutes for the
slice, 4 for the top) and judged on the hold-cell count, the worst setup and
hold slack of the flow's final report, the router's violation count and the
layout picture before any sign-off run.

Breakdown
---------

``make hold-breakdown`` (``scripts/hold_breakdown.tcl``) reads each level's
final database, finds the hold cells (instances that hold repair named
``hold<N>``, and any other instance of a hold cell ``HB*``, such as a port
buffer that hold repair resized), traces each forward through further hold
cells to the first other pins, and classes it by them. It then takes the
added hold cells out again and lists the worst hold paths of each endpoint
class at FF on the placement estimate, in the flow mode.

Release 1.0 (``build/pnr`` rebuilt from the release commit; the same DEF as
release_01):

.. list-table::
   :header-rows: 1

   * - Release 1.0
     - Slice
     - Top
   * - Standard cells (no fill, no taps)
     - 20,501
     - 28,671
   * - Hold cells, area
     - 6,586, 558.6 um2 (16.4% of the cell area)
     - 7,260, 564.0 um2 (11.6%)
   * - By cell
     - 3,896 BUFx2, 2,690 BUFx4
     - 6,069 BUFx2, 1,191 BUFx4
   * - Before a scan input (shift hop)
     - 4,879
     - 6,002
   * - Before a flop's D
     - 967
     - 892
   * - Before other logic, mixed
     - 648, 73
     - 139, 16
   * - Before a bank
     - 19
     - 211
   * - Strings of 1, 2, 3, 4 or more cells
     - 3,449, 835, 327, 119
     - 5,549, 489, 111, 84
   * - Shift hops on one leaf net (with hold cells)
     - 1,161 (121)
     - 1,747 (109)
   * - Shift hops across leaf nets (with hold cells)
     - 4,233 (3,959)
     - 6,330 (5,491)

With its hold buffers taken out, release 1.0's slice had 518 scan inputs
under 0 ps at FF (worst -20.5 ps, ``rst_n_q/SI`` from ``scan_in[1]``), 283
flop inputs (worst -24.6 ps, ``ts_stamp_q[17]/D`` from the port
``ts_stamp[17]``) and 130 bank inputs (worst -21.5 ps, ``wd_in[7]`` of
context bank 1); the top had 340 scan inputs (worst -13.5 ps), 193 flop
inputs (worst -35.5 ps, ``u_dispatcher.pin_beat[94]/D`` from ``in_tdata[94]``)
and 44 bank inputs (worst -15.0 ps). Far fewer ends missed than there were
buffers: most buffers went to ends that met hold but not the margin, at one
corner or the other, and each took several BUFx2 or BUFx4 of about 11 to 21
ps at FF.

The four causes that were suspected all held:

* The chains were stitched by location after global placement. 74% of the
  slice's hold buffers and 83% of the top's stood before a scan input.
* Hold was repaired to 15 ps (slice) and 10 ps (top) on estimates, and the
  top's ECO to 15 ps on its extraction.
* The hold cells were barred with the kit's other ``xp`` cells, so every
  delay was built from BUFx2 and BUFx4.
* The slice's repair after the tree stopped at its cap of a fifth of the
  instances (RSZ-0508, 3,156 buffers), and the repair on the global routes
  added 3,430 more.

Margin measurement
------------------

``make hold-margin`` (``scripts/hold_margin.tcl``) reads a routed layout at
FF, takes the hold slack of every end on the flow's placement estimate, then
on the sign-off run's extraction (``parasitics/FF.spef``), and compares the
ends whose extracted slack is under 50 ps. On release 1.0::

   spp_slice: 10,394 ends; estimate minus extraction (ps): min -10.4, median 0.4, mean 0.8, 90% 3.6, 99% 11.2, max 33.6
   foglia_spp: 12,752 ends; estimate minus extraction (ps): min -27.4, median 0.7, mean 1.8, 90% 7.0, 99% 21.3, max 33.6

``make hold-margin-eco`` makes the same comparison for the top's ECO, whose
estimate is its own extraction read at FF without coupling::

   foglia_spp ECO: 12,752 ends; min -22.9, median 0.0, mean -1.1, 90% 1.1, 99% 3.7, max 12.1

These first margins were 12 ps for the slice (99%, since its last repairs
then worked on estimates), 7 ps for the top (90%, its ECO taking the rest)
and 4 ps for the top's ECO (99%). They met sign-off, but the project's
coupling check, which reads the sign-off extraction with coupling left out
at FF, then failed hold by 1.0 ps in the slice (``scan_in[7]`` to a scan
input) and by 0.3 ps in the top and flat (a key bank's ``wd_in[44]``). The
margins must cover that reading too, so the comparisons were made again
with the sign-off extraction read without coupling::

   spp_slice, placement estimate: min -6.4, median 1.7, mean 3.3, 90% 9.9, 99% 18.8, max 46.1
   foglia_spp, placement estimate: min -13.4, median 2.8, mean 6.5, 90% 19.2, 99% 33.0, max 50.3
   spp_slice, the flow's own extraction without coupling: min -2.7, median 1.5, mean 1.9, 90% 4.3, 99% 6.3, max 9.6
   foglia_spp ECO, its own extraction without coupling (on the top of D): min -3.2, median 1.4, mean 2.5, 90% 6.9, 99% 12.3, max 18.4

A blanket margin of 19 ps before routing (slice, the 99% figure) put a
hold cell before nearly every shift hop: 4,688 cells, 3,712 of them before
scan inputs, and its repair reached its cap again (RSZ-0508). It was not
kept. The slice instead keeps 12 ps before routing and gets a hold ECO of its
own once routed (``flow/spp_slice/post_route.tcl``, after detailed routing,
on its own extraction read as the coupling check reads sign-off's), with the
99% figure of its comparison, 7 ps. The top's ECO takes its 99% figure, 13
ps. The top keeps 7 ps before routing.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Hold cells
     - Setup / hold after the tree's repair (placement estimate)
     - Kept
   * - slice A
     - chains ordered along the tree after it is built; hold cells free;
       margin 12 ps
     - 1,060 (SI 102, D 647, bank 273)
     - +80.6 / +12.0 ps
     - yes
   * - slice B
     - A, and a minimum outside delay of 25 ps at the registered inputs
     - 1,030 (SI 104, D 610, bank 277)
     - +98.8 / +12.0 ps
     - yes
   * - slice C
     - B, and the banks clocked three levels above their leaf, not two
     - 1,059 (bank 141, but D 806)
     - +78.9 / +11.9 ps
     - no
   * - top A
     - chains ordered along the tree; hold cells free; margins 7 and 4 ps;
       key banks clocked two levels above their leaf, not one
     - 422 (SI 12, D 272, bank 95)
     - +182.2 / +7.3 ps; after the ECO +191.7 / +4.3 ps on its extraction
     - yes
   * - both D
     - hold cells freed for hold repair alone
     - slice 1,182, top 427
     - slice +76.0 / +12.0, top +135.6 / +7.1 ps; top after the ECO +159.6 / +4.5 ps
     - yes
   * - top E
     - D, with the chain that ended on a synchronizer's first stage mended
       and slew repaired once the chains are ordered
     - 427 (SI 21, D 364, logic 19, bank 23)
     - +135.6 / +7.1 ps; after the ECO +161.1 / +4.3 ps
     - yes
   * - both F
     - E, with the slice's hold ECO after routing (7 ps) and the top's ECO at
       13 ps
     - slice 1,183, top 763
     - top after the ECO +177.9 / +13.2 ps; routed skew of the top's flops
       46.3 ps at SS
     - no (skew)
   * - top F1, F2
     - F with the key banks one level above their leaf (F1), or with the
       tree evened out after the banks hang on it (F2)
     - \-
     - routed skew 29.5 ps (F1), 36.9 ps (F2)
     - F1
   * - top G
     - F1, the release's layout
     - 876 (SI 79, D 483, logic 159, bank 155)
     - +183.1 / +13.1 ps after the ECO, skew 29.5 ps
     - yes

In slice C the earlier bank clock moved the hold cells from the banks'
inputs to the flops behind their outputs, whose read data then came
earlier, so the slice keeps two levels. In A and B the hold cells were free
in every step, and the port buffers that the floorplan step inserts came out
as HB1xp67 and HB2xp67 (293 in the slice, 334 in the top): slow cells on
every port. In D the hold cells are barred as before and freed only around
each hold repair (after the tree, on the global routes in a hook of the
slice's own, and in the top's ECO). Hold repair still resized 163 of the
slice's port buffers and 8 of the top's into hold cells where a port path
needed the delay; the breakdown counts them.

Scan order
----------

After the tree is built, ``flow/spp_slice/scan_order.tcl`` (both levels'
post-CTS hooks) traces each chain from its ``scan_in`` to its ``scan_out``,
builds the tree above the chains' flops from their clock pins, and walks it
depth first, each node's nearest subtree first. The walk is cut into chains
of equal length, each chain takes the piece nearest its old flops, and a
chain that would end on a synchronizer's first stage swaps its last two
flops. It printed, for the layouts of the release (slice F, top G)::

   spp_slice:  5,394 hops: 5,187 on one leaf, 166 across leaves of one branch, 41 across branches
   foglia_spp: 8,077 hops: 7,716 on one leaf, 279 across leaves of one branch, 82 across branches

The breakdown counts the hops again on the layouts of the release, after
the tree was evened out and the layout routed: 5,047 of the slice's 5,394 hops lie on
one leaf net (3 with hold cells) and 347 cross (99 with hold cells); in the
top 7,716 of 8,077 (4 with hold cells) and 361 (71 with hold cells).
Before, 1,161 of the slice's hops and 1,747 of the top's lay on one leaf
net. Each slice chain has 675 or 676 flops; chains 32 to 35 have 2,003
or 2,004 and chain 36 has 69, as before.

The slice's ECO changed one cell of its layout, and with it the slice's
views, so the top was placed anew for F. On that placement the key banks'
clock buffers, hung two levels above their leaf, loaded a net high in the
register tree, and the top's flops spread over 46.3 ps at SS once routed;
evening the tree out after the banks hang on it (the slice's own hook)
brought that to 36.9 ps, and one level, as in release 1.0, to 29.5 ps under
the 30 ps bound (the estimate after the tree had read 32.9 and 26.1 ps for
two levels in F and in D). The top keeps one level (G).

A first sign-off run of D failed two checks at the top, which E mends: the
timer chain's leaf held two synchronizer first stages in a row, so the
chain still ended on one (crossings), and three pins on nets that a scan
input now hung on were over the 320 ps slew limit at SS, up to 350 ps
(electrical). The top skips the repair on the global routes, so its post-CTS
hook now repairs slew and load once the chains are ordered (20 buffers, 8
cells resized); the slice does so on its global routes.

Result (slice F and top G, the layouts of release 1.1)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Release 1.1
     - Slice
     - Top
   * - Standard cells (no fill, no taps)
     - 14,849
     - 21,943
   * - Hold cells, area
     - 1,183, 77.1 um2 (2.7%), of which 163 resized port buffers
     - 876, 65.6 um2 (1.5%), of which 61 resized
   * - Target
     - at most 1,646 and 186 um2
     - at most 1,815 and 188 um2
   * - By cell
     - 811 HB1xp67, 232 HB2xp67, 74 HB3xp67, 54 HB4xp67, 12 BUFx2
     - 297 HB1xp67, 192 HB2xp67, 206 HB3xp67, 72 HB4xp67, 76 BUFx2, 33 BUFx4
   * - Before a scan input, a flop's D, other logic, a bank, mixed
     - 116, 645, 33, 385, 4
     - 79, 483, 159, 155, 0
   * - Shift hops on one leaf net (with hold cells)
     - 5,047 (3)
     - 7,716 (4)
   * - Shift hops across leaf nets (with hold cells)
     - 347 (99)
     - 361 (71)
   * - Strings of 1, 2, 3, 4 or more cells
     - 470, 208, 95, 3
     - 381, 200, 31, 0

The BUFx2 and BUFx4 hold cells are those that the setup repair added to keep
hold where its own moves broke it, while the hold cells were barred (109 in
the top, 7 in the slice, RSZ-0032 in its log). No repair reached its cap (no
RSZ-0508). What remains before the flops' D pins is mostly ends that meet
hold by less than the margin at one corner; in the top, 151 ingress flops,
whose inputs ``in_tdata`` keep a minimum outside delay of zero (the
specification's port limit), miss by up to 36 ps without their hold cells,
and 164 key-bank inputs by up to 26.5 ps.

Check
-----

``make hold-cells`` runs the breakdown of both levels with the limits of
release 1.1 (a quarter of release 1.0's count and a third of its area at each
level) and fails above either; it is one of the own checks of ``make
signoff``. On the layouts of release 1.1::

   HOLD CELLS PASS: 1183 hold cells of at most 1646, 77.1 um2 of at most 186.0 um2
   HOLD CELLS PASS: 876 hold cells of at most 1815, 65.6 um2 of at most 188.0 um2

Run once on release 1.0's final databases (``HOLD_SLICE_DB`` and
``HOLD_TOP_DB`` pointed at them), it failed on each level, as it must::

   HOLD CELLS FAIL: 6586 hold cells of at most 1646, 558.6 um2 of at most 186.0 um2
   HOLD CELLS FAIL: 7260 hold cells of at most 1815, 564.0 um2 of at most 188.0 um2
