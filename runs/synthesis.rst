Synthesis of the full RTL
=========================

This run is ``make synth`` on the RTL once every unit was present, with
``LANES`` at 4, as the first step of ``make place``. It decides the size of
the block and, through the floorplan stage, the outline. The RTL was still
being changed while the flow was brought up, and two earlier states of it
gave 109,906 and 109,193 cells, with cores of 367.20 x 229.50 um and
367.04 x 229.50 um.

What the tools said
-------------------

Yosys wrote 114,046 cells into ``1_synth.v``, 16 of them macros::

   Chip area for top module '\dts': 37021.438320

The floorplan stage then printed::

   Synthesized cells 15816 um2, scan flops add 1757 um2, macros 21674 um2
   Core for 46% utilization: 369.20 x 231.12 um (85329 um2)
   Swapped 24095 flops, 0 flops left without scan
   Utilization with scan flops, taps and macros: 46.3%

Cells by unit
-------------

The counts include each unit's macros, wrappers and clock gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan estimate
   * - ``u_align``
     - 21,777
     - 9,500
   * - ``u_cpl``
     - 21,065
     - 5,000
   * - ``u_ctx``
     - 24,048
     - 7,500
   * - ``gen_lane[0..3].u_lane``
     - 5,125 to 5,227 each, 20,652 together
     - 2,600 each
   * - ``u_sched``
     - 14,153
     - 8,500
   * - ``u_cmd``
     - 5,239
     - 2,500
   * - ``u_rdq``
     - 2,841
     - 2,500
   * - ``u_ring``
     - 1,953
     - 1,800
   * - ``u_pay``
     - 1,199
     - 1,500
   * - ``u_rx_stage``
     - 1,088
     - 600
   * - reset synchronizers and top
     - 31
     -
   * - total
     - 114,046
     - about 50,000

Diagnosis
---------

The block is 2.3 times the plan's cell count, within the locked planned size
of 96,000 cells and its allowance of 1.5 times that. Most of the growth is in
the context, completion and alignment units, which hold wide registers
behind clock gates. Every one of the 24,095 flops is a ``DFFHQN``, because
``DFFHQx4`` is barred, so a flop that drives its output true needs an
inverter (the receive bus stage alone has 544). The flop count is above the
plan's 15,000 to 17,500.

The cell area with scan (17,573 um2) is 1.8 times the plan's 9,800 um2, so
the core grows from the plan's 331 x 207 um to 369.2 x 231.1 um at the same
46% utilization and aspect of 1.6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (macros included)
     - 114,046
   * - flops
     - 24,095
   * - clock gates
     - 400
   * - standard cell area, before scan
     - 15,816 um2
   * - macro area
     - 21,674 um2
   * - LVT, RVT, SLVT cells
     - 28,705, 62,400, 22,925 (SLVT 20.1%)
   * - core
     - 369.20 x 231.12 um
   * - utilization at the floorplan
     - 46.3%

What was not checked
--------------------

The counts rest on the RTL at the time of the run, and the RTL was still
being changed. Timing of the netlist is judged only after placement.
