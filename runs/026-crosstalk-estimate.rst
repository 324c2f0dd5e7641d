Crosstalk estimate of both levels and the flat top
==================================================

Release 1.0 lists crosstalk as not checked, because the sign-off timing
grounds every coupling capacitance and has no crosstalk analysis. The
layout tool has a coupling-aware timing mode, which we now use for an
estimate. With a coupling factor above 1 it makes late edges later and
early edges earlier, by each net's share of wire and by the neighbouring
wires whose timing windows meet it. A factor of 1 leaves coupling out, and
2 is the tool's own estimate of what a sign-off with crosstalk would find.
This is the layout tool's estimate of the delay effect alone. It is not a
sign-off SI analysis, and no noise or glitch check is made.

The check
---------

``make check-crosstalk`` runs ``scripts/crosstalk_timing.tcl`` in one
session per level, mode and corner. The sector and the top are read from
their ECO databases with the extracted SPEF of the corner from
``build/checks/spef`` (the files that the other own checks use). The top
alone carries its sectors as their timing models. The flat top is read as
the flat timing check reads it, with each sector's own netlist and
parasitics. Every mode (func, shift, capture) is timed at ss and ff, with
a verdict on setup and hold at both corners.

Each session times its design three times: plainly, as the other checks
do, then under the estimate with coupling 1 (the reference), then with
``CROSSTALK_COUPLING`` (2). The tool's command and its factors stand in
the hook ``layout_crosstalk_timing`` in ``tools/``. The mode's other
factors are pinned there to no effect, because its margin on late data
defaults to 1.15 in a design with clock gates and its term for gates with
several switching inputs is on by default. The reference equals the plain
timing in all 36 figures of the run, so only coupling differs between the
reference and the coupled timing, and a session fails where the two differ
by more than 1 ps. The worst five ends of each side under coupling are
then timed again under the reference, which gives the change on those
paths. The check passes only where every slack with coupling is at least
0, and a session that gives no figures fails.

Parasitics
----------

``scripts/write_spef.tcl`` keeps coupling capacitances. The extractor
grounds only those under 0.1 fF, and the sector's ss file holds 333,131
couplings (``RCX-0045``). Read with ``-keep_capacitive_coupling``, the same
file gives 73,895 fF of coupling in 188,117 fF of wire (39%). The estimate
does not read them, though. A session of the sector in func mode at ss
that kept the couplings gave the same worst slack with coupling as one
that grounded them (-1.876 ns). It reads the routed wires of the database
instead, and the sector's netlist with the same SPEF but without its
database gave -2.057 ns. So no coupled extraction was needed, and the
SPEFs of the views and of the other checks are unchanged. The flat top has
no database, so its estimate takes each net's wire alone, which read
0.18 ns more pessimistic on the sector in that comparison.

Results
-------

``make check-crosstalk`` on commit 2d2fa87, with the layouts of commit
dbceca3 (the ECO stage of both levels), took 45 s for 18 sessions: about
1 s for each session of a level and 8 s for each of the flat top. Slacks
are worst slacks in ns, without and with coupling 2. The SRAMs have a
typical view only, so every figure of the top is an estimate in that
respect too.

.. list-table:: Worst slack without and with coupling
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup without
     - setup with
     - setup change
     - hold without
     - hold with
     - hold change
   * - sector
     - func
     - ss
     - +0.229
     - **-1.876**
     - -2.105
     - +0.612
     - +0.021
     - -0.591
   * - sector
     - func
     - ff
     - +3.007
     - +2.709
     - -0.298
     - +0.111
     - **-0.333**
     - -0.444
   * - sector
     - shift
     - ss
     - +33.597
     - +32.171
     - -1.426
     - +0.612
     - +0.021
     - -0.591
   * - sector
     - shift
     - ff
     - +37.155
     - +36.607
     - -0.548
     - +0.111
     - **-0.333**
     - -0.444
   * - sector
     - capture
     - ss
     - +22.161
     - +19.666
     - -2.495
     - +0.612
     - +0.021
     - -0.591
   * - sector
     - capture
     - ff
     - +27.158
     - +26.070
     - -1.088
     - +0.111
     - **-0.333**
     - -0.444
   * - top alone
     - func
     - ss
     - +1.273
     - +0.154
     - -1.119
     - +0.381
     - +0.108
     - -0.273
   * - top alone
     - func
     - ff
     - +4.319
     - +4.174
     - -0.144
     - +0.099
     - **-0.068**
     - -0.167
   * - top alone
     - shift
     - ss
     - +3.782
     - +2.869
     - -0.913
     - +0.384
     - +0.136
     - -0.248
   * - top alone
     - shift
     - ff
     - +7.756
     - +7.344
     - -0.412
     - +0.099
     - **-0.084**
     - -0.183
   * - top alone
     - capture
     - ss
     - +3.782
     - +2.811
     - -0.971
     - +0.384
     - +0.136
     - -0.248
   * - top alone
     - capture
     - ff
     - +7.756
     - +7.317
     - -0.439
     - +0.099
     - **-0.084**
     - -0.183
   * - flat top
     - func
     - ss
     - +0.494
     - **-1.488**
     - -1.981
     - +0.381
     - +0.022
     - -0.360
   * - flat top
     - func
     - ff
     - +4.294
     - +4.130
     - -0.164
     - +0.099
     - **-0.144**
     - -0.243
   * - flat top
     - shift
     - ss
     - +1.818
     - +0.101
     - -1.717
     - +0.384
     - +0.002
     - -0.382
   * - flat top
     - shift
     - ff
     - +7.005
     - +6.054
     - -0.950
     - +0.099
     - **-0.151**
     - -0.250
   * - flat top
     - capture
     - ss
     - +1.818
     - **-0.147**
     - -1.965
     - +0.384
     - +0.002
     - -0.382
   * - flat top
     - capture
     - ff
     - +7.005
     - +5.961
     - -1.043
     - +0.099
     - **-0.151**
     - -0.250

