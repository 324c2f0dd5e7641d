Sector: flat timing and the sector's sign-off
=============================================

The first flat timing of the routed top with its four sector netlists and
their parasitics (``make check-flat-timing``, the project's own extraction
with the kit's rules) failed in func mode at ss on a path inside the sector,
from a level-2 merge node's output register through 47 cells to the level-3
node's output register::

   Startpoint: u_sector0/u_merge.g_second[1].u_node.out_data[2]
   Endpoint:   u_sector0/u_merge.u_third.out_data[3]
   FAIL func ss setup: WNS -0.063 ns, TNS -0.397 ns

The sector's own sign-off had passed the same layout at +0.059 ns. The
launch register hangs on a branch of clkbuf_8 cells and the capture
register on a branch of clkbuf_16 cells, so with 5% OCV on the uncommon
part of the sector tree the path lost 0.12 ns in the placed context. The
logic itself is the merge node's compare and select, which the RTL keeps
in one cycle by design.

We widened the sector's repair margins rather than the clock plan: setup
repair after the tree keeps 0.3 ns in hand (was 0.1 ns), and repair on the
extracted wires keeps 0.2 ns (was 0.05 ns). Nothing else changed.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - sector routed WNS, flow (ns)
     - +0.067
     - +0.211
   * - sector sign-off setup at ss (ns)
     - +0.059
     - +0.199
   * - sector sign-off hold at ff (ns)
     - +0.032
     - +0.032
   * - flat timing func ss setup (ns)
     - -0.063
     - +0.003
   * - flat timing func ff hold (ns)
     - +0.112
     - +0.112
   * - sector cell area (um²)
     - 283,647
     - 283,810

The whole sign-off of the sector on this layout, with the testbench of
commit ``Testbench: protocol-model tests``, ends in SIGNOFF PASS with 27
checks passed, coverage and mutants included. The first whole run failed
only ``record``, because the bench's two new figures were not yet in
``runs/signoff.csv``; a second whole run with ``--record`` wrote them::

   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          9 of 9 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ctu_sector: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Flat timing keeps only 3 ps at ss in func mode, so any later change to the
sector tree must be checked there again. Metal density was not checked by
the DRC run.
