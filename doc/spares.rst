Spare cells
===========

From Release 1.3 both levels carry spare cells, so that a later functional
fix can be made in the metal and via layers alone: the same cells stay in the
same places, fill included, and only wires and vias change. A fix takes the
spares it needs from the nearest cluster, cuts their inputs from the tie
cells and joins them to the design's nets. The sign-off command's ``frozen``
check judges such a change with ``keep = ["base_layers", ...]``.

Content of a cluster
--------------------

The types follow the fixes that this design has needed so far. Release
1.2's atomic-length change took an INVx1, ten OR4x1, an OA211x2 and an
OR2x2, built as a wide compare of a slot's length with a constant and an
opcode qualifier. The review-case fixes of Release 1.0 (credit conditions,
a reset on a staging register, the commit barrier, the quiet requests and
the slot check) were enable terms, an extra condition on a ready or valid,
a select between two values and, in two cases, a new register. Each cluster
holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - INVx1
     - 2
     - polarity of a condition (the ECO's opcode compare took one)
   * - INVx2
     - 1
     - polarity of a signal with several loads
   * - BUFx2
     - 1
     - a new load that the original driver cannot carry, or hold delay
   * - NAND2x1, NOR2x1
     - 2 each
     - any two-input term, either polarity
   * - AND2x2, OR2x2
     - 2 each
     - an extra qualifier on an enable, a valid or a ready (the ECO's last
       term was an OR2x2)
   * - OR4x1
     - 2
     - wide compares and reductions (ten in the ECO, so a wide fix draws on
       several neighbouring clusters)
   * - AND4x1
     - 1
     - a four-term condition
   * - OA211x2
     - 1
     - a qualified compare, as in the ECO
   * - AO22x1
     - 2
     - a two-way select of a data bit
   * - AOI22x1
     - 1
     - a select into an inverting stage
   * - BUFx4
     - 1
     - a new net across the cluster's neighbourhood or a high fanout
   * - SDFHx1
     - 2
     - a new register or a pipeline stage; the design's own scan flop

That is 22 spares a cluster, all in the LVT flavour of the design's logic.
Most drives are x1 or x2, since a fix is usually a few gates on a short
net. The BUFx4 is there for the long or heavy net, because two spares must
never drive one net in parallel (the structure check reports drivers that
can fight). The xp sizes, which the flow bars from synthesis, are left out.

Ties and scan
-------------

Every gate input and the D input of every spare flop is tied low by a
TIELOx1 of the same cluster. A tie cell takes at most eight inputs, all of
them spare inputs, so that cutting one spare free changes a short local net
and the remaining spares keep their tie. That is seven tie cells a cluster.
The tie cells are counted as part of the cluster and not as spares. Gate
outputs are left open.

The spare flops are ordinary scan flops on ``clk``. They are hung on the
clock tree like the others, their SE input is on the scan enable, and they
are stitched into the ``clk`` chains by location. Each flop's output
therefore drives only the next scan input in its chain (or, at the end of a
chain, the scan output), the tester shifts through
every spare, and a fix that takes one changes only its D net. Hold repair
in shift mode may still put a buffer between a spare and the next scan
input, and a chain's last flop reaches its port through the port buffer.
Such a buffer is the flow's, it carries the chain and nothing else, and the
check follows it. Spare flops carry no dont_touch, since the tree
builder stops on it (ODB-0370 in the router's log).

The top's timer logic (the ``tmr_clk`` half of the timestamp handshake and
the timer reset synchronizer) has a scan chain of its own, since every chain
stays in one clock domain. The cluster nearest the timer registers
therefore holds two more spare flops on ``tmr_clk``, stitched into the timer
chain, so that a fix in that domain can be metal-only too.

Placement
---------

Clusters are laid on a regular grid over the rows of each level. The pitch
is chosen so that every point of a row lies within 25 um of the farthest
cell of a cluster, the cluster's own extent included (22 spares and 7 ties,
about 12 um of row in all, packed into a block of about 3 x 2 um over seven
rows). A target that falls on a macro or its halo moves to the nearest free
rows. The strip in front of a bank's pins (the halo and 5 um more,
``SPARE_PIN_KEEPOUT``) is kept clear for the hold cells of the bank inputs.
The rest of a pin channel takes clusters, since the channels are 42 um deep
in the slice and 84 um in the top, and a channel left empty would put its
logic more than 25 um from any cluster.

.. list-table::
   :header-rows: 1

   * - Level
     - Where the logic sits
     - Grid
     - Clusters
     - Spares
   * - ``spp_slice``
     - the rows under the ingress and completion logic and between the four
       banks on the north edge
     - 5 x 4 over the core
     - 20
     - 440
   * - ``foglia_spp``
     - the spine between the two slice rows, beside and between the four key
       banks, which fill 84 um of its 92 um
     - 10 x 3 over the spine
     - 30
     - 662

