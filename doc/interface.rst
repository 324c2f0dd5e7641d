Ashikaga-CTU interface
======================

Ashikaga-CTU takes trigger words from 32 telescopes, merges them into one
stream in corrected-time order, finds coincidences in a sliding window, and
for each accepted event sends a 64-bit record to the DAQ and a tag back to
every camera that took part. This document gives what is seen at the ports
and registers of ``ctu_top`` and of its partition ``ctu_sector``, fully
enough to verify the design from it. The clocking, floorplan and sizing are
in the Ashikaga-CTU plan.

Every interface below is valid/ready: a word moves in a cycle in which both
valid and ready are high at the rising edge of its clock. Once valid is
asserted, the sender holds valid and data unchanged until the word moves.
Ready may depend on valid.

Telescope k (0 to 31) is link k mod 8 of sector k / 8. At the top its
trigger link uses ``trg_valid[k]``, ``trg_ready[k]`` and
``trg_data[32k+31:32k]``, and its tag link the same bits of the ``tag_*``
buses.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - use
   * - ``trig_clk``
     - in
     -
     - main clock, 75 MHz (13.333 ns)
   * - ``trig_rst_n``
     - in
     - async
     - main reset, active low
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``trig_clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 20 MHz
   * - ``scan_mode``
     - in
     - static
     - 1 in test: every register runs on ``scan_clk``
   * - ``scan_en``
     - in
     - scan_clk
     - 1 while shifting
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan_clk
     - four scan chains
   * - ``trg_valid[31:0]``, ``trg_data[1023:0]``
     - in
     - trig_clk
     - trigger links from the cameras
   * - ``trg_ready[31:0]``
     - out
     - trig_clk
     - from a register; low in reset
   * - ``tag_valid[31:0]``, ``tag_data[1023:0]``
     - out
     - trig_clk
     - tag links to the camera buffers, from registers
   * - ``tag_ready[31:0]``
     - in
     - trig_clk
     -
   * - ``daq_valid``, ``daq_data[63:0]``
     - out
     - trig_clk
     - event records, from registers
   * - ``daq_ready``
     - in
     - trig_clk
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB slave, AMBA APB3 protocol
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     -


Trigger word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [29:0]
     - timestamp in ns, wrapping at 2^30
   * - [31:30]
     - type: 2'b01 trigger, 2'b10 heartbeat, 2'b00 and 2'b11 malformed

A malformed word is accepted from the link, dropped, and counted in the
link's ``TYPE_ERRORS`` register. A heartbeat says that the camera will send
no word with an earlier timestamp. Every enabled camera is expected to send
a heartbeat after 200 ns without a word.


Tag word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:8]
     - event number (24 bits)
   * - [7:0]
     - the sector's telescope mask of the event (bit i is link i of that sector)

A tag goes to link i of a sector only if bit i of its mask is set. Every
link of that sector that takes part gets the same word.


DAQ record
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - telescope mask of the event (bit k is telescope k)
   * - [39:32]
     - subarray hits (bit j is subarray j)
   * - [55:40]
     - event time bits [23:8]
   * - [63:56]
     - event number bits [7:0]

The event time is the corrected time of the trigger that completed the
coincidence. Records leave in event number order, and none is dropped once
the event is accepted.


Time order and the merge
------------------------

Times are compared modulo 2^30: time a is earlier than time b when
(b - a) mod 2^30 lies in 1 to 2^29 - 1. Equal times are in order either way.

The sector adds the telescope's pointing delay (``POINT_DELAY``, 16 bits,
unsigned ns) to the timestamp of every trigger and heartbeat, modulo 2^30,
which gives the corrected time. From there on every time is a corrected
time. The sector merges its eight links with a tree of seven two-input merge
nodes, and the top merges the four sector streams with three more. Every
node follows the same rules.

1. A node keeps a horizon for each input (the time of the last word taken
   from it) and an output horizon (the time of the last word it sent). Each
   horizon has a valid bit, clear after reset.
