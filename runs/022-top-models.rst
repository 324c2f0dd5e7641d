Top models in every mode, compared with flat timing at ss, tt and ff
====================================================================

Release 1.0 handed the chip Liberty models of ``ctu_top`` in func mode
only, and compared them with flat timing at ss and ff, with 0.40 ns allowed
on the camera groups. That allowance was set for the 0.354 ns gap of run
record 014 and outlived it, since the gap had fallen to 14 ps by run record
019. These runs hold every group to 0.02 ns, add tt, and add models of the
top for shift and capture, compared the same way. They ran on the layouts
of commit d50f553 (release 1.0) as built in this folder, whose func figures
equal those of run record 020, with ``make top-abstract liberty-compare
test-handoff`` and then ``make handoff``.

Models of the test modes
------------------------

``flow/ctu_top/abstract.tcl`` now takes a mode, reads that mode's SDC
without its driving cells and the sector's view of the same mode, and
writes one model per session. The func models keep their names and came out
byte-identical to those built before the change. A test mode's model has a library
name of its own (``ctu_top_shift_ss``) and the same cell, ``ctu_top``, so
that the chip's netlist links to it unchanged and the chip reads one model
of the block per mode and corner, beside the SDC of that mode.

The top's sessions see each sector through its Liberty view, and the
sector's views were func mode only, with ``scan_en`` held low. To see what
that costs, the shift and capture models were also written once on the
sector's func views (a session outside make, on the same database) and
compared with the same flat tables::

   FAIL scan_en setup: model -6.052 ns from flat at scan_en (tolerance 0.02)   capture, ss
   FAIL scan_en setup: model -1.971 ns from flat at scan_en (tolerance 0.02)   capture, ff

On the func views the capture model only sees ``scan_en`` reach the top's
own scan flops and clock gates (setup 1.277 ns at ss, against 7.329 ns in
flat timing, where the worst endpoints are in the sectors). Every other
group passed, and the shift models differed in four table values only,
since the scan inputs of the sector's flops are timed in func mode too. The
sector therefore gets shift and capture views as well, one session per mode
and corner (``ctu_sector_capture_ss.lib`` and so on), which only the top's
model sessions read. Its shift views equal its func views but for one
rounded digit, and its capture views add the ``scan_en`` checks.

``scripts/liberty_compare.tcl`` takes ``MODE``, with the clocks, case
analysis and port groups of that mode: every port on ``scan_clk`` in shift
and capture, ``scan_in`` and ``scan_out`` in both, and ``scan_en`` in
capture, where it is not held. The tables and reports are named by mode and
corner (``liberty_compare_shift_ss.rpt``), so the func reports of release
1.0 (``liberty_compare_ss.rpt``) are now ``liberty_compare_func_ss.rpt``.

Figures
-------

The tables give, per group, the worst flat figure, the worst model figure
and the largest gap at any port (model less flat), in ns from the clock
edge at the clock pin. The gap is taken port by port, so it need not equal
the difference of the two worst figures. Every group passes 0.02 ns in
every mode and corner.

Func mode:

========== ====== ====================== ====================== ======================
group      figure ss flat, model, gap    tt flat, model, gap    ff flat, model, gap
========== ====== ====================== ====================== ======================
trg_in     setup  0.432 0.428 -0.004     0.054 0.052 -0.003     -0.050 -0.051 -0.002
trg_in     hold   3.141 3.145 +0.005     1.781 1.784 +0.003     1.199 1.201 +0.002
trg_ready  max    6.225 6.234 +0.010     3.416 3.422 +0.006     2.259 2.262 +0.003
trg_ready  min    5.355 5.357 +0.003     2.931 2.931 +0.002     1.944 1.945 +0.001
tag_ready  setup  1.180 1.177 -0.004     0.289 0.287 -0.003     0.075 0.073 -0.002
tag_ready  hold   2.882 2.886 +0.005     1.702 1.706 +0.003     1.166 1.168 +0.002
tag_out    max    6.655 6.664 +0.014     3.623 3.628 +0.006     2.388 2.390 +0.003
tag_out    min    5.166 5.166 +0.003     2.846 2.847 +0.002     1.890 1.891 +0.001
daq_ready  setup  -0.252 -0.251 +0.000   -0.290 -0.290 +0.000   -0.263 -0.263 +0.000
daq_ready  hold   3.209 3.208 -0.001     1.832 1.832 -0.000     1.245 1.245 -0.000
daq_out    max    5.611 5.614 +0.004     3.081 3.083 +0.002     2.036 2.037 +0.000
daq_out    min    4.852 4.849 -0.005     2.648 2.647 -0.003     1.755 1.755 -0.001
apb_in     setup  -2.010 -2.010 +0.001   -1.238 -1.238 +0.000   -0.878 -0.878 +0.000
apb_in     hold   3.148 3.147 -0.000     1.817 1.817 -0.000     1.236 1.236 -0.000
apb_out    max    6.706 6.709 +0.006     3.668 3.670 +0.004     2.411 2.411 +0.001
apb_out    min    5.190 5.189 -0.006     2.815 2.814 -0.003     1.855 1.854 -0.001
scan_out   max    5.949 5.952 +0.004     3.259 3.261 +0.002     2.146 2.146 +0.001
scan_out   min    5.106 5.102 -0.005     2.809 2.808 -0.001     1.859 1.859 -0.001
========== ====== ====================== ====================== ======================

Shift mode. Capture gives the same figures in every one of these groups,
to the picosecond, and adds ``scan_en``:

