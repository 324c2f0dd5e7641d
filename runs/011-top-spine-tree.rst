Top: spine tree, pclk tree and slews
====================================

These runs settled the clock trees of the top and the last electrical misses of the partial sign-off, on
the sector's views of the second build at ``FIFO_DEPTH`` 10.

Spine tree against the sectors
------------------------------

Run 009 held the spine tap level with the sector taps, which left the spine's registers about 0.3 ns
late. The spine branch's two middle buffers are now sized so that the spine's registers land 0.05 ns
before the sectors' mean, which the flow takes from the sector taps and the insertion in the sector's
slow view (the mean of its ``min_clock_tree_path`` and ``max_clock_tree_path``).

That only works if the spine's own tree is stable, and with clkbuf_16 alone it was not. Two placements,
with one more buffer at the ``scan_clk`` pin and a rebuilt sector view between them, gave trees with a
latency from the tap of 1.72 to 1.92 ns (skew 206 ps) and of 2.70 to 2.86 ns (skew 161 ps, eight levels).
The tree builder's own lines are in the log excerpts of the tool folder.

The deeper one put the spine's registers 0.23 ns after the sectors' even with the fastest cells in the
spine branch. We tried the tree builder's other settings on that placement:

.. list-table::
   :header-rows: 1

   * - tree buffers and settings
     - levels
     - latency from the tap (ns)
     - spine registers against the sectors' (ns)
   * - clkbuf_16
     - 8
     - 2.70 to 2.86
     - +0.23
   * - clkbuf_16, 300 um between buffers
     - 12
     - 3.03 to 3.33
     - +0.54
   * - clkbuf_8 and clkbuf_16
     - 5
     - 1.91 to 2.11
     - -0.10
   * - clkbuf_4, clkbuf_8 and clkbuf_16
     - 5
     - 2.01 to 2.23
     - -0.06

The tree now uses clkbuf_4, clkbuf_8 and clkbuf_16, as the sector's does. The spine tap then comes
wherever the spine's registers need it, 0.2 ns before the sector taps in the last run, and the four
sector taps stay matched.

pclk tree
---------

The pclk tree is padded after its root mux to land 0.05 ns before the spine's registers. Sized on
placement estimates it came out 0.06 ns after them once routed, because the extracted wires read the
spine's long tree 0.09 ns faster and the delay cells 0.03 ns slower. The ECO stage now sizes those delay
cells again on the extracted wires, in func mode alone.

Slews and port buffers
----------------------

The second partial sign-off passed ``port_buffers`` with the buffer on ``scan_clk`` and found ten pins
over the SDC's 0.75 ns at ss, all of them on nets that the flow had read under the limit::

   _20880_/A2                           0.750000    0.840024   -0.090024 (VIOLATED)
   max_length11824/X                    0.750000    0.839968   -0.089968 (VIOLATED)
   u_event_store.daq_data[27]$_DFFE_PP0P_/SCD    0.750000    0.822832   -0.072832 (VIOLATED)
   u_sector0/scan_mode                  0.750000    0.790698   -0.040698 (VIOLATED)

Sign-off extracts with the kit's own rules, and read these slews at ss up to 12% over the limit that the
flow had met. The design-rule repairs at placement and in the ECO now keep 30% in hand on slew and
capacitance.

Extraction
----------

The first whole sign-off of this layout read the clock trees differently from the flow, which had
extracted with the platform's own rules. Timing the routed top on sign-off's SPEF in a session of our own
gave, in ns at ss:

.. list-table::
   :header-rows: 1

   * - extraction
     - sector taps
     - sector registers (view)
     - spine registers
     - pclk registers
   * - platform rules (flow)
     - 1.955
     - 4.112
     - 4.054
     - 4.004
   * - kit's max rules (sign-off)
     - 2.103
     - 4.250
     - 4.299
     - 4.012

The long H-tree and spine wires read about 0.25 ns slower with the kit's rules, which left the spine's
registers 0.05 ns after the sectors' and pclk's 0.29 ns before the spine's. The flow now extracts with the
kit's rules, the largest RC at ss and the smallest at ff, and the ECO stage sizes the spine branch's two
middle buffers again as well as pclk's delay cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage (last run)
     - WNS (ns)
     - hold (ns)
     - hold buffers
   * - placement
     - +1.491
     - \-
     - 0
   * - clock trees
     - +1.180
     - +0.104 (ss)
     - 0
   * - hold repair
     - +1.732
     - +0.100
     - 0.07%
   * - global route
     - +1.467
     - +0.101
     - 0.14%
   * - detailed route
     - +1.486
     - +0.062
     - 0.14%
   * - ECO
     - +1.484
     - +0.102
     - 0.16%

Hold is the worst over the three modes at ff, and TNS is 0 at every stage. Global routing ended with no
overflow (15 gcell edges over the derated capacity, with free tracks), and the detailed router and the
antenna check left no violation. The ECO added 81 buffers for slew and 7 for hold and rerouted 200
nets. Clock arrivals of the routed top at ss in func mode, from ``eco_taps.rpt``::

   pin                                      late    early     tree
   u_trig_clock_mux.u_mux/X                0.351    0.318
   u_sector0/clk                           2.068    1.871    1.717
   u_sector2/clk                           2.066    1.869    1.715
   clkbuf_1_3_0_htree_spine_tap_clk/A      1.785    1.615    1.434

   registers                               least     mean     most
   trig_clk                                4.060    4.190    4.281
   pclk                                    4.154    4.159    4.164
   sector registers, from the view                  4.220

The four sector taps match within 2 ps. The spine's registers land 0.030 ns before the sectors' and pclk's
0.031 ns before the spine's. The spine's tree spreads over 0.221 ns, 21 ps more than the plan gives one
tree. The latest register, inside a sector by its view, is at about 4.30 ns, under the 6.0 ns limit.

The figures of the sectors' registers rest on the sector's slow view, not on flat timing, and are
estimates.
