==========================
SPRAY-PA integration notes
==========================

SPRAY-PA is the primitive assembler and post-transform vertex buffer of one
geometry engine. It is hardened once as the flat ASAP7 block ``spray_pa`` and
placed eight times on the chip, each time as a strip between the shader
export crossbar on its north side and clip, cull and setup on its south side.
The block takes shaded vertices and a reference stream on the north edge,
hands out slots there, and sends up to two triangles a cycle on the south
edge. Its registers and the memory BIST are reached on the west edge. The
signals are specified in the SPRAY-PA interface specification, and this
document gives what the chip needs to place, supply, clock, constrain and
test the block.

This document describes release 1.4. Its layout is release 1.3's (release
1.2's layout-12 with the functional ECO that adds PORT_STALLS and
BANK_STALLS, eco-02) with the ID register, eight metal revision bits and 44
spare modules added as a base-layer change (spare-01), and one metal-only
change on top, which sets the metal revision and the BIST term of STATUS[2]
(eco2-01). Outline, pins, pin orders, power grid, constraints and clock tree
are release 1.3's. Figures that the two steps change (cells, area,
utilization, power and the views) are from the recorded sign-off run of the
metal change's level ``spray_pa_eco2`` (signoff-06) unless their row or
sentence names another run. Figures that the steps leave as they were still
name release 1.3's runs, eco-02 and release-04, where only those recorded
them. A figure that no run record holds is marked as not recorded.


Outline
=======

The outline was fixed at RTL freeze. Its height is fixed by the geometry
engine and is a goal of the locked sign-off limits (138.23 to 138.25 um), as
is its area (at most 88,714 um2). The width follows from 46% utilization at
the floorplan.

.. list-table:: Outline
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Value
     - Source
   * - Die
     - 641.736 um x 138.240 um, 88,714 um2
     - eco-02, release-04
   * - Core
     - 639.576 um x 136.080 um, 87,034 um2, 1.08 um inside the die on every
       side
     - eco-02, release-04
   * - Macros
     - 16 single-port 64x256 and 4 two-port 64x64, fixed
     - layout-12
   * - Cells after synthesis of release 1.4's RTL
     - 97,110 cells with the macros, 11,036 registers
     - signoff-06
   * - Cells placed
     - 119,499 logic cells, 704 of them in spare modules, 47.8%
       utilization with the macros
     - spare-01, signoff-06
   * - Threshold voltage
     - 18.2% of the logic cells SLVT (their share of the area not
       recorded), the rest LVT and RVT
     - signoff-06
   * - Routing layers
     - signals on M2 to M7, supply mesh on M8 and M9
     - layout-12

The 16 vertex macros stand in two rows of eight along the north and south
edges of the core, banks 0 to 3 west of a central region and banks 4 to 7
east of it. The four slot-table macros stand at the north side of the central
region. The LEF abstract gives the pins and the obstructions of every layer.


Pins
====

Every signal pin is on the die boundary. The pin order files give each pin's
name, edge, layer and position, and the table below summarizes them.

.. list-table:: Signal pins by edge (layout-12)
   :header-rows: 1
   :widths: 10 34 10 10 36

   * - Edge
     - Signals
     - Pins
     - Layer
     - Position
   * - North
     - ``vw_`` (268), ``core_clk``, ``core_rst_n``, ``rs_`` (75), ``sa_``
       (12)
     - 357
     - M5
     - x = 243.660 to 346.236 um, west to east in that order, 0.288 um
       apart, ``core_clk`` at x = 320.892 um
   * - South
     - ``pp_``
     - 1,547
     - M5 and M7
     - x = 212.940 to 428.796 um, 0.140 um apart, layers alternating
       from M5 at the west end (774 on M5, 773 on M7)
   * - West
     - ``reg_clk``, ``reg_rst_n``, ``rp_`` (75), ``scan_en``, ``test_mode``,
       ``scan_in`` (12), ``scan_out`` (12)
     - 103
     - M4
     - y = 118.092 down to 20.172 um in that order, 0.960 um apart,
       ``reg_clk`` at the top
   * - East
     - none
     - 0
     -
     -

