Run r01: first placement at full size, 52% utilization
=======================================================

The first synthesis of the full RTL gave 37,122 cells, 10,342 of them
scan-ready flops, and 11,165 um2 including the 21 macros. That is about half
the planning estimate of 71,000 cells, mainly because the read muxes of the
partial-tag array came out as flat AND-OR trees.

The floorplan followed the plan: nine mirrored macro pairs with 5 um channels
along the north edge (195.5 um) and the three filter copies in a column on the
east edge beside them. That needs about 215 um of core width, so the script
widened the core to 214.92 x 107.46 um and utilization at floorplan fell to
52.0%, against the 66% target. Placed setup timing was close:

::

   tns max -2.9
   check_slack: FAIL sfc:slack:setup/func/SS -3.0 ps
   check_slack: FAIL sfc:slack:hold/func/FF -9.8 ps

- Worst path: the commit filter's retire address, through the hash (mapped to
  full adders) and the 256:1 valid-bit mux, into ``check_entry_valid``.
- Before repair, the store write path missed by 125.9 ps. One buffer drove
  117 fF of macro write pins across the whole band, with 260 ps of wire.
  Repair swapped cells to LVT and met it without area growth.
- A global route outside the flow showed 171 tracks of overflow, 155 of them
  on M6, around the tag array and the band's south edge.
- Placement densities of 0.60 and 0.66 gave WNS of +11.5 and +14.4 ps but
  about 870 tracks of overflow, so 0.72 was kept.

Decision: the macro band of the plan does not fit a 66% core at this netlist
size, so the floorplan was reworked (run r02). The hold misses at FF are on
port capture flops with ideal clocks and belong to the hold repair after the
clock tree.
