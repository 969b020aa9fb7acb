================================
SPRAY-PA interface specification
================================

SPRAY-PA has four functional ports and a register port. The vertex write,
reference stream and slot allocation ports face the shader export crossbar on
the north edge, the primitive port faces clip, cull and setup on the south
edge, and the register port and test pins are on the west edge. Every
functional port is synchronous to ``core_clk`` and uses a valid/ready
handshake. The register port is synchronous to ``reg_clk`` and uses a
four-phase request/acknowledge handshake. The rules behind the ports (slot
protocol, walker, registers) are those of the SPRAY-PA specification, and this
document states what is seen at the pins.

Timing budgets are the delays outside the block, as in the SDC. An input with
an input delay of 400 ps must reach its first register within the rest of the
888.9 ps period, and an output with an output delay of 320 ps must leave a
register early enough to be at the pin 320 ps before the next edge. Each budget
applies to both directions of its port group. In shift mode every port has 3 ns
against the 10 ns scan clock.


Handshakes
==========

Valid/ready ports
-----------------

A transfer takes place at a rising edge of ``core_clk`` at which valid and
ready are both high. Every ready and valid driven by the block is decoded from
registers only, with no path from an input. ``rs_ready``, ``vw_ready``,
``sa_valid`` and ``pp_valid`` are each a register ANDed with the inverted hold
register.

The block holds an output valid high, and its data unchanged, until the
transfer. The only exceptions are ``sa_valid`` and ``pp_valid``, which fall
without a transfer when the block is held (core reset, slot table clear,
BIST), and every output, which a core reset clears. A primitive beat kept back
by the hold is offered again when the hold ends, unless a core reset clears
it. An upstream valid may rise and fall freely, and a beat or write counts
only when it transfers. An upstream valid must not wait
for the matching ready, because ready may wait for valid.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

#. The requester drives ``rp_write``, ``rp_addr`` and (for a write)
   ``rp_wdata`` and raises ``rp_req``. The fields must stay stable until
   ``rp_ack`` rises.
#. The block performs the access in the ``core_clk`` domain and raises
   ``rp_ack``. For a read, ``rp_rdata`` is valid from the edge at which
   ``rp_ack`` rises for as long as ``rp_ack`` is high.
#. The requester lowers ``rp_req``.
#. The block lowers ``rp_ack`` once the core side has finished with the
   access. The requester may raise ``rp_req`` for the next access only after
   ``rp_ack`` has fallen.

The core performs an access once, at the edge that ends its one-cycle
strobe, except across a reset (see Reset behaviour). A write takes effect at
that edge. A read returns the register's value in the strobe cycle, and a
write returns in ``rp_rdata`` the value before the write.

.. list-table:: Register access timing (R0 is the ``reg_clk`` edge that first
   samples ``rp_req`` high)
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - R0
     - request captured with its fields
   * - R0 + 3 core cycles at most
     - the core performs the access and raises its acknowledge
   * - R3
     - ``rp_ack`` rises with ``rp_rdata``
   * - R4
     - the requester, having seen ``rp_ack``, lowers ``rp_req``
   * - R6
     - ``rp_ack`` falls once the core has seen the request end
   * - R8
     - the next request can be sampled

A synchronizer stage that resolves late adds one cycle of its own clock to a
crossing. ``rp_ack`` therefore rises three ``reg_clk`` cycles after R0, four
at most, and a whole access takes eight ``reg_clk`` cycles (40 ns), ten at
most (50 ns). The fields are at least two core cycles old when the core
samples them, and the read data is at least two ``reg_clk`` cycles old when
the register side takes it.


Port tables
===========

Vertex write port (north)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 52 16

   * - Signal
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``vw_valid``
     - in
     - 1
     - a vertex is offered
     - 400 ps
   * - ``vw_ready``
     - out
     - 1
     - the write buffer takes a vertex this cycle. From registers, low
       while fewer than two buffer entries are free and while the block is
       held
     - 400 ps
   * - ``vw_slot``
     - in
     - 10
     - slot being written, allocated earlier on the ``sa_`` port
     - 400 ps
   * - ``vw_data``
     - in
     - 256
     - position x, y, z, w in bits 127:0 (x in 31:0), then attributes 0 to 3
       in bits 255:128, FP32 each. The block does not interpret the data and
       returns it bit for bit
     - 400 ps

