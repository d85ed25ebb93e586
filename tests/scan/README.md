# Scan shift simulation

The scan shift test runs the routed netlist of a level in the simulator and checks that every scan
chain shifts at its expected length. The tile has 16 chains of SDFH flip-flops. Each flip-flop
passes its scan input to QN, so every stage inverts, and a buffer drives each `scan_out` bit. The
quadrant has 16 chains, each running through the same chain of tile 0 to tile 7 in turn, with a
lock-up latch (DLLx1, transparent while the clock is low) after each tile, and then through a
segment of the top's own flip-flops to `scan_out`. A lock-up latch adds no cycle.

The make targets are in `tools/scan_sim.mk`. You run them from the repository's root, and the
results go to `build/scan_sim/`.

| Target | Netlists | Passes when |
| --- | --- | --- |
| `scan-shift-tile` | the routed tile | every chain shifts at its length, twice: with `rst_n` high, and with `rst_n` toggling during the shift |
| `scan-shift-quadrant` | the routed quadrant with the routed tile | every chain shifts at its length |
| `scan-shift-bad` | a copy of the routed tile with two scan inputs of chain 3 swapped | the check fails on chain 3 with a measured length 300 short |

## Expected lengths

`expect_chains.py` reads the netlist and the order table that the scan stitch wrote
(`scan_chains.tsv`, columns chain, position, instance). The expected length of a chain is the
number of its scan flip-flops, with a tile counted at the length of its own chain. The polarity
is inverted when the chain holds an odd number of inverting stages. These are the flip-flops and
any inverters that the layout put on the links between them.

The script traces each link back from a scan input, through buffers and inverters, and reports a
structural issue where the driver is not the element before it in the table. It also reports any
scan flip-flop or clock gate whose SE pin is not driven from `scan_en`, and counts the scan
flip-flops that are on no chain. A structural issue fails the test even when the simulation
passes.

## Simulation

The testbench `scan_tb.sv` holds reset for 8 cycles, releases it, raises `scan_en` and shifts a
32-bit LFSR sequence into all chains at once. The sequence is 64 cycles longer than twice the
longest chain. It then takes one capture cycle with `scan_en` low and shifts the same length again
to unload. Inputs change on the falling clock edge, and `scan_out` is sampled just before the
rising edge. In the quadrant, `scan_mode` is held high, so `scan_clk` clocks every register and
`mclk` is held low. Every functional input is tied low.

The simulation runs in four states from X, with the ASAP7 Verilog models read from
`$FLOW_HOME/platforms/asap7/verilog/stdcell`. The kit has models of the RVT cells only. For each
LVT and SLVT cell in the netlist, `expect_chains.py` writes a wrapper that instantiates the RVT
model of the same name, which has the same function. It writes empty modules for cells without
pins, such as tap cells, and fails on any other cell without a model.

## Results

`check_shift.py` measures, on every chain, the smallest lag at which `scan_out` follows `scan_in`
or its inverse on every cycle up to the end of the load, with no X or Z. It compares the lag and
polarity with the expectation. After the capture it checks the unloaded frame for X, counts the
captured bits that differ from the loaded ones, and checks that the chain still shifts at its
length. The report is written to `report.txt` in each level's folder.

| Column | Meaning |
| --- | --- |
| flops, latches, blocks | elements of the chain in the order table |
| expected | number of scan flip-flops on the chain, through every tile |
| measured | lag found in the simulation, or `-` where none matches |
| inverted | measured polarity |
| capture changed | bits of the captured frame that differ from the loaded ones, for information |

The capture check finds X and broken chains after a capture. It does not compare the captured
values with the design's function, which the function and equivalence checks cover.

Each level's folder keeps a checksum of its inputs (netlists, tables and these scripts), and the
simulation runs again only when that content changes. A missing netlist or table, a simulator
error or an unreadable trace fails the target.
