1.0 GHz timing plan
===================

The 1.0 GHz grade takes Release 1.4's RTL unchanged to a 1.0 ns core clock
on the floorplans of Release 1.3 (*Foglia-SPP specification*, sections
"Speed grades" and "Timing budgets"). This note records where the period
binds, what each class of path needed and why, and the settings that matter.
Figures are from the runs named beside them.

Classes of paths
----------------

The classes below are those that Release 1.4's records showed closest to
the period (``make timing-classes``, at SS in func mode with placement
estimates). Each is taken placed with ideal clocks and again on the built
tree (``CLASS_STAGE=4_cts``), after the flow's repair there. The 1.25 ns
columns are Release 1.4's databases rebuilt from its commit; the 1.0 ns
columns are the layout of run trial_1000_02, with the fixes below. No
endpoint of any class was under 0 ps in either layout at 1.0 ns, so the
counts under 0 and under -50 ps are 0 in every row.

.. list-table:: Worst setup slack by class (ps)
   :header-rows: 1

   * - Level
     - Class
     - Paths
     - Placed, 1.25 ns
     - Placed, 1.0 ns
     - Tree, 1.25 ns
     - Tree, 1.0 ns
   * - slice
     - PSN window chain
     - ``c_expected_psn`` to the slots' ``psn_q``
     - +257.4
     - +78.4
     - +113.8
     - +47.7
   * - slice
     - PSN write-back
     - to ``wb_*``
     - +203.4
     - +74.4
     - +128.0
     - +52.9
   * - slice
     - completion readout through the fault-mark lookup
     - to the ``out_data`` registers
     - +119.3
     - +97.5
     - +131.6
     - +58.0
   * - slice
     - in-flight match and stall
     - to the input buffer's registers
     - +378.0
     - +183.9
     - +314.4
     - +126.9
   * - slice
     - park
     - to the hold queue's registers
     - +372.0
     - +213.2
     - +251.3
     - +155.3
   * - slice
     - ingress ports
     - from ``in_data``, ``in_valid``
     - +155.1
     - +146.9
     - +125.0
     - +120.3
   * - slice
     - key response
     - from ``key_rsp_*``
     - +164.2
     - +158.8
     - +135.7
     - +128.6
   * - slice
     - worst of all
     -
     - +110.1
     - +74.4
     - +88.2
     - +47.7
   * - top
     - ingress, with the port's hold cell ahead of the decode
     - from ``in_tdata``, ``in_tvalid``
     - +373.9
     - +142.9
     - +104.0
     - +10.8
   * - top
     - egress
     - to ``out_tdata``, ``out_tvalid``
     - +161.7
     - +15.4
     - +221.1
     - +79.2
   * - top
     - ``out_tready`` into the egress merge and its clock gate
     - from ``out_tready``
     - +211.7
     - +76.2
     - +120.8
     - +56.1
   * - top
     - key crossbar
     - to the key table's registers
     - +310.4
     - +225.8
     - +285.6
     - +98.7
   * - top
     - stall across the ingress width
     - to ``in_tready``
     - +253.3
     - +81.5
     - +216.9
     - +53.3
   * - top
     - worst of all
     -
     - +161.7
     - +15.4
     - +104.0
     - +10.8

The period is 250 ps shorter, but on the built tree the PSN window chain
lost only 66 ps and the completion readout 74 ps. Synthesis maps for the
constraint that it is given. At 1.25 ns the window's worst placed path ran
through 18 full adders in a ripple, which met the period with room. At
1.0 ns synthesis builds a faster carry structure by itself (4 full adders
and 7 majority gates on the worst path), for 10.6 um2 less area over the
whole slice (5,054.7 against 5,065.3 um2). The top's ingress class is its
worst on the tree. Its budget is fixed in picoseconds (560 ps outside), so
the block keeps 403 ps for the port's buffer, the fork into the decode and
the register, and the tree's arrival at those registers against the mean.
``out_tready`` into the merge's clock gate keeps +56.1 ps on the tree, with
the gate's early clock pin counted.

Fixes
-----

Each fix below keeps every output in its cycle. None changes the RTL, so
Release 1.4's RTL is the design of both grades, the netlists are proved
against it as before (``make equiv-placed`` and sign-off's ``equiv`` and
``rtl``), and no retiming proof is needed.

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Why
   * - PSN window chain, completion readout
     - synthesis at 1.0 ns
     - the arithmetic's structure follows the period that synthesis is
       given; registers are kept as written by the synthesis script (no
       retiming), so no logic moves across them
   * - ingress, egress, stall, key crossbar, match and park
     - none
     - positive at placement and on the built tree; the flow's repair on
       the tree holds them
   * - ``out_tready``
     - capacitance margin at the top (``CAP_MARGIN`` 80, as the slice)
     - the port buffer that hold repair chose lost 37 ps under the coupling
       bound at 1.25 ns; a driver loaded to at most a fifth of its limit
       does not
   * - port buffers
     - kept out of setup repair on the built tree, and a buffer put back
       after placement on any input port that drives logic directly
     - timing-driven placement took ``rst_n``'s input buffer out, since the
       flow mode times the test-mode reset to every flop under one period,
       and sign-off's electrical check requires a buffer at every digital
       port
   * - egress merge under the coupling bound
     - setup repair by sizing and swapping in place, ahead of the hold
       repair, in the routed top's ECO, with coupling counted twice at SS,
       a margin of 40 ps, and the port buffers sized too
     - the merge's select fans out to every data bit through five buffers
       and then a NOR2 on a 15 fF wire, which missed by 1.2 ps with
       coupling counted; sizing eight cells gave +12.2 ps (trial_1000_02).
       At a margin of 10 ps, ``scan_in[2]`` into ``u_slice_0`` then missed
       by 19.6 ps with coupling in the own check, which the ECO's view had
       at +16.8 ps (signoff_1000_01); at 40 ps the top's worst with
       coupling is +18.5 ps and flat +14.4 ps (signoff_1000_02, release_06)

SLVT is not needed for speed: the trial's routed databases use 2.3% SLVT
cells at the slice (of 15,166) and 1.4% at the top (of 22,323), spares
left out and counted apart (``make vt-share-final`` on trial_1000_01's
final DEFs), against the cap of 32%; the release run's are 2.3% at the
slice and 1.0% at the top (of 23,883) (release_06). Hold repair is
unchanged.

Area
----

The floorplan check's window is derived again from the fixed outline, which
was set for 53% of the core after routing. Routing now adds 2.3% to the
placed area on Release 1.4's slice rebuilt from its commit (5,741 to
5,875 um2) and 2.4% on the 1.0 GHz trial (5,726 to 5,866 um2). The 11% that
set the 800 MHz window came from Release 1.0, before Release 1.1 took most
hold cells out. With the larger figure, 53% after routing allows
53 / 1.024 = 51.7% placed, and the window becomes 47.1% to 51.7%. The trial
places the slice at 48.5% (cells 2,917 um2, banks 2,809 um2) and routes it
at 49.7%. The speed fixes above add no cells to the slice, so none of the
3.2 points (377 um2) that the window leaves is used.
