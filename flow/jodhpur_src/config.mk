export PLATFORM = ihp-sg13g2
export DESIGN_NAME = jodhpur_src
export DESIGN_NICKNAME = jodhpur_src

export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/jodhpur_pkg.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/group/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/jodhpur_src/func.sdc

# SYNTHESIS
# The partition is hardened on its own and stands here as a black box.
export SYNTH_BLACKBOXES = straw_group
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
# Cells are mapped against the slow corner, where setup is judged.
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 7272
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
