Ashikaga-CTU integration notes
==============================

``ctu_top`` is placed in the trigger ASIC as one hard block of
2,500.56 x 1,942.08 um in sky130hd. It contains four copies of the hardened
sector ``ctu_sector`` (465.06 x 930.12 um each, one in every corner), the
spine logic between them and six SRAMs. It runs on ``trig_clk`` at 75 MHz,
with the APB slave on ``pclk`` at 50 MHz, and uses every routing layer from
met1 to met5. The 32 camera links enter on the west and east edges, and all
other pins sit on the south edge around the die centre. These notes are for
the engineer who places the block. What the ports do is specified in the
Ashikaga-CTU interface, and the floorplan and clocking are derived in the
Ashikaga-CTU plan.

The release status of the block, with the verdict of the release run, is
given in the README and in run record 043.

Release 1.5 keeps the ports, pins, outline, die and register map of
release 1.4 and takes power off the logic with clock gates (the
Ashikaga-CTU plan, section Power). Its layouts differ from those of
release 1.4 throughout, so the figures that the chip's budgets need are
given again in the section Release 1.5 below, from its third release run
(run record 040), and the hand-off's reports hold that run's figures. Unless a
table says otherwise, every other figure below describes the top of
release 1.3 and comes from run record 032. The release run of release 1.4
(run record 036) built the same layouts again byte for byte, with the same
figures. The changed top of release 1.4 has a section of its own below.
The figures of run record 032 come from release 1.3, in which ``make signoff`` built both levels from a clean
clone of commit 3e7e73a, ran sign-off on each and then the project's own
checks. The figures are read from those sign-off runs and from the reports
of the own checks, which ``make handoff`` copies into the hand-off. The
RTL is unchanged, but the layouts differ from those of release 1.2,
because the sector's budgets of ``mrg_ready``, the ring inputs, ``rst_n``
and ``scan_en`` now leave their hold allowance to the top (run record 030),
and the top was built again on the sector's new views. The figures stand in the tables of each section, so
that they can be renewed from the reports of the next layout.


Release 1.6
-----------

Release 1.6 keeps the ports, pin shapes, pin order, outline, die and
register map of release 1.5, and changes the RTL for three faults (the
Ashikaga-CTU interface, sections Time order and the merge, Register access
and Resets). For the chip two of them show at the APB port: a main reset no
longer turns a response that the bridge has already registered into an
error, and ``apb_pslverr`` and ``apb_prdata`` change only after ``pclk``
edges. An access that is in flight when ``trig_rst_n`` falls ends with
``apb_pslverr``, or completes where the main side had already finished it,
and the next access completes normally. Every level is laid out again
(run record 041), and the top and the hold-off ECO once more in the second
layout of release 1.6 (run record 042), so the figures below replace those
of release 1.5 for both tops. The sector of the second layout is that of
run record 041. In the third release run (run record 043) only the hold-off
ECO changed: it moves four of the ring master's mask gates onto a new clock
buffer, so the changed top's figures below are those of run record 043 and
the sector's and the top's those of run record 042, whose DEF and netlists the
third run rebuilt unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (run records 042 and 043)
     - ``ctu_top``
     - changed top
   * - power on ``VDD``: own logic and clock, block
     - 15.593 and 117.629 mW
     - 16.261 and 118.293 mW
   * - each sector (own run)
     - 13.629 mW
     - 13.629 mW
   * - worst setup at ss and hold at ff, sign-off
     - +1.207 and +0.127 ns
     - +1.247 and +0.110 ns
   * - clock insertion, ``trig_clk`` and ``scan_clk``
     - 4.714 and 4.959 ns
     - 4.842 and 5.087 ns
   * - clock skew, func and the test modes (own clock report)
     - 0.624 and 0.699 ns
     - 0.684 and 0.762 ns
   * - clock pin slew at tt
     - 130.7 ps
     - 135.8 ps
   * - static IR drop, ``VDD``
     - 0.264%
     - 0.265%
   * - sector port budgets
     - met
     - met

The sector, the top and the changed top give SIGNOFF PASS, in ``make
signoff`` and in ``signoff run --release``, and every own check passes on
both tops. The SRAMs' share of the power is an estimate, since their view
is typical only.

Release 1.5
-----------

Release 1.5 has the same two tops as release 1.4: ``ctu_top``, and the
changed top with the camera hold-off, which the chip takes. Both now clock
the registers that hold their value in most cycles through clock gates,
and the SRAMs' read ports run only in a cycle with a read. Nothing changes
at the ports: their functions, pin shapes, pin order, outline and die are
those of release 1.4, and ``make handoff`` writes the same sets of views as
before.

Power for the chip's budget, on the bench's workload at tt (sign-off's
``power_mw``, run record 040). The block has one supply pair, so all of it
is drawn from ``VDD`` and returned on ``VSS``; the SRAMs' ``vccd1`` and
``vssd1`` and the sectors' rails are on the same nets. The SRAMs' share is
an estimate, since their view is typical only, and holds the 6 mW that the
limits add for each SRAM.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - ``ctu_top``
     - changed top
     - release 1.4 changed top
   * - each sector (own run)
     - 13.097 mW
     - 13.097 mW
     - 15.652 mW
   * - the top's own logic and clock
     - 15.670 mW
     - 16.193 mW
     - 18.465 mW
   * - six SRAMs, Liberty power
     - 11.497 mW
     - 11.493 mW
     - 19.885 mW
   * - six SRAMs at 6 mW each
     - 36.0 mW
     - 36.0 mW
     - 36.0 mW
   * - block, on ``VDD``
     - 115.554 mW
     - 116.073 mW
     - 136.957 mW

What else differs for the chip, from run record 040:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ctu_top``
     - changed top
   * - worst setup at ss, sign-off and flat
     - +0.908 and +0.876 ns
     - +0.811 and +0.917 ns
   * - worst hold at ff, sign-off and flat
     - +0.121 and +0.098 ns
     - +0.109 and +0.109 ns
   * - clock insertion, ``trig_clk`` and ``scan_clk``
     - 4.697 and 4.927 ns
     - 4.805 and 5.034 ns
   * - clock skew, func and the test modes (own clock report)
     - 0.704 and 0.780 ns
     - 0.688 and 0.765 ns
   * - clock pin slew at tt
     - 124.4 ps
     - 124.5 ps
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.262% and 0.258%
     - 0.263% and 0.258%
   * - sign-off's antenna check
     - no net over the ratio
     - no net over the ratio
   * - sector port budgets
     - met; camera outputs 6.485 of 6.5 ns
     - met; camera outputs 6.442 ns

