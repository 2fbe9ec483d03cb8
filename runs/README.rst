Runs
====

One row per run of the layout flow that decided something. Slack is at the
SS corner in ps, hold at FF in ps with ideal clocks until the clock tree is
built, overflow in global-route tracks, area in um2 of placed cells and
macros. Each run's record has the paths and reports behind its row.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 8 8 8 10 8 12 8

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Util.
   * - :doc:`r01_place_52pct`
     - a91d6f0
     - placement
     - -2.9
     - -2.9
     - -9.8
     - 171
     - n/a
     - 12,620
     - 52.0%
   * - :doc:`r02_place_66pct`
     - 3b8ed38
     - placement
     - +10.3
     - 0.0
     - -9.9
     - 1,196
     - n/a
     - 12,536
     - 66.2%
   * - :doc:`r03_first_full_pass`
     - 8c64414
     - GDS, sign-off
     - +29.1
     - 0.0
     - +7.8
     - 0
     - 1 router, 33 deck
     - 13,149
     - 65.9%
   * - :doc:`r04_signoff_fixes`
     - b62ad2d
     - GDS, sign-off
     - +40.1
     - 0.0
     - +5.2
     - 0
     - 0
     - 13,110
     - 65.9%
   * - :doc:`r05_record`
     - 828445e
     - sign-off of record
     - +40.1
     - 0.0
     - +5.2
     - 0
     - 0
     - 13,110
     - 65.9%
   * - :doc:`r06_dense_trial`
     - b244378, edited
     - derivative, GDS
     - +8.6
     - 0.0
     - +5.3
     - 0
     - 0
     - 13,176
     - 74.9%
   * - :doc:`r07_dense_leaf_room`
     - 0c46e18, edited
     - derivative, tree (failed)
     - +5.0
     - 0.0
     - +5.6
     - n/a
     - n/a
     - 13,129
     - 74.9%
   * - :doc:`r08_dense_grid`
     - d8fe1f5
     - derivative, GDS
     - +24.4
     - 0.0
     - +7.3
     - 0
     - 0
     - 13,098
     - 74.9%
   * - :doc:`r09_record`
     - 2948553
     - sign-off of record, both
     - +40.1 / +32.8
     - 0.0
     - +5.2 / +7.4
     - 0
     - 0
     - 13,110 / 13,098
     - 65.9% / 74.9%

   * - :doc:`r10_grade_first_timing`
     - bcf1e02
     - grade, 1.0's layout timed
     - -25.4
     - -1,446.2
     - +5.2
     - n/a
     - n/a
     - 13,110
     - 65.9%
   * - :doc:`r11_grade_closure`
     - bcf1e02
     - grade, GDS, sign-off
     - +19.6
     - 0.0
     - +6.2
     - 0
     - 0
     - 13,472
     - 65.9%

   * - :doc:`r12_record`
     - a6f57e5
     - sign-off of record, three products
     - +40.1 / +32.8 / +27.9
     - 0.0
     - +5.2 / +7.4 / +5.9
     - 0
     - 0
     - 13,110 / 13,098 / 13,472
     - 65.9% / 74.9% / 65.9%
   * - :doc:`r13_eco_patch`
     - c7df6bd
     - ECO on 1.0's routed layout, sign-off without the bench
     - +40.1
     - 0.0
     - +5.2
     - n/a
     - 0
     - 13,113
     - 65.9%
   * - :doc:`r14_record`
     - 828944f
     - sign-off of record with the release bars, four products
     - +40.1 / +32.8 / +27.9 / +40.1
     - 0.0
     - +5.2 / +7.4 / +5.9 / +5.2
     - 0
     - 0
     - 13,110 / 13,098 / 13,472 / 13,113
     - 65.9% / 74.9% / 65.9% / 65.9%
   * - :doc:`r15_spare_base`
     - 8bc37a2
     - spare-cell base, GDS, sign-off without the record
     - +32.0
     - 0.0
     - +4.7
     - 0
     - 0
     - 13,262
     - 65.9%
   * - :doc:`r16_fitness_trial`
     - ad6c65d
     - metal-only trial on the base, flow timing
     - +21.9
     - 0.0
     - +5.1
     - n/a
     - 0
     - 13,262
     - 65.9%
   * - :doc:`r17_spare_record`
     - fc0019d
     - record of the spare-cell base
     - +32.0
     - 0.0
     - +4.7
     - 0
     - 0
     - 13,262
     - 65.9%
   * - :doc:`r18_record`
     - dc55425
     - sign-off of record with the release bars, five products
     - +40.1 / +32.8 / +27.9 / +40.1 / +32.0
     - 0.0
     - +5.2 / +7.4 / +5.9 / +5.2 / +4.7
     - 0
     - 0
     - 13,110 / 13,098 / 13,472 / 13,113 / 13,262
     - 65.9% / 74.9% / 65.9% / 65.9% / 65.9%
   * - :doc:`r19_ci_disk`
     - ffa11fa
     - CI, five layouts to GDS
     - as r18
     - as r18
     - as r18
     - as r18
     - as r18
     - as r18
     - as r18
   * - :doc:`r20_metal_eco`
     - 1a567af
     - metal-only ECO on the base, routed; sign-off timing
     - +20.7
     - 0.0
     - +4.7
     - n/a
     - 0
     - 13,262
     - 65.9%

   * - :doc:`r21_mo1_record`
     - 70dca7d
     - record of the metal-only ECO
     - +20.7
     - 0.0
     - +4.7
     - n/a
     - 0
     - 13,262
     - 65.9%
   * - :doc:`r22_release15`
     - 9010685
     - sign-off of record with the release bars, six products
     - +40.1 / +32.8 / +27.9 / +40.1 / +32.0 / +20.7
     - 0.0
     - +5.2 / +7.4 / +5.9 / +5.2 / +4.7 / +4.7
     - 0
     - 0
     - 13,110 / 13,098 / 13,472 / 13,113 / 13,262 / 13,262
     - 65.9% / 74.9% / 65.9% / 65.9% / 65.9% / 65.9%
   * - :doc:`r23_sets128_place`
     - 730f1e9
     - placement, 128 sets
     - -32.7
     - -192.2
     - n/a
     - n/a
     - n/a
     - 19,915
     - 66.0%
   * - :doc:`r23_sets128_first_pass`
     - fbaad64
     - GDS, sign-off, 128 sets
     - +27.3
     - 0.0
     - +6.1
     - 0
     - 7,926 router, 3 deck
     - 21,071
     - 66.0%
   * - :doc:`r23_sets128_pin_order`
     - 5c1cf68
     - placement, 1.0's pin order
     - -38.4
     - -1,368.6
     - n/a
     - n/a
     - n/a
     - n/a
     - 66.0%
   * - :doc:`r24_sets128_freeze`
     - eb70b8b
     - GDS, sign-off at RTL freeze
     - +27.3
     - 0.0
     - +6.1
     - 0
     - 7,926 router, 3 deck
     - 21,071
     - 66.0%
   * - :doc:`r25_sets128_abstract_trial`
     - d13400e
     - routing, changed abstract (trial)
     - +16.2
     - 0.0
     - +6.1
     - 0
     - 0 router
     - n/a
     - 66.0%
   * - :doc:`r26_sets128_pin_access`
     - 5fabb20
     - routing, pin access A (B, C: 6,517 and 8,062 markers)
     - +13.2
     - 0.0
     - +6.3
     - 0
     - 0 router
     - n/a
     - 66.0%
   * - :doc:`r27_sets128_clean_layout`
     - 1e427e6
     - GDS, sign-off in the working build
     - +27.8
     - 0.0
     - +6.0
     - 0
     - 0 router, 0 deck
     - 21,071
     - 66.0%
   * - :doc:`r28_sets128_record`
     - ccdc4ce
     - GDS, sign-off of record, SIGNOFF PASS
     - +27.8
     - 0.0
     - +6.0
     - 0
     - 0 router, 0 deck
     - 21,071
     - 66.0%
   * - :doc:`r29_reset_answer`
     - af612f7
     - sign-off of record, seven products laid out again
     - +36.5 / +40.2 / +21.8 / +45.5 / +48.7 / +30.9 / +17.9
     - 0.0
     - +7.1 / +3.2 / +5.9 / +6.1 / +4.4 / +4.5 / +6.7
     - 0
     - 0 router, 0 deck
     - 13,085 / 13,135 / 13,330 / 13,095 / 13,178 / 13,056 / 21,054
     - 65.8% / 74.8% / 65.8% / 65.9% / 65.8% / 65.8% / 65.9%

