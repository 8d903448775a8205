# netlist simulations (Icarus, four-state) and flat timing
SIMS := $(BUILD)/sims
SIM_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_TOP_RESULTS := $(BUILD)/qdb/results/asap7/qdb/base
SIM_TILE_RESULTS := $(BUILD)/qdb_tile/results/asap7/qdb_tile/base
SIM_SRAM_MODEL := tb/models/fakeregfile_128x64.v
IVERILOG ?= iverilog -g2012
VVP ?= vvp -n

# final netlists by default; any netlist of the same level may be given instead
SIM_TOP_NETLIST ?= $(SIM_TOP_RESULTS)/6_final.v
SIM_TILE_NETLIST ?= $(SIM_TILE_RESULTS)/6_final.v
SIM_TOP_SYNTH_NETLIST ?= $(SIM_TOP_RESULTS)/1_2_yosys.v
SIM_TILE_SYNTH_NETLIST ?= $(SIM_TILE_RESULTS)/1_2_yosys.v

# scan chain records
SIM_TOP_CHAINS ?= $(SIM_TOP_RESULTS)/scan_chains.txt
SIM_TILE_CHAINS ?= $(SIM_TILE_RESULTS)/scan_chains.txt

SIM_SEED ?= 1

.PHONY: sims iso-sim iso-sim-xmem scan-sim xprop-sim flat-timing sim-netlists

sims: iso-sim iso-sim-xmem scan-sim xprop-sim flat-timing

# kit models under the netlists' cell names
$(SIMS)/cells.v: scripts/sim_cells.tcl
	@mkdir -p $(@D)
	tclsh scripts/sim_cells.tcl $(SIM_KIT_MODELS) $@

# netlists written from databases: make sim-netlists SIM_TOP_ODB=... SIM_TILE_ODB=...
sim-netlists:
	@mkdir -p $(SIMS)/netlists
	SIM_ODB=$(SIM_TOP_ODB) SIM_NETLIST=$(SIMS)/netlists/qdb.v openroad -exit -no_init scripts/sim_netlist.tcl
	SIM_ODB=$(SIM_TILE_ODB) SIM_NETLIST=$(SIMS)/netlists/qdb_tile.v openroad -exit -no_init scripts/sim_netlist.tcl

# a run passes when its log holds the verdict line and no failure line
# $(1) log, $(2) verdict word
sim_verdict = grep -q '^$(2) PASS$$' $(1) && ! grep -q '^$(2) FAIL' $(1)

# isolation proof: both levels' netlists together. The SRAM words start from a pattern (SIM_SRAM_FILL seeds it),
# as in silicon; iso-sim-xmem runs the same with the words unknown until written (netlist X pessimism, see
# README's open list)
SIM_SRAM_FILL ?= 1

# $(1) folder under $(SIMS), $(2) plusargs
define iso_run
	@mkdir -p $(SIMS)/$(1)
	tclsh scripts/sim_registers.tcl $(SIM_TOP_NETLIST) qdb dut top_registers $(SIMS)/$(1)/top_registers.vh $(SIMS)/$(1)/top_registers.txt
	$(IVERILOG) -I $(SIMS)/$(1) -s qdb_iso_tb -o $(SIMS)/$(1)/iso.vvp tb/iso/qdb_iso_tb.sv $(SIMS)/cells.v \
	  $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_SRAM_MODEL)
	echo "top $(SIM_TOP_NETLIST), tile $(SIM_TILE_NETLIST), plusargs $(2)" >$(SIMS)/$(1)/iso.log
	$(VVP) $(SIMS)/$(1)/iso.vvp +registers=$(SIMS)/$(1)/top_registers.txt +seed=$(SIM_SEED) $(2) | tee -a $(SIMS)/$(1)/iso.log
	$(call sim_verdict,$(SIMS)/$(1)/iso.log,ISO)
endef

iso-sim: $(SIMS)/cells.v
	$(call iso_run,iso,+sram_fill=$(SIM_SRAM_FILL))

iso-sim-xmem: $(SIMS)/cells.v
	$(call iso_run,iso-xmem,)

