Both levels: flat timing at three corners and the clock report at two
======================================================================

Flat timing of the top with its four sector netlists now runs in every mode
of the top (func, shift, capture) at ss, tt and ff, each in a session of its
own. Both levels are extracted at tt with the kit's nominal rules, next to
max RC at ss and min RC at ff, and timed with the tt_025C_1v80 cells. The
clock report runs in every mode that a level's constraints hold (sector func
and shift, top func, shift and capture) at ss and at ff, and splits the
worst skew into its parts. Nothing in the layouts changed. Every figure
below is from ``make THREADS=4 check-flat-timing check-clock-sector
check-clock-top`` on the layouts of run record 014. The SRAMs have a typical
view only, which stands in at every corner with the 10% derate of the
constraints, so figures through an SRAM or at its clock pins are estimates.

Flat timing
-----------

Every mode and corner passes. The ring, spine and scan groups are the paths
through the sectors' link pins, and scan is timed in shift and in capture.

.. list-table:: Worst slack in ns, flat top with the sectors' parasitics
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - ring hold
     - spine hold
     - scan hold
   * - func
     - ss
     - +0.003
     - +0.471
     - +1.696
     - +1.522
     - \-
   * - func
     - tt
     - +3.367
     - +0.224
     - +0.865
     - +0.768
     - \-
   * - func
     - ff
     - +4.171
     - +0.112
     - +0.527
     - +0.469
     - \-
   * - shift
     - ss
     - +0.872
     - +0.447
     - +1.696
     - +1.522
     - +1.162
   * - shift
     - tt
     - +5.033
     - +0.212
     - +0.865
     - +0.768
     - +0.571
   * - shift
     - ff
     - +6.698
     - +0.104
     - +0.527
     - +0.469
     - +0.346
   * - capture
     - ss
     - +0.872
     - +0.447
     - +1.696
     - +1.522
     - +1.162
   * - capture
     - tt
     - +5.033
     - +0.212
     - +0.865
     - +0.768
     - +0.571
   * - capture
     - ff
     - +6.698
     - +0.104
     - +0.527
     - +0.469
     - +0.346

The func ss setup path is still the merge path of record 013, with 3 ps in
hand. Shift and capture read the same because their worst paths are the same
in both modes: the reset port's 10 ns bound at setup and a camera input at
hold::

   flat func ss: setup WNS 0.003 ns, TNS 0.000 ns, hold WNS 0.471 ns
   flat shift ss: setup WNS 0.872 ns, TNS 0.000 ns, hold WNS 0.447 ns
   PASS capture ss scan hold: worst 1.162 ns from u_sector3/u_merge.g_first[3].u_node.b_age[2]$_DFFE_PN0P_/Q to u_event_store.daq_data[44]$_DFFE_PP0P_/SCD
   PASS flat timing: capture func shift at ss tt ff

Clock report
------------

Insertion runs from the clock port (the sector's ``clk`` pin for the sector
alone) to every register and SRAM clock pin, with the 5% late derate. Skew
is measured as in record 014: the latest late arrival less the earliest
early one, less the late and early difference on the path that every sink
of the clock shares.

.. list-table:: Clock figures in ns (limits 6.0, 0.8 and 0.2)
   :header-rows: 1

   * - level, mode
     - corner
     - clock
     - late insertion, least / mean / most
     - early, least
     - skew
     - tap spread
   * - sector, func
     - ss
     - trig_clk
     - 2.244 / 2.307 / 2.414
     - 2.030
     - 0.334
     - \-
   * - sector, func
     - ff
     - trig_clk
     - 0.804 / 0.846 / 0.878
     - 0.728
     - 0.132
     - \-
   * - sector, shift
     - ss
     - scan_clk
     - 2.244 / 2.307 / 2.414
     - 2.030
     - 0.334
     - \-
   * - sector, shift
     - ff
     - scan_clk
     - 0.804 / 0.846 / 0.878
     - 0.728
     - 0.132
     - \-
   * - top, func
     - ss
     - trig_clk
     - 3.992 / 4.317 / 4.446
     - 3.612
     - 0.759
     - 0.023
   * - top, func
     - ss
     - pclk
     - 4.171 / 4.178 / 4.183
     - 3.774
     - 0.044
     - \-
   * - top, func
     - ff
     - trig_clk
     - 1.409 / 1.571 / 1.614
     - 1.275
     - 0.312
     - 0.009
   * - top, func
     - ff
     - pclk
     - 1.552 / 1.555 / 1.557
     - 1.404
     - 0.017
     - \-
   * - top, shift
     - ss
     - scan_clk
     - 4.235 / 4.560 / 4.689
     - 3.832
     - **0.833**
     - 0.023
   * - top, shift
     - ff
     - scan_clk
     - 1.494 / 1.656 / 1.698
     - 1.351
     - 0.338
     - 0.009
   * - top, capture
     - ss
     - scan_clk
     - 4.235 / 4.560 / 4.689
     - 3.832
     - **0.833**
     - 0.023
   * - top, capture
     - ff
     - scan_clk
     - 1.494 / 1.656 / 1.698
     - 1.351
     - 0.338
     - 0.009

