Release 1.5: third release run
==============================

The second release run of release 1.5 (run record 039) left one own check
open: the changed top's clock report read 0.813 ns of skew in func and
0.891 ns in the test modes at ss, against 0.8 ns. This record covers the
analysis of that skew, the hold-off ECOs that were tried against it, and
the third release run of release 1.5. The RTL, the sector, the top and
every figure of theirs are those of run record 039; only the hold-off ECO
changed.

Where the skew comes from
-------------------------

Read on the release run's layouts of run 039 with sign-off's extraction at
ss, in shift (scan_clk through the root mux):

- The spine's tree splits below ``clkbuf_0_htree_spine_tap_clk`` into a
  north half (``clkbuf_1_0_0``: ring master and event builder, 829 sinks)
  and a south half (``clkbuf_1_1_0``: window, top merge, queues, 1,840
  sinks). On the top the north half's late arrivals span 4.691 to 4.927 ns
  and the south half's 4.558 to 4.762 ns, with early arrivals from 4.124 ns
  in the south; the sectors' registers arrive early from 4.244 ns and the
  pclk tree's from 4.199 ns. The top's own skew, 0.780 ns, is the north
  half's latest against the south half's earliest.
- On the changed top the north half's latest register came 0.148 ns later
  (4.927 to 5.075 ns, ``u_ring_master.ring_out_data[5]``), the south half's
  earliest 0.037 ns later (4.124 to 4.161 ns). Stage by stage, the north
  path's extra delay sits in the buffers that drive the long north nets:
  ``clknet_1_0_0`` (0.117 to 0.130 pF), ``clknet_4_3__f`` (0.158 to 0.174
  pF), ``clknet_leaf_3`` (0.194 to 0.215 pF, 1,187 um of wire) and the
  trunk (0.184 to 0.208 pF), all on their released wires, which the ECO's
  new wires run beside.
- Any cure that makes the south half later meets the sector registers'
  early arrivals at about 4.25 ns, and the sectors' taps cannot move, since
  the camera outputs of sectors 2 and 3 read 6.436 ns against 6.5 ns. The
  north half's latest registers therefore have to come earlier too.

Each candidate was first timed on run 039's extraction, with the cell
swapped in the timing session (``replace_cell``), against the sinks' late
and early arrivals (skew here less a fixed 0.023 ns credit, as in shift):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - cells swapped on run 039's changed top
     - skew in shift at ss
   * - none
     - 0.891 ns
   * - ``clkbuf_3_2_0`` clkbuf_4 to clkbuf_8 (above the ring master)
     - 0.859 ns; clkbuf_16 the same
   * - ``clkbuf_6_0_0``, ``clkbuf_3_3_0``, ``clkbuf_2_0_0``, ``clkbuf_3_1_0``,
       ``clkbuf_6_1__f`` to clkbuf_16, alone
     - 0.887 to 0.898 ns
   * - ``clkbuf_3_2_0`` to clkbuf_8 and ``clkbuf_1_1_0`` clkbuf_16 to clkbuf_8,
       clkbuf_4 or clkbuf_2
     - 0.806, 0.799 and 0.905 ns
   * - the same with clkbuf_4, and the pclk tree's last delay cell
       ``pclk_pad29240`` clkdlybuf4s50_2 to clkdlybuf4s50_1
     - 0.765 ns; hold at ff +0.092 to +0.108 ns in shift, setup at ss -0.006 ns

Only downsizing keeps a cell in its place. ``clkbuf_3_2_0`` has 1.38 um
free beside it, where clkbuf_8 needs 2.30 um more.

Development ECOs
----------------

