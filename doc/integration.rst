Integration notes
=================

Foglia-SPP is a hard block of 302.928 x 270.54 um in ASAP7 that serves one
port of the NIC. It takes transport events on a 128-bit AXI4-Stream from the
header parser on its west side and sends result records on a 128-bit
AXI4-Stream to the DMA scheduler across the die. It needs the core clock, a
timer reference with its timestamp, and VDD and VSS through its own bumps.
The behaviour at the pins is specified in *Foglia-SPP interface*. These notes
cover what the chip has to provide around the block and what the hand-off
views contain.

Pins
----

Every signal pin lies on the west, east or south edge. Stream, timer, clock
and reset pins sit on the part of the west and east edges that is level with
the block's central spine (y from 89.64 to 181.44 um). The test pins are on
the south edge under the channel between the two southern slices. The north
edge has no pins. Positions are pin centres from the die's lower left corner,
read from the top's final database, and the LEF view gives every pin's exact
shape. The pin placer sets each stream pin's place within its group's range
from the placement, so Release 1.3, laid out again, moved the stream pins
within the same edges and order groups (the ranges below are Release 1.3's);
the clock, reset, timer and test pins kept their places.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - Position (um)
     - Clock
     - Outside budget (max)
   * - west
     - ``tmr_ts``, ``tmr_clk``, ``tmr_rst_n``
     - 66
     - M4
     - y = 126.252 to 132.492
     - ``tmr_clk``
     - 3,200 ps for ``tmr_ts``
   * - west
     - ``rst_n``
     - 1
     - M4
     - y = 134.124
     - \-
     - \-
   * - west
     - ``clk``
     - 1
     - M4
     - y = 137.004
     - \-
     - \-
   * - west
     - ``in_tdata``, ``in_tvalid``, ``in_tready``
     - 130
     - M4
     - y = 138.636 to 165.900
     - ``clk``
     - 560 ps, inputs and ``in_tready``
   * - east
     - ``out_tdata``, ``out_tvalid``, ``out_tready``
     - 130
     - M4
     - y = 141.612 to 177.132
     - ``clk``
     - 625 ps, outputs and ``out_tready``
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 76
     - M5
     - x = 146.124 to 156.876
     - ``clk``, ``tmr_clk``
     - 40% of the period, in every mode

The pins on M4 are 0.084 um long and 0.024 um wide, and those on M5 the same
turned upright. ``clk`` and ``rst_n`` sit at the spine's centre line, where
the block's clock tree starts, with the timer pins below them and the ingress
pins above.

The budgets are the time that the logic outside the block may use, counted
from the mean arrival of the port's clock at the block's port registers. The
minimum outside delay is zero, so the block takes care of hold at its own
pins. The stream budgets stay the same in shift mode, where the period is
10 ns, and ``tmr_ts`` always gets half the timer period (5,000 ps in shift).
``tmr_rst_n`` and ``rst_n`` are asynchronous and have no budget. Every port
is constrained for a BUFx4 driver and a load of 4 fF.

The block routes signals up to M7 and uses M8 and M9 for its power grid, so
nothing of the chip may be routed over it.

Speed grades
------------

The block comes in two speed grades with the same pins, floorplan, bumps,
grid and behaviour in core-clock cycles: the 800 MHz grade (Release 1.4,
``clk`` at 1.25 ns) and the 1.0 GHz grade (Release 1.5, ``clk`` at 1.0 ns).
The two dies are laid out separately, so every view of the hand-off is the
grade's own. These notes give the 1.0 GHz grade's figures; the 800 MHz
grade's are in Release 1.4's notes at its commit. What the integrator sees
differently in the 1.0 GHz grade:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz grade
     - 800 MHz grade
   * - Port budgets outside the block
     - the same in picoseconds (ingress 560 ps, egress 625 ps), so the
       block keeps 403 ps and 338 ps of each port path
     - 653 ps and 588 ps kept
   * - Timing views
     - Liberty of each corner from the 1.0 GHz layout, with its own
       clock-to-output and setup figures; the resolved SDC of each mode at
       1.0 ns
     - the same files from Release 1.4's layout
   * - Power, the sign-off runs' workload at the grade's period
     - slice 22.29 mW, top 121.10 mW with its four slices (signoff_1000_02)
     - slice 17.97 mW, top 97.73 mW
   * - Static IR drop at 1.25 times peak, both levels added
     - 2.160% (VSS, at ``u_slice_1``; signoff_1000_02)
     - 1.677%
   * - Timestamp age bound
     - 69.6 ns (73.6 ns through a register read)
     - 72.6 ns (77.6 ns)

Clocks
------

============= ========= ================ ======================================================
Clock         Period    Shift period     Source
============= ========= ================ ======================================================
``clk``       1.0 ns    10 ns            core clock of the port (1.25 ns in the 800 MHz grade)
``tmr_clk``   6.4 ns    10 ns            156.25 MHz timer reference
============= ========= ================ ======================================================

The two clocks are asynchronous to each other. The timestamp and the timer
domain's reset state cross inside the block, and nothing else crosses between
them. ``tmr_ts`` must change only on ``tmr_clk``.

``clk`` enters at y = 137.004 um on the west edge. A trunk of BUFx12f stages
carries it along the spine's centre line to a hub at the die centre, from
which four equal branches run to the slices' clock pins and one more stage
feeds the top's register tree. Each slice branch is shortened by the slice's
own insertion delay, so slice flops and top flops see the same latency. The
figures below are from the own clock report on the routed and extracted top
of Release 1.3 after its hold ECO (skew_01), and the sign-off figure from
the top's whole sign-off run of Release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Insertion delay to the top flops, min / mean / max
     - 369.8 / 377.7 / 391.3 ps
     - 220.5 / 226.7 / 235.8 ps
   * - Skew among the top flops
     - 21.6 ps (limit 30, aim 27)
     - 15.3 ps
   * - Slice flops against top flops
     - -2.2 to +0.3 ps
     - -0.6 to +2.1 ps
   * - Sign-off skew at the port registers
     - port skew 7.6 ps (limit 62.5)
     - \-

The slice's views carry 163.1 ps at SS and 94.1 ps at FF of insertion delay
behind its clock pin. The Liberty views carry the insertion delay of both
clocks as their minimum and maximum clock tree paths, early and late with the
OCV derates of the constraints, so the chip can balance its own registers
against the block's.

Resets
------

``rst_n`` and ``tmr_rst_n`` are active low and may be asserted and released
asynchronously. Each is synchronized in its own domain and takes effect two
cycles after it changes. The clock of a domain must run for at least three
cycles while its reset is low. The two resets are independent. A core reset
leaves the timestamp logic alone, and a timer reset leaves event traffic
alone, as *Foglia-SPP interface*, section "Resets", specifies. After a core
reset ``in_tready`` rises within 262 cycles of ``rst_n`` rising, and the first
beat is accepted in the first cycle in which it is high. Both reset pins are
bounded to one period of their clock from the pin to the synchronizer, and
their hold is not checked.

``ts_valid``, bit 0 of ``STATUS`` and every timestamp are undefined until
``tmr_rst_n`` has been low for three running ``tmr_clk`` cycles, and while
``tmr_clk`` is stopped. To keep them meaningful from power-up, run ``tmr_clk``
and let the timer reset act before ``rst_n`` is released.

Stream protocols
----------------

Both streams carry one 128-bit beat per transfer, with no ``tlast``,
``tkeep`` or ``tuser``. ``in_tready`` and ``out_tvalid`` come from flops
through one gate, so the far side may use them early in the cycle.
``out_tvalid`` and ``out_tdata`` are held until ``out_tready`` takes the
record. ``out_tready`` may stay low for as long as the receiver needs.
Records then back up into the block and ``in_tready`` falls, but nothing is
lost.

Every event produces one record, except register writes and key-table writes
that succeed. The order of records is specified in *Foglia-SPP interface*,
section "Ordering". Records of one queue pair always leave in stream order.
Records of different pairs can leave in a different order from their events.

The block accepts one beat a cycle when events are spread evenly over the four
slices (QPN[1:0]) and events of one pair are at least seven cycles apart.
Spread evenly means that each group of four events in stream order holds one
event for each slice, in any order. ``in_tready`` is low for a short pause
after every key-table write, and for the initialization after a core reset.

Identification
--------------

The ``ID`` register reads 0x0000_5350_5000_0101 in both speed grades. Its
low byte is the revision of the block's function (*Foglia-SPP interface*,
section "Registers"), which the grades share, so the block cannot tell
firmware which grade it is. The chip identifies the grade by the NIC's own
device identification, and firmware that depends on the grade reads it
there.

