Run r06: trial placement of the derivative at 75%
=================================================

The frozen netlist of release 1.0 laid out in the derivative's outline with
1.0's flow otherwise unchanged: 75% starting utilization at 2:1, the same
die margins, halos and pin edges, and a placement density of 0.80 (1.0 has
0.72). Built from a copy of commit b244378 (release 1.0) with those three
settings changed (four threads), then carried on to GDS to see the routed figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (1.0, 66%)
     - r06 (75%)
   * - Core / die
     - 191.16 x 95.58 / 195.48 x 97.74 um
     - 179.28 x 89.64 / 183.60 x 91.80 um (16,854 um²)
   * - Utilization at floorplan / placed
     - 65.9% / 69%
     - 74.9% / 78%
   * - Band channels, strip below the band
     - 4.49 um, 11.26 um
     - 3.14 um, 5.31 um
   * - Minimum feasible density (cells over free area)
     - 0.627
     - 0.750
   * - Displacement in legalization, average / largest
     - n/a
     - 0.3 / 26.6 um
   * - Placed setup WNS / TNS at SS (ideal clocks)
     - +15.9 / 0.0 ps (r04)
     - -1.4 / -13.4 ps
   * - Global-route overflow; use of M2 to M7 (busiest layer)
     - 0; 29.3% (M6 38.2%)
     - 0; 33.2% (M6 42.7%)
   * - Setup at SS after global route, after its repair
     - n/a
     - -21.0, -19.3 ps
   * - Routed setup at SS / hold at FF (flow's extraction)
     - +29.7 / +5.3 ps
     - +8.6 / +5.3 ps
   * - Router markers
     - 0
     - 0
   * - Clock slew at TT (flow's report)
     - 45.3 ps at a register file's clock pin
     - 60.8 ps at ``g_load[0]...g_data[1]`` ``wclk``

Placement and routing have room: no overflow, and placed timing within
about 0.2% of the period. The clock of the register files is not right.
Seven of the 21 macro leaf buffers were legalized 18 to 22 um from their
macro's clock pins (a probe of the tree database lists each leaf's distance),
so their clock wires run along the band and the slew at the pins comes close
to the 60 ps limit.

The cause is in the floorplan log: ``PDN-0253, removing 322 slivers of rows
that no strap of full width can reach``. Three of the nine band channels
(the second, third and sixth from the west) lost every row, because the M9
mesh, at 5.4 um pitch against 19.92 um slots, left room beside a channel for
a strap of one supply net only. Those channels could hold no cell at all, so
their leaves went to the nearest channel with rows. Runs r07 and r08 follow
from this.
