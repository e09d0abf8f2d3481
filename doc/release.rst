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

Release 1.1
===========

Release 1.1 is Release 1.0 with its hold buffers recovered at their causes.
The RTL, the testbench, the reference model, the outline and die and every
target of Release 1.0 stay as they were; the hand-off is the same set of
views, rebuilt by ``make signoff`` and ``make views``.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Where
   * - Scan chains ordered along the built clock tree, cut into chains of
       equal length that keep their ports
     - Stitched by location before the tree existed, most shift hops ran
       between leaf nets and took strings of hold buffers
     - ``flow/spp_slice/scan_order.tcl``, both post-CTS hooks
   * - Hold cells (HB1xp67 to HB4xp67) freed around each hold repair, barred
       elsewhere
     - Every delay was built from BUFx2 and BUFx4
     - both post-CTS hooks, ``flow/spp_slice/post_grt.tcl``,
       ``flow/foglia_spp/eco.tcl``
   * - Hold margins before routing 12 ps (slice) and 7 ps (top), in place of
       15 and 10 ps
     - Set from the placement estimate against the sign-off extraction at FF
       on Release 1.0's layouts (``make hold-margin``)
     - ``flow/*/config.mk``
   * - A hold ECO on the routed slice (7 ps), and the top's ECO at 13 ps in
       place of 15 ps, both on their own extraction read without coupling at
       FF
     - Hold must also meet the coupling bound; a blanket margin before
       routing that covered it put a hold cell on nearly every shift hop.
       The ECO margins come from the same comparison, made with coupling left
       out (``make hold-margin-eco``, ``hold-margin-slice-route``)
     - ``flow/spp_slice/post_route.tcl``, ``flow/foglia_spp/eco.tcl``,
       ``mk/foglia_spp.mk``
   * - The slice's repair on the global routes in a hook of its own
     - The stock step repairs setup and hold in one call, with the hold
       cells barred
     - ``flow/spp_slice/post_grt.tcl``
   * - Slew and load repaired in the top once its chains are ordered
     - Scan inputs hung on new output nets left three pins over the slew
       limit
     - ``flow/foglia_spp/post_cts.tcl``
   * - Minimum outside delay of 25 ps at the slice's registered inputs
     - A register of the top launches each of them; zero asked the slice
       for hold that the boundary already has
     - ``constraints/spp_slice.sdc``, ``signoff/spp_slice.toml``
   * - Key banks still clocked level with the crossbar (tried two levels
       above their leaf)
     - Two levels halved their hold cells but raised the top's routed skew to
       46.3 ps
     - ``flow/foglia_spp/config.mk`` (``KEY_BANK_CLOCK_LEVELS``)
   * - ``make hold-breakdown``, ``hold-margin``, ``hold-cells``
     - The breakdown, the margin measurement, and the own check of the hold
       cells against this release's targets
     - ``scripts/hold_breakdown.tcl``, ``scripts/hold_margin.tcl``,
       ``mk/hold.mk``

Runs that sign it off
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - release_02
     - From a clean clone of the release commit, beside the locked limits,
       with an empty build folder and an empty ``HOME``, ``make signoff
       SIGNOFF_FLAGS=--release`` rebuilt both levels and gave SIGNOFF PASS on
       ``spp_slice`` and ``foglia_spp`` with the release bars, every own
       check passed, and ``make views`` built and checked the hand-off views.
   * - hold_01
     - The breakdown of both releases' hold cells, the margin measurement,
       the candidates and the check of the hold cells.
   * - drc_02
     - Further draws of the sampled DRC on Release 1.1's GDS: the slice's
       reach 54.0%, the top's stay at the release run's own 20.0%.

Figures
-------

Figures of release_02, with the flat, coupling, skew and hold-cell rows
from its own checks and the breakdown of hold_01:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Flat
   * - Setup slack at SS (func)
     - +93.2 ps (+82.6)
     - +212.9 ps (+151.1)
     - +140.6 ps (+103.2)
   * - Hold slack at FF
     - +10.8 ps (+6.3)
     - +11.5 ps (+10.8)
     - +10.9 ps, +16.7 ps across the boundary (+10.2, +11.5)
   * - With coupling, setup at SS / hold at FF
     - +19.5 / +7.1 ps (+38.1 / +3.0)
     - +180.5 / +4.5 ps (+74.8 / +6.8)
     - +100.0 / +4.5 ps (+70.5 / +6.8)
   * - Scan shift setup at SS
     - +5.71 ns
     - +4.82 ns
     - \-
   * - Clock skew at the flops, own report at SS
     - 26.7 ps (26.6)
     - 29.5 ps (25.3)
     - \-
   * - IR drop at 1.25x peak, worst rail
     - 0.288% of 0.75% (0.481%)
     - 1.398% of 2.25% (1.407%)
     - 1.667% of 3% added at ``u_slice_1`` (1.888%)
   * - Hold cells, area
     - 1,183, 77.1 um2 (6,586, 558.6 um2)
     - 876, 65.6 um2 (7,260, 564.0 um2)
     - \-
   * - Cells as placed (synthesis)
     - 14,949 (12,706)
     - 22,092 (17,001)
     - 81,888 in all (67,825)
   * - Slice utilization after routing
     - 48.9% (53.1%)
     - \-
     - \-
   * - Power at the workload
     - 17.85 mW (17.97)
     - 97.06 mW with the slices (97.81)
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

Release 1.0's figures (release_01) are in brackets. The power groups of both
releases are in the README.

Open items
----------

* DRC is checked by the sign-off command on sampled windows. On Release
  1.1's GDS, the release run's draw and seeds 2 to 4 checked 68 of the
  slice's 126 windows (54.0%); on the top, only the release run's own draw
  was completed, 174 of 868 windows (20.0%) (drc_02). The top is far under
  half of its die: each draw of the top takes about 40 minutes of the whole
  machine, a second one was stopped unfinished so that the release run
  could have the machine, and the draws of Release 1.0's GDS (47.4%) do not
  count for the new one. Every completed draw was clean.
* The top's clock skew at SS is 29.5 ps, 0.5 ps inside its bound of 30 ps,
  against 25.3 ps in Release 1.0. The register tree is the tree builder's on
  a new placement; evening it out after the banks hang on it did not move it
  (hold_01).
* With the coupling bound, the slice's worst setup fell from +38.1 to +19.5
  ps, on the same endpoint as in Release 1.0 (``u_completion.out_data[91]``,
  whose last inverter, an INVx1, drives 12.3 fF of wire, counted twice). The
  coupling bound is a Miller factor of 2 for setup and 0 for hold, which is
  not a true bound, and no timing windows are used.
* Hold repair resized 163 of the slice's port buffers and 61 cells of the
  top into hold cells, where a port path needed the delay; they count as
  hold cells in the figures.
* The top's recorded power in ``runs/signoff.csv`` (96.996 mW) is that of the
  whole recorded run on the previous top layout (hold_01, D), because a power
  run of the top alone counts no slice power. The release run measured
  97.06 mW, within the record's 2%.
* The SRAMs have only a typical timing view, served at every corner with a
  10% derate, so every slack on a path through a bank is an estimate; so
  are power and IR drop, which rest on the specification's SRAM power.
* Current density in the grid is not checked, because the kit gives no limit.
* The Liberty views model func mode only.
* The four mutants that survived in Release 1.0 are unchanged, since the
  RTL and the bench are (mutants_02).
* Not run for this release: ``make model``, further mutant seeds, noise and
  glitch analysis, and a whole sign-off run of the top with ``--record`` on
  the final layout (its figures were renewed by ``--only`` runs).

Release 1.2
===========

Release 1.2 is Release 1.1 with one change to the key check: an in-order
``RECV`` with opcode 3 (an atomic) passes its lookup only with a length of
exactly 8 (*Foglia-SPP interface*, "Key check"). It is made as an ECO on
Release 1.1's routed slice, and the top keeps Release 1.1's layout. Ports,
registers, record layouts, latencies and throughput do not change.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Where
   * - One term in the key check of the completion unit, as a patch applied
       to a copy of the sources
     - An atomic whose length field was corrupted passed whenever its entry
       was long enough
     - ``eco/rtl.patch``
   * - The reference model applies the rule, and the bench has the run
       ``atomic_length`` (50 cases on each slice); atomics that should pass
       in the other runs now have length 8, as the header parser gives them
     - The bench must check the new rule, and the old runs must not turn
       into runs of refused atomics
     - ``eco/model.patch``, ``eco/bench.patch``
   * - 13 cells mapped into the routed slice in place of fill cells, the
       changed nets routed again, repair in every mode at both corners
       (nothing to repair)
     - The slice is signed off; no start cell may move
     - ``flow/spp_slice/eco_atomic.tcl``, ``scripts/eco/atomic_nets.py``,
       ``mk/eco.mk``
   * - The top streamed again around the ECO slice, its own database
       unchanged
     - The top's layout stays Release 1.1's
     - ``mk/eco.mk`` (``top-eco-atomic``)
   * - An ECO configuration at each level, with the same locked limits, a
       ``[frozen]`` table, the new bench run and two mutants of the new term
       as faults
     - The change is signed off on its own configuration
     - ``signoff/spp_slice_eco.toml``, ``signoff/foglia_spp_eco.toml``
   * - ``make top-frozen`` in place of the command's frozen check at the top
     - The command refuses a start that equals the final layout byte for
       byte, which the top's is
     - ``mk/eco.mk``, ``signoff/pending``
   * - The specification states the rule, and the design review lists the
       review of the change (E1 to E5)
     - 
     - ``doc/interface.rst``, ``doc/design_review.rst``, ``doc/eco.rst``

Runs that sign it off
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - release_03
     - From a clean clone of commit cb4978a, beside the locked limits, with
       an empty build folder and ``HOME``, ``make signoff
       SIGNOFF_FLAGS=--release`` rebuilt Release 1.1's levels, ran the ECO
       and gave SIGNOFF PASS on ``spp_slice_eco`` and SIGNOFF FAIL on
       ``foglia_spp_eco``, whose only failed check is ``frozen``; every own
       check passed, and ``make views`` built and checked the views.
   * - eco_01
     - The ECO: the start database, the cells and nets it touched, the
       repair and the timing before and after.
   * - eco_bench_01
     - The new bench run missing all 14 of its decided cases on each slice
       of Release 1.1's RTL, and the mutants of the new term.
   * - drc_03
     - Further draws of the sampled DRC on Release 1.2's GDS: the slice's
       reach 54.0%, the top's 44.2%.

Figures
-------

Release 1.2 against Release 1.1 (release_02, in brackets), from the whole
sign-off runs of the ECO configurations with ``--record`` on the working
build and the own checks on the ECO layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Flat
   * - Setup slack at SS (func)
     - +93.2 ps (+93.2)
     - +212.9 ps (+212.9)
     - +140.6 ps (+140.6)
   * - Hold slack at FF
     - +10.8 ps (+10.8)
     - +11.5 ps (+11.5)
     - +10.9 ps (+10.9)
   * - With coupling, setup at SS / hold at FF
     - +19.5 / +7.3 ps (+19.5 / +7.1)
     - +180.5 / +4.5 ps (+180.5 / +4.5)
     - +100.0 / +4.5 ps (+100.0 / +4.5)
   * - Clock skew at the flops, own report at SS
     - 26.7 ps (26.7)
     - 29.5 ps (29.5)
     - \-
   * - IR drop at 1.25x peak, worst rail
     - 0.288% (0.288%)
     - 1.397% (1.398%)
     - 1.667% added at ``u_slice_1`` (1.667%)
   * - Hold cells, area
     - 1,183, 77.1 um2 (the same)
     - 876, 65.6 um2 (the same)
     - \-
   * - Cells as placed (synthesis)
     - 14,962 (14,949), 12,699 (12,706)
     - 22,092 (22,092)
     - 81,940 in all, 67,797 at synthesis (81,888, 67,825)
   * - Power at the workload
     - 17.85 mW (17.85)
     - 97.02 mW with the slices (97.06)
     - \-
   * - Mutants caught, all / control
     - 96.7% / 95% (96.7% / 95%)
     - 100% / 90% (100% / 90%)
     - \-
   * - Faults caught
     - 8 of 8 (6 of 6)
     - 5 of 5 (5 of 5)
     - \-

No worst slack moved by more than 0.2 ps at any level, with or without the
coupling bound. The new ``OR2x2`` lengthens the paths through the key fault
by 33 ps, which had 184 ps to spare (eco_01).

Open items
----------

* The sign-off command's ``frozen`` check cannot run at the top: the top's
  layout is Release 1.1's, and the command refuses a start DEF that equals
  the final one byte for byte. It is a ``tool:`` row in
  ``signoff/pending``, so the top's release verdict is SIGNOFF FAIL (release_03), and
  ``make top-frozen`` (the two DEFs equal byte for byte, and a copy with one
  cell moved refused) stands in. Every other check of the top passed.
* DRC is checked by the sign-off command on sampled windows. On Release
  1.2's GDS the release run's draw and further seeds checked 68 of the
  slice's 126 windows (54.0%, seeds 2 to 4) and 384 of the top's 868
  (44.2%, seeds 2 to 5), all clean (drc_03). The top is under half of its
  die, and would need two or three more draws.
* No mutant of the sign-off command's draws lands on the new term; eleven
  hand mutants of it were run, and two are planted as faults (eco_bench_01).
* ``+seed`` does not change the bench's stimulus, in Release 1.1 either,
  so ``random`` runs one stream.
* The open items of Release 1.1 stand: the top's skew 0.5 ps inside its own
  bound, the slice's setup with the coupling bound at +19.5 ps, the
  typical-only SRAM views (timing through the banks, power and IR are
  estimates), current density unchecked, Liberty views of func mode only,
  and the surviving mutants of mutants_02.
* Not run for this release: ``make model``, further mutant seeds, noise and
  glitch analysis.

Release 1.3
===========

Release 1.3 is the base for later fixes. It carries Release 1.2's change in
the RTL, the bench and the reference model, adds spare cells to both levels
so that the next functional fix can be made in the metal and via layers
alone, and restores the two margins that Release 1.1 left thin. Both levels
are laid out again from the merged RTL at the same outline and die. Ports,
registers, record layouts, latencies and throughput do not change.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Where
   * - The atomic-length term in the key check, the reference model's rule
       and the bench run ``atomic_length`` merged; the hand mutants of the
       term are faults of the slice configuration
     - Release 1.2 made the change in fill sites of the routed slice, so
       every mask of the slice changed; the next base carries it in the RTL
     - ``rtl/slice/spp_slice_completion.sv``, ``model/``, ``tb/``,
       ``tests/faults/eco_length_*.patch``
   * - Release 1.2's ECO flow, patches, configurations and the top's
       byte-for-byte frozen stand-in taken off the main line
     - They would apply the change a second time; Release 1.2 is rebuilt
       from its own commit
     - (removed; kept at cb4978a)
   * - Spare-cell clusters at both levels (22 spares and seven ties each),
       created after the first global placement, FIXED, tied and kept by
       every later step; spare flops on the tree and in the chains
     - A later functional fix that changes only metal and via layers
     - ``flow/spp_slice/spares.tcl``, ``flow/*/config.mk``, *Spare cells*
   * - ``make spare-cells``, its six spoiled cases and the placed-slice
       check in CI; the floorplan check's window moved by the clusters' area
     - The spares must be complete, tied, free and within 25 um of every
       cell, at 2% or more
     - ``scripts/spares/``, ``mk/spares.mk``, ``scripts/check_floorplan.tcl``
   * - ``CAP_MARGIN`` 80 in the slice
     - Weak drivers on long nets lost up to 84 ps under the coupling bound
     - ``flow/spp_slice/config.mk``
   * - A BUFx8 behind each clock gate, the trunk cell on each key bank's feed
       net, and the tree builder's bound at 20 ps in the top
     - The key table's gated branches ended 20 ps after the mean
     - ``flow/foglia_spp/post_cts.tcl``, ``flow/foglia_spp/config.mk``
   * - Tie nets named apart from their cells; the flat and coupling guards
       count the spares' open outputs apart
     - A shared name left the tie nets without parasitics, and the open
       outputs tripped the guards' 2% bound
     - ``flow/spp_slice/spares.tcl``, ``scripts/flat_timing/run.tcl``,
       ``scripts/coupling/timing.tcl``
   * - The review of the spare-cell plan (P1 to P9)
     - 
     - ``doc/design_review.rst``

