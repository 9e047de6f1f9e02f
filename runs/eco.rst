Functional ECOs on the base's early databases
==============================================

The base's routed database did not exist yet when the ECO stage was
written, so ``make dts_eco1-final`` and ``make dts_eco2-final`` were tried
on the databases that the base run had then written. Both revisions' RTL
was synthesized by ``make dts_eco1-synth`` and ``make dts_eco2-synth`` with
the base's settings. Cell counts of the syntheses are 113,942 for
``dts_eco1`` and 113,954 for ``dts_eco2``, against 113,953 for the base.

Copying every changed cone of dts_eco1
--------------------------------------

The first comparison of the floorplan netlist with the synthesis of the
original ``eco/dts_eco1.patch`` found 265 register inputs of new function::

   eco_cones: 2 registers added, 0 removed
   eco_cones: 265 sink pins change function
   eco_cones: patch: 618 cells and 2 flops added, 265 sink pins and 0 cloned clock gates rewired, 0 flops removed

Every in-flight bit reads the grant-select mask, and the patch gated the
class-1 grant into each of its 256 bits, so every grant-select gate took a
new form. That is twice the limit of 300 instances before the old gates are
counted. The RTL patch now withholds the class-1 grant through the search's
enable, which gates only the grant vector at the search's output, and the
grant-select gates take ``class_1_chosen`` where the base has ``found_1``.
The bench passes on the new patch with the same figure
(``eco1_class1_run_max`` 3), and ``eco/dts_eco1.rewire`` moves the loads of
the two shared signals. The patch then holds only the class-1 count::

   eco_cones: u_sched/found_1 is carried by net3421
   eco_cones: moved 15 loads to u_sched/class_1_chosen
   eco_cones: moved 18 loads to u_sched/search_1_enable
   eco_cones: 2 sink pins change function
   eco_cones: 0 sink pins differ after the patch
   eco_cones: patch: 15 cells and 2 flops added, 2 sink pins and 0 cloned clock gate pins rewired, 0 flops removed

The grant loop
--------------

The search's enable puts the class-0 search's ``found_0`` in front of the
class-1 grant gates, so the loop is longer than in the base. On the placed
base (``3_place.odb``) with placement parasitics at SS, the first patch
left the loop at -176.51 ps against +155.71 ps before it. The new enable
drove 18 pins from an ``AND2x2``, and the copied gates tapped ``proceed`` at
the root of its buffer tree, where its slew was 247 ps. New gates now reuse
the least loaded copy of a buffered net, a new gate with four or more loads
takes the strongest drive of its function, and a new gate that drives one
takes the next drive up::

   Sized u_sched/eco1_3 from INVx1_ASAP7_75t_SL to INVx13_ASAP7_75t_SL (15 loads)
   Sized u_sched/eco1_11 from AND2x2_ASAP7_75t_R to AND2x6_ASAP7_75t_R (18 loads)
   Sized u_sched/eco1_5 from NAND2x1_ASAP7_75t_SL to NAND2x2_ASAP7_75t_SL (drives u_sched/eco1_3)
   Sized u_sched/eco1_7 from OR3x1_ASAP7_75t_R to OR3x2_ASAP7_75t_R (drives u_sched/eco1_11)
   Grant loop slack after the ECO: 13.40 ps

The patch therefore takes 142 ps of the loop's slack, more than the 100 ps
that the plan keeps for it. The critical path runs from an in-flight bit
through the class-0 search to ``found_0`` at 617 ps, through the count
decode and the new enable to 793 ps, and through the class-1 search's grant
gates and the in-flight select to the register at 1,182 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Revision, start
     - Added
     - Removed
     - Grant loop before, after (ps)
     - equiv
     - frozen
   * - ``dts_eco1``, ``3_place.odb``
     - 15 gates, 2 flops
     - 0
     - +155.71, +13.40
     - pass, 24,129 registers
     - pass
   * - ``dts_eco2``, ``3_place.odb``
     - 22 gates
     - 8 gates
     - +155.71, +155.71
     - pass
     - pass

