# Stage partition synthesis

export DESIGN_NAME = cfr_stage
export DESIGN_NICKNAME = cfr_stage
include $(PROJECT_DIR)/flow/synth.mk
