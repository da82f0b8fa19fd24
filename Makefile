# Implementation flow

DESIGN := avs2_inverse_transform
BUILD := build/flow
THREADS ?= 8
CPUS ?= 0-7
GPL_TIMING ?= 0
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
export THREADS PLATFORM_DIR GPL_TIMING

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SHELLFLAGS := -o pipefail -c

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RUN = taskset -c $(CPUS) /usr/bin/time -f "flow: $(@D) took %e s, peak %M kB"
OPENROAD := openroad -no_init -no_splash -exit
SETUP := flow/config.tcl flow/setup.tcl

# Show the flow's own progress lines and every error, and keep the whole log
PROGRESS := awk '/^[a-z_]+: |ERROR|Error/ {print; fflush()}'

.PHONY: views check-views check-views-bad-inputs copy-views accumulator-paths workload-figures synth floorplan scan pdn global place cts repair groute route eco final gds report unit-report picture power-sources clock-report port-paths signoff signoff-run ci ci-steps model-test four-state sram-clock sram-clock-bad-inputs ci-signoff bench-bad-inputs mutant-proofs ci-flow check-floorplan ci-early check-bad-inputs clean-flow FORCE

synth: $(BUILD)/synth/netlist.v
floorplan: $(BUILD)/floorplan/floorplan.odb
scan: $(BUILD)/scan/scan.odb
pdn: $(BUILD)/pdn/pdn.odb
global: $(BUILD)/place/global.odb
place: $(BUILD)/place/placed.odb
cts: $(BUILD)/cts/cts.odb
repair: $(BUILD)/cts/repaired.odb
groute: $(BUILD)/route/global.odb
route: $(BUILD)/route/routed.odb
eco: $(BUILD)/eco/eco.odb
final: $(BUILD)/final/final.odb
gds: $(BUILD)/final/final.gds

# Stage inputs by content
# A stamp is rewritten only when the hashes of a stage's inputs change, so a stage reruns on content and not on dates.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "$(SETTINGS)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@D) changed"; fi
endef

$(BUILD)/synth/inputs.sha: design.json $(RTL) flow/config.tcl flow/synth.tcl FORCE
	$(stamp)

$(BUILD)/synth/netlist.v: $(BUILD)/synth/inputs.sha
	RTL_FILES="$(RTL)" $(RUN) yosys -q -l $(@D)/log.txt -c flow/synth.tcl

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/netlist.v $(SETUP) flow/floorplan.tcl FORCE
	$(stamp)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(RUN) $(OPENROAD) -log $(@D)/log.txt flow/floorplan.tcl | $(PROGRESS)

$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/floorplan.odb $(SETUP) flow/scan.tcl FORCE
	$(stamp)

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sha
	$(RUN) $(OPENROAD) -log $(@D)/log.txt flow/scan.tcl | $(PROGRESS)

$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/scan.odb $(SETUP) flow/pdn.tcl FORCE
	$(stamp)

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha
	$(RUN) $(OPENROAD) -log $(@D)/log.txt flow/pdn.tcl | $(PROGRESS)

$(BUILD)/place/global.sha: private SETTINGS = GPL_TIMING=$(GPL_TIMING)
$(BUILD)/place/global.sha: $(BUILD)/pdn/pdn.odb $(SETUP) constraints/func.sdc flow/global_place.tcl flow/stitch.tcl FORCE
	$(stamp)

$(BUILD)/place/global.odb: $(BUILD)/place/global.sha
	$(RUN) $(OPENROAD) -log $(@D)/global_log.txt flow/global_place.tcl | $(PROGRESS)

$(BUILD)/place/placed.sha: $(BUILD)/place/global.odb $(SETUP) constraints/func.sdc flow/place.tcl FORCE
	$(stamp)

$(BUILD)/place/placed.odb: $(BUILD)/place/placed.sha
	$(RUN) $(OPENROAD) -log $(@D)/log.txt flow/place.tcl | $(PROGRESS)

