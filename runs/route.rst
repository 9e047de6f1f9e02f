Routing
=======

``flow/route.tcl`` routes the clock tree database globally with signals on
M2 to M7 and clocks on M4 to M7, reports timing on the global routes,
repairs setup and hold between incremental global routes, checks antennas
and saves ``5_1_grt.odb``. It then routes in detail and saves
``5_route.odb``. The stage stops at global routing if any overflow is left,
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

What was not checked
--------------------

Repair on the global routes, antenna checks, detailed routing, the DRC
count and timing on the detailed routes had not been reached when this
record was written. Neither the context read path at -696 ps nor
the hold figure of -215 ps on the global routes was analysed further.
