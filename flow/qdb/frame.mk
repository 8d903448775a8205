# the top reads the tile's abstract and Liberty
PREREQUISITES_qdb_synth := $(BUILD)/qdb_tile/views/qdb_tile.lef \
  $(foreach corner,slow typical fast,$(BUILD)/qdb_tile/views/qdb_tile_$(corner).lib)

# layout pictures of the top: clamps, then the units of the band's centre
PICTURE_GROUPS_qdb := 0 g_clamp* 1 u_input.* 2 u_scoreboard.* 3 u_picker.* 4 u_merge.* 5 u_walker.* 6 u_regs.*

# hold repair one mode and corner a session (flow/qdb/eco.tcl), func and shift, slow and fast: after the tree,
# on the placed top, and after routing, where flow/qdb/eco_route.tcl then routes the top again with the
# clock's wires held. Each step reads its stage's own database and writes the next stage's input, so that a
# rerun starts from the same database.
QDB_HOLD_MARGIN_placed ?= 10
# after routing the margin covers the top's routing again after the sessions: with 15 ps, hold at FF missed by
# 5.5 ps at 10 endpoints (run 17)
QDB_HOLD_MARGIN_routed ?= 25
# scan links (SI pins) only to a margin of their own, as in the fix round (flow/qdb/eco.tcl)
QDB_SCAN_MARGIN_placed ?= 10
QDB_SCAN_MARGIN_routed ?= 10
QDB_HOLD_SESSIONS_placed ?= func:slow func:fast shift:slow shift:fast
# and after routing a setup session at the end (MODE:CORNER:setup), since the hold buffers of the FF and shift
# sessions on rst_n's branches cost 11.8 ps of setup at SS (run 17)
QDB_HOLD_SESSIONS_routed ?= func:slow func:fast shift:slow shift:fast func:slow:setup
# the resizer's iterations a session: after routing the FF session found 4,627 endpoints under the margin in
# run 24, 4,023 of them scan links and 382 tile inputs, and 800 iterations left it at -28.1 ps (run 17);
# 4,000 ended short of the margin (RSZ-0064) at +5.7 ps with 4,898 endpoints found under it, and scan_in[48]
# to u_tile5/scan_in[2] missed hold by 8.7 ps after routing again (run 19); the session took about a minute
QDB_HOLD_MAX_ITERATIONS_placed ?= 800
QDB_HOLD_MAX_ITERATIONS_routed ?= 12000
# setup margin of the routed setup session; output ports farther than QDB_PORT_REPEAT um from their driver get
# repeaters in it (flow/qdb/eco.tcl)
QDB_SETUP_MARGIN ?= 20
QDB_PORT_REPEAT ?= 80
QDB_PORT_REPEATER ?= BUFx4_ASAP7_75t_L
QDB_HOLD_SETUP_GUARD ?= 60
# after the routed sessions and the top's routing again with the clock held, one more round (fix sessions,
# MODE:CORNER[:setup]) at a smaller hold margin, with buffers ahead of scan links short of it; then only the
# nets that it changed are routed, every other net held (flow/qdb/eco_route.tcl, ECO_HOLD all). Without it,
# run 20 missed hold by 0.6 ps at FF at one scan link and slew by 82.7 ps at SS behind a clamp
# (g_clamp[0].u_t_backlog.g_and.g_bit[13].u_cell, 148 um to its loads).
QDB_FIX_SESSIONS_routed ?= func:slow func:fast shift:fast func:slow:setup
QDB_FIX_MARGIN ?= 10
QDB_SCAN_LINK_BUFFER ?= BUFx2_ASAP7_75t_L
# corner-spacing patches on the routed top (flow/qdb/eco_corner.tcl): at most QDB_CORNER_PASSES passes a round,
# each patch QDB_CORNER_OVERLAP um past the other shape's edge (or twice or three times that), with QDB_CORNER_CLEAR
# um free ahead of it; rounds of routing again around what is left (flow/qdb/eco_free.tcl)
QDB_CORNER_PASSES ?= 3
QDB_CORNER_OVERLAP ?= 0.010
QDB_CORNER_CLEAR ?= 0.040
QDB_FREE_ROUNDS ?= 2
QDB_FREE_NEAR ?= 1.0
QDB_RESULTS := $(BUILD)/qdb/results/asap7/qdb/base
QDB_STAMPS := $(BUILD)/qdb/stamps
PREREQUISITES_qdb_route := $(QDB_STAMPS)/hold_placed.done
PREREQUISITES_qdb_final := $(QDB_STAMPS)/skew_routed.done

# $(1) placed or routed, $(2) stage before, $(3) its database, $(4) the database written, $(5) prefix of the
# databases between the sessions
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

