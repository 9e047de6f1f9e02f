Murmanite-DTS specification
===========================

The datatype gather scheduler (``dts``) sends non-contiguous MPI messages for
one port of a 400 Gb/s HPC NIC. It holds up to 256 messages at a time. For each
message it walks a derived datatype of up to three nested levels, issues tagged
host reads of at most one 64-byte line, and packs the completions, which return
out of order, into an in-order 512-bit payload stream for the packet builder.
You register datatypes and start messages through a 128-bit command port. A
register ring on a separate clock sets the quantum of each class and reads the
error counters.

The block is one flat level in ASAP7 at 800 MHz, with 16 SRAM macros and about
110,000 standard cells at four lanes. The NIC places two copies, one per port,
and nothing in the block depends on which copy it is. The ports, command
formats, ring protocol, registers and reset cycles are specified in
doc/interface.rst, and the chip-level view is in doc/integration.rst.

Data flow
---------

Units
~~~~~

The number of gather lanes is the parameter ``LANES``, which is 4. Only four
lanes meet the throughput goal (see `Throughput`_). Three lanes cannot issue
64 bytes a cycle, and five lanes have too few tags a lane for the completion
latencies of the workload (see `Quanta`_), so ``LANES`` must stay at 4. Four
lanes are also the value nearest to the intended size of about 48,000
instances.

================  ==============================================  ==========  ============
Module            Function                                        Cells       Cells (first
                                                                  (estimate)  synthesis)
================  ==============================================  ==========  ============
``dts_cmd``       Decodes commands, registers datatypes, starts   2,500       5,239
                  messages
``dts_sched``     Active, in-flight and class bits and datatype   8,500       11,740
                  ids of the 256 messages, round-robin grant in
                  two classes
``dts_ctx``       Bank arbitration, context load with SEC-DED     7,500       20,118
                  decode, writeback queue per bank, bypass
``dts_lane``      Current and next context, walker, line and      2,600 each  5,065 to
                  quantum split, coalescer, writeback                         5,187 each
``dts_rdq``       Read arbiter, tags, read records and their      2,500       2,841
                  write buffer, ``rd_*`` skid buffer
``dts_cpl``       Completion intake, staging bank choice, write   5,000       21,930
                  buffer, arrived bits, unexpected tags
``dts_align``     Quantum order queue, in-order drain, byte       9,500       23,117
                  rotator, output accumulator
``dts_pay``       Payload register, credit counter, stall enable  1,500       1,185
``dts_ring``      Ring node, registers, handshakes to ``clk``     1,800       2,034
``dts_rx_stage``  544 flops of the receive bus                    600         1,088
================  ==============================================  ==========  ============

At four lanes the estimates add up to about 49,800 cells, of which 15,000 to
17,500 are flops. The first synthesis (runs/synthesis.rst) gave 109,906 cells
and 23,700 flops, about 2.3 times the intended 48,000 instances. Its counts
include the macros, wrappers and clock gates of each unit. Most of the growth
is storage that this plan names, in the completion, alignment and context
units. The rest comes from the ASAP7 mapping: every flop is a ``DFFHQN``, whose
only output is inverted, so many flops need an inverter, and the library has
no 2:1 mux cell.

Starting a message
~~~~~~~~~~~~~~~~~~

A datatype is registered in three command beats. While ``cmd_ready`` is low the
command unit computes the three jumps of the descriptor with a sequential
multiplier, which takes at most 64 cycles. A start command carries the message
id, the datatype id, the class, the quantum limit, the element count and the
base address. The command unit sends the initial context through the writeback
queue of its bank, behind any writebacks that are already queued there, and the
message becomes active in the scheduler (with its class and datatype id) only
when the initial context has entered the queue. Because a context load takes
the newest queued entry of its message, a writeback left over from the previous
use of the message id cannot overwrite the new context.

Grant and context load
~~~~~~~~~~~~~~~~~~~~~~

In each cycle the scheduler grants one active message that is not in flight to
a lane whose next-context slot is empty, and marks the message in flight. The
grant searches both classes at once in parallel round robin, masked by the
in-flight set, and then takes class 1 when it has a candidate. The search and
the in-flight update form a single-cycle loop over 256 messages. The datatype
id and the quantum of the granted message are looked up behind the grant
register, so the 256-way datatype select is not in that loop.

