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

What was not run
----------------

No trial had a routed base in detail, so hold was checked on placement
parasitics only, and the detailed router, the antenna check, extraction, the GDS of a routed revision and the
rest of sign-off were not run on either revision. The GDS target was tried
once, on the placed ``dts_eco2``.