The ``dts_eco2`` row is from a second run with the gate sizing, which
resized two of the copied gates and changed no count, and sign-off's
structure check passed on both final netlists. ``scripts/eco_count.py``
gave 17 and 30 instances, the same as the figures
``cells_added`` and ``cells_removed`` of sign-off's frozen check. No base
cell moved or changed size. The two new flops of ``dts_eco1`` went into
chain 6, which grew from 1,593 to 1,595 flops, and ``make check-scan
SCAN_DATABASE=build/dts_eco1/6_final.odb`` shifted through all 16 chains::

   SCAN SHIFT PASS: 16 chains, 24129 flops ``signoff run
signoff/dts_eco1.toml --only frozen,equiv -D start=...`` proved all 24,129
registers' next states, clocks and resets and every output and macro input
equal to the revision's synthesis, with ``scan_en`` and ``scan_mode`` at 0.
``dts_eco2``'s equivalence check passed the same way. Both benches pass on
the patched RTL (``--only design,bench``, 16 items each), with
``eco1_class1_run_max`` 3 and ``eco2_min_credits_at_send`` 4.

On the clock tree
-----------------

The base run wrote ``4_cts_tree.odb`` with its trees built and before their
timing repair and legalization. Both ECOs ran on it, with propagated clocks.
The new flops of ``dts_eco1`` took the leaf net of their nearest peer::

   New flop u_sched/class_1_count\[0\]$_SDFFE_PP0P_: clock clkbal_225_net and chain of u_sched/in_flight\[153\]$_SDFF_PP0_, 7.0 um away
   New flop u_sched/class_1_count\[1\]$_SDFFE_PP0P_: clock clkbal_225_net and chain of u_sched/class_1_count\[0\]$_SDFFE_PP0P_, 1.2 um away
   Hold on the 19 ECO endpoints after 0 delay cells: worst 27.8 ps
   Grant loop slack before the ECO: 110.04 ps
   Grant loop slack after the ECO: -39.95 ps

``dts_eco2`` left the loop at 110.04 ps, with 2.3 ps of hold at its 16
endpoints. Both stages then stopped at ``check_placement``, which found the
start's own 7,035 clock buffers off the site grid (``DPL-0006``), so neither
wrote a database. The stage checks the placement before it writes anything.

On global routes
----------------

No global-route database of the base existed either, so the placed base was
routed globally in a scratch session with the flow's layers and reserves
(41 minutes on four threads, no overflow, 3,837,454 um) and both ECOs ran on
that. ``global_route -start_incremental`` took the routes from the database,
and ``-end_incremental`` routed the changed nets again::

   ECO start .../3_place_grt.odb: clock tree 0, global routes 1, detailed routes 0, fill 0
   Setup on the 19 ECO endpoints: worst 170.5 ps
   Global routes renewed on 29 changed nets
   Not routed in detail: the start database has only global routes
   Grant loop slack after the ECO: 13.40 ps

``dts_eco2`` renewed 56 nets, with 509.0 ps of setup and 31.5 ps of hold at
its 16 endpoints. Every signal net of the ``dts_eco1`` result has guides,
the new ones included (``u_sched/eco1_net12`` 71). The counts were the same
as on the placed base (17 and 30), and sign-off's equiv and frozen checks
passed on both results again.

On the base's global routes
---------------------------

Run ``dts_r10b`` (commit 2ba84f0) then wrote a global-route database with its
repaired clock tree, and both ECOs ran on a copy of it. The patch and the
counts were the same as before. Both new flops took the leaf net
``clkbal_884_net`` and entered chains next to ``message_active`` flops 1.0
and 1.6 um away, and no endpoint needed a delay cell::

   ECO start .../r10b_5_1_grt.odb: clock tree 1, global routes 1, detailed routes 0, fill 0
   Grant loop slack before the ECO: 117.24 ps
   Hold on the 28 ECO endpoints after 0 delay cells: worst 19.1 ps
   Setup on the 28 ECO endpoints: worst 216.9 ps
   Global routes renewed on 29 changed nets
   Grant loop slack after the ECO: -166.04 ps

On this database the patch takes 283 ps of the loop. The class-0 search's
last gate now drives the new inverter as well and slows by 43 ps, the new
inverter takes 64 ps on its wire, and the class-1 search has no buffer
behind the gate that the enable enters, whose NOR2 takes 82 ps in place of
31. The clock reaches the launching in-flight flop 86 ps later than the
capturing one. ``dts_eco2`` left the loop at 117.24 ps, with 19.0 ps of
hold and 469.7 ps of setup at its 15 endpoints, and renewed 56 nets.
Sign-off's equiv and frozen checks passed on both.

