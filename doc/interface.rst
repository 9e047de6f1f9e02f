DTS interface
=============

This document gives what you see at the ports and registers of ``dts``. It is
the reference for verification: every port, command, register and reset cycle
is defined here, together with the outcome wherever two requests meet on one
address or resource.

Ports
-----

All ports except the ring's are timed on ``clk``. Every data port is
registered next to its pin, with no logic between the pin and the flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock (1.25 ns) and its asynchronous active-low reset
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - Command handshake
   * - ``cmd_data``
     - in
     - 128
     - Command word (see Commands)
   * - ``rd_valid``, ``rd_ready``
     - out, in
     - 1
     - Host read request handshake
   * - ``rd_addr``
     - out
     - 48
     - Byte address of the first requested byte
   * - ``rd_len``
     - out
     - 7
     - Bytes requested, 1 to 64, never crossing a 64-byte line
   * - ``rd_tag``
     - out
     - 9
     - Tag of the read, returned with its completion
   * - ``cpl_valid``, ``cpl_ready``
     - in, out
     - 1
     - Completion handshake
   * - ``cpl_tag``
     - in
     - 9
     - Tag of the read being completed
   * - ``cpl_data``
     - in
     - 512
     - The read's 64-byte line; byte ``i`` of the line is in bits
       ``8i+7:8i``, and only the requested bytes are used
   * - ``pay_valid``
     - out
     - 1
     - A payload beat is sent in this cycle
   * - ``pay_data``
     - out
     - 512
     - Payload bytes packed from byte 0
   * - ``pay_msg``
     - out
     - 8
     - Message id of the beat
   * - ``pay_sop``, ``pay_eop``
     - out
     - 1
     - First and last beat of a quantum
   * - ``pay_last``
     - out
     - 1
     - On the ``pay_eop`` beat of the quantum that ends the message
   * - ``pay_err``
     - out
     - 1
     - The message ended on an uncorrectable context
   * - ``pay_bytes``
     - out
     - 7
     - Valid bytes of the beat, 1 to 64, or 0 on a ``pay_err`` beat
   * - ``crd_valid``
     - in
     - 1
     - One builder credit returned in this cycle
   * - ``rx_in``, ``rx_out``
     - in, out
     - 544
     - Receive bus, one register stage, same bit order on both sides
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - Ring clock (10 ns, asynchronous to ``clk``) and its reset
   * - ``ring_in_valid``, ``ring_in_sop``
     - in
     - 1
     - Ring flit valid and header mark
   * - ``ring_in_data``
     - in
     - 32
     - Ring flit
   * - ``ring_out_valid``, ``ring_out_sop``
     - out
     - 1
     - Ring flit valid and header mark, to the next node
   * - ``ring_out_data``
     - out
     - 32
     - Ring flit
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - Scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chains 0 to 15

A transfer on a valid/ready port happens in a cycle in which both are high at
the rising edge of ``clk``. Once valid is high, it stays high with its data
unchanged until the transfer, or until a core reset clears it. This holds for
``rd_*`` and is the rule for the host and the command source as well.
``crd_valid`` and the ring have no ready: every credit and every flit is taken.

Commands
--------

The opcode is in ``cmd_data[3:0]``. Bits that a format does not name are
reserved and ignored. Strides, the extent and addresses are 48-bit two's
complement byte values, so strides can be negative.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Fields
   * - 1
     - ``DATATYPE_0``
     - datatype id [15:8], block length [31:16], count1 [47:32],
       count2 [63:48], count3 [79:64], stride1 [127:80]
   * - 2
     - ``DATATYPE_1``
     - datatype id [15:8], stride2 [63:16], stride3 [111:64]
   * - 3
     - ``DATATYPE_2``
     - datatype id [15:8], extent [63:16]
   * - 4
     - ``START``
     - message id [15:8], datatype id [23:16], class [24],
       quantum limit [31:25], element count [63:32], base address [111:64]

A datatype describes one element as three nested levels. Level 1 is
``count1`` blocks of ``block length`` bytes, each ``stride1`` bytes after the
previous one. Level 2 repeats level 1 ``count2`` times, ``stride2`` apart, and
level 3 repeats level 2 ``count3`` times, ``stride3`` apart. Elements follow
each other ``extent`` bytes apart. A message sends ``element count`` elements
from ``base address``, in this order, as contiguous payload.

