Repairs under the crosstalk estimate from placement on
======================================================

Run record 027 repaired the routed sector under the layout tool's crosstalk
estimate and reached -0.839 ns of setup at ss, because the long nets behind
weak drivers were already routed and the repair would only size cells up.
Here we let the flow's own repairs time with the estimate from placement
on, so that those nets get their buffers and drivers before routing. The
estimate is set by the hook ``layout_crosstalk_aim`` in ``tools/`` with the
crosstalk check's factors (coupling 2, the others at no effect), and each
stage ends it with ``layout_aim_off`` before its reports and its save.

Every stage of the sector takes seconds here (placement to ECO in about a
minute on four threads), so each variant below was built from the
floorplan in a build folder of its own and judged by the sector's part of
the crosstalk check (``make check-crosstalk-sector``) and its plain
timing. The variants ran from a scratch copy of the scripts with their
settings taken from the environment. Only the adopted one is committed.

What the repairs met
--------------------

Under the estimate on placed wires, the worst ends of the clock stage's
setup repair were the reset tree's recovery checks (``RESET_B`` of the
link FIFOs at -0.67 to -0.81 ns), which the estimate on routed wires does
not rate as worst. The repair works by its worst end, so at the default
price of area it stopped there, took its rounds back as worse than where
it began, and reported that room was not short (41% of the cell area
free) and that the ends within reach could be closed separately. The
tool's lines stand in ``tools/log_excerpts.rst``.

So the adopted setting prices area at 20 (1% of period for 20% of area)
and closes the reachable ends as well. Both settings stay in the database
for the later repairs. Hold under the estimate already takes the early
edges that coupling speeds up, so the tree's hold margin went from 0.1 to
0.05 ns, as the tool's message on hold margins under the estimate advises.

Variants
--------

All figures are the sector's, func mode, in ns. "Capture" is the hold
slack with coupling at ff in capture mode. Cells exclude decap, fill and
tap cells. Release 1.1 is the layout of run record 025.

.. list-table::
   :header-rows: 1

   * - layout
     - setup ss plain
     - setup ss coupled
     - hold ff plain
     - hold ff coupled
     - capture
     - cells
     - hold buffers
   * - release 1.1
     - +0.229
     - -1.876
     - +0.111
     - -0.333
     - \-
     - 22,959
     - 0.43%
   * - A, estimate at placement and tree, hold margin 0.05
     - +0.319
     - -0.880
     - +0.135
     - -0.243
     - -0.243
     - 24,696
     - 3.32%
   * - A with record 027's setup repair after the ECO stage
     - +0.284
     - -0.703
     - +0.135
     - -0.243
     - -0.243
     - 24,696
     - 3.31%
   * - B, as A with hold repaired plainly (0.1)
     - +0.263
     - -1.413
     - +0.122
     - -0.237
     - -0.237
     - 23,574
     - 0.43%
   * - D, as A with price 20 and reachable ends closed
     - +0.226
     - -0.699
     - +0.149
     - -0.109
     - -0.194
     - 25,073
     - 2.08%
   * - D with the setup repair after the ECO stage
     - +0.240
     - -0.525
     - +0.149
     - -0.109
     - -0.194
     - 25,076
     - 2.08%
   * - D with setup and hold repair after the ECO stage
     - +0.155
     - -0.828
     - +0.148
     - -0.012
     - -0.194
     - 25,520
     - 2.68%
   * - E, as D at high effort
     - +0.638
     - -0.511
     - +0.132
     - -0.223
     - -0.230
     - 25,786
     - 1.69%
   * - E with setup and hold repair after the ECO stage
     - +0.123
     - -0.910
     - +0.147
     - -0.186
     - -0.230
     - 26,287
     - 2.41%
   * - adopted: D with the setup repair inside the ECO stage
     - +0.193
     - -0.689
     - +0.149
     - -0.114
     - -0.191
     - 25,085
     - 2.09%

The estimate during global routing was also tried (variant A with it on at
the route stage, and B the same). It rated the reset tree's recovery at
-1.685 ns on global routes, the repairs padded and sized for it, and plain
setup after global routing fell to -0.434 and -0.848 ns, which the route
stage refuses. Hold repair under the estimate after routing (the rows with
setup and hold repair) padded the reset and ring paths and cost plain setup
more than it gained on hold. High effort gave the best plain setup but
worse hold with coupling. Two more variants of the adopted flow were
rejected: restoring the default price after the tree left the ECO stage's
repair under the estimate at plain setup -0.222 ns, and leaving the reset
tree's removal ends to a plain hold repair after the one under the estimate
left plain setup at -0.206 ns and flat capture at -1.141 ns with coupling.

The adopted flow
----------------

* Placement: timing-driven global placement, design repair and setup
  repair under the estimate.
* Clock tree: setup repair (0.3 ns margin) and hold repair (0.05 ns) under
  the estimate.
* Routing: plain, as before.
* ECO: the plain repair on extracted wires as before, then a setup repair
  under the estimate with the decaps taken out, registers and hold buffers
  kept, and the changed nets routed again.
* The top's ECO stage repairs setup and hold under the estimate, with a
  hold margin of 0.05 ns.

Results
-------

``make check-crosstalk`` on the layouts of commit b53258c, built from the
committed files on four threads (``make all`` in 7 min 43 s), against the
release 1.1 layouts (run record 026). Slacks with coupling 2, in ns.

.. list-table::
   :header-rows: 1

   * - design
     - setup ss, func
     - setup ss, shift / capture
     - hold ff, func
     - hold ff, capture
   * - sector, release 1.1
     - -1.876
     - met
     - -0.333
     - -0.333
   * - sector, adopted
     - **-0.689**
     - met
     - **-0.114**
     - **-0.191**
   * - top alone, release 1.1
     - +0.154
     - met
     - -0.068
     - -0.084
   * - top alone, adopted
     - +0.805
     - +2.429 / +2.386
     - +0.061
     - +0.066
   * - flat top, release 1.1
     - -1.488
     - +0.101 / -0.147
     - -0.144
     - -0.151
   * - flat top, adopted
     - **-0.074**
     - **-0.242 / -0.502**
     - +0.027
     - +0.055

Plain timing stays met: ``signoff run --only slack,electrical`` on the same
layouts passed at both levels (sector setup +0.194 ns, hold +0.149 ns; top
+1.553 ns and +0.113 ns), with every slew, capacitance and fanout item
passing.

What is left
------------

The sector's worst paths under the estimate are now the ``mrg_ready``
input to the link FIFOs and the merge tree, with about 0.2 to 0.8 ns of
plain slack and 0.9 to 1.3 ns of change with coupling. The ``mrg_ready``
path carries 0.76 ns of hold padding, because the spine inputs hold from
-0.4 ns outside, and its setup budget leaves the sector 4.9 ns. Hold with
coupling misses on the reset tree (removal at ``RESET_B`` in func) and on
``scan_en`` into ``u_ring`` in capture. The flow repairs in func mode, so
capture's ``scan_en`` ends are not seen by it.

The flat top's setup in shift and capture got worse. In the test modes the
top bounds ``trig_rst_n`` to every reset pin by 10 ns, and the tree's hold
repair under the estimate put delay cells into the sector's reset tree
(0.88 and 1.39 ns on the deepest branch of ``u_sector3`` with coupling).
The sector's own constraints give ``rst_n`` no such bound, so the sector's
flow cannot see it.

Not checked: variants A to E were not given to the sign-off command, and
only the adopted flow's layouts were (above, and in run record 029).
Whether factor 2 stands for a sign-off crosstalk analysis is still
unknown.
