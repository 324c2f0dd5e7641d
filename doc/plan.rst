Ashikaga-CTU plan
=================

Ashikaga-CTU finds stereo coincidences among the 32 telescopes of a
gamma-ray telescope array and builds events from them. Each camera sends
trigger and heartbeat words with a timestamp in ns. The chip adds the
telescope's pointing delay to every timestamp, merges the 32 links into one
stream in corrected-time order, and slides a 16-entry window over that
stream. When the window's telescopes satisfy one of eight subarray tests,
the event gets a number, a 64-bit record goes out on the DAQ port, and a tag
goes back to every camera that took part.

The chip is built in sky130hd at 75 MHz. Four copies of one hardened sector
partition each take eight links, and the top level around them holds the
final merge, the event logic and six SRAMs. What is seen at the ports and
registers is given in the Ashikaga-CTU interface. This plan covers the
structure, floorplan and clocking, and derives the main sizes and margins.


Levels, clocks and modes
------------------------

There are two levels. ``ctu_sector`` is hardened once and placed four times
(``u_sector0`` to ``u_sector3``), and ``ctu_top`` contains the four sectors,
the spine logic between them and the SRAMs. Each level signs off with its own
configuration (``signoff/ctu_sector.toml`` and ``signoff/ctu_top.toml``),
which includes its locked limits.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - clock
     - period
     - registers
   * - ``trig_clk``
     - 13.333 ns (75 MHz)
     - every register of the sectors and of the top, except the APB side
   * - ``pclk``
     - 20 ns (50 MHz)
     - the APB side of ``ctu_apb_bridge``
   * - ``scan_clk``
     - 50 ns (20 MHz)
     - every register, in shift and capture

The three clocks are asynchronous to each other. Registers switch to
``scan_clk`` through the two root muxes, one for ``trig_clk`` and one for
``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 66

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - use
   * - func
     - 0
     - 0
     - normal operation on ``trig_clk`` and ``pclk``
   * - shift
     - 1
     - 1
     - scan chains shift on ``scan_clk``
   * - capture
     - 1
     - timed
     - scan capture, every register on ``scan_clk``, with ``scan_en`` timed
       as an input

Timing is signed off in all three modes at ss (1.60 V, 100 C) for setup and
hold, and at ff for hold, with 5% OCV on cells and nets. The SRAMs have only a
typical view and take a 10% derate instead.

The capture mode exists for two checks, at both levels. In func mode the paths between
``pclk`` and ``trig_clk`` registers are crossings, bounded in delay but not
checked for hold. In shift mode the scan input of every flop is selected, so
the functional paths are not timed. In capture both clock domains run on
``scan_clk`` while the functional paths are live, so a path from a ``pclk``
register to a ``trig_clk`` register (or back) is an ordinary same-clock path.
If it misses hold, the capture pulse corrupts the pattern. The margin it needs
is derived under Clocking. The second check is the switch between shift and
capture. ``scan_en`` is held by case analysis in func and shift, so in
capture it is left free and timed as an input on ``scan_clk`` with 10 ns
outside, like the other test ports, at every scan flop and clock gate.

The targets are as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - value
   * - clock uncertainty
     - 0.4 ns setup, 50 ps hold
   * - trigger and tag links
     - 6.0 ns input and output delay
   * - DAQ port
     - 7.3 ns input and output delay
   * - APB port
     - 8.0 ns input and output delay on ``pclk``
   * - scan ports in shift
     - 10 ns input and output delay on ``scan_clk``
   * - clock insertion
     - at most 6.0 ns from the pin to every flop and SRAM
   * - clock skew
     - at most 0.8 ns
   * - sector tap arrivals
     - within 0.2 ns of each other
   * - hold buffers
     - under 8% of cell area in each level
   * - sector utilization
     - 52%
   * - plain channels between sectors
     - at most 40 um
   * - static IR drop
     - 3% per rail over both levels
   * - merged trigger to tag at the camera port
     - at most 11 cycles without contention
   * - sustained rates
     - one merged trigger per cycle, one event per four cycles


Units
-----

Every unit is one module in one file. The sector's units, in data-flow
order:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - unit
     - job
   * - ``ctu_link_fifo`` (x8)
     - Input FIFO of ``FIFO_DEPTH`` 32-bit words for one link. Each entry has
       its own clock gate, and ``trg_ready`` comes from a register.
   * - ``ctu_delay_add`` (x8)
     - Adds the link's 16-bit pointing delay to the timestamp modulo 2^30,
       decodes the type, and drops malformed words.
   * - ``ctu_sector_merge``
     - Merges the eight links in corrected-time order with seven merge
       nodes in three levels, keeps the stall timers of the links, and
       sends the root's free bit to the top as ``mrg_free``.
   * - ``ctu_tag_fanout``
     - Takes each tag from the top and offers it on every link in its mask,
       with the tag timeout and discard state of each link.
   * - ``ctu_ring_node``
     - The sector's stop on the register ring, with its registers,
       counters and age-tick prescaler.

The top's units:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - unit
     - job
   * - ``ctu_top_merge``
     - A skid buffer on each sector stream and three merge nodes in two
       levels. A sector's stall timer frees it only while its
       ``mrg_free`` is high.
   * - ``ctu_window``
     - The 16-entry coincidence window with sequence numbers, expiry, and
       the two candidate masks.
   * - ``ctu_subarray``
     - The eight subarray tests in one cycle.
   * - ``ctu_event_builder``
     - Accepts or vetoes, moves the floor, numbers events, and forms the
       DAQ record and the tags.
   * - ``ctu_event_store``
     - A 512-record FIFO in two 512x32 SRAMs, with a prefetch stage in
       front of the DAQ port.
   * - ``ctu_tag_queue`` (x4)
     - A 256-tag FIFO in one 256x32 SRAM for each sector's ``tq`` link.
   * - ``ctu_apb_bridge``
     - The APB slave on ``pclk`` and its request and acknowledge handshake
       with ``trig_clk``. The main side's levels reach ``pclk`` only through
       synchronizers that no reset clears, and the main side keeps a copy
       of each response.
   * - ``ctu_ring_master``
     - Turns register accesses into ring packets and back, and holds the
       top's registers and age-tick prescaler.

The merge tree has ten nodes on the way from 32 links to one stream, seven in
each sector (four, two and one) and three at the top (two and one), so a word
passes five of them. All 31 instances are one module, ``ctu_merge_node``,
whose parameter ``ID_WIDTH`` sets the width of the link or telescope number.
Every node applies the
rules of the Ashikaga-CTU interface, section Time order and the merge,
including its own late test, so the output of each node is in order whatever
its inputs do. A node passes one word a cycle, and its output register can be
refilled in the cycle in which it is taken.

Cells that need special handling sit behind wrappers. ``ctu_sram_512x32``
and ``ctu_sram_256x32`` wrap the SRAM macros. ``ctu_clock_gate`` is an
sdlclkp with its SCE input on ``scan_en``, and ``ctu_clock_mux`` is the root
clock mux. ``ctu_sync`` is the two-stage synchronizer (``sync_first``,
``sync_second``), and ``ctu_reset_sync`` is the reset synchronizer with its
scan bypass.


Pipeline and latency
--------------------

A trigger reaches the top merge's output register seven cycles after it is
taken at its ``trg`` port. The tag for the event that it completes reaches
the camera port eight cycles later, so a tag leaves 15 cycles after the
completing trigger came in. Both pipelines are tabulated in the Ashikaga-CTU
interface, the first in section Time order and the merge and the second in
section Coincidence window and events. The eight cycles of the tag path leave
three cycles of margin against the limit of 11.

