# structural checks
CHECK_OPENROAD ?= openroad -exit -no_init -no_splash -threads 2
CHECK_DIR := $(BUILD)/checks
CHECK_CASES := tests/cases/checks

# the stage whose database each level's checks read: final for make signoff; CI names its own
CHECK_STAGE ?= final
CHECK_STAGE_qdb_tile ?= $(CHECK_STAGE)
CHECK_STAGE_qdb ?= $(CHECK_STAGE)
# levels of scan-check, floorplan-check and vt-check; the UPF is the top's alone
CHECK_LEVELS ?= qdb_tile qdb
CHECK_SLVT_MAX_PCT := 28

check_db = $(call flow_results,$(1))/$(or $(FLOW_DB_$(CHECK_STAGE_$(1))),$(error CHECK_STAGE_$(1) is $(CHECK_STAGE_$(1)), not one of $(FLOW_STAGES)))

# $(1) command. Its log and its summary line go to build/checks under the target's name; a check that ends
# without a summary line, or exits 0 without PASS in it, fails
define check_run
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/$@.summary; \
	$(1) 2>&1 | tee $(CHECK_DIR)/$@.log; status=$${PIPESTATUS[0]}; \
	line=$$(sed -n 's/^summary: //p' $(CHECK_DIR)/$@.log | tail -n 1); \
	if [ -z "$$line" ]; then line="$@: FAIL no summary line in $(CHECK_DIR)/$@.log (exit $$status)"; status=1; \
	elif [ $$status -eq 0 ] && [ "$$(echo "$$line" | cut -d ' ' -f 4 | tr -d ,)" != PASS ]; then status=1; fi; \
	echo "$$line" >$(CHECK_DIR)/$@.summary; exit $$status
endef

# $(1) targets, run in turn; then their summary lines, also into the file $(2) if given. The group fails once
# all have run if one failed
define check_group
	@mkdir -p $(CHECK_DIR); failed=; \
	for target in $(1); do rm -f $(CHECK_DIR)/$$target.summary; done; \
	for target in $(1); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	for target in $(1); do \
	  if [ -s $(CHECK_DIR)/$$target.summary ]; then cat $(CHECK_DIR)/$$target.summary; else echo "$$target: FAIL no summary line"; fi; \
	done $(if $(2),| tee $(2)); \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi
endef

CHECK_ALL_LEVELS := qdb_tile qdb
check_targets = upf-check-qdb $(foreach check,scan floorplan vt,$(addprefix $(check)-check-,$(CHECK_LEVELS)))

.PHONY: checks upf-check scan-check floorplan-check vt-check upf-check-qdb check-selftest
.PHONY: $(foreach check,scan floorplan vt,$(addprefix $(check)-check-,$(CHECK_ALL_LEVELS))) $(addsuffix -vt,$(CHECK_ALL_LEVELS))

# every check on every level, one summary line each in build/checks/summary.txt
checks:
	$(call check_group,$(check_targets),$(CHECK_DIR)/summary.txt)

upf-check:
	$(call check_group,upf-check-qdb)

scan-check:
	$(call check_group,$(addprefix scan-check-,$(CHECK_LEVELS)))

floorplan-check:
	$(call check_group,$(addprefix floorplan-check-,$(CHECK_LEVELS)))

vt-check:
	$(call check_group,$(addprefix vt-check-,$(CHECK_LEVELS)))

upf-check-qdb:
	$(call check_run,CHECK_DB=$(call check_db,qdb) CHECK_STAGE=$(CHECK_STAGE_qdb) $(CHECK_OPENROAD) scripts/check_upf.tcl)

$(addprefix scan-check-,$(CHECK_ALL_LEVELS)): scan-check-%:
	$(call check_run,CHECK_LEVEL=$* CHECK_DB=$(call check_db,$*) $(CHECK_OPENROAD) scripts/check_scan.tcl)

