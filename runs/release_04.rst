release_04: the release run of Release 1.3
==========================================

A clean clone of commit 1816b05, beside the locked limits, with an empty
build folder and an empty ``HOME``, ran ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make views``. The run synthesized both
levels from the merged RTL, built the slice with its spare cells to GDS and
its views, built the top on them through its hold ECO, ran the sign-off
command with the release bars on the slice and then on the top, and ran
every own check, ``spare-cells`` included.

A first attempt stopped at the slice: the faults check copies the project
once for each fault, and the disk filled (``[Errno 28] No space left on
device`` on all eight faults, 1,442 s into the run). The caches of earlier
releases' runs were removed and the run was made again from a new clone and
an empty build folder; the record below is of that second run.

Every DEF of the run equals the working build's byte for byte, and the GDS
of both levels equals the working build's cell for cell and shape for shape
(``scripts/gds_equal.py``), so the sign-off runs with ``--record``, the own
checks and the further DRC draws on the working build are of these layouts.

The sign-off command with the release bars::

   SIGNOFF PASS spp_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS foglia_spp: 31 passed; not applicable: frozen, antenna, rebuilt

The lock check ran (the clone stood beside the locked limits) and passed
at both levels. The record check compared every recorded figure with
``runs/signoff.csv`` from the whole runs with ``--record`` on the working
build and all were within their 2%. ``frozen`` is not applicable on a new
base.

Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Worst setup at SS
     - +115.3 ps
     - +131.0 ps
   * - Worst hold at FF
     - +10.9 ps
     - +11.4 ps
   * - Power at the workload
     - 17.975 mW
     - 97.746 mW with the slices
   * - Cells at synthesis
     - 12,699
     - 17,001
   * - Throughput (``test=workload``)
     - 500 events per 1,000 cycles into one slice
     - 1,000 events per 1,000 cycles

Own checks, from the same run::

   skew at flops: 22.8 ps (limit 30)
   clk at slow: 8073 flops, insertion delay min 369.8 mean 377.7 max 391.3 ps, skew 21.6 ps (limit 30)
   clk at fast: 8073 flops, insertion delay min 220.5 mean 226.7 max 235.8 ps, skew 15.3 ps (limit 30)
   PASS scan-shift spp_slice: SCAN SHIFT PASS: 8 chains
   PASS scan-shift foglia_spp: SCAN SHIFT PASS: 37 chains
   PASS reset-xcheck spp_slice: RESET XCHECK PASS: 5 control outputs
   PASS reset-xcheck foglia_spp: RESET XCHECK PASS: 2 control outputs
   flat timing: PASS
   LATENCY lock_max 6, lookup_max 5, match 1
   HOLD CELLS PASS: 1149 hold cells of at most 1646, 75.8 um2 of at most 186.0 um2
   HOLD CELLS PASS: 727 hold cells of at most 1815, 52.8 um2 of at most 188.0 um2
   coupling: PASS
   worst together at 1.25x: 1.677% on VSS at u_slice_1
   PASS share: 440 spares are 2.49% of the 17683 placed standard cells (at least 2%)
   PASS coverage: largest distance to the farthest cell of a complete cluster 18.6 um (at most 25)
   PASS share: 662 spares are 2.40% of the 27569 placed standard cells (at least 2%)
   PASS coverage: largest distance to the farthest cell of a complete cluster 22.5 um (at most 25)
   views: 24 files checked, 0 faults

The SLVT share (0.8% and 0.2%, spares left out) and the nets over the
slices (least slew margin 64.7 ps) passed as well. ``make signoff`` ended
with 0 after 5,156 s and ``make views`` with 0 after 5,179 s in all.

The run was not alone on the machine for its first hour: further DRC draws
started beside it by a fault in their wait script (drc_04). No check of the
run failed or timed out.