Test hookup
-----------

================= ========= =================================================
Signal            Width     Use
================= ========= =================================================
``scan_en``       1         high in shift mode
``test_mode``     1         high in shift and capture mode
``scan_in``       37        chain inputs
``scan_out``      37        chain outputs
================= ========= =================================================

Chains 0 to 31 are in the four slices, eight each, chains 32 to 35 in the
top's core logic and chain 36 in the timer logic. Chain 36 is clocked by
``tmr_clk`` and all others by ``clk``. In capture each clock is pulsed at its
functional period, and the two domains can be captured separately. In
``test_mode`` the reset pins drive the resets directly, and every clock gate
is open while ``scan_en`` is high. ``scan_en`` and ``test_mode`` must be held
low in functional operation. In the current layouts each slice chain has 675
or 676 flops, chains 32 to 35 have 2,003 or 2,004 and chain 36 has 69. The
order of the flops in each chain is set after the clock tree is built, along
the tree, so the chains' order, like their lengths, comes from the hand-off
netlist and not from the RTL or the placed netlist.

Power grid
----------

The block has one supply, VDD, and its ground, VSS. The current enters at 30
bumps on M9 and flows down through M8 and M7 straps over the whole die to the
slices' M6 supply pins and to the spine's own straps and rails. The grid is
built by the power grid scripts of the two levels. The widths, pitches and
offsets below are those of the scripts, and the positions are read from the
databases. Positions are strap centres, in um from the lower left corner of
the level's own outline.

