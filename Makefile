export PDK_ROOT ?= /opt/pdk

BUILD ?= build/ihp
# ECO 1's build, set here since rules above its own section name it in their prerequisites, which make
# expands as it reads them
ECO = build/eco1
ECO_SRC = $(ECO)/src
# empty keeps the RTL's tap count
EQ_TAPS ?=
RTL ?= $(wildcard rtl/*.sv) $(wildcard rtl/ihp/*.sv)
OPENROAD = openroad -no_init -exit
SIGNOFF_OUT ?= build/signoff/sqa

# run a tool into a log, and show the log's end when it fails
run = $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn global_place place cts route eco finish signoff ci-flow early bench ci-function ci-floorplan ci-early cases sky130 \
  check-reset check-scan check-kits clock-tree current-density kit-timing check-histogram checks FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
global_place: $(BUILD)/3_place_global.odb
place: $(BUILD)/3_place.odb

# inputs of each stage
# A stage's stamp is rewritten only when the content of its inputs changes, so a new checkout or a touched file
# rebuilds nothing.
STAGE_INPUTS_synth = $(RTL) flow/synth.tcl flow/abc.script
STAGE_INPUTS_floorplan = flow/floorplan.tcl flow/libraries.tcl flow/wire_rc.tcl flow/cell_area.tcl $(wildcard flow/scan_swap.tcl)
STAGE_INPUTS_pdn = flow/pdn.tcl
STAGE_INPUTS_global_place = flow/global_place.tcl flow/area.tcl flow/libraries.tcl flow/wire_rc.tcl constraints/func.sdc \
  $(wildcard flow/scan_stitch.tcl)
STAGE_INPUTS_place = flow/place.tcl flow/rebuffer_chains.tcl flow/area.tcl flow/libraries.tcl flow/wire_rc.tcl \
  flow/memory_inputs.tcl constraints/func.sdc

$(BUILD)/%.stamp: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(STAGE_INPUTS_$*); echo "EQ_TAPS=$(EQ_TAPS)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# stages
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call run,BUILD_DIR=$(BUILD) EQ_TAPS=$(EQ_TAPS) RTL_FILES="$(RTL)" yosys -c flow/synth.tcl,$(BUILD)/synth.log)
	@cat $(BUILD)/synth_cells.rpt

$(BUILD)/1_floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.stamp
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/floorplan.tcl,$(BUILD)/floorplan.log)

$(BUILD)/2_pdn.odb: $(BUILD)/1_floorplan.odb $(BUILD)/pdn.stamp
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/pdn.tcl,$(BUILD)/pdn.log)

$(BUILD)/3_place_global.odb: $(BUILD)/2_pdn.odb $(BUILD)/global_place.stamp
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/global_place.tcl,$(BUILD)/global_place.log)
	@cat $(BUILD)/3_place_global.rpt

$(BUILD)/3_place.odb: $(BUILD)/3_place_global.odb $(BUILD)/place.stamp
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/place.tcl,$(BUILD)/place.log)
	@head -4 $(BUILD)/3_place.rpt

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/6_eco.odb
finish: $(BUILD)/final.gds $(BUILD)/final.png

STAGE_INPUTS_cts = flow/cts.tcl flow/rebuffer_chains.tcl flow/corners.tcl flow/wire_rc.tcl flow/memory_inputs.tcl \
  flow/stage_report.tcl flow/area.tcl constraints/func.sdc
STAGE_INPUTS_route = flow/route.tcl flow/route_settings.tcl flow/corners.tcl flow/wire_rc.tcl flow/memory_inputs.tcl \
  flow/stage_report.tcl flow/area.tcl constraints/func.sdc
STAGE_INPUTS_route_repair = flow/route_repair.tcl flow/route_settings.tcl flow/extracted_repair.tcl flow/extract.tcl \
  flow/corners.tcl flow/wire_rc.tcl flow/memory_inputs.tcl flow/stage_report.tcl flow/area.tcl constraints/func.sdc
STAGE_INPUTS_eco = flow/eco.tcl flow/route_settings.tcl flow/extract.tcl flow/corners.tcl flow/wire_rc.tcl flow/stage_report.tcl \
  flow/area.tcl constraints/func.sdc
STAGE_INPUTS_finish = flow/finish.tcl flow/libraries.tcl

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(BUILD)/cts.stamp
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/cts.tcl,$(BUILD)/cts.log)
	@head -13 $(BUILD)/4_cts.rpt

$(BUILD)/5_1_route.odb: $(BUILD)/4_cts.odb $(BUILD)/route.stamp
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/route.tcl,$(BUILD)/route.log)
	@head -13 $(BUILD)/5_route_repair.rpt

$(BUILD)/5_route.odb: $(BUILD)/5_1_route.odb $(BUILD)/route_repair.stamp
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/route_repair.tcl,$(BUILD)/route_repair.log)
	@head -13 $(BUILD)/5_route.rpt

# The ECO runs in two rounds, each in a session of its own, since a second detailed_route in one session has
# crashed in pin access. The second round mends what the first round's extracted wires still show.
$(BUILD)/6_eco.odb: $(BUILD)/5_route.odb $(BUILD)/eco.stamp
	$(call run,BUILD_DIR=$(BUILD) ECO_INPUT=5_route ECO_OUTPUT=6_eco_1 $(OPENROAD) flow/eco.tcl,$(BUILD)/eco_1.log)
	@head -18 $(BUILD)/6_eco_1.rpt
	$(call run,BUILD_DIR=$(BUILD) ECO_INPUT=6_eco_1 ECO_OUTPUT=6_eco $(OPENROAD) flow/eco.tcl,$(BUILD)/eco.log)
	@head -18 $(BUILD)/6_eco.rpt

$(BUILD)/final.odb: $(BUILD)/6_eco.odb $(BUILD)/finish.stamp
	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/finish.tcl,$(BUILD)/finish.log)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream.py
	$(call run,klayout -b -r flow/stream.py -rd in_def=$(BUILD)/final.def -rd design=sqa -rd out_gds=$@,$(BUILD)/stream.log)

$(BUILD)/final.png: $(BUILD)/final.gds flow/picture.py
	$(call run,klayout -zz -r flow/picture.py -rd in_gds=$< -rd out_png=$@,$(BUILD)/picture.log)

# hand-off views of the finished block: GDS, abstract, netlists, and for each corner its parasitics, timing model
# and constraints of both modes, one openroad session for each corner and mode
.PHONY: views views-trial
# the views of 1.0, or with VIEWS_BUILD=build/eco1 those of the ECO
VIEWS_BUILD ?= $(BUILD)
VIEWS = $(VIEWS_BUILD)/views
VIEW_CORNERS = slow typ fast

views: $(VIEWS)/latency.rpt

$(VIEWS)/latency.rpt: $(VIEWS_BUILD)/final.gds flow/views.tcl flow/views_abstract.tcl flow/views_antenna.py flow/extract.tcl \
  flow/libraries.tcl constraints/func.sdc constraints/shift.sdc
	@rm -rf $(VIEWS); mkdir -p $(VIEWS)
	cp $(VIEWS_BUILD)/final.gds $(VIEWS)/sqa.gds
	$(call run,VIEWS_DIR=$(VIEWS) VIEWS_DB=$(VIEWS_BUILD)/final.odb $(OPENROAD) flow/views_abstract.tcl,$(VIEWS)/abstract.log)
	$(call run,VIEWS_DIR=$(VIEWS) VIEWS_DB=$(VIEWS_BUILD)/final.odb $(OPENROAD) -python flow/views_antenna.py,$(VIEWS)/antenna.log)
	$(call run,BUILD_DIR=$(VIEWS) EXTRACT_DB=$(VIEWS_BUILD)/final.odb $(OPENROAD) flow/extract.tcl,$(VIEWS)/extract.log)
	for corner in $(VIEW_CORNERS); do mv $(VIEWS)/$$corner.spef $(VIEWS)/sqa_$$corner.spef || exit 1; done
	for corner in $(VIEW_CORNERS); do for mode in func shift; do \
	  $(call run,VIEWS_DIR=$(VIEWS) VIEWS_DB=$(VIEWS_BUILD)/final.odb VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	    $(OPENROAD) flow/views.tcl,$(VIEWS)/$${mode}_$$corner.log); \
	done; done
	{ echo "mean clock arrival at the registers from the clock port (ns), which sqa_MODE_CORNER.sdc adds to every input"; \
	  echo "budget and takes from every output budget"; \
	  printf '%-6s %-16s %-5s %6s\n' mode corner clock ns; \
	  for mode in func shift; do for corner in $(VIEW_CORNERS); do cat $(VIEWS)/latency_$${mode}_$$corner.txt; done; done; \
	} > $@.new
	rm $(VIEWS)/latency_*_*.txt; mv $@.new $@
	@cat $@

# the views read as a chip would read them, against the block's own port timing; a run record, not part of CI
views-trial: views
	python3 scripts/views_trial.py --views $(VIEWS) --db $(VIEWS_BUILD)/final.odb --out $(VIEWS)/trial

# sign-off: 1.0 and ECO 1 from their sources to GDS, the sky130 references, the signoff command at both levels, the
# ECO's hand-off views and the own checks of both layouts
# The layout stages are a pipeline: the ECO's sources are synthesized beside 1.0's layout stages, and 1.0's own checks
# run beside the ECO's layout stages. The two sign-off runs each run alone, 1.0's once every layout stage and every
# check beside them has ended, the ECO's after it: the RTL comparison's search for merged registers has a fixed time,
# and beside other work it ran out of it (record 024 with both levels side by side, record 028 with 1.0's beside the
# ECO stages). The clock trees, current density, kit timing and the views trial read sign-off's parasitics and run
# after the sign-off of their level, and the RTL comparison of each level alone runs last. Every check runs whatever
# the others give. 1.0's sign-off compares its figures with the record, and the ECO's renews its own. The target fails
# when a build stage fails, when a sign-off run fails (an OPEN verdict, with every miss listed, is not a failure) or
# when an own check fails whose name is not listed in signoff/pending.
SIGNOFF_CHECKS = CHECK_DB=$(BUILD)/final.odb CHECK_NETLIST=$(BUILD)/final.v
BESIDE_SIGNOFF = ci-floorplan check-reset check-scan check-kits check-histogram
ECO_BESIDE_SIGNOFF = eco1-floorplan eco1-check-reset eco1-check-scan eco1-check-kits eco1-equiv eco1-lock-figures
AFTER_SIGNOFF = clock-tree current-density kit-timing
ECO_AFTER_SIGNOFF = eco1-clock-tree eco1-current-density eco1-kit-timing eco1-views-trial
ALONE_LAST = rtl-alone eco1-rtl-alone
SIGNOFF_LEVELS = signoff eco1-signoff
# Sign-off's tool runs share its job slots: the bench, coverage, mutant and gate-level builds take four each, and the
# RTL comparison's search, which has a fixed time, waits for a free slot for each of its solver runs. In record 028
# the ECO's sign-off with 20 slots and nothing beside it passed the comparison (7 of 7), while 1.0's with 6 slots
# beside the ECO stages read 1,024 registers as differing.
SIGNOFF_JOBS = 20
OUTCOME = $(CHECK)/outcome
# run each named check into its log and record its exit status
run_checks = for check in $(1); do $(MAKE) $$check $(SIGNOFF_CHECKS) > $(OUTCOME)/$$check.log 2>&1; echo $$? > $(OUTCOME)/$$check; done
.PHONY: eco1-views eco1-views-trial rtl-alone eco1-rtl-alone

# sign-off's RTL comparison of 1.0 alone on the same build, after the whole run
# Beside other work its search for merged registers can run out of its fixed time and drop every pairing (records
# 026 and 028), so the comparison runs once more with nothing beside it. A run under a pending row for the check
# ends OPEN whatever the comparison finds, so the target judges the check's own status in its report.
check_status_bad = python3 scripts/check_status.py tests/cases/check_status_open.json rtl | grep -q "^CHECK STATUS FAIL: 1 of 1 not passed"
rtl-alone:
	signoff run signoff/sqa.toml --only rtl -j 4 --out build/signoff/rtl
	python3 scripts/check_status.py build/signoff/rtl/report.json rtl
	$(check_status_bad)

# the same for ECO 1's level, against the patched RTL
eco1-rtl-alone:
	signoff run signoff/sqa_eco1.toml --only rtl -j 4 --out build/signoff/eco1_rtl
	python3 scripts/check_status.py build/signoff/eco1_rtl/report.json rtl
	$(check_status_bad)

eco1-views: $(ECO)/final.gds
	$(MAKE) views VIEWS_BUILD=$(ECO)

eco1-views-trial: eco1-views
	$(MAKE) views-trial VIEWS_BUILD=$(ECO)

signoff: build/sky130/synth.v
	@rm -rf $(OUTCOME); mkdir -p $(OUTCOME)
	$(MAKE) eco1-synth eco1-sky130 > $(OUTCOME)/eco1-sources.log 2>&1 & sources=$$!; \
	$(MAKE) $(BUILD)/final.gds $(BUILD)/final.png || { wait; exit 1; }; \
	for check in $(BESIDE_SIGNOFF); do ( $(call run_checks,$$check) ) & done; \
	wait $$sources || { tail -40 $(OUTCOME)/eco1-sources.log; wait; exit 1; }; \
	$(MAKE) eco1 eco1-views digests || { wait; exit 1; }; \
	for check in $(ECO_BESIDE_SIGNOFF); do ( $(call run_checks,$$check) ) & done; \
	wait; \
	signoff run signoff/sqa.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) > $(OUTCOME)/signoff.log 2>&1; \
	echo $$? > $(OUTCOME)/signoff; \
	$(call run_checks,$(AFTER_SIGNOFF)); \
	signoff run signoff/sqa_eco1.toml -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF_OUT) > $(OUTCOME)/eco1-signoff.log 2>&1; \
	echo $$? > $(OUTCOME)/eco1-signoff; \
	wait
	-tail -n 3 $(OUTCOME)/signoff.log $(OUTCOME)/eco1-signoff.log
	$(call run_checks,$(ECO_AFTER_SIGNOFF))
	$(call run_checks,$(ALONE_LAST))
	@status=0; for check in $(SIGNOFF_LEVELS) $(BESIDE_SIGNOFF) $(AFTER_SIGNOFF) $(ECO_BESIDE_SIGNOFF) $(ECO_AFTER_SIGNOFF) \
	  $(ALONE_LAST); do \
	  code=$$(cat $(OUTCOME)/$$check 2>/dev/null || echo missing); \
	  if [ "$$code" = 0 ]; then outcome=pass; \
	  elif ! echo "$(SIGNOFF_LEVELS)" | grep -qw -- $$check && grep -q "^$$check[[:space:]]" signoff/pending; then \
	    outcome="fail, listed in signoff/pending"; \
	  else outcome="FAIL ($$code)"; status=1; tail -20 $(OUTCOME)/$$check.log 2>/dev/null; fi; \
	  printf '%-22s %s\n' $$check "$$outcome"; \
	done; \
	if [ $$status = 0 ]; then echo "make signoff: every check passed or is listed"; else echo "make signoff: FAIL"; fi; \
	exit $$status

# continuous integration: the flow through global placement, checked in both modes
ci-flow: $(BUILD)/3_place_global.odb
	$(call run,CHECK_DB=$< CHECK_SDC=constraints/func.sdc $(OPENROAD) flow/ci_checks.tcl,$(BUILD)/ci_func.log)
	@tail -1 $(BUILD)/ci_func.log
	$(call run,CHECK_DB=$< CHECK_SDC=constraints/shift.sdc $(OPENROAD) flow/ci_checks.tcl,$(BUILD)/ci_shift.log)
	@tail -1 $(BUILD)/ci_shift.log

# sign-off's early checks on the globally placed database
early: $(BUILD)/3_place_global.odb
	signoff run signoff/sqa.toml --early $< -j 4

# function: lock, design and bench, then coverage and mutants
bench:
	signoff run signoff/sqa.toml --only lock,design,bench -j 4 --out build/signoff/bench

# The bench, coverage and mutant builds take four cores each. With ten cores the mutant build starts beside the
# other two, where with eight it waited about nine minutes for the bench build.
ci-function:
	signoff run signoff/sqa.toml --only lock,design,bench,coverage,mutants -j 10 --out build/signoff/function

# floorplan and scan targets on the globally placed database; the second run must fail on every check
ci-floorplan: $(BUILD)/3_place_global.odb
	openroad -python -exit scripts/check_floorplan.py $< $(BUILD)/scan_chains.txt
	openroad -python -exit scripts/check_floorplan.py $< $(BUILD)/scan_chains.txt \
	  --edits tests/cases/floorplan_bad_edits.json --expect-fail outline,utilization,macros,keepout,pins,layers,scan

ci-early: early

# test cases from the reference model
cases:
	python3 model/generate.py --out tests/cases

# sky130 reference synthesis
sky130: build/sky130/synth.v

build/sky130/synth.v: $(RTL:rtl/ihp/%=) $(wildcard rtl/sky130/*.sv) flow/synth_sky130.tcl
	@mkdir -p build/sky130
	$(call run,EQ_TAPS=$(EQ_TAPS) yosys -c flow/synth_sky130.tcl,build/sky130/synth.log)
	@cat build/sky130/cells.rpt | tail -5

# the project's own checks; each self-test must see its check fail on a bad input
CHECK = build/check
CHECK_DB ?= $(BUILD)/3_place.odb
CHECK_NETLIST ?= $(BUILD)/synth.v

check-reset: $(CHECK_NETLIST)
	python3 scripts/reset_sim.py --out $(CHECK)/reset_rtl
	python3 scripts/reset_sim.py --netlist $(CHECK_NETLIST) --out $(CHECK)/reset_netlist
	for patch in tests/cases/reset_sim_*.patch; do \
	  python3 scripts/reset_sim.py --patch $$patch --out $(CHECK)/reset_bad | grep -q "RESET SIM FAIL RTL with" || exit 1; \
	done

check-scan: $(CHECK_DB)
	python3 scripts/scan_shift.py --odb $(CHECK_DB) --chains $(BUILD)/scan_chains.txt --out $(CHECK)/scan
	for edits in tests/cases/scan_chain_wrong_length.json tests/cases/scan_chain_swapped.json; do \
	  python3 scripts/scan_shift.py --odb $(CHECK_DB) --chains $(BUILD)/scan_chains.txt --edits $$edits \
	    --out $(CHECK)/scan_bad | grep -q "SCAN SHIFT FAIL 1 of 8 chains wrong" || exit 1; \
	done

check-kits: build/sky130/synth.v $(CHECK_NETLIST)
	python3 scripts/kit_sim.py --kit sky130 --netlist build/sky130/synth.v --out $(CHECK)/kit_sky130 & sky130=$$!; \
	python3 scripts/kit_sim.py --kit ihp --netlist $(CHECK_NETLIST) --out $(CHECK)/kit_ihp & ihp=$$!; \
	wait $$sky130 && wait $$ihp
	python3 scripts/kit_compare.py $(CHECK)/kit_sky130 $(CHECK)/kit_ihp
	python3 scripts/kit_compare.py $(CHECK)/kit_sky130 $(CHECK)/kit_ihp --edits tests/cases/kit_compare_altered.json \
	  | grep -q "KIT COMPARE FAIL 1 of 1106 results differ"

# clock trees of the routed database, with sign-off's parasitics, one corner per session

clock-tree: $(BUILD)/final.odb
	status=0; for corner in slow fast typ; do \
	  CLOCK_TREE_DB=$< CLOCK_TREE_CORNER=$$corner CLOCK_TREE_SPEF=$$(ls $(SIGNOFF_OUT)/parasitics/$$corner*.spef) \
	  $(OPENROAD) scripts/clock_tree.tcl || status=1; done; exit $$status
	mkdir -p $(CHECK)
	! CLOCK_TREE_DB=$(BUILD)/4_cts.odb CLOCK_TREE_CORNER=slow CLOCK_TREE_EDITS=tests/cases/clock_tree_pclk_chain.tcl \
	  $(OPENROAD) scripts/clock_tree.tcl > $(CHECK)/clock_tree_bad.log 2>&1
	grep -q '^CLOCK TREE FAIL.*pclk register skew' $(CHECK)/clock_tree_bad.log

# current density of the supply nets, from sign-off's static currents
current-density: $(BUILD)/final.odb
	openroad -python -exit scripts/current_density.py --odb $< $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv
	mkdir -p $(CHECK)
	! openroad -python -exit scripts/current_density.py --def tests/cases/current_density_strap.def \
	  tests/cases/current_density_over/VDD.current.csv > $(CHECK)/current_density_bad.log 2>&1
	grep -q '^CURRENT DENSITY FAIL: 1 of 2 over' $(CHECK)/current_density_bad.log

# setup and hold on the kit's own cell Liberty with sign-off's parasitics, one session for each corner and mode
# Sign-off times the cells on the flow platform's older revision. A missing SPEF or a negative slack fails.
KIT_REVISION = 0.1.4
kit_timing = mkdir -p $(3); status=0; for corner in slow fast; do for mode in func shift; do \
  KIT_TIMING_DB=$(1) KIT_TIMING_CORNER=$$corner KIT_TIMING_MODE=$$mode KIT_TIMING_REVISION=$(KIT_REVISION) \
  KIT_TIMING_SPEF="$$(ls $(2)/parasitics/$$corner*.spef)" KIT_TIMING_REPORT=$(3)/$${mode}_$$corner.rpt \
  $(OPENROAD) scripts/kit_timing.tcl || status=1; done; done; exit $$status

kit-timing: $(BUILD)/final.odb
	$(call kit_timing,$<,$(SIGNOFF_OUT),$(CHECK)/kit_timing)
	! KIT_TIMING_DB=$< KIT_TIMING_CORNER=slow KIT_TIMING_MODE=func KIT_TIMING_REVISION=$(KIT_REVISION) \
	  KIT_TIMING_SPEF="$$(ls $(SIGNOFF_OUT)/parasitics/slow*.spef)" KIT_TIMING_EDITS=tests/cases/kit_timing_setup_margin.tcl \
	  $(OPENROAD) scripts/kit_timing.tcl > $(CHECK)/kit_timing_bad.log 2>&1
	grep -q '^KIT TIMING FAIL at slow func: setup -' $(CHECK)/kit_timing_bad.log
	! KIT_TIMING_DB=$< KIT_TIMING_CORNER=fast KIT_TIMING_MODE=func KIT_TIMING_REVISION=$(KIT_REVISION) \
	  KIT_TIMING_SPEF=$(CHECK)/kit_timing/none.spef $(OPENROAD) scripts/kit_timing.tcl > $(CHECK)/kit_timing_none.log 2>&1
	grep -q '^KIT TIMING FAIL at fast func: no parasitics file' $(CHECK)/kit_timing_none.log

# bin saturation: a unit bench loads bins near 0xFFFFFFFF into the memory model, which the top-level bench may not;
# a build without the saturating increment must fail it
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
HISTOGRAM_BENCH = tb/sqa_histogram_tb.sv rtl/ihp/sqa_sram_tp_512x32.sv $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
histogram_bench = verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps --top-module sqa_histogram_tb -Wno-fatal \
  -Mdir build/histogram/$(1) $(HISTOGRAM_BENCH) $(2) > build/histogram/$(1).log 2>&1 || { tail -20 build/histogram/$(1).log; exit 1; }; \
  build/histogram/$(1)/Vsqa_histogram_tb > build/histogram/$(1).txt 2>&1; grep "^BENCH" build/histogram/$(1).txt

check-histogram:
	mkdir -p build/histogram
	$(call histogram_bench,good,rtl/sqa_histogram.sv)
	grep -q "^BENCH PASS" build/histogram/good.txt
	sed 's/(&current) ? current : current + 32.d1/current + 32'"'"'d1/' rtl/sqa_histogram.sv > build/histogram/wrapping.sv
	! cmp -s rtl/sqa_histogram.sv build/histogram/wrapping.sv
	$(call histogram_bench,bad,build/histogram/wrapping.sv)
	grep -q "^BENCH FAIL" build/histogram/bad.txt

checks: ci-floorplan check-reset check-scan check-kits clock-tree current-density kit-timing check-histogram

FORCE:

# ECO 1: the patched RTL, bench, model and cases in a copy of the released sources, on 1.0's routed database
ECO_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SIGNOFF_OUT ?= build/signoff/sqa_eco1
STAGE_INPUTS_eco1_src = $(ECO_PATCHES) $(RTL) $(wildcard rtl/sky130/*.sv) $(wildcard tb/*) $(wildcard model/*.py) \
  $(shell find tests/cases -type f | sort)
.PHONY: eco1-src eco1-cases eco1-synth eco1-bench eco1-sky130

eco1-src: $(ECO_SRC)/applied

$(ECO)/%.stamp: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(STAGE_INPUTS_$*); echo "EQ_TAPS=$(EQ_TAPS)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_SRC)/applied: $(ECO)/eco1_src.stamp
	rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	printf '%s\n' $(ECO_PATCHES) > $@

# The case files in the bench patch are written by the patched model's generator; this rebuilds them in a copy and
# fails if any differs from the patched sources.
eco1-cases: $(ECO_SRC)/applied
	rm -rf $(ECO)/cases; mkdir -p $(ECO)/cases
	cd $(ECO_SRC) && python3 model/generate_eco1.py --out $(CURDIR)/$(ECO)/cases
	diff -rq $(ECO)/cases $(ECO_SRC)/tests/cases | grep -v "^Only in $(ECO_SRC)/tests/cases" | { ! grep .; }

eco1-synth: $(ECO)/synth.v

$(ECO)/synth.v: $(ECO_SRC)/applied flow/synth.tcl flow/abc.script
	$(call run,BUILD_DIR=$(ECO) EQ_TAPS=$(EQ_TAPS) RTL_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl,$(ECO)/synth.log)
	@cat $(ECO)/synth_cells.rpt

# the released sky130 script, run inside the patched copy
eco1-sky130: $(ECO_SRC)/build/sky130/synth.v

$(ECO_SRC)/build/sky130/synth.v: $(ECO_SRC)/applied flow/synth_sky130.tcl
	mkdir -p $(ECO_SRC)/build/sky130
	cd $(ECO_SRC) && $(call run,EQ_TAPS=$(EQ_TAPS) yosys -c $(CURDIR)/flow/synth_sky130.tcl,build/sky130/synth.log)

# Checks of the sources alone read no [frozen] table, which the ECO's layout stages write.
eco1-bench: $(ECO_SRC)/applied
	@echo "# no layout yet" > $(ECO)/no_frozen.toml
	signoff run signoff/sqa_eco1.toml --only lock,design,bench -j 4 -D frozen=$(ECO)/no_frozen.toml --out build/signoff/eco1_bench

# own checks of the ECO's layout, run inside the patched copy so that the RTL, bench and cases are the patched ones
ECO_CHECK = $(CURDIR)/build/check/eco1
.PHONY: eco1-check-reset eco1-check-kits eco1-check-scan eco1-clock-tree eco1-current-density eco1-kit-timing \
  eco1-lock-figures

eco1-check-reset: $(ECO)/final.v
	cd $(ECO_SRC) && python3 $(CURDIR)/scripts/reset_sim.py --out $(ECO_CHECK)/reset_rtl
	cd $(ECO_SRC) && python3 $(CURDIR)/scripts/reset_sim.py --netlist $(CURDIR)/$(ECO)/final.v --out $(ECO_CHECK)/reset_netlist
	for patch in tests/cases/reset_sim_*.patch; do \
	  (cd $(ECO_SRC) && python3 $(CURDIR)/scripts/reset_sim.py --patch $(CURDIR)/$$patch --out $(ECO_CHECK)/reset_bad) \
	    | grep -q "RESET SIM FAIL RTL with" || exit 1; \
	done

eco1-check-kits: $(ECO_SRC)/build/sky130/synth.v $(ECO)/final.v
	cd $(ECO_SRC) && { python3 $(CURDIR)/scripts/kit_sim.py --kit sky130 --netlist build/sky130/synth.v --out $(ECO_CHECK)/kit_sky130 & \
	  sky130=$$!; python3 $(CURDIR)/scripts/kit_sim.py --kit ihp --netlist $(CURDIR)/$(ECO)/final.v --out $(ECO_CHECK)/kit_ihp & \
	  ihp=$$!; wait $$sky130 && wait $$ihp; }
	python3 scripts/kit_compare.py $(ECO_CHECK)/kit_sky130 $(ECO_CHECK)/kit_ihp
	python3 scripts/kit_compare.py $(ECO_CHECK)/kit_sky130 $(ECO_CHECK)/kit_ihp --edits tests/cases/kit_compare_altered.json \
	  | grep -q "KIT COMPARE FAIL 1 of 1106 results differ"

eco1-check-scan: $(ECO)/final.odb
	python3 scripts/scan_shift.py --odb $< --chains $(ECO)/scan_chains.txt --out $(ECO_CHECK)/scan
	for edits in tests/cases/scan_chain_wrong_length.json tests/cases/scan_chain_swapped.json; do \
	  python3 scripts/scan_shift.py --odb $< --chains $(ECO)/scan_chains.txt --edits $$edits \
	    --out $(ECO_CHECK)/scan_bad | grep -q "SCAN SHIFT FAIL 1 of 8 chains wrong" || exit 1; \
	done

# the bad input of the clock-tree check and of the current-density check are those of 1.0's targets
eco1-clock-tree: $(ECO)/final.odb
	status=0; for corner in slow fast typ; do \
	  CLOCK_TREE_DB=$< CLOCK_TREE_CORNER=$$corner CLOCK_TREE_SPEF=$$(ls $(ECO_SIGNOFF_OUT)/parasitics/$$corner*.spef) \
	  $(OPENROAD) scripts/clock_tree.tcl || status=1; done; exit $$status

# the bad inputs are those of 1.0's target
eco1-kit-timing: $(ECO)/final.odb
	$(call kit_timing,$<,$(ECO_SIGNOFF_OUT),$(ECO_CHECK)/kit_timing)

eco1-current-density: $(ECO)/final.odb
	openroad -python -exit scripts/current_density.py --odb $< $(ECO_SIGNOFF_OUT)/ir/VDD.current.csv \
	  $(ECO_SIGNOFF_OUT)/ir/VSS.current.csv

# the lock figures of the specification's section Lock limits, from the patched model; a second-word limit of 1
# on four channels must miss them
eco1-lock-figures: $(ECO_SRC)/applied
	mkdir -p $(ECO_CHECK)
	cd $(ECO_SRC) && python3 model/lock_figures.py --jobs 4 | tee $(ECO_CHECK)/lock_figures.txt
	cd $(ECO_SRC) && ! python3 model/lock_figures.py --runs 4 --limit 1 --jobs 4 > $(ECO_CHECK)/lock_figures_bad.txt
	grep -q "lock figures: FAIL" $(ECO_CHECK)/lock_figures_bad.txt

# Digests of every checkpoint but the GDS, which holds its date, for comparing a whole run with another machine's
# stage by stage. Every stage repeats byte for byte on one machine, while runs on two machines of the same kind
# departed after the route stage.
STAGE_FILES = synth.v 1_floorplan.odb 2_pdn.odb 3_place_global.odb 3_place.odb 4_cts.odb 5_1_route.odb 5_route.odb \
  6_eco_1.odb 6_eco.odb final.odb final.v
.PHONY: digests
digests:
	cd $(BUILD) && sha256sum $(STAGE_FILES) > digests.txt
	cd $(ECO) && sha256sum $(ECO_STAGE_FILES) > digests.txt

# floorplan and scan targets of the ECO's layout; utilization stays defined on 1.0's globally placed database
eco1-floorplan: $(ECO)/final.odb $(BUILD)/3_place_global.odb
	openroad -python -exit scripts/check_floorplan.py $< $(ECO)/scan_chains.txt --utilization-db $(BUILD)/3_place_global.odb
	openroad -python -exit scripts/check_floorplan.py $< $(ECO)/scan_chains.txt --utilization-db $(BUILD)/3_place_global.odb \
	  --edits tests/cases/floorplan_bad_edits.json --expect-fail outline,macros,keepout,pins,layers,scan

# ECO 1 stages on a copy of 1.0's routed database
.PHONY: eco1 eco1-place eco1-route eco1-finish eco1-equiv
ECO_SHARED = flow/wire_rc.tcl flow/eco1_wire_rc.tcl flow/route_settings.tcl flow/stage_report.tcl flow/area.tcl constraints/func.sdc
STAGE_INPUTS_eco1_cones = flow/eco1_cones.tcl flow/eco1_cones.py flow/wire_rc.tcl flow/eco1_wire_rc.tcl
STAGE_INPUTS_eco1_scan = flow/eco1_scan.tcl
STAGE_INPUTS_eco1_clock = flow/eco1_clock.tcl
STAGE_INPUTS_eco1_timing = flow/eco1_timing.tcl flow/eco1_changes.tcl flow/eco1_corners.tcl $(ECO_SHARED)
STAGE_INPUTS_eco1_route = flow/eco1_route.tcl flow/eco1_changes.tcl flow/eco1_corners.tcl signoff/sqa_eco1.toml $(ECO_SHARED)
STAGE_INPUTS_eco1_repair = flow/eco1_repair.tcl flow/eco1_changes.tcl flow/eco1_corners.tcl flow/memory_inputs.tcl \
  signoff/sqa_eco1.toml $(ECO_SHARED)
STAGE_INPUTS_eco1_antenna = flow/eco1_antenna.tcl flow/eco1_changes.tcl flow/eco1_corners.tcl signoff/sqa_eco1.toml \
  $(ECO_SHARED)
STAGE_INPUTS_eco1_finish = flow/eco1_finish.tcl flow/libraries.tcl
ECO_ENV = BUILD_DIR=$(ECO) BASE_DIR=$(BUILD)
ECO_STAGE_FILES = synth.v eco1_cones.odb eco1_scan.odb eco1_clock.odb eco1_place.odb eco1_route.odb eco1_repair.odb eco1_antenna.odb \
  final.odb final.v

eco1: $(ECO)/final.gds $(ECO)/final.png $(ECO)/frozen.toml
eco1-place: $(ECO)/eco1_place.odb
eco1-route: $(ECO)/eco1_repair.odb
eco1-finish: $(ECO)/final.gds $(ECO)/final.png

$(ECO)/eco1_cones.odb: $(BUILD)/final.odb $(BUILD)/synth.v $(ECO)/synth.v $(ECO)/eco1_cones.stamp
	$(call run,$(ECO_ENV) SRC_SYNTH=$(ECO)/synth.v $(OPENROAD) flow/eco1_cones.tcl,$(ECO)/eco1_cones.log)
	@head -14 $(ECO)/eco1_cones.rpt

$(ECO)/eco1_scan.odb: $(ECO)/eco1_cones.odb $(ECO)/eco1_scan.stamp
	$(call run,$(ECO_ENV) $(OPENROAD) flow/eco1_scan.tcl,$(ECO)/eco1_scan.log)
	@head -8 $(ECO)/eco1_scan.rpt

$(ECO)/eco1_clock.odb: $(ECO)/eco1_scan.odb $(ECO)/eco1_clock.stamp
	$(call run,$(ECO_ENV) $(OPENROAD) flow/eco1_clock.tcl,$(ECO)/eco1_clock.log)
	@head -8 $(ECO)/eco1_clock.rpt

$(ECO)/eco1_place.odb: $(ECO)/eco1_clock.odb $(ECO)/eco1_timing.stamp
	$(call run,$(ECO_ENV) $(OPENROAD) flow/eco1_timing.tcl,$(ECO)/eco1_timing.log)
	@head -6 $(ECO)/eco1_timing.rpt

$(ECO)/eco1_route.odb: $(ECO)/eco1_place.odb $(ECO)/eco1_route.stamp
	$(call run,$(ECO_ENV) $(OPENROAD) flow/eco1_route.tcl,$(ECO)/eco1_route.log)
	@head -22 $(ECO)/eco1_route.rpt

$(ECO)/eco1_repair.odb: $(ECO)/eco1_route.odb $(ECO)/eco1_repair.stamp
	$(call run,$(ECO_ENV) $(OPENROAD) flow/eco1_repair.tcl,$(ECO)/eco1_repair.log)
	@head -26 $(ECO)/eco1_repair.rpt

$(ECO)/eco1_antenna.odb: $(ECO)/eco1_repair.odb $(ECO)/eco1_antenna.stamp
	$(call run,$(ECO_ENV) $(OPENROAD) flow/eco1_antenna.tcl,$(ECO)/eco1_antenna.log)
	@head -22 $(ECO)/eco1_antenna.rpt

$(ECO)/final.odb: $(ECO)/eco1_antenna.odb $(ECO)/eco1_finish.stamp
	$(call run,$(ECO_ENV) $(OPENROAD) flow/eco1_finish.tcl,$(ECO)/eco1_finish.log)
	@cat $(ECO)/eco1_finish.rpt

$(ECO)/final.v: $(ECO)/final.odb

$(ECO)/final.gds: $(ECO)/final.odb flow/stream.py
	$(call run,klayout -b -r flow/stream.py -rd in_def=$(ECO)/final.def -rd design=sqa -rd out_gds=$@,$(ECO)/stream.log)

$(ECO)/final.png: $(ECO)/final.gds flow/picture.py
	$(call run,klayout -zz -r flow/picture.py -rd in_gds=$< -rd out_png=$@,$(ECO)/picture.log)

# sign-off's [frozen] table: 1.0's database as the start, with the cells that the ECO stages removed and the flops
# and clock buffers that they added as exceptions, named as the stages listed them
$(ECO)/frozen.toml: $(ECO)/final.odb flow/eco1_frozen.py
	python3 flow/eco1_frozen.py --start $(BUILD)/final.odb --stages $(ECO) --out $@

# equivalence of the placed ECO netlist with the patched one, cone by cone, before routing; 1.0's own netlist must fail
# the comparison, not stop on an error
eco1-equiv: $(ECO)/eco1_clock.odb
	python3 flow/eco1_cones.py --base $(BUILD)/synth.v --patched $(ECO)/synth.v --plan $(ECO)/eco1_equiv_plan.tcl \
	  --report $(ECO)/eco1_equiv_endpoints.txt --layout $(ECO)/eco1_clock.v
	! python3 flow/eco1_cones.py --base $(BUILD)/synth.v --patched $(ECO)/synth.v --plan $(ECO)/eco1_bad_plan.tcl \
	  --report $(ECO)/eco1_bad_endpoints.txt --layout $(BUILD)/final.v > $(ECO)/eco1_equiv_bad.log 2>&1
	grep -q "^eco1 equivalence: FAIL$$" $(ECO)/eco1_equiv_bad.log
