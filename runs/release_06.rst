release_06: the release run of Release 1.5, the 1.0 GHz grade
==============================================================

From a clean clone of commit 35bd1f1, beside the locked limits, with an
empty build folder (a new folder under ``/var/cache``) and an empty
``HOME``, from 02:05 to 02:41 on 2026-12-22::

   make signoff SIGNOFF_FLAGS=--release
   make views

``make signoff`` synthesized both levels, built the slice and its views and
the top with its ECO from the committed files, signed off both levels of
the grade with the release bars and ran every own check. It ended with 0
after 2,147 s; ``make views`` ended with 0 after 2,172 s in all. Nothing
else ran beside it.

Summary lines
-------------

::

   SIGNOFF PASS spp_slice_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS foglia_spp_1000: 31 passed; not applicable: frozen, antenna, rebuilt
   views: 24 files checked, 0 faults

Among the checks, with the release bars:

::

   spp_slice_1000   PASS  lock      3 of 3     PASS  equiv   6 of 6    PASS  rtl     6 of 6
                    PASS  drc       3 of 3     PASS  mutants 2 of 2    PASS  faults  8 of 8
                    PASS  record   19 of 19
   foglia_spp_1000  PASS  lock      3 of 3     PASS  equiv   6 of 6    PASS  rtl     6 of 6
                    PASS  drc       3 of 3     PASS  mutants 2 of 2    PASS  faults  9 of 9
                    PASS  levels    1 of 1     PASS  goals   3 of 3    PASS  record 20 of 20

``record`` compared the run's figures with ``runs/signoff.csv`` from the
whole runs of signoff_1000_02 on the working build. The DEFs of this run
are the working build's, byte for byte (MD5
32990a422772ee3a4d9f54c98457faa0 for the slice's ``base/6_final.def``,
e4876c38d498e09b81b06d5b552b5fe1 for the top's ``eco/6_final.def``), and
every figure below equals signoff_1000_02's. GDS SHA-256 of this run: slice
91a99abb9716fd6e60174b60a82faf7e737b523d2478c583f55918a93b33d7a3, top
61ddd2ebfa14d82dece5402bfeff09398f0465fa6818ce29ef968bc89b1dfa7e.

Every own check passed: both clock reports, scan shift through all 8 and
37 chains, the reset X-check, flat timing in every mode at SS and FF, the
latencies (lock 6, lookup 5, lookup behind a bank conflict 6, match 1),
the hold cells, the SLVT share, coupling, the over-block nets (least slew
margin 73.7 ps), the IR maps and the spare cells.

Figures
-------

Release 1.5 at 1.0 ns against Release 1.4 at 1.25 ns (release_05):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.4 / 1.5
     - Top 1.4 / 1.5
     - Flat 1.4 / 1.5
   * - Setup slack at SS (func)
     - +115.3 / +58.5 ps
     - +131.0 / +32.6 ps
     - +117.4 / +33.3 ps
   * - Hold slack at FF
     - +10.9 / +10.2 ps
     - +11.4 / +11.0 ps
     - +10.9 / +10.2 ps
   * - Setup with coupling at SS
     - +89.8 / +24.8 ps
     - +93.1 / +18.5 ps
     - +91.3 / +14.4 ps
   * - Hold with coupling at FF
     - +7.3 / +7.3 ps
     - +6.4 / +1.4 ps
     - +2.3 / +1.4 ps
   * - Scan shift setup (10 ns)
     - +5.73 / +5.78 ns
     - +4.82 / +4.82 ns
     - \- / +4.82 ns
   * - Clock skew, own report at SS
     - 22.8 / 25.4 ps
     - 21.6 / 26.9 ps (sign-off's figure 27.4 ps)
     - \-
   * - IR drop at 1.25x, worst rail, levels added
     - 0.288% / 0.438%
     - 1.407% / 1.745%
     - 1.677% / 2.160% (VSS at ``u_slice_1``)
   * - Power at the workload
     - 17.97 / 22.29 mW
     - 97.73 / 121.10 mW
     - \-
   * - Hold cells, area
     - 1,149, 75.8 / 1,422, 94.9 um2
     - 727, 52.8 / 824, 58.1 um2
     - \-
   * - Placed cells
     - 15,918 / 15,746
     - 23,092 / 24,755
     - \-
   * - SLVT share, spares left out
     - 0.8% / 2.3%
     - 0.2% / 1.0%
     - \-
   * - Spares, share, farthest cell
     - 440, 2.49% / 440, 2.51%, 18.6 um
     - 659 free of 662 / 662 free, 2.26%, 22.5 um
     - \-
   * - Mutants caught, all / control (default draw)
     - 96.7% / 95% (29 of 30, 19 of 20), the same
     - 100% / 90% (30 of 30, 18 of 20), the same
     - \-
   * - Faults caught
     - 8 of 8, the same
     - 9 of 9, the same
     - \-

Figures that moved by more than 10%
-----------------------------------

The bar is 10% of Release 1.4's figure, or 10 ps for a slack.

* Setup slacks. The period lost 250 ps; the worst setup slacks lost 57 ps
  at the slice, 98 ps at the top and 84 ps flat, since synthesis and repair
  built faster logic at the shorter period (trial_1000_01 gives the PSN
  window chain as the example). The top's worst path is now the egress port
  ``out_tready`` into the merge's credit count: with 625 ps of the period
  outside at both grades, the block keeps 338 ps of such a path in place of
  588 ps, so the port paths lose the whole 250 ps and set the top's worst
  slack. With coupling counted twice, the slacks fell by 65, 75 and 77 ps,
  in step with the setup slacks; the ECO at the top repairs setup under the
  coupling bound to a 40 ps margin (signoff_1000_02).
* Power, +24% at each level, and IR drop, +52% at the slice, +24% at the
  top and +29% with both levels added. Both rise with the
  clock: the SRAMs' power is scaled with it in the limits (1.875 mW per
  256x64, 3.25 mW per 256x128), and the cells switch 1.25 times as often
  over the same workload in cycles. The SRAMs are 18.85 of the slice's
  22.29 mW and 113.54 of the top's 121.10 mW with its slices.
* Clock skew, +11% at the slice and +25% at the top. The trees were built
  anew on new placements with the same settings; both stay under the 30 ps
  bound, and the slices' flops sit within 3.5 ps of the top flops' mean,
  so the spread lies inside the top's register tree and inside the slices.
  The tree was not tuned for this grade.
* Hold cells, +24% at the slice and +13% at the top, both within Release
  1.1's limits (1,646 and 1,815). They stand before the same kinds of
  endpoint as before: at the slice 765 before flop data pins, 510 before
  the SRAMs' pins and 105 before scan inputs. Why each level took more was
  not taken apart path by path; a likely cause, not measured, is that setup
  repair at the shorter period sized drivers up, which shortens the short
  paths too.
* SLVT share, 0.8 to 2.3% at the slice and 0.2 to 1.0% at the top, far
  under the 32% cap. Repair chose SLVT on the tighter paths; nothing asked
  for it.
* Hold with coupling at the top, +6.4 to +1.4 ps, a 5 ps move, under the
  10 ps bar, and positive.

What this run did not do
------------------------

The sign-off command's DRC checks 36 of the slice's 126 windows and 174 of
the top's 868 in each run; the further draws on this run's GDS are drc_06.
Noise and glitch analysis and ``make model`` were not run.
