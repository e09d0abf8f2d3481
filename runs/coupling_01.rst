coupling_01: timing with the neighbours' switching bounded by a Miller factor
=============================================================================

Sign-off and the flat check read every extracted coupling capacitor as a
capacitor to ground, which is right only while the neighbour is idle
(*Timing analysis with coupling*, sections "The coupling headache" and
"Knowing your neighbors"). We bounded the effect of
switching neighbours with the Miller factor of the section "The chicken-egg
problem": every coupling capacitor counted twice for setup at SS, as if the
neighbour switched the other way, and not at all for hold at FF, as if it
switched the same way. This was done on the slice alone, on the top with the
slice's Liberty views, and flat with four copies of the slice, in func, shift
and capture. ``make coupling`` runs it in six to eight minutes and fails on any
negative slack with coupling, on a missing input, or on a session that stops.

The layouts were the routed slice of slice_route_10 with the extraction of
slice_signoff_04, and the top's ECO database built on that slice with the
extraction of its own sign-off run, which had not finished when these
figures were taken. Both extractions use the kit's rule file
``rcx_patterns.rules`` and keep couplings above 0.1 fF. The slice holds
214,976 coupling capacitors (3,263 fF) and the top 517,857 (18,971 fF).

Method
------

A script rewrites each extraction with every coupling capacitor moved to
ground on the victim's own node, times the factor. On the slice the timer's
own coupling factor (``read_spef -coupling_reduction_factor``) and the
rewritten file give the same capacitance and slack, and both move the worst
path, so the factor takes effect (``build/coupling/factor_check``)::

   factor 2 setup at slow, net in_data[0]
     as extracted         1.2846 fF     84.1 ps slack   1276.2 ps arrival
     timer's factor       1.5225 fF     79.4 ps slack   1295.0 ps arrival
     rewritten            1.5225 fF     79.4 ps slack   1295.0 ps arrival
   factor 0 hold at fast, net in_data[0]
     as extracted         1.3754 fF      6.2 ps slack    138.5 ps arrival
     timer's factor       1.1376 fF      3.0 ps slack    127.1 ps arrival
     rewritten            1.1376 fF      3.0 ps slack    127.1 ps arrival

Each level, mode and corner is one session, with the libraries of the corner
as in the flat check. The session reads the extraction, then the mode's
constraints, which pick the register that the port budgets count from, and
times the extraction as it is, then with coupling, then as it is again. The
third reading must repeat the first. The port budgets' register is chosen
with the parasitics in place. Chosen before them, it moved the top's and the
flat figures by up to 7.3 ps.

Our sessions read the slice as extracted at +84.1 ps setup and +6.2 ps hold,
against +82.6 ps and +6.3 ps in slice_signoff_04. The top reads +120.6 ps
setup against +151.6 ps in its sign-off timing report, on the same path
(``u_core_reset_sync.stage_second`` to ``out_tvalid``). Sign-off counts the
output budget from the late clock arrival of its reference register, and
our timer from the early arrival with the reconvergence credit. Hold at the
top reads +12.1 ps against +12.2 ps.

The column "late 2, early 0" reads the factor-2 file for late paths and the
factor-0 file for early paths in one session. It also bounds the clock
paths, because the launch and capture branches then take opposite factors.
It is shown for information only and is not judged.

M6 band edges
-------------

The slice's M6 wires next to a reserved band and the top's M6 wires in the
band see each other in neither extraction, because the slice is extracted
alone and the top sees the slice's abstract. The slice router keeps its wires
0.096 um from a band (the wide-metal spacing of 0.072 um to the blockage,
rounded to the track), and the top keeps 0.072 um from the abstract's
obstructions. The nearest pairs are therefore 0.168 um apart, not at the
minimum spacing of 0.032 um.

The coupling per um is taken from the rule file, as the largest value of any
M6 context at the minimum spacing, 0.1227 fF/um. The slice's own extraction
agrees: 64 pairs of slice nets that run at least 10 um side by side on
neighbouring M6 tracks carry 0.121 fF/um (median, 0.129 at the 90th
percentile), other couplings of those nets included. At the gaps that the
layout actually has (0.168 to 0.232 um), the rules give 0.025 to 0.035
fF/um. We counted the minimum-spacing value times the parallel run, twice
for setup and not at all for hold, and added it on the load pins of each
net's rewritten extraction.