A bar from the count's flops
----------------------------

The patch above withholds class 1 with ``class_0_due``, the count's decode
ANDed with ``found_0``, so the class-0 search's output reaches the class-1
grant gates through two new gates. The revision now bars class 1 from the
count alone (DTS interface, section Revisions). ``class_1_allowed`` is the
decode of the count's flops, ``search_1_enable`` is ``proceed`` ANDed with
it, and ``class_1_withheld`` is the NAND of it and ``found_1``. No output of
the class-0 search is in front of the class-1 grant gates or the in-flight
registers, and the grant-select tree takes ``class_1_withheld`` where the
base has its inverter of ``found_1``. A barred grant cycle in which only
class 1 waits grants nothing and clears the count, and a grant cycle in which
nothing waits leaves the count as it is.

The first form of the patch kept the base's ``grant_valid`` from ``found_1``
or ``found_0``, so such a barred cycle registered a grant of message 0, the
class-0 search's idle encoding, without setting its in-flight bit. A scratch
run of crowded bank-0 traffic, in which message 0 was active, ended with
wrong payload bytes of message 0 after the first such cycle. ``grant_valid`` now follows ``class_1_chosen``,
and the share run crowds bank 0 with message 0 left idle, where that RTL
fails::

   7659000 ERROR payload: beat of message 0, which is not active

The share run also registers datatypes during traffic, which blocks every
bank for a cycle. A variant of the RTL that clears the count in a grant
cycle with nothing waiting fails there and passes every other part::

   7224000 ERROR bench: registrations: 2 grants break the class 1 share, first quantum 175 (message 212) is a class 1 grant after 3 more while class 0 waits

On the unpatched RTL every judged part of the share run fails, and
``eco1_class1_run_max`` is 448::

   1719000 ERROR bench: long messages: classes in grant order 111111111111, expected 111011101110
   2555000 ERROR bench: class 0 after idle: classes in grant order 111111110000, expected 111011101100
   4901000 ERROR bench: ring resets: 445 grants break the class 1 share, first quantum 3 (message 107) is a class 1 grant after 3 more while class 0 waits
   10273000 ERROR bench: after the core reset: classes in grant order 1111111100000000, expected 1110111011000000

The bench may not reach inside the design, so the lost grant cycles were
counted in a scratch copy of the bench with a probe on the scheduler, which
is not committed. Over the twelve runs there were 1,066 barred grant cycles,
and one of them, in the crowded-bank part of the share run, granted nothing.

Trials on the base's global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every trial ran on a copy of ``r10b_5_1_grt.odb``, where the grant loop has
117.24 ps before the ECO. Each row is a full ``make dts_eco1-final``.

.. list-table::
   :header-rows: 1

   * - Form
     - Instances
     - Grant loop after (ps)
     - Worst stage
   * - ``class_0_due`` (above)
     - 17
     - -166.04
     - ``found_0`` into the class-1 enable
   * - Bar from the count, synthesized freely
     - 16
     - -117.61
     - ``OA21x2`` enable driving 18 pins, 310.69 ps
   * - Bar, enable and choice kept as nets
     - 18
     - -21.52
     - ``found_1`` through ``NAND2``, ``INV``, ``BUFx24`` and the base's inverter
   * - ``class_1_withheld`` takes the loads of the base's inverter
     - 21
     - -10.23
     - ``AND2x6`` enable fed from the ``proceed`` tree's root 190 um away, 261.07 ps
   * - Synthesis buffers skipped at rewire targets, inputs from a near copy
     - 18
     - +8.67
     - enable behind the base's ``BUFx2`` ``place8380``
   * - Earliest copy within the loads' reach
     - 18
     - +8.67
     - the same choices as the row above

The last run adds 15 gates and 2 flops and removes the base's inverter
``_13657_``; ``scripts/eco_count.py`` gives 18 instances. The critical path
of the loop now runs from ``grant_lane`` through the ``proceed`` tree::

   126.39 1198.94 v u_sched/place8380/Y (BUFx2_ASAP7_75t_L)
    73.11 1272.05 v u_sched/eco1_11/Y (AND2x6_ASAP7_75t_R)
    87.48 1359.53 ^ u_sched/u_search_1/_1592_/Y (INVx1_ASAP7_75t_R)
             8.67   slack (MET)

