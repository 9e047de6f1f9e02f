Placement with tie and slew repair
==================================

This run is ``make place`` from a clean synthesis (114,046 cells, see the
synthesis record), after the fixes that the first placement called for: a
tie cell for every constant input before global placement, and a second
``repair_design`` after setup repair. The scan enable tree and the
multicycle path on ``scan_en`` and ``scan_mode`` were in place. The whole
target took 38.5 minutes of wall time on six threads, 22.7 of them in global
placement and 8 in the placement stage.

What the tools said
-------------------

Global placement gave each constant input its own tie cell::

   [INFO RSZ-0042] Inserted 943 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 1 tie TIEHIx1_ASAP7_75t_L instances.

The scan stage stitched 15 chains of 1,591 or 1,592 flops on ``clk`` and
chain 15 of 222 flops on ``ring_clk``, with nine first synchronizer stages
kept off the chain ends. In the placement stage, setup repair started and
ended at::

   [INFO RSZ-0094] Found 1077 endpoints with setup violations.
          0* | ... | -245.082 |    -3601.0 |   -71580.7 |   1077 | u_ctx/bypass_row\[228\]$_DFF_P_/D
      final | ... |    0.040 |    -1800.0 |        0.0 |      0 | u_cpl/tag_arrived\[81\]$_SDFF_PP0_/D

The second ``repair_design`` then buffered 29 nets, and the final
legalization left::

   max slew
   u_ctx/gen_queue[2].gen_entry[0].data_q[89]$_DFF_P_/SI  320.00  319.96    0.04 (MET)
   max capacitance
   gen_lane[3].u_lane/_5794_/Y            23.04   17.48    5.56 (MET)
   worst slack max -3.28
   tns max -6.79
   worst slack min -8.77
   Cell area 18165 um2, utilization 47.0%

The worst path starts at ``u_sched/grant_message[1]``, fans out through six
buffers to the datatype id select of the scheduler, and ends at
``addr_in[6]`` of ``u_ctx/u_table_lower/u_macro`` against the macro's 50 ps
setup time. The grant loop (``u_sched/in_flight[68]`` to
``u_sched/in_flight[193]``) has 96.8 ps of slack.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
     - Target
   * - worst setup slack, slow corner
     - -2.07 ps
     - -3.28 ps
     - -62 ps or better
   * - total negative slack
     - -2.23 ps
     - -6.79 ps
     -
   * - grant loop slack
     - 28.7 ps
     - 96.8 ps
     - 100 ps
   * - worst slew
     - 7,440 ps on a 777-load tie net
     - 319.96 ps (limit 320)
     -
   * - worst hold slack, ideal clocks
     - -7.21 ps
     - -8.77 ps
     - repaired after the clock tree
   * - cell area, taps aside
     - 17,705 um2
     - 18,165 um2
     -
   * - utilization
     - 47.1%
     - 47.0%
     -
   * - RVT, LVT, SLVT
     - 45.1%, 37.1%, 17.8%
     - 49.7%, 36.7%, 13.6%
     - SLVT at most 28%

The netlists of the two runs differ, because the RTL changed between them,
so the figures compare the flow only roughly. ``check_placement`` and
``check_power_grid`` passed on both nets. ``runs/placed.png`` shows this
database, with cells coloured by unit, macros in grey, channel mouth
blockages in yellow and the receive bus column between the record and
staging pairs.

Still open
----------

The grant loop is 3.2 ps short of the 100 ps that the plan keeps for ECO 1,
and the datatype address path misses by 3.28 ps, both before the clock tree.
Hold is not repaired yet. The figures rest on placement parasitics and on
typical-only macro views, so they are estimates. Sign-off timing was not run
on this database, and ``signoff run --early`` was run only with a scratch
configuration (it passed lock, placement, exceptions, constrained and sdc on
the stitched database of the CI run).