A datatype is registered by ``DATATYPE_0``, ``DATATYPE_1`` and ``DATATYPE_2``
of the same id sent as three consecutive commands. ``cmd_ready`` then stays low
for at most 64 cycles while the block computes the jumps between levels. A
``START`` is accepted for an inactive message of a registered datatype with a
nonzero element count.

The scheduler grants one quantum a cycle to a free lane. A waiting message of
class 1 is always granted before any message of class 0. Within a class the
next grant is the lowest-numbered waiting message above the message of that
class granted last, wrapping after 255. After a core reset the search of each
class starts at message 0. Which free lane takes a grant is free, and so is
the number of granted quanta that can wait for ``pay_*`` before grants stop.

The quantum limit of a ``START`` and the quantum registers are in units of 64
bytes. The values 1 to 64 are taken as written, and 0 or any value above 64
is taken as 64. A granted message sends a quantum of 64 times the smaller of
its class quantum and its limit, or the rest of the message if that is less.

Dropped commands
~~~~~~~~~~~~~~~~

Each of these commands is dropped without any other effect and increments the
``BAD_COMMAND`` counter by one:

* an opcode other than 1 to 4,
* a ``DATATYPE_1`` or ``DATATYPE_2`` that does not follow the previous
  commands of its registration with the same id,
* a ``DATATYPE_2`` whose registration has count1, count2, count3 or the block
  length equal to 0 (the datatype stays as it was),
* a ``START`` whose message is active, whose datatype is not registered, or
  whose element count is 0.

Any command between the three commands of a registration, dropped or not,
breaks it, and the ``DATATYPE_1`` and ``DATATYPE_2`` that follow are dropped.
A ``DATATYPE_0`` always starts a registration of its own, so after a
``DATATYPE_0`` of the same id they complete that new registration instead.

A message is active from the cycle after its ``START`` is accepted until the
quantum that carries its last byte has left the lane. At the ports, the
message can be granted from the third cycle after its ``START`` is transferred
on ``cmd_*``, and any ``START`` of it transferred later is judged with the
message already active. A ``START`` of it transferred in the sixth cycle after
its ``pay_last`` beat, or later, finds it inactive. The message can become
inactive earlier, even before that beat, because a lane finishes a message
before its payload leaves.

Read requests and completions
-----------------------------

Each read requests at most one 64-byte line. Its completion is exactly one
beat on ``cpl_*`` with the same tag, and completions may return in any order
and with any latency. The block has 512 tags. Lane ``l`` owns tags ``T*l`` to
``T*l+T-1``, where ``T`` is 512/``LANES`` rounded down, and tags from
``LANES*T`` up are never issued. With four lanes ``T`` is 128. Each lane uses
its tags in order, and after a core reset each lane starts at the lowest tag
of its range. A tag is not reused before its completion's beat has been read
from the staging memory.

A completion whose tag is not outstanding (never issued, already completed, or
belonging to a quantum without host data) is dropped and increments
``UNEXPECTED``. The host must not return such completions in normal
operation.

Payload and credits
-------------------

Payload leaves in the order in which quanta were granted. The beats of one
quantum are contiguous on ``pay_*`` and carry its message id, from ``pay_sop``
to ``pay_eop``. No beat of another quantum comes between ``pay_sop`` and
``pay_eop``, although idle cycles can. Every beat of a quantum holds 64 bytes
except the last beat of a message, which holds 1 to 64. Within a message the
payload is the message's bytes in datatype order with no gaps.

The credit count is 8 bits and resets to 0. Each cycle with ``crd_valid``
adds one credit and each beat sent takes one. A beat is sent only while the
count is at least the credit threshold, which is 2 (4 in ``dts_eco2``), so the
builder always keeps that many entries free. When the count is 255 a further
credit is lost, the count stays at 255 and ``CREDIT_OVERFLOW`` increments.

The count that stalls the payload trails the ports. A credit returned in cycle
``n`` (``crd_valid`` high at the edge that ends cycle ``n``) is in that count
from cycle ``n+2``, and the earliest beat that it allows is on ``pay_valid``
in cycle ``n+3``. A beat leaves the count in the cycle in which it is on
``pay_valid``. At the ports, ``pay_valid`` can be high in cycle ``k`` only
while the credits returned up to cycle ``k-3``, less the beats sent up to
cycle ``k-1``, number at least the threshold. With payload waiting,
``pay_valid`` rises in the cycle in which this number reaches the threshold,
and it must be low in every cycle in which the number is below it. In a stream
with no credits returning, the last beat is therefore sent at a count equal to
the threshold, and ``pay_valid`` is low in the next cycle at one less.

