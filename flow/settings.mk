# Flow settings

export DESIGN ?= rq_decoder
export THREADS ?= 8

# Kit
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export SRAM_MASTERS = fakeram7_256x256 fakeram7_2048x39 fakeram_256x128 fakeram_256x64
export SRAM_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export SRAM_LIBS = $(foreach m,$(SRAM_MASTERS),$(LIB_DIR)/$(m).lib)
export RC_FILE = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_FILE = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Synthesis
export NUM_ENGINES ?= 2
# The first flavour gives the units. SLVT stays out until a run shows that LVT can't meet the clock.
export VT_FLAVOURS ?= LVT RVT
export SLOW_LIBS = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
export FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
# Bar the Q-output flops, which have no scan twin, and the cells that the kit's own flow bars.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* ICG*
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
# Registers that load on the streams' late handshakes get no inferred clock gate
export UNGATED_REGISTERS = u_egress.pin_* u_egress.m_axis_tvalid u_egress.spare_valid u_ingress.beat0_q* u_ingress.beat1_q*
# Core period in ps of the speed grade that the flow closes against, read by the functional
# constraints: 833 for the specification's grade, 769 for grade 1300
export CORE_PERIOD_PS ?= 769
SPEC_PERIOD_PS = 833
GRADE_1300_PERIOD_PS = 769
export FUNC_SDC = constraints/func.sdc
export SHIFT_SDC = constraints/shift.sdc

# Layout
# The clock tree takes SLVT buffers, which keep its insertion delay within the limit on a trunk
# from the corner. Timing repair may swap SLVT logic cells onto critical paths, which the 769 ps
# grade needs. Flops stay LVT and RVT.
export LAYOUT_VT = SLVT
export LAYOUT_SLOW_LIBS = $(foreach group,INVBUF_$(LAYOUT_VT)_SS_nldm_220122 SIMPLE_$(LAYOUT_VT)_SS_nldm_211120 \
  AO_$(LAYOUT_VT)_SS_nldm_211120 OA_$(LAYOUT_VT)_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
export LAYOUT_FAST_LIBS = $(subst _SS_,_FF_,$(LAYOUT_SLOW_LIBS))
export LAYOUT_DONT_USE = $(DONT_USE_CELLS)

# Floorplan
export CORE_UTILIZATION ?= 0.56
# Outline fixed at RTL freeze, from the cell area synthesized then at 56% and 5:4
export CORE_WIDTH ?= 365.202
export CORE_HEIGHT ?= 292.140
export CORE_ASPECT ?= 1.25
export CORE_MARGIN ?= 2.16
export SITE = asap7sc7p5t
export SIGNAL_LAYERS = M2-M7

# Macros
export MACRO_HALO ?= 1.0
export PIN_CHANNEL ?= 16.0
export BACK_GAP ?= 3.0
export MACRO_GAP ?= 2.0
export WEST_STRIP ?= 8.0

# Pins
export PIN_LAYER_H = M4
export PIN_LAYER_V = M5

# Taps
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# Power grid
export STRAP_WIDTH ?= 2.0
export STRAP_PITCH ?= 8.0
export RAIL_STACK_COLUMNS ?= 4
export M8_RAIL_WIDTH ?= 0.2
export M8_RAIL_NARROWEST ?= 0.12
export M8_STRAP_WIDTH ?= 0.28
# 18 rows, so that the straps of the two nets alternate on VDD and VSS rails 9 rows apart
export M8_STRAP_PITCH ?= 4.86
export M8_STRAP_OFFSET ?= 3.51
export END_STACK_DISTANCE ?= 2.0
# The specification's power of each SRAM's array, on top of its view's pin power
export MACRO_POWER_MW = fakeram7_256x256 2.0 fakeram7_2048x39 1.0 fakeram_256x128 1.0 fakeram_256x64 1.0

# Scan
export SCAN_CHAINS = 16
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_ROOT_FANOUT = 4

# Placement
export PLACE_DENSITY ?= 0.70

# Clock tree
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_TRUNK_LAYERS_NDR = M6:M7
# Draw the trunk at the least width of M6 and M7, with double spacing. Its spans are loaded by
# their own capacitance more than slowed by their resistance, and 0.16 um, the next width of the
# layers' table, gave 386 ps of insertion at SS.
export CLOCK_TRUNK_WIDTH = 0.032
export CLOCK_TRUNK_LANE ?= 6.0
export CLOCK_TRUNK_STEP ?= 200.0
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_MAX_SKEW ?= 40
export SRAM_CLOCK_SKEW ?= 25
export SRAM_CLOCK_TAP ?= 1
export SRAM_CLOCK_DELAYS ?= 0
# Each SRAM's clock gate drives the macro's 25 fF clock pin in about 32 ps at SS, where ICGx5
# takes 49 ps, so that the SRAMs keep their offset at FF. Its enable setup is 35 ps longer,
# which the routed repair's setup margin covers.
export SRAM_CLOCK_GATE ?= ICGx8DC_ASAP7_75t_L
export CLOCK_GATE_WIDE ?= ICGx4_ASAP7_75t_L
export CLOCK_GATE_WIDE_SINKS ?= 64

# Timing repair
export SETUP_MARGIN ?= 0
export HOLD_MARGIN ?= 10
# The routed repair leaves 5 ps of setup, because the SRAM clock gates' enables, which meet the
# gates' setup at the SRAM branch's early arrival, are otherwise repaired to within 0.4 ps.
export ECO_SETUP_MARGIN ?= 5
# Share of each slew limit, in percent, that the routed repair keeps in hand
export ECO_SLEW_MARGIN ?= 10
export ECO_HOLD_MARGIN ?= 0

# Routing
export ROUTE_ITERATIONS ?= 50

# Fill and GDS
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Clock targets: insertion and skew among registers from the specification
export CLOCK_INSERTION_LIMIT = 380
export CLOCK_SKEW_LIMIT = 60