2. The head word of one input may pass when the other input does not hold
   the merge back, or when its head word, or else its valid horizon, is not
   earlier than this head word. Of two heads that may both pass, the earlier
   one passes. At equal times input A (the lower-numbered link or sector)
   passes first.
3. An input does not hold the merge back when it is disabled (``LINK_ENABLE``
   in a sector, ``SECTOR_ENABLE`` at the top), when it is enabled but has
   shown no word for ``STALL_TIMEOUT`` cycles, or, for an inner node, when
   every link below it is in one of these states and no word is in flight
   beneath it. At the top a sector is an inner node's input with a timeout
   of its own: an enabled sector stops holding the merge back only when it
   has shown no word for the top's ``STALL_TIMEOUT`` cycles and none of its
   links holds its merge back (``mrg_free``). An input without a valid
   horizon and without a word holds the merge back unless one of these
   applies.
4. A heartbeat only moves its input's horizon and is consumed by the node.
   When the node has no trigger to send, it sends a heartbeat carrying the
   earliest time, over the inputs that hold the merge back, of the waiting
   word or else the valid horizon, if that time is later than its output
   horizon. No heartbeat goes out while such an input has neither a waiting
   word nor a valid horizon, and none when both inputs are free. So
   heartbeats never take the slot of a trigger, and a heartbeat never runs
   ahead of a word that is still to come on a live input.
5. A word (trigger or heartbeat) that is earlier than the node's valid
   output horizon is late. It is dropped and counted, per telescope in the
   sector (``LATE_COUNT``) and per sector at the top (``SECTOR_LATE``), and
   its sticky status bit is set. A late word does not move any horizon.
   The output of every node is therefore in time order, whatever its inputs
   do.
6. A horizon whose stream has passed no word for 16 age ticks loses its
   valid bit. An age tick comes every 16 x (``AGE_TICK`` + 1) cycles, so
   the reset value gives about 0.22 s (between 15 and 16 ticks, since the
   tick counter runs freely). After a longer pause no word is judged against
   a stale horizon. Below the pause of 2^29 ns (0.54 s) at which the modulo
   comparison would turn, the horizon is therefore always valid or cleared.

A link that comes back after its stall timeout can therefore have its first
words dropped as late, where the merge has already passed later words of
other links. Words of the returning link that are not earlier than the
output horizons pass normally, and the link holds the merge back again from
its first word on.

Without contention a trigger word reaches the top merge's output register
seven cycles after it was accepted at its ``trg`` port, when every other
enabled and live link has already shown a later word or heartbeat:

.. list-table::
   :header-rows: 1

   * - edge
     - where the word is
   * - E0
     - accepted at the ``trg`` port, written into the link FIFO
   * - E1
     - delay adder's output register (corrected time, decoded type)
   * - E2, E3, E4
     - sector merge levels 1, 2 and 3; level 3 drives ``mrg_*``
   * - E5
     - top skid buffer
   * - E6, E7
     - top merge levels 1 and 2 (pipeline cycle 0 below)


Coincidence window and events
-----------------------------

Only triggers enter the window. The window holds the 16 most recent
triggers that the top merge has passed, each as {corrected time, telescope,
sequence number}. When a trigger enters, every entry whose time is more
than ``WINDOW_WIDTH`` ns before the new one ((new - entry) mod 2^30 greater
than the width, taken as unsigned) leaves the window, and the oldest entry
leaves when 16 are held. When no trigger has entered for 16 age ticks, all
entries leave.

After each trigger n enters, the window is tested on the entries with a
sequence number above the floor F, the sequence number of the newest entry
of the last accepted or vetoed event (none after reset). The telescope mask
M is the OR of those entries' telescope bits. Subarray j hits when
``SUB_THRESHOLD[j]`` is not 0 and popcount(M & ``SUB_MASK[j]``) is at least
``SUB_THRESHOLD[j]``. If any subarray hits, the event is trigger n's: it is
accepted or vetoed, and either way F becomes n. So no trigger counts in two
events, a vetoed coincidence is counted once and never accepted later, and
no coincidence is lost to the test's pipeline. Which tests hit depends only
on the order of the merged triggers, their times and the registers, not on
idle cycles in the stream, apart from the clearing after 16 age ticks
without a trigger. Whether a hit is accepted also depends on the
room in the store and queues and on the camera hold-off, both counted in
cycles.

