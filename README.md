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

**Status: both levels are signed off (SIGNOFF PASS).** `make signoff` rebuilt both levels from a
fresh clone of commit 5ef7ce7 to GDS and ran the sign-off command and the project's checks (153.7
minutes; excerpt in `runs/signoff_end_to_end.txt`). The tile's run gave SIGNOFF PASS (26 checks).
The quadrant's run passed 28 checks, DRC, LVS, IR, power, levels and the timing audits among them,
and failed only `record`: its figures had moved from the ones recorded for run 11 (setup +40.0 ps
against +20.2 ps, cell area 4,941 against 5,133 um2), and five figures had never been recorded,
since run 11's power and audits had not finished in its full run. A second full run of the quadrant
on the same layout, with `--record`, renewed its rows of `runs/signoff.csv` and gave SIGNOFF PASS
(29 checks, 84 minutes; `runs/quadrant_run15_signoff.txt`). Flat timing across the hierarchy, a
project check, still misses by a few picoseconds (below). The RTL is frozen (see below).

The figures below come from the end-to-end run unless a row says otherwise; the quadrant's second
run gave the same timing, IR and power figures. The quadrant's layout is run 15 in `runs/runs.csv`.
Commits after 5ef7ce7 change only comments, documents, records and CI's step runner, not what the
layout is built from.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, tile | slack at least 0 | +52.0 ps | tile sign-off, `make signoff` |
| Hold at SS and FF, tile | slack at least 0 | +31.9 ps SS, +9.0 ps FF | tile sign-off, `make signoff` |
| Setup at SS, quadrant | slack at least 0 | +40.0 ps | quadrant sign-off, tiles by their views, `make signoff` |
| Hold at SS and FF, quadrant | slack at least 0 | func +11.1 ps SS, +5.0 ps FF; shift +8.7 ps SS, +3.1 ps FF | quadrant sign-off, tiles by their views, `make signoff` |
| Flat timing across the hierarchy | slack at least 0 | **setup -5.7 ps (func, SS, 25 endpoints), hold -3.1 ps (shift, FF, 118 endpoints): missed** | `make flat-timing` in `make signoff` |
| Host port budgets | 410 ps in and out | in the quadrant's SDC; `sdc` passes | quadrant sign-off |
| PHY port budgets | 360 ps in and out | in the quadrant's SDC; `sdc` passes | quadrant sign-off |
| Read latency | at most 6 cycles | 3 | testbench `+test=workload` |
| Throughput a tile | at least 281.6 Gb/s | 281.63 | testbench `+test=workload` |
| Masked-write interval | at most 8 cycles | 6.49 | testbench `+test=masked`, `+test=workload` |
| SLVT share | at most 25% a level | tile 1.9%, top 0.4% | `flow/report_cells.py` on the routed DEFs |
| Static IR drop, tile | at most 0.5% | 0.38% VDD, 0.37% VSS | tile sign-off |
| Static IR drop, quadrant | at most 2.0% | 1.36% VDD, 1.26% VSS, fed at the 87 bumps | quadrant sign-off (1.36% in its figures), `flow/ir_map.py` per rail |
| Tile utilization over core less keep-out | 52% | 49.4% (44.9% of the whole core) | `flow/report_cells.py` |
| Tile cells | 48,000 setting (72,000 synthesized) | 32,283 synthesized, 41,334 placed | tile sign-off |
| Top cells | 30,000 setting | 15,971 synthesized, 43,247 placed | quadrant sign-off |
| Clock insertion and skew, tile | recorded | 233.8 to 251.8 ps at SS (17.9 ps apart), 131.2 to 146.3 ps at FF | `flow/report_clock.tcl` |
| Clock insertion and skew, top | recorded | top registers 577.6 to 610.0 ps at SS (32.4 ps apart); tiles' registers 34.2 ps later on average, 20.0 ps apart | `flow/report_clock.tcl` |
| Line and branch coverage | 90% | 100% and 100% | testbench, coverage check |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 18 of 20 (quadrant draw) | mutant check |
| Scan shift through every chain | every chain at its length | 16 of 16 tile chains, 16 of 16 quadrant chains (8,253 to 8,262 stages) | `make scan-shift-tile scan-shift-quadrant` |
| Control outputs known after reset | no X | pass at RTL and on the synthesized and routed netlists of both levels | `make xprop` |
| DRC, LVS, routing | clean | pass at both levels | sign-off |
| Power under the virus workload | recorded | tile 13.7 mW; quadrant 136.4 mW (each tile at its own run's 13.7 mW) | sign-off |

The per-rail IR maps of the virus run are `runs/ecc_tile_VDD_ir.png`,
`runs/ecc_tile_VSS_ir.png`, `runs/ecc_quadrant_VDD_ir.png` and
`runs/ecc_quadrant_VSS_ir.png` (made by `flow/ir_map.py` in `make signoff`). The routed quadrant
(run 15) is drawn in `runs/ecc_quadrant_route.png` and, around its middle channel, in
`runs/ecc_quadrant_route_middle.png` (made by `flow/quadrant_picture.tcl`).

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
  own, and SIGNOFF PASS (`runs/tile_second_pass.rst`, and again in `make signoff`).
- The quadrant: scan through the tiles and the top's segment with lock-up
  latches in the RTL, the clock mux without its consensus term, the clock tree
  balanced against the tiles' insertion delay, hold repaired in both modes,
  routing on M2 to M7, the grid fed from the bump array, GDS, and SIGNOFF PASS
  on run 15 (`runs/quadrant_first_pass.rst`).
- `make signoff` from a clean checkout, end to end (`runs/signoff_end_to_end.txt`).
- The project's own checks: flat timing, scan shift simulation, the
  four-state reset check, SLVT share, utilization, clock insertion and skew,
  and the IR maps, each seen to fail on a bad input.
- CI: 9 steps in three chains side by side, all passing in 14.0 minutes on a fresh
  clone of 8e1d440 with an empty HOME (18.5 minutes on 9be6ab9 beside a sign-off run).

Open. The misses that a check measured stand in `signoff/pending` with their
figures and causes:
- Flat timing of the quadrant (`flat-timing`): setup -5.7 ps at SS in func
  mode from `host_rd_ready` into the tiles' return buffers (25 endpoints), and
  hold -3.1 ps at FF in shift mode from the PHY write registers to
  `phy_wr_cw` (118 endpoints). In flat timing the port budgets count from the
  mean arrival over the tiles' registers too, which the top's tree leaves
  34 ps later than its own at SS, so every port's window moves against the
  top's registers. Inside the tiles flat timing agrees with the tile alone.

Not yet run:
- `make signoff` has not run again since the quadrant's figures were recorded, so no end-to-end
  run has yet shown the quadrant's `record` check passing against the renewed rows.

## Building and checking

The test command is `make ci`, which `.ci/run` calls. It runs these steps in three chains side
by side (`tests/run_steps.sh`), and counts them:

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
reports with their bad cases. It runs outside CI; on a fresh clone of 5ef7ce7
with `SIGNOFF_JOBS=12` it took 153.7 minutes. The stage targets of each level (`tile-*`, `quadrant-*`), and the tools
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
