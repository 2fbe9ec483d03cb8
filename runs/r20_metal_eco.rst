Run r20: metal-only ECO sfc_mo1 on the spare-cell base
======================================================

``make PRODUCT=sfc_mo1 gds`` at four threads, first on commit 1a567af and
again after each later edit of ``metal/metal.mk`` (its settings are an
input of every stage), on the routed base of release 1.4 as make rebuilds
it. Every rerun printed the same mapping, net count, wire length and slack
lines. The wiring stage (map, wire, route) took 24 to 28 s, the final
files 20 to 23 s and the GDS 40 s.

Mapping
-------

PARTIAL_OFF's cells come from the fitness trial's code (the netlist
patch's own object search), FLAG_ALL's from the script's search on the
base: each flag register's D net and its gate, the one NOR2 that takes
``check_valid``'s output (its other input, ``net10595``, is the same
reset term at the three ports), and the span register's output. Two
changes against the trial: the two buffers that drive a long run are
placed by their source alone and must be BUFx12f, and a1's hold cell is
kept out of the mapping (M6). The trial had put PARTIAL_OFF's buffer 98 um
from its inverter, which cost the pipes setup.

.. list-table::
   :header-rows: 1

   * - Cells of the change
     - Spares (cluster)
     - Distance to the cells served, um
   * - Answer gates of ports 2, 1, 0 (AO21x2)
     - ``ao21`` of g30, g27, g25
     - 6.6 to 14.1, and 57 to 163 from the buffer
   * - FLAG_ALL gates at flags 0, 1, 2 (AO21x2), span NOR2s
     - ``ao21`` and ``nor2`` of g23, g15, f0
     - 0.7 to 27.5, and 161 to 187 from the buffer
   * - CONTROL[3] flop, load gate (AO33), inverter, buffer to the pipes
     - ``flop1``, ``ao33``, ``inv2``, ``buf12`` of g08
     - 1.0 to 20.7
   * - CONTROL[4] flop and inverter, load gate, buffer to the filter
     - ``flop0``, ``inv1`` of g08, ``ao33`` of a0, ``buf12`` of a1
     - 0.8 to 24.8
   * - CONTROL read: select (AND5), address decode (two AND5), state
       inverter, bit terms (AND4), ORs at read_data[3] and [4]
     - ``and5``, ``and4``, ``or2`` of g08; ``and5``, ``and4``, ``or2`` of
       a0; ``and5``, ``inv1`` of a1
     - 0.6 to 14.9
   * - Held write data bits 3 and 4 (flop, OAI22 load gate, inverter)
     - ``flop1``, ``inv1`` of g00 and ``oai22`` of g08; ``flop0``,
       ``inv1`` of g16 and ``oai22`` of a1
     - 0.5 to 24.8
   * - Bridge capture and pin capture of bits 3 and 4 (four flops on
       ``clk_apb``), the bridge's OAI22 load gates
     - ``flop0``, ``flop1``, ``oai22`` of a0; ``flop0``, ``flop1`` of a1
       and ``oai22`` of g16
     - 0.9 to 23.0
   * - Port buffers and hold cells of ``apb_pwdata[3]`` and ``[4]``
     - ``buf2``, ``hold`` of a0; ``buf2`` of a1, ``hold`` of g08
     - 0.5 to 15.9

41 spares: four of the four ``clk_apb`` flops, four of the 68
``clk_core`` flops, six AO21, four INVx1, four OAI22, three NOR2, three
AND5, two each of AO33, OR2, AND4, BUFx2, BUFx12f and HB2xp67, one INVx2.
Every cell found a spare of its exact function. a0's and a1's flops had
been sized to SDFHx4 by the base's repair.

Wiring and comparison
---------------------

.. code-block:: text

   metal: 0 router violations
   metal: wire on the 92 nets 286.5 um before, 1489.8 um after, 1203.3 um added
   compare_base: components 197232 in the base, 197232 in the trial, 0 changed
   compare_base: nets 48983 in the base, 33 new, 0 gone, 59 with other pins, 0 with the same pins and other wires
   compare_base: signal wire +1202.00 um
   compare_base: PASS build/sfc_mo1/final.def against build/sfc_spare/final.def

