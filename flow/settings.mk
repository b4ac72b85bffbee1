# ============================================================================
# settings.mk : flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
export DESIGN                = ruidoso
export TRACK_ENTRIES        ?= 8
export THREADS               = 6

export PLATFORM_DIR          = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR              = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF              = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF              = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS            = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export CELL_LIB_SLOW         = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export CELL_LIB_FAST         = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_LIBS_SLOW       = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export MACRO_LIBS_FAST       = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export RC_SETTINGS           = $(PLATFORM_DIR)/setRC.tcl
# Wire capacitance for estimates, pF per um by layer, fitted to the extraction
# of the first full pass (runs record: estimate calibration), and the corners'
# spread of it, as the final extraction scales it
export LAYER_CAPACITANCE     = Metal2:1.36e-04 Metal3:1.77e-04 Metal4:1.65e-04 Metal5:1.96e-04
export RC_SPREAD             = slow 1.12 fast 0.88
# Clock wire for estimates, kohm and pF per um: the layer mix of the first
# routed clock tree (see common.tcl)
export CLOCK_WIRE_RC         = 1.33e-03 1.67e-04

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
export SDC_FLOW              = constraints/flow.sdc
export SDC_FUNC              = constraints/func.sdc
export SDC_SHIFT             = constraints/shift.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ABC maps for this delay between registers; the rest of the 8.51 ns period
# is left for clock-to-output, setup, uncertainty and wires.
export ABC_DELAY_PS          = 6000
export ABC_DRIVER            = sg13g2_buf_4
export ABC_LOAD_FF           = 6.0
export TIE_HI                = sg13g2_tiehi L_HI
export TIE_LO                = sg13g2_tielo L_LO
export DONT_USE              = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                               sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
                               sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
export BUFFER_CELLS          = sg13g2_buf_* sg13g2_dlygate*
export TIE_CELLS             = sg13g2_tiehi sg13g2_tielo

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline at 52% and 1.6:1 from the macro area (1.333 mm2) and the routed
# standard-cell area without fill (1.125 mm2, run record "First routing of
# the clock-tree database"): (1.333 + 1.125) / 0.52 = 4.727 mm2, 2,750 by
# 1,719 um. Both sizes are rounded up to whole sites and rows.
export CORE_WIDTH            = 2750.0
export CORE_HEIGHT           = 1719.0
export CORE_MARGIN           = 10.0
export PLACE_SITE            = CoreSite

# A pair channel of 120 um leaves 40 um of rows between the halos, room for
# the read capture of both macros (placement record: read capture)
export MACRO_HALO            = 40.0
export PAIR_CHANNEL          = 120.0
# The history pair's channel is wider: at 120 um its rows were full after the
# tree stage, whose legalization moved 160 cells over 50 um in 1.0.1 build A
# and, with two spare groups there, 264 (about 50 history registers across
# the lower macro), which the repair rounds after routing could not recover
# (runs record "Towards release 1.1", section 3). 160 um gives 80 um of rows.
export HIST_CHANNEL          = 160.0
export GROUP_CHANNEL         = 80.0

# Pins by edge; a pin lies on no stretch of edge that a macro stands beside.
export PINS_WEST             = clk_pix rst_pix_n pix_*
export PINS_EAST             = rec_*
export PINS_NORTH            = clk_axi rst_axi_n s_axi_* irq
export PINS_SOUTH            = clk_core rst_core_n scan_mode scan_en scan_in* scan_out*

export PIN_LAYER_H           = Metal3
export PIN_LAYER_V           = Metal4
export PIN_PITCH             = 2.4
export MIN_ROUTING           = Metal2
export MAX_ROUTING           = Metal5

export TIE_SEPARATION        = 5.0

# Scan chains per clock domain, and the register names that are the first
# stage of a synchronizer.
export SCAN_CHAINS           = clk_core:6 clk_axi:1 clk_pix:1
export SCAN_PORTS            = clk_core:0-5 clk_axi:6 clk_pix:7
export SYNC_FIRST            = *.stage1*

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Metal5 pitch and offset are whole pairs of rows, so that every strap lies
# on a rail of its own net.
export RAIL_WIDTH            = 0.44
export M5_WIDTH              = 2.2
export M5_PITCH              = 52.92
export M5_OFFSET             = 15.12
export TM1_WIDTH             = 5.0
export TM1_PITCH             = 75.6
export TM1_OFFSET            = 18.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export TIMING_DRIVEN         = 1
# Read capture cells in front of the macro pins: cells searched from each
# read-data pin, the rows nearest the pin edge that they may take, and the
# share of each row's length that they may fill
export CAPTURE_LEVELS        = 4
export CAPTURE_ROWS          = 5
export CAPTURE_FILL          = 0.6
# Spare cells for metal-only changes (flow/spares.tcl): the cells of one
# group besides its flop, the flop with its clock and reset pins, the
# planning reach from a group's point to every placed cell (the check holds
# SPARE_REACH at the end, so the difference is the room for legal placement
# and the cells added after global placement), the row width of a group, the
# tie cell's fanout (the kit's limit of 8), the groups nearest each
# domain's registers that take that domain's clock (all others clk_core),
# and the distance from its leaf's driver beyond which a spare flip-flop
# gets a clock buffer of its own (cts.tcl).
export SPARE_CELLS           = sg13g2_inv_2:2 sg13g2_nand2_2:2 sg13g2_nor2_2:2 sg13g2_and2_2:1 sg13g2_or2_2:1 \
                               sg13g2_a21oi_1:1 sg13g2_o21ai_1:1 sg13g2_xor2_1:1 sg13g2_mux2_1:1 sg13g2_buf_4:1
export SPARE_FLOP            = sg13g2_sdfrbpq_1
export SPARE_FLOP_CLOCK      = CLK
export SPARE_FLOP_RESET      = RESET_B
export SPARE_PLAN_REACH      = 138
export SPARE_REACH           = 150
export SPARE_ROW_WIDTH       = 24
export SPARE_TIE_LOADS       = 8
export SPARE_DOMAINS         = clk_axi:2 clk_pix:2
export SPARE_CLOCK_REACH     = 100
# Memory pins whose driver stands further away get a buffer in front, and
# capture-register outputs that span further get one at the register.
export MEMORY_PIN_DISTANCE   = 60
export MEMORY_PIN_BUFFER     = sg13g2_buf_2
export CAPTURE_NET_SPAN      = 300
export CAPTURE_NET_BUFFER    = sg13g2_buf_4
# Slew and capacitance repair keeps a fifth in hand for routing, since long
# nets read up to a fifth above their estimate once extracted.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
export REPAIR_MOVES          = unbuffer,sizeup,swap,buffer

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------
export UTILIZATION_PCT       = 52
export UTILIZATION_TOLERANCE = 3
export MACRO_COUNTS          = RM_IHPSG13_1P_512x64_c2_bm_bist:4 RM_IHPSG13_2P_512x16_c2_bm_bist:2 \
                               RM_IHPSG13_1P_256x32_c2_bm_bist:8 RM_IHPSG13_1P_512x32_c2_bm_bist:2
export TOP_LAYER             = Metal5
export CHIP_LAYER            = TopMetal2
