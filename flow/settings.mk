# Flow settings

# platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export FLOW_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export FLOW_MACROS := fakeram_256x128 fakeram7_64x256
export FLOW_WITHDRAWN := fakeram7_256x256

# libraries, RVT first, slow corner
FLOW_VTS := RVT LVT
FLOW_LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
lib_version = $(if $(filter INVBUF,$(1)),220122,$(if $(filter SEQ,$(1)),220123,211120))
export FLOW_SS_LIBS := $(foreach vt,$(FLOW_VTS),$(foreach group,$(FLOW_LIB_GROUPS),build/lib/asap7sc7p5t_$(group)_$(vt)_SS_nldm_$(call lib_version,$(group)).lib))

# SLVT only for timing repair after placement
FLOW_REPAIR_VTS := SLVT
export FLOW_REPAIR_LIBS := $(foreach vt,$(FLOW_REPAIR_VTS),$(foreach group,$(FLOW_LIB_GROUPS),build/lib/asap7sc7p5t_$(group)_$(vt)_SS_nldm_$(call lib_version,$(group)).lib))
# fast corner for hold, from the clock tree on
FLOW_FAST_VTS := RVT LVT SLVT
export FLOW_FF_LIBS := $(foreach vt,$(FLOW_FAST_VTS),$(foreach group,$(FLOW_LIB_GROUPS),build/lib/asap7sc7p5t_$(group)_$(vt)_FF_nldm_$(call lib_version,$(group)).lib))
export FLOW_MACRO_LIBS := $(foreach macro,$(FLOW_MACROS),build/mem/$(macro).lib)
export FLOW_MACRO_LEFS := $(foreach macro,$(FLOW_MACROS),build/mem/$(macro).lef)

# synthesis
export FLOW_TOP := forth_fec
export FLOW_CLOCK_PS := 909
export FLOW_FLOP := DFFHQNx1_ASAP7_75t_R
export FLOW_SCAN_FLOP := SDFHx1_ASAP7_75t_R
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3* DFFASR* DHL* DLL*
export FLOW_TIE_HI := TIEHIx1_ASAP7_75t_R H
export FLOW_TIE_LO := TIELOx1_ASAP7_75t_R L

# floorplan, with the outline frozen at RTL freeze
export FLOW_OUTLINE := flow/outline.txt
export FLOW_UTILIZATION := 0.53
export FLOW_ASPECT := 1.5
export FLOW_CORE_MARGIN := 4.32
export FLOW_SITE := asap7sc7p5t
export FLOW_TAP_CELL := TAPCELL_ASAP7_75t_R
export FLOW_TAP_DISTANCE := 25

# macro placement
export FLOW_CHANNEL_MIN := 20
export FLOW_MACRO_GAP := 10
export FLOW_REPLAY_GAP := 10
export FLOW_MACRO_HALO := 2

# pins
export FLOW_PIN_LAYERS_WE := M4 M6
export FLOW_PIN_LAYERS_NS := M5

# scan
export FLOW_CORE_CHAINS := 8

# placement
export FLOW_PORT_BUFFER := BUFx2_ASAP7_75t_R
export FLOW_DENSITY := 0.62
export FLOW_MAX_UTILIZATION := 0.70
export FLOW_THREADS := 4
export FLOW_ROUTE_THREADS := 8
export FLOW_MIN_LAYER := M2
export FLOW_MAX_LAYER := M7
export FLOW_CLOCK_MIN_LAYER := M4

# clock tree and hold
export FLOW_HOLD_MARGIN := 5
export FLOW_HOLD_SETUP_MARGIN := 10
export FLOW_GATE_BALANCE := 10
export FLOW_DELAY_BUFFER := BUFx2_ASAP7_75t_R

# skew of failing capture registers after the tree: delay buffers of about
# 20 ps at SS each, at most three a round, and the slack that the paths the
# register launches keep
export FLOW_SKEW_DELAY := 20
export FLOW_SKEW_MAX_BUFFERS := 3
export FLOW_SKEW_MARGIN := 30

# slew and capacitance repair at global route and in the ECO, % of the
# limits held back for the wires that detailed routing changes
export FLOW_SLEW_MARGIN := 10
export FLOW_CAP_MARGIN := 10
# the libraries' max_transition at the slow corner, ps, and the buffer that
# the ECO puts ahead of the far loads of a net still over it less the margin
export FLOW_MAX_SLEW := 320
export FLOW_SLEW_BUFFER := BUFx6f_ASAP7_75t_R

# memory clock branches: root tap, bank drivers and a driver at each memory,
# repeaters every 60 um, arrival within 8 ps of each memory's registers on
# the mean of SS and FF
export FLOW_MEMORY_CLOCK_BUFFER := BUFx12f_ASAP7_75t_R
export FLOW_MEMORY_CLOCK_REPEATER := BUFx4_ASAP7_75t_R
export FLOW_MEMORY_CLOCK_STEP := 60
export FLOW_MEMORY_CLOCK_TOLERANCE := 8
# then skewed for setup: a memory whose write or read paths keep less than
# this slack, ps, moves toward the other side
export FLOW_MEMORY_SKEW_TARGET := 50

# routed ECO: hold margin and the setup slack that an endpoint keeps after
# its delay buffers, each worth about 12 ps at FF and 25 ps at SS
# Three rounds: a second and a third on run r13's database took setup from
# -20.9 to -9.2 and -8.4 ps and hold at FF from -5.5 to -1.3 and -0.4 ps
# (runs r15 and r16). Setup is repaired to a target above zero: in run r13
# the round repaired to +0.1 ps and read -20.9 ps once routed again.
# Four rounds, of which the best is kept: in run r19 the third round read
# -36.9 ps against the second's -14.4 ps, and a fourth on its database
# -4.3 ps (run r20).
export FLOW_ECO_ROUNDS := 4
export FLOW_ECO_SETUP_TARGET := 10
export FLOW_ECO_HOLD_MARGIN := 10
export FLOW_ECO_SETUP_MARGIN := 20
export FLOW_ECO_DELAY_FAST := 12
export FLOW_ECO_DELAY_SLOW := 25
# a round that changes at most this many nets routes only those again in
# detail (80 routed clean on run r20's database; 3,114 and 9,450 did not
# converge)
export FLOW_ECO_LOCAL_NETS := 300

# A load on a failing path moves up its repeater tree to a driver within
# 20 um when the signal's way through the buffers is 20 um longer.
export FLOW_ECO_PIN_DIRECT := 20
export FLOW_ECO_PIN_DETOUR := 20
# ECO rounds whose worst slacks lie within 1 ps are ranked by total negative slack
export FLOW_ECO_PIN_TIE := 1.0

# The final stage swaps to SLVT the leaf buffers of port registers whose clock
# comes later than this, ps, after the mean of the flow's port registers at
# either corner. Sign-off allows 45.45 ps (5% of the period) around the mean
# of its own, smaller set of port registers, which sat 10 ps earlier at SS in
# run r35.
export FLOW_PORT_SKEW_GUARD := 30

# global route capacity kept back for detailed routing
export FLOW_LAYER_ADJUST := 0.25

# fill
# Decap cells fill the rows ahead of the fillers, in every Vt that the rows
# hold. Fillers alone took 808,000 instances.
export FLOW_FILL_CELLS := $(foreach vt,R L SL,$(foreach size,x10 x6 x4 x2 x1,DECAP$(size)_ASAP7_75t_$(vt)) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export FLOW_GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export FLOW_GDS_EMPTY := fakeram.*