The pin shapes are 0.024 um x 0.084 um on M5, 0.032 um x 0.070 um on M7 and
0.084 um x 0.024 um on M4. The flow's pin placement has not changed since
release 1.0, so the pin order files, which were made from layout-03's DEF,
hold for layout-12, and the pin orders written from the ECO's DEF equal them
(eco-02).

The south pins are the order handed to setup. From west to east they hold
``pp_valid``, ``pp_ready`` and ``pp_end_of_draw``, then triangle 0 and then
triangle 1. Each triangle begins with its own control pins
(``pp_tri_valid``, ``pp_winding`` and its two ``pp_provoking`` bits) and
continues with its vertices 0, 1 and 2. Each vertex is 256 pins of eight
FP32 fields in the order x, y, z, w and attributes 0 to 3, each field from
bit 0 upwards.

.. list-table:: South pin groups, west to east
   :header-rows: 1
   :widths: 16 24 60

   * - Positions
     - Group
     - Pins
   * - 0 to 2
     - handshake
     - ``pp_valid``, ``pp_ready``, ``pp_end_of_draw``
   * - 3 to 6
     - triangle 0, control
     - ``pp_tri_valid[0]``, ``pp_winding[0]``, ``pp_provoking[1:0]``
   * - 7 to 774
     - triangle 0, vertices 0 to 2
     - ``pp_vertex[767:0]``, 32 pins a field, eight fields a vertex
   * - 775 to 778
     - triangle 1, control
     - ``pp_tri_valid[1]``, ``pp_winding[1]``, ``pp_provoking[3:2]``
   * - 779 to 1,546
     - triangle 1, vertices 0 to 2
     - ``pp_vertex[1535:768]``, 32 pins a field, eight fields a vertex


Supply
======

The block has one supply net, VDD, and one ground net, VSS, with no power
switch and no second domain. Each net has 32 pin stripes on M9, 1.6 um wide,
20 um apart and running the whole height of the core (y = 1.071 to 137.169
um). VDD stripes are centred at x = 8.68 + 20k um and VSS stripes at x = 6.08
+ 20k um, for k = 0 to 31. The same pins also hold 14 M8 stripes of each net
across the width of the core, 1.6 um wide and 10 um apart. VDD stripes are
centred at y = 5.68 + 10k um and VSS stripes at y = 3.08 + 10k um, for k = 0
to 13. The chip's grid connects to the M9 stripes, over which sign-off feeds
the block.

.. list-table:: Supply current at full rate (signoff-06, estimate)
   :header-rows: 1
   :widths: 46 18 36

   * - Item
     - Value
     - Source
   * - Power of the block, ``test=workload`` (1.672 triangles a cycle),
       ``func`` at 888.9 ps, TT, extracted parasitics
     - 164.47 mW
     - sign-off's power check
   * - of which the 20 macros
     - 107.96 mW
     - 164.47 mW less the cells
   * - of which the cells (clock 8.59 mW; sign-off's leakage figure,
       2.91 mW, was not split between cells and macros)
     - 56.51 mW
     - sign-off's power check
   * - Current in VDD and out of VSS at 0.7 V
     - 235 mA
     - 164.47 mW / 0.7 V
   * - Mean current of one M9 pin stripe
     - 7.3 mA
     - 235 mA / 32
   * - Largest current of one grid segment, VDD and VSS
     - not recorded
     - 

Sign-off adds the requirements' figure of each macro (1.8 mW for a 64x256
macro and 0.7 mW for a 64x64 macro) to the power that the macro's Liberty view
gives for the workload, so the macro power above holds both. The
requirements' figures alone would give 31.6 mW for the macros, 88.2 mW for
the block and 126 mA. The chip's grid should be sized for the larger figure.
Both rest on the typical-only SRAM views and leave out glitch power, so they
are estimates. No figure at the SS corner (0.63 V) was computed.


