DTS integration notes
=====================

The datatype gather scheduler (``dts``) is delivered as one flat hard block in
ASAP7, with 16 SRAM macros inside. The NIC places two copies, one per port.
Nothing in the block depends on which copy it is, and the identification
register reads the same in both. Software tells the copies apart by their
position on the register ring. The function, floorplan and clocking are given
in the Murmanite-DTS specification, and the port behaviour in DTS interface.

The design is not signed off yet. The layout that the views below were first
built from is the final database of run ``dts_r7``, whose detailed route is
incomplete, so its views serve to set up your flow and not for tape-out.

Outline and pins
----------------

The block is a rectangle of 1.58:1 with its wide side north. Its outline was
fixed at RTL freeze (commit ccee8df): a die of 374.60 x 236.52 um around a core
of 369.20 x 231.12 um. Every signal pin is a 0.024 x 0.24 um shape on the
block's edge, on M5 on the north and south sides and on M4 on the west and
east sides. Exact positions are in the LEF view.

=====  ===================  =====================================  =====  ======
Side   Interface            Ports                                  Pins   Budget
=====  ===================  =====================================  =====  ======
North  Command, west part   ``cmd_valid``, ``cmd_ready``,          130    450
                            ``cmd_data[127:0]``
North  Read request,        ``rd_valid``, ``rd_ready``,            66     550
       middle               ``rd_addr[47:0]``, ``rd_len[6:0]``,
                            ``rd_tag[8:0]``
North  Completion, east     ``cpl_valid``, ``cpl_ready``,          523    500
       part                 ``cpl_tag[8:0]``, ``cpl_data[511:0]``
South  Core clock and       ``clk``, ``rst_n``                     2
       reset, middle
South  Payload, east part   ``pay_valid``, ``pay_data[511:0]``,    532    650
                            ``pay_msg[7:0]``, ``pay_sop``,
                            ``pay_eop``, ``pay_last``,
                            ``pay_err``, ``pay_bytes[6:0]``
South  Credit, east end     ``crd_valid``                          1      500
West   Receive bus in       ``rx_in[543:0]``                       544    600
West   Register ring,       ``ring_clk``, ``ring_rst_n``,          70     4,000
       south part           ``ring_in_*`` (34), ``ring_out_*``
                            (34)
East   Receive bus out      ``rx_out[543:0]``                      544    600
East   Scan, south part     ``scan_en``, ``scan_mode``,            34     600
                            ``scan_in[15:0]``, ``scan_out[15:0]``
=====  ===================  =====================================  =====  ======

The sides hold 719 pins north, 535 south, 614 west and 578 east, which is 2,446
signal pins in all. The budget is the time in ps, in ``func``, that your logic
may take outside the block: from the clock edge to an input pin, and from an
output pin to your capturing register, its setup included. Ring budgets count
on ``ring_clk``, all others on ``clk``. The minimum delay is 0 on every port.
Budgets count from the mean clock arrival at the block's port registers, and
each data port is registered next to its pin, with no logic between the pin
and the flop. Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``
and each port to see 4 fF outside.

``rd_ready`` is the one exception. It drives the enables of the ``rd_*``
output and skid registers directly, because a registered ready would tell the
block only a cycle late that a read was taken. Its 550 ps input budget
therefore ends at those enables rather than at a pin register.

Receive-bus stage
-----------------

The MAC-to-DMA receive bus (544 bits on ``clk``) crosses the block from west to
east through one register stage. The 544 flops belong to the receiving side of
the NIC, and the block team places and times them. They stand in one column in
bit order, about 190 um from the west edge and 180 um from the east edge. The
bus keeps its bit order on both sides, with bit 0 southmost, and runs on M6
over the macros.

You have 600 ps before ``rx_in`` and 600 ps after ``rx_out``. Inside, the block
keeps 555 ps from ``rx_in`` to the column and 505 ps from the column to
``rx_out`` at SS, as derived in the Murmanite-DTS specification (section
Timing budgets at SS). The stage has no reset, no enable and no clock gate,
so ``rx_out`` follows ``rx_in`` one ``clk`` cycle later through either reset.

Clocks and resets
-----------------

================  =====  =================================================
Pin               Side   Function
================  =====  =================================================
``clk``           South  Core clock, 1.25 ns (10 ns in ``shift``)
``rst_n``         South  Core reset, active low, asynchronous
``ring_clk``      West   Register ring clock, 10 ns, asynchronous to
                         ``clk``
``ring_rst_n``    West   Ring reset, active low, asynchronous
================  =====  =================================================

Both clocks are timed with 35 ps of setup and 8 ps of hold uncertainty. The
block has its own clock trees, rooted at the ``clk`` and ``ring_clk`` pins, and
the Liberty views include their insertion delay in every arc. Balance your tree
against those arcs and do not add the block's latency again.

Each reset is synchronized inside its domain, and the two resets can be
asserted separately. A core reset alone clears the messages, tags, credits and
counters of the core domain, and the ring registers keep their values and are
sent to the core again. A ring reset alone returns the ring registers to their
defaults and leaves the messages and counters of the core running.

