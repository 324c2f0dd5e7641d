Metal fill and the kit's density rules at both levels
=====================================================

The top's abstract closes li1 and met1 to met5 over the whole block, so the
chip's fill cannot reach inside it and the block must meet the kit's
density rules itself. Until now neither level had metal fill and the DRC
runs left the density deck out. This record adds a metal fill stage after
each level's ECO stage, turns on ``[decks] density`` in both sign-off
configurations and measures what the fill does to timing.

The stage
---------

``flow/LEVEL/metal_fill.tcl`` reads the ECO database, runs
``density_fill`` with the level's rules in ``flow/metal_fill/LEVEL.json``
over the die less 3 um, and writes ``metal_fill.odb``, ``.def`` and ``.v``.
The final DEF and GDS of each level are now made from it. The layout tool
ran ``density_fill`` unchanged, in under a second at each level, so no
other tool was needed.

The rules are our own. On met1 to met4 the squares are 3.0 um, then 1.5 um
for narrower gaps, 2.0 um apart and 1.5 um from other metal, so an open
area gets 36% of fill (3.0 / 5.0 squared). At the top met5 gets 5.0 um
squares 3.0 um apart and 3.0 um from the straps, which is 39%. We aimed at
these figures because they bring the open areas of the top (channels,
spine, met5 between straps) to about the density of the routed sectors,
which is what planarity asks for, while no layer can come near the deck's
60% (76% on met5) over the die, nor the LEF's 70% in a window, from fill
alone. The stock rules (2.0 um squares 0.3 um apart) would cover 76% of an
open area. li1 is not filled, since the sector's cells already put it at
56%.

Before the fill, each stage lays its kept wires as special wires of a
temporary net, which the fill treats as metal, and removes the net again.
The kept wires are the clock trees, traced from the clock ports through
buffers, inverters, clock muxes and clock gates (581 nets in the sector
with its links, 790 in the top), and the nets of the ``mrg_*``, ``tq_*``
and ``ring_*`` pins with the buffers on them. Each of their segments is
grown by 2.5 um and laid on its own layer and the layers above and below,
so fill keeps 4 um from them in all three. The sector writes its kept met4
segments (922) to ``metal_fill_keepout.txt``, and the top lays them in each
sector's place, so that its met5 fill keeps clear of them too.

.. list-table:: Fill of the stage
   :header-rows: 1

   * - layer
     - sector shapes
     - sector fill
     - top shapes
     - top fill
   * - met1
     - 81
     - 0.11%
     - 8,447
     - 1.14%
   * - met2
     - 224
     - 0.19%
     - 40,403
     - 5.50%
   * - met3
     - 951
     - 0.93%
     - 37,951
     - 5.22%
   * - met4
     - 2,120
     - 2.78%
     - 33,356
     - 5.54%
   * - met5
     - none
     - none
     - 34,580
     - 17.80%

The sector is routed all over, and few gaps of 4.5 um are left, so its
fill is small. Trying 1.0 um from other metal instead of 1.5 um raised the
sector's fill to 5,002 shapes (met4 4.3%), which was not worth the closer
coupling. The GDS grew from 36.3 to 36.5 MB (sector) and from 108 to
118 MB (top), and the top's DEF from 49 to 59 MB.

Streaming the fill
------------------

The kit's ``.lyt`` has no entry for the DEF reader's fill layers, and
streamed the sector's fill to 5/28, 7/28, 9/28 and 11/28, where the
density deck does not look. The run-time copy of the ``.lyt`` now maps
``met1.FILL`` to 36/28 and so on (li1 56/28, met2 41/28, met3 34/28, met4
51/28, met5 59/28). The reader also puts the fill in a cell of its own
(``ctu_sector_DEF_FILL``), while sign-off wants extra shapes in the top
cell, so ``scripts/gds_fill.py`` flattens that cell into the top cell and
holds each fill layer to the DEF's FILLS, shape for shape::

   gds_fill: met2 41/28: 40403 shapes, DEF 40403
   gds_fill: met5 59/28: 34580 shapes, DEF 34580
   gds_fill: 154737 fill shapes in the top cell of ctu_top

``make test-gds-fill`` streams the sector with the stock ``.lyt`` and sees
the script refuse it::

   TEST PASS fill streamed with the stock .lyt: gds_fill: FAIL 81 shapes on 5/28, not a fill layer of the kit

Sign-off with the fill
----------------------

