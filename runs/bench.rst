Bench runs of the reset change and of five lanes
=================================================

Resets sampled at one edge
--------------------------

A core reset that ``clk`` samples low at one edge gave one cycle of internal
reset. ``dts_cmd``, ``dts_ctx``, the lanes and ``dts_rdq`` reset on the
synchronizer's output, at edge 2, and ``dts_sched``, ``dts_align``,
``dts_cpl`` and ``dts_pay`` reset on a copy registered near their loads, at
edge 3. The two groups were never in reset together. A grant that the
scheduler made at edge 2 was carried out by the lanes after they had left
reset, and the command that the pin registers of ``dts_cmd`` held at edge 2
was taken at edge 3. The ring domain has the same synchronizer, and a
one-edge ring pulse passed the flits of ring cycles 1 and 4.

Commit 736d321 makes ``dts_reset_sync`` extend a synchronized reset of one
cycle by one more, so that both groups share a reset cycle. Every reset of
two or more edges rises where it did before. The same commit resets the ring
copy of the error counters with the ring reset, which before read the flops'
power-up values until the core's first handshake.

The bench runs ``core_reset`` and ``ring_reset`` gained the tests of commit
1868216. They were run with sign-off's Verilator flags on both RTL versions:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 9a87258 (before)
     - RTL of 736d321 (after)
   * - ``core_reset``
     - fail, 21 errors
     - pass, 50,315 cycles
   * - ``ring_reset``
     - fail, 18 errors
     - pass, 23,443 cycles
   * - nine other runs
     - pass
     - pass

Lines from the failing runs::

   ERROR command: cmd_ready high in cycle 2 after reset (cycle 4 of it)
   ERROR bench: rd_valid high in cycle 9 of a core reset of 1 edges, before any START after it (tag 128, address 000041101000)
   ERROR bench: flit of cycle 1 of a ring reset of 1 edges leaves; flits of cycles 1 to 4 must not
   ERROR bench: counter 04 reads 1 after the ring reset with rst_n low, expected 0

Each case was also run alone on the old RTL from a scratch copy of the
bench with extra plusargs, not committed. A STARTs stream reset at offset 6
gave a read 8 cycles after ``rst_n`` rose and ``BAD_COMMAND`` at 5 in place
of 4. A ``DATATYPE_0`` presented in cycle 1 of the reset was taken and
``BAD_COMMAND`` read 0 in place of 2. The counter copy read 2 after a ring
reset of six edges with ``rst_n`` low. Whether the copy still holds counts
after a core reset depends on the phase of the counter handshake, so the
test repeats the sequence until three rounds have left counts in the copy.
The power-up round alone passes on the old RTL when the crossing has just
carried the cleared counters.

The port figures of short resets that the bench measured on commit 1868216,
with cycles counted from the fall's edge 0:

.. list-table::
   :header-rows: 1

   * - Core pulse
     - ``cmd_ready``, ``cpl_ready`` low from
     - High again (from the fall, the pin's rise, edge 0 of the rise table)
     - ``rd_valid`` low from
     - ``pay_valid`` low from
   * - 1 edge
     - 2
     - 5, 4, 3
     - 2
     - 3
   * - 2 edges
     - 2
     - 5, 3, 3
     - 2
     - 3
   * - 3 edges
     - 2
     - 6, 3, 3
     - 2
     - 3

Credits count again in the same cycle as ``cmd_ready`` rises, and ring flits
are taken again at 5, 5 and 6 for ring pulses of one, two and three edges.
Pulses that no edge samples had no effect in either domain. These agree with
the Resets section of DTS interface, in which a pulse of one edge ends as a
pulse of two edges does.

The revisions' bench patches were rebased on the new bench by a three-way
merge, and the ``dts_eco2`` patch scales the reset credit probe by its
threshold of four. ``signoff run --only design,bench`` passes for
``dts_eco1`` and ``dts_eco2``, and its first run of ``dts_eco2`` failed in
``core_reset`` ("credits count from cycle 5 after a reset of 1 edges") until
the probe was scaled.

The own checks that need no routed database were run on run ``dts_r14``,
the build of commit 1868216. ``make check-four-state`` on its synthesized
netlist passes (``FOUR STATE PASS: 10 control outputs known from reset on``),
so the new flops of the reset synchronizers, which power up unknown, leave
no output unknown after reset. ``make check-scan`` on its placed database
passes (``SCAN SHIFT PASS: 16 chains, 24131 flops``, the ring chain now 224
flops).

Not run for this change: gatesim, and every check of the layout. The layout
of the mended RTL has not been routed, so sign-off's equiv, rtl and frozen
checks have not run for the base or either revision.

Five lanes
----------

``scripts/lane_rate.sh`` builds the bench on a copy of the RTL with
``LANES`` changed and runs the workload and unaligned tests with the host's
tag ranges set by ``+lanes``. On commit 1868216:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Seeds
     - ``payload_rate_pct``
     - ``unaligned_rate_pct``
   * - 3
     - 1 to 5
     - 75.2, 74.9, 75.0, 74.9, 75.2
     - 60.2, 60.1, 60.1, 59.8, 59.9
   * - 4
     - 1
     - 97.5
     - 79.9
   * - 5
     - 1 to 5
     - 63.6, 64.3, 63.8, 63.9, 64.9
     - 60.4, 60.4, 60.9, 60.2, 60.5

Three lanes reach the walker's ceilings of 75 and 60. Five lanes miss the
goal of 95. With 102 tags a lane holds one quantum of 64
lines and 38 of the next, and then waits for the earlier quantum to drain in
grant order. Two scratch probes at five lanes, with the host's latency fixed
in a copy of the bench that is not committed, support that cause: 99.6 at
a fixed 64 cycles and 62.0 at a fixed 256 cycles (seed 1). A five-lane build
run without ``+lanes=5`` fails the host's tag-order check, as it should.
