trial_1000_01: first layout of both levels at 1.0 ns
=====================================================

Release 1.4's merged RTL was synthesized at a 1.0 ns core clock and laid out
on Release 1.3's floorplans with the flow settings of Release 1.4 unchanged:
scan flops, clock gates, OCV and uncertainty in, four threads. Only the
period (1,000 ps in both SDCs) and the slice's port budgets (713 ps outside,
so that the slice keeps its 250 ps) changed. Synthesis took 17 s for both
levels, the slice's layout 1 min 50 s and the top's 5 min 42 s.

Synthesis
---------

::

   spp_slice   cells 12415  area 5054.693  worst slack 17.3    (1.25 ns: 12703, 5065.322)
   foglia_spp  cells 17218  area 8728.044  worst slack -60.4   (1.25 ns: 17009, 8732.490)

The top's figure is before any repair, with wires by fan-out alone: its worst
paths there are unbuffered nets of fan-out 66 in the dispatcher, which
placement buffers.

Placement, by class
-------------------

``make timing-classes`` on each placed level (ideal clocks, SS, func), and
the same script on Release 1.4's placed levels rebuilt from its commit at
1.25 ns:

::

   class                    worst ps  under 0 under -50
   psn_window                   78.4        0        0      (1.25 ns: +241.6)
   completion_readout           97.5        0        0      (+119.3)
   ingress_match               146.9        0        0      (+155.1)
   key_response                158.8        0        0      (+164.2)
   every                        74.4        0        0      (+110.1)
   ingress                     178.9        0        0      (+373.9)
   egress                        6.9        0        0      (+161.7)
   out_tready                   76.0        0        0      (+211.7)
   key_crossbar                223.3        0        0      (+310.4)
   stall                        89.2        0        0      (+253.3)
   every                         6.9        0        0      (+161.7)

No endpoint of either level was under 0 ps at placement, so the trial is
within 5% of the period at both levels without any fix. The PSN window's
worst path ran through 18 full adders at 1.25 ns and through 4 full adders
and 7 majority gates at 1.0 ns, since synthesis builds the carry for the
period it is given.

Layout and sign-off timing
--------------------------

The flow's own worst setup slack by stage (ps):

.. list-table::
   :header-rows: 1

   * - Level
     - placed
     - global route
     - final
   * - slice
     - +74.4
     - +38.2
     - +55.1
   * - top
     - +4.0
     - +22.8
     - see below

``signoff run ... --only slack,electrical,clocks`` on the trial's layouts
(own output folders):

::

   spp_slice_1000  PASS electrical 19 of 19, PASS slack 54 of 54, PASS clocks 15 of 15
     setup func SS +58.5 ps (u_update.next_psn[0] to u_update.c_returned_packets[2])
     hold func FF +10.2 ps, clock skew 25.3 ps, latency 173.3 ps
   foglia_spp_1000  FAIL electrical 18 of 19, PASS slack 54 of 54 (clocks stopped unread)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
     setup func SS +40.5 ps (in_tdata[125] to u_dispatcher.pin_beat[59])
     hold func FF +7.7 ps (u_registers.stage_data[5] to key bank 1's wd_in[5])

SLVT share (``make vt-share-final``): slice 2.3% of 15,166 cells, top 1.4%
of 22,323, spares left out.

The floorplan check reads the placed slice at 48.5% (cells 2,917 um2, banks
2,809 um2) and the flow's report gives 49.7% routed (5,866 um2).

Causes and what follows
-----------------------

The top's setup repair on the built tree removed ``rst_n``'s input buffer
(``input280`` in Release 1.4's layout), so the port drives the reset
synchronizer and one gate directly. The port buffers are now kept out of
that repair. The top also gets the slice's capacitance margin (``CAP_MARGIN``
80) for the coupling bound, as planned in *1.0 GHz timing plan*. The trial
stopped the top's clock check to lay out these two changes; the flow now
also redoes a level when its settings or hooks change by content, since the
first attempt to lay them out found every stage up to date.
