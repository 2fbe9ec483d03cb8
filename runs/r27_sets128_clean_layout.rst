Run r27: sfc_sets128's first clean layout, signed off in the working build
===========================================================================

With the pin-access stage of r26 in the flow (commit 1e427e6), ``make
PRODUCT=sfc_sets128 THREADS=8 gds`` rebuilt the derivative from its
floorplan in 7 min 10 s. Placement and the clock tree came out the same
bytes as r24's (``3_place.odb`` cmp-equal), so the change acts at routing
alone. ``make PRODUCT=sfc_sets128 THREADS=8 SIGNOFF_JOBS=8
signoff-product`` then ran sign-off and the own checks (41 min 35 s)
with the test bench of the freeze and r24's rows still in
``signoff/pending``.

Routing, LVS and DRC
--------------------

The router leaves no marker after detailed routing, after the ECO stage
and after fill (``finish: 0 router violations after fill``), and the
extraction now runs without the option that kept its result on shorted
routes, with no warning of touching nets. Sign-off finds nothing under any
of the derivative's pending rows, so those rows are removed:

.. code-block:: text

   r24  OPEN  routing      4 of 17 items passed, 1356 s
   r24  OPEN  drc          3 of 4 items passed, 1368 s
   r24  OPEN  lvs          6 of 7 items passed, 299 s
   r27  FAIL  routing      6 of 8 items passed, 1529 s
          fail pending/rules/*: nothing fails under the pending row sfc_sets128:routing:rules/*: remove the row
          fail pending/shorts: nothing fails under the pending row sfc_sets128:routing:shorts: remove the row
   r27  FAIL  drc          3 of 4 items passed, 1568 s
          fail pending/rule/V5.S.1-2-3: nothing fails under the pending row sfc_sets128:drc:rule/V5.S.1-2-3: remove the row
   r27  FAIL  lvs          7 of 8 items passed, 335 s
          fail pending/shorts: nothing fails under the pending row sfc_sets128:lvs:shorts: remove the row

The three V5 markers of r24 were the cut pairs of the via stacks at the
filter copies' pins (r26). With no via at or beside any pin, sign-off's
deck reports no V5 marker and the router no cut-spacing marker anywhere on
the die. The deck runs on 65 of the die's 325 windows, drawn by its seed
as in r24, so the router's full check is the wider evidence.

Timing
------

Setup at SS and hold at SS and FF pass in both modes, with 5% OCV and
1.0's uncertainty (28 ps setup, 8 ps hold), and so do port budgets, slew,
capacitance and fanout (``slack 36 of 36``, ``electrical 13 of 13``,
``clocks 16 of 16``). Dropping the extraction option moved the flow's
routed setup from +12.5 ps (r24, shorts kept in the extraction) to
+13.2 ps and hold at FF from +6.4 to +6.3 ps. Sign-off's own extraction
gives the figures below. The worst path of each class at SS in the
functional mode, from sign-off's ``timing/func/SS/sta.tsv``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Class
     - r24
     - r27
     - Worst path of r27
   * - 128:1 array read into ``l2_way_bytes``
     - +27.3
     - +27.8
     - ``g_load[1]`` ``l1_set_select[100]`` to ``l2_way_bytes[7]``
   * - Victim choice into the array's clock-gate enables
     - n/a
     - +30.7
     - ``u_window.allocated[1]`` to ``g_way[3].g_set[75]`` gate ``ENA``
   * - Victim choice into the tag macros' write masks
     - n/a
     - +39.8
     - ``u_window.allocated[1]`` to ``g_load[0]`` ``g_tag[1]`` ``wmask_in[9]``
   * - Store broadcast into the tag macros (address and data)
     - n/a
     - +278.7
     - ``g_store[0]`` ``s1_addr[9]`` to ``g_load[2]`` ``g_tag[0]`` ``waddr_in[6]``
   * - Window pointers
     - n/a
     - +30.8
     - ``u_window.allocated[3]`` to ``u_window.allocated[0]``
   * - Hold at FF, any mode
     - +6.1
     - +6.0
     - scan hop ``g_store[1]`` ``s1_data[30]`` to ``g_load[2]`` ``l3_data[62]`` SI, both modes

r24's record gives only its worst path by class at sign-off, so the other
rows have no before figure. The paths through the register files rest on
their typical-only timing view, derated by 10% either way, and are
estimates.

Other figures: power 169.1 mW at TT on the workload (148.7 mW of it in the
register files' typical-only model), static IR drop 1.70% (11.9 mV),
port skew 10.3 ps, clock slew 24.5 ps, 87,934 placed cells, die
29,524.5 um2 within the goal of 29,530 (``goals 5 of 5``).

Own checks
----------

Every own check passed on this build: check-slvt, check-floorplan (66.0%
at the floorplan, 69.4% placed, 32 chains), check-slack (+13.2 ps setup,
+6.6 ps hold), check-route (0 markers, 0 opens), scan-sim (18,339 flops on
32 chains), xcheck, check-lef (1,109 signal pins in place), check-views
(SS, TT and FF within 5 ps or 1%), check-handoff-sdc (both modes), and
trial-top (1,109 of 1,109 pins reached, 0 markers). ``make
PRODUCT=sfc_sets128 equivalence`` proved the routed netlist equal to the
RTL (exit 0, 25 s), and ``make PRODUCT=sfc_sets128 handoff`` wrote the
derivative's hand-off set.

The verdict was SIGNOFF FAIL only on the rows that had nothing left to
hold, and record stayed open because ``runs/signoff.csv`` has no row for
the derivative. Both go in the record run.
