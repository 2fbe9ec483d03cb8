# Anchor-SFC

Anchor-SFC is the store-forwarding cache of a server core's load-store
unit. In-flight stores are held in a set-associative table indexed by
physical address, so each of three load pipelines looks a load up in one
set instead of searching an age-ordered store queue. Forwarding is
speculative. A commit filter checks every retiring load and flags the loads
that may have read stale bytes, and the core re-executes them. The block is
one flat level, `sfc`, on ASAP7 with RVT and LVT cells only (no SLVT),
clocked at 1,066.7 MHz (937.5 ps), or at 1,133.3 MHz (882.35 ps) in its
speed grade, with 21 two-port 64x64 register files.

One RTL builds six released products and one signed-off derivative, all
of them the cell `sfc` with the same ports and pin edges. The release
history, each product's targets and results in full and the open items are
in `doc/releases.rst`.

| Product | What it is |
|---|---|
| `sfc` | Release 1.0, laid out at 66% starting utilization |
| `sfc_dense` | Dense derivative, the same netlist at 75% in a die 12% smaller |
| `sfc_1133` | Speed grade, 1.0's netlist, outline and pins closed at 882.35 ps |
| `sfc_eco1` | Functional ECO on 1.0's routed layout that adds CONTROL[3] PARTIAL_OFF |
| `sfc_spare` | Spare-cell base, 1.0 laid out again with 612 spare cells |
| `sfc_mo1` | Metal-only ECO on the base, PARTIAL_OFF and CONTROL[4] FLAG_ALL on 41 of its spares |
| `sfc_sets128` | Derivative with 128 sets and a 512-entry filter on 21 two-port 128x64 register files, in a larger die |

<img src="runs/sfc_placed.png" alt="Placed block of release 1.0" width="500">

*Release 1.0 placed (`make picture`, committed with the record of run
r03). The 18 load-port register files stand in nine mirrored pairs along
the north edge, the three filter copies in the south-east corner, and the
logic between them.*

## Targets and results

The first row gives the targets of release 1.0's locked limits. Every
product is held to them at its own clock, the dense derivative with a die
goal of its own and the 128-set derivative with its own limits. Each
product's figures come from the run and commit in its last column.
Setup is the worst at SS, hold the worst over every mode and corner, and
IR drop is the static drop on VDD and VSS.

| Product | Clock | Die | Cells, sign-off's count | Setup, hold | Power | IR drop | DRC, LVS | Sign-off | Run, commit |
|---|---|---|---|---|---|---|---|---|---|
| Target | 937.5 ps | at most 19,110 um2 | 75,000 planned | 0 or more | recorded | 3% per rail | clean | SIGNOFF PASS | |
| `sfc` | 937.5 ps | 19,106 um2 (195.48 x 97.74 um) | 36,954 synthesized, 46,083 placed | +40.1 ps, +5.2 ps | 162.9 mW | 1.60%, 1.31% | pass | SIGNOFF PASS | r05, 828445e |
| `sfc_dense` | 937.5 ps | 16,854 um2 (183.60 x 91.80 um, goal at most 16,860) | 36,954 synthesized, 46,694 placed | +32.8 ps, +7.4 ps | 163.0 mW | 1.20%, 1.26% | pass | SIGNOFF PASS | r09, 2948553 |
| `sfc_1133` | 882.35 ps | 19,106 um2 | 36,954 synthesized, 49,903 placed | +27.9 ps, +5.9 ps | 173.5 mW | 1.70%, 1.39% | pass | SIGNOFF PASS | r11, bcf1e02 |
| `sfc_eco1` | 937.5 ps | 19,106 um2 | 1.0's with 21 added, 0 removed | +40.1 ps, +5.2 ps | 162.86 mW | 1.60% | pass | SIGNOFF PASS | r13, c7df6bd; record on 7e5e2b6 (r14) |
| `sfc_spare` | 937.5 ps | 19,106 um2 | 1.0's with 612 spare cells | +32.0 ps, +4.7 ps | 163.12 mW | 1.60% | pass | SIGNOFF PASS | r15, 8bc37a2; record r17, fc0019d |
| `sfc_mo1` | 937.5 ps | 19,106 um2 | the base's, 0 added, 41 spares wired | +20.7 ps, +4.7 ps | 163.12 mW | 1.60% | pass | SIGNOFF PASS | r21, 70dca7d |
| `sfc_sets128` | 937.5 ps | 29,524.5 um2 (243.00 x 121.50 um, goal at most 29,530) | 65,690 synthesized, 87,934 placed (limit 120,000) | +27.8 ps, +6.0 ps | 169.1 mW | 1.70% | pass | SIGNOFF PASS | r28, ccdc4ce |

