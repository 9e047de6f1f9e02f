Physical flow
=============

The block is synthesized by OpenROAD-flow-scripts and then taken through
floorplan, power grid and placement by the project's own OpenROAD scripts.
Each stage reads the database of the stage before it from ``build/dts/`` and
writes its own, so you can rerun any stage alone.

Running the flow
----------------

Run every command from the top of the checkout.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Script
   * - ``make synth``
     - ``build/dts/1_synth.v``
     - ``flow/config.mk``
   * - ``make floorplan``
     - ``build/dts/2_floorplan.odb``, ``build/dts/2_power.odb``
     - ``flow/floorplan.tcl``, ``scripts/scan_swap.tcl``, ``flow/power.tcl``
   * - ``make build/dts/3_global_place.odb``
     - global placement
     - ``flow/global_place.tcl``
   * - ``make build/dts/3_scan.odb``
     - the scan chains, stitched by placement
     - ``flow/scan.tcl``, ``scripts/scan_stitch.tcl``
   * - ``make place``
     - ``build/dts/3_place.odb``
     - ``flow/place.tcl``
   * - ``make ci-flow``
     - synthesis through the scan chains, then the checks below
     - ``flow/check_design.tcl``, ``scripts/check_floorplan.py``

OpenROAD runs on six threads by default. Set ``NUM_CORES`` on the make
command line to change that. Logs are written to ``build/dts/logs/``.

Synthesis
---------

Synthesis keeps the module hierarchy, so every cell name starts with its
unit's instance name (``u_sched/``, ``u_ctx/``). The adder map is left empty
and Yosys's own coarse ABC pass is skipped, because the stock full-adder
mapping was too slow for the 48-bit adds and the grant search at 1.25 ns.
The flops and the clock tree take LVT cells, and ABC chooses among LVT, RVT
and SLVT for the logic. ``DFFHQx4`` has no scan twin and is barred on make's
command line, so every flop is mapped to ``DFFHQN``.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``constraints/dts_func.sdc``
     - functional mode, and the flow's own timing
   * - ``constraints/dts_shift.sdc``
     - scan shift at 100 MHz on both clocks
   * - ``constraints/dts_common.sdc``
     - drivers, loads, derates and the exceptions of both modes

Times are in ps and loads in fF. Port budgets count from the mean clock
arrival at the registers, so the port delays follow the clock tree once it
is built. The flow reads the functional file with ``dts_scan_free`` set,
which leaves ``scan_en`` and ``scan_mode`` free, so that the shift paths also
get hold repair. Both change only between shift and capture, so the flow
gives paths from them eight core cycles (the 10 ns shift period) by a
multicycle path. Sign-off holds them by case analysis in each mode, and the
multicycle path is not read there.

The only exceptions are the crossings between ``clk`` and ``ring_clk`` and
the two reset pins. Each is bounded by ``set_max_delay -ignore_clock_latency``
to one core period and has no hold check, because every crossing is a
handshake with its data held stable and both resets meet a two-flop
synchronizer.

Floorplan
---------

The core is sized from the synthesized cell area and the macros at 46%
utilization (cells, taps and macros over the core), at an aspect of 1.6 with
the wide side north. The stage prints the figures. Where the macro column on
the west side needs more height than that, the core is raised and the stage
says so.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
   * - datatype table (2 x ``fakeram_256x128``)
     - north edge under the command pins, 30 um east of the bank column
   * - context banks (4 x ``fakeram7_64x256``)
     - one column at the west edge, bank 3 flush with the north edge, all
       in ``MY`` with pins east
   * - read records (2 x ``fakeram_256x64``)
     - north edge, under the read pins
   * - completion staging (8 x ``fakeram_256x128``)
     - four pairs along the north edge at the east, slice k under
       ``cpl_data[128k+127:128k]``

Macro pins are all on one vertical edge, so each pair is mirrored (``MY`` on
the west, ``R0`` on the east) with the pins facing a 10 um channel; the
context banks all face east (doc/plan.rst, Floorplan). Macros
are found by master and hierarchy name, placed flush with the core edges
that they touch, and fixed. Rows are cut 2 um around every macro, and soft
placement blockages cover the open end of every channel. Hard blockages
cover the gaps of 1.056 to 1.104 um between the banks of the column.

