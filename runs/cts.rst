Clock tree
==========

This run took the placed database (``make place``, 126,033 cells) through
``flow/cts.tcl`` on eight threads, in 21 minutes. The clk tree starts at
the south-middle pin and ring_clk at the south-west pin, both built from
``BUFx12f_ASAP7_75t_L`` with the clock wire estimated on M5. The 16 macro
clock pins were taken off clk before the tree was built and hung afterwards
on one leaf buffer per mirrored pair. After the tree, the stage reads the
functional constraints again with ``clock_tree_built`` set, so that the port
budgets count from the mean arrival, repairs setup and hold with both
corners loaded, legalizes, and gives the 1,079 trunk nets (clock nets that
drive only tree buffers) a rule of double width and spacing.

The tree
--------

The tree builder made 454 clock buffers, 121 delay buffers that balance the
gated branches against the free ones, and 962 dummy loads. Its own report
and the stage's summary of every register clock pin read::

   Clock clk: 23873 registers, late insertion 521.7 ps (421.1 to 649.2), skew 228.1 ps late and 147.5 ps early, worst clock pin slew 187.2 ps
   Clock ring_clk: 222 registers, late insertion 113.0 ps (111.8 to 114.6), skew 2.8 ps late and 2.0 ps early, worst clock pin slew 21.5 ps

"Late" is the slow corner with the 5% late derate, and "early" the fast
corner with the early derate. The skew of clk is far above the 30 ps that
the plan aims at. Its extremes are registers behind the 400 clock gates,
which the tree builder balances only coarsely against the free branches:
the worst hold path after repair runs from a free register at 259 ps to a
gated one at 401 ps, both at the fast corner.

Only 23 clock pins had more than 60 ps of slew at the slow corner. Sixteen
were the macro pins on their ``BUFx6f`` leaves (86 to 94 ps), and seven
were single registers far from their leaf, the worst at 187 ps
(``u_ctx/event_uncorrectable``). The script now gives the macro leaves a
``BUFx12f``. The typical corner, where the limit of 60 ps applies, was not
timed in this stage.

Macro leaves
------------

Each pair is measured against its channel registers, found by following
the fan-in of the macro inputs through up to four gates to the first
flops. A leaf buffer is hung on the tree net whose arrival brings the pair
about 45 ps ahead of those registers, taken as the mean of the fast and
slow leads. Six passes try taps within 100 um and keep the best one.

.. list-table::
   :header-rows: 1

   * - Pair
     - Channel registers
     - Lead, fast corner
     - Lead, slow corner
   * - datatype table
     - 264
     - 24 ps
     - 55 ps
   * - staging slice 0
     - 143
     - 20 ps
     - 40 ps
   * - staging slice 1
     - 140
     - 47 ps
     - 102 ps
   * - staging slice 2
     - 133
     - 34 ps
     - 91 ps
   * - staging slice 3
     - 132
     - 32 ps
     - 99 ps
   * - context banks 0 and 2
     - 2,082
     - 28 ps
     - 60 ps
   * - context banks 1 and 3
     - 2,103
     - 30 ps
     - 60 ps
   * - read records
     - 158
     - 34 ps
     - 72 ps

A first version balanced 45 ps at the fast corner alone. The slow-corner
lead then reached 87 ps, and the staging write data missed setup by
149 ps, so the target became the mean of both corners. The staging slices
1 to 3 still came out 90 to 100 ps ahead at the slow corner, because the
nearest tap in the north-east corner of the die that is not behind a clock
gate is over 100 um away.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After repair
   * - worst setup slack, slow corner
     - -186.2 ps
     - -26.4 ps
   * - total negative slack, slow corner
     - -62,516 ps
     - -490 ps
   * - worst hold slack, fast corner
     - -132.2 ps
     - -102.7 ps
   * - endpoints with setup or hold misses
     - 1,927 and 12,644
     -
   * - hold buffers
     -
     - 14,070 (1,026 um2)
   * - cells
     - 126,033
     - 143,965
   * - utilization
     - 47.0%
     - 49.2%

Setup repair ended at -10.4 ps on ``scan_out[8]``, and legalization moved
it to -26.4 ps. Hold repair stopped with ``RSZ-0064`` (unable to repair all
hold checks within margin). Most of what is left are scan-in paths between
neighbours in a chain whose clocks differ by 90 to 140 ps at the fast
corner, such as::

   259.48  clock network delay (propagated)   u_ctx/gen_queue[1].gen_entry[1].data_q[232]/CLK
   401.37  clock network delay (propagated)   u_ring/u_core/counter[2][6]/CLK
   -87.40  slack (VIOLATED)

