Sector in its placed contexts: extraction, budgets, capture mode and ECO stage
==============================================================================

At RTL freeze the sector's own sign-off read +0.199 ns of setup at ss,
while flat timing of the same path (the level-2 to level-3 merge path,
``u_merge.g_second[1].u_node.out_data[2]`` to ``u_merge.u_third.out_data[3]``)
read +0.003 ns (run records 013 and 014). These runs found the cause,
changed the sector's constraints to describe its context, added the ECO
stage and measured the port budgets in the four contexts. Runs 019a to 019e
are the rebuilds of this record, each ``make all`` followed by ``make -k
-j4 checks liberty-compare``.

Why flat timing read less than sign-off
---------------------------------------

We timed the path in the sector alone, on the layout of record 014, first
with the parasitics of the own checks and then with those that sign-off had
extracted.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - parasitics
     - sector alone
     - flat top
   * - own checks (the router's extractor, max RC rules)
     - +0.003 ns
     - +0.003 ns
   * - sign-off's (OpenROAD's extractor, same rules)
     - +0.318 ns
     - not run

The clock at the ``clk`` pin does not move the path: with the same
parasitics it reads the same alone and in the flat top, because the common
path credit covers the H-tree. The difference is the extractor. On the
path's nets the router's extractor gave 10 to 30% more wire capacitance
than sign-off's on the same routed layout::

   net                       router     sign-off   (pF)
   _16827_/Y                 0.0575     0.0530
   rebuffer677/Y             0.0455     0.0389
   clkbuf_leaf_107_clk/X     0.0364     0.0278

Setting the kit's via resistances in the router's extraction, as sign-off
does, moved the path by 1 ps, so that was not the cause.

Fixes
-----

* The own checks (flat timing, clock report, budgets, the model comparison)
  now take their parasitics from the extractor that sign-off uses, with the
  same rules and via resistances, read from each level's routed DEF
  (``scripts/write_spef.tcl``). Both levels' timing views read the same
  parasitics, and the top's ECO stage times its filled layout on them.
* The sector's ``clk`` port is driven as the H-tree drives it: the tap's
  clkbuf_16 gives the pin 0.09 ns of slew at ss and 0.04 ns at ff over
  0.03 pF of extracted wire, and a clkbuf_8 with 0.015 pF gives the same.
  No source latency is set, since the budgets count from the mean arrival
  and the views' arcs from the pin.
* The views keep their derates. Without them the top's model read the
  camera ports up to 0.354 ns better than flat timing at ss.
* The repair on extracted wires moved from the sector's route stage into
  ``flow/ctu_sector/eco.tcl``, whose netlist and DEF go to the GDS and the
  views. On the last build it took the sector from +0.005 ns of setup after
  routing to +0.217 ns, and hold from +0.090 to +0.115 ns, in the flow's
  own timing, with one cell added.
* ``scan_en`` is timed in a capture mode at each level, with 10 ns outside
  at the top.

Port budgets in the four contexts
---------------------------------

``make check-budgets`` (run record 016) measured the contexts. Its first
run on the rebuilt layouts failed on four budgets, which were then set
from the measurements.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - budget
     - before
     - measured
     - now
   * - camera inputs, max (func)
     - 6.5 ns
     - 6.79 ns
     - 6.9 ns; the top counts its 6.0 ns from its reference register's
       late arrival and the sector captures on its registers' early one,
       so the H-tree's OCV comes on top
   * - camera links in shift and capture
     - 6.5 ns
     - 10.6 ns
     - 10.5 ns out, 10.9 ns in, from the top's 10.0 ns on ``scan_clk``
   * - camera inputs, min
     - 0.0 ns
     - -0.030 ns
     - -0.1 ns
   * - ``scan_in``, shift and capture
     - 8.0 ns
     - 10.7 ns (sector 0)
     - 11.0 ns, from the top's ports
   * - spine, ring and scan outputs, min
     - 0.0 ns
     - -0.051 ns (sector 3, ``ring_out_data[6]``)
     - -0.1 ns
   * - ``scan_en`` in capture, max
     - none
     - 15.27 ns (sector 2)
     - 20.0 ns, the top's 10 ns and its buffer tree

The sector carries each change itself, and its sign-off checks it. The
figures of the final layout are in run record 020.

What failed on the way
----------------------

* 019a: the first rebuild with derated views aimed the spine 0.33 ns late,
  because the top still multiplied the views' insertion by the late
  derate. Fixed in ``sector_latency``.
* 019b: with the camera budget at 6.7 ns the report read 6.72 to 6.79 ns
  on every sector.
* 019c: a mean insertion measured inside the sector's view session read
  2.635 ns from the pin, against 2.44 ns in flat timing, because the
  sector's own parasitics on the pin's net raised the slew to 0.196 ns.
  It was dropped again. So was a change of the budget report to count
  input setup from the sectors' late mean instead of the midpoint: the
  derivation in run record 016 shows that the midpoint, with its small
  residual, is what the sector's own check proves in context.
* 019d: a new synthesis after the budget change gave a deeper spine tree,
  whose registers came 0.22 ns after the sectors even with the fastest
  branch cells (own clock report 0.840 ns in shift). The H-tree's bars and
  legs are now sized together when that happens, from the same short list
  on both sides.
* 019e: ``scan_en`` read 15.27 ns against 15.0 ns; the budget is now
  20.0 ns. The change to the capture constraints alone left the netlist
  and both layouts byte-identical.

Not checked here: the typical corner in the budget report, and the
budgets with the sectors' views in place of their netlists.
