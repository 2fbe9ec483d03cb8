Run r16: fitness trial of a metal-only fix on sfc_spare
=======================================================

``make fitness PRODUCT=sfc_spare`` at four threads on commit ad6c65d, on
the routed base of r15. The trial makes the PARTIAL_OFF change of
``sfc_eco1`` (21 cells: four flops, two on each clock, and 17 gates and
buffers) on a scratch copy of the base in ``build/sfc_spare/fitness``,
with the base's spares and signal metal only, and compares its DEF with
the base's. The trial is no product and is not signed off; the base is
only read. Three runs of the stage gave the same log and the same DEF
(``cmp``), 24 to 35 s each.

Mapping
-------

The script finds the change's objects with the ECO's own search, then
gives each cell the free spare of its function (flops on the same clock)
with the least summed distance to the cells it connects to. The load
pipes go first, since port 2's data had the least slack in r13, then the
buffer to the pipes, CONTROL[3], its read, the held copy of write data
bit 3 and the APB write data path. Every cell found a spare of exactly its
function, so no spare input was left unused and no cell took two spares.

.. list-table::
   :header-rows: 1

   * - Cell of the change
     - Spare (cluster)
     - Distance to the cells it serves, um
   * - Answer gates of ports 2, 1, 0 (AO21x2)
     - ``ao21`` of g30, g27, g25
     - 7.5 to 8.3, 6.6 to 7.6, 13.5 to 14.1
   * - Buffer to the three pipes (BUFx4f in the ECO)
     - ``buf12`` of g27 (BUFx12f)
     - 98.0 from its inverter, 1.9 / 43.2 / 65.7 to the answer gates
   * - CONTROL[3] flop, its load gate (AO33x2), its inverter
     - ``flop1``, ``ao33``, ``inv2`` of g08
     - 1.4 to 13.8
   * - CONTROL read of bit 3: select and bit-3 term (AND5, AND4), state
       inverter, OR at read_data[3]
     - ``and5``, ``and4``, ``inv1``, ``or2`` of g08
     - 0.6 to 12.2
   * - Address decode (two AND5)
     - ``and5`` of a0 and a1
     - 3.0 to 12.1
   * - Held write data bit 3 (flop, OAI22 load gate)
     - ``flop0``, ``oai22`` of g08
     - 2.2 to 14.7
   * - Held bit 3's inverter
     - ``inv1`` of a1
     - 12.3, 13.8
   * - Bridge capture and pin capture of bit 3 (two flops on
       ``clk_apb``), the bridge's OAI22 load gate
     - ``flop0``, ``flop1``, ``oai22`` of a1
     - 1.2 to 14.7
   * - Port buffer and hold cell of ``apb_pwdata[3]``
     - ``buf2``, ``hold`` of a1
     - 7.0 from the pin, 0.9, 2.1

a1's two flops had been sized to SDFHx4 by the base's repair; the bridge's
two flops of bit 3 are on them. The held bit's inverter went to a1
because g08's two inverters were taken.

Routing and comparison
----------------------

.. code-block:: text

   fitness: 56 nets routed again: ...
   fitness: 0 router violations
   fitness: wire on the 56 nets 197.6 um before, 694.9 um after, 497.2 um added
   compare_base: components 197232 in the base, 197232 in the trial, 0 changed
   compare_base: 1111 pins in the base, 0 differ
   compare_base: 2 supply nets in the base, 0 differ
   compare_base: nets 48983 in the base, 17 new, 0 gone, 39 with other pins, 1 with the same pins and other wires
   compare_base: V1       57      0      0    159    143      0      0      0.00      0.00
   compare_base: M4       47    112     21      0      0      2      0    246.91     29.30
   compare_base: M7        2     27      0      0      0      0      0     12.67      0.00
   compare_base: signal wire +496.89 um
   compare_base: PASS build/sfc_spare/fitness/final.def against build/sfc_spare/final.def

