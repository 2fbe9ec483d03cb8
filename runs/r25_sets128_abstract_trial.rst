Run r25: sfc_sets128 routed against a changed register-file abstract
====================================================================

The routing markers of r23b and r24 all lie at the pins of the 128-row
register files, whose M4 supply bars start 48 nm from the pin edge. To
see whether the bars are the whole cause, a clean clone of d13400e was
built in a scratch folder, and after ``make PRODUCT=sfc_sets128 kit`` the
kit's copy of ``fakeregfile_128x64.lef`` (in the build folder, not the
platform) was edited by hand: each of the 88 VDD and VSS bars was moved
from x = 0.048 to 8.312 um to x = 0.096 to 8.264 um, where the 64x64
abstract has its bars. Nothing else changed::

   make PRODUCT=sfc_sets128 THREADS=6 route

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (flow, routed)
     - Kit abstract (r24)
     - Bars from 96 nm (r25)
   * - Router markers after detailed routing
     - 7,926
     - 0
   * - Setup at SS
     - +12.5 ps
     - +16.2 ps
   * - Hold at FF
     - +6.4 ps
     - +6.1 ps
   * - Global route, edges over capacity
     - 0
     - 0

With the bars where the 64x64 abstract has them, the derivative routes
clean, so the bars are the only cause of the markers. The trial changes
the register file's stated geometry, which only a corrected abstract from
the macro's owner may do, so it was not committed, not taken to GDS and
not signed off. It took 12 min 7 s beside a CI run.