The estimate misses in 12 of the 18 sessions: setup at ss in the
sector's merge (sector and flat top) and hold at ff at both levels. The
layout was not changed. The miss stands in ``signoff/pending`` as
``crosstalk_estimate``, and ``make signoff`` fails at ``check-crosstalk``
until it is closed.

The miss does not hang on the exact factor. The same script run by hand
on the sector in func mode with smaller factors gave:

.. list-table:: Sector, func mode, by coupling factor
   :header-rows: 1

   * - factor
     - setup at ss
     - hold at ff
   * - 1 (reference)
     - +0.229
     - +0.111
   * - 1.1
     - +0.172
     - +0.067
   * - 1.2
     - +0.058
     - -0.092
   * - 1.3
     - -0.168
     - -0.122
   * - 1.5
     - -0.624
     - -0.182
   * - 2
     - -1.876
     - -0.333

Worst paths
-----------

Setup at ss goes wrong in the sector's third merge stage. From the check's
log::

   crosstalk path func ss setup: 0.360 ns without, -1.876 ns with coupling, change -2.236 ns at u_merge.u_third.out_data[4]$_DFFE_PN0P_/D
   crosstalk path func ss setup: 0.298 ns without, -1.787 ns with coupling, change -2.085 ns at u_merge.u_third.out_valid$_DFFE_PN0P_/D

The worst path starts at ``u_merge.g_second[0].u_node.out_data[24]`` and
runs through about 40 cells of the merge compare. Timed by hand with
``report_checks -through _16361_/Y``, the same path goes from +0.671 to
-1.876 ns (-2.547 ns). Most of that is in its first, heavily loaded
stages: the flop's clock to Q (84 fF) from 1.187 to 1.840 ns, the inverter
``_16361_`` (85 fF) from 0.599 to 0.824 ns, and ``_16825_`` (a221oi_1)
from 1.024 to 1.492 ns. In the flat top the same path in ``u_sector2``
ends at -1.488 ns. The capture miss of the flat top (-0.147 ns) is the
recovery check from ``trig_rst_n`` to
``u_sector0/u_merge.u_third.out_data[25]`` on ``scan_clk``. The top's own
worst setup path (``u_top_merge.u_node_root.a_horizon[2]`` to
``out_data[32]``) keeps +0.154 ns.

Hold at ff misses on short paths from the ports::

   crosstalk path func ff hold: 0.253 ns without, -0.333 ns with coupling, change -0.587 ns at u_tags.head[4]$_DFFE_PN0P_/D
   crosstalk path func ff hold: 0.162 ns without, -0.068 ns with coupling, change -0.230 ns at u_apb_bridge.held_data[22]$_DFFE_PP_/D
   crosstalk path capture ff hold: 0.331 ns without, -0.151 ns with coupling, change -0.482 ns at u_sector3/g_link[6].u_fifo.write_select[0]$_DFFE_PN1P_/D

In the sector, ``tq_data[4]`` reaches ``u_tags.head[4]`` through a delay
buffer and one a22o_1, whose delay the estimate makes -0.182 ns. A stage
with negative delay shows that the estimate takes the whole speed-up of an
early edge off the gate, so the hold figures are likely pessimistic. In
the top alone the path is ``apb_pwdata[22]`` to the APB bridge, and in the
flat top ``trg_valid[30]`` to a sector's FIFO write pointer.

Tests
-----

``make test-crosstalk`` times the top alone in func mode at ss, which
passes at coupling 2, once at coupling 4 (the most that the tool takes)
and once with an empty hook file::

   TEST PASS crosstalk estimate of the top at coupling 4: FAIL func ss setup: WNS -2.111 ns with coupling 4
   TEST PASS crosstalk estimate without the tool's hook: FAIL crosstalk ctu_top layout func ss: invalid command name "layout_crosstalk_timing". ...

Not checked
-----------

* Noise and glitches: the estimate moves edges only and checks no bump on
  a quiet net, so a glitch into a register, a clock or a reset is not
  covered.
* Coupling across the sector boundary: the top's wires over and beside a
  sector and the sector's wires at its edge are in neither level's
  database nor SPEF. The top alone times its sectors through their models,
  which have no coupling, and the flat top has no routed database.
* The tt corner, which the check does not time.
* How well factor 2 stands for a sign-off SI tool: the factor is the
  tool's own figure, and no other SI analysis was run on these layouts.
* The metal fill, which the extraction does not read (run record 023).