The 56 nets are the function's nets and the tie nets that lost pins. The
router also changed the M2 and M3 wiring and one V1 of ``net10873``, a
scan-enable branch beside a1 whose pins did not change; the base's rules
allow that. No cell, pin, supply net, M1, M8 or M9 shape changed.

Slack of the changed cones
--------------------------

The flow's timing at SS (setup) and FF (hold), on the base's extraction
before the change and the trial's after it, functional mode. Shift mode
gave the same hold figures and setup above 5.8 ns.

.. list-table::
   :header-rows: 1

   * - Cone (endpoints)
     - Setup base
     - Setup trial
     - Hold base
     - Hold trial
     - Setup in the ECO, r13
   * - Port 0 data and byte valids (72)
     - +303.6
     - +152.3
     - +15.1
     - +15.1
     - +195.1
   * - Port 1 data and byte valids (72)
     - +275.4
     - +149.3
     - +26.9
     - +26.9
     - +183.8
   * - Port 2 data and byte valids (72)
     - +323.6
     - +97.6
     - +26.4
     - +26.4
     - +47.5
   * - Port 0 / 1 / 2 status (2 each)
     - +509.3 / +493.3 / +443.0
     - +382.4 / +408.8 / +333.8
     - +31.0 / +47.3 / +51.0
     - +43.0 / +50.7 / +57.5
     - +426.2 / +395.3 / +312.8
   * - CONTROL (1, then 2)
     - +456.6
     - +425.1
     - +57.9
     - +58.4
     - +451.1
   * - read_data[3] (1)
     - +314.0
     - +257.9
     - +38.0
     - +56.7
     - +274.0
   * - Write data bit 3 (3)
     - no path
     - +484.8
     - no path
     - +9.2
     - +504.0
   * - Scan inputs of the four registers
     - +767.5
     - +741.3
     - +16.7
     - +24.8
     - +749.1

.. code-block:: text

   fitness: trial worst setup SS          33.3 ps from scan_en to u_apb_bridge.state[0]$_SDFFE_PP1P_
   fitness: trial worst hold FF           5.1 ps from scan_in[31] to u_apb_bridge.address_pin[10]$_DFF_P_
   fitness_trial: setup SS worst 21.9 ps, total 0.0 ps; hold SS worst 24.9 ps, FF worst 5.1 ps, total FF 0.0 ps; shift hold worst 6.5 ps
   fitness: PASS 44 slacks positive, 0 router violations

- Every cone kept positive slack, and the block's worst setup and hold are
  the base's. The pipes lose more setup than in the ECO (port 2's data
  226 ps against 147 ps), because the bit runs 98 um from g08 to the
  buffer spare and each answer gate sits 7 to 14 um from its zeroing gate
  instead of under 1 um. Port 2's data starts from more slack here
  (+323.6 ps against 1.0's +194.4 ps), so it ends higher than in the ECO.
- Write data bit 3's new hold path keeps +9.2 ps, through the hold spare.
- No kind ran out and no slack was short, so the mix and the clusters
  stayed as laid out in r15. The base that is signed off is the layout
  that the trial ran on, and the trial left it unchanged (its files are
  written in ``fitness/`` only).
- The verdict line counts the cones and the worst path of each check in
  both modes. ``case-fitness-slack`` runs the same trial with the core
  clock at 600 ps and fails it (``fitness: FAIL port 0 data and byte
  valids, setup SS slack -178.3 ps; ...``).

Not checked
-----------

- The trial is not signed off, has no GDS and no DRC run, and its
  antennas are not checked; the router reported no violation.
- Equivalence is not part of the target, because the trial's spare
  registers keep their spare names. A copy of the trial's netlist with the
  four used spare flops renamed to the ECO's register names (by ``sed``)
  was compared by hand with the ECO's patched RTL, with the equivalence
  script and the ECO's synthesis stages as ``make equivalence
  PRODUCT=sfc_eco1`` runs them: ``exit 0 (equivalent)`` in 38 s, with
  registers free and 3,473 instances (the tap cells) dropped from the
  netlist. The 68 unused spare flops and the unused gates stayed in it.
