Design review
=============

The review of the architecture plan worked concrete cases through it against
the requirements, recomputed its budgets, and reported the faults below with
their failing cases. A second review of the plan found three more (S1 to S3).
Every fix is now part of the specification (*Foglia-SPP specification*,
*Foglia-SPP interface* and *Slice partition ports*). The last column names
the testbench run (``+test=NAME``), the flow check or the run record that
covers the case, or says that it is still open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two-entry skid buffers at a boundary that is registered on both sides
       see ready two cycles late. With FIFO 0 holding six events of distinct
       pairs, the fifth reaches a full skid entry and is lost. With the safe
       rule (ready only when empty) a slice falls to 3 events in 8 cycles.
       The merge inputs behave the same after an egress pause.
     - high
     - Credit flow control on ingress, egress and key request, with
       four-entry receive buffers sized for the round trip.
     - Runs ``backlog`` (a backlog on one slice, and an egress pause with two
       backlogged slices) and ``workload`` (one slice at 500 events per 1,000
       cycles).
   * - R2
     - Slices 0, 1 and 2 request bank 0 in one cycle. Slice 2's request is
       held for two cycles while a stale ready lets it send the next one,
       which lands on the occupied spine entry. The record never completes
       and the port hangs. Per-bank queues would instead return results out
       of order into the wrong records.
     - high
     - Key-request credit reserved at acceptance, a four-entry FIFO per
       slice at the spine served head first, and the completion slot carried
       with the request and checked on return.
     - Run ``key_order`` (every lookup on one bank, key writes among
       lookups), with the slice's slot assertion.
   * - R3
     - The first half of key 37 is staged and ``rst_n`` falls while the
       second half waits at the pins. After the sweep the second half is
       committed against a cleared staging register, and key 37 becomes valid
       with base 0.
     - high
     - Each half carries its half number and key index. The staging register
       has a valid bit that the first half sets and the commit and a reset
       clear. An orphan second half is dropped and reported in an ``ERROR``
       record.
     - Run ``core_reset`` (reset between the halves of key 37, second half
       in the first cycle that ``in_tready`` is high).
   * - R4
     - Event E with key 5 enters in cycle 0, an invalidation of key 5 follows
       in cycles 1 and 2 and commits in cycle 4, and E's lookup reads the
       bank in cycle 11. A valid packet gets a key fault. About 18 earlier
       events per slice are exposed.
     - medium
     - Commit barrier. Dispatch stops after the second half and the write
       commits only when every slice is quiet (extended by S1).
     - Run ``key_order`` (an invalidation right behind users of the key,
       with parked events). The reference model keeps stream order.
   * - R5
     - Reserving every third M6 track leaves 0.080 um between reserved wires
       for a slice strap, 3.6 times the resistance of the 0.288 um strap and
       one M7-M6 cut instead of four.
     - high
     - The reserved third is a contiguous band in each M6 strap period (28 of
       84 tracks in each 5.376 um period), and the straps keep full width.
     - Floorplan check in CI (``make slice-check``, 16 bands and 448 of
       1,341 tracks, 33.4%, in slice_route_09). The slice's sign-off IR and
       routing checks pass (slice_signoff_02, 0.230% drop against 0.6%).
   * - R6
     - The die leaves 1 um beside the outer slices' ingress and egress pins,
       where about 130 wires must run along 43.5 um of edge and only about 62
       tracks fit.
     - medium
     - Plain side channels of 6 um on the west and east. The die is now
       302.928 x 270.54 um on the slice outline of slice_route_09.
     - Global and detailed route of the top on the current die without
       overflow or violations (top_clock_06). No check measures the channel
       widths on the placed top, which the floorplan script keeps under
       12 um by construction.
   * - R7
     - Egress registers matched to the slice's insertion delay (about
       530 ps) use up the 625 ps egress budget when timed from the clock pin.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers,
       so the latency cancels. The specification says so, and the port
       registers stay balanced with the rest of the tree.
     - The slice's port skew is 15 ps (slice_signoff_03) and the top's 9 ps,
       with the slack and clocks checks passing in func and capture
       (top_signoff_02).
   * - R8
     - The stated timestamp age of about 25 ns is wrong. A four-phase
       handshake with two-stage synchronizers takes up to about 42 to 55 ns.
     - low
     - The bound is derived in *Foglia-SPP interface*, section "Timestamp".
       Counting the sample's own age and the cycle each side takes to answer,
       it is 72.6 ns.
     - Every run checks each record's timestamp against the bound, and run
       ``timer`` checks ``TIMESTAMP`` reads.
   * - S1
     - After an egress stall the four slices accept together and each issues
       two requests for keys in bank 0. By about R+5 every slice has issued
       its requests, so the barrier of R4 lets the write commit. The write
       takes the bank ahead of lookups, and the requests still queued at the
       crossbar read the new entry.
     - medium
     - The commit waits until every lookup of earlier events has returned.
       Each slice reports this on ``key_quiet``, and the top also waits for
       its spine FIFOs and bank pipeline to be empty.
     - Run ``key_order``, in its bank-overload case: every slice's requests
       for bank 0 fill the spine FIFOs, and a write to key 16 follows while
       they are still queued. The earlier egress-stall case of the same run
       does not bring the failure back, because after the stall the slices
       accept only as fast as the merge frees their slots (faults_01).
   * - S2
     - QPNs 0x000010 and 0x000410 map to the same slice and row with no lock
       or check between them. The second reads the old context and its
       write-back erases the first one's update, or a stray header advances
       the other pair.
     - high
     - Locks and parked events are matched on QPN[9:2]. The context stores
       QPN[23:10] from ``QP_CONFIG``, and a mismatch gives ``QPN_MISMATCH``
       with no update.
     - Run ``qpn_fault`` (QPNs that differ above bit 9).
   * - S3
     - A key fault is known only at A+8, after the write-back. An in-order
       header right behind it gets a normal record, and the host can send a
       cumulative ACK that covers the refused operation.
     - high
     - A fault mark per row at the completion buffer output. A
       ``KEY_FAULT`` record sets it, later records of the pair leave as
       ``FLUSHED``, and ``QP_CONFIG`` clears it.
     - Run ``qpn_fault`` (each kind of key fault followed by events of the
       pair).

