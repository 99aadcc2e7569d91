# -----------------------------------------------------------------------------
# verify.mk  Model, bench, sign-off and check targets
# -----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 4
OPENROAD     ?= openroad

.PHONY: ci ci-bench ci-layout model-check view-tables-check bench-% early-% check-floorplan check-floorplan-fault \
        bench-datapaths8

# =============================================================================
# Reference model and generated files
# =============================================================================
model-check: view-tables-check
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	python3 scripts/design_json.py --check

# The views stage's table writer (flow/scripts/lib_view_tables.py) on a small
# case (tests/cases/views/tables, written by its make_case.py): the good case
# must give the expected tables in the late and the early view, with the
# output's capacitance 0 and the input's kept, and a
# calibration row 1 ps off, a delay that falls as the load grows and an
# earliest delay above the latest must each stop it.
VIEW_TABLES_CASE = tests/cases/views/tables
view_tables = python3 flow/scripts/lib_view_tables.py --base $(VIEW_TABLES_CASE)/base_clk20.lib \
  $(VIEW_TABLES_CASE)/base_clk60.lib --clock-slews 20 60 --data-slews 10 150 --loads 2 20 \
  --constraints $(VIEW_TABLES_CASE)/$(1) --outputs $(VIEW_TABLES_CASE)/$(2) \
  --output $(BUILD)/view_tables/$(3).lib --output-early $(BUILD)/view_tables/$(3)_early.lib
view-tables-check:
	@mkdir -p $(BUILD)/view_tables
	$(call view_tables,constraints.tsv,outputs.tsv,good)
	grep -q 'values("83.00000, 93.00000"' $(BUILD)/view_tables/good.lib
	grep -q '"-18.00000, -28.00000");' $(BUILD)/view_tables/good.lib
	grep -q 'values("303.00000, 330.00000", ' $(BUILD)/view_tables/good.lib
	grep -q '"313.00000, 340.00000");' $(BUILD)/view_tables/good.lib
	grep -q 'values("288.00000, 315.00000", ' $(BUILD)/view_tables/good_early.lib
	grep -q 'values("15.00000, 69.00000", ' $(BUILD)/view_tables/good_early.lib
	! grep -q '303.00000' $(BUILD)/view_tables/good_early.lib
	grep -q 'values("83.00000, 93.00000"' $(BUILD)/view_tables/good_early.lib
	! grep -q 'capacitance : 2.5000;' $(BUILD)/view_tables/good.lib $(BUILD)/view_tables/good_early.lib
	grep -q 'capacitance : 0.5000;' $(BUILD)/view_tables/good.lib
	! $(call view_tables,constraints_bad.tsv,outputs.tsv,bad) > $(BUILD)/view_tables/bad.log 2>&1
	grep -q "calibration -21.0000 ps, 1.0000 ps apart" $(BUILD)/view_tables/bad.log
	! $(call view_tables,constraints.tsv,outputs_bad.tsv,bad) > $(BUILD)/view_tables/bad_load.log 2>&1
	grep -q "q rise late at clock 60 ps: delay falls from 313.0000 ps to 312.0000 ps as the load grows to 20 fF" \
	  $(BUILD)/view_tables/bad_load.log
	! $(call view_tables,constraints.tsv,outputs_early.tsv,bad) > $(BUILD)/view_tables/bad_early.log 2>&1
	grep -q "q fall at clock 20 ps, 2 fF: earliest delay 304.0000 ps above the latest 303.0000 ps" \
	  $(BUILD)/view_tables/bad_early.log
	@echo "lib_view_tables.py gave the expected tables and refused the bad calibration, load and early rows"

# =============================================================================
# Rates at 8 and 4 datapaths
# =============================================================================
# The testbench of design.json is built twice, from a copy of rtl/ with
# QUANT_DATAPATHS = 8 and from rtl/ as delivered, and each build runs the rate
# tests. The simulated C++ is compiled at -Og, which simulates about 30,000
# cycles a second, seven times -O0, and takes a build about two minutes, most
# of it on the one file of the testbench's main process. The two builds
# therefore run side by side.
RATE_DIR     = $(BUILD)/rates
RATE_THREADS ?= 4
RATE_BUILD_THREADS = $(shell echo $$(( ($(RATE_THREADS) + 1) / 2 )))
RATE_RUNS    = rate/keys8 rate/keys4 rate/values8 rate/values4 rate/mix rate/one_lane \
               rate_pause/keys8/8 rate_pause/keys8/12 rate_pause/values8/8 rate_pause/mix/10

