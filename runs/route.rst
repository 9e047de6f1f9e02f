Routing
=======

``flow/groute.tcl`` routes the clock tree database globally with signals on
M2 to M7 and clocks on M4 to M7, reports timing on the global routes,
repairs setup between incremental global routes, checks antennas and saves
``5_1_grt.odb``. ``flow/route.tcl`` then routes it in detail and saves
``5_route.odb``. (Until run ``dts_r6`` one stage did both, and repaired hold
on the global routes as well.) The stage stops at global routing if any overflow is left,
so the detailed router never starts on a congested database.

Congestion over the context banks
---------------------------------

The first global route kept the platform's reserve of 25% on every layer.
After three rip-up iterations it still overflowed by 47,634, most of it in
the horizontal direction::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1748606        673387           38.51%             8 /  1 / 16389
   M6             1426821        613112           42.97%             7 /  1 /  9480
   Total         10579742       4624622           43.71%            25 / 21 / 47634

``runs/congestion.png`` shows where (orange and red for horizontal
overflow, purple for vertical, macros in grey). The horizontal overflow
covers the east column of the context block (banks 2 and 3) over its
whole height, and smaller parts of the upper datatype macro and the upper
read-record macro. Each of these macros stands in ``R0`` with its pins on
the west side, facing its channel, while the logic it feeds lies to the
east. Over a macro only M5 to M7 are free, so every such bit crosses it on
M6, the one free horizontal layer, beside the receive bus, which the plan
puts on M6 as well. The vertical overflow fans out north-east from the top
of the context block towards the lanes and the scheduler.

The reserve was the cause that the stage can change. On M5 to M7 no cell
pins have to be reached, so those layers now keep no reserve, and M2 to M4
keep 20% for pin access. With these settings the same database reached an
overflow of 45 after eight iterations::

   M4             1796595        606126           33.74%             5 /  0 / 18
   M6             2133036        655755           30.74%             1 /  0 / 12
   Total         13047316       4741936           36.34%             7 /  7 / 45

OpenROAD's ``set_global_routing_region_adjustment``, tried first to free
only the area over the macros, raised the derated capacity of M6 to 222%
of the layer's tracks (``-122.29%`` of reduction in its own report), so it
is not used.

.. list-table::
   :header-rows: 1

   * - Reserve, M2 to M4 and M5 to M7
     - Iterations
     - Overflow
     - Wire length
   * - 25% and 25% (earlier placement)
     - 3
     - 47,634
     - 2,941,316 um
   * - 20% and 10% (earlier placement)
     - 3
     - 11,994
     - 2,842,152 um
   * - 20% and 0% (this placement)
     - 8
     - 45
     - 2,988,091 um

The lasting fix belongs to the floorplan. Either the east column of the
context block faces its logic, or the bank data leave the channel at its
ends as the plan intends, so that they need not cross the macros.

The stage's own global route
----------------------------

With these settings the stage's global route reached no overflow after 13
rip-up iterations, in 23.5 minutes on eight threads::

   Total         13047316       4738866           36.32%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3011401 um
   [INFO GRT-0014] Routed nets: 136348

Timing on the global routes then read -696 ps of setup and -215 ps of
hold, against -26 ps and -103 ps on the placement estimates after the tree.
The worst setup path ended at ``gen_lane[0].u_lane/next_context[98]``, the
context read into a lane, whose wires now detour around the context banks.
After 980 iterations setup repair had reached -432 ps, with
``u_ring/u_registers/quantum_0[4]`` as the worst endpoint. The stage had
read the constraints again without the cut that the clock tree stage makes
for the free ``scan_en`` and ``scan_mode`` into ring_clk, so paths from
them were timed against the one-period bound of the core to ring
crossings. The run was stopped there, the cut was added to
``flow/route.tcl`` and ``flow/final.tcl``, and the stage was started again
from ``4_cts.odb``.

Run dts_r6: context banks facing east
-------------------------------------

Run ``dts_r6`` (RTL be3c6a4, floorplan 93f4d35, tree eed67c0) routes the
database whose context banks face east. Its global route reached no
overflow in 20 minutes 40 seconds with the reserves above, and every layer
below 51% of its capacity::

   M2             1817944        577510           31.77%             0 /  0 /  0
   M3             2361701       1186298           50.23%             0 /  0 /  0
   M4             1795813        591353           32.93%             0 /  0 /  0
   M5             2649206       1131887           42.73%             0 /  0 /  0
   M6             2133036        659093           30.90%             0 /  0 /  0
   M7             2288574        631383           27.59%             0 /  0 /  0
   Total         13046274       4777524           36.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3008225 um
   worst slack max -510.46
   worst slack min -196.80
   tns max -227725.20

Setup repair on the global routes brought the worst setup slack from
-510.5 ps to -0.18 ps (2,213 endpoints; 935 cells resized, 652 of them by
threshold voltage, 71 buffers inserted, 5 gates cloned). Hold repair then
found 8,199 endpoints. In 6,990 iterations and 3 hours 20 minutes it took
the hold TNS from -86,816 ps to -32,530 ps for 1.9% of area, but the worst
endpoint stayed at -180.6 ps, and the session ended before it finished.
A second start with ``-max_iterations 800`` was still running past
iteration 990 and was stopped.

Diagnosis
~~~~~~~~~

The stage now prints the worst hold path with its clock paths expanded
(``flow/groute.tcl``). Both clock paths run through the same trunk; they
part at the clock gates of two context-queue entries. The capture side
reads::

   Fanout    Cap   Slew  Delay   Time   Description
        7   91.2   18.4   21.3  299.7 ^ clkbuf_1_0__f_u_ctx/gen_queue[3].gen_entry[1].entry_clk/Y
       20   23.0   29.2  243.3  543.0 ^ clkbuf_leaf_12_u_ctx/gen_queue[3].gen_entry[1].entry_clk/Y
                                -196.8   slack (VIOLATED)