Reference stream port (north)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 52 16

   * - Signal
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``rs_valid``
     - in
     - 1
     - a beat is offered
     - 355 ps
   * - ``rs_ready``
     - out
     - 1
     - the block takes a beat this cycle. Registered, low while the block is
       held, while the walker owes too many cycles to accepted beats and
       while the count unit withholds its reserve (SPRAY-PA specification,
       section Reference ready)
     - 355 ps
   * - ``rs_slot``
     - in
     - 60
     - six slot indices, lane i in bits 10i + 9 to 10i
     - 355 ps
   * - ``rs_count``
     - in
     - 3
     - lanes used, 0 to 6, from lane 0
     - 355 ps
   * - ``rs_restart``
     - in
     - 6
     - bit i: lane i holds a primitive restart, and its slot field is ignored
     - 355 ps
   * - ``rs_topology``
     - in
     - 3
     - 0 list, 1 strip, 2 fan, 3 list with adjacency, 4 strip with adjacency
     - 355 ps
   * - ``rs_end_of_draw``
     - in
     - 1
     - the beat is the last of its draw
     - 355 ps

Lanes at or above ``rs_count`` are ignored, restart bits included. A beat
with ``rs_count`` of 0 is legal and carries no reference. The first beat after
an end of draw (or after reset) starts a draw, and its topology is the draw's
topology.

Slot allocation port (north)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 52 16

   * - Signal
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``sa_valid``
     - out
     - 1
     - a free slot is offered. From registers, low while 1,024 slots are allocated
       and while the block is held
     - 400 ps
   * - ``sa_ready``
     - in
     - 1
     - the upstream takes the slot
     - 400 ps
   * - ``sa_slot``
     - out
     - 10
     - the slot, in ring order from 0 after reset
     - 400 ps

Primitive port (south)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 52 16

   * - Signal
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``pp_valid``
     - out
     - 1
     - a primitive beat is offered
     - 320 ps
   * - ``pp_ready``
     - in
     - 1
     - setup takes the beat. Drives the clock gate enable of the output
       register and the next state of the skid flag without a register
     - 320 ps
   * - ``pp_tri_valid``
     - out
     - 2
     - bit t: triangle t is present. 01 one triangle, 11 two, 00 an empty
       beat that carries only an end of draw. 10 and a beat of 00 without an end
       of draw are never sent
     - 320 ps
   * - ``pp_vertex``
     - out
     - 1,536
     - triangle t, vertex k in bits (3t + k) x 256 upwards, as written on
       ``vw_data``
     - 320 ps
   * - ``pp_winding``
     - out
     - 2
     - bit t: the index order of triangle t is reversed (odd strip
       triangle), so setup flips its facing test
     - 320 ps
   * - ``pp_provoking``
     - out
     - 4
     - bits 2t + 1 to 2t: position (0 to 2) of triangle t's provoking vertex
     - 320 ps
   * - ``pp_end_of_draw``
     - out
     - 1
     - the beat ends a draw
     - 320 ps

``pp_vertex``, ``pp_winding`` and ``pp_provoking`` of an absent triangle carry
no meaning and must not be checked.

Register port (west)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 52 16

   * - Signal
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``rp_req``
     - in
     - 1
     - request, four-phase
     - 2.5 ns
   * - ``rp_ack``
     - out
     - 1
     - acknowledge, from a ``reg_clk`` register
     - 2.5 ns
   * - ``rp_write``
     - in
     - 1
     - 1 write, 0 read
     - 2.5 ns
   * - ``rp_addr``
     - in
     - 8
     - register index
     - 2.5 ns
   * - ``rp_wdata``
     - in
     - 32
     - write data
     - 2.5 ns
   * - ``rp_rdata``
     - out
     - 32
     - read data, valid while ``rp_ack`` is high, from a ``reg_clk`` register
     - 2.5 ns

The registers are listed in the SPRAY-PA specification, section Registers.

Clocks, resets and test pins
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 52 16

   * - Signal
     - Dir
     - Width
     - Meaning
     - Edge
   * - ``core_clk``
     - in
     - 1
     - 1.125 GHz, every unit but the register side of the register bridge
     - north, centre
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
     - north
   * - ``reg_clk``
     - in
     - 1
     - 200 MHz, asynchronous to ``core_clk``
     - west
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous at the pin
     - west
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
     - west
   * - ``test_mode``
     - in
     - 1
     - test mode, holds every macro enable low
     - west
   * - ``scan_in``
     - in
     - 12
     - chain inputs, chain 11 on ``reg_clk``
     - west
   * - ``scan_out``
     - out
     - 12
     - chain outputs
     - west


Output stream
=============

