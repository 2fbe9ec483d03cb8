Run r23b: first full pass of sfc_sets128
========================================

The placed layout of r23a was taken through scan, clock tree, global and
detailed routing, fill and GDS with the flow of commit fbaad64, at eight
threads, and then through the own checks and one whole sign-off run::

   make PRODUCT=sfc_sets128 THREADS=8 gds
   make -k PRODUCT=sfc_sets128 THREADS=4 own-checks
   signoff run signoff/sfc_sets128.toml -D build=BUILD -j 8 --out BUILD/signoff/sfc_sets128

The bench model of the 128-row register file was not yet on this branch,
so the own checks and sign-off ran in a scratch clone of fbaad64 merged
with the testbench branch (e3da753), on the same build folder.

The layout met timing in the flow's extraction, but the router left 7,926
markers, all at the pins of the 128-row register files, and sign-off's
LVS finds the supplies shorted there. The layout is not usable until that
is solved.

Timing and routing
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage (elapsed)
     - Setup SS
     - Hold FF
   * - Placement (22 s), ideal clocks
     - -32.7 ps
     - n/a
   * - Clock tree (178 s)
     - +10.8 ps
     - +5.9 ps
   * - Global route, before repair
     - -20.8 ps
     - +0.4 ps
   * - Global route, repaired
     - -0.6 ps
     - +6.9 ps
   * - Detailed route and extraction (238 s)
     - +12.5 ps
     - +6.3 ps
   * - ECO (19 s, nothing to repair), fill (25 s)
     - +12.5 ps
     - +6.4 ps

Floorplan took 1.5 s and the GDS merge 80 s; the whole flow 9 min 27 s.
Skew of ``clk_core`` at SS is 27.4 ps over 18,267 registers (insertion
258.4 ps), and the worst clock slew at TT is 46.5 ps at F2's ``rclk``.
Global routing ends with no edge over capacity (M4 at 42.1% and M6 at
43.3% of their tracks). The signal wire is 899,763 um on M2 to M7. The
worst hold at FF is +6.4 ps into the APB bridge's write data, and hold
into the array's registers is +8.7 ps at worst, with 311 endpoints under
15 ps (``make array-hold``).

Setup by class on the routed layout (``make setup-classes
CLASSES_SLACK=50``, the flow's extraction at SS):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Class
     - Under 50 ps
     - Worst, ps
   * - Way-byte select of stage 2, the 128:1 array read
     - 96
     - +12.5
   * - Clock-gate enables of the array, the victim choice
     - 303
     - +23.5
   * - Store broadcast into the tag macros
     - 163
     - +26.4
   * - Window pointers
     - 10
     - +26.7
   * - Commit filter's retire check
     - 5
     - +30.5
   * - Age pick of stage 3
     - 27
     - +39.1

The array read is the worst path of the block, from
``g_load[1].u_load_pipe.l1_set_select[100]`` through the array's read mux
to ``l2_way_bytes[7]``. The victim choice reaches the array's clock-gate
enables at +23.5 ps and the tag macros' write masks at +26.5 ps, both
from ``u_window.allocated``, whose live bit now feeds 512 entries.

Router markers
--------------

Every one of the 7,926 markers lies within 1.2 um of a register file's
pin edge, on M4 (4,400 spacing, 1,053 and 1,034 end-of-line, 846 shorts,
524 corner spacing) with a few on M5 and V5, and 5,233 of them are
between a signal wire and VDD or VSS. The cause is the macro's abstract.
The supply bars of ``fakeregfile_128x64`` are on M4 from x = 0.048 um,
every 0.384 um, and its signal pins are 24 nm squares at x = 0 to 0.024 um
every 0.144 um. Of the 210 signal pins, 26 lie level with a bar and 52
more within 24 nm of one, so a wire that enters them on M4 ends 24 nm from
a bar's end, where the technology wants 40 nm end to end.
``fakeregfile_64x64`` starts its bars at 0.096 um, which is why release
1.0 routes clean. Two trials with the router's options for vias
inside the M4 pins and for wires off the tracks gave exactly the base
run's counts in each of their first nine iterations (3,455 after the
ninth), and were stopped there.