The review also checked the following and found them to hold:

* the lock timing (acceptance at A, write-back at A+5, next read of the pair
  at A+6),
* per-pair order through the hold queue,
* the five-cycle lookup loop without conflict,
* the in-flight match and stall through the clock-gate enable (about 0.35 ns
  of logic in about 1.07 ns),
* buses flying over a slice without repeaters (about 85 ps over 175 um on
  M6),
* the timestamp crossing under a reset of either domain,
* the test-mode plan (scan enable as the gates' test enable, reset bypass,
  chains within one clock domain),
* the cell estimates (about 4,700 flops a slice).

The flop estimate held (4,908 registers at ``HOLD_DEPTH`` 8 in synth_01),
but the slice's cell count came to less than half of 26,000.

The top's 1.8% IR-drop share was not checked, because the kit gives M8 and
M9 no resistance. The sign-off IR check has since measured 0.908% on VDD and
1.120% on VSS at the top (ir_01, estimates).

Later changes
-------------

These changes to the plan came after the reviews, from the runs and models
named. Each is part of the specification now.

.. list-table::
   :header-rows: 1
   :widths: 25 35 35

   * - Change
     - Cause
     - Covered by
   * - ``HOLD_DEPTH`` is 12, the deepest allowed.
     - The slice synthesized to under half its estimate of 26,000 cells, and
       12 comes nearest it (synth_01).
     - Run ``collisions`` (40 back-to-back beats of one pair overrun any
       depth up to 12), and slice_signoff_02.
   * - The slice core is 137.376 x 85.86 um, sized for 53% after routing.
     - The first core, sized on the first placement, reached 62.3% after
       routing (slice_route_08, slice_route_09).
     - ``make slice-check`` (46.6% to 48.6% placed) and slice_signoff_02
       (53.0%).
   * - The key banks' channels are 30 um, and the bank cluster is 156.9 um
       wide.
     - Global routing overflowed over the key banks with 20 um channels
       (top_grt_04).
     - top_route_05 on the earlier die and top_clock_06 on the current
       one (no overflow, no violations).
   * - The top's clock tree balances the slice branches on arrivals midway
       between early and late, aiming 8 ps early on placement estimates and
       resizing the branches' front stages before adding delay. Each key
       bank has a trunk-sized buffer.
     - Slice flops 36 to 39 ps behind the top's after extraction
       (top_route_05), and 21 ps behind with a top flop skew of 31.7 ps on
       the current die (top_clock_06).
     - ``make top-clock-report`` (slice flops within 30 ps of the top's,
       top flop skew at most 30 ps), -6.2 to -3.8 ps and 27.2 ps at SS in
       top_clock_06.
   * - ACKs and NAKs return the credits of the packets they close.
     - The transport model deadlocked a requester whose packets were lost
       after a grant (*Protocol models*).
     - ``make model``, and run ``psn_window`` (the models' directed tests).
   * - Locks and parked events are matched on the row, QPN[9:2].
     - The pipeline model found a lost update between two QPNs of one row
       (*Protocol models*), the same fault as S2.
     - ``make model``, and run ``qpn_fault``.

Review of the Release 1.2 change
--------------------------------

The atomic-length rule of Release 1.2 (*Foglia-SPP interface*, section
"Key check") was reviewed the same way before the ECO was made, with the
specification and the ECO plan (*Release 1.2 change: length of an atomic*)
only. The review worked slot selection, slot reuse, the source of the stored
length, the fault mark, the record fields, the events that do no lookup and
the timing of the new term through the plan without finding a fault there.
It reported the five below, and the plan was changed before the ECO ran.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The key fault cannot be found by random simulation. With uniform
       vectors the key check passes with a chance of about 2^-31, so
       ``!key_pass`` is 1 in all 512 vectors, like any net that is nearly
       always 1 (the 24-bit domain mismatch). The buffer after the fault
       gate has the same function too, so "exactly one net" is never met,
       and a looser rule could put the new gate on the domain mismatch.
     - high
     - The slots' check bits and domains are drawn equal to the returned
       entry's but for a few flipped bits, so that the check passes in 21
       of 512 vectors, and of the matching nets only the one ahead of the
       buffer is taken.
     - ``make eco-nets`` (one net for each function) and ``make
       eco-nets-bad`` (a netlist without the fault gate is refused);
       equivalence of the routed ECO netlist with the patched RTL.
   * - E2
     - The planned ``AOI211`` gives the right function only with inverted
       opcode bits. Wired to true bits it computes ``opcode == 0 &&
       length != 8``, so a 1,024-byte send is refused and an atomic of
       length 16 passes.
     - medium
     - The finder asks for the true opcode bits alone, and the cells are
       chosen for them: ``OR4`` on the length bits and the inverted bit 3,
       then an ``OA211`` with both opcode bits.
     - Equivalence of the routed ECO netlist with the patched RTL
       (``make eco-equiv`` and the sign-off command's equiv and rtl
       checks); run ``atomic_length``.
   * - E3
     - The specification and the bench did not state the rule. An atomic of
       length 16 against a valid 4,096-byte entry would be expected as
       ``ACCEPTED`` by the specification and the reference model, and the
       ECO gives ``KEY_FAULT``.
     - high
     - The rule is in *Foglia-SPP interface* ("Key check"), and the patch
       in ``eco/`` changes the reference model and adds the bench run
       ``atomic_length``.
     - Run ``atomic_length`` on the ECO configuration, which fails on
       Release 1.1's RTL (runs/eco_01).
   * - E4
     - Nothing checked the edited netlist. A wrong net from the finder would
       only show if the bench happened to reach it.
     - medium
     - Each level has an ECO configuration with the same limits and a
       ``[frozen]`` table, and the equivalence tool proves the routed ECO
       netlist equal to the patched RTL.
     - ``make eco-equiv``; the sign-off runs of the ECO configurations.
   * - E5
     - A user cannot tell a refused atomic from a bad key, and the
       specification did not say that an atomic of length 8 still fails
       against an entry shorter than 8.
     - low
     - The specification says that the record is the same ``KEY_FAULT``
       with no code of its own, that the firmware decides how the
       requester is told, and gives both examples.
     - *Foglia-SPP interface*, "Key check".

Review of the Release 1.3 spare-cell plan
-----------------------------------------

The spare-cell plan of Release 1.3 (*Spare cells*) was reviewed with the
specification and the plan only, before the flows were changed. The
reviewer ran two small cases of its own outside the project: the router on
a six-cell netlist, and the sign-off command's structure, equiv and rtl
checks on a one-register design with spares added. It found the tie count,
the structure and equivalence of tied spares, the reset X-check, the
placement steps' handling of FIXED cells and the reach of a slice fix under
the M6 bands to hold, and reported the nine faults below. The plan was
changed before the first build of the release.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The released spares and tie nets are dont_touch, so step 2 of the
       metal-only procedure stops (ODB-0372 on disconnecting from a
       dont_touch net, ODB-0370 on a dont_touch instance). The router's
       global connection also skips a dont_touch cell, so spares made
       dont_touch before their supplies are joined float.
     - high
     - Cells are created, placed and fixed, their supplies joined, their
       inputs tied and only then set dont_touch. The procedure clears
       dont_touch on the chosen spares first and sets it again after. The
       check looks at each spare's supplies.
     - ``make spare-cells`` (supplies); a rehearsal of the procedure on the
       released slice is not run (open).
   * - P2
     - A spare flop's output may legally drive a buffer: the port buffer at
       a chain's end, or a hold buffer that shift-mode repair puts before
       the next scan input. The rule "only the next scan input" then fails
       on a correct layout.
     - high
     - The check follows the flow's buffers from a spare flop's output to
       exactly one scan input or scan output and refuses any other load.
     - ``make spare-cells`` on both final layouts.
   * - P3
     - The cluster table summed to 21 cells, not 22, and the count was set
       against estimates of the placed cells; nothing failed below 2%.
     - high
     - A BUFx4 makes 22. The slice grid went from 15 clusters to 20 and the
       top's from 27 to 30, and the check fails below 2% with its
       denominator stated.
     - ``make spare-cells`` (share), ``make spare-cells-bad`` (a layout cut
       below 2% is refused).
   * - P4
     - After a fix, the spares it used are no longer tied, so the check
       would fail on every fixed layout.
     - medium
     - The check takes the list of used spares, checks that they kept cell
       and place, and judges the rest.
     - ``--used`` of the check; no fix has been made yet.
   * - P5
     - Grid targets on the slice's banks or the top's key banks, moved
       aside, could leave a logic cell more than 25 um from a cluster, or
       land in a bank's pin channel; the 25 um was not defined.
     - medium
     - Targets move to the nearest free rows outside macros, halos and a
       5 um strip in front of each bank's pins (a whole channel cannot stay
       empty within 25 um); the distance is to the farthest cell of a
       complete cluster, and the check runs on the placed slice in CI.
     - ``make spare-cells`` (largest distance on both levels) and
       ``make spare-cells-placed`` in CI.
   * - P6
     - A stronger driver made by paralleling two spare inverters is a net
       with two drivers, which the structure check refuses.
     - medium
     - The sentence is gone and each cluster holds a BUFx4.
     - *Spare cells*, content table.
   * - P7
     - Nothing kept a slice fix's wires out of the reserved M6 bands, and
       the slice's sign-off does not know them.
     - medium
     - The procedure routes fix nets on M2 to M5 and runs the band test on
       the result; the top is signed off again on the new slice views.
     - *Spare cells*, "A metal-only change" (procedure only).
   * - P8
     - The top's timer domain has a chain of its own and no spare flop, so
       a fix there could not be metal-only.
     - low
     - Two spare flops on ``tmr_clk`` in the cluster nearest the timer
       registers, stitched into the timer chain.
     - ``make spare-cells`` (the clock of each spare flop).
   * - P9
     - The check accepted any tie cell (a design tie, or one with more than
       eight loads), and did not look at FIXED status, a spare flop's clock
       or its scan enable.
     - low
     - The check asks for a spare tie of the same cluster with at most
       eight loads, all spare inputs, FIXED status, the clock tree and the
       scan enable.
     - ``make spare-cells-bad`` (design tie or overloaded tie, a spare left
       PLACED).