Each pipeline crosses between a sector and the spine once, from the sector's
third merge level to the top's skid buffer and from the top's ``tq`` output
register to the sector's tag input register. Both crossings are register to
register and have a full cycle for the wire. The longest is from a sector's
pins to the top merge in the middle of the die, about 1.2 mm.

The one-cycle subarray test is the path we watch first after each synthesis.
In that cycle the test selects one of the two candidate masks, ANDs it with
each of the eight subarray masks, counts the 32 bits and compares the count
with the threshold. A 32-input population count is about eight full-adder
levels deep, and at ss a full adder takes 0.5 to 1.2 ns depending on its
load and input slew, so the count alone can use most of the 12.9 ns left
after the setup uncertainty. Each mask bit also drives eight tests.

The testbench reports ``FIGURE tag_latency_cycles`` from the latency run
(at most 11) and ``FIGURE merge_rate_pct`` and ``FIGURE event_rate_pct`` from
the workload run (at least 100 and 25). The workload is a coincidence of four
telescopes every four cycles, rotating over all 32 telescopes under the rated
traffic defined under Link FIFO depth, and it also gives the activity for
power.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 36 8 18 22

   * - use
     - macro
     - count
     - size (um)
     - ports
   * - event store
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2
     - 683.1 x 416.54
     - write on port 0, read on port 1
   * - tag queues
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 4
     - 479.78 x 397.5
     - write on port 0, read on port 1

The two event-store macros hold the low and high words of each 64-bit record
at one address. The read/write port 0 is used only for writes.

These macros give read data after the falling edge of the clock. Their
Liberty view is typical only (1.8 V, 25 C) and gives 0.38 to 0.53 ns from the
falling edge, while the behavioural model gives 3 ns, so the real figure at ss
is not known. We therefore put no logic on ``dout``. The wrapper captures it
in a register beside the macro at the next rising edge, which leaves half a
cycle (6.67 ns) less the read time, the uncertainty and the register's setup.
Even at the behavioural model's 3 ns that is about 3 ns of slack. Seen from
outside, the wrapper has a read latency of one cycle. Every SRAM timing figure
in this project rests on the typical-only view and is an estimate.

A queue never reads an entry in the cycle in which it is written, since the
macros do not define a read and a write of one address in the same cycle.

The macros' ``addr0``, ``addr1`` and ``wmask0`` pins have a 0.04 ns slew
limit in the Liberty view, which no driver in the library meets at ss. The
constraints hold the whole design to a transition limit of their own instead,
and all three pin groups of all six macros are listed under
``[[timing.macro_pin]]`` with that reason. Each macro is taken at 6 mW for the static drop analysis.


Resets and test
---------------

``trig_rst_n`` and ``presetn`` are synchronized in the bottom band of the
spine by ``ctu_reset_sync``. The synchronized main reset goes through one
more register in the top and from there to the four sectors and to the top's
units, so every part of the main clock domain leaves reset in the same cycle.
What each reset does alone, its minimum length and when each port may be used
again are given in the Ashikaga-CTU interface, section Resets.

In ``scan_mode`` every reset pin, at both levels, follows its
``trig_rst_n`` or ``presetn`` input through a bypass mux placed after the
last register on its path. Without it, a 0 shifted through the reset
distribution register would reset the sectors and clear the chains.

At the top, the four sectors' ``rst_n`` pins have a net of their own from a
held buffer (buf_16) between them, placed before global placement, so the
placement's buffering and the wire-length repair cut it into repeater runs
to each sector. On the net that they shared with the top's 2,300 reset pins,
sector 2's pin hung at the end of a 16-buffer branch, 4.8 ns after the
bypass mux at ss, and the test modes' 10 ns bound from ``trig_rst_n`` through
the sector's own reset tree missed under the crosstalk estimate (run record
038). That buffer in turn hung on a seven-buffer branch of the shared tree,
4.9 ns after the mux on a development layout of release 1.6, and the bound
missed again by 0.5 ns under the estimate, so it now takes its input from a
held buffer of its own beside the bypass mux, over a net that the
wire-length repair cuts into repeater runs. The top's ECO stage also
repairs the test modes against a reset bound of 9.0 ns, since the sectors'
timing views leave out about 1 ns of coupling in their reset trees (run
record 041).

The design is full scan. The RTL has plain flops, and the flow swaps them
for scan flops after the floorplan and stitches four chains per level by
location. Chip chain k runs from ``scan_in[k]`` through sectors 0, 1, 2 and
3, then through the top's ``trig_clk`` registers and last through its
``pclk`` registers, to ``scan_out[k]``. Clock gates pass the clock while
``scan_en`` is high. No chain ends on a synchronizer's first stage.

The chains need no lockup latches because of that order. The spine tree is
aimed at the sectors' mean arrival, and the ``pclk`` tree at the spine's, so
a hop from a sector into the spine or from a ``trig_clk`` to a ``pclk``
register sees only the spread of the trees and OCV. At RTL freeze, with the
spine 0.09 ns ahead of the sectors, flat timing at ff kept at least 0.35 ns
of hold on every such hop, which is more than aiming the spine at the
sectors' mean takes back, and the flat timing check measures it on every
layout. A ``pclk`` register never feeds a ``trig_clk`` register in the chain. The hops between sectors see at most the
tap difference of 0.1 ns, which the hold delay on each sector's inputs covers
as it does for the register ring. Each sector contributes about 1,100 flops
to each chain, and the scan shift simulation flushes every chain with a
pattern of 0s and 1s.


Floorplan
---------

Sector outline
~~~~~~~~~~~~~~

The sector is planned at 15,000 cells. About 4,500 of them are flops, 2,048
of which are the FIFO entries at depth 8, and the rest are merge horizons,
pipeline and tag registers, timers, counters and configuration. With an
asynchronous reset a flop is a dfrtp_1 of 25.02 um², so the flops take
4,500 x 25.02 = 112,600 um². The other 10,500 cells average about 7.6 um²,
between a nand2_1 (3.75 um²) and a mux2_1 (11.3 um²), because they are mostly
the FIFO read muxes, the 30-bit adders and comparators of the delay adders and
merge nodes, and small gates. That gives 79,400 um², and the sector's cell
area is 192,000 um², or 12.8 um² a cell on average.

At 52% utilization the sector needs 192,000 / 0.52 = 369,200 um². A 1:2
rectangle of width w has 2w² = 369,200 um², so w = 430 um, and the sector is
430 x 860 um (369,800 um²). The outline was then set from the first
synthesis, and at RTL freeze it was fixed at 465.06 x 930.12 um, which gives
52.1% for the 19,611 synthesized cells at ``FIFO_DEPTH`` 10. The floorplan
scripts of both levels now take the outlines as settings, so a later netlist
cannot move them.

The 52% counts the synthesized netlist before scan. Scan swaps each flop for
a scan flop that is 6.26 um² larger (sdfrtp_1 against dfrtp_1), which adds
4,500 x 6.26 = 28,200 um² and brings the sector to about 60%. Tap cells, the
clock tree and repair usually add another 7 to 10 points, so we expect 67 to
70% at routing. That is about the most that routes clean on met1 to met4 in
sky130hd, so the sector has little room beyond 15,000 cells. ``FIFO_DEPTH``
moves the size most, since each eight entries per link add 2,048 flops, about
51,000 um² before scan or a quarter of the sector.

Die
~~~

The sectors sit in the corners with a 1,450 um spine between the two columns.

* Across: 20 + 430 + 40 + 1,450 + 40 + 430 + 20 = 2,430 um, that is the
  margin at the camera edge, a sector, the channel to the spine, the spine,
  and the same on the other side.