Every load lands in the next slot of its lane and is promoted to the current
slot a cycle later, also when the lane is idle. A lane emits the first segment
of a quantum four cycles after the grant decision:

=====  ===============================================================
Cycle  Step
=====  ===============================================================
c      Grant decision, loaded into the grant register
c+1    Context bank and datatype table read, addressed by the grant
       register and the looked-up datatype id
c+2    Context corrected and registered into the next slot with the
       descriptor
c+3    Next slot promoted to the current slot
c+4    First segment
=====  ===============================================================

The uncorrectable flag of a load is registered one cycle after the corrected
context. The lane needs it only at promotion. A lane requests its next context
when it starts the current one. Without contention a lane must be reloaded
within five cycles of its last segment (R4 in doc/design_review.rst), and with
one-segment messages the gap between two segments of a lane is four cycles.

Walking and reads
~~~~~~~~~~~~~~~~~

A lane emits one segment a cycle. A segment ends at the end of the block, of
the 64-byte line or of the quantum. The next address is the current address
plus the step of the innermost level that does not wrap. This 48-bit add is a
single-cycle loop, and its select comes from last-count flags computed one
cycle ahead. The coalescer appends a segment to the open read when the segment
starts where the read ends in the same line. It sends the read when the line,
the quantum or the contiguity ends. A read never crosses a line (``rd_len`` is
1 to 64).

Each lane owns a fixed range of 512/LANES tags, rounded down (128 at four
lanes), and uses them in order. The read arbiter sends one read a cycle, round
robin over the lanes, and writes a read record that holds the message, the line
offset, the length and the first, last-of-quantum and last-of-message flags.
Each granted quantum takes at least one tag. The last-of-quantum flag of each
tag is also held in 512 flops, so that the drain knows where a quantum ends
when it issues the staging read.

At the end of a quantum the lane writes its context back through the queue of
its bank and reports whether the message has bytes left. The quantum that
carries the last byte of a message ends the message (``pay_last``), and no
empty quantum is granted. The in-flight bit clears when the writeback enters
the queue. The message can then be granted again at once, and its load takes
the newest queued writeback of that message instead of the bank data (the
bypass).

Completions and payload
~~~~~~~~~~~~~~~~~~~~~~~

A completion is one 512-bit beat with the requested bytes in their own byte
lanes. It passes the pin register and an intake register, where its tag is
looked up and its staging bank chosen, before it is written into staging and
sets the arrived bit of its tag. The intake register is needed because the
512-way outstanding and arrived lookups, the bank choice and the row-flag
update do not fit one cycle. The arrived bit is visible three cycles after the
completion is accepted.

The aligner keeps the granted quanta in grant order in a queue of 32 entries,
and the scheduler stops granting while that queue is full. The aligner drains
the tags of the head quantum in the order in which its lane used them. The
rotator moves the wanted bytes to the fill position of the accumulator in six
2:1 byte-mux stages. A front slot of the aligner takes the staging beat
unrotated, together with its six rotate bits. The 32-byte and 16-byte stages
run together when the slot is read, and the 8, 4, 2 and 1-byte stages follow
in the next cycle. The rotator therefore has registers after the staging read
and after the 16-byte stage, and the bytes reach the accumulator three cycles
after the staging read data. Each beat of a quantum carries its message id,
and the builder receives each quantum whole, from ``pay_sop`` to ``pay_eop``.

The payload register sends a beat only while the credit count is at least 2.
The stall register is loaded from a compare of the next count (the count, less
the beat sent, plus the credit returned) with that threshold, and its value is
therefore correct in each cycle. It is replicated per 64-bit slice to the
stages that it holds. ``crd_valid`` returns one credit a cycle. The 8-bit count
resets to 0 and saturates, and an overflow is counted.

Quanta
~~~~~~

A quantum is counted in units of 64 bytes. The two quantum registers (one per
class) and the quantum limit of a start command take 1 to 64 units, and a value
of 0 or above 64 is taken as 64. Both registers reset to 64 units (4 KB). The
effective quantum of a grant is the smaller of the quantum of its class and the
limit of the message.