The flow's own check of the port registers (``scripts/port_clock_skew.tcl``)
found them outside the 30 ps window at both corners::

   Corner slow, clk: 23873 registers, insertion delay 314.9 ps (217.6 to 400.7), skew 183.1 ps
     1851 port registers: mean 321.0 ps, spread 151.4 ps, furthest -97.3 ps from the domain mean
     MISS 1780 port registers lie more than 30.0 ps from the mean

The registers of ``cpl_*`` are 65 to 97 ps early, and those of every other
interface 20 to 53 ps late.

Faults found
------------

* ``insert_buffer`` stops with ``EST-0104`` (inconsistent parasitics
  state) after any netlist edit that has had no new estimate. The script
  estimates again before each insertion.
* With the tree in, the flow's free ``scan_en`` and ``scan_mode`` reach
  ring_clk flops under the one-period bound of the core to ring crossings,
  and setup repair started on them at -498 ps. Both modes of sign-off hold
  these inputs constant, so the script cuts those paths for setup after it
  reads the constraints.

Changes for the next run
------------------------

After this run, ``flow/cts.tcl`` gives the macro leaves a ``BUFx12f`` and
moves the port registers towards the mean before timing repair. Early port
registers get a ``BUFx2`` on their leaf net through
``insert_buffer -load_pins``, and a leaf whose port registers are late is
moved up one level of the tree. On the earlier placement this brought the
early port registers from 196 to 70 in three passes. Neither change has
been through a whole stage yet.

What was not checked
--------------------

The clock-pin slew at the typical corner, the spread of the port registers
after the changes above, and the effect of the trunk rule on routing were
not measured in this run. The figures rest on placement estimates of the
wires.

The frozen RTL
--------------

The same stage ran on the second pass of run ``dts_r4`` (RTL ccee8df,
stitch c63fc62), at a lower priority than the other runs of the day::

   Clock clk: 23905 registers, late insertion 526.9 ps (411.3 to 654.3), skew 243.0 ps late and 112.3 ps early, worst clock pin slew 135.2 ps
   Clock ring_clk: 222 registers, late insertion 142.2 ps (108.0 to 214.6), skew 106.6 ps late and 50.1 ps early, worst clock pin slew 78.7 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13478 hold buffers.
   worst slack max -22.08
   worst slack min -111.58
   tns max -228.36

scripts/port_clock_skew.tcl on the result::

   1848 port registers: mean 324.1 ps, spread 173.7 ps, furthest -108.9 ps from the domain mean at u_cpl/cpl_data_q[469]$_DFF_P_
   MISS 1094 port registers lie more than 30.0 ps from the mean
   PORT CLOCK SKEW FAIL: 4 domain and corner misses

The macro leaves did not settle: after five passes one staging pair was
80 ps behind its channel registers and another 116 ps ahead. The picture is
the one of the earlier run. The gated branches set the skew, and the hold
misses and the port-register spread follow from it, so the next tree needs
the gated branches balanced (clock gates moved to their tree level, or the
tree built per gated net), not more repair.

Leaf balancing, run dts_r6
--------------------------

Run ``dts_r6`` (commit eed67c0, RTL be3c6a4, context banks facing east)
balances the tree after the tree builder (``flow/clock_balance.tcl``). On
its placed database the builder left the clk registers between 461.4 and
627.1 ps at the slow corner. Early branches are delayed towards the 98%
point of that spread, 597.3 ps: a free leaf by ``BUFx4f`` buffers between
its driver and its registers, and the registers behind a clock gate by
buffers in front of the gate's clock pin, so that the gate keeps its place
in time. The first version put every buffer behind the gates and moved
late leaves up a level of the tree. The moves loaded the upper nets so much
that the whole tree arrived later (95% point from 573.5 to 711.6 ps), so
late leaves are now left alone::

   Balance pass 0: 1990 leaves, 23905 registers, 461.4 to 627.1 ps (5% 505.4, 95% 576.7), target 597.3 ps
   Balance pass 5: 1990 leaves, 23905 registers, 545.5 to 650.8 ps (5% 583.6, 95% 616.3), target 597.3 ps
   Added 1454 leaf buffers to clk