Runs that sign it off
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - release_04
     - From a clean clone of commit 1816b05, beside the locked limits, with
       an empty build folder and ``HOME``, ``make signoff
       SIGNOFF_FLAGS=--release`` built both levels from the merged RTL and
       gave SIGNOFF PASS on ``spp_slice`` (30 passed) and on ``foglia_spp``
       (31 passed, ``levels`` and ``record`` included); every own check
       passed, and ``make views`` built and checked the views. The run was
       made again the same way on a new machine, whose GDS the further DRC
       draws read, with the same summary lines and figures.
   * - spares_01
     - The spare cells: development runs, the check on both final layouts
       and its spoiled cases, the floorplan window moved.
   * - skew_01
     - The cause of the top's skew and the tries that fixed it.
   * - coupling_03
     - The population of coupling penalties, the capacitance margin and the
       coupling check on the layouts of Release 1.3.
   * - frozen_top_01
     - The top's frozen check of Release 1.2 against a database and a
       netlist start.
   * - drc_04
     - Further draws of the sampled DRC on Release 1.3's GDS.
   * - model_01
     - The protocol models and their mutants (``make model``).
   * - mutants_03
     - Mutant draws of seeds 2 and 3 at both levels, against the default
       draw of the release runs.

Figures
-------

Release 1.3 against Release 1.2 (release_03, in brackets), from the whole
sign-off runs with ``--record`` on the working build and the own checks on
the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Flat
   * - Setup slack at SS (func)
     - +115.3 ps (+93.2)
     - +131.0 ps (+212.9)
     - +117.4 ps (+140.6)
   * - Hold slack at FF
     - +10.9 ps (+10.8)
     - +11.4 ps (+11.5)
     - +10.9 ps (+10.9)
   * - With coupling, setup at SS / hold at FF
     - +89.8 / +7.3 ps (+19.5 / +7.3)
     - +93.1 / +6.4 ps (+180.5 / +4.5)
     - +91.3 / +2.3 ps (+100.0 / +4.5)
   * - Clock skew at the flops, own report at SS
     - 22.8 ps (26.7)
     - 21.6 ps (29.5)
     - \-
   * - IR drop at 1.25x peak, worst rail
     - 0.288% (0.288%)
     - 1.408% (1.397%)
     - 1.677% added at ``u_slice_1`` (1.667%)
   * - Hold cells, area
     - 1,149, 75.8 um2 (1,183, 77.1)
     - 727, 52.8 um2 (876, 65.6)
     - \-
   * - Spares, share, largest distance to a complete cluster
     - 440, 2.49%, 18.6 um
     - 662, 2.40%, 22.5 um
     - \-
   * - Cells as placed (synthesis)
     - 15,918 with 580 spare and tie cells (14,962), 12,699 (12,699)
     - 23,092 with 872 spare and tie cells (22,092), 17,001 (17,001)
     - 86,764 in all (81,940)
   * - Power at the workload
     - 17.97 mW (17.85)
     - 97.75 mW with the slices (97.02)
     - \-
   * - Mutants caught, all / control
     - 96.7% / 95% (96.7% / 95%)
     - 100% / 90% (100% / 90%)
     - \-
   * - Faults caught
     - 8 of 8 (8 of 8)
     - 5 of 5 (5 of 5)
     - \-

