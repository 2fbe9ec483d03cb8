Run r09: sign-off of record of both products
============================================

Commit 2948553 was cloned into an empty folder and built with one command,
``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record``.
Synthesis ran once; the two layouts then ran side by side at four threads
each and reached GDS in 11 minutes. Sign-off ran in full for ``sfc`` (48
minutes at eight jobs), then the own checks of ``sfc``, then sign-off of
``sfc_dense`` (40 minutes) and its own checks, 108 minutes in all.

::

   SIGNOFF PASS sfc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS sfc_dense: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check is not applicable in a recording run: it wrote the 18
figures of ``sfc_dense`` into ``runs/signoff.csv`` beside those of ``sfc``,
which did not change.

Release 1.0 unchanged
---------------------

::

   cmp: build/sfc/final.def equals r05
   cmp: build/sfc/final.v equals r05
   cmp: build/sfc/6_final.spef equals r05

Every sign-off figure of ``sfc`` equals r05's, but the RTL simulation time
(5.13 s against 5.09 s): setup +40.1 ps, hold +5.2 ps, 46,083 placed cells,
clock slew 22.8 ps, IR drop 1.60% at 162.9 mW. The shared scripts changed
since r05 (product settings, the leaf places, the derivative's grid, stamps)
leave 1.0's layout as it was.

The derivative
--------------

Its routed DEF, netlist and extraction equal those of r08 byte for byte.

::

   figures: die_area_um2=16854 core_area_um2=16071 cell_area_um2=8159.5 wire_length_um=4.4901e+05
            power_mw=162.95 period_ns=0.9375 setup_slack_ns=0.032796 hold_slack_ns=0.007384
            timed_endpoints=48284 exceptions=10 excepted_endpoints=106 placed_cells=46694
            synth_cells=36954 clock_slew_ps=22.837 ir_drop_pct=1.2551

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sfc`` (r05, r09)
     - ``sfc_dense`` (r09)
   * - Die / core
     - 19,106 / 18,271 um²
     - 16,854 / 16,071 um² (goal at most 16,860)
   * - Utilization at floorplan / placed (check-floorplan)
     - 65.9% / 68.2%
     - 74.9% / 77.4%
   * - Setup, worst (SS)
     - +40.1 ps
     - +32.8 ps
   * - Hold, worst (FF)
     - +5.2 ps
     - +7.4 ps
   * - Placed cells (sign-off)
     - 46,083
     - 46,694
   * - Clock slew at register pins (TT)
     - 22.8 ps
     - 22.8 ps
   * - Register clock skew
     - 23.5 ps
     - 19.3 ps
   * - IR drop VDD / VSS
     - 1.60% / 1.31%
     - 1.20% / 1.26%
   * - Power at TT
     - 162.9 mW
     - 163.0 mW
   * - Wire length
     - 471,350 um
     - 449,008 um
   * - Exceptions, endpoints covered
     - 10, 106
     - 10, 106

Worst paths of the derivative (sign-off's slack items):

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Check
     - Slack
     - Path
   * - Setup, func SS
     - +32.8 ps
     - ``u_window.allocated[2]`` to ``u_window.allocated[0]`` (the window's
       allocation pointer)
   * - Hold, func SS
     - +26.5 ps
     - ``u_commit_filter.pointer[0]`` to ``g_load[2].u_load_pipe.l1_rtag[14]``
       ``SI`` (a scan hop)
   * - Hold, func FF
     - +7.4 ps
     - input ``apb_penable`` to ``u_apb_bridge.enable_pin`` (the APB input
       register, with the port's zero minimum budget)
   * - Output setup, func SS
     - +143.6 ps
     - ``sfc_ready`` register to its port

Other items: the goals hold (3 loads, 2 burst stores and 1 commit a cycle,
die 16,854 um²), rebuilt 4 of 4 (the committed views equal the rebuilt
ones), size 36,921 cells against at most 112,500, mutants 30 of 30 and 20
of 20, coverage 100% of lines and branches. The DRC deck ran on 38 of the
die's 190 windows, as sign-off samples them, and 30,929 markers in 14
rules that stock blocks break too are not judged (1.0: 40 of 200 windows,
31,731 markers in 15 rules).

Own checks
----------

Both products passed every own check after their sign-off:

::

   check_slvt: PASS build/sfc_dense/final.def, 122968 instances, none SLVT
   check_slvt: PASS build/sfc_dense/final.v, 50014 instances, none SLVT
   check_floorplan: band: 18 macros in 9 pairs, channels of 3.14 to 3.14 um
   check_floorplan: filter group: channel of 3.14 um, 5.31 um below the band
   check_floorplan: PASS 2_floorplan.def
   check_floorplan: PASS 3_place.def
   check_slack: PASS sfc_dense:slack:setup/func/SS 24.4 ps
   check_slack: PASS sfc_dense:slack:hold/func/FF 7.7 ps
   check_route: PASS sfc_dense:routing:rules/* 0 router markers after fill
   check_route: PASS sfc_dense:routing:opens 0 signal nets without wires
   check_route: PASS sfc_dense:grid:* 0 supply pins on no net
   check_route: PASS sfc_dense:macros:* 0 illegal macros of 21
   1716 shifts at 10 ns, 32 of 32 chains intact
   XCHECK PASS
   check_lef: PASS build/sfc_dense/views/sfc_dense.lef against build/sfc_dense/final.def
   check_views: SS: worst slack difference on clk_core 2.9 ps, rsp0_valid min: flat 331.9 ps, model 329.0 ps
   check_views: FF: worst slack difference on clk_core 1.8 ps, rsp0_valid min: flat 187.4 ps, model 185.6 ps
   check_views: PASS every compared port within 5 ps or 1%, corners SS FF
   check_handoff_sdc: PASS modes func shift: same constraints, port delays and references, ...
   trial_top: PASS sfc_dense.lef (cell sfc): 1109 of 1109 block pins reached, 1109 of 1109 top pins
              reached, 1109 nets, 0 unrouted, 0 over the block, 0 markers, supply straps reached
              VDD 46/46, VSS 46/46

For ``sfc`` the lines are those of r05, and ``check-handoff-sdc`` and
``trial-top``, new since r05, passed as well (VDD 42 of 42 and VSS 38 of 38
straps cut by the trial top).

Release runs
------------

On the same build, after the record, one product at a time at eight jobs:

::

   signoff run signoff/sfc.toml -D build=build -j 8 --release --out build/signoff/release_sfc
   SIGNOFF PASS sfc: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/sfc_dense.toml -D build=build -j 8 --release --out build/signoff/release_sfc_dense
   SIGNOFF PASS sfc_dense: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared 20 of 20 items for each product against
``runs/signoff.csv`` as written by this run (40 and 42 minutes).
``signoff/pending`` is empty and there is no ``tb/pending``. ``make
handoff`` and ``make handoff PRODUCT=sfc_dense`` on this build wrote 11
files each, and ``sha256sum -c`` of each manifest passed; the manifests say
"dirty tree" only because the record had rewritten ``runs/signoff.csv`` in
the clone.
