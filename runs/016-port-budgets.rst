Sector port budgets in the four placed contexts
===============================================

The sector is signed off alone against the port budgets of
``signoff/ctu_sector.toml``, and the plan (section Sector port budgets)
requires them to hold in all four placed copies. ``make check-budgets``
now checks that. It times the flat top with each sector's own netlist and
parasitics, one session per mode (func, shift, capture) and corner, setup
at ss and hold at ff, and compares what the top side takes at every sector
pin with the sector's budget. We ran it with ``make THREADS=4
check-budgets`` on the layouts of run record 014 (the sector's route stage
and the top's eco stage, with the parasitics in ``build/checks/spef``). The
six sessions take about a minute, and the check fails.

What the report measures
------------------------

Every figure counts from M, the mean clock arrival at one sector's
registers, taken in the same flat session as the budgets count it: the
midpoint between early and late arrival at each rising-edge register, with
clock gates left out. At ss in func M is 4.109 to 4.132 ns for the four
sectors and 4.041 ns for the top's own 2,595 registers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - pin
     - setup at ss, at most the budget's max
     - hold at ff, at least the budget's min
   * - input
     - A - M, with A the latest arrival at the sector's first cells
     - A - M, with A the earliest arrival at the top's driver
   * - output
     - M + T - u(setup) - R, with R the required time at the sector's driver
     - M + u(hold) - R, with R the latest hold requirement at the top's loads

T is the period of the mode's clock at the sector taps, and u the
uncertainty of that clock in the sector's limits (0.4 ns and 0.05 ns). The
wire that crosses the sector edge is split between the two parasitics
files and has no timing node at the pin, so it is taken whole against the
top at setup and left out at hold. Both err on the safe side by a few ps.

For the camera links the report also gives the top's share, the figure at
the sector pin less the same figure at the top port, which counts from the
top's own mean. The top may keep the sector's max less the chip budget of
``signoff/ctu_top.limits.toml``, 6.5 - 6.0 = 0.5 ns in func.

Each mode must time some groups: trg, tag, mrg, tq, ring and rst_n in func,
the scan chains in shift, and the same as func without rst_n in capture. A
group with no path on the mode's clock fails there, and elsewhere gets an
UNTIMED line of its own. The sector has no capture mode and runs on
scan_clk there as in shift, so its shift budgets apply in capture (today
no sector budget names a mode). scan_en has no budget and is left out.

Derivation
----------

The sector's constraints give each budget with ``at_mean_arrival``, that
is ``-reference_pin P`` for the register P nearest the mean. We looked at
how the timer uses P in a session of the routed sector alone (loaded by
``scripts/flat_design.tcl``, func at ss, ``report_checks`` from
trg_data[5]). A max input delay starts at P's late arrival and a min one
at its early arrival::

   0.003    2.307 ^ g_link[0].u_delay.out_data[23]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   6.500    8.807 v input external delay
   ...
   0.002    2.087 ^ g_link[0].u_delay.out_data[23]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   0.000    2.087 ^ input external delay

For an output the max delay is taken from the capture edge at P's early
arrival and the min from its late arrival, each with the timer's credit c
for the clock path that the launch register and P share. With M0 the mean
of the sector alone, P arrives late at M0 + d and early at M0 - d, and d is
0.11 ns at ss. In the flat top every clock inside the sector comes later by
the tap time. The H-tree adds its own spread, so the late edge moves by a
further t and the early edge by t less. At the tap of u_sector0 t is
0.10 ns at ss (2.128 ns late, 1.925 ns early). M is the flat mean, as
above.

Input, setup. The sector's own check proves, for every register R that the
input reaches, that the delay from the pin to R fits in
T + E(R) - u - setup - (M0 + d + max), with E the early clock arrival. In
the flat top E(R) is later by the tap time less t, so the flat path meets
setup whenever A - M is at most max + d - t.

Input, hold. The sector's check covers data that arrives no earlier than
M0 - d + min. The flat capture edge is later by the tap time and t, so the
flat path meets hold whenever A - M is at least min - d + t.

Output, setup. The sector's check proves that data reaches the pin by
T + M0 - d - u + c - max. In the flat top it leaves later by the tap time
and t, and the top needs it by R, so the condition is M + T - u - R at
most max + d - t - c. This is the time that the outside takes, counted the
way the sector's check counts it.

Output, hold. The sector's check holds the data at the pin until
M0 + d + u(hold) - c - min at least. In the flat top that edge moves by the
tap time less t, and the top's loads need the data no earlier than R, so
the condition is M + u(hold) - R at least min - d + t + c.

In all four the budget carries a residual of d, t and the credit c, which
is a few hundredths of a ns (d - t is 0.01 ns and c was 0.05 ns on the
sector's merged-stream output). The report leaves the residual out and
holds each figure to the budget itself. The flat required times carry the
timer's credit for the clock path that launch and capture share, as the
sector's own check does inside the sector.

Results
-------

Worst figure of each group over the four sectors, from ``make THREADS=4
check-budgets`` on the layouts of run record 014, in ns. Shift and capture
give the same figures to the ps, so they share a column.

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 25 25

   * - group
     - side
     - budget
     - func
     - shift and capture
   * - trg
     - input setup
     - at most 6.5
     - **6.590** (u_sector3 trg_data[0])
     - **10.601**
   * - trg
     - input hold
     - at least 0.0
     - **-0.026** (u_sector0 trg_data[90])
     - **-0.030**
   * - trg
     - output setup
     - at most 6.5
     - 6.456 (u_sector3 trg_ready[4])
     - **10.445**
   * - trg
     - output hold
     - at least 0.0
     - 0.047 (u_sector1 trg_ready[0])
     - 0.043
   * - trg
     - top's share, in and out
     - at most 0.5 (func)
     - 0.314 and 0.421
     - **0.312 and 0.423** (keeps at most -3.5)
   * - tag
     - input setup
     - at most 6.5
     - 6.424 (u_sector3 tag_ready[0])
     - **10.435**
   * - tag
     - input hold
     - at least 0.0
     - **-0.025** (u_sector0 tag_ready[6])
     - **-0.029**
   * - tag
     - output setup
     - at most 6.5
     - 6.466 (u_sector2 tag_data[65])
     - **10.455**
   * - tag
     - output hold
     - at least 0.0
     - 0.047 (u_sector1 tag_data[116])
     - 0.043
   * - tag
     - top's share, in and out
     - at most 0.5 (func)
     - 0.149 and 0.422
     - **0.146 and 0.424** (keeps at most -3.5)
   * - mrg
     - input setup / hold
     - 8.0 / -0.4
     - 1.650 / 0.234
     - 1.661 / 0.230
   * - mrg
     - output setup / hold
     - 9.0 / 0.0
     - 4.417 / 0.121
     - 4.405 / 0.125
   * - tq
     - input setup / hold
     - 8.0 / -0.4
     - 1.335 / 0.035
     - 1.346 / 0.031
   * - tq
     - output setup / hold
     - 9.0 / 0.0
     - 5.537 / 0.152
     - 5.525 / 0.156
   * - ring
     - input setup / hold
     - 8.0 / -0.4
     - 3.638 / 0.197
     - 3.649 / 0.193
   * - ring
     - output setup / hold
     - 9.0 / 0.0
     - 5.707 / 0.031 (u_sector3 ring_out_data[6])
     - 5.696 / 0.035
   * - scan
     - input setup / hold
     - 8.0 / -0.4
     - 2.691 / 0.260 (u_sector0 untimed)
     - **10.696** (u_sector0 scan_in[3]) / 0.034
   * - scan
     - output setup / hold
     - 9.0 / 0.0
     - 4.039 / 0.093
     - 4.028 / 0.097
   * - rst_n
     - input setup / hold
     - 8.0 / -0.4
     - 5.299 / 1.054
     - untimed
   * - scan_mode
     - input
     - 8.0 / -0.4
     - untimed
     - untimed

The spine, ring, scan-out and reset links meet their budgets in every
context. The closest is the ring's return from sector 3 to the top at ff,
0.031 ns above its minimum of 0.0 ns.

Groups over their budgets
-------------------------

In func the camera inputs miss by up to 0.090 ns at ss and 0.026 ns at ff
in all four sectors::

   FAIL u_sector3 trg func setup input: 6.590 ns at trg_data[0], budget at most 6.5 ns, 264 of 264 pins timed on trig_clk
   PASS u_sector3 trg func share input: 0.314 ns between the top port trg_data[768] (6.276 ns, chip budget 6.0 ns) and u_sector3/trg_data[0], the top keeps at most 0.500 ns
   FAIL u_sector0 trg func hold input: -0.026 ns at trg_data[90], budget at least 0.0 ns, 264 of 264 pins timed on trig_clk

The top's own buffers and wire fit in its 0.5 ns. From trg_data[163] to
u_sector0 they take 0.402 ns (0.013 ns of drive, the port buffer 0.167 ns,
a hold buffer of the top's 0.198 ns and 0.024 ns of wire), and the top's
mean is 0.091 ns before the sector's, which leaves a share of 0.312 ns.
The miss comes from where the flat constraints start the chip's 6.0 ns.
``at_mean_arrival`` picks its reference among all registers of the flat
design, a register of u_sector1 at ss whose late arrival is 4.317 ns, and
the input delay counts from there. The port's data is then 6.276 ns after
the top's mean and 6.185 ns after u_sector0's, not 6.0 ns. At ff the
reference is a register of u_sector3 whose early arrival of 1.422 ns lies
0.084 ns before u_sector0's mean, and the top adds only a buf_1 before the
pin. The flat paths themselves are far from failing (trg_data[163] has
+4.917 ns of setup slack at ss and trg_data[90] +0.153 ns of hold slack at
ff), so the fault lies in the budgets and not in the layout. The camera
input budget would need an allowance for that reference, about 6.7 ns for
its max and -0.1 ns for its min. That needs the sector's sign-off again
and was not tried in this run.

In shift and capture the camera links and sector 0's scan inputs miss by
about 4 ns and 2.7 ns::

   FAIL u_sector0 scan shift setup input: 10.696 ns at scan_in[3], budget at most 8.0 ns, 4 of 4 pins timed on scan_clk
   FAIL u_sector3 trg shift setup input: 10.601 ns at trg_data[0], budget at most 6.5 ns, 264 of 264 pins timed on scan_clk

The top's configuration gives its camera ports and scan_in 10.0 ns on
scan_clk in the test modes, while the sector applies its func budgets on
scan_clk in shift. At 50 ns this leaves ample slack in the flat top, and
flat timing passes there, but the sector's own check does not cover these
arrivals. The camera inputs also miss their hold minimum by 0.030 ns
there, as in func. Budgets of the sector for shift alone (about 10.5 ns on
the camera links, 11.0 ns on scan_in and -0.1 ns for the camera inputs'
min) would match the top without a new layout, but they too need the
sector's sign-off again and are not in this run.

What was not checked
--------------------

* rst_n in shift and capture. It follows the trig_rst_n port through the
  top's bypass there, an asynchronous input with no clock, and is reported
  UNTIMED.
* scan_mode in every mode. It reaches no register of the sector and the
  top holds it by case analysis.
* scan_in of u_sector0 in func, which the top holds low by case analysis.
* The typical corner. The report runs at ss and ff only.
* The top alone. With the sectors as macros the top's constraints would
  take a reference among the top's own registers. That context was not
  timed.

No figure passes through an SRAM, since the tag queues' data reaches the
``tq_*`` pins from a register, so none of them rests on the typical-only
SRAM model.

Bad inputs
----------

``make THREADS=4 test-check-budgets`` keeps the check honest. It fails on
a sector configuration with the mrg outputs cut to 3.0 ns, on one with a
budget written in words, on func constraints with a false path through the
ring pins and on a missing parasitics file::

   TEST PASS port budgets with mrg outputs cut to 3.0 ns: FAIL u_sector0 mrg func setup output: 3.605 ns at mrg_valid, budget at most 3.0 ns, 35 of 35 pins timed on trig_clk
   TEST PASS port budgets with the ring untimed in func: FAIL u_sector1 ring func hold input: no path on trig_clk through its 9 pins (ring_in_valid: no path), which mode func must time

Later
-----

The sector got a capture mode of its own and budgets by mode afterwards,
and four budgets were set from this report's measurements on the rebuilt
layouts. Both are in run record 019, and the final figures in run record
020.
