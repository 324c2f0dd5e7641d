Ashikaga-CTU design review
==========================

The plan was reviewed against the requirements before design work began.
Each finding below was shown with a concrete failing case and changed the
plan, and the fixes now stand in the Ashikaga-CTU plan and the Ashikaga-CTU
interface. Findings 12 to 16 come from a second review of the changed plan.
Rows 17 to 22 are gaps in the hand-off of release 1.0, each shown with the
case in which chip integration would meet it, and closed in release 1.1.
Row 23 was found after the release run of release 1.1 and closed in
release 1.3.
Rows 24 to 35 come from the review of the camera hold-off, the change of
release 1.4, made on the interface and the change alone before the RTL.
Rows 39 to 50 come from the review of the power change of release 1.5 (the
clock gates on registers that hold their value most cycles), made on the
interface and the change. Their statuses are those of ``make
check-power-review`` and ``make check-event-wrap`` on that change.

Bench runs are named by their plusarg. A finding stays open until the test or
run that covers it exists and passes. The statuses are those of the release
run, ``make signoff`` from a clean checkout with the sign-off command's
whole runs of the sector, the top and the changed top and the project's own
checks on both tops, in run record 043 for the third release run of release
1.6, whose RTL and bench are those of run record 041. The rows of the hold-off are
judged on the changed top, whose bench runs in its own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 8

   * - no.
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 1
     - The window was cleared two stages after its mask was formed. Four
       telescopes inside the width at threshold 2 gave three events for one
       shower, and the late clears removed the first triggers of the next
       coincidence, so the workload reached 12.5% events against 25%.
     - serious
     - Entries carry sequence numbers, and the test counts only entries that
       no earlier event has used, so no trigger counts twice. The first fix
       also dropped the two results in flight, which finding 13 replaced.
     - ``+test=window``, ``+test=workload``
     - passes
   * - 2
     - Only the sector's output was tested for late words. A link back from
       its stall timeout with time 960, after 1000 had passed, went through
       the top, as did words after a lowered pointing delay or from a resumed
       sector, and good entries expired from the window.
     - serious
     - Every merge node, in the sectors and at the top, drops and counts
       words earlier than its own output horizon.
     - Murphi model (``make model``), ``+test=late``, ``+test=merge``
     - passes
   * - 3
     - At ``FIFO_DEPTH`` 8, four busy telescopes with 1 us heartbeats on the
       others needed about 19 words a link, so ``trg_ready`` stalled and the
       merge reached 53%.
     - serious
     - The rated traffic is defined (heartbeat after 200 ns without a word,
       pointing delays within 1 us, coincidences over all 32 telescopes),
       and the plan derives the least depth from it.
     - ``+test=workload``, ``+test=stress``
     - passes
   * - 4
     - The register that passes the synchronized reset to the sectors was a
       scan flop, so each 0 shifted through it reset all four sectors and
       cleared the chains.
     - serious
     - In ``scan_mode`` each reset pin follows its reset input through a
       bypass after the last register on its path.
     - scan shift simulation (``make check-scan-chip``)
     - passes
   * - 5
     - A camera with ``tag_ready`` stuck low held its sector's tag for good.
       The tag queue filled in about 14 us, and every later event with a
       telescope in that sector was vetoed.
     - serious
     - A tag bit for a disabled link, or for one whose tag has waited out the
       tag timeout, is dropped and counted (refined by finding 14).
     - ``+test=tags``
     - passes
   * - 6
     - In shift mode the ``pclk`` registers were clocked about 4.4 ns before
       the ``trig_clk`` registers, so a chain hop from a ``pclk`` register to
       a ``trig_clk`` register missed hold by about 1.8 ns at ff.
     - serious
     - The ``pclk`` tree is built to the spine tree's insertion, and the
       ``pclk`` registers come last in each chain.
     - sign-off timing (shift mode at ff), scan shift simulation
     - passes
   * - 7
     - The spine's insertion was 0.5 + 2.5 + 2.8 = 5.8 ns, or 6.09 ns with
       the 5% late derate, over the 6.0 ns limit.
     - serious
     - Budgets of 0.5 + 2.0 + 2.3 = 4.8 ns (5.04 ns derated), and a spine
       tree no longer than a sector tree.
     - clock report (``make check-clock-top``)
     - passes
   * - 8
     - The skew budget left out OCV. About 4 ns uncommon on each side of a
       sector-to-spine link adds 0.4 ns, which with 0.2 ns for the taps and
       0.3 ns between spine and sector made 0.9 ns against 0.8 ns.
     - serious
     - Skew shared as 0.1 ns between taps, 0.1 ns between spine and sector,
       0.2 ns within a tree and 0.4 ns for OCV.
     - clock report (``make check-clock-top``), flat timing
       (``make check-flat-timing``)
     - passes: 0.635 ns in shift and capture, 0.560 ns in func at ss
   * - 9
     - A ring packet whose target did not decrement its hop count was acted
       on by every later node as well.
     - minor
     - A node acts only on a packet not yet marked done, and passes a done
       packet unchanged.
     - ``+test=registers``
     - passes
   * - 10
     - The SRAM pins with the 0.04 ns slew limit were listed without the 24
       ``wmask0`` pins.
     - minor
     - ``addr0``, ``addr1`` and ``wmask0`` of all six macros are listed under
       ``[[timing.macro_pin]]`` with their reason.
     - sign-off timing (electrical)
     - passes
   * - 11
     - The die's widths added up to 2,430 um, not the 2,410 um stated, and
       the event-store pair left about 64 um for the clock trunk and the
       macros' side pins.
     - minor
     - A die 2,430 um wide, and a 60 um channel between the two event-store
       macros.
     - floorplan check (``make check-floorplan``), channel check
     - passes
   * - 12
     - After a pause longer than 0.54 s (2^29 ns), every merge node judged new
       triggers late against its stale output horizon, and a window entry
       0.6 s old did not expire, because both tests compared times modulo
       2^30.
     - serious
     - A horizon loses its valid bit after 16 age ticks without a word, the
       expiry test takes the time difference as unsigned, and the window is
       cleared after 16 age ticks without a trigger.
     - ``+test=wrap``, ``+test=pause``
     - passes
   * - 13
     - Dropping the two test results in flight after an accept lost a whole
       coincidence. In the worked example of the Ashikaga-CTU interface, the
       test of {2,3} was still in flight when {0,1} was accepted.
     - serious
     - The test counts only entries above a floor, the newest entry of the
       last accepted or vetoed event. Two candidate masks are registered, and
       the test cycle selects the one that matches the floor.
     - ``+test=window``
     - passes
   * - 14
     - With one camera's ``tag_ready`` stuck low, the fanout held each later
       tag of its sector for the full timeout, so the queue filled and events
       were vetoed. Dropping ``tag_valid`` at the timeout also broke the
       valid/ready rule.
     - serious
     - After the timeout the link enters a discard state. Its tag stays on
       the port, later tags for that link are discarded and counted, and the
       other links go on.
     - ``+test=tags``
     - passes
   * - 15
     - Hold between ``pclk`` and ``trig_clk`` registers in scan capture was
       checked in no mode, since func treats the two clocks as asynchronous
       and shift does not time the functional paths.
     - serious
     - Timing has a capture mode (``scan_mode`` 1, every register on
       ``scan_clk``) at both levels, in which ``scan_en`` is timed as an
       input, so that the switch between shift and capture is timed too.
     - sign-off timing (capture mode at ff)
     - passes
   * - 16
     - A vetoed coincidence stayed above the floor, so it was counted again
       in every cycle and could still be accepted later.
     - serious
     - A veto moves the floor as an accept does.
     - ``+test=veto``
     - passes
   * - 17
     - The hand-off's SDC sourced the sign-off command's ``sdc.tcl`` and
       counted each port delay from an internal register pin. A chip that
       times the block by its Liberty model has neither, so it could not
       read the port budgets at all.
     - serious
     - ``make handoff`` writes a plain SDC for each mode and corner, every
       port delay a number against the clock pin, with the register
       arrival it stands for beside it.
     - ``make check-chip-constraints``, ``make test-chip-constraints`` (run record 021)
     - passes
   * - 18
     - The top's model was compared with flat timing with 0.40 ns allowed
       on the camera groups, so a camera arc 0.1 ns off passed. There was
       no comparison at tt and no model of shift or capture, in which the
       chip times its chains.
     - moderate
     - Every port group is held to 0.02 ns, the comparison runs at ss, tt
       and ff, and the top has models of shift and capture, written from
       test-mode views of the sector.
     - ``make liberty-compare``, ``make test-handoff`` (run record 022)
     - passes
   * - 19
     - The abstract closes li1 and met1 to met5 over the block, so the
       chip's fill cannot reach inside it, and no density rule was run.
     - moderate
     - Each level is filled after its ECO stage, clear of the clock and link
       wires, and the kit's density deck runs at both levels.
     - sign-off drc, lvs and routing with ``[decks] density``, ``make check-flat-timing-fill`` (run record 023)
     - passes
   * - 20
     - IR drop was judged with every strap fed over its whole length. The
       chip can join the top's met5 straps only at their west and east
       ends, and a sector is fed only where those straps cross its met4.
     - moderate
     - Each level's sign-off configuration gives its real feed points,
       written from the layouts, and ``make signoff`` checks that they
       still match.
     - sign-off ir, ``make check-supply-feeds``, ``make test-supply-feeds`` (run record 024)
     - passes
   * - 21
     - The current density of the power grid was judged nowhere. With the
       real feed, one via4 cut beside a strap end carries 1.47 mA, 87% of
       its limit derated to 100 C.
     - moderate
     - An own check holds every grid wire and via to the technology LEF's
       average limits, derated to 100 C, from the currents of sign-off's
       IR run. The RMS current of every clock net of both levels is
       estimated from its switched capacitance.
     - ``make check-current-density``, ``make check-clock-rms`` and their tests (run records 024 and 031)
     - passes
   * - 22
     - The clock report and the sector's port budgets in its four placed
       contexts ran at ss and ff only.
     - minor
     - Both run at tt too, in every mode.
     - ``make check-clock-sector``, ``make check-clock-top``, ``make check-budgets`` (run record 021)
     - passes
   * - 23
     - Sign-off grounds every coupling capacitance, so crosstalk was timed
       nowhere. The layout tool's coupling-aware timing at its factor 2
       puts the sector's setup at ss at -1.876 ns and its hold at ff at
       -0.333 ns, and the flat top's at -1.488 ns and -0.151 ns.
     - serious
     - The cause is long nets driven by size-1 and size-2 cells that
       switch together after the clock edge. The flow's repairs now time
       with the estimate from placement on, so these nets get buffers and
       stronger drivers before routing. That brought the sector to -0.689 ns
       of setup and -0.114 ns of hold, and the flat top to -0.074 ns. The
       worst paths left all began at ``rst_n`` and ``mrg_ready``, padded
       for a hold allowance that the top's long nets to them already
       carry. Those inputs now count from the top's real arrival (run
       record 030), and the estimate is met at both levels and flat, in
       every mode.
     - ``make check-crosstalk`` (run record 026), trials in run records 027
       and 028, budgets in run record 030; on the changed top ``make
       checks-holdoff`` (run records 034 to 036), with the ECO's routed
       repair under the estimate (run record 035)
     - passes on the design of release 1.3, and on the changed top with
       +0.316 ns flat (run record 036); in the first release run of
       release 1.5 the flat tops missed in shift and capture at ss (-0.549
       ns, -0.624 ns on the changed top, run record 038); with the sectors'
       reset net of their own it passes in the second (top +0.288 ns,
       changed top +0.007 ns in capture at ss, run record 039) and the
       third (changed top +0.022 ns, run record 040); in release 1.6 the
       sector and the flat top pass, and the changed top misses hold at ff
       by 0.010 ns (run record 041); in its second layout all three pass
       (changed top +0.017 ns, run record 042), and in its third release run
       too (changed top +0.013 ns, run record 043)
   * - 24
     - The hold-off's cause rule named "a full event store or tag queue".
       With sector 3's queue full and a coincidence of sector 0 alone in the
       hold-off, one reading counts it in ``HOLDOFF_VETOES`` and the other
       does not.
     - serious
     - Only the store, or the queue of a sector with a non-zero mask byte,
       is a cause, as for any veto. A full queue outside the mask is none.
     - ``+test=registers +then=holdoff``, full-queue case (links 0 and 8)
     - passes
   * - 25
     - The hold-off is counted from cycle 0, the top merge's output
       register, which the ports fix only without contention. Two top
       merges that keep the same order but pass a contended trigger one
       cycle apart veto or accept the coincidence at a + H differently.
     - serious
     - The interface fixes the edges at the ports where cycle 0 follows from
       them (seven cycles after the releasing word, one after the merged
       trigger before it), and a test allows either side elsewhere. The
       testbench may not read inside the design, so its model places cycle
       0 by that rule and the directed cases keep to it.
     - ``+test=registers +then=holdoff``, every case; traffic stretches
       with a random ``HOLDOFF``
     - passes
   * - 26
     - The cycle example's "store full" in cycle 13 could not happen with
       the store empty before cycle 10.
     - moderate
     - The example uses a subarray of threshold 1 and room throughout, and
       the case of both causes is given by a sentence of its own.
     - ``+test=registers +then=holdoff``, the example case
     - passes
   * - 27
     - "With ``HOLDOFF`` at 0 the block behaves as release 1.3" fails after
       a non-zero value was written and 0 written back (``HOLDOFF_VETOES``
       keeps its count), and for a test of release 1.3 that writes to 0x030.
     - moderate
     - The interface says it holds while ``HOLDOFF`` has held 0 since the
       last ``trig_rst_n``, and that writes to 0x030 now take effect.
     - all twelve bench runs on the changed RTL, each reading
       ``HOLDOFF_VETOES`` as 0 where it reads the counters
     - passes
   * - 28
     - "0 turns it off" in the register table contradicted the rule that a
       running hold-off keeps its cycles when 0 is written.
     - minor
     - The table says that with 0 later events start no hold-off.
     - ``+test=registers +then=holdoff``, write of 0 in a running hold-off
     - passes
   * - 29
     - A write to ``HOLDOFF`` cut off by ``trig_rst_n`` "may or may not take
       effect", so the first event after the reset could start a hold-off.
     - moderate
     - Such a write took effect before the reset, which cleared it, or has
       none, so both registers hold 0 after the reset.
     - ``+test=registers +then=holdoff``, write cut by ``trig_rst_n``
     - passes
   * - 30
     - Nothing bounded the ``trig_clk`` edge at which a register write takes
       effect, so a write during a running hold-off or in an accept cycle
       could not be tested at the ports.
     - moderate
     - A top register write takes effect after the first ``pclk`` edge of
       its access and before ``apb_pready`` rises. The bench places writes
       across one whole event period and checks that each lands inside its
       access. Which trial lands in the accept cycle itself is not visible
       at the ports, so an RTL that read ``HOLDOFF`` one cycle early or late
       would pass it.
     - ``+test=registers +then=holdoff``, write races
     - passes, with the limit stated
   * - 31
     - "``presetn`` alone changes neither register" conflicted with a write
       in flight taking effect whole or not at all.
     - minor
     - The interface names the write in flight as the exception.
     - ``+test=registers +then=holdoff``, write cut by ``presetn``
     - passes
   * - 32
     - The read value of bits [31:16] of both registers was not given.
     - minor
     - Bits above a top register's field ignore writes and read as 0.
     - ``+test=registers`` (0xFFFF_FFFF written reads 0xFFFF)
     - passes
   * - 33
     - "The camera hold-off is the one exception" to the outcome's
       independence of idle cycles was inexact, since a full store already
       depended on cycles and vetoes move F as accepts do.
     - minor
     - Which tests hit depends on order alone; whether a hit is accepted
       also depends on room and hold-off, both counted in cycles.
     - ``+test=registers +then=holdoff``, trigger kept in the window
     - passes
   * - 34
     - The interface implied that ``VETO_COUNT`` minus ``HOLDOFF_VETOES``
       counts the vetoes for want of room, which fails after a clear of one
       counter or once ``VETO_COUNT`` saturates.
     - minor
     - The difference holds only between common clears and below
       saturation, and each counter saturates and clears on its own.
     - ``+test=registers +then=holdoff``, ``HOLDOFF`` at 0xFFFF with
       ``VETO_COUNT`` cleared part way
     - passes
   * - 35
     - A trigger tested without a hit in a hold-off stays in the window and
       can complete a later event, which the interface did not say.
     - minor
     - The interface says that the hold-off vetoes coincidences, not
       triggers.
     - ``+test=registers +then=holdoff``, trigger kept in the window
     - passes
   * - 36
     - No test put a hold-off across the 24-bit event-number wrap, where a
       veto that used a number would show as a skipped record number.
     - moderate
     - The changed bench's wrap run accepts events 0xFFFFFE to 0x000001
       under ``HOLDOFF`` = 3 with two hold-off vetoes after each of the
       first three, and checks the records' and tags' numbers and both
       counters.
     - ``make check-event-wrap`` on the changed top
     - passes
   * - 37
     - ``trig_rst_n`` was applied only in the middle of a hold-off, not in
       the accept cycle that starts one or in the last cycle one covers.
     - moderate
     - The bench applies it at minimum length in both cycles, with
       ``HOLDOFF`` at 0xFFFF and at 60, and checks that both registers and
       the counters read 0 and that the next two coincidences are accepted
       from number 0.
     - ``+test=registers +then=holdoff``, resets at the hold-off's edges
     - passes
   * - 38
     - The event store's and tag queues' room is judged at the edge that
       ends cycle 3, and the interface does not say whether a record or
       tag taken at that same edge frees its place. The gap is older than
       the hold-off, but the hold-off's two-cause rule rests on it.
     - minor
     - A record or tag taken at the edge that ends cycle 3 still holds its
       place, so the coincidence is vetoed for room and counts in
       ``VETO_COUNT`` alone, even in a hold-off. One taken at the edge
       before makes room. The interface gives the edges at the ports (E10
       and E9 from the releasing word) and the edge at which a sector
       behind a held tag takes over ``tq``, which the top's ports do not
       show.
     - ``+test=registers +then=holdoff``, room cases: full store and full
       queue of sector 1, take on the edge that ends cycle 3 and on the
       edge before, each with ``HOLDOFF`` at 20 and at 0
     - passes in the release run of run record 043
   * - 39
     - A write to a sector register reaches it in a cycle in which its gate is
       shut, because the write strobe is missing from the gate's enable or
       the gate opens one cycle early or late, so the write is lost or lands
       at another edge.
     - serious
     - Each gate's enable is the register's old load condition: the write
       strobe with the register's index, the counter's clearing write or
       increment, a status set or clear, the ring byte at its position, the
       prescaler's end. The ring node's run writes all 64 indices and random
       packets of every kind and compares every register with a model in
       every cycle.
     - ``make check-power-review`` ``+test=ring_node``; ``make test-check-power-review`` leaves the STATUS clear out of its enable
     - passes in check-power-review (run record 043); the bad input fails it
   * - 40
     - The same for the top registers in the ring master: a write to a
       control register, a subarray mask or threshold, or a clear of
       ``VETO_COUNT`` or ``SECTOR_LATE`` lands in a shut cycle.
     - serious
     - As in row 39, with the request's decode in each enable. The ring
       master's run makes the bridge's accesses back to back and at random
       with the counters moving, and checks the outputs and each response.
     - ``make check-power-review`` ``+test=ring_master``
     - passes in check-power-review (run record 043)
   * - 41
     - An APB write to a gated configuration register in mid traffic, with
       triggers flowing and ``TYPE_ERRORS`` counting, is lost or reads back
       another value.
     - moderate
     - Nothing in the gates depends on the traffic. The top's run writes
       ``POINT_DELAY``, the timeouts, ``AGE_TICK``, ``WINDOW_WIDTH``,
       ``SUB_MASK``, ``SUB_THRESHOLD`` and ``LINK_ENABLE`` in mid traffic and
       reads each back, then reads every link's ``TYPE_ERRORS`` equal to the
       malformed words taken and clears some in mid traffic.
     - ``make check-power-review`` ``+test=top``
     - passes in check-power-review (run record 043)
   * - 42
     - Shift starts with a gate shut, or a gate's SCE is not on
       ``scan_en``, so the flops behind it do not shift; or in capture a
       shut gate still clocks.
     - serious
     - Every gate is the ``ctu_clock_gate`` wrapper with SCE on ``scan_en``.
       A probe bound into every gate checks that the gated clock rises at
       exactly the edges whose low phase ended with the enable or
       ``scan_en`` high, and never between edges, and that ``scan_en`` is
       high at the gate whenever the bench shifts. Each run shifts with its
       gates shut, captures and shifts again. The chains through the gated
       flops of the netlist are the scan shift checks' and were not run
       here.
     - ``make check-power-review``, all runs
     - passes in check-power-review (run record 043)
   * - 43
     - A reset that is low from time 0 gives no edge, so a register behind
       a shut gate keeps its start value, or the first edge after the reset
       finds its gate still open and loads it.
     - serious
     - The reset term in each enable holds the gate open while the reset is
       low, and the latch takes the register's own condition in the low
       phase after the release. Each run holds its reset low from time 0
       and reads every register in the first cycle after the release. A
       bench that releases a unit's reset in the same time step as the edge
       makes the gated registers load at that edge in Verilator, so the unit
       runs release it 1 ns after the edge, as the top's reset register
       does.
     - ``make check-power-review``, all runs
     - passes in check-power-review (run record 043)
   * - 44
     - ``presetn`` falls in the middle of an APB write to a gated register,
       and the held request, whose gate the pclk side controls, changes while
       the main side captures it, so a part of the write lands.
     - serious
     - The held request has no reset and its gate shuts with the APB state,
       so it holds while the main side runs the access. The top's run cuts
       a top write after 1 to 12 pclk edges and a sector write after 1 to 19,
       and reads back in the first cycle after the release: the old or the
       whole new value.
     - ``make check-power-review`` ``+test=top``
     - passes in check-power-review (run record 043)
   * - 45
     - ``trig_rst_n`` in the middle of a sector write leaves a gated
       register, or the request's copy, with a value other than its reset
       value.
     - moderate
     - The gated registers reset asynchronously and the reset term opens
       their gates. The top's run checks ``apb_pslverr`` and every gated
       register and every register read at its reset value after the
       release.
     - ``make check-power-review`` ``+test=top``
     - passes in check-power-review (run record 043)
   * - 46
     - In scan mode the reset bypass rises at any point of the ``scan_clk``
       cycle, and a gate that the reset held open clocks its registers once
       more after the release.
     - moderate
     - The latch is shut in the high phase and follows the enable in the
       low phase, so no edge follows a release in either phase. The top's
       run applies the bypass in the high phase, releases it in the low
       phase and in the high phase, and finds every gated register at its
       reset value two edges later.
     - ``make check-power-review`` ``+test=top``
     - passes in check-power-review (run record 043)
   * - 47
     - A counter at 0xFFFF whose gate opens on its increment wraps, a clear
       in the cycle of an increment loses to it, or a status set and clear
       in one cycle drops the set.
     - moderate
     - Each counter saturates inside its gate, the clear is in the enable
       and takes priority, and the status gate opens on a set or a clear.
       The ring node's and ring master's runs hold every increment for
       65,540 cycles, clear each counter in the cycle of an increment and
       write ones to ``STATUS`` in the cycle of a set.
     - ``make check-power-review`` ``+test=ring_node``, ``+test=ring_master``
     - passes in check-power-review (run record 043)
   * - 48
     - The event number stops or skips at its wrap because a register on its
       path went behind a gate.
     - minor
     - The event number and the event builder stay on the free clock, as the
       change leaves them.
     - ``make check-event-wrap``
     - passes in check-event-wrap
   * - 49
     - The SRAM read port and its data register behind their gates: a read
       after a long idle, back-to-back reads, a read of the word last written
       while no write follows, or a read in the cycle of a write to another
       word returns stale data, or the data register moves between reads.
     - serious
     - The read port's gate opens in the read's cycle and the data
       register's in the cycle after it, and the write port keeps the free
       clock, so the model's collision test sees only a write of the same
       cycle. The SRAM runs of both sizes check read data and
       ``read_pending`` in every cycle after a reset from time 0 and a reset
       with a read pending.
     - ``make check-power-review`` ``+test=sram``
     - passes in check-power-review (run record 043)
   * - 50
     - The APB request registers behind their gates: back-to-back accesses
       leave the main side's copy holding the previous request.
     - moderate
     - The copy's gate opens on ``accept``, the only cycle that loads it.
       The top's run makes every access back to back, with the next setup
       phase right after ``apb_pready``.
     - ``make check-power-review`` ``+test=top``
     - passes in check-power-review (run record 043)
