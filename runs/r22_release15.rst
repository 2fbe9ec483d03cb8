Run r22: sign-off of record of release 1.5, six products
========================================================

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--release`` from a
clean clone of commit 9010685 with an empty build folder, 10,633 s. The
run built synthesis once, the four base products' layouts side by side,
then the two ECOs (``sfc_eco1`` on 1.0's new layout, ``sfc_mo1`` on the
base's), and signed off each product in turn with its own checks after
it.

.. code-block:: text

   SIGNOFF PASS sfc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfc_dense: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfc_1133: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfc_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS sfc_spare: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfc_mo1: 31 passed; not applicable: antenna, levels, faults

With the release bars, every report has ``release`` true. Record: 20 of
20 figures for ``sfc``, ``sfc_dense``, ``sfc_1133`` and ``sfc_spare``, 26
of 26 for ``sfc_eco1`` (frozen 9 of 9, goals 7 of 7) and 30 of 30 for
``sfc_mo1`` (frozen 13 of 13 with its 83 excepted VIA12 nets, goals 9 of
9). The sign-off of each product took 20 to 30 minutes; the layouts of all
six about 11 minutes.

Every own check passed on all six products, ``check-views`` at SS, TT and
FF included, and for ``sfc_mo1`` its spare check with the fix's map, the
comparison with the base and the mask list. ``signoff/pending`` is empty
and there is no ``tb/pending``.

Byte for byte
-------------

The routed ``final.def``, ``final.v`` and ``6_final.spef`` of ``sfc``,
``sfc_dense``, ``sfc_1133``, ``sfc_eco1`` and ``sfc_spare`` are ``cmp``-equal
to release 1.4's record build (r18), and those of ``sfc_mo1`` to its record
build (r21). ``make -n PRODUCT=... gds views handoff`` into an empty folder
prints what it printed at dc55425 for the five earlier products (134, 134,
134, 151 and 143 lines) but for the manifest's commit line.

Hand-off
--------

``make handoff PRODUCT=...`` on this build wrote six sets naming
9010685 and a clean tree, each passing ``sha256sum -c manifest.txt``: 11
entries with the manifest for ``sfc``, ``sfc_dense``, ``sfc_1133`` and
``sfc_eco1``, 12 for ``sfc_spare`` (its spare map) and 13 for ``sfc_mo1``
(its spare map with the ``now`` column and its mask list).

CI
--

A CI run on a clean clone of 7a4487d (this commit plus the documents and
the CI script's change that runs the two ECOs' benches side by side), with
an empty HOME, passed 137 steps, 0 failed, in 1,817 s, beside the sign-off
of ``sfc_eco1`` and ``sfc_spare`` in this run. Its slowest branch was
``sfc_mo1``'s bench with coverage (1,123 s) and mutants (499 s).
