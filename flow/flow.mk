BUILD ?= build
NUM_CORES ?= 6
# threads of each level's flow, fixed: the tile at six as in final14, the top at eight as in runs 24 to 26. A
# rebuild at the same count still differs from detailed placement on (runs/qdb_tile-final15.rst)
FLOW_THREADS_qdb_tile := 6
FLOW_THREADS_qdb := 8
FLOW_LEVELS := qdb_tile qdb
FLOW_STAGES := synth floorplan place cts route final

# the platform's own list is replaced on the command line: DFFHQx4 has no scan twin
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS_TARGETS_synth := do-yosys-canonicalize do-yosys do-1_synth
ORFS_TARGETS_floorplan := do-floorplan
ORFS_TARGETS_place := do-place
ORFS_TARGETS_cts := do-cts
ORFS_TARGETS_route := do-route
ORFS_TARGETS_final := do-finish do-gds

STAGE ?= place

# stage for views and early sign-off
EARLY_STAGE_qdb_tile ?= place
EARLY_STAGE_qdb ?= synth
VIEWS_STAGE_qdb_tile ?= final
EARLY_OUT_qdb_tile ?= $(BUILD)/signoff-tile-early
EARLY_OUT_qdb ?= $(BUILD)/signoff-top-early

# level additions
-include $(wildcard flow/*/frame.mk)

flow_results = $(BUILD)/$(1)/results/asap7/$(1)/base
flow_stamps = $(BUILD)/$(1)/stamps
flow_lock = $(BUILD)/$(1)/flow.lock

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  NUM_CORES=$(FLOW_THREADS_$(1)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# database of each stage
FLOW_DB_synth := 1_synth.odb
FLOW_DB_floorplan := 2_floorplan.odb
FLOW_DB_place := 3_place.odb
FLOW_DB_cts := 4_cts.odb
FLOW_DB_route := 5_route.odb
FLOW_DB_final := 6_final.odb

.PHONY: FORCE
FORCE:

# a stage reruns only when the hash of its inputs changes: the previous stage's stamp, its settings file, the
# files that file names through $(LEVEL_DIR) or $(COMMON_DIR), and for synthesis the RTL
# $(1) level, $(2) stage, $(3) previous stage or empty
define flow_stage
$(call flow_stamps,$(1))/$(2).sha: $(if $(3),$(call flow_stamps,$(1))/$(3).sha) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; \
	bash flow/common/stamp.sh $(1) $(2) '$(if $(3),$(call flow_stamps,$(1))/$(3).sha)' '$(FLOW_DONT_USE) threads $(FLOW_THREADS_$(1))' >$$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1) $(2): inputs changed"; fi

$(call flow_stamps,$(1))/$(2).done: $(call flow_stamps,$(1))/$(2).sha $(if $(3),$(call flow_stamps,$(1))/$(3).done) $(PREREQUISITES_$(1)_$(2))
	bash flow/common/stage.sh $(call flow_lock,$(1)) $$@ $$< '$(if $(3),$(call flow_stamps,$(1))/$(3).done) $(PREREQUISITES_$(1)_$(2))' -- \
	  $$(call orfs,$(1)) $(ORFS_TARGETS_$(2))

.PHONY: $(1)-$(2)
$(1)-$(2): $(call flow_stamps,$(1))/$(2).done
endef

# $(1) level
define flow_level
$(call flow_stage,$(1),synth,)
$(call flow_stage,$(1),floorplan,synth)
$(call flow_stage,$(1),place,floorplan)
$(call flow_stage,$(1),cts,place)
$(call flow_stage,$(1),route,cts)
$(call flow_stage,$(1),final,route)

# excerpts and a picture of one stage's database: make LEVEL-report STAGE=place
.PHONY: $(1)-report $(1)-picture
$(1)-report:
	flock $(call flow_lock,$(1)) $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=report_$$(STAGE) \
	  REPORT_STAGE=$$(basename $$(FLOW_DB_$$(STAGE)))

$(1)-picture:
	@mkdir -p runs/img
	flock $(call flow_lock,$(1)) $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_$$(STAGE) \
	  PICTURE_GROUPS='$(PICTURE_GROUPS_$(1))' PICTURE_STAGE=$$(basename $$(FLOW_DB_$$(STAGE))) PICTURE_OUT=$(CURDIR)/runs/img/$(1)-$$(STAGE).png

.PHONY: $(1)-early
$(1)-early: $(call flow_stamps,$(1))/$(EARLY_STAGE_$(1)).done
	signoff run signoff/$(1).toml --early $(if $(filter synth,$(EARLY_STAGE_$(1))),$(call flow_results,$(1))/1_2_yosys.v,$(call flow_results,$(1))/$(FLOW_DB_$(EARLY_STAGE_$(1)))) --out $(EARLY_OUT_$(1))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# tile abstract and Liberty views. A view written again with the same content keeps its old file and date, so
# that the top's stages do not rerun when only dates changed (a new checkout); the view is then written again
# at each make, a minute or so.
keep_if_same = if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
TILE_VIEWS := $(BUILD)/qdb_tile/views
TILE_VIEW_CORNERS := slow typical fast

.PHONY: qdb_tile-views
qdb_tile-views: $(TILE_VIEWS)/qdb_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/qdb_tile_$(corner).lib)

$(TILE_VIEWS)/qdb_tile.lef: $(call flow_stamps,qdb_tile)/$(VIEWS_STAGE_qdb_tile).done flow/qdb_tile/views.tcl
	@mkdir -p $(@D)
	flock $(call flow_lock,qdb_tile) $(call orfs,qdb_tile) run RUN_SCRIPT=$(CURDIR)/flow/qdb_tile/views.tcl RUN_LOG_NAME_STEM=views_lef \
	  VIEW_SOURCE=$(FLOW_DB_$(VIEWS_STAGE_qdb_tile)) VIEW_CORNER=abstract VIEW_OUT=$(CURDIR)/$@.new
	$(call keep_if_same,$@)

$(TILE_VIEWS)/qdb_tile_%.lib: $(call flow_stamps,qdb_tile)/$(VIEWS_STAGE_qdb_tile).done flow/qdb_tile/views.tcl flow/qdb_tile/qdb_tile.sdc
	@mkdir -p $(@D)
	flock $(call flow_lock,qdb_tile) $(call orfs,qdb_tile) run RUN_SCRIPT=$(CURDIR)/flow/qdb_tile/views.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEW_SOURCE=$(FLOW_DB_$(VIEWS_STAGE_qdb_tile)) VIEW_CORNER=$* VIEW_OUT=$(CURDIR)/$@.new
	$(call keep_if_same,$@)
