========
views-02
========

The hand-off views read back with the timer reading each cell arc by arc, as
sign-off does. The layout is layout-03's, rebuilt with ``make layout`` from
commit b8adcab (which changes nothing that the flow reads against 3673c83):
the flow's log gives the same routed figures as layout-03 (setup 19.4 ps,
hold 9.6 ps, SRAM input hold 55.8 ps, macro clock lead 49.5 to 62.9 ps).
Sign-off's figures are from ``signoff run signoff/spray_pa.toml --only
slack`` on that layout (setup at SS +26.5 ps, hold +9.4 ps, as in
signoff-02).

The miss of views-01
====================

views-01 read the shift mode at SS 22.1 ps below sign-off, on the register
bridge's crossing path ``u_reg_bridge.addr_q[4]`` to
``u_reg_bridge.core_rdata_q[1]`` (888 ps maximum delay without clock
latency). The same read-back script, netlist, SDC and SPEF were then run in
the open timer ``sta`` as a scratch test:

.. code-block:: text

   timer                       setup slack, shift SS     AO221 _117847_   AO32 _117848_
   router's timer (views-01)   +171.1 ps                 98.6 ps          69.9 ps
   open timer sta              +188.1 ps                 93.7 ps          58.3 ps
   sign-off (its own SPEF)     +193.2 ps                 93.9 ps          59.3 ps

(Each cell's figure is its stage: the wire into it and the cell.)

The two cells whose delays differ most each have two inputs on one net:
``A2`` and ``A3`` of the AO32 on ``_048339_``, and ``A1`` and ``A2`` of the
AO221 on ``_047974_``, ties that synthesis left. The router's timer by
default has such inputs switch together, where sign-off's timer reads each
arc alone, as the Liberty tables are made. That, not the extraction, made
17 ps of the 22; the rest (5 ps) is the two extractions.

The change
==========

The read-back and the Liberty models now source the tools' timer hook
(``tools/README.rst``, section Hand-off views), which has the timer read
those inputs one by one. The layout steps keep the default, which reads
those cells later than sign-off does, so the layout is unchanged.

Result
======

``make views`` and ``make views-check`` with
``VIEWS_SIGNOFF_REPORT=build/signoff/slack/report.json``:

.. code-block:: text

   mode   corner      setup    signoff     diff       hold    signoff     diff
   func   SS         0.0230     0.0265  -0.0035     0.0247     0.0253  -0.0006
   func   FF         0.2324     0.2318  +0.0007     0.0096     0.0094  +0.0002
   mbist  SS         0.0230     0.0265  -0.0035     0.0247     0.0253  -0.0006
   mbist  FF         0.2324     0.2318  +0.0007     0.0096     0.0094  +0.0002
   shift  SS         0.1879     0.1932  -0.0053     0.0247     0.0253  -0.0006
   shift  FF         0.5479     0.5499  -0.0020     0.0096     0.0094  +0.0002
   PASS read-back of 6 sessions within 0.015 ns of sign-off

Every mode and corner is now within 5.3 ps of sign-off. The Liberty models
changed with the hook: arcs through such cells are up to some 11 ps shorter
(one SS setup arc from 346.6 to 335.8 ps). The models were still not read
back into a parent design.
