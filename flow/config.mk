# ORFS synthesis of the search-window store

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = sws
export DESIGN_NICKNAME = sws
export PLATFORM = ihp-sg13g2

# Sources
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/sws_flow.sdc

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Timing closes at the slow corner, so synthesis maps against it.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Mapping
# The area script maps for delay on this kit and gave faster logic than the speed script.
# The buffers that it leaves are removed at the start of the floorplan stage.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS = 1

# Clock gates
# The group and port gates are instantiated as sg13g2_slgcp_1, which the platform lists as dont_use.
# Synthesis keeps instances of dont_use cells, and no gate is inferred, so the scan groups stay as written.
export SYNTH_HIERARCHICAL = 0
