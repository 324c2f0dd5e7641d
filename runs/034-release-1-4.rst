Release 1.4: the changed top beside release 1.3
===============================================

Release 1.4 is release 1.3 unchanged, with the changed top of run record
033 beside it: the camera hold-off as an ECO on the routed top. It adds the
changed top's sign-off configuration, its own checks and hand-off, and its
bench and mutants in CI.

The release run started from a clean clone of commit 5ff8ce3 with an empty
``build/`` (a link to a new folder) and ran ``make signoff
SIGNOFF_FLAGS=--record`` on four threads. Two commits that changed only the
ECO's goals in ``signoff/ctu_top_holdoff.toml`` (to 1,750 cells added and
4,900 nets routed again) and the plan's text were pulled into the clone
while the layouts were being built, before any sign-off run read them, so
the release stands for commit ac04a58. The run built both levels and the
changed top from the committed files, ran the sign-off command whole on the
sector, the top and the changed top, and then the project's own checks on
both tops with their bad inputs. It took 87 minutes and ended with exit 2,
because one own check failed on the changed top: the crosstalk estimate
(run record 033, ``signoff/pending``). Every other check passed, and all 32
bad inputs of the release 1.3 checks and all 24 of the changed top's were
refused. ``make pictures`` and ``make handoff`` (13 minutes, exit 0, 850 MB with
the changed top's whole set in ``build/handoff/ctu_top_holdoff/``)
followed, and ``signoff run
--release`` ran on each configuration with its own ``--out`` folder, the
sector's and the top's while the changed top's sign-off and the checks ran.

The sector's and the top's DEFs after their ECO stages, and the changed
top's after its ECO stage, came out byte for byte as in run record 032 and
in the last development run of the ECO, and every figure of the sector and
the top of release 1.3 equals that of run record 032. ``runs/signoff.csv``
gained the changed top's rows and kept the others.

Sign-off
--------

``make signoff``::

   SIGNOFF PASS ctu_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ctu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed, 189 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS ctu_top_holdoff: 31 passed; not applicable: rebuilt, faults, record

``signoff run signoff/NAME.toml --release``::

   SIGNOFF PASS ctu_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (9 min 25 s)
   SIGNOFF PASS ctu_top: 31 passed; not applicable: frozen, rebuilt, faults                      (15 min 40 s)
   SIGNOFF PASS ctu_top_holdoff: 32 passed; not applicable: rebuilt, faults                      (17 min 23 s)

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - ctu_sector
     - ctu_top (release 1.3)
     - changed top
   * - setup slack, worst mode at ss
     - +0.712 ns
     - +1.205 ns
     - +0.987 ns
   * - hold slack, worst mode and corner
     - +0.133 ns
     - +0.142 ns
     - +0.150 ns
   * - flat setup and hold (own check)
     - \-
     - +1.226 and +0.134 ns
     - +0.986 and +0.132 ns
   * - cell area without fill, decap and taps
     - 289,889 um²
     - 200,416 um²
     - 206,170 um²
   * - synthesized cells
     - 19,701
     - 13,402
     - 13,800
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.0094% and 0.0052%
     - 0.316% and 0.311%
     - 0.317% and 0.311%
   * - power on the workload at tt
     - 15.7 mW
     - 136.4 mW
     - 136.9 mW
   * - lines and branches covered
     - 100% and 100%
     - 99.5% and 98.5%
     - 99.5% and 98.5%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - crosstalk estimate, worst setup (own check)
     - +0.109 ns
     - +0.494 ns flat
     - -0.171 ns flat (missed)

The changed top's three surviving mutants are those of release 1.3
(``age_prescale[3]``, the ``tag_taken`` reset of one tag queue and a merge
node's horizon reset), argued equivalent in run record 015. No mutant was
drawn in the hold-off logic in this run. Hand mutations of it, made while the bench was
written, were all caught but the reset of ``holdoff_left``, which is
equivalent, since the count is loaded on the edge that sets the running
flag and read only while that flag is set.

Time and CI
-----------

The three levels, the changed top's synthesis and its ECO stage included,
were built in about 10 minutes, the three sign-off runs took about 13, 17
and 18 minutes, and the own checks of both tops about 30 minutes. CI (``.ci/run`` with an empty ``HOME``) passed
on commit 5ff8ce3 in 1,132 s while the release run shared the machine; the
changed top's lock, design, bench and mutant checks are about 5 minutes of
that.