IR drop
=======

The static drop was computed by sign-off at the power above, with ideal
supplies on the block's M9 pin stripes. It is the drop inside the block only.

.. list-table:: Static IR drop inside the block (eco-02, release-04, estimate)
   :header-rows: 1
   :widths: 12 20 20 48

   * - Net
     - Drop
     - Share of 3%
     - Worst place
   * - VDD
     - 16.8 mV, 2.40%
     - 80%
     - a leaf buffer of the ``core_clk`` tree (``clkbuf_leaf_23_core_clk``),
       (283.9, 122.9) um
   * - VSS
     - 12.4 mV, 1.78%
     - 59%
     - a buffer of the slew repair (``load_slew26262``), (153.3, 136.6) um

The requirements allow 3% static drop per rail. In the chip the drop of the
chip's grid down to the block's pins adds to the drop inside the block, so
the 3% is shared between the two levels. The block takes 2.40% on VDD and
1.78% on VSS at 0.7 V, which leaves 0.60% (4.2 mV) on VDD and 1.22% (8.6 mV)
on VSS to the chip's grid. VDD sets the chip's share. The share that the block
may take is for the chip team to set, and the block's own limit must then be
tightened to it.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - Pin
     - Period
     - Use
   * - ``core_clk``
     - north, M5, x = 320.892 um
     - 888.9 ps (1.125 GHz) in ``func`` and ``mbist``, 10 ns in ``shift``
     - every unit, the BIST and chains 0 to 10
   * - ``reg_clk``
     - west, M4, y = 118.092 um
     - 5 ns (200 MHz) in ``func`` and ``mbist``, 10 ns in ``shift``
     - the register side of the register bridge and chain 11

The two clocks are asynchronous to each other, and the block needs no phase
relation between them. Both must run while their resets are asserted.
``reg_clk`` may stop between register accesses, with ``rp_req`` and
``rp_ack`` low, while the core runs. The block has clock gates inside, which
``scan_en`` opens, and no divided or generated clock.

The port budgets are counted from the mean clock arrival at the block's port
registers, not from the clock pin. The chip's clock must therefore arrive at
the block's port registers in step with the registers of the neighbour at the
other end of each port, which means at the block's clock pin earlier by the
insertion delay below. A difference between the two is taken from the
neighbour's budget.

.. list-table:: Insertion delay from the clock pin (eco-02, release-04, extracted, sign-off's clocks check)
   :header-rows: 1
   :widths: 14 14 24 48

   * - Clock
     - Corner
     - Mean at port registers
     - Port registers from the mean
   * - ``core_clk``
     - SS
     - 297.1 ps
     - within 14.3 ps (2,872 registers)
   * - ``core_clk``
     - TT
     - 229.6 ps
     - within 15.7 ps
   * - ``core_clk``
     - FF
     - 193.7 ps
     - within 17.9 ps
   * - ``reg_clk``
     - SS
     - 175.4 ps
     - within 2.6 ps (75 registers)
   * - ``reg_clk``
     - TT
     - 139.6 ps
     - within 2.5 ps
   * - ``reg_clk``
     - FF
     - 120.7 ps
     - within 2.8 ps

On the release 1.4 levels (signoff-06) the ``core_clk`` mean at the port
registers is 296.9 ps at SS, 229.4 ps at TT and 193.7 ps at FF, and the port
skew 17.9 ps at FF, because neither step changed the tree. The insertion at
all registers, and its spread, were not recorded. The
spread of the ``core_clk`` port registers meets the specification's bar
of 44.4 ps but not release 1.2's own target of 7.8 ps, which release 1.3
keeps. At FF the port registers behind clock gates arrive early against the
others, because the gates are regular-threshold cells and the tree is built
from super-low threshold cells (layout-08, layout-09). The ECO left the
tree of the port registers as it was. The project's own check reads the
port registers 27.4 ps apart from first to last at FF, and their mean at SS
at 294.7 ps (eco-02).

The timing uses 25 ps of setup and 8 ps of hold uncertainty on both clocks
and 5% on-chip variation on cells and wires (10% on the macros). The worst
clock slew at the registers is 35.0 ps at TT, at a PORT_STALLS register
behind the ECO's leaf buffer (26.4 ps on layout-12, signoff-05); the limit
is 60 ps.


Port budgets
============

A budget is the part of the cycle that lies outside the block, as the
constraints of each mode state it. An input budget is the latest arrival of
the data at the pin after the clock edge at the port registers, and an output
budget is the time that the data needs outside the block before the next
edge. Each budget applies to both directions of its port group. The minimum
delay outside is 0 in every mode, so the block meets its own hold without
help from the outside. The block's timing assumes a BUFx2 driver (the kit's
``BUFx2_ASAP7_75t_R``) on every input and a load of 10 fF on every output.