# Repeated credit pauses: workload/seed/pauses/window cycles
RATE_PAUSE_RUNS = keys8/5/64/4096 keys8/6/64/4096 keys8/1/64/4096 keys8/2/64/4096 keys8/3/64/4096 \
                  keys4/4/32/4096 mix/7/32/8192

# bench_field: field of design.json's bench, folder that replaces rtl/
bench_field = python3 -c 'import json, sys; field = json.load(open("design.json"))["bench"][sys.argv[1]]; \
  print(field if isinstance(field, str) else " ".join(sys.argv[2] + name[3:] if name.startswith("rtl/") \
  else name for name in field))' $(1) $(2)

# build_rate: build folder, RTL folder
build_rate = files=$$($(call bench_field,files,$(2))) && timescale=$$($(call bench_field,timescale)) \
  && top=$$($(call bench_field,top)) && test -n "$$files" -a -n "$$timescale" -a -n "$$top" \
  && verilator --binary --timing -j $(RATE_BUILD_THREADS) --timescale $$timescale --top-module $$top \
  -Mdir $(1)/obj -o ../kvq_tb -MAKEFLAGS "OPT_FAST=-Og OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style $$files $(SIM_MODELS) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; echo "bench build in $(1) failed"; exit 1; }

# The copy must differ from rtl/ in exactly the one package line.
$(RATE_DIR)/datapaths8/kvq_tb: $(RTL_FILES) tb/kvq_tb.sv design.json $(SIM_MODELS)
	rm -rf $(@D) && mkdir -p $(@D)/rtl && cp rtl/*.sv $(@D)/rtl/
	sed -i 's/^\(  localparam int QUANT_DATAPATHS *= \)4;$$/\18;/' $(@D)/rtl/kvq_pkg.sv
	test "$$(diff rtl/kvq_pkg.sv $(@D)/rtl/kvq_pkg.sv | grep -c '^[<>]')" = 2 \
	  && grep -q '^  localparam int QUANT_DATAPATHS *= 8;$$' $(@D)/rtl/kvq_pkg.sv \
	  || { echo "rtl/kvq_pkg.sv has no line setting QUANT_DATAPATHS to 4"; exit 1; }
	$(call build_rate,$(@D),$(@D)/rtl/)

$(RATE_DIR)/datapaths4/kvq_tb: $(RTL_FILES) tb/kvq_tb.sv design.json $(SIM_MODELS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call build_rate,$(@D),rtl/)

# One job a run: datapaths, log name, plusargs
rate_fields = $(subst /, ,$(1))
rate_job    = '$(1) $(subst /,_,$(2)) +test=$(word 1,$(call rate_fields,$(2))) \
  +workload=$(word 2,$(call rate_fields,$(2)))$(if $(word 3,$(call rate_fields,$(2))), \
  +depth=$(word 3,$(call rate_fields,$(2))))'
pause_job   = '8 rate_pauses_$(subst /,_,$(1)) +test=rate_pauses +workload=$(word 1,$(call rate_fields,$(1))) \
  +seed=$(word 2,$(call rate_fields,$(1))) +pauses=$(word 3,$(call rate_fields,$(1))) \
  +window=$(word 4,$(call rate_fields,$(1)))'
PAUSE_JOBS  = $(foreach run,$(RATE_PAUSE_RUNS),$(call pause_job,$(run)))

# The reset rules at 8 datapaths, where the credit stall holds more beats
RESET_SEEDS = 1 2 3
RESET_JOBS  = $(foreach seed,$(RESET_SEEDS),'8 reset_rules_$(seed) +test=reset_rules +seed=$(seed)')
RATE_JOBS   = $(foreach datapaths,8 4,$(foreach run,$(RATE_RUNS),$(call rate_job,$(datapaths),$(run))))

# The runs share RATE_THREADS, longest first, and are then judged in order.
# One passes only with exit status 0, a single BENCH PASS line, no line
# holding FAIL and, for a rate run, the datapath count of its build.
bench-datapaths8:
	$(MAKE) --no-print-directory -j 2 $(RATE_DIR)/datapaths8/kvq_tb $(RATE_DIR)/datapaths4/kvq_tb
	@rm -f $(RATE_DIR)/datapaths*/rate*.log* $(RATE_DIR)/datapaths*/reset*.log*
	@printf '%s\n' $(PAUSE_JOBS) $(RATE_JOBS) $(RESET_JOBS) | xargs -L 1 -P $(RATE_THREADS) sh -c \
	  'datapaths=$$1 log=$(RATE_DIR)/datapaths$$1/$$2.log; shift 2; \
	   $(RATE_DIR)/datapaths$$datapaths/kvq_tb "$$@" > $$log 2>&1; echo $$? > $$log.status' run
	@failed=""; \
	for job in $(RATE_JOBS) $(PAUSE_JOBS) $(RESET_JOBS); do \
	  set -- $$job; datapaths=$$1; name=$$2; shift 2; \
	  log=$(RATE_DIR)/datapaths$$datapaths/$$name.log; \
	  echo "RUN datapaths $$datapaths $$*"; \
	  if test "$$(cat $$log.status 2>/dev/null)" = 0 \
	      && test "$$(grep -c '^BENCH PASS$$' $$log)" = 1 && ! grep -q FAIL $$log \
	      && { case $$name in reset_rules_*) true;; *) grep -q "^FIGURE datapaths $$datapaths$$" $$log;; esac; }; \
	  then result=PASS; \
	  else result=FAIL; failed="$$failed $$datapaths:$$name"; fi; \
	  grep -E '^(FIGURE|ERROR|BENCH|%)' $$log | grep -v '^FIGURE datapaths'; \
	  echo "RUN $$result"; \
	done; \
	if [ -n "$$failed" ]; then echo "RATES FAIL:$$failed"; exit 1; fi; \
	echo "RATES PASS"

