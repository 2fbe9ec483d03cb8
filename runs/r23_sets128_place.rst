Run r23a: floorplan and placement of sfc_sets128
================================================

The 128-set derivative was synthesized with the ``SFC_SETS128`` define and
taken through floorplan and placement with 1.0's settings (66% starting
utilization, 2:1 core, eight threads), at commit 730f1e9; the class report
below was made at 631aac5 on the same placed database::

   make PRODUCT=sfc_sets128 THREADS=8 place
   make PRODUCT=sfc_sets128 THREADS=4 setup-classes-placed CLASSES_SLACK=50

Synthesis gave 65,711 cells, 18,339 of them flops, and 21
``fakeregfile_128x64``. The floorplan script sizes the core from that
netlist as it does for 1.0:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells, flops at scan-flop area
     - 12,903.2 um2
   * - Macros, 21 x 8.36 x 33.6 um
     - 5,898.8 um2
   * - Core at 66%, 18,802.0 / 0.66
     - 28,487.9 um2
   * - Core height at 2:1, sqrt(28,487.9 / 2) = 119.35 um
     - 442 rows of 270 nm
   * - Core
     - 238.68 x 119.34 um (28,484.1 um2, 66.0%)
   * - Die, four rows north and south, eight east and west
     - 243.00 x 121.50 um (29,524.5 um2)

The plan's estimate of about 11,800 um2 of cells counted flops at their
synthesized size. At scan-flop area the cells are 9% larger, so the core
is 6 um wider and 3 um taller than the estimate's 232 x 116 um. The
floorplan prints::

   floorplan: cells 12903.2 um2, macros 5898.8 um2, core 238.68 x 119.34 um (442 rows), utilization 66.0%
   floorplan: band of 9 pairs in 26.52 um slots, channels of 9.77 um
   floorplan: filter group 26.50 um wide, 18.19 um below the band

The band is 33.6 um of macro with its halo, 35.8 um deep. The slots are
wider than 1.0's (26.52 against 21.18 um), so the band channels are
9.77 um instead of 4.4 um. F0 over F1 takes 67.47 um of the east edge, and
the taller core leaves 18.19 um between the band and F0, where 1.0 has
11.2 um.

Placement
---------

Placement took 22 s. With the flops swapped, the scan chains stitched and
repair done, 82,757 instances are placed at 70.1% (19,915 um2 of cells and
macros). Setup at SS with ideal clocks and estimated parasitics:

::

   setup_classes: worst -32.7 ps, total -192.2 ps
   setup_classes: array read (l1 set select to l2) worst 21.5 ps, g_load[2].u_load_pipe.l1_set_select[123]$_DFF_P_/QN to g_load[2].u_load_pipe.l2_way_bytes[23]$_DFF_P_/D
   setup_classes: victim choice to array gate enables worst 145.5 ps, g_store[1].u_store_port.s1_addr[4]$_DFF_P_/QN to u_tag_array.g_way[3].g_set[41].u_gate.u_icg/ENA
   setup_classes: victim choice to tag macro write masks worst 64.5 ps, g_store[0].u_store_port.s1_addr[3]$_DFF_P_/QN to g_load[2].u_load_pipe.g_tag[0].u_tag.u_macro/wmask_in[25]
   setup_classes: any start to array gate enables worst 141.0 ps, u_window.allocated[2]$_SDFFE_PP0P_/QN to u_tag_array.g_way[1].g_set[69].u_gate.u_icg/ENA

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class
     - Under 50 ps
     - Under 0 ps
     - Worst, ps
   * - Window pointers (``u_window.allocated``)
     - 10
     - 8
     - -32.7
   * - Store broadcast into the tag macros
     - 293
     - 11
     - -5.7
   * - Way-byte select of stage 2 (the array read)
     - 96
     - 0
     - +16.2
   * - Age pick of stage 3
     - 30
     - 0
     - +23.5
   * - Commit filter's retire check
     - 3
     - 0
     - +43.5

The worst path is the window tracker's own update: A moves past the
stores from ``u_window.allocated[1]`` through 25 cells back into the
pointer, 895 ps against 862 ps required, with the last gate driving a
long wire (106 ps slew). The live bit that the pointers give now reaches
512 array entries instead of 256, so its buffer tree takes 90 ps before
the compare starts. The load's 128:1 array read into the stage 2
registers keeps +16.2 ps (+21.5 ps from the set select itself), and the
store's victim choice keeps +64.5 ps to the tag macros' write masks and
+145.5 ps to the array's clock-gate enables. The tag macros' write masks
miss by up to 5.7 ps, on paths that also start at the window pointers.

We take the placement as it is. Its worst slack is within the 47 ps
(5% of the period) that placement may leave to the clock tree stage's
repair, and neither the array read nor the victim choice fails. The clock
tree stage then repaired setup at SS to +10.8 ps (r23b).

Not checked here: the placed layout was judged in the flow's own
estimate only, and the shift mode was not timed.

The same run, before and after against release 1.0's first placement at
66% (r02):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r02)
     - sfc_sets128
   * - Cells and macros placed
     - 12,536 um2
     - 19,915 um2
   * - Utilization after placement
     - 66.2%
     - 70.1%
   * - WNS at SS
     - +10.3 ps
     - -32.7 ps
   * - TNS at SS
     - 0.0 ps
     - -192.2 ps