Count cycles from edge 0, the first rising edge of the domain's clock at which
the pin is sampled at its new level. After a reset rises, a port accepts from
cycle 3, or from cycle 4 when the first synchronizer flop samples the reset one
edge late. The handshake ports hold you off by their ready, but the credit and
ring inputs have none, so your logic must wait for the later cycle:

==============  ======================  ==========================  ==============
Pin released    Port                    Accepts from cycle          You may start
==============  ======================  ==========================  ==============
``rst_n``       ``cmd_*``, ``cpl_*``    3 or 4 (ready high)         in any cycle
``rst_n``       ``crd_valid``           3 or 4                      in cycle 4
``ring_rst_n``  ``ring_in_*``           3 or 4 of ``ring_clk``      in cycle 4
==============  ======================  ==========================  ==============

The packet builder and the host interface of the NIC must take the same
``rst_n`` as the block, so that no completion of an earlier read and no stale
credit arrives after a core reset. At power-up, hold ``rst_n`` low until
``ring_rst_n`` has been low for at least three ``ring_clk`` edges. The full
reset tables are in DTS interface, section Resets.

Scan
----

=============  ===  =====  ======================================
Port           Dir  Width  Function
=============  ===  =====  ======================================
``scan_en``    in   1      Shift enable, also the test enable of
                           the clock gates
``scan_mode``  in   1      Test mode, takes the resets from the
                           pins
``scan_in``    in   16     Chain inputs
``scan_out``   out  16     Chain outputs
=============  ===  =====  ======================================

In ``func`` both ``scan_en`` and ``scan_mode`` are 0, ``clk`` runs at 1.25 ns
and ``ring_clk`` at 10 ns. In ``shift`` both are 1 and both clocks run at
10 ns. Capture runs at the functional timing. Chains 0 to 14 are on ``clk``,
with 1,593 or 1,594 flops each on the final database of ``dts_r7``, and chain
15 holds the 222 flops on ``ring_clk`` (Full sign-off run, section Own
checks). The scan flops have inverting outputs, so a chain can invert its data
between ``scan_in`` and ``scan_out``. The order of each chain is given by the
netlist. In ``shift`` the scan ports have 40% of the 10 ns period on each side.

Supplies and bumps
------------------

``VDD`` and ``VSS`` are the M9 straps of the power mesh (1.6 um wide), and
these straps are the supply pins of the block. Signals of the block use M1 to
M7, and M8 and M9 hold only its power mesh. Chip signals are not routed over
the block. The receive bus is the one chip signal path through it.

The block's static IR-drop target is 2.5% per rail, which is 17.5 mV at 0.7 V.
It is measured from bumps that land on the M9 straps. Until your bump map is
known, the block assumes this array, in which both rails are spread alike:

==================  ==========================================================
Item                Assumption
==================  ==========================================================
Grid                32.4 um square, 12 columns by 7 rows, centred on the die
Rails               Alternate along every row and every column, ``VDD`` where
                    row and column numbers add up to an even number
Columns             ``VDD`` at x = 9.9 + 32.4 j um (j = 0 to 11), ``VSS`` on
                    the strap 3.2 um west of its column's ``VDD`` strap, and
                    in column 0 on the strap 7.6 um east of it (x = 17.5 um)
Rows                y = 21.06 + 32.4 i um (i = 0 to 6)
Pad                 16 um across, centred on a strap of its rail, inside the
                    die
Bumps               42 on ``VDD`` and 42 on ``VSS`` (the first array had 45
                    and 40)
==================  ==========================================================

Each pad feeds its strap at three points 6 um apart. The array follows from
the straps and from the bump density that the block was first measured with.
The M9 straps of each rail stand 10.8 um apart, and a ``VSS`` strap lies 3.2
um west of every ``VDD`` strap, so the bumps of one rail can only stand a
whole number of strap pitches apart across the block. The first assumed array
gave each rail one bump per 43.2 x 47 um (2,030 um2), with both rails in the
same rows and every ``VSS`` bump 18.4 um east of a ``VDD`` bump. Its ``VSS``
columns began 25 um in from the west edge of the core and its ``VDD`` columns
7 um in, and sign-off of run ``dts_r11`` found ``VSS`` at 4.05% at that
edge, with ``VDD`` within 2.5%.

In the array above the rails share one grid of three strap pitches. Each rail
has a bump every 64.8 um along a row, and in the next row its bumps stand
halfway between, so its bumps form a square lattice turned 45 degrees, 45.8
um on a side, with one bump per 64.8 x 32.4 um (2,099 um2). That is 3% fewer
bumps per area than before. The point farthest from one rail's bumps is a bump
of the other rail, so inside the array no point is more than 32.4 um from a
bump of either rail, apart from the strap offsets of a few um. The twelve
columns run from the first ``VDD`` strap to the last, and the seven rows are
as many as the die's height holds at this pitch with the pads inside. The
outermost bumps therefore stand 6 to 15 um in from the west and east edges of
the core and 18 um in from the north and south edges.

