Run r18: sign-off of record of release 1.4 (five products)
==========================================================

Release 1.4 is commit dc55425. Two runs make its record.

- The spare-cell base's record, r17: ``make signoff-product
  PRODUCT=sfc_spare SIGNOFF_OPTIONS=--record`` on commit fc0019d (the same
  flow, scripts and layout as dc55425, which adds the record file, the
  spare map's hand-off prerequisite and the README) gave **SIGNOFF PASS**
  and wrote the base's 18 figures.
- The release run: ``make signoff THREADS=4 SIGNOFF_JOBS=8
  SIGNOFF_OPTIONS=--release`` from a clean clone of dc55425 with an empty
  build folder. It synthesized once, laid out ``sfc``, ``sfc_dense``,
  ``sfc_1133`` and ``sfc_spare`` side by side, then made the ECO's patch
  on the new 1.0 layout, and ran the full sign-off with the release bars
  and the own checks of each product in turn, beside a CI run on a clean
  clone of the same commit for its first 20 minutes.

The release run took 6,907 s and printed no make error. Its verdicts, each
followed by the product's own checks, which all passed (check-spares and
check-pins included for the base):

.. code-block:: text

   SIGNOFF PASS sfc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfc_dense: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfc_1133: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfc_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS sfc_spare: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared 20 of 20 figures for ``sfc``, ``sfc_dense``,
``sfc_1133`` and ``sfc_spare`` and 26 of 26 for the ECO. ``signoff/pending``
is empty and there is no ``tb/pending``. ``make handoff PRODUCT=...`` on the
same build wrote the five hand-off sets (11 files each, 12 for the base
with its spare map) with manifests naming dc55425 and a clean tree, and
``sha256sum -c manifest.txt`` passed on each.

.. list-table::
   :header-rows: 1

   * - Product
     - Setup, SS
     - Hold, FF
     - Power
     - IR drop
   * - ``sfc``
     - +40.1 ps
     - +5.2 ps
     - 162.86 mW
     - 1.60%
   * - ``sfc_dense``
     - +32.8 ps
     - +7.4 ps
     - 162.95 mW
     - 1.26%
   * - ``sfc_1133`` (882.35 ps)
     - +27.9 ps
     - +5.9 ps
     - 173.49 mW
     - 1.70%
   * - ``sfc_eco1``
     - +40.1 ps
     - +5.2 ps
     - 162.86 mW
     - 1.60%
   * - ``sfc_spare``
     - +32.0 ps
     - +4.7 ps
     - 163.12 mW
     - 1.60%

Layouts rebuilt
---------------

The clean clone's routed DEF, netlist and extraction (``final.def``,
``final.v``, ``6_final.spef``) of ``sfc``, ``sfc_dense``, ``sfc_1133`` and
``sfc_eco1`` are ``cmp``-equal to release 1.3's build, and those of
``sfc_spare`` to its record build (r15 and r17). The five GDS files equal
those of the main build folder record for record once the dates of the
library and structure headers are set aside (a short script over the GDS
records, not kept). ``make -n
PRODUCT=... gds views handoff`` into an empty build folder prints the same
commands for ``sfc``, ``sfc_dense``, ``sfc_1133`` (129 lines each) and
``sfc_eco1`` (146 lines) at dc55425 as at 828944f (release 1.3), but for
the commit named in the hand-off manifest.

CI
--

``bash .ci/run`` on a clean clone of dc55425 with an empty home folder,
beside the release run: 111 passed, 0 failed, 1,170 s. The base's steps
(flow to GDS, early sign-off, the own checks, check-spares, check-pins,
the fitness trial, views, hand-off, scan shift, equivalence and its 25
quick cases) all passed.
