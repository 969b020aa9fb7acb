==========
release-05
==========

The release run of release 1.4: ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit 6fd0756 with an empty build folder (a link
to an empty folder outside the checkout), started at 10:50 and ended at 13:07 with status 0.

The run rebuilt release 1.2's layout and ECO 1 on it, and both DEFs passed
their checksums::

   md5sum -c runs/released-layouts.md5
   build/flow/final/spray_pa.def: OK
   build/eco1/final/spray_pa.def: OK

It then built the spare level and the metal change. Both DEFs are the ones
that signoff-06 signed off: the spare level's md5 9957d279 and the metal
change's md5 85ffad12. The building took about 18 minutes.

Spare level
===========

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS spray_pa_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared the run's main figures with signoff-06's rows of
``runs/signoff.csv`` and found all 20 within 2%. The figures are signoff-06's:
778 cells added and 25 removed, 1,370 nets rerouted, setup +24.4 ps at SS,
hold +23.4 ps at SS and +8.0 ps at FF, standard cells 56.51 mW,
``power_mw`` 164.47 mW, IR drop 2.40%.

The flow's rule deck over the whole GDS, beside the sign-off run (68
windows, eight at a time, 2,686 s)::

   rules 258, judged markers 0, markers in stock rules 340320

Metal change
============

::

   SIGNOFF PASS spray_pa_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The flow's rule deck over the metal change's whole GDS::

   rules 258, judged markers 0, markers in stock rules 340320

``record`` found the metal change's 20 main figures within 2% of
signoff-06's rows. The own checks passed on both layouts (``own checks: 9
pass, 0 open, 0 fail`` each), the mask comparison listed M1 to M5 and V1 to
V4 as planned, and the views read back within 0.015 ns of sign-off
(``PASS read-back of 6 sessions``).
