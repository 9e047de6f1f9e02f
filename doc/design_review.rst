DTS design review
=================

The plan was reviewed by reading before any design work, against the
requirements. Each fault below was shown with a concrete failing case, and the
specification in doc/plan.rst and doc/interface.rst now carries its fix. Rows
R1 to R16 come from that review. Rows S1 to S5 are faults of the same plan
that a later reading found, and the plan has since taken their fixes. Where a
later row or the RTL as built changes an earlier fix, the table gives the fix
that stands.

The last column names the runs and checks that cover each row and their
results. Testbench results come from ``signoff run --only design,bench`` on
the RTL of commit ff90c36 and later, in which all eleven runs pass, and model
results from ``make model``, in which both models pass. A check that has not
run yet is marked planned.

A serious fault loses or corrupts data, hangs the block, or misses the
throughput goal in the workload run. A minor fault costs throughput outside
the workload run or makes an estimate wrong.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Completions chose a staging bank by ``tag[0]`` while the drain
       alternates banks. Tags 130, 132, 134, 136 and 138 fill the buffer of
       bank 0 by the fourth cycle, and ``cpl_ready`` drops or the drain loses a
       cycle (84% in a queue model of the workload).
     - serious
     - A completion goes to the bank that the drain does not read in that
       cycle. Tags 2r and 2r+1 share row r of both banks with a flag per row,
       and a pooled four-beat write buffer takes the rest.
     - Passed: ``+test=workload`` (``payload_rate_pct`` 97.2, goal 95),
       ``+test=parity`` (``parity_rate_pct`` 97.7, at least 90)
   * - R2
     - The record write at issue and the record read at drain meet on
       single-port banks with no buffer (75% to 84%).
     - serious
     - A four-entry record write buffer.
     - Passed: ``+test=workload`` (``payload_rate_pct`` 97.2)
   * - R3
     - With 3 credits and none returned, beats leave at counts 3, 2 and 1,
       because the stall is decided one cycle late. Under ECO 2 a beat leaves
       at a count of 3.
     - serious
     - The stall register is loaded from a compare of the next count. ECO 2
       changes only the constant.
     - Passed: ``+test=starve`` at threshold 2, message model (a planted
       stall from the current count is caught). Planned: the ECO 2 bench at
       threshold 4.
   * - R4
     - A lane that ends a one-segment quantum receives its next context seven
       or eight cycles after its last segment, against five.
     - serious
     - The scheduler keeps the datatype ids and looks the granted one up
       behind the grant register. Both macros are read in the cycle after the
       grant decision, the corrected context and the descriptor are
       registered into the lane's next slot, and the slot is promoted a cycle
       later. One-segment messages leave four cycles between the segments of
       a lane.
     - Passed: ``+test=reload`` (``reload_read_rate_pct`` 100, at least 80),
       context model (regrant in four cycles)
   * - R5
     - The last-of-quantum flag returns with the record two or three cycles
       after the drain must choose its next read (3% to 4.5% lost at 4 KB
       quanta).
     - minor
     - The flag is also held in 512 flops, set at read issue.
     - Passed: ``+test=workload`` (``payload_rate_pct`` 97.2)
   * - R6
     - From a base at byte 8 the block that crosses each line takes two
       segments, and four lanes issue 51.2 bytes a cycle (80%).
     - minor
     - None in hardware. The full rate would need two segments a cycle in a
       lane or a fifth lane, and the goal is set on aligned bases. The plan
       gives 80% as a limit of the walker at four lanes.
     - Passed: ``+test=unaligned`` (``unaligned_rate_pct`` 79.4, limit 80)
   * - R7
     - Message 5 gets a double error and is granted again. Its quantum issues
       no read and never completes, the order queue fills at 32 and all
       messages hang. A quantum register, element count or block length of 0
       does the same.
     - serious
     - Each quantum takes at least one tag. A quantum without host data writes
       a "no read" record and sets its arrived bit (see S1). A quantum value
       of 0 is taken as 64 units (see S4), zero counts and block lengths are
       dropped and counted, and no empty quantum is granted.
     - Passed: ``+test=inject`` (double errors in mid-traffic, 24
       uncorrectable initial contexts), ``+test=errors`` (zero counts, block
       lengths and quantum registers, messages of whole quanta), message
       model
   * - R8
     - After a core reset alone the count is 0 and a builder that was not
       reset returns nothing, and payload does not restart. Credits returned just
       after ``rst_n`` rises are lost in the synchronizer, and ``cmd_ready``
       stays high for two cycles after ``rst_n`` falls.
     - serious
     - The builder and the host interface share ``rst_n``. doc/interface.rst
       gives the cycles, counted from each edge of each reset pin, at which
       each port stops and starts accepting.
     - Passed: ``+test=core_reset``, ``+test=ring_reset`` (a transfer in the
       first accepting cycle and in the cycle before it)
   * - R9
     - The ring writes a class-1 quantum of 16 units, ``rst_n`` pulses, the
       core copy returns to its default, and the ring does not send again.
     - serious
     - A "core ready" level crosses to ``ring_clk``, and the ring side sends
       both quanta again when it rises. The core copy resets to 64 units.
     - Passed: ``+test=core_reset`` (quanta of 8 and 16 units on the payload
       after the reset, as the ring registers hold)
   * - R10
     - A node leaves reset between the header and the data flit of a passing
       access, takes the data flit as a header and, with a hop field of 0,
       writes the following flit into its registers.
     - serious
     - ``ring_in_sop`` and ``ring_out_sop`` mark headers. After its reset a
       node takes an access only from the next header and forwards fragments
       untouched.
     - Passed: ``+test=ring_reset`` (reset released between the header and
       the data flit)
   * - R11
     - The context-bank channel (10 x 93.6 um, about 560 um2 of rows) was to
       hold 2,080 scan flops (758 um2) and about 370 um2 of decoders and
       muxes.
     - serious
     - A channel of about 24 um holds only the address and write-data
       registers and the hold buffers. The muxes, decoders and encoders stand
       at the end of the block beside the lanes.
     - Planned: scripts/check_floorplan.py as a CI check (channel widths,
       keep-outs), not yet run in CI. The script met every target on the
       database of runs/global_place_scan_enable.rst.
   * - R12
     - A scan flop at FF has about 54 ps of clock-to-output after derate,
       against the 50 ps macro input hold plus 10% and 8 ps, which gives -4
       to -34 ps on all 2,584 macro inputs. A 25 fF macro clock pin on a
       loaded BUFx4 leaf has 94 ps of slew, above 60 ps.
     - serious
     - Each macro pair hangs on a separate leaf, balanced 40 to 50 ps ahead of
       its channel registers.
     - Planned: hold at FF and clock slew in the first full sign-off run,
       which has not been made. No clock tree has been built yet.
   * - R13
     - The storage that the plan named is 14,476 flops before the lane
       descriptors and the order queue, and 8,000 um2 of cells left
       0.081 um2 for each other cell.
     - minor
     - 15,000 to 17,500 flops and about 9,800 um2 of cells as estimates, and
       a core sized by the floorplan stage from the synthesized cell area.
     - runs/synthesis.rst: 23,700 flops and 15,362 um2 of cells, above both
       estimates. The core grew to 367.2 x 229.5 um at 46.3%. At RTL freeze
       (commit ccee8df) the outline is fixed at a core of 369.20 x 231.12 um.
   * - R14
     - Adding the specified 3 mW to the 2.28 mW that the Liberty of each
       macro already gives counted it twice (5.28 mW).
     - minor
     - The limits add 0.72 mW to each 64x256 and 256x128 macro and nothing to
       the 256x64 macros. Macro clocks are not gated.
     - Planned: power and IR drop in the first full sign-off run, which has
       not been made.
   * - R15
     - At 16-byte blocks three lanes issue 48 bytes a cycle (75%).
     - minor
     - ``LANES`` is 4.
     - Passed: ``+test=workload`` (``payload_rate_pct`` 97.2)
   * - R16
     - The injection register is in the ring domain and had no crossing, and
       "the next writeback" was undefined for two writebacks in a cycle or a
       bypassed load.
     - minor
     - The request crosses with the quanta handshake and flips bits at the
       encoder output ahead of the queue. doc/interface.rst picks the row of
       the lowest-numbered bank when several rows enter queues in one cycle.
     - Passed: ``+test=inject`` (each of the 256 columns flipped alone,
       through the bypass and from the banks)
   * - S1
     - A "no read" quantum set its arrived bit when its record entered the
       write buffer. The drain reaches it first, reads the previous record of
       that tag from the SRAM and sends old data in place of the ``pay_err``
       beat.
     - serious
     - The arrived bit is set only after the record has been written to the
       record memory.
     - dts_rdq sets the bit at the memory write. Passed: ``+test=inject``,
       message model.
   * - S2
     - The last writeback of a finished message waits in its bank queue while
       a new ``START`` of the same message id writes the initial context
       straight into the bank. The queued writeback then overwrites it.
     - serious
     - The initial context goes through the same queue, in order, and the
       message becomes active only when it has entered the queue.
     - Initial contexts go through the writeback queue in the RTL. Passed:
       ``+test=classes`` (all 256 messages started again), ``+test=errors``
       (a message started again as soon as it ends), message and context
       models.
   * - S3
     - A core reset shorter than a ``ring_clk`` period drops and restores
       "core ready" between two ``ring_clk`` edges. The ring side does not
       resend, and the core runs on 64 units while the ring registers hold
       other values.
     - serious
     - "Core ready" stays low for at least 32 ``clk`` cycles (40 ns, four
       ``ring_clk`` periods) after each core reset.
     - Passed: ``+test=core_reset`` (a core reset of four ``clk`` cycles in
       mid-traffic)
   * - S4
     - A legal quantum register of 0 (1,024 units) needs far more tags than
       the 128 of a lane. The head lane issues alone, and the payload rate
       falls to about 28%, or about 50% at 256 units.
     - minor
     - Quanta take 1 to 64 units, and 0 or a value above 64 is taken as 64.
       The effective quantum is the smaller of the class quantum and the limit
       of the message.
     - Passed: ``+test=errors`` (quantum registers of 0 and 100),
       ``+test=classes`` (quanta against limits in both classes, and
       quanta of 65 and 96 under limits of 0 and 65 to 127)
   * - S5
     - The first accepting cycle after a reset was given as one exact cycle.
       In silicon the synchronizer can take the rising reset one edge late,
       and a builder that returns an initial credit in the stated cycle loses
       it.
     - serious
     - doc/interface.rst gives the first accepting cycle as a range of two
       cycles, and the builder returns its initial credits only from the later
       one.
     - Passed: ``+test=core_reset`` (credits offered in cycles 2 and 3 after
       a reset, builder credits from cycle 4), ``+test=ring_reset`` (an
       access in the first accepting cycle). The synchronizer uncertainty
       itself is not simulated.