# scan shift
scan-sim: $(SIMS)/cells.v
	@mkdir -p $(SIMS)/scan
	tclsh scripts/sim_registers.tcl $(SIM_TOP_NETLIST) qdb dut top_registers $(SIMS)/scan/top_registers.vh $(SIMS)/scan/top_registers.txt
	tclsh scripts/sim_registers.tcl $(SIM_TILE_NETLIST) qdb_tile dut.u_tile0 tile_registers $(SIMS)/scan/tile_registers.vh $(SIMS)/scan/tile_registers.txt
	$(IVERILOG) -s qdb_scan_tb -o $(SIMS)/scan/scan.vvp tb/scan/qdb_scan_tb.sv $(SIMS)/cells.v \
	  $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_SRAM_MODEL)
	echo "top $(SIM_TOP_NETLIST) ($(SIM_TOP_CHAINS)), tile $(SIM_TILE_NETLIST) ($(SIM_TILE_CHAINS))" >$(SIMS)/scan/scan.log
	$(VVP) $(SIMS)/scan/scan.vvp +top_chains=$(SIM_TOP_CHAINS) +tile_chains=$(SIM_TILE_CHAINS) +seed=$(SIM_SEED) \
	  +top_flops=$$(wc -l <$(SIMS)/scan/top_registers.txt) +tile_flops=$$(wc -l <$(SIMS)/scan/tile_registers.txt) \
	  | tee -a $(SIMS)/scan/scan.log
	$(call sim_verdict,$(SIMS)/scan/scan.log,SCAN)

# reset X check, on the synthesised and on the final netlists
# $(1) name, $(2) top netlist, $(3) tile netlist
define xprop_run
	@mkdir -p $(SIMS)/xprop
	$(IVERILOG) -s qdb_xprop_tb -o $(SIMS)/xprop/$(1).vvp tb/xprop/qdb_xprop_tb.sv $(SIMS)/cells.v $(3) $(2) $(SIM_SRAM_MODEL)
	echo "top $(2), tile $(3)" >$(SIMS)/xprop/$(1).log
	$(VVP) $(SIMS)/xprop/$(1).vvp | tee -a $(SIMS)/xprop/$(1).log
	$(call sim_verdict,$(SIMS)/xprop/$(1).log,XPROP)
endef

# the cell models' four-state behaviour first, which every netlist simulation relies on
xprop-sim: $(SIMS)/cells.v
	@mkdir -p $(SIMS)/xprop
	$(IVERILOG) -s qdb_cells_tb -o $(SIMS)/xprop/cells.vvp tb/xprop/qdb_cells_tb.sv $(SIMS)/cells.v
	$(VVP) $(SIMS)/xprop/cells.vvp | tee $(SIMS)/xprop/cells.log
	$(call sim_verdict,$(SIMS)/xprop/cells.log,CELLS)
	$(call xprop_run,synth,$(SIM_TOP_SYNTH_NETLIST),$(SIM_TILE_SYNTH_NETLIST))
	$(call xprop_run,final,$(SIM_TOP_NETLIST),$(SIM_TILE_NETLIST))

# flat timing
SIM_TOP_SPEF ?= $(BUILD)/signoff/qdb/parasitics
SIM_TILE_SPEF ?= $(BUILD)/signoff/qdb_tile/parasitics
SIM_CORNERS ?= SS TT FF
SIM_TIMING_MODES ?= func shift

FLAT_JOBS ?= 4

# one view of flat timing: $(SIMS)/timing/VIEW-MODE-CORNER.log
$(SIMS)/timing/%.log: FORCE
	@mkdir -p $(@D)
	IFS=- read view mode corner <<<"$*"; \
	FLAT_VIEW=$$view FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	FLAT_TOP_NETLIST=$(SIM_TOP_NETLIST) FLAT_TILE_NETLIST=$(SIM_TILE_NETLIST) \
	FLAT_TOP_SPEF=$(SIM_TOP_SPEF) FLAT_TILE_SPEF=$(SIM_TILE_SPEF) FLAT_TILE_LIB_DIR=$(BUILD)/qdb_tile/views \
	sta -no_init -no_splash -exit scripts/flat_timing.tcl >$@ 2>&1 || { tail -20 $@; exit 1; }

FLAT_LOGS := $(foreach corner,$(SIM_CORNERS),$(foreach mode,$(SIM_TIMING_MODES),$(foreach view,flat tile top,$(SIMS)/timing/$(view)-$(mode)-$(corner).log)))

# all views of flat timing
flat-timing:
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_LOGS)
	echo "top $(SIM_TOP_NETLIST), tile $(SIM_TILE_NETLIST)" >$(SIMS)/timing/summary.txt
	for log in $(FLAT_LOGS); do \
	  grep -q '^FLAT ' $$log || { echo "no verdict in $$log"; exit 1; }; \
	  grep -h '^parasitics\|^FLAT ' $$log | tee -a $(SIMS)/timing/summary.txt; \
	done
	! grep -q '^FLAT .*\(VIOLATED\|NO PATH\)' $(SIMS)/timing/summary.txt