.. list-table:: Port budgets by mode
   :header-rows: 1
   :widths: 22 14 20 20 24

   * - Ports
     - Clock
     - ``func``
     - ``mbist``
     - ``shift``
   * - ``vw_``
     - ``core_clk``
     - 400 ps
     - 400 ps
     - 3 ns
   * - ``rs_``
     - ``core_clk``
     - 355 ps
     - 355 ps
     - 3 ns
   * - ``sa_``
     - ``core_clk``
     - 400 ps
     - 400 ps
     - 3 ns
   * - ``pp_``
     - ``core_clk``
     - 320 ps
     - 320 ps
     - 3 ns
   * - ``rp_``
     - ``reg_clk``
     - 2.5 ns
     - 2.5 ns
     - 3 ns
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``core_clk``
     - 100 ps
     - 100 ps
     - 3 ns
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``reg_clk``
     - 100 ps
     - 100 ps
     - 3 ns
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 0
     - held at 1
   * - ``core_rst_n``, ``reg_rst_n``
     - own clock
     - asynchronous
     - asynchronous
     - asynchronous

The scan ports carry nothing outside ``shift``, so they get a small budget
there. ``scan_en`` and ``test_mode`` are constants in each mode and are not
timed as switching signals. The reset pins enter through two-flop
synchronizers, so they have no hold check and only a bound of 888 ps on the
wire to the first stage.


Resets
======

Each reset pin is active low and asserted asynchronously. It passes a reset
synchronizer of two flops and two pipeline flops in its own clock domain, so
its clock must run while it is low. The internal reset rises four or five
edges after the pin falls and falls four or five edges after it rises. The
minimum lengths are derived in the SPRAY-PA specification, section Resets.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 14 30 40

   * - Pin
     - Clock
     - Minimum low time
     - After release
   * - ``core_rst_n``
     - ``core_clk``
     - 36 cycles (32.0 ns)
     - the slot table is cleared in 64 cycles, and the functional ports open
       65 cycles after the internal reset falls, when STATUS[0] is set
   * - ``reg_rst_n``
     - ``reg_clk``
     - 5 cycles (25 ns)
     - the register port accepts a request

Both minimum lengths are set by the register port handshake at a ``reg_clk``
period of 5 ns and grow with that period. At power-up both resets are applied
with both clocks running, and ``core_rst_n`` is released no earlier than 36
``core_clk`` cycles after ``reg_rst_n`` falls. Once both have been applied,
the resets may be applied alone, in either order or together. No port
accepts a transfer while the logic behind it is in reset or the slot table is
being cleared, and the outcome of a register access in flight at a reset is
given in the SPRAY-PA interface specification, section Reset behaviour.


Test
====

Modes
-----

.. list-table:: Test modes
   :header-rows: 1
   :widths: 12 22 66

   * - Mode
     - ``scan_en``, ``test_mode``
     - Operation
   * - ``func``
     - 0, 0
     - operation at speed, both clocks at their own period
   * - ``mbist``
     - 0, 0
     - a BIST run started from the register port, the BIST controller drives
       every macro at speed on ``core_clk``
   * - ``shift``
     - 1, 1
     - scan shift with both clocks at 10 ns, every macro enable held low and
       every clock gate open