R11, R12 and R14 have only planned checks so far, and the ECO 2 part of R3 is
planned too. Their rows get results when CI and the first full sign-off run
have been made.

Context bank floorplan
----------------------

The four context banks (``fakeram7_64x256``, 33.25 x 46.8 um) form a 2 x 2
block at the west side. All four stand in ``MY`` with their M4 pins on the
east edge. The west column spans x = 2.70 to 35.95 um, the central channel
35.95 to 59.95 um and the east column 59.95 to 93.20 um. Commit 64b2966 stands
the two banks of a column 1.08 um (four row heights) apart, where they used to
abut at y = 91.056 um. Only the floorplan stage has run with it, and it placed
the lower banks at y = 43.152 um and the upper banks at 91.056 um. Rows F1 to
F4 judge that change against the requirements and the floorplan of
doc/plan.rst. The channel figures in F3 come from the placement and global
routes of the abutted floorplan, because nothing after the floorplan stage has
run on the new one.

In these rows a serious fault leaves a detailed-route marker, or setup slack
outside the placement target of -62 ps. A minor fault wastes rows or leaves a
rule of the plan unchecked.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - With the banks of a column abutted, the detailed route of run
       ``dts_r11`` left two M4 spacing markers, one in each column, at the
       top pin of the lower bank where the M4 obstruction of the upper bank
       begins.
     - serious
     - The banks of a column stand apart (commit 64b2966). As placed, the gap
       is 91.056 - 43.152 - 46.8 = 1.104 um, many times the M4 spacing of
       the PDK. The height that the floorplan stage needs grows to 84.0 + 12
       + 2 x 46.8 + 1.08 + 14 = 204.7 um, below the locked core height of
       231.12 um, so the outline does not change. The lower banks move down
       by 1.1 um and still leave 40.45 um above the south core edge for the
       ring.
     - Planned: detailed route of the new floorplan, which has not run.
   * - F2
     - Because 46.8 um is not a whole number of 0.27 um rows, the gap holds
       three whole rows (y = 90.18 to 90.99 um) and two partial ones, not
       the four rows that the comment and the commit name. The change puts
       no blockage over these 33.25 um strips, and the plan gives no halo
       width. Unless the halos of the two banks cover the 1.104 um between
       them, the placer can fill the strips with cells beside the same top
       pins that the gap is meant to free.
     - minor
     - Fixed in commit 5fa11e0: a hard placement blockage covers each strip
       and the halo beside it, and the plan states the gap as 1.104 um that
       hold no cells.
     - ``scripts/check_floorplan.py`` fails on any cell between the banks of
       a column, and ``tests/check_floorplan_test.sh`` sees it fail on a
       cell moved into the west gap. The detailed route of the new
       floorplan is still to run.
   * - F3
     - On the placement of the abutted floorplan the central channel holds
       3,944 cells on 27% of its area. Among them are about 100 cells of
       each of the four writeback queues (``gen_queue[0..3]``, those of the
       east banks included), all 280 cells of the decoder ``gen_decode[3]``
       and 132 of the OA222 gates of the bank muxes. The plan lets the
       channel hold only the address and write-data registers of the west
       column and the hold buffers of its 528 macro inputs, and it puts the
       muxes, decoders and encoders beside the lanes. (The 257 cells of the
       bank wrappers in the channel may include the permitted registers.) On
       the global routes the worst setup paths at SS, -600 to -800 ps, run
       from the read data of an east bank through a bank mux in the channel,
       and from queue logic in the channel to the ``wd_in`` of an east bank.
       These wires cross the east column, where only M5 to M7 are free, and
       the read data cross it twice. The global router sent some of them
       round the west column, and one 92 um connection carried about four
       times that length of wire. That slack is far outside the placement
       target and the margin of about 295 ps of the context read.
     - serious
     - Fixed in commit 5fa11e0 with the first of the fixes below, in a
       wider form than the plan wrote: the RTL feeds each bank's inputs
       from a writeback queue of four entries, so the fence admits both
       west queues (2,104 cells) and the select logic between them and the
       bank pins (2,064 cells), 971 um2 in all. The bank gap does not
       change this fault.
     - ``scripts/check_floorplan.py`` on ``3_scan.odb`` fails on any cell in
       the channel outside the fence group and any group cell outside the
       channel, and ``tests/check_floorplan_test.sh`` sees it fail on a
       scheduler cell moved into the channel. The first placement with the
       fence has 4,205 group cells in the channel and no other. Its global
       route (run ``dts_r12``) did not remove overflow after 15 extra
       iterations, because each west queue entry also feeds the shared
       bypass select, now east of the east column, so 2,706 nets cross that
       column (runs/route.rst). The row stays open.
   * - F4
     - The channel is about 24 um wide, the width that the plan set when it
       held the registers of 1,056 macro inputs. Since the east column faces
       east, it holds those of 528 inputs, about 190 um2 of scan flops at
       the 0.36 um2 a flop of R11, in 24 x 94.7 = 2,270 um2. Most of its
       rows are spare, and those rows beside the west bank pins are where
       the placer put the logic of F3.
     - minor
     - Proposed: narrow the channel towards 10 um, whose 560 um2 of rows
       (R11) still hold the 528 flops with room for hold buffers. Every wire
       that crosses the block gets shorter by the width saved. A narrower
       channel leaves less room to fan out the pins of the west banks, and
       it only helps together with the region of F3.
     - Planned: placement and global route of a narrower channel.

