===========
synth-reads
===========

Synthesis of the frozen RTL warned of six array reads whose index can pass
the end of the array. Simulation gives x for such a read, and the netlist any
value, so the equivalence check had to let an x of the reference take any
value in the netlist. No legal input reaches these indices, but the index
widths allowed them.

.. list-table::
   :header-rows: 1

   * - Read
     - Array
     - Why the index could leave it
   * - ``held_victim_port[held_first[l]]`` in the pair stage
     - 6 lanes
     - the first lane of a lane is 3 bits wide and is never above the lane
   * - ``entry_beat_q[read_q]`` and ``entry_bound_q[read_q]`` in the
       reference queue
     - 3 entries
     - the 2-bit read pointer wraps after entry 2
   * - ``beat.slot[last_restart + 1]`` in the topology walker
     - 6 lanes
     - a restart in lane 5 points past the beat, but leaves no run to pivot on
   * - ``walk_view_q[walk_run_start_q[lane] + 5]`` in the topology walker
     - 11 entries
     - the run start of a lane is 3 bits wide and is never above the lane
   * - ``load_view[beat.count + position]`` in the topology walker
     - 11 entries
     - the count is 3 bits wide and the ingress clears a count above 6

Each read now selects from its legal set alone. The pair stage chooses the
victim port among lanes 0 to l, the queue among its three entries, and the
walker takes the pivot from lanes 1 to 5, the fan's first vertex from run
starts 0 to the lane, and the carry from counts 0 to 6. An index value that
cannot occur falls to one of the legal choices. No port, register stage or
legal behaviour changed.

With the equivalence check then made strict about x, the reference still held
x at two more reads that synthesis had resolved from constants. The pin
choice of the pair stage read ``victim[first_lane[l]]`` with the same 3-bit
first lane, and the ingress read its table of fitting beats at
``next_bound_limit - 1``, which passes the end for a limit of 0. The pin choice
now selects among lanes 0 to l as well, and the ingress table gets an entry
for every value of the 2-bit limit, indexed by the limit itself, which also
removes the subtraction from the path.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flops
     - Area with macros (um2)
     - Estimated slack (ps)
   * - before
     - 97,414
     - 10,973
     - 38,223
     - -6
   * - after
     - 95,771
     - 10,970
     - 38,022
     - 0

The three flops fewer are the first lane of lane 0 in the pair stage, which
is always 0 and is no longer read. The slack is the estimate that synthesis
gives before layout, and its latest path now runs from the output register to
``sa_valid``, outside the changed units.

The equivalence check against the RTL passes with x in the reference no longer
free, both for the synthesized netlist and for the netlist after global
placement, whose floorplan and scan checks also pass. The reference still
holds one x constant, in the register bridge, where the reference leaves the
next value of ``request_q`` and ``ack_q`` open when neither a start nor a
finish is seen. That value is taken only during reset, which forces it to 0,
and the strict check proves the x unobservable. The twelve bench tests pass in
four-state simulation, and the function checks pass with full coverage and the
one existing exclusion. The layout was not taken past global placement, so
timing after placement and routing is unchecked on this RTL.