Runs dts_r9 to dts_r12 had the banks in two columns with a central channel,
fenced for the west banks' queues in dts_r12 (doc/plan.rst, Floorplan, and
runs/route.rst). The single column needs no fence: the placer puts every
bank's queue and select logic east of it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``cmd_*``
     - north, over the datatype pair
   * - ``rd_*``
     - north, over the record pair
   * - ``cpl_*``
     - north, over the staging pairs, in bit order west to east
   * - ``pay_*``
     - south, under the staging pairs, in bit order west to east
   * - ``crd_valid``
     - south, east end
   * - ``clk``, ``rst_n``
     - south, west of the payload pins
   * - ``rx_in[543:0]``, ``rx_out[543:0]``
     - west and east, bit 0 southmost, each bit at the same height on both edges
   * - ``ring_*``
     - west, south part
   * - ``scan_*``
     - east, south part

North and south pins are on M5, west and east pins on M4. Signals are routed
on M2 to M7, and M8 and M9 carry power only.

Power grid
----------

The grid has M1 and M2 rails, M5 straps every 10.8 um and M6 straps every
5.4 um across the core and over the macros, M7 straps every 21.6 um and an
M8 and M9 mesh at 10.8 um, since those two layers carry no signal. The M9
straps are the block's supply pins. The macros' M4 rails join the M5
straps through a macro grid. The M6 to M7 and M8 to M9 vias use a cut pitch
of 0.078 um and 0.114 um, because pdngen's default arrays break the via
spacing rules there. The stage ends with ``check_power_grid`` on both nets.

The M5 pitch is set by the drop along the rails, because every M5 strap
takes a via stack from M2 at each rail of its net, and those stacks block M3
and M4. At 5.4 um the grid had 51,462 V4 and 40,950 V3 cuts in those stacks.
The figures below use the platform's layer resistances (M1 70.4, M2 46.2,
M5 19.3 and M6 11.9 ohm/um at minimum width) and 0.7 V:

* The logic draws about 53 mW of the 99.5 mW workload (the sixteen macros
  take 46 mW at their locked powers) over the 63,700 um2 of the core that
  the macros leave, or 1.2 uA/um2. The densest scheduler tiles are taken
  at three times that, 3.6 uA/um2.
* A rail pair (M1 and M2 in parallel, 27.9 ohm/um) serves 0.54 um of
  height, so it carries 1.9 uA per um. Between straps of its net P apart it
  drops j r P^2/8, which is 0.8 mV (0.11%) at P = 10.8 um.
* An M5 strap (0.12 um, 3.9 ohm/um) collects the current of a band 10.8 um
  wide and carries it to the M6 straps of its net, 5.4 um apart: 0.6 mV
  (0.08%).
* An M6 strap (0.288 um, 1.3 ohm/um) carries a band 5.4 um wide to the M7
  straps, 21.6 um apart: 1.5 mV (0.21%).

These shares add up to about 0.4% in the densest tiles and a third of that
elsewhere, which leaves the rest of the 2.5% of each rail to M7 to M9 and
the bumps. M6 keeps the kit's 5.4 um, since it is a horizontal layer with
a third of its tracks in use on the global routes, and its vias land on M5
only.

Sign-off feeds the grid at the points of the ``[power]`` table in
``signoff/dts_common.toml``, which stand for the assumed bump array (DTS
integration notes, section Supplies and bumps). ``scripts/bump_sources.py``
writes that table from ``2_power.odb`` and stops when a bump misses the
straps of its rail or a pad leaves the die. ``tests/test_bump_sources.sh``,
run by ``make ci-flow``, fails when the committed points differ from the
script's output, and shows the script stopping on a copy of the grid with the
``VSS`` straps moved 5.4 um east and on one with a die 30 um shorter.

Until sign-off's ir check runs on the final layout, ``scripts/ir_estimate.tcl``
estimates the drop of both rails on a placed database with OpenROAD's
``analyze_power_grid``, with the feed points of a ``[power]`` table as
voltage sources::

   IR_DATABASE=build/dts/3_place.odb IR_OUT=build/dts/ir NUM_CORES=4 \
     openroad -no_init -no_splash -exit -threads 4 scripts/ir_estimate.tcl

