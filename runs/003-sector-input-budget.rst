Sector: input budget of the spine, ring and scan ports
======================================================

The first sign-off timing of the routed sector had the spine, ring, scan and reset inputs at 9.0 ns of
the 13.333 ns period outside the sector, the figure of the plan's port budget table. Setup failed at ss
on the register ring::

   setup/func/ss_100C_1v60   -0.031 ns   ring_in_data[1] -> u_ring.ring_out_data[1]

The ring node must decode the hop count and the done bit of the incoming byte and write the decremented
count in its one cycle, as the interface requires, so this path has logic inside the sector. With 9.0 ns
outside and 0.4 ns of uncertainty, 3.9 ns are left for the input buffer, that logic and the flop's setup
time, and the path missed by 31 ps.

We moved these inputs to 8.0 ns outside and kept the outputs at 9.0 ns, since every sector output comes
straight from a register (``constraints/ctu_sector_common.sdc``). The plan's budget table still shows
9.0 ns for the inputs and must be brought in line.

.. list-table::
   :header-rows: 1

   * - input delay (max)
     - setup at ss (ns)
   * - 9.0 ns
     - -0.031 (ring_in_data[1])
   * - 8.0 ns
     - +0.077 (run 005)
