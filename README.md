# vratsa-ecc

The on-die ECC encoder and decoder quadrant of an HBM base die, in ASAP7 at
1.1 GHz (909 ps). Eight identical tiles, one per pseudo-channel, protect
256-bit bursts with an RS(35,32) code over GF(2^8) that corrects one symbol
and detects two, and merge masked writes by read-modify-write. The quadrant
top registers every PHY-side bus once, decodes in-band configuration packets
and keeps each tile's error counts and first failing address. The tile
`ecc_tile` is hardened and placed eight times in a row under the top
`ecc_quadrant`.

![Routed tile, with the TSV keep-out at its northeast corner](runs/ecc_tile_route.png)

**Status: the tile is signed off; the quadrant is not.** Both levels are
routed to GDS from committed files and have had a full sign-off run in both
modes at every corner. The tile's run gave SIGNOFF PASS. The quadrant's run
failed on one hold endpoint in shift mode (1.6 ps) and on V6 cut spacing in
its grid. Its power, IR drop and levels checks, which could not run beside
the tile's run, passed when run again, and so did its four timing audits
(`sdc`, `exceptions`, `clocks`, `constrained`), which had timed out after an
hour in the full run and took 66 minutes. The RTL is frozen (see below).
The figures below come from the runs in `runs/runs.csv`: the tile's second pass on commit 6e5cb71 (its sign-off
repeated on a7b0a24's configuration), the quadrant's run 11 on commit
30f890d, the project's own checks on the same layouts, and the testbench and
mutant runs of the sign-off runs. Commit 0f7433e then fixed the grid's V6
spacing; its layout (run 12) is routed but not yet signed off.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, tile | slack at least 0 | +52.0 ps | tile sign-off |
| Hold at SS and FF, tile | slack at least 0 | +31.9 ps SS, +9.0 ps FF | tile sign-off |
| Setup at SS, quadrant | slack at least 0 | +20.2 ps | quadrant sign-off, tiles by their views |
| Hold at SS and FF, quadrant | slack at least 0 | func: pass at SS, TT and FF; **shift: -1.6 ps at FF on `host_rd_ready[0]`, one endpoint: missed** | quadrant sign-off, tiles by their views |
| Flat timing across the hierarchy | slack at least 0 | **setup -41.2 ps (func, SS), hold -2.2 ps (shift, FF): missed** | `make flat-timing` on run 11 |
| Host port budgets | 410 ps in and out | in the quadrant's SDC; `sdc` passes | quadrant sign-off, audits run again |
| PHY port budgets | 360 ps in and out | in the quadrant's SDC; `sdc` passes | quadrant sign-off, audits run again |
| Read latency | at most 6 cycles | 3 | testbench `+test=workload` |
| Throughput a tile | at least 281.6 Gb/s | 281.63 | testbench `+test=workload` |
| Masked-write interval | at most 8 cycles | 6.49 | testbench `+test=masked`, `+test=workload` |
| SLVT share | at most 25% a level | tile 1.9%, top 0.3% | `flow/report_cells.py` on the routed DEFs |
| Static IR drop, tile | at most 0.5% | 0.38% VDD, 0.37% VSS | tile sign-off |
| Static IR drop, quadrant | at most 2.0% | 1.34% VDD, 1.25% VSS, fed at the 87 bumps | quadrant sign-off |
| Tile utilization over core less keep-out | 52% | 49.4% (44.9% of the whole core) | `flow/report_cells.py` |
| Tile cells | 48,000 setting (72,000 synthesized) | 32,283 synthesized, 41,334 placed | tile sign-off |
| Top cells | 30,000 setting | 15,971 synthesized, 46,739 placed | quadrant sign-off, run 11 |
| Clock insertion and skew, tile | recorded | 233.8 to 251.8 ps at SS (17.9 ps apart), 131.2 to 146.3 ps at FF | `flow/report_clock.tcl` |
| Clock insertion and skew, top | recorded | top registers 545.5 to 583.5 ps at SS; tiles' registers 41.7 ps later on average, 57.3 ps apart | `flow/report_clock.tcl` |
| Line and branch coverage | 90% | 100% and 100% | testbench, coverage check |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 18 of 20 (quadrant draw) | mutant check |
| Scan shift through every chain | every chain at its length | 16 of 16 tile chains, 16 of 16 quadrant chains (8,253 to 8,262 stages) | `make scan-shift-tile scan-shift-quadrant` |
| Control outputs known after reset | no X | pass at RTL and on the synthesized and routed netlists of both levels | `make xprop` |
| DRC, LVS, routing | clean | tile: pass; quadrant: LVS and routing pass; **DRC: 40,270 V6 spacing markers in the grid's M2-to-M7 stacks: missed** | sign-off |
| Power under the virus workload | recorded | tile 13.7 mW; quadrant 135.7 mW (each tile at its own run's 13.7 mW) | sign-off |

The per-rail IR maps of the virus run are `runs/ecc_tile_VDD_ir.png`,
`runs/ecc_tile_VSS_ir.png`, `runs/ecc_quadrant_VDD_ir.png` and
`runs/ecc_quadrant_VSS_ir.png`. The routed quadrant is drawn in
`runs/ecc_quadrant_route.png` and, around its middle channel, in
`runs/ecc_quadrant_route_middle.png`.

## What is closed and what is open

Closed:
- Specification, interface document and design review (`doc/`), Python
  reference models and Murphi models of the command stream (`model/`).
- Full RTL of both levels, and the quadrant testbench with eleven runs that
  pass, with 100% line and branch coverage and the mutant bars met.
- RTL freeze, declared on commit 3591b7a, the last commit that changed
  `rtl/`. Later RTL changes need a reason from a report, a review or a
  failing test, recorded in `runs/`.
- The tile: floorplan, grid, scan, clock tree, repair, routing, GDS, LEF
  abstract and one timing view per corner, each written in a session of its
  own, and SIGNOFF PASS (`runs/tile_second_pass.rst`).
- The quadrant: scan through the tiles and the top's segment with lock-up
  latches in the RTL, the clock tree balanced against the tiles' insertion delay,
  routing on M2 to M7, the grid fed from the bump array, GDS and a full
  sign-off run (`runs/quadrant_first_pass.rst`).
- The project's own checks: flat timing, scan shift simulation, the
  four-state reset check, SLVT share, utilization, clock insertion and skew,
  and the IR maps, each seen to fail on a bad input.

Open. The misses that a check measured stand in `signoff/pending` with their
figures and causes:
- Quadrant hold in shift mode at FF (`ecc_quadrant:slack:hold/shift/FF`):
  -1.6 ps from `host_rd_ready[0]` into tile 0. The tile's view asks for
  68.8 ps of hold there, and the top's tree clocks the tiles' registers 23 to
  42 ps later on average than its own, 57 ps apart from tile to tile. The next
  step is a hold fix on the routed top, or a closer balance of the tiles'
  clock pins (`runs/quadrant_first_pass.rst`).
- Quadrant DRC (`ecc_quadrant:drc:rule/V6.S.1-2-3`): 40,270 V6 spacing
  markers in the grid's M2-to-M7 stacks. Fixed in commit 0f7433e and not yet
  signed off.
- Flat timing of the quadrant (`flat-timing`): setup -41.2 ps at SS on host
  inputs into the tiles, 4,165 endpoints, and hold -2.2 ps at FF in shift
  mode on `host_rd_ready[0]`. In flat timing the port budgets count from the
  mean arrival over the tiles' registers too, which the top's tree leaves
  about 40 ps later than its own. Inside the tiles flat timing agrees with
  the tile alone (setup +51.7 against +52.0 ps, hold +9.0 ps at FF).

Not yet run, or not yet met:
- `make signoff` has not been run end to end. Its steps ran one by one from
  committed files, and a rebuild of the tile gave the same layout.
- CI took 34 minutes on a fresh clone with an empty HOME (9 steps, all
  passed), against an aim of 20.

## Building and checking

The test command is `make ci`, which `.ci/run` calls. It runs, and counts:

- the sign-off command's function checks (lock, design, bench, coverage,
  mutants) at both levels;
