Run r14: sign-off of record of release 1.3 (four products)
==========================================================

Two runs make the record of release 1.3, whose content is commit 828944f.

- The ECO's record: ``make signoff-product PRODUCT=sfc_eco1 THREADS=4
  SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record`` on commit 7e5e2b6 (the same
  RTL, testbench patch, scripts and layout as 828944f, which adds only the
  record file) gave **SIGNOFF PASS** for ``sfc_eco1`` (30 checks passed;
  antenna, levels and faults not applicable; record written, 24 figures),
  and every own check passed. Its sign-off took 2,249 s at eight jobs,
  beside a CI run on the same machine.
- The release run: ``make signoff THREADS=4 SIGNOFF_JOBS=8
  SIGNOFF_OPTIONS=--release`` from a clean clone of 828944f with an empty
  build folder. It synthesized once, laid out ``sfc``, ``sfc_dense`` and
  ``sfc_1133`` side by side, then made the ECO's patch on the new 1.0
  layout, and ran the full sign-off with the release bars and the own
  checks of each product in turn.

The release run took 7,014 s and ended with exit 0. Its verdicts, each
followed by the product's own checks, which all passed:

.. code-block:: text

   SIGNOFF PASS sfc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfc_dense: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfc_1133: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfc_eco1: 31 passed; not applicable: antenna, levels, faults

The record check compared 20 of 20 figures for each of the first three
products and 26 of 26 for the ECO, all within its bounds, so
``runs/signoff.csv`` holds. ``signoff/pending`` is empty and there is no
``tb/pending``. ``make handoff PRODUCT=...`` on the same build wrote the
four hand-off sets, 11 files each with a manifest naming 828944f and a
clean tree, and ``sha256sum -c manifest.txt`` passed on each (10 of 10).

Layouts rebuilt
---------------

The clean clone's routed DEF, netlist and extraction (``final.def``,
``final.v``, ``6_final.spef``) of ``sfc``, ``sfc_dense`` and ``sfc_1133``
are ``cmp``-equal to release 1.2's run of record r12, and those of
``sfc_eco1`` to the ECO's record build (run r13's layout, rebuilt by the
same patch stage). ``make -n PRODUCT=... gds views handoff`` into an empty
build folder prints the same 134 commands for ``sfc``, ``sfc_dense`` and
``sfc_1133`` at 828944f as at a6f57e5 (release 1.2), but for the commit
named in the hand-off manifest.

The ECO
-------

From the ECO's record (``build/signoff/sfc_eco1/report.json``):

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed
   figures: cells_added=21 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=66
   coverage lines 100 % (at least 90), 435 of 435 covered
   coverage branches 100 % (at least 90), 151 of 151 covered
   mutants all 100 % (at least 85), 30 of 30 caught
   mutants control 100 % (at least 70), 20 of 20 caught
   bench run/test=partial_off_all,seed=3 pass BENCH PASS

- Worst setup +40.1 ps at SS, ``g_load[1].u_load_pipe.l2_way_seq[1]`` to
  ``l3_oldest[2]``, release 1.0's path. Worst hold +5.2 ps at FF,
  ``g_store[0].u_store_port.s1_data[62]`` to
  ``u_tag_array.g_way[1].g_set[56].mask[1]``, 1.0's scan hop; the ECO's
  own pin path ``apb_pwdata[3]`` to ``write_data_pin[3]`` is next at
  +6.0 ps.
- Die 19,106 um², IR drop 1.60% (11.2 mV) at 162.86 mW, port skew 13.0 ps,
  clock slew 22.8 ps at TT.
- Bench figures with the bit at 0: 3.000 loads, 2.000 store bursts and
  1.000 commits per cycle. With the bit at 1 on the same workload, 3.000
  loads per cycle (no store in it overlaps a load in part); with one store
  in 8 writing only its low word, 1.199 loads retired and 2.911 answers per
  cycle (``partial_off_all``).
- The earlier mutant run on the ECO (commit 05e3319's bench) left one
  survivor, a stuck bit in the REPLAYS read decode that only the counter's
  bits 25 to 16 could show. The bench gained ``counter_width``, which reads
  LOADS, HITS, PARTIALS and REPLAYS exactly past 65,536, and the record's
  draw caught 30 of 30.
