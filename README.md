# Illampu-KEY

Illampu-KEY is a ratio chroma keyer with clean-plate foreground
reconstruction, hardened as one block (`keyer`) on ASAP7 at 1.0 GHz. It takes
two 10-bit RGB pixels per clock from the input crossbar together with the
matching clean-plate pixels, and gives the mixer a 12-bit alpha and a 12-bit
foreground per pixel at a fixed latency of 22 clocks. Four 2048x39 SRAMs hold
two plate lines, two 64x256 SRAMs hold two banks of flare coefficients for 64
screen regions, and a 32-bit AHB-Lite port on its own 400 MHz clock holds the
settings.

![placed keyer](doc/images/keyer_placed.png)

The block is **not signed off**. The design has been placed at full size, and the
clock tree, routing and the full `signoff` run are open (see Status).

## Targets and results

Figures come from the run and commit named beside them; runs/ holds the
records. The picture above is drawn by `flow/place_image.tcl` from the placed
database of commit 4e15205 and scaled by `make readme-image`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput | 2.0 Gpixel/s | 2.0 | `signoff --only bench`, `test=workload` | e242e08 |
| latency | at most 27 vid_clk cycles | 22 | `signoff --only bench`, `test=workload` | e242e08 |
| vid_clk setup, SS 0.63 V 100 C, 5% OCV, 30 ps | WNS 0 at 1.0 ns | -9.4 ps placed with ideal clocks; +0.03 ps after the clock tree, estimated parasitics | `make place`, `make cts` | 4e15205, 3dd7471 |
| fab_clk setup, 75 ps | WNS 0 at 2.5 ns | +386 ps, placed | `make place` | 4e15205 |
| hold at FF | 0 | +9.4 ps after the clock tree (repair margin 20 ps not reached) | `make cts` | 3dd7471 |
| clock insertion and skew | 350 ps, 80 ps | missed before routing: SS 269.5 to 394.5 ps, skew 125.2 ps; FF skew 104.7 ps (platform clock wire estimate) | `checks/clock_tree.tcl` on `4_cts.odb` | 3dd7471 |
| port budgets | the specification's limits | constrained and judged by `signoff --early` | `make early` | 4e15205 |
| cells | about 51,000 | 63,927 logic cells (68,892 in all) | `make synth` | 4e15205 |
| SLVT share | at most 32% | 0.7% of placed instances | `make place` | 4e15205 |
| outline aspect | 1.3 to 1.6 | 1.441 (die 260.28 x 180.63 um) | `make floorplan` | 4e15205 |
| starting utilization | 54% | 54.01% | `make floorplan-check` | 4e15205 |
| coverage | 90% of lines and branches | 99.3% lines, 98.1% branches | `signoff --only coverage` | 1b97e80 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` | e242e08 |
| routing | no overflow, signals on M2 to M7 | global route: overflow 0, M2 25.0%, M7 0.4%, 479 mm; detailed route not run | `make orfs STEP=do-5_1_grt` | 3dd7471 |
| IR drop | under 3% a rail | open (no routed grid yet) | | |
| layers | signals on M1 to M7, M8 and M9 power | flow routes signals on M2 to M7 | `make floorplan-check` | 4e15205 |

## Status

The block is not signed off. Closed: the specification, the model, the RTL
and its testbench (lock, design, bench, coverage and mutants pass in
`signoff`), the constraints, the flow through placement, and the placed
design within 1% of the period. In work: the clock tree (at SS, 84 ps of skew
under the M5 wire estimate of an earlier trial and 125 ps under the
platform's estimate on the main flow, against 80 ps), routing (global route of the main flow
without overflow at -15.9 ps, hold met; detailed route not yet run on it), GDS and the full
`signoff` run. Not started: the ECO for the kit update. Known weaknesses of the design are listed in
*Illampu-KEY design review* (DR-14 and DR-15: after a frame with missing
lines, resynchronization can restart a frame apart when the plate source is
not paced to the video) and stay as the model's two strict expected failures.

The design is one level, so flat timing is the command's own timing.

## Tools

The project needs the machine's `signoff` command (the sign-off of this
project; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), the ASAP7 platform of the flow, Verilator 5,
Icarus Verilog 13, KLayout and Python 3.11 with pytest.

## Test command

    make ci

runs what CI runs: the model's tests, `signoff run signoff/keyer.toml --only
lock,design,bench,mutants,coverage`, the flow through placement, the
floorplan check of the placed database and `signoff run --early` on it.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module a file |
| tb/ | testbench and the fakeram7_64x256 model |
| model/ | reference model, vector generator and its tests |
| tests/ | test inputs the project writes (cases) and bad inputs of its own checks (faults) |
| constraints/ | SDC of the func and shift modes |
| flow/ | ORFS settings, hooks, floorplan generator, power grid, scan scripts |
| checks/ | the project's own checks beside `signoff` |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table and records of the runs that decided something |
