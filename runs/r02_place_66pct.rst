Run r02: floorplan at 66% utilization
=====================================

At 66% and 2:1 the core is 190.62 x 95.31 um. The band now fills the core's
width: nine equal slots of 21.18 um, each holding a mirrored pair that meets
its neighbours back to back, which leaves channels of 4.39 to 4.44 um instead
of 5 um. The filter copies moved below the band's east end as a group: F0 on
F1 flush with the east edge, facing west, and F2 mirrored beside F1 across a
channel of its own. The commit, squash and flag pins sit in the strip between
the group and the band, and the retire pins beside the copies they read.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01 (52%)
     - r02 (66%)
   * - Core
     - 214.92 x 107.46 um
     - 190.62 x 95.31 um
   * - Utilization at floorplan / placed
     - 52.0% / 54.2%
     - 66.2% / 68.4%
   * - Placed instances (cells, taps, macros)
     - 46,411
     - 45,155
   * - Setup WNS / TNS at SS
     - -2.9 / -2.9 ps
     - +10.3 / 0.0 ps
   * - Overflow on M2, M3, M4, M5, M6, M7
     - 8, 0, 8, 0, 155, 0
     - 62, 1, 329, 0, 804, 0

Timing improved because the wires got shorter. Overflow rose sevenfold, all
on the horizontal layers, in the tag array and at the mouths of the band's
channels. The demand on M6 stayed about the same while the core lost 21% of
its area, so this is a density effect and not the new arrangement. It also
varies strongly with the placement seed: seeds 1, 2 and 3 gave 1,196, 243
and 1,460 tracks at 66%, against 171, 229 and 296 at 52%.

Two trials were not adopted. A density cap on a strip below the band helped
one seed and hurt another. A placement density of 0.66 gave 871, 1,137 and
155 tracks with WNS of +17 to +23 ps, no clear gain.

Open: the overflow must be cleared at global routing before detailed routing
starts. Macro timing rests on the kit's typical-only view, so every figure
around the macros is an estimate.
