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
the register side takes it. A request raised before the register side's
internal reset has ended, up to five ``reg_clk`` edges after ``reg_rst_n``
rises, is held until it ends, so its ``rp_ack`` can rise up to seven
``reg_clk`` cycles after R0.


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

The registers are listed in section Registers.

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


Registers
=========

The block has twelve 32-bit registers in the ``core_clk`` domain, reached
through the register port. ``rp_addr`` is decoded in all eight bits, so no
register has an alias. An address that names no register reads 0 and ignores
writes, a bit that a register does not define reads 0, and a write to a
read-only register or field has no effect. Every access returns in
``rp_rdata`` the register's value in the core cycle of the access, a write
included. This section is the BIST register map of the hand-off.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 10 16 46

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - CONVENTION
     - rw
     - 0x0000_0200
     - conventions of the upstream, sampled at the first beat of each draw
   * - 0x01
     - STATUS
     - ro
     - 0x0000_0000
     - ready, BIST running and idle, live
   * - 0x02
     - ERROR
     - rw1c
     - 0x0000_0000
     - sticky protocol and command errors
   * - 0x03
     - SLOTS
     - ro
     - 0x0000_0000
     - slot occupancy, live
   * - 0x04
     - QUEUES
     - ro
     - 0x0000_0000
     - reference queue and write buffer occupancy, live
   * - 0x05
     - TRIANGLES
     - rw
     - 0x0000_0000
     - triangles sent on the primitive port
   * - 0x06
     - PORT_STALLS
     - rw
     - 0x0000_0000
     - cycles in which the primitive port offered a beat that was not taken
   * - 0x07
     - BANK_STALLS
     - rw
     - 0x0000_0000
     - cycles in which the bank arbiter kept a pair for a bank
   * - 0x08
     - BIST_CONTROL
     - w1, ro
     - 0x0000_0000
     - BIST start, and BIST running when read
   * - 0x09
     - BIST_STATUS
     - ro
     - 0x0000_0000
     - done and pass of the last run, refused of the last start
   * - 0x0A
     - BIST_FAIL
     - ro
     - 0x0000_0000
     - fail flag of each of the 20 macros
   * - 0x0B
     - ID
     - ro
     - 0x5350_0101
     - part number, base-layer revision and metal revision
   * - 0x0C to 0xFF
     - none
     -
     - 0x0000_0000
     - read 0, writes ignored

