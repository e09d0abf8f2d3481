coupling_02: hold ECO on the top judged with the coupling bound
================================================================

coupling_01 found two scan inputs of the top, ``scan_in[32]`` and
``scan_in[33]``, whose routes fly from the south pins over slice 2 to the
spine. More than half of their capacitance is coupling, so with the
neighbours switching the same way (factor 0 at FF) their hold slack fell
from +24.5 and +27.8 ps to -5.7 and -3.0 ps in flat timing. Scan inputs
shift together, so that case is a likely one, not only a bound.

The cause was that the top's hold ECO judged hold on the extraction as it
is. It now reads the extraction with every coupling capacitor counted twice
at the slow corner and not at all at the fast one, both for the repair and
for its final timing (``flow/foglia_spp/eco.tcl``). The ECO's own report,
top alone::

   before func min: worst slack -6.12 ps
   [INFO RSZ-0032] Inserted 1518 hold buffers.
   ECO nets rerouted: 978
   after func max: worst slack 77.53 ps
   after func min: worst slack 14.86 ps

The ECO on the extraction as it is had inserted 1,112 hold buffers, so the
coupling bound cost 406 more. The router left no violations. ``make
coupling`` on the new ECO database (with the ECO's own final extraction in
place of the top's sign-off extraction, which was not yet renewed) passes,
in ps:

.. list-table::
   :header-rows: 1

   * - Level, check (func)
     - As extracted
     - With coupling
     - Change
   * - slice, setup SS
     - +84.1
     - +38.1
     - -46.0
   * - slice, hold FF
     - +6.2
     - +3.0
     - -3.2
   * - top, setup SS
     - +112.8
     - +80.1
     - -32.7
   * - top, hold FF
     - +12.4
     - +14.4
     - +2.0
   * - flat, setup SS
     - +103.2
     - +79.5
     - -23.7
   * - flat, hold FF
     - +10.2
     - +7.2
     - -2.9

The worst flat hold with coupling is now at the slice's egress register
(``u_slice_3/u_completion.out_data[85]`` to ``u_egress_merge``). The slice's
setup bound of +38.1 ps still assumes top wires beside every slice wire at
a band edge. The slice was not changed.

The informational column that reads factor 2 on late and factor 0 on early
paths in one session, and so gives the launch and capture clock branches
opposite factors, still reads negative hold at every level (slice -13.0,
top -2.9, flat -8.3 ps). That case needs neighbours of two clock branches to
switch in opposite directions at the same edge, which clock nets with double
spacing make unlikely, but it is not excluded by any analysis here and is
listed as open.