A message whose context is uncorrectable when its quantum is loaded ends with
one beat that has ``pay_err``, ``pay_sop``, ``pay_eop`` and ``pay_last`` set,
``pay_bytes`` 0 and ``pay_data`` 0, in its place in grant order. The message
then becomes inactive. Other messages are not affected.

Register ring
-------------

The ring carries 32-bit flits, and each node has two register stages. A header
flit has ``ring_in_sop`` set. Every access is two flits, the header and one data
flit. The data flit is the next flit after its header, and idle cycles may come
between them.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [7:0]
     - Hop count
   * - [15:8]
     - Register address
   * - [29:16]
     - Reserved, passed on unchanged
   * - [30]
     - Acknowledged
   * - [31]
     - Write (1) or read (0)

A node takes an access whose header has acknowledged 0 and hop count 0. For a
write it loads the data flit into the register and passes both flits on with
acknowledged set. For a read it passes the header on with acknowledged set and
replaces the data flit with the register's value. A node passes an access with
a hop count other than 0 on with the count decremented, and passes an
acknowledged access on unchanged. A flit leaves ``ring_out_*`` exactly two
``ring_clk`` cycles after it arrives on ``ring_in_*``.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - read
     - 0x44545301
     - Identification
   * - 0x01
     - ``QUANTUM_0``
     - read, write
     - 64
     - Class 0 quantum, bits [6:0]
   * - 0x02
     - ``QUANTUM_1``
     - read, write
     - 64
     - Class 1 quantum, bits [6:0]
   * - 0x03
     - ``INJECT``
     - read, write
     - 0
     - Error injection: first column [7:0], second column [15:8],
       double [16], arm [31]
   * - 0x04
     - ``CORRECTED``
     - read
     - 0
     - Loads with a corrected single error
   * - 0x05
     - ``UNCORRECTABLE``
     - read
     - 0
     - Loads with an uncorrectable codeword
   * - 0x06
     - ``BAD_COMMAND``
     - read
     - 0
     - Dropped commands
   * - 0x07
     - ``UNEXPECTED``
     - read
     - 0
     - Dropped completions
   * - 0x08
     - ``CREDIT_OVERFLOW``
     - read
     - 0
     - Credits lost at a full count

Reads of other addresses return 0 and writes to them are ignored. Bits that
the table does not name read as 0, and writes to them are ignored. The counters
are 16 bits, in bits [15:0], saturate at 65,535 and are kept in the core
domain. The ring side reads a copy that is refreshed continuously, and an event
is in the copy at most 10 ``ring_clk`` cycles after the core domain has counted
it. A ring reset clears the copy. During a core reset alone, and for up to 7
``ring_clk`` cycles after edge 0 of its rise (see Resets), a counter read can
still return the count from before the reset. The delays in this section and in
Resets that cross between ``clk`` and ``ring_clk`` hold for the clock periods
given in Ports, at any phase between the two clocks.

A write to ``QUANTUM_0`` or ``QUANTUM_1`` reaches the scheduler by a request
and acknowledge handshake at most 7 ``ring_clk`` cycles plus 4 ``clk`` cycles
after the ``ring_clk`` edge that samples its data flit, and applies to grants
from then on. A write to ``INJECT`` with arm set requests an injection, and
``INJECT`` reads back arm set until the core domain has taken the request and
for up to 4 ``ring_clk`` cycles after that. The core then flips the given
column, and the second column too when double is set, in the next context row
that is written into any writeback queue, at the output of the encoder. Equal
columns flip one bit. If several rows enter their queues in one cycle, the
row of the lowest-numbered bank is taken. A row holds four (64,57) codewords
interleaved by column (bit ``j`` of codeword ``k`` in column ``4j+k``), so two
columns that differ by a multiple of 4 hit one codeword, and the next load of
that message is uncorrectable. A load through the writeback bypass sees the
same flipped row as a load from the bank.

Resets
------