In the base, ``_1592_`` hangs on ``place8381``, one buffer higher, whose
driver is 132 um from the search. The new gate takes its input from
``place8380`` because ``place8381`` lies outside the reach of its loads, so
the enable pays that buffer and the AND (about 200 ps). A copy of
``proceed`` of its own for the class-1 search was not tried.

The grant loop counts only paths between the scheduler's grant, in-flight
and count registers. Paths into it from other flops lose more, measured with
placement parasitics in scratch sessions on the same databases:

.. list-table::
   :header-rows: 1

   * - Path
     - Base (ps)
     - After the ECO (ps)
   * - lane ``available`` flop through ``_1592_`` and the enable to ``in_flight``
     - +25.8
     - -93.5
   * - ``blocked_copy`` flop through ``class_1_withheld`` to ``grant_valid``
     - (no such gate)
     - -79.8

The base's worst path from a ``blocked_copy`` flop through its inverter of
``found_1`` to ``in_flight`` already had -3.7 ps. The path to
``grant_valid`` after the ECO goes through ``class_1_chosen``, whose inverter
takes its input behind the grant-select buffer ``place7880`` (77.0 ps).

Both new flops took leaf nets of the tree (``clkbal_218_net`` and
``clkbal_219_net``) and entered chain 5, which grew from 1,594 to 1,596
flops. Hold at the 32 ECO endpoints was 23.1 ps at worst with no delay
cell, and 31 changed nets were routed again globally.

``signoff run signoff/dts_eco1.toml --only design,bench,frozen,equiv -j 4
-D start=...`` on the last result passed all four groups. Equivalence proved
all 24,129 registers' next states, clocks and resets, 1,177 outputs and
2,600 macro inputs equal to the revision's synthesis with ``scan_en`` and
``scan_mode`` at 0. The frozen check counted 17 cells added and 1 removed,
and ``frozen.except`` now names the removed inverter. The bench passed 16
items with ``eco1_class1_run_max`` 3 and ``payload_rate_pct`` 97.5.

No run of this form was routed in detail, so hold and setup rest on
placement parasitics, and the detailed router, extraction, sign-off timing,
the antenna check and the GDS were not run. ``dts_eco2`` was not run again
after the changes to ``flow/eco_function.tcl`` and ``scripts/eco_cones.py``,
so its figures above are from the earlier stage. The grant loop misses the
100 ps that the plan keeps for it by 91.33 ps.

On the fenced floorplan
-----------------------

The base was built again on a floorplan whose fence keeps the shared
context logic out of the central channel, and both ECOs ran on copies of
its ``3_place.odb`` and ``4_cts.odb`` (RTL unchanged, the patches and the
rewire list as above). The first runs used the stage of commit 112fcb7 with
a report of the worst setup path through the pins that the patch rewires,
and after the patch also through the outputs of the new cells (commits
f5e9e96 and 22adb57). The patches were the same as on the old base,
so the counts stayed at 18 and 30 instances.