The cap of 64 units comes from the tags. A quantum of more lines than a lane
has tags makes that lane wait for its tags to drain, while the other lanes fill
their tags with quanta that are queued behind it and then stall. The head lane
then issues alone, and the payload rate falls to about 50% at 256 units and to
about 28% at 1,024 units. A quantum of 64 units of 16-byte blocks needs 64
tags, or 65 from an unaligned base, which fits the 170, 128 and 102 tags of a
lane at three, four and five lanes.

Fitting one quantum is not enough. A lane must also hold the lines of its next
quantum while the completions of the earlier one are still returning. At five
lanes the 102 tags of a lane hold one quantum of 64 lines and only 38 lines of
the next, and with completion latencies near 256 cycles the lane then waits
for the earlier quantum to drain in grant order before it issues the rest. The
workload of `Throughput`_ reaches a ``payload_rate_pct`` of only about 64 at
five lanes, against 97.5 at four.

Errors and special cases
~~~~~~~~~~~~~~~~~~~~~~~~

A quantum with no host data, such as one whose context is uncorrectable, still
takes a tag and writes a read record marked "no read". Its arrived bit is set
only after that record has been written to the record memory, not when the
record enters the write buffer (S1 in doc/design_review.rst). Its beat then
leaves in order with ``pay_err`` asserted and ``pay_bytes`` at 0. Otherwise
``pay_bytes`` is below 64 only on the last beat of a message.

Rule 1 of doc/models.rst lets the aligner drain a tag only while no entry of
the record write buffer holds it. The RTL meets that rule in another way. A
record read whose tag is still in the write buffer is answered from the buffer,
with the same latency as a read of the record memory, so a completion that
returns before its record reaches the memory is drained with the right record.
The arrived bit of a "no read" record is still set only at the memory write.

The command unit drops and counts unknown opcodes, a start on an active
message, a start with a zero element count or an unregistered datatype, and a
datatype with a zero count or block length. A completion whose tag is not
outstanding is dropped and counted. What you see when you register a datatype
that active messages use is given in doc/interface.rst.

An armed error injection flips one or two chosen bits of the next context
writeback at the output of its encoder, ahead of the queue. A bypassed load
therefore sees the same codeword as a bank read.

Memories
--------

All macros are single-port (one read or one write a cycle) and sit behind
wrapper modules. Read data leaves a macro 218 ps after its clock on its
typical-only Liberty, and sign-off derates this arc by 10%. Timing figures that
contain a macro read are therefore estimates.

==================  ===============  =====  ================================
Memory              Macro            Count  Organisation
==================  ===============  =====  ================================
Context banks       fakeram7_64x256  4      Message m in bank m[1:0], row
                                            m[7:2], one 256-bit context a
                                            row
Datatype table      fakeram_256x128  2      Side by side, address is the
                                            datatype id, 256 bits a datatype
Completion staging  fakeram_256x128  8      Two banks of four macros (512
                                            bits), tags 2r and 2r+1 share
                                            row r of both banks
Read records        fakeram_256x64   2      Bank tag[0], row tag[8:1], one
                                            64-bit record a read
==================  ===============  =====  ================================

A datatype descriptor holds the block length, the three level counts and four
48-bit address steps. These are the level-1 stride and the jumps taken when
levels 1, 2 and 3 wrap, the last of which leads to the next element and is
computed from the extent. A context holds the current block address, the byte
offset in the block, the three level counters, the remaining element count, the
datatype id, the class, the quantum limit and state bits.

Context protection
~~~~~~~~~~~~~~~~~~

A context row is four (64,57) SEC-DED codewords, which carry 228 data bits. The
codewords are bit-interleaved across the row, with bit j of codeword k in
column 4j+k. An upset of up to four adjacent cells in a row then gives at most
one error in each codeword, and all of them are corrected. This follows the use
of error-correcting codes with bit interleaving against multiple-bit upsets in
"Single Event Effects on Digital Integrated Circuits: Origins and Mitigation
Techniques" (section "Techniques to Mitigate SEEs", mitigation by redundancy).
Note that the fakeram macros are abstract views, and the column order of the
cells is assumed to follow the bit order of the data pins.

