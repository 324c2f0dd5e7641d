Static drop with the chip's feed, and current density
=====================================================

Until this run, sign-off's IR check fed every strap of a level over its
whole length, so the drops of release 1.0 (run record 020) only showed the
rails between straps. Each level's configuration now names its real feed
points in its ``[power]`` table, written from the routed DEFs of commit
d50f553 by ``scripts/supply_feeds.py``. The top is fed at the west and east
ends of its met5 straps, where the chip joins them. The sector is fed at
the via4 stacks that the top's met5 straps drop onto its met4 straps. The
four instances have different sets, since the sectors sit at different
heights and two are rotated. ``u_sector0`` and ``u_sector3`` have the
fewest on ``VDD`` (528, against 544), and ``u_sector0``'s set went into the
configuration. The other sets were run from scratch copies of the
configuration.

Runs
----

* ``signoff run signoff/ctu_sector.toml -j 4`` (whole, into
  ``build/signoff/ctu_sector``): SIGNOFF PASS with the new feed.
* ``signoff run signoff/ctu_top.toml --only power,ir -j 4 --out
  build/so_ctu_top_ir``, after the sector's whole run, and then the top
  whole (``build/signoff/ctu_top``): SIGNOFF PASS, with the same drops.
* The sector with the sets of ``u_sector1`` and ``u_sector3``, ``--only
  power,ir``.
* ``make check-current-density check-clock-rms check-supply-feeds
  test-current-density test-clock-rms test-supply-feeds``, on both whole
  runs.

The first top run, made while the sector had only a partial run
(``--only power,ir``), counted each sector at its Liberty view's power
alone and read 74.26 mW and 0.268% of drop. The top takes a sector's own
power only from a whole sector run that passed. After that run it read
136.51 mW, as in the release::

   PASS  ir           2 of 2 items passed, 211 s
           note: static, with ideal supplies: VDD at the 138 points of power.sources; VSS at the 140 points of power.sources
   drop/VDD  0.31544 % (at most 1.5), 5.68 mV at u_event_store.u_sram_low.u_macro (878.73, 316.93)
   drop/VSS  0.31006 % (at most 1.5), 5.58 mV at u_event_store.u_sram_low.u_macro (878.73, 316.93)

Drop per rail
-------------

The figures with every strap fed are those of run record 020 (the drop is
not among the figures that ``runs/signoff.csv`` records).

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - level and feed
     - ``VDD``
     - ``VSS``
     - share
     - run
   * - top, every strap fed
     - 0.039%
     - 0.049%
     - 1.5%
     - 020
   * - top, strap ends
     - 0.315%
     - 0.310%
     - 1.5%
     - 024
   * - sector, every strap fed
     - 0.008%
     - 0.005%
     - 1.5%
     - 020
   * - sector, via4 of ``u_sector0``
     - 0.0085%
     - 0.0052%
     - 1.5%
     - 024
   * - sector, via4 of ``u_sector1``
     - 0.0086%
     - 0.0054%
     - 1.5%
     - 024
   * - sector, via4 of ``u_sector3``
     - 0.0086%
     - 0.0053%
     - 1.5%
     - 024

Both levels stay far inside their shares, so the grids were not changed.
The top's drop is about what a strap fed at both ends predicts: 69 straps
share 75 mA, and each drops about 6 mV at its middle over 2,496 um of
met5. The sector's is unchanged, because a via4 reaches each of its met4
straps every 27.2 um.

Current density
---------------

``scripts/current_density.py`` holds every segment of the IR currents to
the LEF's ``DCCURRENTDENSITY AVERAGE``, with widths and cut counts from the
DEF and the macros' LEFs. The LEF gives its limits at Tj = 90 C, and the
check derates them to the slow corner's 100 C by Black's equation
(0.9 eV, n = 2), which leaves 0.68. Worst use of the derated limit::

   ctu_top     VDD via4  1.4600 mA/cut  limit 1.694  86.2%  (2448.12, 484.16)
   ctu_top     VSS via4  1.4740 mA/cut  limit 1.694  87.0%  (38.64, 1449.76)
   ctu_top     VSS met4  1.3638 mA/um   limit 4.625  29.5%  (1961.15, 307.36)
   ctu_top     VSS met5  1.3806 mA/um   limit 6.918  20.0%  (27.30, 1449.76)
   ctu_top     VDD met1  0.0694 mA/um   limit 1.905   3.6%
   ctu_sector  VDD met1  0.0536 mA/um   limit 1.905   2.8%

The single-cut via4 onto a sector's outer met4 strap next to a strap end
binds. Without the derate it would be at 59% of the LEF's 2.49 mA. On the
first top run, without the sectors' power, the worst cut was on an SRAM
ring at 83.5%.

The RMS estimate of the H-tree's 13 nets and the spine trunk's 6 takes
each edge as a triangle that moves C V in one slew, with C and the slews
from the flat top with extracted parasitics at tt and ff. Its worst is
``htree_trunk_clk`` at ff: 0.1765 pF and 0.090 ns give 0.46 mA, 54% of the
met1 RMS limit on the driver's 0.14 um hookup and 10% on its met3 and met4.
The met5 bars use under 1%.

Checks seen to fail
-------------------

Both checks were run with the LEF's limits cut to 0.001 mA
(``tests/cases/tiny_current_limits.sed``)::

   TEST PASS current density with the limits cut to 0.001 mA: FAIL current density ctu_sector: over the limit on VDD met1, ...
   TEST PASS clock RMS current with the limits cut to 0.001 mA: FAIL clock RMS current: 146 wires over the limit (...)

``make check-supply-feeds``, which ``make signoff`` now runs, compares
the committed lists with the layouts. Its test gives the sector the set of
``u_sector1``::

   TEST PASS feed points of another sector: FAIL supply feeds: build/checks/tests/feeds/ctu_sector.toml does not hold the feed points of the layouts (make supply-feeds)

By hand, the current density check also failed on a missing folder, a line
that was not a segment, a layer that the LEF lacks, and a segment on no
wire of the layout.

Not checked
-----------

The chip's own grid up to the strap ends was not analysed, and the 3% has
no room left for it. The top's run still takes each SRAM at 6 mW. The RMS
limits were not derated, since they bound self-heating rather than
lifetime, li1 has no RMS limit, and the spine tree below its trunk and the
sectors' trees were not estimated. ``make signoff`` was not run from a clean
checkout on these commits. Both sign-off runs and the new checks ran on the
layouts of commit d50f553, and the other own checks were not run again.
