Release 1.6, second layout: the top's clock gates and the hold-off's leaf buffers
==================================================================================

The changed top of release 1.6 (run record 041) missed three targets:
the clock pin slew at tt (205.5 ps against 150 ps, sign-off's ``clocks``),
its own clock skew (0.977 ns in the test modes and 0.899 ns in func at ss,
against 0.8 ns) and the flat crosstalk estimate of its hold at ff
(-0.010 ns). This record covers the causes read on the layouts of run 041,
the development layouts that followed, and the release run of commit
62d6e81, which lays out the top and the hold-off ECO again. The RTL, the
bench and the sector are those of release 1.6.

Causes
------

Clock pin slew. Sign-off's timing of the changed top at tt and ss, read
with the ECO's new leaf buffers and their nets:

.. list-table::
   :header-rows: 1
   :widths: 30 20 10 15 12 13

   * - new leaf buffer's net
     - cell
     - registers
     - farthest register
     - slew at tt
     - slew at ss
   * - ``eco_holdoff_clock_1``
     - clkbuf_1
     - 2
     - 45.8 um
     - 205.5 ps
     - 350.3 ps
   * - ``eco_holdoff_clock_3``
     - clkbuf_1
     - 1
     - 57.6 um
     - 170.2 ps
     - 297.4 ps
   * - ``eco_holdoff_clock_10``
     - clkbuf_1
     - 1
     - 61.4 um
     - 168.3 ps
     - 291.6 ps
   * - ``eco_holdoff_clock_2``
     - clkbuf_2
     - 1
     - 123.0 um
     - 164.0 ps
     - 284.0 ps
   * - ``eco_holdoff_clock_0``
     - clkbuf_8
     - 13
     - 106.3 um
     - 153.8 ps
     - 254.1 ps

The ECO sized each new leaf buffer by the count of its registers against
the loads of the leaf that it copies, which gave clkbuf_1 cells for one or
two registers, however far they stood from the leaf's buffer, beside which
the new buffer is placed. On these nets the slew at tt is 0.57 to 0.61 times
the slew at ss.

Skew. On the changed top the latest registers are the ring master's
``mask_word`` registers behind their clock gates, 0.23 ns later than on the
top, while the earliest (``u_tag_queue3``) are where they were. Every
buffer on the way from the spine's tap to ``g_subarray[4].mask_word[31]``
is a clkbuf_16, and every one of them is slower on the changed top, by 0.012
to 0.038 ns at ss, from more capacitance on released clock nets whose pins
the ECO left as they were: at ss, ``clknet_3_0_0`` 0.1253 against 0.1470
pF, the mask gate's own net 0.0792 against 0.0917 pF, its buffer's net
0.0558 against 0.0671 pF. Of the 0.022 pF more on ``clknet_3_0_0``, 0.013
pF is coupling to nets that the ECO changed and 0.007 pF grounded
capacitance. The DEFs show the router moving released clock wires
sideways by a track or half a track where the ECO's wires pass: on the
changed top 100 released clock nets differ from the top, none of them with
new pins. On the top itself the mask gates stood beside their enable logic
and drove their two buffers over 211 to 279 um of half-perimeter, at 0.30 to
0.44 ns of slew at ss, which made their registers the top's latest too
(skew 0.789 ns in the test modes).

Development layouts
-------------------

Every development layout ran on four threads, from commit 519abb0 with the
changes named, on a copy of the release run's ``build/`` of run record 041.
D1 to D3 and D7 were judged by sign-off's ``clocks`` check or by the own
clock report of the changed top at ss, the others by the own clock report
of the top or of the changed top; skews are those of the test modes, then
func.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - run
     - change
     - result
   * - D1
     - hold-off ECO on the top of run 041: each new leaf buffer taken a
       size up while the slowest clock slew at its registers is over
       0.20 ns at ss (placement estimate) or 0.23 ns (routed rounds);
       released clock nets with unchanged pins set ``dont_touch`` while
       the router runs
     - sign-off's ``clocks`` (``--only``): slew at tt at most 133.87 ps, at
       a released ``mask_word`` register, no pin over; own skew 0.954 and
       0.875 ns; flat crosstalk hold at ff +0.005 ns; the router still moved
       100 released clock nets, so ``dont_touch`` does not hold their wires
   * - D2
     - top: each clock gate placed at the centre of the clkbuf_16 buffers
       behind it, before the tree is built; hold-off ECO of D1
     - top: the mask gates drive 138 to 184 um at 0.21 to 0.29 ns of slew,
       skew 0.699 and 0.624 ns, and every own check of the top passes
       (``make checks-top check-crosstalk-top``). Changed top: skew 0.824
       and 0.746 ns, the earliest register a new one,
       ``u_ring_master.holdoff_length[5]`` at 4.275 ns, 0.019 ns before the
       next
   * - D3
     - D2, with each new leaf buffer sized on the placement's estimate to
       the size, among those that meet 0.20 ns at ss, at which its
       registers arrive nearest to its leaf's registers
     - changed top 0.825 ns; the new registers no longer the earliest
   * - D4
     - D3, with the top's ECO sizing spine branches more than 0.03 ns
       (not 0.06 ns) before its aim
     - top 0.706 ns, no gain; dropped
   * - D5
     - D3, with the top's ECO giving each late clock gate a leaf buffer of
       its own beside it
     - top 0.786 ns: the twelve new buffers loaded the nets above them and
       made the ring master's response registers the latest; dropped
   * - D6
     - D3, with the gates' buffers halfway between their groups and the
       gate
     - top 0.725 ns, changed top 0.848 ns; dropped
   * - D7
     - D2 top and D3 ECO without the ``dont_touch`` of D1 (commit 62d6e81)
     - changed top 0.815 and 0.737 ns, late at
       ``u_ring_master.g_subarray[6].mask_word[7]`` (5.144 ns), early at
       ``u_window.entry_time[10][2]`` (4.304 ns); 2,499 cells added in the
       ECO's count, none resized or moved; flat crosstalk hold at ff
       +0.017 ns
   * - D8
     - D7, with the changed signal nets kept to met1 to met3
     - 2,618 cells added, over the goal of 2,500, and 0.822 ns; dropped
   * - D9
     - D7, with the wires of 118 released clock nets that drive no
       register fixed while the router runs (one freed where it shorted)
     - changed top 0.892 and 0.808 ns; dropped
   * - D10
     - D1, with the released clock nets given a wider spacing rule while
       the router runs
     - the route did not close (2,619 violations after six passes);
       dropped

In D7 the latest registers outside the ``mask_word`` registers arrive at
5.076 ns, so the mask gates' registers alone set the changed top's skew in
the test modes; 105 of them arrive after 5.09 ns. The spine tree's trunk
``clknet_2_1_0`` shows the same sideways moves as in run 041, in 11 places
over 140 um, and its capacitance rose from 0.1018 to 0.1196 pF at ss.

Release run
-----------

The release run started at 23:42 from a clean clone of commit 62d6e81
with an empty ``build/`` (a link to a new folder) on four threads. Its
first call gave ``--record`` and ``--release`` together, which the sign-off
command refuses (a release is compared with the record, which is written
in a run of its own), so it was stopped after the layouts and part of the
own checks, and ``make signoff SIGNOFF_FLAGS=--record`` ran on the same
``build/``. It ended with exit 2:
every sign-off run passed and one own check failed, the changed top's clock
report. Every bad input was refused (59 ``TEST PASS``, no ``TEST FAIL``).
``runs/signoff.csv`` was renewed by ``--record``; the sector's rows are
unchanged. ``signoff run --release`` then ran on each level with its own
``--out``, the sector first.

The layouts repeat the development runs: the top's ECO stage reports the
spine registers from 4.427 to 4.706 ns about a mean of 4.522 ns, as in D2,
and the hold-off ECO adds 2,499 cells in its own count, as in D7.

``make signoff``::

   SIGNOFF PASS ctu_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ctu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ctu_top_holdoff: 31 passed; not applicable: rebuilt, faults, record

``signoff run --release``::

   SIGNOFF PASS ctu_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ctu_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ctu_top_holdoff: 32 passed; not applicable: rebuilt, faults

The own check that fails, on the changed top::

   FAIL scan_clk skew: 0.815 ns, late 5.144 at u_ring_master.g_subarray[6].mask_word[7]$_DFF_PP0_/CLK,
        early 4.304 at u_window.entry_time[10][2]$_DFFE_PP0P_/CLK, shared 0.024 (limit 0.8)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (run 041)
     - release 1.6, second layout (run 042)
   * - top's own logic and clock (goal 16.16 mW) and whole (goal 126.4 mW)
     - 15.165 and 117.200 mW
     - 15.593 and 117.629 mW
   * - changed top's own (goal 16.61 mW) and whole (goal 126.8 mW)
     - 15.795 and 117.830 mW
     - 16.222 and 118.254 mW
   * - setup at ss and hold at ff, sign-off: sector, top, changed top
     - +0.875 and +0.157, +1.290 and +0.101, +1.336 and +0.117 ns
     - +0.875 and +0.157, +1.207 and +0.127, +1.222 and +0.103 ns
   * - flat timing, worst setup (ss) and hold (ff): top, changed top
     - +1.288 and +0.101 ns, passes
     - +1.185 and +0.120 ns, +1.237 and +0.100 ns
   * - clock skew, func and the test modes (own clock report, ss): top,
       changed top
     - 0.713 and 0.789 ns, 0.899 and 0.977 ns
     - 0.624 and 0.699 ns, 0.737 and 0.815 ns
   * - clock pin slew at tt (sign-off): top, changed top
     - 122.6 and 205.5 ps
     - 130.7 and 133.6 ps
   * - sector tap arrivals (top)
     - within 0.018 ns
     - within 0.011 ns
   * - hold buffers: top, changed top
     - 0.42%, not restated
     - 0.58%, 0.55%
   * - crosstalk estimate, flat: top setup (func, ss) and hold (ff);
       changed top setup and hold
     - +0.434 and +0.022 ns; hold -0.010 ns
     - +0.556 and +0.022 ns; +0.536 and +0.017 ns
   * - static IR drop, ``VDD``: top, changed top
     - 0.263% and 0.264%
     - 0.264% and 0.265%
   * - mutants caught, all and control: top, changed top
     - 26 of 30 and 19 of 20 (bench of 4215b87)
     - 26 of 30 and 19 of 20
   * - ECO: cells added, removed, resized, moved; nets routed again (goals
       2,500, 850, 0, 0, 6,000)
     - 2,473, 787, 0, 0; 5,465
     - 2,465, 789, 0, 0; 5,393

Every figure that holds SRAM power is an estimate, since the SRAMs have a
typical view only. The top's own power rose by 0.43 mW with the second
layout (196,023 um² of cells against 193,457 um²), still under its goal.

``make handoff`` then ran on the same ``build/`` and ended with exit 0 (844
MB in ``build/handoff/``, both tops' sets), and ``make pictures`` drew the
layout pictures again (the sector's is unchanged; 2,465 cells of the ECO
highlighted on the changed top's). The chip's SDC and the top's models
passed their own checks in ``make signoff``; their figures are not restated
here.