Staging and records
~~~~~~~~~~~~~~~~~~~

Staging is written and read once for each beat, and at the payload rate both of
its banks are busy in each cycle. A completion therefore goes to the bank that
the drain does not read in that cycle when the other tag of its row has not
arrived, and to the other bank when it has. A flag per row records which bank
holds the even tag, and a pooled write buffer of four beats absorbs the
remaining conflicts. The read records take one write at issue and one read at
drain, and a four-entry write buffer resolves their conflicts.

Clocks, resets and modes
------------------------

The core runs on ``clk`` (1.25 ns). The ring node and its registers run on
``ring_clk`` (10 ns), which is asynchronous to ``clk``. The ring passes one
node in the block, with two register stages (the pin register and the output
register). Quanta and injection requests cross to ``clk`` by a request and
acknowledge handshake with the data held stable, and the counters cross back in
the same way.

Both resets (``rst_n`` and ``ring_rst_n``) are active low and asynchronous at
the pins. Each is synchronized in its domain by a two-flop synchronizer, and
all other flops are reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. In ``scan_mode`` the synchronized resets are taken from the
pins so that the tester controls them. No port accepts a transfer while the
logic behind it is in reset.

==============  ==============================================================
Reset alone     Effect
==============  ==============================================================
``rst_n``       Clears all messages, tags, credits and counters of the core
                domain and forgets the registered datatypes. The core copy of
                the quanta returns to 64 units. The "core ready" level to the
                ring side stays low for at least 32 ``clk`` cycles after the
                reset ends, and the ring side sends both quanta again when it
                rises.
``ring_rst_n``  Returns the ring registers to their defaults and drops an
                access in progress. The node takes an access only from the
                next header flit and forwards any fragment untouched. The ring
                side then sends both quanta again.
==============  ==============================================================

The 32 cycles of "core ready" low are 40 ns, or four ``ring_clk`` periods, so
the ring side samples the level low even after the shortest core reset. The
receive-bus stage has no reset, no enable and no clock gate, and passes data
through both resets.

The packet builder and the host interface of the NIC share ``rst_n``, so no
completion of an earlier read arrives after a core reset. The first cycle in
which a port accepts after a reset is given in doc/interface.rst as a range of
two cycles, which covers one cycle of synchronizer uncertainty in silicon. The
builder must return its initial credits only from the later cycle of that
range, and the testbench does the same.

=========  ===========  =============  ===========  ================
Mode       ``scan_en``  ``scan_mode``  ``clk``      ``ring_clk``
=========  ===========  =============  ===========  ================
``func``   0            0              1.25 ns      10 ns
``shift``  1            1              10 ns        10 ns
=========  ===========  =============  ===========  ================

Capture is timed as ``func``. There are 16 scan chains. Chains 0 to 14 are on
``clk`` and chain 15 is on ``ring_clk``, so no chain mixes clocks. The 23,700
flops of the first synthesis gave chains of 1,565 or 1,566 flops on ``clk``
and 222 flops on chain 15 (runs/global_place_scan_enable.rst). Scan flops are
swapped in by a script on the database (DFFHQN to SDFH, whose chains invert),
and the chains are stitched by placement after global placement.

Clock tree
~~~~~~~~~~

The ``clk`` tree is rooted at the pin at the middle of the south edge. It is
built by the tree builder, with the clock wire estimated on M5 and double
spacing on the trunk. Each macro pair and each context bank is driven from a separate leaf, balanced
40 to 50 ps ahead of its channel registers. This meets the 50 ps input hold of
the macros (plus the 10% derate and 8 ps of uncertainty) at FF and leaves about
145 ps of hold on the read side. The macro clock pins are taken off the tree
before it is built and connected to those leaves afterwards, and macro clocks
are not gated.

Clock gates (``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``) are placed
beside the registers that they drive. The targets are 30 ps of skew among
flops, port registers within 30 ps of the mean arrival and clock-pin slew
within 60 ps at TT. ``ring_clk`` has a separate small tree at the south-west
corner.

Floorplan
---------

