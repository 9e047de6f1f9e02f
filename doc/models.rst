Protocol models
===============

The message protocol of the block and its context load and writeback pipeline
are checked in Murphi before their RTL is written. ``model/dts_message.m``
follows messages through the scheduler, the lanes, the read tags, the aligner
and the payload credits, one event at a time. ``model/dts_context.m`` follows
the context load and writeback pipeline one clock cycle at a time. Both models
are built at the smallest size at which requests collide, and each checks
ownership, data, order and deadlock freedom.

Running the models
------------------

You run both models from the top of the repository with ``make model``. The
target generates a C verifier from each model with rumur, compiles it with
``cc -O2 -mcx16 -pthread`` and runs it with four threads. It prints each step,
a progress line now and then while a verifier explores states and proves
liveness, and a result line for each model. It fails when a model reports an
error, a failed assertion or invariant, a deadlock or a liveness property that
does not hold. The generated C, the verifiers and the logs are kept in
``build/model/``, and the counterexample of a failure is at the end of the
model's log.

The target installs nothing. rumur comes from the Debian package ``rumur``
(``apt-get install rumur``), and the runs below used version 2025.02.02. The
models are run outside CI.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - ``dts_message``
     - 2 messages, 2 lanes of 2 tags, order queue of 2
     - 932,034
     - 6,798,032
     - 26 s
   * - ``dts_context``
     - 1 bank, 3 messages, 2 lanes, writeback queue of 2
     - 117,920
     - 951,319
     - 45 s

The times are those that the verifiers report with four threads, and they vary
by a few seconds from run to run. Most of each is spent proving the liveness
property. Generating and compiling both verifiers and running them takes about
80 s in all.

Message model
-------------

The model holds two messages, two lanes with two tags each, a two-entry order
queue in the aligner, one context bank with a two-entry writeback queue, a
one-entry read-record write buffer and a packet builder with two credits. A
message carries two units of payload, and one unit stands for one read, one
tag and one payload beat. A context is the number of units already walked. A
class 0 quantum is two units, so it takes both tags of its lane, and a class 1
quantum is one unit. Messages and lanes are scalarsets, so rumur merges states
that differ only in their names, and a counterexample names them
``message_id_0``, ``lane_id_1`` and so on.

.. list-table::
   :header-rows: 1

   * - Rule
     - Event
   * - ``start``
     - A start of an active message is dropped. Otherwise the initial context
       enters the writeback queue and the message becomes active in class 0 or
       1.
   * - ``grant``
     - Among the active messages that are not in flight, class 1 goes first and
       then the message after the last one granted. The message goes to a lane
       whose next slot is empty while the order queue has room. It is marked in
       flight, loads its newest context (a queued writeback before the bank),
       and its quantum enters the order queue. One grant a run may find the
       context uncorrectable.
   * - ``issue read``
     - The lane takes its next tag in order and writes the read record into the
       write buffer.
   * - ``write no-read record``
     - A quantum with an uncorrectable context takes one tag, writes a "no
       read" record and sets its own arrived bit.
   * - ``write back context``
     - At the end of a quantum the context enters the writeback queue and the
       in-flight bit clears. A message with no bytes left becomes inactive.
   * - ``bank write``, ``record write``
     - The head of either queue is written into its memory. Each can wait any
       number of steps, which stands for the port conflicts that delay it.
   * - ``completion``
     - Any outstanding tag completes, in any order.
   * - ``drain``
     - The aligner takes the next tag of the head quantum in its lane's order
       and sends its beat, while the credit count is at least 2.
   * - ``builder returns credit``
     - The builder frees an entry and returns its credit.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Fails when
   * - ``tag reused while owned``
     - ownership
     - a lane issues on a tag whose previous use has not been drained
   * - ``message in at most one lane``
     - ownership
     - a message sits in two lane slots, or its in-flight bit disagrees with
       the lanes
   * - ``completion for a tag not outstanding``
     - error
     - a completion arrives for a tag that is free or has already arrived
   * - ``drain of a tag not yet arrived``, ``drain of a tag whose record is not
       yet written``
     - error
     - the aligner reads a tag before its data or its record is in place
   * - ``beat without credit``
     - error
     - a beat leaves while the credit count is below 2
   * - ``granted a message with no bytes left``
     - data
     - a load finds a finished context
   * - ``payload byte out of order``, ``message ended early``
     - data
     - a unit of a message leaves twice, out of order, or not at all
   * - ``quantum out of grant order``
     - order
     - the aligner drains a tag of another message than the head quantum
   * - ``started messages end``
     - deadlock
     - a reachable state exists from which the block can never again end
       every message and empty its queues
   * - rumur deadlock detection
     - deadlock
     - no event can change the state