Example (threshold 2 on all telescopes, width 100 ns, entries in arrival
order): telescopes 0 and 1 at 0 ns, 2 and 3 at 500 ns, 4 at 1,000 ns. After
1 the mask {0,1} hits and is event 0. Telescope 2 expires 0 and 1 and tests
{2}, no hit. Telescope 3 tests {2,3}, a hit and event 1. Telescope 4
expires 2 and 3 and tests {4}.

An event is vetoed when the event store already holds 512 accepted records
that the DAQ port has not yet taken, or when a sector with a non-zero mask
byte already has 256 tags in its queue that its sector has not yet taken
over ``tq``. A veto counts in ``VETO_COUNT`` and uses no event number.
Accepted events are numbered from 0 after reset, 24 bits, wrapping.

Room is judged at the edge that ends the coincidence's pipeline cycle 3
(the accept stage, in the pipeline table under the camera hold-off), which
is the edge at which the event is accepted or vetoed. The count holds every
record or tag accepted at an earlier edge, less those taken at an earlier
edge. A record taken at the DAQ port, or a tag taken over ``tq``, at that
same edge still holds its place, so a coincidence that finds the store or
the queue full is vetoed even though an entry leaves as it is judged. An
entry taken one edge earlier makes room for it. Without contention the
judging edge is E10, counting as E0 the edge at which the word that
releases the completing trigger is taken at its ``trg`` port, as in the
table of the merge. With a full store, a record taken at E9 makes room for
the event, and one taken at E10 does not.

When its queue holds a tag, a sector takes it over ``tq`` one edge after
the tag that the sector holds for a busy link moves on to that link's
output register. So while a link holds a tag on its port and the sector
holds the next one for it, a camera that takes the held tag at edge u
frees a place in the queue at edge u + 1, the first edge at which the
next tag is offered on that port.


Camera hold-off
~~~~~~~~~~~~~~~

After an accepted event the cameras are busy reading out, for a time that
the array sets in ``HOLDOFF`` (trig_clk cycles, 0 to 65,535, so up to about
874 us). We count the hold-off at the accept stage, pipeline cycle 3 in the
table below. When an event is accepted in cycle a, the hold-off covers
cycles a + 1 to a + H, where H is the value of ``HOLDOFF`` during cycle a.
A coincidence whose cycle 3 falls in those cycles is vetoed by the
hold-off, and the first coincidence that can be accepted again has its
cycle 3 at a + H + 1 or later. With H at 0 an accepted event starts no
hold-off.

Every coincidence reaches cycle 3 exactly three cycles after its
completing trigger reached cycle 0, the top merge's output register. Cycle
0 is not seen at the ports, so the hold-off's edges are fixed at the ports
only where cycle 0 follows from them. That is the case when the trigger
meets no contention on its way: it reaches cycle 0 seven cycles after the
word that releases it is taken at its ``trg`` port (the trigger itself, or
the later word of another link that lets a waiting trigger pass), and one
cycle after the merged trigger before it when merged triggers follow each
other. Where triggers meet inside a sector, the cycle in which each leaves
the top merge is the implementation's, and a test must allow a coincidence
near either end of a hold-off to fall on either side of it.

A veto by hold-off is a veto like the others. F becomes n, no event number
is used, no record is written, no tag is sent, and it counts in
``VETO_COUNT``. It also counts in ``HOLDOFF_VETOES`` when the hold-off is
its only cause. A coincidence that the hold-off vetoes while the event
store is full, or while the tag queue of a sector with a non-zero mask byte
is full, counts in ``VETO_COUNT`` alone. Full is judged as for any veto, so
a record or tag taken at the edge that ends the coincidence's cycle 3 does
not make the veto the hold-off's alone, and one taken at the edge before
does. A full queue of a sector outside the event's mask is no cause, as
for any veto.