The sector, the top and the changed top give SIGNOFF PASS in the third
release run and in ``signoff run --release``, ``signoff/pending`` is empty,
and every own check passes on both tops. The changed top's clock tree
differs from the top's in four cells that the ECO sized in their places
(``clkbuf_1_1_0``, ``clkbuf_leaf_33``, ``clkbuf_leaf_37`` of the spine's
tree and the pclk tree's last delay cell), besides the leaf buffers of its
new registers; its views carry the arrivals that result.

The changed top of release 1.4
------------------------------

Release 1.4 has two tops. ``ctu_top`` of release 1.3 is built again,
unchanged, from the RTL and the layout flow. The changed top is the same
block with the camera hold-off of the Ashikaga-CTU interface (``HOLDOFF``
at 0x030 and ``HOLDOFF_VETOES`` at 0x034), made by an ECO on the released
top's routed database (the Ashikaga-CTU plan, section Camera hold-off ECO,
and run records 033 and 035). The chip takes the changed top. Its ports, pin
shapes, pin order, outline and die, and the place of every cell of release
1.3, are those of the release 1.3 top, as sign-off's frozen check holds, so
a floorplan and a grid made for release 1.3 take it unchanged. Its
register map differs from release 1.3 only at 0x030 and 0x034, which read
as 0 there, and with ``HOLDOFF`` left at 0 it behaves as release 1.3.

``make handoff`` writes a whole second set into
``build/handoff/ctu_top_holdoff/``, laid out as ``build/handoff/`` itself
and made by the same scripts from the changed top's own layout: the block's
GDS, netlist, LEF, Liberty and SPEF in ``ctu_top/``, the chip's SDC in
``ctu_top/constraints/``, and the reports. Take that set in place of the
released one. Its ``ctu_sector/`` and ``macros/`` views are the released
ones.

The changed top meets the same targets, and the README gives its figures
against them. What differs for the chip, all from run record 036:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top of release 1.3
     - changed top
   * - worst setup at ss, sign-off and flat
     - +1.205 and +1.226 ns
     - +1.101 and +1.099 ns
   * - worst hold at ff, sign-off and flat
     - +0.142 and +0.134 ns
     - +0.147 and +0.129 ns
   * - clock insertion, ``trig_clk`` and ``scan_clk``
     - 4.395 and 4.632 ns
     - 4.589 and 4.826 ns
   * - clock skew, func and the test modes
     - 0.534 and 0.610 ns
     - 0.681 and 0.764 ns
   * - clock pin slew at tt
     - 117.6 ps
     - 149.5 ps (limit 150 ps)
   * - static IR drop, ``VDD``
     - 0.316%
     - 0.317%
   * - the models against flat timing, the chip's SDC against the own SDC
     - within 0.014 ns and 0.5 ps
     - within 0.014 ns and 0.5 ps
   * - crosstalk estimate, worst flat setup
     - +0.494 ns
     - +0.316 ns in func at ss

The changed top's worst paths stay inside it, so the port budgets and the
pin timing of the models hardly move. The first release run of release 1.4
(run record 034) missed the crosstalk estimate inside the block, and its
views are replaced by those of run record 036.


Hand-off views
--------------

