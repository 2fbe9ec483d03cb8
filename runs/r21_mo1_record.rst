Run r21: record of the metal-only ECO sfc_mo1
=============================================

``make signoff-product PRODUCT=sfc_mo1 SIGNOFF_JOBS=8
SIGNOFF_OPTIONS=--record`` on commit 70dca7d, in the development build
(the layout of r20, rebuilt by make with the final scripts), 2,400 s,
beside a CI run on a clean clone of the same commit.

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 263 s
           note: layer/M1: frozen.except allows 83 changes
   PASS  crossings    8 of 8 items passed, 970 s
   PASS  bench        16 of 16 items passed, 1326 s
   PASS  coverage     3 of 3 items passed, 1658 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfc_mo1: 30 passed; not applicable: antenna, levels, faults, record

Every check that applies passed. ``frozen`` found ports, pins, pin order,
outline, placement, base layers, clock tree, V7, M8, V8 and M9 unchanged
against the base's routed DEF, and M1 changed only by the 83 new VIA12s
that the configuration lists with its reason (run r20). The goals gave 0
cells added, removed, resized and moved, and 92 nets rerouted against 200.
``crossings`` accepted the two ``clk_apb`` spares that hold write data bits
3 and 4 under the qualified scheme (M3).

.. list-table::
   :header-rows: 1

   * - Figure
     - sfc_mo1
     - sfc_spare (r17)
   * - Setup at SS, worst path
     - +20.7 ps, ``check_slot[1]`` to ``rex_flag[0]``
     - +32.0 ps, ``l2_way_seq[0]`` to ``l3_oldest[3]`` of port 1
   * - Hold, worst path
     - +4.7 ps, ``scan_in[31]`` to ``address_pin[10]``
     - +4.7 ps, the same path
   * - Power at TT, IR drop
     - 163.12 mW, 1.60% (VDD), 1.31% (VSS)
     - 163.12 mW, 1.60%
   * - Port skew, clock slew
     - 10.8 ps, 22.6 ps
     - clock slew 22.6 ps (r15)
   * - Bench, coverage, mutants
     - 12 of 12 runs, 438 of 438 lines and 151 of 151 branches, 30 of 30
       and 20 of 20
     - 12 of 12, 100%, 30 of 30 and 20 of 20
   * - Throughput, both bits at 0
     - 3.000 loads, 2.000 bursts, 1.000 commits per cycle
     - the same
   * - With FLAG_ALL at 1, a mix with stores in flight
     - 0.187 loads retired and 0.062 commits per cycle (3.000 and 1.000
       with the bit at 0)
     - no FLAG_ALL

The base's worst path (+31.5 ps here) is next after the two flag paths.
Every own check passed after sign-off: check-slvt, check-floorplan,
check-slack (+9.3 / +4.8 ps in the flow's timing), check-route, scan-sim,
xcheck, check-lef, check-views (SS, TT and FF), check-handoff-sdc,
trial-top, check-pins, check-spares with the fix's map, compare-base and
mask-list. The CI run beside it (clean clone of 70dca7d, empty HOME)
passed 137 steps, 0 failed, in 2,480 s; the sign-off run slowed it, since
both shared the machine.