Three worst slacks fell by more than 10 ps. The top's setup (-81.9 ps) and
its setup with coupling (-87.4 ps) are now set by port paths: the port
budgets count from the mean register arrival, which the tighter tree moved
25 ps later; hold repair put the delay cell of ``in_tdata[126]`` ahead of the
fork to the dispatcher's decode; and the ``out_tready`` port buffer, an
HB1xp67, drives 6.2 fF into the spine and loses 37 ps under the coupling
bound. The flat setup (-23.2 ps) is now set inside the slice, on the PSN
adder chain into ``u_completion.g_slot[4].psn_q[22]``, where the capacitance
margin put a BUFx2 (40 ps). Every figure still meets its target.

Open items
----------

* DRC is checked by the sign-off command on sampled windows. With six
  further draws at the top and two at the slice on Release 1.3's GDS, 50.8%
  of the slice's windows and 50.6% of the top's were checked, every draw
  clean (drc_04); the other windows, 62 of the slice's 126 and 429 of the
  top's 868, are unchecked, and the SRAMs are checked only as their LEF
  pins.
* The metal-only procedure of *Spare cells* has not been rehearsed on the
  released databases; it rests on the review and the router's notes.
* Spare flops carry no dont_touch (the tree builder stops on it); FIXED
  status keeps them in place, and only ``make spare-cells`` would show a
  resize. None was resized in this release.