``make handoff`` fills ``build/handoff/`` afresh. The views and SPEFs of
both levels are written from the databases of their ECO stages, which time
the routed layout on the parasitics of sign-off's extractor and repair it
there. At the top that stage also sizes the spine's clock buffers again on
the extracted wires. The GDS and the netlists come from the metal fill
stage that follows, which adds fill shapes and nothing else (see Metal fill
and density), so its netlist is the ECO stage's. Every report is made again
on the same layouts, with parasitics that OpenROAD's extractor takes from
each level's DEF after its ECO stage, with the rules and via resistances
that sign-off uses. The extractor reads no fill, so the fill's effect is
given by the flat reports on grounded fill.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``ctu_top/ctu_top.gds``, ``ctu_top/ctu_top.v``
     - the block's GDS with the sectors and SRAMs merged in, and its
       netlist, in which the sectors are instances of ``ctu_sector``
   * - ``ctu_top/ctu_top.lef``
     - the block's abstract: signal pins, supply pins and obstructions on
       li1 and met1 to met5
   * - ``ctu_top/ctu_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of the block in func mode at ss (1.60 V, 100 C), tt
       (1.80 V, 25 C) and ff (1.95 V, -40 C)
   * - ``ctu_top/ctu_top_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``,
       ``ctu_top/ctu_top_capture_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of the block in shift and capture mode at the same
       corners
   * - ``ctu_top/ctu_top_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the top's own wiring, extracted as sign-off extracts
       them, with max, nominal and min RC
   * - ``ctu_sector/``
     - the same views of the sector: GDS, netlist, LEF, Liberty and SPEF
       at the three corners
   * - ``ctu_top/pins.txt``, ``ctu_top/pins.rst``
     - every pin with its edge, layer and position, and the summary by bus
       that the pin table below is taken from, both written by
       ``scripts/pin_table.py`` from the abstract
   * - ``ctu_top/port_budgets.rst``, ``ctu_sector/port_budgets.rst``
     - the port budgets of each level, written by
       ``scripts/budget_rst.py`` from its sign-off configuration
   * - ``ctu_top/htree.tcl``
     - the clock tree script of the top, with the H-tree from the clock
       pin to the five taps
   * - ``ctu_top/constraints/``
     - the top's constraints for the chip, one plain SDC for each mode and
       corner (``ctu_top_func_ss.sdc`` and so on), described below
   * - ``constraints/``
     - the project's own SDC of each level by mode (func, shift, capture),
       as the flow, the own checks and sign-off read them
   * - ``macros/``
     - the SRAMs' typical Liberty views as the top was timed with them,
       without the 0.04 ns slew limit on their address and mask pins
   * - ``reports/flat/``
     - flat timing of the top with each sector's own netlist and
       parasitics, for every mode at ss, tt and ff
   * - ``reports/flat_fill/``
     - the same flat timing with every fill shape of both levels taken as
       a ground wire (``make check-flat-timing-fill``)
   * - ``reports/fill/``
     - the count of fill shapes and the fill's share of the die on each
       layer of each level, and the worst 700 um window of each metal
       against the LEF's density limit (``LEVEL_window_density.rpt``)
   * - ``reports/clock/``
     - the clock report of each level for every mode at ss, tt and ff,
       with insertion by group, the SRAM clock pins, the tap arrivals and
       the worst skew split into its parts
   * - ``reports/budgets/``
     - the sector's port budgets checked in its four placed contexts, for
       every mode at ss (setup), tt (both) and ff (hold)
   * - ``reports/chip_constraints/``
     - the chip's constraints against the project's own, by port group
   * - ``reports/hold/``
     - the share of cell area taken by hold buffers in each level
   * - ``reports/liberty/``
     - the top's timing models against flat timing of its ports, in every
       mode at ss, tt and ff (``liberty_compare_MODE_CORNER.rpt``)
   * - ``reports/power/``
     - the current density of each level's power grid against the kit's
       limits, from the currents of its sign-off IR run, and the RMS
       current estimate of every clock net (``clock_rms.rpt``, with each
       net's worst case in ``clock_rms_nets.txt``)

The chip uses the files in ``ctu_top/constraints/``, and reads the one of
its corner: ``ctu_top_MODE_ss.sdc`` with the ss views, ``_tt`` with tt and
``_ff`` with ff. The project's own SDC in ``constraints/`` sources the
sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which counts each
port delay from the clock arrival at the block's register nearest the mean
(``-reference_pin``). The chip has neither that file nor, when it times the
block by its Liberty model, the register pin. Its files are the own SDC of
each mode with every port delay turned into a number against the ideal
edge at the block's clock pin, and they source nothing.

An input delay is the budget plus the reference register's arrival, and an
output delay is the budget less it, the late arrival for ``-max`` and the
early one for ``-min``. That is how sign-off's timer reads a reference pin.
The arrival differs by corner, which is why there is one file for each
corner. For example, at ss in func mode the reference register on
``trig_clk`` is clocked 3.887 ns (early) to 4.299 ns (late) after the
clock pin, so the camera inputs get ``-max 10.299`` and ``-min 3.887``, and
the camera outputs ``-max 1.701`` and ``-min -3.887``. Every line carries
its budget and the arrival at ss, tt and ff in a comment, and each file
names the reference registers. The files end with
``set_propagated_clock [all_clocks]``, since the block's own trees count.

``make handoff`` writes the files from the routed top, the ECO stage's
DEF with the hand-off's SPEF of the corner. ``scripts/chip_constraints.tcl``
reads the own SDC of each mode and corner in OpenROAD's timer, the one
that sign-off uses, and notes the reference registers and their arrivals.
``scripts/chip_sdc.py`` then writes the files, each marked as generated.
``make check-chip-constraints`` (also run by ``make handoff`` and ``make
signoff``) reads each file in OpenSTA with nothing but the hand-off's own
views (``ctu_top.v``, ``ctu_top_CORNER.spef``, ``ctu_sector_CORNER.lib``
and ``macros/``) and the kit's cells, with ``source`` refused, and compares
the worst setup and hold slack of every port group with those of the own
SDC on the routed top. Every group agrees within 0.5 ps in every mode at
ss, tt and ff, against a tolerance of 5 ps. The router's timer reads an
output delay with a reference pin against the register's early arrival for
setup and removes the common clock path's pessimism, which put the camera
outputs 0.33 ns tighter at ss than sign-off reads them in run record 021,
so the own SDC is read in OpenROAD's timer here.


Placement and pins
------------------

The block is placed in R0 as drawn. Every signal pin touches the outline.
The camera pins are on met3, 1.36 or 2.04 um apart, and the south pins on
met2 at a 2.3 um pitch. The table is the summary from ``pins.rst``.
Positions run along the edge, x on the south edge and y on the west and
east edges, in um from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 12 26

   * - pins
     - edge
     - layer
     - count
     - position (um)
   * - ``scan_in[3:0]``
     - south
     - met2
     - 4
     - 969.91 to 976.81
   * - ``apb_pwdata``, ``apb_paddr``, ``apb_pwrite``, ``apb_penable``,
       ``apb_psel``
     - south
     - met2
     - 47
     - 979.11 to 1,084.91
   * - ``apb_prdata``, ``apb_pslverr``, ``apb_pready``
     - south
     - met2
     - 34
     - 1,087.21 to 1,163.11
   * - ``daq_data[31:0]``
     - south
     - met2
     - 32
     - 1,165.41 to 1,236.71
   * - ``daq_ready``, ``daq_valid``, ``scan_clk``, ``presetn``, ``pclk``,
       ``trig_clk``, ``trig_rst_n``, ``scan_mode``, ``scan_en``
     - south
     - met2
     - 9
     - 1,239.01 to 1,257.41
   * - ``daq_data[63:32]``
     - south
     - met2
     - 32
     - 1,259.71 to 1,331.01
   * - ``scan_out[3:0]``
     - south
     - met2
     - 4
     - 1,333.31 to 1,340.21
   * - telescopes 0 to 15, 68 pins each
     - west
     - met3
     - 1,088
     - 28.90 to 1,908.42
   * - telescopes 16 to 31, 68 pins each
     - east
     - met3
     - 1,088
     - 33.66 to 1,913.18

Each telescope's pins form one group of about 110 um. On the west edge
telescope 0 is at the south end and telescope 15 at the north end. On the
east edge telescope 16 is at the north end and telescope 31 at the south
end, because sectors 2 and 3 are rotated. Within the group of telescope k
on the west edge the order from south to north is ``trg_valid[k]``,
``trg_ready[k]``, ``trg_data[32k]`` to ``trg_data[32k+31]``,
``tag_valid[k]``, ``tag_ready[k]`` and ``tag_data[32k]`` to
``tag_data[32k+31]``. On the east edge the same order runs from north to
south. For example, telescope 0 takes y = 28.90 to 138.38 um on the west
edge and telescope 31 takes y = 33.66 to 142.46 um on the east edge.
``pins.txt`` gives the position of every pin. ``apb_paddr[1:0]`` are not
read, because every access is a full word.

Each camera pin faces its sector pin about 20 um inside the outline, with
the top's port buffer between them, so the link blocks of the chip are best
placed opposite their telescope's group.


Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, for the cells, the
SRAMs (``vccd1``, ``vssd1``) and the sectors. Its supply pins are the met5
straps of the top's grid, which run across the whole block and reach the
sectors' and SRAMs' met4 by via. The table is the second one in
``pins.rst``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 12 12 16 16

   * - supply
     - layer
     - straps
     - width (um)
     - pitch (um)
     - first strap at
     - extent
   * - ``VDD``
     - met5, horizontal
     - 69
     - 1.6
     - 27.2
     - y = 48.96
     - x = 2.30 to 2,498.26
   * - ``VSS``
     - met5, horizontal
     - 70
     - 1.6
     - 27.2
     - y = 35.36
     - x = 2.30 to 2,498.26

Since met5 is the top layer of the kit, nothing can reach the straps from
above. The chip must join them on met5 at their ends, 2.3 um inside the
west and east edges, for example by continuing each strap outside the block
to a ring. The abstract leaves that margin open on met5.

The static drop limit of 3% per rail is shared as 1.5% in the top and 1.5%
in a sector, since the two drops add at a sector's cells. The whole 3% is
therefore given to the block, and under that split no part of it is left
for the chip's own grid up to the strap ends.

Sign-off's IR check feeds each level at the points where its supply really
enters. The top is fed at the west and east ends of its met5 straps (138
points on ``VDD``, 140 on ``VSS``). A sector is fed where the top's met5
straps drop onto its met4 straps by via4. These points differ between the
four instances, because the sectors sit at different heights and two of
them are rotated. Each instance is fed only by its own set, so the union of
the four would be too kind. The sector's configuration takes the set of
``u_sector0``, which has the fewest on ``VDD`` (528 against 544, with 578
on ``VSS``). ``scripts/supply_feeds.py`` writes both lists into the
``[power]`` tables from the routed DEFs (``make supply-feeds``), and
``make signoff`` fails when the lists no longer match the layouts.

.. list-table::
   :header-rows: 1
   :widths: 14 40 23 23

   * - level
     - fed at
     - drop, ``VDD`` and ``VSS``
     - with every strap fed
   * - top
     - met5 strap ends at the west and east edges
     - 0.316%, 0.311%
     - 0.039%, 0.049%
   * - sector
     - via4 of the top's straps over ``u_sector0``
     - 0.0094%, 0.0052%
     - 0.008%, 0.005%

Both levels stay far inside their 1.5% shares, and together they take
0.33% of the 3%. The top's worst point is the event store's low SRAM
(5.7 mV), which draws its 6 mW from the few straps over it, 880 um from the
west ends. The drops come from the release run's sign-off at the
workload's power (136.4 mW for the block at tt, each SRAM taken at 6 mW,
each sector at its own run's 15.65 mW). Those with every strap fed are
from run record 020, on the layouts of release 1.0, and were not run again.
In run record 024 the sets of ``u_sector1`` and ``u_sector3`` gave the
sector the same drop within 0.0002%, which was not checked again on these
layouts either. The chip's own grid up to the strap ends was not
analysed.

Current density
~~~~~~~~~~~~~~~

``make signoff`` holds every wire and via of both grids to the average
current limits of the technology LEF (``DCCURRENTDENSITY AVERAGE``), with
the segment currents of each level's sign-off IR run
(``scripts/current_density.py``). The LEF states these limits for a
junction at 90 C, and the slow corner is at 100 C. The check therefore
derates them by Black's equation to 100 C, with an activation energy of
0.9 eV and a current exponent of 2, which leaves 0.68 of each limit. The
table gives the worst use of the derated limit per layer, with the currents
of the release run's IR analysis.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - layer
     - top
     - sector
   * - met1 rails
     - 3.4%
     - 3.3%
   * - via, via2, via3
     - 2.9%
     - 2.7%
   * - met4 straps and macro rings
     - 29.5%
     - 0.5%
   * - via4
     - 86.8%
     - none in the sector
   * - met5 straps
     - 19.9%
     - none in the sector

The via4 cuts nearest the strap ends bind. Each is a single 0.8 um cut,
and the one onto ``u_sector1``'s first met4 strap at the west edge carries
1.47 mA against 1.69 mA derated (2.49 mA at 90 C). A chip that feeds the
straps at fewer points than every strap end, or a sector that draws more
than the workload's power, must check these cuts again.

Clock RMS current
~~~~~~~~~~~~~~~~~

Every clock net switches its capacitance twice in each cycle of its clock.
Its RMS current is estimated from the extracted capacitance C of the whole
net and the slews at its driver, with each edge taken as a triangle that
moves C V in one slew: I_rms = C V sqrt(4 f / 3 (1 / t_rise + 1 / t_fall)),
where f is the net's own clock (75 MHz for ``trig_clk``, 50 MHz for
``pclk`` and 20 MHz for ``scan_clk``). ``make check-clock-rms``
(``scripts/clock_nets.tcl`` and ``scripts/clock_rms.py``) reads the flat
top with each sector's netlist and parasitics under its instance, so the
sector's own tree is judged in its real context, driven by its H-tree tap.
Each clock is followed from its pin through every buffer, root mux, delay
cell and clock gate in func, shift and capture, and every register and
SRAM clock pin must be reached. This covers the root nets, the H-tree, the
spine tree, the nets into the SRAMs, the ``pclk`` tree, and in each sector
its tree and the nets behind its 80 clock gates, which are taken to switch
in every cycle. The tables are made at tt, at ff, and with the ff cells on
the max RC extraction of ss. The ff extraction is at min RC, which gives
the least capacitance, and since the wires vary apart from the cells we
take the max RC case too. It raises the worst net from 54.4% to 58.5% of
its limit.

