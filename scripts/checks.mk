# structural checks
CHECK_OPENROAD ?= openroad -exit -no_init -no_splash -threads 2
CHECK_DIR := $(BUILD)/checks
CHECK_CASES := tests/cases/checks

# the tile must be placed; the top is checked once it has a database, and must have one when CHECK_LEVEL=qdb
check_levels = $(if $(CHECK_LEVEL),$(CHECK_LEVEL):0,qdb_tile:0 qdb:1)

.PHONY: upf-check scan-check floorplan-check check-selftest

upf-check:
	$(CHECK_OPENROAD) scripts/check_upf.tcl

scan-check:
	@set -e; for entry in $(check_levels); do \
	  CHECK_LEVEL=$${entry%:*} CHECK_OPTIONAL=$${entry#*:} $(CHECK_OPENROAD) scripts/check_scan.tcl; \
	done

floorplan-check:
	@set -e; for entry in $(check_levels); do \
	  CHECK_LEVEL=$${entry%:*} CHECK_OPTIONAL=$${entry#*:} $(CHECK_OPENROAD) scripts/check_floorplan.tcl; \
	done

# each check must fail on its bad input, with the message that names the damage
check_tile_placed = $(firstword $(shell ls -t $(addprefix $(call flow_results,qdb_tile)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb) 2>/dev/null))
CHECK_SELFTEST := $(CHECK_DIR)/selftest

# $(1) case, $(2) expected message, $(3) command
define check_expect
	@if $(3) >$(CHECK_SELFTEST)/$(1).log 2>&1; then \
	  echo "check-selftest: $(1): the check passed on its bad input"; exit 1; \
	elif ! grep -qF -- '$(2)' $(CHECK_SELFTEST)/$(1).log; then \
	  echo "check-selftest: $(1): the check failed without \"$(2)\":"; tail -n 5 $(CHECK_SELFTEST)/$(1).log; exit 1; \
	fi
	@echo "check-selftest: $(1): failed as expected: $(2)"
endef

.PHONY: check-selftest-upf check-selftest-scan check-selftest-pins check-selftest-layers check-selftest-west
check-selftest: check-selftest-upf check-selftest-scan check-selftest-pins check-selftest-layers check-selftest-west
	@echo "check-selftest: every check failed on its bad input"

check-selftest-upf:
	@mkdir -p $(CHECK_SELFTEST)
	sed -f $(CHECK_CASES)/upf_output_left_out.sed upf/qdb.upf >$(CHECK_SELFTEST)/output_left_out.upf
	$(call check_expect,upf,u_tile0/tc_valid: covered by 0 isolation strategies,CHECK_UPF=$(CHECK_SELFTEST)/output_left_out.upf $(CHECK_OPENROAD) scripts/check_upf.tcl)

check-selftest-scan:
	@mkdir -p $(CHECK_SELFTEST)
	@test -n "$(check_tile_placed)" || { echo "check-selftest: no placed tile database"; exit 1; }
	DAMAGE_IN=$(check_tile_placed) DAMAGE_OUT=$(CHECK_SELFTEST)/chain_cut.odb $(CHECK_OPENROAD) $(CHECK_CASES)/cut_chain.tcl
	$(call check_expect,scan,chain 3: cut after scan_in[3],CHECK_LEVEL=qdb_tile CHECK_DB=$(CHECK_SELFTEST)/chain_cut.odb $(CHECK_OPENROAD) scripts/check_scan.tcl)

check-selftest-pins:
	@mkdir -p $(CHECK_SELFTEST)
	@test -n "$(check_tile_placed)" || { echo "check-selftest: no placed tile database"; exit 1; }
	DAMAGE_IN=$(check_tile_placed) DAMAGE_OUT=$(CHECK_SELFTEST)/pin_south.odb $(CHECK_OPENROAD) $(CHECK_CASES)/pin_south.tcl
	$(call check_expect,pins,pin d_valid[0]: on the south edge,CHECK_LEVEL=qdb_tile CHECK_DB=$(CHECK_SELFTEST)/pin_south.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

check-selftest-layers:
	@mkdir -p $(CHECK_SELFTEST)
	$(call check_expect,layers,MAX_ROUTING_LAYER M7 in $(CHECK_CASES)/tile_config_m7.mk,CHECK_LEVEL=qdb_tile CHECK_CONFIG=$(CHECK_CASES)/tile_config_m7.mk $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

# the top's synthesised netlist, laid out by the case, since CI has no top floorplan
check_top_netlist = $(call flow_results,qdb)/1_synth.odb
check_west_message := pin core_clk: on the north edge, not on the west edge

check-selftest-west:
	@mkdir -p $(CHECK_SELFTEST)
	@test -f $(check_top_netlist) || { echo "check-selftest: no synthesised top database $(check_top_netlist)"; exit 1; }
	DAMAGE_IN=$(check_top_netlist) DAMAGE_OUT=$(CHECK_SELFTEST)/core_clk_north.odb $(CHECK_OPENROAD) $(CHECK_CASES)/core_clk_north.tcl
	$(call check_expect,west,$(check_west_message),CHECK_LEVEL=qdb CHECK_DB=$(CHECK_SELFTEST)/core_clk_north.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

# bump feed points
BUMP_PITCH_UM := 50
BUMP_PAD_UM := 16

.PHONY: power-sources bump-check check-selftest-bumps
power-sources: $(call flow_stamps,qdb)/floorplan.done
	@mkdir -p $(CHECK_DIR)
	SOURCES_DB=$(call flow_results,qdb)/2_floorplan.odb SOURCES_OUT=$(CHECK_DIR)/power_sources.toml \
	  BUMP_PITCH_UM=$(BUMP_PITCH_UM) BUMP_PAD_UM=$(BUMP_PAD_UM) $(CHECK_OPENROAD) scripts/power_sources.tcl
	$(PYTHON) scripts/splice.py signoff/qdb.toml $(CHECK_DIR)/power_sources.toml
	$(MAKE) --no-print-directory bump-check

bump-check:
	$(PYTHON) scripts/bump_check.py signoff/qdb.toml $(BUMP_PITCH_UM) $(BUMP_PAD_UM)

check-selftest: check-selftest-bumps
check-selftest-bumps:
	@mkdir -p $(CHECK_SELFTEST)
	$(call check_expect,bumps,no $(BUMP_PITCH_UM) um array holds every feed point,$(PYTHON) scripts/bump_check.py $(CHECK_CASES)/bumps_staggered.toml $(BUMP_PITCH_UM) $(BUMP_PAD_UM))

# VDD_SE drop across the levels, from the two sign-off runs: make ir-sum TILE_SIGNOFF=... TOP_SIGNOFF=...
TILE_SIGNOFF ?= $(BUILD)/signoff/qdb_tile
TOP_SIGNOFF ?= $(BUILD)/signoff/qdb
IR_SUM_LIMIT_PCT := 2.4
# supply of the typical corner
IR_SUM_SUPPLY_V := 0.7

.PHONY: ir-sum check-selftest-ir
ir-sum:
	$(PYTHON) scripts/ir_sum.py $(TILE_SIGNOFF)/report.json $(TOP_SIGNOFF)/ir/VDD_SE.voltage.csv $(IR_SUM_LIMIT_PCT) $(IR_SUM_SUPPLY_V)

check-selftest: check-selftest-ir
check-selftest-ir:
	@mkdir -p $(CHECK_SELFTEST)
	$(call check_expect,ir,IR SUM FAIL,$(PYTHON) scripts/ir_sum.py $(CHECK_CASES)/ir_sum_tile_report.json $(CHECK_CASES)/ir_sum_top_over.csv $(IR_SUM_LIMIT_PCT) $(IR_SUM_SUPPLY_V))