* The top has no capacitance margin. Its worst path under the coupling
  bound is the ``out_tready`` port buffer, an HB1xp67 that hold repair chose,
  which loses 37 ps there; the top keeps +93.1 ps.
* ``+seed`` does not change the bench's stimulus, so ``random`` runs one
  stream; out-of-order atomics of a wrong length are exercised only there.
* The open items of Release 1.1 that this release did not address stand:
  the typical-only SRAM views (timing through the banks, power and IR are
  estimates), current density unchecked, Liberty views of func mode only,
  and the surviving mutants of mutants_02.
* Other mutant draws catch fewer than the default draw that the release
  runs use (mutants_03): at the slice, seed 2 caught 23 of 30 over all
  modules (76.7%, bar 85%) and seed 3 26 of 30; at the top, seed 2 26 of 30
  and seed 3 25 of 30 (83.3%); every control draw met its bar. Most
  survivors, read in the RTL, change only the cycle on which an output
  appears, or a field
  that the stimulus never sets. The release's figures stand as the
  command's verdict, but the bench needs the better tests that mutants_03
  lists; none was written in this release.
* Not run for this release: noise and glitch analysis. ``make model`` was
  run (model_01): both models pass with the
  state counts of *Protocol models* and both mutants are caught; the models
  do not hold the key check, so Release 1.2's change is outside them.

