skew_01: clock skew at the flops, cause and fix for Release 1.3
===============================================================

Release 1.1 left the top's flops at 29.5 ps of skew at SS (own clock report,
bound 30 ps); Release 1.3 holds each level to 27 ps. The slice read 26.7 ps.

Cause on Release 1.1's top
--------------------------

Every flop's clock arrival was dumped with its path up the tree, on the
flow's extraction of Release 1.1's routed top and on the sign-off SS
extraction (which reads 27.7 ps). The bulk of the 8,013 flops lies within
19.5 ps, and the ends are three groups of leaves:

.. list-table::
   :header-rows: 1

   * - Group
     - Leaves
     - Arrival at SS (ps)
     - Why
   * - late
     - four leaves under ``clknet_7_1__f`` (73 flops of the key table
       sweep, the dispatcher and the timestamp logic)
     - 367.5 to 370.5
     - The post-CTS hook hangs the clock buffers of key banks 0 and 1 on
       this net after the tree is built. Its BUFx6f was sized for four
       leaf buffers, its edge slows to 37 ps and the leaf stage takes 43.8
       ps against 32.7 elsewhere. Banks 0 and 1 came 11 to 12 ps after the
       flop mean.
   * - late
     - one gated leaf of the egress merge (12 flops)
     - 364.5 to 367.9
     - The leaf buffer was legalized 47 um from its driver beside key
       bank 2.
   * - early
     - two west-edge leaves (19 flops of the timestamp synchronizer and
       the dispatcher's pin registers)
     - 341.0 to 344.0
     - short final stages

The slice's evening-out step cannot serve the top: on a copy of the routed
top it judged 58.3 ps and changed nothing, since it counts the slice clock
pins, which are early on purpose by one slice insertion delay.

Tries on the merged RTL with spare cells
----------------------------------------

The top was built to GDS from the floorplan in flow variants, on the slice
of Release 1.3 (spares and ``CAP_MARGIN`` 80), at five threads, and judged
by the own clock report at SS before the hold ECO (which adds no clock
cell).

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Skew at flops (ps)
     - Flop arrivals min / mean / max (ps)
   * - (first build)
     - none
     - 31.6
     - 347.1 / 360.0 / 378.7
   * - ta
     - bank feed driver takes the trunk cell
     - 34.7
     - 336.8 / 359.0 / 371.5
   * - tb
     - ta and ``CTS_MAX_SKEW`` 20
     - 27.3
     - 371.3 / 378.4 / 398.6
   * - tc
     - ta and ``CTS_MAX_SKEW`` 25
     - 27.3
     - the same tree as tb
   * - td
     - tb and a BUFx12f behind each clock gate
     - 25.7
     - 366.5 / 376.5 / 392.2
   * - te
     - tb and a BUFx8 behind each clock gate
     - 21.6
     - 369.8 / 377.7 / 391.3
   * - tf
     - te with the gates resized to ICGx2
     - 22.8
     - 368.4 / 377.0 / 391.2

With the builder's bound at 20 ps, the late end of tb was the key table's
gated registers: 64 flops of ``pending_high`` behind
``u_key_table.u_pending_gate`` at 398 ps, 20 ps after the mean, and four
more gated branches above 388 ps. Each gated branch began with a BUFx4
(36 ps) behind the ICGx1, then two BUFx6f stages, where the ungated leaves
have one stage below a BUFx16f. A BUFx8 there (te) took the gated ends to
391 ps; the larger BUFx12f (td) loads the ICGx1 more and gained less.

Fix
---

* ``flow/foglia_spp/post_cts.tcl``: after the key-bank buffers are hung,
  the driver of each one's feed net takes the trunk cell if it is smaller,
  and the first buffer behind each clock gate takes ``CLOCK_GATE_BUFFER``
  (BUFx8).
* ``flow/foglia_spp/config.mk``: ``CTS_MAX_SKEW`` 20. The routed trees read
  5 to 7 ps above the builder's own estimate, so 20 leaves room under 27.

The slice needed no clock change: on its Release 1.3 layout (spares,
``CAP_MARGIN`` 80) it reads 22.8 ps.

The figures of the release build are in the release record. Not run here:
sign-off and flat timing on the tries; each try is one placement.