- the tile's synthesis and layout through detailed placement, with a gate
  that fails on an unconstrained endpoint, a constraint that matches nothing,
  an illegal placement or macro and an unconnected supply pin, shown failing
  on a bad constraints file;
- the floorplan and scan check on the placed tile (`flow/check_plan.py`),
  shown failing on a bad DEF;
- the equivalence proof of the placed tile against its RTL, shown failing on
  a netlist with one gate changed;
- the sign-off command's early run on the placed tile and on the quadrant's
  synthesized netlist;
- the four-state reset check of both levels at RTL, shown failing on an RTL
  copy with one valid register left out of reset.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the tile and then on the quadrant, and runs flat timing,
the scan shift simulation, the four-state reset check and the layout
reports with their bad cases. It runs outside CI and should take about four
hours. It has not yet been run end to end: the runs above ran its steps one
by one from committed files, and a rebuild of the tile gave the same DEF,
LEF and Liberty views byte for byte. The stage targets of each level (`tile-*`, `quadrant-*`), and the tools
that run each step, are listed in `tools/README.rst`. Build products go to
`build/`, which may be a link to a cache folder and is never committed.

The project needs these installed tools: the `signoff` command, which is
the project's sign-off (only its SIGNOFF PASS counts as signed off); the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and steps; OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform; OpenROAD for pictures; Verilator; Python 3 with
PyYAML, and Debian's `python3-matplotlib` for the IR maps; and, for
`make model`, rumur.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Quadrant testbench and its runs |
| `model/` | Python reference models and Murphi models of the ordering rules |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, power grid, scan, placement, report and check scripts, and the flow's settings by level |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, the locked limits, design descriptions and the pending list |
| `doc/` | Specification, interface and design review |
| `runs/` | Run table, run records, report excerpts and pictures |
| `tests/` | The project's own checks (scan shift, reset X), their bad cases, and the CI step runner |
