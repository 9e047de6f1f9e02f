DTS design review
=================

The plan was reviewed by reading before any design work, against the
requirements. Each fault below was shown with a concrete failing case, and the
specification in doc/plan.rst and doc/interface.rst now carries its fix. Rows
R1 to R16 come from that review. Rows S1 to S5 are faults of the same plan
that a later reading found, and the plan has since taken their fixes. Where a
later row changes an earlier fix, the table gives the fix that stands.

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
     - ``+test=workload`` (``payload_rate_pct``), ``+test=parity``
   * - R2
     - The record write at issue and the record read at drain meet on
       single-port banks with no buffer (75% to 84%).
     - serious
     - A four-entry record write buffer.
     - ``+test=workload``
   * - R3
     - With 3 credits and none returned, beats leave at counts 3, 2 and 1,
       because the stall is decided one cycle late. Under ECO 2 a beat leaves
       at a count of 3.
     - serious
     - The stall register is loaded from a compare of the next count. ECO 2
       changes only the constant.
     - ``+test=starve`` (threshold 2 in the base bench, 4 in the ECO 2
       bench), model/dts_message.m
   * - R4
     - A lane that ends a one-segment quantum receives its next context seven
       or eight cycles after its last segment, against five.
     - serious
     - The scheduler keeps the datatype ids, both macros are read in the
       cycle after the grant, and the corrected context and the descriptor
       are registered straight into the lane. An idle lane loads its current
       slot directly.
     - ``+test=reload`` (five-cycle assertion), model/dts_context.m
   * - R5
     - The last-of-quantum flag returns with the record two or three cycles
       after the drain must choose its next read (3% to 4.5% lost at 4 KB
       quanta).
     - minor
     - The flag is also held in 512 flops, set at read issue.
     - ``+test=workload``
   * - R6
     - From a base at byte 8 the block that crosses each line takes two
       segments, and four lanes issue 51.2 bytes a cycle (80%).
     - minor
     - None in hardware. The full rate would need two segments a cycle in a
       lane or a fifth lane, and the goal is set on aligned bases. The plan
       gives 80% as a limit of the walker at four lanes.
     - ``+test=unaligned`` (``unaligned_rate_pct``)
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
     - ``+test=inject`` (double error in mid-traffic), ``+test=errors`` (zero
       counts, block lengths and quantum registers, messages of whole quanta),
       model/dts_message.m
   * - R8
     - After a core reset alone the count is 0 and a builder that was not
       reset returns nothing, and payload does not restart. Credits returned just
       after ``rst_n`` rises are lost in the synchronizer, and ``cmd_ready``
       stays high for two cycles after ``rst_n`` falls.
     - serious
     - The builder and the host interface share ``rst_n``. doc/interface.rst
       gives the cycles, counted from each edge of each reset pin, at which
       each port stops and starts accepting.
     - ``+test=core_reset``, ``+test=ring_reset`` (a transfer in the first
       accepting cycle and in the cycle before it)
   * - R9
     - The ring writes a class-1 quantum of 16 units, ``rst_n`` pulses, the
       core copy returns to its default, and the ring does not send again.
     - serious
     - A "core ready" level crosses to ``ring_clk``, and the ring side sends
       both quanta again when it rises. The core copy resets to 64 units.
     - ``+test=core_reset`` (quantum sizes on the payload checked against the
       ring registers)
   * - R10
     - A node leaves reset between the header and the data flit of a passing
       access, takes the data flit as a header and, with a hop field of 0,
       writes the following flit into its registers.
     - serious
     - ``ring_in_sop`` and ``ring_out_sop`` mark headers. After its reset a
       node takes an access only from the next header and forwards fragments
       untouched.
     - ``+test=ring_reset`` (reset released between flits)
   * - R11
     - The context-bank channel (10 x 93.6 um, about 560 um2 of rows) was to
       hold 2,080 scan flops (758 um2) and about 370 um2 of decoders and
       muxes.
     - serious
     - A channel of about 24 um holds only the address and write-data
       registers and the hold buffers. The muxes, decoders and encoders stand
       at the end of the block beside the lanes.
     - Floorplan check in CI (channel widths, keep-outs), density map in the
       placement run record
   * - R12
     - A scan flop at FF has about 54 ps of clock-to-output after derate,
       against the 50 ps macro input hold plus 10% and 8 ps, which gives -4
       to -34 ps on all 2,584 macro inputs. A 25 fF macro clock pin on a
       loaded BUFx4 leaf has 94 ps of slew, above 60 ps.
     - serious
     - Each macro pair hangs on a separate leaf, balanced 40 to 50 ps ahead of
       its channel registers.
     - Hold at FF and clock slew in the full sign-off run, macro clock
       arrivals in the clock tree run record
   * - R13
     - The storage that the plan named is 14,476 flops before the lane
       descriptors and the order queue, and 8,000 um2 of cells left
       0.081 um2 for each other cell.
     - minor
     - 15,000 to 17,500 flops, about 9,800 um2 of cells and a core of about
       331 x 207 um.
     - First synthesis count in runs/, outline recomputed at RTL freeze
   * - R14
     - Adding the specified 3 mW to the 2.28 mW that the Liberty of each
       macro already gives counted it twice (5.28 mW).
     - minor
     - The limits add 0.72 mW to each 64x256 and 256x128 macro and nothing to
       the 256x64 macros. Macro clocks are not gated.
     - Power and IR-drop figures of the sign-off run, macro powers in the
       power run record
   * - R15
     - At 16-byte blocks three lanes issue 48 bytes a cycle (75%).
     - minor
     - ``LANES`` is 4 or 5.
     - ``+test=workload``
   * - R16
     - The injection register is in the ring domain and had no crossing, and
       "the next writeback" was undefined for two writebacks in a cycle or a
       bypassed load.
     - minor
     - The request crosses with the quanta handshake and flips bits at the
       encoder output ahead of the queue. doc/interface.rst picks the row of
       the lowest-numbered bank when several rows enter queues in one cycle.
     - ``+test=inject``
   * - S1
     - A "no read" quantum set its arrived bit when its record entered the
       write buffer. The drain reaches it first, reads the previous record of
       that tag from the SRAM and sends old data in place of the ``pay_err``
       beat.
     - serious
     - The arrived bit is set only after the record has been written to the
       record memory.
     - model/dts_message.m, ``+test=inject``, ``+test=errors``
   * - S2
     - The last writeback of a finished message waits in its bank queue while
       a new ``START`` of the same message id writes the initial context
       straight into the bank. The queued writeback then overwrites it.
     - serious
     - The initial context goes through the same queue, in order, and the
       message becomes active only when it has entered the queue.
     - model/dts_message.m, ``+test=errors`` (a message started again as
       soon as it ends), ``+test=inject`` (an ended message started again)
   * - S3
     - A core reset shorter than a ``ring_clk`` period drops and restores
       "core ready" between two ``ring_clk`` edges. The ring side does not
       resend, and the core runs on 64 units while the ring registers hold
       other values.
     - serious
     - "Core ready" stays low for at least 32 ``clk`` cycles (40 ns, four
       ``ring_clk`` periods) after each core reset.
     - ``+test=core_reset`` (a core reset of four ``clk`` cycles in
       mid-traffic)
   * - S4
     - A legal quantum register of 0 (1,024 units) needs far more tags than
       the 128 of a lane. The head lane issues alone, and the payload rate
       falls to about 28%, or about 50% at 256 units.
     - minor
     - Quanta take 1 to 64 units, and 0 or a value above 64 is taken as 64.
       The effective quantum is the smaller of the class quantum and the limit
       of the message.
     - ``+test=errors`` (quantum registers of 0 and above 64),
       ``+test=classes`` (quanta against limits in both classes)
   * - S5
     - The first accepting cycle after a reset was given as one exact cycle.
       In silicon the synchronizer can take the rising reset one edge late,
       and a builder that returns an initial credit in the stated cycle loses
       it.
     - serious
     - doc/interface.rst gives the first accepting cycle as a range of two
       cycles, and the builder returns its initial credits only from the later
       one.
     - ``+test=core_reset`` (credits offered in cycles 2 and 3 after a reset,
       initial credits from cycle 4), ``+test=ring_reset`` (an access in the
       first accepting cycle). The synchronizer uncertainty itself is not
       simulated.

No testbench run, model run, CI check or sign-off run in the last column has
completed yet, so all the covering entries are still planned. This table gets
their results as they complete.
