Sector: FIFO_DEPTH 10
=====================

The link FIFOs went from 8 to 10 entries. Synthesis grew by 544 registers (two entries of 32 bits and
their select bits on each of the eight links) and hardly any logic:

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - cells
     - registers
     - cell area (um²)
   * - 8
     - 18,979
     - 4,608
     - 201,996
   * - 10
     - 19,610
     - 5,152
     - 217,631

The floorplan derives the outline from that area at 52% and 1:2. The die is 465.06 x 930.12 um, with a
core of 455.86 x 916.64 um at (4.60, 5.44), which the synthesized cells fill to 52.1%. At depth 8 it was
448.04 x 896.08 um. In the same run the scan pins moved next to the ring pins at the spine end of the short
edges, and every output got a buf_8 at its pin (record 008).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - utilization
   * - global placement
     - -0.608
     - -27.00
     - \-
     - 63.7%
   * - placement
     - +0.942
     - 0
     - \-
     - 63.9%
   * - clock tree
     - -0.012
     - -0.01
     - +0.100
     - 66.0%
   * - routing
     - +0.115
     - 0
     - +0.101
     - 66.3%
   * - sign-off (ss, ff)
     - +0.126
     - 0
     - +0.014
     - 68.0% with taps

The worst hold at ff was ``tq_data[25] -> u_tags.head[25]``, the same family as in record 004. Timing,
routing, antennas, grid, IR drop, DRC and LVS passed. Two things stood out.

The clock tree reached the registers in 2.26 to 2.33 ns at ss, seven levels deep, and sign-off gave a
latency of 2.40 ns with the late derate. That is over the sector's 2.3 ns share of the insertion budget.
At depth 8 the same settings had built six levels and 1.94 to 1.99 ns. Record 007 has the fix.

Two logic checks failed, and neither is fixed in the layout::

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   FAIL  rtl          fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously

``scan_mode`` reaches no register in the sector, because the reset bypass sits in the top after the last
register of the reset path. The port stays for the interface, so it needs an ``[[allow]]`` entry with that
reason in the sector's sign-off configuration. The sector's flip-flops reset asynchronously from
``rst_n``, which the top synchronizes, so the design file must give ``"sync": false``. Both stay open until
those files change.
