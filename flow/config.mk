# ----------------------------------------------------------------------
# config.mk    synthesis settings of tundra_elenc
# ----------------------------------------------------------------------

export DESIGN_NAME              = tundra_elenc
export PLATFORM                 = asap7
export PROJECT_ROOT            := $(abspath $(dir $(DESIGN_CONFIG))..)

# ----------------------------------------------------------------------
# sources
# ----------------------------------------------------------------------
DESIGN_JSON                     = $(PROJECT_ROOT)/design.json
export VERILOG_FILES            = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(DESIGN_JSON)))
export VERILOG_INCLUDE_DIRS     = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.inc[]' $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND       = slang
export SDC_FILE                 = $(PROJECT_ROOT)/constraints/tundra_elenc_func.sdc
export SYNTH_CANONICALIZE_TCL   = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl

# ----------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------
MACROS                          = fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS          = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS          = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY          = fake.*

# ----------------------------------------------------------------------
# library and mapping
# ----------------------------------------------------------------------
# LVT first, so flip-flops and clock buffers are LVT
export ASAP7_USE_VT             = LVT SLVT
export CORNER                   = WC
export ADDER_MAP_FILE           =
export SYNTH_ARGS               = -noabc

# ----------------------------------------------------------------------
# hierarchy
# ----------------------------------------------------------------------
# Units stay modules, so the netlist reports cells by unit. Clock gate
# and synchronizer wrappers fall below 100 gate equivalents and merge
# into their units, which saves one ABC run for each of them.
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 100
export SYNTH_OPT_HIER           = 1
