Release 1.6: three RTL faults and a new layout of every level
===============================================================

Release 1.6 mends three faults of the RTL of release 1.5 and lays out the
sector, the top and the hold-off ECO again. This record covers the faults
and their tests, the development layouts that led to the layout changes of
release 1.6, and its release run.

The faults
----------

1. A dead camera lost the live triggers of its sector. The top freed a
   sector once its skid buffer had been empty for the top's
   ``STALL_TIMEOUT``, even while one live link still held the sector's own
   merge back. With the sectors' timeout at 0x400 and the top's at 0x200,
   the top passed the other sectors' words past the dead link's horizon,
   and dropped the sector's backlog as late when the sector's own timeout
   freed the link: 129 of 1,815 triggers of the seven live cameras were
   lost and ``SECTOR_LATE[1]`` read 0x81. The sector now sends its merge
   root's registered free bit to the top as ``mrg_free``, and the top frees
   an enabled sector only when its own timeout has run out and
   ``mrg_free`` is high.
2. A main reset just before an APB response edge could split the pclk
   registers over the asynchronous clear of the synchronizers of the main
   side's levels, leave ``request`` high, replay the held write after the
   release, and hang the bus until ``presetn``. The synchronizers now have
   no reset (the levels themselves fall at once in a main reset), and
   ``request`` is high exactly while the bridge is in ``APB_REQUEST``. The
   main side keeps a copy of each response that no reset clears, since a
   main reset clears the ring master's response registers at once while
   the pclk side may still take them.
3. ``apb_pslverr`` and ``apb_prdata`` were gated by the asynchronously
   cleared flag and could change between pclk edges. Both now come from
   registers, decided at the edge that registers the response.

Each fault has a directed test in the bench, written from the
specification and the fault's case, that fails on the RTL of release 1.5
and passes on release 1.6, in the simulator and in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - test
     - release 1.5
     - release 1.6
   * - ``dead_camera``: sectors' and top's timeouts 0x400 and 0x200, 0x200
       and 0x400, and both 0x400, all cameras live but one
     - 1,815 triggers, 1,686 records; ``SECTOR_LATE[1]`` 0x81
     - every trigger gives its record, no late count (14,182 cycles)
   * - ``reset_split``: a write in flight, ``trig_rst_n`` at the edge that
       takes the acknowledge and in ``APB_WAIT``, with ``request`` set after
       the edge as a split would set it
     - the main side runs a write after the release without a transfer,
       and the next read gets no response in 40 pclk edges
     - every access ends, none runs twice, the next read completes in 8 to
       16 pclk edges
   * - ``reset_response``: ``trig_rst_n`` 0.2 to 19 ns before the edge at
       which the master samples a read's response
     - the response outputs change 19.8 ns after a pclk edge
     - no change between edges; an OKAY response carries the register's
       value

The reference model now holds a timed-out sector while one of its enabled
links holds. The ``late`` and ``merge`` tests had relied on a sector being
freed at the top while its links were live; they now let the silent
sector's links stall first, and still drop words at the top. The
``resets`` test accepts an OKAY response with the right data when the
response is registered within three pclk edges of the reset's fall, as the
interface now says.

The interface's access lengths were measured on the new RTL by a sweep of
the clock phase in 1 ps steps: 7 to 10 pclk cycles for a top register and
14 to 17 for a sector register at 50 MHz, as for release 1.5.

Development layouts
-------------------

Every development layout ran on four threads from the same commit's files
but the flow script changes named, and was judged by the own checks of
both tops (clock report, flat timing, crosstalk estimate, port budgets).

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - run
     - change
     - result
   * - D1
     - the RTL of release 1.6 on the flow of release 1.5
     - the sector's ECO did not settle: -0.135 ns under the crosstalk
       estimate after four routed rounds, on tag queue and ring inputs whose
       port buffers hold repair had made delay cells (dlygate4sd3_1 driving
       0.075 pF over 350 um)
   * - D2
     - the sector ECO sizes such port buffers (225, on nets over 100 um)
       back to buf_4 and holds them in its routed rounds
     - sector +0.111 ns setup and +0.064 ns hold under the estimate. The
       top's clock report read 0.867 ns of skew in the test modes at ss,
       late at the gated response copy (5.036 ns); the flat crosstalk
       estimate missed the test modes' reset bound (-0.506 ns in capture);
       the released top read -0.485 ns under the hold-off ECO's estimate,
       and the ECO's rounds did not settle on its copy of the read
       multiplexer (-0.63 to -0.85 ns from ``request_address``, 0.5 mm away)
   * - D3
     - the response copy as plain enabled registers; the request copy moved
       to the centre of its loads after global placement
     - released top +0.331 ns under the ECO's estimate and the ECO settled
       in three rounds; but the spine's tree landed 0.17 ns late of its aim
       with its registers spread from 4.388 to 4.820 ns, no branch was early
       against the aim, and the skew read 0.849 ns; the reset bound still
       missed under the estimate
   * - D3a
     - D3, with the sector's ECO taking ``rst_n`` 1.0 ns later than its
       budget
     - the sector's ECO did not settle (-0.020 ns); dropped
   * - D4
     - D3, with the sector reset buffer fed by a buffer of its own beside
       the reset mux, the top's ECO sizing early branches towards the
       spine's own mean and bounding the resets at 9.0 ns in the test modes
     - top: skew 0.673 ns in the test modes and 0.597 ns in func at ss,
       flat timing and the crosstalk estimate pass; two port budgets in the
       test modes miss (below). Changed top: skew 0.929 ns, eight of the
       ten new leaf buffers on one net, ``clknet_6_1__f``, whose registers
       came 0.21 ns later than on the top; flat hold at ff under the
       estimate -0.009 ns
   * - D5
     - D4, with those leaf buffers on a branch buffer of their own
     - changed top: skew 0.858 ns in the test modes and 0.780 ns in func at
       ss, the crosstalk estimate and the port budgets pass; kept
   * - D6
     - D5, with a new leaf buffer one size up where its registers spread
       over 100 um
     - the ECO's rounds did not settle (slew misses on a released net);
       dropped
   * - D7
     - D5, with new leaf buffer sizes taken up to the next size
     - skew 0.887 ns in the test modes; dropped

