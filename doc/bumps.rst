Bump table
==========

The bumps alternate between VDD and VSS on a 50.000 um grid
centred on the die of 302.928 x 270.540 um. Coordinates are
the pad centres in um from the lower left corner of the die. Rows are
lettered from the south edge and columns numbered from the west edge. Each
pad is drawn as upright strips on M9, which meet only through the bump.

This table is written by ``scripts/bump_table.tcl`` (``make bump-table``) from
the top's floorplan database, here that of top_route_10.

.. list-table::
   :header-rows: 1

   * - Bump
     - Rail
     - x (um)
     - y (um)
     - Layer
     - Pad (um)
     - Strips (um)
   * - A1
     - VDD
     - 26.464
     - 35.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - A2
     - VSS
     - 76.464
     - 35.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - A3
     - VDD
     - 126.464
     - 35.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - A4
     - VSS
     - 176.464
     - 35.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - A5
     - VDD
     - 226.464
     - 35.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - A6
     - VSS
     - 276.464
     - 35.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - B1
     - VSS
     - 26.464
     - 85.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - B2
     - VDD
     - 76.464
     - 85.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - B3
     - VSS
     - 126.464
     - 85.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - B4
     - VDD
     - 176.464
     - 85.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - B5
     - VSS
     - 226.464
     - 85.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - B6
     - VDD
     - 276.464
     - 85.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - C1
     - VDD
     - 26.464
     - 135.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - C2
     - VSS
     - 76.464
     - 135.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - C3
     - VDD
     - 126.464
     - 135.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - C4
     - VSS
     - 176.464
     - 135.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - C5
     - VDD
     - 226.464
     - 135.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - C6
     - VSS
     - 276.464
     - 135.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - D1
     - VSS
     - 26.464
     - 185.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - D2
     - VDD
     - 76.464
     - 185.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - D3
     - VSS
     - 126.464
     - 185.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - D4
     - VDD
     - 176.464
     - 185.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - D5
     - VSS
     - 226.464
     - 185.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - D6
     - VDD
     - 276.464
     - 185.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - E1
     - VDD
     - 26.464
     - 235.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - E2
     - VSS
     - 76.464
     - 235.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - E3
     - VDD
     - 126.464
     - 235.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - E4
     - VSS
     - 176.464
     - 235.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - E5
     - VDD
     - 226.464
     - 235.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
   * - E6
     - VSS
     - 276.464
     - 235.270
     - M9
     - 16.000 x 16.000
     - 6 of 1.800 x 16.000, 1.040 apart
