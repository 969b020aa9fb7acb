=================
SPRAY-PA releases
=================

A release of ``spray_pa`` is signed off by one run of ``make signoff`` from a
clean checkout of the commit named in its section. Each figure below names
the run that made it, and each run has a record in ``runs/`` under its name.
Figures marked (est.) rest on the typical-only SRAM model, so the SRAM path
margins, the timing of paths through a macro, the macros' power and the IR
drop are estimates.

.. list-table:: Releases
   :header-rows: 1
   :widths: 10 22 34 34

   * - Release
     - Commit
     - Sign-off run
     - Rebuild
   * - 1.0
     - b8adcab (sources of 3673c83)
     - signoff-02 on layout-03
     - ``git checkout b8adcab && make signoff``
   * - 1.1
     - 4895d39
     - release-01 (release run) on layout-03's layout
     - ``git checkout 4895d39 && make signoff SIGNOFF_FLAGS=--release``
   * - 1.2
     - 65c4bf3 (release run from ee3ec41)
     - release-02 (release run) on layout-12, the layout of signoff-05
     - ``git checkout ee3ec41 && make signoff SIGNOFF_FLAGS=--release``
   * - 1.3
     - "Release 1.3" (release run from 6ef7f09)
     - release-04 (release run) on layout-12 and its ECO, the layout of
       eco-02
     - ``git checkout 6ef7f09 && make signoff SIGNOFF_FLAGS=--release``
   * - 1.4
     - "Release 1.4" (release run from 6fd0756)
     - release-05 (release run) on the layouts of spare-01 and eco2-01
     - ``git checkout 6fd0756 && make signoff SIGNOFF_FLAGS=--release``


Release 1.0
===========

Release 1.0 is the first layout that signed off. ``make signoff`` from a
clean checkout of commit 3673c83 built layout-03 and ran sign-off with
``--record`` (signoff-02), which gave::

   SIGNOFF PASS spray_pa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every one of the project's own checks passed on that layout. Commit b8adcab
changes nothing that the flow reads against 3673c83 (views-02 rebuilt the
same layout from it).

Against layout-01, the first whole sign-off run, layout-03 holds the RTL
with every array read in range, the SRAM hold target and the held macro clock
leaves of timing-01, the ECO stage on the routed database, the power grid of
pdn-01 (M8 straps every 10 um, M5 to M8 via stacks of at most eight cut rows)
and budgets on the scan ports.