The hold-off vetoes coincidences, not triggers. A trigger whose test falls
in the hold-off without a hit stays in the window and can complete a later
event that is accepted after the hold-off, together with the triggers that
follow it. Only an accepted event starts a hold-off. No event can be
accepted while one runs, so hold-offs never overlap and a veto never
extends one. The hold-off counts cycles whether or not triggers arrive in
them.

Example with ``HOLDOFF`` = 3, a subarray of threshold 1 so that every
trigger in the first column completes a coincidence, the store and queues
with room throughout, and the cycle 3 of each coincidence in the first
column:

.. list-table::
   :header-rows: 1

   * - cycle
     - coincidence
     - outcome
   * - 10
     - yes
     - accepted as event e; the hold-off covers cycles 11 to 13
   * - 11
     - yes
     - vetoed by hold-off: ``VETO_COUNT`` and ``HOLDOFF_VETOES`` rise in cycle 12
   * - 12
     - no
     -
   * - 13
     - yes
     - vetoed by hold-off, the last cycle it covers: both counters rise in cycle 14
   * - 14
     - yes
     - accepted as event e + 1; the hold-off covers cycles 15 to 17

Had the event store been full in cycle 13 as well, that veto would count
in ``VETO_COUNT`` alone.

The difference of the two counters counts the vetoes for want of room only
while both were last cleared together (by ``trig_rst_n``) and
``VETO_COUNT`` is below 0xFFFF. Each counter saturates and clears on its
own, and the two are read in separate accesses.

A write to ``HOLDOFF`` changes only later hold-offs. A running hold-off
keeps the cycles that it was given, even when 0 is written. The value that
an accepted event takes is the one that the register holds during the
event's cycle 3, so a write that takes effect at the edge which ends that
cycle applies from the next accepted event. A top register write takes
effect at a ``trig_clk`` edge after the first ``pclk`` edge of its access
and before ``apb_pready`` rises, so an event accepted before the access
starts takes the old value and one accepted after ``apb_pready`` rises
takes the new one.

``trig_rst_n`` clears ``HOLDOFF`` and ``HOLDOFF_VETOES`` and ends a running
hold-off, so the first coincidence after the reset is judged without one.
A write that ends with ``apb_pslverr`` because of ``trig_rst_n`` either took
effect before the reset, which then cleared it, or has no effect, so after
the reset both registers hold 0. ``presetn`` alone neither starts nor ends
a hold-off and changes neither register, apart from a write in flight,
which takes effect whole or not at all.

While ``HOLDOFF`` has held 0 since the last ``trig_rst_n``, the block
behaves exactly as release 1.3 did, and 0x030 and 0x034 read as 0 as they
did there. Unlike release 1.3, a write to 0x030 now takes effect, so a test
of release 1.3 that writes a non-zero value there no longer leaves the
block unchanged.

Pipeline from the merged trigger (cycle 0, in the top merge's output
register) to the tag at the camera port, without contention:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - merged trigger in the top merge's output register
   * - 1
     - window updated, both candidate masks registered
   * - 2
     - subarray hits registered
   * - 3
     - event accepted, number, record and tags registered
   * - 4
     - tag written to its queue SRAM
   * - 5
     - read address to the queue SRAM
   * - 6
     - read data in the top's ``tq`` output register
   * - 7
     - sector tag input register
   * - 8
     - tag on ``tag_valid`` and ``tag_data`` at the camera port

A tag therefore appears at its camera port 15 cycles after the completing
trigger was accepted at its ``trg`` port, under the conditions of the
previous section (7 + 8), against the limit of 11 cycles from the merged
trigger.


Tags at the camera links
------------------------

The sector takes a tag from ``tq`` and offers it on each link whose mask bit
is set. Each link has its own output register. The sector takes the next tag
from ``tq`` only when every addressed link is free, where a link is free
when its output register is empty or is being taken in that cycle, or when
the link is in the discard state.