$(BUILD)/cts/cts.sha: $(BUILD)/place/placed.odb $(SETUP) constraints/func.sdc flow/clock_tree.tcl flow/cts.tcl FORCE
	$(stamp)

$(BUILD)/cts/cts.odb: $(BUILD)/cts/cts.sha
	$(RUN) $(OPENROAD) -log $(@D)/log.txt flow/cts.tcl | $(PROGRESS)

$(BUILD)/cts/repaired.sha: $(BUILD)/cts/cts.odb $(SETUP) constraints/func.sdc flow/timing.tcl flow/cts_repair.tcl FORCE
	$(stamp)

$(BUILD)/cts/repaired.odb: $(BUILD)/cts/repaired.sha
	$(RUN) $(OPENROAD) -log $(@D)/repair_log.txt flow/cts_repair.tcl | $(PROGRESS)

$(BUILD)/route/global.sha: $(BUILD)/cts/repaired.odb $(SETUP) constraints/func.sdc flow/timing.tcl flow/global_route.tcl FORCE
	$(stamp)

$(BUILD)/route/global.odb: $(BUILD)/route/global.sha
	$(RUN) $(OPENROAD) -log $(@D)/global_log.txt flow/global_route.tcl | $(PROGRESS)

$(BUILD)/route/routed.sha: $(BUILD)/route/global.odb $(SETUP) constraints/func.sdc flow/guards.tcl flow/detail_route.tcl FORCE
	$(stamp)

$(BUILD)/route/routed.odb: $(BUILD)/route/routed.sha
	$(RUN) $(OPENROAD) -log $(@D)/log.txt flow/detail_route.tcl | $(PROGRESS)

# Repair on extracted wires and route the changes
# Extraction and the detailed route run in sessions of their own, because the router crashed after extraction in one session.
# The route session exits with 3 when it has removed the wires of a net without pin access and wants a new session.
$(BUILD)/eco/eco.sha: $(BUILD)/route/routed.odb $(SETUP) constraints/func.sdc constraints/shift.sdc flow/timing.tcl flow/extracted.tcl flow/extract.tcl flow/chains.tcl flow/guards.tcl flow/clock_tree.tcl flow/eco.tcl flow/eco_route.tcl FORCE
	$(stamp)

$(BUILD)/eco/eco.odb: $(BUILD)/eco/eco.sha
	rm -f $(@D)/report.txt
	for mode in func shift; do \
	  EXTRACT_ODB=$(BUILD)/route/routed.odb EXTRACT_SPEF=$(@D)/routed.spef EXTRACT_MODE=$$mode \
	    $(RUN) $(OPENROAD) -log $(@D)/routed_$${mode}_log.txt flow/extract.tcl | $(PROGRESS) || exit 1; \
	done
	$(RUN) $(OPENROAD) -log $(@D)/repair_log.txt flow/eco.tcl | $(PROGRESS)
	for attempt in 1 2 3 4; do \
	  $(RUN) $(OPENROAD) -log $(@D)/route_$${attempt}_log.txt flow/eco_route.tcl | $(PROGRESS); \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 3 ]; then break; fi; \
	done; \
	[ $$status -eq 0 ]
	for mode in func shift; do \
	  EXTRACT_ODB=$@ EXTRACT_SPEF=$(@D)/eco.spef EXTRACT_MODE=$$mode \
	    $(RUN) $(OPENROAD) -log $(@D)/eco_$${mode}_log.txt flow/extract.tcl | $(PROGRESS) || exit 1; \
	done

$(BUILD)/final/final.sha: $(BUILD)/eco/eco.odb $(SETUP) constraints/func.sdc flow/finish.tcl FORCE
	$(stamp)

# The DEF and the netlist come with the database
$(BUILD)/final/final.odb: $(BUILD)/final/final.sha
	$(RUN) $(OPENROAD) -log $(@D)/log.txt flow/finish.tcl | $(PROGRESS)

$(BUILD)/final/final.def $(BUILD)/final/final.v: $(BUILD)/final/final.odb ;

