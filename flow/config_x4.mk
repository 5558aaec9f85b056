# ----------------------------------------------------------------------
# config_x4.mk    synthesis settings of tundra_elenc_x4
# ----------------------------------------------------------------------

# library, mapping and hierarchy as released
include $(dir $(DESIGN_CONFIG))config.mk

export DESIGN_NAME              = tundra_elenc_x4
DESIGN_JSON                     = $(PROJECT_ROOT)/design_x4.json
export SDC_FILE                 = $(PROJECT_ROOT)/constraints/tundra_elenc_x4_func.sdc

# ABC maps for the core clock. ORFS reads its period from SDC_FILE, but
# the derivative's file takes the clocks from the released one.
export ABC_CLOCK_PERIOD_IN_PS  := $(shell sed -nE 's/^create_clock .*-period +([0-9.]+).*/\1/p' \
                                    $(PROJECT_ROOT)/constraints/tundra_elenc_func.sdc | head -1)