Slice
~~~~~

The slice's grid runs from the M1 rails to the M6 straps, which are its
supply pins. It leaves the reserved M6 bands free for the top's buses.

======== ============ ======== ========= ============================================
Layer    Direction    Width    Pitch     Positions
======== ============ ======== ========= ============================================
M1, M2   horizontal   0.018    0.54      rails on every row edge, rows of 0.27 um,
                                         VSS at y = 1.08 + 0.54 k, VDD halfway
M5       vertical     0.12     5.4       VSS at x = 1.38 + 5.4 i, VDD at
                                         x = 1.572 + 5.4 i (i = 0 to 25)
M6       horizontal   0.288    5.376     VSS at y = 1.28 + 5.376 k, VDD at
                                         y = 1.664 + 5.376 k (k = 0 to 15)
======== ============ ======== ========= ============================================

The first M5 strap is centred 0.3 um inside the core's west edge and the
first M6 strap 0.2 um above its south edge, and each VDD strap follows its
VSS strap at the layer's spacing (0.072 um on M5, 0.096 um on M6). The rails
join the M5 straps of their own rail through via stacks wherever they cross,
and M5 joins M6 in the same way. The context banks have their supply pins as M4
bars across the whole bank, and the M5 straps that run over a bank drop onto
them.

The 16 M6 straps of each rail run the full core width, from x = 1.08 to
138.456 um, and are the slice's VDD and VSS pins in its LEF view. The M6
pitch is 84 tracks of 0.064 um (5.376 um, in place of the usual 5.4 um), so
that each period has the same track pattern. In every period the strap pair
takes about 12 tracks, the slice's signals 44 and the reserved band 28.
Band k spans y = 3.264 + 5.376 k to 5.024 + 5.376 k (k = 0 to 15), 1.76 um
across the whole width of the slice, which is 448 of the core's 1,341 M6
tracks (33.4%). The bands are routing blockages inside the slice and stay
open in its LEF view (see `Slice views and the M6 bands`_).

Top
~~~

The top repeats the slice's rails and its M5 and M6 straps in the spine,
and adds M7 and M8 straps over the whole die. The spine's M5 and M6 straps
are kept out of the channels beside the slices.