# Stream with the kit's layouts of the cells
# The SRAM has no layout in the kit and stays an abstract.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

$(BUILD)/final/final.gds: $(BUILD)/final/final.odb flow/stream.py
	$(RUN) $(PYTHON_EXE) flow/stream.py --def $(BUILD)/final/final.def --gds $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEFS) --cells $(CELL_GDS) --empty fakeregfile

# Hand-off views
# Each corner's timing model is written in a session of its own. The SS session also writes the views that have no corner.
# VIEWS_WIRES=placed estimates wires on an unrouted database, to try the scripts.
VIEWS ?= $(BUILD)/views
VIEWS_ODB ?= $(BUILD)/final/final.odb
VIEWS_GDS ?= $(BUILD)/final/final.gds
VIEWS_WIRES ?= extract
VIEW_LIBS := $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_FF.lib
VIEW_FILES := $(VIEW_LIBS) $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).gds \
  $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
ifeq ($(VIEWS_WIRES),extract)
VIEW_FILES += $(VIEWS)/$(DESIGN)_SS.spef $(VIEWS)/$(DESIGN)_FF.spef
endif
VIEW_INPUTS := $(VIEWS_ODB) $(SETUP) flow/views.tcl constraints/func.sdc constraints/shift.sdc

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN)_SS.lib: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	FLOW_CORNER=ss VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS) VIEWS_WIRES=$(VIEWS_WIRES) \
	  $(RUN) $(OPENROAD) -log $(VIEWS)/SS_log.txt flow/views.tcl | $(PROGRESS)

$(VIEWS)/$(DESIGN)_FF.lib: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	FLOW_CORNER=ff VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS) VIEWS_WIRES=$(VIEWS_WIRES) \
	  $(RUN) $(OPENROAD) -log $(VIEWS)/FF_log.txt flow/views.tcl | $(PROGRESS)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc \
  $(VIEWS)/$(DESIGN)_SS.spef: $(VIEWS)/$(DESIGN)_SS.lib ;
$(VIEWS)/$(DESIGN)_FF.spef: $(VIEWS)/$(DESIGN)_FF.lib ;

