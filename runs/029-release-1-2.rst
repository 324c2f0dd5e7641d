Release 1.2: the layouts repaired under the crosstalk estimate
==============================================================

Release 1.2 is release 1.1 with the layout flow of run record 028, whose
repairs time with the layout tool's crosstalk estimate from placement on.
The RTL, the constraints, the outlines and every check are those of
release 1.1.

The release run started from a clean clone of commit b53258c with an empty
``build/`` (a link to a new folder) and ran ``make signoff
SIGNOFF_FLAGS=--record`` on four threads. It built both levels from the
committed files, ran the sign-off command whole on the sector and the top,
and then the project's own checks with their bad inputs. It took 52
minutes. Both levels gave SIGNOFF PASS, and every own check passed except
the crosstalk estimate, so ``make`` ended with exit 2. ``make handoff``
followed (10 minutes, 422 MB, exit 0), and then ``signoff run
--release`` on the sector and the top, each with its own ``--out``
folder. The landing check (``.ci/run``) passed on the same commit in
14 minutes.

Sign-off
--------

``make signoff``, sector::

   PASS  drc          3 of 3 items passed, 573 s
   PASS  ir           2 of 2 items passed, 580 s
   SIGNOFF PASS ctu_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

``make signoff``, top::

   PASS  lvs          12 of 12 items passed, 739 s
   PASS  drc          3 of 3 items passed, 1064 s
   SIGNOFF PASS ctu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run signoff/ctu_sector.toml --release`` (8 min 14 s)::

   SIGNOFF PASS ctu_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

``signoff run signoff/ctu_top.toml --release`` (17 min 5 s)::

   SIGNOFF PASS ctu_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Figures of the release run, against release 1.1 (run record 025)
   :header-rows: 1

   * - figure
     - ctu_sector
     - ctu_top
   * - setup slack, worst mode at ss
     - +0.194 ns (was +0.229)
     - +1.553 ns (was +1.273)
   * - hold slack, worst mode and corner
     - +0.149 ns (was +0.111)
     - +0.113 ns (was +0.099)
   * - cell area without fill, decap and taps
     - 295,244 um² (was 282,086)
     - 197,693 um² (was 195,138)
   * - static IR drop at the real feed points, ``VDD`` and ``VSS``
     - 0.0103% and 0.0061%
     - 0.316% and 0.311%
   * - worst current density, share of the derated limit
     - 3.0% (met1)
     - 86.6% (a via4 cut at a strap end)
   * - metal density of the whole die, highest layer
     - 54.8% (li1)
     - 28.8% (met5)
   * - power (workload activity; SRAMs at 6 mW each)
     - 15.6 mW
     - 136.5 mW
   * - lines and branches covered
     - 100% and 100%
     - 99.5% and 98.5%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 27 of 30, 20 of 20

``runs/signoff.csv`` was renewed from this run. The sector's setup slack
is 35 ps lower and its area 4.7% higher, since the repairs under the
estimate buy slack with coupling that plain timing does not count.

Own checks
----------

Every check in the list of ``make signoff`` passed but one, and all 28 bad
inputs were refused.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, every mode at ss, tt and ff
     - setup +1.014 ns (func, ss; was +0.494), hold +0.113 ns (ff; was
       +0.099); with the fill as ground +1.006 and +0.108 ns
   * - clock report, worst over modes and corners
     - insertion 4.856 ns ``trig_clk``, 5.096 ns ``scan_clk``, 4.586 ns
       ``pclk`` (were 4.393, 4.630 and 4.287); skew 0.662 ns func and
       0.736 ns shift and capture (were 0.560 and 0.635; estimates, since
       the earliest sink is an SRAM clock pin); taps within 0.096 ns (was
       0.010)
   * - hold buffers
     - sector 2.09%, top 0.27% of cell area (were 0.43% and 0.18%)
   * - port budgets of the four placed contexts
     - met in every mode at ss, tt and ff
   * - the top's models against flat timing
     - largest gap 0.016 ns
   * - the chip's SDC against the own SDC, 9 reports and 180 group figures
     - every gap within 0.5 ps
   * - feed points, current density, clock RMS current
     - pass
   * - crosstalk estimate, coupling 2
     - **fails**: sector setup -0.689 ns at ss, hold -0.114 ns (func) and
       -0.191 ns (capture) at ff; top alone met; flat top -0.074 ns in
       func, -0.242 and -0.502 ns in shift and capture, hold met

The clock figures moved because the top's synthesis and spine placement
follow the sector's timing views. The spine's own tree came out later than
the sectors' even with the strongest spine buffers (4.544 ns against
4.284 ns in the clock stage's log), so the clock stage slowed the H-tree's
bars and legs to clkbuf_8 to meet it. Every figure is still within its
limit, but the skew in shift and capture is now 64 ps from the 0.8 ns
limit, and the taps 104 ps from theirs.

Not checked
-----------

The crosstalk estimate is the layout tool's alone, and no sign-off
crosstalk analysis was available to compare it with. The clock skew and
tap figures above were not traced further than the clock stage's log.