* Up: 20 + 860 + 40 + 860 + 20 = 1,800 um, that is the margin, sector 0 or 3,
  the channel, sector 1 or 2, and the margin.
* The spine is set by the event store. Its two macros side by side with the
  trunk channel between them take 2 x 683.1 + 60 = 1,426.2 um, which leaves
  11.9 um at each side of the 1,450 um spine.

If the first synthesis makes the sector wider by some amount, the die grows
by twice that across and by four times that in height.

As built, the sector has 19,610 cells at ``FIFO_DEPTH`` 10 (217,631 um² at
synthesis), so the floorplan script makes it 465.06 x 930.12 um at 52.1%,
and the die follows at 2,500.56 x 1,942.08 um with the same margins,
channels and spine. The coordinates below are the first cut for a
430 x 860 um sector; the script derives the built ones from the sector's
abstract. The core of the top reaches 2.3 um from the west and east die
edges, so that a strip of rows between the die edge and each sector's
camera edge holds the buffers of the 2,176 camera ports, each within 7 um of
its pin.

The top's own logic is planned at 14,000 cells, about 179,000 um² at the same
average. The spine has 1,450 x 1,760 = 2,552,000 um² inside the margins, of
which the SRAMs take 1,331,900 um², so the top's logic fills about 15% of
the rest. That leaves room to place it by data flow.

Drawing
~~~~~~~

Not to scale. T is a sector's clock tap, C the center of the H-tree and the
spine's tap, and R the root muxes. The ``=`` segment is on met5 and the ``:``
segments on met4.

::

   +------------------------------------------------------------------------------+
   | +----------+                                                    +----------+ |
   | |          |  +--------------+                +--------------+  |          | |
   | | sector 1 |  |              |                |              |  | sector 2 | |
   | |    R0    |  |  tag queue 1 |                |  tag queue 2 |  |   R180   | |
   | |          |  |              |                |              |  |          | |
   | |          T-:+--------------+                +--------------+:-T          | |
   | |          | :                                                : |          | |
   | |          | :                 event builder                  : |          | |
   | |          | :                 subarray test                  : |          | |
   | |          | :+--------------+     window     +--------------+: |          | |
   | +----------+ :|              |   top merge    |              |: +----------+ |
   |              ========================C=========================              |
   | +----------+ :|  tag queue 0 |       :        |  tag queue 3 |: +----------+ |
   | |          | :+--------------+       :        +--------------+: |          | |
   | | sector 0 | :                       :                        : | sector 3 | |
   | |    R0    | :+---------------------+: +---------------------+: |   R180   | |
   | |          | :|     event store     |: |     event store     |: |          | |
   | |          T-:|        (MX)         |: |       (R180)        |:-T          | |
   | |          |  |                     |: |                     |  |          | |
   | |          |  |                     |: |                     |  |          | |
   | |          |  +---------------------+: +---------------------+  |          | |
   | |          |   DAQ, APB, ring master :  root muxes, resets      |          | |
   | +----------+                         R                          +----------+ |
   +------------------------------------------------------------------------------+

Placement
~~~~~~~~~

Coordinates are in um from the die's lower left corner. The SRAMs' y
positions put each top edge 0.8 um above a multiple of 6.9 um, which is known
to route in this kit, and the event store leaves an 80 um band above the
core's bottom edge.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 12

   * - region
     - x
     - y
     - orientation
   * - sector 0
     - 20 to 450
     - 20 to 880
     - R0
   * - sector 1
     - 20 to 450
     - 920 to 1,780
     - R0
   * - sector 2
     - 1,980 to 2,410
     - 920 to 1,780
     - R180
   * - sector 3
     - 1,980 to 2,410
     - 20 to 880
     - R180
   * - spine
     - 490 to 1,940
     - 20 to 1,780
     -
   * - event store, low word
     - 501.9 to 1,185.0
     - 101.8 to 518.3
     - MX
   * - event store, high word
     - 1,245.0 to 1,928.1
     - 101.8 to 518.3
     - R180
   * - tag queues 0 and 1
     - 501.9 to 981.7
     - 583.1 to 980.6 and 1,342.1 to 1,739.6
     - R180
   * - tag queues 2 and 3
     - 1,448.3 to 1,928.1
     - 1,342.1 to 1,739.6 and 583.1 to 980.6
     - MX

In R0 an SRAM has its read port on the north edge with the read address and
select on the east edge, and its write port on the south and west edges. The
event-store macros are flipped so that both read ports face down to the DAQ
logic in the bottom band and both read-side pin groups open into the 60 um
trunk channel between them. Each tag queue is flipped so that its read port
faces down toward its sector's ``tq`` pins in the middle of the sector's
spine edge, its read-side pins face the sector, and its write-side pins face
the center column. The tag queues line up with the outer edges of the event
store. Queues 0 and 3 stand 60 um above it, and queues 1 and 2 leave a 40 um
band under the core's top edge.

The center column between the tag queues is 1,426.2 - 2 x 479.78 = 466.6 um
wide and holds the top merge at the middle of the die, with the window, the
subarray test and the event builder above it. The band under the event store
holds the DAQ prefetch, the APB bridge and the ring master, where the ring
starts and ends, and the root muxes and reset synchronizers beside their
pins.

The channels between sectors 0 and 1 and between sectors 2 and 3 carry only
wires and have no rows. Between a sector column and the spine, rows start
10 um from the sector, so with the 11.9 um beside the SRAMs they form a strip
about 32 um wide. Rows much narrower than that would get no tap cell. Soft
blockages keep logic out of the trunk channel and the gaps between SRAMs,
which leaves room there for the trunk's buffers and for repair, and keeps the
macros' pins reachable.

Pins
~~~~

In its own frame (R0) the sector has its 16 camera links on the west long
edge, trigger link i with its tag link beside it and link 0 at the south end.
The merged stream, the ``tq`` link, ``clk``, ``rst_n``, ``scan_mode`` and
``scan_en`` are in the middle of the east edge. The ring and the scan chains
come in on the south edge and leave on the north edge, near the east end of
each. The west edge holds 8 x 34 + 8 x 34 = 544 signal pins. On met3 at a 0.68 um
pitch the 860 um edge has 1,264 tracks, so 43% of them are used.

At the top, the camera pins of telescopes 0 to 15 are on the west die edge
and those of 16 to 31 on the east edge, each opposite its sector pin, 20 um
away. Because sectors 2 and 3 are rotated, their link 0 is at the north end.
The DAQ, APB, clock, reset and test pins are at the bottom center.

The top's antenna repair reads each macro input's gate area from its LEF, by
layer. The top's copies of the SRAM LEFs and of the sector's abstract give
every input without one 0.06 um², and every input whose gate area the
abstract gives only on another layer than its pin's (the sector's own wire
from a met3 pin rises to met4 before it reaches the gate) its largest area
once more on the pin's layer. Sign-off's antenna check counts that gate on
the pin's layer, together with the sector's own wire there, which the
abstract states as partial area; without the line the top's repair left one
net over the ratio in release 1.5 (run record 038).

Register ring
~~~~~~~~~~~~~

The ring leaves the ring master in the bottom band and enters sector 0 on its
south edge. It leaves sector 0 on the north edge, crosses the left channel to
sector 1, runs along the top edge of the die to sector 2, crosses the right
channel to sector 3 and comes back along the bottom edge to the bottom band.
The rotation of sectors 2 and 3 turns their south edge to the north, so each
hop across a channel is a straight 40 um wire between facing pins. The scan
chains follow the same path.

