release_02: Release 1.1 from a clean clone
==========================================

A clean clone of commit e25ea35 ("Sign-off figures recorded on the layouts
of Release 1.1, hold record, pictures redrawn") was made beside the folder
that holds the locked limits, with ``build/`` as an empty folder, and run
with an empty ``HOME``::

   make signoff SIGNOFF_FLAGS=--release
   make views

``make signoff`` synthesized both levels, built the slice to GDS (with its
hold ECO after routing) and its views, built the top on them through its
hold ECO, ran the sign-off command with the release bars on the slice and
then on the top, and ran every own check. Both make calls ended with 0, in
3,907 s together. The DEF files of both levels equal those of the working
build line for line, dates aside, so the further DRC draws of drc_02 on the
working build's GDS stand for this layout.

Sign-off, with the release bars::

   SIGNOFF PASS spp_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS foglia_spp: 31 passed; not applicable: frozen, antenna, rebuilt

The lock check ran this time (the clone stood beside the locked limits) and
passed at both levels. The record check compared every recorded figure with
``runs/signoff.csv`` and all were within their 2%; the top's power measured
97.06 mW against the 96.996 mW recorded from a whole run on the previous top
layout (hold_01).

Own checks, from the same run::

   skew at flops: 26.7 ps (limit 30)
   clk at slow: 8013 flops, insertion delay min 341.0 mean 353.6 max 370.5 ps, skew 29.5 ps (limit 30)
   PASS scan-shift spp_slice: SCAN SHIFT PASS: 8 chains
   PASS scan-shift foglia_spp: SCAN SHIFT PASS: 37 chains
   PASS reset-xcheck spp_slice: RESET XCHECK PASS: 5 control outputs
   PASS reset-xcheck foglia_spp: RESET XCHECK PASS: 2 control outputs
   flat timing: PASS
   LATENCY PASS
   HOLD CELLS PASS: 1183 hold cells of at most 1646, 77.1 um2 of at most 186.0 um2
   HOLD CELLS PASS: 876 hold cells of at most 1815, 65.6 um2 of at most 188.0 um2
   PASS .../spp_slice/base/6_final.def: SLVT 1.2% of 14949 cells (at most 32%)
   PASS .../foglia_spp/eco/6_final.def: SLVT 0.3% of 22092 cells (at most 32%)
   coupling: PASS
   least slew margin: 116.69 ps at _20630_/B2 (slew 203.31 ps, limit 320.00 ps, net net1197)
   worst together at 1.25x: 1.667% on VSS at u_slice_1
   views: 24 files checked, 0 faults

The IR maps at 1.25 times peak power of this run are ``runs/ir_03_slice.png``
and ``runs/ir_03_top.png`` (slice 0.288% VDD, 0.270% VSS; top 1.130% VDD,
1.398% VSS).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Flat
   * - Setup slack at SS (func)
     - +93.2 ps
     - +212.9 ps
     - +140.6 ps
   * - Hold slack at FF
     - +10.8 ps
     - +11.5 ps
     - +10.9 ps, +16.7 ps across the boundary
   * - With coupling, setup at SS / hold at FF
     - +19.5 / +7.1 ps
     - +180.5 / +4.5 ps
     - +100.0 / +4.5 ps
   * - Scan shift setup at SS
     - +5.71 ns
     - +4.82 ns
     - \-
   * - Power at the workload (typical corner)
     - 17.85 mW
     - 97.06 mW with the slices
     - \-
   * - Coverage, lines / branches
     - 100% / 99.3%
     - 100% / 99.6%
     - \-
   * - Mutants caught, all / control
     - 96.7% / 95%
     - 100% / 90%
     - \-
   * - Faults of the review cases caught
     - 6 of 6
     - 5 of 5
     - \-

Against release_01, no worst setup or hold slack fell at any level or flat.
With the coupling bound, the slice's setup fell by 18.6 ps, to +19.5 ps, on
the same endpoint as before, ``u_completion.out_data[91]``: its last stage is
an INVx1 driving 12.3 fF of wire (24.6 fF with coupling counted twice), 127.5
ps of delay. The top's and the flat hold with coupling fell by 2.3 ps, to
+4.5 ps, at a key bank's write data (``u_key_table.u_key_bank_1.u_ram/wd_in[97]``).
The flat and coupling figures are those of the release run's own
summaries (``build/flat/6_final/summary.txt``, ``build/coupling/summary.txt``),
which equal the working build's line for line.