======== ============ ======== ========= ============================================
Layer    Direction    Width    Pitch     Positions
======== ============ ======== ========= ============================================
M1, M2   horizontal   0.018    0.54      rails on every row edge of the spine,
                                         y = 89.64 to 181.44
M5       vertical     0.12     5.4       spine only, VSS at x = 1.38 + 5.4 i,
                                         VDD at x = 1.572 + 5.4 i (i = 0 to 55)
M6       horizontal   0.288    5.4       spine only, VSS at y = 93.393 + 5.4 k,
                                         VDD at y = 93.777 + 5.4 k (k = 0 to 16)
M7       vertical     0.544    5.4       whole die, VSS at x = 2.28 + 5.4 i
                                         (i = 0 to 55), VDD at x = 4.98 + 5.4 i
                                         (i = 0 to 54)
M8       horizontal   1.6      5.4       whole die, VSS at y = 2.08 + 5.4 j,
                                         VDD at y = 4.78 + 5.4 j (j = 0 to 49)
M9       vertical     1.8      \-        bump pads only, six strips a pad
======== ============ ======== ========= ============================================

Offsets count from the core's lower left corner at (1.08, 1.08) um. The
first M7 strap is centred 1.2 um from it and the first M8 strap 1.0 um, with
2.156 um between a VSS strap and the next VDD strap on M7 and 1.1 um on M8. The M7 straps cross the slices' M6 pins and join those of their own rail
with V6 arrays. M7 joins M8, and the spine's M6 joins M7, at every crossing
of the same rail. The key banks connect to the spine's M5 straps in the same
way as the context banks in a slice. The V6 and V7 arrays use a cut pitch of
0.078 um and the V8 arrays 0.114 um, because the default arrays break the
kit's cut spacing.

Bumps
~~~~~

VDD and VSS bumps alternate in a checkerboard on a 50 um grid centred on the
die. The bump script takes the die's size over the pitch, rounded, as the
number of columns and rows, which gives 6 columns and 5 rows on this die, 15
bumps of each rail. The bump centres are at x = 26.464 + 50 i um (i = 0 to 5)
and y = 35.27 + 50 j um (j = 0 to 4), with VDD where i + j is even. Every
bump, with its name, rail and pad shapes, is listed in *Bump table*, which is
written from the floorplan database.

Each bump lands on a 16 um square pad of its own rail. The kit allows M9 no
wider than 2 um, so the pad is drawn as six upright strips of 1.8 x 16 um,
1.04 um apart, which meet only through the bump. A pad spans three M8
periods, and every strip crosses the three M8 straps of its own rail under
the pad and is joined to each of them by a V8 array. It crosses the other
rail's straps without a via. A bump therefore feeds its rail at 18 points,
270 on each rail, and these are the feed points of the sign-off IR check. The
current then spreads along the M8 straps and drops to M7 at every crossing.

IR drop
~~~~~~~

The block's static IR drop budget is 3% per rail at 1.25 times its peak
power, from the bumps to every cell, which is 2.4% at the peak power itself.
The drop in the package and in the bumps themselves is not part of it. The
budget is shared as 0.6% inside a slice and 1.8% from the bumps to the slice
pins and the top's cells.

The maps and the sums below are at 1.25 times the sign-off runs' power
(``make ir-maps``). Static drop is linear in the load, so each run's drop was
scaled by 1.25. The top's figure at a slice is the drop at that slice's own
supply terminal, and the slice's own worst drop is added to it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25x
     - VDD drop at 1.25x
     - VSS rise at 1.25x
   * - slice
     - 0.75%
     - 0.463% (3.24 mV)
     - 0.481% (3.37 mV)
   * - top
     - 2.25%
     - 1.138% (7.96 mV)
     - 1.407% (9.85 mV)

Added at each slice, against the 3% budget (run ir_02):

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

The slice's worst point is a bank clock buffer in the north part of the
core, and the top's are the slice supply terminals farthest from a bump of
their rail. The block draws 97.8 mW at the workload (release_01). The drop
was computed at the typical corner, and current density in the straps,
strips and vias was not checked, because the kit gives no limit for it. Both
levels' IR maps at 1.25 times peak power come with the hand-off
(``runs/ir_02_slice.png``, ``runs/ir_02_top.png``).