Worst slacks against Release 1.2
--------------------------------

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Slice 1.2 / 1.3
     - Top 1.2 / 1.3
     - Flat 1.2 / 1.3
   * - Setup at SS
     - +93.2 / +115.3
     - +212.9 / +131.0
     - +140.6 / +117.4
   * - Hold at FF
     - +10.8 / +10.9
     - +11.5 / +11.4
     - +10.9 / +10.9
   * - Setup with the coupling bound
     - +19.5 / +89.8
     - +180.5 / +93.1
     - +100.0 / +91.3
   * - Hold with the coupling bound
     - +7.3 / +7.3
     - +4.5 / +6.4
     - +4.5 / +2.3

Three fell by more than 10 ps.

Top setup, -81.9 ps. The worst top paths are now port paths. In the
sign-off run the worst is ``in_tdata[126]`` to
``u_dispatcher.pin_beat[58]`` (+131.0 ps): hold repair put the port's delay
cell (an HB4xp67, 95 ps) ahead of the fork from ``input179`` to the decode
and the pin register, where Release 1.2 had an HB3xp67 on the branch to the
pin register alone, so the decode path to ``pin_beat[58]`` now carries it
together with three more hold cells after its AO32 (122 ps in all). The
port budgets count from the mean register arrival, which the tighter tree
moved about 25 ps later (reference pin 377.9 ps in Release 1.2, 403.3 ps
now, late at SS).

Top setup with coupling, -87.4 ps. The worst under the bound is
``out_tready`` into ``u_egress_merge.u_out_gate.u_icg``, whose enable has
139.4 ps as extracted and 93.1 ps with the bound. Its port buffer
``input279``, an HB1xp67 in both releases, drove 0.9 fF in Release 1.2 and
now drives 6.2 fF into the spine (66.5 ps against 36.1 ps), and the gate's
own clock pin arrives 162 ps before the reference pin, as clock gates sit
high in the tree. The top has no capacitance margin (coupling_03).

Flat setup, -23.2 ps. The flat worst is now inside the slice:
``u_slice_1/u_update.c_expected_psn[0]`` through a 24-stage chain of FAx1
and MAJ cells to ``u_completion.g_slot[4].psn_q[22]`` (+117.4 ps flat,
+115.3 ps in the slice's own run). The capacitance margin put a BUFx2
(``max_cap2124``, 40 ps) before the slot register on that path. In Release
1.2 the slice's worst were port paths, which the flat design does not
have, and its internal paths had about 140 ps.


The release run made again
--------------------------

The machine that held the release run's build folder was replaced before
the further DRC draws had ended, and the build folders went with it, so no
GDS of the release run was left for the draws to read. The release run was
therefore made again on the new machine on 2026-12-21, the same way: a
clean clone of commit 1816b05 beside the locked limits, an empty build
folder and an empty ``HOME``, ``make signoff SIGNOFF_FLAGS=--release`` and
then ``make views``. It was alone on the machine but for ``make model``
(model_01, two threads), which ran during its synthesis and layout stages
and ended before its first sign-off check.

Its summary lines are those of the first run::

   SIGNOFF PASS spp_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS foglia_spp: 31 passed; not applicable: frozen, antenna, rebuilt

``make signoff`` ended with 0 after 4,153 s and ``make views`` with 0 after
4,199 s in all (the first run took 5,156 and 5,179 s, with the draws beside
it). Every figure of the tables above came out the same to the last digit
printed: the worst setup and hold of every mode and corner, power, IR drop,
skew, the own checks' lines (skew at the flops, the trees at both corners,
scan shift, the reset X-check, flat timing, latency, hold cells, the
coupling table, the spare-cell shares and distances, the SLVT shares,
``views: 24 files checked, 0 faults``). The final DEFs of this run, for
a later repeat to compare against::

   2597c2eee126435ad8901a08bdb34627  spp_slice base/6_final.def
   e4ce1b9f5b7c5473222be1254aa8b73b  foglia_spp eco/6_final.def

The DRC draws of drc_04 read the GDS of this run, in its own build folder,
after it had ended.
