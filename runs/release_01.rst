release_01: Release 1.0 from a clean clone
==========================================

A clean clone of commit f897798 ("Sign-off figures recorded on the layouts
of this release, and layout pictures redrawn") was made with ``build/`` as an
empty folder, and run with an empty ``HOME``::

   make signoff SIGNOFF_FLAGS=--release
   make views

``make signoff`` synthesized both levels, built the slice to GDS and its
views, built the top on them through its hold ECO, ran the sign-off command
with the release bars on the slice and then on the top, and ran every own
check. Both make calls ended with 0, in 4,787 s together. The layouts are
the same as those of slice_route_10 and of top_route_10 with the hold ECO
of coupling_02: the DEF files of both levels equal those of the working
build line for line, dates aside.

Sign-off, with the release bars::

   SIGNOFF PASS spp_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS foglia_spp: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lock check printed N/A because the clone stood outside the folder that
holds the locked limits; ``signoff lock`` passes in the project's own
checkout. The release compared every recorded figure with
``runs/signoff.csv`` and all were within their 2%, the top's power at 97.8
mW against the 97.6 mW recorded from top_signoff_02.

Own checks, from the same run::

   skew at flops: 26.6 ps (limit 30)
   clk at slow: 8013 flops, insertion delay min 359.1 mean 367.8 max 384.4 ps, skew 25.3 ps (limit 30)
   PASS scan-shift spp_slice: SCAN SHIFT PASS: 8 chains
   PASS scan-shift foglia_spp: SCAN SHIFT PASS: 37 chains
   PASS reset-xcheck spp_slice: RESET XCHECK PASS: 5 control outputs
   PASS reset-xcheck foglia_spp: RESET XCHECK PASS: 2 control outputs
   flat timing: PASS
   LATENCY lock_max 6
   LATENCY lookup_max 5
   LATENCY match 1
   LATENCY PASS
   PASS .../spp_slice/base/6_final.def: SLVT 0.9% of 20601 cells (at most 32%)
   PASS .../foglia_spp/eco/6_final.def: SLVT 0.1% of 28820 cells (at most 32%)
   coupling: PASS
   least slew margin: 47.66 ps at rebuffer3376/A (slew 272.34 ps, limit 320.00 ps, net net1150)
   worst together at 1.25x: 1.888% on VSS at u_slice_1
   views: 24 files checked, 0 faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Flat
   * - Setup slack at SS (func)
     - +82.6 ps
     - +151.1 ps
     - +103.2 ps
   * - Hold slack at FF
     - +6.3 ps
     - +10.8 ps
     - +10.2 ps, +11.5 ps across the boundary
   * - With coupling, setup at SS / hold at FF
     - +38.1 / +3.0 ps
     - +74.8 / +6.8 ps
     - +70.5 / +6.8 ps
   * - Scan shift setup at SS
     - +5.80 ns
     - +4.83 ns
     - \-
   * - IR drop at peak, VDD / VSS (share)
     - 0.370% / 0.385% (0.6%)
     - 0.910% / 1.126% (1.8%)
     - \-
   * - Coverage, lines / branches
     - 100% / 99.3%
     - 100% / 99.6%
     - \-
   * - Mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 18 of 20
     - \-
   * - Faults caught
     - 6 of 6
     - 5 of 5
     - \-
   * - DRC windows of this run
     - 36 of 126
     - 174 of 868
     - \-

The coupling rows are from ``make coupling`` on this run's extractions. The
worst slack change with coupling was -46.8 ps of setup at the top (the
``out_tvalid`` path from the core reset synchronizer) and -46.0 ps at the
slice, whose figure includes the bound for top wires beside every slice
wire at a band edge. Hold fell by at most 4.0 ps. On the bus nets over the
slices the largest change was -162.7 ps of setup, on a net with large
slack, and the least hold with coupling was +8.5 ps flat.

Not run in this run: further DRC draws (drc_01), the models (``make
model``), and CI, which ran on the same commit separately and passed.
