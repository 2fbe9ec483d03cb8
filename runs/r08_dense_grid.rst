Run r08: the derivative's grid gives every channel its rows
===========================================================

The flow of commit d8fe1f5 (run from a copy of 0c46e18 with the same
changes), ``make gds PRODUCT=sfc_dense`` at four threads. The CI run of
commit d685111 rebuilt its routed DEF and extraction byte for byte. The M9
mesh of the derivative (and the M8 straps over the macros, which follow it)
runs at 4.98 um instead of 5.4 um, a quarter of the 19.92 um slot, with an
offset of 1.23 um from the core's west edge. Every band channel and the
filter channel then lies midway between two strap pairs, and the grid can
reach the rail segments of each channel with a narrow strap of each supply
net. The rooms of r07 stay.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (5.4 um mesh)
     - r08 (4.98 um mesh)
   * - Channels with rows (of nine in the band)
     - 6
     - 9
   * - Rows removed by the grid
     - 322
     - none
   * - Minimum feasible density at placement
     - 0.750
     - 0.745
   * - Placed setup WNS / TNS at SS (ideal clocks)
     - -1.4 / -13.4 ps
     - -19.0 / -665.3 ps
   * - Macro leaves from their clock pins, largest
     - 22.3 um
     - 3.2 um
   * - Clock slew at TT after the tree / after routing
     - 88.8 / 60.8 ps
     - 46.2 / 46.3 ps
   * - Macro clock pins from the registers' mean at SS (routed)
     - +4.5 to +21.9 ps
     - -0.8 to +12.2 ps
   * - Global-route overflow; use of M2 to M7 (M6)
     - 0; 33.2% (42.7%)
     - 0; 32.4% (41.2%)
   * - Setup / hold FF after global route, after its repair
     - -21.0 / +1.6, -19.3 / +6.1 ps
     - -10.0 / -3.0, +14.8 / +7.6 ps
   * - Routed setup at SS / hold at FF (flow's extraction)
     - +8.6 / +5.3 ps
     - +24.4 / +7.3 ps
   * - Router markers; ECO stage
     - 0; nothing to repair
     - 0; nothing to repair
   * - Instances placed / after tree and repair / routed
     - n/a
     - 44,796 / 48,669 / 50,014
   * - Cell area with macros after routing, over the core
     - 13,176 um² (82%)
     - 13,098 um² (82%)

The placed slack is worse than r06's because cells now stand in the three
channels that r06 left empty, and the placer's ideal-clock figure weighs
that; after the tree, with the register files clocked within 13 ps of the
registers, the routed setup is 15.8 ps better than r06's. Standard cells
after routing take 8,182 um² of about 10,100 um² outside the macros and
their halos, about 81%, which review finding DD2 predicted.

Worst routed paths (flow's report at SS): the filter's check slot into the
re-execute flags, and the window's allocation pointer into a tag macro's
write enable, both with more than 24 ps left. Sign-off follows in the run of
record.