Cells take their TT power on placement parasitics, and every macro takes
its specified power (3 mW, or 2 mW for a 256x64 macro). The receive bus,
from ``rx_in`` through the column flops to ``rx_out``, toggles in half the
cycles, as the bench drives it. Every other pin toggles at one rate, which
the script bisects until the logic draws the 52.9 mW that the workload gave
it in the full sign-off run (``IR_LOGIC_MW`` sets another figure), because
OpenSTA's propagated activity lets the XOR trees of the SEC-DED decoders
toggle several times a cycle. ``IR_SOURCES`` names another table, for
example an earlier ``signoff/dts_common.toml``. The script prints the worst
drop of each rail and the pin where it occurs, and stops on a table without
M9 points for either rail.

Scan
----

After the floorplan, ``scripts/scan_swap.tcl`` rebuilds every ``DFFHQN`` as
the ``SDFH`` of the same drive and flavour. ``SDFH`` has only ``QN``, so the
chains invert. After global placement, ``scripts/scan_stitch.tcl`` sorts the
flops by clock, orders them along a serpentine of 10 um bands and cuts them
into 15 chains on ``clk``. Chain 15
holds the ``ring_clk`` flops. A flop whose data comes from the other clock or
a reset pin is a synchronizer's first stage and never ends a chain. Each
chain starts and ends with a buffer at its scan port, and the stage prints
the chain lengths.

The scan enable joins the flops only at this point, because the repairs
inside timing-driven global placement stalled on a net that reaches every
flop. Each run of 32 flops along a chain gets a ``BUFx4f`` for its ``SE``
pins, and one ``BUFx12f`` for each chain drives those from the port buffer
of ``scan_en``.

Placement
---------

Global placement is timing and routability driven at a target density of
0.45, with one timing iteration at 64% overflow in place of the default
two, to shorten CI.

Local density
~~~~~~~~~~~~~

Global placement and every legalization keep two sites free on each side
of every cell (``-pad_left`` and ``-pad_right``, and
``set_placement_padding`` in ``flow/load.tcl``). The tree's clock and hold
buffers and the repairs are legalized after global placement, and without
padding they filled the scheduler's 10 um tiles to 83 to 93% of their area,
where the detailed router left up to 2,131 violations a tile. With the
padding a cell of average width (10.7 sites in run ``dts_r8``) takes 14.7
sites, so no tile can fill beyond about 75% of its area. That figure is the
ceiling of the flow: ``scripts/cell_density.py`` reports the densest tile
and the tiles above 75% after the clock tree and after global routing
(``logs/4_cts_density.log``, ``logs/5_1_density.log``). At 0.60 the tree's clock and hold buffers raised the
scheduler's cells north of the context banks to 93% of the area in places,
and the detailed router's violations followed that density
(``runs/route.rst``). The placement stage
repairs slew,
capacitance and fanout, legalizes, repairs setup with both corners loaded
and legalizes again. It reports setup at the slow corner, the grant loop and
the share of each threshold voltage.

Clock tree
----------

``flow/cts.tcl`` builds the trees on the placed database:

* Clock gates whose registers stand on both sides of a macro column are
  cloned, one gate for each side (``flow/gate_split.tcl``). The enable
  nets that now reach the clones are repaired for slew, and the clones are
  legalized.
* The sixteen macro clock pins are taken off ``clk`` before the tree, so
  that the tree builder does not give them a tree of their own.
* ``clock_tree_synthesis`` builds ``clk`` and ``ring_clk`` from
  ``BUFx12f`` buffers with sink clusters of 20 and 40 um, with clock wires
  estimated on M5, and ``flow/clock_balance.tcl`` evens out the leaves.
* Each macro pair is hung on a leaf buffer of its own, on a tap of the
  tree about 45 ps ahead of its channel registers, with delay buffers to
  reach the target (design review R12).
* The registers behind the data ports are moved towards the mean arrival of
  ``clk``: early ones get a delay buffer on their leaf net, late leaves move
  up a level. A leaf never moves onto the output of a clock gate, because
  in run ``dts_r10`` the passes piled 14 leaf buffers onto one ``ICGx1``
  and clocked the completion port registers 270 ps late.
* Every clock gate whose loads see more than 80 ps of slew at SS steps up
  from ``ICGx1`` to at most ``ICGx5``, and one that is still over gets a
  ``BUFx12f`` below it. The kit's gate slews at SS are about 1.6 times
  those at TT, so 80 ps holds the 60 ps limit at TT with room for routing.
* The functional constraints are read again with ``::clock_tree_built`` set,
  so that the port budgets follow the mean arrival, and setup and then hold
  are repaired with both corners loaded. Hold repair alone may use the
  ``HB1xp67`` to ``HB4xp67`` delay cells, which the platform bars otherwise.

