# usage: make handoff after make signoff, or make BUILD=... handoff; no flow stage is built
HANDOFF ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_JOBS ?= 3
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# runs named in the manifest
HANDOFF_RUN_qdb ?= run 24b
HANDOFF_RUN_qdb_tile ?= final13

# sign-off's parasitics corner for each Liberty corner
HANDOFF_SPEF_slow := SS
HANDOFF_SPEF_typical := TT
HANDOFF_SPEF_fast := FF

# macros of the top: the register file has a typical view only
HANDOFF_MACRO_LIBS_qdb := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(abspath $(HANDOFF))/qdb_tile/qdb_tile_%corner.lib
HANDOFF_MACRO_LIBS_qdb_tile :=
HANDOFF_MACRO_DEPS_qdb := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/qdb_tile/qdb_tile_$(corner).lib)

handoff_results = $(BUILD)/$(1)/results/asap7/$(1)/base

# one openroad session with the level's flow settings, its log in $(HANDOFF)/logs; a reader's lock on the
# level's flow, so that no stage rewrites the database under it
handoff_session = flock -s $(BUILD)/$(1)/flow.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(HANDOFF))/sessions LOG_DIR=$(abspath $(HANDOFF))/logs \
  NUM_CORES=1 TILE_VIEWS=$(abspath $(BUILD))/qdb_tile/views run RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl \
  RUN_LOG_NAME_STEM=$(2) HANDOFF_DATABASE=$(abspath $(call handoff_results,$(1)))/6_final.odb \
  HANDOFF_MACRO_LIBS='$(HANDOFF_MACRO_LIBS_$(1))'

# a copy must be newer than the level's final database
handoff_newer = [ -s $(1) ] && [ $(1) -nt $(call handoff_results,$(2))/6_final.odb ] \
  || { echo "handoff: $(1) is missing, empty or older than $(2)'s final database"; exit 1; }

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF)/MANIFEST.rst

# $(1) level
define handoff_level
HANDOFF_VIEWS += $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

# GDS, checked by cell names: the top's holds the tile's layout, and only the kit's register files are empty
$(HANDOFF)/$(1)/$(1).gds: $(call handoff_results,$(1))/6_final.gds scripts/handoff_gds.py $(if $(filter qdb,$(1)),$(call handoff_results,qdb_tile)/6_final.gds)
	@mkdir -p $$(@D) $(HANDOFF)/logs
	$(HANDOFF_PYTHON) scripts/handoff_gds.py $$< $(1) --allow-empty 'fake.*' \
	  $(if $(filter qdb,$(1)),--block qdb_tile=$(call handoff_results,qdb_tile)/6_final.gds) >$(HANDOFF)/logs/$(1)-gds.log \
	  || { cat $(HANDOFF)/logs/$(1)-gds.log; exit 1; }
	cp $$< $$@.tmp && mv $$@.tmp $$@

$(HANDOFF)/$(1)/$(1).v: $(call handoff_results,$(1))/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv $$@.tmp $$@
endef

# sign-off's extraction of each corner; $(1) level, $(2) corner
define handoff_spef
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(HANDOFF_SPEF_$(2)).spef $(call handoff_results,$(1))/6_final.odb
	@mkdir -p $$(@D)
	@$(call handoff_newer,$$<,$(1))
	@grep -m1 '^\*DESIGN' $$< | grep -q '"$(1)"' || { echo "handoff: $$< is not $(1)'s"; exit 1; }
	cp $$< $$@.tmp && mv $$@.tmp $$@
endef

# the constraints of each mode as the timer holds them, written from a session at all three corners and read
# back alone in sta, where they must give no warning and write the same file again; $(1) level, $(2) mode
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(call handoff_results,$(1))/6_final.odb $(call handoff_results,$(1))/6_final.v flow/$(1)/$(1).sdc \
  scripts/handoff_views.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) $(HANDOFF_MACRO_DEPS_$(1))
	@mkdir -p $$(@D)
	$(call handoff_session,$(1),$(1)_$(2)_sdc) HANDOFF_VIEW=sdc SIGNOFF_MODE=$(2) \
	  HANDOFF_SOURCE_SDC=$(CURDIR)/flow/$(1)/$(1).sdc HANDOFF_SPEF=$(abspath $(HANDOFF))/$(1)/$(1)_%corner.spef \
	  HANDOFF_OUT=$(abspath $(HANDOFF))/$(1)/$(1)_$(2).sdc.tmp
	$(call handoff_session,$(1),$(1)_$(2)_sdc_check) OPENROAD_EXE=$$$$(command -v sta) HANDOFF_VIEW=check \
	  HANDOFF_NETLIST=$(abspath $(call handoff_results,$(1)))/6_final.v HANDOFF_SDC=$(abspath $(HANDOFF))/$(1)/$(1)_$(2).sdc.tmp \
	  HANDOFF_OUT=$(abspath $(HANDOFF))/logs/$(1)_$(2)_again.sdc
	@! sed -n '/^handoff: reading/,/^handoff: read$$$$/p' $(HANDOFF)/logs/$(1)_$(2)_sdc_check.log | grep -i 'warning\|error'
	diff -q $$@.tmp $(HANDOFF)/logs/$(1)_$(2)_again.sdc
	mv $$@.tmp $$@
