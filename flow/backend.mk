# BACK END SETTINGS
# Margins are in ps, like the constraints, and clock cluster diameters in um.
export CTS_BUFFER      := BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE ?= 20
export CTS_CLUSTER_DIAMETER ?= 30
export CTS_DELAY_STEP  ?= 18
# Most load on a net that a late gate's branch may be moved up to; the
# gates' tree clusters four gates a net.
export CTS_BRANCH_FANOUT ?= 8
# A leaf buffer further than this (um) from its sinks' centre moves there
# after the tree is built (flow/cts_leaves.tcl); the free-running tree's
# stood a median 0.8 um from theirs (runs/clock_leaf_wires.rst).
export CTS_LEAF_DISTANCE ?= 5
# A tree net of buffers only, with at least CTS_SPLIT_LOADS loads over a span
# of at least CTS_SPLIT_SPAN um, is cut in two (flow/cts_split.tcl): 18 nets
# on the base, whose aclk spread on global routes at the global route's end
# went from 128.6 to 106.0 ps at SS (runs/route_clock.rst).
export CTS_SPLIT_LOADS ?= 10
export CTS_SPLIT_SPAN  ?= 50
export SETUP_MARGIN    ?= 10
export HOLD_MARGIN     ?= 15
export HOLD_CELLS      := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export TNS_END_PERCENT ?= 100
# Rounds of branch balance on the global routes (flow/route_clock.tcl): on
# the earlier base's routes two rounds took the branches from -12.6 to
# +112.9 ps of the free-running registers' mean to -34.0 to +34.6 ps.
export ROUTE_CLOCK_ROUNDS ?= 4
# Rounds of the same balance after the repairs on global routes.
export ROUTE_CLOCK_ROUNDS_AFTER ?= 2
export ROUTE_LAYER_ADJUSTMENT ?= M2 0.5 M3 0.35 M4 0.2 M5 0.2 M6 0.2 M7 0.2
# Repair on global routes: with it off, the routed base kept 1,082 slew
# misses up to 635 ps on long wires that placement's estimate had not seen,
# and they set its worst setup paths.
export ROUTE_REPAIR    ?= 1
# The electrical repair on global routes aims this many percent under the
# slew limit: the routed base had 283 data pins over 320 ps at SS, up to
# 449.7 ps, where the global routes had shown almost none
# (runs/route_balanced.rst, runs/vtclose.rst).
export ROUTE_SLEW_MARGIN ?= 15
export FILL_CELLS      := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
# The detailed router runs alone on the machine's 15 cores: beside other
# runs, with their memory pushing its own into swap, the same kind of route
# took 5 h 19 min (runs/relayout.rst) against 2 h 10 min alone
# (runs/route_balanced.rst).
export ROUTE_THREADS   ?= 14

# ECO on the layout after the Vt rounds, one corner a session as sign-off
# times (flow/eco.sh). A hold path under ECO_HOLD_TARGET (ps) at FF that the
# rounds left gets a delay cell on the pin of its path with the most setup
# slack at SS, HB1xp67 for a need up to ECO_HOLD_SMALL and HB2xp67 above,
# where that pin keeps ECO_HOLD_SETUP_GUARD beyond the cell's delay. A data
# net with a pin over ECO_SLEW_LIMIT less ECO_SLEW_MARGIN percent at SS or
# FF gets a buffer; a strong buffer's pins over the bar, fewer than
# ECO_SLEW_GROUP, get a repeater halfway to them (flow/eco_time.tcl). The
# GDS, the views and sign-off take the layout that HANDOFF names.
export ECO_FROM        ?= vtclose
export ECO_HOLD_TARGET ?= 3
export ECO_HOLD_SMALL  ?= 10
export ECO_HOLD_SETUP_GUARD ?= 20
export ECO_SLEW_LIMIT  ?= 320
export ECO_SLEW_MARGIN ?= 10
export ECO_SLEW_GROUP  ?= 4
# A register clock pin over ECO_CLOCK_SLEW (ps) less ECO_CLOCK_MARGIN percent
# at TT moves to a leaf net of its clock whose buffer stands within
# ECO_CLOCK_REACH um and within half its own buffer's distance, whose
# registers are clocked within ECO_CLOCK_SHIFT (ps) of the pin, where its
# launched and captured paths keep ECO_CLOCK_GUARD (ps) of hold at FF and
# of setup at SS after the change in clock arrival.
export ECO_CLOCK_SLEW  ?= 60
export ECO_CLOCK_MARGIN ?= 10
export ECO_CLOCK_REACH ?= 20
export ECO_CLOCK_SHIFT ?= 50
export ECO_CLOCK_GUARD ?= 10
# Last pass of each ECO routing round, counted from 0.
export ECO_ROUTE_PASSES ?= 8
# The layout that the Vt swap starts from. The ECO's clock leaf split made
# the tree worse on extracted wires (runs/eco_stage.rst), so the swap takes
# the routed layout.
export VTSWAP_FROM     ?= final
# Vt rounds after the swap, one corner a session as sign-off times
# (flow/vtclose.sh): hold paths under VT_HOLD_TARGET at FF take slower twins
# (RVT) where the cell's slowest path at SS keeps VT_SETUP_GUARD and its loads
# keep VT_SLEW_GUARD; a slower twin adds about VT_HOLD_GAIN of a stage's
# delay at FF (0.16 to 0.26 of the cell delay in the kit's tables, less with
# wire). Setup paths under SETUP_MARGIN at SS take SLVT twins, except cells on
# paths under VT_HOLD_GUARD at FF. The rounds start from the routed layout:
# the single-session swap (vtswap) makes the same setup moves but its timer
# crashed after swaps on extracted nets (runs/vtswap.rst).
export VTCLOSE_FROM    ?= final
export VTCLOSE_ROUNDS  ?= 8
export VT_HOLD_TARGET  ?= 3
export VT_HOLD_GUARD   ?= 20
export VT_HOLD_GAIN    ?= 0.15
export VT_SETUP_GUARD  ?= 50
export VT_SLEW_GUARD   ?= 250
export VIEW_CORNERS    := SS TT FF