========== ====== ====================== ====================== ======================
group      figure ss flat, model, gap    tt flat, model, gap    ff flat, model, gap
========== ====== ====================== ====================== ======================
trg_in     setup  0.218 0.213 -0.005     -0.061 -0.064 -0.003   -0.125 -0.127 -0.002
trg_in     hold   3.378 3.383 +0.005     1.909 1.912 +0.003     1.282 1.284 +0.002
trg_ready  max    6.463 6.472 +0.011     3.544 3.550 +0.007     2.342 2.345 +0.003
trg_ready  min    5.570 5.573 +0.004     3.046 3.048 +0.002     2.020 2.021 +0.001
tag_ready  setup  0.966 0.962 -0.005     0.174 0.171 -0.003     -0.001 -0.002 -0.002
tag_ready  hold   3.119 3.124 +0.005     1.830 1.833 +0.003     1.249 1.251 +0.002
tag_out    max    6.892 6.903 +0.016     3.751 3.756 +0.007     2.471 2.474 +0.003
tag_out    min    5.381 5.381 +0.004     2.961 2.963 +0.002     1.965 1.966 +0.001
daq_ready  setup  -0.466 -0.466 +0.000   -0.406 -0.406 +0.000   -0.338 -0.338 +0.000
daq_ready  hold   3.446 3.446 -0.000     1.960 1.960 -0.000     1.328 1.328 -0.000
daq_out    max    5.848 5.853 +0.006     3.209 3.211 +0.003     2.120 2.120 +0.001
daq_out    min    5.067 5.065 -0.004     2.764 2.763 -0.002     1.830 1.830 -0.001
apb_in     setup  -2.223 -2.223 +0.000   -1.352 -1.352 +0.000   -0.952 -0.952 +0.000
apb_in     hold   3.383 3.383 -0.000     1.944 1.944 -0.000     1.318 1.318 -0.000
apb_out    max    6.941 6.946 +0.007     3.795 3.797 +0.004     2.493 2.494 +0.002
apb_out    min    5.403 5.403 -0.004     2.930 2.927 -0.003     1.930 1.929 -0.001
scan_in    setup  -1.003 -1.007 -0.004   -0.712 -0.715 -0.003   -0.505 -0.506 -0.002
scan_in    hold   2.105 2.109 +0.005     1.267 1.269 +0.003     0.838 0.840 +0.002
scan_out   max    6.184 6.189 +0.005     3.386 3.388 +0.003     2.228 2.229 +0.001
scan_out   min    5.318 5.316 -0.004     2.924 2.923 -0.003     1.934 1.934 -0.001
========== ====== ====================== ====================== ======================

Capture mode, ``scan_en``:

========== ====== ====================== ====================== ======================
group      figure ss flat, model, gap    tt flat, model, gap    ff flat, model, gap
========== ====== ====================== ====================== ======================
scan_en    setup  7.329 7.325 -0.004     3.889 3.886 -0.003     2.440 2.438 -0.002
scan_en    hold   3.171 3.171 +0.000     1.838 1.838 -0.000     1.237 1.237 -0.000
========== ====== ====================== ====================== ======================

.. list-table:: Largest gap of the camera groups, model less flat
   :header-rows: 1

   * - comparison
     - tolerance
     - ss
     - tt
     - ff
   * - func, release 1.0 (run record 020)
     - 0.40 ns
     - +0.014 ns
     - not compared
     - +0.003 ns
   * - func, this run
     - 0.02 ns
     - +0.014 ns
     - +0.006 ns
     - +0.003 ns
   * - shift and capture, this run
     - 0.02 ns
     - +0.016 ns
     - +0.007 ns
     - +0.003 ns

Bad inputs
----------

``make test-handoff`` keeps the slow ``daq_valid`` model and adds two, made
by ``tests/cases/offset_liberty_arc.py``, which adds a fixed time to every
delay and check table of one pin::

   TEST PASS liberty compare with slow daq_valid arcs: FAIL daq_out max: model +1.092 ns from flat at daq_valid (tolerance 0.02)
   TEST PASS liberty compare with tag_valid[5] 0.1 ns late: FAIL tag_out max: model +0.114 ns from flat at tag_valid[5] (tolerance 0.02)
   TEST PASS shift liberty compare with scan_in[0] checks 0.1 ns late: FAIL scan_in setup: model +0.096 ns from flat at scan_in[0] (tolerance 0.02)

Under the old 0.40 ns the late ``tag_valid[5]`` model would have passed.

``make handoff`` then ran every check that it depends on (flat timing in
three modes at three corners, budgets, clock reports, hold share), all of
which passed, and copied the six new models to ``build/handoff/ctu_top/``
and the nine reports to ``reports/liberty/``. The 18 view sessions of
``make top-abstract`` took 24 s, and the flat tables and comparisons of
``make -j2 liberty-compare`` 12 s.

Not checked
-----------

* The models were not read at a chip. The rule of one model per session,
  beside the SDC of its mode, is stated in the integration notes.
* The largest gap is +0.016 ns, at ``tag_data[249]`` in shift and capture
  at ss, 4 ps inside the tolerance and on the pessimistic side. Every one
  of the 1,056 camera outputs reads 9 to 16 ps later in that model than in
  flat timing (mean 14 ps, the same in all four sectors), so it is an even
  offset of about 0.2% of the clock-to-output and not one bad arc. It
  scales with the corner (7 ps at tt, 3 ps at ff) and was there in release
  1.0 (+0.014 ns in func at ss). Its cause was not found, and a layout
  with slower camera outputs may take it past 0.02 ns.
* The SRAMs have a typical view only, so the ``daq_ready`` figures, whose
  paths end at an SRAM pin, are estimates in every mode.
* The sector's test-mode views are not part of the hand-off. The top's
  sign-off configuration gives the sector its func views in every mode, so
  sign-off's capture timing of the top does not see ``scan_en`` reach the
  sectors; flat timing and the port budgets cover those paths.
