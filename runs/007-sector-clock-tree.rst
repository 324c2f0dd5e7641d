Sector: clock tree without clkbuf_4
===================================

At ``FIFO_DEPTH`` 10 the tree builder, offered clkbuf_4, clkbuf_8 and clkbuf_16, built seven levels with
mostly small leaf buffers driving 12 to 17 registers each. The insertion came to 2.26 to 2.33 ns at ss,
against the sector's share of 2.3 ns in the plan. We took clkbuf_4 out of the tree's buffer list
(``flow/ctu_sector/clock.tcl``). On the same placement the tree then had five levels and came in 0.3 ns
earlier with the same skew. The tree builder's own summaries are in ``tools/log_excerpts.rst``.

.. list-table::
   :header-rows: 1

   * - tree buffers
     - levels
     - buffers
     - insertion at ss (ns)
     - skew (ps)
     - sign-off latency (ns)
     - setup / hold (ns)
   * - clkbuf_4, 8, 16 (run 006)
     - 7
     - 386
     - 2.26 to 2.33
     - 70
     - 2.40
     - +0.126 / +0.014
   * - clkbuf_8, 16 (run 007)
     - 5
     - 379
     - 1.94 to 2.01
     - 68
     - 2.11
     - +0.163 / +0.029

Sign-off's latency includes the 5% late derate. The clock-pin slew at the typical corner stayed at 117 to
119 ps against its limit of 150 ps. The flow now also stops before detailed routing when setup misses by
more than 0.1 ns after global routing, since that is about as much as the repair on extracted wires has
recovered here.
