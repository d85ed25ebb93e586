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

**Status: signed off, commit 05ce824.** One `make signoff` run on a fresh clone of
05ce824, without `--record`, gave SIGNOFF PASS at both levels with the `record` check
passed, and every project script in it passed (`runs/closing_signoff.rst`, excerpt in
`runs/closing_signoff.txt`). Release 1.0 is commit 82ec258 (`runs/release_1_0.rst`);
05ce824 builds the same layouts, byte for byte, and differs from it only in documents
and in how the report and view scripts read the libraries. What stays open is listed
below, under What is closed and what is open.

The layouts are tile run 16 and quadrant run 18. Every figure below comes from the
release run on 82ec258 unless its row names another run; the closing run on 05ce824
gave the same figures, and its `record` check compared them. Later commits change only
documents and records. For hand-off, read `doc/integration.rst`; the tools and which
one runs each step are in `tools/README.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, tile | slack at least 0 | +20.4 ps | tile run 16, sign-off `slack` |
| Hold at SS and FF, tile | slack at least 0 | +30.6 ps SS, +8.8 ps FF | tile run 16, sign-off `slack` |
| Setup at SS, quadrant | slack at least 0 | +41.9 ps | quadrant run 18, sign-off `slack` (tiles by their views) |
| Hold at SS and FF, quadrant | slack at least 0 | func +29.8 ps SS, +2.5 ps FF; shift +29.8 ps SS, +1.2 ps FF | quadrant run 18, sign-off `slack` |
| Clock slew | at most 60 ps | 43.0 ps worst, at a lock-up latch at TT | quadrant run 18, sign-off `clocks` |
| Flat timing across the hierarchy | slack at least 0 | setup +21.0 ps (func, SS); hold +4.8 ps (func and shift, FF) | `make flat-timing` on run 18 with sign-off's extraction of both levels |
| Host port budgets | 410 ps in and out | in the quadrant's SDC, counted from the top's registers | quadrant sign-off `sdc` |
| PHY port budgets | 360 ps in and out | in the quadrant's SDC | quadrant sign-off `sdc` |
| Read latency | at most 6 cycles | 3 | testbench `+test=workload` |
| Throughput a tile | at least 281.6 Gb/s | 281.63 | testbench `+test=workload` |
| Masked-write interval | at most 8 cycles | 6.49 | testbench `+test=masked`, `+test=workload` |
| Tile die | at most 19,550 um2 | 19,534.9 um2 (170.64 x 114.48 um) | tile run 16, sign-off `goals` |
| Quadrant die | at most 188,000 um2 | 185,470 um2 (1,443.12 x 128.52 um) | quadrant run 18, sign-off `goals` |
| Tile utilization over core less keep-out | 51% to 53% | 52.5% (47.7% of the whole core) | `flow/check_plan.py` on the routed tile |
| Static IR drop, tile | at most 0.5% | 0.379% VDD, 0.400% VSS | tile run 16, sign-off `ir` |
| Static IR drop, quadrant | at most 2.0% | 1.535% VDD, 1.279% VSS | quadrant run 18, sign-off `ir` |
| Combined IR at 1.2 times the workload | at most 3% a rail | 2.296% VDD, 2.015% VSS | `make ir-combined`, `runs/ir_drop.rst` |
| Tile cells | 48,000 setting; about 38,000 planned with the return buffer | 32,172 synthesized, 41,933 placed | tile run 16 |
| Top cells | 30,000 setting; about 18,000 placed planned | 15,971 synthesized, 38,473 placed, of which 10,672 hold buffers | quadrant run 18 |
| Clock, top | recorded | top registers 643.2 ps at SS (38.9 ps apart), 417.6 ps at FF; tiles' registers 15.5 ps later at SS and 9.0 ps at FF, their `clk` pins 6.6 ps apart | `flow/report_clock.tcl`, run 18, flow extraction |
| Line and branch coverage | 90% | 100% and 100% at both levels | coverage check, `runs/bench_mutants.rst` |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 18 of 20 at both levels | mutant check |
| SLVT share | at most 25% a level | 1.5% tile, 0.6% quadrant | `flow/report_cells.py` |
| Power under the virus workload | recorded | tile 13.84 mW, quadrant 135.83 mW with the tiles | sign-off `power` |

The routed tile is drawn in `runs/ecc_tile_route.png`, and the routed quadrant in
`runs/ecc_quadrant_route.png` and, around its middle channel, in
`runs/ecc_quadrant_route_middle.png`. The IR maps of both levels are
`runs/ecc_tile_VDD_ir.png`, `runs/ecc_tile_VSS_ir.png`, `runs/ecc_quadrant_VDD_ir.png`
and `runs/ecc_quadrant_VSS_ir.png`, read in `runs/ir_drop.rst`. The run records are
`runs/quadrant_clock_trunk.rst` (the trunk and the outline), `runs/quadrant_runs17_18.rst`
(hold into the tiles and the latches' clock slew), `runs/rtl_counter_change.rst` (the RTL
change), `runs/release_1_0.rst` (the release run), `runs/closing_signoff.rst` (the run that compared the
recorded figures) and the table `runs/runs.csv`.

## What is closed and what is open

Closed:
- Specification, interface document, integration notes and design review (`doc/`), Python
  reference models and Murphi models of the command stream (`model/`).
- Full RTL of both levels, and the quadrant testbench with eleven runs that pass, with 100% line
  and branch coverage and the mutant bars met. The RTL is frozen; the return buffer's count and
  the locator's unused output were changed after the freeze for the reason recorded in
  `runs/rtl_counter_change.rst`.
- The tile at the 52% outline, sized from its measured placed area, and the quadrant's designed
  clock trunk (`flow/clock_trunk.tcl`, `flow/clock_balance.tcl`), both signed off (SIGNOFF PASS)
  in the release run.
- Flat timing across the hierarchy, in both modes at both corners, with sign-off's extraction.
- The project's checks: flat timing, scan shift simulation, the four-state reset check,
  threshold share, utilization band, clock insertion and clock power, IR maps, combined IR,
  bump feed points against the routed layout, pin orders, and the hand-off views with their
  Liberty and constraint checks, each seen to fail on a bad input.
- The hand-off set: `make views`, the pin tables in `doc/pins/`, the IR record and the
  integration notes.
- The `record` check: the closing run on 05ce824 compared every recorded figure of both levels
  (19 of the tile's, 20 of the quadrant's) and passed.

Open:
- The trunk did not lower the clock latency, which was its purpose in the plan: the tiles'
  registers sit 30 ps later at SS than with the tree builder's own tree (`runs/quadrant_clock_trunk.rst`).
  It balances the tiles and cut the top's hold buffers from 15,470 to 10,672.
- Hold at FF is thin on the quadrant's own reading: +2.5 ps in func mode and +1.2 ps in shift
  mode, from `host_cmd[279]` into tile 6, with 22 ps of hold uncertainty at the tiles' `clk`
  pins, about 4 ps more than flat timing asks there (`runs/quadrant_runs17_18.rst`). Flat
  timing's worst hold, +4.8 ps, is from the PHY write registers to `phy_wr_cw`, whose
  reference-pin output delays the layout tool times differently from sign-off (integration
  notes, Known limits).
- Setup into the tiles gets no allowance for the derates that the tiles' views leave out
  (specification, Clocking); flat timing checks it.
- The typical-corner views are written but not signed off.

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
- the bad cases of the bump feed-point comparison, the combined IR drop, the
  pin-order tables and the prerequisite check;
- the equivalence proof of the placed tile against its RTL, shown failing on
  a netlist with one gate changed;
- the sign-off command's early run on the placed tile and on the quadrant's
  synthesized netlist;
- the four-state reset check of both levels at RTL, shown failing on an RTL
  copy with one valid register left out of reset.

On a fresh clone of 05ce824 with an empty home folder, `.ci/run` passed 10 of 10 steps in
15 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the tile and then on the quadrant, and runs flat timing,
the scan shift simulation, the four-state reset check and the layout
reports with their bad cases. It also holds the routed tile to its
utilization band, compares the committed bump feed points with the routed
quadrant, and adds the two levels' IR drop at 1.2 times the workload's power.
Before its first step it checks every tool, the flow and the Python modules
listed below (`make prerequisites`), and stops there, naming each one that is
missing. It runs outside CI; on a fresh clone of 05ce824 with
`SIGNOFF_JOBS=12` it took 126.8 minutes. `make views` writes the hand-off
views of both levels (2.6 minutes there), `make views-check` and `make views-sdc-check` compare
them with the layouts' own timing, and `make pin-orders` writes the pin tables
in `doc/pins/` (see `doc/integration.rst`). The stage targets of each level
(`tile-*`, `quadrant-*`), and the tools that run each step, are listed in
`tools/README.rst`. Build products go to `build/`, which may be a link to a
cache folder and is never committed.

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
| `tb/` | Quadrant testbench, its runs and the pending list (all three locked while a release that changes power, area or speed is open) |
| `model/` | Python reference models and Murphi models of the ordering rules |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, power grid, scan, placement, report and check scripts, and the flow's settings by level |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, the locked limits and design descriptions |
| `doc/` | Specification, interface, integration notes, design review and the generated pin tables |
| `runs/` | Run table, run records, report excerpts and pictures |
| `tests/` | The project's own checks (scan shift, reset X), their bad cases, and the CI step runner |
