# DESIGN
export DESIGN      := lacewing
export ENGINES     ?= 4
export BUILD_DIR   ?= build/lacewing
export THREADS     ?= 8

# PLATFORM
export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export SITE         := asap7sc7p5t

# SYNTHESIS
# DFFHQx4 has no scan twin, so flip-flops map to DFFHQN.
# ABC times gates without wires, placement buffers, derates, uncertainty or
# setup, so it maps for 800 ps: a header sum that ABC saw inside 1000 ps
# arrived at 1131 ps after placement.
export SYNTH_PERIOD_PS := 800
export DONT_USE_CELLS  := DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
export TIE_HIGH        := TIEHIx1_ASAP7_75t_L H
export TIE_LOW         := TIELOx1_ASAP7_75t_L L
export BUFFER_CELL     := BUFx2_ASAP7_75t_L A Y

# FLOORPLAN
export CORE_WIDTH      ?= 313.2
export CORE_HEIGHT     ?= 195.48
export CORE_MARGIN     := 1.08
export MACRO_HALO      := 2.0
export BANK_CHANNEL    := 20.0
export BANK_GAP        := 0.48
export FIFO_CHANNEL    := 20.0
export MOUTH_DEPTH     := 4.0
export TAP_CELL_NAME   := TAPCELL_ASAP7_75t_L
export MACRO_ROWS_HALO_X := $(MACRO_HALO)
export MACRO_ROWS_HALO_Y := $(MACRO_HALO)

# HAND-OFF
# The layout that is signed off and handed on: the routed layout after the
# Vt rounds (vtclose), or an earlier one (vtswap, final, eco).
export HANDOFF ?= vtclose

# POWER GRID
export STRAP_PITCH     := 5.4
export MESH_PITCH      := 10.8

# PLACEMENT
export PLACE_DENSITY   ?= 0.60
export TIMING_DRIVEN   ?= 1

# ROUTING
export MIN_ROUTING_LAYER     := M2
export MIN_CLK_ROUTING_LAYER := M4
export MAX_ROUTING_LAYER     := M7