Three fixes keep the shared context logic out of the channel. Only the first
carries out the plan as written. It was built in commit 5fa11e0, with the
region made by ``odb::dbRegion_create`` rather than a voltage area, and the
other two have not been built.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Fix
     - Plan
     - Cost
   * - Placement region over the channel that admits only the input
       registers of the west column and their hold buffers (proposed)
     - Supported. It enforces the channel rule of R11.
     - The installed OpenROAD makes such a region only through its
       voltage-area commands (``create_voltage_area``), and a placement must
       show that global and detailed placement keep the listed cells inside
       it and all other cells out. The simpler form places the 528
       registers by query beside their pins and covers the rest of the
       channel with a partial blockage
       (``create_blockage -max_density``), which leaves room for hold
       buffers but also lets some logic back in. The read data of the west
       banks then cross the east column once on their way to the muxes, as
       the plan assumes, and the wires of the east banks cross no macro.
   * - East column turned towards the channel (``R0``)
     - Not supported. The plan records it as the first floorplan.
     - Global routing of that floorplan overflowed by 47,634, because the
       data wires of both columns crossed the east column on M6 beside the
       receive bus. Keeping those wires in the channel would put the bank
       muxes there, which reverses R11 and places shared logic in the
       channel by design.
   * - One column of four banks at the west edge, all facing east (proposed)
     - Needs a change of the plan and a new review.
     - No bank wire crosses another bank, and the central channel goes away.
       The column is 4 x 46.8 + 3 x 1.104 = 190.5 um tall and with the
       14 um ring space takes 204.5 um of the 231.12 um core, so the
       datatype pair leaves the north-west corner for a place east of the
       column under the command pins. The row of macro pairs along the north
       edge then starts about 36 um further east and needs about 297 um of
       the 369.2 um, and the command unit, scheduler and lanes move east by
       about a bank width. The outer banks lie about 70 um from a mux at the
       middle of the column, against about 57 um for the read data of the
       west column to reach the east side of the present block.