Release 1.5 is commit 9010685. Its sign-off run of record, r22, built the
six released products from a clean clone and signed them off again with
the release bars (the five earlier ones with the figures above, `sfc_mo1`
with record 30 of 30), with nothing open in `signoff/pending`. The RTL is
frozen at commit 8b45108, and built for 64 sets it gives release 1.5's
synthesized netlists byte for byte. Power and IR drop rest on the register
files' typical-only view, so they are estimates. The 128-set derivative
was signed off in its own record run, r28, which is to join a release as
1.6. CI passed 160 steps in 1,712 s on a clean clone of 12327b0 with an
empty HOME.

## Closed and open

Closed:

- The six released products are signed off (SIGNOFF PASS) at every target
  of their locked limits, each in its record run and again in r22 for
  release 1.5.
- Their hand-off sets from r22's build each pass `sha256sum -c` and name
  9010685 and a clean tree.
- The 128-set derivative is signed off (SIGNOFF PASS, record run r28 on a
  clean clone of ccdc4ce) with every own check and equivalence. The kit's
  128x64 abstract starts its M4 supply bars 24 nm from the signal pins.
  The route stage keeps vias off each register file's pin edge, so every
  pin is entered on its own M4 track, and the block routes with no marker,
  short or DRC fault (r26, r27). Its views are committed in `views/`.

Open on the 128-set derivative:

- Release 1.6, a clean `make signoff` of all seven products with the
  release bars, has not been run yet, so the derivative's hand-off set
  from a clean tree is still to come (r28's names a tree dirty only by its
  own record rows).
- The pins keep 1.0's edges and group sequence, but within a group the
  pin placer's order. 1.0's exact order cut a scan chain for a cause not
  traced (r23c).
- The live-window sweep cannot reach an entry that is dead just above A
  after a squash; a wrong copy reading bit 3 of one entry's number as 0 in
  the compare with A passes every run.
- The capacity workload does not keep done rule (c) or the squash rule.
  The figure does not depend on it (each load's answer and check follow
  from the stores, commits and dones, which a lawful core presents in the
  same order), shown by a lawful core on the same stream by hand
  (`+keep_done_rule`, 822 loads at 128 sets, none different).
- The register files have no layout in the kit; whoever fills them must
  keep the abstract's bars and the route stage's keep-out in mind
  (integration notes).

Open on the released products:

- Timing, power and IR drop around the register files are estimates on
  their typical-only view, and the GDS leaves them as empty cells.
- Scan is checked for shift only, with no capture mode and no ATPG. The
  views are not compared in shift mode, and `check-slack` times the
  functional mode only.
- The trial top checks pin access and the supply straps' cuts, and not
  its own cells, halo or drop.
- The 85,000-instance estimate is not reached, because WAYS = 4 is fixed
  by the 21 register files.
- The dense derivative closes at the outline that 75% gives, and a
  smaller one was not tried.
- The speed grade's worst path is RTL logic depth (the stage-3 age pick).
- The ECO's repair by Vt swap and buffers is written but was never
  exercised.
- The spare-cell base's APB spare flops are 57.1 um from
  `u_apb_bridge.write`, and the metal-only ECO used all four of them.
- The metal-only ECO's 83 new VIA12s are excepted from the M1 check of
  its `[frozen]` table, and its flags are the block's worst setup paths.
  Its mask list cannot tell signal from supply metal on M2 and M5.
- A flat re-timing of the hand-off SDC in the router's timer gave output
  slacks up to 35.8 ps below sign-off's, for a cause not traced.

