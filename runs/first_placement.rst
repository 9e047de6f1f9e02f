First placement
===============

This run took a synthesis of an earlier state of the RTL (109,906 cells,
23,700 flops) through ``flow/place.tcl``: repair of
slew, capacitance and fanout, legalization, setup repair with the slow and
fast corners loaded, and legalization again. Clocks are ideal. Scan flops,
clock gates, the 5% derates, the 10% macro derate and 35 ps of setup
uncertainty are all in. Setup is reported at the slow corner with the
flow's constraints, that is, the functional file with ``scan_en`` and
``scan_mode`` free.

The scan enable as a core-speed input
-------------------------------------

The first attempt timed ``scan_en`` like any other scan port of the
functional file, with 600 ps of input delay at 1.25 ns. Setup repair
started on every scan flop::

   [INFO RSZ-0094] Found 21817 endpoints with setup violations.
          0* | ... | -714.177 |    -8604.1 | -3630469.2 |  21817 | u_ring/u_core/counter\[4\]\[11\]$_SDFFCE_PN0P_/SE

The enable changes only between shift and capture, at the 10 ns shift
clock, so that constraint has no meaning in any mode: sign-off holds
``scan_en`` and ``scan_mode`` by case analysis in the functional mode and
times them at 10 ns in the shift mode. The run was stopped, and the flow's
reading of the functional file now gives paths from both inputs a multicycle
of eight core cycles. Sign-off does not read that branch.

Result
------

With the multicycle path, setup repair started from::

   [INFO RSZ-0094] Found 2000 endpoints with setup violations.
          0* | ... | -228.275 |    -8028.9 |  -141938.5 |   2000 | u_align/gen_slot\[0\].held\[118\]$_DFF_P_/D
      final | ... |   -1.939 |    -1801.9 |       -1.9 |      1 | scan_out[5]

and the stage reported::

   worst slack max -2.07
   tns max -2.23
   worst slack min -7.21
   Cell area 17705 um2, utilization 47.1%

The worst path ends at ``scan_out[5]``. The last flop of chain 5 stands far
from the port, and its buffer drives 77 fF of wire with a slew of 1,463 ps.
The grant loop (paths from ``u_sched`` in-flight and grant registers to the
same registers) has 28.7 ps of slack, on ``u_sched/in_flight[18]`` to
``u_sched/grant_datatype[7]`` through both round-robin searches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - worst setup slack, slow corner
     - -2.07 ps
     - -62 ps or better
   * - total negative slack
     - -2.23 ps
     -
   * - grant loop slack
     - 28.7 ps
     - 100 ps
   * - worst hold slack, ideal clocks
     - -7.21 ps
     - repaired after the clock tree
   * - cell area, taps aside
     - 17,705 um2
     -
   * - utilization
     - 47.1%
     -
   * - RVT, LVT, SLVT
     - 45.1%, 37.1%, 17.8%
     - SLVT at most 28%

Faults found
------------

``report_check_types`` on the result showed slew and capacitance violations
that the stage had left::

   u_ctx/gen_encode[1].gen_codeword[3].u_encode/_268_/A  320.00 7439.55 -7119.55 (VIOLATED)
   u_cpl/_21870_/Y                        23.04   23.09   -0.05 (VIOLATED)

The first is one ``TIELOx1`` cell that drives 777 encoder inputs, since
synthesis leaves one tie cell for each module and no repair buffers a
constant. The rest are small, and the stage had run ``repair_design`` only
before setup repair. The global placement stage now runs
``repair_tie_fanout`` for both tie cells, and the placement stage runs
``repair_design`` again after setup repair. Those changes are judged in the
next run.

What was not checked
--------------------

Hold is not repaired before the clock tree, and the slack figures rest on
placement parasitics and on the macros' typical-only views, so they are
estimates. Sign-off timing was not run on this database.