The change adds wire on M2 to M7 (101.6, 248.7, 379.8, 300.5, 302.3 and
57.4 um) and cuts on V1 to V6. The mask list (``make mask-list``) finds
12 of 41 GDS layers changed, M2 to M7 and V1 to V6, and M1 unchanged.
The fix's GDS holds 33 more M1 shapes than the base's (1,089,807 against
1,089,774, flattened), each the M1 enclosure of a new VIA12, and every one
lies inside the cell pin it lands on, so the merged M1 layer is the
base's.

Timing
------

The flow's timing after the finish stage (SS setup, SS and FF hold,
functional and shift mode):

.. code-block:: text

   metal: final hold FF       from scan_in[31] 5.1 ps to u_apb_bridge.address_pin[10]$_DFF_P_/SI
   finish: setup SS worst 9.3 ps, total 0.0 ps; hold SS worst 25.0 ps, FF worst 5.1 ps, total FF 0.0 ps; shift hold worst 6.5 ps

.. list-table:: Setup at SS and hold at FF of the changed cones, functional mode, ps
   :header-rows: 1

   * - Cone (endpoints)
     - Setup, base
     - Setup, fix
     - Hold, base
     - Hold, fix
   * - Port 0 / 1 / 2 data and byte valids (72 each)
     - +303.6 / +275.4 / +323.6
     - +150.7 / +146.9 / +98.2
     - +15.1 / +26.9 / +26.4
     - +15.1 / +26.9 / +26.4
   * - Port 0 / 1 / 2 status (2 each)
     - +509.3 / +493.3 / +443.0
     - +380.5 / +406.3 / +334.5
     - +31.0 / +47.3 / +51.0
     - +42.6 / +51.4 / +56.9
   * - Flags 0 / 1 / 2 (1 each)
     - +51.7 / +60.4 / +171.0
     - +9.3 / +14.9 / +120.8
     - +45.4 / +46.3 / +38.4
     - +60.6 / +66.4 / +69.3
   * - CONTROL (1, then 3)
     - +456.6
     - +401.5
     - +57.9
     - +58.1
   * - read_data[3] / read_data[4]
     - +314.0 / +322.1
     - +258.9 / +259.1
     - +38.0 / +37.6
     - +55.3 / +57.3
   * - Write data bit 3 / bit 4 (3 each)
     - no path
     - +417.9 / +432.3
     - no path
     - +9.0 / +21.7
   * - Scan inputs of the used flops (8)
     - +744.7
     - +735.5
     - +16.7
     - +21.5

The flags lose 42 to 50 ps to their AO21, which stands 13.7 to 19.1 um
from the register (no AO21 is nearer), so flag 0 has the block's worst
setup in the flow. The path from ``scan_in[31]`` to the bridge's address
capture keeps +5.1 ps at FF after the wiring (+7.0 ps in shift mode). No
repair was needed: no spare buffer or hold cell beyond the mapping was
wired.

Sign-off, first runs
--------------------

``signoff run --only frozen,goals,slack,clocks,electrical,constrained`` on
the first layout: setup +20.7 ps (``u_commit_filter.check_slot[1]`` to
``rex_flag[0]``, the flow's flag 0 path; the base's worst, +31.5 ps from
``l2_way_seq[0]`` to ``l3_oldest[3]`` of port 1, is next), hold +4.7 ps
(the base's ``scan_in[31]`` path), slack, clocks and electrical passed.
``frozen`` passed 11 of 12 items and failed ``layer/M1``: "83 changes:
_04367_ (VIA12 new at 161.703 26.505), ...". Sign-off books each VIA12 as
an object on M1, so every new V1 cut is an M1 change to it, while the
plan lets a fix change V1 and the M1 mask is unchanged (the mask list
above). The configuration now lists those 83 nets under ``except`` with
that reason. A first list of all 92 nets routed again failed ("9
frozen.except names that match no change"), since sign-off finds no
M1 change on nine of them. With the 83 nets that it names, ``frozen``
passes 13 of 13.

Not done here
-------------

The whole sign-off, the bench on the patched RTL and the hand-off are in
the record run.