Review of the Release 1.4 metal-only change
-------------------------------------------

The plan of Release 1.4's metal-only change (*Release 1.4 change: a
metal-only fix of the register unit*) was reviewed with the specification
and the plan only, after the first route of the change and before its
sign-off. The reviewer read the built data of that route and ran small
read-only scripts of its own over the DEFs and netlists. It worked the
specification's cases (a first half over an empty, an equal-index and an
other-index staging register, second halves that hit, miss and find an
empty register, reads of ``ID`` and ``ERRORS``, a first half during core
reset) through one cycle of both netlists and found the changed netlist
right in each. It found that exactly the eleven planned nets differ, that no
held net or cell moved, that no route crosses a key bank and that the other
spares on the cut tie nets stay tied, and it reported the eight faults
below.

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - An M4 wire of ``eco_read_bit0`` ran 24 nm from the scratch register's
       gated clock trunk (``clknet_0__09251_``, rule ``CTS_NDR_0`` with
       48 nm spacing on M4) for 1.27 um. The scratch session's special
       wires carry no rule, and the comparison read only the violation
       report, while the router had warned (DRT-9801).
     - high
     - Held clock shapes are widened by the rule's extra spacing in the
       scratch session, and the comparison fails when the change adds a
       place of metal inside a rule's spacing. The change was routed again.
     - ``make metal-final`` (0 places released and changed);
       ``make metal-bad`` (a route without the widening is refused).
   * - M2
     - The top's Release 1.4 configuration still named Release 1.3's layout
       and synthesis and had no ``[frozen]`` table, and the plan left
       ``ports``, ``pins``, ``outline`` and ``clock_tree`` out of it.
     - medium
     - ``[files]`` name the ``rev1`` layout and the patched RTL's synthesis,
       and ``[frozen]`` keeps ``base_layers``, ``ports``, ``pins``,
       ``pin_order``, ``outline`` and ``clock_tree`` with the held layers.
     - The sign-off command's ``frozen``, ``equiv`` and ``rtl`` checks on
       ``signoff/foglia_spp_eco.toml``.
   * - M3
     - The changed database is read from DEF, which carries no dont_touch,
       so the spares, ties, tie nets and the clock trunk lost theirs, and a
       later fix or repair could resize or remove them.
     - medium
     - The released database's 1,034 dont_touch settings are written out
       before the edits and set again on the changed one.
     - ``make metal-final`` (the final database against the list).
   * - M4
     - The comparison of the changed netlist with the new synthesis, the
       branch for an expected group that does not change, and the rule
       comparison on anything but an open had never been seen to fail.
     - medium
     - Spoilers for each: a netlist with a spare on an inverted input, a
       cone list with a group that does not change, and the route without
       widened clock shapes.
     - ``make metal-bad``.
   * - M5
     - No sequence of the specification had been run on the changed
       netlist; the cone comparison covers one cycle in functional mode,
       and its vectors never reach ``ERRORS`` bits 12 to 31.
     - medium
     - The sign-off command's ``gatesim`` runs every bench run, the new
       directed run among them, on the changed layout's netlist, and
       ``equiv`` proves the whole counter.
     - The whole sign-off run of the top's Release 1.4 configuration. A
       gate-level run of the new cases on Release 1.3's netlist, to see
       them fail there, was not made; they fail on Release 1.3's RTL
       (``make eco-cases-on-release-1-3``).
   * - M6
     - The timing report of the new paths covers func mode, setup at SS and
       hold at FF only.
     - low
     - The sign-off command times every mode at every corner on the
       changed top; the report is kept as a quick look.
     - The whole sign-off run of the top's Release 1.4 configuration.
   * - M7
     - The scratch route's violations were not mentioned, and would hide
       one of a new wire.
     - low
     - The plan explains them, and the comparison fails on any that
       involves a routed net.
     - ``make metal-final``.
   * - M8
     - Figures of the plan were off: 10 points where the run gives 9, four
       groups shown of six, the clusters' centres, "16 um" for one of the
       two cut cells, and a run without a record.
     - low
     - Corrected, and the run is recorded as metal_01.
     - The plan.