On the placement estimates after the tree the same stage took 18.9 ps
and the net before it carried 46.9 fF, and the path met hold by 43.4 ps.
The net ``clknet_1_0__leaf_u_ctx/gen_queue[3].gen_entry[1].entry_clk``
drives seven leaves of one clock gate. Three of them stand in the channel
between the two context-bank columns (x = 49 to 53 um), the others east of
bank column 2 (x = 97 to 114 um), so the net crosses banks 2 and 3
(x = 59.95 to 93.20 um), where only M5 to M7 are free. On the global
routes it carries twice the estimated capacitance, and the leaf behind it
arrives 243 ps late at the fast corner. The worst ten hold endpoints all
sit behind such gates (``gen_queue[3].gen_entry[1]``,
``gen_queue[0].gen_entry[0]``, ``gen_queue[2].gen_entry[2]``).

Buffers on the data side cannot follow a clock that moves by 240 ps on one
net, so hold repair is no longer run on the global routes. The cause lies
in the tree and the placement: a gated subtree whose registers lie on
both sides of a macro column. The next tree should keep each gate's
registers on one side (a gate cloned for each side, or the entry's
registers held together by a region), and balance the tree on the global
routes rather than on the placement estimates. The global route of
``dts_r6`` itself was not kept, so the detour of the net was not drawn.

Second global route of dts_r6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With hold repair left out, ``flow/groute.tcl`` ran on the same tree
database in 36 minutes on eight threads (global route 18 minutes, repair,
legalization and reports 18). The global route and the timing before repair equal the first
ones (the router repeats exactly at eight threads), and setup repair again
ended at -0.18 ps. After legalization and the incremental global route of
the repaired nets, the stage's own report reads::

   worst slack max -280.07
   worst slack min -207.05
   tns max -19647.04

The worst setup path (``u_sched/grant_message[7]`` to
``u_ctx/bypass_row[139]``) loses 416 ps on one wire behind a ``BUFx10``
that drives 69 loads (103.8 fF), and 114 ps more on the last net; the
incremental route of the repaired nets took longer paths than the
estimate repair had used. The clock skew report shows the gated entries
again: at the fast corner two registers of
``u_ctx/gen_queue[3].gen_entry[1]`` arrive at 297.0 and 546.0 ps, and at
the slow corner one of them is 816.7 ps late against 455.8 ps at a context
bank's clock pin. Check_antennas found no violation (the kit's LEF has no
antenna rules).

``runs/congestion_r6.png`` is the congestion map of this global route,
drawn by ``scripts/congestion_image.py`` from the usage and capacity that
the database keeps for each global-route cell (summed over M2 to M7;
white empty, yellow half, orange 80%, red full; macros outlined). Its
shares count differently from the router's report, which gives 31.8% on
M2; the database's grid gives::

   M2: usage  69.0% of capacity, 97734 grid cells above 90%, 0 above 100%
   M3: usage  72.6% of capacity, 113137 grid cells above 90%, 0 above 100%
   M4: usage  62.8% of capacity, 87258 grid cells above 90%, 0 above 100%
   M5: usage  52.2% of capacity, 54126 grid cells above 90%, 0 above 100%
   M6: usage  38.9% of capacity, 11006 grid cells above 90%, 0 above 100%
   M7: usage  31.4% of capacity, 11677 grid cells above 90%, 0 above 100%

No cell is over capacity. The densest region is the context and scheduler
logic between the context banks and the lanes, and the channel east of
bank column 2.

The first start of ``flow/route.tcl`` stopped at once with ``DRT-0509``
(``-bottom_routing_layer`` is no longer accepted by ``detailed_route``);
the stage now sets the layers by ``set_routing_layers``.

Detailed routing of dts_r6
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/route.tcl`` started on ``5_1_grt.odb`` (136,134 placed cells) on
eight threads. Pin access took 5.6 minutes and track assignment under one.
The first iteration of the detailed router then slowed as it went::

   Completing 10% with 0 violations.       elapsed time = 00:05:15, memory = 20300.44 (MB)
   Completing 20% with 76263 violations.   elapsed time = 00:09:59, memory = 34019.29 (MB)
   Completing 30% with 83196 violations.   elapsed time = 00:15:08, memory = 34105.91 (MB)
   Completing 40% with 83196 violations.   elapsed time = 00:34:26, memory = 36039.66 (MB)
   Completing 50% with 144784 violations.  elapsed time = 00:40:07, memory = 38550.98 (MB)

With 38.6 GB of the machine's 48 in use and about 90 minutes still to go
for the first of up to 64 iterations, the run was stopped; there is no
routed database, fill, GDS or full sign-off run of this design yet. The
router writes its violation report only at the end of an iteration, so
the kinds and places of the 144,784 violations were not read. The
database's global-route grid puts M2 and M3 at 69% and 73% of their
capacity, with about 100,000 grid cells above 90% on each, in the context
and scheduler region; pin access there is the likely cause, but that was
not shown. Before the next detailed route: more reserve on M2 and M3 at
global routing, fewer cells (the tree stage's 15,015 hold buffers follow
from the skew of the gated subtrees), and a trial of the router on a
window of the dense region before the whole block.

What was not checked
--------------------

For run ``dts_r6``: hold repair on the global routes (left out), the
detailed route (stopped), antennas and timing on detailed routes, fill,
the GDS and the full sign-off run. For the earlier ``route`` run, neither
the context read path at -696 ps nor its hold figure of -215 ps was
analysed further.

Run dts_r7: global route of the split clock gates
-------------------------------------------------