$(VIEWS)/$(DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Read the views back in OpenROAD, Yosys and OpenSTA, and compare the models' port slack with sign-off's
# A model may read up to PORT_TOLERANCE_PS better than sign-off at a port, and at an input also 5% of the path's inner delay and
# clock latency, because write_timing_model drops the derates. At an output it may read no more than that worse either.
# The 15 ps cover the model's table lookup and the ideal edge at core_clk that the models are written with.
PORT_TOLERANCE_PS ?= 15
VIEW_CHECK = VIEWS_DIR=$(VIEWS) SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing PORT_TOLERANCE_PS=$(PORT_TOLERANCE_PS)
check-views: $(VIEW_FILES)
	$(VIEW_CHECK) taskset -c $(CPUS) $(OPENROAD) tests/views/check_openroad.tcl | $(PROGRESS)
	$(VIEW_CHECK) taskset -c $(CPUS) yosys -q -c tests/views/check_yosys.tcl
	$(VIEW_CHECK) COMPARE_CORNER=SS taskset -c $(CPUS) sta -no_splash -exit tests/views/compare_ports.tcl | $(PROGRESS)
	$(VIEW_CHECK) COMPARE_CORNER=FF taskset -c $(CPUS) sta -no_splash -exit tests/views/compare_ports.tcl | $(PROGRESS)

# Each view check must fail on a damaged view
check-views-bad-inputs: $(VIEW_FILES)
	taskset -c $(CPUS) tests/views/bad_inputs.sh $(VIEWS) $(SIGNOFF_OUT)/timing

# Copy the LEF and the timing models to views/, where sign-off's rebuilt check compares them with the next build
# The built files already carry the header that names their generator.
copy-views: $(VIEWS)/$(DESIGN).lef $(VIEW_LIBS)
	mkdir -p views
	for file in $^; do \
	  head -1 $$file | grep -q "Written by flow/views.tcl" || { echo "views: $$file has no generator header"; exit 1; }; \
	  cp $$file views/; \
	done
	@echo "views: copied $(notdir $^) to views/"

# Write the chip's bumps over the block into the sign-off configuration as its power sources
power-sources: $(BUILD)/final/final.odb
	BUMP_ODB=$< BUMP_TOML=signoff/$(DESIGN).toml $(RUN) $(OPENROAD) flow/bumps.tcl | $(PROGRESS)

# Clock arrival, the SRAM clock pins and the fine gates' branches on the final layout
# CLOCK_ODB=build/flow/cts/cts.odb reports an earlier stage on estimated wires instead.
CLOCK_ODB ?= $(BUILD)/final/final.odb
clock-report: $(CLOCK_ODB)
	CLOCK_ODB=$< CLOCK_REPORT=$(dir $<)clock_report.txt $(RUN) $(OPENROAD) flow/clock_report.tcl | $(PROGRESS)

# Setup at SS on the ready and valid ports, from the final layout and its SPEF
# An empty PORT_SPEF times a placed database on estimated wires instead.
PORT_ODB ?= $(BUILD)/final/final.odb
PORT_SPEF ?= $(BUILD)/final/final.spef
port-paths: $(PORT_ODB)
	PORT_ODB=$< PORT_SPEF="$(PORT_SPEF)" PORT_REPORT=$(dir $<)port_paths.txt $(RUN) $(OPENROAD) flow/port_paths.tcl | $(PROGRESS)

# Every stage to GDS, the sign-off run and the project's own checks
# The sign-off run keeps its own recipe, because make runs a line that holds $(MAKE) even under -n. RECORD=1 writes its
# figures into runs/signoff.csv, and RELEASE=1 runs it with the release bars, which need the figures recorded beforehand.
# The run takes SIGNOFF_CPUS and SIGNOFF_THREADS, since nothing else runs beside it.
SIGNOFF_CPUS ?= 0-14
SIGNOFF_THREADS ?= 14

signoff-run: $(BUILD)/final/final.gds power-sources views
	mkdir -p build/signoff
	status=0; \
	taskset -c $(CPUS) signoff run signoff/$(DESIGN).toml --out build/signoff/full -j $(THREADS) $(if $(RECORD),--record) $(if $(RELEASE),--release) || status=$$?; \
	echo $$status > build/signoff/full.status

signoff:
	rm -f build/signoff/full.status
	$(MAKE) $(BUILD)/final/final.gds views
	$(MAKE) -k signoff-run CPUS=$(SIGNOFF_CPUS) THREADS=$(SIGNOFF_THREADS) || true
	test -f build/signoff/full.status || { echo "signoff: the sign-off run did not start"; exit 1; }
	$(MAKE) -k clock-report check-floorplan four-state sram-clock clock-gates scan-shift gate-reset check-views workload-figures accumulator-paths; \
	checks=$$?; \
	run=$$(cat build/signoff/full.status); \
	echo "signoff: sign-off run exit $$run, own checks exit $$checks"; \
	test "$$run" = 0 && test "$$checks" = 0

# Workload rates and latency from the bench and gate-level runs of a sign-off run
SIGNOFF_OUT ?= build/signoff/full
workload-figures:
	$(PYTHON_EXE) tests/workload/figures.py $(SIGNOFF_OUT)

# Placed timing, accumulator loops and the layout picture of the final database
report: $(BUILD)/place/placed.odb
	REPORT_ODB=$< REPORT_DIR=$(BUILD)/place/report $(RUN) $(OPENROAD) flow/report_timing.tcl | $(PROGRESS)

# The 50 worst accumulator loops at SS on the final layout
# PATHS_SPEF=estimate times a placed database on estimated wires, to try the script.
PATHS_ODB ?= $(BUILD)/final/final.odb
PATHS_SPEF ?= $(BUILD)/final/final.spef
PATHS_OUT ?= $(BUILD)/final/accumulator_paths
accumulator-paths: $(PATHS_ODB) flow/accumulator_paths.tcl
	@mkdir -p $(dir $(PATHS_OUT))
	FLOW_CORNER=ss PATHS_ODB=$(PATHS_ODB) PATHS_SPEF=$(PATHS_SPEF) PATHS_OUT=$(PATHS_OUT) \
	  $(RUN) $(OPENROAD) -log $(PATHS_OUT)_log.txt flow/accumulator_paths.tcl | $(PROGRESS)

# Spread, nets and timing of one unit on the placed database
UNIT ?= u_transform_4x4
unit-report: $(BUILD)/place/placed.odb
	UNIT_ODB=$< UNIT_NAME=$(UNIT) UNIT_REPORT=$(BUILD)/place/report/$(UNIT).txt $(RUN) $(OPENROAD) flow/unit_report.tcl | $(PROGRESS)

PICTURE_ODB ?= $(BUILD)/final/final.odb
PICTURE_PNG ?= doc/placed.png
picture: $(PICTURE_ODB)
	PICTURE_ODB=$< PICTURE_BOXES=$(dir $<)boxes.txt $(OPENROAD) flow/picture.tcl | $(PROGRESS)
	$(PYTHON_EXE) flow/picture.py $(dir $<)boxes.txt $(PICTURE_PNG)

# Continuous integration
# .ci/run reads the step list from ci-steps and runs each step alone, so that it can count them.
CI_STEPS := model-test ci-signoff four-state sram-clock clock-gates ci-flow check-floorplan ci-early

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

model-test:
	taskset -c $(CPUS) python3 -m pytest -q model

# The workload run fails when a rate or the 4x4 latency misses its target, so bench holds the goals without a layout
ci-signoff:
	taskset -c $(CPUS) signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci -j $(THREADS)

four-state:
	taskset -c $(CPUS) tests/four_state/run.sh --build $(BUILD)/four_state

# Every bench run with each SRAM clock pin checked against its strobe and the bank's reset
sram-clock:
	THREADS=$(THREADS) taskset -c $(CPUS) tests/sram_clock/run.sh --build $(BUILD)/sram_clock

# The SRAM clock test must fail on each broken copy of the RTL
sram-clock-bad-inputs:
	THREADS=$(THREADS) taskset -c $(CPUS) tests/sram_clock/bad_inputs.sh --build $(BUILD)/sram_clock_bad

# The workload run must miss every target with the receiver throttled
bench-bad-inputs:
	THREADS=$(THREADS) taskset -c $(CPUS) tests/bench/throttled.sh --build $(BUILD)/bench_throttled

# Proofs that surviving mutants change nothing, each with the bad inputs on which it must fail
mutant-proofs:
	taskset -c $(CPUS) tests/formal/run.sh --build $(BUILD)/formal

ci-flow: $(BUILD)/place/global.odb
	$(RUN) $(OPENROAD) -log $(BUILD)/place/checks_log.txt flow/checks.tcl | $(PROGRESS)

check-floorplan: $(BUILD)/place/global.odb
	$(RUN) $(OPENROAD) tests/floorplan/check_floorplan.tcl | $(PROGRESS)

ci-early: $(BUILD)/place/global.odb
	taskset -c $(CPUS) signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/global.odb --out $(BUILD)/signoff_early -j $(THREADS)

# Each floorplan and flow check must fail on its own bad input
check-bad-inputs: $(BUILD)/place/global.odb
	$(RUN) $(OPENROAD) tests/floorplan/bad_inputs.tcl | $(PROGRESS)

clean-flow:
	rm -rf $(BUILD)

# Gate-level checks of the final netlist
.PHONY: scan-shift gate-reset scan-shift-bad-inputs

# Shift a pattern through every chain
scan-shift: $(BUILD)/final/final.v
	THREADS=$(THREADS) taskset -c $(CPUS) tests/scan_shift/run.sh $< --build $(BUILD)/scan_shift/good

# Check that the reset reaches every gated register
gate-reset: $(BUILD)/final/final.v
	THREADS=$(THREADS) taskset -c $(CPUS) tests/scan_shift/run.sh $< --check reset --build $(BUILD)/scan_shift/reset

# Each gate-level check must fail on its own bad input
scan-shift-bad-inputs: $(BUILD)/final/final.v
	for fault in cut swap enable; do \
	  taskset -c $(CPUS) python3 tests/scan_shift/break_netlist.py $< $(BUILD)/scan_shift/bad_$$fault.v --fault $$fault || exit 1; \
	  ! THREADS=$(THREADS) taskset -c $(CPUS) tests/scan_shift/run.sh $(BUILD)/scan_shift/bad_$$fault.v --build $(BUILD)/scan_shift/bad_$$fault || exit 1; \
	done
	taskset -c $(CPUS) python3 tests/scan_shift/break_netlist.py $< $(BUILD)/scan_shift/bad_gate.v --fault gate
	! THREADS=$(THREADS) taskset -c $(CPUS) tests/scan_shift/run.sh $(BUILD)/scan_shift/bad_gate.v --check reset --build $(BUILD)/scan_shift/bad_gate

# Load duty of every register group in the workload run, and release 1.2's power by group, unit and register group
# BASELINE names a build folder of release 1.2 (make signoff RELEASE=1 SIGNOFF_SEQUENTIAL=1 in a clone of v1.2), whose
# sign-off run of the ECO configuration gives the power.
.PHONY: duty duty-bad-inputs

duty:
	THREADS=$(THREADS) taskset -c $(CPUS) tests/duty/run.sh --build $(BUILD)/duty
	@test -n "$(BASELINE)" || { echo "duty: set BASELINE to release 1.2's build folder"; exit 1; }
	taskset -c $(CPUS) python3 tests/duty/power_tables.py --signoff $(BASELINE)/signoff/eco1 \
	  --netlist $(BASELINE)/eco1/final/eco1.v --duty $(BUILD)/duty/duty.tsv --out $(BUILD)/duty/power

# Each duty and power table script must fail on its own bad input, after make duty
duty-bad-inputs:
	@test -n "$(BASELINE)" || { echo "duty: set BASELINE to release 1.2's build folder"; exit 1; }
	THREADS=$(THREADS) SIGNOFF=$(BASELINE)/signoff/eco1 NETLIST=$(BASELINE)/eco1/final/eco1.v \
	  taskset -c $(CPUS) tests/duty/bad_inputs.sh --good $(BUILD)/duty --build $(BUILD)/duty/bad

# Power by group and unit of the sign-off run, for the release record, and its failure on a truncated power table
.PHONY: unit-power unit-power-bad-inputs
unit-power: $(BUILD)/final/final.v
	taskset -c $(CPUS) python3 tests/duty/unit_power.py --signoff $(SIGNOFF_OUT) --netlist $< --out $(BUILD)/unit_power.rst

unit-power-bad-inputs: $(BUILD)/final/final.v
	rm -rf $(BUILD)/unit_power_bad && mkdir -p $(BUILD)/unit_power_bad/power
	cp $(SIGNOFF_OUT)/report.json $(BUILD)/unit_power_bad/
	head -1000 $(SIGNOFF_OUT)/power/instances.tsv > $(BUILD)/unit_power_bad/power/instances.tsv
	! taskset -c $(CPUS) python3 tests/duty/unit_power.py --signoff $(BUILD)/unit_power_bad --netlist $< --out $(BUILD)/unit_power_bad/unit_power.rst

# Every bench run on the RTL, with each fine clock gate checked at every edge of its unit's clock against its group's load condition
.PHONY: clock-gates clock-gates-bad-inputs

clock-gates:
	THREADS=$(THREADS) taskset -c $(CPUS) tests/clock_gates/run.sh --build $(BUILD)/clock_gates

# The clock gate test must fail on each broken copy of the RTL
clock-gates-bad-inputs:
	THREADS=$(THREADS) taskset -c $(CPUS) tests/clock_gates/bad_inputs.sh --build $(BUILD)/clock_gates_bad
