# Anchor-SFC

Anchor-SFC is the store-forwarding cache of a server core's load-store unit.
In-flight stores are held in a set-associative table indexed by physical
address, so each of three load pipelines looks a load up in one set instead of
searching an age-ordered store queue. Forwarding is speculative: a commit
filter checks every retiring load and flags the loads that may have read stale
bytes, and the core re-executes them. The block is one flat level, `sfc`, on
ASAP7 with RVT and LVT cells only (no SLVT), clocked at 1,066.7 MHz
(937.5 ps), with 21 two-port 64x64 register files.

The repository builds two products from one frozen RTL and one synthesized
netlist, both the cell `sfc` with the same ports, pin edges, clocks, modes,
budgets and limits:

- **`sfc`, release 1.0**: 66% starting utilization, die 195.48 x 97.74 um
  (19,106 um2). `make` with no variables builds it.
- **`sfc_dense`, the dense derivative**: 75% starting utilization, die
  183.60 x 91.80 um (16,854 um2, 12% smaller). `PRODUCT=sfc_dense` selects
  it, in a build folder of its own (`build/sfc_dense`), with its own
  sign-off configuration (`signoff/sfc_dense.toml`) and hand-off set.

| Release 1.0 (`sfc`) | Dense derivative (`sfc_dense`) |
|---|---|
| ![Placed block, release 1.0](runs/sfc_placed.png) | ![Placed block, derivative](runs/sfc_dense_placed.png) |

The placed blocks (`make picture`, `make picture PRODUCT=sfc_dense`): the 18
load-port macros in nine mirrored pairs along the north edge, the three
filter copies in the south-east corner, and the logic between them.

## Release 1.1