The slice alone takes a bound that holds for any top routing: every slice wire
within two tracks of a band edge, over its whole length. That is 133 nets and
1,238 um of wire, up to 6.8 fF a net (``_07231_``). The top and the flat run
take the pairs that the top's routing makes, a top wire within three tracks
of the band edge beside a slice wire within two:

.. list-table::
   :header-rows: 1

   * - Slice
     - Pairs
     - Parallel run (um)
     - Counted, minimum spacing (fF)
     - At the actual gap (fF)
   * - u_slice_0 (R0)
     - 4
     - 16.2
     - 2.0
     - 0.5
   * - u_slice_1 (R0)
     - 73
     - 177.8
     - 21.8
     - 5.1
   * - u_slice_2 (MX)
     - 37
     - 137.8
     - 16.9
     - 4.3
   * - u_slice_3 (MX)
     - 25
     - 50.0
     - 6.1
     - 1.6

The pairs touch 72 top nets and 72 slice nets of the four copies, at most
3.1 fF a top net (``scan_out[19]``) and 3.2 fF a slice net, before the
factor. In 78 of the 139 pairs the slice net is a clock net (for example
``clknet_1_1__f_clk``), so the band edges also move the slice's clock
arrivals.

Results
-------

Worst slack in ps of each session. The change is between worst slacks, which
may sit on different paths.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Check
     - As extracted
     - With coupling
     - Change
     - Late 2, early 0
   * - slice, func and capture
     - setup SS
     - +84.1
     - +38.1
     - -46.0
     - +24.5
   * - slice, all modes
     - hold FF
     - +6.2
     - +3.0
     - -3.2
     - -13.0
   * - top, func
     - setup SS
     - +120.6
     - +71.1
     - -49.5
     - +51.0
   * - top, capture
     - setup SS
     - +158.4
     - +113.5
     - -45.0
     - +85.3
   * - top, all modes
     - hold FF
     - +12.1
     - +0.7
     - -11.5
     - -17.1
   * - flat, func
     - setup SS
     - +103.2
     - +73.2
     - -30.1
     - +49.7
   * - flat, capture
     - setup SS
     - +103.2
     - +85.8
     - -17.4
     - +64.8
   * - flat, all modes
     - hold FF
     - +10.2
     - **-5.7**
     - -15.9
     - -23.4
   * - slice, shift
     - setup SS
     - +5,717.3
     - +5,708.2
     - -9.1
     - +5,688.6
   * - top and flat, shift
     - setup SS
     - +4,828.5
     - +4,825.5
     - -3.0
     - +4,822.0

Flat hold with coupling is negative in every mode, so ``make coupling``
fails. The path is the top's scan input ``scan_in[32]`` into
``u_key_table.g_return[2].return_entry[75]/SI``, whose wire crosses slice 2
from the south pins to the spine. It reads +24.5 ps as extracted and
-5.7 ps without coupling, because more than half of the capacitance of its
two nets is coupling::

                  Cap   Slew  Delay   Time   Description     (as extracted)
                 12.7   21.5    4.0  208.0 v scan_in[32] (in)
                 11.1   32.1   38.1  246.2 v max_length3759/Y (BUFx2_ASAP7_75t_L)
                                     278.4   data arrival time
                                      24.5   slack (MET)
                  Cap   Slew  Delay   Time   Description     (coupling at 0)
                  5.2   12.2    2.7  192.6 v scan_in[32] (in)
                  5.1   16.6   21.0  213.6 v max_length3759/Y (BUFx2_ASAP7_75t_L)
                                     239.3   data arrival time
                                      -5.7   slack (VIOLATED)

The data path loses 24.8 ps and the register that the input budget counts
from loses 14.3 ps, while the capturing register's clock loses only 8.7 ps.
Its neighbour ``scan_in[33]`` reads -3.0 ps. The top alone reads +0.7 ps on
the same path, because its port budget counts from another register, whose
clock arrives at 196.2 ps with coupling against 189.8 ps flat. Scan inputs
change together in shift, so neighbours that move the same way are a likely
case here and not only a bound.

