# Illampu-KEY

Illampu-KEY is a ratio chroma keyer with clean-plate foreground
reconstruction, hardened as one block (`keyer`) on ASAP7 at 1.0 GHz. It takes
two 10-bit RGB pixels per clock from the input crossbar together with the
matching clean-plate pixels, and gives the mixer a 12-bit alpha and a 12-bit
foreground per pixel at a fixed latency of 22 clocks. Four 2048x39 SRAMs hold
two plate lines, two 64x256 SRAMs hold two banks of flare coefficients for 64
screen regions, and a 32-bit AHB-Lite port on its own 400 MHz clock holds the
settings.

![routed keyer](doc/images/keyer_routed.png)

**Signed off:** `signoff run signoff/keyer.toml` ended `SIGNOFF PASS` on the
routed full-size keyer in the func and shift modes at the slow, typical and
fast corners (29 checks passed, 4 not applicable), on the database that
`make eco` builds from commit 02fe3cb. Its console output is
`runs/signoff_first_pass.txt`; the records are in runs/.

RTL freeze: the RTL is frozen at commit 4e15205. rtl/ has not changed since,
and every later change (bench, constraints lists, flow) leaves it as it is.

## Targets and results

Figures come from the run and commit named beside them. The picture above
is drawn by `flow/route_image.tcl` from the final database of the commit
02fe3cb flow (signal wires on M3 to M7 over the macro outlines) and scaled by
`make route-report`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput | 2.0 Gpixel/s | 2.0 | `signoff run`, bench `test=workload` | 02fe3cb |
| latency | at most 27 vid_clk cycles | 22 | `signoff run`, bench `test=workload` | 02fe3cb |
| vid_clk setup, SS 0.63 V 100 C, 5% OCV, 30 ps | WNS 0 at 1.0 ns | +17.2 ps, extracted | `signoff run` (slack) | 02fe3cb |
| shift mode setup, SS | WNS 0 at 10 ns | +287.8 ps | `signoff run` (slack) | 02fe3cb |
| hold at FF | 0 | +8.9 ps, both modes | `signoff run` (slack) | 02fe3cb |
| clock insertion and skew, every vid_clk sink | 350 ps, 80 ps | SS 212.6 to 288.3 ps, skew 75.7 ps; FF 133.2 to 179.7 ps, skew 46.5 ps | `checks/clock_tree.tcl` on the final database | 02fe3cb |
| clock pin slew | 60 ps at TT | 35.7 ps | `signoff run` (clocks) | 02fe3cb |
| port budgets | the specification's limits | met; vid_clk port registers within 39.3 ps of the mean at SS | `signoff run` (sdc, clocks) | 02fe3cb |
| cells | about 51,000 | 63,927 logic cells (68,892 synthesized, 80,197 placed with the tree, repair and taps) | `signoff run` (size, placement) | 02fe3cb |
| SLVT share | at most 32% | 6.6% of cells | `checks/vt_share.py` on the final netlist | 02fe3cb |
| outline aspect | 1.3 to 1.6 | 1.441 (die 260.28 x 180.63 um) | `signoff run` (goals) | 02fe3cb |
| starting utilization | 54% | 54.01% (57.4% at the end) | `checks/utilization.py`, `signoff run` (placement) | 02fe3cb |
| coverage | 90% of lines and branches | 99.3% lines, 98.1% branches | `signoff run` (coverage) | 02fe3cb |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff run` (mutants) | 02fe3cb |
| routing | no violation, signals on M2 to M7 | 0 markers after 8 passes; 363,276 um, 741,303 vias | `make route`, `signoff run` (routing) | 2cb59e1, 02fe3cb |
| DRC, LVS | clean | drc and lvs pass (deck on 103 of 513 windows) | `signoff run` (drc, lvs) | 02fe3cb |
| IR drop | under 3% a rail | VDD 2.19%, VSS 1.65%, fed at the chip's bumps | `signoff run` (ir) | 02fe3cb |
| power | no limit | 71.68 mW at TT on `test=workload` (macros 44.9 mW) | `signoff run` (power) | 02fe3cb |
| layers | signals on M1 to M7, M8 and M9 power | signals on M2 to M7 | `signoff run` (routing) | 02fe3cb |

## Status

Closed: the specification, the model, the RTL and its testbench, the
constraints, the flow from synthesis to GDS (scan, clock trees, routing,
timing ECO), the full `signoff` run in both modes, and the project's own
checks on the final layout. `make signoff` rebuilds every result from a clean
checkout and runs them all; `make handoff` writes the views for chip
integration.

Open or limited, each written down in runs/first_pass.rst:

- The DRC deck ran on 103 of the die's 513 windows, drawn by the command; the
  other windows have not been checked.
- The `rtl` check rests on 20,000 random cycles for 1,218 of 22,211 compare
  points (the lane ratio products); the rest is proved.
- Timing through the SRAM macros uses their typical-only views.
- Not started: the ECO for the kit update.
- Known weaknesses of the design are listed in *Illampu-KEY design review*
  (DR-14 and DR-15: after a frame with missing lines, resynchronization can
  restart a frame apart when the plate source is not paced to the video) and
  stay as the model's two strict expected failures. The cell count is 25%
  over the plan's estimate of 51,000.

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

    make signoff

builds the rest (clock tree, route, final report, timing ECO, GDS; about two
hours on 8 threads) and runs the whole `signoff run signoff/keyer.toml`, the
project's own checks on the final layout (scan shift, four-state, clock tree
at both corners, SLVT share, utilization) and `make check-faults`, which shows
each own check failing on a bad input of its own.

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
