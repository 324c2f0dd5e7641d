Release 1.1: both levels from a clean checkout, with fill and the real feed
==========================================================================

The release run started from a clean clone of commit 5ff27c4 with an empty
``build/`` (a link to a new folder) and ran ``make signoff
SIGNOFF_FLAGS=--record``. That built both levels from the committed files
to GDS, now with the metal fill stage, ran the sign-off command whole on
the sector and then the top, with the kit's density deck and each level's
real feed points, and then the project's own checks and their bad inputs.
It took 42 minutes and ended with exit 0. The ECO stages' DEFs are
byte-identical to those of release 1.0 (run record 020), and the recorded
figures left ``runs/signoff.csv`` unchanged. ``make handoff`` followed, and
then ``signoff run --release`` on the sector and the top, each with its own
``--out`` folder so that the IR currents of the release run stayed in
place for the current density check.

For about five minutes during the own checks (02:04 to 02:09 UTC),
``/dev/null`` on the build machine was not the null device. The sign-off
runs had ended before. Every view, table and report that the checks wrote
in that window (the test-mode views of the sector, the top's abstract and
models, the chip's constraints, the clock nets of the RMS estimate and the
event-number wrap run) was deleted, and the same check list was run again
in the same folder, with ``make handoff`` after it. The figures below come
from that second pass, which ended with exit 0 in 13 minutes, and the
hand-off from the second ``make handoff`` (4 minutes, 419 MB).

Sign-off
--------

``make signoff``, sector::

   PASS  lvs          9 of 9 items passed, 244 s
   PASS  ir           2 of 2 items passed, 299 s
   PASS  drc          3 of 3 items passed, 460 s
   SIGNOFF PASS ctu_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

``make signoff``, top::

   PASS  ir           2 of 2 items passed, 509 s
   PASS  lvs          12 of 12 items passed, 652 s
   SIGNOFF PASS ctu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run signoff/ctu_sector.toml --release``::

   SIGNOFF PASS ctu_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

``signoff run signoff/ctu_top.toml --release``::

   SIGNOFF PASS ctu_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Figures of the release run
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
   * - static IR drop, fed at the real points (``VDD``)
     - 0.0085%
     - 0.315% (``VSS`` 0.310%)
   * - worst current density, share of the derated limit
     - 2.8% (met1)
     - 87.0% (a via4 cut at a strap end)
   * - metal density of the whole die, highest layer
     - 56.0% (li1)
     - 29.3% (met5)
   * - power (workload activity; SRAMs at 6 mW each)
     - 15.6 mW
     - 136.5 mW
   * - lines and branches covered
     - 100% and 100%
     - 99.5% and 98.5%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 27 of 30, 20 of 20

Own checks
----------

Every check in the list of ``make signoff`` passed, and all 26 bad inputs
were refused. The figures that release 1.1 adds:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report at tt (top, func and test modes)
     - ``trig_clk`` 2.459 ns insertion, 0.336 ns skew; ``scan_clk`` 2.587
       and 0.377 ns; taps within 0.002 ns
   * - port budgets of the four placed contexts
     - met in every mode at ss, tt and ff
   * - the top's models against flat timing, 9 reports
     - largest gap 0.016 ns (shift and capture at ss), 0.014 ns in func
   * - the chip's SDC against the own SDC, 18 files and 288 group figures
     - every gap within 0.6 ps
   * - flat timing with the fill taken as ground
     - setup +0.494 ns, hold +0.100 ns
   * - feed points against the layouts
     - both lists match
   * - clock RMS current estimate
     - passes, worst the H-tree trunk's 0.14 um hookup at 54% of met1's limit

The figures before release 1.1, and the runs that decided each change, are
in run records 021 to 024.

Not part of the release run
---------------------------

The crosstalk estimate of run record 026 was added after this run and is
not in its check list. ``make check-crosstalk`` in the release folder, at
commit 7984e55 (56 s), gave the figures of run record 026 on these
layouts: sector setup -1.876 ns at ss and hold -0.333 ns at ff, top alone
hold -0.084 ns, flat top -1.488 ns and -0.151 ns. It fails at the layout
tool's coupling factor of 2 and stands in ``signoff/pending``.