A net's current is largest at its driver, where the whole load charges
through the first wire. The check takes the whole current through the
narrowest drawn wire of each layer of the net, in both levels' DEFs (the
rule's width, or the layer's default where the wire is tapered), which
bounds the wire at the driver and overstates the rest. Patches only add
metal to a wire or via, so they are not taken as widths. met1 and met2 are
0.14 um wide with a limit of 6.1 mA/um, so they bind on every net. On
``htree_trunk_clk`` the driver's pin leaves through a met2 stub of that
width, so there the bound is the real wire. The limits
(``ACCURRENTDENSITY RMS``) are taken as the LEF states them at 90 C,
because they bound self-heating rather than lifetime. With the grid
check's derate to 100 C (0.68) the worst net would use 86.0%.

The release run gives the figures below. Every
worst case is in a 0.14 um met1 wire with the ff cells on the max RC
extraction. The sector's nets are counted in all four instances, which
give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 30 10 14

   * - level
     - clock
     - nets
     - worst net
     - I_rms
     - use of limit
   * - top
     - ``trig_clk``
     - 293: 2 root, 12 H-tree, 267 spine tree, 12 into SRAMs
     - ``htree_trunk_clk`` (0.2005 pF)
     - 0.500 mA
     - 58.5%
   * - top
     - ``trig_clk``
     - spine tree
     - ``clknet_3_3_0_htree_spine_tap_clk``
     - 0.464 mA
     - 54.3%
   * - top
     - ``trig_clk``
     - into SRAMs (estimates)
     - ``clknet_leaf_186_htree_spine_tap_clk``
     - 0.123 mA
     - 14.4%
   * - top
     - ``pclk``
     - 15
     - ``clknet_0__00582_``
     - 0.262 mA
     - 30.6%
   * - top
     - ``scan_clk``
     - 308
     - ``htree_trunk_clk``
     - 0.258 mA
     - 30.2%
   * - sector
     - ``trig_clk``
     - 1,488: 528 tree, 960 behind clock gates
     - ``clknet_4_12__f_clk`` (0.1490 pF)
     - 0.422 mA
     - 49.4%
   * - sector
     - ``trig_clk``
     - behind clock gates
     - ``clknet_leaf_0__00014_``
     - 0.351 mA
     - 41.2%
   * - sector
     - ``scan_clk``
     - 1,488
     - ``clknet_4_12__f_clk``
     - 0.218 mA
     - 25.5%

The check fails on a net over its limit, on a net with no wire on a layer
that has a limit, on a driver without parasitics, on a pin count that
differs between the DEFs and the netlist, on a net that the DEF marks as a
clock but no clock reaches, and on a line that it does not understand.
``make test-clock-rms`` sees it fail with the LEF's limits cut to 0.001 mA
and on a copy of the sector's DEF whose first net behind a clock gate has
lost its wires. The report is ``reports/power/clock_rms.rpt``, and
``clock_rms_nets.txt`` beside it gives each net's worst case.

Still not estimated: li1 and the via cuts have no RMS limit in the LEF and
are not judged, although the cuts at a driver carry its whole current (no
clock net has li1 wires beyond its via landings). The wires inside the
cells and SRAMs, the chip's own wires to the clock pins and the signal
nets were not estimated. The nets into the SRAMs load the clock pins of
the typical-only model, so their figures are estimates.


Clocks
------

``trig_clk`` passes the root mux, where ``scan_mode`` selects ``scan_clk``,
and then the H-tree of ``htree.tcl`` to five taps, the ``clk`` pin of each
sector and the root of the spine's own tree. ``pclk`` has its own root mux
and a tree built to the same insertion. All three clock pins are on met2 in
the middle of the south edge.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - clock
     - pin at x (um)
     - use
   * - ``trig_clk``
     - 1,250.51
     - main clock, 13.333 ns
   * - ``pclk``
     - 1,248.21
     - APB clock, 20 ns, asynchronous to ``trig_clk``
   * - ``scan_clk``
     - 1,243.61
     - scan clock, 50 ns, in shift and capture