Triangles leave in stream order, the order in which the walker forms them from
the accepted beats. A beat on the primitive port carries one triangle (as
triangle 0, ``pp_tri_valid`` = 01) or two (11). Which triangles share a beat is
free, and a checker must accept any grouping that keeps the order.

Exactly one beat per draw has ``pp_end_of_draw`` set, and it follows every
triangle of the draw. It is the beat that carries the draw's last triangle
when that triangle was formed from the end-of-draw beat. Otherwise an empty
beat (``pp_tri_valid`` = 00, ``pp_end_of_draw`` = 1) follows in order. An
empty beat is therefore seen for a draw with no triangle, a draw whose last
beat completes no triangle (no lanes, only a restart, or an incomplete
primitive) and a draw ended by a protocol error.


Latency and rate
================

The latency of a reference is counted from the edge at which its beat is
accepted to the edge at which the primitive port transfers the beat that
carries the last triangle the reference's beat completes, or the draw's
end-of-draw beat when the beat completes none. With ``pp_ready`` high and no
bank contention the limit is ten cycles for any topology at full input rate.
A beat of one pair is seen after eight cycles, and the SPRAY-PA
specification, section Stages, gives the rest.

The sustained rate is measured on a grid mesh sent as a triangle list in row
order, six references per vertex, at full input rate with ``pp_ready`` high.
For each mesh it is the number of triangles sent divided by the cycles from
the transfer of the mesh's first triangle to that of its last, and the figure
is the lowest over the row lengths. Row lengths run from 16 to less than W, so
that every reuse of a vertex falls within the reuse window (a vertex is named
again when the newest slot is one row length past it), and include multiples
of the bank count. The rate must be at least 1.5 triangles a cycle
at eight banks and 1.1 at four.


Reset behaviour
===============

The minimum reset lengths and their derivation are in the SPRAY-PA
specification, section Resets.

While the core is in reset, and until the slot table has been cleared after it,
``vw_ready``, ``rs_ready``, ``sa_valid`` and ``pp_valid`` are low, so no
functional port transfers. The table gives the edges from the internal reset,
which rises and falls four or five ``core_clk`` edges after the pin. Everything
held in the core is lost: allocated slots, written vertices, queued beats,
pairs in flight, counts, conventions, errors and BIST results. The first slot
offered afterwards is slot 0. A reset of the register side alone does not touch
the functional ports.

.. list-table:: Functional ports around a core reset (x is the edge at which
   the internal reset rises, r the edge at which it falls)
   :header-rows: 1
   :widths: 20 16 64

   * - Port signal
     - Low from
     - High again from
   * - ``rs_ready``
     - x
     - r + 66
   * - ``vw_ready``
     - x
     - r + 65
   * - ``sa_valid``
     - x
     - r + 65, offering slot 0
   * - ``pp_valid``
     - x
     - when the first pair after the reset reaches the output register

A transfer at edge x is still taken on every port, and the beat in the output
register is lost at edge x + 1 if it has not transferred. STATUS[0] rises at
edge r + 64, when the slot table clear ends, so ``sa_valid`` and ``vw_ready``
rise one cycle after it and ``rs_ready`` one cycle after them. A BIST run holds
``rs_ready``, ``vw_ready``, ``sa_valid`` and ``pp_valid`` low in the same way,
from the edge after the one at which BIST starts running (STATUS[1]) until the
table clear after the run ends. ``sa_valid`` and ``vw_ready`` then rise one
cycle after STATUS[0] and ``rs_ready`` one cycle later.

While the register side is in reset, ``rp_ack`` and ``rp_rdata`` are low.
While the core is in reset, the register side holds a request without
acknowledging it.

.. list-table:: A register access in flight at a reset of one domain
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - State of the access
     - Outcome
   * - Register side
     - any
     - ``rp_ack`` falls and the register side forgets the access. A request
       that had reached the core is performed there at most once. If the
       requester still holds ``rp_req`` high after the reset, the access
       starts afresh and is performed again, so a write can be applied
       twice. This is harmless for every register but BIST_CONTROL, because
       the other writes set a value or clear bits and no read has a side
       effect. A BIST start applied twice runs once, and the second start is
       refused, which sets ERROR[6] and BIST_STATUS[2]
   * - Core
     - not yet performed
     - held, and performed in the first core cycle after the reset ends, on
       the reset registers
   * - Core
     - performed, acknowledge not yet seen by the register side
     - either the register side takes the acknowledge and completes with the
       data read before the reset (a write is then undone by the reset), or
       it misses it and the access is performed again after the reset. The
       requester sees one ``rp_ack`` either way
   * - Core
     - acknowledge already seen
     - completes normally

