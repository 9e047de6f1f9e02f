Global placement and the scan enable
====================================

The first global placement of the full netlist stalled. The scan swap had
connected the ``SE`` pin of every scan flop to ``scan_en`` at the floorplan,
so the net reached 23,408 pins. Timing-driven global placement runs
``repair_design`` and a rebuffering pass in each of its timing iterations,
and that pass printed no progress for over nine minutes::

   [INFO RSZ-0038] Inserted 3235 buffers in 1444 nets.
      Iter   |    Area   | Removed | Inserted |   Pins
   -------------------------------------------------------

The run was stopped after 20 minutes in that state. The largest nets of the
floorplan database were::

   (23408, 'scan_en', 'SIGNAL')
   (5671, 'clk', 'SIGNAL')
   (777, 'u_ctx/_12952_', 'SIGNAL')

Fix
---

``scripts/scan_swap.tcl`` now leaves ``SE`` open, and
``scripts/scan_stitch.tcl`` connects the enables after global placement,
together with the chains. A first version tied every ``SE`` straight to
``scan_en``, which read -227 ns of worst slack and left ``repair_design`` in
the placement stage with the same 23,700-pin net, on which it printed no
progress for six minutes. The script now builds the enable tree itself from
the chain order: a ``BUFx4f`` for every 32 flops along a chain and a
``BUFx12f`` for each chain, fed from the port buffer of ``scan_en``. The
stitching moved into a stage of its own (``flow/scan.tcl``, 19 s), so that it
can be run again without global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - largest net during global placement
     - 23,408 pins (``scan_en``)
     - 5,671 pins (``clk``, ideal)
   * - rebuffering pass, first timing iteration
     - no progress after 9 minutes
     - 105,022 pins in about 10 minutes
   * - global placement stage
     - stopped after 20 minutes
     - 1,177 s with two timing iterations, 1,047 s with one
   * - final placement area
     - not reached
     - 18,599 um2

After the fix, the stage stitched 16 chains: chains 0 to 14 hold 1,565 or
1,566 flops on ``clk`` and chain 15 holds the 222 flops on ``ring_clk``. The
stage found nine first synchronizer stages, and none of them ends a chain.
``scripts/check_floorplan.py`` met every target on the result, with 46.3%
utilization at the floorplan and 46.6% after global placement.

Still open
----------

Global placement takes over 17 minutes on six threads, most of it in the
rebuffering pass, and CI needs synthesis, the floorplan, the power grid and
the checks as well (about 9 minutes), so ``make ci-flow`` is over its aim of
20 minutes. The flow keeps one timing iteration at 64% overflow, which saved
130 s, and the database used for placement comes from that setting.