The last hop, from sector 3 back to the ring master, is the one sector
output whose hold budget (-0.1 ns after the mean) is tight: the ring
master's input registers are clocked from the spine's tree, which lands up
to 0.16 ns after the sectors, and the top's own hold repair times the
sector's real clock-to-output, which needs no padding. Release 1.5 read
-0.052 ns on the top and -0.127 ns on the changed top (run record 038). Each
of the nine nets of that hop therefore gets one held delay cell
(dlygate4sd3_1, about 0.36 ns at ff) at placement, which the ring's 9.0 ns
setup budget covers many times over.

Power grid
~~~~~~~~~~

The sector has met1 rails and met4 straps, and its power pins are its met4
straps. The top's signals route on met1 to met4 too, so met5 carries only the
top's power straps and the H-tree. A signal on met5 into an SRAM pin could
not be protected from the antenna rule, since no diode fits beside the
macro's pin row. The SRAMs' supplies (``vccd1``, ``vssd1``) are on met4 as well. The
top adds met4 straps in the spine and met5 straps over the whole die,
including the sectors and the SRAMs, which reach their met4 by via.

The static drop limit of 3% per rail is shared as 1.5% in each level, since a
drop in the top's grid and one inside a sector add at a sector's cells. At
the ss supply of 1.60 V that is 24 mV in each level.

Metal fill
~~~~~~~~~~

The top's abstract closes every metal over the block, so each level fills
its own layers after its ECO stage: a sector met1 to met4 inside its cell,
and the top met1 to met4 in its own area and met5 over the whole die. The
fill covers at most 36% of an open area (39% on met5), well under the kit's
whole-die bound of 60% (76% on met5), and keeps 4 um from the clock trees
and the links between the sectors and the spine, on their layers and the
layers above and below, so that their hold margins are not eaten by
coupling that the extractor does not see.


Clocking
--------

``trig_clk`` enters at the bottom center and passes the root mux, which
selects ``scan_clk`` when ``scan_mode`` is high. A scripted H-tree then
carries it to five taps. The trunk rises on met4 through the channel between
the event-store macros to the center of the die. From there a met5 bar runs
left and right at mid-height, over tag queues 0 and 3, to the channels beside
the sectors, and met4 branches in those channels run up and down to the
sectors' ``clk`` pins in the middle of their spine edges. The fifth tap, for
the spine tree, is taken at the center and padded with buffers to the delay
of the sector taps. The trunk is about 0.84 mm long, and each sector branch
about 1.2 mm. The tree's buffers sit in the trunk channel, the center
column and the strips beside the sectors, so only the bar's stretch over
each tag queue, about 480 um, is plain wire.

``pclk`` has its own root mux and a small tree for the APB bridge in the
bottom band. That tree is built to the spine tree's insertion, so that the
two stay within the skew limit when both carry ``scan_clk``.

The sector tree is built by the flow inside the sector from its ``clk`` pin,
with clkbuf_16 alone at every level, so that a change of slew or load at
the pin moves every branch alike, and with a skew bound of 0.05 ns, so that
the tree builder spends no skew on the data paths. The 64 gated FIFO entries
are the main risk to its spread, since gated branches are harder to balance
with the free ones. The spine tree grows from its tap with the same bound.
The placement estimates read its long runs out to the tag queues slower
than the extracted wires, so the top's ECO stage sizes again every spine
buffer whose registers arrive well before the aim, on the extracted wires.

The H-tree's bars and legs keep the cells that the clock stage gave them;
the ECO stage sizes only the spine's branch and tree. The camera ports are
timed from the spine's reference register, so sectors that arrive later
against the spine take the camera outputs over their 6.5 ns and cut the
camera inputs' hold, and the sector views read the sectors' insertion about
0.1 ns early on the extracted wires. Where the routed spine lands late, its
lead costs skew and the hold of the ring's last hop, which has delay cells
of its own (Register ring). Release 1.5's ECO stage sized the legs again to
meet a late spine; on a development layout of the second release run that
put the camera outputs at 6.533 ns and the flat hold under the crosstalk
estimate at -0.002 ns (run record 039), and the stage no longer does so.

Insertion
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - segment (ss)
     - budget
   * - pin through the root mux
     - 0.5 ns
   * - H-tree, root to each tap
     - 2.0 ns, taps matched within 0.1 ns
   * - sector tree, ``clk`` pin to flops and SRAMs
     - 2.3 ns at most, 0.2 ns spread
   * - spine and ``pclk`` trees, tap to flops and SRAMs
     - the sectors' mean arrival, 0.2 ns spread

The longest insertion is 0.5 + 2.0 + 2.3 = 4.8 ns. With the 5% late derate
it is 4.8 x 1.05 = 5.04 ns, which leaves 0.96 ns against the 6.0 ns limit.

Skew
~~~~

The 0.8 ns of skew is shared out as follows, 0.1 + 0.1 + 0.2 + 0.4 = 0.8 ns.

* 0.1 ns between taps. The specification allows 0.2 ns between sector
  taps, and we keep half of it.
* 0.1 ns between the spine tree and a sector tree, whose means are aimed
  at each other.
* 0.2 ns of spread within one tree.
* 0.4 ns for OCV. A register in a sector and one in the spine share only the
  path to the center of the H-tree, and about 4 ns of each clock path is
  uncommon. With 5% on each side that is 2 x 0.05 x 4 = 0.4 ns.

Hold on short links
~~~~~~~~~~~~~~~~~~~

The ring, the scan hops between sectors and the sector-to-spine links are
short and registered at both ends, so their hold margin comes only from the
clock. With about 4 ns uncommon on each side, 5% OCV on both sides costs
0.4 ns of hold at ss. The clock buffers are about 2.6 times faster at ff
(0.07 ns for a clkbuf_8 against 0.19 ns at ss), and the wires change less, so
we take about 2 ns uncommon there and about 0.2 ns. The tap difference of up
to 0.1 ns and the 50 ps hold uncertainty come on top. The hold each link
needs is therefore 0.4 + 0.1 + 0.05 = 0.55 ns at ss and 0.2 + 0.1 + 0.05 =
0.35 ns at ff.

At ss the launching flop's clock-to-output (about 0.6 ns for a dfrtp_1)
covers this. At ff it is about 0.19 ns, so each such input needs about
0.15 ns more, which one delay cell (dlygate4sd3_1, 0.36 ns at ff) gives. The
sector carries this delay on its own inputs, sized for the worst of its four
contexts.

In capture mode the ``pclk`` and ``trig_clk`` trees share only the
``scan_clk`` pin, so the whole insertion of about 4.8 ns is uncommon on each
side. That costs 0.48 ns at ss and about 0.2 ns at ff, plus up to 0.1 ns
between the two trees and the 50 ps uncertainty, and again one delay cell per
path covers it at ff.

Hold buffers
~~~~~~~~~~~~

A sector has about 320 inputs that can need hold delay, the 272 camera
inputs and 48 from the spine, the ring, the scan chains and the reset. With
one dlygate4sd3_1 (10.0 um²) on each camera input and two on each of the
others, that is 368 cells and about 3,700 um², or 1.7% of the sector's
220,000 um² after scan, against the limit of 8%. The top has about
as many (the sector streams, the ring's return, the APB inputs and the
crossing paths that capture mode times) in a similar cell area, so it stays
well under the limit too.


Link FIFO depth
---------------

A trigger waits in its link until every other enabled link has shown a later
word, so ``FIFO_DEPTH`` must hold the words that arrive on one link during
the longest wait. The rated traffic is defined as follows.

* Every enabled camera sends a heartbeat after 200 ns without a word.
* The pointing delays of enabled telescopes differ by at most 1 us.
* Coincidences are spread over all 32 telescopes, and the merge carries one
  trigger per cycle.

