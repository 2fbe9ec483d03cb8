Run r24: sfc_sets128 at RTL freeze, from a clean clone
======================================================

A clean clone of eb70b8b, with the testbench's live-window sweep and the
equivalence and four-state changes merged after r23b, was built from an
empty build folder and signed off with its own checks in one command::

   make signoff-product PRODUCT=sfc_sets128 THREADS=8 SIGNOFF_JOBS=8

It took 53 min 43 s (21:50 to 22:44), beside a CI run. The RTL is the
frozen RTL of 8b45108, and the layout is the one r23b made: the routed
``final.def``, ``final.v`` and ``6_final.spef`` are ``cmp``-equal to
r23b's and to a build of the main tree. Stage times at eight threads were
4 s for the floorplan, 74 s for placement, 381 s for the clock tree,
231 s for routing, 17 s for the ECO stage, 25 s for fill and 68 s for the
GDS, longer than r23b's because CI ran alongside.

Sign-off ended in SIGNOFF OPEN: 25 checks passed, and routing, drc, lvs
and record are open, each under its row in ``signoff/pending``::

   OPEN  lvs          6 of 7 items passed, 299 s
   OPEN  routing      4 of 17 items passed, 1356 s
   OPEN  drc          3 of 4 items passed, 1368 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN sfc_sets128 (not signed off): 25 passed; open: routing, drc, lvs, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (sign-off)
     - sfc_sets128
     - Limit or goal
   * - Setup at SS, func (``l1_set_select[100]`` to ``l2_way_bytes[7]``)
     - +27.3 ps
     - 0
   * - Hold at FF, func and shift (a scan hop into ``l3_data[62]``)
     - +6.1 ps
     - 0
   * - Port skew of ``clk_core`` at SS, clock slew at TT
     - 11.3 ps, 24.5 ps
     - 46.9 ps, 60 ps
   * - Power, IR drop
     - 169.1 mW, 1.69% (11.9 mV)
     - 3%
   * - Die, cells
     - 29,524.5 um², 65,690 synthesized, 87,934 placed
     - cells 120,000
   * - Bench goals: loads, bursts, commits per cycle
     - 3.000, 2.000, 1.000
     - 3.0, 2.0, 1.0
   * - ``capacity_forward_rate``
     - 0.535
     - 0.45
   * - Store-miss run, commits and loads per cycle
     - 0.389, 1.168
     - none
   * - Coverage, lines and branches
     - 433 of 433, 149 of 149
     - 90%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 26 of 30, 14 of 20

Routing counts the same 7,941 markers and 588 shorts as r23b, LVS the
same four shorts, and the deck the same three V5 spacing markers over F0
and F1. Equivalence (sign-off's and ``make equivalence`` with the define,
exit 0 in 51 s) and the RTL, structure, crossing, gate-level and corner
checks pass.

The own checks run by the same command all pass, with check-route OPEN on
its pending row: check-slvt (316,579 instances in the DEF, none SLVT),
check-floorplan on the floorplan and placed DEFs (31 chains of 589 to 590
flops on ``clk_core``, one of 72 on ``clk_apb``), check-slack (+12.5 ps
setup at SS, +6.6 ps hold at FF in the flow's extraction), check-route
(7,926 markers open, no opens, every supply pin and macro legal), scan-sim
(32 of 32 chains, 3,006 shifts), xcheck with the macros' content unknown,
check-lef, check-views at SS, TT and FF (within 1.3 ps), check-handoff-sdc
and trial-top (1,109 of 1,109 pins reached).

Not run here: the record, which waits for a clean layout, and the
``tests/cases`` wrong copies of the RTL, which ran in the testbench
branches (each 2 to 2.5 minutes through sign-off's bench).