The access types are rw (read and write), ro (read only), rw1c (a written 1
clears the bit, a written 0 leaves it) and w1 (a written 1 acts, a written 0
does nothing). Every register takes its reset value from the core reset, and
a reset of the register side alone changes none of them. STATUS reads
0x0000_0000 while the slot table is cleared after a core reset. For the eight
cycles after each table clear, after a core reset or a BIST run, it reads
0x0000_0001 while the count unit loads the counts at the release pointer, and
it reads 0x0000_0005 (ready and idle) from then until traffic starts. STATUS[0]
stays set during a BIST run and falls one cycle before STATUS[1] falls, when
the table clear after the run starts. STATUS then reads 0x0000_0000 during
that clear, as after a core reset.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 16 10 18 8 12 36

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - CONVENTION
     - 9:0
     - reuse window W
     - rw
     - 512
     - the upstream's reuse window (SPRAY-PA specification, section
       Closure), legal 16 to 960
   * - CONVENTION
     - 16
     - provoking vertex last
     - rw
     - 0
     - 0 the first vertex of a triangle provokes, 1 the last
   * - STATUS
     - 0
     - ready
     - ro
     - 0
     - the core reset is over and the slot table is cleared
   * - STATUS
     - 1
     - BIST running
     - ro
     - 0
     - a BIST run is in progress, from the edge that takes the start to the
       edge that sets done, or to the abandon of the run
   * - STATUS
     - 2
     - idle
     - ro
     - 0
     - no BIST run is in progress (STATUS[1] low), no slot is allocated, the
       reference ingress, reference queue, walker and write buffer are
       empty, no pair is between the walker and the output register, the
       output register is empty, the count unit has no change pending and it
       has loaded the counts at the release pointer, which takes the eight
       cycles after each table clear
   * - ERROR
     - 0
     - vw unallocated
     - rw1c
     - 0
     - vertex write to a slot that is not allocated
   * - ERROR
     - 1
     - vw rewrite
     - rw1c
     - 0
     - vertex write to a slot already written or waiting in the write buffer
   * - ERROR
     - 2
     - rs range
     - rw1c
     - 0
     - reference to a slot that is not open
   * - ERROR
     - 3
     - rs topology change
     - rw1c
     - 0
     - beat whose topology differs from its draw's
   * - ERROR
     - 4
     - rs bad topology
     - rw1c
     - 0
     - ``rs_topology`` above 4
   * - ERROR
     - 5
     - rs bad count
     - rw1c
     - 0
     - ``rs_count`` above 6
   * - ERROR
     - 6
     - BIST refused
     - rw1c
     - 0
     - a BIST start was refused or abandoned
   * - ERROR
     - 7
     - bad convention
     - rw1c
     - 0
     - a CONVENTION write with W outside 16 to 960 was ignored
   * - SLOTS
     - 10:0
     - allocated
     - ro
     - 0
     - slots handed out on ``sa_`` and not yet released, 0 to 1,024
   * - SLOTS
     - 26:16
     - open
     - ro
     - 0
     - allocated slots that are not yet closed, 0 to 1,024
   * - QUEUES
     - 3:0
     - reference queue
     - ro
     - 0
     - accepted beats waiting for the walker, 0 to 4
   * - QUEUES
     - 10:8
     - write buffer
     - ro
     - 0
     - accepted vertices not yet written to their bank, 0 to 4
   * - TRIANGLES
     - 31:0
     - triangles
     - rw
     - 0
     - triangles sent on the primitive port, wrapping at 2^32
   * - PORT_STALLS
     - 31:0
     - port stalls
     - rw
     - 0
     - cycles with ``pp_valid`` high and ``pp_ready`` low, wrapping at 2^32
   * - BANK_STALLS
     - 31:0
     - bank stalls
     - rw
     - 0
     - cycles in which a requested read of the pair was not granted, wrapping
       at 2^32
   * - BIST_CONTROL
     - 0
     - start, running
     - w1, ro
     - 0
     - a written 1 starts a run if the block allows it. Reads as STATUS[1]
   * - BIST_STATUS
     - 0
     - done
     - ro
     - 0
     - the last run that was taken has ended
   * - BIST_STATUS
     - 1
     - pass
     - ro
     - 0
     - with done, no macro failed in that run
   * - BIST_STATUS
     - 2
     - refused
     - ro
     - 0
     - the last start was refused or abandoned
   * - BIST_FAIL
     - 15:0
     - vertex macro failed
     - ro
     - 0
     - one bit for each 64x256 macro, see table BIST_FAIL bits
   * - BIST_FAIL
     - 19:16
     - slot-table macro failed
     - ro
     - 0
     - one bit for each two-port 64x64 macro, both ports
   * - ID
     - 31:16
     - part number
     - ro
     - 0x5350
     - the block's part number
   * - ID
     - 15:8
     - base-layer revision
     - ro
     - 0x01
     - counts the layouts that changed cells, from the spare level on
   * - ID
     - 7:0
     - metal revision
     - ro
     - 0x01
     - counts the metal-only changes on one base layer

The errors and their effect on the traffic are described in the SPRAY-PA
specification, section Protocol errors. The outcome of a register access
that meets a counter update, a new error or a draw's first beat is given in
section Requests that meet.

CONVENTION
----------

W is judged on the written bits 9:0 alone. A write with W from 16 to 960 takes
bits 9:0 and bit 16, and a write with W outside that range keeps the whole old
value and sets ERROR[7]. A write during a draw applies from the next draw.

Occupancy counters
------------------

SLOTS and QUEUES show the state of the core in the cycle of the read.
SLOTS[10:0] counts the slots between the release pointer and the allocation
pointer of the ring, and SLOTS[26:16] those between the closure pointer and
the allocation pointer (SPRAY-PA specification, section Slots). Once every
slot is released both are 0. QUEUES[3:0] counts the beats in the reference
queue, its head register included, and QUEUES[10:8] the vertices in the
four-entry write buffer.