$(addprefix floorplan-check-,$(CHECK_ALL_LEVELS)): floorplan-check-%:
	$(call check_run,CHECK_LEVEL=$* CHECK_DB=$(call check_db,$*) CHECK_FLOORPLAN_DB=$(call flow_results,$*)/$(FLOW_DB_floorplan) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

$(addprefix vt-check-,$(CHECK_ALL_LEVELS)): vt-check-%:
	$(call check_run,CHECK_LEVEL=$* CHECK_DB=$(call check_db,$*) CHECK_SLVT_MAX_PCT=$(CHECK_SLVT_MAX_PCT) \
	  $(CHECK_OPENROAD) scripts/check_vt.tcl)

$(addsuffix -vt,$(CHECK_ALL_LEVELS)): %-vt: vt-check-%

# each check must fail on its bad input, with the message that names the damage
comma := ,
CHECK_SELFTEST := $(CHECK_DIR)/selftest
check_tile_db = $(call check_db,qdb_tile)
check_tile_floorplan = $(call flow_results,qdb_tile)/$(FLOW_DB_floorplan)
check_top_db = $(call check_db,qdb)
# the top's synthesised netlist, laid out by the west case, since CI has no top floorplan
check_top_netlist = $(call flow_results,qdb)/$(FLOW_DB_synth)

# $(1) case, $(2) expected message, $(3) command
define check_expect
	@if $(3) >$(CHECK_SELFTEST)/$(1).log 2>&1; then \
	  echo "check-selftest: $(1): the check passed on its bad input"; exit 1; \
	elif ! grep -qF -- '$(2)' $(CHECK_SELFTEST)/$(1).log; then \
	  echo "check-selftest: $(1): the check failed without \"$(2)\":"; tail -n 5 $(CHECK_SELFTEST)/$(1).log; exit 1; \
	fi
	@echo "check-selftest: $(1): failed as expected: $(2)"
endef

# $(1) database that a case needs
check_needs = @test -f $(1) || { echo "check-selftest: no database $(1)"; exit 1; }

CHECK_SELFTEST_CASES := upf supplies scan pins layers wire stale west slvt missing
.PHONY: $(addprefix check-selftest-,$(CHECK_SELFTEST_CASES))
check-selftest: $(addprefix check-selftest-,$(CHECK_SELFTEST_CASES))
	@echo "check-selftest: every check failed on its bad input"

check-selftest-upf:
	@mkdir -p $(CHECK_SELFTEST)
	$(call check_needs,$(check_top_db))
	sed -f $(CHECK_CASES)/upf_output_left_out.sed upf/qdb.upf >$(CHECK_SELFTEST)/output_left_out.upf
	$(call check_expect,upf,u_tile0/tc_valid: covered by 0 isolation strategies,CHECK_UPF=$(CHECK_SELFTEST)/output_left_out.upf \
	  CHECK_DB=$(check_top_db) CHECK_STAGE=$(CHECK_STAGE_qdb) $(CHECK_OPENROAD) scripts/check_upf.tcl)

# a database of a stage after synthesis without supply nets: the synthesised netlist given as the final one
check-selftest-supplies:
	@mkdir -p $(CHECK_SELFTEST)
	$(call check_needs,$(check_top_netlist))
	$(call check_expect,supplies,MISS no supply nets in $(check_top_netlist) (stage final),CHECK_DB=$(check_top_netlist) \
	  CHECK_STAGE=final $(CHECK_OPENROAD) scripts/check_upf.tcl)

check-selftest-scan:
	@mkdir -p $(CHECK_SELFTEST)
	$(call check_needs,$(check_tile_db))
	DAMAGE_IN=$(check_tile_db) DAMAGE_OUT=$(CHECK_SELFTEST)/chain_cut.odb $(CHECK_OPENROAD) $(CHECK_CASES)/cut_chain.tcl
	$(call check_expect,scan,chain 3: cut after scan_in[3],CHECK_LEVEL=qdb_tile CHECK_DB=$(CHECK_SELFTEST)/chain_cut.odb \
	  $(CHECK_OPENROAD) scripts/check_scan.tcl)

check-selftest-pins:
	@mkdir -p $(CHECK_SELFTEST)
	$(call check_needs,$(check_tile_db))
	DAMAGE_IN=$(check_tile_db) DAMAGE_OUT=$(CHECK_SELFTEST)/pin_south.odb $(CHECK_OPENROAD) $(CHECK_CASES)/pin_south.tcl
	$(call check_expect,pins,pin d_valid[0]: on the south edge,CHECK_LEVEL=qdb_tile CHECK_DB=$(CHECK_SELFTEST)/pin_south.odb \
	  CHECK_FLOORPLAN_DB=$(check_tile_floorplan) $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

check-selftest-layers:
	@mkdir -p $(CHECK_SELFTEST)
	$(call check_needs,$(check_tile_db))
	$(call check_expect,layers,MAX_ROUTING_LAYER M7 in $(CHECK_CASES)/tile_config_m7.mk,CHECK_LEVEL=qdb_tile \
	  CHECK_CONFIG=$(CHECK_CASES)/tile_config_m7.mk CHECK_DB=$(check_tile_db) CHECK_FLOORPLAN_DB=$(check_tile_floorplan) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

check-selftest-wire:
	@mkdir -p $(CHECK_SELFTEST)
	$(call check_needs,$(check_tile_db))
	DAMAGE_IN=$(check_tile_db) DAMAGE_OUT=$(CHECK_SELFTEST)/wire_m7.odb $(CHECK_OPENROAD) $(CHECK_CASES)/wire_m7.tcl
	$(call check_expect,wire,d_valid[0] has a wire on M7$(comma) above M6,CHECK_LEVEL=qdb_tile CHECK_DB=$(CHECK_SELFTEST)/wire_m7.odb \
	  CHECK_FLOORPLAN_DB=$(check_tile_floorplan) $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

# copies of the tile's database and of its floorplan database, the first an hour older, as the layout of an
# earlier floorplan is
check-selftest-stale:
	@mkdir -p $(CHECK_SELFTEST)
	$(call check_needs,$(check_tile_db))
	cp $(check_tile_db) $(CHECK_SELFTEST)/stale.odb
	cp $(check_tile_floorplan) $(CHECK_SELFTEST)/stale_floorplan.odb
	touch -d '1 hour ago' $(CHECK_SELFTEST)/stale.odb
	$(call check_expect,stale,$(CHECK_SELFTEST)/stale.odb is older than $(CHECK_SELFTEST)/stale_floorplan.odb,CHECK_LEVEL=qdb_tile \
	  CHECK_DB=$(CHECK_SELFTEST)/stale.odb CHECK_FLOORPLAN_DB=$(CHECK_SELFTEST)/stale_floorplan.odb \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

check_west_message := pin core_clk: on the north edge, not on the west edge

check-selftest-west:
	@mkdir -p $(CHECK_SELFTEST)
	$(call check_needs,$(check_top_netlist))
	DAMAGE_IN=$(check_top_netlist) DAMAGE_OUT=$(CHECK_SELFTEST)/core_clk_north.odb $(CHECK_OPENROAD) $(CHECK_CASES)/core_clk_north.tcl
	$(call check_expect,west,$(check_west_message),CHECK_LEVEL=qdb CHECK_DB=$(CHECK_SELFTEST)/core_clk_north.odb \
	  CHECK_FLOORPLAN_DB=$(CHECK_SELFTEST)/core_clk_north.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

check-selftest-slvt:
	@mkdir -p $(CHECK_SELFTEST)
	$(call check_needs,$(check_tile_db))
	DAMAGE_IN=$(check_tile_db) DAMAGE_OUT=$(CHECK_SELFTEST)/slvt_over.odb $(CHECK_OPENROAD) $(CHECK_CASES)/slvt_over.tcl
	$(call check_expect,slvt,is over $(CHECK_SLVT_MAX_PCT)%,CHECK_LEVEL=qdb_tile CHECK_DB=$(CHECK_SELFTEST)/slvt_over.odb \
	  CHECK_SLVT_MAX_PCT=$(CHECK_SLVT_MAX_PCT) $(CHECK_OPENROAD) scripts/check_vt.tcl)

# each check of the top through its make target on an empty build folder, as make signoff runs it: no final
# database, so each must fail and say so
check_empty_build := $(CHECK_SELFTEST)/empty
check_missing_message := FAIL no database $(check_empty_build)/qdb/results/asap7/qdb/base/$(FLOW_DB_final)
check_missing = $(MAKE) --no-print-directory $(1)-check-qdb BUILD=$(check_empty_build) CHECK_STAGE_qdb=final

check-selftest-missing:
	@rm -rf $(check_empty_build); mkdir -p $(check_empty_build)
	$(call check_expect,missing-upf,$(check_missing_message),$(call check_missing,upf))
	$(call check_expect,missing-scan,$(check_missing_message),$(call check_missing,scan))
	$(call check_expect,missing-floorplan,$(check_missing_message),$(call check_missing,floorplan))
	$(call check_expect,missing-vt,$(check_missing_message),$(call check_missing,vt))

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