The worst setup with coupling in the slice ends in an INVx1 that drives
``_07231_``, the net with the largest band-edge bound. With the bound on
every slice wire beside a band, setup falls to +38.1 ps::

     1   24.5  309.8  126.7 1298.7 ^ _14567_/Y (INVx1_ASAP7_75t_L)
               313.9   21.0 1319.7 ^ u_completion.out_data[91]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                      38.1   slack (MET)

With the factor alone the slice reads +79.4 ps. With the factor and the band
edges of the actual top wiring (the largest of the four copies on each net,
one session by hand outside ``make coupling``), it reads +81.1 ps. The
bound for any top routing costs 43 ps more than the routing that the top has
now. In func the worst setup with coupling at the top and flat is the reset
gate of ``out_tvalid``, which crosses the die from the reset synchronizer to
the east pins and arrives 65 ps later.

Nets over the slices
--------------------

608 top nets have at least 1 um of wiring inside a slice outline, with
10.6 mm of M6 on the bands and 16.4 mm of M7. Of these, 588 are timed. The
other 20 drive slice inputs (``in_data`` bits) that have no timing check in
the slice's view, and none flat either. Worst slack through each net's
driver, func, in ps:

.. list-table::
   :header-rows: 1

   * - Net
     - Check
     - Top, extracted / coupled
     - Flat, extracted / coupled
   * - ``_09340_`` (reset gate of ``out_tvalid``, 133 um over slices 0 and 1)
     - setup SS
     - +120.6 / +71.1
     - +121.1 / +73.2
   * - ``net3446`` (over slice 2)
     - setup SS
     - +233.6 / +147.8
     - +241.3 / +140.1
   * - ``net3754`` (``scan_in[32]``, over slice 2)
     - hold FF
     - +27.2 / +0.7
     - +24.5 / **-5.7**
   * - ``net3755`` (``scan_in[33]``, over slice 2)
     - hold FF
     - +30.6 / +3.4
     - +27.8 / **-3.0**
   * - ``net1836``
     - hold FF
     - +23.0 / +11.1
     - +23.0 / +11.1

The largest changes on these nets are -162.7 ps of setup (``net1262``, from
+704.6 ps) and -66.3 ps of hold (``net1403``, from +230.2 ps). Of the 72 top
nets beside a band edge, 70 are timed. With coupling their worst setup is
+188.1 ps (``_07988_``), and their worst hold is ``scan_in[33]``'s, which
takes no band-edge coupling at factor 0.

What the bound leaves out
-------------------------

* Twice the coupling is not an upper bound. A neighbour that switches faster
  than the victim, the victim's driver resistance and the wire's own
  resistance can make the delay larger ("The chicken-egg problem").
* Timing windows are not used. Every neighbour is taken as switching in the
  worst way at the worst time, which is pessimistic where windows do not
  overlap ("A solution", "In the nick of time").
* The same factor is applied to the launch and capture clock paths. The
  column "late 2, early 0" shows what opposite factors on the two branches
  would cost. No other clock-path case was run.
* Inductance, glitches and noise on quiet nets are not analysed. Neither is a
  delay change from a glitch on the clock.
* The crossing capacitance between the top's M7 and M6 wires and the slice's
  metal below them is in neither extraction and was not added. The rules give
  up to 0.022 fF/um more for an M7 wire over a full M6 plane than over
  nothing, about 3 fF on a 150 um flight, if the top's extraction sees nothing
  below.
* Couplings under 0.1 fF were grounded by the extraction and stay at factor 1.
* The slice views in the top alone are fixed timing models, so that level
  counts coupling on the top's nets only.
* Band-edge coupling is added on the load pins, split among them, and with no
  shielding by a wire in between, and only for pairs within two slice tracks
  and three top tracks of a band edge.
* The SRAMs have a typical view only, so paths through the banks are
  estimates.

Not run
-------

Setup at FF, hold at SS and the typical corner were not run with coupling.
The top's sign-off run had not finished, so its figures above come from its
timing reports. ``make coupling-bad`` was run and shows the check failing: a
factor of 6 on the slice's setup side leaves -347.5 ps, and a session whose
extraction is missing leaves no summary, which also fails.