.. list-table:: Release 1.0 against layout-01 (sign-off's figures)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - layout-01 (cc694d9)
     - Release 1.0 (signoff-02, layout-03)
   * - Sign-off verdict
     - FAIL (ir, drc, sdc)
     - PASS
   * - Static IR drop, VDD and VSS (est.)
     - 2.87%, 3.18%
     - 2.11%, 1.69%
   * - DRC markers of judged rules on the sampled windows
     - 282
     - 0
   * - Worst SRAM path, hold at FF (est.)
     - +43.1 ps
     - +51.8 ps
   * - SRAM clock lead at SS (own check)
     - 54.8 to 65.0 ps
     - 43.2 to 64.8 ps, 0 of 24 outside 40 to 80 ps
   * - Setup at SS in ``func``, hold at FF
     - +25.5 ps, +7.4 ps
     - +26.5 ps, +9.4 ps
   * - ``core_clk`` mean insertion at the port registers, SS
     - 364.5 ps
     - 487.6 ps
   * - Cells synthesized, placed
     - 97,414, 128,058
     - 95,771, 129,608

Two points were open and stood in ``signoff/pending``, so no release run was
made. The flow's rule deck over the whole GDS, run in its deep mode beside
sign-off, had reached line 186 of 561 after 2 hours 7 minutes and was
stopped, so ``make signoff`` at this commit ends with an error (layout-03).
The read-back of the hand-off views gave 171.1 ps of setup in ``shift`` at
SS against sign-off's 193.2 ps, beyond the 15 ps tolerance (views-01).


Release 1.1
===========

Release 1.1 is release 1.0's layout with both open points closed, and the
first release run. ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit 4895d39, with ``signoff/pending`` empty, gave
(release-01)::

   SIGNOFF PASS spray_pa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars held, and every figure was within the record that
signoff-02 had written. The flow's rule deck found 0 judged markers over the
whole die, all eight own checks passed, and the hand-off views read back
within 5.3 ps of sign-off. The flow's sources are those of commit 3673c83,
and the routed figures are layout-03's.

The changes against release 1.0 are in the checks and the make targets. The
whole-die rule deck runs flat on 68 windows side by side with a 2 um border
(drc-01), the views' read-back and timing models time each cell arc by arc
as sign-off does (views-02, ``shift`` at SS +187.9 ps against +193.2), and
``make signoff`` reads the views back and runs the release with
``SIGNOFF_FLAGS=--release``.

.. list-table:: Release 1.1, targets against measured results (release-01)
   :header-rows: 1
   :widths: 40 22 38

   * - Target
     - Specification
     - Measured
   * - Triangles a cycle, mesh, 8 banks
     - at least 1.5
     - 1.672 (bench ``test=workload``)
   * - Reference to primitive latency
     - at most 10 cycles
     - 10 (bench ``test=latency``)
   * - BIST run over all 20 macros
     - under 20,000 cycles
     - 1,344 (bench ``test=bist``)
   * - Setup at SS, ``func`` and ``mbist``, and ``shift``
     - at least 0
     - +26.5 ps (TNS 0), +193.2 ps
   * - Hold at SS and FF, every mode
     - at least 0
     - +25.3 ps, +9.4 ps
   * - SRAM paths, setup at SS and hold at SS and FF (est.)
     - at least 45 ps
     - +65.9, +114.8 and +51.8 ps, 0 of 648 pin groups under 45 ps
   * - SRAM clock lead over the registers that drive it, SS
     - 40 to 80 ps
     - 43.2 to 64.8 ps, 0 of 24 pins outside
   * - SLVT share of cells
     - at most 35%
     - 18.5% of 129,608
   * - Scan chains
     - 12, at most 1,000 flops each
     - 12, 989 to 990 flops on ``core_clk`` and 81 on ``reg_clk``, shift
       simulation passes
   * - Static IR drop, VDD and VSS (est.)
     - within 3%
     - 2.11% (14.8 mV), 1.69% (11.8 mV)
   * - Utilization
     - 46% at the start
     - 46.0% at the floorplan, 49.4% placed
   * - DRC
     - no judged rule broken
     - 0 judged markers on the whole die (279,532 of stock rules), 0 on
       sign-off's 182 sampled windows
   * - Detailed routing violations
     - none
     - 0
   * - Cells
     - about 50,000 (estimate)
     - 95,771 synthesized, 129,608 logic cells placed

Nothing of release 1.1 stood in ``signoff/pending``. The Liberty models, the
LEF abstract and the GDS were not tried in a parent design, and a rule of the
whole-die deck that reaches farther than the 2 um border sees only its
window there (drc-01). The 129,608 placed logic cells were about 2.6 times
the requirements' estimate of 50,000 (release-01), and the locked planned
size is 100,000. The ``core_clk`` insertion had grown by 123 ps and the hold
buffers by 3,834 against layout-01 (layout-03), for causes not traced at the
release. clock-01 later
traced the insertion to the tree builder's choice of regular-threshold cells
on the netlist of commit 6650b64.


Release 1.2
===========

Release 1.2 cuts power and area on release 1.1's RTL, outline, pins, power
grid and constraints. ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ee3ec41 gave (release-02)::

   SIGNOFF PASS spray_pa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure was within the record that signoff-05 had written, the flow's
rule deck found 0 judged markers over the whole die, all nine own checks
passed, and the hand-off views read back within 0.015 ns of sign-off. The
layout is layout-12, whose DEF signoff-05 and the release run both built.
``signoff/pending`` held one row of the project's own, ``port_skew``, which is
a target of this release and not an item of sign-off. Commit 65c4bf3 adds the
release run's record and changes nothing that the flow reads.

Release 1.2 added targets of its own as checks: standard cells at most
56.9 mW and the block at most 164.9 mW as goals of sign-off, and in the own
checks at most 123,500 placed logic cells, 6,000 hold buffers, 500 of them on
scan inputs, and a mean ``core_clk`` insertion at the port registers of at
most 365 ps at SS. Port skew was to stay at release 1.1's 7.8 ps.

The flow builds the clock tree from super-low threshold cells with leaves of
up to 32 sinks, moves stacked tree cells apart after the tree and stitches
the scan chains again in tree order. Hold repair pads with HB1xp67 and only
where the margin is missed. The SRAM inputs' setup and hold margins and the
setup of the registers that capture SRAM read data are targets of the
repairs, and the estimates use the extraction rules after the tree and on
global routes. The ECO stage on the routed database repairs slew, keeps
setup and brings every SRAM clock lead to at least 50 ps on the flow's
extraction, where a group of macros skips a level of the tree (layout-11).

.. list-table:: Release 1.1 against release 1.2 (sign-off's figures)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (release-01)
     - Release 1.2 (release-02, signoff-05)
   * - ``core_clk`` mean insertion at the port registers, SS (target at
       most 365 ps)
     - 487.6 ps
     - 296.0 ps
   * - Port skew, worst port register from the mean (target at most 7.8 ps)
     - 7.8 ps
     - 17.9 ps at FF, missed (15.4 ps at SS)
   * - Hold buffers (target at most 6,000)
     - 12,332
     - 1,362 added by the hold repairs, 1,418 HB cells in the own check
   * - Hold buffers on scan inputs (target at most 500), skid register,
       data of flops behind input ports, output ports, other
     - 5,025, 2,906, 2,251, 68, 2,082
     - 84, 595, 505, 155, 23
   * - Placed logic cells (target at most 123,500)
     - 129,608
     - 118,243
   * - Cell area
     - 16,854 um2
     - 15,348 um2
   * - ``clock_power_mw``, ``sequential_power_mw``,
       ``combinational_power_mw``
     - 9.07, 15.85, 35.04 mW
     - 8.58, 15.73, 32.29 mW
   * - Standard cells (target at most 56.9 mW)
     - 59.96 mW
     - 56.61 mW
   * - ``power_mw`` (est., target at most 164.9 mW)
     - 167.90 mW
     - 164.57 mW
   * - Setup at SS, ``func`` and ``mbist``
     - +26.5 ps
     - +7.6 ps
   * - Hold at SS and FF
     - +25.3 ps, +9.4 ps
     - +23.1 ps, +7.7 ps
   * - SRAM path margin (est., at least 45 ps)
     - +51.8 ps
     - +55.0 ps
   * - SRAM clock lead at SS (40 to 80 ps)
     - 43.2 to 64.8 ps
     - 47.6 to 74.0 ps
   * - Static IR drop, VDD and VSS (est., at most 3%)
     - 2.11%, 1.69%
     - 2.40%, 1.78%
   * - Whole-die rule deck, judged markers
     - 0
     - 0

Release 1.1's hold buffers by origin are from layout-03 and release 1.2's
from ``make cell-growth`` on layout-12. "Other" counts the rest, such as
logic inputs and SRAM pins. In release 1.2's column, the port skew at SS
and the VSS drop are signoff-05's, the 1,362 hold buffers and their origins
are layout-12's, and release-02 names every other figure.

Port skew stayed open at 17.9 ps at FF against the target of 7.8 ps
(release-02), while the specification's bar of 44.4 ps is met. At FF the clock gates' regular
threshold against the tree's super-low one sets it (layout-08, layout-09).
Three attempts failed: the tree builder's skew limit at 12 ps (layout-07),
the router's own tree repair (tree-02), and clock gates at the tree's
threshold (layout-09, whose tree came 88 ps later, over the insertion
target). Setup at SS, at +7.6 ps (release-02), is the least margin of the
release.


Release 1.3
===========

Release 1.3 adds two registers, PORT_STALLS at 0x06 and BANK_STALLS at 0x07,
by a functional ECO on release 1.2's routed database. Their function is given
in the SPRAY-PA interface specification, section Stall counters, and in the
SPRAY-PA specification, section Bank stalls. Release 1.2's RTL and scripts
stay as they are, so that make rebuilds its database, and the RTL and bench
changes stand as patches against release 1.2's in ``eco/``. The RTL patch
registers the two stall conditions and puts each counter behind a clock gate
of its own.

The ECO is a script on release 1.2's routed database (``eco/eco.tcl``). Its
patch is taken from the synthesized netlist of the patched RTL: registers
are matched by name, and the cones of the new and changed registers are
copied into the layout down to nets whose function the layout already has,
each such match proved by the SMT solver (eco-01). The ECO has a sign-off
level of its own, ``spray_pa_eco1``, whose limits are those of ``spray_pa``
and whose ``[frozen]`` table starts at release 1.2's layout.

.. list-table:: Release 1.3's ECO layout (eco-02, release-04) against release 1.2 (release-02)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2
     - Release 1.3 ECO
   * - Verdict
     - ``SIGNOFF PASS spray_pa``, 29 passed
     - ``SIGNOFF PASS spray_pa_eco1``, 29 passed in the recorded run
       eco-02, and 30 in the release run release-04, where ``record``
       applies
   * - Cells added, removed
     -
     - 605 (goal at most 1,000), 102
   * - Setup at SS, hold at SS and FF
     - +7.6 ps, +23.1 ps, +7.7 ps
     - +26.2 ps, +22.9 ps, +8.1 ps
   * - Port skew at FF
     - 17.9 ps
     - 17.9 ps
   * - Standard cells, ``power_mw`` (est.)
     - 56.61 mW, 164.57 mW
     - 56.50 mW, 164.46 mW
   * - IR drop, worst rail (est.)
     - 2.40%
     - 2.40%
   * - Flops, longest chain
     - 10,970, 990
     - 11,036, 1,000
   * - Own checks
     - 9 pass
     - 9 pass on the ECO layout
   * - Judged markers of the whole-die deck
     - 0 (336,958 of stock rules)
     - 0 (339,361 of stock rules)
   * - Views read back
     - within 0.015 ns
     - within 0.4 ps, with the hand-off SPEF now extracted by OpenROAD

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
6ef7f09 (release-04) rebuilt release 1.2's layout with its DEF (md5
d5cc14eb) and the ECO with eco-02's DEF (md5 29a965d9), and gave::

   SIGNOFF PASS spray_pa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spray_pa_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the same run the flow's rule deck found no judged marker on either
layout's whole die, the nine own checks passed on both layouts, and the
views built from the ECO layout read back within 0.4 ps of sign-off. The
commit "Release 1.3" records the run and changes nothing that the build
reads. Port skew stands in ``signoff/pending``, as in release 1.2.


Release 1.4
===========

Release 1.4 turns release 1.3's routed layout into a base that metal-only
changes can fix, and proves it with one such change. It is built in two
steps, each a sign-off level of its own with the limits of ``spray_pa``.

The first step, ``spray_pa_spare``, is a base-layer change made like ECO 1
(``eco/spare/``, spare-01): the ID register at 0x0B, eight metal revision
bits in the register bridge and 44 spare modules of 16 cells, inserted in
free sites of release 1.3's layout with no cell moved. ID reads
0x5350_0100 there. The second step, ``spray_pa_eco2``, is a metal-only
change on that layout (``eco/eco2/``, eco2-01): revision bit 0 moves to its
tie-high, so ID reads 0x5350_0101, and one spare AND-OR gate clears
STATUS[2] while a BIST run is in progress. It adds, removes, moves and
resizes no cell, and alters the masks M1 to M5 and V1 to V4. The register
changes are given in the SPRAY-PA interface specification, section ID and
the idle bit by release, and the spare cells and the way to make a metal
change in the SPRAY-PA integration notes, section Spare cells and metal
changes.

Release 1.2's and release 1.3's RTL, bench and scripts stay as they are.
``make signoff`` rebuilds both of their layouts and holds each DEF to the
checksum of its release (``runs/released-layouts.md5``), then builds both
steps and signs off the two new levels. Release 1.2 and release 1.3 keep the
verdicts of their release runs, which ``git checkout 6ef7f09 && make
signoff SIGNOFF_FLAGS=--release`` gives again on a machine where ECO 1's
proofs end within 600 s (below).

.. list-table:: Release 1.4's levels (spare-01, eco2-01, signoff-06) against release 1.3 (release-04)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3
     - Spare level
     - Release 1.4
   * - Cells added, removed
     - 605, 102 (against release 1.2)
     - 778 (goal at most 800), 25
     - 0 (goal at most 0), 0
   * - Nets rerouted
     - 2,454
     - 1,370
     - 6
   * - Masks changed
     - every layer
     - every layer
     - M1 to M5, V1 to V4
   * - Setup at SS, hold at SS and FF
     - +26.2 ps, +22.9 ps, +8.1 ps
     - +24.4 ps, +23.4 ps, +8.0 ps
     - +24.4 ps, +23.4 ps, +8.0 ps
   * - Port skew at FF
     - 17.9 ps
     - 17.9 ps
     - 17.9 ps
   * - Standard cells, ``power_mw`` (est.)
     - 56.50 mW, 164.46 mW
     - 56.51 mW, 164.47 mW
     - 56.51 mW, 164.47 mW
   * - IR drop, worst rail (est.)
     - 2.40%
     - 2.40%
     - 2.40%
   * - Placed logic cells, flops
     - 118,746, 11,036
     - 119,499, 11,036 and 44 spare flops
     - 119,499, 11,036 and 44 spare flops

The recorded runs of both levels (signoff-06) gave::

   SIGNOFF PASS spray_pa_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS spray_pa_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run from a clean checkout of commit 6fd0756 (release-05)
rebuilt release 1.2's and release 1.3's DEFs with their checksums and the
two new DEFs of signoff-06, and gave ``SIGNOFF PASS spray_pa_spare: 30
passed`` and ``SIGNOFF PASS spray_pa_eco2: 30 passed`` with ``--release``.
The own checks passed on both layouts, the masks were those planned, the
views read back, and the run ended with status 0. The commit "Release 1.4"
records the run and changes nothing that the build reads.

The ECO patch at commits 6ef7f09 and 6fd0756 sends all its proofs to one
solver process with 600 s of wall clock for them all. ECO 1's proofs fill
most of it: at a load average of about 12 on the machine of signoff-07,
that script stopped after 627 s with the solver's ``timeout``
(signoff-07). The rebuilds of release 1.3 and release 1.4 at their commits
therefore stop at ECO 1's layout on a machine where these proofs take
longer. From commit bb2535d on, each proof is a solver run of its own,
bounded by the solver's resource count, which does not depend on the
machine; ``make signoff`` from a clean checkout of bb2535d rebuilt all four
DEFs with the same checksums and gave ``SIGNOFF PASS`` on
``spray_pa_spare`` and ``spray_pa_eco2`` (29 passed each, recorded runs,
signoff-07). The release run has not been made at that commit.