``func`` and ``mbist`` have the same pin settings, and they differ only in
who drives the macros. Capture with ``scan_en`` at 0 and ``test_mode`` at 1
is not one of the signed-off modes (see What was not checked).

Scan chains
-----------

The block has full scan with twelve chains. Chain i runs from ``scan_in[i]``
to ``scan_out[i]``, and a chain holds flops of one clock only. Every stage
takes the inverted output of the one before it, so a chain of odd length
gives its input inverted at its output. The RTL ties ``scan_out`` to 0,
because the chains are stitched in the layout, so only the netlist shifts.

.. list-table:: Scan chains (eco-02, release-04)
   :header-rows: 1
   :widths: 28 24 20 28

   * - Chains
     - Clock
     - Flops each
     - Output polarity
   * - 0 to 5
     - ``core_clk``
     - 1,000
     - as the input
   * - 6
     - ``core_clk``
     - 995
     - inverted
   * - 7 to 10
     - ``core_clk``
     - 990
     - as the input
   * - 11
     - ``reg_clk``
     - 81
     - inverted

The chains hold all 11,036 flops. The lengths are those of the chain order
that the layout and the ECO write beside the final netlist, and the
polarity follows from the length. The ECO stitched its 66 new flops into the
nearest chain and passed runs of flops on to the next chains, so no chain
holds more than 1,000 (eco-02). No chain ends on the first stage of a
synchronizer. A shift simulation of the final netlist through every chain
(2,032 cycles, 13,348 bits compared) passed in eco-02 and release-04, and
on both release 1.4 levels (signoff-06), whose chains are release 1.3's.
The 44 spare flops (``step1_spare_NN_flop``) have their clock, data, scan
input and scan enable tied low and are on no chain. The project's scan check
leaves them out by name.

Memory BIST
-----------

One BIST run tests all 20 macros, both ports of each two-port macro
included, and reports pass or fail for each macro in the BIST_FAIL register.
The block must be idle before the start. From release 1.4 on, STATUS[2]
reads 0 during a run, so software that waits for idle waits out the run. The upstream therefore writes every
slot it has taken, ends its draw and then holds ``sa_ready``, ``vw_valid``
and ``rs_valid`` low, and setup takes every primitive. The start procedure, the register map
and the outcome of a refused start are given in the SPRAY-PA interface
specification, section Registers. A run takes 1,304 ``core_clk`` cycles, and
the slot table clear after it 64 more, during which every functional port is
held not ready. The testbench run ``test=bist`` measured 1,344 cycles from the
start request on the register port to the read that shows done (eco-02,
release-04).


Spare cells and metal changes
=============================

From release 1.4 on, the layout holds 44 spare modules and eight metal
revision bits, so that a fix found after tape-out can be made in metal
alone. The base layer of release 1.4 is the spare level (run spare-01), and
release 1.4 itself is its first metal change (run eco2-01, trial C).

Spare modules
-------------

Each module holds 16 cells, all of the regular threshold: two inverters
(INVx1, INVx3), two buffers (BUFx2, BUFx4), NAND2x1, NOR2x1, an AND-OR gate
(AO21x1), an OR-AND gate (OA21x2), AOI22x1, OAI22x1, XOR2x1, AO22x1, which
serves as a multiplexer with one of the inverters, one scan flop (SDFHx1),
one clock gate (ICGx1), and a tie-high and a tie-low cell of its own. Every
input of the 14 logic cells is on the module's tie-low net, the clock, data,
scan and enable pins of the flop and the clock gate included, so every
output is a constant. The outputs are open, the tie-high output is on a net
of its own with no load, and no spare flop is on a scan chain. The 704 cells
are instances named ``step1_spare_NN_ROLE`` (for example
``step1_spare_34_and_or``), with the nets ``step1_spare_NN_low`` and
``step1_spare_NN_high``.