``signoff run signoff/LEVEL.toml --only drc,lvs,routing -j 4 --out
build/so_LEVEL_decks``, with ``density = true``::

   ctu_sector: PASS routing 102 s, PASS lvs 210 s, PASS drc 307 s (5 min 8 s)
   ctu_top:    PASS routing 263 s, PASS lvs 421 s, PASS drc 637 s (10 min 39 s)

The routing check traced the fill for shorts at both levels, the top's
against the sector's obstructions too. The density deck's clear-area
figures give the metal density as one minus the figure. Those before come
from the same deck run by hand on GDS streamed from the ECO DEFs of the
same build.

.. list-table:: Metal density of the whole die, drawn metal and fill
   :header-rows: 1

   * - layer
     - sector before
     - sector after
     - top before
     - top after
   * - li1
     - 56.0%
     - 56.0%
     - 28.3%
     - 28.3%
   * - met1
     - 33.0%
     - 33.1%
     - 24.0%
     - 25.2%
   * - met2
     - 13.6%
     - 13.8%
     - 11.6%
     - 17.1%
   * - met3
     - 14.7%
     - 15.6%
     - 8.7%
     - 14.2%
   * - met4
     - 20.6%
     - 23.4%
     - 12.8%
     - 19.3%
   * - met5
     - 0
     - 0
     - 11.5%
     - 29.3%

The bound is 60% on every layer and 76% on met5. The tightest layer is the
sector's li1 at 56%, which the fill does not touch.

Timing effect
-------------

The extractor (``scripts/write_spef.tcl``) does not read fill. At both
levels the SPEF of ``metal_fill.def`` is byte for byte that of ``eco.def``
apart from its date, although ``read_def`` loads the 3,376 and 154,737
fill shapes. The SPEFs of the hand-off and of the timing views therefore
stay those of the ECO stage.

To bound the effect, ``scripts/fill_grounded.tcl`` lays every fill shape
also as a wire of VSS, and ``make check-flat-timing-fill`` runs the flat
timing again on those layouts. Grounded metal couples at least as much as
floating fill, so these are upper bounds on the fill's load. Total wire
capacitance at ss rose 0.28% in the sector and 3.2% in the top, and on the
clock nets 0.05% and 1.05% (8.6% at most, on one net of the spine tree).

.. list-table:: Flat timing, ECO parasitics against grounded fill
   :header-rows: 1

   * - path
     - ECO stage
     - grounded fill
   * - setup, func at ss
     - +0.494 ns
     - +0.494 ns
   * - setup, capture and shift at ss
     - +1.818 ns
     - +1.800 ns
   * - hold, func at ss
     - +0.381 ns
     - +0.379 ns
   * - hold, worst at ff
     - +0.099 ns
     - +0.100 ns
   * - spine links, hold at ff
     - +0.439 ns
     - +0.424 ns
   * - ring, hold at ff
     - +0.450 ns
     - +0.442 ns
   * - spine links, hold at ss
     - +1.421 ns
     - +1.365 ns
   * - sector alone, setup at ss
     - +0.229 ns
     - +0.228 ns
   * - sector alone, hold at ff
     - +0.111 ns
     - +0.111 ns

The sector alone was timed with ``scripts/flat_timing.tcl`` at
``LEVEL=ctu_sector`` in func mode, on the same two sets of parasitics.

Build and end-to-end run
------------------------

The build folder held the layouts of commit d50f553. ``make all`` with the
new stages redid the top's ECO stage (its input SPEFs had been made again
from the same DEF) and added the fill stages and the GDS, in about a
minute. ``make signoff SIGNOFF_FLAGS="-j 4"`` then ran on commit 6a77583
with the density deck on at both levels, rebuilt no stage and ended with
exit 0 after 46 minutes::

   PASS  drc          3 of 3 items passed, 657 s
   SIGNOFF PASS ctu_sector: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 880 s
   SIGNOFF PASS ctu_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The drc checks took 657 and 880 s against 516 and 812 s in the release run
(run record 020). Sign-off's slack is unchanged, since it extracts without
the fill as well: setup +0.229 ns (sector) and +1.273 ns (top) at ss, hold
+0.111 and +0.099 ns. Every own check passed, ``check-flat-timing-fill``
among them, and all 20 bad inputs were refused. ``make handoff`` then ran
in 2 min 40 s (386 MB, with the fill reports and the flat reports on
grounded fill).

Not checked
-----------

* The LEF's 70% in 700 um windows: the kit's deck judges the whole die
  only, and no window figure was made.
* The top's met5 fill over a sector's met4 wires other than the kept ones:
  the top's extraction does not see the sector's wires, and the sector's
  does not see the top's met5, so that coupling is in neither SPEF nor in
  the bound above.
* Floating fill as such: the bound takes it as ground.
