# -----------------------------------------------------------------------------
# Makefile  Jamuna-KVQ flow targets
# -----------------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
BUILD      := $(CURDIR)/build

# Two levels side by side (make -j2) take NUM_CORES=4 each. A level's own
# NUM_CORES_<level>, where given, overrides NUM_CORES for that level's
# tools; results repeat exactly at the same count of threads.
NUM_CORES  ?= 8
level_cores = $(or $(NUM_CORES_$(1)),$(NUM_CORES))
PARTITIONS := kvq_lane kvq_packer
LEVELS     := $(PARTITIONS) jamuna_kvq

# The package comes first. The top file comes last, because read_slang here
# reports the top's submodules as unknown when their files follow it.
RTL_FILES  ?= $(CURDIR)/rtl/kvq_pkg.sv \
              $(filter-out %/kvq_pkg.sv %/jamuna_kvq.sv,$(sort $(wildcard $(CURDIR)/rtl/*.sv))) \
              $(CURDIR)/rtl/jamuna_kvq.sv

.PHONY: place ci-flow FORCE
.SECONDARY:

# =============================================================================
# ORFS
# =============================================================================
# The platform overwrites DONT_USE_CELLS, so the whole list goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
       NUM_CORES=$(call level_cores,$(1)) DONT_USE_CELLS='$(DONT_USE)' RTL_FILES='$(RTL_FILES)' \
       BUILD_DIR=$(BUILD)
results = $(BUILD)/$(1)/results/asap7/$(1)/base

include flow/vt.mk flow/views.mk flow/jamuna_kvq/eco.mk flow/jamuna_kvq/vt.mk

# A stage reruns when the checksum of its inputs changes. The checksum file is
# rewritten only then, so its date changes only when the content does.
define checksum
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(DONT_USE)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# =============================================================================
# Stage inputs
# =============================================================================
# Every level reads the whole RTL, so the floorplan hashes the netlist rather
# than the RTL. An edit elsewhere then costs a synthesis run and no more.
SYNTH_INPUTS     = $(RTL_FILES) flow/common.mk flow/$*/config.mk flow/sdc/$*.sdc \
                   $(wildcard flow/$*/synth_*.tcl)
FLOORPLAN_INPUTS = $(call results,$*)/1_2_yosys.v flow/common.mk flow/$*/config.mk flow/sdc/$*.sdc \
                   flow/scripts/outline.tcl flow/scripts/scan_swap.tcl \
                   flow/scripts/macro_util.tcl flow/$*/floorplan.tcl flow/$*/pdn.tcl
PLACE_INPUTS     = $(BUILD)/$*/floorplan.sum flow/scripts/scan_stitch.tcl \
                   flow/scripts/scan_release.tcl flow/scripts/repair_setup.tcl \
                   flow/scripts/supplies.tcl flow/$*/pins.tcl $(wildcard flow/$*/scan_*.tcl)
CTS_INPUTS       = $(BUILD)/$*/place.sum flow/clock.mk flow/scripts/clock_util.tcl flow/scripts/cts_pre.tcl \
                   flow/scripts/cts_post.tcl $(wildcard flow/$*/clock*)
ROUTE_INPUTS     = $(BUILD)/$*/cts.sum flow/route.mk $(wildcard flow/scripts/route_*.tcl flow/$*/route_*.tcl)
ECO_INPUTS       = $(BUILD)/$*/route.sum flow/eco.mk $(wildcard flow/scripts/eco*.tcl) \
                   $(wildcard flow/$*/eco_*.tcl flow/$*/clock_balance.tcl) $(eco_extra_$*)
VT_INPUTS        = $(BUILD)/$*/eco.sum flow/vt.mk flow/scripts/vt_swap.tcl $(vt_extra_$*)
FINAL_INPUTS     = $(BUILD)/$*/vt.sum flow/route.mk $(wildcard flow/scripts/final_*.tcl) $(final_extra_$*)

# The lane shape depends on the packer's synthesized area, and the packer
# takes its height from the lane outline. Of the lane's outline record the
# packer reads only the die size (flow/scripts/outline.tcl), so only those
# two lines enter its checksum: a change of the lane's cell area, which
# moves the lane's utilization inside its frozen outline, leaves the packer
# as it is.
$(BUILD)/kvq_lane/floorplan.sum: $(BUILD)/kvq_packer/synth.done
floorplan_extra_kvq_lane = $(call results,kvq_packer)/1_2_yosys.v
LANE_DIE_SIZE = $(BUILD)/kvq_lane/die_size.tcl
$(LANE_DIE_SIZE): $(BUILD)/kvq_lane/floorplan.done
	@grep -E '^set kvq_lane_die_(width|height) ' $(BUILD)/kvq_lane/reports/asap7/kvq_lane/base/outline.tcl > $@.new
	@test $$(wc -l < $@.new) -eq 2 || { echo "the lane's outline record has no die size"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/kvq_packer/floorplan.sum: $(LANE_DIE_SIZE)
floorplan_extra_kvq_packer = $(LANE_DIE_SIZE)

# The top places the partitions by their routed views. Their LEF (outline,
# pins, supply pins) fixes the top's floorplan, grid, tree and route; their
# timing views enter the top's checksum at its ECO stage, so that new timing
# views of the same outline repeat the top's repairs, ECO and final stages
# only. A clean build makes every view before the top starts.
ABSTRACT_LEFS    = $(foreach level,$(PARTITIONS),$(call results,$(level))/$(level).lef)
ABSTRACT_LIBS    = $(foreach level,$(PARTITIONS),$(foreach corner,slow fast typ, \
                     $(call results,$(level))/$(level)_$(corner).lib))
$(BUILD)/jamuna_kvq/floorplan.sum: $(addprefix $(BUILD)/,$(addsuffix /views.done,$(PARTITIONS)))
floorplan_extra_jamuna_kvq = $(ABSTRACT_LEFS)
# The partitions' register latency, which the top's registers are clocked
# to (flow/scripts/views_latency.tcl), is part of their timing views.
ABSTRACT_LATENCY = $(foreach level,$(PARTITIONS),$(call results,$(level))/$(level)_latency.txt)
eco_extra_jamuna_kvq = $(ABSTRACT_LIBS) $(ABSTRACT_LATENCY) flow/jamuna_kvq/eco.mk
# The top's GDS merges the partitions' layouts.
final_extra_jamuna_kvq = $(foreach level,$(PARTITIONS),$(call results,$(level))/6_final.gds)

# =============================================================================
# Stages
# =============================================================================
$(BUILD)/%/synth.sum: FORCE
	$(call checksum,$(SYNTH_INPUTS))

# The partitions' synthesized databases are made here, since the lane
# outline reads the packer's. The top's needs the partition abstracts.
$(BUILD)/%/synth.done: $(BUILD)/%/synth.sum
	$(call orfs,$*) do-yosys-canonicalize do-yosys $(if $(filter $*,$(PARTITIONS)),do-1_synth)
	touch $@

$(BUILD)/%/floorplan.sum: $(BUILD)/%/synth.done FORCE
	$(call checksum,$(FLOORPLAN_INPUTS) $(floorplan_extra_$*))

$(BUILD)/%/floorplan.done: $(BUILD)/%/floorplan.sum
	$(call orfs,$*) do-1_synth do-floorplan
	touch $@

$(BUILD)/%/place.sum: $(BUILD)/%/floorplan.done FORCE
	$(call checksum,$(PLACE_INPUTS))

$(BUILD)/%/place.done: $(BUILD)/%/place.sum
	$(call orfs,$*) do-place
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=3_6_check CHECK_STAGE=3_place
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_6_summary
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(call results,$*) LAYOUT_IMAGE=$(CURDIR)/runs/$*_placed.png \
	  openroad -gui -no_init -threads $(call level_cores,$*) flow/scripts/layout_image.tcl > $(BUILD)/$*/layout_image.log 2>&1
	klayout -b -r flow/scripts/shrink_image.py -rd image=$(CURDIR)/runs/$*_placed.png
	touch $@

$(BUILD)/%/cts.sum: $(BUILD)/%/place.done FORCE
	$(call checksum,$(CTS_INPUTS))

$(BUILD)/%/cts.done: $(BUILD)/%/cts.sum
	$(call orfs,$*) do-cts
	touch $@

$(BUILD)/%/route.sum: $(BUILD)/%/cts.done FORCE
	$(call checksum,$(ROUTE_INPUTS))

$(BUILD)/%/route.done: $(BUILD)/%/route.sum
	$(call orfs,$*) do-route
	touch $@

# Repairs on the routed database with extracted parasitics. Only the nets
# whose pins changed lose their wires, and the router keeps the rest. The
# second round repairs the first round's reroute on its own extraction, and
# the third the second's. Each round reads only the database and parasitics
# that the one before saved, so a stage stopped part-way resumes at the round
# it was in.
$(BUILD)/%/eco.sum: $(BUILD)/%/route.done FORCE
	$(call checksum,$(ECO_INPUTS))

$(BUILD)/%/eco1.done: $(BUILD)/%/eco.sum
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	$(call eco_round,$*,1)
	cp $(call results,$*)/5_route.odb $(call results,$*)/5_5_eco1.odb
	cp $(call results,$*)/5_5_eco.spef $(call results,$*)/5_5_eco1.spef
	touch $@

$(BUILD)/%/eco2.done: $(BUILD)/%/eco1.done
	$(call eco_round,$*,2)
	cp $(call results,$*)/5_route.odb $(call results,$*)/5_5_eco2.odb
	cp $(call results,$*)/5_5_eco.spef $(call results,$*)/5_5_eco2.spef
	touch $@

$(BUILD)/%/eco.done: $(BUILD)/%/eco2.done
	$(if $(filter 3,$(call eco_rounds,$*)),$(call eco_round,$*,3),cp $(call results,$*)/5_5_eco2.odb $(call results,$*)/5_route.odb)
	$(if $(filter 3,$(call eco_rounds,$*)),,cp $(call results,$*)/5_5_eco2.spef $(call results,$*)/5_5_eco.spef)
	cp $(call results,$*)/5_route.odb $(call results,$*)/5_6_eco.odb
	cp $(call results,$*)/5_5_eco.spef $(call results,$*)/5_6_eco.spef
	touch $@

# Rounds of the ECO stage: three, or as a level's eco.mk sets.
ECO_ROUNDS = 3
eco_rounds = $(or $(ECO_ROUNDS_$(1)),$(ECO_ROUNDS))

# One round: the repairs, then the reroute in a session of its own when the
# repairs changed anything. A reroute that stops on a pin without access
# point (DRT-1231) is tried again with that pin's cell's nets rerouted too,
# up to ECO_ACCESS_ATTEMPTS times; a reroute that still stops, or stops for
# another reason, is followed by a full route from the guides. A reroute that
# ends with router markers its repair could not clear, or with open nets
# (flow/scripts/eco_route.tcl), stops the stage at once: the attempts would
# repeat it exactly.
ECO_ACCESS_ATTEMPTS = 5
logs = $(BUILD)/$(1)/logs/asap7/$(1)/base

define eco_round
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_5_eco$(2) ECO_ROUND=$(2) \
	  $(if $(ECO_PORT_SLEW_LIMIT_$(1)),ECO_PORT_SLEW_LIMIT=$(ECO_PORT_SLEW_LIMIT_$(1)))
	rm -f $(call results,$(1))/5_6_eco_access.txt
	if [ -f $(call results,$(1))/5_5_eco_placed.odb ]; then \
	  routed=0; \
	  for attempt in $$(seq $(ECO_ACCESS_ATTEMPTS)); do \
	    if $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
	         RUN_LOG_NAME_STEM=5_6_eco$(2)_route$$attempt ECO_ROUND=$(2); then routed=1; break; fi; \
	    if grep -q 'ECO reroute left' $(call logs,$(1))/5_6_eco$(2)_route$$attempt.log; then \
	      echo "ECO round $(2) of $(1): the reroute left router markers or open nets; the stage stops"; exit 1; fi; \
	    pins=$$(grep -o 'DRT-1231] Pin [^ ]*' $(call logs,$(1))/5_6_eco$(2)_route$$attempt.log | cut -d' ' -f3); \
	    [ -n "$$pins" ] || break; \
	    echo "$$pins" >> $(call results,$(1))/5_6_eco_access.txt; \
	  done; \
	  [ $$routed = 1 ] || $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_6_eco$(2)_full ECO_ROUND=$(2) ECO_CLEAR_WIRES=1; \
	fi
endef

# Threshold swap on the ECO stage's database (flow/scripts/vt_swap.tcl):
# setup at the slow corner alone, then hold at the fast corner alone, each
# with the port budgets' reference register that sign-off takes at that
# corner; the figures of the result at both corners close the stage's
# report. From here on the flow reads the SLVT views and layouts as well.
orfs_vt = $(call orfs,$(1)) ASAP7_USE_VT='LVT SLVT' VT_SETUP_TARGET=$(VT_SETUP_TARGET) \
          VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_swap.tcl

# A level with VT_CLOCK_LIMIT_<level> (the top, flow/jamuna_kvq/vt.mk) then
# swaps the clock paths of its latest registers (flow/jamuna_kvq/vt_clock.tcl),
# at the slow corner, and keeps the swaps only if hold at the fast corner
# allows them.
orfs_vt_clock = $(call orfs,$(1)) ASAP7_USE_VT='LVT SLVT' VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
          VT_CLOCK_LIMIT=$(VT_CLOCK_LIMIT_$(1)) RUN_SCRIPT=$(CURDIR)/flow/$(1)/vt_clock.tcl

$(BUILD)/%/vt.sum: $(BUILD)/%/eco.done FORCE
	$(call checksum,$(VT_INPUTS))

$(BUILD)/%/vt.done: $(BUILD)/%/vt.sum
	$(call orfs_vt,$*) run CORNERS=slow VT_STEP=setup RUN_LOG_NAME_STEM=5_7_vt_setup
	$(call orfs_vt,$*) run CORNERS=fast VT_STEP=hold RUN_LOG_NAME_STEM=5_7_vt_hold
	$(if $(VT_CLOCK_LIMIT_$*),$(call orfs_vt_clock,$*) run CORNERS=slow VT_CLOCK_STEP=swap RUN_LOG_NAME_STEM=5_7_vt_clock_swap)
	$(if $(VT_CLOCK_LIMIT_$*),$(call orfs_vt_clock,$*) run CORNERS=fast VT_CLOCK_STEP=hold RUN_LOG_NAME_STEM=5_7_vt_clock_hold)
	$(call orfs_vt,$*) run CORNERS=slow VT_STEP=report RUN_LOG_NAME_STEM=5_7_vt_report_slow
	$(call orfs_vt,$*) run CORNERS=fast VT_STEP=report RUN_LOG_NAME_STEM=5_7_vt_report_fast
	touch $@

$(BUILD)/%/final.sum: $(BUILD)/%/vt.done FORCE
	$(call checksum,$(FINAL_INPUTS))

$(BUILD)/%/final.done: $(BUILD)/%/final.sum
	$(call orfs,$*) ASAP7_USE_VT='LVT SLVT' do-final do-gds
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(call results,$*) LAYOUT_IMAGE=$(CURDIR)/runs/$*_routed.png \
	  LAYOUT_ODB=6_final.odb openroad -gui -no_init -threads $(call level_cores,$*) flow/scripts/layout_image.tcl \
	  > $(BUILD)/$*/layout_image_routed.log 2>&1
	klayout -b -r flow/scripts/shrink_image.py -rd image=$(CURDIR)/runs/$*_routed.png
	touch $@

# Routed views, one timing view a session. With both corners loaded, the
# fast view would get the slow clock-to-output. The supply pins of the LEF
# are cut at the top's M6 strap pitch, so that the top's drop analysis feeds
# each via under a strap from a node of its own.
#
# write_timing_model alone writes each input constraint as a scalar, without
# the SDC's derates, at one input and one clock pin transition. The first
# views written so read hold at the partitions' inputs up to 72 ps better
# than flat timing at SS. flow/scripts/views_timing.tcl therefore measures
# the derated constraints over the input and clock pin transitions of
# flow/views.mk, and flow/scripts/lib_view_tables.py writes them into the
# view as tables, after checking that the same measurement without derates
# gives write_timing_model's own scalars.
#
# The input constraints hold up to the input transition budget of the
# partitions' flow SDCs (150 ps), so each data input of a view gets that
# budget as its max_transition, which the top's repairs then meet. On the
# first rebuilt top, without it, the crossing nets reached 808 ps at the
# packer's scan input and up to 561 ps at its lane inputs.
SUPPLY_PIN_SEGMENT  = 5.4
BOUNDARY_TRANSITION = 150
VIEW_CORNERS        = slow fast typ

$(BUILD)/%/views.sum: $(BUILD)/%/final.done FORCE
	$(call checksum,$(BUILD)/$*/final.sum flow/scripts/split_supply_pins.py flow/scripts/lib_input_transition.py \
	  flow/scripts/views_latency.tcl flow/scripts/views_timing.tcl flow/scripts/lib_view_tables.py flow/views.mk)

$(BUILD)/%/views.done: $(BUILD)/%/views.sum
	rm -rf $(BUILD)/$*/views
	for corner in $(VIEW_CORNERS); do \
	  $(call orfs,$*) ASAP7_USE_VT='LVT SLVT' CORNERS=$$corner VIEW_WORK=$(BUILD)/$*/views \
	    VIEW_CLOCK_SLEWS='$(VIEW_CLOCK_SLEWS)' VIEW_DATA_SLEWS='$(VIEW_DATA_SLEWS)' VIEW_OUTPUT_LOADS='$(VIEW_OUTPUT_LOADS)' \
	    VIEW_LEF=$$([ $$corner = slow ] && echo $(call results,$*)/$*.lef) \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_timing.tcl RUN_LOG_NAME_STEM=7_view_$$corner || exit 1; \
	  python3 flow/scripts/lib_view_tables.py \
	    --base $(foreach slew,$(VIEW_CLOCK_SLEWS),$(BUILD)/$*/views/$*_$${corner}_clk$(slew).lib) \
	    --clock-slews $(VIEW_CLOCK_SLEWS) --data-slews $(VIEW_DATA_SLEWS) \
	    --constraints $(BUILD)/$*/views/$*_$${corner}_constraints.tsv \
	    --loads $(VIEW_OUTPUT_LOADS) --outputs $(BUILD)/$*/views/$*_$${corner}_outputs.tsv \
	    --output $(call results,$*)/$*_$$corner.lib --output-early $(call results,$*)/$*_$${corner}_early.lib || exit 1; \
	  for view in $*_$$corner $*_$${corner}_early; do \
	    python3 flow/scripts/lib_input_transition.py $(call results,$*)/$$view.lib $(BOUNDARY_TRANSITION) clk || exit 1; \
	  done; \
	done
	python3 flow/scripts/split_supply_pins.py $(call results,$*)/$*.lef $(SUPPLY_PIN_SEGMENT)
	$(call orfs,$*) ASAP7_USE_VT='LVT SLVT' run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_latency.tcl RUN_LOG_NAME_STEM=7_latency
	touch $@

synth-%: $(BUILD)/%/synth.done ;
floorplan-%: $(BUILD)/%/floorplan.done ;
place-%: $(BUILD)/%/place.done ;
cts-%: $(BUILD)/%/cts.done ;
route-%: $(BUILD)/%/route.done ;
eco-%: $(BUILD)/%/eco.done ;
vt-%: $(BUILD)/%/vt.done ;
final-%: $(BUILD)/%/final.done ;
views-%: $(BUILD)/%/views.done ;

place: $(addprefix place-,$(LEVELS))

# =============================================================================
# CI
# =============================================================================
# The lane through global placement, then a check of the placed database for
# unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies.
ci-flow: $(BUILD)/kvq_lane/floorplan.done
	$(call orfs,kvq_lane) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call orfs,kvq_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=3_3_check CHECK_STAGE=3_3_place_gp

FORCE:

# =============================================================================
# Other targets
# =============================================================================
-include $(sort $(wildcard mk/*.mk))
