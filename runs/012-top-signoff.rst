Top: whole sign-off
===================

The layout of record 011, rebuilt on the RTL of the working tree at the time (the APB bridge with its
reset change), went through a whole sign-off with the SRAM pins listed under ``[[timing.macro_pin]]``. It
took 28 minutes on 6 cores. Every timing and layout check passed, the DRC deck included::

   PASS  slack        66 of 66 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       18 of 18 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL ctu_top (not signed off): 22 passed; failed: design, bench, coverage, gatesim, structure,
       crossings, lvs, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - flow (ECO stage)
     - sign-off
   * - setup slack at ss (ns)
     - +0.966
     - +1.244
   * - hold slack at ff, worst mode (ns)
     - +0.103
     - +0.087
   * - clock latency, longest (ns)
     - \-
     - 4.294
   * - clock skew (ns)
     - \-
     - 0.363
   * - port skew (ns)
     - \-
     - 0.148
   * - clock slew at tt (ps)
     - \-
     - 113.9
   * - static IR drop (%)
     - \-
     - 0.049
   * - router violations
     - 0
     - 0
   * - cell area (um²)
     - 196,505
     - 196,560

Sign-off read hold 16 ps worse than the flow at ff, where the flow's repair keeps 0.1 ns in hand. The
flow's figures for this build, stage by stage (hold at ff, worst mode):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - hold (ns)
     - hold buffers
   * - placement
     - +1.837
     - \-
     - 0
   * - clock trees
     - +1.528
     - +0.105 (ss)
     - 0
   * - hold repair
     - +1.524
     - +0.100
     - 0.03%
   * - global route
     - +1.149
     - +0.100
     - 0.20%
   * - detailed route
     - +0.970
     - +0.100
     - 0.20%
   * - ECO
     - +0.966
     - +0.103
     - 0.23%

The worst setup path runs through the top merge, 43 cells from ``u_top_merge.g_level1[1].u_node`` to the
root node. Clock arrivals at ss in func mode, from ``eco_taps.rpt``::

   u_trig_clock_mux.u_mux/X                0.345    0.312
   u_sector0/clk                           2.107    1.906    1.762
   u_sector3/clk                           2.099    1.899    1.754
   clkbuf_1_1_0_htree_spine_tap_clk/A      1.677    1.517    1.332

   registers                               least     mean     most
   trig_clk                                4.012    4.203    4.307
   pclk                                    4.161    4.165    4.172
   sector registers, from the view                  4.255

The spine's registers land 0.052 ns before the sectors' and pclk's 0.038 ns before the spine's, but the
spine branch is now on its fastest cells, 0.42 ns ahead of the sector taps, and the spine's tree spreads
over 0.295 ns.

None of the failing checks points at the layout:

- ``design``: the design file lists no ``ctu_sector`` among its macros.
- ``structure``: ``apb_paddr[0]`` and ``apb_paddr[1]`` are read by nothing and not listed under
  ``[[allow]]``.
- ``crossings``: the resets and the APB handshake have no ``[[crossing]]`` entries (123 in func, 2,332 in
  capture).
- ``bench``, ``coverage`` and ``gatesim``: the ``tags`` test fails on the RTL and the netlist alike
  (DAQ record 66288 at cycle 157984 not expected).
- ``lvs`` and ``levels``: no run of the sector's own has passed DRC and LVS on this sector GDS.
- ``record``: no ``--record`` row in ``runs/signoff.csv``.

The sign-off read a copy of the final DEF and GDS and of the sector's views and GDS, taken before the run,
because other builds in the same tree rewrote ``build/ctu_top/final`` during an earlier run.
