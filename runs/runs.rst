Runs
====

Every layout run that decided something, in order. Slacks are in ns and come from sign-off (setup at ss,
hold at ff, both modes) where the run reached it, else from the flow's own report of the stage reached.
Hold before the clock tree is taken with ideal clocks and is not a result. Area is the cell area in um²
(standard cells without fill, decap or taps). Overflow is that of global routing, and DRC counts the
router's markers and, where it ran, the sign-off DRC deck's. A dash means the figure was not kept. New
rows go at the end of the table.

Records: `002 <002-sector-placement-repair.rst>`_, `003 <003-sector-input-budget.rst>`_,
`004 <004-sector-hold-margin.rst>`_, `006 <006-sector-depth-10.rst>`_, `007 <007-sector-clock-tree.rst>`_,
`008 <008-sector-port-buffers.rst>`_, `009 <009-top-placement.rst>`_, `010 <010-top-first-route.rst>`_,
`011 <011-top-spine-tree.rst>`_, `012 <012-top-signoff.rst>`_, `013 <013-sector-signoff.rst>`_, `014 <014-signoff-freeze.rst>`_,
`015 <015-surviving-mutants.rst>`_, `016 <016-port-budgets.rst>`_, `017 <017-clock-and-flat-reports.rst>`_,
`018 <018-clock-trees.rst>`_, `019 <019-sector-contexts.rst>`_, `020 <020-release.rst>`_, `021 <021-chip-constraints.rst>`_,
`022 <022-top-models.rst>`_, `023 <023-metal-fill.rst>`_, `024 <024-supply-feed.rst>`_,
`025 <025-release-1-1.rst>`_, `026 <026-crosstalk-estimate.rst>`_, `027 <027-crosstalk-repair.rst>`_,
`028 <028-crosstalk-aim.rst>`_, `029 <029-release-1-2.rst>`_, `030 <030-spine-input-budgets.rst>`_,
`031 <031-clock-rms.rst>`_, `032 <032-release-1-3.rst>`_, `033 <033-holdoff-eco.rst>`_,
`034 <034-release-1-4.rst>`_, `035 <035-holdoff-crosstalk.rst>`_,
`036 <036-release-1-4-second.rst>`_, `037 <037-power-recovery.rst>`_,
`038 <038-release-1-5.rst>`_, `039 <039-release-1-5-second.rst>`_, `040 <040-release-1-5-third.rst>`_, `041 <041-release-1-6.rst>`_, `042 <042-holdoff-clock-slew.rst>`_,
`043 <043-holdoff-gate-buffer.rst>`_. Runs 001 and 005 are covered by the
records of the runs after them. Runs 015 to 017 made no layout and report on the layouts of run 014; their
slacks are those of the own checks named in the change column. Runs 021 to 024 report on the layouts of run
020, rebuilt from the same files, and run 023 adds the fill to them. Run 031 made no layout and reports on
the layouts of run 030. Run 033 is the hold-off ECO on the top of run 032, as built again in the release run
of run 034, and run 035 repeats that ECO with its routed repair judged under the crosstalk estimate. Run 036 is the
second release run of release 1.4, with the ECO of run 035. Run 037 stands for the development builds of
release 1.5's power measures, and run 038 is its release run. Run 039 is the second release run of release 1.5,
with the development layouts of its top and ECO described in its record. Run 040 is the third, with the
development ECOs that sized the changed top's clock cells described in its record. Run 041 is the release run of
release 1.6, with its development layouts described in its record. Run 042 is its second layout, with the
top and the hold-off ECO laid out again, and run 043 its third release run, with the hold-off ECO changed
and its development layout described in its record.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 30 9 9 9 8 8 10

   * - run
     - level
     - stage reached
     - change
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 001
     - sector
     - placement
     - first RTL, depth 8
     - -0.579
     - -82.75
     - \-
     - \-
     - \-
     - \-
   * - 002
     - sector
     - placement
     - setup repair at placement
     - +0.925
     - 0
     - -0.215
     - \-
     - \-
     - 243,966
   * - 003
     - sector
     - sign-off timing
     - inputs at 9.0 ns
     - -0.031
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 004
     - sector
     - sign-off timing
     - hold margin 0.05 ns
     - \-
     - \-
     - -0.033
     - \-
     - \-
     - \-
   * - 005
     - sector
     - sign-off (no decks)
     - inputs 8.0 ns, hold margin 0.1 ns
     - +0.077
     - 0
     - +0.036
     - 0
     - 0 (router)
     - 252,550
   * - 006
     - sector
     - sign-off partial
     - depth 10, scan pins at the spine end, buf_8 outputs
     - +0.126
     - 0
     - +0.014
     - 0
     - 0
     - 276,984
   * - 007
     - sector
     - sign-off partial
     - clock tree of clkbuf_8 and clkbuf_16
     - +0.163
     - 0
     - +0.029
     - 0
     - 0
     - 277,280
   * - 008
     - sector
     - sign-off
     - buf_16 outputs
     - +0.059
     - 0
     - +0.032
     - 0
     - 0
     - 283,647
   * - 009
     - top
     - clock trees
     - first placement and H-tree, sector at depth 8
     - +1.174
     - 0
     - +0.080 (ss)
     - \-
     - \-
     - 192,666
   * - 010
     - top
     - sign-off partial
     - routed to GDS, camera port buffers, hold repair of missed ends only, signals up to met4
     - +2.009
     - 0
     - +0.099
     - 0
     - 0 (router)
     - 202,220
   * - 011
     - top
     - sign-off partial
     - spine tree against the sectors' registers, tree of clkbuf_4 to clkbuf_16, scan_clk buffer
     - +1.631
     - 0
     - +0.084
     - 0
     - 0 (router)
     - 199,150
   * - 012
     - top
     - sign-off
     - kit's extraction rules in the flow, spine and pclk trees sized again on the routed wires, 30% slew margin
     - +1.244
     - 0
     - +0.087
     - 0
     - 0
     - 196,560
   * - 013
     - sector
     - sign-off
     - setup margin 0.3 ns after the tree and 0.2 ns on extracted wires, after flat timing read -0.063 ns
     - +0.199
     - 0
     - +0.032
     - 0
     - 0
     - 283,810
   * - 014
     - top
     - sign-off
     - RTL freeze: APB bridge fix, sector of run 013, bench with the protocol-model tests
     - +0.982
     - 0
     - +0.099
     - 0
     - 0
     - 194,710
   * - 015
     - both
     - sign-off bench, coverage, mutants
     - tests for the surviving mutants, event-number wrap run
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 016
     - top
     - own checks
     - port budget report of the four contexts (fails on four budgets)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 017
     - top
     - own checks
     - flat timing at ss, tt and ff; clock report by mode (skew 0.833 ns in shift)
     - +0.003 (flat)
     - 0
     - +0.104 (flat)
     - \-
     - \-
     - \-
   * - 018
     - both
     - own checks
     - sector tree of clkbuf_16, spine aimed at the sectors, early spine branches sized (skew 0.635 ns in shift)
     - +0.494 (flat)
     - 0
     - +0.099 (flat)
     - 0
     - 0 (router)
     - \-
   * - 019
     - both
     - own checks
     - own checks on sign-off's extraction, sector budgets by mode, capture mode, sector ECO stage
     - +0.494 (flat)
     - 0
     - +0.099 (flat)
     - 0
     - 0 (router)
     - 282,081 sector, 195,083 top
   * - 020
     - both
     - release sign-off
     - release 1.0 from a clean checkout
     - sector +0.229, top +1.273
     - 0
     - sector +0.111, top +0.099
     - 0
     - 0
     - 282,090 sector, 195,140 top
   * - 021
     - top
     - own checks
     - plain SDC of the top for the chip by mode and corner, within 0.6 ps of the own SDC in OpenSTA; clock report and port budgets at tt
     - +0.494 (flat)
     - 0
     - +0.099 (flat)
     - 0
     - 0
     - \-
   * - 022
     - top
     - timing models
     - shift and capture models of the top, and every model against flat timing at ss, tt and ff within 0.02 ns
     - +0.494 (flat)
     - 0
     - +0.099 (flat)
     - 0
     - 0
     - \-
   * - 023
     - both
     - sign-off
     - metal fill stage after the ECO stage, clear of clock and link wires, and the kit's density deck
     - sector +0.229, top +1.273
     - 0
     - sector +0.111, top +0.099
     - 0
     - 0
     - 282,090 sector, 195,140 top
   * - 024
     - both
     - sign-off
     - IR drop fed at the top's strap ends and the sector's via4 stacks; current density and clock RMS checks
     - sector +0.229, top +1.273
     - 0
     - sector +0.111, top +0.099
     - 0
     - 0
     - 282,090 sector, 195,140 top
   * - 025
     - both
     - release sign-off
     - release 1.1 from a clean checkout: fill, density deck, real feed points, chip SDC and models by mode
     - sector +0.229, top +1.273
     - 0
     - sector +0.111, top +0.099
     - 0
     - 0
     - 282,090 sector, 195,140 top
   * - 026
     - both
     - own checks
     - crosstalk estimate by the layout tool's coupling-aware timing at its factor 2, both levels and the flat top; no layout change
     - sector -1.876, flat -1.488 (with coupling)
     - \-
     - sector -0.333, top -0.084, flat -0.151 (with coupling)
     - \-
     - \-
     - \-
   * - 027
     - sector
     - crosstalk trial on ECO
     - setup repair under coupling 2 with registers kept; hold repair and wider spacing tried; kept out of the release flow
     - +0.195 (-0.839 with coupling)
     - 0
     - +0.111 (-0.333 with coupling)
     - 0
     - 0 (router)
     - 282,904 sector
   * - 028
     - both
     - sign-off timing
     - repairs under the crosstalk estimate at placement, the sector's tree and both ECO stages; price of area 20
     - sector +0.194, top +1.553 (sector -0.689, flat -0.074 with coupling)
     - 0
     - sector +0.149, top +0.113 (sector -0.114, flat +0.027 with coupling)
     - 0
     - 0 (router)
     - 295,242 sector
   * - 029
     - both
     - release sign-off
     - release 1.2 from a clean checkout: the layouts of run 028, every check of release 1.1
     - sector +0.194, top +1.553, flat +1.014
     - 0
     - sector +0.149, top +0.113, flat +0.113
     - 0
     - 0
     - 295,244 sector, 197,693 top
   * - 030
     - both
     - sign-off timing
     - the top carries the hold allowance of ``mrg_ready``, the ring inputs, ``rst_n`` and ``scan_en``; ``mrg_ready`` 4.0 ns outside
     - sector +0.712, top +1.205 (sector +0.109, flat +0.494 with coupling)
     - 0
     - sector +0.133, top +0.142 (sector +0.070, flat +0.041 with coupling)
     - 0
     - 0 (router)
     - 289,889 sector
   * - 031
     - both
     - own checks
     - clock RMS current of every clock net (3,592 by level and clock), ff cells also on max RC; window density check; no layout change
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 032
     - both
     - release sign-off
     - release 1.3 from a clean checkout: the layouts of run 030, every check of release 1.2 and the two of run 031
     - sector +0.712, top +1.205, flat +1.226
     - 0
     - sector +0.133, top +0.142, flat +0.134
     - 0
     - 0
     - 289,889 sector, 200,416 top
   * - 033
     - top
     - ECO, sign-off
     - the camera hold-off as a functional ECO on the routed top of release 1.3: 1,588 cells added, 797 removed, none moved, 4,406 nets routed again
     - changed top +0.987 (flat -0.171 with coupling, pending)
     - 0
     - changed top +0.150
     - 0
     - 0
     - 206,170 changed top
   * - 034
     - both
     - release sign-off
     - release 1.4 from a clean checkout: the layouts of run 032 again and the changed top of run 033, with every own check on both tops; the changed top misses the crosstalk estimate
     - sector +0.712, top +1.205, changed top +0.987, flat +1.226 and +0.986 (changed)
     - 0
     - sector +0.133, top +0.142, changed top +0.150, flat +0.134 and +0.132 (changed)
     - 0
     - 0
     - 289,889 sector, 200,416 top, 206,170 changed top
   * - 035
     - top
     - ECO, sign-off
     - the hold-off ECO's repair rounds on routed wires stop only when setup is met under the crosstalk estimate, at high effort: 1,874 cells added, 797 removed, none moved, 4,747 nets routed again
     - changed top +1.101 (flat +0.316 with coupling)
     - 0
     - changed top +0.147
     - 0
     - 0
     - 207,702 changed top
   * - 036
     - both
     - release sign-off
     - release 1.4 again from a clean checkout, with the ECO of run 035 and the bench cases of design review row 38: the layouts of run 032 again, every own check on both tops passes
     - sector +0.712, top +1.205, changed top +1.101, flat +1.226 and +1.099 (changed)
     - 0
     - sector +0.133, top +0.142, changed top +0.147, flat +0.134 and +0.129 (changed)
     - 0
     - 0
     - 289,889 sector, 200,416 top, 207,702 changed top
   * - 037
     - both
     - development
     - release 1.5: clock gates on registers that hold their value (sector 662 flops, top 620 and the SRAM read ports), the top's trees behind the gates, the sector's tq budget and routed repair, the hold-off ECO's rounds
     - sector +1.116, top +0.685, changed top +0.728 (development build of 98d4d05, as run 038)
     - 0
     - sector +0.140, top +0.100, changed top +0.104
     - 0
     - 0
     - 296,878 sector, 194,766 top, 204,355 changed top
   * - 038
     - both
     - release sign-off
     - release 1.5 from a clean checkout: sector SIGNOFF PASS with 13.097 mW; both tops fail one antenna net and the changed top the clock pin slew at tt by 0.24 ps, every power goal met
     - sector +1.116, top +0.685, changed top +0.728, flat +0.703
     - 0
     - sector +0.140, top +0.100, changed top +0.104
     - 0
     - 1 antenna net on each top (sign-off)
     - 296,878 sector, 194,766 top, 204,355 changed top
   * - 039
     - both
     - release sign-off
     - release 1.5 again from a clean checkout: the top's LEF copy with gate areas by pin layer, a sector reset net, delay cells on the ring's last hop, the H-tree kept at the ECO stage, the hold-off ECO's leaves by load on kept clock wires; SIGNOFF PASS on all three, every own check but the changed top's clock skew (0.891 ns in the test modes)
     - sector +1.116, top +0.908, changed top +0.945, flat +0.876 and +0.945 (changed)
     - 0
     - sector +0.140, top +0.121, changed top +0.122, flat +0.098 and +0.092 (changed)
     - 0
     - 0
     - 296,878 sector, 192,652 top, 201,063 changed top
   * - 040
     - both
     - release sign-off
     - release 1.5 a third time from a clean checkout: the hold-off ECO sizes four released clock cells in their places against its load on the spine's tree (sector and top those of run 039 byte for byte); SIGNOFF PASS on all three and every own check passes (changed top skew 0.765 ns in the test modes)
     - sector +1.116, top +0.908, changed top +0.811, flat +0.876 and +0.917 (changed)
     - 0
     - sector +0.140, top +0.121, changed top +0.109, flat +0.098 and +0.109 (changed)
     - 0
     - 0
     - 296,878 sector, 192,652 top, 201,174 changed top
   * - 041
     - both
     - release sign-off
     - release 1.6 from a clean checkout: the merge's ``mrg_free`` and the APB bridge's reset and response faults mended, every level laid out again; sector SIGNOFF PASS, top failed the mutant bar only (mended by the bench of the next commit, whose ``--release`` ran on the same layouts), changed top open (clock pin slew at tt 205 ps, own skew 0.977 ns, flat crosstalk hold -0.010 ns)
     - sector +0.875, top +1.290, changed top +1.336, flat +1.288
     - 0
     - sector +0.157, top +0.101, changed top +0.117, flat +0.101
     - 0
     - 0
     - 303,905 sector, 193,457 top, 205,150 changed top
   * - 042
     - both
     - release sign-off
     - release 1.6, second layout, from a clean checkout: the top's clock gates at the centre of their buffers, the hold-off ECO's new leaf buffers sized for slew and arrival (sector that of run 041); SIGNOFF PASS on all three in ``make signoff`` and ``--release``, every own check but the changed top's skew in the test modes (0.815 ns)
     - sector +0.875, top +1.207, changed top +1.222, flat +1.185 and +1.237 (changed)
     - 0
     - sector +0.157, top +0.127, changed top +0.103, flat +0.120 and +0.100 (changed)
     - 0
     - 0
     - 303,905 sector, 196,023 top, 207,789 changed top
   * - 043
     - both
     - release sign-off
     - release 1.6, third release run, from a clean checkout: the hold-off ECO takes four late released clock gates off their leaf onto a new buffer (sector and top those of run 042, the same DEF and netlists); SIGNOFF PASS on all three in ``make signoff`` and ``--release``, every own check passes (changed top skew 0.762 ns in the test modes)
     - sector +0.875, top +1.207, changed top +1.247, flat +1.185 and +1.254 (changed)
     - 0
     - sector +0.157, top +0.127, changed top +0.110, flat +0.120 and +0.107 (changed)
     - 0
     - 0
     - 303,905 sector, 196,023 top, 208,133 changed top