The latest registers of the changed top in D5 are new registers on a
clkbuf_4 leaf buffer with 200 um of wire (``holdoff_left[13]``, 5.296 ns),
against sector registers at 4.415 ns; the next latest is a released leaf
of the ring master at 5.229 ns.

The two port budgets that miss on the top in D4 are the camera outputs in
the test modes: sector 3's tag outputs at ss use 10.509 ns of their 10.5 ns,
and the hold of sectors 0 and 1's camera outputs at tt in shift and capture
reads -0.006 ns against 0.0 (release 1.5: 10.447 ns and +0.061 ns). The
H-tree's east leg net came out 16% heavier than the west's on sign-off's
extraction (0.136 against 0.117 pF), so sectors 2 and 3 arrive 0.063 ns
after sectors 0 and 1; sizing a leg or a bar moves its side by 0.13 to
0.18 ns, too far to balance the sides.

A first release run from commit d0c6229 stopped being useful once sign-off
had read the design: its design check failed at all three levels, since the
reset_split run reached seven times into the bridge and the top's bench had
fifteen runs against at most twelve, and its crossing check failed the top,
since the scan stitching had ended chain 2 on the first stage of an inline
synchronizer (``level_first[2]``), which fed ``scan_out[2]``. The sector's
sign-off passed every other check. The split test moved to a top of its own
(``make check-reset-split``), the new fault tests share runs with
``resets`` and ``merge``, and the bridge's synchronizers became ``ctu_sync``
instances with their clear tied high, whose stages the stitching keeps off
the chain ends by name. That gave a new top and a new hold-off ECO:

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - run
     - change
     - result
   * - D8
     - the synchronizers as ``ctu_sync``; the flow of D5
     - top: the clock report, flat timing, the crosstalk estimate and the
       port budgets pass, skew 0.789 ns in the test modes at ss.
       Changed top: 2,494 cells added, skew 0.959 ns in the test modes and
       0.881 ns in func (late at ``u_ring_master.g_subarray[4].mask_word[31]``,
       5.252 ns against 5.034 ns on the top), and the ECO's record shows a
       released buffer, ``rebuffer8652``, moved by one site
   * - D9
     - released cells locked from the first legalization to the end
     - the routed rounds did not settle (two slew misses left); dropped
   * - D10
     - released cells locked while the router runs
     - the same buffer moved; probes after every step showed the setup
       repair on routed wires moving it
   * - D11
     - released cells locked during the routed repairs and the routes
     - settled in four rounds, no released cell moved; 2,505 cells added
       in the ECO's own count


Release run
-----------

The release run started at 19:28 from a clean clone of commit 188ef3a
with an empty ``build/`` (a link to a new folder) and ran ``make signoff
SIGNOFF_FLAGS=--record`` on four threads. It ended with exit 2 after 75
minutes: the sector gave SIGNOFF PASS, the top failed one check and the
changed top two, and the own checks failed on the changed top alone. Every
bad input was refused (no ``TEST FAIL``). ``runs/signoff.csv`` was renewed
by ``--record``.

``make signoff``::

   SIGNOFF PASS ctu_sector: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF FAIL ctu_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL ctu_top_holdoff (not signed off): 29 passed; failed: mutants, clocks; not applicable: rebuilt, faults, record
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
   FAIL  clocks       15 of 18 items passed (changed top)
           fail slew/func/tt_025C_1v80: 205.49 ps (at most 150), u_event_builder.holdoff_left[6]$_DFFE_PP0P_/CLK; 18 of 2768 pins over