The model leaves out the datatype walk, line splitting and coalescing (one
unit is one read), the staging banks and their write buffer, the rotator, the
accumulator and the payload register (a beat leaves as its tag is drained),
the timing of the context load (a grant loads its context at once, and the
context model covers the pipeline), the last-of-quantum flops (the drain takes
the flag from the record), quanta from the ring, resets and the error
counters. It allows one uncorrectable context a run. A first version with a
payload register, a two-entry record buffer, three credits, three-unit
messages and an uncorrectable context on any grant had passed 800 million
states after 30 minutes and was stopped, so the model was cut to the sizes
above.

Context pipeline model
----------------------

One rule firing is one clock cycle of the whole pipeline, and its parameters
are the inputs of that cycle. A context is reduced to whether it is the newest
version of its message and to the number of bits flipped in its codeword.
Whenever a row of a message is queued, every other copy of that message becomes
stale.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - c
     - grant
     - A ready message is granted to an eligible lane unless the order queue is
       full. The in-flight bit is set and the grant register is loaded.
   * - c+1
     - bank read
     - The grant register reads the bank row. The bank is single-port and a
       read goes first, so the head of the writeback queue is written into the
       bank only in a cycle without a read.
   * - c+2
     - correct and register
     - The newest queued row of the message replaces the bank data (the
       bypass). One flipped bit is corrected and two are uncorrectable. The
       context is registered into the lane's current slot, or into its next
       slot when the current one is busy.
   * - c+3
     - first segment
     - The lane runs the quantum for as many cycles as the inputs choose.

The inputs of a cycle are a start of an inactive message, an end of quantum
for each lane (with bytes left, or ending the message), the order queue being
full, the grant (any ready message to any eligible lane, which covers both
classes and the round robin), and one injection a run of one or two bits. At
the end of its quantum a lane queues its writeback and clears the in-flight
bit. An uncorrectable context ends its message.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Fails when
   * - ``load missed the newest context``
     - data
     - a load registers a stale context
   * - ``load saw another codeword than the encoder wrote``
     - data
     - an injected flip is lost, moved or added on the way to a load
   * - ``load into a full lane``
     - ownership
     - a context arrives at a lane whose two slots are full
   * - ``message loaded at most once``
     - ownership
     - a message is in two places among the grant register, the read register
       and the lanes, or its in-flight bit disagrees with them
   * - ``message regranted late``
     - timing
     - more than 5 cycles pass from the last segment of a quantum to the first
       segment of the next quantum of the same message, while no other request
       delays it
   * - ``queues drain``
     - deadlock
     - a reachable state exists from which the queue and the load pipeline can
       never again be empty

A request delays a regrant when another message takes the grant, the order
queue is full, no lane is eligible, the message waits in a next slot, or its
writeback finds the queue full. Without such a delay the regrant takes exactly
four cycles, because the check passes with a limit of 4 and fails with 3. This
covers the five-cycle reload of the design review (R4).

The model runs with three messages. At two messages no lane can be sent a
third context and no writeback finds the queue full, so two of the collisions
below cannot occur. It leaves out the datatype table, the walker, the reads
and the payload (a quantum lasts as many cycles as the inputs choose), more
than one bank, the class and round-robin order (any ready message may be
granted), the ring crossing of the injection request (it is armed in any
cycle), resets and the error counters.

Rules the RTL must follow
-------------------------

These rules were decided while writing the models. Both models pass with them,
and each counterexample below breaks one of them.