Each link then sends a trigger every 32 cycles, 32 x 13.333 = 426.7 ns. The
longest wait is that of the link with the largest pointing delay. It must
wait for the heartbeat interval, the delay spread and the merge latency of
about 7 cycles, 200 + 1,000 + 93.3 = 1,293.3 ns. In that time
1,293.3 / 426.7 = 3.03 triggers arrive, and one more is in flight while
``trg_ready`` falls, so the lower bound is 4.03, or 5 entries. The bottom of
the accepted range, 4, would stall the rated traffic.

Heartbeats take entries too. A link whose triggers come 426.7 ns apart also
sends a heartbeat 200 ns and 400 ns after each one, so three words arrive per
426.7 ns, one every 142.2 ns on average. Behind a waiting trigger that is
1,293.3 / 142.2 = 9.1 words at the peak. On average a word waits 1,000 ns,
plus 94 ns for the other link's next word, plus 93 ns of merge, which holds
1,188 / 142.2 = 8.4 words on the link. With heartbeats counted, the bound
is the peak plus one word in flight, 10.1 places. The link has
``FIFO_DEPTH`` entries plus the delay adder's register, so ``FIFO_DEPTH``
must be at least 10.

The first synthesis gave 18,979 cells at ``FIFO_DEPTH`` 8 (flat synthesis
at ss, run of the sector flow before the depth was settled), already above
the 15,000 that the requirements estimate, and depth 4 would still have
given about 17,400. Since the depth nearest 15,000 cells is the one at the
lower bound, we take ``FIFO_DEPTH`` 10. The workload run at the full 1 us
delay spread checks that the merge keeps one trigger per cycle.


Sector port budgets
-------------------

The sector is timed alone against these budgets. They count from the mean
clock arrival at the sector's registers, apply on ``trig_clk`` in func mode
and on ``scan_clk`` in shift and capture mode, and must hold in all four
placed contexts, which ``make check-budgets`` measures in the flat design.
The camera ports carry the top's 6.0 ns (10.0 ns in the test modes) and
0.5 ns for the top's port buffer and the 20 um to the die edge. The inputs
get 0.4 ns more and a minimum of -0.1 ns. The top's delay counts from its
reference register's late arrival, while a sector's registers capture on
their early one, so the H-tree's OCV and the gap between that register and
the sector's mean come on top: flat timing read 6.79 ns in all at a camera
input at ss, and the reference register up to 0.08 ns before the mean at ff. The
outputs towards the spine hold 0.1 ns past the mean, since sector 3's ring
output needed 0.05 ns more for the ring master's register at ff. In capture
mode ``scan_en`` gets 20 ns, the top's 10 ns and up to 5.3 ns of its buffer
tree to the sectors, which flat timing read, with room. The spine, ring and scan ports are
register to register, and the minimum on those inputs carries the hold
allowance derived under Clocking, so each sector adds its own hold delay for
the worst of its four contexts.

Four inputs are driven by the top over long buffered nets that arrive well
after the sector's mean clock, so the top carries their hold allowance
instead. In the flat top's port budgets of run record 029 the earliest
arrivals at ff were 0.21 ns for ``mrg_ready``, 0.20 ns for the ring inputs,
0.74 ns for ``rst_n`` and 0.56 ns for ``scan_en`` in capture. Their
minimum is therefore 0.0 ns (0.4 ns for ``rst_n`` and 0.2 ns for
``scan_en``). With -0.4 ns the sector's hold repair had put 3.5 ns of delay
cells into its reset tree, which also carries the test modes' reset from
``trig_rst_n`` under its 10 ns bound, and 1.1 ns onto ``mrg_ready`` (run
record 030). ``mrg_ready`` arrived at most 1.9 ns after the mean at ss and
gets 4.0 ns outside, which leaves the merge tree 8.9 ns inside.

In release 1.5 the tag queue inputs ``tq_valid`` and ``tq_data`` get a
minimum of -0.1 ns, as the camera inputs do. In the flat top of run record
036 they arrived 0.08 ns or more after the sector's mean at ff. With
-0.4 ns the gated sector's hold repair padded them into 32 head registers
through weak buffers, which missed hold by 0.22 ns under the crosstalk
estimate (run record 037).

The 8.0 ns on the spine and ring inputs leaves 13.333 - 0.4 - 8.0 = 4.93 ns
inside the sector for an input buffer, up to 450 um of wire, the handshake or
ring decode and the scan flop's setup. Outside, the longest hop is the ring
from sector 1 to sector 2 along the top edge, about 1.9 mm: clock to output
0.8 ns, buffered wire 2.5 to 3.0 ns, tap and tree differences 0.2 ns and OCV
on about 4 ns of uncommon clock 0.4 ns, about 4.4 ns. The outputs leave
from a register through a buf_16 at the pin, about 1.5 ns, so 9.0 ns
outside leaves the top 9.0 - (13.333 - 0.4 - 8.0) = 4.07 ns of wire between
two sectors. An earlier 9.0 ns on the inputs missed setup by 0.031 ns on the
ring in the sector's own sign-off, as recorded in the runs.