The enable behind a buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The class-1 search takes ``proceed`` from three copies of its buffer tree.
A scratch session on the copy of ``3_place.odb`` gave these (arrival at
SS, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Arrival (ps)
     - Class-1 search loads
   * - ``net8482``
     - ``place8483`` (``BUFx5``)
     - 525.7
     - 1 (``_1592_``)
   * - ``net8481``
     - ``place8482`` (``BUFx2``), on ``net8482``
     - 622.5
     - 7
   * - ``net8480``
     - ``place8481`` (``BUFx2``), on ``net8482``
     - 671.2
     - 10

The stage took the input of the new enable ``eco1_11`` from ``net8481``,
the earliest copy within reach of its loads, so ``_1592_`` moved from
525.7 ps to behind ``place8482`` and the AND. The loop fell from 133.19 to
98.99 ps::

   169.53  507.35 v u_sched/place8483/Y (BUFx5_ASAP7_75t_L)
    88.03  595.39 v u_sched/place8482/Y (BUFx2_ASAP7_75t_L)
    80.74  676.13 v u_sched/eco1_11/Y (AND2x6_ASAP7_75t_R)
    54.08  730.21 ^ u_sched/u_search_1/_1592_/Y (INVx1_ASAP7_75t_R)
             98.99   slack (MET)

A new gate that took over base loads now takes its input from the copy
that fed those loads in the base and arrives first (commit bd3b68f). The
enable then hangs on ``net8482``, where the base feeds ``_1592_``, and
drives all 18 loads. Its AND2x6 reaches them sooner than the two BUFx2 did,
so the loop gains over the base. On the clock tree the base's own worst
loop path runs through ``place8481`` (146.64 ps) to ``_1804_`` and keeps
88.68 ps, and after the ECO the worst runs through ``_1592_``::

   Took u_sched/eco1_11/B from u_sched/net8482, the earliest of 3 copies that fed its loads in the base (1119.3 ps)
   169.70 1084.43 v u_sched/place8483/Y (BUFx5_ASAP7_75t_L)
   116.71 1201.13 v u_sched/eco1_11/Y (AND2x6_ASAP7_75t_R)
    55.83 1256.97 ^ u_sched/u_search_1/_1592_/Y (INVx1_ASAP7_75t_R)
            104.36   slack (MET)

Every other input keeps the earlier rule, and on both databases
``dts_eco2`` took the same inputs and wrote the same patch with both forms
of the stage. A form that tried every copy of each buffered input with the
timer, before the new gates were sized and their flops clocked, took 30
minutes and left the loop at -67.61 ps on ``3_place.odb``, so it was
dropped.

Results
~~~~~~~

Grant loop and touched paths are setup slack at SS on placement parasitics.
The touched paths are the worst through the pins that the patch rewires,
before it and after it. Instances are from ``scripts/eco_count.py``, which
agreed with ``cells_added`` and ``cells_removed`` of sign-off's frozen
check in every run. ``signoff run signoff/dts_ecoN.toml --only GROUP -j 4
-D start=...`` passed design, bench, frozen and equiv in every row. Design
and bench need only the sources and ran once per revision (16 bench items,
``eco1_class1_run_max`` 3, ``eco2_min_credits_at_send`` 4,
``payload_rate_pct`` 97.5). Equivalence proved all 24,129 registers, 1,177
outputs and 2,600 macro inputs with ``scan_en`` and ``scan_mode`` at 0.

.. list-table::
   :header-rows: 1

   * - Revision, start, stage commit
     - Instances
     - Grant loop before, after (ps)
     - Touched paths before, after (ps)
     - Worst hold at ECO endpoints (ps)
   * - ``dts_eco1``, ``3_place.odb``, f5e9e96
     - 18
     - +133.19, +98.99
     - +2.01, +10.02
     - 27.4
   * - ``dts_eco1``, ``3_place.odb``, bd3b68f
     - 18
     - +133.19, +149.00
     - +2.01, +9.85
     - 26.4
   * - ``dts_eco1``, ``4_cts.odb``, 22adb57
     - 18
     - +88.68, +54.18
     - +2.39, +6.92
     - 27.6
   * - ``dts_eco1``, ``4_cts.odb``, bd3b68f
     - 18
     - +88.68, +104.36
     - +2.39, +7.20
     - 27.2
   * - ``dts_eco2``, ``3_place.odb``, f5e9e96
     - 30
     - +133.19, +133.19
     - +524.26, +440.22
     - 40.1
   * - ``dts_eco2``, ``4_cts.odb``, 22adb57
     - 30
     - +88.68, +88.68
     - +496.23, +408.33
     - 23.8
The worst touched path of ``dts_eco1`` starts at a ``blocked_copy`` flop
and ends at an in-flight register on ``3_place.odb`` and at the class-0
pointer's clock gate on ``4_cts.odb``. It runs through ``found_1``, which
the base already had at +2.01 and +2.39 ps. The paths from the lanes'
``available`` flops, which reached -93.5 ps on the old base, are no longer
the worst. The ``dts_eco2`` figure before the patch on ``3_place.odb`` is
from a run of bd3b68f, because f5e9e96 did not find flop pins with
escaped brackets. On the clock tree both new flops of ``dts_eco1`` took the
leaf ``clkbal_773_net`` and entered chain 5 (1,594 to 1,596 flops).

What was not run
----------------

No trial had a routed base in detail, so hold was checked on placement
parasitics only, and the detailed router, the antenna check, extraction,
the GDS of a routed revision and the rest of sign-off were not run on
either revision. The GDS target was tried once, on the placed
``dts_eco2``. The fenced base's global-route database did not exist when
these runs were made, so the stage with the fed enable has not run on
global routes, and the ECO endpoints' hold on the fenced base rests on
placement parasitics with the tree's propagated clocks.
