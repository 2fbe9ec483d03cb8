Run r29: the reset-answer layout pass, seven products laid out again and signed off
===================================================================================

What it decided: the register block's reset change (commit 14dc95a, a
core reset keeps an APB answer whose acknowledge is high until the
synchronized request falls) is carried by every product in one layout
pass, with outlines and pins as released, and each product is signed off
again in a record run.

Build
-----

A clean clone of 825238c with an empty build folder and an empty HOME ran
``bash .ci/run`` (THREADS=4): 157 steps passed and 4 failed in 2,074 s.
The four failures were the base products' quick bad-input cases, whose
inputs the new pin placing and floorplan figures had outdated (fixed in
5daabf6; ``make cases-quick`` then passed for ``sfc`` and ``sfc_dense``
on that build). The clone was then brought to af612f7 (test bench, check
cases, views and documents; no layout input changed, so no stage was
redone) and the seven sign-off runs below were made on that build, two at
a time, each ``make signoff-product PRODUCT=... THREADS=4 SIGNOFF_JOBS=7
SIGNOFF_OPTIONS=--record``. The record rows of ``runs/signoff.csv`` come
from these runs.

Layout changes that the pass needed
-----------------------------------

- Outline. With the reset change 1.0's cell area rounds to 353 rows,
  which shrank the die from 195.48 x 97.74 um to 194.94 x 97.47 um (first
  CI build of 14dc95a), moved the pins that the grade and the base hold to
  1.0's, and snapped two register files of a pair 8 nm apart: 6 router
  markers ("Metal Spacing" on M1, M2 and M3 between
  ``g_load[0].u_load_pipe.g_data[2]`` and ``g_tag[0]`` at x = 23.336 um,
  and the same in load port 1). Fix: each product holds its row count (354,
  332, 442; 7858e3d).
- Pins. The pin placer then gave other places within each group on the new
  netlist (``apb_paddr[10]`` at y = 32.98 um against 27.70 um in 1.0's
  abstract; check-pins failed for the grade and the base). Fix: each
  product places its pins from its committed abstract (flow/pins,
  22cb772). All seven abstracts of the pass are byte for byte the committed
  ones.
- ECO products. ``sfc_eco1``'s patch stage and ``sfc_mo1``'s wiring stage
  found their objects by following 1.0's netlist gate by gate. On the new
  netlist the patch first stopped at ``rsp_data[6] of port 0 has another
  zeroing net, net2387`` (a pair of repair inverters, e3059d5 walks through
  them) and then at ``_62850_ takes no inverted output of
  u_regs.forward_off`` (synthesis now builds CONTROL's load logic as an
  AO32 fed by the register through a buffer and an inverter, and an
  AOI21). Fix: both products are synthesized from their patched RTL and
  laid out by the flow on 1.0's outline and pins (4335c74). The patch and
  wiring stages and the base's fitness trial stay in the tree, outside the
  build and CI, and run at c1ebd11. Their sign-off configurations lose the
  frozen tables and the ECO goals.

Flow timing (check-slack, build of 825238c)
-------------------------------------------

