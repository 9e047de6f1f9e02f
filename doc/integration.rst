DTS integration notes
=====================

The datatype gather scheduler (``dts``) is delivered as one flat hard block in
ASAP7, with 16 SRAM macros inside. The NIC places two copies, one per port.
Nothing in the block depends on which copy it is, and the identification
register reads the same in both. Software tells the copies apart by their
position on the register ring. The function, floorplan and clocking are given
in doc/plan.rst, and the port behaviour in doc/interface.rst.

Outline and pins
----------------

The block is a rectangle of 1.58:1 with its wide side north. Its outline was
fixed at RTL freeze (commit ccee8df): a die of 374.60 x 236.52 um around a core
of 369.20 x 231.12 um. Pin positions are in the LEF view.

=====  ===================  =====================================  =====
Side   Interface            Ports                                  Pins
=====  ===================  =====================================  =====
North  Command, west part   ``cmd_valid``, ``cmd_ready``,          130
                            ``cmd_data[127:0]``
North  Read request,        ``rd_valid``, ``rd_ready``,            66
       middle               ``rd_addr[47:0]``, ``rd_len[6:0]``,
                            ``rd_tag[8:0]``
North  Completion, east     ``cpl_valid``, ``cpl_ready``,          523
       part                 ``cpl_tag[8:0]``, ``cpl_data[511:0]``
South  Core clock and       ``clk``, ``rst_n``                     2
       reset, middle
South  Payload, east part   ``pay_valid``, ``pay_data[511:0]``,    532
                            ``pay_msg[7:0]``, ``pay_sop``,
                            ``pay_eop``, ``pay_last``,
                            ``pay_err``, ``pay_bytes[6:0]``
South  Credit, east end     ``crd_valid``                          1
West   Receive bus in       ``rx_in[543:0]``                       544
West   Register ring,       ``ring_clk``, ``ring_rst_n``,          70
       south part           ``ring_in_*`` (34), ``ring_out_*``
                            (34)
East   Receive bus out      ``rx_out[543:0]``                      544
East   Scan, south part     ``scan_en``, ``scan_mode``,            34
                            ``scan_in[15:0]``, ``scan_out[15:0]``
=====  ===================  =====================================  =====

The sides hold 719 pins north, 535 south, 614 west and 578 east, which is 2,446
signal pins in all. Each data port is registered next to its pin, with no logic
between the pin and the flop, and the port timing is given as budgets against
the mean clock arrival at those registers. The constraints of each mode are
delivered as SDC.

``rd_ready`` is the one exception. It drives the enables of the ``rd_*``
output and skid registers directly, because a registered ready would tell the
block only a cycle late that a read was taken. Its 550 ps input budget
therefore ends at those enables rather than at a pin register.

Supplies
--------

``VDD`` and ``VSS`` are the M9 straps of the power mesh, and these straps are
the supply pins of the block. Connect the chip grid to them. Signals of the
block use M1 to M7, and M8 and M9 hold only its power mesh. Chip signals are
not routed over the block. The receive bus is the one chip signal path through
it.

The static IR-drop limit of the block is 2.5% per rail, which is 17.5 mV at
0.7 V, measured from its M9 pins. In the chip hierarchy the IR-drop limit is
shared between the levels, since their drops add. The chip grid must therefore
keep the drop up to the block pins within what the chip budget leaves after the
share of the block. The block draws about 107 mW (about 153 mA at 0.7 V). This
is an estimate for the planned cell count, and no power analysis with the
activity of the workload run has been made yet.

Receive-bus stage
-----------------

The MAC-to-DMA receive bus (544 bits on ``clk``) crosses the block from west to
east through one register stage. The 544 flops belong to the receiving side of
the NIC, and the block team places and times them. They stand in one column in
bit order between the read records and the completion staging, about 190 um
from the west edge. The bus keeps its bit order on both sides, with bit 0
southmost, and runs on M6 over the macros.

The stage has no reset, no enable and no clock gate. ``rx_out`` therefore
follows ``rx_in`` one ``clk`` cycle later through either reset. The input and
output delays are 600 ps each. Your logic before ``rx_in`` and after ``rx_out``
must fit the rest of the 1.25 ns period on each side.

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

Each reset is synchronized inside its domain, and the two resets can be
asserted separately. A core reset alone clears the messages, tags, credits and
counters of the core domain, and the ring registers keep their values and are
sent to the core again. A ring reset alone returns the ring registers to their
defaults and leaves the messages and counters of the core running. The
receive-bus stage is not affected by either reset.

The packet builder and the host interface of the NIC must take the same
``rst_n`` as the block, so that no completion of an earlier read and no stale
credit arrives after a core reset. The first cycle in which a port accepts
after a reset is given in doc/interface.rst as a range of two cycles. The
builder must return its initial credits, and a ring master must send its first
flit, no earlier than the later cycle of that range.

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
with 1,565 or 1,566 flops each, and chain 15 holds the 222 flops on
``ring_clk`` (runs/global_place_scan_enable.rst). The scan flops have
inverting outputs, and a chain can therefore invert its data between
``scan_in`` and ``scan_out``. The chains are stitched in the netlist, which
gives their order. In ``shift`` the scan ports have 40% of the 10 ns period on
each side.

Hand-off views
--------------

The Makefile builds these views from the routed database of the base and of
each ECO revision (``dts_eco1`` and ``dts_eco2``). The ECO revisions keep the
outline, pins, macros and clock tree of the base.

=========  ====================================================================
View       Contents
=========  ====================================================================
GDS        Layout of the block
LEF        Outline, pins, supply straps and routing blockages
Liberty    Timing model of the block for chip-level timing
Netlist    Verilog netlist with scan, for equivalence and gate-level
           simulation
SPEF       Extracted parasitics of the block
SDC        Constraints of the ``func`` and ``shift`` modes
=========  ====================================================================

The macros are the fakeram views of the ASAP7 kit, which have abstract
layouts and typical-only timing. Figures that rest on them are therefore
estimates.
