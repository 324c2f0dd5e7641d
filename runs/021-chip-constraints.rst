Constraints for the chip, and the clock and budget reports at tt
================================================================

The top's own SDC counts every port delay from the register nearest the
mean clock arrival: it sources the sign-off command's ``sdc.tcl`` and
passes ``at_mean_arrival``'s ``-clock CLK -reference_pin PIN`` to each
``set_input_delay`` and ``set_output_delay``. The chip has neither that
file nor, when it times ``ctu_top`` by its Liberty model, the register pin,
so the hand-off's SDC could not be read there. This record adds a plain SDC
for each mode and corner, written from the routed top, and a comparison
that shows it times the top exactly as the own SDC does. It also runs the
clock report and the sector's port budgets at tt. Every figure comes from
the layouts of commit d50f553, whose clock figures at ss and ff are those of
run record 020, with ``make handoff``, ``make check-clock-sector check-clock-top
check-budgets`` and ``make test-chip-constraints``. Sign-off was not run.

How the numbers are made
------------------------

``scripts/chip_constraints.tcl`` reads the own SDC of one mode and corner
on the top's ECO DEF with the extracted SPEF of that corner, parasitics
first, and notes each port delay with its reference pin and that pin's
early and late clock arrival (rising edge, 5% OCV). ``scripts/chip_sdc.py``
then writes ``ctu_top_MODE_CORNER.sdc``: the own file with ``source`` and
``at_mean_arrival`` taken out and each delay given against the ideal edge
at the clock pin. An input gets the budget plus the arrival, an output the
budget less it, with the late arrival for ``-max`` and the early one for
``-min``. In func mode at ss the reference register on ``trig_clk`` is
``u_top_merge.u_node_root.a_horizon_id[4]`` (3.850 ns early, 4.258 ns
late)::

   set_input_delay -clock trig_clk -max 10.258 [get_ports {trg_valid* trg_data* tag_ready*}] ;# 6.0 + late arrival (ss 4.258, tt 2.367, ff 1.578)
   set_output_delay -clock trig_clk -min -3.850 [get_ports {trg_ready* tag_valid* tag_data*}] ;# 0.0 - early arrival (ss 3.850, tt 2.140, ff 1.427)

The first version read the own SDC in the router's timer, like the other
own checks. OpenSTA then read the camera outputs 0.33 ns looser at ss than
the own SDC had::

   FAIL trg_ready setup: chip 4.9619 ns, own 4.6324 ns, gap +0.3295 (tolerance 0.005)
   FAIL daq_out setup: chip 4.2816 ns, own 4.0528 ns, gap +0.2288 (tolerance 0.005)
   FAIL apb_in setup: chip -12.2810 ns, own 9.3294 ns, gap -21.6104 (tolerance 0.005)

The inputs agreed within 2.5 ps. The path reports showed the cause: for an
output delay with a reference pin the router's timer takes the register's
early arrival for setup (and the late one for hold) and removes the common
path's pessimism (0.076 ns on the H-tree trunk), while OpenROAD's own
timer, which sign-off uses, takes the late arrival for setup with no
removal, as for any output delay. The same own SDC read in OpenROAD gave
4.961 ns at ``trg_ready``, the figure that the plain file gives. The
generator therefore reads the own SDC in OpenROAD. The ``apb_in`` line was
OpenSTA timing the unread ``apb_paddr[1:0]`` as endpoints, which both sides
now leave out.

Comparison
----------