Each reset pin is synchronized inside its own domain. In the tables below,
edge 0 is the first rising edge of the domain's clock at which the pin is
sampled at its new level, and cycle ``n`` is the clock period that starts at
edge ``n``.

.. list-table:: Core reset, ``rst_n``
   :header-rows: 1

   * - Port
     - ``rst_n`` falls
     - ``rst_n`` rises
   * - ``cmd_ready``, ``cpl_ready``
     - low from cycle 2
     - can be high from cycle 3
   * - ``crd_valid``
     - not counted from cycle 2
     - counted from cycle 3
   * - ``rd_valid``, ``pay_valid``
     - low from cycle 3
     - low until new output
   * - ``rx_out``
     - unaffected
     - unaffected

.. list-table:: Ring reset, ``ring_rst_n``
   :header-rows: 1

   * - Port
     - ``ring_rst_n`` falls
     - ``ring_rst_n`` rises
   * - ``ring_in_*``
     - not taken from cycle 2
     - taken from cycle 3
   * - ``ring_out_valid``
     - low from cycle 3
     - low until new output

``rst_n`` and ``ring_rst_n`` may each be low for a single edge of their clock,
and such a pulse is a full reset. Every entry of a fall table applies to a
pulse of any length. A pulse of one edge ends as a pulse of two edges does, so
for both the rise table takes the fall table's edge 2 as its edge 0, and its
cycles 0 to 2 are the fall table's cycles 2 to 4. For a pulse of one edge this
is one edge after the edge that first samples the pin high again. A pulse that
no rising edge samples has no effect.

A transfer presented in cycle 2 after a reset rises is not taken. In silicon
the first synchronizer flop can sample a rising reset one edge late, so the
first accepting cycle is 3 or 4. The packet builder must return its first
credit no earlier than cycle 4, and a ring master must send its first flit no
earlier than cycle 4 of ``ring_clk``.

A core reset alone clears every message, tag, credit and counter of the core
domain, forgets every registered datatype, and drops completions and commands
in progress. You must register the datatypes again before the next ``START``.
The quanta that the scheduler uses return to 64 units. The packet builder and
the host interface share ``rst_n``, so no completion for an earlier read
arrives after a core reset, and the builder returns its initial credits after
it. After the reset ends, a "core ready" level stays low for 32 ``clk`` cycles
and then rises. The ring side sees it rise and sends both quantum registers
again, so the scheduler uses the ring's values from at most 37 ``clk`` cycles
plus 5 ``ring_clk`` cycles after edge 0 of the rise.

At power-up, when both pins are low together, ``rst_n`` must stay low until
``ring_rst_n`` has been low for at least three ``ring_clk`` edges, so that the
ring flops have taken their reset behind their synchronizer. Until then the
ring's handshake registers hold whatever they powered up with, and a request
released into a running core domain is taken as an access (an injection, for
example) that nobody made.

A ring reset alone returns the ring registers to their reset values and drops
an access in progress. After it, the node passes every flit on unchanged until
the next header, and takes accesses only from that header on. The ring side
then sends both quanta to the core again, so the scheduler returns to 64 units
as the registers do. The counters and messages of the core domain are not
affected.

The receive-bus stage has no reset, so ``rx_out`` follows ``rx_in`` one
``clk`` cycle later through either reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``START`` of an active message
     - Dropped and counted in ``BAD_COMMAND``. The running message is not
       affected.
   * - ``START`` of a message whose last quantum has just ended
     - Accepted once the message is inactive. Its initial context enters the
       bank's writeback queue behind the message's last writeback, so the new
       message always starts from its initial context.
   * - Registering a datatype that active messages use
     - The new descriptor is written, and every quantum loaded afterwards
       walks the new levels and steps from the message's current counters.
       The payload of such a message is then undefined but the message still
       ends, because its element count is unchanged and counters at or above
       the new counts wrap at once. Other messages are not affected.
   * - A message granted again while its writeback is queued
     - The load takes the newest queued row of that message in place of the
       bank's row (the bypass), so it continues from its latest state.
   * - Two writebacks to one bank in one cycle
     - Both are queued in lane order, lower lane first, and the bank is
       written in that order.
   * - Completion for a tag that is not outstanding or has already arrived
     - Dropped and counted in ``UNEXPECTED``. The staged beat of an arrived
       tag is not overwritten.
   * - Credit returned at a count of 255
     - Lost, counted in ``CREDIT_OVERFLOW``.
   * - Credit returned in the cycle a beat is sent
     - Both apply; the count is unchanged.
   * - Ring write to a quantum register while its handshake is in progress
     - The register takes the new value at once. The core receives the value
       that the register holds when the current handshake ends and a new one
       starts, so the last value written always reaches the core.
   * - Ring write to ``INJECT`` while an injection is pending
     - The write is ignored while arm reads back as 1.
   * - ``INJECT`` armed again before the row of the earlier request has been
       written
     - The later request replaces the earlier one.
   * - A ring reset after an arming write
     - The injection may be performed or dropped.
   * - A core reset
     - An injection still pending (arm reads 1) is performed after the reset,
       and one already taken (arm reads 0) whose row has not been written is
       dropped. Arm still reads 1 for up to 4 ``ring_clk`` cycles after the
       core has taken the request, and a reset in that time can also drop the
       injection, or perform it once more after the reset when its row was
       written before.
   * - Ring read of a counter in the cycle of a core event
     - Returns the copy, which can lag the event.