Run ``dts_r7`` (RTL be3c6a4, tree of commit d684a37, ``flow/groute.tcl``
of commit 048b515 with the reserve of 20% on M2 to M4 and none above)
routed globally with no overflow after 12 rip-up iterations, in 21 minutes
on eight threads; the whole stage, with two rounds of setup repair, took
43 minutes::

   M2             1817334        569190           31.32%             0 /  0 /  0
   M3             2361701       1168407           49.47%             0 /  0 /  0
   M4             1795813        578171           32.20%             0 /  0 /  0
   M5             2649206       1104817           41.70%             0 /  0 /  0
   M6             2133036        651079           30.52%             0 /  0 /  0
   M7             2288574        642495           28.07%             0 /  0 /  0
   Total         13045664       4714159           36.14%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2966942 um

.. list-table::
   :header-rows: 1

   * - Point in the stage
     - Worst setup
     - Setup TNS
     - Worst hold
   * - global routes, before repair
     - -592.95 ps
     - -355,548.9 ps
     - -30.25 ps
   * - after repair round 1 and its incremental route
     - -298.53 ps
     - -23,333.6 ps
     - -26.40 ps
   * - after repair round 2 and its incremental route
     - -23.14 ps
     - -23.14 ps
     - -26.40 ps

Hold on the global routes now reads -30.3 ps against -196.8 ps in run
``dts_r6``: with the clock gates split at the macro columns
(``flow/gate_split.tcl``), no gated subtree crosses the context banks.
Round 1 reached -9.1 ps on the routes it started from, and its
incremental route lost 290 ps again; round 2, on those routes, left one
endpoint at -23.14 ps, the context-bank input
``u_ctx/gen_bank[0].u_bank/u_macro`` from ``u_ctx/entry_select[0][1]``.
Check_antennas found no violation. Open from the stage's own report: the
enable of the clock gate ``u_ctx/gen_queue[2].gen_entry[1].u_gate`` has
1,025.6 ps of slew against the 320 ps limit (its net now reaches the gate's
clone across the bank column, and design repair has not run since the
split), and ``place10668/Y`` drives 115.2 fF against 92.2 fF.

The database grid of this route (``runs/congestion_r7.png``) gives M2
69.0% and M3 72.4% of capacity, with 97,533 and 111,515 grid cells above
90%, close to run ``dts_r6``. A trial with 35% kept on M2 and M3 and 25%
on M4 was still removing overflow after 19 iterations (the run that was
kept had finished at 12) and was stopped, so its effect on detailed
routing was not measured.

Run dts_r7: detailed route (stopped)
------------------------------------

``flow/route.tcl`` (commit 91ab96a, bound of eight iterations) ran on
twelve threads from ``5_1_grt.odb`` of run ``dts_r7``. Pin access took
3.4 minutes, track assignment 40 seconds. The first iteration took
1 hour 33 minutes and ended with 273,487 violations, at a peak of
47.8 GB (a swap file had to be added half-way through so that it was not
stopped for memory). The router's own progress and summary::

    Completing 10% with 0 violations.        elapsed 00:03:25, memory 20878 MB
    Completing 50% with 135201 violations.   elapsed 00:25:09, memory 38370 MB
    Completing 100% with 259611 violations.  elapsed 01:32:55, memory 45262 MB
   [INFO DRT-0199]   Number of violations = 273487.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      4      0      0      0      2      0      1      0      0      0      0
   Cut Spacing          0      0      0      2      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0   5816      0  10345      0   1100      0    810      0
   EOL                  0      0   6758      0   5717      0   3417      0   1929      0    483      0    270
   Metal Spacing      462      0   5384      0  20270      0  14427      0  12623      0   1223      0    444
   NS Metal             0      0      2      0      2      0     13      0      2      0      1      0      2
   Recheck              5      0   5625      0   3957      0   2497      0   1296      0    436      0     60
   Rect Only            0      0   4330      0   1836      0   5843      0   4490      0    169      0     20
   Short                0      2  16347   1725  16574    414   9861    945  11206    260   3170    255   1247
   eolKeepOut           0      0  31389      0  18770      0  23273      0  11997      0   3043      0    936

The violations lie on every layer, M5 to M7 too, where the global routes
use 28 to 42% of the tracks. At this rate the remaining seven iterations
would have run far beyond the working session, so the run was stopped at
the start of the second iteration, and no routed database was written.

The congestion map of the global route (``runs/congestion_r7.png``) shows
the cause that the flow can change: the logic of the context pipeline and
the scheduler stands in one dense cluster east of the context banks, up to
the placer's target density of 0.60, while the south-east, the top middle
and the south edge of the core are nearly empty. The placed standard
cells take 18,199 um2, about 29% of the core area outside the macros
(``dts_r7`` placement), so a lower target density spreads them over the
free area. A trial of the next placement is
recorded below.

Placement trials judged at global route
---------------------------------------

Each trial starts from ``2_power.odb`` of run ``dts_r7`` and runs global
placement, scan stitching and placement repair with the stage scripts of
commit 694753f, changed only as the row says, then one global route with
the same reserves and no clock tree. The scripts of the changes lay
outside the repository; none of them is in the flow yet. Grid figures come
from ``scripts/congestion_image.py``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement WNS, grant loop
     - Wire length
     - Router usage (total, M3)
     - Grid cells above 90%, M2 / M3
     - Setup on the global routes
   * - ``dts_r7`` placement (density 0.60)
     - +1.78 ps, +83.39 ps
     - 2,842,783 um
     - 34.40%, 47.99%
     - 93,688 / 106,295
     - -351.8 ps
   * - density 0.45, routability-driven
     - +5.26 ps, +111.41 ps
     - 3,071,153 um
     - 37.30%, 53.98%
     - 91,304 / 109,242
     - -339.9 ps
   * - density 0.60, one site of padding on each side of every cell
     - +3.32 ps, +84.90 ps
     - 2,858,440 um
     - 34.47%, 48.27%
     - 94,448 / 107,512
     - -344.5 ps

