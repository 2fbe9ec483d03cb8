Run r13: the ECO sfc_eco1 patched into release 1.0's routed layout
=================================================================

``make PRODUCT=sfc_eco1 finish gds views`` at four threads on the working
tree of commit c7df6bd, with release 1.0's routed layout from the same
build folder (cmp-equal to release 1.2's run of record r12), followed by
``signoff run signoff/sfc_eco1.toml`` with every check but the bench's
(lock, design, bench, coverage, mutants, gatesim, faults and record were
left to the run of record, since the testbench patch was not written yet),
and by the own checks. The patch stage was run three times (the second time
into another folder, the third after a change to its filler count) and gave
the same final DEF, netlist and extraction each time (``cmp``).

The patch
---------

The script found each load pipe's replay net as the one net shared by the
zeroing gate of the 72 response registers and the gate of status[1]'s next
value, and put one AO21 in its place at both:

.. code-block:: text

   eco: port 0: replay _21849_ into _48177_ (OR2x4_ASAP7_75t_R) and _49128_ (OA21x2_ASAP7_75t_R),
        partial decode _22802_, zeroing root _21852_ to 72 registers
   eco: port 1: replay _22492_ into _48821_ (OR2x4_ASAP7_75t_R) and _49160_ (OA21x2_ASAP7_75t_R), ...
   eco: port 2: replay _22177_ into _48503_ (OR2x2_ASAP7_75t_R) and _49144_ (OA21x2_ASAP7_75t_R), ...
   eco: 21 logic cells added, 115 fillers removed, 9 fillers added

The smallest point could be used in the load pipes but not in the register
block. 1.0's synthesis had removed write data bit 3 from the pin capture
to the core side's held copy, because no register read it, so the patch
copies bit 2's cells for bit 3: three flops, the port buffer and hold cell,
and the two load gates (7 cells). CONTROL[3] is a copy of CONTROL[0]'s load
gate with two inverters and the flop (4 cells), the CONTROL read of bit 3
is six gates ORed in at read_data[3]'s input, and one buffer takes the bit
to the three pipes. That is 21 cells against the plan's estimate of one
flop and 15 to 30 gates and buffers. Every new cell sits within 2.3 um of
the cell it serves; the buffer to the pipes sits amid its three loads.

Equivalence: ``make equivalence PRODUCT=sfc_eco1`` proved the patched
layout's netlist equal to the patched RTL in 71 s ("exit 0
(equivalent)"), and sign-off's equiv and rtl passed (6 of 6 each).

Slack of the changed cones
--------------------------

The flow's own timing at SS (setup) and FF (hold), on 1.0's extraction
before the patch and on the patched layout's extraction after it, from the
stage's log:

.. list-table::
   :header-rows: 1

   * - Cone (endpoints)
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - Port 0 data and byte valids (72)
     - +292.1
     - +195.1
     - +23.3
     - +23.3
   * - Port 1 data and byte valids (72)
     - +254.5
     - +183.8
     - +27.0
     - +27.0
   * - Port 2 data and byte valids (72)
     - +194.4
     - +47.5
     - +29.1
     - +29.1
   * - Port 0 / 1 / 2 status (2 each)
     - +495.0 / +439.5 / +395.5
     - +426.2 / +395.3 / +312.8
     - +41.0 / +51.7 / +52.3
     - +43.3 / +53.8 / +55.0
   * - CONTROL (1, then 2)
     - +472.9
     - +451.1
     - +55.5
     - +53.1
   * - read_data[3] (1)
     - +320.4
     - +274.0
     - +37.5
     - +52.5
   * - Write data bit 3 (3 new)
     - n/a
     - +504.0
     - n/a
     - +6.3
   * - Scan inputs of the new flops (4 new)
     - n/a
     - +749.1
     - n/a
     - +18.4

Port 2's data lost the most (147 ps): its zeroing gate is the weakest of
the three (OR2x2), and the bit comes from the register block on the west
edge through one buffer. Every cone kept at least +47.5 ps, so no repair
was made, no start cell was swapped or sized (E2), and the [frozen]
placement check found no change.

Sign-off (no bench)
-------------------

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   figures: cells_added=21 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=66
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: ... power_mw=162.86 setup_slack_ns=0.040124 hold_slack_ns=0.005249 ...

- The first try of the [frozen] check named 1.0's routed database (.odb),
  which sign-off's reader can't open (newer schema); the start is 1.0's
  routed DEF. The second try failed clock_tree on the four new flops only,
  and they are now its exceptions. Sign-off counted none of the 115 removed
  and 9 added fillers: cells_removed 0 and placement 0 changes. So the
  ECO's bounds need no filler allowance (E1).
- A first netlist gave a new cell and a new net the same name, which the
  netlist reader refused; new nets now end in ``_net``.
- The patch stage took the wires off the 62 nets whose pins changed and
  routed them again, with 0 router violations; sign-off counts 66 nets
  rerouted, so the router changed the wiring of four more nets (which ones
  was not looked up).
- Worst setup +40.1 ps at SS is release 1.0's path, unchanged
  (``g_load[1].u_load_pipe.l2_way_seq[1]`` to ``l3_oldest[2]``). Worst hold
  +5.2 ps at FF is 1.0's scan hop (``g_store[0].u_store_port.s1_data[62]``
  to ``u_tag_array.g_way[1].g_set[56].mask[1]``); the next is the new pin
  path, ``apb_pwdata[3]`` to ``write_data_pin[3]``, +6.0 ps in both modes.
- Die 19,106 um², IR drop 1.60% (11.2 mV), power 162.86 mW, port skew
  13.0 ps, clock slew 22.8 ps at TT: release 1.0's figures.
- Own checks: check-slvt, check-floorplan (on the final layout with 1.0's
  settings: 32 chains, 10,346 flops, APB chain 74), check-slack (+29.7 /
  +6.2 ps), check-route (0 markers, no open net), scan-sim (32 of 32
  chains intact), check-lef, check-pins (1,111 pins equal to 1.0's),
  check-views (within 3.1 ps at SS, 1.9 ps at FF), check-handoff-sdc (0.000 ps) and trial-top
  (1,109 of 1,109 pins) passed. check-floorplan first stopped on a routed
  layout (it read wires by a method that placed layouts never reached) and
  now reads them with the wire decoder; check-views first failed because it
  still listed ``apb_pwdata[3]`` as unread, and the ECO's list leaves it out.
