Release 1.6, third release run: the hold-off ECO takes late clock gates off their leaf
======================================================================================

In the release run of run record 042 every sign-off run passed on all
three levels, and one own check missed: the changed top's clock report read
0.815 ns of skew in the test modes at ss against 0.8 ns. This record covers
the cause read on the layouts of run 042, one development layout of the
hold-off ECO, and the release run of commit a3cdbcd. The RTL, the bench,
the sector and the top are those of run 042; only the hold-off ECO
changed.

Cause
-----

Read on the layouts of run 042 with the own clock report's set-up (the
flat top with both levels' sign-off extraction, capture mode, ss), the
clock path of ``u_ring_master.g_subarray[6].mask_word[7]``, the latest
register, against the top:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - pin on the path
     - top, late (ns)
     - changed top
     - net capacitance, top (pF)
     - changed top
   * - ``htree_trunk/X``
     - 1.042
     - 1.075
     - 0.1729
     - 0.2072
   * - ``clkbuf_1_0_0/X``
     - 2.572
     - 2.643
     - 0.1010
     - 0.1069
   * - ``clkbuf_2_1_0/X``
     - 2.995
     - 3.090
     - 0.1018
     - 0.1196
   * - ``clkbuf_3_3_0/X``
     - 3.391
     - 3.508
     - 0.0747
     - 0.0823
   * - ``clkbuf_leaf_4/X``
     - 4.001
     - 4.133
     - 0.0365
     - 0.0402
   * - mask gate ``GCLK``
     - 4.530
     - 4.685
     - 0.0412
     - 0.0473
   * - gate's buffer ``X`` (16 registers)
     - 4.951
     - 5.134
     - 0.0514
     - 0.0667

The trunk's net carries 0.034 pF more on the changed top, mostly coupling
to new nets of the ECO that run beside it, and that delays every register
by about 0.065 ns; the early end, ``u_window.entry_time[10][2]``, moves by
the same (4.684 to 4.757 ns late). The branch of the mask gates gains
another 0.12 ns from its own nets. All eight mask gates hang on
``clknet_leaf_4`` (nine loads), and on the top their registers arrive at
4.873 to 4.959 ns, the top's latest, against a mean of 4.797 ns; on the
changed top at 5.043 to 5.144 ns, while no other register comes after
5.076 ns. The skew limit with the early end at 4.304 ns allows 5.128 ns.
No released cell may be sized or moved under the ECO's goals.

The ECO's own extraction (``eco_slow.spef``) reads the same path 0.1 ns
faster than sign-off's extraction (5.045 against 5.144 ns) and the early
end 0.07 ns faster, so the ECO judges a gate against the mean of the top's
own registers on its own extraction, not against the limit.

Development layout
------------------

D11 ran on four threads on a copy of the release run's ``build/`` of run
record 042, from commit f1e65f8 with the ECO of commit a3cdbcd: on the
ECO's extraction of the released top, each released clock gate whose
registers arrive more than 0.12 ns after the mean of the top's own
registers (4.705 ns there) leaves its leaf; the late gates of a leaf take
their clock from a new clkbuf beside the buffer that drives the leaf's
buffer, driven from the net above it, which stands in for two levels of
the tree. The ECO found the mask gates of subarrays 0, 3, 6 and 7 (their
registers at 4.829 to 4.856 ns) and put them on
``eco_holdoff_clock_buffer_gate_0`` beside ``clkbuf_4_5__f``. On the
placement's estimate it chose clkbuf_2 (registers by 4.845 ns against
4.865 ns); routed, those registers read 5.105 ns against a mean of 4.799
ns, and the rounds took the buffer to clkbuf_4 (4.966 ns) and clkbuf_8
(4.840 ns against a mean of 4.803 ns), where it stayed. The rounds ended
in round 4, with 2,467 cells in the ECO's own count (2,499 in run 042).

Own clock report of D11's changed top at ss:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 042
     - D11
   * - skew, test modes / func (limit 0.8 ns)
     - 0.815 / 0.737 ns
     - 0.762 / 0.684 ns
   * - latest register (test modes)
     - ``g_subarray[6].mask_word[7]``, 5.144 ns
     - ``g_subarray[4].mask_word[31]``, 5.087 ns
   * - mask registers of subarrays 0, 3, 6, 7 (latest of each)
     - 5.111, 5.117, 5.144, 5.123 ns
     - 4.906, 4.909, 4.934, 4.913 ns
   * - mask registers of subarrays 1, 2, 4, 5
     - 5.043, 5.060, 5.093, 5.054 ns
     - 5.034, 5.049, 5.087, 5.051 ns
   * - earliest register (early)
     - ``u_window.entry_time[10][2]``, 4.304 ns
     - the same, 4.300 ns