Setup at SS and hold at FF in the flow's own timing on the routed,
extracted layout (``check-slack``), with the floorplan's utilization and
sign-off's area of cells and macros:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Product
     - Setup SS, ps
     - Hold FF, ps
     - Floorplan utilization
     - Cells and macros, um2 (sign-off)
   * - ``sfc``
     - +27.9
     - +6.3
     - 65.8%
     - 13,085
   * - ``sfc_dense``
     - +28.8
     - +4.1
     - 74.8%
     - 13,135
   * - ``sfc_1133``
     - +15.2
     - +5.9
     - 65.8%
     - 13,330
   * - ``sfc_eco1``
     - +34.8
     - +6.2
     - 65.9%
     - 13,095
   * - ``sfc_spare``
     - +41.8
     - +5.2
     - 65.8%
     - 13,178
   * - ``sfc_mo1``
     - +21.5
     - +4.6
     - 65.8%
     - 13,056
   * - ``sfc_sets128``
     - +9.3
     - +8.7
     - 65.9%
     - 21,054

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 10 10 12 14

   * - Product
     - Verdict
     - Setup SS, ps
     - Hold, ps
     - Power, mW
     - IR VDD, VSS
     - Placed cells, run time
   * - ``sfc``
     - SIGNOFF PASS sfc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
     - +36.5
     - +7.1
     - 162.97
     - 1.60%, 1.60%
     - 46,787, 1,405 s
   * - ``sfc_dense``
     - SIGNOFF PASS sfc_dense: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
     - +40.2
     - +3.2
     - 163.37
     - 1.20%, 1.26%
     - 47,016, 1,596 s
   * - ``sfc_1133``
     - SIGNOFF PASS sfc_1133: 29 passed; not applicable: frozen, antenna, levels, faults, record
     - +21.8
     - +5.9
     - 173.27
     - 1.53%, 1.70%
     - 50,292, 1,495 s
   * - ``sfc_eco1``
     - SIGNOFF PASS sfc_eco1: 29 passed; not applicable: frozen, antenna, levels, faults, record
     - +45.5
     - +6.1
     - 162.86
     - 1.59%, 1.31%
     - 46,937, 1,930 s
   * - ``sfc_spare``
     - SIGNOFF PASS sfc_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record
     - +48.7
     - +4.4
     - 163.13
     - 1.60%, 1.60%
     - 47,832, 1,548 s
   * - ``sfc_mo1``
     - SIGNOFF PASS sfc_mo1: 29 passed; not applicable: frozen, antenna, levels, faults, record
     - +30.9
     - +4.5
     - 162.81
     - 1.66%, 1.60%
     - 46,434, 2,768 s
   * - ``sfc_sets128``
     - SIGNOFF PASS sfc_sets128: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
     - +17.9
     - +6.7
     - 168.52
     - 1.56%, 1.68%
     - 89,577, 2,567 s

The runs of ``sfc``, ``sfc_dense`` and ``sfc_sets128`` started before a
copy of the locked limits stood beside the clone, and reported the lock
check not applicable; ``signoff run signoff/PRODUCT.toml --only lock`` on
the same clone passed 2 of 2 for each of the three afterwards. The other
four runs passed the lock check.

Own checks
----------

Every own check ran after each sign-off (``make own-checks`` inside
``signoff-product``): check-slvt, check-floorplan, check-slack,
check-route (0 router markers after fill), scan-sim (32 of 32 chains
intact), xcheck, check-lef, check-views (every compared port within 5 ps
or 1% at SS, TT and FF), check-handoff-sdc and trial-top (1,109 of 1,109
pins, 0 markers) on all seven, check-pins on the grade, the base,
``sfc_eco1`` and ``sfc_mo1``, and check-spares on the base. Each
``signoff-product`` exited 0. Equivalence of each routed netlist with its
RTL passed in the CI build (``make equivalence``).


Testbench
---------

The run ``apb_core_reset`` sweeps a core reset, falling one core cycle
later each time from the setup phase to the end of the transfer, for 3-
and 20-cycle resets, across a read of CONTROL holding 3, a write of FILTER
(read-only) and a write of CONTROL, and checks each outcome against the
interface's rows; a sweep that never gives both a served and a refused
outcome fails the run. On the pre-change register block (the kept wrong
copy ``tests/cases/regs_reset_answer.patch``, ``make
case-apb-core-reset-answer``) it fails: ``ERROR cycle 22580: read of
CONTROL, 3-cycle reset at offset 62: PSLVERR 0, PRDATA 00000000`` (offsets
62 to 65, and 45 to 48 with 20-cycle resets), and the write of FILTER
ends with PSLVERR 0 at the same offsets; the same at 128 sets and at the
grade's period (offsets 66 to 69). The power-on sequence now keeps both
resets low together until the APB reset ends, as the interface's new
power-on rule asks. The run is 175,904 core cycles (4,966 before).

Mutants: 30 of 30 and 19 of 20 on the base. The survivor, mutant 108,
holds ``state == HOLD && request_sync`` at 1 in the logic of
``u_regs.error`` alone, so a core reset keeps only the error flop; the core
side reloads error before every acknowledge, so the bench sees no
difference at the pins. It is listed as a weakness; no test was found that
kills it.

CI on a clean clone of af612f7 with an empty HOME passed 161 steps, 0 failed, in 2,049 s, beside the last two record runs.
