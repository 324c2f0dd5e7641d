Both levels: whole sign-off at RTL freeze
=========================================

The RTL with the APB bridge fix, the testbench with the protocol-model
tests, and the sector with its wider setup margins (record 013) were built
from the committed files with ``make`` and signed off level by level: the
sector first, so that the top's LVS and levels checks find its run, then
the top. Both runs were made with ``--record``, which wrote
``runs/signoff.csv``. The sector's run took 10 minutes and the top's 29.

Top, ``signoff run signoff/ctu_top.toml --record``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 5 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  crossings    9 of 9 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  placement    4 of 4 items passed, 109 s
   PASS  parasitics   3 of 3 items passed, 111 s
   PASS  electrical   28 of 28 items passed, 113 s
   PASS  corners      15 of 15 items passed, 114 s
   PASS  slack        66 of 66 items passed, 114 s
   PASS  antenna      1 of 1 items passed, 115 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  bench        17 of 17 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  gatesim      24 of 24 items passed, 271 s
   PASS  routing      6 of 6 items passed, 315 s
   PASS  power        5 of 5 items passed, 340 s
   PASS  clocks       18 of 18 items passed, 385 s
   PASS  exceptions   3 of 3 items passed, 387 s
   PASS  macros       15 of 15 items passed, 389 s
   PASS  constrained  26 of 26 items passed, 390 s
   PASS  sdc          34 of 34 items passed, 423 s
   PASS  ir           2 of 2 items passed, 474 s
   PASS  rtl          7 of 7 items passed, 616 s
   PASS  mutants      2 of 2 items passed, 712 s
   PASS  lvs          12 of 12 items passed, 780 s
   PASS  drc          3 of 3 items passed, 1083 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Sector, ``signoff run signoff/ctu_sector.toml --record``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   N/A   macros       the layout holds no macro
   PASS  grid         7 of 7 items passed, 24 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  crossings    2 of 2 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 63 s
   PASS  equiv        5 of 5 items passed, 113 s
   PASS  bench        15 of 15 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 156 s
   PASS  electrical   13 of 13 items passed, 157 s
   PASS  corners      12 of 12 items passed, 159 s
   PASS  slack        42 of 42 items passed, 161 s
   PASS  rtl          5 of 5 items passed, 170 s
   PASS  routing      6 of 6 items passed, 209 s
   PASS  exceptions   3 of 3 items passed, 271 s
   PASS  constrained  19 of 19 items passed, 272 s
   PASS  clocks       10 of 10 items passed, 272 s
   PASS  sdc          20 of 20 items passed, 272 s
   PASS  lvs          9 of 9 items passed, 351 s
   PASS  gatesim      24 of 24 items passed, 396 s
   PASS  power        3 of 3 items passed, 414 s
   PASS  ir           2 of 2 items passed, 428 s
   PASS  mutants      2 of 2 items passed, 488 s
   PASS  drc          3 of 3 items passed, 558 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctu_sector: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sector
     - top
   * - setup slack at ss, worst mode (ns)
     - +0.199
     - +0.982
   * - hold slack at ff, worst mode (ns)
     - +0.032
     - +0.099
   * - clock latency (ns)
     - 2.224
     - 4.364
   * - clock skew, sign-off's figure (ns)
     - 0.170
     - 0.425
   * - clock slew at tt (ps)
     - 120
     - 111
   * - static IR drop (% of supply)
     - 0.009
     - 0.049
   * - power on the workload (mW)
     - 15.6
     - 136.7
   * - cell area (um²)
     - 283,811
     - 194,710
   * - DRC and router markers
     - 0
     - 0

The project's own checks (``make checks``) on the same layouts pass but
one. The clock report measures skew as the latest late arrival less the
earliest early arrival over every register and SRAM pin, both with 5%
OCV, and less only the derate on the path that every sink shares. In shift
mode it reads 0.833 ns against the 0.8 ns limit::

   PASS trig_clk skew: 0.759 ns, late 4.446 at u_sector0/g_link[3].u_fifo.g_entry[4].word[23], early 3.612 at u_tag_queue1.write_pointer[5]
   FAIL scan_clk skew: 0.833 ns, late 4.689 at u_sector0/g_link[3].u_fifo.g_entry[4].word[23], early 3.832 at u_tag_queue1.write_pointer[5]
   PASS taps: sector taps u_sector0 2.131, u_sector1 2.130, u_sector2 2.108, u_sector3 2.109 within 0.023 ns (limit 0.2)

Against the plan's split of 0.8 ns (0.1 taps, 0.1 spine against sector, 0.2
within a tree, 0.4 OCV), the taps and the spine offset are inside their
shares, but the sector's own tree spreads 0.334 ns with OCV after the
repair of record 013, and scan_clk adds about 0.24 ns of insertion ahead
of the root mux, whose derate counts too. The fix is a sector tree with a
smaller spread (fewer levels of clkbuf_8 against clkbuf_16 branches) or a
spine tree aimed later. It needs another layout of both levels and was not
tried in this run; the miss stands in ``signoff/pending``.

The other own checks passed: chip scan chains of 5,822 to 5,824 flops
flushed with no mismatch and no reset while shifting, no control output
unknown after reset in the RTL and the netlist, hold buffers at 0.46% of
the sector's cell area and 0.29% of the top's, sector utilization 52.13% at
the floorplan, channels of 38.32 um, and flat timing in every mode and
corner (func ss setup +0.003 ns, shift ff hold +0.104 ns). Each check's bad
input still fails (``make test-checks test-check-floorplan``).
