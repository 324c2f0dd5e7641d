Release 1.0: both levels from a clean checkout
==============================================

The release run started from a clean clone of commit 8ab2b2f with an empty
``build/`` (a link to a new folder) and ran ``make signoff
SIGNOFF_FLAGS=--record``. That built both levels from the committed files
to GDS, ran the sign-off command whole on the sector and then the top, and
then the project's own checks and their bad inputs. It took 32 minutes and
ended with exit 0. Its layouts are byte-identical to those of run record
018's last build (both DEFs compared). The recorded figures were committed
as ``runs/signoff.csv`` (commit 51e622b), and on that commit the same
folder then ran ``signoff run --release`` on the sector and the top, and
``make handoff`` (commit d407d30, which changes only the hand-off rules and
documents).

Sign-off
--------

``make signoff``, sector::

   PASS  placement    4 of 4 items passed, 37 s
   PASS  slack        63 of 63 items passed, 123 s
   PASS  clocks       15 of 15 items passed, 231 s
   PASS  lvs          9 of 9 items passed, 409 s
   PASS  mutants      2 of 2 items passed, 462 s
   PASS  drc          3 of 3 items passed, 516 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ctu_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

``make signoff``, top::

   PASS  slack        66 of 66 items passed, 98 s
   PASS  clocks       18 of 18 items passed, 315 s
   PASS  ir           2 of 2 items passed, 360 s
   PASS  lvs          12 of 12 items passed, 538 s
   PASS  drc          3 of 3 items passed, 812 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ctu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run signoff/ctu_sector.toml --release``::

   SIGNOFF PASS ctu_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

``signoff run signoff/ctu_top.toml --release``::

   SIGNOFF PASS ctu_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Figures of the sign-off runs
   :header-rows: 1

   * - figure
     - ctu_sector
     - ctu_top
   * - setup slack, worst mode at ss
     - +0.229 ns
     - +1.273 ns
   * - hold slack, worst mode and corner
     - +0.111 ns
     - +0.099 ns
   * - clock_skew_ns (sign-off's own, the level's registers)
     - 0.136
     - 0.175
   * - port_skew_ns
     - 0.071
     - 0.102
   * - static IR drop, worst rail, fed at every block pin
     - 0.008%
     - 0.049% (VSS), 0.039% (VDD)
   * - power (workload activity; SRAMs at 6 mW each)
     - 15.6 mW
     - 136.5 mW
   * - lines and branches covered
     - 100% and 100%
     - 99.5% and 98.5%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 27 of 30 (one set aside), 20 of 20
   * - synthesized cells
     - 19,617
     - 13,597
   * - die area
     - 432,560 um²
     - 4,856,288 um²
   * - DRC markers, LVS faults, antenna faults
     - 0
     - 0

The top's die is the outline of RTL freeze, 12 um² under its goal of
4,856,300 um². The survivors are the four mutants that run record 015 shows
to be equivalent to the design (sector 102, top 2, 17 and 23).

Own checks
----------

Every own check and every bad input of ``make signoff`` passed (19 bad
inputs seen to fail as they should). The figures are those of run record
018, whose layouts these are:

* flat timing in func, shift and capture at ss, tt and ff: worst setup
  +0.494 ns (func at ss), worst hold +0.099 ns (ff)
* clock report: skew 0.560 ns in func and 0.635 ns in shift and capture at
  ss against 0.8 ns, insertion at most 4.630 ns, sector taps within
  0.010 ns
* port budgets of the four placed contexts: met in every mode
* hold buffers: sector 0.43% and top 0.18% of cell area
* sector utilization 52.12% at the floorplan, channels 38.32 um
* scan shift through every chain, reset to known values in RTL and
  netlist, the event-number wrap, and the top's timing model against flat
  timing at ss and ff

``make handoff`` wrote the views and reports into ``build/handoff/`` (GDS,
LEF, netlist, Liberty and SPEF of both levels at ss, tt and ff, the
constraints by mode, the H-tree script, the pin and budget tables and the
reports; 376 MB).

Not checked
-----------

Metal density (the DRC runs leave it out), crosstalk, current density, the
IR drop with the chip's real supply points, the clock report and the
budgets at tt, and the timing model at tt and in the test modes. The SRAMs
have typical views only, so figures through them are estimates.