The core is a rectangle of about 1.6:1 with its wide side north. The sketch is
roughly to scale, at about 4.6 um a character across and 15 um a line down::

                         cmd              rd                    cpl
              +--------------------------------------------------------------------------------+
              |CTX  |      |DT  : DT| command  |RR  : RR| #|ST  : ST|ST  : ST|ST  : ST|ST  : ST|
              |     |      |    :   | scheduler|    :   | #|    :   |    :   |    :   |    :   |
              |-----|      |    :   |          +--------+ #|    :   |    :   |    :   |    :   |
              |CTX  |      |    :   |  read issue         #|    :   |    :   |    :   |    :   |
              |     |      |    :   |                     #|    :   |    :   |    :   |    :   |
              |     |      +--------+                     #+--------+--------+--------+--------|
              |-----|  queues           lanes             #  completion intake                 |
        rx_in |CTX  |  bank muxes       0 to 3            #                                    | rx_out
              |     |  decoders                           #  aligner and rotator               |
              |     |                                     #                                    |
              |-----|                                     #  accumulator                       |
              |CTX  |                                     #                                    |
              |     |                                     #                                    |
              |-----+                                     #                                    |
         ring |ring                                       #  payload register row              | scan
              +--------------------------------------------------------------------------------+
                             clk, rst_n              pay               crd

DT is the datatype table, RR the read records, ST the completion staging and
CTX the context banks. A colon marks the channel of a mirrored pair, and ``#``
is the flop column of the receive bus.

Because the macro pins are all on one vertical edge on M4, the macros stand in
mirrored pairs (MY on the left, R0 on the right) whose pins face a shared
channel. A datatype, record or staging channel is about 10 um wide and holds
the address, write-data and read-data registers of its pair. The eight staging
macros form four pairs along the north edge at the east. Pair k holds bits 128k
to 128k+127 of both banks, so the 512-bit datapath is bit-sliced along x under
the ``cpl_data`` and ``pay_data`` pins. The aligner sits under the staging row,
and the payload register row runs along the south edge under it. The datatype
pair stands at the north edge under the command pins, east of the context
banks, and the record pair at the middle of the north edge beside the read
pins.

The four context banks stand in one column at the west edge, bank 0 southmost
and bank 3 at the north edge. All four stand in ``MY`` with their pins on the
east side, where their writeback queues, the bank muxes, the SEC-DED decoders
and the writeback encoders stand, between the column and the lanes. No bank's
wires cross another bank. A strip of about 30 um between the column and the
datatype pair holds the queues and read data of banks 2 and 3 beside their
pins. The banks stand 1.056 to 1.104 um apart (four rows, less the snap of
each bank onto the M4 pin tracks), and a placement blockage keeps cells out
of each gap. The 40 um under the column hold the ring logic beside its pins.

This is the third arrangement of the banks (runs/route.rst). The first was a
2 x 2 block with both columns facing a central channel; global routing
overflowed over the east column by 47,634 at the platform's reserves, because
the 1,040 data wires of both columns crossed it on M6 beside the receive bus.
In the second (runs dts_r9 to dts_r12) both columns faced east and the west
column faced a central channel of 24 um, first open (the placer filled it
with shared context logic, whose wires crossed the east column, run
dts_r11) and then fenced for the west banks' queues (run dts_r12). Each queue
entry also feeds the shared bypass select and row compare of the load path,
which the fence kept east of the east column, so 2,706 nets still crossed it
and the global route did not converge. One column removes every such
crossing. The outer banks lie about 70 um from a mux at the middle of the
column. Macros are placed flush with the core edge where they touch it and on
the manufacturing grid, with halos and placement blockages in the mouths of
the channels.

The receive bus runs west to east on M6 over everything, because the macros
block only M1 to M4. Its 544 flops stand in one column in bit order, with bit 0
southmost, in the gap between the record pair and the staging pairs. This
splits the path into two parts of about 190 and 180 um. Signals use M1 to M7,
and M8 and M9 carry only power.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

