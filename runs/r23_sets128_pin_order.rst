Run r23c: release 1.0's pin order on sfc_sets128
================================================

The pin placer puts the derivative's pins on 1.0's edges and in 1.0's
regions, but in an order of its own along each edge (r23b). Commit
5c1cf68 tried to keep 1.0's order: after the pin placer, the places it
chose on each edge were dealt out again to that edge's pins in the order
of ``views/sfc.lef``. The layout was built from synthesis in a build
folder of its own::

   make BUILD=/var/cache/sfc/wt_flow/build_order PRODUCT=sfc_sets128 THREADS=8 gds
   make BUILD=/var/cache/sfc/wt_flow/build_order PRODUCT=sfc_sets128 check-floorplan
   make BUILD=/var/cache/sfc/wt_flow/build_order PRODUCT=sfc_sets128 setup-classes-placed CLASSES_SLACK=50

The floorplan printed 150, 274, 430 and 255 pins on the west, east, south
and north edges in the order of ``sfc.lef``, and a comparison of the DEF
with 1.0's abstract found every edge in 1.0's order. The floorplan check
passed on the floorplan, but failed on the placed layout::

   check_floorplan: MISS chain 14: 0 successors after 76 flops
   check_floorplan: MISS chain 14 ends at ''
   check_floorplan: MISS 513 scan flops on no chain
   check_floorplan: MISS chains on clk_core differ by 514 flops

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - Placer's order (r23a)
     - 1.0's order
   * - WNS at SS
     - -32.7 ps
     - -38.4 ps
   * - TNS at SS
     - -192.2 ps
     - -1,368.6 ps
   * - Store broadcast into the tag macros
     - -5.7 ps
     - -17.9 ps
   * - Array read into stage 2
     - +16.2 ps
     - -1.7 ps
   * - Scan chains intact
     - 32 of 32
     - 31 of 32

With the pins in 1.0's order, placement lost 5.7 ps of WNS and TNS grew
sevenfold. The cut chain was not traced to its cause, and the scan
simulation was not run on this layout. The deal also gave 34 warnings
that scan pins stood on other pins' metal while the pins were being
moved.

The deal was taken out again (8184ad6), so the derivative keeps the pin
placer's order. Keeping 1.0's order needs the chain cut found first, and
place_pins given the order within each region instead of a deal after it.
