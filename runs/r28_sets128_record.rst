Run r28: sign-off of record of sfc_sets128
==========================================

``make signoff-product PRODUCT=sfc_sets128 THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_OPTIONS=--record`` from a clean clone of ccdc4ce with an empty
build folder, 44 min 44 s: the derivative's synthesis, layout, views,
sign-off and own checks.

.. code-block:: text

   SIGNOFF PASS sfc_sets128: 29 passed; not applicable: frozen, antenna, levels, faults, record

Record wrote 19 figures for the derivative to ``runs/signoff.csv``
(committed with this record). ``rebuilt`` passed 4 of 4: the committed
abstract and the SS, TT and FF models equal the ones built here. The
routed ``final.def`` is cmp-equal to r27's, so r27's figures and its table
of worst paths by class hold for this run: setup +27.8 ps at SS, hold
+6.0 ps at FF, power 169.1 mW, IR drop 1.70%, 0 router markers, no DRC,
LVS or routing fault, die 29,524.5 um2 within the 29,530 um2 goal.

Every own check passed after it: check-slvt, check-floorplan, check-slack
(+13.2 ps, +6.6 ps), check-route (0 markers, 0 opens), scan-sim through
all 32 chains, xcheck, check-lef, check-views at SS, TT and FF,
check-handoff-sdc and trial-top. On the same build ``make
PRODUCT=sfc_sets128 equivalence`` exited 0 (equivalent), and ``make
PRODUCT=sfc_sets128 handoff`` wrote a set that passes ``sha256sum -c``.
Its manifest says "dirty tree", because the record run itself had written
``runs/signoff.csv`` in the clone; a release build gives a clean one.

The bench of this run is the freeze's with the capacity run's byte check
(merged before ccdc4ce). The sliding live-window sweep was merged after
it, and changes no recorded figure.