- A link with its mask bit set but disabled in ``LINK_ENABLE`` does not get
  the tag; the bit is counted in its ``TAG_DROPS``.
- When a link's tag has waited ``TAG_TIMEOUT`` cycles with ``tag_ready``
  low, the link enters the discard state. Its tag stays on the port with
  ``tag_valid`` high, as valid/ready requires. Every later tag for that link
  is discarded and counted in ``TAG_DROPS`` while the held tag waits. The
  discard state ends when the held tag is taken. The other links go on, so
  one dead camera delays only itself.


Event store and DAQ port
------------------------

The event store is a FIFO of 512 records in two 512x32 SRAMs, with a
prefetch stage in front of the DAQ port. ``daq_valid`` is high whenever an
accepted record is waiting. With ``daq_ready`` held high the port can send
a record every cycle. The store never reads an entry in the cycle in which
it is written.


Register access
---------------

The APB slave decodes ``apb_paddr[11:0]``. Addresses 0x000 to 0x0FF are the
top's registers, and 0x100 + 0x100 x k to 0x1FF + 0x100 x k are the
registers of sector k (k = 0 to 3), whose ring address is ``apb_paddr[7:0]``.
Addresses 0x500 to 0xFFF, and unused addresses below, read as 0 and ignore
writes. ``apb_paddr[1:0]`` is ignored. Every access is a full 32-bit word.

An access holds ``apb_pready`` low until it completes. A sector access sends
a six-byte packet around the register ring, top to sector 0 to sector 3 and
back. With ``pclk`` at 50 MHz, a top register access takes 7 to 10 pclk
cycles and a sector access 14 to 17, counted from the first edge with
``apb_psel`` high to the edge with ``apb_pready`` high. The count depends on
the phase of the two clocks and on how soon the access follows the previous
one. Every address of a sector's range takes the sector's time, every other
address the top's. Only one access is ever in flight.

``apb_pslverr`` is asserted with ``apb_pready`` when the flag has shown the
main clock's logic in reset at any time during the access, and when a ring
packet returns without the done mark. Both are decided at the edge that
registers the response, and the response outputs change only at ``pclk``
edges. A main reset that begins after that edge does not turn the response
into an error. Nor does one that begins so shortly before it that the flag
has not yet fallen on ``pclk``, because the main side had then already
finished the access and keeps its response. A write that ends with an
error may or may not have taken effect; a read that ends with an error
returns 0.

A register write and a hardware update of the same register in the same
cycle: a write to a counter (which clears it) wins over its increment, and
a status bit set by hardware wins over a write of 1 that clears it.


Register ring
~~~~~~~~~~~~~

A packet is six consecutive bytes with ``ring_*_valid`` high: command,
address, then data bytes [7:0], [15:8], [23:16] and [31:24].

.. list-table::
   :header-rows: 1

   * - command bit
     - meaning
   * - [7]
     - done
   * - [6]
     - 1 write, 0 read
   * - [5:2]
     - 0
   * - [1:0]
     - hop count

Each node registers the ring and takes exactly one cycle. A node that sees a
packet not yet done with hop count 0 acts on it: it writes the data to the
addressed register, or puts the register's read data into the packet, and
sets done. Every other node decrements the hop count of a packet not done,
and passes a done packet unchanged. The master sends hop count k for sector
k and checks that the packet returns done.


Top registers
~~~~~~~~~~~~~

Counters are 16 bits, saturate at 0xFFFF, and clear on any write. Bits
above a register's field ignore writes and read as 0.

