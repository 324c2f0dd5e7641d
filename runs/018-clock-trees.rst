Clock trees: the skew split into its parts, and the trees fixed part by part
============================================================================

At RTL freeze the own clock report read 0.833 ns of skew in shift and
capture against the 0.8 ns limit, and 0.759 ns in func (run records 014
and 017). We split the worst figure into the parts of the plan's skew
split, fixed the parts that were over their share at their cause, and
rebuilt both levels. Every figure below is from ``make -k -j4 checks`` with
the clock report at ss (``build/checks/clock/ctu_top_shift_ss.rpt``),
before on the layouts of run record 014 and after on the layouts of this
record's last build (run 018, commit dc5c60f), which run record 020 signs
off. The after figures use the parasitics of sign-off's extractor (run
record 019). The SRAMs have a typical view only, so their clock pins'
figures are estimates.

The parts
---------

.. list-table:: Worst skew in shift at ss, ns
   :header-rows: 1
   :widths: 46 18 18 18

   * - part
     - plan's share
     - before
     - after
   * - sector taps, late spread
     - 0.1
     - 0.023
     - 0.010
   * - spine registers against sector registers, means
     - 0.1
     - -0.083
     - -0.056
   * - spread inside a sector tree, late, from its tap
     - 0.2
     - 0.171
     - 0.142
   * - spread inside the spine tree, late, from its tap
     - 0.2
     - **0.388**
     - 0.185
   * - ``scan_clk`` later than ``trig_clk`` at the root mux
     - (in the 0.5 ns to the mux)
     - 0.244
     - 0.237
   * - OCV below the two pins' branch point
     - 0.4
     - 0.326
     - 0.331
   * - OCV on the shared root path that the report does not credit in shift
     - \-
     - 0.075
     - 0.075
   * - skew, shift and capture
     - 0.8
     - **0.833**
     - 0.635
   * - skew, func
     - 0.8
     - 0.759
     - 0.560

The spine tree was the one part far over its share. Its early registers
sat beside the tag queues, on the tree's long runs, and its late ones in
the window and the ring master in the centre. The sector tree was inside
its share but drifted with its mixed buffer types, and the spine was aimed
0.05 ns ahead of the sectors for hold that the hops did not need.

Fixes
-----

* Sector tree: clkbuf_16 alone at every level, so that a change of slew or
  load at the ``clk`` pin moves every branch alike, and a skew bound of
  0.05 ns, so that the tree builder spends no skew on the data paths. At
  the clock stage its registers then spread 0.27 ns with derates, against
  0.35 ns with clkbuf_8 and clkbuf_16 at 0.15 ns (trials on the same
  placement).
* Spine aim: flat timing at ff of run record 014 kept at least 0.35 ns of
  hold on every hop from a sector into the spine with the spine 0.09 ns
  ahead, so ``spine_lead`` is now 0 and the spine is aimed at the sectors'
  mean. After this build the hops from sectors into the spine keep
  +0.409 ns of hold at ff in flat timing (spine group, func).
* Spine tree: built with the same skew bound. The placement estimates read
  its long runs slower than the extracted wires, so the spread grew from
  0.14 ns at the clock stage to 0.36 ns routed. The top's ECO stage now
  times the filled layout on sign-off's extraction and sizes again, from
  the tap down, every spine buffer whose sinks arrive on average more than
  0.06 ns before the aim, delay cells included, while the slew at its loads
  stays under 0.5 ns (0.2 ns at a leaf's registers). Sizing every buffer
  towards the aim, late ones too, was tried first: the changed loads moved
  the buffers' other branches and widened the spread to 0.46 ns.
* H-tree: where the spine tree comes out later than the sectors even with
  its branch at full speed (0.22 ns on one build), the clock stage gives
  the H-tree's two bars and two legs one cell each, the same on the west
  and the east, so that the four taps stay matched and the tap buffers keep
  the slew that the sectors' constraints assume. Sizing them again in the
  ECO overshot, because the sectors' views read their insertion about
  0.1 ns below flat timing, so the ECO leaves them.

The path ahead of the root mux in shift (0.237 ns) and the uncredited OCV
on the shared root path (0.075 ns) were left as they are. The report counts
one shared path for the whole clock, up to the ``scan_clk`` port buffer,
because the ``pclk`` tree runs on ``scan_clk`` too in shift. Both are
inside the margin that the other parts now leave.

After
-----

.. list-table:: Own clock report of the last build, ns
   :header-rows: 1

   * - level, mode
     - skew at ss
     - skew at ff
     - insertion at ss, most
   * - sector, func, shift and capture
     - 0.362
     - 0.142
     - 2.511
   * - top, func (``trig_clk``)
     - 0.560
     - 0.231
     - 4.393
   * - top, func (``pclk``)
     - 0.044
     - 0.019
     - 4.287
   * - top, shift and capture (``scan_clk``)
     - 0.635
     - 0.258
     - 4.630

The sector taps lie within 0.010 ns of each other in every mode, and the
hold buffers take 0.43% of the sector's cell area and 0.18% of the top's.

Not run: the clock report at tt. The clock trees vary from one synthesis to
the next (the sector's tree came out at 58 to 136 ps of skew at the clock
stage on four netlists of the same RTL), which is why the H-tree's sizing
at the clock stage is kept as a fallback.
