signoff_1000_01: first whole sign-off runs of the 1.0 GHz grade
================================================================

``make signoff SIGNOFF_FLAGS=--record`` on the working build, with the
layouts of trial_1000_02. The first attempt stopped before any check, on a
configuration path: the sign-off configurations had been named by variables
that the flow settings already used (fixed in the Makefile). The second
stopped at the slice's faults, power and IR checks, because every bench run
now carries ``+period_ns=1.0`` and the sign-off command names the runs
``test=NAME,period_ns=1.0``; the faults' expected runs and the power
workload were renamed, and every fault had failed a run (mostly the one it
was written for). The third ran whole:

::

   SIGNOFF PASS spp_slice_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS foglia_spp_1000: 30 passed; not applicable: frozen, antenna, rebuilt, record

Every own check passed but ``coupling``:

::

   top    func     slow  setup        19.7      -19.6    -39.3      -35.5  scan_in[2] -> u_slice_0/scan_in[2] FAIL
   flat   func     slow  setup        19.9      -32.5    -52.4      -68.3  scan_in[2] -> u_slice_0/u_hold_queue.g_entry[0].entry_q[7]$_DFF_P_/SI FAIL
   top func slow setup: 557 nets, 534 timed
         77.5    -19.6   -97.1  net3973
     1 nets with negative slack with coupling FAIL

The top's scan input ``scan_in[2]`` runs from its pin at the south edge
through four repair buffers (a BUFx2 into 27.9 fF at 185 ps of slew first)
to ``u_slice_0``'s scan pin, and its long parallel wires lose 97 ps when
coupling counts twice. The routed top's ECO, which repairs setup under the
same bound, saw the path at +16.8 ps in the flow's own extraction, above
its margin of 10 ps, and left it. The margin is now 40 ps, which covers
that difference, and the port buffers may be sized in the ECO
(signoff_1000_02).

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at SS
     - +58.5 ps
     - +19.9 ps (``in_tdata[126]`` to ``u_dispatcher.pin_beat[63]``)
   * - Hold at FF
     - +10.2 ps
     - +11.0 ps
   * - Clock skew at the flops, own report at SS
     - 25.4 ps
     - 26.9 ps
   * - Power
     - 22.29 mW
     - 121.10 mW
   * - Placed cells (sign-off count)
     - 15,746
     - 24,814
   * - Hold cells (``make hold-cells``)
     - 1,422, 94.9 um2
     - 824, 57.2 um2
   * - SLVT share, spares left out
     - 2.3% of 15,166
     - 0.9% of 23,942
   * - IR drop at 1.25 times peak, levels added
     - 0.438% (VDD)
     - 2.160% (VSS at ``u_slice_1``, with the slice's 0.415%)

Scan shift through all 8 and 37 chains, the reset X-check, flat timing in
every mode at SS and FF, the latencies (lock 6, lookup 5, conflicted lookup
6, match 1), the hold cells against Release 1.1's limits, the SLVT share,
the over-block nets, the IR maps and the spare cells (slice 440, 2.51% of
17,511, 18.6 um; top 662, 2.26% of 29,291, 22.5 um) passed.
