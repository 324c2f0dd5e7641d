Crosstalk repair trials on the sector
=====================================

Run record 026 found that the layout tool's crosstalk estimate at coupling
2 gives the sector -1.876 ns of setup at ss in its merge and -0.333 ns of
hold at ff on the tag queue inputs. We looked for the cause on the worst
paths and tried to close the miss on the sector's routed ECO database. The
trials are separate make targets that write ``build/ctu_sector/TRIAL.*``
beside the ECO stage, so ``make`` and ``make signoff`` build what they did
before. Every trial starts from the sector's ECO stage of run record 026
(the layouts of commit dbceca3), and figures are in ns unless marked.

Cause
-----

``make crosstalk-paths-sector`` times the two worst setup paths at ss and
hold paths at ff in func mode with and without coupling, stage by stage,
and then lists the wire, coupling and neighbours of every net whose stage
changes by 0.1 ns or more (``scripts/crosstalk_stages.tcl`` and
``scripts/crosstalk_nets.py``, which read the extracted SPEF and the DEF).
On the worst setup path five stages take 1.63 of its 2.55 ns of change::

   stage ...out_data[24]$_DFFE_PN0P_/Q  sdfrtp_2  fanout 11  1.187 -> 1.840 ns (+0.653)
   stage _16361_/Y                      inv_2     fanout 13  0.599 -> 0.824 ns (+0.225)
   stage _16825_/Y                      a221oi_1  fanout  2  1.024 -> 1.492 ns (+0.468)
   stage _16828_/Y                      nor4_1    fanout  1  0.772 -> 0.924 ns (+0.151)
   stage rebuffer2911/Y                 inv_2     fanout 12  0.293 -> 0.425 ns (+0.132)
   net u_merge.g_second[0].u_node.out_data[24]: sdfrtp_2, wire 277 um (met1 16 met2 76 met3 49 met4 137), 55.9 fF of wire, 25.5 fF coupled (46%)
   net _01934_: inv_2, wire 286 um (met1 38 met2 120 met3 39 met4 88), 55.6 fF of wire, 24.7 fF coupled (44%)
   net _02398_: a221oi_1, wire 56 um (met4 48), 12.1 fF of wire, 7.5 fF coupled (62%)
   net net2907: inv_2, wire 204 um (met1 55 met2 103 met3 46), 41.4 fF of wire, 16.4 fF coupled (40%)

These are weak drivers on long or heavily loaded nets. The register's
output and the inverter behind it each drive about 85 fF over some 280 um
with a size 2 cell, and their edges reach the next gates with 0.62 and
0.39 ns of slew. The a221oi_1 then switches slowly (0.94 ns) onto a short
met4 wire that is 62% coupled. No single neighbour dominates. The largest
is 3.0 fF of the 25.5 fF on the register's net, and among the next are
another output of the same merge registers (``a_horizon[3]``) and the
inverter's own output, which switch just after the same clock edge. The
estimate adds most where a slow edge meets a large share of coupled wire,
and these drivers give both. Across the sector,
820 nets over 200 um are driven by cells of size 1 or 2, with 39 to 42% of
their capacitance coupled (641 of size 2 at 307 um on average).

The hold miss is on the tag queue inputs. ``tq_data[4]`` reaches
``u_tags.head[4]`` through the input's delay cell (dlygate4sd3_1), which
drives a 409 um net (67.5 fF at ff, 40% coupled), and one a22o_1. The
estimate takes 0.169 ns off the delay cell and 0.358 ns off the a22o_1,
whose delay becomes -0.182 ns.

Attempts
--------

1. The ECO stage's own repair on extracted wires, run under the estimate
   with the ECO stage's margins (0.2 ns setup, 0.1 ns hold), commit
   213da80. The tool padded 3,900 ends that meet hold under coupling and
   miss only the margin, and its messages say that such a margin is paid
   twice under the estimate. The rows were 97.1% full, because decap and
   fill cells take 28% of the core, so the cells that made way for the pads
   moved. Setup with coupling hardly moved (-1.832), plain setup at ss
   fell to -1.069, and the tool saw one pin at its slew or load limit, so
   this layout is unusable.
2. The same repair with room made and a hold margin of 0.02 ns, run by
   hand before commit d712e59. Decap and fill cells (20,889) were taken out
   first. In one call every round was taken back, since each gained hold
   and lost total setup slack. Setup first, with hold skipped, ended at
   once as too far from its target to pay for new wires. With any gain
   accepted, its rounds reached -1.949 and the hold call after it -1.533
   in the tool's own view, but total setup slack fell from -684 to -1,329
   and -1,393 ns, and every round was again taken back. The layout came
   out unchanged.
3. ``make crosstalk-eco-sector`` (flow/ctu_sector/crosstalk_eco.tcl).
   The decaps are taken out, setup is repaired under the estimate at a
   price of area of 20 (the default price took the repair back as not
   worth it), then the changed nets are routed again as the ECO stage does
   and the decaps are laid again. Registers and hold buffers are kept as
   they are. Without that, the 540 upsized cells included registers,
   whose larger reset and clock pins left plain recovery at -0.860. With
   registers alone kept, the repair turned the hold buffer on the
   ``mrg_ready`` path into a delay cell, which left plain setup at -0.68 in
   the tool's view (both runs by hand). The kept trial resizes 372 cells
   (363 up) and adds none.
   A price of 30 gave -1.241 in the tool's view, and a second pass -1.145
   against -1.192, so neither was kept. Nor was a slew limit on the whole
   design after the repair, meant to sharpen the slow edges: at 0.4 and
   0.6 ns it added 3,792 and 976 buffers, read -1.379 and -1.349 with
   coupling in the tool's view, and broke plain hold at ff (-0.275 and
   -0.274).