1. The aligner drains a tag only when its arrived bit is set and no entry of
   the read-record write buffer holds that tag, so the record it reads is in
   the record memory. This covers a "no read" record, whose arrived bit is set
   by the lane, and a completion that returns before its record leaves the
   buffer. With this rule the arrived bit of a "no read" record may be set when
   the record enters the buffer. Setting it only when the record is written,
   as the plan does, is also correct but does not cover the completion.
2. The initial context of a start enters the writeback queue of its bank,
   behind any queued writeback of that message, and the message becomes active
   in the cycle in which it enters. A start of an inactive message waits with
   ``cmd_ready`` low while that queue is full.
3. A lane issues a read on its next tag only after the aligner has drained the
   previous use of that tag. A count of the tags in use in each lane stalls the
   lane when all of its tags are in use.
4. A context on its way from the grant counts as held by its lane. A lane is
   eligible for a grant only while its two slots and the contexts on their way
   to it hold fewer than two messages.
5. Writeback rows enter the queue of their bank in lane order, and the initial
   context of a start comes last. Room is counted after the bank write of the
   same cycle. A lane whose writeback finds the queue full keeps it and starts
   no new quantum, and its in-flight bit clears only when the row enters.
6. The bypass compares the message of the load in the correction cycle with
   every row queued at the start of that cycle and takes the newest match. It
   applies to the first load after a start as well as to a regrant.
7. An armed injection flips the first row queued after the request is taken,
   at the encoder output. That row may be a lane writeback or an initial
   context. Of several rows that enter one queue in one cycle, the first in
   queue order is taken.

Where the RTL differs from the models
-------------------------------------

The RTL keeps the rules above with three differences of mechanism. They were
checked by the testbench, not by the models.

* The aligner may ask for a tag whose record is still in the read-record
  write buffer. The record read then returns the buffer's copy with the usual
  latency, which gives the outcome of rule 1. The arrived bit of a "no read"
  record is still set only when the record is written to the memory.
* Every load lands in the lane's next slot and is promoted a cycle later,
  where the context model loads an idle lane's current slot directly. The
  reload gap of one-segment messages is four cycles in both, as the reload
  run of the testbench measures.
* The scheduler sees ``bank_blocked`` a cycle after the context unit raises
  it. The context unit raises it while one queue entry is still free, and a
  writeback that finds its queue full waits (rule 5), so the late flag costs
  no data.

Counterexamples
---------------

Each sequence below is a case for the testbench. The message model's
sequences are given in events, with messages and lanes numbered as in the
trace, and the context model's sequences in cycles.

First versions of the message model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version set the arrived bit of a "no read" record when the record
entered the write buffer, wrote the initial context of a start straight into
the bank, and let a lane take its next tag without a check. It failed four
times before rules 1 to 3 were in place.

**No-read record drained too early (rule 1).** Message 1 starts and is granted
to lane 0 with an uncorrectable context. The lane writes its "no read" record
into the write buffer and sets the arrived bit. The builder returns two
credits, and the aligner drains the tag while the record is still in the
buffer (``drain of a tag whose record is not yet written``).

**Completion before its record (rule 1).** Message 1 starts and is granted to
lane 0, which issues a read on its first tag. The completion returns at once,
the builder returns two credits, and the aligner drains the tag while its
record is still in the buffer (``drain of a tag whose record is not yet
written``).

**Start behind a queued final writeback (rule 2).** Message 1 starts and is
granted to lane 0 with an uncorrectable context. The lane writes its "no read"
record and writes back the final context, which waits in the queue behind the
initial context, and the message ends. Message 1 starts again, with its
initial context written straight into the bank. It is granted to lane 1, and
the load takes the queued final context (``granted a message with no bytes
left``). Setting the message active before its initial context enters the
full queue fails the same way.

**Tag reused (rule 3).** Messages 1 and 0 start in class 0 and are both
granted to lane 1, message 1 into the current slot and message 0 into the next.
Message 1 issues reads on tags 0 and 1 and writes back, and message 0 issues
its first read on tag 0 while the read of message 1 on that tag is outstanding
(``tag reused while owned``).