A read that is in flight across a core reset therefore returns either the
value before the reset or the value after it.


Requests that meet
==================

This section gives the outcome, or states that the order is free, wherever
two requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A vertex write and a read in one bank in one cycle
     - A bank serves one of them. Reads go first, and a write that has waited
       two cycles goes ahead of new reads. Neither is lost and neither changes
       the data that the other sees. The order of a write and a read of
       different slots is free
   * - A read of a slot whose write is still buffered
     - The read is granted only after the write, in a later cycle, and returns
       the written data
   * - Two lanes of a beat naming one slot
     - Legal. Each lane is a reference and is counted and retired on its own.
       A pair reads the slot once
   * - A beat naming slot s + W and slot s
     - Legal. The lanes of a beat are checked against the closure before it
   * - A reference to a slot that a beat accepted up to three cycles earlier
       has closed
     - The range check sees a beat's closure from the fourth edge after its
       acceptance on. A reference accepted sooner is not flagged, and it is
       counted and retired like a legal one. Such a reference breaks the
       upstream's rule all the same
   * - A reference to a slot in its release cycle
     - A slot is released only when closed, so the reference is an
       ``rs range`` error
   * - A vertex write to a slot in its release cycle
     - A slot is released only when written, so the write is a ``vw rewrite``
       error
   * - A vertex write or a reference to a slot at the edge of its allocation
       transfer
     - The slot is not yet allocated at that edge, so the write is a
       ``vw unallocated`` error and the beat an ``rs range`` error. Both must
       transfer at a later edge than the allocation
   * - A register write against a counter update (TRIANGLES)
     - The triangles of a primitive transfer are added one edge after the
       transfer. A write at that edge keeps the written value, and the
       triangles of the transfer before it are lost. A transfer at the edge
       of the write is added to the written value
   * - An ERROR write-1-to-clear against a new error on the same bit
     - The bit stays set
   * - A CONVENTION write during a draw
     - The draw keeps the conventions sampled at its first beat. The next draw
       takes the new value
   * - A CONVENTION write at the edge that accepts a draw's first beat
     - The draw takes the value held before that edge, and the next draw the
       new one
   * - A register read of a status or counter register
     - Returns the value in the cycle of the core-side strobe. An ERROR bit is
       set at most three edges after the erroneous transfer (two for a beat,
       three for a vertex write)
   * - A BIST start while traffic runs, or while a stall holds pairs
     - Refused: ERROR[6] and BIST_STATUS[2] are set, nothing else changes and
       the traffic goes on
   * - A transfer accepted at the first edge after a BIST start has been
       taken, before the ports close
     - The run is abandoned in its quiet cycles before any macro is touched,
       and the start is flagged as refused in the same way. The transfer is
       kept
   * - A BIST start while a run is in progress
     - Refused in the same way
   * - Protocol errors
     - As in the SPRAY-PA specification, section Protocol errors. An erroneous
       write or beat is taken (ready stays as it was) and dropped, and a
       dropped beat keeps its end of draw
   * - A register access while BIST runs
     - Served. Every register can be read. Writes to CONVENTION, ERROR and
       TRIANGLES take effect, and a BIST start is refused


South pin order
===============

The 1,547 south pins are placed west to east over the middle 216 um of the
south edge, one every 216 / 1,547 um (0.140 um), alternately on M5 and M7
starting with M5, each on the nearest track of its layer. The order is the one
handed to setup. It is generated, with the layer of each pin, by
``flow/south_pin_order.tcl`` into ``flow/south_pins.txt``, and the pin
placement of the layout reads that file.

.. list-table:: South pin order, west to east
   :header-rows: 1
   :widths: 12 48 40

   * - Positions
     - Pins
     - Group
   * - 0 to 2
     - ``pp_valid``, ``pp_ready``, ``pp_end_of_draw``
     - handshake and end of draw
   * - 3 to 6
     - ``pp_tri_valid[0]``, ``pp_winding[0]``, ``pp_provoking[0]``,
       ``pp_provoking[1]``
     - triangle 0 control
   * - 7 to 774
     - ``pp_vertex[0]`` to ``pp_vertex[767]``
     - triangle 0, vertices 0 to 2, bit 0 first
   * - 775 to 778
     - ``pp_tri_valid[1]``, ``pp_winding[1]``, ``pp_provoking[2]``,
       ``pp_provoking[3]``
     - triangle 1 control
   * - 779 to 1,546
     - ``pp_vertex[768]`` to ``pp_vertex[1535]``
     - triangle 1, vertices 0 to 2, bit 0 first
