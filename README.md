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

**Status: not signed off.** The closure work of this revision (a tile at the 52% outline, a
designed clock trunk in the top, and the return buffer's count off `host_rd_ready`) is built and
partly signed off, and these items still miss or have not run:

- Flat timing across the hierarchy misses hold at FF by -1.2 ps in func mode (3 endpoints) and
  -2.3 ps in shift mode (6 endpoints), on `host_wr_data` into tile 7, with sign-off's extraction
  of both levels (`signoff/pending`).
- The quadrant's full sign-off of run 16 (DRC, LVS, IR, power, levels, audits and the record) has
  not finished; its slack and electrical checks pass.
- No `make signoff` run has yet finished on this revision.

The tile of run 16 gave SIGNOFF PASS (27 checks, `runs/tile_run16_signoff.txt`). The figures
below name their runs; the layouts are tile run 16 and quadrant run 16, built from commit 030866d
and rebuilt cell for cell from 499c813. Later commits change only documents, records, checks and
CI, not what the layouts are built from.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, tile | slack at least 0 | +20.4 ps | tile run 16, sign-off |
| Hold at SS and FF, tile | slack at least 0 | +30.6 ps SS, +8.8 ps FF | tile run 16, sign-off |
| Setup at SS, quadrant | slack at least 0 | +43.5 ps | quadrant run 16, sign-off `slack` (tiles by their views) |
| Hold at SS and FF, quadrant | slack at least 0 | func +28.6 ps SS, +5.5 ps FF; shift +28.6 ps SS, +4.9 ps FF | quadrant run 16, sign-off `slack` |
| Flat timing across the hierarchy | slack at least 0 | setup +18.8 ps (func, SS); **hold -1.2 ps (func, FF, 3 endpoints) and -2.3 ps (shift, FF, 6 endpoints): missed** | `make flat-timing` on run 16 with sign-off's extraction |
| Host port budgets | 410 ps in and out | in the quadrant's SDC | quadrant sign-off `sdc` (run 15; not yet run on run 16) |
| PHY port budgets | 360 ps in and out | in the quadrant's SDC | as above |
| Read latency | at most 6 cycles | 3 | testbench `+test=workload` |
| Throughput a tile | at least 281.6 Gb/s | 281.63 | testbench `+test=workload` |
| Masked-write interval | at most 8 cycles | 6.49 | testbench `+test=masked`, `+test=workload` |
| Tile die | at most 19,550 um2 | 19,534.9 um2 (170.64 x 114.48 um) | tile run 16, sign-off `goals` |
| Quadrant die | at most 188,000 um2 | 185,470 um2 (1,443.12 x 128.52 um) | quadrant run 16, floorplan |
| Tile utilization over core less keep-out | 51% to 53% | 52.5% (47.7% of the whole core) | `flow/check_plan.py` on the routed tile |
| Static IR drop, tile | at most 0.5% | 0.379% VDD, 0.400% VSS | tile run 16, sign-off |
| Static IR drop, quadrant | at most 2.0% | not yet run on run 16 (1.36% on run 15) | |
| Combined IR at 1.2 times the workload | at most 3% a rail | not yet run on run 16 | `make ir-combined` |
| Tile cells | 48,000 setting; about 38,000 planned with the return buffer | 32,172 synthesized, 41,933 placed | tile run 16 |
| Top cells | 30,000 setting; about 18,000 placed planned | 15,971 synthesized, 37,954 placed, of which 10,192 hold buffers | quadrant run 16 |
| Clock, top | recorded | top registers 644.7 ps at SS (37.8 ps apart), 419.1 ps at FF; tiles' registers 15.6 ps later at SS and 9.1 ps at FF, their `clk` pins 12.5 ps apart | `flow/report_clock.tcl`, run 16, flow extraction |
| Line and branch coverage | 90% | 100% and 100% at both levels | coverage check, `runs/bench_mutants.rst` |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 18 of 20 at both levels | mutant check |
| SLVT share | at most 25% a level | not yet measured on run 16 (1.9% and 0.4% on run 15) | `flow/report_cells.py` |
| Power under the virus workload | recorded | tile 13.84 mW | tile run 16, sign-off |

The routed tile is drawn in `runs/ecc_tile_route.png`, and the routed quadrant (run 16) in
`runs/ecc_quadrant_route.png` and, around its middle channel, in
`runs/ecc_quadrant_route_middle.png`. The run records are `runs/quadrant_clock_trunk.rst` (the
trunk and the outline), `runs/rtl_counter_change.rst` (the RTL change) and the table
`runs/runs.csv`.

## What is closed and what is open

Closed:
- Specification, interface document, integration notes and design review (`doc/`), Python
  reference models and Murphi models of the command stream (`model/`).
- Full RTL of both levels, and the quadrant testbench with eleven runs that pass, with 100% line
  and branch coverage and the mutant bars met. The RTL is frozen; the return buffer's count and
  the locator's unused output were changed after the freeze for the reason recorded in
  `runs/rtl_counter_change.rst`.
- The tile at the 52% outline, sized from its measured placed area, with SIGNOFF PASS (run 16).
- The quadrant's designed clock trunk (`flow/clock_trunk.tcl`, `flow/clock_balance.tcl`), with
  the tiles' registers balanced against the top's, and its layout to GDS (run 16).
- The project's checks: flat timing with the port reference among the top's registers, scan
  shift simulation, the four-state reset check, threshold share, utilization band, clock
  insertion and clock power, IR maps, combined IR, bump feed points against the routed layout,
  pin orders, and the hand-off views with their Liberty check, each seen to fail on a bad input.

Open:
- Flat timing hold at FF on `host_wr_data` into tile 7 (above, and `signoff/pending` with the
  attempts made).
- The quadrant's full sign-off and `make signoff` end to end on this revision.
- The trunk did not lower the clock latency, which was its purpose in the plan: the tiles'
  registers sit 32 ps later at SS than with the tree builder's own tree (`runs/quadrant_clock_trunk.rst`).
  It balances the tiles and cut the top's hold buffers from 15,470 to 10,192.
- Release 1.0 is not cut.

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
  shown failing on a bad DEF and on a tile below the utilization band;
- the bad cases of the bump feed-point comparison, the combined IR drop and
  the pin-order tables;
- the equivalence proof of the placed tile against its RTL, shown failing on
  a netlist with one gate changed;
- the sign-off command's early run on the placed tile and on the quadrant's
  synthesized netlist;
- the four-state reset check of both levels at RTL, shown failing on an RTL
  copy with one valid register left out of reset.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the tile and then on the quadrant, and runs flat timing,
the scan shift simulation, the four-state reset check and the layout
reports with their bad cases. It also holds the routed tile to its
utilization band, compares the committed bump feed points with the routed
quadrant, and adds the two levels' IR drop at 1.2 times the workload's power.
It runs outside CI; on a fresh clone of 5ef7ce7 with `SIGNOFF_JOBS=12` it took
153.7 minutes. `make views` writes the hand-off views of both levels, and
`make pin-orders` the pin tables in `doc/pins/` (see `doc/integration.rst`).
The stage targets of each level (`tile-*`, `quadrant-*`), and the tools that
run each step, are listed in `tools/README.rst`. Build products go to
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
| `doc/` | Specification, interface, integration notes, design review and the generated pin tables |
| `runs/` | Run table, run records, report excerpts and pictures |
| `tests/` | The project's own checks (scan shift, reset X), their bad cases, and the CI step runner |
