signoff_1000_02: whole runs of the 1.0 GHz grade with the ECO's setup margin
=============================================================================

The routed top's ECO now repairs setup under the coupling bound with a
margin of 40 ps and may size the port buffers (signoff_1000_01 gives the
cause). The layouts were built anew from the committed files, on a new
machine with an empty build folder, at four threads::

   make synth slice-abstract top-final top-eco

which took 238 s. The slice's DEF is the one that signoff_1000_01 signed
off; only the top changed.

Runs
----

The top's whole run came first, alone, with ``--record``. It failed
``levels``, since no run of the slice's own had judged the slice's GDS in
this build folder, and it recorded a power of 31.95 mW: without the slice's
own run, the top's power holds only the top's cells and the SRAMs, and not
the four slices. That record was not kept. The slice's whole run and the
top's again followed, one after the other, both with ``--record``, and then
every own check::

   signoff run signoff/spp_slice_1000.toml --record      484 s
   signoff run signoff/foglia_spp_1000.toml --record     915 s
   make own-checks                                       247 s, exit 0

::

   SIGNOFF PASS spp_slice_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS foglia_spp_1000: 30 passed; not applicable: frozen, antenna, rebuilt, record

The slice's run wrote the same rows to ``runs/signoff.csv`` as
signoff_1000_01. The top's rows changed in setup slack (+19.9 to +32.6
ps), cell area (4,536.6 to 4,533.8 um2), wire length (498,136 to 497,913
um) and power (121.101 to 121.102 mW); these rows are the ones that the
release run's ``record`` check compares with.

Coupling
--------

``make coupling`` (part of the own checks) now passes at every level. The
worst setup and hold slacks with coupling counted twice at SS and not at
FF:

::

   level  mode     corner check   extracted    coupled   change      split  worst path with coupling
   slice  func     slow  setup        58.3       24.8    -33.4        3.9  u_completion.out_data[80]$_DFF_P_/QN -> out_data[80]
   slice  func     fast  hold         10.2        7.3     -2.9       -4.3  key_rsp_entry[46] -> key_rsp_base_q[46]$_DFF_P_/D
   top    func     slow  setup        32.2       18.5    -13.6       -9.1  out_tready -> u_egress_merge.g_slice[1].u_buffer.count[1]$_DFF_P_/D
   top    func     fast  hold         11.0        1.4     -9.7      -13.1  u_key_table.pending_high[11]$_DFF_P_/QN -> u_key_table.u_key_bank_1.u_ram/wd_in[75]
   flat   func     slow  setup        33.3       14.4    -18.9      -23.2  scan_in[23] -> u_slice_2/u_completion.g_slot[0].address_q[32]$_DFF_P_/SI
   flat   func     fast  hold         10.2        1.4     -8.9      -13.1  u_key_table.pending_high[11]$_DFF_P_/QN -> u_key_table.u_key_bank_1.u_ram/wd_in[75]

``scan_in[2]``, which missed by 19.6 ps at the top in signoff_1000_01, is no
longer among the worst: the ECO sized its port buffer and the repair
buffers behind it. The worst top path with coupling is now the egress
port ``out_tready`` into the merge's credit count, +18.5 ps. Hold with
coupling is +1.4 ps at the top and flat, on an SRAM's write-data pin, where
coupling is not counted at FF (factor 0) and the change comes from the
extraction's split alone; it is positive, and small.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Flat
   * - Setup at SS
     - +58.5 ps
     - +32.6 ps
     - +33.3 ps (``out_tready`` to the merge's credit count)
   * - Hold at FF
     - +10.2 ps
     - +11.0 ps
     - +10.2 ps
   * - Clock skew at the flops, own report at SS
     - 25.4 ps
     - 26.9 ps (``clk``, 8,073 flops), the slices' flops within 3.5 ps of
       the top's mean
     -
   * - Power
     - 22.29 mW
     - 121.10 mW (with the four slices)
     -
   * - Hold cells (``make hold-cells``)
     - 1,422, 94.9 um2
     - 824, 58.1 um2
     -
   * - SLVT share, spares left out
     - 2.3% of 15,166
     - 1.0% of 23,883
     -
   * - IR drop at 1.25 times peak, levels added
     - 0.438% (VDD)
     - 2.160% (VSS at ``u_slice_1``, top 1.745% with the slice's 0.415%)
     -
   * - Spare cells
     - 440, 2.51% of 17,511, 18.6 um
     - 662, 2.26% of 29,232, 22.5 um
     -
   * - Scan shift (10 ns), setup at SS, sign-off's shift mode
     - +5.78 ns (``scan_in[7]`` into the first slot's address)
     - +4.82 ns (``tmr_ts[41]``, with half the timer period)
     - +4.82 ns (own flat timing)

Scan shift through all 8 and 37 chains, the reset X-check, flat timing in
every mode at SS and FF, the latencies (lock 6, lookup 5, conflicted lookup
6, match 1), the hold cells against Release 1.1's limits, the SLVT share,
the over-block nets, the IR maps and the spare cells passed. The top's
sign-off DRC draw (174 of its 868 windows) passed, with 264,963 markers in
13 rules that stock blocks break too, which the command does not judge.
