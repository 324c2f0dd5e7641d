Sector: hold margin of the repair
=================================

With a hold margin of 0.05 ns in the flow's repair, sign-off failed hold at ff on an input from the top's
tag queue::

   hold/func/ff_n40C_1v95   -0.033 ns   tq_data[19] -> u_tags.head[19]

The flow repairs hold in one session with both corners loaded, and there the path met its margin.
Sign-off extracts afresh and times each corner in a session of its own, with the port delays counted from
a register near the mean clock arrival at that corner. When the capturing register is clocked later than
that reference register, the -0.4 ns minimum input delay leaves less hold than the flow assumed. In the
later runs at ``FIFO_DEPTH`` 10 sign-off read the worst of these inputs 0.08 to 0.09 ns worse than the
flow did.

We raised the hold margin to 0.1 ns at the clock tree, at global routing and on the extracted routes
(``flow/ctu_sector/clock.tcl`` and ``route.tcl``).

.. list-table::
   :header-rows: 1

   * - hold margin
     - hold at ff (ns)
     - hold buffers
   * - 0.05 ns
     - -0.033 (tq_data[19])
     - \-
   * - 0.1 ns (run 005)
     - +0.036
     - 0.49% of cell area

Run 005 is the routed sector at ``FIFO_DEPTH`` 8 that the top first used. Sign-off timing passed there
with setup +0.077 ns at ss and hold +0.036 ns at ff in both modes. The tree reached the registers in
1.94 to 1.99 ns with 56 ps of skew. The DRC and LVS decks and the bench were not run on it.
