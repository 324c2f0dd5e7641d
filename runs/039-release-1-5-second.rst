Release 1.5: second release run
===============================

The release run of run record 038 left three sign-off items open on the
tops (an antenna net on both, the changed top's clock pin slew at tt) and
four own checks (the crosstalk estimate in the test modes on both tops,
the changed top's clock report and one of its port budgets). This record
covers the layout changes that address them, the development layouts that
led to them, and the second release run of release 1.5. The RTL, the
sector's layout and every sector figure are those of run record 038.

Development layouts
-------------------

All were built on four threads in the development build, with the sector
of run 038 (its layouts rebuild byte for byte). D1 to D4 are tops, E1 to
E7 hold-off ECOs on the top D4. Each top was judged with ``make
check-budgets``, ``check-crosstalk-top`` and ``check-clock-top``, D4 also
with the whole ``make checks-top`` and sign-off; the ECOs with the
changed top's clock report and, for E2, the whole ``make checks-holdoff``
and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - layout
     - change
     - result
   * - D1
     - top's copy of the sector LEF with each input's gate area on its pin's
       layer; the four sectors' ``rst_n`` on a net of their own from a
       held buf_16
     - flat shift and capture at ss under the crosstalk estimate +1.918 and
       +1.725 ns (plain +3.745 ns), but the ECO stage sized the H-tree legs
       again to meet a spine 0.16 ns late (clkbuf_8 at the bars): camera
       outputs 6.533 ns against 6.5 ns, flat func hold at ff -0.002 ns
       under the estimate
   * - D2
     - D1, with a held dlygate4sd3_1 on each of the nine nets from sector
       3 to the ring master, and the H-tree cells of the clock stage kept
       at the ECO stage
     - every judged check passes: camera outputs 6.485 ns, ring return
       hold +0.484 ns at worst, flat func ss +0.068 ns and hold +0.022 ns
       under the estimate, capture ss +0.288 ns and shift ss +0.585 ns;
       skew 0.704 ns in func and 0.780 ns in the test modes
   * - D3
     - D2, with the top's own 2,300 reset pins behind a buffer of their
       own, so that the mux drives only the two reset buffers
     - the reset chain to a sector shrank, but the west H-tree bar's net
       came out at 0.134 pF against 0.106 pF on the east (0.110 pF in run
       038): west taps 0.066 ns late in flat timing, camera outputs 6.505
       ns, skew 0.802 ns in the test modes; dropped
   * - D4
     - D2 built again
     - the same DEF and figures as D2; sign-off on D4 passes but for the
       pending row that it flags as empty (antenna: 0 net violations)
   * - E1
     - the ECO's clock leaves by the nearest flip-flop, leaf buffers sized
       by load
     - its rounds never reached the released top's figure under the
       estimate (-0.555 against -0.534 ns after twelve rounds, on a
       released path of a level-1 node of the top merge, which they cannot
       change)
   * - E2
     - E1, rounds judged on the worst path through a new or changed cell
     - settled in round 4; 2,134 cells added, 840 removed, 4,972 nets
       routed again; sign-off passes (antenna and clock slew included);
       every own check passes but the clock report: skew 0.833 ns in func
       and 0.912 ns in the test modes. The ECO had routed the released
       spine net above leaf 219 again whole, 343 to 457 um, and that leaf's
       registers came 0.27 ns later on the ECO's extraction
   * - E3
     - E2, leaf buffers beside the leaf's buffer
     - the same net routed again at 490 um; 0.017 ns gained
   * - E4
     - E3, released clock nets keep their wires and the router only joins
       the new leaf buffers
     - the net grew by 15 um; skew 0.813 ns in func and 0.891 ns in the
       test modes (kept; the release run's ECO)
   * - E5
     - E4, each new register's leaf the earliest within 100 um
     - 0.016 ns less spread on the ECO's extraction; not kept
   * - E6
     - E4, double spacing for the ECO's own nets on met2 to met4
     - 8,269 routing violations in the first route; stopped
   * - E7
     - E4, the ECO's signal nets on met1 to met3 alone
     - no gain (ring master leaf 4.691 ns against 4.688 ns); not kept

What moves the changed top's skew is capacitance, not wire: on sign-off's
extraction the released clock nets of the spine carry 10 to 36% more
capacitance in the changed top than in the top, on the same wires
(``htree_trunk_clk`` 0.184 to 0.208 pF, the net above leaf 219 0.059 to
0.080 pF), from the ECO's new wires beside them. The trunk alone makes
every spine register 0.05 ns later, and the branches of the bottom band,
where the ECO's logic lies, up to 0.14 ns.

Release run
-----------

The run started at 03:11 from a clean clone of commit b885dff with an empty
``build/`` (a link to a new folder) and ran ``make signoff
SIGNOFF_FLAGS=--record`` on four threads. An earlier start from 9af9427 was
stopped after its layouts, when E2 and E3 showed the ECO's reroute of the
clock nets; b885dff differs from it only in ``eco/holdoff/eco.tcl``. The
sector's, the top's and the changed top's DEFs came out byte for byte as in
the development build, which made the ``[frozen]`` list (from E2, whose
sweep and leaves are those of E4) and the pictures. ``make signoff`` built
the three layouts in about 15 minutes, the hold-off ECO settling in its
third routed round at -0.459 ns under the crosstalk estimate through the
change against the released top's -0.534 ns. It ended with exit 2 after 120
minutes: every own check passed on both levels except the changed top's
clock report, below, and all 57 bad inputs were refused.
``runs/signoff.csv`` was renewed by ``--record``. ``signoff run --release``
followed on all three configurations, and ``make handoff`` ended with exit 0
after 14 minutes: it wrote the released top's set and the changed top's set
(850 MB in ``build/handoff/``), whose port budget report now passes.

Sign-off
--------

``make signoff``::

   SIGNOFF PASS ctu_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ctu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ctu_top_holdoff: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       7 of 7 items passed
   PASS  goals        11 of 11 items passed, 0 s

``signoff run --release`` on each configuration::

   SIGNOFF PASS ctu_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ctu_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ctu_top_holdoff: 32 passed; not applicable: rebuilt, faults

The own clock report of the changed top (``make checks-holdoff``)::

   FAIL trig_clk skew: 0.813 ns, late 4.845 at u_ring_master.ring_out_data[5]$_DFF_PP0_/CLK,
        early 3.954 at u_window.entry_time[13][6]$_DFFE_PP0P_/CLK, shared 0.079 (limit 0.8)
   FAIL scan_clk skew: 0.891 ns, late 5.075 at u_ring_master.ring_out_data[5]$_DFF_PP0_/CLK,
        early 4.161 at u_window.entry_time[13][6]$_DFFE_PP0P_/CLK, shared 0.023 (limit 0.8)

On the top the same pins give 0.704 and 0.780 ns (late 4.697 and 4.927 ns):
the ring master's leaf arrives 0.15 ns later on the changed top, the window
register 0.04 ns later. The nets of that branch keep their released wires
and carry 10 to 36% more capacitance on sign-off's extraction, as above.

Sign-off's antenna check finds no net on either top. The layout tool's own
check now reads the gate on met3 at ``u_sector2/tq_data[15]``, the pin of
run 038's net: a side-area ratio of 498 on met3, against an allowed 2,736,
since the pin is now driven by a buffer beside it (``rebuffer2341``) whose
output diffusion protects the net. No diode sits on a sector input net. The
changed top's clock pin slew at tt is 126.6 ps (150.24 ps in run 038).

Figures
-------

The sector is that of run record 038; its figures are not repeated.

.. list-table::
   :header-rows: 1

   * - figure
     - top
     - changed top
   * - power, own logic and clock (goal) and whole (goal)
     - 15.670 (16.16) and 115.554 (126.4) mW
     - 16.198 (16.61) and 116.078 (126.8) mW
   * - six SRAMs, Liberty power (estimate)
     - 11.497 mW
     - 11.493 mW
   * - setup slack at ss and hold slack at ff, sign-off
     - +0.908 and +0.121 ns
     - +0.945 and +0.122 ns
   * - flat setup and hold, and with the fill as ground
     - +0.876 and +0.098 ns; +0.866 and +0.097 ns
     - +0.945 and +0.092 ns; +0.934 and +0.091 ns
   * - clock insertion, ``trig_clk``, ``scan_clk`` and ``pclk``
     - 4.697, 4.927 and 4.478 ns
     - 4.845, 5.075 and 4.498 ns
   * - clock skew, func and the test modes (own clock report, ss)
     - 0.704 and 0.780 ns
     - 0.813 and 0.891 ns (missed)
   * - sector taps
     - within 0.029 ns
     - within 0.028 ns
   * - clock pin slew at tt (sign-off)
     - 124.4 ps
     - 126.6 ps
   * - hold buffers
     - 0.64%
     - 0.66%
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.262% and 0.258%
     - 0.263% and 0.258%
   * - current density, worst; clock RMS, worst
     - 74.0% (``VSS`` via4 at a strap end); 60.6% of 6,220 nets
     - 74.2%; 63.9% of 6,236 nets
   * - window density, worst
     - 28.2% (met1)
     - 28.1% (met1)
   * - crosstalk estimate, flat setup at ss (func, capture, shift) and hold
     - +0.068, +0.288, +0.585 ns; +0.022 ns
     - +0.027, +0.007, +0.382 ns; +0.021 ns
   * - camera outputs, setup and hold in the placed contexts
     - 6.485 of 6.5 ns; +0.040 ns
     - 6.455 ns; +0.030 ns
   * - sector 3's ring output hold against -0.1 ns
     - +0.484 ns
     - +0.447 ns
   * - cell area without fill, decap and taps
     - 192,652 um²
     - 201,063 um²
   * - ECO: cells added, removed; nets routed again
     -
     - 2,093 and 840 (goals 2,500 and 850); 4,825 (goal 6,000)

Coverage (top 99.5% and 98.4%, changed top 99.5% and 98.5%), mutants (26
of 30 and 19 of 20 on both) and the synthesized cell counts are those of run
038, since the RTL did not change.

What failed or went unchecked
-----------------------------

- The changed top's own clock report: skew 0.813 ns in func and 0.891 ns
  in the test modes against 0.8 ns, above and in the README.
- The flat crosstalk estimate passes on the changed top with +0.007 ns in
  capture at ss, on the test modes' reset bound; this is a thin spot.
- The ECO's routed rounds are judged on the paths through its own cells;
  the released paths that its wires slow are judged by the flat crosstalk
  check only.
- The chip's SDC and the models against flat timing and the metal densities
  of the deck passed, and their figures were not restated in this record.
