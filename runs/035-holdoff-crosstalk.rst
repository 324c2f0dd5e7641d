Hold-off ECO under the crosstalk estimate
=========================================

In the first release run of release 1.4 (run record 034) the changed top
missed the layout tool's crosstalk estimate in func mode at ss: flat setup
-0.171 ns with coupling at ``u_event_builder.event_number[23]``, +0.986 ns
without. Every other own check passed. This run record covers the cause,
the three repairs that we tried, and the change to the ECO stage that we
kept.

Cause
-----

The ECO's repair on routed wires went on in rounds until the extracted
wires broke no slew or load limit and plain setup and hold were met. It
repaired with the crosstalk estimate on, but it judged the end of the rounds
on plain timing, so it stopped at round 3 with +0.83 ns of plain setup. We
loaded the routed database of run 034 and timed it under the estimate on
the ECO's own extraction. The change's paths were 0.433 ns short there, and
0.017 ns short on sign-off's extraction of the top's own layout.

The worst path starts at ``u_subarray.event_mask[15]``, a size-1 flop of
release 1.3 that now also drives the copied accept decision, and runs
through that decision and the copied 24-bit increment into
``event_number[23]``. The copied cells sit where the mean of their nets
puts them, so the path goes up and down the centre column (the accept
decision's cells at y = 919, 1,142, 1,129 and 892 um), and routed, its
wires came out 0.8 ns slower under coupling than the placement had
estimated. The same end in release 1.3, with its own remapped and buffered
logic, arrives 3.0 ns earlier.

::

   Fanout  Cap    Slew   Delay  Time    (changed top of run 034, slow corner, coupling 2, ECO extraction)
        3  0.036  0.358  1.411   5.696 v u_subarray.event_mask[15]$_DFF_PP0_/Q (sdfrtp_1)
        6  0.078  0.303  1.064  10.378 v eco_holdoff_12077/X (or3_4)
        4  0.036  0.218  0.588  12.169 ^ eco_holdoff_12080/X (and3_4)
                         0.130  16.748 v u_event_builder.event_number[23]$_DFFE_PP0P_/D
                                -0.433   slack (VIOLATED)

Trials
------

Each trial ran on four threads in a scratch folder, from the routed
database of run 034 or from the start of the ECO stage, and was judged by
the worst setup slack under the estimate on the ECO's own extraction.

1. Setup repair under the estimate on the routed change, with the cells of
   release 1.3 and the nets that the ECO left as they were kept. The repair
   only resized seven cells and took back every buffer that it tried as not
   worth its area: -0.433 to -0.389 ns. A price of area five times as high
   (100 in place of 20) gave the same result.
2. The same repair at the router's high effort, from the placement on. On
   the placement it added 222 buffers and ended at +0.86 ns under the
   estimate on estimated wires, but the first routed round still read
   -1.048 ns. Five
   routed rounds ended at +0.035 ns, with 1,988 cells added in the stage's
   own count. Sign-off's crosstalk check on that layout passed (flat func
   ss +0.369 ns with coupling).
3. The placement repair as before, and high effort only in the rounds on
   routed wires, which now also stop only when setup is met under the
   estimate. This one added 96 cells fewer than trial 2 and passed the
   check too, so we kept it. The stage's rounds:

   ::

      eco: routed wires, round 1: 215 slew and load misses, setup 0.143 ns, hold 0.085 ns, setup -1.629 ns with coupling
      eco: routed wires, round 2: 20 slew and load misses, setup 0.923 ns, hold 0.087 ns, setup -0.005 ns with coupling
      eco: routed wires, round 3: 2 slew and load misses, setup 0.915 ns, hold 0.088 ns, setup -0.024 ns with coupling
      eco: routed wires, round 4: 0 slew and load misses, setup 0.930 ns, hold 0.089 ns, setup 0.003 ns with coupling
      eco: 1892 cells added, 2640 nets routed again

The effort setting is the router's own, so it comes from a hook in the
tool folder that only the ECO stage reads, and the stages of release 1.3
keep their inputs. The ECO DEF of the stage through make equals that of
trial 3 byte for byte.

Result
------

The figures below are from the development build: ``make holdoff``, the
sign-off run of ``signoff/ctu_top_holdoff.toml`` in its own folder and
``make checks-holdoff``, against the figures of run 034. The IR and
current-density figures of that ``make checks-holdoff`` still read the
first layout's sign-off folder and are not quoted here. Run record 036
gives every figure of the release run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 034
     - this run
   * - crosstalk estimate, flat, func ss setup with coupling
     - -0.171 ns
     - +0.316 ns (``u_subarray.test_hit``, logic of release 1.3)
   * - the same at ``event_number[23]``
     - -0.171 ns
     - +0.802 ns
   * - crosstalk estimate, flat hold with coupling
     - +0.029 ns
     - +0.026 ns (capture and shift, ff)
   * - sign-off setup, func ss
     - +0.987 ns
     - +1.101 ns
   * - sign-off hold, worst mode and corner
     - +0.150 ns
     - +0.147 ns
   * - flat setup and hold (own check)
     - +0.986 and +0.132 ns
     - +1.099 and +0.129 ns
   * - cells added, goal
     - 1,588, at most 1,750
     - 1,874, at most 2,050 (raised)
   * - cells removed, resized, moved
     - 797, 0, 0
     - 797, 0, 0
   * - nets routed again, goal
     - 4,406, at most 4,900
     - 4,747, at most 4,900
   * - ``trig_clk`` insertion and skew, func ss
     - 4.560 and 0.664 ns
     - 4.589 and 0.681 ns
   * - ``scan_clk`` skew, shift ss (limit 0.8 ns)
     - 0.741 ns
     - 0.764 ns
   * - worst clock pin slew at tt (limit 150 ps)
     - 149.6 ps
     - 149.5 ps

The worst setup end under coupling is now on the released test-hit logic,
whose wires lie beside the copied logic. The goal for cells added was
raised again from this run, as the Ashikaga-CTU plan says under Camera
hold-off ECO, before the release run. The ``scan_clk`` skew and the clock
pin slew at tt stay the thinnest margins of the changed top.

Not done here: a repair that resizes cells of release 1.3 was not tried,
since the change's own nets sufficed. The stage now ends with an error if
five routed rounds do not meet the estimate, and this run needed four.