Review of the Release 1.5 plan
------------------------------

The plan of the 1.0 GHz grade was read against the requirements, the
grade's limits, the locked bench and model, and Release 1.4's records before
any work started. Its five findings were fixed in the plan.

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The merge would have failed the lock check: the lock holds the
       grade's two limits files, which no step copied (2 of 9 locked files
       missing).
     - medium
     - The merge commit copies every locked file, merges Release 1.4's
       three patches and takes the metal-only machinery off the main line.
     - ``signoff lock`` (LOCK PASS, 9 of 9 files) and CI on the merge
       commit (CI PASS, 620 s).
   * - G2
     - The testbench cannot show "cycle for cycle": it checks latency only
       where the path is free, so a record sent a cycle later behind a busy
       slice passes.
     - high
     - Every RTL change for speed must be proved equal to Release 1.4's
       merged RTL by the equivalence checker, or is not taken, or is listed
       as a difference between the grades. No RTL change was needed
       (*1.0 GHz timing plan*), so the grade's RTL is Release 1.4's.
     - ``make equiv-placed`` in CI, and the sign-off command's ``equiv``
       and ``rtl`` checks in the whole runs of both levels.
   * - G3
     - The timestamp's age is 69.6 ns at 1.0 ns against 72.6 ns at 1.25 ns,
       and the locked bench holds the 800 MHz constants, so an age up to
       4 ns past the grade's bound passes.
     - medium
     - The bound is given for each grade, and an own simulation of the
       crossing checks it at 1.0 ns.
     - ``make timestamp-age`` and ``make timestamp-age-bad`` in CI.
   * - G4
     - The floorplan check's window (47.1 to 49.1%) left about 47 um2 for
       speed fixes, so CI would fail on the first placement that added
       repair.
     - medium
     - The window is derived again from the outline (47.1 to 51.7%) in the
       grade's first commit.
     - ``make slice-check`` in CI.
   * - G5
     - ``ID``'s low byte was defined as the count of metal-only revisions,
       yet the new die must read 01 like the 800 MHz part.
     - medium
     - The byte is the revision of the block's function; the grade is told
       apart by the NIC's device identification.
     - *Foglia-SPP interface* and *Integration notes*; the ``registers``
       bench run at 1.0 ns in CI.

