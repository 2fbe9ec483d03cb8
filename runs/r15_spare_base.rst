Run r15: the spare-cell base sfc_spare, first layout
=====================================================

``make PRODUCT=sfc_spare gds views`` at four threads on commit 8bc37a2,
followed by ``signoff run signoff/sfc_spare.toml`` on commit 478ba41 (the
same layout, without ``--record``), the own checks and ``make cases-quick
PRODUCT=sfc_spare``. The spare stage's script gained its comment header
after the placement stage had run; placement was run again on the
committed file and gave a ``cmp``-equal ``3_place.odb``, so the later
stages kept their results. A later full rebuild of the base (after a case
had overwritten its placed and routed databases, see below) gave the same
``final.def`` and ``final.v`` (``cmp``).

Placement
---------

The stage put 36 clusters of 17 cells at their places right after global
placement, and the legalizer settled them with the rest:

.. code-block:: text

   spare: logic area (2.16, 1.08) to (172.10, 68.64) um, grid 8 x 4 at a pitch of 21.24 x 16.89 um
   spare: 612 cells in 36 clusters, 81.36 um2
   spare: legalizer moved the 612 spares by 0.32 um on average, at most 1.40 um (spare_g08_tie)
   scan: chain 31  clk_apb       76 flops  ends on u_apb_bridge.address_pin\[3\]$_DFF_P_

.. list-table::
   :header-rows: 1

   * - Figure (flow's own)
     - Release 1.0
     - sfc_spare
   * - Placed slack at SS, ideal clocks
     - +15.9 ps
     - +23.3 ps
   * - Legalizer displacement, average / largest
     - 0.2 / 11.3 um
     - 0.2 / 10.3 um
   * - Placed area, utilization
     - 12,567 um², 69%
     - 12,708 um², 70%
   * - Core chains, APB chain
     - 331 and 332, 72
     - 333 and 334, 76
   * - Clock tree, SS insertion and skew of clk_core
     - 225.0 ps, 19.8 ps
     - 225.8 ps, 23.2 ps
   * - Global route overflow
     - 0
     - 0
   * - Global route, setup SS / hold FF before repair
     - +10.4 / -2.4 ps
     - +0.1 / -1.4 ps
   * - Global route, after repair
     - +10.4 / +7.1 ps
     - +0.0 / +7.4 ps
   * - Routed, router violations
     - 0
     - 0
   * - Routed, setup SS / hold FF
     - +29.7 / +6.4 ps
     - +21.9 / +4.9 ps
   * - Wire length
     - 471,345 um
     - 474,392 um

We judged the run at placement and at global route before routing: the
spares moved by at most 1.4 um, no gcell edge was over capacity, and
setup was met at every stage. The ECO stage found nothing to repair.

Sign-off (first run, no record)
-------------------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for sfc_spare: run once with --record, and commit it
   figures: ... die_area_um2=19106 ... power_mw=163.12 ... setup_slack_ns=0.032038 hold_slack_ns=0.004671
   SIGNOFF FAIL sfc_spare (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

- Every check but the record passed in 21 minutes at eight jobs. The
  record was missing because this was the product's first run.
- Worst setup +32.0 ps at SS, the stage-3 age pick as in 1.0
  (``g_load[1].u_load_pipe.l2_way_seq[0]`` to ``l3_oldest[3]``; 1.0 has
  +40.1 ps on the same class). Worst hold +4.7 ps at FF from
  ``scan_in[31]`` to ``u_apb_bridge.address_pin[10]``, the APB chain's
  first flop (1.0: +5.2 ps on a scan hop).
- IR drop 1.60% (11.2 mV) at 163.12 mW, clock slew 22.6 ps at TT, die
  19,106 um², 36,921 logic cells by sign-off's count.

Own checks
----------

Every own check passed: check-slvt, check-floorplan (32 chains, 10,414
flops), check-slack (+21.9 / +4.8 ps), check-route (0 markers, no open
net), scan-sim (32 of 32 chains intact), xcheck, check-lef, check-pins
(1,111 pins equal to 1.0's), check-views (within 2.9 ps at SS, 1.9 ps at
FF), check-handoff-sdc, trial-top (1,109 of 1,109 pins) and
check-spares:

.. code-block:: text

   check_spares: utilization 72.03% with spares, 71.59% without (cells 8245.5 um2, of them spares 81.72 um2, macros 4915.7 um2, core 18271.1 um2)
   check_spares: clock clk_core: 10380 sinks (register and macro clock pins), 68 of them spare flops
   check_spares: clock clk_apb: 76 sinks (register and macro clock pins), 4 of them spare flops
   check_spares: chains on clk_core: 31, 333 to 334 flops
   check_spares: chains on clk_apb: 1, 76 to 76 flops
   check_spares: reach oai22           19.98 um from portbuf10064 at (2.38, 51.44), in channels 38.96 um (_38102_)
   check_spares: reach flops clk_apb   57.08 um from u_apb_bridge.write$_DFFE_PP_ at (49.98, 41.98), not bound
   check_spares: reach flops clk_core  19.22 um from u_commit_filter.retire_pin_addr[76]$_DFF_P_ at (182.76, 29.30), ...
   check_spares: reach flops any cell  20.01 um from portbuf9927 at (183.55, 29.30), in channels 38.12 um (_38201_)
   check_spares: PASS final.def

- The worst reach of any gate kind is 19.98 um (OAI22), of a ``clk_core``
  spare flop 19.22 um from its registers, against 25 um. Cells in the
  band's and the filter group's ten channels are up to 39.5 um from a spare.
- The check's first version failed this layout twice. Repair had sized
  five spare flops (four in a0 and a1 to SDFHx4, one in g20 to SDFHx2),
  which cannot be dont_touch; the check now holds a flop to its function.
  And ``clk_apb`` flops are 57.1 um from ``u_apb_bridge.write``, the one
  APB register in the logic area; they are reported from their own
  registers, not bound, and the APB clusters stay beside the bridge's pin
  side and the register block.
- ``make cases-quick PRODUCT=sfc_spare``: 20 passed, 0 failed, the three
  spare cases included (for example ``check_spares: MISS chain 2 ends on
  spare flop spare_g01_flop0``); ``case-pins-moved`` was added for the
  base and fails as it should.

Not checked, and one mishap
---------------------------

- The first version of ``case-fitness-slack`` overrode the functional SDC
  for the whole make run, so it started the base's flow again with a
  600 ps clock and overwrote the placed and routed databases before its
  routing stage stopped. The final files and the first sign-off's inputs
  were not touched. The case now overrides the trial's SDC only, and the
  base was rebuilt (``cmp``-equal final DEF and netlist).