=================  ===============  ==========  =====  ==========
Macro              Size (um)        Each (um2)  Count  Total (um2)
=================  ===============  ==========  =====  ==========
fakeram7_64x256    33.25 x 46.8     1,556.1     4      6,224.4
fakeram_256x128    16.72 x 84.0     1,404.5     10     14,044.8
fakeram_256x64     16.72 x 42.0     702.2       2      1,404.5
All macros                                      16     21,673.7
=================  ===============  ==========  =====  ==========

Utilization counts cells, taps and macros over the core area. The plan
estimated the standard cells at about 9,800 um2 after scan insertion, hold
fixing and repair, which gave a core of (21,674 + 9,800) / 0.46 = 68,420 um2,
or about 331 x 207 um at 1.6:1.

The first synthesis replaced that estimate. The floorplan stage sizes the core
from the synthesized cells (15,362 um2), the area that the scan flops add
(1,728 um2) and the macros, at 46% and an aspect of 1.6. This gives
(15,362 + 1,728 + 21,674) / 0.46 = 84,270 um2, which the stage rounds to rows
and sites (see `Outline`_).

The macros fit this outline with room for their channels. A mirrored pair with
a 10 um channel is 2 x 16.72 + 10 = 43.4 um wide. Along the north edge the
datatype pair, the record pair and four staging pairs take 6 x 43.4 = 261 um of
the 369.2 um, and with the bank column (33.25 um), the 30 um strip and the
12 um gap at the receive bus column 336 um. The bank column is
4 x 46.8 + 3 x 1.1 = 190.5 um tall, which leaves 40.6 um of the 231.1 um under
it for the ring logic. The receive bus takes 544 M6
tracks at a pitch of 0.064 um, which is 35 um or 15% of the height.

Outline
~~~~~~~

RTL freeze is declared at commit ccee8df. The outline below is the one that
the floorplan derived from the synthesis of that commit (run ``dts_r4`` in
runs/runs.csv), and it is now fixed: it joins the limits of the
specification, and a later change of the RTL needs a reason from a report, a
review finding or a failing test, named in its commit. The estimates of the
plan are kept beside the measured figures. The first synthesis
(runs/synthesis.rst) and the first placement (runs/first_placement.rst) were
made on earlier RTL.

========================  ============================  =============================
Quantity                  Estimate                      Measured at RTL freeze
========================  ============================  =============================
Cells                     about 49,800                  113,846, of which 16 macros
Flops                     15,000 to 17,500              about 24,100
Standard-cell area        about 9,800 um2 after scan,   15,815 um2, and 17,574 um2
                          hold fixing and repair        with scan flops
Core                      331 x 207 um                  369.20 x 231.12 um
Die                                                     374.60 x 236.52 um, aspect 1.58
Utilization               46%                           46.3% with scan flops, taps
                                                        and macros
========================  ============================  =============================

Timing budgets at SS
~~~~~~~~~~~~~~~~~~~~

Setup is checked at SS (0.63 V, 100 C) with 5% OCV, 10% on macro arcs and 35 ps
of setup uncertainty. The figures below use about 30 ps of setup time and about
80 ps of clock-to-output for a scan flop at SS, read from the Liberty at small
loads. Port budgets count from the mean clock arrival at the port registers,
and each port register may arrive up to 30 ps away from that mean. An input
therefore leaves 1,250 - delay - 35 - 30 - 30 ps for the path from the pin to
its first flop, and an output leaves 1,250 - delay - 35 - 80 - 30 ps from the
flop to the pin. Ring ports use the 10 ns period of ``ring_clk`` in the same
way.

=================  ========  ===========  =========  ===========
Interface          In delay  Left to      Out delay  Left from
                             first flop              last flop
=================  ========  ===========  =========  ===========
Command            450       705          450        655
Read request       550       605          550        555
Completion         500       655          500        605
Credit             500       655
Payload                                   650        455
Receive bus        600       555          600        505
Register ring      4,000     5,905        4,000      5,855
=================  ========  ===========  =========  ===========

All figures are in ps. The delay of an interface applies to all its signals,
the handshake in the other direction included. Each data port is registered
next to its pin, with no logic between the pin and the flop.

