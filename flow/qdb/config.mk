export DESIGN_NAME = qdb
export DESIGN_NICKNAME = qdb
export PLATFORM = asap7

LEVEL_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
ROOT_DIR := $(abspath $(LEVEL_DIR)/../..)

# sources less the tile, a black box by its Liberty
export VERILOG_FILES = $(shell python3 $(LEVEL_DIR)/top_files.py $(ROOT_DIR))
export SDC_FILE = $(LEVEL_DIR)/qdb.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# macros: the tile's abstract and the kit's register file, whose Verilog model is never read
TILE_VIEWS ?= $(ROOT_DIR)/build/qdb_tile/views
export TILE_VIEWS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/qdb_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TILE_VIEWS)/qdb_tile_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# no stock adder map, which built the picker's sums as ripple chains of FAx1 and HAxp5 (place1)
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# register arrays mapped before synthesis, so that registers keep the RTL's names
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/canonicalize.tcl

# both corners, each macro with its own view; the register file has a typical view only
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TILE_VIEWS)/qdb_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TILE_VIEWS)/qdb_tile_fast.lib

# signals on M2 to M7; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(LEVEL_DIR)/floorplan.mk
include $(LEVEL_DIR)/place.mk
include $(LEVEL_DIR)/cts.mk
