Release 1.0
===========

Release 1.0 of Foglia-SPP is the frozen RTL with both levels laid out to
GDS and signed off. It is handed to chip integration as the requirements'
hand-off lists it: the slice's GDS and abstracts, the top's GDS, the grid and
bump plan, and the per-rail static IR maps of both levels at 1.25 times peak
power. Both levels sign off together with that margin.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module a file, SRAMs, clock gates and synchronizers behind
       wrappers
     - ``rtl/common``, ``rtl/slice``, ``rtl/top``
   * - Testbench, reference model and the faults of the review cases
     - ``tb/``, ``model/``, ``tests/faults``
   * - Constraints of the func, shift and capture modes
     - ``constraints/``
   * - Synthesis (with ``tools/``), scan, floorplan, grid, placement, clock
       tree, routing and the hold ECO of both levels
     - ``flow/spp_slice``, ``flow/foglia_spp``, ``mk/``
   * - Sign-off configurations, with the specification's limits
     - ``signoff/``
   * - The project's own checks
     - ``scripts/``, ``mk/``
   * - Specification, interface, integration notes, bump table, design
       review and protocol models
     - ``doc/``, ``murphi/``
   * - Run table, sign-off figures and run records
     - ``runs/``

``make signoff`` rebuilds both levels from the sources and signs them off,
and ``make views`` writes the hand-off views into ``build/views``: for each
level the GDS, the LEF (the slice's with its 16 M6 bands open for the top),
Liberty at SS, TT and FF, the final netlist, SPEF at each extraction corner
and the resolved SDC of each mode. ``make ir-maps`` draws the IR maps at
1.25 times peak power into ``build/ir``, and the committed copies are in
``runs/``.

Runs that sign it off
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - release_01
     - From a clean clone with an empty build folder, ``make signoff
       SIGNOFF_FLAGS=--release`` rebuilt both levels and gave SIGNOFF PASS on
       ``spp_slice`` and on ``foglia_spp`` (levels, goals and faults
       included) with the release bars, every own check passed, and ``make
       views`` built and checked the hand-off views.
   * - slice_route_10, top_route_10
     - The slice's clock tree evened out (26.6 ps of skew at SS against 30)
       and the top rebuilt on the new views.
   * - coupling_01, coupling_02
     - Timing with the coupling bound on each level and flat, and the
       top's hold ECO that closes it.
   * - top_grt_09
     - The slew and load margins of the top's nets into and over the slices,
       which leave the repair after global routing off.
   * - mutants_02, faults_01
     - The bench's new cases against the surviving mutants, and the review
       cases put back as faults, all caught.
   * - drc_01
     - Further draws of the sampled DRC on both levels.
   * - ir_02
     - The IR maps of both levels at 1.25 times peak power, and their sum at
       each slice.

Figures
-------

Figures of release_01 (the flat and coupling rows from its own checks):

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
   * - Clock skew at the flops, own report at SS
     - 26.6 ps
     - 25.3 ps
     - \-
   * - IR drop at 1.25x peak, worst rail
     - 0.481% of 0.75%
     - 1.407% of 2.25%
     - 1.888% of 3% added at ``u_slice_1``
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
   * - Cells as placed (synthesis)
     - 20,601 (12,706)
     - 28,820 (17,001)
     - 111,224 in all (67,825)
   * - Power at the workload
     - 18.0 mW
     - 97.8 mW with the slices
     - \-

Open items
----------

* DRC is checked by the sign-off command on sampled windows. With further
  draws, 68 of the slice's 126 windows (54.0%) and 411 of the top's 868 (47.4%) were checked (drc_01). The rest of each die was not checked by the
  deck.
* The SRAMs have only a typical timing view, which serves every corner with
  a 10% derate, so every slack on a path through a bank is an estimate. So
  are power and IR drop, which rest on the specification's SRAM power.
* Timing with coupling is bounded with a Miller factor of 2 for setup and 0
  for hold, which the reference article shows is not a true bound, and no
  timing windows are used. Read with factor 2 on late and 0 on early paths
  in one session, so that two clock branches see opposite factors, hold is
  negative at every level (slice -13.0 ps, top -16.2 ps, flat -20.0 ps in
  release_01). That case is not excluded by any analysis here.
* Current density in the grid, the pad strips and their vias is not
  checked, because the kit gives no limit for it.
* The Liberty views model func mode only.
* Four mutants survive: the slice's 27 and 103 and the top's 103 change
  nothing that the interface specifies; the top's 90 moves ``ts_now`` one
  cycle later, which stays inside the 72.6 ns age bound in every simulation
  but could exceed it on silicon if every synchronizer took its third period
  (mutants_02).
* The timestamp age bound is derived as 72.6 ns (77.6 ns through a register
  read), not the plan's first estimate of about 55 ns.
* In the release run the sign-off command's lock check printed N/A, because
  the clean clone stood outside the folder that holds the locked limits.
  ``signoff lock`` passes in the project's own checkout.
* The top's recorded power in ``runs/signoff.csv`` is that of
  top_signoff_02 (97.6 mW), because the recording run on these layouts had no
  full slice run beside it. The release run measured 97.8 mW, within the
  record's 2%.
* Cell counts are well under the estimates (111,224 placed against about 120,000, the slice 20,601 against about 26,000), with the hold
  queue at its deepest allowed size. Nothing was padded.
