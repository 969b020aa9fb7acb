==========
mutants-01
==========

The whole sign-off run of layout-01 passed its mutant check with three
survivors, numbers 13 and 18 of the draw over all modules and number 91 of the
control draw. This record gives the analysis of 13 and 18 at commit a59f335,
the bench phase that now catches 18, and the analysis of 91 at commit 01115b1.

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

Survivor 91, frozen re-read of bank 1
=====================================

The mutant holds the freeze at 0 in ``frozen_read = freeze & row_read`` of the
vertex bank ``g_bank[1]`` alone. The freeze is one net for all banks, which
is why the mutant is named after the input of bank 0. In a frozen cycle in
which the row register holds a read, the true bank enables the macro of that
read at the stored row with the write enable low and reads it again. The
mutant bank takes the command path instead, where ``issue`` is low because
the command is not a write to a bank without a row read, so no macro of the
bank is enabled and the outputs keep their value. The row register, the row
select and the port gating are unchanged.

The two banks differ only if the output of the selected macro differs from
the word at the stored row in a frozen cycle. The row register holds a read
only after an unfrozen edge that issued it, and every cycle since that edge
has been frozen. At that edge the freeze was low, so the macro was enabled
for the read and its output took the word at the row. While frozen, a bank
with a frozen read takes no write, because the arbiter holds the write
behind the read and ``issue`` needs a write with no row read. The BIST
collar is the only other way to a macro, and a BIST run starts only when the
block is idle, which it is not while the skid entry is valid. The macro
model holds its output while its enable is low, so the re-read loads the
word that the output already shows, and the port register captures the same
data when the stall ends. A core reset clears the row register and the row
select, and the next read loads the output again.

One input breaks this. ``test_mode`` holds every macro enable low, so with
``test_mode`` high at the edge of the read and low in the frozen cycles after
it, the macro does not sample the read. The true bank repairs its output with
the first re-read, and the mutant carries the old word into the port register.
The SPRAY-PA specification (section Modes) and the SPRAY-PA integration notes
(sections Port budgets and Test) hold ``test_mode`` at 0 in ``func`` and
``mbist`` as a constant of the mode, so the sequence is outside the
interface. No input within the specification tells the mutant apart, and no
test was added.

The bench sees many frozen reads in bank 1 and checks every vertex, so the
mutant survives only because the re-read changes nothing. This was checked
on a copy of the RTL in the build folder, with the mutant made by hand in
bank 1 and an observer in every bank that compares, in each frozen cycle with
a row read, the output of the selected macro with the word at the stored
row. The twelve bench runs were made on the true copy and on the mutant copy,
without a seed as sign-off starts them and with ``+seed=1``. All 48 runs
passed, and no frozen cycle showed an output that differs from the row
word.

=============================== =========== ===============
Frozen cycles with a row read   No seed     ``+seed=1``
=============================== =========== ===============
Bank 1, ``test=stalls``         371         466
Bank 1, ``test=random``         327         375
Bank 1, ``test=resets``         48          62
Bank 1, ``test=topologies``     2           0
Bank 1, other eight runs        0           0
All eight banks, twelve runs    5,964       6,129
Outputs unlike the row word     0           0
=============================== =========== ===============

The counts are the same on the true copy and on the mutant copy.

The observer was seen to fail on a copy of the bench that raises
``test_mode`` for the one edge that issues a bank 1 read with no other bank
command and no count table access, where the freeze starts after that edge.
In ``test=random`` with ``+seed=1`` the pulse fell at cycle 570 (row 33, port
1). The true copy passed, with one stale output in the first frozen cycle,
and the mutant copy failed with ``cycle 579: triangle 0 vertex 2 expected
seq 270 slot 270, seen data of seq 275 (slot 275)``.

The mutant run at commit 01115b1 drew the same mutant under the same number
and left it and number 13 as the only survivors::

    PASS  mutants      2 of 2 items passed, 598 s
    all      96.667 % (at least 85), 29 of 30 caught
    control  95 % (at least 70), 19 of 20 caught
    note: survivor 91 (control): rtl/vertex_bank.sv:38: g_bank[0].u_bank.freeze
          stuck at 0 in 'freeze & row_read', in the logic of g_bank[1].u_bank.frozen_read

Sign-off's proofs did not decide 91 in the layout-01 run or in this mutant
run.

What was not checked
====================

The arguments for 13 and 91 are by hand and were not proved by a tool. The
argument for 91 rests on the bench's macro model, which is also sign-off's,
holding its output while the enable is low, and was not compared with the
kit's own view of the macro. The observer, the mutant copy and the
``test_mode`` pulse ran on copies in the build folder in the four-state
simulation and are not part of the bench. The new phase of
``test=conflicts`` was run in the four-state simulation only for that test,
and only the mutant check of sign-off was repeated, with ``signoff run
signoff/spray_pa.toml --only mutants -j 3``.
