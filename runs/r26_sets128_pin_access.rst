Run r26: pin access to the 128-row register files
==================================================

Every router marker of the derivative's first pass (r23b, r24) lies at the
pins of ``fakeregfile_128x64``. The abstract stays as the kit ships it, so
the fix has to be in how the pins are entered. We read the routed layout
of r24 first, then took three attempts through detailed routing, each on
r24's clock-tree database (``4_cts.odb``, the same bytes as a fresh build
of this commit's placement) with the route stage alone.

Diagnosis
---------

Each register file has 210 signal pins, 24 nm squares on M4 at the pin
edge, and 88 supply bars on M4, 96 nm wide, from 48 nm inside the edge. A
bar is wide metal, so the technology wants 72 nm between it and any other
net's M4, and every pin is already closer than that in the abstract's own
geometry. We count the pins in three classes by their distance in y to
the nearest bar: level with a bar (overlapping it), near (within 24 nm)
and clear (further). Of the 4,410 pins of the 21 macros, 1,092 are level,
1,113 near and 2,205 clear; 72 are outputs that nothing reads (upper read
bits of the tag macros). ``scripts/pin_access.py`` classifies the access
that the router chose at each pin and assigns each marker to the nearest
pin.

In r24 the router entered every level and near pin with a via up to M5 at
the pin (2,174 pins), never with a straight M4 wire. Of the clear pins,
836 were entered straight on their own track, 449 by a via at the pin and
878 by a via beside it. M5 is free over the macro, whose blockage stops at
M4, so the via is the shortest way out. The router's log gives no reason
for the choice. The via's M4 pad is 46 nm long, under M4's minimum area,
and the router's area patch runs from the pin into the macro, up to 25 nm
into the bar (net ``_018660_`` at rdata_out[0] of ``g_load[0].g_data[2]``:
``RECT ( 11 -12 61 12 )`` on M4 from the pin's centre). Each such pin then
gets spacing, end-of-line and corner markers, and a short where the patch
reaches a bar. A straight entry on the pin's own track draws no metal
beyond the pin, and attempt A shows that it is legal at every pin.

The three V5 spacing markers of sign-off's deck at x = 232.5 um have the
same cause. Nets ``net101`` (``wdata_in`` bits shared by the filter copies
F0 and F1) and ``net5069`` (``wmask_in[6]`` to ``[9]`` of F1) join
neighbouring pins of one macro through via stacks at the pins: V4 at each
pin, V5 up to a 48 nm M6 jumper between two adjacent M5 tracks, so two V5
cuts of one net stand 24 nm apart where the deck wants 33 nm, at
(232.476, 52.880) and (232.524, 52.880), at y = 50.512, and at
(232.428, 23.440) and (232.476, 23.440).

Attempts
--------

A. Via keep-out at the pin edge (commit of this record, kept). Routing
   blockages on V3 and V4 along each macro's pin edge, from 96 nm outside
   the macro to its M4 blockage 100 nm inside, over the height of the pins.
   No via can then sit at or beside a pin, and its pad stays more than
   72 nm from the bars, so every pin is entered on M4 from outside.
   ``flow/pin_access.tcl``, sourced by the route stage ahead of detailed
   routing with ``PIN_ACCESS`` set (the derivative's settings only).

B. Pre-drawn stubs. Each signal pin of a net with two or more pins got its
   first M4 segment, from the pin's centre outward on its own track to
   1.056 um from the macro edge, as an ordinary wire of its net (4,296
   stubs on 2,067 nets, ``odb::dbWireEncoder`` with the pin as the path's
   terminal). The router loads such wires but may move them, and it took
   most of them up again and entered the pins by vias.

C. Halo kept for the pin tracks. The pins' centres are already on M4
   tracks (y = 12 + 48 n nm) at every macro position of this floorplan, so
   the first half of this candidate holds as placed. The second half was
   tried: every M4 track within 480 nm outside the pin edge that is not a
   pin's track was blocked (10,332 blockages), so that nothing runs beside
   a straight entry. The router entered the pins by vias as before.

Attempt A ran first and routed clean; B and C were run after it, beside
each other, to see whether either cause of the via choice that they
address (the wiring cost of reaching the pin, crowding beside it) would
make the router take the straight entry by itself. Neither did.

Access chosen by the router, by pin class (the 72 unread outputs left
out):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pin class, access
     - r24
     - A
     - B
     - C
   * - Level, straight on own track
     - 0
     - 1,074
     - 188
     - 1
   * - Level, via at the pin
     - 1,074
     - 0
     - 862
     - 1,073
   * - Level, via beside the pin
     - 0
     - 0
     - 24
     - 0
   * - Near, straight on own track
     - 0
     - 1,101
     - 189
     - 1
   * - Near, via at the pin
     - 1,100
     - 0
     - 890
     - 1,100
   * - Near, via beside the pin
     - 1
     - 0
     - 22
     - 0
   * - Clear, straight on own track
     - 836
     - 2,163
     - 1,074
     - 800
   * - Clear, via at the pin
     - 449
     - 0
     - 348
     - 470
   * - Clear, via beside the pin
     - 878
     - 0
     - 741
     - 893
   * - Pins whose wiring on their own track comes nearer a bar than the pin
     - 2,623
     - 0
     - 2,100
     - 2,643

Router markers after detailed routing, by rule and by the class of the
nearest pin:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Rule, layer
     - r24
     - A
     - B
     - C
   * - Spacing, M4
     - 4,400
     - 0
     - 3,599
     - 4,419
   * - End of line, M4
     - 1,034
     - 0
     - 940
     - 1,034
   * - End-of-line keep-out, M4
     - 1,053
     - 0
     - 848
     - 1,138
   * - Corner spacing, M4
     - 524
     - 0
     - 475
     - 523
   * - Short, M4
     - 846
     - 0
     - 601
     - 888
   * - Cut spacing, V4 to V6
     - 26
     - 0
     - 18
     - 24
   * - Other rules on M2, M5 and M6
     - 43
     - 0
     - 36
     - 36
   * - At level pins
     - 3,192
     - 0
     - 2,606
     - 3,179
   * - At near pins
     - 3,811
     - 0
     - 3,180
     - 3,872
   * - At clear pins
     - 923
     - 0
     - 727
     - 1,008
   * - Elsewhere (over 1.2 um from a pin)
     - 0
     - 0
     - 4
     - 3
   * - In all
     - 7,926
     - 0
     - 6,517
     - 8,062
   * - Setup SS / hold FF in the flow, ps
     - +12.5 / +6.4
     - +13.2 / +6.3
     - +9.5 / +6.3
     - +13.4 / +6.3

.. figure:: sfc_sets128_pin_edge_before.png
   :width: 45%

   r24: the west pin edge of ``g_load[0].g_data[2]`` (x 19.95 to 20.75 um,
   y 86.75 to 87.95 um). Pins under V4 cuts (black), the router's M4
   (blue) with its area patches running into the supply bars (dark
   hatching), the macro's M4 blockage (light hatching), M5 (orange) and
   the router's markers (red).

.. figure:: sfc_sets128_pin_edge_after.png
   :width: 45%

   Attempt A, same window: the V3 and V4 keep-out (violet), every pin
   entered by M4 on its own track from the west, vias (black V4, green
   V3) outside the strip, no marker.

Commands::

   openroad -python scripts/pin_access.py --lef TECH --lef CELLS_R \
       --lef CELLS_L --lef MACRO --def 5_route.def \
       --markers reports/5_route_drc.rpt --master fakeregfile_128x64
   $PYTHON_EXE scripts/pin_edge_picture.py --def 5_route.def --lef ... \
       --markers reports/5_route_drc.rpt --window 19.95 86.75 20.75 87.95

The route stage took 93 s with A (detailed routing 31 s, 0 violations
from its sixth iteration on) against 231 s in r24; B and C ran all
iterations and took 267 s and 271 s. The figures of B and C come from
scratch copies of the route stage with the scripts below in place of
attempt A's; they were not committed as flow code.

Attempt B, ahead of detailed routing::

   foreach inst [$block getInsts] {
       # for each signal pin of a net with two or more pins
       set far [expr {$west ? [$macro xMin] - $length : [$macro xMax] + $length}]
       dict lappend stubs [$net getName] [list $iterm $x $y $far]
   }
   dict for {name entries} $stubs {
       set encoder [odb::dbWireEncoder]
       $encoder begin [odb::dbWire_create [$block findNet $name]]
       foreach entry $entries {
           lassign $entry iterm x y far
           $encoder newPath $m4 ROUTED
           $encoder addPoint $x $y
           $encoder addITerm $iterm
           $encoder addPoint $far $y
       }
       $encoder end
   }

Attempt C, ahead of detailed routing, for each macro and each M4 track
``y`` over its height that is no pin's track::

   odb::dbObstruction_create $block $m4 $x0 [expr {$y - 12}] $x1 [expr {$y + 12}]

with ``x0`` to ``x1`` the 480 nm outside the pin edge.