Release 1.4
===========

Release 1.4 is the first metal-only revision of the die. It is Release 1.3
with one functional fix in the top's register unit, made from three of the
top's spare cells on Release 1.3's routed top: a ``KEY_WRITE`` first half
that finds the staging register valid now also produces an ``ERROR`` record
with code 2, which ``ERRORS`` counts, and ``ID`` reads
0x0000_5350_5000_0101 (*Foglia-SPP interface*). Every cell, its place, the
fill, the slices, the ports and pins, the clock tree and the M5 to M9 and V4
to V9 masks are Release 1.3's; the M1 to M4 and V1 to V3 masks of the top
change.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Where
   * - The orphan-half record and the revision byte, in the interface, as
       patches of the RTL, the reference model and the bench applied to a
       copy; 14 directed cases open the ``registers`` run, and four hand
       mutants of the new terms are faults of the top's configuration
     - A first half lost to a later one left its entry uncommitted with no
       record, so the firmware could not tell that a key was never written;
       ``rtl/`` and the flow stay Release 1.3's, so that make rebuilds the
       base
     - ``eco/``, ``mk/eco.mk``, ``designs/foglia_spp_eco.json``,
       ``tests/faults/eco14_*.patch``, *Foglia-SPP interface*
   * - The metal-only change on the rebuilt top: cone comparison, the
       change list, cut-back wiring, stubs routed with every other wire
       held, the splice, and checks of wiring, rules, spares, masks and
       dont_touch against the released layout
     - The first fix by the procedure of *Spare cells*, with the fewest
       masks changed
     - ``mk/eco_layout.mk``, ``flow/foglia_spp/metal_*.tcl``,
       ``scripts/eco/``, *Release 1.4 change: a metal-only fix of the
       register unit*
   * - The top's Release 1.4 configuration with ``[frozen]`` against
       Release 1.3's DEF and goals on its figures
     - The sign-off command judges the change and proves it against the
       patched RTL
     - ``signoff/foglia_spp_eco.toml``
   * - The bench's run ``fields``, the timestamp's start and the lower bound
       on initialization
     - Two of four other mutant draws missed the bar (mutants_03)
     - ``tb/foglia_spp_tb.sv``, mutants_04
   * - ``make signoff`` and ``make views`` on the changed top; own checks
       read it and its sign-off run
     - The release's layout is the changed top
     - ``Makefile``, ``mk/views.mk``
   * - The review of the change's plan (M1 to M8)
     - 
     - ``doc/design_review.rst``

