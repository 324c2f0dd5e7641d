Ashikaga-CTU protocol model
===========================

The time-ordered merge is the part of Ashikaga-CTU whose rules can lose or
reorder triggers without any single node looking wrong, so we check it in
Murphi before trusting the RTL. ``model/merge_messages.m`` is a model of the
messages between cameras, link queues and merge nodes. It follows the rules
of the Ashikaga-CTU interface, section "Time order and the merge", together
with the section "Details of the merge and the links". ``make model`` builds
it with rumur and runs it outside CI. Each run must explore its whole state
space without an error within five minutes, or the target fails.


What is modelled
----------------

Two sizes are run from the same file. With two links, links 0 and 1 meet
in one node whose output is the merged stream. With three links, links 0
and 1 meet in node 0, and node 1 merges the output register of node 0
(input A) with link 2 (input B). That is the smallest tree with an inner
node, so it exercises rule 3 for a subtree and heartbeats made by a node.

Each node keeps the horizons of its two inputs and its output horizon, each
with a valid bit, and applies rules 1 to 6 one message at a time: it drops
a late head word, takes a heartbeat into its input horizon, passes a
trigger, or sends a heartbeat. Each link has a queue of one word
(the delay adder's register), and node 0 has a one-word output register.

Times are taken modulo 8, and a is earlier than b when (b - a) mod 8 lies
in 1 to 3. The three-link size uses modulo 6 and 1 to 2. We store times relative to the
present, so a tick of time moves all stored times one step back and the
values wrap as they do. A camera sends a trigger or a heartbeat at
the present time or one step before it, not earlier than its last
word, as a real camera does. Time cannot advance past a word or a valid
horizon that would then lie half the range behind, which stands for the
guarantee of rule 6 that nothing in the design is ever that old.

Besides ordinary traffic, the model can do the following at any point. The
first three count against a budget of disturbances per run (six with two
links, two with three):

- declare an enabled link with an empty queue stalled (the stall timeout),
  after which the link comes back with its next word
- disable a link and enable it again. A disabled link sends no new words,
  and a word already past its delay adder goes on
- lower a link's pointing delay, so that its next word is earlier than its
  last one
- age a horizon, once it lies at least two steps behind the present

Only links 0 and 1 are disturbed, so with three links node 1 always has one
live input.


Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - how it is checked
   * - order
     - The merged stream does not go back in time. A ghost copy of the last
       output time is compared with each trigger and heartbeat that leaves
       the last node. It is forgotten only when it lies so far behind the
       present that no word can be earlier.
   * - no loss, no duplication
     - One trigger at a time may be marked when it is sent. It must be found
       in exactly one queue until it leaves the merge, and it may leave only
       once, either as output or dropped as late.
   * - late only where allowed
     - A word is dropped as late only if its link has stalled, been
       disabled or had its pointing delay lowered since reset. A heartbeat
       made by a node is dropped only if a link below it has done so.
   * - no deadlock
     - In each state in which all nodes are idle, each enabled link that
       has not stalled sends a heartbeat at the present time, as a camera
       will within 200 ns. The nodes must then empty the merge of triggers.
   * - expected messages
     - A word sent to a full queue or taken from an empty one is an error,
       and so is any read of an undefined field.


Results
-------

The figures below come from runs on the shared build machine with four
threads. Run times varied by about a factor of two with the machine's load.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 13 13

   * - run
     - constants
     - states
     - verifier time
     - result
   * - ``make model``, two links
     - modulo 8, 6 disturbances of all kinds, marked trigger
     - 423,955
     - 9 s
     - pass
   * - ``make model``, three links
     - modulo 6, 2 stalls, no marked trigger
     - 3,185,549
     - 110 s
     - pass
   * - ``make model-long``
     - three links, modulo 6, 2 disturbances of all kinds
     - 7,114,475
     - 239 s
     - pass
   * - ``make model-written-rule``
     - two links, rule 4 without its detail, no disturbance
     - 303, stopped at the first error
     - under 1 s
     - counterexample, as expected

``make model`` took between 2.4 and 2.5 minutes in all, including
generating and compiling the two verifiers, and ``make model-long`` took
4.2 minutes. The long run stays out of ``make model`` because under a
heavier load it would pass five minutes.


Findings
--------

Heartbeat past an input without a horizon
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule 4 on its own says that a node sends a heartbeat carrying the earliest
valid horizon of its inputs that hold the merge back. An input that holds
the merge back without a valid horizon is then left out. This happens after
reset, and again after the input's horizon has aged. The model found this
trace with two links and no disturbance:

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - step
     - event
     - state afterwards
   * - 1
     - link 0 sends a heartbeat at 0
     -
   * - 2
     - link 1 sends a heartbeat at 7 (one step earlier)
     - waiting at input B
   * - 3
     - the node takes link 0's heartbeat
     - horizon A = 0, horizon B not valid
   * - 4
     - the node sends a heartbeat at 0, the only valid horizon
     - output horizon 0
   * - 5
     - link 1's heartbeat is earlier than the output horizon
     - dropped and counted as late

Link 1 did not stall, yet its word is counted late. Had it sent a trigger
at 7, the trigger would have been lost. The heartbeat bullet in "Details of
the merge and the links" already gives the fix. The heartbeat carries the
earliest waiting word, or else valid horizon, of the inputs that hold the
merge back, and no heartbeat goes out while one of them has neither. The
model passes with that rule. We propose to move the bullet into rule 4
itself, because rule 4 as numbered still reads as the failing version.

Late heartbeats made by a node
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With three links the model reaches a heartbeat made by node 0 that is late
at node 1. Links 0 and 1 stall, node 1 passes a trigger of link 2 at 0,
link 0 comes back with a heartbeat at 5 (one step earlier), node 0 sends a
heartbeat at 5, and node 1 drops it as late. This is allowed, because link
0 came back after a stall, but the rules do not say where such a word is
counted, since a heartbeat made by a node belongs to no telescope. We
proposed dropping such a heartbeat without counting it. The specification
settled it the other way: a heartbeat made by a node carries the link of the
word that set its time, and a later node that drops it counts it for that
link. The model does not count words, so it holds either way.

Order in which horizons age
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the model lets a node's output horizon age while an input horizon
that is earlier than it stays valid, the stream goes backwards. In the
trace, a trigger of link 1 at 7 passes and link 1 is disabled. A trigger of
link 0 at 0 then passes, which leaves the output horizon at 0 and horizon B
at 7. Link 1 is enabled again, the output horizon ages while horizon B does
not, and the node sends a heartbeat at 7, earlier than the 0 it sent
before. The design avoids
this as long as each horizon of a node counts its 16 age ticks from its
last write, on the node's shared age tick, and a late word restarts
nothing, which the details section already requires. An input horizon
earlier than the output horizon was written before it and so does not age
later. The model keeps this as a rule that an output horizon may age only
when no valid input horizon is earlier than it.

Free bits one cycle behind the word (not model-checked)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The node's ``out_free`` is registered, so a parent sees a child's free bit
one cycle late. This is outside the message model, and we found it by
following the cycles by hand. Suppose that links 0 and 1 are both free and
the level 1 node that merges them shows ``out_free`` high. Link 0's stall
timeout has just expired when its next word reaches the delay adder in
cycle c. The level 1 node now sees a waiting word, but the level 2 node
still reads ``out_free`` high from cycle c - 1 and may pass a later word of
another link in cycle c. Link 0's word reaches level 2 in cycle c + 1 and
is dropped as late. The details section says that a word arriving just as
its link times out is never overtaken, which holds at level 1 only.

Being late is allowed here, since the link had stalled, but the stated
guarantee does not hold. We propose that a link counts as showing a word
from the cycle in which its port accepts the word into the link FIFO, one
cycle before the word reaches the delay adder. Each level then lowers its
free bit one cycle before the word arrives there. At the top the same
applies to a sector, which should count as showing a word when
``mrg_valid`` is seen at the skid buffer's input. Either that, or the
sentence in the details section should be limited to the first node.


Decisions taken in the model
----------------------------

The following choices had to be made to write the model. Each agrees with
the interface as it stands, or is proposed above.

- A disabled link takes no new words into the merge. A word already past
  the delay adder goes on and is judged like any other waiting word.
- An input with a waiting word is judged by that word even when its link is
  disabled or stalled. A stalled link stops being stalled as soon as it
  shows a word.
- A word may be dropped as late only when its link has stalled, been
  disabled or had its pointing delay lowered since reset. This is looser
  than it could be, since a link that came back once is excused from then
  on.
- A node acts within a cycle, which is far sooner than time moves on in the
  model, so time ticks and horizons age only while all nodes are idle.
- A horizon ages no sooner than two steps after its time and before it lies
  half the range behind. Cameras send only at the present time or one step
  before it, so any word sent after a horizon has aged is later than it.
- The top's sector inputs are not modelled apart. The top frees a sector
  only when the sector's own merge shows ``mrg_free`` and the top's stall
  timeout has also run out, so it frees a sector no sooner than an inner
  node frees its subtree. Node 1's input A in the three-link size, which
  takes node 0's registered free bit, therefore also stands for a sector at
  the top.
- Equal times are in order either way, and input A passes first at equal
  times. Times exactly half the range apart compare as equal, as in the
  details section, although the model does not let times spread that far.


What the model leaves out
-------------------------

- The cycle-by-cycle pipeline of the node. There is no
  ``merge_pipeline.m``. A node reads and writes its horizons in the same
  cycle, so the only state that is read one cycle after it was written is
  the registered free bit, which is analysed by hand above. The refill of
  an output register in the cycle in which it is taken, and ``out_ready``
  from the next stage's register, are left to the bench.
- Link FIFOs deeper than one word, the full trees of eight links and four
  sectors, and back-pressure on the merged stream (the last node's output
  is always taken).
- In the three-link size, times are modulo 6, only stalls are modelled as
  disturbances (two per run), link 2 is not disturbed and no trigger is
  marked for the loss and duplication check. ``make model-long`` runs the
  same size with all kinds of disturbance. Disables, enables and lowered
  delays are covered by the two-link size.
- Malformed words, the counters themselves, register writes other than
  ``LINK_ENABLE`` and a reset in mid-traffic.


Bench tests from the counterexamples
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - finding
     - directed test
   * - heartbeat past an input without a horizon
     - After reset, with all links enabled and a long stall timeout, send
       a heartbeat at T on link 1 of a sector, then a trigger at T - 10 on
       link 0 a few cycles later. The trigger must come out on
       ``mrg_data``, and ``LATE_COUNT[0]`` must stay 0. Repeat after link
       0 has been quiet for longer than the age period (``AGE_TICK`` set
       low), with link 1 still sending heartbeats.
   * - late heartbeat made by a node
     - Let links 0 and 1 of a sector stall while link 2 passes a trigger at
       T. Then send a heartbeat at T - 10 on link 0. The stream stays in
       order, and the drop counts for link 0 as the interface
       specification says.
   * - order in which horizons age
     - Disable link 1 after its heartbeat at T, pass a trigger of link 0 at
       T + 10, wait one age period with ``AGE_TICK`` low, enable link 1
       again, and check that ``mrg_data`` does not go back in time while
       link 0 keeps sending heartbeats.
   * - free bits one cycle behind the word
     - Stall links 0 and 1 of a sector with a short stall timeout, and send
       a word on link 0 in the cycle in which its timeout expires, while
       link 2 has a later trigger waiting. The specification keeps the
       one-cycle lag. Counted from the edge at which link 0's previous word
       was taken at its ``trg`` port, a word taken there up to
       ``STALL_TIMEOUT`` + 1 cycles later still comes out first, and from
       ``STALL_TIMEOUT`` + 2 cycles on it is dropped as late. Sweep the word
       over the cycles around the timeout.


Running the model
-----------------

``make model`` writes the generated verifiers and their logs to
``build/model``. Rumur takes no definitions on its command line, so
``model/model.mk`` writes a copy of the model for each size with its
constants changed. ``make model-written-rule`` runs the two-link size with
rule 4 alone and prints the trace above, and passes only when that
counterexample is still found.