Global route
------------

``flow/groute.tcl`` routes signals on M2 to M7 and clocks on M4 to M7. Each
clock pin then takes a via stack from M1 to M4, and in run ``dts_r7`` clock
nets carried 98% of the detailed router's rectangle-only markers and 60% of
its metal spacing markers (``runs/route.rst``). Clocks on M2 to M7 were
tried on the global routes of run ``dts_r9``, but the latest ``clk``
arrival rose as far with the clocks on M4 to M7, so that trial decided
nothing and the clocks stay on M4 and above. The trunk of each tree, every
clock net that drives only buffers, gets double spacing on M4 to M7.

The global router already takes the straps, the via stacks and the macro
obstructions out of each layer's capacity, and keeps back 20% of M2 to M4
for pin access and none of M5 to M7, the only layers free over the macros.
Reserves sized for the pin access and the router's end-of-line losses (35%
on M2, 30% on M3, 25% on M4 and 15% above) were tried on the padded
placement of run ``dts_r9``, and were still removing overflow after 17
extra iterations and 90 minutes, against 23 minutes for these.

The stage stops if any overflow is left. It saves the routed database as
``5_1_grt_routed.odb`` ahead of repair, reports timing and clock skew on the global
routes, repairs setup in two rounds and then hold with a margin of 5 ps,
each step closed by an incremental global route of the changed nets,
checks antennas and saves ``5_1_grt.odb``.
``make groute`` also draws the congestion map with
``scripts/congestion_image.py``.

Detailed route
--------------

``flow/route.tcl`` routes the global-route database in detail on ten
threads, up to the router's own limit of iterations, and saves
``5_route.odb``. Twelve threads peaked at 47.8 GB in the first iteration of
run ``dts_r7``. ``scripts/drc_markers.py`` maps the router's violation
report against cell and pin density, and ``scripts/drc_classes.py`` sorts
the violations by where they lie (near the grid's via stacks, in dense
tiles, near macro pins, on clock nets with a non-default rule).
``scripts/marker_zoom.tcl`` draws the markers of a small area at high zoom.

Closing repairs
---------------

``make closing`` (``flow/closing.tcl``) starts from ``5_route.odb`` and
repairs what the routed wires show. It extracts the wires, splits every
clock leaf whose registers see more than 80 ps of slew at SS
(``flow/clock_leaves.tcl``: a twin buffer on the same input net takes the
half of the registers that lies furthest along their spread), and repairs
slew, setup and then hold. It saves the repaired netlist
(``5_closing_repaired.odb``), then locks every cell whose master, place and
orientation are those of the routed database while the new, resized and
moved ones are legalized. It then takes the wires off every signal net
and routes the whole design again, globally with the layers, reserve and
congestion iterations of the global-route stage and in detail as the route
stage does, and checks antennas (``5_closing_antennas.rpt``). No net keeps a
wire from before the repairs. The stage does not route the changed nets
alone: an incremental global route on the routed database starts with the
detailed wires counted as obstructions, M3 at a third of its resource
(``scripts/grt_capacity_probe.tcl``), and on the repaired netlist of run
``dts_r15`` it had not ended after 89 minutes, where the full global route
of the same netlist took 8 minutes 38 seconds without overflow (run
``dts_r16``, runs/route.rst).

The stage still records what the repairs changed
(``flow/changed_nets.tcl``). A net is changed where it is new, where one of
its cells is new, moved, turned or resized, or where its pins differ from
the routed database's: a buffer that the setup repair removes hands its
loads to its input net, and a pin swap exchanges the nets of two inputs,
without changing a cell of either net. A net that keeps its wires and
guides after such a change ends with a pin that the router does not reach,
and the router stops with ``checkConnectivity break`` (DRT-0206); ``make
changed-nets`` (``tests/test_changed_nets.sh``, in CI) shows both outcomes
on the stock flow's small example block. The functional ECO stage, which
routes only its changed nets, compares this record with its own list of
edited nets and adds any changed net that the list left out.

The router can stop on a pin without an access point (DRT-1231) next to new
or moved cells, on a net that was not touched (``signoff help closing``, ECO
traps); ``flow/route_changed.tcl`` then takes the wires off every net of the
instances that the message names and routes again, at most six times, and
fails the stage on any other stop. Both the closing and the ECO stage route
through it. ``make final`` starts from ``5_closing.odb``.