Insertion and the taps meet their limits everywhere. Skew fails at ss in
shift, as it did at RTL freeze, and in capture, which runs on the same tree
and was not reported before::

   FAIL scan_clk skew: 0.833 ns, late 4.689 at u_sector0/g_link[3].u_fifo.g_entry[4].word[23]$_DFF_PN0_/CLK, early 3.832 at u_tag_queue1.write_pointer[5]$_DFFE_PP0P_/CLK, shared 0.024 (limit 0.8); spread of late arrivals 0.454 ns
   FAIL clock report ctu_top: capture/ss shift/ss
   PASS clock report ctu_sector: func shift at ss ff

Hold buffers take 0.46% of the sector's cell area and 0.29% of the top's
(``check-hold-sector``, ``check-hold-top``), against 8%.

Parts of the skew
-----------------

The report splits the skew at the branch point where the clock paths of its
two pins part. Above it is the OCV on their common path that the credit
leaves out. Below it are the difference of the two pins' mean arrivals (the
mean of late and early) and the OCV, which is half of late less early on
each pin's own path. The three add up to the skew. The other rows show where
the mean difference comes from.

.. list-table:: Skew of the top in ns, worst pair from a sector 0 FIFO register to u_tag_queue1.write_pointer[5]
   :header-rows: 1

   * - part
     - func ss
     - shift ss
     - shift ff
   * - skew
     - 0.759
     - 0.833
     - 0.338
   * - credit on the shared path
     - 0.076 (to htree_trunk/X)
     - 0.024 (to scan_clk_buffer7792/X)
     - 0.009
   * - common path OCV not credited (branch at htree_trunk/X)
     - 0.000
     - 0.075
     - 0.026
   * - mean arrivals below the branch point
     - 0.432
     - 0.432
     - 0.195
   * - OCV below the branch point
     - 0.326
     - 0.326
     - 0.117
   * - sector tap spread, late
     - 0.023
     - 0.023
     - 0.009
   * - spine against sector registers, means
     - -0.083
     - -0.083
     - -0.048
   * - each sector tree from its tap, late spread
     - 0.171
     - 0.171
     - 0.074
   * - spine tree from htree_spine_tap/X, late spread
     - 0.388
     - 0.388
     - 0.155
   * - port to u_trig_clock_mux.u_mux/X, late
     - 0.359 (trig_clk)
     - 0.603 (scan_clk)
     - 0.202 (scan_clk)
   * - scan_clk later than trig_clk at the root mux
     - \-
     - 0.244
     - 0.085

Capture at ss reads the same as shift. The whole difference between func and
shift is the common path. In shift the pclk root mux takes scan_clk from the
same buffer as the trig_clk root mux, so the path that every sink shares
ends at that buffer and only 0.024 ns is credited. The two worst pins still
share the root mux and the trunk, whose late and early difference of 0.099 ns
(0.075 in func) stays in the skew. The longer scan_clk path ahead of the mux
adds 0.024 ns of it.

Below the trunk the spine tree is the larger part. Its registers spread
0.388 ns late from its tap, about twice the 0.2 ns that the plan gives one
tree, and its earliest register, u_tag_queue1.write_pointer[5], is the early
pin of the worst pair in every mode. The sector trees spread 0.171 ns, inside
their share. The 0.334 ns that record 014 gave for the sector tree is the
sector's own skew, OCV included, and not its spread. The tap spread and the
spine's mean lead are inside their shares, and so is the OCV below the branch
point (0.326 against 0.4).

No layout was changed in this run. A spine tree whose earliest registers sit
0.034 ns later, or sector trees whose latest ones sit that much earlier,
would bring shift and capture under 0.8 ns. Either needs another layout. If
each pair were credited with its own common path, as the timer's
reconvergence credit does, shift would read about 0.76 ns like func. The
report keeps the measure of record 014, and the miss stays listed in
``signoff/pending``.

What was not run
----------------

The clock report was made at ss and ff, not at tt. The whole sign-off was
not run again. ``make THREADS=4 test-checks`` passes with the new test of a
level without mode constraints. Before the extraction rules waited on the
stage's DEF, make ran the sector's route stage again on this layout whenever
one run needed both ``route.odb`` and ``route.def``. Its ``route.def`` and
``route.v`` came out identical to the GDS copies of run record 014.

Later
-----

The own checks now take their parasitics from the extractor that sign-off
uses (run record 019), and the sector has a capture mode, which the clock
report picks up from its constraints. The trees were reworked in run record
018.
