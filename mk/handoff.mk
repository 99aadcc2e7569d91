# -----------------------------------------------------------------------------
# handoff.mk  Hand-off views for chip integration
# -----------------------------------------------------------------------------

HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_WORK      := $(HANDOFF_DIR)/work
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := SS FF
HANDOFF_THREADS   ?= 2
HANDOFF_VIEWS     := gds netlist views parasitics constraints budgets abstract-check htree
STA               ?= sta
OPENROAD          ?= openroad

# Largest difference in port slack between an abstract and flat timing, in
# ps, and the specification's tap-to-tap spread
HANDOFF_TOLERANCE := 10
HANDOFF_SPREAD    := 20

HANDOFF_STAGES    := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.done $(BUILD)/$(level)/views.done)
HANDOFF_GDS       := $(HANDOFF_DIR)/jamuna_kvq.gds
HANDOFF_NETLIST   := $(HANDOFF_DIR)/jamuna_kvq.v
HANDOFF_SDC       := $(HANDOFF_DIR)/sdc
HANDOFF_SPEF      := $(HANDOFF_DIR)/spef
HANDOFF_ABSTRACTS := $(HANDOFF_DIR)/partitions
HANDOFF_HTREE     := $(HANDOFF_DIR)/htree

NLDM_DIR          = $(FLOW_HOME)/platforms/asap7/lib/NLDM
role_SS           := slow
role_FF           := fast
cell_liberty_slow  = $(NLDM_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
cell_liberty_fast  = $(NLDM_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
cell_liberty_typ   = $(NLDM_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
cell_liberty_slow_early = $(cell_liberty_slow)
cell_liberty_fast_early = $(cell_liberty_fast)
cell_liberty_typ_early  = $(cell_liberty_typ)
views_dir_jamuna_kvq = $(HANDOFF_DIR)
views_dir_kvq_lane   = $(HANDOFF_ABSTRACTS)
views_dir_kvq_packer = $(HANDOFF_ABSTRACTS)

# The top's typical view is written without the partitions' typical views
# (TYP_LIB_FILES in flow/common.mk), so it is not handed off.
views_roles_jamuna_kvq = slow fast slow_early fast_early
# A partition has a view for the late paths at each corner and one for the
# early paths (flow/scripts/lib_view_tables.py), which differ only in their
# clock-to-output tables; the early one is read with read_liberty -min.
views_roles_kvq_lane   = slow fast typ slow_early fast_early typ_early
views_roles_kvq_packer = slow fast typ slow_early fast_early typ_early

.PHONY: handoff handoff-fault $(addprefix handoff-,$(HANDOFF_VIEWS))

# A run passes only with its own pass line. $(1) log, $(2) command, $(3)
# title of the pass line
handoff_run = mkdir -p $(dir $(1)); $(2) > $(1) 2>&1; status=$$?; \
  grep -qx '$(3) PASS' $(1) || status=1; \
  grep -E '^(FAIL|written|$(3) )' $(1) | head -n 40; \
  if [ $$status -ne 0 ]; then echo "$(3) FAIL, log $(1)"; fi; exit $$status

# =============================================================================
# Hand-off
# =============================================================================
# The views are built from files alone, so that the stages run only here.
# Every view is attempted, and the target fails at the end if any failed.
handoff: $(HANDOFF_STAGES)
	@failed=""; \
	for view in $(HANDOFF_VIEWS); do \
	  echo "== $$view"; \
	  $(MAKE) --no-print-directory -k handoff-$$view || failed="$$failed $$view"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF PASS, every view built and checked"

# =============================================================================
# GDS and netlist
# =============================================================================
HANDOFF_PLACED := kvq_lane:4:$(call results,kvq_lane)/6_final.gds kvq_packer:1:$(call results,kvq_packer)/6_final.gds

$(HANDOFF_GDS): $(call results,jamuna_kvq)/6_final.gds $(foreach level,$(PARTITIONS),$(call results,$(level))/6_final.gds) \
    scripts/handoff_gds.py
	@$(call handoff_run,$(HANDOFF_WORK)/gds.log,klayout -b -r scripts/handoff_gds.py -rd top=$< -rd output=$@ \
	  -rd partitions="$(HANDOFF_PLACED)",GDS)

# The top's netlist first, then the partitions' own
HANDOFF_NETLISTS := $(foreach level,jamuna_kvq $(PARTITIONS),$(call results,$(level))/6_final.v)

$(HANDOFF_NETLIST): $(HANDOFF_NETLISTS) scripts/handoff_netlist.py
	@$(call handoff_run,$(HANDOFF_WORK)/netlist.log,python3 scripts/handoff_netlist.py --top jamuna_kvq \
	  --netlists $(HANDOFF_NETLISTS) --lef-dir $(FLOW_HOME)/platforms/asap7/lef --output $@,NETLIST)

handoff-gds: $(HANDOFF_GDS)
handoff-netlist: $(HANDOFF_NETLIST)

# =============================================================================
# LEF and Liberty
# =============================================================================
# The block's own views sit beside its GDS, the partitions' in partitions/.
define handoff_views
$(views_dir_$(1))/$(1).lef: $(call results,$(1))/$(1).lef $(foreach role,$(views_roles_$(1)),$(call results,$(1))/$(1)_$(role).lib) \
    $(call results,$(1))/6_final.def $(call results,$(1))/6_final.v scripts/handoff_abstract.py
	@$$(call handoff_run,$(HANDOFF_WORK)/views_$(1).log,python3 scripts/handoff_abstract.py --level $(1) --lef $$< \
	  --liberty $(foreach role,$(views_roles_$(1)),$(role)=$(call results,$(1))/$(1)_$(role).lib) \
	  --cell-liberty $(foreach role,$(views_roles_$(1)),$(role)=$(cell_liberty_$(role))) \
	  --def $(call results,$(1))/6_final.def --netlist $(call results,$(1))/6_final.v --output $$(@D),ABSTRACT)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level))))

