# Top synthesis

export DESIGN_NAME = cfr_top
export DESIGN_NICKNAME = cfr_top
include $(PROJECT_DIR)/flow/synth.mk

# The stage partition is hardened on its own and instantiated as a macro
export SYNTH_BLACKBOXES = cfr_stage