Revisions
---------

The design described above is the base revision, ``dts``. Two functional
revisions are built from it. Each changes one rule of the base and keeps every
other, and neither contains the other.

.. list-table::
   :header-rows: 1

   * - Revision
     - Change
     - Base section
   * - ``dts_eco1``
     - Class 1 takes at most three grants in a row while class 0 waits
     - Commands
   * - ``dts_eco2``
     - A beat is sent only at a count of at least 4 credits
     - Payload and credits

The Python reference model gives the reads and beats of each message alone,
without grant order or credits, so it serves every revision unchanged.

Class 1 grant limit
~~~~~~~~~~~~~~~~~~~

In ``dts_eco1`` class 1 loses strict priority. A grant is the choice of one
quantum of one message for one lane, and the scheduler makes at most one grant
a cycle. A grant cycle is a cycle in which some lane can take a quantum (its
next-context slot is empty and it was not granted in the previous cycle) and
the quantum order queue has room. A message is waiting when it is active, has
no quantum in flight and its context bank (bank ``m mod 4`` for message ``m``)
is not blocked. A quantum is in flight from its grant until its lane queues
the message's context writeback. A bank is blocked while its writeback queue
is nearly full, and every bank is blocked for a cycle when a datatype
registration competes with a context load for the table.

The scheduler keeps a count of class 1 grants from 0 to 3, and class 1 is
barred while the count is 3. The count changes only in a grant cycle in which
some message waits, and waiting is judged in that cycle. The table gives the
grant and the count that follows it.

.. list-table::
   :header-rows: 1

   * - Count
     - Class 1 waits
     - Class 0 waits
     - Grant
     - Count after the cycle
   * - 0 to 2
     - Yes
     - Yes
     - Class 1
     - One more
   * - 0 to 2
     - Yes
     - No
     - Class 1
     - 0
   * - 0 to 2
     - No
     - Yes
     - Class 0
     - 0
   * - 3
     - Yes or no
     - Yes
     - Class 0
     - 0
   * - 3
     - Yes
     - No
     - None
     - 0
   * - 0 to 3
     - No
     - No
     - None
     - Unchanged

While class 0 has a waiting message, at most three class 1 grants are
therefore made in a row, and class 1 takes every grant while no class 0
message waits. The end of a quantum does not change the count, and within
each class the round-robin order is that of the base.

The bar is taken from the count alone, so that the search for a waiting class
0 message stays out of the class 1 grant path. A barred grant cycle with only
class 1 waiting grants nothing, and the lane that could have taken a quantum
takes the next grant one cycle later. This can happen only when every class 0
message that waited at the third class 1 grant has since had its bank blocked
by a nearly full writeback queue. A waiting message leaves that state only by
its own grant or by such a block, because a release acts on a message in
flight and a start only adds waiting messages. The block of every bank for a
datatype registration loses no grant, because class 1 waits in no bank then.

A core reset clears the count to 0, so after a reset in mid-count up to three
class 1 grants can again come before a waiting class 0 message. A ring reset
alone leaves the count as it is.

Credit threshold of four
~~~~~~~~~~~~~~~~~~~~~~~~

In ``dts_eco2`` a beat is sent only while the credit count is at least 4, in
place of 2, because the next stepping of the packet builder reserves two
entries for its own beats.