handoff-views: $(foreach level,$(LEVELS),$(views_dir_$(level))/$(level).lef)

# =============================================================================
# Parasitics and constraints
# =============================================================================
# The kit's extraction rules hold one RC corner, so the final extraction of
# each level serves SS and FF alike. Each copy must name its level.
spef_check = ( head -n 20 $(1) | grep -qx '\*DESIGN "$(2)"' || { echo "FAIL  $(1) is not the SPEF of $(2)"; exit 1; } )

define handoff_parasitics
$(HANDOFF_SPEF)/$(1)_$(2).spef: $(call results,$(1))/6_final.spef
	@mkdir -p $$(@D)
	@cp $$< $$@.new
	@$$(call spef_check,$$@.new,$(1)) || { rm $$@.new; exit 1; }
	@mv $$@.new $$@ && echo "written $$@"
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(level),$(corner)))))

$(HANDOFF_SDC)/%.sdc: flow/sdc/%.sdc
	@mkdir -p $(@D)
	@cp $< $@ && echo "written $@"

handoff-parasitics: $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF)/$(level)_$(corner).spef))
handoff-constraints: $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/$(level)_$(mode).sdc))

# =============================================================================
# Partition budgets
# =============================================================================
# Each partition's SDC is read on its final netlist and parasitics, one mode
# and corner a session, and the port delays that it sets are written out.
define handoff_budget
$(HANDOFF_WORK)/budgets/$(1)_$(2)_$(3).tsv: $(HANDOFF_NETLIST) $(HANDOFF_SPEF)/$(1)_$(3).spef $(HANDOFF_SDC)/$(1)_$(2).sdc \
    scripts/handoff_budgets.tcl scripts/handoff_sta.tcl
	@$$(call handoff_run,$$(@:.tsv=.log),FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF)/$(1)_$(3).spef HANDOFF_SDC=$(HANDOFF_SDC)/$(1)_$(2).sdc \
	  HANDOFF_TABLE=$$@ HANDOFF_WORK=$$(@:.tsv=) \
	  $(STA) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_budgets.tcl,BUDGETS)
endef
$(foreach level,$(PARTITIONS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_budget,$(level),$(mode),$(corner))))))

$(HANDOFF_ABSTRACTS)/%_budgets.txt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_WORK)/budgets/%_$(mode)_$(corner).tsv)) flow/clock.mk scripts/handoff_budgets.py
	@$(call handoff_run,$(HANDOFF_WORK)/budgets_$*.log,python3 scripts/handoff_budgets.py --level $* \
	  --parts $(HANDOFF_WORK)/budgets --clock-settings flow/clock.mk --output $@,BUDGETS)

handoff-budgets: $(foreach level,$(PARTITIONS),$(HANDOFF_ABSTRACTS)/$(level)_budgets.txt)

# =============================================================================
# Abstracts against flat timing
# =============================================================================
# Worst slack at every partition port, once with the partitions as their
# Liberty views and once flat with every level's netlist and parasitics.
# $(1) view, $(2) mode, $(3) corner, $(4) extra settings
handoff_slack = FLOW_HOME=$(FLOW_HOME) HANDOFF_VIEW=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_SDC=$(HANDOFF_SDC)/jamuna_kvq_$(2).sdc HANDOFF_SPEF_TOP=$(HANDOFF_SPEF)/jamuna_kvq_$(3).spef $(4) \
  $(STA) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_port_slack.tcl
