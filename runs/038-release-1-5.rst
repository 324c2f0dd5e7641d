Release 1.5: release run
========================

Release 1.5 takes power off the logic of both levels with clock gates
(run record 037). This run builds it from a clean clone with an empty
``build/`` and judges it.

The run started at 22:42 from a clean clone of commit 37959a2 with an empty
``build/`` (a link to a new folder) and ran ``make signoff
SIGNOFF_FLAGS=--record`` on four threads. While it ran the hold-off ECO,
commit 98d4d05 was pulled into the clone: it changes only the changed top's
``[frozen]`` list and ECO goals in ``signoff/ctu_top_holdoff.toml`` and the
plan, which no build stage reads, and it was in place before the changed
top's sign-off began. The layouts therefore stand for 98d4d05. The sector's
and both tops' DEFs came out byte for byte as in the development build of
the same commit, which made the ``[frozen]`` list and the pictures.
``make signoff`` built the three layouts in about half an hour, the hold-off
ECO settling in its seventh routed round at -0.394 ns under the crosstalk
estimate against the released top's -0.415 ns. The sign-off runs and the
own checks followed, with ``make pictures`` taken from the development
build, whose DEFs are the same. It ended with exit 2 after 120 minutes. Every own
check passed on both tops except the crosstalk estimate in the test modes
on both, and on the changed top the clock report and one port budget
(sector 3's ring output hold, -0.127 ns at ff against -0.1 ns, into the
ring master's ``ring_in_data_reg``), listed below. All 57 bad inputs were
refused. ``runs/signoff.csv`` was renewed by ``--record``. ``make
handoff`` followed and ended with exit 2 after 12 minutes: it wrote the
released top's set (418 MB in ``build/handoff/``), and stopped before the
changed top's set, because that set's port budget report runs the budget
check, which fails on the ring output hold above.

Sign-off
--------

``make signoff``::

   SIGNOFF PASS ctu_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF FAIL ctu_top (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, faults, record
   FAIL  antenna      0 of 1 items passed, 170 s
           fail nets: 1 nets break an antenna rule: u_tag_queue2.u_sram.read_data[15] on met3 at u_sector2/tq_data[15] (ratio 473.78, at most 400.00)
   SIGNOFF FAIL ctu_top_holdoff (not signed off): 29 passed; failed: antenna, clocks; not applicable: rebuilt, faults, record
   FAIL  clocks       15 of 18 items passed, 502 s
           fail slew/func/tt_025C_1v80: 150.24 ps (at most 150), u_ring_master.holdoff_length[6]$_DFFE_PP0P_/CLK; 11 of 2735 pins over
   PASS  frozen       7 of 7 items passed
   PASS  goals        11 of 11 items passed, 0 s

``signoff run signoff/ctu_sector.toml --release``::

   SIGNOFF PASS ctu_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The tops were not run with ``--release``, since their antenna item is
open and a release run allows nothing open.

The antenna net
---------------

Both tops miss on the same net, which the ECO left as released. The sector
of release 1.5 takes ``tq_data[15]`` through a smaller input buffer and up
to met4 inside the sector, so its abstract gives the pin::

   ANTENNAGATEAREA 0.126000 LAYER met4 ;      (release 1.4: 0.495000 LAYER met3)

The top's wire reaches the pin on met3. The top's antenna check and repair
read no gate area on met3 for it and reported no violation (``Found 0 net
violations`` in the ECO stage), while sign-off counts the gate and finds a
ratio of 473.78 against 400. The fix is to state each sector input's gate
area on its pin's layer in the top's copy of the sector's LEF, as the flow
already does for the SRAMs' pins, so that the top's repair places a diode.
It needs a new top layout and a new hold-off ECO, which did not fit into
this release; the item stands in ``signoff/pending``.

Power
-----

.. list-table:: Power at tt on the workload, mW (``power_mw``)
   :header-rows: 1

   * - level
     - release 1.4 (run 036)
     - release 1.5
     - goal
   * - sector
     - 15.652
     - 13.097
     - at most 14.08
   * - top, own logic and clock
     - 17.956
     - 15.581
     - at most 16.16
   * - top, whole
     - 136.448
     - 115.468
     - at most 126.4
   * - changed top, own logic and clock
     - 18.465
     - 16.151
     - at most 16.61
   * - changed top, whole
     - 136.957
     - 116.034
     - at most 126.8

``scripts/power_breakdown.py`` on the sector's run gives by class: flops
7.100 mW (9.417 in release 1.4), clock tree buffers 4.687 mW in 549
buffers (5.011 in 292), clock gates 0.250 mW in 120 (0.174 in 80), and
the ring node 0.183 mW (2.420). The sector's tree took 549 buffers here,
against 306 in the first gated build of run record 037, for about 0.7 mW;
the cause was not found. At the top the SRAMs' Liberty power is 11.501 mW
(19.885), an estimate on their typical view.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - sector
     - top
     - changed top
   * - setup slack at ss, sign-off
     - +1.116 ns
     - +0.685 ns
     - +0.728 ns
   * - hold slack at ff, sign-off
     - +0.140 ns
     - +0.100 ns
     - +0.104 ns
   * - flat setup and hold, and with the fill as ground
     -
     - +0.703 and +0.100 ns; +0.699 and +0.105 ns
     - +0.817 and +0.104 ns; +0.814 and +0.109 ns
   * - clock insertion, ``trig_clk`` and ``scan_clk``
     -
     - 4.803 and 5.032 ns
     - 5.025 and 5.254 ns
   * - clock skew, func and the test modes (own clock report, ss)
     -
     - 0.604 and 0.679 ns
     - 1.468 and 1.545 ns (missed)
   * - clock pin slew at tt (sign-off)
     - 112.5 ps
     - 109.5 ps
     - 150.24 ps (missed)
   * - static IR drop, ``VDD``
     - 0.0093%
     - 0.261%
     - 0.262%
   * - crosstalk estimate, worst setup and hold
     - +0.416 and +0.032 ns
     - flat func +0.130 ns, capture -0.549 ns, shift -0.355 ns; hold +0.020 ns
     - flat func +0.090 ns, capture -0.624 ns, shift -0.378 ns; hold +0.019 ns
   * - camera outputs in the placed contexts
     - 6.488 of 6.5 ns
     -
     -
   * - current density, worst; clock RMS, worst
     - 3.2%
     - 72.0% (via4 at a strap end); 59.0% (``htree_trunk_clk``)
     - pass (not restated)
   * - cell area without fill, decap and taps
     - 296,878 um²
     - 194,766 um²
     - 204,355 um²
   * - lines and branches covered
     - 100% and 100%
     - 99.5% and 98.4%
     - 99.5% and 98.5%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - ECO: cells added, removed; nets routed again
     -
     -
     - 2,263 and 840 (goals 2,500 and 850); 5,406 (goal 6,000)

What failed or went unchecked
-----------------------------

- Sign-off's antenna check on both tops: one net, above and in
  ``signoff/pending``.
- Sign-off's clock pin slew at tt on the changed top, and the own clock
  report's skew there: the ECO's leaf buffers for the new ring master
  flops copy the nearest leaf's cell (in ``signoff/pending`` and the
  README).
- The changed top's port budget of sector 3's ring output for hold at ff
  and tt (-0.127 ns against -0.1 ns): the ring master's capture register is
  clocked later there than on the top, which passes.
- The own crosstalk estimate in the flat tops in shift and capture at ss,
  on the test modes' 10 ns reset bound from ``trig_rst_n`` (README).
- ``signoff run --release`` on the tops was not run, since items are open.
- ``make handoff`` did not write the changed top's set
  (``build/handoff/ctu_top_holdoff/``), since its budget check fails.
- The chip's SDC and the models against flat timing, the metal densities of
  the deck and the changed top's current density passed, and their figures
  were not restated in this record.