## Required tools

- `signoff`, the installed sign-off command, is the project's sign-off. A
  product is signed off only when it prints SIGNOFF PASS, and SIGNOFF OPEN
  or SIGNOFF FAIL leaves it open.
- Synthesis, the router, the simulator and the equivalence checker are
  installed on the machine and reached only through the variables of
  `tools/tools.mk`. `tools/README.rst` gives their versions and the step
  each one runs.
- Open tools merge the GDS, draw the pictures and the mask list (the
  KLayout Python module of `$PYTHON_EXE`) and run inside `signoff`.
  `make model` also needs the rumur package, outside CI.
- Python 3, Tcl and make. `.ci/run` installs them where they are missing.

## How to build

Every layout target takes `PRODUCT=` with one of the names above, and
`sfc` is the default. The base products share `build/kit` and the
synthesized netlist `build/sfc/synth.v`, and each product lays out in
`build/PRODUCT`. Every stage redoes only when the content of its inputs
changes.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command of CI: the testbench, coverage, mutants and the four-state check, every product's flow to GDS (or its patch and wiring stage), early sign-off, the own checks, views, hand-off and equivalence, and the quick bad-input cases (the full list is in `doc/releases.rst`) |
| `make gds` | Kit set-up, synthesis, floorplan, placement, clock tree, routing, fill and GDS under `build/` |
| `make signoff` | Synthesis, the five base products' layouts side by side (the 128-set derivative on its own synthesis) and then the two ECOs, then the full sign-off and the own checks of each product in turn (`SIGNOFF_OPTIONS=--record` or `--release` are passed on, `SIGNOFF_JOBS` sets sign-off's jobs, `SIGNOFF_PRODUCTS=sfc_1133` takes one product) |
| `make signoff-product` | The same for the one product that `PRODUCT` names |
| `make views` | Abstract LEF and the SS, TT and FF Liberty models of the routed layout in `build/PRODUCT/views/` (committed copies in `views/`) |
| `make handoff` | The hand-off set from the routed layout in `build/handoff/PRODUCT/`, with `manifest.txt` |
| `make bench` | Sign-off's lock, design, testbench and coverage checks only |
| `make cases` | Every own check on its bad input, each passing only when the check fails (`cases-quick` leaves out equivalence) |
| `make sim TEST=forward` | One testbench run in the simulator |
| `make model` | The two protocol models, the ECO's patched pipeline model and both models with FLAG_ALL (needs rumur, outside CI, about 10 minutes); `make model-cases` runs their wrong copies, each expected to fail |

The product-specific targets (`check-pins`, `check-spares`, `fitness`,
`patch`, `wire`, `sets128-cases` and the closure reports) are listed in
`doc/releases.rst`.

## Hand-off

`make handoff PRODUCT=...` collects in `build/handoff/PRODUCT/` what the
integrator receives, all from the routed database of one run and named
after the product. The set holds the GDS, the routed netlist, the netlist
with supply pins for the top's LVS, the parasitics, a stand-alone SDC for
each mode, the abstract LEF and the Liberty models at SS, TT and FF. The
spare-cell base adds its spare map, and the metal-only ECO adds its spare
map and mask list. Every file describes the cell `sfc`, so one product's
set can take the place of another's. The speed grade, both ECOs and the
spare-cell base also keep 1.0's pin places.

`manifest.txt` gives each file's SHA-256 and the commit the build came
from, marked dirty if the tree had uncommitted changes, and `sha256sum -c
manifest.txt` checks a copy. The integration notes (`doc/integration.rst`)
give each product's files and what the top must constrain, balance and
connect.

## Documents

- `doc/releases.rst`: releases 1.0 to 1.5, each product's targets and
  results, the 128-set derivative, the flow, CI and own checks, and every
  open item with its run
- `doc/plan.rst`: the specification
- `doc/interface.rst`: the interface
- `doc/integration.rst`: the integration notes and hand-off views
- `doc/design_review.rst` and `doc/model.rst`: the design review and the
  protocol models
- `runs/README.rst`: one row per run, with each run's record beside it
- `tools/README.rst`: the tools, their versions and the step each runs
