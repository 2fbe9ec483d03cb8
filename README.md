# Anchor-SFC

Anchor-SFC is the store-forwarding cache of a server core's load-store unit.
In-flight stores are held in a set-associative table indexed by physical
address, so each of three load pipelines looks a load up in one set instead of
searching an age-ordered store queue. Forwarding is speculative: a commit
filter checks every retiring load and flags the loads that may have read stale
bytes, and the core re-executes them. The block is one flat level, `sfc`, on
ASAP7 with RVT and LVT cells only (no SLVT), clocked at 1,066.7 MHz
(937.5 ps), with 21 two-port 64x64 register files.

![Placed block](runs/sfc_placed.png)

The placed block of run r04 (`make picture` draws it): the 18 load-port macros
in nine mirrored pairs along the north edge, the three filter copies in the
south-east corner, and the logic between them in a 191.16 x 95.58 um core.

## Targets and results

Every figure comes from run r04 (commit 6dce087, RTL frozen at 5504752)
unless the last column names another run. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1,066.7 MHz (937.5 ps), setup at SS with 5% OCV | +40.1 ps worst setup at sign-off (+29.7 ps in the flow's own report) | r04 sign-off |
| Hold | SS and FF, 8 ps uncertainty | +5.2 ps worst hold at sign-off, every mode and corner | r04 sign-off |
| Size | about 85,000 placed instances (estimate) | 36,975 synthesized cells, 45,233 placed instances, 49,577 after the clock tree and repair (fill excluded) | r04 flow |
| Macros | 21 two-port 64x64 | 21 | r04 flow |
| Floorplan | rectangle, 2:1, 66% starting utilization | 2:1, 65.9% at floorplan, core 18,271 um2, die 19,106 um2 | r04 flow |
| SLVT | none anywhere | none in the synthesized or routed netlist or the routed layout | CI check-slvt |
| Layers | signals M1 to M7, power grid M8 and M9 | signals on M2 to M7, grid on M1, M2, M5 (over macros), M8 and M9 | r04 sign-off routing |
| Load throughput | 3 per cycle sustained | 3.000 | bench workload |
| Store bursts | 2 per cycle | 2.000 | bench workload |
| Commits | 1 per cycle sustained | 1.000 | bench workload |
| Latency | forwarded data or miss within 5 cycles | 5 cycles, compared every cycle with the reference model | bench |
| Store visibility | a load in the next cycle sees the store | seen from the same cycle on | bench forward |
| I/O budgets | 420, 470, 515 ps in, 470, 420 ps out, APB 4 ns | constrained as specified, sdc 23 of 23 items, met at SS | r04 sign-off |
| Clock slew at TT | 60 ps | 45.7 ps at a macro clock pin, clocks 16 of 16 items | r04 sign-off |
| Static IR drop | 3% per rail, 1.2 mW per macro | 1.60% on VDD, 1.31% on VSS at 162.9 mW (estimate, typical-only macro view) | r04 sign-off |
| Coverage | 90% of lines and branches | 100% of 430 lines, 100% of 149 branches | r04 sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | r04 sign-off mutants |

Timing and power around the register files rest on the kit's typical-only
macro view, so those figures are estimates.

## Status

The design is **signed off**: the full run of `signoff` on the layout of run
r04 ended in SIGNOFF PASS (28 checks passed, the rest not applicable), and the
project's own checks passed on the same flow built from a clean clone in CI,
whose routed DEF is byte for byte the one that was signed off.
`signoff/pending` is empty. The figures of that run are recorded in
`runs/signoff.csv`.

- The RTL is frozen at commit 5504752. A later RTL change needs a reason from a
  report, a review or a failing test, named in its commit message.
- The flow builds from a clean checkout to GDS in about 11 minutes at four
  threads, and CI runs it at full size through detailed routing and GDS.
- Sign-off is flat: the block is one level, so its timing is flat timing.
- Own checks that stand beside sign-off: SLVT cells (`check-slvt`), floorplan
  and scan targets (`check-floorplan`), routed layout against the pending list
  (`check-route`), placed and routed slack (`check-slack`), the scan shift
  through all 32 chains (`scan-sim`) and the four-state reset check of the
  control outputs (`xcheck`).

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command of CI: testbench and mutants, the flow at full size to GDS, early sign-off, the own checks and equivalence of the routed netlist with the RTL |
| `make gds` | Kit set-up, synthesis, floorplan, placement, clock tree, routing, fill and GDS under `build/` |
| `make signoff` | Builds everything, runs the full sign-off, then the own checks |
| `make bench` | Sign-off's design and testbench checks only |
| `make model` | The two protocol models (needs the rumur package, outside CI) |
| `make sim TEST=forward` | One testbench run in the simulator |

Every stage redoes only when the content of its inputs changes. The sign-off
command `signoff` is a required tool. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
`tools/README.rst`. The documents are in `doc/`: the specification
(`plan.rst`), the interface (`interface.rst`), the integration notes, the
design review and the protocol models.

## Hand-off views

`make gds` leaves in `build/sfc/` the GDS (`final.gds`), the routed netlist
(`final.v`), the routed DEF (`final.def`) and the parasitics
(`6_final.spef`). `make views` writes the abstract LEF and one Liberty timing
model per corner (SS, TT, FF) from the routed database into
`build/sfc/views/`. The constraints are `constraints/sfc.func.sdc` and
`constraints/sfc.shift.sdc`. The timing models leave out the exceptions
between the two clocks, so they can be pessimistic on the APB crossing.