The plan of fixes (*1.0 GHz timing plan*) was reviewed after the trial with
the specification and the plan only. The reviewer worked the cases below
through it by arithmetic on the plan's own figures and Release 1.4's
records, and found the timestamp and ``ID`` text, the port budgets, the
outline and die, the IR scaling, the SLVT share and the equivalence
argument to hold.

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``out_tready`` into the egress merge was measured with ideal clocks,
       while the merge's clock gate gets its clock 162 ps early: 76.0 - 162
       = -86 ps expected once the tree is built.
     - high
     - Every class is also measured on the built tree. There the class
       keeps +56.1 ps with the gate's early clock counted, so no change to
       the gate or its enable is made.
     - ``make timing-classes CLASS_STAGE=4_cts`` (trial_1000_02); the
       sign-off command's gating and setup checks; ``make coupling``.
   * - H2
     - Setup repair acts only below 0 ps, so removing ``rst_n``'s buffer
       showed a negative path from ``rst_n`` that no class recorded; keeping
       the buffer could make that path worse.
     - high
     - The path is the test-mode reset under its one-period bound, timed in
       the flow mode with ``test_mode`` free. Sign-off times it in capture
       mode, where ``rst_n`` to ``out_tvalid`` keeps +125 ps with the
       buffer removed; the buffer is kept, as the electrical check requires.
     - The sign-off command's ``slack`` (capture mode) and ``electrical``
       checks of the top.
   * - H3
     - The match-and-stall row measured the port path into the slice's
       credit buffer, not the one-cycle loop to the input buffer and the
       accept flops.
     - medium
     - The loop is measured at its ends: the input buffer's and the hold
       queue's registers.
     - ``make timing-classes`` (``stall_input_buffer``,
       ``park_hold_queue``).
   * - H4
     - Egress was +6.9 ps placed with ideal clocks, and the top's port skew
       of about 9 ps would take it below 0.
     - medium
     - Measured on the built tree (+79.2 ps) and after routing.
     - ``make timing-classes CLASS_STAGE=4_cts``; the sign-off command's
       output setup check.
   * - H5
     - Keeping every port buffer out of setup repair also stops the repair
       from sizing them on the tightest port classes.
     - medium
     - Kept, since every port class is positive on the tree (ingress
       +10.8 ps the least) and the electrical check needs the buffers. A
       narrower guard (removal only) is the fix if a port class goes
       negative.
     - ``make timing-classes CLASS_STAGE=4_cts``; sign-off ``slack``.
   * - H6
     - The PSN class was taken to the slots' ``psn_q`` from anywhere, and
       its 1.25 ns figure (+241.6 ps placed) did not match the records'
       +115.3 ps; the top had no row for its worst path.
     - medium
     - The class runs from ``c_expected_psn`` to ``psn_q``, the write-back
       and worst-of-all rows are added at both levels, and the built tree
       is reported, where the chain reads +113.8 ps at 1.25 ns.
     - ``make timing-classes`` at both stages.
   * - H7
     - The window's growth factor (2.4%) was not derived from named runs,
       and the check's comment still gave 11%.
     - medium
     - The factor is taken from Release 1.4's rebuilt slice (2.3%) and the
       trial (2.4%), and the comment gives both.
     - ``make slice-check`` in CI; routed utilization in the run records.
   * - H8
     - The timestamp simulation failed only with two added synchronizer
       stages: one stage gives an age of 69.0 ns against 69.6 ns.
     - medium
     - Each handshake is also held to the interface's 8T + 8t (59.2 ns at
       1.0 ns), which one added stage breaks (64.0 ns). A stage added only
       on the core's side still passes every stated bound (56.2 ns age),
       which is listed as a weakness.
     - ``make timestamp-age-bad`` (one stage) in CI.
   * - H9
     - The SLVT shares named no run and did not say that spares are left
       out.
     - low
     - The plan names the run and the count.
     - ``make vt-share-final``.
   * - H10
     - The specification's floorplan section gave 46.6 to 48.6%, neither
       grade's window.
     - low
     - Both windows are stated there once.
     - Reading against ``scripts/check_floorplan.tcl``.
   * - H11
     - The grade's targets lacked "every own check of Release 1.4".
     - low
     - A row in the targets, and the own checks listed with their targets,
       modes and corners.
     - ``make signoff`` and CI.
   * - H12
     - The plan quoted a command of the synthesis tool.
     - low
     - Rephrased.
     - A search of the files outside ``tools/``.
