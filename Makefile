SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LANES ?= 2
PYTHON ?= $(or $(PYTHON_EXE),python3)

KEYER_ROOT := $(CURDIR)
FLOW_BUILD ?= $(KEYER_ROOT)/build/flow$(if $(filter-out 2,$(LANES)),/lanes$(LANES))
RTL_FILES ?= $(KEYER_ROOT)/rtl/keyer_pkg.sv $(filter-out %/keyer_pkg.sv,$(sort $(wildcard $(KEYER_ROOT)/rtl/*.sv)))
SDC ?= $(KEYER_ROOT)/constraints/keyer_func.sdc

KIT_DIR := $(FLOW_HOME)/platforms/asap7
DONT_USE_CELLS := $(shell awk 'NF {print $$1}' flow/dont_use.txt)

RESULTS := $(FLOW_BUILD)/results
FLOORPLAN_LEFS := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/fakeram7_2048x39.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(KEYER_ROOT)/flow/config.mk \
  KEYER_ROOT=$(KEYER_ROOT) FLOW_BUILD=$(FLOW_BUILD) LANES=$(LANES) \
  RTL_FILES="$(RTL_FILES)" SDC=$(SDC) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  WORK_HOME=$(FLOW_BUILD) RESULTS_DIR=$(RESULTS) LOG_DIR=$(FLOW_BUILD)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/reports OBJECTS_DIR=$(FLOW_BUILD)/objects $(ORFS_ARGS)

# a stage reruns when the hash of its inputs and of the stage before it changes
hash = $(firstword $(shell { echo '$(2)'; cat $(1); } | sha256sum))

synth_hash := $(call hash,$(RTL_FILES) $(SDC) flow/config.mk flow/settings/synth.mk flow/synth.tcl flow/dont_use.txt flow/views/fakeram_liberty.py,$(LANES) $(ORFS_ARGS))
floorplan_hash := $(call hash,flow/settings/floorplan.mk flow/floorplan.py flow/cell_count.py flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl,$(synth_hash))
place_hash := $(call hash,flow/settings/place.mk flow/scan_stitch.tcl flow/pins.tcl,$(floorplan_hash))

stamp = $(FLOW_BUILD)/stamps/$(1).$($(1)_hash)
stages = synth floorplan place
clear_from = rm -f $(foreach s,$(wordlist $(1),$(words $(stages)),$(stages)),$(FLOW_BUILD)/stamps/$(s).*)

.PHONY: synth floorplan place place-report place-check views orfs test-floorplan test-place-check clean-flow

synth: $(call stamp,synth)
floorplan: $(call stamp,floorplan)
place: $(call stamp,place)

views: $(FLOW_BUILD)/views/fakeram7_64x256.lib

$(FLOW_BUILD)/views/fakeram7_64x256.lib: flow/views/fakeram_liberty.py $(KIT_DIR)/lef/fakeram7_64x256.lef
	$(PYTHON) flow/views/fakeram_liberty.py --template $(KIT_DIR)/lib/NLDM/fakeram7_2048x39.lib \
	  --lef $(KIT_DIR)/lef/fakeram7_64x256.lef --macro fakeram7_64x256 --output $@

$(call stamp,synth): | $(FLOW_BUILD)/views/fakeram7_64x256.lib
	$(call clear_from,1)
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) $(RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/cell_count.py $(RESULTS)/1_2_yosys.v --lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  | tee $(FLOW_BUILD)/reports/synth_cells.txt
	mkdir -p $(dir $@)
	touch $@

$(call stamp,floorplan): $(call stamp,synth)
	$(call clear_from,2)
	$(PYTHON) flow/floorplan.py $(RESULTS)/1_2_yosys.v --output $(FLOW_BUILD)/floorplan --lef $(FLOORPLAN_LEFS) \
	  | tee $(FLOW_BUILD)/reports/floorplan_derivation.txt
	. $(FLOW_BUILD)/floorplan.env && $(ORFS) DIE_AREA="$$DIE_AREA" CORE_AREA="$$CORE_AREA" do-floorplan
	touch $@

$(call stamp,place): $(call stamp,floorplan)
	$(call clear_from,3)
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	touch $@

# timing at the slow corner and a picture of the placed database as it stands, without rebuilding it
place-report:
	$(ORFS) run RUN_SCRIPT=$(KEYER_ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report
	IMAGE_DB=$(RESULTS)/3_place.odb IMAGE_FILE=$(FLOW_BUILD)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/place_image.tcl

# constraints, endpoints, macros and supplies of the placed database as it stands
PLACE_CHECK_SDC ?= $(SDC)
place-check:
	$(ORFS) run RUN_SCRIPT=$(KEYER_ROOT)/flow/place_check.tcl RUN_LOG_NAME_STEM=place_check \
	  PLACE_CHECK_SDC=$(abspath $(PLACE_CHECK_SDC))
	grep -q "placed database passes" $(FLOW_BUILD)/logs/place_check.log

# a constraint that matches nothing must fail the placed database
test-place-check:
	! $(MAKE) --no-print-directory place-check PLACE_CHECK_SDC=tests/cases/place_check/unmatched.sdc > $(FLOW_BUILD)/test_place_check.log 2>&1
	grep "FAIL sdc: .*in_payload" $(FLOW_BUILD)/test_place_check.log

# a netlist too small for the outline rules must stop the floorplan
test-floorplan:
	mkdir -p $(FLOW_BUILD)/test
	! $(PYTHON) flow/floorplan.py tests/cases/floorplan_small/1_2_yosys.v --output $(FLOW_BUILD)/test/floorplan_small \
	  --lef $(FLOORPLAN_LEFS) 2> $(FLOW_BUILD)/test/floorplan_small.err
	grep "aspect .* outside" $(FLOW_BUILD)/test/floorplan_small.err

# one ORFS step without the stamps, for example make orfs STEP=do-2_2_floorplan_macro
orfs:
	if [ -f $(FLOW_BUILD)/floorplan.env ]; then . $(FLOW_BUILD)/floorplan.env; fi; \
	$(ORFS) DIE_AREA="$$DIE_AREA" CORE_AREA="$$CORE_AREA" $(STEP)

# the README's placement picture, drawn from the placed database and scaled to 640 pixels
readme-image: place-report
	convert $(FLOW_BUILD)/place.png -resize 640x doc/images/keyer_placed.png

# the final layout is the timing ECO's (flow/backend.mk)
FINAL = $(FLOW_BUILD)/eco/results

# checks and sign-off groups that CI runs
SIGNOFF_CORES ?= 6
SIGNOFF_OUT := $(KEYER_ROOT)/build/signoff

.PHONY: test test-kit signoff-function signoff-functions floorplan-check early ci signoff

# the kit-update script stops on each bad kit view or replacement row of tests/faults
test-kit:
	tests/faults/kit_update.sh $(KEYER_ROOT)/build/checks/kit_faults

test:
	python3 -m pytest model -q -p no:cacheprovider
	mkdir -p $(KEYER_ROOT)/build
	tb/run_bench.sh --bad > $(KEYER_ROOT)/build/bench_bad.log
	@echo "the vector run rejects tests/cases/arith_vectors_bad.mem, as it must"

signoff-function:
	signoff run signoff/keyer.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

floorplan-check: place
	openroad -python -no_splash -exit checks/floorplan_check.py $(RESULTS)/3_place.odb --floorplan $(RESULTS)/2_1_floorplan.odb
	tests/faults/floorplan_check.sh $(RESULTS)/3_place.odb $(RESULTS)/2_1_floorplan.odb $(FLOW_BUILD)/floorplan_faults

early: place
	signoff run signoff/keyer.toml --early $(RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

# the release 1.0 and 1.1 function runs side by side, SIGNOFF_CORES threads each. Each
# run's lines are printed together when it ends, so that the two reports stay apart.
signoff-functions:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-function signoff-function-resync

ci: test test-kit resync-model signoff-functions place place-check test-place-check test-floorplan floorplan-check early

# the whole sign-off: every check of the command in the three configurations (release 1.0
# frozen, its kit-update ECO, and release 1.1), then the project's own checks and their fault
# cases on each final layout, each run even when one before it fails. A configuration reads
# its database, the generated [frozen] table and the hand-off views that its [[rebuilt]]
# entries compare, so each part builds all of them first, and a part whose database
# cannot be built fails alone. make handoff compares the pins of the two 1.0 databases.
.PHONY: signoff-frozen signoff-update
signoff:
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory signoff-frozen || status=1; \
	$(MAKE) --no-print-directory signoff-update || status=1; \
	$(MAKE) --no-print-directory signoff-resync || status=1; \
	exit $$status

signoff-frozen: eco handoff-frozen
	status=0; \
	signoff run signoff/keyer.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/keyer || status=1; \
	$(MAKE) --no-print-directory own-checks-frozen || status=1; \
	$(MAKE) --no-print-directory check-faults-frozen || status=1; \
	exit $$status

signoff-update: update handoff-update
	status=0; \
	signoff run signoff/keyer_update.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/keyer_update || status=1; \
	$(MAKE) --no-print-directory own-checks-update || status=1; \
	$(MAKE) --no-print-directory check-faults-update || status=1; \
	exit $$status

# release 1.1: the resynchronization ECO on the kit-update database (flow/resync.mk)
RESYNC_FINAL = $(FLOW_BUILD)/resync/results
.PHONY: signoff-resync own-checks-resync check-faults-resync
signoff-resync: resync handoff-resync
	status=0; \
	signoff run signoff/keyer_resync.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/keyer_resync || status=1; \
	$(MAKE) --no-print-directory own-checks-resync || status=1; \
	$(MAKE) --no-print-directory check-faults-resync || status=1; \
	exit $$status

own-checks-resync:
	status=0; \
	python3 checks/scan_shift/run.py $(RESYNC_FINAL)/6_final.v --output build/checks/resync/scan_shift || status=1; \
	python3 checks/four_state/run.py $(RESYNC_FINAL)/6_final.v --output build/checks/resync/four_state || status=1; \
	for corner in slow fast; do \
	  CLOCK_TREE_CORNER=$$corner CLOCK_TREE_DATABASE=$(RESYNC_FINAL)/6_final.odb \
	  CLOCK_TREE_SPEF=$(RESYNC_FINAL)/6_final.spef CLOCK_TREE_LIBERTY_DIR=$(KEYER_ROOT)/build/kit/lib \
	  FLARE_LIBERTY=$(FLOW_BUILD)/views/fakeram7_64x256.lib \
	  openroad -no_init -no_splash -exit checks/clock_tree.tcl || status=1; \
	done; \
	python3 checks/vt_share.py $(RESYNC_FINAL)/6_final.v || status=1; \
	CENSUS_DATABASE=$(RESYNC_FINAL)/6_final.odb CENSUS_OUT=build/census/resync CENSUS_SIGNOFF=build/signoff/keyer_resync/report.json \
	  openroad -threads 2 -no_init -no_splash -exit checks/exception_census.tcl || status=1; \
	exit $$status

check-faults-resync:
	FLARE_LIBERTY=$(FLOW_BUILD)/views/fakeram7_64x256.lib \
	CLOCK_TREE_SET_RC=$(KEYER_ROOT)/build/kit/setRC.tcl CLOCK_TREE_LIBERTY_DIR=$(KEYER_ROOT)/build/kit/lib \
	  tests/faults/checks.sh $(RESYNC_FINAL)/6_final.v $(RESYNC_FINAL)/6_final.odb $(RESYNC_FINAL)/6_final.spef \
	  $(RESULTS)/2_1_floorplan.odb $(KEYER_ROOT)/build/checks/faults_resync

# the project's own checks on both final layouts; the updated kit's views and
# parasitics for the ECO database
UPDATE_FINAL = $(FLOW_BUILD)/update/results
.PHONY: own-checks own-checks-frozen own-checks-update
own-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks-frozen || status=1; \
	$(MAKE) --no-print-directory own-checks-update || status=1; \
	exit $$status

own-checks-frozen:
	status=0; \
	python3 checks/scan_shift/run.py $(FINAL)/6_final.v --output build/checks/frozen/scan_shift || status=1; \
	python3 checks/four_state/run.py $(FINAL)/6_final.v --output build/checks/frozen/four_state || status=1; \
	for corner in slow fast; do \
	  CLOCK_TREE_CORNER=$$corner CLOCK_TREE_DATABASE=$(FINAL)/6_final.odb \
	  FLARE_LIBERTY=$(FLOW_BUILD)/views/fakeram7_64x256.lib \
	  openroad -no_init -no_splash -exit checks/clock_tree.tcl || status=1; \
	done; \
	python3 checks/vt_share.py $(FINAL)/6_final.v || status=1; \
	openroad -python -no_splash -exit checks/utilization.py $(RESULTS)/2_1_floorplan.odb || status=1; \
	CENSUS_DATABASE=$(FINAL)/6_final.odb CENSUS_OUT=build/census/frozen \
	  openroad -threads 2 -no_init -no_splash -exit checks/exception_census.tcl || status=1; \
	exit $$status

own-checks-update:
	status=0; \
	python3 checks/scan_shift/run.py $(UPDATE_FINAL)/6_final.v --output build/checks/update/scan_shift || status=1; \
	python3 checks/four_state/run.py $(UPDATE_FINAL)/6_final.v --output build/checks/update/four_state || status=1; \
	for corner in slow fast; do \
	  CLOCK_TREE_CORNER=$$corner CLOCK_TREE_DATABASE=$(UPDATE_FINAL)/6_final.odb \
	  CLOCK_TREE_SPEF=$(UPDATE_FINAL)/6_final.spef CLOCK_TREE_LIBERTY_DIR=$(KEYER_ROOT)/build/kit/lib \
	  FLARE_LIBERTY=$(FLOW_BUILD)/views/fakeram7_64x256.lib \
	  openroad -no_init -no_splash -exit checks/clock_tree.tcl || status=1; \
	done; \
	python3 checks/vt_share.py $(UPDATE_FINAL)/6_final.v || status=1; \
	CENSUS_DATABASE=$(UPDATE_FINAL)/6_final.odb CENSUS_OUT=build/census/update CENSUS_SIGNOFF=build/signoff/keyer_update/report.json \
	  openroad -threads 2 -no_init -no_splash -exit checks/exception_census.tcl || status=1; \
	exit $$status

# each of the project's own checks passes on its clean input and fails on a bad input of its own
# (tests/faults), on the frozen layout and on the ECO's; the clock fault's seven changed nets are
# estimated from the placement and every other net keeps the database's SPEF
.PHONY: check-faults check-faults-frozen check-faults-update
check-faults:
	status=0; \
	$(MAKE) --no-print-directory check-faults-frozen || status=1; \
	$(MAKE) --no-print-directory check-faults-update || status=1; \
	exit $$status

check-faults-frozen:
	status=0; \
	FLARE_LIBERTY=$(FLOW_BUILD)/views/fakeram7_64x256.lib \
	  tests/faults/checks.sh $(FINAL)/6_final.v $(FINAL)/6_final.odb $(FINAL)/6_final.spef $(RESULTS)/2_1_floorplan.odb \
	  $(KEYER_ROOT)/build/checks/faults || status=1; \
	tests/faults/exception_census.sh $(KEYER_ROOT)/build/census/faults || status=1; \
	exit $$status

check-faults-update:
	FLARE_LIBERTY=$(FLOW_BUILD)/views/fakeram7_64x256.lib \
	CLOCK_TREE_SET_RC=$(KEYER_ROOT)/build/kit/setRC.tcl CLOCK_TREE_LIBERTY_DIR=$(KEYER_ROOT)/build/kit/lib \
	  tests/faults/checks.sh $(UPDATE_FINAL)/6_final.v $(UPDATE_FINAL)/6_final.odb $(UPDATE_FINAL)/6_final.spef \
	  $(RESULTS)/2_1_floorplan.odb $(KEYER_ROOT)/build/checks/faults_update

clean-flow:
	rm -rf $(FLOW_BUILD)

include flow/backend.mk
include flow/update.mk
include eco/resync.mk
include flow/resync.mk
include flow/handoff.mk