``rd_ready`` is the one port input that is not registered at its pin. It
drives the enables of the ``rd_*`` output and skid registers directly, because
a registered ready would tell the block only a cycle late that a read was
taken. Its path from the pin to those enables must fit the 605 ps of the read
request row. The room check for new reads uses flops only, so ``rd_ready``
reaches no other logic.

Port flops are placed within about 40 um of their pins, which uses a small
part of these margins. The receive bus is the one exception, because its flop
column lies about 190 um from ``rx_in`` and 180 um from ``rx_out``. In
``shift`` the scan ports have 40% of the 10 ns period (4 ns) on each side.

A path between flops has 1,250 - 35 - 30 = 1,185 ps, and a path that starts at
a macro spends 218 x 1.1 = 240 ps of that in the read.

==========================  =====================================  ============
Path                        Estimate or rule (ps)                  Margin (ps)
==========================  =====================================  ============
Context read into the next  about 890 (macro 240, bank and         about 295
slot                        bypass select, SEC-DED and wire 650)
Datatype read into the      about 380 (macro 240, wire 140)        about 805
next slot
Grant loop                  at most 1,085 in one cycle             100
Walker loop                 at most 1,185 in one cycle             not yet
                                                                   measured
Rotator, first cycle        staging read and bank select into a    not yet
                            front slot                             measured
Rotator, second cycle       32-byte and 16-byte stages on the      not yet
                            slot read (87 and 43 um spans)         measured
Rotator, third cycle        8, 4, 2 and 1-byte stages and the      not yet
                            accumulator                            measured
==========================  =====================================  ============

The 100 ps of grant-loop slack is kept in the base layout for ECO 1, which adds
about 40 gates and 2 flops to the class select. The spans of the rotator stages
follow from the staging pairs. A 32-byte shift crosses two of the four 43.4 um
slices, and a 16-byte shift crosses one. After placement, with scan, clock
gates, OCV and uncertainty, the worst setup slack must lie within 5% of the
period (-62 ps).

Hold is checked at FF with 8 ps of uncertainty. SLVT cells stay at or below 28%
of instances, and RVT and LVT are used first.

The first placement (runs/first_placement.rst) reached a worst setup slack of
-2.07 ps at SS after repair, with ideal clocks, and used 17.8% SLVT cells. Its
grant loop had 28.7 ps of slack, short of the 100 ps. The placement of the
current RTL (run ``dts_r5``, runs/placement_freeze.rst) reaches +3.49 ps worst
setup slack with no negative slack, and the grant loop +25.6 ps. Three changes
of the scheduler have not brought the loop to 100 ps, because the search over
256 messages itself sets its length, so the margin for ECO 1 is open. The run
records give no separate figure for the walker and rotator paths.

ECO provisions
~~~~~~~~~~~~~~

Both ECOs start from the routed database of the base and change only what the
netlist needs, with new flops on existing clock leaf nets and in the nearest
chain. ECO 1 adds a 2-bit counter and about 40 gates to the class select, and
the base leaves placement room beside the scheduler for it. ECO 2 moves the
stall threshold from 2 to 4 credits, which changes the constant of the
next-count compare ahead of the registered stall enable and not its fanout. The
two ECOs do not depend on each other.

Power and IR drop
~~~~~~~~~~~~~~~~~

The Liberty of each macro gives 2.28 mW at an ungated 800 MHz clock. The limits
add 0.72 mW to each 64x256 and 256x128 macro to reach the 3 mW of the
specification. The 256x64 macros are specified at 2 mW, which their Liberty
figure already exceeds, and nothing is added to them. The logic figure is an
estimate for the planned cell count, and it stands until a power analysis with
the activity of the workload run has been made.

==========================  =====  ===========  ===========
Item                        Count  Each (mW)    Total (mW)
==========================  =====  ===========  ===========
fakeram7_64x256             4      3.00         12.00
fakeram_256x128             10     3.00         30.00
fakeram_256x64              2      2.28         4.56
Logic (estimate)                                about 60
Block                                           about 107
==========================  =====  ===========  ===========

