# release 1.1: the resynchronization patches of eco/ applied to a copy of the 1.0 sources

RESYNC_SOURCES := $(KEYER_ROOT)/build/resync/src
RESYNC_PATCHES := $(sort $(wildcard $(KEYER_ROOT)/eco/*.patch))

.PHONY: resync-sources resync-model resync-bench signoff-function-resync

# patch stops on any hunk that does not apply exactly. The copy is laid out in a
# scratch folder and synchronized by content, so that a file whose content did not
# change keeps its date and the stages that read it are not run again.
resync-sources:
	rm -rf $(RESYNC_SOURCES).new
	mkdir -p $(RESYNC_SOURCES).new/tests $(RESYNC_SOURCES)
	cp -r rtl model tb $(RESYNC_SOURCES).new/
	cp -r tests/cases $(RESYNC_SOURCES).new/tests/
	for p in $(RESYNC_PATCHES); do \
	  echo "applying $$(basename $$p)"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RESYNC_SOURCES).new < $$p || exit 1; \
	done
	rsync -rc --delete $(RESYNC_SOURCES).new/ $(RESYNC_SOURCES)/
	rm -rf $(RESYNC_SOURCES).new

resync-model: resync-sources
	cd $(RESYNC_SOURCES) && python3 -m pytest model -q -p no:cacheprovider

resync-bench: resync-sources
	BENCH_BUILD=$(KEYER_ROOT)/build/resync/bench $(RESYNC_SOURCES)/tb/run_bench.sh

# the design and bench checks read the corner Liberty, which for 1.1 is the updated kit's
signoff-function-resync: resync-sources kit
	signoff run signoff/keyer_resync.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function_resync