Release 1.1 is commit 2948553: release 1.0 unchanged beside the dense
derivative. The repository keeps no tags, so releases are named by commit.
Its sign-off run of record is r09: `make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_OPTIONS=--record` from a clean clone of 2948553 with an empty build
folder laid out both products side by side and gave **SIGNOFF PASS (29 checks)** for
`sfc` and **SIGNOFF PASS (29 checks)** for `sfc_dense`, and the own checks passed on
both. `signoff run signoff/PRODUCT.toml --release` on the same build then
gave SIGNOFF PASS for `sfc` (30 checks, record 20 of 20 figures compared, 40 minutes at eight jobs) and SIGNOFF PASS for `sfc_dense` (30 checks, record 20 of 20, 42 minutes), with nothing open in `signoff/pending` and no `tb/pending`. Release 1.0's
routed DEF, netlist and extraction in r09 are byte for byte those of r05
(the record of r09 shows the `cmp`). Commits after 2948553 change documents
and the run record `runs/signoff.csv` only. `make handoff` and `make handoff PRODUCT=sfc_dense` build the two
hand-off sets (see [Hand-off](#hand-off)).

Not covered by release 1.1 (either product):

- The register files have a typical-only view in the kit, so timing, power
  and IR drop around them are estimates, and the GDS leaves them as empty
  cells to be filled at the top.
- Scan is checked for shift only, with no capture mode and no ATPG.
- The views are compared with flat timing at SS and FF in the functional
  mode, not at TT and not in shift mode.
- The trial top checks pin access and the supply straps' cuts; its own
  cells, halo and drop are not checked.
- The 85,000-instance estimate is not reached (see the size rows below).
- The derivative closes at the outline that 75% gives; a smaller one was not
  tried.

## Release 1.0

Release 1.0 is commit b244378. Its RTL, constraints and flow are those of
commit 828445e, on which the sign-off run of record, r05, was made: `make
signoff` from a clean clone with an empty build folder ended in SIGNOFF PASS
and the own checks passed, and `signoff run signoff/sfc.toml --release` on
the same build passed as well (run r05 release, nothing open in
`signoff/pending`, no `tb/pending`). The layout of 1.0 is unchanged in
release 1.1.

## Targets and results, release 1.0 (`sfc`)

Figures come from the sign-off run of record, r05 (commit 828445e, RTL
frozen at 5504752), unless the last column names another run. Run r09
rebuilt this layout byte for byte and signed it off again with the same
figures. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1,066.7 MHz (937.5 ps), setup at SS with 5% OCV | +40.1 ps worst setup at sign-off (+29.7 ps in the flow's own report and in check-slack) | r05 sign-off |
| Hold | SS and FF, 8 ps uncertainty | +5.2 ps worst hold at sign-off, every mode and corner | r05 sign-off |
| Size | about 85,000 placed instances (estimate); planned size 75,000 cells in the locked limits | 36,954 synthesized and 46,083 placed cells by sign-off's count; the flow reports 45,233 placed instances and 49,577 after the clock tree and repair, taps and macros included, fill excluded. Not reached: WAYS = 4 is fixed by the 21 register files, and nothing is padded | r05 sign-off, r05 flow |
| Macros | 21 two-port 64x64 | 21 | r05 flow |
| Floorplan | rectangle, 2:1, 66% starting utilization; die at most 19,110 um2 | 2:1, 65.9% at floorplan, core 18,271 um2, die 19,106 um2 (195.48 x 97.74 um) | r05 sign-off |
| SLVT | none anywhere | none in the synthesized or routed netlist or the routed layout | r05 check-slvt |
| Layers | signals M1 to M7, power grid M8 and M9 | signals on M2 to M7, grid on M1, M2, M5 (over macros), M8 and M9 | r05 sign-off routing |
| Load throughput | 3 per cycle sustained | 3.000 | r05 bench workload |
| Store bursts | 2 per cycle | 2.000 | r05 bench workload |
| Commits | 1 per cycle sustained | 1.000 | r05 bench workload |
| Latency | forwarded data or miss within 5 cycles | 5 cycles, compared every cycle with the reference model | r05 bench |
| Store visibility | a load in the next cycle sees the store | seen from the same cycle on | r05 bench forward |
| I/O budgets | 420, 470, 515 ps in, 470, 420 ps out, APB 4 ns | constrained as specified, met at SS | r05 sign-off |
| Clock slew at TT | 60 ps | 22.8 ps at the registers' clock pins, clocks 16 of 16 items (the flow reads 45.7 ps at a register file's clock pin) | r05 sign-off |
| Static IR drop | 3% per rail, 1.2 mW per macro | 1.60% on VDD, 1.31% on VSS at 162.9 mW (estimate, typical-only macro view) | r05 sign-off |
| Coverage | 90% of lines and branches | 100% of 430 lines, 100% of 149 branches | r05 sign-off, CI |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 | r05 sign-off mutants |
| Views | LEF and Liberty match the routed database | LEF pins and die equal to the DEF; models within 3.1 ps of flat timing at SS and FF on 1,076 ports | r05 check-lef, check-views |

Under L1 store misses (review finding D2, not a target) the bench measures
0.843 loads and 0.281 commits per cycle with one store in 16 held back for
100 cycles (`+test=store_miss`, r05 sign-off bench); *Anchor-SFC interface*
states the rate and its conditions.

## Targets and results, dense derivative (`sfc_dense`)

Every target of 1.0 holds for the derivative, with the die goal of its own
locked limits. Figures come from the sign-off run of record, r09 (commit
2948553, RTL frozen at 5504752), unless the last column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1,066.7 MHz (937.5 ps), setup at SS with 5% OCV and 28 ps uncertainty | +32.8 ps worst setup at sign-off (+24.4 ps in the flow's own report) | r09 sign-off, r08 flow |
| Hold | SS and FF, 8 ps uncertainty, both modes | +7.4 ps worst hold at sign-off, every mode and corner | r09 sign-off |
| Die | die_area_um2 at most 16,860 (locked goal) | 16,854 um2 (183.60 x 91.80 um) | r09 sign-off |
| Floorplan | rectangle, 2:1, 75% starting utilization, 1.0's pin edges and die margins | 2:1, 74.9% at floorplan, core 179.28 x 89.64 um (16,071 um2), channels of 3.14 um, 5.31 um below the band; about 81% of the area outside the macros and halos after routing | r09 check-floorplan, r08 flow |
| Size | planned size 75,000 cells in the locked limits | the same 36,954 synthesized cells as 1.0; 46,694 placed cells by sign-off's count; 44,796 placed instances and 50,014 after routing in the flow | r09 sign-off, r08 flow |
| Macros | 21 two-port 64x64 | 21 | r09 sign-off |
| SLVT | none anywhere | none in the synthesized or routed netlist or the routed layout | r09 check-slvt |
| Layers | signals M1 to M7, power grid M8 and M9 | signals on M2 to M7, grid on M1, M2, M5 (over macros), M8 and M9 (4.98 um mesh) | r09 sign-off routing |
| Throughput | 3 loads, 2 burst stores, 1 commit per cycle | 3.000, 2.000, 1.000 (the same RTL and bench) | r09 bench workload |
| I/O budgets | as 1.0 | constrained as specified, met at SS | r09 sign-off |
| Clock slew at TT | 60 ps | 22.8 ps at the registers' clock pins (the flow reads 46.3 ps at a register file's clock pin) | r09 sign-off, r08 flow |
| Static IR drop | 3% per rail, 1.2 mW per macro | 1.20% on VDD, 1.26% on VSS at 163.0 mW, against 1.60% and 1.31% for 1.0 (the finer mesh) (estimate, typical-only macro view) | r09 sign-off |
| DRC and LVS | clean | DRC and LVS pass (the deck ran on 38 of the die's 190 windows, as sign-off samples them; 30,929 markers in 14 rules that stock blocks break too are not judged, as for 1.0) | r09 sign-off |
| Views | LEF and Liberty match the routed database | LEF pins and die equal to the DEF; models within 2.9 ps of flat timing at SS and FF | r09 check-lef, check-views |
| Hand-off | stand-alone constraints, pin access through the abstract | the hand-off SDCs match the committed ones within 0.1 ps of slack on every port with nothing sourced; a trial top reaches 1,109 of 1,109 pins with 0 router markers and cuts onto all 46 VDD and 46 VSS straps | r09 check-handoff-sdc, trial-top |

## Status

Both products are **signed off**: release 1.0 (`sfc`, run r05, and again
in r09) and the dense derivative (`sfc_dense`, run r09), released together
as 1.1. Sign-off timing is flat, because the block is one level: every path
is timed through the routed netlist and its extraction, with no timing
model in between.

- The RTL is frozen at commit 5504752. A later RTL change needs a reason from a
  report, a review or a failing test, named in its commit message.
- The flow builds both products from a clean checkout to GDS in about 11
  minutes, side by side at four threads each (run r09), and CI runs both at
  full size through detailed routing and GDS.
- The derivative's floorplan (*Anchor-SFC specification*, section "Dense
  derivative") was decided from a trial placement (r06) and two fixes: a
  4.98 um M9 mesh, at which no band channel loses its rows to the grid, and
  a kept place for each register file's clock leaf (r07, r08).
- Own checks that stand beside sign-off, each seen to fail on a bad input
  kept in `tests/cases/` (`make cases`, `make cases PRODUCT=sfc_dense`): SLVT
  cells (`check-slvt`), floorplan and scan targets of each product
  (`check-floorplan`), routed layout against the pending list
  (`check-route`), slack on the extracted layout (`check-slack`), the scan
  shift through all 32 chains (`scan-sim`), the four-state reset check of the
  control outputs (`xcheck`), the abstract LEF against the routed DEF
  (`check-lef`), the timing models against flat timing at SS and FF
  (`check-views`), the stand-alone hand-off constraints against the
  committed ones (`check-handoff-sdc`) and a trial top routed around the
  abstract (`trial-top`).

Open items and known weaknesses:

- The overflow guard of the routing stage was never seen to fire, because
  the global router stops on congestion first.
- `check-slack` times the functional mode only, and `check-route` takes the
  router's markers from the finish stage's report rather than checking the
  database again.
- The abstract obstructs M8 and M9 over the block as well, so a top's grid
  reaches the block's M9 straps from the Pad layer through V9, as the trial
  top does; a top grid on M8 or M9 cannot cross the block.
- The two products' port bits lie in different orders along each edge,
  because the pin placer ran on each layout; a top that swaps one for the
  other routes its wiring to the block again.
- The hand-off constraints hold the reference pins that the sign-off helper
  chooses with all three corners loaded; sign-off itself chooses one pin a
  corner, so flat timing of a hand-off copy can read port slacks up to about
  2.5 ps apart from sign-off's (measured on the r05 layout).

## Using the repository

Every layout target takes `PRODUCT=sfc` (the default, release 1.0) or
`PRODUCT=sfc_dense` (the derivative). Both share `build/kit` and the
synthesized netlist `build/sfc/synth.v`; each lays out in `build/PRODUCT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command of CI: testbench, coverage, mutants and the four-state reset check beside both products' flows at full size to GDS, early sign-off, the own checks, the views and their checks, the stand-alone constraints, the trial top, the hand-off set, equivalence of each routed netlist with the RTL, and each product's quick bad-input cases |
| `make gds` | Kit set-up, synthesis, floorplan, placement, clock tree, routing, fill and GDS under `build/` |
| `make signoff` | Synthesis, both products' layouts side by side, then the full sign-off and the own checks of each product in turn (`SIGNOFF_OPTIONS=--record` or `--release` are passed on, `SIGNOFF_JOBS` sets sign-off's jobs; `SIGNOFF_PRODUCTS=sfc_dense` takes one product) |
| `make signoff-product` | The same for the one product that `PRODUCT` names |
| `make views` | Abstract LEF and the SS, TT and FF Liberty models of the routed layout in `build/PRODUCT/views/` (committed copies in `views/`) |
| `make handoff` | The hand-off set from the routed layout in `build/handoff/PRODUCT/`, with `manifest.txt` |
| `make trial-top` | Places the product's abstract in a top of its own and routes every pin to the top's edge |
| `make check-handoff-sdc` | The stand-alone hand-off SDCs against the committed constraints, without the sign-off helper |
| `make bench` | Sign-off's lock, design, testbench and coverage checks only |
| `make cases` | Every own check on its bad input, each passing only when the check fails (`cases-quick` leaves out equivalence) |
| `make model` | The two protocol models (needs the rumur package, outside CI) |
| `make sim TEST=forward` | One testbench run in the simulator |

Every stage redoes only when the content of its inputs changes. The sign-off
command `signoff` is a required tool. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
`tools/README.rst`. The documents are in `doc/`: the specification
(`plan.rst`), the interface (`interface.rst`), the integration notes
(`integration.rst`), the design review and the protocol models.

## Hand-off

`make handoff PRODUCT=...` collects in `build/handoff/PRODUCT/` what the
integrator receives, all from the routed database of one run, with files
named after the product: the GDS (`sfc.gds` or `sfc_dense.gds`), the routed
netlist (`.v`), the netlist with supply pins for the top's LVS (`.pg.v`),
the parasitics (`.spef`), the SDC of each mode (`.func.sdc`, `.shift.sdc`),
the abstract LEF (`.lef`) and the Liberty models at SS, TT and FF
(`_SS.lib`, `_TT.lib`, `_FF.lib`). Every file describes the cell `sfc`, so
the integrator swaps one product's set for the other's. The SDCs stand
alone: `make handoff-sdc` writes them from the committed constraints with
the reference pins of the sign-off helper resolved on the routed layout, and
`make check-handoff-sdc` holds them to the committed constraints.
`manifest.txt` gives each file's SHA-256 and the commit the build came from,
marked dirty if the tree had uncommitted changes, and `sha256sum -c
manifest.txt` checks a copy. The LEF and the models are also committed in
`views/`, and sign-off's rebuilt check holds them equal to a fresh build.
Each model carries the timing of one clock per port: no arc runs between
`clk_core` and `clk_apb`, because every crossing is inside the block and
signed off there. *Anchor-SFC integration notes* give what the top must
constrain, balance and connect, for each product.