# then the routed top is cleaned (flow/qdb/eco_corner.tcl, eco_free.tcl, eco_route.tcl): corner-spacing
# patches pass after pass until a pass makes none; then, while shorts or unpatched corner-spacing markers are
# left, their signal nets and those with a pin within QDB_FREE_NEAR um of one are routed again with every other
# net held, at most QDB_FREE_ROUNDS times, each round followed by patch passes again
$(QDB_STAMPS)/clean_routed.sha: $(QDB_STAMPS)/hold_routed.sha FORCE
	@{ cat $<; sha1sum flow/qdb/eco_corner.tcl flow/qdb/eco_free.tcl flow/qdb/eco_route.tcl flow/qdb/wire_patches.tcl; \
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

# then the clock-skew ECO (flow/qdb/eco_skew.tcl): port registers more than QDB_SKEW_LATE ps after the
# registers' mean at SS move up their clock by one buffer, the changed nets are routed again with every other
# net held, and patch passes follow as in the clean stage; the result is the route stage's database for the
# final stage. With no register moved, the cleaned database is that result.
QDB_SKEW_LATE ?= 50
$(QDB_STAMPS)/skew_routed.sha: $(QDB_STAMPS)/clean_routed.sha FORCE
	@{ cat $<; sha1sum flow/qdb/eco_skew.tcl flow/qdb/eco_corner.tcl flow/qdb/eco_route.tcl flow/qdb/qdb.sdc; \
	  echo "late $(QDB_SKEW_LATE) corner $(QDB_CORNER_PASSES) $(QDB_CORNER_OVERLAP) $(QDB_CORNER_CLEAR)"; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "qdb skew routed: inputs changed"; fi

$(QDB_STAMPS)/skew_routed.done: $(QDB_STAMPS)/skew_routed.sha $(QDB_STAMPS)/clean_routed.done
	rm -f $@
	flock $(BUILD)/qdb/flow.lock $(call orfs,qdb) run RUN_SCRIPT=$(CURDIR)/flow/qdb/eco_skew.tcl \
	  RUN_LOG_NAME_STEM=skew_routed ECO_IN=$(CURDIR)/$(QDB_RESULTS)/5_9_clean.odb \
	  ECO_OUT=$(CURDIR)/$(QDB_RESULTS)/5_9_skew.odb QDB_SKEW_LATE=$(QDB_SKEW_LATE)
	grep -q 'FLW-0963' $(BUILD)/qdb/logs/asap7/qdb/base/skew_routed.log
	if grep -q 'FLW-0963\] eco skew: 0 registers moved' $(BUILD)/qdb/logs/asap7/qdb/base/skew_routed.log; then \
	  cp $(QDB_RESULTS)/5_9_clean.odb $(QDB_RESULTS)/5_route.odb; \
	else \
	  flock $(BUILD)/qdb/flow.lock $(call orfs,qdb) run RUN_SCRIPT=$(CURDIR)/flow/qdb/eco_route.tcl \
	    RUN_LOG_NAME_STEM=skew_routed_route ECO_HOLD=all ECO_IN=$(CURDIR)/$(QDB_RESULTS)/5_9_skew.odb \
	    ECO_BASE=$(CURDIR)/$(QDB_RESULTS)/5_9_skew.odb ECO_OUT=$(CURDIR)/$(QDB_RESULTS)/5_9_skewed.odb || exit 1; \
	  input=5_9_skewed.odb; \
	  for pass in $$(seq $(QDB_CORNER_PASSES)); do \
	    output=5_9_skew_corner_$$pass.odb; \
	    flock $(BUILD)/qdb/flow.lock $(call orfs,qdb) run RUN_SCRIPT=$(CURDIR)/flow/qdb/eco_corner.tcl \
	      RUN_LOG_NAME_STEM=skew_corner_$$pass ECO_IN=$(CURDIR)/$(QDB_RESULTS)/$$input \
	      ECO_OUT=$(CURDIR)/$(QDB_RESULTS)/$$output ECO_CORNER_PATCH=1 \
	      ECO_CORNER_OVERLAP=$(QDB_CORNER_OVERLAP) ECO_CORNER_CLEAR=$(QDB_CORNER_CLEAR) || exit 1; \
	    grep -q 'FLW-0999' $(BUILD)/qdb/logs/asap7/qdb/base/skew_corner_$$pass.log || exit 1; \
	    input=$$output; \
	    grep -q 'FLW-0998\] eco corner: 0 patches' $(BUILD)/qdb/logs/asap7/qdb/base/skew_corner_$$pass.log && break; \
	  done; \
	  cp $(QDB_RESULTS)/$$input $(QDB_RESULTS)/5_route.odb; \
	fi
	touch $@

.PHONY: qdb-skew-routed
qdb-skew-routed: $(QDB_STAMPS)/skew_routed.done
