coupling_03: setup with the coupling bound restored in the slice
================================================================

The coupling check (``make coupling``) times each level and the flat design
at SS with every coupling capacitor counted twice, plus a bound for slice
M6 wires beside the reserved bands, where the top's wires may run. Release
1.1 left the slice at +19.5 ps of setup under that bound, at
``u_completion.out_data[91]``; Release 1.3 asks for +30 ps at each level and
flat, with hold under the bound kept clean.

Population
----------

Each driven net of Release 1.1's routed slice and top was timed at SS on
the sign-off extraction, with and without the bound, and its stage delay
compared. The penalty is the stage's growth under the bound.

.. list-table::
   :header-rows: 1

   * - Level
     - Driven nets
     - over 5 ps
     - over 10 ps
     - over 20 ps
     - over 30 ps
     - over 50 ps
   * - slice
     - 14,776
     - 3,047
     - 847
     - 132
     - 24
     - 6
   * - top
     - 22,658
     - 7,048
     - 4,135
     - 2,030
     - 764
     - 21

The worst slice net, ``_07231_``, is an INVx1 driving 8.9 fF as extracted
(2.2 fF of it coupling) on M6 beside a reserved band, where the bound adds
6.5 fF of possible top coupling. Both count twice, so the x1 cell sees about
15 fF more and loses 84.4 ps, taking the endpoint from +170.0 to +19.5 ps.
Two neighbours of the same kind lose 79 and 69 ps. The top's largest
penalties (up to 58 ps) sit on paths with over 460 ps of slack.

The penalty per added femtofarad follows the driver's strength: a median of
5.7 ps for x1 drivers, 3.1 for x2, 2.5 for x3 and 2.1 for x4. ASAP7's
capacitance limits grow with drive (46 fF per unit), so the penalty is
close to 260 to 380 ps times the added load over the driver's limit.

Cause and rule
--------------

The flow accepts any driver whose load is within its library limit, which
for an x1 cell is 46 fF, so 9 fF of wire looked harmless to every repair.
No repair step sees coupling that can double, nor the band-edge bound. The
rule that acts on weak drivers alone is a capacitance margin:
``CAP_MARGIN`` keeps each driver's load under a share of its own limit in
every ``repair_design`` of the flow (after placement, after the tree and on
the global routes). With a penalty of about 300 ps times the added share,
and the added load up to 0.43 of the load (90th percentile of the nets over
5 ps), a penalty under about 20 ps needs a load under 0.15 of the limit; the
worst net stood at 0.21. A margin of 80 (a fifth of the limit: 9.2 fF for
an x1 cell) catches it; 85 caught more nets but, on Release 1.1's slice,
took the hold cells to 1,716, over the limit of 1,646.

Tries on the slice of Release 1.3
---------------------------------

Slice variants with spare cells, built from the merged RTL at four threads,
extracted as sign-off does, the band-edge bound computed on each layout,
and timed at SS and FF (the scripts of the population study, not ``make
coupling``).

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup SS, extracted / bound (ps)
     - Hold FF, extracted / bound (ps)
     - Hold cells
     - Skew (ps)
   * - no margin
     - +92.9 / +25.7
     - +9.8 / +7.6
     - 1,560
     - 25.4
   * - ``CAP_MARGIN`` 80 in every repair
     - +95.7 / +91.0
     - +11.6 / +10.4
     - 1,149
     - 22.8
   * - 80 on the global routes only
     - +100.9 / +98.1
     - +9.6 / +7.6
     - 1,511
     -
   * - 85 on the global routes only
     - +92.3 / +88.2
     - +7.4 / +5.1
     - 1,509
     -

The margin in every repair was kept (``flow/spp_slice/config.mk``): it
restores the margin with the most hold in hand and the fewest hold cells
on this placement. The top gets no margin, since no top path is near the
target; its figure with the bound is set by paths with hundreds of
picoseconds to spare, and the flat figure follows the slice.

On the layouts of Release 1.3
-----------------------------

``make coupling`` on the working build, with the extractions of the whole
sign-off runs with ``--record`` (the same layouts as the release run):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS, extracted / bound (ps)
     - Hold FF, extracted / bound (ps)
     - Release 1.2, setup / hold with the bound (ps)
   * - slice
     - +95.9 / +89.8
     - +10.9 / +7.3
     - +19.5 / +7.3
   * - top
     - +130.1 / +93.1
     - +11.4 / +6.4
     - +180.5 / +4.5
   * - flat
     - +117.4 / +91.3
     - +10.9 / +2.3
     - +100.0 / +4.5

Setup with the bound is above +30 ps at each level and flat, and hold with
it stays positive. The slice's worst under the bound is now the port path
``u_ingress.in_credit`` to ``in_credit`` (-6.1 ps from the bound). The top's
is ``out_tready`` into the egress merge's output clock gate, whose port
buffer (an HB1xp67 that hold repair chose in both releases) drives 6.2 fF
and loses 37 ps under the bound: a weak driver on a long net at the top,
where no capacitance margin applies. It was left, since the top keeps 93 ps
under the bound; a margin at the top was not tried.

The check first failed on all three levels because the spare gates' open
outputs have no parasitics, and its guard against a mismatched extraction
fails above 2% of bare drivers (3.0% flat). The guard now leaves the spare
outputs out of that count and prints them apart; ``make coupling-bad`` and
``make flat-timing-bad`` still refuse their spoiled inputs.
