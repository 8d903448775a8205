# picture groups
PICTURE_GROUPS_qdb_tile := 0 g_lane*0*.u_lane.d_* 1 g_lane*1*.u_lane.d_* 2 g_lane*2*.u_lane.d_* \
  3 g_lane*3*.u_lane.d_* 4 u_cmpl.arrived* 5 u_cmpl.tc_*

# hold at FF on the routed, extracted tile, then the tile routed again in full; the final stage reads the
# result. The global-route stage's repair left -0.9, -0.8 and +8.4 ps at FF on three builds
# (runs/qdb_tile-final15.rst)
TILE_STAMPS := $(BUILD)/qdb_tile/stamps
TILE_RESULTS := $(BUILD)/qdb_tile/results/asap7/qdb_tile/base
TILE_HOLD_MARGIN ?= 10
PREREQUISITES_qdb_tile_final := $(TILE_STAMPS)/hold_routed.done

$(TILE_STAMPS)/hold_routed.sha: $(TILE_STAMPS)/route.sha FORCE
	@{ cat $<; sha1sum flow/qdb_tile/eco_hold.tcl flow/qdb_tile/reroute.tcl flow/qdb_tile/supplies.tcl; \
	  echo "margin $(TILE_HOLD_MARGIN)"; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "qdb_tile hold routed: inputs changed"; fi

$(TILE_STAMPS)/hold_routed.done: $(TILE_STAMPS)/hold_routed.sha $(TILE_STAMPS)/route.done
	rm -f $@
	flock $(BUILD)/qdb_tile/flow.lock $(call orfs,qdb_tile) run RUN_SCRIPT=$(CURDIR)/flow/qdb_tile/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=hold_routed ECO_IN=$(CURDIR)/$(TILE_RESULTS)/5_3_fillcell.odb \
	  ECO_OUT=$(CURDIR)/$(TILE_RESULTS)/5_9_hold.odb ECO_HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  QDB_SUPPLIES=$(CURDIR)/flow/qdb_tile/supplies.tcl
	grep -q 'FLW-0972' $(BUILD)/qdb_tile/logs/asap7/qdb_tile/base/hold_routed.log
	flock $(BUILD)/qdb_tile/flow.lock $(call orfs,qdb_tile) run RUN_SCRIPT=$(CURDIR)/flow/qdb_tile/reroute.tcl \
	  RUN_LOG_NAME_STEM=hold_routed_route ECO_IN=$(CURDIR)/$(TILE_RESULTS)/5_9_hold.odb \
	  ECO_OUT=$(CURDIR)/$(TILE_RESULTS)/5_9_rerouted.odb QDB_SUPPLIES=$(CURDIR)/flow/qdb_tile/supplies.tcl
	cp $(TILE_RESULTS)/5_9_rerouted.odb $(TILE_RESULTS)/5_route.odb
	touch $@