TRIANGLES counts 1 for a transferred beat of one triangle and 2 for a beat of
two, and 0 for an empty end-of-draw beat. The triangles of a transfer at edge
t are added at edge t + 1.

Stall counters
--------------

PORT_STALLS and BANK_STALLS exist from release 1.3 on. In release 1.2 both
addresses read 0 and ignore writes.

PORT_STALLS counts the ``core_clk`` edges at which ``pp_valid`` is high and
``pp_ready`` is low, so that a beat offered for n edges before it is taken
adds n. BANK_STALLS counts the edges at which the bank arbiter keeps the pair
in the P register because a requested read of it is not granted, which
happens when a read of a lower port register asks for the same bank or when
a write that has waited two cycles holds the bank. Edges at which the block
is frozen or held, or at which the pair waits only for an unwritten vertex,
are not counted. The SPRAY-PA specification, section Bank arbitration, gives
the counts of the usual cases and a bound over a run. BANK_STALLS therefore
tells a walker held back by bank contention from a primitive port held back
downstream, which PORT_STALLS shows.

Both conditions are sampled into a register at edge t and added to the
counter at edge t + 1, since ``pp_ready`` arrives late in the cycle. A read
therefore shows the stalls sampled up to two edges before its core-side
strobe. A write loads the written value, the count wraps at 2^32, and only
the core reset clears the counters.

ID and the idle bit by release
------------------------------

ID and the BIST term of STATUS[2] exist from release 1.4 on. Release 1.3
reads 0 at 0x0B, and its STATUS[2] is the block's idle alone, so it reads 1
during a BIST run that started from an idle block. The spare level, the base
layer of release 1.4 before its metal change, reads ID as 0x5350_0100 and
STATUS[2] as release 1.3 does. Release 1.4 reads ID as 0x5350_0101, and
STATUS[2] reads 0 in every cycle in which STATUS[1] reads 1. Software that
waits for idle before it sends a draw therefore also waits out a BIST run.

The BIST start condition and the quiet phase of a run check the block's own
idle, without the BIST term, so a start is taken or refused as in release
1.3. ID ignores writes, and a write to it returns its value like any other
access. The metal revision is set in metal alone: each of its bits comes from
a gate in the register bridge that reads a tie-high or a tie-low cell, as the
SPRAY-PA integration notes, section Spare cells and metal changes, describe.

BIST_FAIL bits
--------------

Each macro wrapper compares the data of every March read with the expected
pattern and keeps a sticky fail flag, which BIST_FAIL shows. In a two-port
macro every March write goes through the write port and every read through
the read port, so its one bit covers both ports. The flags are cleared by a
core reset and by a run in the cycle in which it raises the collar select,
four cycles before its first macro access. They can rise during a run and
keep their value after it until the next run raises the select. The place is the lower
left corner of the macro in run layout-01 (commit cc694d9), with the north
row of vertex macros at y = 90.336 um and the south row at y = 1.104 um.