The lower density spread the scheduler and lane logic south-east (cell
area 18,781 um2, +3.2%), and at placement it met the grant loop's 100 ps
for ECO 1 for the first time (+111.41 ps, ``u_sched/in_flight[17]`` to
``u_sched/in_flight[21]``, ideal clocks). It did not lower the crowding
that the detailed router meets: the dense cluster east of the context
banks stayed, the grid cells above 90% on M2 and M3 stayed near 200,000,
and the wire length grew by 8%. It is not taken into the flow on this
evidence alone.

Padding of one site on each side of every cell, in global placement and
in legalization, left the global route as it was (within 1% on every
figure). The global-route grid does not count pin density, which padding
is meant to ease, so its effect on the detailed router can only be judged
by a detailed route; none was run.

What the next detailed route needs, from these runs: the first iteration
alone takes about 95 minutes on twelve threads and close to the machine's
48 GB, so a routed database takes longer than the rest of the flow
together (synthesis to global route took 2 hours 5 minutes in run
``dts_r7``). The crowding lies in the grid cells east of the context
banks, which neither a lower density nor padding moved at global route.

Trial: tree and global route of the density 0.45 placement
----------------------------------------------------------

The trial placement at density 0.45 with routability-driven placement
(above) was taken through the committed tree stage (``flow/cts.tcl``) and
global-route stage (``flow/groute.tcl``) of commit 87c4e97, on three
threads beside the detailed route of ``dts_r7``, in ``build/exp_d45``. Its
stage logs give, against run ``dts_r7`` on the same stages:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dts_r7`` (density 0.60)
     - trial (density 0.45, routability-driven)
   * - clock gates split at macro columns
     - 95 (148 clones)
     - 100 (154 clones)
   * - clk skew late / early, worst clock pin slew (SS)
     - 71.6 / 41.8 ps, 75.5 ps
     - 89.4 / 53.5 ps, 162.0 ps
   * - hold buffers of the tree stage
     - 10,623
     - 4,759
   * - setup / hold after the tree stage
     - -16.22 / -30.17 ps
     - -6.19 / -9.84 ps
   * - global route: overflow, wire length, usage
     - 0, 2,966,942 um, 36.14%
     - 0, 3,193,739 um, 38.99%
   * - setup before repair, after round 1, after round 2
     - -592.95, -298.53, -23.14 ps
     - -302.40, -190.93, -9.78 ps
   * - hold on the global routes
     - -26.40 ps
     - -31.64 ps
   * - grid cells above 90%, M2 / M3 (``scripts/congestion_image.py``)
     - 97,533 / 111,515
     - 94,391 / 114,337

The spread placement halves the hold buffers and ends both stages closer
to timing, at 7.6% more wire. Its congestion map spreads the same
intensity over a wider area (the cluster reaches the south-east), and the
grid cells above 90% stay where they were, so the global route alone does
not tell whether the detailed router would fare better; it was not run on
this database, since the machine's memory does not hold two detailed
routes at once. Both stages report again the slew of split clock-gate
enables, here ``gen_lane[1].u_lane/u_next_gate/u_cell_side1/ENA`` at
1,126.8 ps against 320 ps: the tree stage runs no design repair after
``flow/gate_split.tcl``, which is a flow fault to mend before the next
tree.

Run dts_r7: detailed route bounded to iteration 0
-------------------------------------------------

``flow/route.tcl`` of commit f383747 (``-droute_end_iter 0``) routed
``5_1_grt.odb`` of run ``dts_r7`` on twelve threads. A first start with a
bound of 1 (commit 87c4e97) ran iteration 0 in 1 hour 44 minutes, beside
the trial above, and then began iteration 1, which had reached a fifth of
the block after 40 minutes with one thread busy and the others waiting, at
47 GB and 18 GB of swap; the router runs the iterations up to and
including the bound, so it was stopped and started again with 0. The
second start took 3.5 minutes of pin access and 1 hour 41 minutes for
iteration 0, at a peak of 47.8 GB, and wrote ``5_route.odb`` with the same
figures as the first::

   [INFO DRT-0199]   Number of violations = 273487.
   Total wire length = 2743645 um.
   Total number of vias = 2114939.
   [INFO DRT-0267] cpu time = 19:21:53, elapsed time = 01:41:21, memory = 43401.51 (MB), peak = 47757.95 (MB)
   [INFO ANT-0002] Found 0 net violations.

The router's report (``-output_drc``) lists 73,632 violations, fewer than
its own count; ``scripts/drc_markers.py`` maps them in tiles of 10 um
(``runs/drc_markers_r7.png``) and sets them against the placed cell area in
each tile::

   Worst tiles of 10 x 10 um (lower left corner, violations, cell area share, signal pins, main units):
     (  70.0,  160.0)    2131   93.0%   1581  u_sched 270, (top) 169, clkbuf_0_u_sched\ 27
     (  80.0,  160.0)    1934   88.6%   1584  u_sched 285, (top) 151, clkbuf_1_1__f_u_sched\ 29
     (  50.0,  160.0)    1865   82.9%   1601  u_sched 316, (top) 124, clkbuf_0_u_sched\ 16
     ( 100.0,  110.0)    1292   65.6%   1374  u_ctx 300, (top) 38, clkbuf_leaf_1_u_ctx\ 11
     (  50.0,  170.0)    1242   86.1%   1637  u_sched 293, (top) 134, clkbuf_1_0__f_u_sched\ 23
   Violations per tile by placed cell area share:
       0 to  10%:   258 tiles,      5.4 violations a tile
      30 to  40%:    38 tiles,     75.1 violations a tile
      50 to  60%:    91 tiles,    115.2 violations a tile
      60 to  70%:   100 tiles,    309.5 violations a tile
      70 to  80%:    16 tiles,    421.5 violations a tile
      80 to  90%:     8 tiles,   1036.5 violations a tile
      90 to 100%:     1 tiles,   2131.0 violations a tile