# =============================================================================
# Sign-off groups run in CI
# =============================================================================
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out build/signoff/$*.bench

early-kvq_lane: $(BUILD)/kvq_lane/place.done
	signoff run signoff/kvq_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/kvq_lane.early \
	  --early $(call results,kvq_lane)/3_place.odb

early-kvq_packer: $(BUILD)/kvq_packer/synth.done
	signoff run signoff/kvq_packer.toml -j $(SIGNOFF_JOBS) --out build/signoff/kvq_packer.early \
	  --early $(call results,kvq_packer)/1_2_yosys.v

early-jamuna_kvq: $(BUILD)/jamuna_kvq/synth.done
	signoff run signoff/jamuna_kvq.toml -j $(SIGNOFF_JOBS) --out build/signoff/jamuna_kvq.early \
	  --early $(call results,jamuna_kvq)/1_2_yosys.v

# =============================================================================
# Floorplan and scan targets
# =============================================================================
check_floorplan = CHECK_LEVEL=$(1) CHECK_CONFIG=flow/$(1)/config.mk \
  CHECK_FLOORPLAN_ODB=$(call results,$(1))/2_1_floorplan.odb CHECK_PLACED_ODB=$(2) \
  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/kvq_lane/place.done
	$(call check_floorplan,kvq_lane,$(call results,kvq_lane)/3_place.odb)

# The check must reject a lane with a turned bank, a moved pin and a cut chain.
check-floorplan-fault: $(BUILD)/kvq_lane/place.done
	BAD_INPUT_ODB=$(call results,kvq_lane)/3_place.odb BAD_OUTPUT_ODB=$(BUILD)/kvq_lane/bad_lane.odb \
	  $(OPENROAD) -exit -no_init tests/cases/floorplan/bad_lane.tcl
	if $(call check_floorplan,kvq_lane,$(BUILD)/kvq_lane/bad_lane.odb) > $(BUILD)/kvq_lane/bad_lane.log 2>&1; then \
	  echo "check_floorplan.tcl passed a bad lane"; exit 1; fi
	grep -q "FAIL  macro .* facing inward" $(BUILD)/kvq_lane/bad_lane.log
	grep -q "FAIL  ports out_" $(BUILD)/kvq_lane/bad_lane.log
	grep -q "FAIL  every flop on a chain" $(BUILD)/kvq_lane/bad_lane.log
	@echo "check_floorplan.tcl rejected the bad lane"

# =============================================================================
# Continuous integration
# =============================================================================
# The benches and their mutants run beside the lane's placement, which goes
# through detailed placement so that keep-outs are judged on a legal layout.
ci-bench:
	$(MAKE) bench-kvq_lane
	$(MAKE) bench-kvq_packer
	$(MAKE) bench-jamuna_kvq
	$(MAKE) bench-datapaths8

ci-layout: $(BUILD)/kvq_lane/place.done
	$(MAKE) check-floorplan check-floorplan-fault early-kvq_lane

ci: model-check assertion-fault
	$(MAKE) -j2 ci-bench ci-layout
	$(MAKE) early-kvq_packer early-jamuna_kvq
	@echo "CI PASS"