For r01 and r02 the overflow comes from a global route run outside the
flow on the placed database, with a 0.25 layer adjustment, so it is an
estimate of what the routing stage will see. From r03 on, every figure is
the routing stage's or sign-off's own, and hold is with the built tree.
Where a row holds two figures, the first is release 1.0's and the second
the derivative's. Rows r10 and r11 are the speed grade's, at 882.35 ps: r10
times release 1.0's routed layout at the grade's period before any change
(hold there is sign-off's), r11 is the grade's own layout. In r12's row the
figures are 1.0's, the derivative's and the grade's, setup and hold at
sign-off. Row r13 is the ECO ``sfc_eco1`` on 1.0's routed layout, with
setup and hold at sign-off; its routes were only added to, so it has no
global-route overflow of its own. In r14's row the figures are 1.0's, the
derivative's, the grade's and the ECO's, setup and hold at sign-off. Row
r15 is the spare-cell base ``sfc_spare``, with setup and hold at sign-off;
r16 is the trial of a metal-only fix on it, with the flow's own timing of
the trial's extraction, and only its changed nets were routed. r17 is the
base's record, and r18's row gives 1.0's, the derivative's, the grade's,
the ECO's and the base's figures, setup and hold at sign-off. r19 is a CI
run on a clean clone whose five routed layouts are ``cmp``-equal to r18's,
so its figures are r18's. r21 is the metal-only ECO's record, and r22's
row gives the six products' figures in r18's order with the metal-only
ECO last. r20 is the metal-only ECO ``sfc_mo1`` on the
base's routed layout, with setup and hold from its first sign-off timing
run; only its changed nets were routed, and its cells are the base's. Rows r23a to r24 are the
128-set derivative ``sfc_sets128``: r23a and r23c at placement with
ideal clocks, r23b and r24 setup and hold at sign-off, area of placed
cells and macros from sign-off, and the router's markers, all at the
register files' pins, left open. r25 is a trial with a hand-edited copy
of the register file's abstract, with the flow's timing, not committed.
r26 gives the flow's routed timing of the pin-access attempt that was
kept, r27 sign-off's figures on the layout that it gives, and r28 the
derivative's record run on a clean clone, which gave the same layout.
r29 is the layout pass of the register block's reset change: all seven
products in the order ``sfc``, ``sfc_dense``, ``sfc_1133``, ``sfc_eco1``,
``sfc_spare``, ``sfc_mo1``, ``sfc_sets128``, each signed off in a record
run on one build.