abstract_libs = $(foreach level,$(PARTITIONS),$(HANDOFF_ABSTRACTS)/$(level)_$(role_$(1)).lib)
abstract_early_libs = $(foreach level,$(PARTITIONS),$(HANDOFF_ABSTRACTS)/$(level)_$(role_$(1))_early.lib)
flat_spef     = $(foreach level,$(PARTITIONS),HANDOFF_SPEF_$(level)=$(HANDOFF_SPEF)/$(level)_$(1).spef)

define handoff_check
$(HANDOFF_WORK)/slack/abstract_$(1)_$(2).tsv: $(call results,jamuna_kvq)/6_final.v $(HANDOFF_SPEF)/jamuna_kvq_$(2).spef \
    $(HANDOFF_SDC)/jamuna_kvq_$(1).sdc $(foreach level,$(PARTITIONS),$(HANDOFF_ABSTRACTS)/$(level).lef) \
    scripts/handoff_port_slack.tcl scripts/handoff_sta.tcl
	@$$(call handoff_run,$$(@:.tsv=.log),$$(call handoff_slack,abstract,$(1),$(2),HANDOFF_NETLIST=$$< \
	  HANDOFF_ABSTRACTS='$(call abstract_libs,$(2))' HANDOFF_ABSTRACTS_EARLY='$(call abstract_early_libs,$(2))' \
	  HANDOFF_TABLE=$$@ HANDOFF_WORK=$$(@:.tsv=)),PORT SLACK)

$(HANDOFF_WORK)/slack/flat_$(1)_$(2).tsv: $(HANDOFF_NETLIST) $(foreach level,$(LEVELS),$(HANDOFF_SPEF)/$(level)_$(2).spef) \
    $(HANDOFF_SDC)/jamuna_kvq_$(1).sdc scripts/handoff_port_slack.tcl scripts/handoff_sta.tcl
	@$$(call handoff_run,$$(@:.tsv=.log),$$(call handoff_slack,flat,$(1),$(2),HANDOFF_NETLIST=$$< \
	  $(call flat_spef,$(2)) HANDOFF_TABLE=$$@ HANDOFF_WORK=$$(@:.tsv=)),PORT SLACK)

# The report stays for reading when the check fails, so a stamp marks a pass.
$(HANDOFF_WORK)/check_$(1)_$(2).pass: $(HANDOFF_WORK)/slack/abstract_$(1)_$(2).tsv $(HANDOFF_WORK)/slack/flat_$(1)_$(2).tsv \
    scripts/handoff_compare.py
	@$$(call handoff_run,$(HANDOFF_WORK)/check_$(1)_$(2).log,python3 scripts/handoff_compare.py \
	  --abstract $$< --flat $$(word 2,$$^) --tolerance $(HANDOFF_TOLERANCE) \
	  --title "Partition abstracts against flat timing in $(1) at $(2)" \
	  --report $(HANDOFF_ABSTRACTS)/check_$(1)_$(2).txt,ABSTRACT CHECK)
	@touch $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check,$(mode),$(corner)))))

handoff-abstract-check: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/check_$(mode)_$(corner).pass))

# =============================================================================
# H-tree
# =============================================================================
# The tree's scripts and settings keep their places in the flow.
HANDOFF_TREE_FILES := flow/jamuna_kvq/clock_tree.tcl flow/jamuna_kvq/clock_post.tcl flow/jamuna_kvq/clock_balance.tcl \
                      flow/jamuna_kvq/eco_clock.tcl flow/jamuna_kvq/eco_port_hold.tcl flow/jamuna_kvq/clock.mk \
                      flow/scripts/clock_util.tcl flow/clock.mk

$(HANDOFF_HTREE)/flow/%: flow/%
	@mkdir -p $(@D)
	@cp $< $@ && echo "written $@"

# Tap arrivals on the final top database, one corner a session
# $(1) corner, $(2) settings to replace
handoff_taps = FLOW_HOME=$(FLOW_HOME) HANDOFF_ODB=$(call results,jamuna_kvq)/6_final.odb \
  HANDOFF_SPEF=$(HANDOFF_SPEF)/jamuna_kvq_$(1).spef HANDOFF_CORNER=$(1) \
  HANDOFF_ABSTRACTS='$(call abstract_libs,$(1))' HANDOFF_SDC=$(HANDOFF_SDC)/jamuna_kvq_func.sdc \
  HANDOFF_REPORT=$(HANDOFF_HTREE)/htree_taps_$(1).txt HANDOFF_WORK=$(HANDOFF_WORK)/taps_$(1) \
  HANDOFF_SPREAD_LIMIT=$(HANDOFF_SPREAD) $(2) $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_taps.tcl