cts_SETTINGS := CTS_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_DELAY_STEP CTS_BRANCH_FANOUT CTS_LEAF_DISTANCE CTS_SPLIT_LOADS CTS_SPLIT_SPAN SETUP_MARGIN HOLD_MARGIN HOLD_CELLS TNS_END_PERCENT
groute_SETTINGS := CTS_BUFFER CTS_DELAY_STEP CTS_BRANCH_FANOUT ROUTE_CLOCK_ROUNDS ROUTE_CLOCK_ROUNDS_AFTER ROUTE_LAYER_ADJUSTMENT ROUTE_REPAIR ROUTE_SLEW_MARGIN SETUP_MARGIN HOLD_MARGIN HOLD_CELLS TNS_END_PERCENT
route_SETTINGS := ROUTE_THREADS
final_SETTINGS := FILL_CELLS
eco_SETTINGS := ECO_FROM ECO_HOLD_TARGET ECO_HOLD_SMALL ECO_HOLD_SETUP_GUARD ECO_SLEW_LIMIT ECO_SLEW_MARGIN ECO_SLEW_GROUP ECO_CLOCK_SLEW ECO_CLOCK_MARGIN ECO_CLOCK_REACH ECO_CLOCK_SHIFT ECO_CLOCK_GUARD ECO_ROUTE_PASSES FILL_CELLS ROUTE_THREADS MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER
vtswap_SETTINGS := SETUP_MARGIN VTSWAP_FROM
vtrounds_SETTINGS := SETUP_MARGIN VTCLOSE_FROM VTCLOSE_ROUNDS VT_HOLD_TARGET VT_HOLD_GUARD VT_HOLD_GAIN VT_SETUP_GUARD VT_SLEW_GUARD
gds_SETTINGS := HANDOFF
views_SETTINGS := HANDOFF VIEW_CORNERS

BACKEND_TCL := flow/scenes.tcl flow/timing.tcl
VIEWS := $(B)/views
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lacewing_$(corner).lib $(VIEWS)/lacewing_$(corner).spef \
	$(VIEWS)/lacewing_func_$(corner).sdc $(VIEWS)/lacewing_shift_$(corner).sdc) \
	$(VIEWS)/lacewing.lef $(VIEWS)/lacewing.v

.PHONY: cts groute route finish gds views eco vtswap vtclose final-image eco-image vtswap-image vtclose-image handoff handoff-image
cts: $(B)/cts.odb
groute: $(B)/groute.odb
route: $(B)/route.odb
finish: $(B)/final.odb
gds: $(B)/$(HANDOFF).gds
views: $(VIEW_FILES)
eco: $(B)/eco.odb
vtswap: $(B)/vtswap.odb
vtclose: $(B)/vtclose.odb
final-image: $(B)/reports/final_layout.png
eco-image: $(B)/reports/eco_layout.png
vtswap-image: $(B)/reports/vtswap_layout.png
vtclose-image: $(B)/reports/vtclose_layout.png
handoff: $(B)/$(HANDOFF).odb
handoff-image: $(B)/reports/$(HANDOFF)_layout.png

# BACK END SIGNATURES
$(B)/cts.sig: $(B)/place.sig FORCE
	$(call signature,$< $(FLOW_COMMON) $(BACKEND_TCL) flow/cts.tcl flow/clock_nets.tcl flow/cts_leaves.tcl flow/cts_split.tcl flow/cts_balance.tcl flow/scan_reorder.tcl $(SDC))

$(B)/groute.sig: $(B)/cts.sig FORCE
	$(call signature,$< $(FLOW_COMMON) $(BACKEND_TCL) flow/groute.tcl flow/route_clock.tcl flow/clock_nets.tcl flow/cts_balance.tcl $(SDC))

$(B)/route.sig: $(B)/groute.sig FORCE
	$(call signature,$< $(FLOW_COMMON) $(BACKEND_TCL) flow/route.tcl $(SDC))

$(B)/final.sig: $(B)/route.sig FORCE
	$(call signature,$< $(FLOW_COMMON) $(BACKEND_TCL) flow/finish.tcl $(SDC))