Final database and GDS
----------------------

``flow/final.tcl`` fills every free site with filler of each threshold
voltage, connects the supplies, counts cells and utilization, writes
``6_final.odb``, the DEF and the netlist without fill and taps, and reports
timing on extracted parasitics and a picture. ``make gds`` streams
``6_final.gds`` from the final DEF with KLayout and the platform's layer map;
the fakeram macros have no layout in the kit and stay empty cells.

Hand-off views
--------------

``make views`` runs ``flow/views.tcl`` in six openroad sessions of four
threads, one after another, each a stage with its own content stamp:

* one session extracts the parasitics with the platform's rules and writes a
  SPEF for each corner (the same extraction, since the kit has one set of
  rules), the abstract LEF, the netlist without fill and taps and the
  physical netlist with every cell and its supply pins,
* one session for each corner (SS, TT, FF) reads only that corner's Liberty
  and SPEF and writes the timing model of the ``func`` mode, from a copy of
  the constraints without ``set_driving_cell``; with several corners loaded
  the fast view would get the slow clock-to-output, and a driving cell would
  be counted into every arc,
* one session for each mode writes its constraints resolved on the routed
  tree at TT.

The GDS is copied from ``6_final.gds``. On the final database of ``dts_r7``
each session held up to 3.5 GB and took two to three minutes, and the check
took under five.
``BUILD`` and ``VIEW_NAME`` select an ECO revision's build folder and the
prefix of its files. ``make check-views`` (run at the end of ``make views``)
runs ``scripts/check_views.py``, which fails on a missing, empty or malformed
view or on a fast Liberty whose clock-to-output is not below the slow one's,
and then loads the LEF and Liberty, links both netlists and reads each SPEF
in fresh sessions. ``tests/test_check_views.sh`` shows it failing on a
missing Liberty, an empty LEF, a SPEF without its header and a fast view
copied from the slow one.

Functional ECOs
---------------

The revisions ``dts_eco1`` and ``dts_eco2`` (doc/interface.rst, Revisions)
are made from the base's final database by a patch, so macros, pins, the
outline and the clock tree stay as they are. Each revision's RTL and bench
changes are patches in ``eco/``, applied to a copy of ``rtl/`` and ``tb/``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make dts_eco1``
     - the patched sources in ``build/dts_eco1/src``
   * - ``make dts_eco1-synth``
     - ``build/dts_eco1/1_synth.v``, by the base's ORFS synthesis with the
       patched sources and a work folder of its own
   * - ``make dts_eco1-final``
     - ``build/dts_eco1/6_final.odb``, its DEF and netlist, and the
       instance count (``logs/6_eco.log``, ``logs/6_eco_count.log``)
   * - ``make dts_eco1-gds``
     - ``build/dts_eco1/6_final.gds``, streamed by the base's ``gds`` target
   * - ``make eco-count-test``
     - the instance count on database pairs at and over the limit

The same targets exist for ``dts_eco2``. ``ECO_START`` names the database
that the ECO starts from, ``build/dts/6_final.odb`` unless you give another,
for example ``make dts_eco1-final ECO_START=build/dts/5_1_grt.odb``.
``signoff/dts_eco1.toml`` and ``signoff/dts_eco2.toml`` judge the results,
with ``-D start=FILE`` when the ECO started from another database.

Finding the patch
~~~~~~~~~~~~~~~~~

``flow/eco_function.tcl`` writes the start database's netlist, and
``scripts/eco_cones.py`` compares it with the revision's synthesized netlist,
which ``flow/eco_netlist.tcl`` flattens as the flow links the base. Gate and
net names differ between the two syntheses, so both netlists are simulated
on 16,384 random patterns in which every register output, input port and
macro output takes the same values in both, found by its name. Yosys appends
the flop's cell type to a register's name, and that suffix is dropped. The
values are biased per register group, so that the 256-input searches of the
scheduler also see patterns in which nothing is eligible. ``scan_en`` and
``scan_mode`` are held at 0, and the scan outputs are not compared, because
the chains exist only in the database.

A register input, clock-gate enable, macro input or output port whose values
differ takes a new cone. The revision's cone is copied down to nets whose
values the start netlist already has, the least loaded copy of a buffer tree
first. A net that differs from a constant in fewer than 48 patterns is reused
only under its own name. A flop that only the revision has is added as the
``SDFH`` of its drive and flavour. The script simulates the patched netlist
again and fails if any compared pin still differs. Random patterns prove
nothing, so the equivalence check of sign-off on the final netlist is what
decides.

