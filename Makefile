include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

B := $(BUILD_DIR)

# The sign-off configuration that the project's own checks report under:
# their rows in signoff/pending are keyed by it, so that the delta's misses
# never stand under the base's rows.
export SIGNOFF_NAME ?= lacewing
LOGS := $(B)/logs
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys

RTL := $(wildcard rtl/*.v)
SDC := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/common.tcl

# Settings that each stage reads. Their values, not the date or text of
# flow/config.mk, go into the stage's signature, so that a new core size
# reruns the floorplan but not synthesis. A new setting must be listed here.
synth_SETTINGS := ENGINES DONT_USE_CELLS SYNTH_PERIOD_PS
floorplan_SETTINGS := TAP_CELL_NAME CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO BANK_CHANNEL BANK_GAP FIFO_CHANNEL MOUTH_DEPTH
pdn_SETTINGS := STRAP_PITCH MESH_PITCH
place_SETTINGS := PLACE_DENSITY TIMING_DRIVEN DONT_USE_CELLS
grt_SETTINGS := MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER

.PHONY: all synth floorplan pdn place grt early check-floorplan ci signoff clean FORCE fourstate formal clock-report
all: grt

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
place: $(B)/place.odb $(B)/reports/place_layout.png
grt: $(B)/grt.odb $(B)/reports/grt_layout.png

# CONTENT SIGNATURES
# A stage reruns when the hash of its inputs changes. Each signature file is
# rewritten only when its content differs, so its date moves only then, and
# dates of unchanged inputs count for nothing.
define signature
	@mkdir -p $(@D)
	@{ $(foreach name,$($(basename $(@F))_SETTINGS),echo '$(name)=$($(name))';) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(B)/synth.sig: FORCE
	$(call signature,design.json $(RTL) flow/synth.tcl flow/cells/*.v)

$(B)/floorplan.sig: $(B)/synth.sig FORCE
	$(call signature,$< $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl $(SDC))

$(B)/pdn.sig: $(B)/floorplan.sig FORCE
	$(call signature,$< $(FLOW_COMMON) flow/pdn.tcl)

$(B)/place.sig: $(B)/pdn.sig FORCE
	$(call signature,$< $(FLOW_COMMON) flow/timing.tcl flow/place.tcl flow/scan_stitch.tcl $(SDC))

$(B)/grt.sig: $(B)/place.sig FORCE
	$(call signature,$< $(FLOW_COMMON) flow/timing.tcl flow/grt.tcl $(SDC))

# STAGES
# An SDC name that matches nothing is only a warning in OpenROAD, so the log
# is searched for it.
define openroad_stage
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log > /dev/null
	@if grep -E "not found|matched no" $(LOGS)/$(1).log; then \
		echo "$(1): a constraint matches nothing"; rm -f $(B)/$(1).odb; exit 1; fi
endef

$(B)/synth.v: $(B)/synth.sig
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1

$(B)/floorplan.odb: $(B)/floorplan.sig | $(B)/synth.v
	$(call openroad_stage,floorplan)

$(B)/pdn.odb: $(B)/pdn.sig | $(B)/floorplan.odb
	$(call openroad_stage,pdn)

$(B)/place.odb: $(B)/place.sig | $(B)/pdn.odb
	$(call openroad_stage,place)

$(B)/grt.odb: $(B)/grt.sig | $(B)/place.odb
	$(call openroad_stage,grt)

# PICTURES
define layout_image
	STAGE=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(LOGS)/$(1)_image.log 2>&1
endef

# Pictures are redrawn when their database or the drawing script is newer.
$(B)/reports/%_layout.png: $(B)/%.odb flow/image.tcl
	$(call layout_image,$*)

# CHECKS
early: $(B)/place.odb
	signoff run signoff/lacewing.toml -j $(THREADS) --early $(B)/place.odb --out build/signoff-early

check-floorplan: $(B)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

fourstate:
	tests/fourstate/run.sh

# Proof that the drain row mutant cannot be seen at the ports.
formal:
	tests/formal/run.sh $(B)

# Workload throughput over 1,000 draws of the fabric for the base, six engines,
# the delta revision and 128 cycles of read latency, outside CI.
.PHONY: throughput
throughput: delta-src
	tests/throughput/run.sh

# Clock tree by branch: skew at SS and clock pin slew at TT, on extracted
# wires where a SPEF is given, on the global routes kept in the database
# with CLOCK_SPEF=global, and on placement estimates with CLOCK_SPEF empty.
CLOCK_DB ?= $(B)/$(HANDOFF).odb
CLOCK_SPEF ?= $(B)/$(HANDOFF).spef
CLOCK_SKEW_LIMIT := 100
CLOCK_SLEW_LIMIT := 60
clock-report:
	@mkdir -p $(LOGS) $(B)/reports
	@ss=0; tt=0; \
	CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=SS CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
		CLOCK_REPORT=$(B)/reports/clock_ss.txt $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_ss.log 2>&1 || ss=1; \
	tail -n 1 $(LOGS)/clock_ss.log; \
	CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=TT CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
		CLOCK_REPORT=$(B)/reports/clock_tt.txt $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_tt.log 2>&1 || tt=1; \
	tail -n 1 $(LOGS)/clock_tt.log; \
	test $$ss -eq 0 -a $$tt -eq 0

# Hand-off views against the block: each corner's Liberty model against the
# database's own timing at ports of every interface, and the written SDC of
# each mode. The views' SPEF of each corner is read unless VIEWS_SPEF names
# another.
VIEWS_DIR ?= $(B)/views
VIEWS_DB ?= $(B)/$(HANDOFF).odb
VIEWS_SPEF ?=
VIEWS_CORNERS ?= $(VIEW_CORNERS)
# Setup figures come out of the same timing as the model's, so they must
# agree within rounding. A model output table moves only its driver's delay
# with the load, not the wire from the driver to the pin, which put the
# model up to 3.1 ps early at SS on the routed base.
VIEWS_SETUP_TOLERANCE := 1.0
VIEWS_OUTPUT_TOLERANCE := 5.0
.PHONY: check-views
check-views:
	@mkdir -p $(LOGS)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
		log=$(LOGS)/check_views_$$corner.log; \
		CHECK_DB=$(VIEWS_DB) CHECK_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner \
			VIEWS_SETUP_TOLERANCE=$(VIEWS_SETUP_TOLERANCE) VIEWS_OUTPUT_TOLERANCE=$(VIEWS_OUTPUT_TOLERANCE) timeout 1800 $(OPENROAD) scripts/check_views.tcl > $$log 2>&1 || status=1; \
		grep -E "^($$corner |SDC |FAIL |OPEN |check_views )" $$log || { tail -n 3 $$log; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-views: PASS"; else echo "check-views: FAIL"; exit 1; fi

ci:
	.ci/run

# The whole sign-off: every stage to GDS and the views, the command, then the
# project's own checks on the hand-off database. Each check runs whatever the
# others give, and any failure fails the target. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv. The sign-off configuration reads handoff.odb and
# handoff.gds, links to the layout that HANDOFF names.
signoff: $(B)/$(HANDOFF).odb $(B)/$(HANDOFF).gds $(B)/reports/$(HANDOFF)_layout.png views
	ln -f $(B)/$(HANDOFF).odb $(B)/handoff.odb
	ln -f $(B)/$(HANDOFF).gds $(B)/handoff.gds
	@status=0; \
	signoff run signoff/lacewing.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff-lacewing || status=1; \
	CHECK_DB=$(B)/$(HANDOFF).odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_final.log || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(B)/$(HANDOFF).odb SCAN_CHAINS=$(B)/reports/scan_chains_cts.txt || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

clean:
	rm -rf $(B) build/signoff-early

# BACK END
-include flow/backend.mk

# PROTOCOL MODELS
include model/model.mk

# SCAN SHIFT SIMULATION
-include tests/scan/scan.mk

# DELTA REVISION
-include eco/delta.mk
