slice_route_10: clock tree evened out after the banks are hung on it
=====================================================================

The slice's own clock report (``make slice-clock-report``) read 32.1 ps of
skew at the flops at SS on the routed slice of slice_route_09, against the
plan's 30 ps. We listed every flop's clock arrival at SS on the built tree
(4_cts, placement estimates), with the leaf buffer that drives it and whether
a clock gate sits above it. The spread was not at the west-edge ingress
registers or at the banks. It was between the gated and the ungated parts of
the tree:

.. list-table::
   :header-rows: 1

   * - Sinks at 4_cts, SS
     - flops
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - behind a clock gate
     - 4,697
     - 170.2
     - 178.4
     - 196.2
   * - ungated
     - 705
     - 172.9
     - 188.0
     - 206.1

The latest leaves all drove ungated flops of the completion buffer's fault
marks, clustered at x = 61 to 81 um, y = 53 to 70 um, through a branch of six
levels that ran from the root at the south edge up through a BUFx4 over about
25 um. The tree builder balances a gated branch against the rest with its own
estimates, and by those the tree had 15 ps of skew. Bounding its skew alone
changed nothing, because by its own measure the tree already met the bound.
Widening the sink clusters (16 sinks, 20 um) made it worse (41.5 ps at 4_cts).

The fix evens out the built tree against the timer, after the banks are hung
on it and ahead of timing repair (``flow/spp_slice/post_cts.tcl``, with the
router's command in a hook under ``tools/``, limit 15 ps). The tree then
reads as follows after routing and extraction:

.. list-table::
   :header-rows: 1

   * - Routed, SS (``make slice-clock-report``)
     - slice_route_09
     - slice_route_10
   * - Flop insertion delay, min / mean / max (ps)
     - not kept
     - 172.2 / 183.6 / 198.7
   * - Skew at the flops (ps), bound 30
     - 32.1
     - 26.6
   * - Ungated / gated mean arrival (ps)
     - not kept
     - 186.0 / 183.2
   * - Banks from the flop mean (ps)
     - not kept
     - -15.6 to -23.4

::

   skew at flops: 26.6 ps (limit 30)
   PASS clock skew

Other figures of the routed slice (the flow's final report, and sign-off run
slice_signoff_04):

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_route_09 / slice_signoff_03
     - slice_route_10 / slice_signoff_04
   * - Setup WNS at SS (ps)
     - +77.8
     - +82.6
   * - Hold WNS at FF (ps)
     - +11.3
     - +6.3 (scan_in[7] into a scan input)
   * - Design area
     - 6,248 um2, 53%
     - 6,267 um2, 53%
   * - Router violations
     - 0
     - 0

Hold repair at the tree step stopped at its buffer limit (RSZ-0508, 3,156
buffers) with 3.4 ps left on estimates, against a margin of 15 ps. The worst
hold end after extraction is a scan input port, whose other side is the top's
scan chain. It is judged again by flat timing across the hierarchy.