``HOLDOFF`` and ``HOLDOFF_VETOES`` are in the top from release 1.4 on. The
release 1.3 top has neither: there 0x030 and 0x034 read as 0 and ignore
writes, and the block behaves as with ``HOLDOFF`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - addr
     - name
     - access
     - reset
     - use
   * - 0x000
     - ``ID``
     - RO
     - 0x4354_5531
     - identification
   * - 0x004
     - ``SECTOR_ENABLE``
     - RW
     - 0xF
     - [3:0] sector k takes part in the top merge
   * - 0x008
     - ``STALL_TIMEOUT``
     - RW
     - 0x0400
     - [15:0] cycles without a word after which an enabled sector whose links are all free no longer holds the top merge back
   * - 0x00C
     - ``AGE_TICK``
     - RW
     - 0xFFFF
     - [15:0] age tick every 16 x (value + 1) cycles
   * - 0x010
     - ``WINDOW_WIDTH``
     - RW
     - 0x64
     - [7:0] window width in ns
   * - 0x014
     - ``STATUS``
     - W1C
     - 0
     - [3:0] sticky: a late word was dropped from sector k at the top merge
   * - 0x018
     - ``EVENT_NUMBER``
     - RO
     - 0
     - [23:0] number of the next accepted event
   * - 0x01C
     - ``VETO_COUNT``
     - counter
     - 0
     - vetoed coincidences, by any cause
   * - 0x020 + 4k
     - ``SECTOR_LATE[k]``
     - counter
     - 0
     - late words of sector k dropped at the top merge (k = 0 to 3)
   * - 0x030
     - ``HOLDOFF``
     - RW
     - 0
     - [15:0] camera hold-off after an accepted event, in trig_clk cycles; with 0 later events start none
   * - 0x034
     - ``HOLDOFF_VETOES``
     - counter
     - 0
     - coincidences vetoed by the camera hold-off alone
   * - 0x040 + 4j
     - ``SUB_MASK[j]``
     - RW
     - 0
     - [31:0] telescopes of subarray j (j = 0 to 7)
   * - 0x060 + 4j
     - ``SUB_THRESHOLD[j]``
     - RW
     - 0
     - [5:0] least number of telescopes; 0 disables subarray j


Sector registers
~~~~~~~~~~~~~~~~

Ring addresses within each sector; at the APB add 0x100 x (k + 1).

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - addr
     - name
     - access
     - reset
     - use
   * - 0x00
     - ``LINK_ENABLE``
     - RW
     - 0xFF
     - [7:0] link i takes part in the merge and gets tags
   * - 0x04
     - ``STALL_TIMEOUT``
     - RW
     - 0x0400
     - [15:0] cycles without a word after which an enabled link no longer holds the merge back
   * - 0x08
     - ``TAG_TIMEOUT``
     - RW
     - 0x0400
     - [15:0] cycles a tag may wait with ``tag_ready`` low before the link enters the discard state
   * - 0x0C
     - ``AGE_TICK``
     - RW
     - 0xFFFF
     - [15:0] as at the top
   * - 0x10
     - ``STATUS``
     - W1C
     - 0
     - [7:0] sticky late word on link i; [15:8] sticky malformed word on link i; [23:16] sticky tag drop on link i
   * - 0x20 + 4i
     - ``POINT_DELAY[i]``
     - RW
     - 0
     - [15:0] pointing delay of link i in ns (i = 0 to 7)
   * - 0x40 + 4i
     - ``LATE_COUNT[i]``
     - counter
     - 0
     - late words of link i dropped in the sector
   * - 0x60 + 4i
     - ``TAG_DROPS[i]``
     - counter
     - 0
     - tags not delivered to link i (disabled or discard state)
   * - 0x80 + 4i
     - ``TYPE_ERRORS[i]``
     - counter
     - 0
     - malformed words on link i

A word counts as late at the first node that drops it; a word of link i
dropped at an inner node of the sector counts for link i.


Resets
------

``trig_rst_n`` and ``presetn`` are asserted asynchronously and released
through two-stage synchronizers. The top registers its synchronized main
reset once more and sends it to the sectors, so every unit of the main
clock leaves reset in the same cycle.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``trig_rst_n``
     - 8 trig_clk cycles and 4 pclk cycles
     - clears every register on the main clock, in the top and the sectors, apart from the APB bridge's copies of the request and the response, and ends the access in flight with ``apb_pslverr`` unless the main side had already finished it; the APB side keeps its state
   * - ``presetn``
     - 4 pclk cycles and 4 trig_clk cycles
     - clears the APB side; an access in flight ends without a response, and a write in flight takes effect whole or not at all; no register on the main clock changes

While ``trig_rst_n`` is low, and until the main clock's logic has left
reset, ``trg_ready``, ``tag_valid`` and ``daq_valid`` are low, and no word
is taken from ``trg_valid`` or ``tag_ready``. They may rise from the third
rising edge of ``trig_clk`` after the release and do so by the sixth. A
word offered from the first cycle after the release is taken as soon as
``trg_ready`` rises.

The APB side learns that the main clock's logic is in reset through a flag
of that logic, which the main reset clears at once and which reaches
``pclk`` through a two-stage synchronizer. The APB side sees it fall within
three ``pclk`` edges of the fall of ``trig_rst_n``, and rise again after
that logic has left reset. An access that
starts while the flag is clear, which includes every access starting in the
first 3 pclk cycles after the release of ``trig_rst_n``, ends with
``apb_pslverr`` and has no effect. An access that starts 8 or more pclk
cycles after the release completes normally.

While ``presetn`` is low, and until its synchronizer has released the APB
side (the second rising edge of ``pclk`` after the release), ``apb_pready``
is low. An access that starts in the first cycle after the release waits
and then completes normally.

Register values after reset are those in the tables above.


Test
----

With ``scan_mode`` high every register runs on ``scan_clk`` through the root
clock muxes, and every reset pin follows its ``trig_rst_n`` or ``presetn``
input through a bypass after the last register on its path, so shifting
never resets a register. Clock gates are enabled by ``scan_en``. Chain k
runs from ``scan_in[k]`` through sectors 0 to 3, then the top's trig_clk
registers and last its pclk registers, to ``scan_out[k]``.


Sector ports
------------

``ctu_sector`` is drawn in its own frame (R0) with the cameras on the west
edge and the spine on the east edge. Its ports are internal to the top
except through the top's own ports.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - use
   * - ``clk``, ``rst_n``
     - in
     - main clock from its H-tree tap; registered, synchronized main reset from the top (asynchronous assert)
   * - ``scan_mode``, ``scan_en``
     - in
     - as at the top
   * - ``trg_valid[7:0]``, ``trg_data[255:0]``, ``trg_ready[7:0]``
     - in, in, out
     - trigger links; link i uses ``trg_data[32i+31:32i]``
   * - ``tag_valid[7:0]``, ``tag_data[255:0]``, ``tag_ready[7:0]``
     - out, out, in
     - tag links
   * - ``mrg_valid``, ``mrg_data[33:0]``, ``mrg_ready``
     - out, out, in
     - merged stream to the top: [33] heartbeat, [32:30] link, [29:0] corrected time; ``mrg_valid`` and ``mrg_data`` from registers
   * - ``mrg_free``
     - out
     - from a register; high when no link holds the sector's merge back and no word is in flight in it (rule 3 for the sector as a subtree)
   * - ``tq_valid``, ``tq_data[31:0]``, ``tq_ready``
     - in, in, out
     - tags from the top's queue; ``tq_ready`` from a register
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - register ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - register ring to the next node, from registers
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan chains; ``scan_out`` is driven low in the RTL and connected when the chains are stitched

Every output of the sector comes from a register. Every input goes to a
register before any logic other than the ready and enable terms of a
valid/ready handshake and the ring node's hop and done update, which must
fit in the node's one cycle. ``mrg_free`` from each sector enters the top's
merge tree as the free term of its input, like the free bit of an inner
node. The paths between the sectors and the spine are
therefore short, and their budgets follow from the clock tree.


Details of the merge and the links
----------------------------------

These rules settle cases that the sections above leave open. The reference
model and the testbench follow them.

- A disabled link still takes words from its port (``trg_ready`` stays
  high). They are dropped at the delay adder, never reach the merge and are
  not counted, except that a malformed word is counted in ``TYPE_ERRORS``
  whether or not its link is enabled. Words already past the adder when the
  link is disabled go on. A word in the delay adder's output register goes
  on.
- An input that has a word waiting is judged by that word, even when it
  would otherwise be free. A word that reaches the first node just as its
  link times out is therefore never overtaken there. A later node sees the
  free state one cycle late, so it can pass a later word in that cycle and
  drop the returning word as late, as for any link that comes back after
  its timeout. Counted from the edge at which a link's previous word, which
  met no back-pressure, was taken at its ``trg`` port to the edge at which
  its next word is taken there, the next word is never overtaken in the
  sector up to ``STALL_TIMEOUT`` + 1 cycles, and from ``STALL_TIMEOUT`` + 2
  cycles on it can be dropped as late. At the top, when the sector's other
  links are all free, it is never overtaken up to the top's
  ``STALL_TIMEOUT`` + 2 cycles, or the sector's ``STALL_TIMEOUT`` + 1 if
  that is later, and can be dropped from one cycle after that.
- Each horizon counts its 16 age ticks from its own last write, on the
  level's shared tick. A stale input horizon can then never outlive the
  output horizon of its node.
- A sector whose links are all free goes quiet under rule 4 and shows
  ``mrg_free``, and the top's own stall timeout takes over. While an enabled
  link of the sector still holds its merge back, the top waits for the
  sector whatever the two ``STALL_TIMEOUT`` registers hold, so the words of
  the sector's other links are never late at the top.
- ``SECTOR_ENABLE`` only frees the top merge from waiting for that sector.
  Words that a disabled sector still sends go through the top merge under
  the same rules, and a late one counts in ``SECTOR_LATE``. To take a
  sector out of the stream, disable its links in ``LINK_ENABLE``.
- A heartbeat that a node makes carries the link (or telescope) of the word
  that set its time. If a later node drops it as late, it counts for that
  link, in ``LATE_COUNT`` or ``SECTOR_LATE``.
- A late word refreshes neither a horizon nor its age. Times exactly 2^29
  apart count as equal.
- A word and an age tick in the same cycle: the word wins.
- A link is stalled in a cycle when its delay adder has held no word for the
  previous ``STALL_TIMEOUT`` cycles. With ``STALL_TIMEOUT`` at 0 an idle
  enabled link is always free. Malformed words do not count as shown. Words
  of a disabled link do not count as shown.
- The discard state starts at the ``TAG_TIMEOUT``-th edge (at least the
  first) at which the tag is shown with ``tag_ready`` low. When the held tag
  is taken at the edge that would load the next tag into the link's output
  register, that tag is loaded; taken one edge later, it is discarded.
- A sector takes at most one tag every two cycles from ``tq``, and a tag
  queue sends at most one every two cycles. That covers the rated one event
  every four cycles.
- Counters and status bits change one cycle after the event that they
  count. ``LATE_COUNT`` can rise by up to 3 in one cycle and ``SECTOR_LATE``
  by up to 2. A write to a counter in the cycle of its increment wins.
- A subarray threshold of 33 to 63 never hits.


Details of register access
--------------------------

- An access starts at the first ``pclk`` edge at which ``apb_psel`` is high,
  except while the bus still shows the access phase (``apb_psel`` and
  ``apb_penable`` high) of a transfer that has already had its response, so
  a transfer is never run twice. ``apb_pready`` is low while no access is
  in flight, so every access has wait states.
- ``apb_prdata`` is defined only for reads.
- A ring packet is six consecutive bytes with valid high. A gap in valid
  restarts the framing. A sector write takes effect one cycle after its last
  byte passes the node. A sector's read data is the register's value when
  the address byte is in the node's register. Data bits [31:24] of a sector
  write are ignored, because no sector register has them.
- The master checks only the done bit of a returned packet. The ring has no
  timeout, because a packet can be lost only by a main reset, which ends the
  access anyway.
