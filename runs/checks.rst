=====================================
Own checks seen to fail on bad inputs
=====================================

Each check that the project writes was run once on an input made wrong on
purpose, to see that it fails. The inputs were made in the build folder and are
not kept.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan.tcl``
     - the placed DEF with one vertex macro of bank 3 turned
     - ``check_floorplan: 2 failures``, among them that bank 3's macros differ
       in orientation; exit 1
   * - ``flow/layout_checks.tcl`` (runs in the flow at global placement)
     - a copy of the floorplan with one macro unfixed and moved onto its
       neighbour, a supply pin left unconnected and a constraint naming a
       missing instance
     - ``FAIL 1 constraints match nothing``, ``FAIL macro ... is PLACED``,
       ``FAIL macros ... overlap``, ``FAIL 1 supply pins unconnected``,
       ``[ERROR FLW-0020] layout checks failed: 4``
   * - ``flow/sram_paths.tcl`` (SRAM paths against 45 ps)
     - the macros' clock arcs disabled, so their paths go untimed
     - 108 pin groups reported as untimed (``none``) and counted as failures
   * - ``scripts/checks/scan_shift.py`` (shift simulation of the final
       netlist with the kit's cell models)
     - a copy of the final netlist of layout-01 with the scan enable of one
       flop of chain 7 moved to a tie-low net
     - ``FAIL scan_shift 12 chains, 2014 cycles, 13195 bits compared, 532
       mismatches; chains 7 give back a different pattern``, with unknown
       data (``got x``) from cycle 991 on
   * - equivalence job (``make equivalence``)
     - the layout netlist with one gate changed
     - ``Verdict: INCONCLUSIVE (exit 2)``, which the make target treats as a
       failure
   * - testbench, reference model
     - a behavioural stand-in of the block with one fault at a time: wrong
       strip winding, the fan pivot read from its reused slot, the empty
       end-of-draw beat dropped, a slot skipped on ``sa_``, a slot never
       released, TRIANGLES off by one, a wrong BIST_FAIL bit, a wrong ERROR
       bit
     - the run that covers each fault ends in ``BENCH FAIL`` with the
       mismatch (for example ``expected seq 0, seen data of seq 1024`` in
       ``test=long_fan``)
   * - Murphi models
     - the end of draw closing every allocated slot; a zero written at
       release; the buffer reserve removed; the eviction data stage without
       the records merged in that cycle
     - each model reports an invariant violation (262, 46,330, 358,936 and
       27,576 states explored before the error, on the models as committed)