define handoff_tap_report
$(HANDOFF_WORK)/taps_$(1).pass: $(call results,jamuna_kvq)/6_final.odb $(HANDOFF_SPEF)/jamuna_kvq_$(1).spef \
    $(HANDOFF_SDC)/jamuna_kvq_func.sdc $(foreach level,$(PARTITIONS),$(HANDOFF_ABSTRACTS)/$(level).lef) \
    scripts/handoff_taps.tcl scripts/handoff_sta.tcl
	@mkdir -p $(HANDOFF_HTREE)
	@$$(call handoff_run,$(HANDOFF_WORK)/taps_$(1).log,$$(call handoff_taps,$(1)),TAPS)
	@touch $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_tap_report,$(corner))))

handoff-htree: $(addprefix $(HANDOFF_HTREE)/,$(HANDOFF_TREE_FILES)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/taps_$(corner).pass)

# =============================================================================
# Bad inputs
# =============================================================================
# Each check is given a bad input and must fail with the expected line. The
# comparison must also pass on flat timing against itself.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault

handoff_expect_failure = if ( $(2) ) > $(HANDOFF_FAULT)/$(1).log 2>&1; then \
    echo "$(1): passed a bad input"; exit 1; fi; \
  grep -qE '$(strip $(3))' $(HANDOFF_FAULT)/$(1).log || { echo "$(1): no line '$(strip $(3))'"; exit 1; }; \
  echo "$(1) rejected:"; grep -E '^FAIL' $(HANDOFF_FAULT)/$(1).log | head -n 5

