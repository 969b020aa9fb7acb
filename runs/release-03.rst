==========
release-03
==========

A release run of release 1.3 that did not end: ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit b9991c4, which holds
eco-02's record. It was still in its sign-off run at the level
``spray_pa_eco1`` when this record was written, and it ends with the session
that started it. It is not a release run of release 1.3,
and the next one must start from a commit that holds the views' new
extraction (ec6fe18 and later), since this checkout still extracted the views
with the router and its read-back would have failed as in eco-02.

What it showed before it stopped:

- ``make layout`` from the clean checkout rebuilt layout-12 with release
  1.2's DEF (md5 d5cc14eb), and ``make eco1-layout`` the ECO layout with
  eco-02's DEF (md5 29a965d9).
- Sign-off of ``spray_pa`` with ``--release``::

     SIGNOFF PASS spray_pa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- The flow's rule deck over the whole GDS of ``spray_pa`` beside it::

     windows 68, markers in the windows and their borders 710215, counted once 336958
     rules 258, judged markers 0, markers in stock rules 336958

Not reached: the sign-off of ``spray_pa_eco1`` with ``--release``, the rule
deck over the ECO's GDS, the own checks of both layouts and the views'
read-back.
