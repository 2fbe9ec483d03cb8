Run r17: record of the spare-cell base
======================================

``make signoff-product PRODUCT=sfc_spare SIGNOFF_OPTIONS=--record
THREADS=4 SIGNOFF_JOBS=8`` on commit fc0019d, with the base of r15 in the
build folder (no stage ran again), beside a CI run on a clean clone.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS sfc_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record

- Sign-off took 26 min beside CI. Its 18 figures joined
  ``runs/signoff.csv``; they equal r15's (setup +32.0 ps, hold +4.7 ps,
  163.12 mW, die 19,106 um², 474,393 um of wire). The rows of the other
  four products are unchanged.
- The own checks after it all passed, check-spares and check-pins
  included.
- ``record`` is not applicable in a run that writes the record; the next
  run compares against it.