Release 1.2 placed 14,962 standard cells in the slice and 22,092 in the top
(fill left out, taps in). Against those, the spares are 2.9% and 3.0%, above
the 2% that is required with room for the tie cells and a larger count in
Release 1.3. The top's 662 are 30 clusters of 22 and the two timer flops.
The clusters add about 3 um2 each, so the slice's placed utilization rises
by about half a point at the same outline.

The clusters are created after the first global placement, before the scan
chains are stitched, so that the spare flops join the chains. Each cell is
put on the nearest free legal site to its cluster's target (taps, macros
and their halos and other spares are kept clear) and set FIXED, so that
global placement, legalization and every later step leave it where it is.
The supplies are connected next, since the router's global connection
skips a dont_touch cell, then the inputs are tied. Spare gates and tie
cells, and the tie nets, are set dont_touch last, so that repair neither
resizes, removes nor buffers them. Fill goes around them.

Instance names start with ``spare_`` followed by the cluster (``c00`` to
``c19`` in the slice, ``c00`` to ``c29`` in the top), the cell type and an
index (``spare_c07_OR4x1_1``, ``spare_c10_SDFHx1_tmr_0``, tie cells
``spare_c07_tie_3``), so that a later ``[frozen]`` table can name them
under ``except``. The tie nets are ``spare_c07_low_3`` and so on. A net must
not share its tie cell's name, because the extraction writes a net's inner
nodes as ``NET:N``, and the timer then reads them as pins of the cell of
that name and leaves the net without parasitics.

Checks
------

``make spare-cells`` reads each level's final DEF and fails unless:

* every cluster has its full content, by type, and every spare and tie cell
  is FIXED with both supplies on the supply nets;
* every gate input and every spare flop's D is on a tie net of its own
  cluster, driven by a spare tie cell with at most eight loads, all of them
  spare inputs;
* every spare flop's clock is on the clock tree and its SE on the scan
  enable, and its output reaches exactly one scan input or scan output,
  through the flow's buffers only;
* no spare gate output has a load;
* every placed standard cell lies within 25 um of the farthest cell of a
  complete cluster;
* the spares are at least 2% of the level's placed standard cells (fill
  left out; taps, ties and spares in).

It prints the spares by type, the cells with and without spares, the share
and the largest distance. It is seen failing on a layout with one cluster
removed, on one with a spare input left floating and on one with the share
cut below 2%. The same check runs on the placed slice in CI, so that the
coverage is known before routing.

After a metal-only fix the check is given the list of spares that the fix
used (the names under the fix's ``[frozen] except``). It then checks that
each used spare kept its cell and place, and judges ties, loads and coverage
on the spares that are left.

Spares are left out of the hold-cell and repair-cell figures, and the cell
counts are given with and without them.

A metal-only change
-------------------

Release 1.4 made the first such change, on the 800 MHz grade's top
(*Release 1.4 change: a metal-only fix of the register unit*), and the steps
below are the ones it ran. Its make targets (``mk/eco_layout.mk``) and
scripts stand at its commit 59093f1, where they can be rebuilt and run; a
later change on the 1.0 GHz grade brings them back to the main line with
its own change list. The steps start from the released layout of the level.

1. Synthesise the changed RTL and compare its cones with the released
   netlist (``make metal-synth metal-cones``), then choose the cut points
   and the spares of the needed types in the nearest cluster
   (*Spare-cell map*), and write the pins that move into the change list
   (``flow/foglia_spp/metal_changes.tcl``).
2. On the released database, write out its dont_touch settings, clear
   dont_touch on the chosen spares and their tie nets, and move the listed
   pins: spare inputs from their tie nets to the design's nets, spare outputs
   and the cut pins to the new nets. For a spare flop, only its D net
   changes.
3. Cut the wiring of each changed net back to the pins that it keeps. Route
   only what is new, a stub from each new pin to the nearest kept pin of its
   net and every new net, in a scratch session in which every other wire is
   held as a special net (clock shapes widened by their rule's extra
   spacing), on M2 to M4. Splice the new wiring into the patched DEF beside
   the kept wiring. Nothing is placed, sized or moved, and fill stays. In the
   slice the 16 reserved M6 bands stay clear this way, and the floorplan
   check's band test runs on the result.
4. Read the spliced DEF, set the released dont_touch settings again, and
   check wiring, design rules and non-default-rule spacing in the area of
   the change against the released layout. Write the result as a flow
   variant and run the final report and the GDS merge.
5. Check the spares (``make metal-spares``), the masks and every other cell
   of the GDS (``make metal-masks``), and judge the result with the sign-off
   command, whose ``[frozen]`` table keeps ``base_layers``, ``ports``,
   ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` and the held
   layers against the released DEF. A slice fix is followed by the top's
   sign-off on the new slice views.
