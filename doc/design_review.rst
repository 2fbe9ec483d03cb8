Anchor-SFC design review
========================

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the area, pin, timing, clock and power budgets.
Only faults shown with a failing case were kept. R1 to R7 and m1 to m4 come
from that review. C1 to C3 come from a second review of the plan after those
fixes. D1 to D6 come from the same kind of review of the changed plan, with
commit and L1 write done split, the done rule and the live check. F1 and F2
come from the protocol model. DD1 and DD2 come from a review of the plan's
dense derivative, SG1 to SG4 from a review of the plan's speed grade
against the requirements, the released limits and the grade's limits, E1
to E5 from a review of the plan's functional ECO on 1.0's routed layout,
S1 to S4 from a review of the plan's spare-cell base, and M1 to M6 from a
review of the plan's metal-only ECO on that base, and T1 to T5 from a
review of the plan's derivative with 128 sets. Every fix is now part of the
specification and the interface.

Bench runs are named by their plusargs (``+test=forward`` and so on).


Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Stores 10 (address Q) and 11 (address P) and load Y (P, L = 11,
       missed with S = 9) retire in one cycle. With one commit per cycle,
       store 11 commits after Y's check, and Y keeps stale L1 bytes without a
       flag. A retire one cycle late, behind a younger store 12 to the same
       hash, hides store 11 the same way.
     - Serious
     - Order rule on commits and retires. The filter also flags a load when
       R before its cycle is after L + 1, or R after its cycle is before
       L + 1.
     - ``+test=filter`` (late commit, late retire)
   * - R2
     - Store 40 stops being live while its L1 write is still pending. Load Y
       (L = 45) misses it, gets S = 40 and stale L1 bytes, and the filter window
       (40, 45] does not contain store 40, so the load is not flagged.
     - Serious
     - Done rule: the L1 write done is presented only once the L1 cache
       returns the store's data to a load presented in the same cycle.
     - ``+test=filter`` (load right after an L1 write)
   * - R3
     - A core reset of 11 ns during an APB write clears the core side's
       acknowledge. The core side then performs the write, while the APB
       side ends the transfer with PSLVERR, and the late acknowledge is taken
       by the next transfer.
     - Serious
     - Every outcome is decided in the core domain. A request already high
       when the core domain leaves reset is refused and not performed. The
       bridge keeps PREADY low until the answer and waits for the acknowledge
       to fall before its next request.
     - ``+test=apb_core_reset``
   * - R4
     - A load presented while the reset synchronizer still holds the
       pipeline is captured and never answered, and no pin shows that the
       ports are in reset.
     - Serious
     - ``sfc_ready`` output, low during the core reset and its synchronizer
       cycles. Requests presented while it is low are ignored. PREADY stays
       low while the bridge is in reset.
     - ``+test=core_reset``, ``+test=apb``
   * - R5
     - For A to include a store in its capture cycle, the path from
       ``stP_seq`` through a modular compare and a three-way pick to A needs
       about 545 ps against 415 ps.
     - Serious
     - A moves in S1 from the registered number. Only a squash presented
       with the store drops it, and a squash one cycle later makes it stale
       through A.
     - Placed timing at SS, ``+test=squash``
   * - R6
     - The L1 stage needs about 895 ps at SS with LVT before any wire,
       leaving 43 ps for about 200 um of wire that needs 75 ps.
     - Serious
     - Set index decoded one-hot in L0 (about 130 ps out of L1), pairwise
       way order moved to L2. The live check of C2 must stay off this path.
     - Placed timing at SS
   * - R7
     - A macro adds 50 fF of clock pins. On a BUFx12 leaf that drives 25 fF
       the typical slew rises from 24 ps to about 63 ps, past the 60 ps
       limit, and every flop on that leaf fails with it.
     - Serious
     - Each macro on its own leaf buffer above the register leaves, then the
       tree is rebalanced.
     - Clock tree of the first full pass
   * - m1
     - A store evicting a just-committed entry is written at the edge at
       which the stale clear removes the old number. If the clear wins, the
       next load does not see the new store.
     - Minor
     - The write wins over the clear.
     - ``+test=forward``
   * - m2
     - A load built from stores 10 and 11, or partly from the L1 cache while
       store 10 was in flight, is flagged once those stores commit, because
       the filter keeps one number per doubleword hash.
     - Minor
     - None. Partial status is required, and finer filtering would need a
       number per byte. The flag is specified, and the load reads the L1
       cache when it runs again.
     - ``+test=filter``
   * - m3
     - An entry written once by store 100 still holds 100 after 1,034 more
       stores and falls inside a later window (60, 110], flagging loads to
       that hash for no reason.
     - Minor
     - Entries hold 16-bit extended numbers with six bits counting wraps.
     - ``+test=wrap``
   * - m4
     - After a squash frees way 2, store 21 to that set takes the
       round-robin way 0 and evicts live store 20.
     - Minor
     - A store port takes a free way of its own first.
     - ``+test=forward``
   * - C1
     - A load retiring in r is flagged in r+3, but younger stores that
       committed in r to r+2 have already written the L1 cache, so the core
       cannot squash and re-execute from the load.
     - Serious
     - Commit and L1 write done are separate events. Commit moves the
       filter's pointer R, done moves C. A store is done only after the
       flags of all older loads have come back clear, and a squash may cover
       committed stores that are not done.
     - ``+test=filter`` (flag, squash of committed stores, re-execution)
   * - C2
     - After a squash, the stale clear acts a cycle after A moves. A new-path
       load reading the array in that cycle forwards from a squashed store
       numbered at or before its L, and the filter cannot flag it.
     - Serious
     - The live check against the registered pointers is ANDed into every
       array read. The clear stays, so that stale entries do not revive
       when the numbers wrap.
     - ``+test=squash`` (load right after a squash)
   * - C3
     - After a core reset C = A = 0, but the plan does not say how the core
       numbers its stores. A core that keeps its numbering has no live
       stores and breaks the modular compares of the filter.
     - Serious
     - Interface rule: a core reset comes with a flush, and numbering
       restarts at 0 with L = 1023 before the first store. A core that keeps
       its numbering gets flagged loads and error bits.
     - ``+test=wrap``, ``+test=core_reset``

   * - D1
     - Store 1000 to X is committed but not done, since an L1 miss holds
       back the done of 990, and it is not in the table. Load F (X,
       L = 1019, S = 989) retires with store 1020 to X committed in the same
       cycle and is flagged. The squash at 1020 leaves X's entry holding
       1020. F runs again, misses with S = 989, and its check finds 1020
       outside (989, 1019], so F retires without store 1000.
     - Serious
     - A check counts every valid entry number after S (up to 1,023 ahead)
       when the load's window is not empty. The same-cycle commit bypass
       keeps (S, L].
     - ``+test=filter`` (re-execution after a squashed commit)
   * - D2
     - An L1 miss holds the done of store 10 back for about 100 cycles.
       Store 11 to Z commits. Load Y, unrelated to any store in flight but
       sharing Z's hash, misses with S = 9 and is flagged on every run until
       the done. This also contradicted the plan's claim that the oldest
       load is never flagged.
     - Serious (time only)
     - None in hardware. The cost is stated in the specification, and the
       claim now reads that the oldest load is not flagged once every older
       store is done.
     - ``+test=store_miss`` (throughput measured, not checked)
   * - D3
     - Read data were synchronized bit by bit and loaded one core cycle
       before the acknowledge. A data bit with 930 ps of wire and an
       acknowledge with 10 ps reach their APB synchronizers within 20 ps,
       and one APB edge can take the new acknowledge with an old data bit.
     - Serious
     - Only request and acknowledge are synchronized. The held data are
       captured directly once the synchronized qualifier is seen.
     - ``+test=apb``, placed timing at SS
   * - D4
     - ``sfc_ready`` was still high in the first cycle in which the internal
       reset acts, so a request in that cycle was accepted by logic in reset.
     - Minor
     - ``sfc_ready`` is registered from both synchronizer stages and falls
       in that cycle.
     - ``+test=core_reset``
   * - D5
     - The interface called a store written at the end of s and covered by
       a squash in s stale from s+1, but A moves back only at the end of
       s+1. A late store in s then takes a different victim than that text
       predicts, and a later load's response differs.
     - Minor
     - The outcome now says live during s+1, stale from s+2.
     - ``+test=squash``
   * - D6
     - An entry written with 100 and never again aliases into the window
       (90, 110] after 65,536 commits and flags a load with no store in
       flight.
     - Minor
     - None. It needs 65,536 commits without a write to that entry and
       costs one re-execution. The claim that entries never alias was
       reworded.
     - ``+test=wrap``
   * - F1
     - Store 0 to X is committed but evicted from the table. Load Z (X,
       L = 0) misses with S = 7 and is flagged, and store 1 to the same hash
       commits before the flag returns. The squash from 1 leaves the entry
       holding 1, so Z runs again, misses and retires unflagged without
       store 0.
     - Serious
     - The same fault as D1, fixed by its widened entry check. The message
       model passes with it, the core still drains, and it fails without it.
     - ``+test=filter`` (re-execution after a squashed commit), ``make model``
   * - F2
     - Store 0 commits in c. Store 1 to the same hash, younger than load Y
       (L = 0, S = 7), commits in c+1 with Y's retire check. A check that
       keeps only the newer of the macro entry and the same-cycle commit
       sees 1 outside (7, 0] and misses store 0.
     - Serious (RTL only)
     - None in the specification, which already ORs the two. The RTL must
       OR the macro entry check with the same-cycle commit compare.
     - ``+test=filter`` (same-cycle commit bypass), ``make model``

