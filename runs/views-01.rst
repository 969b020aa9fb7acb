========
views-01
========

``make views`` on the final database of layout-03 (commit 3673c83), from the
same clean checkout, took 3 minutes 41 seconds. Nothing of it is committed.

.. list-table:: Hand-off views of layout-03
   :header-rows: 1

   * - View
     - File under ``build/views``
     - Size (bytes)
   * - GDS with fill cells, as sign-off reads it (no metal fill)
     - ``gds/spray_pa.gds``
     - 249,608,796
   * - LEF abstract
     - ``lef/spray_pa.lef``
     - 316,230
   * - Liberty, ``func`` at SS and FF
     - ``liberty/spray_pa_SS.lib``, ``liberty/spray_pa_FF.lib``
     - 4,898,815 and 4,972,632
   * - Netlist without and with physical-only cells
     - ``verilog/spray_pa.v``, ``verilog/spray_pa_physical.v``
     - 18,020,908 and 38,789,088
   * - SPEF at SS, TT and FF (one extraction, the rules hold one model)
     - ``spef/spray_pa_{SS,TT,FF}.spef``
     - 349,565,699 each
   * - SDC for each mode and corner
     - ``sdc/spray_pa_{func,mbist,shift}_{SS,FF}.sdc``
     - 4,018 to 6,083

``make views-check`` read each SDC back with the hand-off netlist and SPEF,
one mode and corner a session, and found no unmatched object and no
unconstrained endpoint. Worst slack in ns against signoff-02:

.. code-block:: text

   mode   corner      setup    signoff     diff       hold    signoff     diff
   func   SS         0.0230     0.0265  -0.0035     0.0247     0.0253  -0.0006
   func   FF         0.2308     0.2318  -0.0009     0.0096     0.0094  +0.0002
   mbist  SS         0.0230     0.0265  -0.0035     0.0247     0.0253  -0.0006
   mbist  FF         0.2308     0.2318  -0.0009     0.0096     0.0094  +0.0002
   shift  SS         0.1711     0.1932  -0.0221     0.0247     0.0253  -0.0006
   shift  FF         0.5403     0.5499  -0.0096     0.0096     0.0094  +0.0002
   FAIL shift SS: setup slack 0.1711 ns against sign-off's 0.1932 ns, beyond 0.015 ns

The shift miss is the ``reg_clk`` to ``core_clk`` path of the register
bridge, the longest wire path of the block, where the router's extraction
and sign-off's differ most. Read back with sign-off's own SS parasitics in
place of the hand-off SPEF, the same netlist and SDC gave +33.4 ps (func)
and +176.2 ps (shift) of setup, so the timer and the parasitics together, not
the SDC alone, make the difference, and it was not traced further. The check
stays failing and is listed in ``signoff/pending``. The Liberty models were
not read back into a parent design.

The cause was traced later, and the check passes since (views-02).
