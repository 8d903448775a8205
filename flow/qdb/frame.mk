# the top reads the tile's abstract and Liberty
PREREQUISITES_qdb_synth := $(BUILD)/qdb_tile/views/qdb_tile.lef \
  $(foreach corner,slow typical fast,$(BUILD)/qdb_tile/views/qdb_tile_$(corner).lib)

# layout pictures of the top: clamps, then the units of the band's centre
PICTURE_GROUPS_qdb := 0 g_clamp* 1 u_input.* 2 u_scoreboard.* 3 u_picker.* 4 u_merge.* 5 u_walker.* 6 u_regs.*

# hold repair on the routed top, one corner a session (flow/qdb/eco.tcl): slow, then fast; it reads the route
# stage's database and writes the final stage's input, so that a rerun starts from the same database
QDB_ECO_HOLD_MARGIN ?= 30
QDB_RESULTS := $(BUILD)/qdb/results/asap7/qdb/base
QDB_STAMPS := $(BUILD)/qdb/stamps
PREREQUISITES_qdb_final := $(QDB_STAMPS)/eco.done

$(QDB_STAMPS)/eco.sha: $(QDB_STAMPS)/route.sha FORCE
	@{ cat $<; sha1sum flow/qdb/eco.tcl; echo "margin $(QDB_ECO_HOLD_MARGIN)"; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "qdb eco: inputs changed"; fi

$(QDB_STAMPS)/eco.done: $(QDB_STAMPS)/eco.sha $(QDB_STAMPS)/route.done
	rm -f $@
	for corner in slow fast; do \
	  input=$$([ $$corner = slow ] && echo 5_3_fillcell.odb || echo 5_4_eco_slow.odb); \
	  output=$$([ $$corner = slow ] && echo 5_4_eco_slow.odb || echo 5_route.odb); \
	  flock $(BUILD)/qdb/flow.lock $(call orfs,qdb) run RUN_SCRIPT=$(CURDIR)/flow/qdb/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$corner \
	    ECO_CORNER=$$corner ECO_IN=$(CURDIR)/$(QDB_RESULTS)/$$input ECO_OUT=$(CURDIR)/$(QDB_RESULTS)/$$output \
	    ECO_HOLD_MARGIN=$(QDB_ECO_HOLD_MARGIN) || exit 1; \
	  grep -q 'FLW-097[24]' $(BUILD)/qdb/logs/asap7/qdb/base/5_4_eco_$$corner.log || exit 1; \
	done
	touch $@

.PHONY: qdb-eco
qdb-eco: $(QDB_STAMPS)/eco.done