The constrained-random runs (``+test=random +seed=2`` and ``+seed=3``) also
cross every row above against the reference model.


Checked without a fault
-----------------------

- Next-cycle store visibility, the five-cycle latency, one writer for every
  macro and entry, read-first consistency, squash and number reuse,
  back-to-back squashes and progress of the oldest load.
- Area (15,726 um² and a core of 218 x 109 um at 66%), the 195.5 um macro
  band with the filter column, and the pins per edge against the M4 and M5
  tracks.
- Size, about 71,000 synthesized cells, against the sign-off capacity of
  about 110,000.
- IR drop was not shown either way, since the plan gave no strap pitches.
  The grid is sized from the first power run.
- In the changed plan: the live check at the read mux inputs does not
  lengthen the L1 path, and the reset timing, the filter's wrap arithmetic
  and the numbering restart after a core reset hold as specified.
- Not checked: the macro's behaviour at a read and a write of one row, and
  its per-bit write mask. The kit does not state either.


Review of the dense derivative
------------------------------

The plan's section on the dense derivative was reviewed in the same way,
against the requirements and the plan alone, before its first layout run.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DD1
     - With F0 to F2 in a column beside the band's end, an 84 um stack in
       an 89.64 um core overlaps the band's rows, the band must end by
       x = 170.92 um, and with a channel for F0's west pins the nine
       channels fall to 2.04 um, less than twice the 1.08 um halo.
     - Serious
     - The filter group stays below the band's last slot, as in 1.0 (F0
       over F1 on the east edge, F2 beside F1), so the band spans the core
       width: channels of 3.20 um planned, 3.14 um after track snapping,
       and a strip of 5.31 um between band and group.
     - Floorplan log of runs r06 and r08; ``check-floorplan`` with the
       derivative's targets in the run of record r09 (channels of 3.14 um,
       5.31 um below the band); the layout picture
   * - DD2
     - 8,194 um² of cells after repair over 16,070 - 4,916 = 11,155 um² is
       73.5% only if channels and halo rings take cells; with the 1.08 um
       halos about 900 um² is lost and the placer sees about 80%.
     - Serious
     - The density target is stated after halos. The first run is a trial
       placement of the frozen netlist, judged on density, displacement,
       overflow and placed slack before routing. The locked goal stays
       16,860 um².
     - Run r06 (minimum feasible density 0.750, no overflow, placed WNS
       -1.4 ps); run r08 (about 81% after routing); sign-off of the
       derivative in the run of record r09 (SIGNOFF PASS, setup +32.8 ps,
       hold +7.4 ps, die 16,854 um²)
   * - SG1
     - Every ``set_max_delay`` is bounded by the grade's locked
       ``max_delay_ns`` of 0.88235, but 1.0's constraint files bound the
       reset pins (both modes) and the two crossings (functional mode) at
       937.5 ps, and the shared sign-off configuration ties both modes to
       1.0's files, which an included file can't override.
     - Serious
     - The grade has its own functional and shift constraint files and its
       own copy of the shared configuration; every ``set_max_delay`` is
       882.35 ps and the half-period ports take 441.2 ps. 1.0's files are
       not edited.
     - The grade's sign-off, sdc 23 of 23 and constrained 19 of 19 in both
       modes, 10 exceptions on 106 endpoints with ``max_delays_ns`` 0.88235
       (runs r10 and r11); 1.0's constraint files unchanged since release
       1.1 (``git log``)
   * - SG2
     - A netlist synthesized at 882.35 ps with 61 um² more area gets 355
       rows and a 19,212 um² die, over the 19,110 um² goal.
     - Serious
     - The grade starts from 1.0's synthesized netlist and is sized and
       buffered in placement, tree and repair; a netlist of its own only if
       its area with the macros stays below about 12,090 um².
     - ``check-floorplan`` of the grade (65.9%, 354 rows) and the die goal
       at sign-off (19,106 um², run r11); the grade uses 1.0's netlist
   * - SG3
     - Useful skew at the array's 256 clock gates moves 7,424 of the 10,342
       flops and with them the mean arrival that the port budgets count
       from; 60 ps at SS would leave about -31 ps of hold at FF on a scan
       hop into an array register.
     - Serious
     - Useful skew only on failing clock-gate enables and macro inputs, at
       most 20 ps at SS; after the tree, port register skew and hold at FF
       into the array are checked and scan hops into the array padded.
     - No useful skew was needed (run r11). Port register skew 15.8 ps at
       SS against a bound of 44.1 ps (sign-off clocks, 16 of 16); hold at
       FF into the array +9.4 ps in the flow's extraction (``make
       array-hold``, a scan hop) with 256 array endpoints under 15 ps, and
       +5.9 ps worst hold at sign-off over the whole block
   * - SG4
     - The plan asked for 55 to 65 ps on a few hundred paths, which is the
       period cut, not the shortfall.
     - Moderate
     - The plan states the shortfall (about -15 ps at sign-off on 26
       endpoints, about -25 ps in the flow), and the first run times 1.0's
       routed layout at 882.35 ps before any change.
     - Run r10: -15.0 ps on 26 endpoints at sign-off, -25.4 ps on 180 in
       the flow, by class
   * - E1
     - 1.0's routed rows are filled. Removing and placing all filler again,
       as a plain ECO round does, removes and adds thousands of start
       cells, and even a small patch displaces about 20 fillers, against
       cells_removed <= 20.
     - Serious
     - Only the fillers under each new cell are removed and only those
       gaps are filled again. The goals count logic cells, and how sign-off
       counts filler is read from its first run.
     - Run r13: 115 one- and two-site fillers removed under 21 new cells,
       the gaps refilled; sign-off counted no filler (cells_removed 0,
       placement 0 changes), so the bounds stay 80, 20 and 400
   * - E2
     - Sizing, the only setup repair the plan named, needs sites that
       locked start cells or fillers hold; an added gate ahead of the
       zeroing of 72 registers a port can make an east-slice data endpoint
       miss by a few ps.
     - Serious
     - Repair by Vt swaps in place and added buffers first, sizing only
       where the sites beside a cell are free; every start cell that the
       [frozen] check reports is listed.
     - Run r13: the changed cones kept +47.5 ps or more at SS in the flow
       (port 2's data, from +194.4 ps before the patch), so no repair was
       needed and no start cell was swapped or sized; [frozen] placement 0
       changes
   * - E3
     - Properties and checks ignored where the design samples: the bit is
       read at stage 3, valid bits clear one cycle after C passes a store,
       and a CONTROL write takes effect somewhere between setup and
       ``apb_pready``.
     - Minor
     - Properties are stated at the sampling points (the bit at the
       load's stage 3, the valid bits at its array read); the interface
       gives the write's window and the either-answer rule.
     - The pipeline model's ECO run (``make model``) and the bench's
       test of the bit written with loads in every stage
   * - E4
     - The zeroing term and status[1] took two different decodes of
       partial, so FORWARD_OFF's place decided whether a miss could become
       a hit with no bytes.
     - Minor
     - Both terms take PARTIAL_OFF and one net, 1.0's own partial decode
       after the tag check and FORWARD_OFF (status[0]'s next value).
     - The bench's test of both bits set; equivalence of the patched
       layout with the patched RTL (sign-off equiv and rtl, make
       equivalence)
   * - E5
     - CONTROL's reset was stated two ways, and neither reset alone was
       tested with the bit set.
     - Minor
     - The bit takes CONTROL[0]'s reset (core reset only); the interface
       states what each reset alone does to every CONTROL bit; the bench
       adds each reset alone in traffic with an access in the first cycle
       after it.
     - The bench's reset tests of the bit
   * - S1
     - PARTIAL_OFF, the change meant to prove the spare mix, added two
       flops on ``clk_core`` and two on ``clk_apb`` (the pin capture and
       the bridge's held copy of write data bit 3), and a hold cell on the
       APB write data path. With every spare flop a core clock sink, an
       APB register could only be made by moving a clock pin, by an APB
       flop in a core chain or by an unsynchronized pin capture.
     - Serious
     - Two clusters beside the bridge (a0, a1) whose flops are ``clk_apb``
       sinks in the APB chain, a hold cell in every cluster, and flops
       mapped by clock as well as function.
     - ``make check-spares`` (kinds and clocks per cluster, flops on
       their cluster's clock and in a chain of its domain); the fitness
       trial, which maps the two bridge flops onto a1's APB flops and the
       hold cell onto a1's (run r16)
   * - S2
     - The fitness step proved distance, not count or timing. 17 of the
       change's 21 cells sit in the register block, four of them flops,
       against two flops a cluster, and a spare 25 um away adds about
       4.3 fF on its input and output nets, tens of ps a hop at SS.
     - Serious
     - Map the whole change with each spare used once, wire it on a
       scratch copy of the routed base, extract and time it at SS and FF
       in both modes, and require positive slack; the base that is signed
       off is the layout that the trial ran on.
     - ``make fitness PRODUCT=sfc_spare`` and its run record (r16)
   * - S3
     - The plan let a fix change vias on M2 to M7, which reads as V2 to
       V6. Cell pins are on M1, so every connection to a pin is a V1 cut,
       and an open spare output has none.
     - Serious
     - A fix may change signal wires on M2 to M7 and signal vias V1 to
       V6; M1, the supply nets and M8 and M9 stay.
     - The plan's and the integration notes' spare sections; the fitness
       trial, which wires through V1 and whose layout the base comparison
       holds to the base on cells, M1, M8, M9 and the supply nets
   * - S4
     - A spare flop stitched as a chain's last flop drives the scan
       output, so it could never be a synchronizer's first stage without
       a chain change.
     - Minor
     - The stitching never ends a chain on a spare flop.
     - ``make check-spares`` (no chain ends on a spare flop) and its case
       ``case-spares-chain-end``
   * - M1
     - FLAG_ALL as first planned flagged every retire check. The oldest
       load with every older store done has S = L, and flagged on every
       run it is squashed and run again without end, while the done rule
       then holds every younger store.
     - Serious
     - FLAG_ALL flags only checks whose L differs from S, from the base's
       own span register.
     - The message model with FLAG_ALL as a free input keeps its progress
       property, and fails it in a copy that flags every check
       (``make model``); the bench's FLAG_ALL progress run, which checks
       that loads retire and stores are done with the bit at 1
   * - M2
     - The plan mapped the changed registers' fan-in cones. A flag
       register's cone is the whole check, over 100 gates a port and many
       of them XNOR, against 28 gates in f0 and f1 and no XOR in the mix.
     - Serious
     - The difference is mapped at the smallest point on the base's nets
       (one gate ahead of each flag register, one term at
       ``read_data[4]``, bit 4's write path), and the patched synthesis
       is used for equivalence only.
     - The mapping's run record with the cells used by kind (run r20)
   * - M3
     - Bits 3 and 4 are held on ``clk_apb`` in spares named after their
       clusters, so the bridge's qualified crossing entry, which names
       ``u_apb_bridge.write_data``, would not match them. Renaming a
       spare counts as a cell removed and one added.
     - Serious
     - The product's configuration names those spares under the qualified
       scheme, with a reason.
     - Sign-off's crossing check on ``sfc_mo1``
   * - M4
     - The project's own equivalence run had no name map: the trial
       matched its spare flops to the RTL's registers by hand.
     - Minor
     - A name map generated from the spare map renames the used flops in
       a copy of the netlist.
     - ``make equivalence PRODUCT=sfc_mo1`` in CI
   * - M5
     - The plan had antenna violations fixed by routing, but the kit's
       technology LEF has no antenna rules and sign-off finds nothing to
       check.
     - Minor
     - The documents say so, and no diode is added, because a diode is a
       base change.
     - The plan's and the integration notes' metal-only sections
   * - M6
     - The base's worst hold path at FF runs from ``scan_in[31]`` to the
       bridge's address capture, beside clusters a0 and a1, whose hold
       cells bits 3 and 4 may both take.
     - Minor
     - That path is timed first after every wiring round, and a1's hold
       cell is kept out of the mapping.
     - The fix's slack table and the first timing lines of the wiring and
       finishing stages (run r20)
   * - T1
     - The capacity figure as first planned counted raw hits and never
       retired a load, but a lawful core retires every load through the
       filter. A hit on store j retires with S = j and is flagged when any
       of the up to 448 stores in (j, L] shares its filter entry. With 256
       entries about half of the hits are flagged: hits with a clear check
       come to 0.39 at 128 sets against 0.31 for 1.0, which a goal on raw
       hits could not see.
     - Serious
     - The filter has 512 entries (9-bit fold, three 128x64 copies), the
       workload retires every load, and the figure counts hits with a clear
       check (``capacity_forward_rate``, goal 0.45).
     - ``+test=random_capacity +seed=3`` at 128 sets (0.535), which checks
       the bytes of every load retired clear, and the same workload at 64
       sets by hand (0.309). The same run with ``+keep_done_rule`` by hand,
       whose lawful core gets the workload's answer and check for each of
       its loads (822 at 128 sets, 693 at 64)
   * - T2
     - Sign-off allows a bench twelve runs and 1.0 has twelve, so a capacity
       run of its own makes thirteen and fails sign-off.
     - Serious
     - The capacity workload takes the slot of ``+test=random +seed=3``,
       whose own traffic runs first, unchanged.
     - The derivative's bench at sign-off (twelve runs)
   * - T3
     - The store's victim choice in S1 goes from C through the live compare
       and a 128:1 taken-bit select to every clock-gate enable of the array
       and the tag macros' write masks. In 1.0 the enables had +47.9 ps at
       sign-off (r10's timing at the grade's period with the 55.15 ps
       difference added back) and the masks about +42 ps in the flow, so one
       more select level of about 35 ps leaves little margin, and the
       planned read split helps only the load.
     - Serious
     - Fallbacks stated before the trial: the victim choice over the
       registered valid bits alone, then useful skew of at most 20 ps at SS
       on the enables. The trial reads this class and the load's array read
       by name.
     - Trial placement and first full pass by path class (runs r23a,
       r23b): neither fallback was needed
   * - T4
     - With a pre-select registered at the end of t+1, a load presented in
       the cycle of store n's done registers n as live and hits with S = n,
       where 1.0 answers miss. A squash in the load's cycle fails the same
       way.
     - Minor
     - If the split is built, the selected ways are checked in t+2 against
       the done and squash registered in t+1, and the pipeline model carries
       the check.
     - The bench's same-cycle done and squash against a load in the forward
       run; the split was not needed (run r23b), so the models are unchanged
   * - T5
     - The ECO patches were applied with the default fuzz of 2, so a hunk
       whose context moved with the set parameters would still apply.
     - Minor
     - make applies every patch with no fuzz. The two testbench patches were
       rebased with context lines changed only.
     - The ECO products' builds in CI

The trial placement found a fault that the review did not: at 1.0's mesh
pitch the power grid removed the rows of three of the nine channels (run
r06). The derivative's mesh pitch was changed for it (run r08, and the
plan's section on the derivative). The first full pass of the 128-set
derivative found another: the 128x64 register file's M4 supply bars end
24 nm from its signal pins, and the router entered the pins near the bars
through vias whose area patches ran into them (runs r23b and r26). The
review had checked the macro views for address width, area and power
only. The route stage now keeps vias off the pin edge, so every pin is
entered on its own M4 track, and the derivative routes clean (runs r26 and
r27).

Protocol model
--------------

The protocol models, described in *Protocol models*, found F1 and F2. They also confirmed
these mechanisms, each with a check that fails once the mechanism is taken
out:

- the live check on the array read (C2), which covers a load presented in
  the cycle of the L1 write done,
- the done rule, without which a squash covers a done store,
- read-first data and tag macros,
- the same-cycle commit bypass (R1).

The order, done and squash rules, the window below half the number space,
one live entry per number, the numbering restart after a core reset (C3) and
progress of the oldest load held without a fault.
