========
place-05
========

Read data merged along each half's row of banks (commit fa44813), scan chains
stitched, south pins inside the central region; placement with the old count
unit. Timing at SS with ideal clocks: +22.2 ps, no failing endpoint.

The merge cut the placement's wirelength (HPWL 7.86e6 against 1.04e7 at the
same iteration of route-01) but global routing still overflowed, 29% of the
die over what detailed routing can fill:

.. code-block:: text

   Total  10435656  5398778  51.73%  22 / 13 / 181088

Cells sat only between x = 120 and 480 um. The central logic spread into the
middle bands of banks 3 and 4, where the macros leave 42 um of height for
horizontal wires on M2 and M4, and 4,497 nets crossed the west edge of bank 4
against about 3,100 horizontal tracks there. Most bank-local gating was also
in the centre. The fix is place-06.
