==========
mutants-01
==========

The whole sign-off run of layout-01 passed its mutant check with three
survivors, numbers 13 and 18 of the draw over all modules and number 91 of the
control draw. This record gives the analysis of 13 and 18 at commit a59f335
and the bench phase that now catches 18. Number 91 was not analysed.

Survivor 18, bank of lane 4
===========================

The mutant holds bit 0 of the slot of pair lane 4 (triangle 1, vertex 1) at 0
in the adder of ``bank_of`` in pair preparation, and nowhere else. Pair
preparation then sends the read of that lane, when the lane is a read and its
slot is odd, to bank ``bank_of(s) - 1`` at the row and macro of the true slot.
That bank holds slot ``s - 1`` at that row, so the port register captures the
vertex of the slot below and the primitive port sends it. Any stream that makes
lane 4 read an odd slot therefore tells the mutant apart.

Lane 4 reads a slot only in a list pair whose second triangle shares two slots
with the first and brings its new slot as its vertex 1. Strips, fans and strips
with adjacency always take lane 4 from the first triangle, lists with adjacency
never pair, and a mesh sent as a list brings the new slot in lane 5. A
temporary count of the reads of each lane over the twelve bench runs with
``+seed=1`` found no read in lane 3 and two in lane 4, both in
``test=random``, one of them of an odd slot. The mutant run of that case
caught the mutant (``expected seq 2223 slot 175, seen data of seq 2222 (slot
174)``), but the bench runs as sign-off starts them, without a seed, never
made lane 4 read an odd slot.

``test=conflicts`` now has a phase that sends 24 list pairs from a pool of 120
written slots, each pair naming four pool vertices not named by the pair
before it, and puts the second triangle's new vertex in lane 3, 4 and 5 in
turn, eight pairs each. The new vertices are five pool places apart, so in each
lane their slots take all eight values of the three low bits. The reference
model checks every vertex as before.

======================= ================ =============================
Figure                  Before           After
======================= ================ =============================
Survivors, all draw     2 (13, 18)       1 (13)
Caught, all draw        28 of 30         29 of 30
Caught, control draw    19 of 20         19 of 20
``test=conflicts``      969 cycles       1,177 cycles
======================= ================ =============================

The mutant run was ``signoff run signoff/spray_pa.toml --only mutants -j 4``
on the bench with the new phase (474 s). Number 18 is caught by
``test=conflicts``, which printed ``triangle 1 vertex 1 expected seq 163 slot
163, seen data of seq 162 (slot 162)`` and the same for each odd slot of the
phase. Without a mutant every run passes. ``test=conflicts`` also passes in the
four-state simulation.

Survivor 13, finish of the register bridge
==========================================

The mutant holds ``request_q`` at 1 in ``finish = request_q & core_done``, so
the register side finishes whenever ``core_done`` is high. The two differ only
in a cycle out of reset with ``core_done`` high and ``request_q`` low, since
``start`` needs ``core_done`` low. There the mutant sets ``ack_q``, clears
``request_q`` (already clear) and loads ``rdata_q`` from ``core_rdata_q``.

After a normal finish, ``request_q`` is low and ``ack_q`` is high while
``core_done`` stays high, and ``ack_q`` clears only once ``core_done`` is low.
The mutant sets ``ack_q`` again, which changes nothing. ``core_rdata_q`` loads
only on ``core_req``, which needs ``request_seen`` high and ``core_ack_q`` low
outside core reset. ``request_seen`` falls within three core cycles of the
finish, and ``core_ack_q`` follows it, so only a core reset ending in those
cycles could raise ``core_req``. A core reset of the minimum length would have
cleared ``core_ack_q`` more than 30 ns earlier, and ``core_done`` would then be
low at the finish. ``core_rdata_q`` therefore does not change in this window,
and the second load of ``rdata_q`` gives the same value.

The other way to reach the state is a register side reset during an access
that the core has acknowledged. The reset clears ``request_q`` and ``ack_q``,
and the acknowledge synchronizer may still show the core's acknowledge. The
specification's minimum register reset (section Resets) is set so that the
synchronizer holds the settled 0 before the internal reset ends, so
``core_done`` is low in the first cycle after it. With a reset shorter than
the minimum the mutant would raise ``rp_ack`` without a request, which the
register reset phases of ``test=resets`` would see, but such a reset is
outside the interface. No input within the specification tells the mutant
apart, and no test was added. The sign-off proof starts from zeros without the
reset length and does not decide it in its minute.

What was not checked
====================

Survivor 91 (the freeze term of a vertex bank's re-read) was not analysed.
The argument for 13 is by hand and was not proved by a tool. The new phase
was run in the four-state simulation only for ``test=conflicts``, and the
whole sign-off run was not repeated.