$(B)/eco.sig: $(B)/$(ECO_FROM).sig FORCE | $(B)/$(ECO_FROM).odb
	$(call signature,$< $(FLOW_COMMON) $(BACKEND_TCL) flow/vt.tcl flow/vtclose_cells.tcl flow/eco.sh flow/eco_time.tcl flow/eco_apply.tcl flow/eco.tcl $(SDC))

$(B)/vtswap.sig: $(B)/$(VTSWAP_FROM).sig FORCE | $(B)/$(VTSWAP_FROM).odb
	$(call signature,$< $(FLOW_COMMON) $(BACKEND_TCL) flow/vt.tcl flow/vtswap.tcl $(SDC))

# The Vt rounds and the database that the stage writes from their result
# are two steps, so that a change to the report redoes no round.
$(B)/vtrounds.sig: $(B)/$(VTCLOSE_FROM).sig FORCE | $(B)/$(VTCLOSE_FROM).odb
	$(call signature,$< flow/vt.tcl flow/vtclose_cells.tcl flow/vtclose.sh flow/vtclose_time.tcl flow/vtclose_apply.tcl flow/scenes.tcl $(SDC))

$(B)/vtclose.sig: $(B)/vtrounds.sig FORCE | $(B)/vtrounds.odb
	$(call signature,$< $(FLOW_COMMON) $(BACKEND_TCL) flow/vt.tcl flow/vtclose_cells.tcl flow/vtclose.tcl $(SDC))

$(B)/gds.sig: $(B)/$(HANDOFF).sig FORCE
	$(call signature,$< flow/gds.py)

$(B)/views.sig: $(B)/$(HANDOFF).sig FORCE
	$(call signature,$< flow/views.tcl flow/vt.tcl $(SDC))

# BACK END STAGES
define backend_stage
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log > /dev/null
	@if grep -E "not found|matched no" $(LOGS)/$(1).log; then \
		echo "$(1): a constraint matches nothing"; rm -f $@; exit 1; fi
endef

$(B)/cts.odb: $(B)/cts.sig | $(B)/place.odb
	$(call backend_stage,cts)

$(B)/groute.odb: $(B)/groute.sig | $(B)/cts.odb
	$(call backend_stage,groute)

$(B)/route.odb: $(B)/route.sig | $(B)/groute.odb
	$(call backend_stage,route)

$(B)/final.odb: $(B)/final.sig | $(B)/route.odb
	$(call backend_stage,finish)

$(B)/final.def $(B)/final.spef: $(B)/final.odb ;

# The fixes' lines go to the summary; each session's log is under logs/.
$(B)/eco.edited.odb: $(B)/eco.sig | $(B)/$(ECO_FROM).odb
	@mkdir -p $(LOGS) $(B)/reports
	flow/eco.sh > $(B)/reports/eco_fixes.txt
	cat $(B)/reports/eco_fixes.txt

$(B)/eco.odb: $(B)/eco.edited.odb
	$(call backend_stage,eco)

$(B)/eco.def $(B)/eco.spef: $(B)/eco.odb ;

$(B)/vtswap.odb: $(B)/vtswap.sig | $(B)/$(VTSWAP_FROM).odb
	$(call backend_stage,vtswap)

$(B)/vtswap.def $(B)/vtswap.spef: $(B)/vtswap.odb ;

# The rounds' lines go to the summary; each session's log is under logs/.
$(B)/vtrounds.odb: $(B)/vtrounds.sig | $(B)/$(VTCLOSE_FROM).odb
	@mkdir -p $(LOGS) $(B)/reports
	flow/vtclose.sh > $(B)/reports/vtclose_summary.txt
	cat $(B)/reports/vtclose_summary.txt

$(B)/vtclose.odb: $(B)/vtclose.sig | $(B)/vtrounds.odb
	$(call backend_stage,vtclose)

$(B)/vtclose.def $(B)/vtclose.spef: $(B)/vtclose.odb ;

# HAND-OFF
$(B)/$(HANDOFF).gds: $(B)/gds.sig | $(B)/$(HANDOFF).def
	@mkdir -p $(LOGS)
	klayout -zz -rd in_def=$(B)/$(HANDOFF).def -rd out_gds=$@.partial -r flow/gds.py \
		2>&1 | tee $(LOGS)/gds.log > /dev/null
	mv $@.partial $@

# Each corner's views, with the constraints of each mode at that corner,
# come from a session of their own; the slow one also writes the abstract
# and the netlist.
$(VIEWS)/lacewing_%.lib: $(B)/views.sig | $(B)/$(HANDOFF).odb
	@mkdir -p $(LOGS)
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log > /dev/null
	@if grep -E "not found|matched no" $(LOGS)/views_$*.log; then \
		echo "views $*: a constraint matches nothing"; rm -f $@; exit 1; fi

$(VIEWS)/lacewing_%.spef $(VIEWS)/lacewing_func_%.sdc $(VIEWS)/lacewing_shift_%.sdc: $(VIEWS)/lacewing_%.lib ;

$(VIEWS)/lacewing.lef $(VIEWS)/lacewing.v: $(VIEWS)/lacewing_SS.lib ;
