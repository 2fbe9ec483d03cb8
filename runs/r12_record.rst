Run r12: sign-off of record of the three products
=================================================

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record`` from a
clean clone of commit a6f57e5 with an empty build folder (the lock at
``../shared`` beside the clone). Synthesis ran once (16 s); the three
layouts and their views were built side by side at four threads each in
5 min 38 s; then each product was signed off and its own checks run, one
product at a time, at eight sign-off jobs. The whole run took 5,150 s (86 minutes), about 27 minutes of sign-off and
4 of own checks a product, and ended with exit 0.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Product
     - Sign-off
     - Own checks
   * - ``sfc`` (release 1.0)
     - SIGNOFF PASS, 29 checks passed; frozen, antenna, levels, faults and
       record not applicable (record written)
     - all pass
   * - ``sfc_dense`` (derivative)
     - SIGNOFF PASS, 29 checks passed, as above
     - all pass
   * - ``sfc_1133`` (speed grade)
     - SIGNOFF PASS, 29 checks passed, as above; every figure equal to
       r11's (the bench's simulation time aside)
     - all pass, ``check-pins`` included (1,111 pins, none differ from
       1.0's)

The record rewrote ``runs/signoff.csv`` with the same figures for every
product: the file is unchanged from the one committed before the run, so
each product's 18 recorded figures equal those of r05 (1.0), r09 (the
derivative) and r11 (the grade).

Layouts unchanged
-----------------

- Flow commands: ``make -n PRODUCT=sfc gds views handoff`` and the same for
  ``sfc_dense``, into an empty build folder, print the same 129 command
  lines at release 1.1's last commit (67e4ece) and at a6f57e5, except the
  commit named in the hand-off manifest's first line.
- Layouts: the machine of r05 and r09 is gone, so release 1.1's commit
  67e4ece was built again from a clean clone (``make signoff-inputs`` for
  each product), and r12's routed DEF, netlist and extraction were compared
  with it: ``cmp`` finds ``final.def``, ``final.v`` and ``6_final.spef``
  of ``sfc`` and of ``sfc_dense`` equal byte for byte. The GDS files differ
  only in their record dates (1,272 bytes of ``sfc.gds``). The views built
  from that clone equal the committed ``views/sfc*.lef`` and ``.lib`` of
  1.0 and the derivative. Every sign-off figure of 1.0 and the derivative
  in r12 equals r05's and r09's (``runs/signoff.csv`` unchanged), which
  also shows that those runs' layouts were these.
- The grade: r12's ``final.def``, ``final.v`` and ``6_final.spef`` of
  ``sfc_1133`` equal r11's byte for byte (``cmp``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sfc``
     - ``sfc_dense``
     - ``sfc_1133``
   * - Clock period
     - 937.5 ps
     - 937.5 ps
     - 882.35 ps
   * - Setup at SS
     - +40.1 ps
     - +32.8 ps
     - +27.9 ps
   * - Hold, worst mode and corner
     - +5.2 ps
     - +7.4 ps
     - +5.9 ps
   * - Die
     - 19,106 um²
     - 16,854 um²
     - 19,106 um²
   * - Placed cells (sign-off's count)
     - 46,083
     - 46,694
     - 49,903
   * - Clock slew at TT; register skew; port register skew at SS
     - 22.8 ps; 23.5 ps; 13.0 ps
     - 22.8 ps; 19.3 ps; 9.5 ps
     - 22.3 ps; 25.5 ps; 15.8 ps
   * - IR drop VDD / VSS
     - 1.60% / 1.31%
     - 1.20% / 1.26%
     - 1.70% / 1.39%
   * - Power
     - 162.86 mW
     - 162.95 mW
     - 173.49 mW
   * - Wire length
     - 471,346 um
     - 449,008 um
     - 477,154 um

Power make-up (``make power-makeup`` on each product's sign-off folder):

.. list-table::
   :header-rows: 1

   * - Part, mW
     - ``sfc``
     - ``sfc_dense``
     - ``sfc_1133``
   * - Register files' Liberty view (estimate)
     - 123.42
     - 123.42
     - 131.09
   * - Register files' allowance, 21 macros (estimate)
     - 25.20
     - 25.20
     - 26.78
   * - Clock network, registers, other logic
     - 4.89, 5.15, 4.19
     - 4.94, 5.18, 4.21
     - 5.31, 5.54, 4.79
   * - Total
     - 162.86
     - 162.95
     - 173.49

The parts by internal, switching and leakage power are in *Anchor-SFC
integration notes*, section "Power make-up".

Hand-off sets
-------------

``make handoff PRODUCT=...`` on the r12 build wrote the three sets of 11
files each (GDS, netlist and its supply-pin copy, SPEF, stand-alone SDC per
mode, LEF, Liberty SS, TT and FF, manifest), each manifest naming commit
a6f57e5 and a clean tree; ``sha256sum -c manifest.txt`` gave OK for all 10
files of each set. Own checks on the same build: check-lef, check-views
(worst model difference 3.1 ps for 1.0, 2.9 ps for the derivative and the
grade), check-handoff-sdc (every port within 0.1 ps, no helper read) and
the trial top (1,109 of 1,109 pins, 0 markers) passed for every product,
and check-pins for the grade.

Release runs
------------

``signoff run signoff/PRODUCT.toml --release -D build=build -j 8 --out
build/signoff/release_PRODUCT`` on the r12 build, one product at a time,
with ``signoff/pending`` empty and no ``tb/pending``:

.. list-table::
   :header-rows: 1

   * - Product
     - Verdict
     - Record
     - Time
   * - ``sfc``
     - SIGNOFF PASS, 30 checks passed
     - 20 of 20 figures within 2%
     - 1,469 s
   * - ``sfc_dense``
     - SIGNOFF PASS, 30 checks passed
     - 20 of 20
     - 1,452 s
   * - ``sfc_1133``
     - SIGNOFF PASS, 30 checks passed
     - 20 of 20
     - 1,701 s

Frozen, antenna, levels and faults are not applicable in each (nothing
frozen, no antenna rules in the kit, no hardened macro, no fault listed).
