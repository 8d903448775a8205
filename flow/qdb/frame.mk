# tile abstract and Liberty
PREREQUISITES_qdb_synth := $(BUILD)/qdb_tile/views/qdb_tile.lef \
  $(foreach corner,slow typical fast,$(BUILD)/qdb_tile/views/qdb_tile_$(corner).lib)

# picture groups: clamps, then the band's units
PICTURE_GROUPS_qdb := 0 g_clamp* 1 u_input.* 2 u_scoreboard.* 3 u_picker.* 4 u_merge.* 5 u_walker.* 6 u_regs.*

# hold repair, one mode and corner a session (eco.tcl), after the tree and after routing. Each step reads its
# stage's own database, so that a rerun starts from the same database.
QDB_HOLD_MARGIN_placed ?= 10
# the routed margin also covers the routing again after the sessions (run 17)
QDB_HOLD_MARGIN_routed ?= 25
# scan links to a margin of their own
QDB_SCAN_MARGIN_placed ?= 10
QDB_SCAN_MARGIN_routed ?= 10
QDB_HOLD_SESSIONS_placed ?= func:slow func:fast shift:slow shift:fast
# the routed round ends with a setup session, since the FF and shift hold buffers on rst_n's branches cost
# setup at SS (run 17)
QDB_HOLD_SESSIONS_routed ?= func:slow func:fast shift:slow shift:fast func:slow:setup
# resizer iterations a session; 800 and then 4,000 left the routed FF session short of its margin (runs 17, 19)
QDB_HOLD_MAX_ITERATIONS_placed ?= 800
QDB_HOLD_MAX_ITERATIONS_routed ?= 12000
# routed setup sessions' margin, ps: sign-off read 32.8 ps less than the flow's last setup session on run 28's
# worst path (+22.1 against -10.7 ps) and 17.5 to 27.0 ps less on run 29's (fix sessions +12.2 to +21.7 ps
# against -5.3 ps)
QDB_SETUP_MARGIN ?= 40
QDB_PORT_REPEAT ?= 80
QDB_PORT_REPEATER ?= BUFx4_ASAP7_75t_L
QDB_HOLD_SETUP_GUARD ?= 60
# fix round after the routing again: a smaller hold margin with buffers ahead of short scan links, then only
# the changed nets are routed again with every other net held (run 20)
QDB_FIX_SESSIONS_routed ?= func:slow func:fast shift:fast func:slow:setup
QDB_FIX_MARGIN ?= 10
QDB_SCAN_LINK_BUFFER ?= BUFx2_ASAP7_75t_L
# corner-spacing clean-up
QDB_CORNER_PASSES ?= 3
QDB_CORNER_OVERLAP ?= 0.010
QDB_CORNER_CLEAR ?= 0.040
QDB_FREE_ROUNDS ?= 2
QDB_FREE_NEAR ?= 1.0
QDB_RESULTS := $(BUILD)/qdb/results/asap7/qdb/base
QDB_STAMPS := $(BUILD)/qdb/stamps
PREREQUISITES_qdb_route := $(QDB_STAMPS)/hold_placed.done
PREREQUISITES_qdb_final := $(QDB_STAMPS)/skew_routed.done

# $(1) placed or routed, $(2) stage before, $(3) its database, $(4) database written, $(5) session prefix
define qdb_hold
$(QDB_STAMPS)/hold_$(1).sha: $(QDB_STAMPS)/$(2).sha FORCE
	@{ cat $$<; sha1sum flow/qdb/eco.tcl $(if $(filter routed,$(1)),flow/qdb/eco_route.tcl); \
	  echo "margin $(QDB_HOLD_MARGIN_$(1)) sessions $(QDB_HOLD_SESSIONS_$(1)) iterations $(QDB_HOLD_MAX_ITERATIONS_$(1)) scan $(QDB_SCAN_MARGIN_$(1)) guard $(QDB_HOLD_SETUP_GUARD) setup $(QDB_SETUP_MARGIN) ports $(QDB_PORT_REPEAT) $(QDB_PORT_REPEATER)"; \
	  $(if $(filter routed,$(1)),echo "fix $(QDB_FIX_SESSIONS_$(1)) margin $(QDB_FIX_MARGIN) $(QDB_SCAN_LINK_BUFFER)";) } >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "qdb hold $(1): inputs changed"; fi

