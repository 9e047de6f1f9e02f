# Murmanite-DTS

Murmanite-DTS is the datatype gather scheduler (`dts`) of a 400 Gb/s HPC NIC,
one per port. It holds up to 256 concurrent MPI messages, walks each
message's derived datatype of up to three nested levels, issues tagged host
reads of at most one 64-byte line, and packs the completions, which return out
of order, into an in-order 512-bit credited payload stream for the packet
builder. A register ring on its own clock sets the quantum of each class. The
block is one flat level in ASAP7 at 800 MHz with 16 SRAM macros and four
gather lanes.

<img src="runs/final_units_r16.png" width="480" alt="Final layout of dts, cells by unit">

The picture is the final database of run `dts_r16` (current RTL; macros
grey, cells coloured by unit; fill and taps left out). `runs/final_r7.png`
shows the routed layers of the older run `dts_r7`, and
`runs/drc_markers_r7.png` where its detailed router's violations lay. RTL
freeze was declared at commit ccee8df. `runs/placed_r13.png` shows the
placement of the current floorplan (run `dts_r13`), with the four context
banks in one column at the west edge, and `runs/routed_units_r15.png` the
routed database of the current RTL before the closing stage (run
`dts_r15`).

**The design is not signed off.** The open items are listed in
`signoff/pending` and in the table below. The current RTL (commit 736d321
and later) has been placed, given its clock tree and routed globally
(`dts_r14`), routed in detail to no violation (`dts_r15`), and taken
through the closing stage, the final database and GDS (`dts_r16`, and
`dts_r17` with the router's patches kept; runs/route.rst). On the GDS of `dts_r17`, sign-off's drc and lvs
pass; setup (-153.78 ps at func SS), hold (-28.56 ps at FF) and slew
(1,916 pins at SS) miss, and its routing, clocks and ir checks did not
report before that run was stopped (runs/signoff.rst).

`make signoff` from a clean checkout of commit 809d33c stopped in the
closing stage's detailed route with connectivity breaks (`net2389`,
`scan_in[14]`). The closing stage now takes the wires off every signal
net after its repairs and routes the design again from the start (commit
8ac27df), and writes its database before extracting it (commit e0186b1):
on the routed database of `dts_r15` it ran through in 76 minutes with no
break, and both nets are routed in its database. Not yet run on this
layout: the ECO revisions' stages and their sign-off levels, which `make
signoff` runs after the base's GDS, and a whole sign-off run of the base
to its verdict, so `runs/signoff.csv` is still that of run `dts_r7` and
the record check is listed as open (runs/signoff.rst).

## Targets and measured results

Every figure names its run (a row of `runs/runs.csv` or a sign-off run) and
the commit it was made on. Clocks are ideal in placement figures. The design
is flat, so its timing is already flat: there is no hierarchy to time across.

| Target (specification) | Measured | Run, commit | Status |
|---|---|---|---|
| Core clock 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | WNS +1.78 ps, TNS 0 after placement | `dts_r6` placement, commit 93f4d35 (RTL be3c6a4) | placement target (-62 ps) met |
| Same, after the clock tree | WNS -16.2 ps; clk skew 71.6 ps at SS, 41.8 ps at FF, with the clock gates split at macro columns | `dts_r7` clock tree (runs/cts.rst), commit d684a37 | open |
| Same, after the clock tree, spread placement | WNS -6.19 ps, hold -9.90 ps after the tree's repair (4,757 hold buffers); clk skew 88.0 ps late, 53.6 ps early | `dts_r8` clock tree (runs/route.rst), commit 210df4c | open |
| Same, on global routes | WNS -593.0 ps before repair; -23.14 ps (one endpoint) after two rounds of setup repair, each closed by an incremental route | `dts_r7` global route (runs/route.rst), commit 048b515 | open |
| Same, after the clock tree, padded placement | WNS -3.86 ps, hold -17.08 ps after the tree's repair (9,942 hold buffers); densest 10 um tile 63.4% of its area, none above the 75% ceiling (93.0% in `dts_r7`); the same figures again from the committed flow, with the port-leaf rule and gate sizing | `dts_r9` clock tree (runs/route.rst), commit 7be9f8e; `dts_r10b` clock tree, commit 2ba84f0 | open |
| Same, on global routes, spread placement | WNS -1.78 ps (one endpoint) after two setup rounds; hold -3.26 ps after hold repair (341 buffers); no overflow | `dts_r8` global route (runs/route.rst), commit 210df4c | open: the detailed route of `dts_r8` had 178,821 violations at 80% of iteration 0 and had not finished (runs/route.rst) |
| Same, on global routes, padded placement | no overflow, 3,725,502 um; setup -599.46 ps and hold -129.56 ps before repair, latest clk arrival 591.1 ps once the trunk has double width on M4 to M7 (838.3 ps without); the same figures again from the committed flow | `dts_r9` global route trial e (runs/route.rst), commit a3ec3c8; `dts_r10b` global route, commit 2ba84f0 | open: setup repair on these routes had not finished at the stop |
| Same, sign-off on the final layout | setup -1,077.7 ps at func SS (5,134 endpoints), -502.7 ps at TT; hold -166.9 ps at FF, on wires routed without any repair on the global routes. The worst paths cross the east context-bank column because the placer puts bank muxes, a decoder and queue logic of all four banks in the central channel (doc/design_review.rst F3) | whole sign-off run on `dts_r11`, stopped after the ir group (runs/signoff.rst), commit 2cc961d | open |
| Same, with the central channel fenced for the west queues | placement -4.27 ps (grant loop +133.19 ps), the channel holding only its 4,205 fence cells; after the tree -37.96 ps, hold -62.11 ps (9,073 hold buffers), clk skew 199.0 ps late, six channel tiles at up to 78.6% against the 75% ceiling; global route still removing overflow after 15 extra iterations (93,902 after two in a scratch route, 4,100,121 um), because 2,706 nets cross the east bank column, 1,148 of them from west queue flops to the shared bypass select | `dts_r12` placement, tree and global route (runs/route.rst), commits 5fa11e0 and e73beb6 | open: the fence moves the crossing instead of removing it; the global route was stopped, so setup on its routes was not measured |
| Same, one column of context banks at the west edge (review rows G1 to G3) | placement -5.50 ps, TNS -10.05 ps, hold -9.08 ps (ideal clocks), 19,586 um2 of cells; after the tree -4.75 ps and hold -6.25 ps (9,512 hold buffers), clk skew 88.7 ps late and 66.4 ps early, densest 10 um tile 65.0%; global route without overflow after 11 extra iterations, 3,506,984 um (93,902 overflow in a scratch route of the fenced tree of `dts_r12`); on those routes -247.90 ps and hold -57.18 ps before repair, and after the stage's repair -7.93 ps (TNS -51.27 ps) and hold +0.47 ps, with the grant loop at +118.49 ps; the detailed router on the routes before repair had 73,365 violations after iteration 0, 18,000 after 1 and 15,918 after 2 (75,457 and 18,218 for `dts_r11`), each iteration taking 35 to 49 minutes on seven threads | `dts_r13` placement, tree, global route and detailed route (runs/route.rst), commits d5e2bf1 and bdaeca1 | open: the detailed route had not finished at the session's end, and the repaired global routes were not routed in detail; no timing on routed wires |
| Same, routed in detail (one bank column) | the repaired global routes routed to no violation after 44 iterations (76,195 after iteration 0, 1,755 after 3, 5 after 10, 1 from 11 to 41), 2 h 46 min on ten threads at 27.9 GB, 3,247,962 um, no antenna violation; on the extracted routed wires before closing: setup -214.37 ps at SS (bank 3 write data, TNS -69,492.70 ps), hold -10.09 ps, worst slew 642.48 ps; the closing stage's repairs (19 leaves split or moved, 3,082 slew buffers, 328 hold buffers) reach +0.15 ps setup and +5.03 ps hold before its reroute, with new nets unextracted | `dts_r13` detailed route and closing (runs/route.rst), commit 4eb70e7 and the closing fix e4804b6 | open: the closing stage's incremental global route of 7,669 nets did not end in 77 minutes and was stopped, so there is no closing or final database, GDS or sign-off on this route; the extracted wire capacitance is 1.24 to 1.62 times the stages' estimate on six probed nets, not yet fitted (runs/route.rst) |
| Same, RTL with the one-edge reset change (`dts_r14`) | placement +1.54 ps, hold -6.32 ps, grant loop +91.99 ps; after the tree -68.20 ps (datatype-table address, its macro clocked 138.7 ps before the launching flop), hold -8.63 ps; global route without overflow, 3,460,116 um, -216.06 ps and hold -65.96 ps before repair, and after the stage's repair -15.20 ps (TNS -53.12 ps), hold -22.19 ps on two scan inputs, grant loop +123.73 ps | `dts_r14` placement, tree and global route (runs/route.rst), commits 1868216 and 70a04d8 | open: the hold repair on the global routes stalls on two scan inputs behind one slow clock buffer and is bounded; not routed in detail |
| Same, routed in detail (`dts_r15`, current RTL) | stages up to the global route repeat `dts_r14`; the repaired global routes routed to no violation in 10 iterations (75,003 after iteration 0, 1,485 after 3, 0 after 9), 59 min on ten threads at 27.5 GB, 3,208,064 um, no antenna violation; on the extracted routed wires before closing: setup -163.11 ps at SS (bank 3 write data, TNS -59,626.97 ps), reset bound -38.40 ps, hold -26.77 ps, worst slew 722.53 ps | `dts_r15` detailed route (runs/route.rst), commit 8cb4e49 | open: the closing stage of commit 8cb4e49 repaired setup to +0.02 ps and hold to +5.04 ps, and its incremental global route of the changed nets did not end in 89 minutes and was stopped; the closing stage of commit 8ac27df ran on this route as `dts_r16` (next row) |
| Same, closing stage with every net routed again (`dts_r16`, `dts_r17`, current RTL) | repairs as in `dts_r15` (setup +0.02 ps, hold +5.04 ps before the route); then every signal net routed again: global route without overflow in 8 min 38 s, detailed route to no violation in 9 iterations (75,886 after iteration 0, 0 after 8), about 50 min on ten threads at 32.0 GB, 3,210,111 um, no antenna violation; on the extracted new wires setup -153.78 ps at SS (the enable of clock gate `u_cmd/u_init_gate/u_cell_side4`, TNS -11,520.92 ps), reset bound -57.36 ps, hold -28.56 ps, worst slew 670.23 ps; final database of 144,223 core cells (22,536.4 um2, 52.2% without fill) and its GDS. Sign-off on `dts_r16` (stopped before its last groups): setup -153.78 ps at func SS (364 endpoints), -64.17 ps at shift SS, hold -28.56 ps at FF (162 endpoints), 1,916 slew misses at SS; drc and lvs failed because the stage saved its wires after extraction, without the router's patches (fixed in `dts_r17`) | `dts_r16` closing, final and sign-off (runs/route.rst, runs/signoff.rst), commit 8ac27df; `dts_r17` closing and final, commit e0186b1; both on the routed database of `dts_r15` | open: the repairs were computed on the wires of `dts_r15` and the stage does not repair again after its own route, so setup, hold and slew miss; sign-off groups on `dts_r17`: drc and lvs pass, slack and electrical as on `dts_r16`, routing, clocks and ir not reported (the run was stopped) |
| Hold at FF, 8 ps uncertainty | -30.2 ps after the tree's repair (10,623 hold buffers); -26.4 ps on the global routes, not repaired there; -26.1 ps at func FF in sign-off (187 endpoints), every one of the 2,506 macro inputs met (worst +1.0 ps, design review R12) | `dts_r7` clock tree and global route, commits d684a37 and 048b515; sign-off run (runs/signoff.rst), commit 5bd78b8 | open (RSZ-0064 in the tree's repair) |
| Clock-pin slew at most 60 ps at TT | 40 register clock pins over 100 ps at SS (about 60 ps at TT) after the tree, the worst 206.3 ps behind the 23-load leaf `clkbuf_3_5__f_u_cpl/pin_clock_side6`; no clock gate over 80 ps at SS; 43 pins over 60 ps at TT in sign-off on `dts_r7` | `dts_r10b` clock tree (runs/route.rst), commit 2ba84f0; sign-off run on `dts_r7`, commit 5bd78b8 | open: the leaf split of `make closing` ran in `dts_r16` and `dts_r17` (16 leaves split or moved, at 80 ps at SS); sign-off's clocks check did not report on `dts_r17` before that run was stopped |
| Ring clock 100 MHz, asynchronous | crossings bounded; early sign-off sdc, constrained and exceptions pass in both modes | CI, commit e01a434 | constraints done; timing not signed off |
| Modes func and shift (100 MHz), full scan, clock gating | 16 chains (1,593 to 1,594 flops on clk, 224 on ring_clk, 24,131 in all), scan shift simulation passes on every chain, about 400 ICGx1 gates | `make check-scan` on the placed database of `dts_r14`, commit 1868216 | shift timing not signed off |
| Port budgets (commands 450 ps, completions 500, credits 500, receive bus 600, reads 550, payload 650, ring 4 ns) | sign-off sdc, constrained and exceptions pass; clk port skew 153 ps against 62.5 ps on 2 of 1,851 port registers (`gen_lane[2].u_lane/next_context[134]`) at TT and FF in sign-off; the own check scripts/port_clock_skew.tcl finds 145 clk port registers beyond 30 ps of the mean at SS and 84 at FF on the clock tree of `dts_r13` (worst `u_cpl/cpl_data_q[373]` at -53.5 ps), and 2 at SS and 23 at FF on the tree of `dts_r14` (worst `u_cpl/cpl_data_q[253]` at +45.5 ps at FF) | whole sign-off run on `dts_r11` (runs/signoff.rst), commit 2cc961d; `dts_r13` clock tree (runs/route.rst), commit d5e2bf1; `dts_r14` clock tree (runs/runs.csv), commit 1868216 | open: the current floorplan has had no sign-off run, and the trees of `dts_r13` and `dts_r14` miss the own check |
| Outline about 1.6:1, wide side north, 46% at RTL freeze | die 374.60 x 236.52 um, core 369.20 x 231.12 um, 46.3% | `dts_r4`, RTL freeze ccee8df | met, outline fixed |
| Pin sides and bit order, receive bus west to east | scripts/check_floorplan.py passes | CI, commit e01a434 | met |
| Signals on M1 to M7 | flow settings, checked by scripts/check_floorplan.py; the routed database uses M2 to M7 | CI, commit e01a434; `dts_r7` detailed route, commit f383747 | met |
| SLVT at most 28% of instances | 13.4% after placement; 13.6% of 132,586 logic instances on the final database | `dts_r6` placement, commit 93f4d35; scripts/slvt_share.py on `dts_r7` final, commit f383747 | met |
| Static IR drop 2.5% per rail, macro powers as locked | VSS 4.05% (28.4 mV, at x = 3.6 um on the west edge), VDD within 2.5%, with the M8 and M9 mesh at 10.8 um and the M5 straps at 10.8 um, from the first bump array; VDD 3.73% and VSS 5.71% on `dts_r7`. Estimate with the derived 32.4 um bump array (doc/integration.rst): VDD 1.97%, VSS 2.18% on the clock-tree database, VDD 2.42% and VSS 3.79% on the placed one (clock gates before the tree), within 1 mV of the first array everywhere | sign-off run on `dts_r11` (runs/signoff.rst), commit 2cc961d; scripts/ir_estimate.tcl on the build of commit 112fcb7 (runs/signoff.rst, IR estimate of the bump arrays) | open: sign-off has not run with the new array; the west-edge VSS spot lies on a rail above context banks 1 and 3 without via stacks (macro-grid halo), and a 1.0 um halo, not committed, takes it from 14.2 to 4.9 mV in the estimate |
| Payload rate, `payload_rate_pct` at least 95 | 97.5 at four lanes; 63.6 to 64.9 at five lanes over five seeds, because a lane's 102 tags cannot hold a quantum and the next at completion latencies near 256 cycles (doc/plan.rst, Quanta) | bench, commit 1868216; scripts/lane_rate.sh (runs/bench.rst), commit 1868216 | met at four lanes, the built value, in RTL simulation; five lanes miss it |
| Unaligned dense 16-byte blocks (limit of the walker, about 80) | 79.9 at four lanes; 60.2 to 60.9 at five | bench and scripts/lane_rate.sh, commit 1868216 | as planned at four lanes |
| Grant loop at least 100 ps of slack for ECO 1 | +139.85 ps after placement with two sites of padding a side (+111.41 ps in `dts_r8`, +83.4 ps in `dts_r7`); on the fenced floorplan +133.19 ps after placement and +88.68 ps on the clock tree, where the clock reaches the launching `grant_lane` flop 78 ps after the capturing `in_flight` flop; on the single bank column +84.97 ps after placement and +89.72 ps on the tree, +118.49 ps on the repaired global routes, where the repair holds it to 100 ps | `dts_r9` placement (runs/route.rst), commit 7be9f8e; the fenced base's `3_place.odb` and `4_cts.odb` in the ECO stage (runs/eco.rst), commit bd3b68f; `dts_r13` placement, tree and global route (runs/route.rst), commits d5e2bf1 and bdaeca1 | met on the repaired global routes of `dts_r13`, below 100 ps on its placement and tree; not yet measured on routed wires |
| Testbench, mutants, coverage | 11 runs pass, among them one-edge core and ring resets and the counter copy at power-up (runs/bench.rst); mutants 28 of 30 and 20 of 20 in control; 99.8% of lines, 98.6% of branches | `signoff run --only lock,design,bench,mutants,coverage`, commit 1868216 | met; of the two survivors, bit 5 of the quantum limit 64 in `gen_lane[1]`'s grant units is an equivalent mutant, and `u_cpl.entry_ready_next[0]` stuck at 0 in `write_entry_idle` changes only `cpl_ready` timing, which the interface does not specify: a listed weakness of the bench (runs/signoff.rst) |
| Detailed routing, GDS, full sign-off | routed database after iteration 0 of the detailed router (273,487 violations, 2,743,645 um, 1 hour 41 minutes on 12 threads, 47.8 GB peak); fill (49.8% without it), GDS, and a whole sign-off run in both modes (2 hours 22 minutes): 21 checks pass, routing (240,187 violations, no open net), drc (29 of 32 rule items), lvs (3,189 shorts), ir, slack, clocks (43 clock pins over 60 ps at TT) and electrical (28,617 slew misses at SS) open, record failed only on its stale pending row. Own checks: scan shift, four-state, SLVT and utilization pass, port clock arrival fails (172 clk port registers beyond 30 ps of the mean of all clk registers at SS) | `dts_r7` detailed route (runs/route.rst), commit f383747; sign-off run (runs/signoff.rst), commit 5bd78b8 | open: the violations follow local cell density, worst in the scheduler at 83 to 93% cell area (runs/drc_markers_r7.png) |
| Detailed routing of the padded placement | with the clock trunk at the default width, the router converged on the global routes before repair: 75,457 violations after iteration 0, 18,218 after 1, 1,210 after 3, 2 from iteration 9 to its limit of 64 (M4 spacing where two context banks abut), 1 h 42 min on six threads at 27.1 GB; sign-off drc and lvs pass on its GDS. The trunk rule had caused the rectangle-only markers and most M4 and M5 spacing (169,446 after iteration 0 with it) and broke every incremental global route | `dts_r11` detailed route and sign-off (runs/route.rst, runs/signoff.rst), commit 2cc961d on the tree of `dts_r10b` | open: the bank gap (commit 64b2966) and the route of the repaired global routes have not run; the sign-off run was stopped before its routing check |
| ECO 1 and ECO 2, at most 300 instances each, new flops on existing clock leaves and chains | specified (doc/interface.rst, Revisions); bench runs `share` and `credit_stall` pass on the patched RTL (run length 3, credits at send 4). On the fenced base: `dts_eco1` bars class 1 from its count's flops alone, adds 15 gates and 2 flops and removes 1 inverter (18 instances, both flops on the leaf net `clkbal_773_net` and in chain 5), `dts_eco2` adds 22 gates and removes 8 (30); sign-off's design, bench, frozen and equiv pass on both; grant loop after ECO 1 +104.36 ps on the clock tree (+88.68 ps before) and +149.00 ps after placement (+133.19 ps before), with the enable fed where the base feeds the class-1 search; on the placement of the single bank column (`dts_r13`) `dts_eco1` has 18 instances and takes the grant loop from +84.97 to +91.52 ps, and `dts_eco2` has 32; started from its repaired global routes, `dts_eco1` takes the loop from +144.24 to +154.03 ps on placement parasitics (18 instances) and `dts_eco2` leaves it unchanged (32 instances); on the mended RTL both revisions' patches apply and design and bench pass (commit 1868216, with the bench patches rebased) | runs/eco.rst, the fenced base's `3_place.odb` and `4_cts.odb`, commit bd3b68f; `dts_r13` 3_place and 5_1_grt in the ECO stage (runs/runs.csv), commits d5e2bf1 and bdaeca1 | open: neither revision is routed in detail or signed off |

Cell counts are well above the plan's estimate of about 48,000 instances:
synthesis of the frozen RTL gives 113,846 cells (runs/synthesis.rst gives
the count by unit). The storage that the plan names and the ASAP7 mapping
(flops with only an inverted output, no 2:1 mux cell) account for it; no
function was cut to meet the estimate.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI checks, two jobs at a time: lock, design, bench, mutants and coverage beside the flow through scan stitching, then the design and floorplan checks beside the early sign-off run on the placed database, and `make changed-nets` |
| `make bench` | `signoff run signoff/dts.toml --only design,bench` |
| `make synth`, `make floorplan`, `make place` | Synthesis (ORFS) and the project's own floorplan, power grid, placement and scan stages |
| `make cts`, `make groute`, `make route`, `make final`, `make gds`, `make views`, `make check-views` | Clock tree, global routing with setup repair and the congestion map, detailed routing, fill, the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) and their check |
| `make closing` | Repairs on the routed database (extracted slew, setup and hold, clock-leaf split), then a global and detailed route of every signal net from the start; `make final` starts from its database |
| `make changed-nets` | Routes the stock flow's small example block (gcd) and checks the rule by which a repair or ECO on a routed database finds the nets to route again (the ECO stage routes those nets alone): after a buffer removal and a pin swap the route must end with the rule and stop on a connectivity break without the pin comparison (tests/test_changed_nets.sh, about 3 minutes) |
| `make own-checks` | The project's own checks: scan shift through every chain, four-state reset simulation, SLVT share, utilization, port-register clock arrival |
| `make dts_eco1-final`, `make dts_eco2-final` | The functional ECO of each revision on the base's final database (`ECO_START` names another), its instance count and, with `-gds`, its GDS; `-synth` synthesizes the revision alone (doc/flow.rst, Functional ECOs) |
| `make eco-count-test` | The ECO instance count on database pairs at and over its limit of 300 |
| `make model` | The Murphi models of the message protocol and the context pipeline (outside CI) |
| `make signoff` | Every stage from a clean checkout to GDS, then the full sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3, and rumur (Debian package `rumur`, for `make model` only).
`build/` holds every generated file and is never committed.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The specification: units, pipeline, memories, floorplan, clocking, sizes and margins |
| `doc/interface.rst` | Ports, commands, ring protocol, registers, reset cycles, and the outcome where requests meet |
| `doc/integration.rst` | Notes for chip integration |
| `doc/design_review.rst` | The plan's review findings and the runs that cover them |
| `doc/models.rst` | The protocol models, what they cover and leave out |
| `doc/flow.rst` | The physical flow and its stages |
| `runs/` | The table of runs and a record of each run that decided something |
