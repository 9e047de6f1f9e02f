Full sign-off run
=================

The first full run of ``signoff run signoff/dts.toml`` on a routed database
and its GDS: run ``dts_r7`` (RTL be3c6a4), detailed route of commit
f383747 (iteration 0 only, ``runs/route.rst``), ``flow/final.tcl`` and
``make gds`` of the same commit, started by ``make signoff
SIGNOFF_FLAGS=--record`` on eight threads. The logs lie in
``build/signoff/dts``, which is not committed; this record quotes them.

Final database
--------------

``flow/final.tcl`` filled 1,364,326 sites and counted, without fill::

   core            131656 cells    20481.8 um2
   macro               16 cells    21673.7 um2
   core_welltap     10164 cells      296.4 um2
   Utilization without fill: 49.8%

Its own timing on the extracted wires (one extraction for both corners;
the wires still hold the router's shorts) read ``worst slack max -278.05``
(``u_ctx/gen_bank[1].u_bank/u_macro/wd_in[56]``) and ``worst slack min
-26.08`` (a scan input, ``u_align/gen_slot[0].held[417]/SI``), with a setup
TNS of -217,067 ps. The worst slew is 1,299.0 ps on ``u_ctx/_26675_/B1``
against 320 ps.

Results by check
----------------

In the order the run printed them, with the tool's own lines where a check
did not pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, bench, design, coverage, equiv, gatesim,
       mutants, rtl, crossings, placement, grid
     - passed (equiv: 6 of 6 proof items; rtl: 7 of 7, 937 of 76,301
       compare points on 20,000 random cycles rather than proof; gatesim: 22
       of 22 on the synthesised and final netlists)
   * - antenna, power
     - every item passed; each failed only on its stale pending row, since
       removed (antenna: the kit has no antenna rules)
   * - drc
     - open, 3 of 32 rule items passed on 183 of the die's 912 windows,
       for example ``M3.S.1`` 1,063, ``M4.S.1`` 5,603, ``M4.AUX.3`` (M4 may
       not bend) 4,674, ``M5.S.1`` 4,449; 147,393 markers lie in 24 rules
       that stock blocks break too and are not judged
   * - frozen, rebuilt
     - N/A: nothing is frozen and no view is listed as rebuilt
   * - macros, corners, parasitics
     - every item passed (corners and parasitics failed only on their
       stale pending rows, since removed; one set of RC rules serves the
       slow and the fast corner)
   * - ir
     - open, 0 of 2: ``drop/VDD: 3.7287 % (at most 2.5), 26.1 mV at
       u_cpl/place7124 (265.95, 233.01)``; ``drop/VSS: 5.7144 % (at most
       2.5), 40 mV at input883 (4.833, 139.86)``
   * - lvs
     - open, 6 of 7: ``3189 shorts: VDD to VSS to bank_blocked[2] to
       beat[185], cpl_data[115] to net596, ...``; the kit has no LVS deck,
       so sign-off traced metal and vias to the cells' pins
   * - electrical
     - open, 1 of 13: slew 28,617 pins over at SS (worst
       ``u_ctx/_26675_/B1`` 1.298 ns, at most 0.32), capacitance 142 pins
       over (worst ``u_sched/in_flight[74]/QN`` 68.04 fF, at most 46.08)
   * - slack
     - open, 27 of 36 items passed; the failing items are in the table
       below

Timing, from the slack check and the run's own reports
(``timing/MODE/CORNER/sta.tsv``); shift at FF gives the same hold as func
at FF:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, SS
     - -278.0 ps (3,250 endpoints, TNS -216.5 ns;
       ``u_ctx/gen_bank[1].u_bank/u_macro/wd_in[56]``)
     - -22.1 ps
   * - func, TT
     - -69.8 ps (17 endpoints; ``u_ctx/gen_bank[1].u_bank/u_macro/wd_in[52]``)
     - -22.0 ps
   * - func, FF
     - +36.2 ps
     - -26.1 ps (187 endpoints; ``u_align/gen_slot[0].held[417]/SI``)
   * - shift, SS
     - -33.2 ps
     - -22.1 ps
   * - shift, TT
     - +213.1 ps
     - -22.0 ps

The worst setup paths end at context-bank inputs, the kind of endpoint
that global-route repair had left at -23.14 ps; the paths on the
iteration-0 wires, which still hold shorts and detours, were not analysed
further. These figures judge the layout as routed, not the design's timing
once routed clean.

Power and IR drop, from ``ir/VDD.log`` (the workload's activity, the
locked macro powers)::

   Total power      : 9.95e-02 W
   Worstcase IR drop: 2.61e-02 V
   Percentage drop  : 3.73 %

against the specification's 2.5% per rail; VSS drops 5.71% (40 mV) at
an input buffer on the west edge, west of the first column of VSS source
points in ``signoff/dts.toml``.

Design review R12 at FF in func: the 2,506 hold checks at macro inputs all
pass, the worst at +1.0 ps
(``u_cpl/gen_bank[1].gen_macro[1].u_staging/u_macro/wd_in[105]``). The
macro clock-pin slew at TT was not read from this run: its max_slew
report at TT lists 13,040 pins over their limit, none of them a macro
clock pin, led by ``u_ctx/_26675_/B1`` at 1,281.9 ps; their cause (the
router's shorts, or nets lengthened by the clock-gate split) was not
analysed.
Mutants: the run's mutant check passed (28 of 30 caught, 20 of 20 in
control logic) with two survivors, listed as open in the README: bit 5 of
the quantum limit 64 inverted in ``gen_lane[1].u_lane.grant_units``
(``rtl/dts_pkg.sv`` line 93), and ``u_cpl.entry_ready_next[0]`` stuck at 0
in ``write_entry_idle`` (``rtl/dts_cpl.sv`` line 352). No test for them was
written yet.

Own checks
----------

``make own-checks`` ran on the same final database beside the sign-off
run:

* scan shift: ``SCAN SHIFT PASS: 16 chains, 24127 flops`` (1,593 or
  1,594 flops on each clk chain, 222 on ring_clk)
* four-state reset simulation: ``FOUR STATE PASS: 10 control outputs known
  from reset on``
* SLVT share: ``SLVT SHARE PASS: 13.60% of 132586 logic instances, limit
  28%``
* utilization: ``UTILIZATION PASS: 46.35%`` at the floorplan and 49.80% on
  the final database without fill
* port clock arrival: ``PORT CLOCK SKEW FAIL: 1 domain and corner misses``;
  at the slow corner clk has 98.4 ps of skew, and 172 of its 1,850 port
  registers lie more than 30 ps from the mean (the worst -37.2 ps,
  ``u_cpl/gen_entry[0].held[375]``); clk at the fast corner and ring_clk at
  both pass

What was not checked
--------------------

The run was stopped before routing, clocks, sdc, constrained, exceptions,
goals, levels, faults and record had printed their verdicts (sdc,
constrained and exceptions pass in the early run on the placed database),
so ``runs/signoff.csv`` was not written. ``make views`` did not run on
this database.
