Sector: output drive and scan pins for the top
==============================================

Two faults of the sector showed up at the top. Sector 3 is placed in R180, so its north edge lies along
the core's bottom edge, and its ``scan_out`` pins, which sat in the middle of each chain's column, landed
about 400 um out from the spine. The outputs had the default port buffer, which repair sized for the
15 fF of the budget, while the top routes some of them up to about 1.5 mm. The top measured slews of up to 1.37 ns at
the sector's ``scan_out`` pins, against its own limit of 0.75 ns.

We made three changes:

- ``scan_in[3:0]`` and ``scan_out[3:0]`` now follow the ring pins at the spine end of the short edges, in
  at the south and out at the north at the same x, 20 to 37 um from the east edge
  (``flow/ctu_sector/floorplan.tcl``). The floorplan check now holds the ring and scan pins within 50 um
  of that edge.
- Every output port gets a buf_16 at its pin, placed right after global placement and kept from
  resizing with dont_touch (``flow/ctu_sector/place.tcl`` and ``setup.tcl``).
- The spine, ring and scan outputs are timed against 0.3 pF, about 1.5 mm of met3, in place of 15 fF
  (``constraints/ctu_sector_common.sdc``). The camera outputs stay at 15 fF, because the top's port buffer
  is 20 um away.

Runs 006 and 007 had buf_8 at the outputs. The timing model of run 007 gives a rise slew of 0.73 ns at 0.3
pF at ss, which leaves almost nothing against the top's limit once the wire is added. With buf_16 the
routed sector drives 0.47 ns rising and 0.26 ns falling into 0.3 pF at ss (``scan_out``,
``ring_out_valid`` and ``mrg_valid`` alike), on extracted wires. A run with buf_12 closed as well (routed
WNS +0.076 ns) but would give about 0.53 ns, so we kept buf_16.

.. list-table::
   :header-rows: 1

   * - figure
     - run 007 (buf_8)
     - run 008 (buf_16)
   * - output rise slew at 0.3 pF, ss
     - 0.73 ns
     - 0.47 ns
   * - cell area
     - 277,280 um²
     - 283,647 um²
   * - utilization with taps
     - 68.0%
     - 69.6%
   * - clock tree at ss
     - 1.94 to 2.01 ns, 68 ps
     - 2.04 to 2.18 ns, 139 ps
   * - sign-off latency, skew
     - 2.11 ns, 103 ps
     - 2.22 ns, 169 ps
   * - setup at ss
     - +0.163 ns
     - +0.059 ns
   * - hold at ff
     - +0.029 ns
     - +0.032 ns
   * - hold buffers
     - 0.27%
     - 0.45%

Setup lost 0.1 ns through the tree rather than the buffers. The larger buffers moved the placement, and
the tree on it came out 0.17 ns later with twice the skew, still within the 2.3 ns and 0.2 ns of the
plan. The worst path is now the ring input::

   setup/func/ss_100C_1v60   +0.059 ns   ring_in_valid -> u_ring.ours

Its input delay counts from a gated FIFO register that the tree reaches at 2.33 ns with the late derate,
and the capturing register is reached at 2.09 ns with the early one. The path also carries two hold delay
cells (1.19 and 1.16 ns at ss), because the same input must meet hold at ff with -0.4 ns of minimum input
delay. It meets setup, so we left it.

Flow figures of this run:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - utilization
     - time (s)
   * - synthesis
     - \-
     - \-
     - \-
     - 52.1%
     - 15.6
   * - floorplan
     - \-
     - \-
     - \-
     - \-
     - 0.4
   * - placement
     - +0.936
     - 0
     - \-
     - 65.0%
     - 7.7
   * - clock tree
     - +0.003
     - 0
     - +0.100
     - 67.5%
     - 10.8
   * - routing
     - +0.067
     - 0
     - +0.110
     - 67.9%
     - 25.1
   * - GDS
     - \-
     - \-
     - \-
     - \-
     - 10.7
   * - abstract, three corners
     - \-
     - \-
     - \-
     - \-
     - 14.2

Global routing had no overflow, the router left no marker, and ``check_antennas`` found nothing after
the repair at global routing. The floorplan check, both modes' constraint check and the equivalence of the
placed netlist with its chains against the RTL passed.

Sign-off
--------

The whole sign-off run on this database took 19 minutes on four cores. Timing, the layout checks, DRC,
LVS, equivalence, crossings, the bench on the RTL and the netlists, power (15.56 mW) and IR drop (0.15 mV)
passed. Four checks failed::

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   FAIL  rtl          fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
   FAIL  coverage     fail lines: 89.266 % (at least 90), 316 of 354 covered
                      fail branches: 84.091 % (at least 90), 148 of 176 covered
   FAIL  mutants      fail all: 56.667 % (at least 85), 17 of 30 caught
                      fail control: 50 % (at least 70), 10 of 20 caught

The first two are settings of the design file and the sign-off configuration (record 006). Coverage and
mutants belong to the bench. The lines left uncovered are mostly the age ticks of the merge nodes, the
counter saturation and some register writes of the ring node. Among the surviving mutants are an
``idle_count`` and a ``type_error`` register that are never reset, and a tag link's enable stuck at 1.
None of these has a fix in the layout.

The sector is not signed off. Not checked here: flat timing of the four placed contexts at the top, the
top's own reading of these views, and whether the -0.4 ns of hold delay on the spine inputs covers the
worst of those contexts.
