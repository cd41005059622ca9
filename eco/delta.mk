# DELTA REVISION
# The delta revision is the base RTL with eco/delta.patch applied to a copy,
# so rtl/ and tb/ keep building the base.
DELTA_SRC := build/delta/src

.PHONY: delta-src delta-bench delta-check-floorplan delta-signoff signoff-all

# The copy is made beside the old one and takes its place only when its
# content differs. An unchanged copy keeps its files and dates, so a stage
# that is running in it is not pulled from under it.
delta-src:
	rm -rf $(DELTA_SRC).new
	mkdir -p $(DELTA_SRC).new/tests
	cp -rp rtl sim tb design.json Makefile flow constraints scripts model $(DELTA_SRC).new/
	cp -rp tests/cases tests/scan tests/fourstate $(DELTA_SRC).new/tests/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(DELTA_SRC).new -i $(CURDIR)/eco/delta.patch
	python3 -c 'import json, sys; base = json.load(open("design.json")); delta = json.load(open("eco/delta.json")); sys.exit(0 if delta["files"] == ["$(DELTA_SRC)/" + name for name in base["files"]] else "eco/delta.json does not list the files of design.json")'
	@if diff -r -q -x build -x __pycache__ $(DELTA_SRC) $(DELTA_SRC).new > /dev/null 2>&1; then \
		rm -rf $(DELTA_SRC).new; echo "delta-src: unchanged"; \
	else \
		rm -rf $(DELTA_SRC); mv $(DELTA_SRC).new $(DELTA_SRC); echo "delta-src: renewed"; fi

delta-bench: delta-src
	signoff run signoff/lacewing_delta.toml -j $(THREADS) --only lock,design,bench --out build/signoff-delta

# STAGES
# The delta netlist is built by the base flow in the copy, in the base
# floorplan, into a build folder of its own beside the copy. The floorplan,
# pins and power grid come from the same scripts and settings as the base's,
# and the sign-off configuration's frozen table holds the outline, pins and
# pin order to the base's final layout.
#
# A stopped run resumes when the same target is made again. Each finished
# stage stays in build/delta with its signature and is reused for as long as
# the content of its inputs is unchanged, so only the stage that was stopped
# and those after it run again.
DELTA_BUILD := $(CURDIR)/build/delta
DELTA_STAGES := synth floorplan pdn place grt cts groute route finish gds views final-image eco eco-image vtswap vtswap-image vtclose vtclose-image handoff handoff-image

.PHONY: $(addprefix delta-,$(DELTA_STAGES))
$(addprefix delta-,$(DELTA_STAGES)): delta-%: delta-src
	$(MAKE) -C $(DELTA_SRC) $* BUILD_DIR=$(DELTA_BUILD)

# CHECKS
# The delta netlist fills the frozen outline to 56% (specification, floorplan
# section), where the base sits near 52%.
DELTA_UTILIZATION := 56

delta-check-floorplan: delta-place
	@mkdir -p $(DELTA_BUILD)/logs
	CHECK_DB=$(DELTA_BUILD)/place.odb UTILIZATION_TARGET=$(DELTA_UTILIZATION) SIGNOFF_NAME=lacewing_delta \
		$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(DELTA_BUILD)/logs/check_floorplan.log

# The delta's whole sign-off, as the base's signoff target: every stage to
# GDS and the views, the command, then the project's own checks on the final
# database. Each check runs whatever the others give, and any failure fails
# the target. The floorplan, clock and views checks run from the checkout,
# where the pending list is, and the others in the copy, on the delta RTL.
delta-signoff: delta-src
	$(MAKE) -C $(DELTA_SRC) handoff gds handoff-image views BUILD_DIR=$(DELTA_BUILD)
	ln -f $(DELTA_BUILD)/$(HANDOFF).odb $(DELTA_BUILD)/handoff.odb
	ln -f $(DELTA_BUILD)/$(HANDOFF).gds $(DELTA_BUILD)/handoff.gds
	@status=0; \
	signoff run signoff/lacewing_delta.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff-lacewing-delta || status=1; \
	CHECK_DB=$(DELTA_BUILD)/$(HANDOFF).odb UTILIZATION_TARGET=$(DELTA_UTILIZATION) SIGNOFF_NAME=lacewing_delta \
		$(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
		| tee $(DELTA_BUILD)/logs/check_floorplan_final.log || status=1; \
	$(MAKE) -C $(DELTA_SRC) scan-shift BUILD_DIR=$(DELTA_BUILD) \
		SCAN_DB=$(DELTA_BUILD)/$(HANDOFF).odb SCAN_CHAINS=$(DELTA_BUILD)/reports/scan_chains_cts.txt || status=1; \
	$(MAKE) -C $(DELTA_SRC) fourstate || status=1; \
	$(MAKE) clock-report BUILD_DIR=$(DELTA_BUILD) SIGNOFF_NAME=lacewing_delta \
		CLOCK_DB=$(DELTA_BUILD)/$(HANDOFF).odb CLOCK_SPEF=$(DELTA_BUILD)/$(HANDOFF).spef || status=1; \
	$(MAKE) check-views BUILD_DIR=$(DELTA_BUILD) SIGNOFF_NAME=lacewing_delta || status=1; \
	exit $$status

# BOTH REVISIONS
# The base goes first, because the delta's frozen table is judged against
# the base's final layout. The delta runs whatever the base gives, and
# either failing fails the target. Detailed routing of either revision needs
# nearly all of the machine's memory, so the two never run side by side.
signoff-all:
	@status=0; \
	$(MAKE) signoff || status=1; \
	$(MAKE) delta-signoff || status=1; \
	exit $$status