Diagnosis. The violations follow the local cell density, and steeply
above 60%: the 25 tiles above 70% hold 17,167 violations, more than twelve
times the 1,393 of the 258 tiles below 10%. The worst tiles are the scheduler's, north of
the context banks (x = 50 to 90 um, y = 150 to 180 um), where the placer's
target of 0.60 was followed by the tree's clock and hold buffers (the
cells without a unit, 124 to 169 a tile) and rose to 83 to 93% of the
area; the next are the context pipeline's east of the banks, at 64 to 72%.
The whole core holds the standard cells at 29% of its free area. So the
next placement must keep the local density lower where the hold and clock
buffers go: a lower target density (the trial at 0.45 above also halved
the hold buffers) and padding in the scheduler and context regions, judged
by this map after iteration 0 rather than by the global-route grid, which
did not see the difference.

Run dts_r8: spread placement, repairs on the global routes
----------------------------------------------------------

Run ``dts_r8`` takes the synthesis of run ``dts_r7`` (RTL be3c6a4) through
every stage again with the fixes that the detailed route and the whole
sign-off run of ``dts_r7`` called for:

* global placement at a density of 0.45 with the routability mode
  (``flow/settings.tcl``, ``flow/global_place.tcl``), after the trial above;
* design repair of the enable nets after the clock-gate split
  (``flow/cts.tcl``);
* hold repair on the global routes with a margin of 5 ps
  (``flow/groute.tcl``);
* an M8 and M9 mesh at a pitch of 10.8 um in place of 21.6 um
  (``flow/power.tcl``), and feed points that stand for bump pads rather than
  single points (``scripts/bump_sources.py``, ``signoff/dts.toml``).

Hold repair on the global routes was first tried on the trial database
(``build/exp_d45``), with the committed stages otherwise::

   worst slack min -31.64
   hold violators fast: 309
   [INFO RSZ-0046] Found 714 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 899 hold buffers.
   hold repair took 129 s
   worst slack min 0.24
   worst slack max -9.78

The placement stage ends at +5.26 ps of setup with ideal clocks, 47.8%
utilization, and the grant loop at +111.41 ps
(``u_sched/in_flight[17]`` to ``u_sched/in_flight[21]``), above the 100 ps
kept for ECO 1. The tree stage split 100 gates with 154 clones; design
repair then found 25 slew misses on their enable nets and mended them with
59 buffers and 7 resized cells. Hold repair in the tree stage placed 4,757
buffers, and the stage ends at -6.19 ps setup and -9.90 ps hold, with clk
at 88.0 ps late and 53.6 ps early skew and a worst clock pin slew of 162.0
ps.

A first global-route stage also repaired slew and capacitance on the global
routes, with margins of 20%, ahead of the setup rounds, since the sign-off
run of ``dts_r7`` had found 28,617 slew misses. It did not serve: it took
about 80 minutes, found 3,598 slew misses and inserted 5,319 buffers in
2,936 nets, yet left ``u_ctx/_26142_/B`` at 1,227.6 ps, and the rerouted
nets took setup from -444.8 ps to -644.8 ps. The first setup round reached
-40.9 ps, and its incremental global route then stopped with congestion
(``GRT-0116``). That step was taken out of ``flow/groute.tcl``, and the
stage was run again from the same tree database.