handoff-fault: $(HANDOFF_WORK)/slack/flat_func_SS.tsv $(HANDOFF_ABSTRACTS)/kvq_lane.lef $(HANDOFF_ABSTRACTS)/kvq_packer.lef \
    $(HANDOFF_SPEF)/jamuna_kvq_SS.spef $(HANDOFF_SPEF)/kvq_lane_SS.spef $(HANDOFF_SDC)/jamuna_kvq_func.sdc \
    $(HANDOFF_SDC)/kvq_lane_func.sdc
	mkdir -p $(HANDOFF_FAULT)
	klayout -b -r tests/cases/views/unmerged_gds.py -rd input=$(call results,jamuna_kvq)/6_final.gds \
	  -rd output=$(HANDOFF_FAULT)/unmerged.gds > $(HANDOFF_FAULT)/unmerged_gds.make.log 2>&1
	@$(call handoff_expect_failure,unmerged_gds,klayout -b -r scripts/handoff_gds.py -rd top=$(HANDOFF_FAULT)/unmerged.gds \
	  -rd output=$(HANDOFF_FAULT)/unmerged_copy.gds -rd partitions="$(HANDOFF_PLACED)", \
	  ^FAIL +kvq_lane in .* has 0 instances)
	@$(call handoff_expect_failure,netlist_without_packer,python3 scripts/handoff_netlist.py --top jamuna_kvq \
	  --netlists $(filter-out %/kvq_packer/base/6_final.v,$(HANDOFF_NETLISTS)) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --output $(HANDOFF_FAULT)/netlist_without_packer.v, \
	  ^FAIL +jamuna_kvq/u_packer is a kvq_packer)
	@$(call handoff_expect_failure,fast_view_as_slow,python3 scripts/handoff_abstract.py --level kvq_lane \
	  --lef $(call results,kvq_lane)/kvq_lane.lef --liberty slow=$(call results,kvq_lane)/kvq_lane_fast.lib \
	  fast=$(call results,kvq_lane)/kvq_lane_fast.lib typ=$(call results,kvq_lane)/kvq_lane_typ.lib \
	  --cell-liberty $(foreach role,slow fast typ,$(role)=$(cell_liberty_$(role))) \
	  --def $(call results,kvq_lane)/6_final.def --netlist $(call results,kvq_lane)/6_final.v \
	  --output $(HANDOFF_FAULT)/fast_view_as_slow, \
	  ^FAIL +slow view at)
	@$(call handoff_expect_failure,top_spef_of_lane,$(call spef_check,$(HANDOFF_SPEF)/kvq_lane_SS.spef,jamuna_kvq), \
	  ^FAIL +.*/kvq_lane_SS.spef is not the SPEF of jamuna_kvq)
	sed '/set_output_delay.*get_ports st_\*/d' $(HANDOFF_SDC)/kvq_lane_func.sdc > $(HANDOFF_FAULT)/kvq_lane_func_no_status.sdc
	@! grep -q 'set_output_delay.*st_\*' $(HANDOFF_FAULT)/kvq_lane_func_no_status.sdc
	@$(call handoff_expect_failure,budget_without_status,FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=kvq_lane \
	  HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF)/kvq_lane_SS.spef \
	  HANDOFF_SDC=$(HANDOFF_FAULT)/kvq_lane_func_no_status.sdc HANDOFF_TABLE=$(HANDOFF_FAULT)/budget.tsv \
	  HANDOFF_WORK=$(HANDOFF_FAULT)/budget $(STA) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_budgets.tcl, \
	  ^FAIL +output st_busy has no max delay)
	BAD_INPUT_LIBERTY=$(HANDOFF_ABSTRACTS)/kvq_lane_slow.lib BAD_OUTPUT_LIBERTY=$(HANDOFF_FAULT)/lane_without_setup/kvq_lane_slow.lib \
	  $(STA) -no_splash -exit tests/cases/views/lane_without_setup.tcl
	@$(call handoff_expect_failure,lane_without_setup_slack,$(call handoff_slack,abstract,func,SS, \
	  HANDOFF_NETLIST=$(call results,jamuna_kvq)/6_final.v HANDOFF_TABLE=$(HANDOFF_FAULT)/lane_without_setup.tsv \
	  HANDOFF_ABSTRACTS='$(HANDOFF_FAULT)/lane_without_setup/kvq_lane_slow.lib $(HANDOFF_ABSTRACTS)/kvq_packer_slow.lib' \
	  HANDOFF_ABSTRACTS_EARLY='$(call abstract_early_libs,SS)' \
	  HANDOFF_WORK=$(HANDOFF_FAULT)/lane_without_setup) && python3 scripts/handoff_compare.py \
	  --abstract $(HANDOFF_FAULT)/lane_without_setup.tsv --flat $(HANDOFF_WORK)/slack/flat_func_SS.tsv \
	  --tolerance $(HANDOFF_TOLERANCE) --title "lane view without its in_int8 setup check" \
	  --report $(HANDOFF_FAULT)/lane_without_setup.txt, \
	  ^FAIL +u_lane[0-3]/in_int8 setup slack is INF on the abstract)
	@python3 scripts/handoff_compare.py --abstract $(HANDOFF_WORK)/slack/flat_func_SS.tsv \
	  --flat $(HANDOFF_WORK)/slack/flat_func_SS.tsv --tolerance $(HANDOFF_TOLERANCE) --title "flat against itself" \
	  --report $(HANDOFF_FAULT)/flat_against_itself.txt > $(HANDOFF_FAULT)/flat_against_itself.log 2>&1 \
	  || { echo "flat_against_itself: the comparison failed on identical tables"; exit 1; }
	@echo "flat_against_itself passed:"; tail -n 2 $(HANDOFF_FAULT)/flat_against_itself.log
	@$(call handoff_expect_failure,flat_without_lane_spef,$(call handoff_slack,flat,func,SS, \
	  HANDOFF_NETLIST=$(HANDOFF_NETLIST) $(call flat_spef,SS) HANDOFF_SPEF_kvq_lane=$(HANDOFF_FAULT)/none.spef \
	  HANDOFF_TABLE=$(HANDOFF_FAULT)/flat_without_lane_spef.tsv HANDOFF_WORK=$(HANDOFF_FAULT)/flat_without_lane_spef), \
	  ^FAIL +missing .*/none.spef$$)
	@$(call handoff_expect_failure,taps_without_spef,$(call handoff_taps,SS,HANDOFF_SPEF=$(HANDOFF_FAULT)/none.spef \
	  HANDOFF_REPORT=$(HANDOFF_FAULT)/taps_without_spef.txt), \
	  ^FAIL +missing .*/none.spef$$)
	@$(call handoff_expect_failure,taps_with_lane_spef,$(call handoff_taps,SS,HANDOFF_SPEF=$(HANDOFF_SPEF)/kvq_lane_SS.spef \
	  HANDOFF_REPORT=$(HANDOFF_FAULT)/taps_with_lane_spef.txt), \
	  ^FAIL +[0-9]+ loaded nets without full parasitics)
	@echo "HANDOFF FAULT PASS: every check rejected its bad input"
