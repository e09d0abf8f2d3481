trial_1000_02: the 1.0 GHz layout with the fixes of the plan
=============================================================

The layout of trial_1000_01 was made again with the fixes of *1.0 GHz timing
plan*: the top's capacitance margin (``CAP_MARGIN`` 80), its port buffers
kept out of setup repair and put back after placement where a port drove
logic directly, and setup repaired under the coupling bound in the routed
top's ECO. The slice is trial_1000_01's, unchanged. Four threads, as every
layout run.

Classes
-------

``make timing-classes`` (placed, ideal clocks) and ``make timing-classes
CLASS_STAGE=4_cts`` (built tree, repaired), SS, func:

::

   stage 3_place                          stage 4_cts
   psn_window            78.4   0   0     psn_window            47.7   0   0
   psn_writeback         74.4   0   0     psn_writeback         52.9   0   0
   completion_readout    97.5   0   0     completion_readout    58.0   0   0
   stall_input_buffer   183.9   0   0     stall_input_buffer   126.9   0   0
   park_hold_queue      213.2   0   0     park_hold_queue      155.3   0   0
   ingress_ports        146.9   0   0     ingress_ports        120.3   0   0
   key_response         158.8   0   0     key_response         128.6   0   0
   every                 74.4   0   0     every                 47.7   0   0
   ingress              142.9   0   0     ingress               10.8   0   0
   egress                15.4   0   0     egress                79.2   0   0
   out_tready            76.2   0   0     out_tready            56.1   0   0
   key_crossbar         225.8   0   0     key_crossbar          98.7   0   0
   stall                 81.5   0   0     stall                 53.3   0   0
   every                 15.4   0   0     every                 10.8   0   0

(worst slack in ps, endpoints under 0 ps, endpoints under -50 ps)

The flow's own worst setup slack, in the flow mode with both test pins free:
slice +74.4 placed, +38.2 at global route, +55.1 final; top -22.1 placed,
-30.4 at global route (``out_tdata[32]`` through the egress merge's select)
and +10.1 final. Global route had no overflow at either level, and the
router left 0 violations at both.

Port buffers and the ECO
------------------------

::

   port buffer added on rst_n
   port buffers kept: 356
   before func max: worst slack -1.16 ps        (coupling counted twice at SS)
   [INFO RSZ-0051] Resized 8 instances: 4 up, 0 up match, 0 down, 4 VT
   ECO cells: 191 new or resized
   after func max: worst slack 12.18 ps
   after func min: worst slack 13.10 ps

Before the ECO the routed top missed setup by 1.2 ps with coupling counted
twice at SS: the egress merge's select from ``u_buffer.count[1]`` of slice
buffer 0 fans out through five buffers to every data bit, and a NOR2x1 then
drives 15.3 fF into the register of ``out_tdata[32]``, with the launching
flop clocked 75 ps after the capturing one. Sizing four cells up and
swapping four to SLVT took it to +12.2 ps; the hold repair that follows
added the rest of the 191 cells. A first ECO attempt stopped on that miss
(FLW-0262), since the ECO refuses to write a top that misses timing in any
mode.

The layout of this run is the one signed off in signoff_1000_01.
