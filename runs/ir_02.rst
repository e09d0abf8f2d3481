ir_02: IR drop of both levels at 1.25 times peak power
======================================================

The requirement's figure is 3% per rail at 1.25 times peak power. The
sign-off runs of release_01 load each level's grid with the workload's power
at the typical corner (the peak workload of the specification: an event
every cycle to distinct pairs, spread over the slices, each with a key
lookup) and feed each rail at its bumps. Static drop is linear in the load,
so ``make ir-maps`` scaled each point's drop by 1.25, which is exact for a
static analysis, rather than running the grid again at a higher power. The
maps end their colour scales at each level's share at 1.25 times peak,
0.75% for the slice and 2.25% for the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25x
     - VDD worst drop at 1.25x
     - VSS worst rise at 1.25x
     - Map
   * - ``spp_slice``
     - 0.75%
     - 0.463% (3.24 mV)
     - 0.481% (3.37 mV)
     - ``ir_02_slice.png``
   * - ``foglia_spp``
     - 2.25%
     - 1.138% (7.96 mV), at ``u_slice_2``
     - 1.407% (9.85 mV), at ``u_slice_1``
     - ``ir_02_top.png``

The top's run counts each slice as a block with the power of its own run
and gives the drop at each slice's supply terminal. The slice's worst drop
inside comes on top of that. ``scripts/ir_combined.py`` adds the two at each
of the four slices (the slice's worst point counted at every copy) against
the 3% budget:

.. list-table::
   :header-rows: 1

   * - Rail
     - Slice
     - Top at the slice (1.25x)
     - Slice's own worst (1.25x)
     - Together
     - Budget 3%
   * - VDD
     - ``u_slice_0``
     - 0.907%
     - 0.463%
     - 1.370%
     - pass
   * - VDD
     - ``u_slice_1``
     - 0.852%
     - 0.463%
     - 1.314%
     - pass
   * - VDD
     - ``u_slice_2``
     - 1.138%
     - 0.463%
     - 1.601%
     - pass
   * - VDD
     - ``u_slice_3``
     - 1.025%
     - 0.463%
     - 1.487%
     - pass
   * - VSS
     - ``u_slice_0``
     - 1.229%
     - 0.481%
     - 1.710%
     - pass
   * - VSS
     - ``u_slice_1``
     - 1.407%
     - 0.481%
     - 1.888%
     - pass
   * - VSS
     - ``u_slice_2``
     - 1.107%
     - 0.481%
     - 1.589%
     - pass
   * - VSS
     - ``u_slice_3``
     - 1.212%
     - 0.481%
     - 1.694%
     - pass

::

   pass VDD u_slice_0: top 0.907% + slice 0.463% = 1.370% (at most 3%)
   pass VDD u_slice_1: top 0.852% + slice 0.463% = 1.314% (at most 3%)
   pass VDD u_slice_2: top 1.138% + slice 0.463% = 1.601% (at most 3%)
   pass VDD u_slice_3: top 1.025% + slice 0.463% = 1.487% (at most 3%)
   pass VSS u_slice_0: top 1.229% + slice 0.481% = 1.710% (at most 3%)
   pass VSS u_slice_1: top 1.407% + slice 0.481% = 1.888% (at most 3%)
   pass VSS u_slice_2: top 1.107% + slice 0.481% = 1.589% (at most 3%)
   pass VSS u_slice_3: top 1.212% + slice 0.481% = 1.694% (at most 3%)
   worst together at 1.25x: 1.888% on VSS at u_slice_1

Over the slices the top's map shows only the slices' own terminals, because
the top's run reports the grid at the terminals of the cells and blocks that
it holds; the slice's map shows the inside. ``make ir-maps-bad`` shows the
sum refused at four times peak power.

The drop is static and at the typical corner, the key banks count only the
specification's SRAM power, and glitch power is left out, so the figures are
estimates. Current density was not checked, because the kit gives no limit
for it.