$(QDB_STAMPS)/hold_$(1).done: $(QDB_STAMPS)/hold_$(1).sha $(QDB_STAMPS)/$(2).done
	rm -f $$@
	$(if $(strip $(QDB_HOLD_SESSIONS_$(1))),,cp $(CURDIR)/$(QDB_RESULTS)/$(3) $(CURDIR)/$(QDB_RESULTS)/$(4))
	set -- $(QDB_HOLD_SESSIONS_$(1)); input=$(3); \
	for session in $(QDB_HOLD_SESSIONS_$(1)); do \
	  shift; IFS=: read mode corner repair <<<"$$$$session"; repair=$$$${repair:-hold}; \
	  output=$(5)_$$$${repair}_$(1)_$$$${mode}_$$$$corner.odb;$(if $(filter placed,$(1)), [ $$$$# -eq 0 ] && output=$(4);) \
	  flock $(BUILD)/qdb/flow.lock $$(call orfs,qdb) run RUN_SCRIPT=$(CURDIR)/flow/qdb/eco.tcl \
	    RUN_LOG_NAME_STEM=$$$${repair}_$(1)_$$$${mode}_$$$$corner ECO_STAGE=$(1) ECO_MODE=$$$$mode ECO_CORNER=$$$$corner ECO_REPAIR=$$$$repair \
	    ECO_IN=$(CURDIR)/$(QDB_RESULTS)/$$$$input ECO_OUT=$(CURDIR)/$(QDB_RESULTS)/$$$$output \
	    ECO_HOLD_MARGIN=$(QDB_HOLD_MARGIN_$(1)) ECO_SCAN_MARGIN=$(QDB_SCAN_MARGIN_$(1)) ECO_MAX_ITERATIONS=$(QDB_HOLD_MAX_ITERATIONS_$(1)) ECO_SETUP_GUARD=$(QDB_HOLD_SETUP_GUARD) \
	    ECO_SETUP_MARGIN=$(QDB_SETUP_MARGIN) ECO_PORT_REPEAT=$(QDB_PORT_REPEAT) ECO_PORT_REPEATER=$(QDB_PORT_REPEATER) || exit 1; \
	  grep -q 'FLW-0974' $(BUILD)/qdb/logs/asap7/qdb/base/$$$${repair}_$(1)_$$$${mode}_$$$$corner.log || exit 1; \
	  input=$$$$output; \
	done$(if $(filter routed,$(1)),$(if $(strip $(QDB_HOLD_SESSIONS_$(1))),; \
	flock $(BUILD)/qdb/flow.lock $$(call orfs,qdb) run RUN_SCRIPT=$(CURDIR)/flow/qdb/eco_route.tcl \
	  RUN_LOG_NAME_STEM=hold_$(1)_route ECO_HOLD=clock ECO_IN=$(CURDIR)/$(QDB_RESULTS)/$$$$input \
	  ECO_BASE=$(CURDIR)/$(QDB_RESULTS)/$(3) ECO_OUT=$(CURDIR)/$(QDB_RESULTS)/$(5)_rerouted.odb || exit 1; \
	input=$(5)_rerouted.odb; \
	for session in $(QDB_FIX_SESSIONS_$(1)); do \
	  IFS=: read mode corner repair <<<"$$$$session"; repair=$$$${repair:-hold}; \
	  output=$(5)_fix_$$$${repair}_$(1)_$$$${mode}_$$$$corner.odb; \
	  flock $(BUILD)/qdb/flow.lock $$(call orfs,qdb) run RUN_SCRIPT=$(CURDIR)/flow/qdb/eco.tcl \
	    RUN_LOG_NAME_STEM=fix_$$$${repair}_$(1)_$$$${mode}_$$$$corner ECO_STAGE=$(1) ECO_MODE=$$$$mode ECO_CORNER=$$$$corner ECO_REPAIR=$$$$repair \
	    ECO_IN=$(CURDIR)/$(QDB_RESULTS)/$$$$input ECO_OUT=$(CURDIR)/$(QDB_RESULTS)/$$$$output \
	    ECO_HOLD_MARGIN=$(QDB_FIX_MARGIN) ECO_MAX_ITERATIONS=$(QDB_HOLD_MAX_ITERATIONS_$(1)) ECO_SETUP_GUARD=$(QDB_HOLD_SETUP_GUARD) \
	    ECO_SETUP_MARGIN=$(QDB_SETUP_MARGIN) ECO_PORT_REPEAT=$(QDB_PORT_REPEAT) ECO_PORT_REPEATER=$(QDB_PORT_REPEATER) \
	    ECO_ROUND=fix ECO_SCAN_LINK_BUFFER=$(QDB_SCAN_LINK_BUFFER) || exit 1; \
	  grep -q 'FLW-0974' $(BUILD)/qdb/logs/asap7/qdb/base/fix_$$$${repair}_$(1)_$$$${mode}_$$$$corner.log || exit 1; \
	  input=$$$$output; \
	done; \
	flock $(BUILD)/qdb/flow.lock $$(call orfs,qdb) run RUN_SCRIPT=$(CURDIR)/flow/qdb/eco_route.tcl \
	  RUN_LOG_NAME_STEM=fix_$(1)_route ECO_HOLD=all ECO_IN=$(CURDIR)/$(QDB_RESULTS)/$$$$input \
	  ECO_BASE=$(CURDIR)/$(QDB_RESULTS)/$(5)_rerouted.odb ECO_OUT=$(CURDIR)/$(QDB_RESULTS)/$(4)))
	touch $$@

.PHONY: qdb-hold-$(1)
qdb-hold-$(1): $(QDB_STAMPS)/hold_$(1).done
endef

$(eval $(call qdb_hold,placed,cts,4_1_cts.odb,4_cts.odb,4_9))
$(eval $(call qdb_hold,routed,route,5_3_fillcell.odb,5_9_held.odb,5_9))

# clean round: patch passes until one makes none, then at most QDB_FREE_ROUNDS rounds of routing again around
# the shorts and unpatched markers, each followed by patch passes
$(QDB_STAMPS)/clean_routed.sha: $(QDB_STAMPS)/hold_routed.sha FORCE
	@{ cat $<; sha1sum flow/qdb/eco_corner.tcl flow/qdb/corner_check.tcl flow/qdb/eco_free.tcl flow/qdb/eco_route.tcl flow/qdb/wire_patches.tcl; \
	  echo "corner $(QDB_CORNER_PASSES) $(QDB_CORNER_OVERLAP) $(QDB_CORNER_CLEAR) free $(QDB_FREE_ROUNDS) $(QDB_FREE_NEAR)"; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "qdb clean routed: inputs changed"; fi

$(QDB_STAMPS)/clean_routed.done: $(QDB_STAMPS)/clean_routed.sha $(QDB_STAMPS)/hold_routed.done
	rm -f $@
	input=5_9_held.odb; \
	for round in $$(seq 0 $(QDB_FREE_ROUNDS)); do \
	  if [ $$round -gt 0 ]; then \
	    [ -s $(QDB_RESULTS)/$$input.left.rpt ] || break; \
	    flock $(BUILD)/qdb/flow.lock $(call orfs,qdb) run RUN_SCRIPT=$(CURDIR)/flow/qdb/eco_free.tcl \
	      RUN_LOG_NAME_STEM=free_routed_$$round ECO_IN=$(CURDIR)/$(QDB_RESULTS)/$$input \
	      ECO_OUT=$(CURDIR)/$(QDB_RESULTS)/5_9_free$$round.odb ECO_DRC=$(CURDIR)/$(QDB_RESULTS)/$$input.left.rpt \
	      ECO_FREE_NEAR=$(QDB_FREE_NEAR) || exit 1; \
	    flock $(BUILD)/qdb/flow.lock $(call orfs,qdb) run RUN_SCRIPT=$(CURDIR)/flow/qdb/eco_route.tcl \
	      RUN_LOG_NAME_STEM=free_routed_route_$$round ECO_HOLD=all ECO_IN=$(CURDIR)/$(QDB_RESULTS)/5_9_free$$round.odb \
	      ECO_BASE=$(CURDIR)/$(QDB_RESULTS)/5_9_free$$round.odb ECO_OUT=$(CURDIR)/$(QDB_RESULTS)/5_9_freed$$round.odb || exit 1; \
	    input=5_9_freed$$round.odb; \
	  fi; \
	  for pass in $$(seq $(QDB_CORNER_PASSES)); do \
	    output=5_9_corner$${round}_$$pass.odb; \
	    flock $(BUILD)/qdb/flow.lock $(call orfs,qdb) run RUN_SCRIPT=$(CURDIR)/flow/qdb/eco_corner.tcl \
	      RUN_LOG_NAME_STEM=corner_routed_$${round}_$$pass ECO_IN=$(CURDIR)/$(QDB_RESULTS)/$$input \
	      ECO_OUT=$(CURDIR)/$(QDB_RESULTS)/$$output ECO_CORNER_PATCH=1 \
	      ECO_CORNER_OVERLAP=$(QDB_CORNER_OVERLAP) ECO_CORNER_CLEAR=$(QDB_CORNER_CLEAR) || exit 1; \
	    grep -q 'FLW-0999' $(BUILD)/qdb/logs/asap7/qdb/base/corner_routed_$${round}_$$pass.log || exit 1; \
	    input=$$output; \
	    grep -q 'FLW-0998\] eco corner: 0 patches' $(BUILD)/qdb/logs/asap7/qdb/base/corner_routed_$${round}_$$pass.log && break; \
	  done; \
	done; \
	cp $(QDB_RESULTS)/$$input $(QDB_RESULTS)/5_9_clean.odb
	touch $@

.PHONY: qdb-clean-routed
qdb-clean-routed: $(QDB_STAMPS)/clean_routed.done

# clock-skew ECO with the clock-slew buffers, input-port path copies and port buffers, hold and setup sessions,
# then routing again and patch passes; with no change the cleaned database is the route stage's result
QDB_SKEW_LATE ?= 50
# port registers more than this many ps before the mean take step buffers ahead of their clock buffers: run 31's
# sign-off read 146 of 3,424 port registers 58.9 to 78.6 ps early at SS (limit 58.8 ps)
QDB_SKEW_EARLY ?= 50
# slack a move leaves, ps, on the setup checks a unit's clock closes and the hold of the paths it launches
QDB_SKEW_GUARD ?= 10
# hold sessions after the moves: the guard reads SS only, and a retire gate moved 54.8 ps earlier at SS left a
# scan link 18.3 ps short of hold at FF (sign-off on run 25's cleaned database with the moves). At 10 ps on the
# new nets' placement estimate the link still missed by 0.3 ps after routing; at 20 ps the func FF session
# changed 7,015 nets
QDB_SKEW_SESSIONS ?= func:fast shift:fast func:slow:setup
QDB_SKEW_HOLD_MARGIN ?= 10
# the same sessions on the routed result, where every net is extracted; the setup session's slew repair too,
# since a long tile scan net came to 335.5 ps at SS after routing against 320 ps (same run)
QDB_SKEW_FIX_SESSIONS ?= func:fast shift:fast func:slow:setup
# clock-pin slew at SS above which a leaf's far registers get a buffer, ps: sign-off bounds it at 60 ps at TT,
# about 0.93 times SS on run 25's worst leaf
QDB_CLOCK_SLEW_SS ?= 60
# delay of a step buffer (BUFx12, one load) at SS, ps: 21.1 to 25.1 ps on run 25's routed tree
QDB_SKEW_STEP ?= 23
# setup slack at SS under which a register at the end of an input port's path takes step buffers on its clock,
# ps (flow/qdb/port_delay.tcl); the routed setup sessions' margin
QDB_DELAY_MARGIN ?= 20
$(QDB_STAMPS)/skew_routed.sha: $(QDB_STAMPS)/clean_routed.sha FORCE
	@{ cat $<; sha1sum flow/qdb/skew_stage.sh flow/qdb/eco_skew.tcl flow/qdb/clock_slew.tcl flow/qdb/port_paths.tcl flow/qdb/port_skew.tcl flow/qdb/port_delay.tcl flow/qdb/eco.tcl flow/qdb/eco_corner.tcl flow/qdb/eco_route.tcl flow/qdb/eco_free.tcl flow/qdb/qdb.sdc; \
	  echo "late $(QDB_SKEW_LATE) early $(QDB_SKEW_EARLY) guard $(QDB_SKEW_GUARD) step $(QDB_SKEW_STEP) delay $(QDB_DELAY_MARGIN) slew $(QDB_CLOCK_SLEW_SS) sessions $(QDB_SKEW_SESSIONS) $(QDB_SKEW_HOLD_MARGIN) fix $(QDB_SKEW_FIX_SESSIONS) $(QDB_FIX_MARGIN) corner $(QDB_CORNER_PASSES) $(QDB_CORNER_OVERLAP) $(QDB_CORNER_CLEAR) free $(QDB_FREE_NEAR)"; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "qdb skew routed: inputs changed"; fi

$(QDB_STAMPS)/skew_routed.done: $(QDB_STAMPS)/skew_routed.sha $(QDB_STAMPS)/clean_routed.done
	rm -f $@
	ORFS="$(call orfs,qdb)" LOCK=$(BUILD)/qdb/flow.lock FLOW=$(CURDIR)/flow/qdb RESULTS=$(CURDIR)/$(QDB_RESULTS) \
	  LOGS=$(CURDIR)/$(BUILD)/qdb/logs/asap7/qdb/base SKEW_LATE=$(QDB_SKEW_LATE) SKEW_EARLY=$(QDB_SKEW_EARLY) \
	  SKEW_GUARD=$(QDB_SKEW_GUARD) SKEW_STEP=$(QDB_SKEW_STEP) DELAY_MARGIN=$(QDB_DELAY_MARGIN) \
	  CLOCK_SLEW_SS=$(QDB_CLOCK_SLEW_SS) SKEW_SESSIONS='$(QDB_SKEW_SESSIONS)' \
	  SKEW_HOLD_MARGIN=$(QDB_SKEW_HOLD_MARGIN) SKEW_FIX_SESSIONS='$(QDB_SKEW_FIX_SESSIONS)' FIX_MARGIN=$(QDB_FIX_MARGIN) \
	  MAX_ITERATIONS=$(QDB_HOLD_MAX_ITERATIONS_routed) SETUP_GUARD=$(QDB_HOLD_SETUP_GUARD) SETUP_MARGIN=$(QDB_SETUP_MARGIN) \
	  PORT_REPEAT=$(QDB_PORT_REPEAT) PORT_REPEATER=$(QDB_PORT_REPEATER) SCAN_LINK_BUFFER=$(QDB_SCAN_LINK_BUFFER) \
	  CORNER_PASSES=$(QDB_CORNER_PASSES) CORNER_OVERLAP=$(QDB_CORNER_OVERLAP) CORNER_CLEAR=$(QDB_CORNER_CLEAR) \
	  FREE_NEAR=$(QDB_FREE_NEAR) bash flow/qdb/skew_stage.sh
	touch $@

.PHONY: qdb-skew-routed
qdb-skew-routed: $(QDB_STAMPS)/skew_routed.done
