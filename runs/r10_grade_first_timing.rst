Run r10: release 1.0's routed layout timed at the grade's period
================================================================

Before any change for the speed grade, release 1.0's routed layout was
timed at 882.35 ps with the grade's constraints, as review finding SG4 asks.
The layout is the one that ``make gds`` builds from the commit that
introduced the grade (the same flow and netlist as release 1.1; the flow's
report at 937.5 ps reads +29.7 ps, as in r05). Nothing was changed in it.

- Flow: ``scripts/setup_classes.tcl`` (SS, the routed layout's own
  extraction, propagated clocks, ``constraints/sfc_1133.func.sdc``) with
  ``SLACK_MAX=0``, then ``scripts/setup_classes.py`` on its listing.
- Sign-off: ``signoff run signoff/sfc_1133.toml --only timing`` with the
  grade's layout files pointing at 1.0's routed DEF and GDS, then
  ``scripts/setup_classes.py --signoff`` on sign-off's endpoint slacks
  (``timing/func/SS/sta.tsv``).

.. list-table::
   :header-rows: 1

   * - Class (by endpoint)
     - Flow: endpoints, worst
     - Sign-off: endpoints, worst
   * - Age pick of stage 3 (``l3_oldest``, from ``l2_way_seq``)
     - 28, -25.4 ps
     - 11, -15.0 ps
   * - Clock-gate enables of the partial-tag array (``u_gate.u_icg/ENA``,
       from the window's committed pointer)
     - 68, -24.2 ps
     - 2, -7.3 ps
   * - Commit filter's retire check (``check_source_wrap_next``,
       ``pointer``, from ``accept``)
     - 15, -23.8 ps
     - 9, -14.8 ps
   * - Store broadcast into the load ports' tag macros (``wmask_in``, from
       the window's committed pointer)
     - 21, -12.8 ps
     - none
   * - Window pointers (``u_window.allocated``)
     - 8, -10.9 ps
     - 4, -5.6 ps
   * - Way-byte select of stage 2 (``l2_way_bytes``, from ``l1_set_select``
       and the allocated pointer)
     - 39, -9.0 ps
     - none
   * - Other (``u_regs.counter[159]``, the cycle counter's carry)
     - 1, -2.3 ps
     - none
   * - All
     - 180, worst -25.4 ps, total -1,446.2 ps
     - 26 of 23,814 endpoints, worst -15.0 ps, total -166.4 ps

Sign-off's other timing checks passed on the grade's constraints: hold
+5.2 ps (1.0's, a scan hop into an array register at FF), clocks 16 of 16,
sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 (10 exceptions on 106
endpoints, every ``set_max_delay`` at 882.35 ps).

The classes are those that the plan expected, with two differences. The
store ports' round-robin victims fail nowhere: the victim choice reaches the
tag macros' write masks through the window's pointers, and those endpoints
are counted under the store broadcast. The commit filter's retire check,
not named in the plan, is the second worst class at sign-off: it runs from
the registered retire acceptance through a hold buffer into the check
registers (r05's second-worst path at 937.5 ps).

Each register-to-register path loses exactly 55.15 ps against release 1.0,
so the shortfall of -15.0 ps at sign-off is 1.0's +40.1 ps less the cut.