At 0.7 V the block draws about 107 / 0.7 = 153 mA. The static IR-drop limit is
2.5% per rail, which is 17.5 mV on VDD and 17.5 mV on VSS. The grid has M1 and
M2 rails, M5 and M6 straps across the core and over the macros (whose supply
pins are M4 rails), sparse M7 straps, and an M8 and M9 mesh whose M9 straps are
the supply pins of the block. Vias between M6 and M7 and in the macro grids use
the cut pitches that the rule deck needs.

Throughput
~~~~~~~~~~

The throughput figure is ``payload_rate_pct``, printed by the workload run
(``+test=workload``) as ``FIGURE payload_rate_pct``. It is the number of
payload beats per cycle, times 100, over a window after warm-up. The workload
uses 16-byte blocks laid contiguously from 64-byte-aligned bases, 4 KB quanta,
completion latencies of 64 to 256 cycles in random order, and credits that are
always returned. The goal is at least 95, and sign-off reads the figure as
``bench_payload_rate_pct``. The measured figures are given under
`Verification`_.

At 16-byte blocks a lane emits 16 bytes a cycle, and four lanes issue 64 bytes
a cycle, which is one payload beat. From an unaligned base the block that
crosses each line takes two segments, and a lane needs five cycles for 64
bytes. This is a limit of the walker, and the unaligned run
(``+test=unaligned``) prints its figure as ``FIGURE unaligned_rate_pct``.

=====================================  ============  ===========  ============
``payload_rate_pct``                   3 lanes       4 lanes      5 lanes
=====================================  ============  ===========  ============
Ceiling of the walker, aligned         75            100          100
Ceiling of the walker, unaligned       60            80           100
Measured, aligned (workload)           74.9 to 75.2  97.5         63.6 to 64.9
Measured, unaligned                    59.8 to 60.2  79.9         60.2 to 60.9
=====================================  ============  ===========  ============

The ceilings count only the bytes that the lanes emit a cycle. The unaligned
ceiling at four lanes is 4 x 64 / 5 = 51.2 bytes a cycle, or 80%. At five
lanes the measured rates fall far below the ceilings because a lane runs out
of tags (see `Quanta`_), so five lanes miss the goal of 95, and three lanes
reach their ceilings. The figures at four lanes are those of the bench below.
Those at three and five lanes are the range over seeds 1 to 5 of
``scripts/lane_rate.sh``, which builds the same bench on a copy of the RTL
with ``LANES`` changed (runs/bench.rst).

Blocks that do not fill a line and are not contiguous take one read each, and
the single read port then limits the rate to the block size over 64 bytes.

Verification
------------

A Python reference model gives the expected reads and payload. The
self-checking testbench is written from this specification and
doc/interface.rst. It has a host memory model with random completion order and
latency, a builder model that returns credits, and a ring driver. Its runs
are selected by a plusarg: ``+test=workload``, ``+test=unaligned``,
``+test=random``, ``+test=classes``, ``+test=reload``, ``+test=parity``,
``+test=starve``, ``+test=inject``, ``+test=errors``, ``+test=core_reset``
and ``+test=ring_reset``. The message protocol and the context load and
writeback pipeline with its bypass are model-checked in Murphi
(model/dts_message.m and model/dts_context.m), as described in
doc/models.rst. The cases that each run covers are listed in
doc/design_review.rst.

The bench results below come from ``signoff run --only
lock,design,bench,mutants,coverage`` on commit 1868216, and the model results
from ``make model``. All eleven testbench runs pass.

=========================  ==============================================
Run or check               Result
=========================  ==============================================
``+test=workload``         ``payload_rate_pct`` 97.5 (goal at least 95)
``+test=unaligned``        ``unaligned_rate_pct`` 79.9 (walker limit of
                           about 80)
``+test=parity``           ``parity_rate_pct`` 98.2 (at least 90)
``+test=reload``           ``reload_read_rate_pct`` 100 (at least 80)
Other seven runs           pass
Mutants, default draw      28 of 30 caught, 20 of 20 in control logic
Coverage                   99.8% of lines, 98.6% of branches
``make model``             both models pass, about 80 s
=========================  ==============================================

The context model follows the load timing of the first plan, in which an idle
lane takes a load straight into its current slot and emits its first segment
three cycles after the grant. The RTL adds the promotion cycle of
`Grant and context load`_, and the model has not been changed for it.