``make check-chip-constraints`` times each file in OpenSTA (``sta``) on the
hand-off's ``ctu_top.v``, ``ctu_top_CORNER.spef``, ``ctu_sector_CORNER.lib``
and the SRAMs' views in ``macros/`` only, with the kit's cells and with
``source`` refused, and compares the worst setup and hold slack of every
port group with those of the own SDC. The tolerance is 5 ps: the delays are
written to 1 ps, which moves a slack by up to 0.5 ps, and 5 ps is a tenth
of the hold uncertainty while a changed budget moves a group by its full
change. Slacks in ns, func mode, own SDC, with the gap (file less own) in
ps:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - group
     - setup ss
     - hold ss
     - setup ff
     - hold ff
     - gaps, ss and ff (ps)
   * - trg_in
     - 2.244
     - 0.655
     - 5.407
     - 0.176
     - +0.2, -0.4, -0.5, -0.2
   * - trg_ready
     - 4.961
     - 1.455
     - 6.249
     - 0.468
     - -0.2, +0.5, +0.4, +0.3
   * - tag_ready
     - 1.496
     - 0.914
     - 5.282
     - 0.209
     - +0.2, -0.5, -0.4, -0.3
   * - tag_out
     - 4.531
     - 1.265
     - 6.121
     - 0.413
     - -0.3, +0.5, +0.4, +0.2
   * - daq_ready
     - 1.626
     - 0.592
     - 4.319
     - 0.132
     - +0.2, -0.5, -0.5, -0.3
   * - daq_out
     - 4.281
     - 0.949
     - 5.174
     - 0.278
     - -0.2, +0.4, +0.5, +0.3
   * - apb_in
     - 9.327
     - 0.675
     - 10.883
     - 0.158
     - +0.5, +0.3, +0.4, -0.4
   * - apb_out
     - 9.175
     - 1.266
     - 10.784
     - 0.362
     - -0.5, -0.3, -0.4, +0.5
   * - scan_out
     - 7.933
     - 1.182
     - 9.049
     - 0.366
     - -0.5, -0.3, -0.5, +0.4

In shift and capture every group is on ``scan_clk``. The least slacks there
are 33.824 ns setup (``scan_en``, capture) and 0.570 ns hold
(``daq_ready``) at ss, and 37.471 ns (``scan_en``) and 0.125 ns
(``daq_ready``) at ff. ``scan_in`` reads 36.109 and 1.907 ns at ss. Every gap in those modes is within 0.4 ps, and at tt within
0.6 ps in every mode. The run ends::

   PASS chip constraints: capture func shift at ss tt ff

Bad input
---------

``make test-chip-constraints`` copies ``ctu_top_func_ss.sdc`` into
``build/checks/tests/chip_constraints/`` with the ``-max`` delay of the
trigger inputs 0.1 ns later (``tests/cases/late_port_delay.py``). That line
also holds ``tag_ready``, so both groups fail::

   FAIL trg_in setup: chip 2.1440 ns, own 2.2438 ns, gap -0.0998 (tolerance 0.005)
   FAIL tag_ready setup: chip 1.3962 ns, own 1.4960 ns, gap -0.0998 (tolerance 0.005)
   TEST PASS chip constraints with trigger inputs 0.1 ns late: FAIL trg_in setup: ...

Clock and budgets at tt
-----------------------

``CLOCK_CORNERS`` and ``BUDGET_CORNERS`` now hold tt, in every mode. At tt
the budget report judges both setup and hold, since the specification's
targets give ss for setup and ff for hold. Every tt report passes, and the
hand-off copies them. Insertion is the latest late arrival, skew the own
report's with OCV:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - clock, level and mode
     - ss
     - tt
     - ff
   * - ``trig_clk``, top, func: insertion, skew
     - 4.393, 0.560
     - 2.459, 0.336
     - 1.647, 0.231
   * - ``pclk``, top, func
     - 4.287, 0.044
     - 2.400, 0.027
     - 1.599, 0.019
   * - ``scan_clk``, top, shift and capture
     - 4.630, 0.635
     - 2.587, 0.377
     - 1.730, 0.258
   * - sector tap arrivals, spread
     - 0.010
     - 0.002
     - 0.005
   * - sector alone, every mode
     - 2.421, 0.299
     - 1.370, 0.191
     - 0.921, 0.141

The least budget margins in the four contexts at tt are 0.232 ns of setup
(``u_sector2/tag_valid[1]`` in func, 6.268 ns against 6.5 ns) and
0.057 ns of hold (``u_sector2/tag_data[86]``, 0.057 ns against 0.0 ns), against
0.039 ns at ss and 0.037 ns at ff. The SRAMs' clock pins count among the
sinks on their typical-only view, so those figures are estimates.

What is open
------------

* The files carry the own SDC's derates, the 10% on the SRAMs included, and
  its Tcl variables (``$data_inputs``, ``$sram_cells``). OpenSTA reads them;
  other readers were not tried.
* The reference registers are those that OpenROAD picks in a session of one
  corner on this layout. Sign-off's own sessions were not re-run against
  them.
* The comparison times the top's netlist, not its Liberty model, which the
  model comparison covers in func mode.
* The other own checks still read the own SDC in the router's timer, so the
  share of the camera outputs in the budget report and the flat timing of
  output ports read 0.33 ns tighter at ss than sign-off does. That errs
  safe and was left as it is.