Slice views and the M6 bands
----------------------------

The slice is hardened once and placed four times, the southern two mirrored
about the x axis. Its LEF view closes M1 to M5 over the whole outline and
closes M6 everywhere except the 16 reserved bands, so that a router sees the
bands as free. The top routes its west-east buses over the neighbouring
slice on these bands (the dispatcher to slices 1 and 3 over slices 0 and 2,
and slices 0 and 2 to the merge over slices 1 and 3), and needs no repeater
on them. A design that places the slice elsewhere gets the same rule from
the LEF view, with M6 free in the bands and closed everywhere else. The view
check fails a slice LEF that leaves fewer or more than 16 bands of 28 tracks
open.

The slice's ports are described in *Slice partition ports*. Every port
other than the clock and the test pins is registered on both sides of the
boundary. The slice's constraints give the outside 713 ps of every such port,
which leaves the slice 250 ps of the 1,000 ps period after the 37 ps of setup
uncertainty (963 ps of 1,250 ps in the 800 MHz grade). The minimum
outside delay of each such input is 25 ps, the clock-to-output of the kit's
fastest scan flop at FF with the early derate: a design that drives the slice's inputs from anything faster than a register
clocked at the mean arrival must keep that much before the pin, and the
slice's Liberty views hold it to it. The scan ports get 40% of the period
outside, with a minimum of zero.

Spare cells
-----------

From Release 1.3 both levels carry clusters of spare cells, so that a later
functional fix changes only metal and via layers (*Spare cells*). The slice
has 20 clusters on a 5 x 4 grid over its core, 440 spares in all, and each
slice instance carries its own. The top has 30 clusters on a 10 x 3 grid
over the spine and two extra timer-domain spare flops, 662 spares. Each
cluster holds INVx1, INVx2, BUFx2, BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2,
OR4x1, AND4x1, OA211x2, AO22x1, AOI22x1 and two SDFHx1, with seven TIELOx1
tie cells holding every input low. *Spare-cell map* gives each cluster's
place. Every standard cell of either level lies within 25 um of the
farthest cell of a complete cluster.

The spare flops are on ``clk`` (the two extra ones in the top on
``tmr_clk``), their scan enable is ``scan_en`` and they sit in the scan
chains, so a tester shifts through them and the chain lengths include them.
Their data inputs are tied, so after the first clock they hold 0 and add
nothing to the functional state. Gate outputs are left open.

A metal-only change on the released databases follows the procedure in
*Spare cells* ("A metal-only change"). Release 1.4 ran it on the 800 MHz
top: three spares of clusters ``c25`` and ``c26`` were joined to the
register unit, and only the M1 to M4 and V1 to V3 masks changed. The 1.0 GHz
grade is laid out anew with that fix in its RTL, so all of its spares are
free. A slice fix is followed by the top's sign-off on the new slice views.

Hand-off views
--------------

``make views`` builds the views of both levels into ``build/views/spp_slice``
and ``build/views/foglia_spp``, and then checks them. It reads the routed
slice and the views written from it for the top, the top after its hold
ECO, and the parasitics of both levels' sign-off runs. It reads nothing
outside the checkout but the installed tools and the platform files of the
flow, and it rebuilds no layout, so the layouts and both sign-off runs must
be complete first (``make signoff``).

.. list-table::
   :header-rows: 1

   * - File
     - Slice (``spp_slice``)
     - Top (``foglia_spp``)
   * - ``LEVEL.gds``
     - routed slice, pin shapes also drawn as metal
     - routed top after its ECO, with the slice GDS merged in
   * - ``LEVEL.lef``
     - abstract from the slice flow, M6 bands open, VDD and VSS on the M6
       straps
     - abstract with M1 to M9 closed, VDD and VSS on the M9 pad strips
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model from the slice flow
     - timing model with the slices' own models inside
   * - ``LEVEL.v``
     - final netlist
     - final netlist, slices as instances of ``spp_slice``
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off's extraction at each corner
     - sign-off's extraction at each corner
   * - ``LEVEL_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - constraints of each mode, resolved
     - constraints of each mode, resolved

