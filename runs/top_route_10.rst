top_route_10: the top rebuilt on the slice of slice_route_10
=============================================================

The slice's new tree changed its views (its Liberty now carries 175.3 ps of
clock insertion delay at SS), so the top was built again from its floorplan
on those views, with the same settings as top_route_05 and the hold ECO of
top_eco_07. Global routing ended with one track over on one gcell edge and
detailed routing with no violations. The design area is 59,608 um2 (74% of
the core outside the slices' and banks' halos, as the flow counts it).

The top's own clock report (``make top-clock-report``, routed, SS) passes::

   clk at slow: 8013 flops, insertion delay min 359.1 mean 367.8 max 384.4 ps, skew 25.3 ps (limit 30)
   tmr_clk at slow: 69 flops, insertion delay min 101.5 mean 102.0 max 103.7 ps, skew 2.2 ps (limit 30)
     u_slice_0: pin 189.6 ps, slice insertion delay 175.3 ps, flops 364.9 ps, -2.9 ps from the top flop mean (limit 30)
     u_slice_3: pin 187.0 ps, slice insertion delay 175.2 ps, flops 362.2 ps, -5.7 ps from the top flop mean (limit 30)

Flat timing across the hierarchy (``make flat-timing``, with the sign-off
extractions of slice_signoff_04 and of a top sign-off run on this layout)
passed in every mode: worst setup +103.2 ps at SS inside a slice, worst hold
+10.2 ps at FF inside a slice, +14.2 ps across the boundary.

The hold ECO was then changed to judge hold with the coupling bound
(coupling_02), and that ECO's database is the one signed off. The top's
sign-off run on the first ECO was stopped. Its gate-level runs from random
starts had tripped the slice's slot check of key results in the first
cycles, before the reset synchronizer had acted, and the ECO was about to
change. The check is now armed only after four cycles of reset.