The port budgets count from the mean clock arrival at the block's
registers, so the link blocks and the timestamp counter beside the block
must be clocked with the same insertion from the chip's clock point. The
table gives the arrival from the clock pin at the registers in flat timing,
with 5% OCV, for the top's own registers and the sectors' apart. The mean is
that of the midway arrivals, halfway between early and late. The top's
sign-off, which sees the sectors as blocks, counts the budgets from the mean
over the top's own registers, while the camera links start and end at the
sectors' registers. The figures come from
``reports/liberty/liberty_compare_func_ss.rpt`` and ``_func_ff.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12 12

   * - clock
     - registers
     - count
     - ss earliest
     - ss mean
     - ss latest
     - ff earliest
     - ff mean
     - ff latest
   * - ``trig_clk``
     - top's own
     - 2,595
     - 3.783
     - 4.095
     - 4.374
     - 1.380
     - 1.500
     - 1.605
   * - ``trig_clk``
     - sectors'
     - 20,608
     - 3.811
     - 4.074
     - 4.340
     - 1.407
     - 1.521
     - 1.639
   * - ``pclk``
     - top's own
     - 90
     - 3.824
     - 4.030
     - 4.236
     - 1.396
     - 1.472
     - 1.549

The SRAM clock pins are left out of this table. The latest of them
arrives at 4.395 ns at ss, in the clock report below.

As an example, a link block whose registers are clocked 4.10 ns after the
edge at the block's ``trig_clk`` pin at ss may take up to 6.0 ns from its
own clock edge to the ``trg_data`` pins, wire included. One clocked 0.3 ns
earlier gains 0.3 ns of setup on the paths into the block and loses as much
of its hold margin, and the paths out of the block do the opposite.

In shift and capture mode ``scan_clk`` reaches the registers 4.419 to
4.632 ns after its pin at ss and 1.608 to 1.722 ns at ff (late arrivals).
The sector taps arrive within 0.019 ns of each other (2.186 to 2.205 ns at
ss in func mode), with the two west sectors the later ones. The project's
own clock report gives the insertion and skew below, with 5% OCV, against
limits of 6.0 ns and 0.8 ns (``reports/clock/ctu_top_MODE_CORNER.rpt``).
The SRAMs' clock pins are among the sinks, and their arrivals rest on the
typical-only view, so they are estimates. The earliest sink of every clock
is a register. At ss the latest sink of ``trig_clk`` and ``scan_clk`` is an
SRAM pin (``clk0`` of the SRAM of ``u_tag_queue2``), so their insertion and
skew at ss are estimates too. At tt and ff it is a sector register.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - clock, mode
     - latest insertion at ss (ns)
     - skew at ss (ns)
     - skew at tt (ns)
     - skew at ff (ns)
   * - ``trig_clk``, func
     - 4.395
     - 0.534
     - 0.313
     - 0.231
   * - ``pclk``, func
     - 4.236
     - 0.042
     - 0.026
     - 0.018
   * - ``scan_clk``, shift and capture
     - 4.632
     - 0.610
     - 0.354
     - 0.259

The latest insertion at tt is 2.438 ns (``trig_clk``), 2.333 ns (``pclk``)
and 2.566 ns (``scan_clk``).


Port budgets
------------

The budgets are the specification's, as the top's sign-off holds them
(``ctu_top/port_budgets.rst``). Delays are outside the block, in ns, and
the SDC of every mode counts them from the mean clock arrival above (the
chip's files give each as a number against the clock pin, as described
under Hand-off views). Every
input is driven by a sky130_fd_sc_hd__buf_4, every output sees 15 fF, and
the clock pins are driven by a clkbuf_8. The transition limit is 0.75 ns
on every net, the uncertainty is 0.4 ns for setup and 50 ps for hold, and
5% OCV applies to cells and wires.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - ports
     - mode
     - clock
     - input max, min
     - output max, min
   * - ``trg_valid``, ``trg_data``, ``tag_ready`` in, ``trg_ready``,
       ``tag_valid``, ``tag_data`` out
     - func
     - ``trig_clk``
     - 6.0, 0.0
     - 6.0, 0.0
   * - ``daq_ready`` in, ``daq_valid``, ``daq_data`` out
     - func
     - ``trig_clk``
     - 7.3, 0.0
     - 7.3, 0.0
   * - APB inputs and outputs
     - func
     - ``pclk``
     - 8.0, 0.0
     - 8.0, 0.0
   * - ``scan_out``
     - func
     - ``pclk``
     -
     - 10.0, 0.0
   * - ``scan_in``, ``scan_out``
     - shift, capture
     - ``scan_clk``
     - 10.0, 0.0
     - 10.0, 0.0
   * - ``scan_en``
     - capture
     - ``scan_clk``
     - 10.0, 0.0
     -
   * - every functional port
     - shift, capture
     - ``scan_clk``
     - 10.0, 0.0
     - 10.0, 0.0
   * - ``trig_rst_n``, ``presetn``
     - every mode
     -
     - at most 10.0 to any register, no hold
     -

The resets are asynchronous. Their only bound is a maximum delay of 10 ns
from the pin to every register, whatever the clock, and they have no hold
check. ``scan_mode`` is held by case analysis in every mode, and
``scan_en`` in func and shift. In capture mode ``scan_en`` is timed as an
input on ``scan_clk``, so that its switch between shift and capture is
checked at every scan flop and clock gate of the top and the sectors.


Timing models
-------------

The block has a Liberty model for each mode and corner. Each is written
from the top's ECO database in a session of its own mode and corner, with
the top's own parasitics at that corner (the SPEF of the hand-off) and the
mode's constraints without their driving cells, which would otherwise be
counted into every arc. The sectors are timed there by their own Liberty
views of the same mode and corner. So for the model, a sector's setup and
hold checks at its pins are endpoints and its clock-to-output arcs are
startpoints, and the H-tree up to each sector's ``clk`` pin is part of every
camera-port figure. Each model has these groups:

* setup and hold of every data input against its clock pin, and latest and
  earliest clock-to-output of every output, in its mode,
* a minimum and maximum clock tree path for each clock of its mode, which
  cover only the top's own registers and leave out the sectors' trees, the
  SRAMs and OCV (at ss for a rising edge with no slew, 3.95 and 4.15 ns for
  ``trig_clk`` in func mode and 4.16 and 4.37 ns for ``scan_clk`` in shift
  and capture mode, against the flat arrivals under Clocks),
