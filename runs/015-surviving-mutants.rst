Both levels: surviving mutants and the event-number wrap
========================================================

At RTL freeze the sign-off command's mutant check passed both levels, but
left seven survivors: sector 28 of 30 caught over all modules and 18 of 20
in control logic, top 27 of 30 and 20 of 20 (run record 014). We went
through each survivor against the Ashikaga-CTU interface to find what it
breaks at the ports. Three break a merge rule that no test reached, and the
merge run now has a test for each. Four can't be told apart from the design
by any input sequence that the interface allows, and they stay listed as
survivors. The RTL was not changed.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - mutant
     - unit, line and change
     - outcome
   * - sector 17
     - ``ctu_merge_node.sv:45``, ``g_second[0]``: bit 19 of the difference
       stuck at 1 in the nonzero test of ``horizon_a_after_output``
     - caught by ``+test=merge`` (half-turn probe, links 0 and 1 ahead of
       2 and 3)
   * - sector 28
     - ``ctu_merge_node.sv:44``, ``u_third``: bit 3 of the difference stuck
       at 1 in ``horizon_b_after_output``
     - caught by ``+test=merge`` (half-turn probe, links 4 to 7 ahead of 0
       to 3)
   * - sector 97 (control)
     - ``ctu_merge_node.sv:241``, ``g_second[1]``: ``b_take`` inverted as
       the load condition of ``b_horizon_id``
     - caught by ``+test=merge`` (node heartbeat probe, B side of node 1)
   * - sector 102 (control)
     - ``ctu_delay_add.sv:60``, ``g_link[5]``: ``type_error`` never reset
     - equivalent, not caught
   * - top 2
     - ``ctu_top.sv:159``: ``age_prescale[3]`` inverted at the register
       output
     - equivalent, not caught
   * - top 17
     - ``ctu_tag_queue.sv:35``, ``u_tag_queue1``: ``tag_taken`` never reset
     - equivalent, not caught
   * - top 23
     - ``ctu_merge_node.sv:216``, ``u_sector2``, ``g_second[1]``:
       ``a_horizon`` never reset
     - equivalent, not caught

Mutants 17 and 28 both make the node's "horizon later than output horizon"
test true when the two times are exactly 2^29 apart, where the interface
says they count as equal. With its inputs at T and the output horizon at
T, one input can step to T + 2^28 and then T + 2^29 without any word being
late. When the other input is then disabled, the design sends nothing,
but the mutant sends a heartbeat at T + 2^29, and the next node, whose
horizon is still at T - 100, drops it as late. The new half-turn probe does
this at both sides of every node of the sector (the same links in all four
sectors at once) and of the top's first level, and then reads every
STATUS. Its words bypass the reference model, because the model keeps one
horizon per sector and cannot order times half the circle apart. No word
is late in the probe, so the STATUS registers must still read what the
model has. The mutants show up as a sticky late bit::

   ERROR [merge] cycle 18905: register sector 0 STATUS (0x110) reads 0x00000001, expected 0x00000000
   half-turn probe failed: links 0x03 ahead of 0x0c
   ERROR [merge] cycle 23666: register STATUS (0x014) reads 0x00000001, expected 0x00000000
   half-turn probe failed: links 0xf0 of sectors 0 and 2

These lines come from a copy of the RTL with each mutant written in by
hand at the same instance, run in Verilator outside the project.

Mutant 97 loads ``b_horizon_id`` in every cycle without a take and holds
it at a take, so in the cycle after a take the node still has the link of
the word before. The interface says that a node heartbeat carries the link
of the word that set its time, and that a later node counts its late drop
for that link. The node heartbeat probe stalls one half of every sector
while the other half moves on to 500 ns. Then link 4 sends a trigger at 200
and link 7 a heartbeat at 250 in the same cycle, followed by a heartbeat of
link 4 at 600. The level 2 node passes the trigger and takes the heartbeat
together, and in the next cycle it sends a node heartbeat at 250. Both
words are late at the last node, so ``LATE_COUNT`` must rise for links 4
and 7. The mutant counts link 6 instead::

   ERROR [merge] cycle 30945: register sector 0 LATE_COUNT[6] (0x158) reads 0x00000005, expected 0x00000004
   ERROR [merge] cycle 30971: register sector 0 LATE_COUNT[7] (0x15c) reads 0x00000003, expected 0x00000004

The probe runs on both sides of both level 2 nodes. At level 1 the link of
each input is fixed, and at the top only the sector of a late word is
counted, so the same change there can't be seen.

The four others are equivalent:

- Sector 102 and top 17 are one-cycle pulse registers, ``type_error``
  loaded from ``in_valid && malformed`` and ``tag_taken`` from
  ``tq_valid && tq_ready``. The reset clears ``in_valid`` (the link FIFO's
  ``out_valid``) and ``tq_valid`` at once, so the first clock edge in any
  reset of the interface's minimum length (8 trig_clk cycles) loads 0. From
  the release on, the mutant and the design hold the same values. Only a
  reset without a clock edge would tell them apart, and the interface
  allows none.
- Top 23 leaves ``a_horizon`` out of the reset. It is only read where
  ``a_horizon_valid`` is set, which the reset clears. It blocks input B
  only with ``a_horizon_valid``, and a heartbeat from it needs
  ``a_bound_valid``, so it can't reach an output before the next take,
  which writes it and sets the valid bit.
- Top 2 inverts bit 3 of the age tick prescaler where it is read, which
  includes the increment. If r is the stored value, the logic sees
  v = r xor 8 and stores v + 1. From reset (r = 0) the seen value runs
  8, 1, 10, 3, 12, 5, 14, 7, 0, 9, 2, 11, 4, 13, 6, 15, and then repeats.
  It reaches 15 on the 16th cycle, as the design does, so every age tick
  comes in the same cycle.

The command reports these as survivors and not as proved equivalent,
because its proof did not decide them on a design of this size. They are
kept in the counts below.

Counts
------

Each level was run with ``signoff run signoff/LEVEL.toml --only
design,bench,coverage,mutants --out build/so_mut_LEVEL`` on the snapshot
build of run record 014. The draw is the same as at freeze, mutant for
mutant, and 17, 28 and 97 now fail ``test=merge``::

   ctu_sector  PASS  mutants  2 of 2 items passed, 189 s
     all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
     control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
     note: survivor 102 (control): rtl/ctu_delay_add.sv:60: g_link[5].u_delay.type_error is never reset
   ctu_top     PASS  mutants  2 of 2 items passed, 361 s
     all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
     control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - at freeze (record 014)
     - now
   * - sector mutants, all
     - 28 of 30
     - 30 of 30
   * - sector mutants, control
     - 18 of 20
     - 19 of 20
   * - top mutants, all
     - 27 of 30
     - 27 of 30
   * - top mutants, control
     - 20 of 20
     - 20 of 20
   * - sector coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - top coverage, lines and branches
     - 99.52%, 98.46%
     - 99.52%, 98.46%
   * - ``test=merge`` run (cycles)
     - 14,623
     - 31,788

The bars are 26 of 30 and 14 of 20 at both levels. Both runs also passed
design, bench and coverage, and the command timed the top's twelve runs at
21.1 s of simulation together, within its 40 s. ``signoff run ... --only
gatesim --out build/so_gates_LEVEL`` passed both levels on their netlists
(24 of 24 items each). The twelve bench runs also pass in the simulator,
four-state, without the random start of the resets run.

Event-number wrap
-----------------

The event counter is 24 bits and ``EVENT_NUMBER`` cannot be written, so the
wrap needs the counter preset a few events short of 2^24. Reaching it
through the ports would take over 50 million cycles. The sign-off command's
design check refuses a bench that reaches inside the design. A deposit into
the counter from the bench, tried with ``signoff run signoff/ctu_top.toml
--only design --out build/so_probe_inside`` and then taken out, failed that
check::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/ctu_tb.sv:3241 dut.u_event_builder

The sign-off bench also has its twelve runs already, which is the most that
the check allows. So the wrap is an own check. The testbench's
``event_wrap`` test reads ``EVENT_NUMBER`` and fails unless it is within 16
events of the wrap. It then sends 32 coincidences, each with one telescope
in every sector, back to back under DAQ and tag back-pressure, and checks
every record and tag against the model, that tags of events 0xFFFFFF and 0
reached the ports, and ``EVENT_NUMBER`` at the end. Its own top
(``tb/ctu_event_wrap_tb.sv``) forces the counter to 0xFFFFF8 once the main
reset has ended and then releases it. ``make check-event-wrap`` runs it in
the simulator, and ``make ci`` runs that target too::

   event_wrap: EVENT_NUMBER 0xfffff8 at the start
   event_wrap: 32 events, EVENT_NUMBER 0x000018 at the end
   PASS event number wrap

The design passes. ``make test-check-event-wrap`` shows that the check
fails on a counter that stops at 0xFFFFFF
(``tests/cases/stopping_event_number.sed``), with
``DAQ record number 255 follows 255``. The run also fails under the
testbench's own top, without the preset, because ``EVENT_NUMBER`` then
reads 0.

Not done
--------

Sector 102 and top 2, 17 and 23 are not caught, and no test can catch
them. No whole sign-off was run. The half-turn probes check only the
registers, not a model of the merge, for the words that bypass the model.
The root node of the top merge has no half-turn probe, because it has no
later node to drop a heartbeat and the window takes no heartbeats.