endef

$(foreach level,qdb_tile qdb,$(eval $(call handoff_level,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# the tile: the views that the top was built and signed off with (make qdb_tile-views). They are no
# prerequisite here, since their own rule would start the tile's flow: each is copied when it differs.
$(HANDOFF)/qdb_tile/qdb_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/qdb_tile/qdb_tile_$(corner).lib): \
  $(HANDOFF)/qdb_tile/%: $(call handoff_results,qdb_tile)/6_final.odb FORCE
	@mkdir -p $(@D)
	@$(call handoff_newer,$(BUILD)/qdb_tile/views/$*,qdb_tile)
	cmp -s $(BUILD)/qdb_tile/views/$* $@ || { cp $(BUILD)/qdb_tile/views/$* $@.tmp && mv $@.tmp $@; }

# the top: its abstract, and each corner's Liberty in a session of its own with the tile's view of that corner,
# the register file's typical view and sign-off's extraction of the corner
$(HANDOFF)/qdb/qdb.lef: $(call handoff_results,qdb)/6_final.odb scripts/handoff_views.tcl
	@mkdir -p $(@D)
	$(call handoff_session,qdb,qdb_lef) HANDOFF_VIEW=lef HANDOFF_OUT=$(abspath $@).tmp
	mv $@.tmp $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/qdb/qdb_$(corner).lib): $(HANDOFF)/qdb/qdb_%.lib: \
  $(call handoff_results,qdb)/6_final.odb $(HANDOFF)/qdb/qdb_func.sdc $(HANDOFF)/qdb/qdb_%.spef $(HANDOFF)/qdb_tile/qdb_tile_%.lib \
  scripts/handoff_views.tcl
	$(call handoff_session,qdb,qdb_$*_lib) HANDOFF_VIEW=lib HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF))/qdb/qdb_func.sdc \
	  HANDOFF_VIEWS_SDC=$(abspath $(HANDOFF))/logs/qdb_$*_views.sdc HANDOFF_SPEF=$(abspath $(HANDOFF))/qdb/qdb_$*.spef \
	  HANDOFF_OUT=$(abspath $@).tmp
	mv $@.tmp $@

HANDOFF_VIEWS += $(HANDOFF)/qdb/qdb.upf $(HANDOFF)/qdb/pin_order.txt

$(HANDOFF)/qdb/qdb.upf: upf/qdb.upf
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/qdb/pin_order.txt: flow/qdb/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

# the manifest is written afresh each time, since it records the checkout
$(HANDOFF)/MANIFEST.rst: $(HANDOFF_VIEWS) scripts/handoff_manifest.py FORCE
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py $(HANDOFF) --run qdb='$(HANDOFF_RUN_qdb)' --run qdb_tile='$(HANDOFF_RUN_qdb_tile)' \
	  --signoff $(HANDOFF_SIGNOFF) >$@.tmp
	mv $@.tmp $@

# static IR drop of each rail from the whole sign-off runs, as pictures in runs/img: make ir-maps. The tile's
# supply VDD is VDD_SE at the top.
IR_MAP_SUPPLY_V ?= 0.7
IR_MAP_LEFS := $(BUILD)/qdb_tile/views/qdb_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
IR_MAP_TITLE_qdb = qdb $(2) static IR drop
IR_MAP_TITLE_qdb_tile = qdb_tile $(3) (VDD_SE at the top) static IR drop
IR_MAP_TITLE_qdb_tile_VSS = qdb_tile VSS static IR drop

# $(1) level, $(2) rail, $(3) the level's net
define ir_map
IR_MAPS += runs/img/ir-$(1)-$(2).png
runs/img/ir-$(1)-$(2).png: $(HANDOFF_SIGNOFF)/$(1)/ir/$(3).voltage.csv $(HANDOFF_SIGNOFF)/$(1)/ir/$(3).log \
  $(call handoff_results,$(1))/6_final.def scripts/ir_map.py
	@mkdir -p $$(@D)
	$(HANDOFF_PYTHON) scripts/ir_map.py $(HANDOFF_SIGNOFF)/$(1)/ir/$(3).voltage.csv $(HANDOFF_SIGNOFF)/$(1)/ir/$(3).log \
	  $(call handoff_results,$(1))/6_final.def $$@ --supply $(IR_MAP_SUPPLY_V) --run '$(1) $(HANDOFF_RUN_$(1))$(if $(filter qdb,$(1)), on tiles of $(HANDOFF_RUN_qdb_tile)), whole sign-off run' \
	  --title '$(or $(IR_MAP_TITLE_$(1)_$(3)),$(call IR_MAP_TITLE_$(1),$(1),$(2),$(3)))' $(if $(filter qdb,$(1)),$(addprefix --lef ,$(IR_MAP_LEFS)))
endef

$(eval $(call ir_map,qdb,VDD,VDD))
$(eval $(call ir_map,qdb,VDD_SE,VDD_SE))
$(eval $(call ir_map,qdb,VSS,VSS))
$(eval $(call ir_map,qdb_tile,VDD_SE,VDD))
$(eval $(call ir_map,qdb_tile,VSS,VSS))

.PHONY: ir-maps
ir-maps: $(IR_MAPS)