.. list-table::
   :header-rows: 1
   :widths: 50 10 20 20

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
   * - ``tq_valid``, ``tq_data``
     - in
     - 8.0
     - -0.1
   * - ``scan_mode``
     - in
     - 8.0
     - -0.4
   * - ``mrg_ready``
     - in
     - 4.0
     - 0.0
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 8.0
     - 0.0
   * - ``rst_n``
     - in
     - 8.0
     - 0.4
   * - ``scan_in``
     - in
     - 8.0 (11.0 in shift and capture, for sector 0's chains from the
       top's ports)
     - -0.4
   * - ``scan_en``, capture mode only
     - in
     - 20.0
     - 0.2
   * - ``mrg_valid``, ``mrg_data``, ``tq_ready``, ``ring_out_valid``,
       ``ring_out_data``, ``scan_out``
     - out
     - 9.0
     - -0.1


Protocol model
--------------

The merge rules are checked in a Murphi model of the messages between links
and merge nodes, in ``model/`` and run by ``make model`` outside CI. It
checks order, loss, duplication and deadlock at the smallest size at which
words collide, with wrap-around, a stall timeout and a link that comes back.
What it covers, what it leaves out and what its writer had to decide are
described in the Ashikaga-CTU protocol model. Each counterexample it finds
becomes a directed test in the bench.


Camera hold-off ECO
-------------------

Release 1.4 adds the camera hold-off (``HOLDOFF`` and ``HOLDOFF_VETOES``,
described in the Ashikaga-CTU interface) to the routed top of release 1.3 as
a functional ECO. The RTL change is a patch that make applies to a copy of
the RTL, and the changed copy is synthesized with the top's own script and
settings. A comparison of the two synthesized netlists then decides what the
ECO adds. A register whose name is missing from release 1.3 is new. A
register of release 1.3 is changed when the logic in front of it in the new
netlist reads a new register. With every new register at 0 the block
behaves as release 1.3, so no other register can differ, and the
equivalence check of the ECO netlist confirms it.

The ECO stage starts from the top's routed database before metal fill. It
copies the logic of the new and changed registers from the new netlist, cut
at register outputs, ports and macro pins, and joins it to the same nets in
the layout. The changed registers' D pins move to the copied logic, and the
old logic that is left driving nothing is removed, repair buffers included.
The new cells are placed beside the cells that they connect to, with no
20 um square filled past 70% of its rows, and only they are legalized,
since every cell of release 1.3 is locked while that runs. Repair, routing of the new and touched nets, antenna repair, fillers
and metal fill follow.

The comparison of the two netlists gives the figures below.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - count
   * - new registers
     - 50
   * - changed registers
     - 172
   * - logic cells copied with them
     - 961
   * - old logic cells removed (163 of them repair buffers)
     - 808
   * - new nets
     - 1,019
   * - nets of release 1.3 that gain or lose loads
     - 1,251

The new registers are the 16-bit ``holdoff_length``, the 16-bit
``holdoff_vetoes`` counter, the 16-bit count ``holdoff_left``,
``holdoff_running`` and ``holdoff_veto``. The changed ones are every
register that the accept decision reaches (``event_number``,
``store_count``, ``queue_count``, the 80 bits of ``accepted_*``,
``record_valid``, ``tag_valid`` and ``veto``) and the low 16 bits of the
ring master's ``response_data``. No macro pin or output port changes.

Before the first layout run we estimated the ECO from these counts, with
about as many repair buffers for the new logic as the old logic had (about
160). The layout runs showed that estimate to be low. The copied logic
comes with the synthesized cell sizes, the cells of release 1.3 keep their
size during the ECO so that none of them moves, and the released registers
that the new logic reads now drive loads further away. Repair on the
placement added 352 buffers and repair on the routed wires another 217,
all of them for slew and load. The goals in ``signoff/ctu_top_holdoff.toml``
were therefore set from the ECO run that closed timing and routing, with a
margin of about 10%.

The first release run of the changed top then missed the crosstalk estimate
by 0.171 ns (run record 034). Routed, the copied accept decision and
event-number increment came out 0.8 ns slower under coupling than on their
placement, and the repair on routed wires had stopped on plain setup. Its
rounds now also time under the estimate and repair at a higher effort,
which buffers those nets (run record 035). That took 286 more cells, so
before the second release run the goal for cells added was raised again,
to 2,050, from that development run. The nets routed again stay under the
goal of 4,900.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 12 18 24

   * - figure
     - estimate before layout
     - run 033
     - run 035
     - run 037 (development, release 1.5)
     - goal
   * - cells added
     - 1,170
     - 1,588
     - 1,874
     - 2,263
     - at most 2,500 (2,050 in release 1.4)
   * - cells removed
     - 808
     - 797
     - 797
     - 840
     - at most 850
   * - cells resized
     - 50
     - 0
     - 0
     - 0
     - 0 (at most 4 in run 040)
   * - start cells moved
     - 0
     - 0
     - 0
     - 0
     - 0
   * - nets routed again
     - 2,600
     - 4,406
     - 4,747
     - 5,406
     - at most 6,000 (4,900 in release 1.4)

The nets routed again include the neighbours whose wires the router moved to
make room.

In release 1.5 the ECO replays on the new top, whose RTL has the clock
gates of section Power. The patch is rebased on it with the same change:
``HOLDOFF`` and ``HOLDOFF_VETOES`` stay registers on the free clock, so the
ECO adds no clock gate. The new and changed registers are those of release
1.4, so before the first run we estimated the counts at those of run 035
(1,874 cells added, 797 removed, 4,747 nets routed again) and kept the
goals. On the new top the copied register read came out 2.5 ns short
under the crosstalk estimate in the first routed round, and the repairs
that closed it took more cells and rerouted more nets (run record 037). As
in release 1.4, the goals for cells added and nets routed again were set
from the development run of the kept ECO, with a margin of about 10%,
before the release run: 2,263 cells added and 5,406 nets routed again in
sign-off's count, so at most 2,500 and 6,000. The release run of run record
038 builds the same ECO again from the same files.

For the second release run of release 1.5 the ECO replays once more, on the
top with the sector reset net and the ring's delay cells (sections Resets
and test, Register ring), with the leaf buffers described below, and with
its routed rounds judged on the worst path through a new or changed cell
under the crosstalk estimate: beside the new wires a released path of a
level-1 node of the top merge moved from -0.534 to -0.555 ns, which the
rounds cannot change, and twelve rounds failed to settle (run record 039). We kept the
goals: the development run of the kept ECO added 2,134 cells, removed 840
and routed 4,972 nets again.

For the third release run of release 1.5 the ECO also sizes four released
clock cells in their places, against the load that its new logic and wires
put on the spine's tree (the skew missed in run record 039, 0.891 ns in the
test modes at ss against 0.8): ``clkbuf_1_1_0``, the south half's first
buffer, from clkbuf_16 to clkbuf_4 and the pclk tree's last delay cell from
clkdlybuf4s50_2 to clkdlybuf4s50_1, which put those registers later, inside
the sector registers' early arrivals, and the leaves of the latest ring
master registers, ``clkbuf_leaf_33`` and ``clkbuf_leaf_37``, from clkbuf_4
to clkbuf_8 into the free sites on their right. Each keeps its place, and
no other released cell changes size or moves. Before the run we estimated
the skew at about 0.78 ns in the test modes from the timing of run 039's
extraction with the cells swapped, and set the goal for cells resized to 4;
the development ECO of run record 040 gave 0.765 ns, and its release run
the same. The other counts stay within their goals (2,140 cells added, 840
removed, 4,891 nets routed again).

In release 1.6 the ECO replays once more, on a new top whose spine tree has
none of those four cells, so it sizes no released cell and the goal for
cells resized is 0 again; the list of release 1.5 is kept beside the ECO
script. On the new top eight of the ten new leaf buffers hung on one net of
the spine's tree, whose registers came 0.21 ns later than on the top, so new
leaf buffers whose leaves share a net now hang on a branch buffer of their
own, a copy of that net's driver beside it (run record 041). We kept the
other goals: the development ECO added 2,077 cells, removed 791 and routed
2,848 nets again.

The second layout of release 1.6 replays the ECO on a top whose clock
gates stand between their buffers, with the leaf buffers sized for slew and
arrival as described below (run record 042). We kept every goal: in
sign-off's count the release run adds 2,465 cells, removes 789, resizes
and moves none, and routes 5,393 nets again.

Its third release run also takes released clock gates whose registers come
late off their leaf (run record 043). On the changed top of run 042 the
ring master's mask gates' registers came 0.185 ns later than on the top,
from the capacitance that the ECO's wires add to their branch of the
spine's tree, and the skew read 0.815 ns in the test modes at ss against
0.8 ns. Since no released cell may change size or place, the ECO finds,
on its own extraction of the released top, each released gate whose
registers arrive more than 0.12 ns after the mean of the top's own
registers, and moves the late gates of a leaf onto a new clkbuf beside the
buffer that drives the leaf's buffer, driven from the net above that one,
so that the new buffer stands in for two levels of the tree. It is sized
on the placement's estimate and goes a size up in the routed rounds while
the gates' registers arrive more than 0.15 ns after the mean. Four of the
eight mask gates moved, onto a clkbuf_8, and the skew reads 0.762 ns. We
kept every goal: in sign-off's count the release run adds 2,446 cells,
removes 789, resizes and moves none, and routes 5,439 nets again.

