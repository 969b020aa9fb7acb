====
Runs
====

Each row is one run of the flow that decided something, with a record beside
this file. Timing is at SS in ``func`` with 25 ps setup uncertainty and 5%
derates, ideal clocks (no tree yet) and placement parasitics. Overflow is the
share of global-route tiles over capacity, where a congestion map was made.
No run has reached a clock tree or routing, so hold and DRC are not measured.
``synth-banks`` compares the two bank counts, and ``checks`` lists the
project's own checks seen to fail on bad inputs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - Cells placed
     - Flops
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - `place-01 <place-01.rst>`_
     - integration, before the first RTL commit
     - placed
     - 117,861
     - 10,310
     - -298.8
     - -196.4
     - not run
     - 19% of tiles
     - not run
     - 14,702
   * - `place-02 <place-02.rst>`_
     - 139c3db
     - placed
     - 111,138
     - 10,312
     - -325.8
     - -225.7
     - not run
     - not run
     - not run
     - 14,007
   * - `place-03 <place-03.rst>`_
     - ebb931f
     - placed
     - 122,039
     - 11,258
     - +27.5
     - 0
     - not run
     - not run
     - not run
     - 15,373
   * - `place-04 <place-04.rst>`_
     - 6b87024
     - placed
     - 125,386
     - 10,951
     - +28.4
     - 0
     - not run
     - not run
     - not run
     - 15,505
