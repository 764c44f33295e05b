# ==============================================================================
# config.mk: synthesis settings of the fanbeam block
# ==============================================================================

# The project Makefile passes FLOW_DIR, RTL_FILES and FLOW_SDC.

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME        = fanbeam
export PLATFORM           = ihp-sg13g2
export PLATFORM_DIR       = $(FLOW_DIR)/platform/ihp-sg13g2
export WORK_HOME          = $(FLOW_DIR)/orfs
export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  = RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Map against the slow corner, where setup is signed off.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(ADDITIONAL_SLOW_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The area script maps for delay on this kit, and met timing where the speed
# script did not.
export ABC_AREA           = 1
export SYNTH_HIERARCHICAL = 1
export NUM_CORES          = 6



# The seed and logarithm ROMs are inferred as memories before they are mapped
# to gates; the largest holds 5,120 bits.
export SYNTH_MEMORY_MAX_BITS = 8192
