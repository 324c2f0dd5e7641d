Release 1.4: second release run
===============================

Release 1.4 is release 1.3 unchanged, with the changed top of the camera
hold-off beside it. Its first release run (run record 034) missed the
crosstalk estimate on the changed top. This second run builds the changed
top with the ECO stage of run record 035, whose repair on routed wires is
judged under that estimate too, and with the testbench cases of design
review row 38.

The run started from a clean clone of commit a10c93d with an empty
``build/`` (a link to a new folder) and ran ``make signoff
SIGNOFF_FLAGS=--record`` on four threads. It built both levels and the
changed top from the committed files, ran the sign-off command whole on
the sector, the top and the changed top, and then the project's own checks
on both tops with their bad inputs. It took 100 minutes and ended with
exit 0. Every own check passed on both tops, and all 56 bad inputs (32 of
the release 1.3 checks and 24 of the changed top's) were refused. ``make
pictures`` and ``make handoff`` (13 minutes, exit 0, 851 MB with the
changed top's whole set in ``build/handoff/ctu_top_holdoff/``) followed.
``signoff run --release`` ran on
each configuration with its own ``--out`` folder, each started once its
configuration had passed in ``make signoff``. The CI run of run record 035
shared the machine during the first 22 minutes.

The sector's and the top's DEFs after their ECO stages came out byte for
byte as in run records 032 and 034, so every figure of the sector and the
top of release 1.3 stays as it was. The changed top's DEF after its ECO
stage equals that of the development build of run record 035.
``runs/signoff.csv`` renewed the changed top's rows and kept the others.
The commits after a10c93d change only the documents, the run records and
``signoff/pending``, whose entry named an own check and no check of the
sign-off command, so the release stands for commit a10c93d.

Sign-off
--------

``make signoff``::

   SIGNOFF PASS ctu_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ctu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed, 264 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS ctu_top_holdoff: 31 passed; not applicable: rebuilt, faults, record
   PASS crosstalk estimate: ctu_top and the flat top at ss ff, coupling 2

``signoff run signoff/NAME.toml --release``::

   SIGNOFF PASS ctu_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (10 min 4 s)
   SIGNOFF PASS ctu_top: 31 passed; not applicable: frozen, rebuilt, faults                      (18 min 32 s)
   SIGNOFF PASS ctu_top_holdoff: 32 passed; not applicable: rebuilt, faults                      (18 min 45 s)

The goals of the changed top, from the report of its sign-off run::

   goals cells_added 1874 (at most 2050)
   goals cells_removed 797 (at most 850)
   goals cells_resized 0 (at most 0)
   goals cells_moved 0 (at most 0)
   goals nets_rerouted 4747 (at most 4900)

.. list-table:: The changed top against run record 034
   :header-rows: 1

   * - figure
     - run 034
     - this run
   * - setup slack at ss, sign-off and flat
     - +0.987 and +0.986 ns
     - +1.101 and +1.099 ns
   * - hold slack at ff, sign-off and flat
     - +0.150 and +0.132 ns
     - +0.147 and +0.129 ns
   * - flat, fill taken as ground, setup and hold
     - +0.956 and +0.131 ns
     - +1.100 and +0.127 ns
   * - crosstalk estimate, flat func ss setup and worst hold
     - -0.171 ns (missed) and +0.029 ns
     - +0.316 and +0.026 ns
   * - ``trig_clk`` and ``scan_clk`` insertion
     - 4.560 and 4.797 ns
     - 4.589 and 4.826 ns
   * - clock skew, func and the test modes
     - 0.664 and 0.741 ns
     - 0.681 and 0.764 ns
   * - worst clock pin slew at tt (limit 150 ps)
     - 149.6 ps
     - 149.5 ps
   * - sector taps
     - within 0.019 ns
     - within 0.019 ns
   * - hold buffers
     - 0.19%
     - 0.19%
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.317% and 0.311%
     - 0.317% and 0.311%
   * - current density, worst; clock RMS, worst
     - 87.0%; 60.3%
     - 87.0% (a via4 cut at a strap end); 60.9% (``htree_trunk_clk``)
   * - window density, worst
     - 28.8% (met4)
     - 28.8% (met4)
   * - models against flat timing; chip SDC against the own SDC
     - within 0.014 ns; within 0.5 ps
     - within 0.014 ns; within 0.5 ps
   * - cell area without fill, decap and taps
     - 206,170 um²
     - 207,702 um²
   * - power on the workload at tt
     - 136.9 mW
     - 137.0 mW
   * - lines and branches covered
     - 99.5% and 98.5%
     - 99.5% and 98.5%
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - ``equiv`` registers and outputs
     - 2,735 and 1,187
     - 2,735 and 1,187

The three surviving mutants are those of release 1.3 (run record 015). The
hold-off test now also takes a record or a tag on the edge that ends
pipeline cycle 3 and on the edge before (design review row 38). The
changed top's sign-off bench passed with it, its coverage did not move,
and the survivors are the same.

Left as it was: the ``scan_clk`` skew of the test modes and the clock pin
slew at tt are the thinnest margins of the changed top, and the worst
setup under the crosstalk estimate now lies on the released test-hit logic
beside the copied cells.
