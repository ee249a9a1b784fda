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

The block is **not signed off**. The design has been placed at full size; the
clock tree, routing and the full `signoff` run are open (see Status).

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput | 2.0 Gpixel/s | 2.0 | `signoff --only bench`, run `test=workload` | see runs/ |
| latency | at most 27 vid_clk cycles | 22 | `signoff --only bench` | see runs/ |
| vid_clk setup at SS, 0.63 V, 100 C, OCV 5% | 1.0 ns, WNS 0 | placed: see runs/ | placement | see runs/ |
| cells | about 51,000 | see runs/ | synthesis | see runs/ |
| outline aspect | 1.3 to 1.6 | 1.429 (die) | floorplan | see runs/ |
| starting utilization | 54% | 54.07% | floorplan | see runs/ |

## Status

| item | state |
|---|---|
| specification, interface, design review | written, doc/ |
| reference model and vectors | model/, 65 tests pass, 2 listed misses |
| RTL | rtl/, all units |
| testbench | tb/, 12 runs, pass in `signoff` |
| coverage | 99.3% lines, 98.1% branches |
| mutants | pass the bars; survivors listed in runs/ |
| constraints | constraints/, func and shift |
| flow to placement | flow/, Makefile |
| clock tree, routing, GDS, full sign-off | open |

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