* pin capacitances, and the transition and capacitance limits.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 26 22

   * - model
     - mode
     - clocks
     - ports with arcs
     - held by the model's constraints
   * - ``ctu_top_CORNER.lib``
     - func
     - ``trig_clk``, ``pclk``
     - every functional port, and ``scan_out`` on ``pclk``
     - ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` at 0
   * - ``ctu_top_shift_CORNER.lib``
     - shift
     - ``scan_clk``
     - every functional port, ``scan_in`` and ``scan_out``
     - ``scan_mode`` and ``scan_en`` at 1, ``trig_clk`` and ``pclk`` at 0
   * - ``ctu_top_capture_CORNER.lib``
     - capture
     - ``scan_clk``
     - as in shift, and ``scan_en``
     - ``scan_mode`` at 1, ``trig_clk`` and ``pclk`` at 0

Every model holds the same cell, ``ctu_top``, so that the chip's netlist
links to any of them unchanged, and each has a library name of its own
(``ctu_top_ss`` in func mode, as in release 1.0, ``ctu_top_shift_ss`` and
``ctu_top_capture_ss``). The chip times each mode in a session of its own,
with its SDC of that mode and the block's model of the same mode and
corner, and reads exactly one model of the block there. Two models in one
session would define ``ctu_top`` twice, and several corners in one session
give the fast view the slow delays. Note that in shift and capture every
port of the block is timed on ``scan_clk``, including the camera, DAQ and
APB ports, as the budgets above give them.

The scan chains and ``scan_en`` pass through the sectors. The sector's func
views hold ``scan_en`` low and carry no check on it, so the sector has
shift and capture views too, written the same way, which only the top's
model sessions read (they are not in the hand-off). A capture model written
on the func views of the sector read the setup of ``scan_en`` 6.052 ns
optimistic at ss, from the top's own registers alone (run record 022). The sector's shift
views equal its func views, since the scan inputs of its flops are timed
in func mode as well.

The 5% OCV of each mode's SDC was left on while the models were written.
The setup and hold values therefore carry the OCV of the block's own clock
and data paths, while the clock-to-output arcs are plain delays. The chip
applies its own 5% OCV to the model as to any cell and must not derate its
checks, which is how the comparison below timed it.

The models give the resets only setup checks against the mode's clock
(-3.1 to -3.9 ns at ss in func mode, and -3.1 to +3.1 ns in shift and
capture, where each reset pin follows its port through the bypass). The
chip should replace them by the 10 ns bound above.

``scripts/liberty_compare.tcl`` times every port of the flat top (its
netlist and SPEF with each sector's own) and of the model in the same
surroundings (the mode's clocks, case analysis, drivers and loads, 5% OCV,
ports at the ideal clock edge, no uncertainty), and fails where a port
group's model figure differs from flat by more than 0.02 ns at any port.
``make liberty-compare`` runs it in every mode at ss, tt and ff. The table
gives the largest difference (model less flat, ns) over the ports of each
group, at ss, tt and ff. Shift and capture give the same figures in every
group that they share.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - group
     - figure
     - func
     - shift and capture
   * - ``trg_valid``, ``trg_data``
     - setup
     - -0.003, -0.002, -0.001
     - -0.003, -0.002, -0.001
   * -
     - hold
     - +0.003, +0.002, +0.001
     - +0.003, +0.002, +0.001
   * - ``trg_ready``
     - max
     - +0.012, +0.005, +0.002
     - +0.014, +0.006, +0.002
   * -
     - min
     - -0.004, +0.001, +0.000
     - -0.003, +0.001, +0.001
   * - ``tag_ready``
     - setup
     - -0.003, -0.002, -0.001
     - -0.003, -0.002, -0.001
   * -
     - hold
     - +0.003, +0.002, +0.001
     - +0.003, +0.002, +0.001
   * - ``tag_valid``, ``tag_data``
     - max
     - +0.012, +0.005, +0.002
     - +0.014, +0.006, +0.002
   * -
     - min
     - -0.004, +0.001, -0.000
     - -0.003, +0.001, +0.001
   * - ``scan_in``
     - setup, hold
     -
     - within 0.003, 0.002, 0.001
   * - ``scan_en``, capture only
     - setup, hold
     -
     - within 0.002, 0.002, 0.001
   * - DAQ, APB and ``scan_out``
     - every figure
     - within 0.005, 0.004, 0.001
     - within 0.007, 0.003, 0.001

The models agree with flat timing within 14 ps at ss, 6 ps at tt and 2 ps
at ff at every port in every mode. The sector's views keep the derates of
its constraints and are written on the same parasitics from sign-off's
extractor as flat timing. On the layouts of run record 014,
whose sector views had neither, the func model read the camera ports up to
0.354 ns optimistic at ss. The camera links at the chip can therefore be
timed with the models, and every group, the camera groups included, is held
to the same 0.02 ns. ``make test-handoff`` shows the comparison failing on
a func model whose ``daq_valid`` arcs are 20% slow, one whose
``tag_valid[5]`` arcs are 0.1 ns late (+0.116 ns against flat), and a shift
model whose ``scan_in[0]`` checks are 0.1 ns larger (+0.097 ns).

Flat timing of the top, with the netlists and parasitics of both levels,
passes in every mode at ss, tt and ff (``reports/flat/``). Its least setup
slack is +1.226 ns, in func mode at ss, from ``daq_ready`` to the event
store's read pointer (``u_event_store.read_pointer[7]``). Its least hold
slack is +0.134 ns at ff in every mode, inside each of the four sectors, on
the scan input of a link FIFO's read select
(``g_link[1].u_fifo.g_entry[0].word[24]`` to
``g_link[1].u_fifo.read_select[0]``).


Sector port budgets
-------------------

Chip integration does not place the sector alone, but its budgets explain
the figures inside the block and are delivered with it
(``ctu_sector/port_budgets.rst``, checked in the four placed contexts in
``reports/budgets/``). They count from the mean clock arrival at the
sector's registers, on ``trig_clk`` in func mode and on ``scan_clk`` in
shift and capture mode.

.. list-table::
   :header-rows: 1
   :widths: 48 10 21 21

   * - ports
     - dir
     - max (ns)
     - min (ns)
   * - ``trg_valid``, ``trg_data``, ``tag_ready``
     - in
     - 6.9 (10.9 in shift and capture)
     - -0.1
   * - ``trg_ready``, ``tag_valid``, ``tag_data``
     - out
     - 6.5 (10.5 in shift and capture)
     - 0.0
   * - ``tq_valid``, ``tq_data``, ``scan_mode``
     - in
     - 8.0
     - -0.4
   * - ``mrg_ready``
     - in
     - 4.0
     - 0.0
   * - ``ring_in_*``
     - in
     - 8.0
     - 0.0
   * - ``rst_n``
     - in
     - 8.0
     - 0.4
   * - ``scan_in``
     - in
     - 8.0 (11.0 in shift and capture)
     - -0.4
   * - ``scan_en``, capture mode only
     - in
     - 20.0
     - 0.2
   * - ``mrg_valid``, ``mrg_data``, ``mrg_free``, ``tq_ready``,
       ``ring_out_*``, ``scan_out``
     - out
     - 9.0
     - -0.1

We derive them as follows.

* A camera link passes the top's port buffer and about 20 um of wire
  between the block's pin and the sector's. We give that 0.5 ns, so the
  sector's outputs see the top's 6.0 ns as 6.5 ns, and 10.0 ns in the test
  modes as 10.5 ns.
* The camera inputs get 0.4 ns more. The top counts its 6.0 ns from its
  reference register's late arrival, while the sector's registers capture
  on their early one, so the H-tree's OCV and the gap between that register
  and the sector's mean come on top. Their minimum is -0.1 ns, because the
  reference register arrived up to 0.08 ns before the sector's mean at ff
  when the budgets were set (run record 016).
* The spine, ring and scan links are registered at both ends. With 8.0 ns
  outside an input, 13.333 - 0.4 - 8.0 = 4.93 ns are left inside the
  sector for the input buffer, up to 450 um of wire, the handshake or ring
  decode and the scan flop's setup.
* An output leaves a register through a large buffer at the pin in about
  1.5 ns. With 9.0 ns outside, the top has 9.0 - 4.93 = 4.07 ns for the wire
  between two partitions. The longest such hop, the ring from sector 1 to
  sector 2 along the top edge (about 1.9 mm), takes about 4.4 ns from the
  launching clock edge to the receiving pin (0.8 ns of clock-to-output, 2.5
  to 3.0 ns of buffered wire, 0.2 ns of tap and tree difference and 0.4 ns
  of OCV), well inside the receiver's 8.0 ns. These outputs hold 0.1 ns
  past the mean, since sector 3's ring output needed 0.05 ns more for the
  ring master's register at ff in the rebuilds of run record 019.
* The -0.4 ns on those inputs is the hold allowance. A register in a sector
  and one in the spine share only the H-tree up to its centre, so about
  4 ns of each clock path is not common, and 5% OCV on both sides costs
  2 x 0.05 x 4 = 0.4 ns. Each sector carries this delay on its own inputs,
  sized for the worst of its four contexts.
* ``mrg_ready``, the ring inputs, ``rst_n`` and, in capture, ``scan_en``
  come from the top's registers over long buffered nets, which arrive at
  least 0.20 ns after the sector's mean at ff in every context (0.74 ns
  for ``rst_n``, 0.56 ns for ``scan_en``, run record 029). The top
  therefore carries their hold allowance, and their minimum is 0.0 ns,
  0.4 ns for ``rst_n`` and 0.2 ns for ``scan_en``. With -0.4 ns the sector
  padded its reset tree by 3.5 ns, on the path that the test modes bound
  by 10 ns from ``trig_rst_n`` (run record 030). ``mrg_ready`` arrived
  within 1.9 ns at ss and gets 4.0 ns, which leaves the merge tree 8.9 ns.
* Sector 0's chains start at the top's ``scan_in`` ports, which have 10.0 ns
  outside in the test modes, and cross the top's bottom band, so
  ``scan_in`` gets 11.0 ns there.
* In capture mode ``scan_en`` gets 20.0 ns, the top's 10.0 ns and the buffer
  tree that carries it to the four sectors.

``make check-budgets`` passes every budget in every context and mode at ss,
tt and ff. The table gives the figures that come closest to their budgets,
the maxima at ss and the minima at ff unless the row names tt.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - ports
     - mode
     - in context (ns)
     - budget (ns)
     - where
   * - camera inputs, max
     - func
     - 6.589
     - 6.9
     - sector 2, ``trg_data[54]``
   * - camera outputs, max
     - func
     - 6.462
     - 6.5
     - sector 0, ``tag_data[96]``
   * - camera inputs, max
     - shift, capture
     - 10.600
     - 10.9
     - sector 2, ``trg_data[54]``
   * - camera outputs, max
     - shift, capture
     - 10.451
     - 10.5
     - sector 0, ``tag_data[96]``
   * - camera inputs, min
     - shift, capture
     - -0.039
     - -0.1
     - sector 0, ``trg_data[140]``, at tt
   * - camera outputs, min
     - every mode
     - 0.041
     - 0.0
     - sector 1, ``trg_ready[1]``, and sector 2 in shift and capture
   * - ``scan_in``, max
     - shift, capture
     - 10.771
     - 11.0
     - sector 0, ``scan_in[3]``
   * - ``scan_en``, max
     - capture
     - 13.213
     - 20.0
     - sector 0
   * - spine, ring and scan outputs, min
     - func
     - 0.002
     - -0.1
     - sector 3, ``ring_out_data[7]``


Resets
------

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers. The chip must hold each low for at least its
minimum length, counted in cycles of both clocks (Ashikaga-CTU interface,
section Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - reset
     - minimum length
     - what it clears
   * - ``trig_rst_n``
     - 8 ``trig_clk`` cycles and 4 ``pclk`` cycles
     - every register on ``trig_clk`` in the top and the sectors, and an
       APB access in flight ends with ``apb_pslverr`` unless the main side
       had already finished it
   * - ``presetn``
     - 4 ``pclk`` cycles and 4 ``trig_clk`` cycles
     - the APB side only

After ``trig_rst_n`` rises, ``trg_ready``, ``tag_valid`` and ``daq_valid``
stay low until the third to sixth rising edge of ``trig_clk``, and APB
accesses that start within 8 ``pclk`` cycles may end with ``apb_pslverr``.
In ``scan_mode`` every reset pin inside the block follows its reset port
through a bypass, so the tester must hold both resets high while shifting.


Test
----

The block is full scan, with four chains on one shift clock.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - use
   * - func
     - 0
     - 0
     - normal operation, with ``scan_clk`` and ``scan_in`` held low
   * - shift
     - 1
     - 1
     - the chains shift on ``scan_clk``, with ``trig_clk`` and ``pclk``
       stopped
   * - capture
     - 1
     - 0
     - one capture pulse on ``scan_clk``, every register on its functional
       input

Both levels are timed in capture mode too, with every register on
``scan_clk``. ``scan_en`` is left free there and timed as an input on
``scan_clk`` with 10 ns outside at the top, so its change between shift and
capture must come 0 to 10 ns after a ``scan_clk`` edge, counted from the
mean clock arrival like every port budget.

Chain k runs from ``scan_in[k]`` through sectors 0, 1, 2 and 3, then through
the top's ``trig_clk`` registers and last its ``pclk`` registers, to
``scan_out[k]``. It needs no lockup latch. The shift rate is 20 MHz
(``scan_clk`` at 50 ns), so one load of the longest chain takes
5,824 x 50 ns = 291 us. The lengths come from the chain trace with which
``make check-scan-chip`` starts, on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 14 16 22

   * - chain
     - sectors
     - top ``trig_clk``
     - top ``pclk``
     - flops in all
     - inversions
   * - 0
     - 4 x 1,288
     - 648
     - 22
     - 5,822
     - 118
   * - 1
     - 4 x 1,288
     - 649
     - 23
     - 5,824
     - 48
   * - 2
     - 4 x 1,288
     - 649
     - 22
     - 5,823
     - 84
   * - 3
     - 4 x 1,288
     - 649
     - 23
     - 5,824
     - 342

The chains invert between some flops, so the expected scan-out values must
be taken from the netlists of both levels. The scan shift simulation of the
project flushes every chain of the chip netlist with 0s and 1s.


Routing over the block
----------------------

The abstract closes li1 and met1 to met5 over the whole block, except a
5 um margin along the outline where it keeps the real shapes. The chip can
therefore route nothing across the block. Signals reach it only at its pins
on the outline, and the supply only at the met5 strap ends. Each camera
edge carries 1,088 met3 pins along about 1,880 um.


Metal fill and density
----------------------

The abstract closes every metal over the block, so the chip's fill cannot
reach inside it, and the block is filled at both levels. A sector fills
met1 to met4 inside its own cell, and the top fills met1 to met4 in its own
area and met5 over the whole die, the sectors included. The fill is square
and floating, on the kit's fill layers (datatype 28, for example met2 fill
on 41/28), and lies in each level's top cell. On met1 to met4 the squares
are 3.0 um (1.5 um where a gap is narrower), 2.0 um apart and at least
1.5 um from any other shape on the layer, which covers 36% of an open area.
On met5 they are 5.0 um, 3.0 um apart and 3.0 um from the straps and the
H-tree, which covers 39%. No fill is drawn within 3 um of the outline.
The clock trees (the H-tree, the spine and ``pclk`` trees and each sector's
tree) and the links between the sectors' pins and the spine and ring
(``mrg_*``, ``tq_*``, ``ring_*`` with their buffers) keep 4 um to any fill
on their own layer and on the layers above and below, and the top's met5
fill keeps the same distance from each sector's kept met4 wires.

The table gives the metal density of the whole die (drawn metal and fill
over the die area) before and after the fill. The kit's density deck,
which sign-off runs at both levels, allows at most 60% (76% on met5). The
figures after the fill come from the sign-off runs of the release run. Those
before are the same figures less the fill's share of the die in
``reports/fill/`` (at the top, with each sector's fill counted over the four
sectors' share of the die), since the deck was not run on the unfilled GDS
of these layouts. On the layouts of run record 023 that difference matched
the deck's reading of the unfilled GDS on every layer to 0.1%. The top's
figures include the sectors and SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - layer
     - sector before
     - sector after
     - top before
     - top after
   * - li1
     - 55.1%
     - 55.1%
     - 28.1%
     - 28.1%
   * - met1
     - 33.1%
     - 33.2%
     - 24.1%
     - 25.3%
   * - met2
     - 13.8%
     - 14.0%
     - 11.7%
     - 17.4%
   * - met3
     - 15.3%
     - 16.0%
     - 8.9%
     - 14.5%
   * - met4
     - 21.8%
     - 24.6%
     - 13.2%
     - 19.8%
   * - met5
     - 0
     - 0
     - 11.5%
     - 29.4%

li1 is not filled. The sector's li1 is at 55%, close to the 60% bound,
because the cells alone set it, so nothing may be added there. The
sector's routing leaves little room of 4.5 um or more, so its fill is small
(3,036 shapes), while the top's channels, spine and met5 take 157,292.

The technology LEF adds a local limit for met1 to met4, at most 70% in any
700 x 700 um window stepped by 70 um, which the kit's deck does not
measure. ``make check-window-density`` (``scripts/window_density.py``)
reads the rule of every layer from the LEF and measures it on each level's
final GDS, with the drawn, pin and fill shapes of the whole hierarchy, so
the top's figures include the sectors and SRAMs. Windows step from the
die's lower left corner. Where the last one would reach past the die, one
more is placed against the far edge, so the edge strip is judged at the
full window size. On an axis shorter than the window the window is cut to
the die, which at the sector leaves five windows of 465 x 700 um. The LEF
gives li1 and met5 no such rule, so they are not judged. The table gives
the worst window of each layer in the release run, with its lower left
corner in um. Both levels pass with a wide
margin. The fill covers at most 36% of the open area that it is put in, so
a window can reach 70% only where more than half of it is drawn metal.
Each of the top's worst windows holds part of an SRAM. The check of the top
took about a minute on four threads.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - layer
     - sector worst
     - at (um)
     - top worst
     - at (um)
   * - met1
     - 33.6%
     - 0, 70
     - 28.4%
     - 1610, 210
   * - met2
     - 14.7%
     - 0, 140
     - 25.4%
     - 700, 1120
   * - met3
     - 16.3%
     - 0, 70
     - 23.0%
     - 840, 1190
   * - met4
     - 26.1%
     - 0, 140
     - 28.7%
     - 840, 980

The extractor leaves the fill out of the parasitics, so the SPEFs and
timing models do not include it. To bound its effect, every fill shape was
also taken as a ground wire, which couples at least as much as floating
fill, and flat timing was run again (``make check-flat-timing-fill``, first
in run record 023). In the release run total wire capacitance at ss rose
0.29% in the sector and 3.3% in the top, and 0.05% and 0.68% on the clock
nets, summed over the SPEFs with and without the grounded fill. Worst setup
at ss went from +1.226 to +1.225 ns (func), and worst hold at ff from the
+0.134 ns above to +0.133 ns. The chip can therefore time the block on the
delivered SPEFs, with the flat reports on grounded fill as the bound.


SRAM views
----------

The six SRAMs (two sky130_sram_2kbyte_1rw1r_32x512_8 and four
sky130_sram_1kbyte_1rw1r_32x256_8) have only a typical Liberty view (1.8 V,
25 C), which stands in at every corner with a 10% derate. Their read data
come after the falling edge, and every read port feeds a register beside
the macro with no logic. Every figure of a path through an SRAM is
therefore an estimate, flat timing and the models included. Of the port
paths, only those from ``daq_ready`` end at an SRAM pin (the event store's
read select ``csb1``), and every output leaves a register. The view's
0.04 ns slew limit on the address and mask pins is not met by any cell of
the kit and is held to the SDC's 0.75 ns instead.


Open items and what was not checked
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - state
   * - release verdict
     - given in the README and in run record 032
   * - IR drop of the chip's own grid up to the strap ends
     - not analysed; the block takes the whole 3%
   * - metal density
     - the kit's whole-die deck passes at both levels, and the LEF's 70%
       in 700 um windows passes at both (``make check-window-density``,
       worst 33.6% on the sector's met1 and 28.7% on the top's met4 in the
       release run). li1 and met5 have no
       window rule in the LEF and are not judged in windows
   * - coupling to the fill
     - not extracted, bounded by flat timing on grounded fill; the top's
       met5 fill over a sector's unkept met4 wires is in neither level's
       extraction
   * - crosstalk
     - estimated by the layout tool's coupling-aware timing at its factor
       2 (``make check-crosstalk``, first in run record 026) on each level's
       routed database and on the flat top, in every mode at ss and ff. The
       flow's repairs time with the same estimate from placement on (run
       record 028), and with the sector budgets of run record 030 the
       design meets it at both levels and flat. In the release run the
       sector's setup at ss reads +0.109 ns (func, into ``u_tags.head``),
       and its hold at ff +0.070 ns in every mode. The top alone reads
       +0.694 ns (setup, func) and +0.049 ns (hold, capture). The flat top's
       setup at ss reads +0.494 ns in func, and +1.185 ns and +1.418 ns in
       capture and shift, where the reset tree's recovery from
       ``trig_rst_n`` is bounded by 10 ns in the test modes. Flat hold reads
       +0.041 ns at ff. The estimate covers delay alone. Noise, glitches and
       coupling across the sector boundary are not checked, and the factor
       2 has not been compared with a sign-off crosstalk analysis
   * - RMS current of clock nets
     - every clock net of both levels is estimated (3,592 nets by level
       and clock, worst ``htree_trunk_clk`` at 58.5% of the met1 limit in
       the release run). li1, the via cuts, the
       wires inside cells and SRAMs, the chip's wires to the clock pins and
       the signal nets are not estimated, and the nets into the SRAMs are
       estimates