The modules stand on a grid of 16 columns and 3 rows over the core, 40.0 um
by 45.4 um. A grid point on a macro moves sideways out of the macro and its
4 um halo into the channel beside it, and a point that comes within 12 um of
another is dropped, which leaves 44 modules: 14 in each row of the vertex
macros and 16 in the middle row. The west strip holds two modules and the
bank channels the others outside the central region. The cells were placed
in free sites beside their grid point without moving any cell, and a
module's cells lie within 2.6 um of their mean place. Every logic cell of
the core is within 30.2 um of a module, and half of them within 16.6 um
(spare-01). The mix follows the
gates that functional fixes of the control logic most often need: a logic
fix of a few gates, a buffer for a slow net, an inverter pair, a one-bit
multiplexer, and one state bit with its own gated clock.

Revision bits
-------------

ID[7:0] comes from eight revision bits in the register bridge,
``u_reg_bridge.g_revision[N].u_revision``, each with a tie-high cell
(``u_tie_high``), a tie-low cell (``u_tie_low``) and an AO21x1 gate
(``u_gate``) that drives bit N of ``u_reg_bridge.core_rdata_q`` directly.
The gate's A1 pin takes the ID read select (a register access at 0x0B), B
the rest of the read data, and A2 one of the two ties. The bits are placed
beside their register. A metal change sets a revision by moving the A2 pin
of each bit that changes from the tie-low net
(``step1_revision_low_N``) to the tie-high net (``step1_revision_high_N``)
or back. Release 1.4 has bit 0 on its tie-high, so ID[7:0] reads 0x01.

Making a metal change
---------------------

A metal change is a list of pin moves in ``eco/eco2/changes.tcl`` form, one
pin a line, each naming an instance, its pin and the net that it moves to.
A net that the layout lacks takes the change's prefix. The nets that carry a
needed function are found on the base layer's netlist with
``scripts/find_nets.py``, for example::

   scripts/find_nets.py build/spare/final/spray_pa.v \
     'status=equal("u_reg_bridge.addr_q", 0x01, 8)' 'running=q("u_mbist_ctrl.running")'

The RTL change goes into a patch that make applies to a copy of the
sources, and its synthesized netlist is the reference of the equivalence
check. ``make eco2-layout`` applies the list to the base layer's routed
database, routes the changed nets again, and stops if any cell was added,
removed, moved or resized. The sign-off run's ``frozen`` check with
``base_layers`` then holds every cell and the fill in place, ``equiv`` and
``rtl`` prove the result against the new RTL, and ``make eco2-masks``
lists the GDS layers whose shapes changed and fails on a layer outside the
list that the change is planned to alter.

The router routes a net that gains a pin again as a whole, so a change that
taps a net which already reached M4 or M5 alters those masks too. Release
1.4 alters M1 to M5 and the vias V1 to V4, as run eco2-01 records. A change
that taps only local nets alters fewer.


Views
=====

``make eco2-views`` builds the hand-off views from the metal change's
routed database, and each is read back in a fresh timing session against
that level's sign-off run (signoff-06). Release 1.3's were built the same
way from the ECO layout (``make eco1-views``) in eco-02 and release-04, each
in its own folder of the build (``gds``, ``lef``, ``liberty``,
``verilog``, ``spef`` and ``sdc``). The records views-01 and views-02 give
how the views are made and checked, and eco-02 why the SPEF is now
extracted by OpenROAD. The sizes of the files were not recorded.