The new flops are scan flops of the kinds that the top's flops use
(sdfrtp). Each is placed next to the logic that it joins, the hold-off
count and flag beside the event builder in the centre column and the two
registers of the ring master beside its counters. Each takes its reset and
scan enable from the nearest register of the release; for the clock that
is the nearest flip-flop, since the clock gates of release 1.5 share the
root's net with the ungated registers and their leaves come about 1.2 ns
early, ahead of the gate and its own buffer. The new flops that share a
nearest ``trig_clk`` leaf get a leaf buffer of their own, driven from the
same net as that leaf's buffer, because hung on the existing leaves they
broke the clock slew limit. The buffer first takes a clkbuf of the leaf
buffer's size scaled by the count of new flops against the leaf's loads; a
copy of the leaf's cell, as in release 1.4, put 11 new flops on a clkbuf_4
that served 5, at 150.24 ps of slew at tt (run record 038). That count
alone left clkbuf_1 cells driving one or two flops up to 120 um from the
leaf's buffer, at up to 205.5 ps of slew at tt (run record 041), so once
the new cells are placed each new leaf buffer takes the size, among those
whose slew at its flops stays under 0.20 ns at ss (the slew at tt is about
0.6 times that at ss), at which its flops arrive nearest to the leaf's own
registers; in the routed rounds a new leaf buffer over 0.23 ns at ss goes a
size up (run record 042). They
are stitched into the chains after a nearby ``trig_clk`` flop of the top,
so the chip chains keep their order (sectors, the top's ``trig_clk`` part,
then its ``pclk`` part). The top's parts of the four chains hold 670, 672,
671 and 672 flops in release 1.3 and take 14, 12, 13 and 11 of the new
flops, which gives 684, 684, 684 and 683.


Power
-----

Release 1.5 takes at least 10% off the power of the logic at each level and
keeps the function, the clock and every other target of release 1.4. Power
is the sign-off command's ``power_mw`` at its default mode and corner (func,
tt) on the bench's workload run, with each SRAM at the 6 mW that the limits
fix.

What the figures hold
~~~~~~~~~~~~~~~~~~~~~