These pitches are those of a fine-pitch flip-chip bump array. Two neighbouring
bumps stand at least 29.2 um apart (24.8 um beside column 0), which leaves 13
um (9 um) between 16 um pads, so a bump takes about half the pitch, as is
usual. The first array put a ``VSS`` pad 2.4 um from a ``VDD`` pad, which is
closer than a bump array can be built.

With the workload's activity and the specified macro powers, the block draws
99.5 mW, about 142 mA at 0.7 V (Full sign-off run, section Results by check).
The drop from your supply down to these bumps (package, bumps and anything
above M9) is your share of the chip's IR budget and adds to the block's, so
your package side must keep its static drop within your chip budget less 2.5%
on each rail. Every 1% of 0.7 V that you give it allows 49 mohm from your
supply to the 42 bumps of one rail, taken together. A chip budget of 5% per
rail, for example, leaves the package side 17.5 mV, or 123 mohm. If your bump
map differs from the array, the block's figure no longer holds and must be
measured again with your bumps, because M9 is thin and the drop depends on
where the bumps land.

Sign-off has not yet measured the drop with this array. An estimate on the
placed and clock-tree databases of the current build gives the same worst
drops with both arrays within 1 mV, up to 2.2% on either rail once the clock
tree is built, because the worst spots are set by the grid below M8 and not
by the bumps. The west-edge spot of sign-off's 4.05% lies on a ``VSS`` rail
above two context banks that has no via stacks over the banks' width (Full
sign-off run, section IR estimate of the bump arrays).

Hand-off views
--------------

``make views`` builds every view from the final database into
``build/dts/views``, and ``make check-views`` checks them again. The file names
start with the revision's name, and the cell in every view is ``dts``:

======================  ==================================================
File                    Contents
======================  ==================================================
``dts.gds``             Layout of the block
``dts.lef``             Abstract: outline, pins, ``VDD`` and ``VSS`` on M9,
                        and blockages on M1 to M9
``dts_SS.lib``,         Timing model of the ``func`` mode at SS (0.63 V,
``dts_TT.lib``,         100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
``dts_FF.lib``
``dts.v``               Netlist with scan, without fill, taps or supply
                        pins, for timing, simulation and equivalence
``dts_physical.v``      Netlist with every cell and its supply pins, for LVS
``dts_SS.spef``,        Extracted parasitics of ``dts.v`` for each corner
``dts_TT.spef``,
``dts_FF.spef``
``dts_func.sdc``,       Constraints of each mode, written out on the
``dts_shift.sdc``       routed tree
======================  ==================================================

Each Liberty view is written in an openroad session of its own with only its
corner loaded, because with several corners loaded the fast view gets the slow
clock-to-output and hides hold misses at the chip. It is written without the
block's assumed port drivers, since your own cells drive the ports, and it
gives ``VDD`` and ``VSS`` as power and ground pins. The kit has one set of
extraction rules, so the three SPEF files hold the same parasitics. The SDC
files name a register near the mean clock arrival as the reference of each
budget, chosen at TT, and they keep the assumed drivers and loads.

The check fails on a missing, empty or malformed view and on a fast Liberty
whose clock-to-output is not below the slow one's. It then reads the LEF and
each Liberty into a fresh openroad session, links both netlists, and reads each
SPEF and each mode's SDC onto ``dts.v``. Each stage of the views reruns only
when the content of its inputs changes.

Revisions
---------

Two ECO revisions of the base are planned. Each starts from the routed
database of the base, never from the other revision, and keeps the outline,
pins, macros and clock tree, so the views swap without any change to your
netlist or floorplan.

============  ==================================  ============================
Revision      Change                              Status
============  ==================================  ============================
``dts``       Base                                Not signed off
``dts_eco1``  Class 1 loses strict priority and   Waits for the customer's
              takes at most three of four grants  approval
              while a class 0 message waits
``dts_eco2``  The payload stalls below 4 builder  Ships without that approval
              credits instead of 2, so the
              builder keeps four entries free
============  ==================================  ============================

No revision holds both changes, so choose by the one you need. ``dts_eco2`` is
the revision that ships, and it is required by a packet builder that reserves
two entries for its own beats. Take ``dts_eco1`` only once the customer has
approved the new arbitration, and only with a builder that works with a stall
at 2 credits. Build a revision's views from the final database and GDS in its
own build folder, under its own name, for example::

   make views BUILD=build/dts_eco2 VIEW_NAME=dts_eco2

Estimates from the SRAM models
------------------------------

The macros are the fakeram views of the ASAP7 kit, which have only abstract
layouts and one typical Liberty. These figures therefore rest on typical
models and are estimates:

* every internal path that starts or ends at a macro, at every corner, since
  sign-off uses the typical macro arcs with a 10% derate (a read takes about
  240 ps of the 1.25 ns period),
* the hold at the macro inputs,
* the macros' 46.6 mW of the block's power, of which 36.5 mW come from their
  typical Liberty and 10.1 mW are added to reach the specified figures, and
  with it the IR drop,
* the layout inside the macros, which the GDS holds as empty cells, so DRC and
  LVS stop at their boundaries.

The Liberty views' port arcs start or end at port registers, so no port arc
passes through a macro.
