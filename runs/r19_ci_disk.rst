Run r19: CI after a full disk
=============================

The CI run on the stop after release 1.4 (commit e082f7e) failed after
723 s: the machine's disk was full, and the steps that wrote last
(``sfc_spare-handoff``, ``sfc_spare-equivalence``, ``sfc_eco1-mutants``,
``sfc_eco1-handoff`` and the report lines after them) failed with "No space
left on device". The disk held the build folders of earlier record, CI and
trial runs (about 92 GB); a CI run needs about 14 GB.

What changed (commit ffa11fa):

- The old run folders were removed from the machine (nothing in the
  repository refers to them). Free space went from 8.8 GB to 101 GB.
- ``.ci/run`` prints the free space at its start and the build folder's
  size and the free space at its end, so that a full disk is seen as the
  cause at once.
- ``.ci/run`` waited for the four quick-case runs with a bare ``wait``,
  which also reaped the two bench jobs; the ``wait`` for those that follows
  then printed "pid ... is not a child of this shell". It now waits for the
  four case runs by their process ids.

CI on a clean clone of ffa11fa, empty HOME, machine otherwise idle:

.. code-block:: text

   disk: 101G free at the start
   disk: build folder 14G, 87G free at the end
   111 passed, 0 failed

It took about 870 s. The routed ``final.def``, ``final.v`` and
``6_final.spef`` of all five products in that CI build are ``cmp``-equal
to those of run r18 (release 1.4's sign-off of record), so no figure of
r18 changes.
