Slice partition ports
=====================

``spp_slice`` is hardened once and placed four times. Every data, valid,
credit and status signal below is registered on both sides of the boundary,
so a signal sent in cycle s is seen by the logic on the far side in cycle
s+2. The clock and the static test pins are not registered. Flow control on the three streams
uses credits: the sender starts with four after reset, spends one per
transfer, and gets one back for each one-cycle credit pulse. All names are
from the slice's side.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     - south
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - south
     - Synchronous core reset, active low, from the top's reset synchronizer
   * - ``in_data``
     - 128
     - in
     - west
     - Event beat, kinds 0x1 to 0x4 only, layout as at the top's ingress
   * - ``in_valid``
     - 1
     - in
     - west
     - Beat valid; sent only against a credit
   * - ``in_credit``
     - 1
     - out
     - west
     - One input-buffer entry freed
   * - ``out_data``
     - 128
     - out
     - east
     - Result record, layout as at the top's egress
   * - ``out_valid``
     - 1
     - out
     - east
     - Record valid; sent only against a credit
   * - ``out_credit``
     - 1
     - in
     - east
     - One entry of the top's egress buffer freed
   * - ``key_req_valid``
     - 1
     - out
     - south
     - Key lookup request; sent only against a credit
   * - ``key_req_index``
     - 10
     - out
     - south
     - Key-table index, memory key [9:0]
   * - ``key_req_slot``
     - 3
     - out
     - south
     - Completion-buffer slot of the event
   * - ``key_req_credit``
     - 1
     - in
     - south
     - One entry of this slice's request FIFO at the spine freed
   * - ``key_rsp_valid``
     - 1
     - in
     - south
     - Lookup result
   * - ``key_rsp_slot``
     - 3
     - in
     - south
     - Slot that the request carried
   * - ``key_rsp_entry``
     - 128
     - in
     - south
     - Key-table entry as read
   * - ``key_quiet``
     - 1
     - out
     - south
     - No event in the slice still waits for a key result (see below)
   * - ``init_done``
     - 1
     - out
     - south
     - The clearing sweep after reset has finished
   * - ``ts_stamp``
     - 48
     - in
     - south
     - ``ts_now[47:0]`` while ``ts_valid`` is high, else zero
   * - ``scan_en``
     - 1
     - in
     - south
     - Scan shift enable
   * - ``test_mode``
     - 1
     - in
     - south
     - Test mode
   * - ``scan_in``
     - 8
     - in
     - south
     - Scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - south
     - Scan chain outputs (tied low in the RTL, driven by the chains after
       scan insertion)

``key_quiet`` is low from the cycle in which an event enters the slice's input
register until that event has either left the pipeline without a lookup or
received its key result. The top commits a key-table write only when, for
every slice, its dispatch FIFO is empty, its ingress credit count is back at
four and ``key_quiet`` is high. Because ``key_quiet`` falls one cycle after an
event arrives and the credit for that event returns at the earliest three
cycles after it was sent, an event is always covered by one or the other.

Key requests are served in request order for each slice, so results return in
that order. A key result can come at any latency after its request. The slice
checks that ``key_rsp_slot`` equals the slot of its oldest outstanding
request. A mismatch is a design fault, and an assertion in the slice's
completion buffer stops the simulation on it.