At the top, ``macro_power_mw`` holds more than the four sectors and the
36 mW of the SRAMs. In release 1.4 (run record 036) it is 118.492 mW, which
is the sum of three parts: the four sectors at the figure of the sector's
own run (4 x 15.652 = 62.607 mW), the six SRAMs' own Liberty power on the
workload (19.885 mW, from the power check's instance table), and the 6 mW
that the limits add for each SRAM (36 mW). ``power_mw`` less
``macro_power_mw`` holds the top's own logic and clock alone: 17.956 mW,
equal to the sum over the top's standard cells in the instance table. That
figure is the one that the top's own goal uses. The goal on ``power_mw``
(126.4 mW for the top and 126.8 mW for the changed top) is 10% below
release 1.4 on everything but the SRAMs' 36 mW, so the SRAMs' Liberty power
counts among what is to be reduced. The SRAMs have a typical view only, so
every figure that includes their power is an estimate.

Goals, in the project's configurations:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level and figure
     - release 1.4 (run 036)
     - goal
     - share
   * - ``ctu_sector`` ``power_mw``
     - 15.652 mW
     - at most 14.08 mW
     - 90%
   * - ``ctu_top`` ``power_mw`` less ``macro_power_mw``
     - 17.956 mW
     - at most 16.16 mW
     - 90%
   * - ``ctu_top`` ``power_mw``
     - 136.448 mW
     - at most 126.4 mW
     - 
   * - ``ctu_top_holdoff`` ``power_mw`` less ``macro_power_mw``
     - 18.465 mW
     - at most 16.61 mW
     - 90%
   * - ``ctu_top_holdoff`` ``power_mw``
     - 136.957 mW
     - at most 126.8 mW
     - 

Breakdown before the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` sums the power check's instance table by
class of cell and by unit. In release 1.4 (run record 036), in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - sector cells
     - sector mW
     - top cells
     - top mW
   * - flops
     - 5,152
     - 9.417 (60.2%)
     - 2,685
     - 9.551 (53.2%)
   * - clock tree buffers
     - 292
     - 5.011 (32.0%)
     - 305
     - 6.037 (33.6%)
   * - clock gates
     - 80
     - 0.174 (1.1%)
     - 0
     - 0
   * - repair buffers
     - 3,283
     - 0.427 (2.7%)
     - 4,996
     - 1.359 (7.6%)
   * - logic
     - 13,922
     - 0.426 (2.7%)
     - 9,731
     - 0.919 (5.1%)
   * - port and hold buffers
     - 1,045
     - 0.198 (1.3%)
     - 2,380
     - 0.090 (0.5%)
   * - SRAMs (Liberty power, in ``macro_power_mw``)
     - 
     - 
     - 6
     - 19.885

The report's own split agrees: at the sector, sequential power is 9.417 mW,
clock power 5.185 mW and combinational power 1.050 mW, internal power
11.628 mW and switching power 4.024 mW; leakage is below 0.001 mW at tt.
Flops and the clock that drives them are 92% of the sector and 87% of the
top. A flop on the free clock draws 3.5 uW (the sector's ``u_ring``: 684
flops, 2.420 mW; the top's ``u_ring_master``: 493 flops, 1.737 mW), while a
FIFO entry's flop behind its clock gate, clocked in 0.7% of cycles, draws
0.3 uW. The clock tree costs about 1 uW for each sink in the sector and
2 uW in the spine, and a clock gate 2.2 uW. Each SRAM port's clock draws
2.07 mW (512 words) or 1.44 mW (256 words) whatever the chip select, since
the view gives the clock pin the same energy with and without a select.

By unit, the flops of the sector are ``u_merge`` 970 (3.51 mW), ``u_ring``
684 (2.42 mW), the eight links 3,056 (2.06 mW, of which 2,560 are gated
FIFO entries) and ``u_tags`` 442 (1.60 mW). At the top they are
``u_top_merge`` 724 (2.53 mW), ``u_window`` 662 (2.47 mW), ``u_ring_master``
493 (1.74 mW), ``u_event_store`` 218 (0.80 mW), ``u_event_builder`` 156
(0.58 mW), ``u_apb_bridge`` 137 (0.34 mW) and the tag queues 212 (0.79 mW).
Cells that synthesis leaves without a hierarchical name (logic, repair and
clock buffers) hold the rest.

Measures and their estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimates below were written before the run that tries them. A gated
flop is taken to save 3.2 uW (3.5 less 0.3), and a sink that leaves the free
clock's tree about 1 uW in the sector and 2 uW in the spine; each new gate
costs 2.2 uW.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - measure
     - what changes
     - weighed from
     - estimate
   * - S1
     - The sector's ring node: the control registers and the eight point
       delays, the 24 counters, the status, the write capture, the read word
       and the age tick count go behind 40 clock gates, each opened only in
       a cycle that can change its registers (a write to the register, a
       counter's clearing write or increment, a status set or clear, a ring
       byte at its position, the prescaler's end). 662 of the node's 684
       flops.
     - ``u_ring`` 2.42 mW, held most cycles (ring traffic is 6.3% of the
       workload's cycles)
     - -2.1 mW flops, -0.6 mW tree, +0.1 mW gates: -2.6 mW a sector, so
       13.0 mW (-17%), and -10.5 mW at each top's ``power_mw``
   * - T1
     - The top's ring master: the four control registers, the eight masks
       and eight thresholds of the subarray tests, the veto counter and the
       four sectors' late counters behind 25 gates opened as in S1. 428 of
       its 493 flops.
     - ``u_ring_master`` 1.74 mW
     - -1.4 mW flops, -0.8 mW tree
   * - T2
     - Each SRAM wrapper's read data register (32 flops) behind a gate that
       opens in the cycle after a read. 192 flops.
     - the six wrappers 0.73 mW; reads in 15.5% of cycles
     - -0.5 mW flops, -0.4 mW tree
   * - T3
     - The APB bridge's held request (on ``pclk``) and its copy on the main
       clock (43 flops each) behind a gate each, opened in the cycle that
       raises or takes the request.
     - ``u_apb_bridge`` 0.34 mW; 1.4% of cycles take a request
     - -0.2 mW
   * - T4
     - Each SRAM's read port clock behind a gate that opens in a cycle with
       a read. The write port keeps the free clock: the simulation model of
       the SRAM tests a read against the last write's registered select, so
       a write port left unclocked would show a false collision.
     - the SRAMs' 19.885 mW, of which read ports 9.9 mW; reads in 15.5% of
       cycles
     - -8.4 mW of SRAM power at the top (estimate, typical view only)

For the top the estimate is -3.3 mW of its own logic (T1 to T3 and their
tree, less 39 gates), so 14.7 mW (-18%), and ``power_mw`` about 114 mW with
S1 and T4. The changed top gets the same measures, since the ECO replays on
the new top.

Weighed and not taken: the merge nodes' output and horizon registers (the
largest sector unit) load on an enable that comes out of the time compares
late in the cycle, so a gate there would cut into the merge tree's margin;
the window's entries shift on nearly every trigger at the workload's full
merge rate; the clock tree's buffers (every level of the sector's tree is
a clkbuf_16, which keeps its latency close to its views) and the H-tree
and spine trunk drivers, whose sizes set the insertion and skew that the
sector's budgets and the hold-off's thin clock margins rest on; and the
repair buffers (0.43 mW in the sector and 1.36 mW at the top), which the
crosstalk estimate needs. None of these reaches a tenth of a level's power
alone, and each would move a margin that release 1.4 signed off.

Clock trees behind the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the sector the tree builder builds below the new gates as it does below
the FIFO's. At the top the spine's tree is built from its tap with the
H-tree kept, and a net behind a gate gets no tree of its own there. Each
gate therefore drives its registers through one clkbuf_16 for every group
of up to 16 registers, placed at their centre, and the gate itself stands
at the centre of its buffers, so that the tree's wire, not the gate, spans
the distance to them: beside its enable logic, each of the ring master's
mask gates drove its two buffers over 211 to 279 um at up to 0.44 ns of
slew at ss, and their registers were the spine's latest (run record 042).
The spine's tree counts the gate and that buffer as time behind the gate's
clock pin. The ECO
stage's tree tuning counts a gate by the registers behind it. The layouts
that were tried before this one are in run record 037.

Clock gates and their resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every new gate is the ``ctu_clock_gate`` wrapper, an sdlclkp whose SCE
input is ``scan_en``, so every gate is open in shift and every flop behind
it shifts. In capture the gates follow their enables, as in func.

The reset holds each gate open. The registers behind the gates have an
asynchronous reset, which needs no clock, but in simulation a reset that is
low from the first instant gives no edge, and a register behind a shut gate
would keep its start value. With ``!rst_n`` in each enable the gate is open
while the reset is low, so the registers see the reset in every simulator as
in silicon. The reset rises at a clock edge, and the gate's latch takes the
enable in the low phase after that edge, so at the first edge after the
reset the gate is open only if the register's own condition holds. No
register write is lost: every write strobe is in its register's enable, and
a write lands at the same edge as before. The SRAM read ports' gates have no
reset term, since an SRAM read port holds nothing across a reset. The APB
bridge's two request registers have no reset, as before.

The table of gates, with the share of flops behind them and the duty of
each enable on the workload, comes from ``scripts/clock_gates.py`` on the
sign-off run's netlist and activity, and is given in the run record of the
run that made it.

Status
------

RTL freeze is declared at the commit that carries this section. The RTL
reached 100% of lines and branches at the sector and 99.5% of lines and
98.5% of branches at the top over all testbench runs, and the mutant bars
at both levels (sector 28 of 30 and 18 of 20, top 27 of 30 and 20 of 20).
The outlines as built are the sector at 465.06 x 930.12 um, which gives
52.1% utilization for its 19,610 synthesized cells at ``FIFO_DEPTH`` 10,
and the die at 2,500.56 x 1,942.08 um. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Release 1.0 keeps the RTL of the freeze. Its layouts were rebuilt with the
clock trees, constraints and ECO stages described above, and both levels
and every own check pass in the release run of run record 020. Release 1.1
keeps the same RTL and layouts, adds the metal fill stage, and judges IR
drop at the real feed points, with the kit's density rules on (run record
025). Release 1.2 keeps the RTL and changes the layout flow alone: its
repairs time with the layout tool's crosstalk estimate from placement on
(run record 028). Both levels give SIGNOFF PASS in its release run, and
every own check passes except the crosstalk estimate (run record 029).
Release 1.3 keeps the RTL and the flow, and counts four sector inputs from
the top's real arrival, as described under Sector port budgets (run record
030). Both levels give SIGNOFF PASS in its release run and every own check
passes, the crosstalk estimate included (run record 032).
Release 1.4 keeps release 1.3 as it is and adds the changed top of the
camera hold-off, made by the ECO described under Camera hold-off ECO (run
record 033). In its first release run the sector, the top and the changed
top gave SIGNOFF PASS, and every own check passed on both tops except the
crosstalk estimate on the changed top, which missed setup in func mode at
ss by 0.171 ns (run record 034). With the ECO's routed repair judged under
that estimate (run record 035), the second release run gives SIGNOFF PASS
on all three and every own check passes on both tops (run record 036).
Release 1.5 changes the RTL after the freeze for power, with its reason from
the power report of run record 036 (section Power): registers that hold
their value in most cycles are clocked through clock gates at both levels,
and the SRAMs' read ports are gated. The clock trees behind the gates, the
sector's budget for the tag queue inputs, its repair under the crosstalk
estimate and the hold-off ECO's repair rounds changed with it (run record
037). The release run is run record 038. For its second release run (run
record 039) the top's LEF copies state each sector input's gate area on its
pin's layer, the sectors' resets and the ring's last hop are buffered as
described under Resets and test and Register ring, the top's ECO stage keeps
the H-tree of the clock stage, and the hold-off ECO's leaf buffers and
rounds changed as described under Camera hold-off ECO. The sector, the top
and the changed top gave SIGNOFF PASS in it, and every own check passed but
the changed top's clock skew. For the third release run (run record 040) the
hold-off ECO also sizes four released clock cells in their places, as
described under Camera hold-off ECO; the sector and the top are those of run
039 byte for byte. All three give SIGNOFF PASS, in ``make signoff`` and in
``signoff run --release``, and every own check passes on both tops.
Release 1.6 changes the RTL after the freeze for three faults found at the
ports and in the APB bridge, each named with its failing test in its commit:
the top waits for a sector while one of its links holds the sector's merge
back (the sector's new output ``mrg_free``), and the APB bridge sees a main
reset only through synchronizers that no reset clears, with registered
response outputs. Every level is laid out again with the flow changes of
run record 041: the sector's ECO sizes port buffers that hold repair made
delay cells back to buffers, the top places the bridge's request copy beside
the ring master and feeds the sector reset buffer from the reset mux, its ECO
sizes early spine branches towards the spine's own mean, and the hold-off
ECO hangs new leaf buffers that share a net on a branch buffer of their
own. In its release run (run record 041) the sector gives SIGNOFF PASS, the
top passes all but the mutant bar, which the bench of the next commit
meets, and every own check passes on the sector and the top; the changed
top misses the clock pin slew at tt and its own clock skew, and stays
open. In the second layout of release 1.6 (run record 042) each clock gate
of the top stands at the centre of its buffers, as described under Clock
trees behind the gates, and the hold-off ECO sizes its new leaf buffers for
slew and arrival, as described under Camera hold-off ECO. The sector, the
top and the changed top give SIGNOFF PASS, in ``make signoff`` and in
``signoff run --release``, and every own check passes but the changed top's
clock skew in the test modes, 0.815 ns at ss against 0.8 ns. In the third
release run (run record 043) the hold-off ECO takes late released clock
gates off their leaf, as described under Camera hold-off ECO; every level
gives SIGNOFF PASS and every own check passes, the changed top's skew at
0.762 ns in the test modes.