Two survivors in the mutant sample of the changed RTL were new (the top's
stall timer of sector 0 cleared to 0x2000, and sector 0's root node not
forwarding a heartbeat from a live head of input A). Commit 4215b87 adds
two passes of ``dead_camera`` that kill both (the first mutant drops 5 of 78
triggers as late, the second delays a tag from 15 to 34 cycles). The
layouts do not depend on the bench, so ``signoff run --release`` ran from a
clone of 4215b87 on a copy of the release run's ``build/``, whose DEFs it
kept byte for byte:

.. code-block:: text

   SIGNOFF PASS ctu_sector: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS ctu_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL ctu_top_holdoff (not signed off): 31 passed; failed: clocks; not applicable: rebuilt, faults

The own checks that fail, all on the changed top::

   FAIL trig_clk skew: 0.899 ns, late 5.022 at u_ring_master.g_subarray[4].mask_word[31]$_DFF_PP0_/CLK,
        early 4.044 at u_tag_queue3.tq_valid$_DFF_PP0_/CLK, shared 0.078 (limit 0.8)
   FAIL scan_clk skew: 0.977 ns, late 5.267 at u_ring_master.g_subarray[4].mask_word[31]$_DFF_PP0_/CLK,
        early 4.266 at u_tag_queue3.tq_valid$_DFF_PP0_/CLK, shared 0.024 (limit 0.8)
   FAIL func ff hold: WNS -0.010 ns with coupling 2 (flat crosstalk estimate)

The top's own clock report reads 0.713 ns of skew in func and 0.789 ns in
the test modes at ss, against 0.8 ns; on the changed top the ring master's
registers behind their mask gates come 0.23 ns later, from the load of the
ECO's new logic and wires on the north half of the spine's tree, which is
the cause that the spine trim of release 1.5 answered on its own top. The
new registers' slow clock edges sit on new leaf buffers that drive five or
more registers over up to 200 um of wire. A development ECO (D12) that
takes such a leaf buffer one size up where its registers spread over 100
um left 5 pins at 199 ps; it was not kept.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (run 040)
     - release 1.6 (run 041)
   * - sector power (goal 14.08 mW), sign-off
     - 13.097 mW
     - 13.629 mW
   * - top's own logic and clock (goal 16.16 mW) and whole (goal 126.4 mW)
     - 15.670 and 115.554 mW
     - 15.165 and 117.200 mW
   * - changed top's own (goal 16.61 mW) and whole (goal 126.8 mW)
     - 16.193 and 116.073 mW
     - 15.795 and 117.830 mW
   * - setup at ss and hold at ff, sign-off: sector, top, changed top
     - +1.116 and +0.140, +0.908 and +0.121, +0.811 and +0.109 ns
     - +0.875 and +0.157, +1.290 and +0.101, +1.336 and +0.117 ns
   * - flat timing of the top, worst setup (func, ss) and hold (ff)
     - +0.876 and +0.098 ns
     - +1.288 and +0.101 ns
   * - clock skew of the top, func and the test modes (own clock report, ss)
     - 0.704 and 0.780 ns
     - 0.713 and 0.789 ns
   * - clock skew of the changed top, func and the test modes
     - 0.688 and 0.765 ns
     - 0.899 and 0.977 ns (missed)
   * - clock pin slew at tt, top and changed top (sign-off)
     - 124.4 and 124.5 ps
     - 122.6 and 205.5 ps (missed)
   * - sector tap arrivals
     - within 0.029 ns
     - within 0.018 ns
   * - hold buffers, sector and top
     - 1.00% and 0.64%
     - 1.35% and 0.42%
   * - crosstalk estimate: sector setup and hold; flat top func setup and hold
     - +0.416 and +0.032 ns; +0.068 and +0.022 ns
     - +0.130 and +0.062 ns; +0.434 and +0.022 ns
   * - static IR drop, sector and top (``VDD``)
     - 0.0093% and 0.262%
     - 0.0087% and 0.263%
   * - mutants caught, top (all and control)
     - 26 of 30 and 19 of 20
     - 24 of 30 and 19 of 20 at 188ef3a; 26 of 30 and 19 of 20 at 4215b87
   * - ECO: cells added, removed, resized, moved; nets routed again (goals
       2,500, 850, 0, 0, 6,000)
     - 2,140, 840, 4, 0; 4,891
     - 2,473, 787, 0, 0; 5,465

Every figure that holds SRAM power is an estimate, since the SRAMs have a
typical view only. The sector's power rose by 0.532 mW with its new layout
(303,905 um² of cells against 296,878), still under its goal.

``make handoff`` then ran on the same build and ended with exit 0 (845 MB
in ``build/handoff/``, both tops' sets), and ``make pictures`` drew the
layout pictures again (2,473 cells of the ECO highlighted). The chip's SDC
and the top's models passed their own checks; their figures are not
restated here. The first ``signoff run --release`` of the top ran while the
sector's was being written again and failed three checks that read the
sector's run (``levels``, LVS inside the sector, the power that counts each
sector's own run); it was run again after the sector's had passed.