The second global-route stage (setup rounds and hold repair only) routed
without overflow at 38.97% usage and 3,192,217 um before repair, and
ended close to timing::

   After repair round 1:
   worst slack max -286.31
   After repair round 2:
   worst slack max 0.26
   worst slack min -55.54
   [INFO RSZ-0046] Found 720 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 341 hold buffers.
   worst slack max -1.78
   worst slack min -3.26

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dts_r7`` (density 0.60)
     - ``dts_r8`` (density 0.45, routability-driven)
   * - hold buffers of the tree stage
     - 10,623
     - 4,757
   * - setup / hold on the global routes, at the end of the stage
     - -23.14 / -26.40 ps (hold not repaired)
     - -1.78 / -3.26 ps
   * - tiles of 10 um above 60% / 70% / 80% cell area on the global
       routes (``scripts/cell_density.py``)
     - 121 / 24 / 9, the densest 93.0%
     - 17 / 5 / 1, the densest 90.2%
   * - worst slew (flow's estimate)
     - ``u_ctx/gen_queue[2].gen_entry[1].u_gate/u_cell/ENA`` 1,025.6 ps
     - ``gen_lane[3].u_lane/current_pattern[85]/SI`` 942.3 ps

The congestion map is ``runs/congestion_r8.png``. The densest tiles are
still the scheduler's, with the clock buffers of its 256 message gates
(``clkbuf_*_u_sched*``) taking 10 to 17% of their area; the next placement
may pad those. The worst slew is now on a scan input, a chain net that
spans a long distance; slew and capacitance on the routed wires are to be
repaired on the routed database rather than on the global routes.

The detailed route of this database (``flow/route.tcl``, iteration 0 only,
twelve threads) was started at the end of the stage and had not finished
when this record was written. Its progress lines, against those of
``dts_r7``, show that the spread placement lowers the violations of
iteration 0 far less than the density map promised::

   Completing 20% with 61168 violations.
   elapsed time = 00:05:27, memory = 35299.78 (MB).
   Completing 50% with 112509 violations.
   elapsed time = 00:19:28, memory = 39111.36 (MB).
   Completing 80% with 178821 violations.
   elapsed time = 00:46:19, memory = 46664.50 (MB).

Run ``dts_r7`` ended iteration 0 with 273,487 violations after 1 hour 41
minutes. So local cell density is only part of the cause. Still to be
examined are the global-route reserve (20% on M2 to M4 and none on M5 to
M7, against the platform's 25% on every layer), which lets the global
routes fill M4 and M5 to a level that the detailed router cannot realize
(``M4.S.1`` and ``M5.S.1`` lead the drc check of ``dts_r7``), and the pin
access of the densest scheduler cells.

Iteration-0 violations of ``dts_r7`` by place
---------------------------------------------

Before the next long run, the violation report of iteration 0 of
``dts_r7`` (``5_route_drc.rpt``, at most 10,000 markers of each type, 73,632
in all of the 273,487) was sorted by ``scripts/drc_classes.py`` into the
first class that holds for each marker, against the share of the core area
that each class covers. The router's own table at the end of iteration 0
gives the full counts by type: end-of-line keep-out 89,408 (31,389 on M2),
shorts 61,906, metal spacing 54,833 (20,270 on M3), cut spacing 18,071
(10,345 on V4), end of line 18,574, rectangle-only 16,688 and recheck
13,876::

   Supply-grid vias between M2 and M5: V2 40950, V3 40950, V4 51462
   Tiles of 10 um above 60% cell area: 125; macros with signal pins: 16
   Nets with a non-default rule: 2413
   class       first   share      any   share    area  leading rules of the class (first match)
   pdn         21951   29.8%    21951   29.8%   24.8%  Metal Spacing M3 2183, Lef58CutSpacingTable V4 1435, ...
   dense       33513   45.5%    48119   65.4%   10.8%  Lef58CutSpacingTable V4 2602, Metal Spacing M3 1795, ...
   macro        5219    7.1%     7234    9.8%   11.2%  Lef58CutSpacingTable V4 600, Rect Only M5 494, ...
   ndr          1617    2.2%     6783    9.2%    0.0%  Rect Only M4 424, Rect Only M2 379, ...
   other       11332   15.4%    11332   15.4%   53.1%  Recheck M2 1598, Lef58EolKeepOut M2 1180, ...

The markers were also split by the nets that they name:

.. list-table::
   :header-rows: 1

   * - Type (reported markers)
     - Clock net with the trunk rule
     - Other clock net
     - Signal net
   * - Rect Only (10,000)
     - 3,886
     - 5,971
     - 143
   * - Metal Spacing (10,000)
     - 1,759
     - 4,246
     - 3,995
   * - Short (10,000)
     - 572
     - 2,080
     - 7,348

What the data shows:

* Dense tiles hold 45.5% of the markers on 10.8% of the area, four times
  their share, and the worst tiles are the scheduler's at 83 to 93% cell
  area. Density is the leading cause.
* The via stacks of the grid hold 29.8% of the markers on 24.8% of the
  area, only 1.2 times their share, though the cut spacing markers on V3
  and V4 lead that class. They are a lesser cause, and 92,412 stack cuts
  at a strap pitch of 5.4 um take tracks that the rails do not need.
* Clock nets, a few percent of all nets, carry 98.6% of the
  rectangle-only markers and 60% of the metal spacing markers. Every
  clock net was held to M4 and above, so each of the 24,000 clock pins got
  a via stack from M1 to M4, and the trunk's double width added jogs.
* Macro pin edges hold fewer markers than their share of the area.

``runs/drc_zoom_r7.png`` (``scripts/marker_zoom.tcl``) shows 4 x 3 um of
the densest scheduler tile at (72, 162) um, with M2 to M5, their vias and
the markers: they gather at the ends of short M2 and M3 segments between
the cell pins and along the M5 strap pair.

Run ``dts_r9`` takes every fix that this data supports into one run
(commits a30c585 and 7be9f8e):

* two sites of padding on each side of every cell, in global placement and
  every legalization, for a ceiling of about 75% cell area a tile, which
  the clock tree and global-route stages now measure;
* M5 straps at 10.8 um in place of 5.4 um, which halves the stacks, with
  the drop derived in ``doc/flow.rst`` (Power grid);
* clocks on M2 to M7 like the signals, and a trunk rule of double spacing
  on M4 to M7 only, at the default width;
* global-route reserves of 35% on M2, 30% on M3, 25% on M4 and 15% on M5
  to M7, for the pin access and router losses that the global router does
  not see (``doc/flow.rst``, Global route);
* the detailed router runs to its own limit of iterations on ten threads.

Run dts_r9: padded placement, M5 at 10.8 um, global-route trials
----------------------------------------------------------------

Run ``dts_r9`` (synthesis of ``dts_r7``) was placed with two sites of
padding a side in global placement and every legalization, and an M5 pitch
of 10.8 um. Placement ends at -0.11 ps with ideal clocks, 48.8%
utilization, HPWL 1,328,778 um against 1,175,990 um for ``dts_r8``, and the
grant loop at +139.85 ps. After the tree no 10 um tile stands above 63.4%
cell area::

   build/dts/4_cts.odb: 719 tiles of 10 um, above 60%: 2, above 70%: 0, above 80%: 0
   build/dts/4_cts.odb: densest tile 63.4%, tiles above the ceiling of 75%: 0

The tree stage split 73 gates with 138 clones and placed 9,942 hold buffers
(4,757 in ``dts_r8``), and ends at -3.86 ps setup and -17.08 ps hold, with
clk skew at 92.9 ps late and 62.7 ps early.

The halved M5 straps show in the global router's capacity (track-gcells
before its reserve): M3 3,105,828 to 3,162,756, M4 2,388,211 to 2,408,625
and M5 2,649,206 to 2,733,566.

Three global routes were run from the same tree database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Reserve M2 / M3 / M4 / M5 to M7
     - Clock layers
     - Result
   * - ``dts_r9`` as committed in 7be9f8e
     - 35 / 30 / 25 / 15%
     - M2 to M7
     - still removing overflow after 17 extra iterations and 90 minutes;
       stopped
   * - ``dts_r9`` trial b
     - 25 / 25 / 25 / 15%
     - M2 to M7
     - still removing overflow after 14 extra iterations and 65 minutes;
       stopped
   * - ``dts_r9`` trial c
     - 20 / 20 / 20 / 0%
     - M2 to M7
     - no overflow after 22 minutes, 3,759,941 um; setup -492.69 ps and
       hold -252.77 ps before repair, and the first repair round held at
       -263.96 ps on ``u_sched/in_flight[190]``; stopped

Trial c shows why the clocks cannot leave M4 to M7: on M2 and M3 the clk
tree's latest arrival rose to 883.6 ps (604 ps at the tree stage, 562.9 ps
on the global routes of ``dts_r8``)::

   Clock clk
    883.63 source latency gen_lane[2].u_lane/next_descriptor[206]$_DFF_P_/CLK ^
   -530.06 target latency u_sched/in_flight[27]$_SDFF_PP0_/CLK ^
    388.57 setup skew

