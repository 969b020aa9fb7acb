======
drc-01
======

The flow's own rule deck over the whole GDS of layout-03, rebuilt with
``make layout`` from commit b8adcab (the flow's log gives layout-03's routed
figures), run as ``make layout-drc DRC_JOBS=12`` with the windowed stage of
commit 3d17bd2.

Why windows
===========

In layout-03 the deck ran over the whole GDS in its own deep mode, beside
sign-off. It worked mostly on one core and was stopped unfinished after
2 h 7 min at line 186 of 561 (22 GB); a flat tiled run sat at line 160
(``GATE.AUX.2``, which sizes every gate by 1 mm) for over an hour. Two trials
on one window of 38 x 35 um in the centre of the die, one of the densest:

.. code-block:: text

   deck mode   window               time                  peak memory
   flat        38 x 35 um + 2 um    16 min 39 s, whole    1.1 GB
   deep        38 x 35 um + 2 um    stopped at line 186 after 8 min

The stage therefore cuts the die into windows that run side by side:

- ``scripts/drc_clip.py`` splits the top cell's box into 4 x 17 equal
  windows of 37.749 x 34.758 um and writes each one flat, clipped to the
  window grown by a 2 um border (twice the deck's own tile border of 1 um).
  Flat, because the deck reports a marker inside a cell in that cell's own
  frame.
- The deck runs unchanged apart from ``flat`` for ``deep`` and one thread a
  window; ``DRC_JOBS`` windows run at once.
- ``scripts/drc_count.py --windows`` counts a marker only in the window that
  holds the centre of its bounding box. The clip's cut edges make markers
  of well, gate and metal widths that lie in the border (in the flat trial
  window all 9,408 markers of judged rules, of 14,304, lay there; the 4,144
  inside the window were all of stock rules), and the neighbour that holds
  that place counts what is really there. A marker with no readable place, one that lies in no
  window, a missing report or a report with other rules fails the count.
- Known limits: a rule whose reach is over 2 um, such as the latch-up rule
  that sizes active by 30 um and ``GATE.AUX.2``, sees only the window and
  its border, so it may report more near a window's edge, never less of
  what lies inside.

``make layout-drc-selftest`` cuts a GDS with one 2 x 1 um M6 plate into two
windows of 1 um: both windows' reports hold the plate's marker, the count
has ``windows 2, markers in the windows and their borders 2, counted once
1`` and ``M6.W.2 1``, and the stage fails.

Result
======

.. code-block:: text

   drc_clip: spray_pa 641.736 x 139.032 um in 4 x 17 windows of 37.749 x 34.758 um, border 2.0 um
   68 windows in 3567 s, 12 at a time
   windows 68, markers in the windows and their borders 646839, counted once 279532
   rules 258, judged markers 0, markers in stock rules 279532
   GATE.S.1 132 stock
   GATE.ACTIVE.S.4 2 stock
   LIG.S.4-5 10970 stock
   LIG.LISD.S.7 1028 stock
   V0.S.1 272 stock
   M1.S.2 11299 stock
   V2.M3.AUX.2 19910 stock
   M4.S.3 90 stock
   M4.S.4 74 stock
   M4.S.5 16320 stock
   M5.S.5 7152 stock
   V4.M5.AUX.2 64132 stock
   V5.M6.AUX.2 131011 stock
   V7.M8.AUX.2 17140 stock

No marker of a judged rule anywhere on the die. The stock rules are those
that the kit's cells and the router's and grid generator's via shapes break
in any ASAP7 block, as sign-off counts them without judging; ``LIG.S.4-5``
comes once for each of the 10,970 flops. The whole stage took 1 h 1 min in
1.2 GB at most a window, with 12 windows at a time, the first half hour
beside another sign-off run; the windows take 4.1 GB of disk, in
``build/drc``.