The extraction refuses such a layout (517 nets touching other nets), so
for this product alone it now keeps its result despite the faults
(commit fbaad64). The flow's slack above is therefore not reliable on
the nets at the macro pins.

Sign-off
--------

The whole run took 36 min (20:34 to 21:10) and ended in SIGNOFF FAIL:
24 checks passed, and routing, drc, lvs and record failed.

::

   FAIL  lvs          6 of 7 items passed, 521 s
           fail shorts: 4 shorts: VDD to VSS to _018340_ to _018343_, _018754_ to net9255, _018626_ to _018756_, _018815_ to _019454_
   FAIL  drc          3 of 4 items passed, 1420 s
           fail rule/V5.S.1-2-3: 3 of 'Min. spacing between V5 : 33nm' at (232.50, 52.88) in sfc, (232.50, 50.51) in sfc, (232.45, 23.44) in sfc; stock blocks have none
   FAIL  routing      4 of 17 items passed, 1531 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sfc_sets128: run once with --record, and commit it

Routing counts 7,941 markers in 12 rules (the router's 7,926 and a few
cut-spacing markers on V4 to V6) and 588 shorts between pin wires and
the supplies. The V5 spacing markers of the deck lie over F0 and F1 at
the east edge and were not traced. Every other check passed, among them
equivalence, the bench with all its goals, slack, clocks, electrical,
power and IR drop:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (sign-off)
     - sfc_sets128
     - Limit or goal
   * - Setup at SS, func
     - +27.3 ps
     - 0
   * - Hold at FF, func and shift
     - +6.1 ps
     - 0
   * - Clock skew, clock slew at TT
     - 26.4 ps, 24.5 ps
     - 30 ps, 60 ps
   * - Power (workload at TT)
     - 169.1 mW, of it 148.7 mW macros
     - n/a
   * - IR drop
     - 1.69% (11.86 mV)
     - 3%
   * - Synthesized and placed cells
     - 65,690 and 87,934
     - 120,000
   * - Die area
     - 29,524.5 um2
     - n/a
   * - Capacity forward rate
     - 0.535
     - at least 0.45

Every miss has a row in ``signoff/pending``.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Check
     - Result
     - Figures
   * - check-slvt
     - pass
     - 65,711, 92,523 and 316,579 instances, none SLVT
   * - check-floorplan
     - pass
     - 66.0%, die and core 2:1, keep-outs clear, pins on 1.0's edges,
       band and filter group in place, 32 chains (31 of 589 to 590 flops,
       one of 72), scan_en on all 18,339 scan flops
   * - check-slack
     - pass
     - setup SS +12.5 ps, hold FF +6.6 ps
   * - check-route
     - fail
     - 7,926 router markers after fill; no open, supply or macro fault
   * - scan-sim
     - fail
     - 31 of 32 chains traced; see below
   * - xcheck
     - pass
     - at 128 sets; ``XCHECK_ARGS=+no_reset`` fails as it should
   * - check-lef
     - pass
     - 1,109 signal pins, 243.0 x 121.5 um
   * - check-views
     - pass
     - every compared port within 1.3 ps at SS, TT and FF
   * - check-handoff-sdc
     - pass
     - both modes, every port within 0.000 ps
   * - trial-top
     - pass
     - 1,109 of 1,109 pins reached, no marker

scan-sim fails in its netlist trace, not in the shift. The routed
netlist drives ``scan_out[30]`` through ``assign scan_out[30] =
_000935_`` (the port buffer's net keeps its own name), which the chain
tracer does not follow, so the bench expects no flop on chain 30 and
finds 590. On a copy of the netlist with that buffer driving the port
directly, all 32 chains shift intact (18,339 flops, 3,006 shifts).

The pins of this layout are on 1.0's edges and in 1.0's regions, but the
pin placer ran on this layout, so only 15 of 255 north, 21 of 430 south,
24 of 274 east and 40 of 150 west pins stand in 1.0's place in the order
along their edge. A deal into 1.0's order cut a scan chain and was
taken out again (r23c). The own checks hold no pin order, and
equivalence of the routed netlist with the RTL was left to sign-off.