Runs that sign it off
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - release_05
     - From a clean clone of commit 59093f1, beside the locked limits, with
       an empty build folder and ``HOME``, ``make signoff
       SIGNOFF_FLAGS=--release`` rebuilt Release 1.3's layouts (DEF MD5s
       equal to release_04's), made the change and gave SIGNOFF PASS on
       ``spp_slice`` (30 passed) and on ``foglia_spp_eco`` (32 passed,
       ``frozen``, ``levels``, ``goals`` and ``record`` included); every own
       check passed, and ``make views`` built and checked the views.
   * - metal_01
     - The change on the working build: cones, wiring, the route that the
       review caught and its replacement, masks, spares, paths, spoiled
       inputs, and the whole sign-off run with ``--record``.
   * - eco_bench_02
     - The directed cases on the patched copy and on Release 1.3's RTL, and
       the hand mutants.
   * - mutants_04
     - The bench's new tests; default draws and seeds 2 and 3 at both levels
       within the bars.
   * - mutants_05
     - Seeds 4 and 5, drawn once on the final bench.
   * - drc_05
     - Two further DRC draws on Release 1.4's GDS, and the windows of the
       change that they checked.

Figures
-------

Every figure of Release 1.3 holds (release_05 against release_04): setup at
SS +115.3, +131.0 and +117.4 ps at the slice, the top and flat; hold at FF
+10.9, +11.4 and +10.9 ps; with the coupling bound, setup +89.8, +93.1 and
+91.3 ps and hold +7.3, +6.4 and +2.3 ps; skew 22.8 and 21.6 ps; IR drop
1.677% with both levels added; power 17.97 and 97.73 mW; hold cells 1,149
and 727; placed cells 15,918 and 23,092. No worst slack moved. The change's
own figures: 0 cells added, removed, resized or moved, 11 nets rerouted,
97.7 um of new wire, 659 of 662 spares of the top left free (2.39%), and
every path through the taken spares with +418 ps of setup and +95 ps of hold
or more. Mutants of the default draws: 96.7% and 95% at the slice, 100% and
90% at the top; faults 8 of 8 and 9 of 9.