F1 to F4 get results when the new floorplan has been placed and routed.
Commit 06afc19 then removed the central channel and its fence, together with
the checks of the fence group that F3 names, so F3 and F4 no longer apply as
written. F1 and F2 carry over to the three gaps of the single column below,
and G1 takes up the queue wiring of F3.

Single bank column
------------------

Commit 06afc19 stands the four context banks in one column at the west core
edge, all in ``MY`` with their pins facing east, and moves the datatype pair to
the north edge east of the column. Only the floorplan stage has run on it. That
stage placed the banks at x = 2.70 um and y = 43.392, 91.296, 139.152 and
187.008 um, so the column ends at 233.808 um against the core edge at
233.82 um, and the gaps of 1.104, 1.056 and 1.056 um lie under hard placement
blockages. The datatype pair spans x = 65.95 to 109.39 um and y = 149.808 to
233.808 um, which leaves a strip of 30.00 um between the column and the pair
from the bottom of the pair to the north edge. Rows G1 to G3 judge the change
against the requirements and the floorplan of doc/plan.rst.

The outline and pin sides hold. The six macro pairs, the column, the strip and
the 12 um gap at the receive-bus flops take 335.9 um of the 369.2 um core
width, and the 33.3 um left over lies between the datatype and record pairs.
The column leaves 40.69 um under it for the ring logic, and each port group
stands on the side that the requirements give it. The read pins of each bank
sit at its south end, so a bank mux placed midway between those of banks 0 and
3 (y = 121.4 um) is about 72 um from both. At the middle of the column
(138.6 um) the mux would be 89 um from bank 0. The plan gives about 70 um,
against 57 um in the two-column block, and this review found nothing serious in
these figures.