Each ECO ran on four threads on the top of run 039 (the development build,
whose sector and top DEFs equal the release run's), and was judged by the
changed top's own clock report at ss in shift and func; E1 also by the
clock report at every corner, flat timing, the crosstalk estimate, the port
budgets, the hold-buffer share and sign-off, and E5 by the whole ``make
checks-holdoff`` and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - ECO
     - change
     - result
   * - E1
     - ``clkbuf_3_2_0`` to clkbuf_8, ``clkbuf_1_1_0`` to clkbuf_4, the
       pclk delay cell to clkdlybuf4s50_1; their nets routed again
     - the larger ``clkbuf_3_2_0`` went to the row above, and the router
       took the released net below it, ``clknet_leaf_3``, round a detour
       (1,187 to 1,385 um, 0.250 pF): skew 0.879 ns in the test modes;
       sign-off failed its goals for cells resized and moved (0 then) and
       its ``levels`` item (the development build's older sector report), and
       the layout's crosstalk estimate at ff missed hold by 0.001 ns. The
       routed rounds first counted the sized clock cells as cells of the
       change, so a released path through their halves kept them going;
       they now leave them out
   * - E2
     - ``clkbuf_1_1_0`` and the pclk delay cell alone
     - 0.798 ns in the test modes and 0.719 ns in func; the north half's
       latest registers 5.071 ns
   * - E3
     - E2, with a copy of ``clkbuf_1_0_0`` beside it driving
       ``clkbuf_2_1_0``
     - both nets routed again, ``clknet_1_0_0`` from 691 to 1,020 um and
       the copy's net 735 um: 0.876 ns
   * - E4
     - E2, with a copy of ``clkbuf_leaf_3`` beside it driving
       ``clkbuf_6_1__f``
     - the copy's net 1,127 um, and a new register became the earliest
       sink (4.155 ns): 0.929 ns
   * - E5
     - E2, with ``clkbuf_leaf_33`` and ``clkbuf_leaf_37`` clkbuf_4 to
       clkbuf_8 into the free sites on their right; every sized cell
       locked in its place
     - 0.765 ns in the test modes and 0.688 ns in func; the latest
       register is now ``u_ring_master.g_subarray[3].mask_word[12]``
       behind its clock gate (5.034 ns), the earliest a sector register
       (4.246 ns); kept

Timed on E2's extraction before E5 was built, the two leaves gave 0.779
ns; each further cell that fits its place (``clkbuf_3_3_0`` to clkbuf_16,
``clkbuf_leaf_219`` to clkbuf_8, ``clkbuf_6_0_0`` to clkbuf_16) left the
mask gates' registers the latest at the same time, so none was added.

The ECO of E5 now changes four released cells of the clock trees: it sizes
them, in their places. The ``[frozen]`` table lists them among its
exceptions with that reason, and the goal for cells resized is 4 (the
Ashikaga-CTU plan, section Camera hold-off ECO, written before the release
run). No released cell moves.

Release run
-----------

The run started at 07:40 from a clean clone of commit 48a13fc with an
empty ``build/`` (a link to a new folder) and ran ``make signoff
SIGNOFF_FLAGS=--record`` on four threads. The sector's, the top's and the
changed top's DEFs came out byte for byte as in the development build (the
sector's and the top's also as in run 039), which made the ``[frozen]``
list. ``make signoff`` ended with exit 0 after 122 minutes: the three
sign-off runs passed, every own check passed on both tops, and all 57 bad
inputs were refused. ``runs/signoff.csv`` was renewed by ``--record``; only
the changed top's rows moved. ``signoff run --release`` ran on all three
configurations while the own checks ran. ``make handoff`` followed and
ended with exit 0 after 14 minutes: it wrote the released top's set and the
changed top's set (850 MB in ``build/handoff/``). ``make pictures`` then
drew the changed top's picture again (2,140 cells highlighted).

Sign-off
--------

``make signoff``::

   SIGNOFF PASS ctu_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ctu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS ctu_top_holdoff: 31 passed; not applicable: rebuilt, faults, record

``signoff run --release`` on each configuration::

   SIGNOFF PASS ctu_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ctu_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ctu_top_holdoff: 32 passed; not applicable: rebuilt, faults

The own clock report of the changed top at ss::

   PASS trig_clk skew: 0.688 ns, late 4.805 at u_ring_master.g_subarray[3].mask_word[12]$_DFF_PP0_/CLK,
        early 4.038 at u_sector2/u_ring.g_count[0].error_word[9]$_DFFE_PN0P_/CLK, shared 0.079 (limit 0.8)
   PASS scan_clk skew: 0.765 ns, late 5.034 at u_ring_master.g_subarray[3].mask_word[12]$_DFF_PP0_/CLK,
        early 4.246 at u_sector2/u_ring.g_count[0].error_word[9]$_DFFE_PN0P_/CLK, shared 0.023 (limit 0.8)
   PASS taps: sector taps u_sector0 2.484, u_sector1 2.483, u_sector2 2.456, u_sector3 2.456
        within 0.029 ns (limit 0.2)

Figures
-------

The sector and the top are those of run record 039, whose figures they
repeat exactly; only the changed top's are given, against run 039.

.. list-table::
   :header-rows: 1

   * - figure of the changed top
     - run 039
     - run 040
   * - power, own logic and clock (goal 16.61 mW) and whole (goal 126.8 mW)
     - 16.198 and 116.078 mW
     - 16.193 and 116.073 mW
   * - six SRAMs, Liberty power (estimate)
     - 11.493 mW
     - 11.493 mW
   * - setup slack at ss and hold slack at ff, sign-off
     - +0.945 and +0.122 ns
     - +0.811 and +0.109 ns
   * - flat setup and hold, and with the fill as ground
     - +0.945 and +0.092 ns; +0.934 and +0.091 ns
     - +0.917 and +0.109 ns; +0.906 and +0.108 ns
   * - clock insertion, ``trig_clk``, ``scan_clk`` and ``pclk``
     - 4.845, 5.075 and 4.498 ns
     - 4.805, 5.034 and 4.620 ns
   * - clock skew, func and the test modes (own clock report, ss)
     - 0.813 and 0.891 ns (missed)
     - 0.688 and 0.765 ns
   * - sector taps
     - within 0.028 ns
     - within 0.029 ns
   * - clock pin slew at tt (sign-off)
     - 126.6 ps
     - 124.5 ps
   * - hold buffers
     - 0.66%
     - 0.64%
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.263% and 0.258%
     - 0.263% and 0.258%
   * - current density, worst; clock RMS, worst
     - 74.2%; 63.9% of 6,236 nets
     - 74.2% (``VSS`` via4 at a strap end); 63.4% (``htree_trunk_clk``) of
       6,236 nets
   * - window density, worst
     - 28.1% (met1)
     - 28.1% (met1)
   * - crosstalk estimate, flat setup at ss (func, capture, shift) and hold
     - +0.027, +0.007, +0.382 ns; +0.021 ns
     - +0.074, +0.022, +0.392 ns; +0.025 ns
   * - camera outputs, setup and hold in the placed contexts
     - 6.455 ns; +0.030 ns
     - 6.442 ns; +0.035 ns
   * - sector 3's ring output hold against -0.1 ns
     - +0.447 ns
     - +0.449 ns
   * - cell area without fill, decap and taps
     - 201,063 um²
     - 201,174 um²
   * - ECO: cells added, removed, resized, moved; nets routed again
     - 2,093, 840, 0, 0; 4,825
     - 2,140, 840, 4, 0; 4,891

Sign-off's setup slack on the changed top fell from +0.945 to +0.811 ns
with the clock arrivals that the sized cells move; its worst path was not
traced for this record. Flat timing reads +0.917 ns.
Coverage (99.5% and 98.5%), mutants (26 of 30 and 19 of 20) and the
synthesized cell counts are those of run 038, since the RTL did not change.

What failed or went unchecked
-----------------------------

- E1's routed rounds at first counted the sized clock cells as cells of the
  change and did not settle (stopped in round 6); the rounds now leave them
  out, and the released paths beside them are judged by the flat crosstalk
  check, as before.
- The skew margin is thin on both tops: 0.780 ns on the top and 0.765 ns on
  the changed top in the test modes, against 0.8 ns. On the changed top the
  latest registers sit behind the ring master's mask gates, whose clock
  cells have no room to grow in place.
- The development sign-off of E5 failed its ``levels`` item only, because
  the development build's sector report was older and failed; the release
  run's sector report passes.
- The chip's SDC and the models against flat timing and the metal densities
  of the deck passed, and their figures were not restated in this record.
