======
eco-01
======

Trials of the functional ECO that adds PORT_STALLS and BANK_STALLS to
release 1.2's routed layout (layout-12). Every trial started from the same
database and the same synthesized netlist of the patched RTL (96,478 cells,
11,036 registers, 66 more than release 1.2). The figures are the flow's own
extraction at the end of each trial, in the flow's merged constraints, and
not sign-off's. The patch is written by ``scripts/eco_patch.py`` and applied by
``eco/eco.tcl``.

The patch
=========

Synthesis rebuilt far more than the change: structural hashing found 8,366 of
11,036 registers with a different input cone, so a patch made by comparing
structure would have copied 58,645 gates. The patch therefore matches
functions. Registers are matched by name, the 68 new registers and clock
gates and the 32 read-data registers ``u_reg_bridge.core_rdata_q`` are found
to be new or changed, and their input cones are copied down to nets whose
function the layout already has. Functions were first compared by
simulation on 2,048 random words drawn with eight different probabilities of
a one. That found 32 changed read-data inputs where 256 unbiased words had
found none, since the decode of address 0x06 or 0x07 is hit by one word in
about 1,000.

Simulation alone was not enough (trial G): the level's equivalence check
failed on 65 registers, both counters and one read-data bit, and the SMT
solver then disproved three of the 257 matches. Every
match is now proved with the SMT solver before it is used, and a match that
fails gives way to the next net of the same simulated function or to a copy.
On this patch the first round disproved 3 matches and the second none, and
equivalence then passed (trial H). This is also the check seen to fail on a
bad input.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Trial
     - Change
     - Setup (ps)
     - Hold (ps)
     - Result
   * - A
     - patch routed with no repair; clock gates on the nearest leaf,
       driving their 32 flops alone; six new flops into each of the eleven
       core chains
     - -444.8
     - -165.9
     - slews up to 1.6 ns on copied x1 gates; 517 ps clock at the counters;
       scan wires across the die
   * - B
     - each clock gate hangs on the net above its leaf and drives a leaf
       buffer of the leaf's master; repair on the routed wires with every
       start cell and untouched net set dont_touch
     - -152.1
     - +8.3
     - repair on extracted wires only sizes a few cells at a time
   * - C
     - all 66 new flops into the nearest chain, runs of neighbouring flops
       passed on east so that no chain passes 1,000; cone rebuilding allowed
     - -151.7
     - +1.9
     - 3 start cells moved
   * - D
     - repair on global routes before detailed routing, at a higher price of
       area against period
     - +5.0 on global routes
     - +6.9
     - detailed routing stopped at 1,874 violations after four rounds; 9
       start cells moved
   * - E
     - new cells keep a free site on either side; detailed routing called
       again while violations remain
     - +11.6
     - +8.2
     - routed clean in two calls; 14 start cells shifted by one or two sites
       by the repair despite dont_touch
   * - F
     - the repair's cell moves turned off
     - not routed
     - not routed
     - the same 14 start cells shifted; stopped
   * - G
     - start cells locked through the repair
     - +12.0
     - +8.5
     - 0 start cells moved, routed clean; equivalence failed on 65 registers
   * - H
     - every match proved (kept)
     - +2.5
     - +8.2
     - 0 start cells moved, routed clean in one call, equivalence passes

Trial H is the ECO that ``make eco1-layout`` runs. Its figures at sign-off
are in eco-02.

What the trials showed
======================

- The copied cones come from a netlist that synthesis left unbuffered and
  timed without wires: the counters' increment is a chain of 15 OR gates, and
  a copied read-data gate was placed far from the adder output that it
  reads, which then drove the long wire with 199 ps of delay. Repair on extracted wires resized 83 cells and stopped at -135 ps;
  the same repair on global routes, before the wires are drawn, rebuilt the
  cones and met timing.
- The repair shifts neighbouring cells by a site or two to make room for its
  buffers, and neither set_dont_touch nor turning its cell moves off kept it
  from doing so. Locking the start cells through the repair did.
- The new cells, packed among the start layout's wires, left the router with
  1,874 violations that no longer fell. One free site on either side of each
  new cell let it route clean.
- Eleven groups of six flops, one in each chain's band, would have needed
  22 scan wires across up to 600 um of the die. The 66 flops now join the
  chain that passes nearest to them, and runs of neighbouring flops move on
  to the next chains at the bands' edges. In trial H the flops joined chain
  0 and runs of 56, 46, 36, 26, 16 and 5 flops moved east to chains 1 to 6.
  With the names fixed (below) the first flop by name lies nearest to chain
  1, which passes 10 flops west to chain 0 and 46 east. Either way chains 0
  to 5 hold 1,000 flops and chain 6 holds 995.
- The first sign-off run of trial H failed its parasitics check on 147 new
  nets. The new registers had been created with plain brackets in their
  names, where the netlist reader gives every other register escaped ones
  (``triangles_q\[3\]``), so the SPEF named pins that the timer read as bus
  bits and could not find. The ECO now escapes them; the layout is otherwise
  the same, and routed with the same setup (+2.5 ps) and hold (+8.2 ps).
- A flop clocked through a clock gate that drives its 32 flops directly was
  clocked 517 ps after the edge, against about 300 ps for the others, and
  missed hold by 166 ps. With the gate on the net above a leaf and a leaf
  buffer of its own, the counters are clocked within about 50 ps of their
  neighbours.

Not checked here
================

Sign-off's extraction, the other modes and corners, power and IR drop were
not run on trials A to G.