.. list-table:: BIST_FAIL bits at eight banks
   :header-rows: 1
   :widths: 8 44 18 30

   * - Bit
     - Macro instance
     - Bank, macro
     - Place (layout-01)
   * - 0
     - ``g_bank[0].u_bank/u_mem0.u_macro``
     - bank 0, macro 0
     - x = 16.200 um, north row
   * - 1
     - ``g_bank[0].u_bank/u_mem1.u_macro``
     - bank 0, macro 1
     - x = 16.200 um, south row
   * - 2
     - ``g_bank[1].u_bank/u_mem0.u_macro``
     - bank 1, macro 0
     - x = 67.446 um, north row
   * - 3
     - ``g_bank[1].u_bank/u_mem1.u_macro``
     - bank 1, macro 1
     - x = 67.446 um, south row
   * - 4
     - ``g_bank[2].u_bank/u_mem0.u_macro``
     - bank 2, macro 0
     - x = 103.950 um, north row
   * - 5
     - ``g_bank[2].u_bank/u_mem1.u_macro``
     - bank 2, macro 1
     - x = 103.950 um, south row
   * - 6
     - ``g_bank[3].u_bank/u_mem0.u_macro``
     - bank 3, macro 0
     - x = 155.196 um, north row
   * - 7
     - ``g_bank[3].u_bank/u_mem1.u_macro``
     - bank 3, macro 1
     - x = 155.196 um, south row
   * - 8
     - ``g_bank[4].u_bank/u_mem0.u_macro``
     - bank 4, macro 0
     - x = 453.276 um, north row
   * - 9
     - ``g_bank[4].u_bank/u_mem1.u_macro``
     - bank 4, macro 1
     - x = 453.276 um, south row
   * - 10
     - ``g_bank[5].u_bank/u_mem0.u_macro``
     - bank 5, macro 0
     - x = 504.522 um, north row
   * - 11
     - ``g_bank[5].u_bank/u_mem1.u_macro``
     - bank 5, macro 1
     - x = 504.522 um, south row
   * - 12
     - ``g_bank[6].u_bank/u_mem0.u_macro``
     - bank 6, macro 0
     - x = 541.026 um, north row
   * - 13
     - ``g_bank[6].u_bank/u_mem1.u_macro``
     - bank 6, macro 1
     - x = 541.026 um, south row
   * - 14
     - ``g_bank[7].u_bank/u_mem0.u_macro``
     - bank 7, macro 0
     - x = 592.272 um, north row
   * - 15
     - ``g_bank[7].u_bank/u_mem1.u_macro``
     - bank 7, macro 1
     - x = 592.272 um, south row
   * - 16
     - ``u_count_unit.u_table0.u_macro``, write and read port
     - slot table
     - x = 286.146 um, y = 97.152 um
   * - 17
     - ``u_count_unit.u_table1.u_macro``, write and read port
     - slot table
     - x = 306.504 um, y = 97.152 um
   * - 18
     - ``u_count_unit.u_table2.u_macro``, write and read port
     - slot table
     - x = 326.862 um, y = 97.152 um
   * - 19
     - ``u_count_unit.u_table3.u_macro``, write and read port
     - slot table
     - x = 347.220 um, y = 97.152 um

At four banks bit 4b + m is macro m of bank b, and bits 16 to 19 are
unchanged.

BIST procedure
--------------

A run tests all 20 macros in parallel with March C- and two data backgrounds
(SPRAY-PA specification, section Memory BIST). It is started and read through
the register port as follows.

#. Bring the block to rest. The upstream writes every slot it has taken on
   ``sa_`` and ends its last draw, so that every slot is released, and setup
   takes every primitive beat. The upstream then holds ``sa_ready``,
   ``vw_valid`` and ``rs_valid`` low until the run and the table clear after
   it are over.
#. Read STATUS until it reads 0x0000_0005 (ready and idle).
#. Write 1 to BIST_CONTROL.
#. Read BIST_STATUS. Bit 2 set means that the start was refused or abandoned,
   and no run takes place. Otherwise read BIST_STATUS until bit 0 (done) is
   set.
#. Read the result. BIST_STATUS[1] is set when no macro failed, and BIST_FAIL
   gives each failed macro.
#. Wait until STATUS[0] is set again. The ports then open by themselves.

A start is taken only when the block is idle, the slot table is cleared
(STATUS[0]) and no run is in progress. A start at any other time is refused.
A refused start sets ERROR[6] and BIST_STATUS[2] and changes nothing else. No
run takes place, STATUS[1] stays 0, the ports stay open and the traffic in
flight goes on. BIST_STATUS[1:0] and BIST_FAIL keep the results of the last
run. This holds for a start while traffic is in flight, while a stall on the
primitive port holds pairs, while a run is in progress (that run completes)
and during the slot table clear after a reset or a run and the eight cycles
after it. A written 0 does nothing.

