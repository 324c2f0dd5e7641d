Top: placement and H-tree
=========================

The first layout of the top ran from the floorplan to the clock trees on the sector's views at
``FIFO_DEPTH`` 8 (448.04 x 896.08 um), at ss with scan flops, 5% OCV and 0.4 ns of setup uncertainty. The
die came out at 2,466.52 x 1,874.08 um. Setup held at every step:

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cells
     - cell area (um²)
   * - global placement
     - +0.447
     - 0
     - \-
     - 18,129
     - 185,044
   * - setup repair and legal placement
     - +1.805
     - 0
     - \-
     - 17,968
     - 184,750
   * - H-tree, spine and pclk trees
     - +1.174
     - 0
     - +0.080
     - 18,288
     - 192,666

Hold was not repaired in this run, and the +0.080 ns is at ss only. The worst setup path after the tree
ran from the main reset register to ``u_sector2/rst_n``, 16 cells long.

The H-tree matched its five taps within 13 ps, 1.70 to 1.71 ns after the root mux::

   u_trig_clock_mux.u_mux/X             0.354
   u_sector0/clk                        2.057
   u_sector3/clk                        2.054
   clkbuf_1_1_0_htree_spine_tap_clk/A   2.067

   registers    least    mean     most
   trig_clk     4.245    4.315    4.420
   pclk         4.366    4.368    4.370

The spine's tree took 2.17 to 2.38 ns from its tap, against 1.82 to 1.90 ns inside a sector by its slow
view. With the taps level, the spine's registers were clocked about 0.3 ns after the sectors' (4.315 ns
against 4.01 ns), where the plan wants them equal or up to 0.1 ns earlier. That turns the hops from the
sectors into the spine into hold risks. The next runs size the spine branch against the sectors' register
arrival instead of their taps (record 011).

Not run: hold repair, routing, the fast corner and sign-off.