First version of the context model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version granted any lane whose next slot was empty. It passed at two
messages and failed at three.

**Third context for one lane (rule 4).**

1. Message 0 starts.
2. Message 1 starts. Message 0 is granted to lane 0.
3. Message 2 starts. Message 1 is granted to lane 0, whose slots are empty.
4. Message 2 is granted to lane 0, whose next slot is still empty. Message 0
   reaches the current slot at the end of the cycle.
5. Message 1 reaches the next slot.
6. Message 2 finds both slots full (``load into a full lane``).

Alternatives that the context model rejects
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these was run as a change to the final model and fails as shown.

**No bypass on the first load after a start (rule 6).**

1. Message 0 starts.
2. Message 1 starts. Message 0 is granted to lane 0, and the initial context of
   message 0 is written into the bank.
3. Message 2 starts. Message 1 is granted to lane 0, and the bank reads
   message 0.
4. Message 2 is granted to lane 1. The bank reads message 1, whose initial
   context is still queued because the bank was read in cycle 3.
5. Without the bypass the load registers the old bank row (``load missed the
   newest context``).

**Bypass of the oldest match (rule 6).**

1. Message 0 starts.
2. Message 1 starts. Message 0 is granted to lane 0.
3. Message 2 starts. Message 1 is granted to lane 0.
4. The order queue is full, and nothing is granted.
5. The order queue is still full. Lane 0 ends message 0, and its final
   writeback is queued.
6. Message 0 starts again, and its initial context is queued behind the final
   writeback. Message 2 is granted to lane 0.
7. Message 0 is granted to lane 1. The bank reads message 2.
8. The bank reads message 0, whose two rows are both still queued.
9. Taking the older row registers the finished context (``load missed the
   newest context``).

**Initial context written straight into the bank (rule 2).**

1. Message 0 starts.
2. Message 1 starts. Message 0 is granted to lane 0.
3. Message 2 starts. Message 1 is granted to lane 0.
4. The order queue is full, and nothing is granted.
5. Lane 0 ends message 0, and its final writeback is queued. Message 2 is
   granted to lane 1.
6. Message 0 starts again, and its initial context is written straight into
   the bank.
7. Message 0 is granted to lane 0. The queued final writeback is written into
   the bank over the initial context.
8. The bank reads message 0 and returns the finished context.
9. The load registers it (``load missed the newest context``).

Planted faults
~~~~~~~~~~~~~~

To show that each model catches a fault in a rule it already follows, faults
were planted in copies of the models and each copy was run once. The models in
the repository are the correct ones.

**Credit stall from the current count (message model).** The stall register
was loaded from the count before the beat instead of the next count, the fault
of the design review's R3. Message 1 starts in class 0 and is granted to
lane 0, which issues reads on both of its tags. Both records are written, both
completions return and the builder returns two credits. The first beat leaves
at a count of 2 and leaves the stall clear, so the second leaves at a count of
1 (``beat without credit``).

**Quantum without a tag (message model).** The "no read" record was left out,
the fault of the design review's R7. Messages 1 and 0 start in class 0 and are
both granted to lane 1, and the context of message 1 is uncorrectable. Its
quantum ends without a tag, and message 0 issues its first read on tag 0 of
lane 1. The completion returns, and the aligner drains that tag for the head
quantum, which is message 1 (``quantum out of grant order``). With the record
written but its arrived bit never set, the head quantum never drains and the
verifier reports a deadlock.

**Injection at the bank write (context model).** The flip was applied when the
row is written into the bank instead of at the encoder output, which the fix of
R16 in the design review rules out.

1. Message 0 starts, and a one-bit injection is armed.
2. Message 1 starts, and its initial context is the first row queued, so the
   flip belongs to it. Message 0 is granted to lane 0.
3. Message 2 starts. Message 1 is granted to lane 0, and the bank reads
   message 0.
4. Message 2 is granted to lane 1. The bank reads message 1, whose row is still
   queued.
5. The bypass registers the queued row without the flip, although the row
   that reaches the bank carries it (``load saw another codeword than the
   encoder wrote``).
