Top: first routed layout
========================

The first runs past the clock trees took the top through hold repair, global route, antenna repair,
detailed route, fill and the ECO stage to GDS, on the sector's views at ``FIFO_DEPTH`` 10 (465.06 x
930.12 um, die 2,500.56 x 1,942.08 um). Three things in them changed the flow.

Port buffers
------------

The camera links ran straight from the die edge into the sectors, with no buffer at the top, and the scan
inputs, ``scan_mode`` and ``scan_clk`` had none either, since buffer_ports skips inputs under case
analysis. The core now reaches 2.3 um from the west and east die edges, and the rows between the die edge
and a sector's camera edge stop 1.84 um short of the sector, so each of the 2,176 camera ports gets its
buffer within 7 um of its pin. The sectors' power grids keep only that gap as their halo on the camera
edge, so the rails reach those rows. The remaining inputs get their buffers one by one in
``place.tcl``, and ``repair_design`` buffers any wire over 800 um.

Hold repair
-----------

At global route the router's hold repair found 17 endpoints under the 0.1 ns margin and added 1,503 hold
buffers (4.1% of the cell area), 1,006 of them in front of the camera output buffers, whose hold slack was
0.2 ns or more at ff. The repair also pads ends that meet the margin narrowly. Limited to the ends that
miss the margin, the same repair added 5. The repair's own lines are in the log excerpts of the tool
folder.

The option that does this belongs to the router, so the flow takes it from the tool settings
(``tools/layout_hooks.tcl``, read by ``flow/lib/hooks.tcl``) and passes it to every hold repair.

Signals on met5
---------------

With signals allowed on met5, a write address of the low event-store macro ran 0.7 mm on met5 into its
pin, and no diode could be placed beside the macro's pin row::

   u_event_store.u_sram_low.u_macro/addr0[7]
     via4   partial area ratio    10.67, required    6.00 (VIOLATED)
     met5   partial side ratio 29347.20, required 3872.32 (VIOLATED)

Signals now stop at met4, as in the sectors, and met5 keeps the straps and the clock. Signal wire on met5
fell from 15,552 um to none, and the antenna check after detailed routing found no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - hold buffers
   * - global route, padded hold repair
     - +1.324
     - +0.103
     - 0
     - \-
     - 4.12%
   * - detailed route, missed ends only
     - +1.708
     - +0.099
     - 0
     - 0
     - 0.22%
   * - partial sign-off (timing, layout)
     - +2.009
     - +0.099
     - 0
     - 0
     - \-

Overflow counts real tracks. Global routing left 9 to 18 gcell edges over the derated capacity in the
trunk channel between the event-store macros, each with free tracks, and the detailed router cleared them.

The partial sign-off took 9.5 minutes and passed 14 checks. It failed electrical on two counts::

   fail slew/func/ss_100C_1v60: 100 pins over; worst u_event_store.u_sram_low.u_macro/addr1[8] 0.4281 ns (at most 0.04)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk

Every pin over its slew limit is an SRAM ``addr0`` or ``addr1`` pin at its 0.04 ns Liberty limit, which
no cell meets. They are within the SDC's 0.75 ns, and they need their ``[[timing.macro_pin]]`` entries in
the sign-off configuration. ``scan_clk`` feeds both root muxes and gets a clock buffer at its pin from the
next run on.

Not run in these runs: the DRC and LVS decks, the bench and the other checks of a whole sign-off.