The macro leaves no longer move between taps. Each pair is hung on a tap
about 40 ps earlier than it needs and delayed by ``BUFx4f`` buffers in
front of its leaf. All eight pairs reached 39 to 48 ps of lead in the
stage's estimate, with 14 buffers. The stage's own report at its end, after
the port-register moves, timing repair and legalization, reads them
further ahead (fast corner 8 to 56 ps, slow corner 43 to 158 ps), so the
leads drift after they are set.

.. list-table::
   :header-rows: 1

   * - Figure
     - dts_r4 (frozen RTL)
     - dts_r6
   * - clk insertion, slow corner, late
     - 526.9 ps (411.3 to 654.3)
     - 574.7 ps (514.0 to 668.1)
   * - clk skew, slow and fast corner
     - 243.0 and 112.3 ps
     - 154.2 and 96.7 ps
   * - hold buffers
     - 13,478
     - 15,015
   * - worst setup slack after repair
     - -22.08 ps
     - -14.91 ps
   * - worst hold slack after repair
     - -111.58 ps
     - -80.59 ps
   * - port registers beyond 30 ps of the mean, slow corner (clk)
     - 1,094
     - 672

The skew is balanced at the slow corner only. At the fast corner the
buffers shrink more than the wires, so neighbours in a scan chain still
differ by up to 100 ps there, and hold repair again stopped with
``RSZ-0064`` on scan-in pins (worst ``gen_lane[3].u_lane/next_context[75]``).
The worst setup path after repair is the datatype table address
(``u_ctx/u_table_upper/u_macro/addr_in[5]``, -14.9 ps), which the macro
lead takes from.

The port-register step measures every port register against the mean of
clk, the ring_clk registers too. It put four ``BUFx2`` delay buffers in
front of the leaf of ring_clk's receive registers
(``u_ring/u_node/access_write_data``), which then arrived 110 ps after
the rest of ring_clk. The closing stage on the routed database
(``flow/eco.tcl``) takes them out. The stage itself keeps the fault until
the tree is built again.

Run dts_r7: clock gates split at macro columns
----------------------------------------------

Run ``dts_r7`` rebuilt the design from a clean checkout (RTL be3c6a4); its
placement equals that of ``dts_r6``. Its tree stage (commit 048b515 with
the register-name fix that followed it) differs in three ways:

* ``flow/gate_split.tcl`` clones every clock gate whose registers stand on
  both sides of a macro column before the tree is built. It split 95 of
  the 400 gates with 148 clones. Signoff's ``equiv`` check, run on the
  placed database with the clones, proved it equal to the synthesised
  netlist (7 of 7 items, the stale pending row aside).
* Hold repair may use the delay cells ``HB1xp67`` to ``HB4xp67``, which
  the platform's ``*xp*`` pattern bars elsewhere.
* The port-register step measures only registers on clk against the mean
  of clk (1,838 of the 1,908 port registers), so ring_clk's receive
  registers keep their place in ring_clk's tree.

The stage took 32 minutes on eight threads. Its own figures::

   Clock clk: 23905 registers, late insertion 514.8 ps (469.7 to 541.3), skew 71.6 ps late and 41.8 ps early, worst clock pin slew 75.5 ps
   Clock ring_clk: 222 registers, late insertion 117.7 ps (113.9 to 120.0), skew 6.2 ps late and 3.9 ps early, worst clock pin slew 22.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - dts_r6
     - dts_r7
   * - clk skew, slow and fast corner (stage summary)
     - 154.2 and 96.7 ps
     - 71.6 and 41.8 ps
   * - hold endpoints before repair
     - 12,644 (dts_r4)
     - 10,861
   * - hold buffers
     - 15,015
     - 10,623
   * - worst setup slack after repair
     - -14.91 ps
     - -16.22 ps
   * - worst hold slack after repair
     - -80.59 ps
     - -30.17 ps
   * - port registers beyond 30 ps of the mean, slow corner (clk)
     - 672
     - 172
   * - cells after the stage
     - 136,134
     - 132,479

``scripts/port_clock_skew.tcl`` (no derate) reads clk at 98.4 ps of skew
at the slow corner and 58.7 ps at the fast one, with every port register
within 30 ps of the mean at the fast corner and 172 beyond it at the slow
corner (worst -37.2 ps, ``u_cpl/gen_entry[0].held[375]``); ring_clk's
registers spread by 0.1 ps. The context-bank clock pins keep 50 to 66 ps
of lead at the slow corner but only 12.5 to 23.5 ps at the fast one, and
their leaves reach 83 to 87 ps of slew at the slow corner. Hold repair
again ended with ``RSZ-0064``.