.. list-table:: Hand-off views (metal change's layout)
   :header-rows: 1
   :widths: 14 24 18 18 26

   * - View
     - Content
     - Corners or modes
     - Use
     - Files
   * - GDS
     - the layout with filler and decap cells (no metal fill)
     - one
     - chip assembly, DRC
     - ``spray_pa.gds``
   * - LEF abstract
     - outline, pins, obstructions
     - one
     - chip floorplan and routing
     - ``spray_pa.lef``
   * - Liberty
     - timing of the ports in ``func``, each corner written in a session of
       its own and without the ports' driving cells
     - SS and FF
     - chip timing
     - ``spray_pa_SS.lib``, ``spray_pa_FF.lib``
   * - Netlist
     - with physical cells (taps, fill, decap) and without them
     - one
     - chip LVS, simulation and timing
     - ``spray_pa_physical.v``, ``spray_pa.v``
   * - SPEF
     - extracted parasitics, one extraction (the kit's rules hold one
       model), copied to three names
     - SS, TT and FF
     - chip timing
     - ``spray_pa_SS.spef`` and two more
   * - SDC
     - clocks, budgets, exceptions
     - ``func``, ``mbist``, ``shift``, each at SS and FF
     - chip timing, budgets
     - ``spray_pa_func_SS.sdc`` and five more

.. list-table:: Read-back of the views against sign-off, worst slack (ps, signoff-06)
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Mode
     - Setup SS
     - Sign-off
     - Hold FF
     - Sign-off
   * - ``func``
     - +24.3
     - +24.4
     - +8.0
     - +8.0
   * - ``mbist``
     - +24.3
     - +24.4
     - +8.0
     - +8.0
   * - ``shift``
     - +84.0
     - +84.2
     - +8.0
     - +8.0

Each SDC was read in a session of its own on the hand-off netlist and SPEF.
The check fails on an unconstrained endpoint, a constraint fault or a
warning of the timer, and leaves out only the clock pins of the 44 spare
flops, which are tied off. On the metal change's layout every one of the six
sessions passed within 0.2 ps of sign-off's figure (signoff-06; the check's
tolerance is 15 ps), as release 1.3's did within 0.4 ps (eco-02,
release-04).

The read-back and the Liberty models time each arc of a cell alone, as
sign-off does. Where two inputs of a cell carry one net, the router's timer
would otherwise let them switch together, which on layout-03 read the
register bridge's crossing path in ``shift`` 17 ps later (views-01 missed by
22.1 ps there, and views-02 gives the cause). The hand-off SPEF is extracted
by OpenROAD from the final DEF with the kit's rules, as sign-off's own
extraction is. The router's extraction of the same DEF held 6.8% more net
capacitance and read the worst setup path 24 ps later (eco-02). The Liberty
models, the LEF abstract and the GDS were not read back into a parent
design.


What was not checked
====================

Figures marked as estimates rest on the typical-only SRAM views, which are
used at every corner with a 10% derate.

- The SRAM path slacks, the read path into the port registers and the
  macros' power, so also the supply current and the IR drop (estimates).
- The static IR drop with the chip's grid, and any dynamic drop.
- Current density and electromigration, which sign-off does not judge.
- Power and IR drop at the SS corner. Both were computed at TT and 0.7 V.
- Glitch power, because the activity comes from a simulation without delays.
- DRC beyond the flow's deck, which is the only one for ASAP7.
- The flow's own DRC deck in its deep mode over the whole die as one piece.
  The whole die was checked flat in 68 windows, each with a 2 um border
  (signoff-06): no judged marker on the spare level's or the metal
  change's GDS, 340,320 markers of stock rules on each. A rule that reaches farther than 2 um sees only its window and
  border there.
- LVS, for which ASAP7 has no deck. Sign-off traced the metal to the pins.
- Antenna rules, which ASAP7 does not have.
- Scan capture (``scan_en`` at 0 with ``test_mode`` at 1), the switching of
  ``scan_en`` between shift and capture, pattern generation and fault
  coverage. Only shift was timed and simulated.
- Crosstalk and noise.
- The resets at a ``reg_clk`` period other than 5 ns.
- The Liberty models, the LEF abstract and the GDS in a parent design.

The project's own checks on the spare level's layout (signoff-06) give an
SRAM clock lead of 48.5 to 75.8 ps at SS, with none of the 24 clock pins
outside 40 to 80 ps, and an SRAM margin of 55.0 ps worst, in hold at FF on
the write address of ``u_count_unit.u_table0``, with none of the 648 pin
groups under 45 ps.The metal change's layout gives the same figures,
and every own check passes on both layouts.
