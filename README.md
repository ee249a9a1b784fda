# Illampu-KEY

Illampu-KEY is a ratio chroma keyer with clean-plate foreground
reconstruction, hardened as one block (`keyer`) on ASAP7 at 1.0 GHz. It takes
two 10-bit RGB pixels per clock from the input crossbar together with the
matching clean-plate pixels, and gives the mixer a 12-bit alpha and a 12-bit
foreground per pixel at a fixed latency of 22 clocks. Four 2048x39 SRAMs hold
two plate lines, two 64x256 SRAMs hold two banks of flare coefficients for 64
screen regions, and a 32-bit AHB-Lite port on its own 400 MHz clock holds the
settings.

![routed keyer after the kit-update ECO](doc/images/keyer_update_routed.png)

**Release 1.0.** Both databases are signed off and handed off from the flow of
commit e33fd2a. The frozen database (the final layout of the commit 02fe3cb
flow, unchanged since) passes `signoff run signoff/keyer.toml`: `SIGNOFF PASS`,
30 checks passed (recorded run of commit ed16211,
`runs/signoff_frozen_recheck.txt`). The kit-update ECO database, which `make
update` builds from the frozen one for the updated kit, passes `signoff run
signoff/keyer_update.toml`: `SIGNOFF PASS keyer-update`, 31 checks passed
(recorded run on the database of commit e33fd2a,
`runs/signoff_kit_update.txt`). `signoff run --release` passes on both
(`runs/signoff_release.txt`). Both recorded rows are in `runs/signoff.csv`.
Release 1.0 is the commit that first carries this paragraph: its RTL, flow,
constraints, committed views and sign-off configurations are those of commit
e33fd2a, on whose tree, with the recorded rows of `runs/signoff.csv`, the
release runs were made; it adds records and documents only.