4. ``make crosstalk-eco-sector CROSSTALK_HOLD_MARGIN=0.02`` adds hold
   repair under the estimate to attempt 3. It inserts 626 hold buffers and
   brings hold at ff to -0.094 (func) and -0.210 (capture), but plain setup
   at ss falls to -0.285 on paths from the ports into ``u_ring.ours`` and
   ``u_tags.head[6]``, where the pads sit.
5. ``make crosstalk-spacing-sector`` (flow/ctu_sector/crosstalk_spacing.tcl)
   gives the 36 nets over 100 um on the 50 worst coupled setup paths a rule
   of twice the spacing and routes them again. Their coupling fell (the
   register's net from 25.5 to 18.8 fF, 46 to 32%), but the wires grew
   (277 to 298 um) and the estimate moved the register's stage further
   (+0.683 against +0.653), since it reads each net's share of the routed
   wire and not the SPEF's couplings (run record 026).

Results
-------

Each row is the sector's part of the crosstalk check on the trial's
layout, with parasitics extracted from it as ``build/checks/spef`` is
(``make check-crosstalk-sector``, which each trial target calls). "Plain"
is the same session's timing without the estimate. Only func mode is
listed. Setup in shift and capture is met in every row, and their hold at
ff equals func's, except capture in attempts 1 (-0.203) and 4 (-0.210).
Cells are those other than decap, fill and tap cells.

.. list-table::
   :header-rows: 1

   * - layout
     - setup ss plain
     - setup ss coupled
     - hold ff plain
     - hold ff coupled
     - cells
     - cell area um2
     - router markers
   * - ECO stage (run record 026)
     - +0.229
     - -1.876
     - +0.111
     - -0.333
     - 22,959
     - 282,081
     - 0
   * - 1, repair on extracted wires
     - **-1.069**
     - -1.832
     - +0.147
     - -0.022
     - 23,456
     - 285,793
     - 0
   * - 2, with room and hold margin 0.02
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - 22,959
     - 282,081
     - 0
   * - 3, setup repair, registers kept
     - +0.195
     - **-0.839**
     - +0.111
     - -0.333
     - 22,959
     - 282,904
     - 0
   * - 4, as 3 with hold repair
     - **-0.285**
     - -1.230
     - +0.147
     - -0.094
     - 23,585
     - 286,535
     - 0
   * - 5, twice the spacing on 36 nets
     - +0.174
     - -2.096
     - +0.111
     - -0.335
     - 22,959
     - 282,081
     - 0

Attempt 3 is the only one that gains without losing plain timing. Its
layout was also given to the sign-off command (``signoff run`` with the
sector's configuration pointed at ``build/ctu_sector/crosstalk_eco.def``,
``--only slack,electrical``), which passed with setup +0.195 ns, hold
+0.111 ns and recovery +0.231 ns against +0.229, +0.111 and +0.230 ns of
the release run, and slew and capacitance unchanged (worst 1.274 ns and
4.70 fF at ss). Of the 20,889 decap and fill cells taken out, 20,779
went back, and the decaps cover 114,871 um2 against 115,566 um2. The
router ended with no markers and no antenna faults, and the placement
check passed.

In attempt 3 the worst coupled path moved to
``u_merge.g_second[1].u_node.out_data[17]`` to ``u_merge.u_third.out_valid``
(+0.924 without, -0.839 with coupling). Its largest stages are again weak
cells on long nets: an inv_2 driving 393 um (250 um of it on met4, fanout
8) adds 0.331 ns, and an o22ai_1 on 89 um adds 0.257 ns. The repair sized
up only, at the most it took to be worth it, and did not buffer these
nets.

The flat top with attempt 3's sector netlist and parasitics (the flat
sessions of ``scripts/crosstalk_timing.tcl``, in
``build/ctu_sector/crosstalk_trials/flat``) reads func setup at ss +0.639
plain and -0.625 coupled, against +0.494 and -1.488. Capture setup at ss
reads -0.156 against -0.147 (the recovery path from ``trig_rst_n``), and
hold at ff stays -0.144 (func) and -0.151 (capture and shift).

Run times on four threads: attempt 1 took 89 s, attempts 3 and 5 about
9 s each for the layout and 40 s for their extraction and check sessions,
and the sign-off timing run 95 s.

Bringing it into the release flow
---------------------------------

Attempt 3 halves the sector's coupled setup miss and keeps every plain
figure met, but it closes neither side. To bring it in:

* Setup needs buffering of the long nets behind weak drivers, which the
  repair would not pay for at any price tried. A later stage could split
  nets over about 200 um that are driven by size 1 or 2 cells (820 in the
  sector), or place with the estimate on, so that the merge's long wires
  get strong drivers before routing.
* Hold at ff is not closed without costing plain setup on the same input
  paths, so the input delays of ``tq_data`` and ``ring_in_*`` would have to
  leave room for both, or the pads would have to move next to their
  registers. The estimate's negative gate delays make these figures
  pessimistic (run record 026).
* The repaired sector changes the top's views: LEF (no pin moves), Liberty
  at each corner, netlist and SPEF. The abstract, the top's views, the
  top's ECO stage, the flat timing, the budgets and the sign-off of both
  levels would all have to run again, and the top's own hold miss
  (-0.084 ns alone) and its input paths would need the same work. The
  whole sign-off command was not run on any trial, and neither were DRC,
  LVS, IR drop or equivalence.

Not checked
-----------

* Attempt 2 ran with edits of the tool hook that were replaced before they
  were committed. Its figures are those of the tool's own log.
* The variants of attempt 3 with registers free, with a price of 30, with
  a second pass and with a slew limit were run by hand once and were not
  checked with the sign-off extraction, except the first (-0.860 plain).
* Metal fill and GDS of the trial layouts were not made.
