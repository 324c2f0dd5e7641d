Sector: setup repair at placement
=================================

The first placement of the sector (run 001, ``FIFO_DEPTH`` 8) missed setup at the slow corner with ideal
clocks:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
   * - 001, global placement only
     - -0.579
     - -82.75
   * - 002, with setup repair
     - +0.925
     - 0

Placement then had no timing repair of its own, and the misses were left for the clock tree stage, where
they mix with skew and hold. We added a setup repair at the slow corner after global placement and the
port buffers, ahead of legalization (``flow/ctu_sector/place.tcl``). The flow now reports the stage twice,
as ``place_global`` before the repair and ``place`` after it.

The failing paths of run 001 were not kept, so this record has its totals only.