In these rows a serious fault leaves global-route overflow, a detailed-route
marker, setup slack outside the placement target of -62 ps, or a hold
violation at FF. A minor fault leaves a rule of the plan unstated or
unchecked.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The plan puts the queues of banks 2 and 3 in the strip, and its sketch
       puts the bank muxes and decoders below the strip. Each queue entry also
       feeds the shared bypass select and row compare of the load path, and in
       run ``dts_r12`` the two west queues sent 2,706 nets to them. With the
       256 read-data wires of bank 3 and a 256-bit writeback input for each of
       the two queues, about 3,470 nets cross y = 149.8 um, the south end of
       the strip. From the column to the east side of the datatype pair
       (x = 35.95 to 109.39 um) that line has about 3,790 vertical tracks on
       M3, M5 and M7. Of these, 1,930 are in the strip and 1,860 are in the
       channel of the pair or over its macros, where only M5 and M7 are free.
       The demand is 92% of these tracks before the power straps, the
       reserves of the platform and the read data of the datatype pair, which
       leave through the same line. Once those are taken off, the surplus
       must detour east through the command unit and scheduler, as the load
       path did round the west column in F3.
     - serious
     - Proposed: select the bypass and compare the rows per bank, beside the
       queue of that bank. Message m is held only in bank m[1:0], so a load
       needs only the entries of that queue, and the result does not change.
       Each bank then sends one 256-bit word to the bank mux, and the line
       carries about 770 of these nets. The change is in ``dts_ctx`` after RTL
       freeze, so its commit must name this row.
     - Run ``dts_r13`` (runs/route.rst): a scratch global route of the
       placed database ends at 54 overflow after two extra iterations, with
       no hot spot at the south end of the strip, and the stage's global
       route of the tree has no overflow after 11 extra iterations
       (3,506,984 um). The per-bank select was not needed for the global
       route and has not been built; the detailed route and the context
       read on extracted wires are still to come.
   * - G2
     - The clock tree section hangs each macro pair on a separate leaf,
       balanced 40 to 50 ps ahead of its channel registers. Since the change
       the banks form no pairs and face no channel, so the plan states no
       clock rule for their 1,056 inputs (264 a bank). On an ordinary leaf
       these inputs take the -4 to -34 ps of hold at FF of R12. No tree has
       been built on the column, so it is not yet known which leaves the
       banks get.
     - minor
     - Fixed in the tree stage (``flow/cts.tcl``), which now gives each bank
       a leaf of its own, balanced like a pair's, 40 to 50 ps ahead of the
       registers east of the bank that drive its ``addr_in``, ``wd_in``,
       ``we_in`` and ``ce_in``. The plan's clock section states the rule.
     - Planned: clock tree of the single column, and hold at FF in the first
       full sign-off run.
   * - G3
     - ``scripts/check_floorplan.py`` asks only that each bank stand above the
       one below it with some gap and no cell in it. Bank 1 placed at
       y = 90.196 um, 0.004 um above the top of bank 0, passes, although for
       the M4 pins this is the abutment that left the markers of F1. Bank 3
       lowered from the north edge also passes, because the north-edge check
       leaves out the banks, and so does a column whose banks stand in
       another order.
     - minor
     - Fixed: ``scripts/check_floorplan.py`` holds each gap to 1.05 to
       1.11 um, bank 3 to the north edge within the flush tolerance, and
       ``gen_bank[k]`` to the k-th place from the south.
     - ``tests/check_floorplan_test.sh`` sees the check fail on bank 1 moved
       down onto bank 0 and on a cell moved into a gap.
