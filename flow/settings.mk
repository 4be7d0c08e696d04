# KIT

PLATFORM     := ihp-sg13g2
KIT_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# Liberty from the flow's platform, the copy that sign-off reads, so that synthesis,
# repair and sign-off time the same cells.
CELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB_DIR := $(KIT_DIR)/sg13g2_sram/lib
SRAM_LEF_DIR := $(KIT_DIR)/sg13g2_sram/lef
SRAM_GDS_DIR := $(KIT_DIR)/sg13g2_sram/gds

TECH_LEF := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_2P_256x32_c2_bm_bist

CELL_LIB_SLOW := $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST := $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_TYP  := $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIB_SLOW := $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
SRAM_LIB_FAST := $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_fast_1p32V_m55C.lib)
SRAM_LIB_TYP  := $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_typ_1p20V_25C.lib)
SRAM_LEFS     := $(foreach m,$(SRAM_MACROS),$(SRAM_LEF_DIR)/$(m).lef)

# Clock gates other than the test-enabled one in the wrappers stay out, and so do the
# pads, the bus keeper, the delay cells kept for hold repair and the double-drive flop.
DONT_USE_CELLS := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate4sd* sg13g2_dfrbp_2

TIEHI_CELL := sg13g2_tiehi L_HI
TIELO_CELL := sg13g2_tielo L_LO
BUF_CELL   := sg13g2_buf_1 A X

# DESIGN

CLOCK_PERIOD_NS ?= 7.3
TAPS            ?= 4
NUM_THREADS     ?= 4

RTL_LIB_FILES  := $(sort $(wildcard rtl/lib/*.v))
RTL_CHAN_FILES := $(sort $(wildcard rtl/chan/*.v))
RTL_TOP_FILES  := $(sort $(wildcard rtl/top/*.v))
RTL_FILES      := $(RTL_LIB_FILES) $(RTL_CHAN_FILES) $(RTL_TOP_FILES)

BUILD := build