After D11 the latest registers outside the mask gates' (the ring master's
response registers and the main reset synchronizer) arrive at 5.081 to
5.084 ns, so taking more gates off their leaf would gain at most 0.003
ns. Sign-off's ``frozen`` check (``--only frozen``) failed on D11 before the
moved gates were in the frozen table's exceptions ("clock_tree: 4
changes", each gate now on ``eco_holdoff_clock_buffer_gate_0.X``); the
ECO's record now names them and their buffer, and with the table written
from it the check passed. ``make checks-holdoff`` then passed every own
check of the changed top on D11 (exit 0), with the ECO run again by make
after a change to its comments only.

Release run
-----------

The release run started at 02:52 from a clean clone of commit a3cdbcd
with an empty ``build/`` (a link to a new folder) on four threads:
``make signoff SIGNOFF_FLAGS=--record``. It ended with exit 0 at 04:31:
every sign-off run passed, every own check passed on the sector, the top
and the changed top, and every bad input was refused (59 ``TEST PASS``, no
``TEST FAIL``). ``runs/signoff.csv`` was renewed by ``--record``; only the
changed top's rows differ. ``signoff run --release`` then ran on each
level with its own ``--out``, the sector and the top side by side and the
changed top after them.

The sector's and the top's DEF and netlists are those of run 042, byte for
byte, and the hold-off ECO printed the same lines as D11 and wrote the same
DEF: the same four gates, the buffer from clkbuf_2 to clkbuf_8 in rounds 1
and 2, and 2,467 cells in its own count.

``make signoff``::

   SIGNOFF PASS ctu_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ctu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ctu_top_holdoff: 31 passed; not applicable: rebuilt, faults, record

``signoff run --release``::

   SIGNOFF PASS ctu_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ctu_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ctu_top_holdoff: 32 passed; not applicable: rebuilt, faults

The own clock report of the changed top at ss, test modes and func::

   PASS scan_clk skew: 0.762 ns, late 5.087 at u_ring_master.g_subarray[4].mask_word[31]$_DFF_PP0_/CLK,
        early 4.300 at u_window.entry_time[10][2]$_DFFE_PP0P_/CLK, shared 0.024 (limit 0.8)
   PASS trig_clk skew: 0.684 ns, late 4.842 at u_ring_master.g_subarray[4].mask_word[31]$_DFF_PP0_/CLK,
        early 4.079 at u_window.entry_time[10][2]$_DFFE_PP0P_/CLK, shared 0.079 (limit 0.8)

``make handoff`` then ran on the same ``build/`` and ended with exit 0 (844
MB in ``build/handoff/``, both tops' sets), and ``make pictures`` drew the
layout pictures again (the sector's and the top's are unchanged; 2,446
cells of the ECO highlighted on the changed top's). The local ``.ci/run``
with an empty HOME passed on commit a3cdbcd (exit 0).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure, changed top
     - run 042
     - run 043
   * - own logic and clock (goal 16.61 mW) and whole (goal 126.8 mW)
     - 16.222 and 118.254 mW
     - 16.261 and 118.293 mW
   * - setup at ss and hold at ff, sign-off
     - +1.222 and +0.103 ns
     - +1.247 and +0.110 ns
   * - flat timing, worst setup (ss) and hold (ff), with and without the
       fill as ground
     - +1.237 and +0.100 ns
     - +1.254 and +0.107 ns
   * - clock skew, func and the test modes (own clock report, ss)
     - 0.737 and 0.815 ns
     - 0.684 and 0.762 ns
   * - clock insertion, ``trig_clk`` and ``scan_clk`` (ss)
     - 4.899 and 5.144 ns
     - 4.842 and 5.087 ns
   * - clock pin slew at tt (sign-off)
     - 133.6 ps
     - 135.8 ps, at ``g_subarray[7].mask_word[12]``, behind a moved gate
   * - hold buffers
     - 0.55%
     - 0.55%
   * - crosstalk estimate, flat: setup (func, ss) and hold (ff)
     - +0.536 and +0.017 ns
     - +0.539 and +0.013 ns
   * - static IR drop, ``VDD``
     - 0.265%
     - 0.265%
   * - ECO: cells added, removed, resized, moved; nets routed again (goals
       2,500, 850, 0, 0, 6,000)
     - 2,465, 789, 0, 0; 5,393
     - 2,446, 789, 0, 0; 5,439
   * - cell area
     - 207,789 um²
     - 208,133 um²

Every figure that holds SRAM power is an estimate, since the SRAMs have a
typical view only. The sector's and the top's figures are those of run
record 042, which this run repeated.
