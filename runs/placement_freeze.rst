Placement of the frozen RTL
===========================

This run (``dts_r4``) is ``make place`` on the RTL of commit ccee8df, the
RTL freeze, with the flow of that commit. Synthesis gave 113,846 cells and
the floorplan a core of 369.20 x 231.12 um at 46.3%. The same netlist was
then taken through the scan and placement stages again with the stitch of
commit c63fc62 (``dts_r4`` second pass), because the first pass missed the
functional ``scan_out`` budget.

The scan output
---------------

The first pass ended at::

   worst slack max -80.22
   tns max -90.37

and the only endpoints that failed at the slow corner were::

   scan_out[7] (output)                  615.00  695.22  -80.22 (VIOLATED)
   u_ctx/u_table_lower/u_macro/addr_in[0] (fakeram_256x128) 1165.00 1170.94   -5.94 (VIOLATED)
   u_ctx/u_table_upper/u_macro/addr_in[0] (fakeram_256x128) 1165.00 1169.21   -4.21 (VIOLATED)

Chain 7 is a stretch of the serpentine through the middle of the die, and
its tail flop stood far from the east edge, where ``scan_out[7]`` is. The
stitch now reverses every chain whose head is nearer its ``scan_out`` pin
than its tail. Only the scan and placement stages ran again, since their
inputs' content alone had changed.

The grant loop
--------------

The loop was measured as the worst path from a scheduler register through
either class search to an in-flight bit, with placement parasitics at the
slow corner. The worst of these ran from a registered copy of
``bank_blocked`` through the 256-input OR of the class-1 search into the
enable of the class-0 search::

   u_sched/gen_blocked[3].blocked_copy[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  121.8
   u_sched/place9713/Y (BUFx6f_ASAP7_75t_L)      fanout 87            187.0
   u_sched/_14182_/Y (AND4x1_ASAP7_75t_SL)                            338.9
   u_sched/u_search_1/_3143_/Y (OR4x1_ASAP7_75t_SL)                   654.2
   u_sched/_16097_/Y (AND2x2_ASAP7_75t_SL)       fanout 20            817.1
   u_sched/u_search_0/_2935_/Y (AND3x2_ASAP7_75t_SL)                 1078.0
   u_sched/in_flight[220]$_SDFF_PP0_/D                               1169.8
   slack 8.2

Registering ``bank_blocked`` beside the eligibility gates (commit 63b756b)
had moved the start of this path but not its length, since the two searches
were still in series. Commit be3c6a4 runs the class-0 search ungated and
applies the class select at the end. Its placement is run ``dts_r5``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - worst setup slack, slow corner
     - -80.22 ps
     - -5.87 ps
   * - total negative slack
     - -90.37 ps
     - -10.01 ps
   * - worst hold slack, ideal clocks
     - -7.06 ps
     - -8.16 ps
   * - grant loop
     - not measured
     - +8.2 ps
   * - cell area, utilization
     - 18,146 um2, 47.0%
     - 18,148 um2, 47.0%
   * - RVT, LVT, SLVT
     - 50.2%, 36.9%, 12.9%
     - 50.2%, 36.9%, 12.9%

Run ``dts_r5`` placed commit be3c6a4 through the same flow. The class-0
search now ends in parallel with the class-1 OR, and the worst loop path
starts at the same registered ``bank_blocked`` copy::

   loop in_flight: 25.599855 from u_sched/gen_blocked[3].blocked_copy[1]$_DFF_P_/QN
   loop pointer: 80.477959 from u_sched/gen_blocked[3].blocked_copy[1]$_DFF_P_/QN
   worst slack max 3.49
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dts_r4`` second pass
     - ``dts_r5``
   * - worst setup slack, slow corner
     - -5.87 ps
     - +3.49 ps
   * - grant loop
     - +8.2 ps
     - +25.6 ps
   * - SLVT
     - 12.9%
     - 13.4%

Three attempts have now missed the 100 ps kept for ECO 1: selecting the
datatype by group (measured worse and withdrawn before commit), registering
``bank_blocked`` with copies of the group pointer (63b756b), and the class
select after both searches (be3c6a4). What limits the loop is the search
itself: a registered flag fans out to 87 eligibility gates, and the search
then takes four OR4 levels over 256 messages before the grant and the
in-flight update, across the area that the scheduler's 256-message state
covers. The item stays open at +25.6 ps.

In ``dts_r4`` the remaining misses were the datatype-table address pins, which the
granted message's datatype reaches through a 256-way select behind the
grant register. Clocks are ideal in every figure here.