The reserves returned to 20% on M2 to M4 and none above, and a fourth
global route (trial d) put the clocks back on M4 to M7. It routed without
overflow in 29 minutes (3,766,712 um, M3 at 67.5% and M5 at 56.6% of their
capacity), yet the latest clk arrival stayed high, and setup began at
-656.62 ps::

   Clock clk
    838.29 source latency u_cpl/even_bank[206]$_DFFE_PP_/CLK ^
   -499.74 target latency u_ctx/gen_queue[2].gen_entry[0].data_q[4]$_DFF_P_/CLK ^
    373.54 setup skew

So the clock layers are not the cause of the late arrivals, and trial c
decided nothing about them. In ``dts_r8`` the tree's latest arrival was
568.9 ps at the tree stage and 562.9 ps on the global routes; in ``dts_r9``
it is 603.7 ps at the tree stage and 838.3 ps on the global routes. The
change between the two that acts only on routed clock wires is the trunk
rule, whose double width was dropped in a30c585: at the default width the
trunk's long M4 to M7 nets have twice the resistance. Trial e takes the
same tree database with the trunk rule at double width and spacing on M4
to M7 (default on M1 to M3, where the pins' stacks land) to test that.

Trial e routed without overflow in 31 minutes (3,725,502 um) and confirms
the cause. With the trunk at double width on M4 to M7 the latest clk
arrival is back near the tree stage's figure, and setup and hold start
better than in trial d::

   worst slack max -599.46
   worst slack min -129.56
   Clock clk
    591.07 source latency gen_lane[2].u_lane/u_coalescer/open_valid$_SDFFE_PN0P_/CLK ^
   -308.59 target latency gen_lane[2].u_lane/u_current_gate/u_cell/CLK ^
    317.48 setup skew

.. list-table::
   :header-rows: 1

   * - Figure on the global routes, before repair
     - ``dts_r8``
     - ``dts_r9`` trial d (trunk at default width)
     - ``dts_r9`` trial e (trunk at double width on M4 to M7)
   * - wire length
     - 3,192,217 um
     - 3,766,712 um
     - 3,725,502 um
   * - latest clk arrival at SS
     - 562.9 ps
     - 838.3 ps
     - 591.1 ps
   * - setup / hold
     - -444.8 / n.a. ps
     - -656.62 / -219.65 ps
     - -599.46 / -129.56 ps

Trial d's first repair round reached -458.53 ps after its incremental
route and the trial was stopped. ``flow/cts.tcl`` now gives the trunk
double width and spacing on M4 to M7 and the default rule on M1 to M3,
which is the rule that trial e carries. The padded placement costs 17% of
wire length (HPWL +13%) against ``dts_r8`` and starts setup repair 155 ps
further back, which is what the repair rounds of trial e have to recover.

Run dts_r10: fanout limit at placement, and a late gate
-------------------------------------------------------

The placement stage of ``dts_r10`` (commit 67a310a) set a fanout limit of
24 and 20% slew and capacitance margins for design repair, to build
buffer trees at placement for the long, heavily loaded nets that broke
the slew limit on the routed wires of ``dts_r7``. Design repair then
inserted 16,488 buffers in 7,605 nets::

   [INFO RSZ-0034] Found 7861 slew violations.
   [INFO RSZ-0035] Found 1825 fanout violations.
   [INFO RSZ-0038] Inserted 16488 buffers in 7605 nets.

The buffers formed chains rather than trees on the wide select nets. The
path from ``u_sched/grant_message[1]`` to
``u_ctx/u_table_lower/u_macro/addr_in[3]`` passed eleven buffers in a row
(``place*``, ``load_slew*``, ``fanout*``, ``wire*``) and reached the NAND of
the select after 715 ps. Setup repair brought the stage to -18.17 ps, and
utilization rose from 48.8% to 49.9%.

The clock tree on this placement started repair at -422.46 ps setup and
-559.46 ps hold. The worst hold endpoints were completion port registers
(``u_cpl/cpl_data_q[*]``), clocked 270 ps after the rest of clk at the
fast corner::

   254.17 ^ clkbal_978/Y (BUFx4f_ASAP7_75t_L)
   463.26 ^ u_cpl/u_pin_clock_gate/u_cell/GCLK (ICGx1_ASAP7_75t_R)
            fanout 15, 76.22 fF, slew 489.27 ps

The passes that move a late port-register leaf up one level of the tree
had moved 14 leaf buffers, one level at a time, onto the gate's own
output, so each pass made the gate slower and found more late leaves
(67, then 61, then 231 late port registers). At the slow corner the gate's
loads saw 1,053 ps of slew. The gate sizing added in commit 39ec579 found
no gate to size, because it ran before these passes. Hold repair stalled
at -431.11 ps after 7,072 buffers and the run was stopped.

Both changes were taken back or fixed before the next run:

- ``flow/place.tcl`` has no fanout limit and no margins again (cc7f723).
  Slew on routed wires is left to repair on the extracted database.
- A leaf now moves only onto a net that a buffer drives, never onto a
  gate's output, and the gate sizing runs after the passes (2ba84f0).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dts_r9`` placement (commit 7be9f8e)
     - ``dts_r10`` placement (commit 67a310a)
   * - buffers from the first design repair of the stage
     - 8,520 in 4,444 nets (4,446 slew misses)
     - 16,488 in 7,605 nets (7,861 slew and 1,825 fanout misses)
   * - setup after placement
     - -0.11 ps
     - -18.17 ps
   * - utilization
     - 48.8%
     - 49.9%
   * - grant loop slack
     - +139.85 ps
     - +155.71 ps

Run dts_r10b: the committed flow again, clock-pin slew, detailed route
----------------------------------------------------------------------

With the fanout limit taken out, placement gave the database of
``dts_r9`` again (-0.11 ps, 48.8%), and the tree stage of commit 2ba84f0
reproduced the tree of ``dts_r9`` (-3.86 ps setup, -17.08 ps hold, 9,942
hold buffers, clk skew 92.9 ps late and 62.7 ps early). The port-register
passes found 22 late registers on one leaf and then none. The first global
route gave the figures of trial e exactly (3,725,502 um, -599.46 ps setup,
-129.56 ps hold before repair), so the flow repeats at a fixed thread count.

No clock gate's loads were over 80 ps at SS, so the gate sizing changed
nothing: the tree builder puts buffers below every gate. The slow clock pins
lie behind leaf buffers whose registers spread along a port edge. At SS,
with placement estimates, 40 register clock pins are over 100 ps (about 60
ps at TT), the worst::

   206.3 u_cpl/cpl_data_q[195]$_DFF_P_/CLK
         leaf clkbuf_3_5__f_u_cpl/pin_clock_side6 (BUFx12f_ASAP7_75t_L), 23 loads

``flow/clock_leaves.tcl`` gives such a leaf a twin buffer on the same input
net for the half of its registers that lies furthest along their spread.
Tried on the tree database of this run, with placement estimates, it split
5 leaves and took the pins over 80 ps at SS from 79 to 21 and the worst
from 208.8 to 141.7 ps, while hold before repair went from -14.75 to -43.63
ps. The split is part of ``make closing``, which has not yet run on a routed
database. The same trial session read -620.47 ps of setup with and without
the split after a fresh ``detailed_placement``, against -3.86 ps at the end
of the tree stage; that difference was not traced.

The global-route stage of ``dts_r10b`` stopped in its first repair round.
Setup repair on the global routes reached only -294.35 ps (from -599.46 ps,
worst ``u_ctx/bypass_row[175]``), and the incremental global route that
closes the round then failed::

   final | 0 | 567 | 6 | 0 | 20 | +0.0% | -294.352 | -21210.0 | -95084.1 | 1437 | u_ctx/bypass_row\[175\]$_DFF_P_/D
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (323, 176) usage=65535 limit=3300

A usage of 65,535 is a count that went below zero. This is the first
incremental route since the trunk nets got their double-width rule (trial
e of ``dts_r9`` was stopped in this step), and the legalization after repair
moves registers and buffers on those nets. Taking the rule off the trunk
nets around the incremental routes, or holding the cells of the clock nets
in place while repair legalizes, are the next things to try; neither was
run. The stage wrote no ``5_1_grt.odb``.

Detailed route of the unrepaired global routes (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To learn how the router meets the padded placement and the M5 straps at
10.8 um before the repair rounds were settled, ``flow/route.tcl`` was run
on the global-route database saved ahead of repair (``5_1_grt_routed.odb``)
on eight threads, since the repair stage held the other cores. Iteration 0
took 57 minutes at a peak of 27.0 GB and ended with 169,446 violations,
against 273,487 in 1 hour 41 minutes and 47.8 GB for ``dts_r7``::

   Viol/Layer      M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7   (M1 holds 340 metal spacing and 5 recheck)
   CutSpcTbl        0      0      0   3424      0  10311      0    734      0    557      0
   EOL           4441      0   2955      0   2320      0   1109      0    220      0    140
   Metal Spacing 2081      0   5450      0   9979      0  12192      0    662      0    296
   Recheck       4110      0   3029      0   2851      0   1560      0    399      0     51
   Rect Only        0      0      0      0   7109      0   3895      0    101      0     10
   Short         8042    760   6935    211   4772    761   9690    167   2027    140   1235
   eolKeepOut   21660      0   9371      0  13974      0   7530      0   1334      0    479

.. list-table::
   :header-rows: 1

   * - Iteration 0
     - ``dts_r7``
     - ``dts_r10b`` trial
   * - violations
     - 273,487
     - 169,446
   * - end-of-line keep-out / shorts / metal spacing
     - 89,408 / 61,906 / 54,833
     - 54,348 / 34,740 / 31,000
   * - cut spacing / rectangle-only
     - 18,071 / 16,688
     - 15,026 / 11,115
   * - time, threads, peak memory
     - 1 h 41 min, 12, 47.8 GB
     - 57 min, 8, 27.0 GB

The M2 and M3 counts fell most, as the padding and the sparser M5 straps
intended. M4 and M5 now lead in metal spacing (9,979 and 12,192), and the
rectangle-only markers lie on M4 and M5, the layers of the clock trunk's
double-width rule, so the trunk rule is the first suspect for them. The
router's report is written only every fifth iteration, so these markers
have not yet been sorted by place with ``scripts/drc_classes.py``.

Two trials of the first repair round were run from the saved
``5_1_grt_routed.odb``, whose guides the incremental router reads back
(setup before repair -599.46 ps, as in the stage)::

   trial                          setup reached        incremental route
   trunk rule kept, clock cells   -304.81 ps when      GRT-0228 at (336, 175),
   held in place while legalizing  repair stopped       usage 65535, inside repair
   trunk rule taken off           -132.00 ps, 9        GRT-0183 heap underflow
   (-577.72 ps before repair)     endpoints left       on gen_lane[3]...held[37]

Holding the clock cells still fails in the same way, here within repair itself, and with the rule
off the router fails on a signal net instead, so the incremental global
route fails on these routes whatever the trunk rule. Repair without the
rule got much further (-132.00 ps against -294.35 ps). The next stage to
try is a fresh global route after each repair round in place of the
incremental one.

The detailed-route trial's iteration 1 was at 138,071 violations after
30% when the session ended; no later figure exists.