Open items
----------

* DRC of the changed top: the release run's draw and two more on Release
  1.4's GDS (drc_05) checked all five windows that hold changed shapes and
  17 of the 22 beside them, clean, and 295 of the 868 windows in all; five
  windows beside the change (14 19, 15 19, 17 16, 19 19, 20 19) are not
  checked on Release 1.4's GDS. The other 841 windows hold no change and are
  equal to Release 1.3's GDS shape for shape, so drc_04's verdicts on them
  carry over: 416 of them, 143 not also drawn on Release 1.4's GDS, which
  makes 438 of 868 windows (50.5%) checked on one GDS or the other. The
  slice's GDS is Release 1.3's (64 of 126 windows in drc_04). The rest of
  each die is unchecked, and the SRAMs are checked only as their LEF pins.
  Four further draws on Release 1.4's GDS, rebuilt from its commit with
  release_05's shapes (seeds 5 to 8, rebuild_14_01), reached no verdict on
  any of the five windows: two lists held none of them, and the two that
  held 17 16 and 20 19 were stopped unfinished. The five stay open.
* The slice's mutant draw of seed 5 catches 25 of 30 over all modules
  (83.3%, bar 85%); its survivors and those of the other late draws are
  listed in mutants_05 and answered in the next release. Long counters
  (``ERRORS`` bit 23 needs more than 8.4 million cycles) stay out of reach
  of a short run (mutants_04).
* The change's cases were seen to fail on Release 1.3's RTL, not on Release
  1.3's netlist; the sign-off command's gate-level runs covered the changed
  netlist.
* The changed database is read from DEF: it holds no route guides or rule
  markers of the router, which a later router run makes again; its
  dont_touch settings are carried over and checked.
* The free-spare distance counts clusters ``c25`` and ``c26`` as complete
  with their taken spares left out.
* Release 1.3's open items that this release did not address stand: no
  capacitance margin at the top (``out_tready``'s HB1xp67 loses 37 ps under
  the coupling bound; +93.1 ps kept), spare flops without dont_touch,
  ``+seed`` without effect on the bench, the typical-only SRAM views,
  current density, Liberty of func mode only.
* Not run for this release: noise and glitch analysis, ``make model`` (the
  protocol models hold neither the register unit nor key-table writes).

Release 1.5
===========