Release 1.3 lays out both levels again, so every view is new. Against
Release 1.2:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3 against Release 1.2
   * - Slice GDS, netlist and parasitics
     - new layout with the merged RTL, 440 spares and 140 tie cells
   * - Slice LEF
     - same outline, edges, pin order and M6 bands; the pin placer moved
       pins along their edges with the new placement
   * - Top GDS, netlist and parasitics
     - new layout with 662 spares and 210 tie cells, around the new slices
   * - Top LEF
     - same outline and pin layers; the stream pins moved within their
       ranges (*Pins* above), the other pins kept their places
   * - Liberty views of both levels
     - written again, with the same pins and arcs and new table values
   * - Resolved SDC of each mode
     - written again, from the same constraints
   * - Spare-cell map
     - new (*Spare-cell map*)

The Liberty views are written at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
(0.77 V, 0 C) in func mode, each in a tool session that holds only its own
corner. A session with several corners gives the fast view the slow corner's
clock-to-output, which would hide hold misses at the chip. The views are
timed on the routed clock tree with parasitics extracted in the same
session, and from a copy of the constraints without the ``set_driving_cell``
lines. The timing model would otherwise count the clock port's driving cell
into every arc. The top's model leaves out the bounds between ``clk`` and
``tmr_clk``, which constrain only paths inside the block.

The SPEF files are copies of the sign-off runs' extractions. The kit has one
set of extraction rules, so the three corners' files of a level are alike.
They are kept by corner so that a chip flow can read them as it reads other
blocks.

The SDC files are resolved, not copied. For each mode a session reads the
level's database, the sign-off extraction at SS and the project's
constraints with the mode set, and writes the constraints out as the timer
holds them. Every port budget then refers to a register clock pin at the
mean clock arrival, picked on that extraction (``-reference_pin``), and the
file needs neither the mode variable nor the sign-off command's helper. The driving cells and loads stay
in. The commented source of each mode is the level's constraints file in
``constraints/``.

``make views-check`` runs the check alone. It lists every file above, fails
on one that is missing, empty or not of its kind, fails when two corners of
a level have the same Liberty view, when a LEF lacks its VDD or VSS pin, and
when the slice LEF does not leave the 16 M6 bands open. ``make
views-check-bad`` spoils a copy of the views (a Liberty view deleted, the
slice netlist emptied, the slow view copied over the typical one and the
slice LEF with every layer closed) and passes only if the check refuses
each of them.

Beside the views, the hand-off contains the *Bump table*, the static IR maps
of each rail at both levels and the sign-off reports of both levels. The
design is handed off when both levels sign off together with the IR margin.
Where it is not signed off, the repository's README says so and lists what is
still open.

Estimates
---------

The SRAMs (fakeram_256x64 in the slices, fakeram_256x128 in the top) have
only a typical timing view, which serves every corner with a derate of 10%
in place of 5%. Every path that starts or ends at a bank is therefore an
estimate. So is a setup or hold slack of either level wherever its worst path
runs through a bank, and the hold buffers at the bank pins were sized on
that view. The ports of both levels are registered, so no arc of the Liberty views runs
through a bank. Power and the IR drop rest on the specification's SRAM power
for IR (1.5 mW for each 256x64 and 2.6 mW for each 256x128 bank, 34.4 mW in
all, taken as accessed every cycle), leave glitch power out, and are
estimates as well.

Open items
----------

* Current density in the grid, the pad strips and their vias is not checked.
* The Liberty views model func mode only. A chip that times scan shift or
  capture through the block needs views of those modes as well.
* DRC was run by the sign-off command on sampled windows: with further
  draws, 54.0% of the slice and 47.4% of the top were checked (drc_01).
* Timing with coupling is bounded with a Miller factor, not computed with
  timing windows, and neighbours that switch in opposite directions on two
  branches of a clock tree are not excluded (coupling_02, release_01).
* The SRAMs' typical-only views make every path through a bank, and power
  and IR drop, estimates.