**Release 1.0.1.** `make signoff` now builds everything that its sign-off
configurations read before it runs them: both databases, the generated
`[frozen]` table and the hand-off views that their `[[rebuilt]]` entries
compare. From a clean checkout of release 1.0 it had ended `SIGNOFF FAIL` in
both configurations, because `build/handoff` was missing. The clock-tree fault
case of the own checks now starts from a clean input that passes (the final
database with its SPEF). RTL, flow, constraints and both databases are those
of release 1.0, and so are its figures. Both configurations pass from a build
folder that held no hand-off views (*Clean rebuild*, "Clean checkout and make
signoff"). Release 1.0.1 is the commit that first carries this paragraph.

**Release 1.1.** Resynchronization no longer
stops the streams for good (*Illampu-KEY specification*, "Resynchronization
in release 1.1"; DR-19 to DR-23), and the register port's copy of the active
flare bank follows the bank that the video reads, also after a fabric reset
(*Illampu-KEY interface*, Register map). The RTL, model and testbench changes
are patches in eco/ that make applies to a copy under build/resync, and rtl/
stays at release 1.0. The 1.1 database is a functional ECO of the kit-update
database (`make resync`): 501 cells added and 474 removed, two timing rounds
and the cut keep-out stage, with a patched netlist equal to the synthesized
1.1 RTL (*Resynchronization ECO*). Built on commit 6a57875, it passes
`signoff run signoff/keyer_resync.toml`: `SIGNOFF PASS keyer-resync`, 30
checks passed (`runs/signoff_resync_bank_fix.txt`, row `keyer-resync` of
`runs/signoff.csv`), and the project's own checks and their fault cases
pass on it. Its generated `[frozen]` table and its hand-off views in
`views/resync/` are those of commit e09d1cd; the views give the same pins as
the kit-update views. The ten further DRC draws (`make -j 4
drc-coverage-resync`) passed on it, which with the sign-off's own sample
checked 266 of the die's 513 windows (*DRC coverage*). The picture of the
1.1 database (`make resync-route-report`) is `doc/images/keyer_resync_routed.png`.
`signoff run signoff/keyer_resync.toml --release` passes on it: `SIGNOFF
PASS keyer-resync`, 31 passed, with the recorded figures
(`runs/signoff_release_resync_bank_fix.txt`). Release 1.1 is the commit that
first carries this paragraph: its sources, eco/ patches, flow, constraints,
committed views and sign-off configurations are those of commit e09d1cd, and
the database was built on commit 6a57875, whose flow inputs are the same; the
release run was made on the tree of commit 8575026. Later commits add records
and documents only.

**Release 1.1.1.** An update that a plate start-of-frame captured before a
fabric reset still takes effect but no longer acknowledges an update
requested after the reset, and the register port's copy of the active flare
bank follows the video's bank also while an update waits (*Illampu-KEY
interface*, Register map; *Illampu-KEY design review*, DR-24 to DR-28). The
change is in the eco/ patches of the RTL, model and testbench. The 1.1.1
database is the functional ECO of the kit-update database that `make resync`
builds on commit 181ad12: 567 cells added and 547 removed, two timing rounds
and the cut keep-out stage, with a patched netlist equal to the synthesized
1.1.1 RTL (*Resynchronization ECO*, "Swap captured before a fabric reset").
It passes `signoff run signoff/keyer_resync.toml`: `SIGNOFF PASS
keyer-resync`, 30 checks passed (`runs/signoff_resync_swap_fix.txt`, row
`keyer-resync` of `runs/signoff.csv`), and the project's own checks and their
fault cases pass on it. Its generated `[frozen]` table and its hand-off views
in `views/resync/` are those of commit abf0257; the views give the same pins
as the kit-update views. The picture of the 1.1.1 database (`make
resync-route-report`) is `doc/images/keyer_resync_routed.png`.
`signoff run signoff/keyer_resync.toml --release` passes on it: `SIGNOFF
PASS keyer-resync`, 31 passed, with the recorded figures
(`runs/signoff_release_resync_swap_fix.txt`). Release 1.1.1 is the commit
that first carries this paragraph: its sources, eco/ patches, flow,
constraints, committed views and sign-off configurations are those of commit
abf0257, and the database was built on commit 181ad12, whose flow inputs are
the same; the release run was made on the tree of commit 44ad50c. Later
commits add records and documents only. The ten further DRC draws of the
1.1.1 database passed, which with the sign-off's own sample checked 266 of
the die's 513 windows (*DRC coverage*).

Which databases carry which fix: the acknowledge of a swap captured before a
fabric reset and the copy of the bank under a waiting request are only in the
1.1.1 database that `make resync` builds from commit 181ad12 on. The release
1.1 database (built on commit 6a57875 with the patch script of that commit)
has the active-bank fix but not these two; the 1.1 database of commit d97b372
has neither. The frozen and kit-update databases of release 1.0 (and 1.0.1)
keep the active-bank fault and the acknowledge fault. The 1.0 databases are
rebuilt unchanged on this tree: the comment fix in `flow/settings/synth.mk`
(commit 13c571a) changes the hash of the synthesis stage, so `make signoff`
builds them again, and rebuilt they gave their committed views byte for byte
and passed sign-off with the recorded figures (*Clean rebuild*). Every script
and patch of the earlier ECOs (the kit-update ECO and the 1.1 flow) is still
used by `make`; none is left over. The patch script now keeps cells that
still drive a scan input; the release 1.1 patch stopped on no such cell, and
its database is rebuilt with the sources and scripts of commit 6a57875.

RTL freeze: the RTL is frozen at commit 4e15205. rtl/ has not changed since;
the kit-update ECO is a script on the frozen database and changes no RTL.

## Targets and results

Frozen figures come from the frozen database of commit 02fe3cb (sign-off run
of commit ed16211, release run on commit e33fd2a); ECO figures from the
kit-update ECO database of commit e33fd2a at the updated kit's raised wire
capacitance (recorded and release runs on that commit). The picture above is
drawn by `flow/route_image.tcl` from the ECO database of commit e33fd2a and
scaled by `make update-route-report`. Release 1.1.1 figures come from the
recorded sign-off run on the database that `make resync` builds on commit
181ad12 and from the own checks on it. The figures of the release 1.1
database (commit 6a57875) are in `runs/table.rst` and `runs/resync_eco.rst`.

| target | specification | frozen (database 02fe3cb) | kit-update ECO (database e33fd2a) | release 1.1.1 (database 181ad12) | run |
|---|---|---|---|---|---|
| throughput | 2.0 Gpixel/s | 2.0 | 2.0 | 2.0 | `signoff run`, bench `test=workload` |
| latency | at most 27 vid_clk cycles | 22 | 22 | 22 | `signoff run`, bench `test=workload` |
| vid_clk setup, SS 0.63 V 100 C, 5% OCV, 30 ps | WNS 0 at 1.0 ns | +17.2 ps | +10.2 ps | +10.6 ps | `signoff run` (slack) |
| shift mode setup, SS | WNS 0 at 10 ns | +303.0 ps | +274.1 ps | +283.1 ps | `signoff run` (slack) |
| hold at FF | 0 | +8.9 ps, both modes | +15.5 ps, both modes | +15.3 ps, both modes | `signoff run` (slack) |
| clock insertion and skew, every vid_clk sink | 350 ps, 80 ps | SS 212.6 to 288.3 ps, skew 75.7 ps; FF 133.2 to 179.7 ps, skew 46.5 ps | SS 224.7 to 284.2 ps, skew 59.4 ps; FF 140.1 to 180.8 ps, skew 40.7 ps | SS 225.7 to 285.2 ps, skew 59.5 ps; FF 140.3 to 181.2 ps, skew 40.9 ps | `checks/clock_tree.tcl` on each final database |
| clock pin slew | 60 ps at TT | 35.7 ps | 39.4 ps | 39.5 ps | `signoff run` (clocks) |
| port budgets | the specification's limits | met; vid_clk port registers within 39.3 ps of the mean at SS | met; within 34.7 ps | met; within 35.2 ps | `signoff run` (sdc, clocks) |
| cells | about 51,000 | 63,927 logic cells (80,197 placed with the tree, repair and taps) | 66,456 logic cells (82,829 placed) | 65,882 logic cells (82,849 placed) | `signoff run` (size, placement) |
| SLVT share | at most 32% | 6.6% of cells | 6.7% of cells | 6.7% of cells | `checks/vt_share.py` on each final netlist |
| outline aspect and area | 1.3 to 1.6, at most 47,100 um2 | 1.441, 47,014 um2 | 1.441, 47,014 um2 (unchanged) | 1.441, 47,014 um2 (unchanged) | `signoff run` (goals) |
| starting utilization | 54% | 54.01% (57.43% at the end) | 57.88% at the end | 57.88% at the end | `checks/utilization.py`, `signoff run` (placement) |
| banned cells of the kit update | none | 6,353 | 0 | 0 | baseline of `make update`, `signoff run` (platform in routing) |
| outline, macros, pins after the ECO | unchanged | - | unchanged; 35 moved standard cells excepted | unchanged; 586 removed, resized or moved standard cells excepted | `signoff run` (frozen) |
| coverage | 90% of lines and branches | 99.3% lines, 98.1% branches | same RTL and bench | 99.8% lines, 98.8% branches (1.1.1 RTL and bench) | `signoff run` (coverage) |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | `signoff run` (mutants) |
| routing | no violation, signals on M2 to M7 | 363,276 um, 741,303 vias, 0 markers | 366,567 um, 760,054 vias, 0 markers | 369,851 um, 763,439 vias, 0 markers | `signoff run` (routing) |
| DRC, LVS | clean | pass; 267 of 513 windows checked over eleven draws | pass; 267 of 513 windows checked over eleven draws | pass; 266 of 513 windows checked over eleven draws | `signoff run` (drc, lvs), `make drc-coverage`, `make drc-coverage-resync` |
| IR drop | under 3% a rail | VDD 2.19%, VSS 1.65% | VDD 2.06%, VSS 1.61% | VDD 2.06%, VSS 1.61% | `signoff run` (ir), fed at the chip's bumps |
| power | no limit | 71.68 mW at TT on `test=workload` | 72.69 mW | 72.71 mW | `signoff run` (power) |
| layers | signals on M1 to M7, M8 and M9 power | signals on M2 to M7 | signals on M2 to M7 | signals on M2 to M7 | `signoff run` (routing) |

## Status

Closed in release 1.0: the specification, the model, the RTL and its
testbench, the constraints, the flow from synthesis to GDS (scan, clock trees,
routing, timing ECO), the kit-update ECO (`make kit`, `make update`, including
the cut keep-out stage that fixed the one DRC marker that a further draw
found), the full `signoff` run of both databases in both modes and their
release runs, the project's own checks on both final layouts, the hand-off
views of both databases (`make handoff`, with a check that both give the chip
the same pins) and the integration notes. Since release 1.0.1, `make signoff`
rebuilds every result, the hand-off views included, and runs them all; a
clean clone reproduced the frozen database and the ECO up to its last stage
exactly (*Clean rebuild*).

Closed in release 1.1: resynchronization of the streams without a permanent
stop (DR-14, DR-15, DR-19 to DR-23) and the register port's view of the
active flare bank after a fabric reset, each in the 1.1 RTL, model and
testbench patches and in the 1.1 database with its full sign-off, release
run, own checks, ten further DRC draws and hand-off views.

Closed in release 1.1.1: the acknowledge of a swap captured before a fabric
reset and the copy of the active bank under a waiting update (DR-24 to
DR-26), in the RTL, model and testbench patches and in the 1.1.1 database
with its full sign-off, release run, own checks, ten further DRC draws and
hand-off views.

Open or limited, each written down in the run records:

- The DRC deck runs on a sample of the die's windows. Each release 1.0
  database has been checked on 267 of 513 windows over eleven draws, and the
  release 1.1 database on 266 (*DRC coverage*); every draw passed. The other
  246 (247) windows have not been checked, 84 of them standard-cell windows
  away from the macros. The release 1.1.1 database has 266 windows checked
  over eleven draws, all passed, 84 standard-cell windows away from the
  macros again unchecked.
- The `rtl` check rests on 20,000 random cycles for 1,218 (frozen) and 1,220
  (ECO, and release 1.1) of 22,211 compare points in the release runs, and
  for 1,218 of 22,232 on the 1.1.1 database, the lane ratio products; the
  rest is proved.
- Timing through the SRAM macros uses their typical-only views.
- The active-bank fault after a fabric reset (*Resynchronization ECO*,
  "Active bank after a fabric reset") stays in the frozen and kit-update
  databases of release 1.0 and in the 1.1 database of commit d97b372. The
  acknowledge of a swap captured before a fabric reset stays in both release
  1.0 databases and in both earlier 1.1 databases; only the 1.1.1 database
  carries its fix.
- After a fabric reset, coefficient writes made while a swap captured before
  the reset still waits are answered OKAY and land in the bank that it makes
  active (DR-27). Release 1.0 and 1.1 behave alike; an ERROR would need the
  captured swap brought to the register port, a new crossing. The
  integration notes give the software order that avoids it.
- The register port follows a swap captured before a fabric reset only when
  the video's next frame lasts four fab_clk cycles or more (DR-28), which
  the interface states; with 128-cycle frames it failed in scratch runs at
  fab_clk periods of 100 and 200 ns.
- The testbench predicts the flare region from the transfer index, which is
  the pair index only with LANES = 2, so with LANES = 1 its stream runs fail
  on the region. Every sign-off run and the delivered block use LANES = 2.
- The testbench's window for a video reset after an update captured before
  a fabric reset is wider than the interface's: it does not check the cut
  at 15 vid_clk cycles or the moved bank in the first four cycles from 13
  vid_clk plus two fab_clk cycles. Its capture deadline does not count the
  end of a restore, which the interface does (*Resynchronization ECO*,
  "Interface windows after a fabric reset").
- Four mutants survive in the 1.1.1 sign-off: the three of release 1.0 and
  `'!fab_set_acknowledge' stuck at 1` in `fab_set_unanswered`, a term that
  the channel's settle time makes redundant at the specification's clocks.
  A trial at vid_clk 10 ns caught it but failed the mended RTL on the bench
  model's timing too and was not kept (*Resynchronization ECO*).
- In the release 1.0 and 1.0.1 databases, resynchronization can stop both
  streams for good after a stray video start-of-frame, a video frame with
  missing lines or a short plate line, with a plate source a line ahead of the
  video (*Illampu-KEY design review*, DR-14 and DR-15). These stay as the 1.0
  model's two strict expected failures; release 1.1 fixes them.
- The 1.1.1 database's setup slack is +10.6 ps at SS, on a lane path
  (`g_lane[1].u_lane.u_recon.alpha_reciprocal[26]_reg` to
  `g_lane[1].u_lane.u_recon.g_channel[2].high15_q[23]_reg`), against +10.2 ps
  on the kit-update database and +9.6 ps on the release 1.1 database.
  `signoff/keyer_resync.toml` lists no `[[fault]]` case, so its `faults`
  check does not apply (the kit-update configuration has one).
- The earlier open item "the flow's own timing reads +8.8 ps of hold at one
  input-port endpoint of the ECO database, where sign-off reads +15.5 ps" is
  explained: read in sign-off's order (parasitics before the SDC), the flow
  gives +18.0 ps at that endpoint of the kit-update database and +17.8 ps on
  the 1.1.1 database, where the kit-update order reads +8.7 ps (`make
  resync-port-hold`, *Resynchronization ECO*).
- The release 1.1 and 1.1.1 routes take the clock root nets' double-spacing rule off
  for each route and put it back after it, so wires that the router writes
  beside or onto those nets there keep only the default spacing.
- The cell count is 25% over the plan's estimate of 51,000 (30% after the ECO);
  the specification's limits plan 102,000 cells and set no goal on the clock
  tree, which the project's own clock-tree check covers (*Illampu-KEY design
  review*, DR-12).