Release 1.5 is the 1.0 GHz speed grade of the block: Release 1.4's
function, cycle for cycle, laid out anew with a 1.0 ns core clock on the
same slice outline, die, bump array and floorplan, with new masks on every
layer (*Foglia-SPP specification*, section "Speed grades"). The 800 MHz
grade stays Release 1.4, rebuilt from its commit 59093f1. The RTL is
Release 1.4's, with its three patches merged into ``rtl/``, ``tb/`` and
``model/``; the bench and the reference model are the locked copies, so no
change made for speed could change what the bench expects. Release 1.5 is
commit 35bd1f1, signed off at both levels in release_06.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Where
   * - Release 1.4's patches merged, the locked files copied (the grade's
       two limits files too), the metal-only machinery taken off the main
       line, and the orphan-half term's hand mutants rewritten as faults of
       the 1.0 GHz top configuration
     - One main line for the new die; Release 1.4 is rebuilt from its own
       commit
     - ``rtl/``, ``tb/``, ``model/``, ``signoff/``, ``tests/faults/``
   * - A 1.0 ns core clock, the slice's port budget of 713 ps outside, the
       grade's sign-off configurations, every bench run at
       ``+period_ns=1.0``
     - The grade's targets; the top's port budgets stay in picoseconds
     - ``constraints/``, ``signoff/*_1000.toml``, ``design.json``,
       ``designs/spp_slice.json``
   * - Synthesis at the grade's period, no RTL change
     - Synthesis builds the faster carry of the PSN window by itself; every
       class of paths was positive at placement and on the built tree
     - *1.0 GHz timing plan*
   * - The top's capacitance margin, its port buffers kept and put back,
       and setup repaired under the coupling bound in the routed top's ECO
     - Release 1.3's open item (no margin at the top); ``rst_n``'s buffer
       removed by placement; the egress merge's select 1.2 ps short with
       coupling counted
     - ``flow/foglia_spp/config.mk``, ``post_place.tcl``, ``post_cts.tcl``,
       ``eco.tcl``
   * - The floorplan check's window derived again (47.1 to 51.7%)
     - Routing adds 2.4% now, not Release 1.0's 11%
     - ``scripts/check_floorplan.tcl``
   * - The timestamp's age and handshake bounds per grade, and an own
       simulation of the crossing at both periods
     - The locked bench holds the 800 MHz bounds
     - *Foglia-SPP interface*, ``tests/timestamp/``, ``mk/timestamp.mk``
   * - ``ID``'s low byte redefined as the revision of the block's function
     - Both dies read 0x0000_5350_5000_0101
     - *Foglia-SPP interface*, *Integration notes*
   * - The timing classes, placed and on the built tree
     - The plan of fixes by class
     - ``make timing-classes``, ``scripts/timing/classes.tcl``
   * - A level's layout is redone when its flow settings or hooks change by
       content
     - A changed setting had left every stage up to date
     - ``mk/spp_slice.mk``, ``mk/foglia_spp.mk``
   * - The reviews of the grade's plan (G1 to G5) and of the plan of fixes
       (H1 to H12)
     -
     - ``doc/design_review.rst``

Runs that sign it off
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - release_06
     - From a clean clone of the release commit, beside the locked limits,
       with an empty build folder and ``HOME``, ``make signoff
       SIGNOFF_FLAGS=--release`` built both levels of the grade and gave
       SIGNOFF PASS at both levels of the grade (``spp_slice_1000``: 30
       passed; ``foglia_spp_1000``: 31 passed); every own check passed,
       and ``make views`` built and checked the views.
   * - signoff_1000_01, signoff_1000_02
     - The whole runs with ``--record`` on the working build, the coupling
       miss that the first found and the ECO margin that mended it.
   * - drc_06
     - Further DRC draws on the release run's GDS of both levels, past half
       of each die.
   * - trial_1000_01, trial_1000_02
     - The trial at 1.0 ns and the layout with the plan's fixes, with the
       timing classes placed and on the built tree.
   * - mutants_06
     - Seeds 2 to 5 at both levels on the grade's bench.
   * - rebuild_14_01
     - Release 1.4 rebuilt from its commit without the lock beside it,
       with release_05's DEF MD5s.

Figures
-------

Setup at SS +58.5 ps at the slice, +32.6 ps at the top and +33.3 ps flat;
hold at FF +10.2, +11.0 and +10.2 ps; with the coupling bound, setup +24.8,
+18.5 and +14.4 ps and hold +7.3, +1.4 and +1.4 ps; skew 25.4 and 26.9 ps;
IR drop 2.160% with both levels added at 1.25 times peak; power 22.29 and
121.10 mW; hold cells 1,422 (94.9 um2) and 824 (58.1 um2); SLVT 2.3% and
1.0%; placed cells 15,746 and 24,755. Mutants of the default draws: slice
29 of 30 and 19 of 20, top 30 of 30 and 18 of 20; faults 8 of 8 and 9 of 9.
DRC: 68 of the slice's 126 windows (54.0%) and 440 of the top's 868
(50.7%) checked on the release GDS, every draw clean (drc_06).

Open items
----------

* DRC covers just over half of each die: 68 of the slice's 126 windows
  and 440 of the top's 868, on the release run's GDS (drc_06). The rest is
  unchecked, and the SRAMs are checked only as their LEF pins.
* The slice's mutant draw of seed 5 catches 25 of 30 (83.3%, bar 85%), as
  in Release 1.4; the bench is locked, so its survivors and those of the
  other draws stay listed with the tests that they need (mutants_06).
* Release 1.4's five DRC windows beside its change (14 19, 15 19, 17 16,
  19 19, 20 19) are still not checked on its GDS. Four draws were started on
  the rebuilt GDS (seeds 5 to 8): two were stopped once their window lists
  showed none of the five, and the two whose lists held 17 16 and 20 19
  were stopped with them by mistake, unfinished (rebuild_14_01).
* The timestamp simulation refuses an added synchronizer stage on the
  timer side, not one added only on the core side, which every bound that
  the specification states still allows (*Foglia-SPP specification*,
  "Verification").
* Release 1.3's and 1.4's open items that this release did not address
  stand: spare flops without dont_touch, ``+seed`` without effect on the
  bench, the typical-only SRAM views, current density, Liberty of func mode
  only.
* Not run for this release: noise and glitch analysis, ``make model``.
