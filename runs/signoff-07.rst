==========
signoff-07
==========

``make signoff`` from a clean checkout of commit bb2535d with an empty build
folder (a link to an empty folder outside the checkout), started at 09:32
and ended at 12:55 with status 0. The run is ``make signoff`` as it stands,
so its sign-off runs are the recorded runs (``--record``), not the release
run. Commit bb2535d changes the ECO patch script alone against release
1.4's scripts: each proof is a solver run of its own, bounded by the
solver's resource count. For its first 25 minutes the run shared the
machine with a run of ``.ci/run``, and later with the measurements of the
patch script below.

Layouts
=======

The run rebuilt release 1.2's layout and ECO 1 on it, and both DEFs passed
their checksums::

   md5sum -c runs/released-layouts.md5
   build/flow/final/spray_pa.def: OK
   build/eco1/final/spray_pa.def: OK

The spare level's DEF has md5 9957d279 and the metal change's 85ffad12,
those of signoff-06 and release-05. The four layouts took 22 minutes. The
ECO patch of ECO 1 printed::

   eco_patch: 10046 nets nearly constant in the random words, 4574 register inputs behind them proved, 0 differ, 0 of them undecided
   eco_patch: round 1, 257 matches, 3 disproved, 0 undecided
   eco_patch: round 2, 256 matches, 0 disproved, 0 undecided
   eco_patch: 68 new registers and clock gates, 32 changed register inputs, 405 gates copied, 256 nets taken from the layout, 473 new nets

and that of the spare level::

   eco_patch: 9341 nets nearly constant in the random words, 4604 register inputs behind them proved, 7 differ, 0 of them undecided
   eco_patch: round 1, 12 matches, 7 disproved, 0 undecided
   eco_patch: round 2, 47 matches, 2 disproved, 0 undecided
   eco_patch: round 3, 53 matches, 0 disproved, 0 undecided
   eco_patch: 0 new registers and clock gates, 7 changed register inputs, 31 gates copied, 53 nets taken from the layout, 31 new nets

ECO 1's patch took about 1 minute 42 seconds, between the times of the
files before and after it.

Sign-off
========

::

   SIGNOFF PASS spray_pa_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spray_pa_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each run wrote its 18 figures to ``runs/signoff.csv``, and the file came
out byte for byte as committed, so the figures are signoff-06's: setup
+24.4 ps at SS, hold +8.0 ps at FF, ``power_mw`` 164.47 mW, standard cells
56.508 mW. The spare level's run took 4,386 s and the metal change's 4,913
s, with 4 checks side by side.

The flow's rule deck over the whole GDS, in 68 windows, eight at a time,
beside each sign-off run::

   spare level:   68 windows in 3920 s, 8 at a time
                  rules 258, judged markers 0, markers in stock rules 340320
   metal change:  68 windows in 4084 s, 8 at a time
                  rules 258, judged markers 0, markers in stock rules 340320

The longest window took 853 s and 896 s, against the limit of 5,400 s for
each window.

The own checks gave ``own checks: 9 pass, 0 open, 0 fail`` on both layouts,
with the lines of signoff-06; the longest check took 248 s against the
limit of 1,800 s for each, and the shift simulation 49 s and 52 s against
its limit of 900 s. The mask comparison listed
``layers that differ: M1 M2 V1 V2 M3 V3 M4 V4 M5``, as planned, and the
views read back::

   PASS read-back of 6 sessions within 0.015 ns of sign-off

The ECO patch, measured beside the run
======================================

On this run's build folder, while the sign-off runs above loaded the
machine (load average about 12 on its 15 cores), each patch was made again with ``ECO_PROOF_JOBS=4`` and
a wrapper around the solver that logged each solver run's answer, time and
resource count:

.. list-table::
   :header-rows: 1

   * - Patch
     - Whole script
     - Solver runs
     - Largest resource count
     - Longest solver run
     - Undecided
   * - ECO 1
     - 310 s
     - 5,197 (5,084 unsat, 113 sat)
     - 20,516,789
     - 9.9 s
     - 0
   * - spare level
     - 293 s
     - 4,718 (4,700 unsat, 18 sat)
     - 10,090,963
     - 4.1 s
     - 0

Both patches came out byte for byte as the run's. The bound of each solver
run is 2,000,000,000, about 97 times ECO 1's largest count, and its
wall-clock limit of 3,600 s, which stops the script, is about 360 times the
longest run.

The script of commit 4f4a5c5, which sends all its proofs to one solver
process with 600 s of wall clock for them all, was run on the same ECO 1
inputs at the same load. It stopped after 627 s with status 1::

   eco_patch: the prover gave 2739 answers for 4574 matches: t
   ...
   timeout

which is the stop of ``make signoff`` at ``build/eco1/final/spray_pa.def``
on a machine where these proofs take longer than 600 s.
