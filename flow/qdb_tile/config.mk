export DESIGN_NAME = qdb_tile
export DESIGN_NICKNAME = qdb_tile
export PLATFORM = asap7

LEVEL_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
ROOT_DIR := $(abspath $(LEVEL_DIR)/../..)

# sources
export VERILOG_FILES = $(addprefix $(ROOT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT_DIR)/designs/qdb_tile.json))
export SDC_FILE = $(LEVEL_DIR)/qdb_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# repair at both corners, so hold is fixed where sign-off checks it
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# the tile uses M1 to M6; the top owns M7 above it
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(LEVEL_DIR)/floorplan.mk
include $(LEVEL_DIR)/place.mk
include $(LEVEL_DIR)/cts.mk