- The timing round that first met DRT-1231 was recorded from a run started
  with that pin given by hand; a rebuild from a clean clone of commit e33fd2a
  found the pin itself and gave the same databases byte for byte through the
  ECO's cut keep-out stage (*Clean rebuild*); its last stage and the sign-off
  runs were not repeated there.

The design is one level, so flat timing is the command's own timing.

## Tools

The project needs the machine's `signoff` command (the sign-off of this
project; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), the ASAP7 platform of the flow, Verilator 5,
Icarus Verilog 13, KLayout and Python 3.11 with pytest.

## Test command

    make ci

runs what CI runs on both releases, and fails when any part fails. For
release 1.0 it runs the model's tests, `signoff run signoff/keyer.toml --only
lock,design,bench,mutants,coverage`, the flow through placement, the
floorplan check of the placed database and `signoff run --early` on it. For
release 1.1 it applies the patches of eco/ to a copy of the sources (`make
resync-sources`, which stops at the first hunk that does not apply), runs the
1.1 model's tests (`make resync-model`) and `signoff run
signoff/keyer_resync.toml --only lock,design,bench,mutants,coverage` (`make
signoff-function-resync`). That run reads the updated kit's Liberty, so `make
kit` runs first. `make test-kit` runs the fault cases of the script that
writes the updated kit, which the kit-update database and release 1.1 both
use. The two function runs go side by side on
`SIGNOFF_CORES` threads each (6 by default), and each prints its report when
it ends.

A CI run takes more than the aim of 20 minutes. `.ci/run` from a clean clone
of commit 71dcf3b with an empty HOME passed in 27 min 1 s on 8 cores, the
machine otherwise idle; most of it is the flow through placement. The two function
runs took 135 s and 140 s (release 1.1.1, its bench with the swap cases) side
by side on six cores each.

    make signoff

builds the rest (clock tree, route, final report, timing ECO, GDS, then the
kit-update ECO; four to five hours on 8 threads) and the hand-off views of both
databases, then runs `signoff run signoff/keyer.toml` and `signoff run
signoff/keyer_update.toml`, the project's own checks on both final layouts
(scan shift, four-state, clock tree at both corners, SLVT share, exception
census, utilization) and the fault cases, which show each own check passing on
its clean input and failing on a bad input of its own. A third part, `make
signoff-resync`, builds the release 1.1 database (`make resync`), its views,
and runs `signoff run signoff/keyer_resync.toml` with the own checks and their
fault cases on it. Each part runs and fails on its own, so a failing part
does not stop the others. `make signoff-frozen` and `make signoff-update` run
one 1.0 database each. `make handoff`
writes the views of both databases into `build/handoff/`, and `make -j 4
drc-coverage` runs the ten further DRC draws of each database and lists the
windows they covered.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module a file |
| tb/ | testbench and the fakeram7_64x256 model |
| model/ | reference model, vector generator and its tests |
| tests/ | test inputs the project writes (cases) and bad inputs of its own checks (faults) |
| constraints/ | SDC of the func and shift modes |
| flow/ | ORFS settings, hooks, floorplan generator, power grid, scan scripts, kit update and its ECO |
| checks/ | the project's own checks beside `signoff` |
| signoff/ | sign-off configurations of both databases, the specification's limits |
| views/ | committed abstract and timing models of both databases |
| eco/ | release 1.1 patches of the RTL, model and testbench, applied to a copy under build/resync, and their design description |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table and records of the runs that decided something |