The edge that takes a start raises STATUS[1], and the ports close one cycle
later, because the hold is a register. A transfer accepted at that edge makes
the block busy, and the run is abandoned in its eight quiet cycles before any
macro is touched. STATUS[1] then falls, the ports open again, done, pass and
BIST_FAIL keep their values, and the start is flagged as refused in the same
way. The transfer is kept.

A run takes 1,304 core cycles, counted from the start of the core cycle in
which the start write is performed to the edge that sets done and pass. The slot table clear of 64 cycles follows, so
STATUS[0] rises about 1,370 cycles after the start. Done and pass of an
earlier run are cleared when the quiet cycles end, eight cycles after the
start, before the next access can reach the core. Seen from the register
port, the testbench run ``test=bist`` measured 1,344 core cycles from raising
``rp_req`` for the start to ``rp_ack`` of the first BIST_STATUS read that
shows done (run layout-01, commit cc694d9). That figure includes the register
port crossings and the polling. Every port is held not ready during the run
and the table clear. A core reset during a run stops it at once and clears
the results. A run leaves the ring pointers as they are, so ``sa_slot``
continues in ring order after it.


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
It applies to a beat that completes a triangle or ends its draw. A beat that
does neither has no limit of its own, because the end-of-draw beat that its
references are measured to comes from the upstream. A beat of one pair is
seen after eight cycles, and the SPRAY-PA specification, section Stages,
gives the rest.

The sustained rate is measured on a grid mesh of at least six rows sent as a
triangle list in row order, six references per vertex, at full input rate with
``pp_ready`` high. The first row of the mesh is allocated and written in row
order before the draw. For each mesh the rate is the number of triangles sent
divided by the cycles from the transfer of the mesh's first triangle to that
of its last, and the figure is the lowest over the row lengths. Row lengths
run from 16 to less than W, so that every reuse of a vertex falls within the
reuse window (a vertex is named again when the newest slot is one row length
past it), and include multiples of the bank count. The rate must be at least 1.5 triangles a cycle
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
   * - A reference to a slot that a beat accepted up to four cycles earlier
       has closed
     - The range check sees a beat's closure from the fifth edge after its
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
   * - A register write against a stall count (PORT_STALLS, BANK_STALLS)
     - As for TRIANGLES. A stall sampled at edge t is added at edge t + 1. A
       write at edge t + 1 keeps the written value and that stall is lost. A
       stall sampled at the edge of the write is added to the written value
       at the next edge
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
   * - A BIST start while traffic runs, while a stall holds pairs or while a
       run is in progress
     - Refused, and the traffic or the run goes on (see Registers, BIST
       procedure)
   * - A transfer accepted at the first edge after a BIST start has been
       taken, before the ports close
     - The run is abandoned before any macro is touched, the start is flagged
       as refused and the transfer is kept (see Registers, BIST procedure)
   * - Protocol errors
     - As in the SPRAY-PA specification, section Protocol errors. An erroneous
       write or beat is taken (ready stays as it was) and dropped, and a
       dropped beat keeps its end of draw
   * - A register access while BIST runs
     - Served. Every register can be read. Writes to CONVENTION, ERROR,
       TRIANGLES, PORT_STALLS and BANK_STALLS take effect, and a BIST start
       is refused


South pin order
===============

The 1,547 south pins are placed west to east over the middle 216 um of the
south edge, one every 216 / 1,547 um (0.140 um), alternately on M5 and M7
starting with M5, each on the nearest track of its layer. The order is the one
handed to setup. It is generated, with the layer of each pin, by
``flow/south_pin_order.tcl`` into ``flow/south_pins.txt``, and the pin
placement of the layout reads that file.

The pins as placed in the final layout are listed in ``doc/pins/north.txt``,
``doc/pins/south.txt`` and ``doc/pins/west.txt``, one pin a line with its
edge, layer and centre in um. North and south run west to east and the west
edge runs north to south. ``make pin-orders`` writes them from the final DEF
with ``scripts/pin_orders.tcl``. Each 32-bit field of a vertex (position x,
y, z and w, then attributes 0 to 3) spans about 4.4 um of the south edge, a
vertex about 35.6 um and a triangle about 107 um.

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
