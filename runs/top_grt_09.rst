top_grt_09: slew and capacitance margins of the nets into and over the slices
==============================================================================

Since top_grt_04 the top's flow skips the repair that follows global routing
(``SKIP_INCREMENTAL_REPAIR``). To see what that repair would do on today's
layout, we ran global routing once more with it enabled, in a variant of its
own. The router's repair takes every net that enters a hardened block or runs
over one as exposed to switching neighbours, which can slow its edges. It
aims such nets at a slew of 71.263 ps in place of the Liberty limit and
buffers each of them. It counted 6,310 such nets around the eight blocks (four
slices and four key banks), judged 1,881 nets too close to their limits for
what routing may add, and then resized and buffered::

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0037] Found 1266 long wires.
   [INFO RSZ-0039] Resized 4973 instances.
   [INFO RSZ-0038] Inserted 13158 buffers in 9203 nets.

It still warned that 32 pins among the blocks stayed above the aim, the worst
being the output port ``scan_out[34]`` at 112 ps, which runs in the centre
channel. After the repair and the timing repair behind it, the global route
ended with 67 gcell edges over capacity, against one track on one edge
without it. Detailed routing of that variant was not run.

The project's limits are Liberty's ``max_transition`` and ``max_capacitance``,
which the sign-off electrical check applies to the whole design. The 71 ps aim
is the router's own allowance for crosstalk. What matters is whether the
routed nets that the repair would have treated keep a margin to the real
limits.

Check
-----

``make over-block-nets`` reads the routed top after its hold ECO and the
sign-off extraction at SS, in the func mode with propagated clocks. It selects
every net that has a pin on ``u_slice_0`` to ``u_slice_3`` or a routed shape
over a slice outline. At every pin of those nets it takes the slew and the
limit as the timer checks them (the pin's ``max_transition`` or the library
default, and any tighter SDC limit), and at every driver the load against its
``max_capacitance``. It fails on a violation, a missing input or a selected
net without parasitics. It also counts the nets whose worst slew is above
71.263 ps, and the nets that have a wire of another top net on the same layer
within one pitch (64 nm on M6 and M7) over a slice. ``make
over-block-nets-bad`` shows it failing with the max transition tightened to
60 ps (3,428 pins over) and with the extraction missing.

A separate parse of the wires in the routed DEF found the same 2,120 nets.
They carry 10.7 mm of M6 and 16.5 mm of M7 over the slices.

Results
-------

The slew columns give the pin of least margin, which on every row is also the
pin of highest slew. The last row repeats the check with the four key banks
(``u_key_table.u_key_bank_N.u_ram``) added to ``OVER_BLOCK_BLOCKS``, for
comparison with the router's count.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Slew (ps)
     - Limit (ps)
     - Margin (ps)
     - Load over max_capacitance
     - Above 71.263 ps
     - With a neighbour
   * - with a pin on a slice
     - 1,876
     - 237.1
     - 320.0
     - 82.9
     - 0.423
     - 866
     - 302
   * - over a slice only
     - 244
     - 272.3
     - 320.0
     - 47.7
     - 0.409
     - 225
     - 210
   * - into or over a slice
     - 2,120
     - 272.3
     - 320.0
     - 47.7
     - 0.423
     - 1,091
     - 512
   * - into or over a slice or key bank
     - 4,555
     - 295.9
     - 320.0
     - 24.1
     - 0.475
     - 2,683
     - 2,285

From the check's summary::

   least slew margin: 47.68 ps at rebuffer3376/A (slew 272.32 ps, limit 320.00 ps, net net1150)
   worst capacitance ratio: 0.423 at rebuffer1405/Y (38.95 of 92.16 fF, net net1400)
   whole design: least slew margin 23.73 ps at rebuffer1557/A (slew 296.27 ps), worst capacitance ratio 0.475 at _19863_/Y
   PASS

The net of least margin, ``net1150``, is a net of the spine. A BUFx2 drives
five load pins between x = 105 and 204 um, and the route of 215 um (74 um on
M6 and 72 um on M7) leaves the spine over the north edge of slice 2. Our
own extraction in the router, with the platform's rules, read 283.8 ps on the
same pin (36.3 ps of margin). Every figure in the table is from the sign-off
extraction.

With the key banks added, the least margin is 24.1 ps, on a net of the key
table over key bank 1, close to the least margin of the whole design (23.7 ps
at ``rebuffer1557/A``, on a net that neither enters nor crosses a block). The
key banks' input pins have no ``max_transition`` of their own, and the timer
checks none there. Their highest slew is 161 ps, under the 227 ps that their
library gives as its default.

Conclusion
----------

The repair after global routing is not needed. Every net into or over a slice
is at least 47.7 ps under its ``max_transition`` at SS and loads its driver to
at most 42% of its ``max_capacitance``. Half of these nets (1,091) are above
the router's aim, and the repair would buffer all of them, with 13,158 buffers
in the whole top and a global route left with 67 gcell edges over capacity, to
meet an aim that no limit of the project sets. The delay that coupling adds is
bounded separately in coupling_01, which times the routed levels with the
coupling counted at a Miller factor. ``SKIP_INCREMENTAL_REPAIR`` stays at 1.

Not analysed
------------

* Noise. Glitches that coupling induces on quiet nets, and their capture in
  registers, were not analysed. The slews above count each coupling
  capacitance once, grounded as the extraction is read, and not twice, as a
  neighbour switching the other way would.
* The slice's own wires beside the reserved M6 bands. Only the top's wires
  are seen, so the neighbour count leaves out the band edges, which
  coupling_01 covers.
* Nets in the channels between the slices, such as ``scan_out[34]``, which
  the router counted as well. They are only in the whole-design figure.
* The FF corner and the shift and capture modes. In func, ``scan_en`` and
  ``test_mode`` are held constant, and the timer does not check the load of
  the eight buffers that drive them into the slices.
* Detailed routing, timing and sign-off of the repaired variant.
