# Synthesis settings shared by both levels

export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(RTL_FILES)
# Read SystemVerilog with slang, which skips the concurrent assertions in the RTL
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/sdc/$(DESIGN_NAME).sdc

# SRAM views from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Map at the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8138

# Use the area script, which maps for delay and gives faster logic than the default on this kit
export ABC_AREA = 1

# Flatten, so that every instance is named by its dotted RTL path (u_delay.u_sram.u_macro) in the
# netlist, the database and the sign-off netlist alike, and the constraints' queries hold in all three
export SYNTH_HIERARCHICAL = 0

export SKIP_REPORT_METRICS = 1