A change that reaches many registers through one shared signal is cheaper
when that signal's loads move than when every cone is copied. The list
``eco/dts_eco1.rewire`` names, by revision net, a function whose loads in
the start netlist move to another revision net. In ``dts_eco1`` every
in-flight bit changes, and copying the cones replaced all 256 grant-select
gates (618 new cells on the floorplan netlist). The revision's RTL withholds
the class-1 grant through the search's enable instead, and the list moves
the loads of ``found_1`` to ``class_1_chosen`` and the class-1 search's
loads of ``proceed`` to ``search_1_enable``. A name with a leading ``!``
stands for the inverse of the revision net, so that the loads of the base's
inverter of ``found_1``, which heads the grant-select buffer tree, move to
the NAND gate ``class_1_withheld``, and the inverter is removed. A moved load
takes the gate behind the buffers that synthesis put ahead of the target net,
because synthesis buffered for a netlist without wires. Only the class-1
count is then copied.

Placing and routing the patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Gates behind the nets that the patch touched are removed once they drive
nothing. Each new cell is placed at the mean of the cells that it connects
to. An input that the patch took from a buffered net then moves to another
copy in the same buffer tree, and the cells are placed again. A gate that
took over base loads of that tree (through the rewire list) takes the copy
that fed them in the base and arrives first. The base can hang its most
critical load on a copy far above the rest, and a gate fed from below that
copy would put the buffers between them in front of that load. Any other
input takes the copy that arrives first among those whose driver lies within
the reach of the gate's own loads, else the nearest one. A new gate that
drives four or more pins takes the strongest drive of its function. The fill
within a few microns of the new cells is taken out, and the new cells are
legalized with every other cell ``LOCKED`` and ``PLACED`` again after, so
that no base cell moves. A new flop takes the clock and scan-enable nets of
the nearest flop that shares its clock in the revision's synthesis, which on
a built tree is a leaf net, and it enters that flop's chain just ahead of
it. The stage prints every chain's length.

Hold is checked at every register and clock-gate input on a touched net. A
failing pin gets an ``HB1xp67`` delay cell ahead of it, because
``repair_timing`` would also change paths of the base. Wires of every net
whose pins changed are destroyed, and the global routes are renewed between
``global_route -start_incremental`` and ``-end_incremental``. The detailed
router runs only when the start database is routed in detail, and it then
works on the whole block. Fill, ``global_connect`` and ``check_placement``
follow, and the stage writes ``6_final.odb``, ``6_final.def`` and
``6_final.v``. The grant loop is reported at SS before and after the patch,
both times on placement parasitics. So is the worst setup path through the
pins that the patch rewires, which after the patch also counts the outputs
of the new cells. ``scripts/eco_count.py`` then counts the instances added,
removed, resized or moved against the start database, fill aside, and fails
above 300.

Limits
~~~~~~

* The rewire list is written by hand for each revision.
* A revision that adds a clock gate or a macro stops the stage.
* Setup is reported for the grant loop and not repaired, and hold repair
  inserts one kind of delay cell.

Checks
------

``make ci-flow`` fails when any of these fails:

* ``flow/check_design.tcl``: an object query in the constraints that
  matches nothing, ``check_setup`` (unconstrained endpoints, unclocked
  registers, missing delays, loops), a macro outside the core, not fixed or
  overlapping another, and ``check_power_grid`` on ``VDD`` and ``VSS``.
* ``scripts/check_floorplan.py`` on ``3_scan.odb``: the settings in
  ``flow/settings.tcl``, the utilization at the floorplan, outline, macro orientation, channels,
  the bank column at the west edge and the strip east of it,
  flush edges and keep-outs, pin sides and bit order, pin and routing
  layers, the 16 chains and their clocks, the SLVT share, the banks in
  order from the south with gaps of 1.05 to 1.11 um and bank 3 flush with the
  north edge, and no cell in the bank gaps.
* ``tests/check_floorplan_test.sh``: the check must miss on a settings file
  that routes on M8, on a database with ``rx_out[0]`` moved north, and on
  a database with a scheduler cell moved into a bank gap, and on one with
  bank 1 moved down onto bank 0.
