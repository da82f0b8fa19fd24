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

$(BUILD)/cts/cts.sha: $(BUILD)/place/placed.odb $(SETUP) constraints/func.sdc flow/cts.tcl FORCE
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

$(BUILD)/route/routed.sha: $(BUILD)/route/global.odb $(SETUP) constraints/func.sdc flow/detail_route.tcl FORCE
	$(stamp)

$(BUILD)/route/routed.odb: $(BUILD)/route/routed.sha
	$(RUN) $(OPENROAD) -log $(@D)/log.txt flow/detail_route.tcl | $(PROGRESS)

# Repair on extracted wires and route the changes
# Extraction and the detailed route run in sessions of their own, because the router crashed after extraction in one session.
# The route session exits with 3 when it has removed the wires of a net without pin access and wants a new session.
$(BUILD)/eco/eco.sha: $(BUILD)/route/routed.odb $(SETUP) constraints/func.sdc constraints/shift.sdc flow/timing.tcl flow/extracted.tcl flow/extract.tcl flow/chains.tcl flow/eco.tcl flow/eco_route.tcl FORCE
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
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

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

# Clock arrival and the SRAM clock pins on the final layout
clock-report: $(BUILD)/final/final.odb
	CLOCK_ODB=$< CLOCK_REPORT=$(BUILD)/final/clock_report.txt $(RUN) $(OPENROAD) flow/clock_report.tcl | $(PROGRESS)

# Setup at SS on the ready and valid ports, from the final layout and its SPEF
# An empty PORT_SPEF times a placed database on estimated wires instead.
PORT_ODB ?= $(BUILD)/final/final.odb
PORT_SPEF ?= $(BUILD)/final/final.spef
port-paths: $(PORT_ODB)
	PORT_ODB=$< PORT_SPEF="$(PORT_SPEF)" PORT_REPORT=$(dir $<)port_paths.txt $(RUN) $(OPENROAD) flow/port_paths.tcl | $(PROGRESS)

# Every stage to GDS, the sign-off run and the project's own checks
# The sign-off run keeps its own recipe, because make runs a line that holds $(MAKE) even under -n.
# FROZEN_RECORD=1 writes the frozen run's figures into runs/signoff.csv, and RECORD=1 the ECO's (see below). RELEASE=1 runs the
# ECO's configuration with the release bars, which need its figures recorded beforehand.
signoff-run: $(BUILD)/final/final.gds power-sources views
	mkdir -p build/signoff
	status=0; \
	taskset -c $(CPUS) signoff run signoff/$(DESIGN).toml --out build/signoff/full -j $(THREADS) $(if $(FROZEN_RECORD),--record) || status=$$?; \
	echo $$status > build/signoff/full.status

# The frozen design is made first with its own settings, because the ECO starts from its final database. Its sign-off run
# then starts on FROZEN_SIGNOFF_CPUS with FROZEN_SIGNOFF_THREADS while the ECO is built on CPUS with THREADS, the count at
# which its stages repeat, and the ECO's sign-off run follows on the same CPUS. So the two sign-off runs overlap only in
# the frozen run's last check, rtl: started together on this 48 GB machine, the frozen one was stopped by the
# out-of-memory handler 23 minutes in, with the two sign-off processes at 13.5 and 16 GB. SIGNOFF_SIDE=1 starts them
# together, each on its own CPUs, and SIGNOFF_SEQUENTIAL=1 runs one after the other on SIGNOFF_CPUS with SIGNOFF_THREADS.
# Each way one make runs both, so that no stage stamp is rewritten by two makes at once.
FROZEN_SIGNOFF_CPUS ?= 8-14
FROZEN_SIGNOFF_THREADS ?= 7
SIGNOFF_CPUS ?= 0-14
SIGNOFF_THREADS ?= 14
signoff:
	rm -f build/signoff/full.status build/signoff/eco1.status
	$(MAKE) $(BUILD)/final/final.gds views
ifeq ($(SIGNOFF_SIDE),1)
	$(MAKE) -k -j2 signoff-run eco-signoff-run SIGNOFF_PAIR=1 || true
else ifeq ($(SIGNOFF_SEQUENTIAL),1)
	$(MAKE) eco-gds eco-views eco-power-sources
	$(MAKE) -k signoff-run CPUS=$(SIGNOFF_CPUS) THREADS=$(SIGNOFF_THREADS) || true
	$(MAKE) -k eco-signoff-run CPUS=$(SIGNOFF_CPUS) THREADS=$(SIGNOFF_THREADS) || true
else
	$(MAKE) -k -j2 signoff-run eco-signoff-run SIGNOFF_STAGGER=1 || true
endif
	test -f build/signoff/full.status || { echo "signoff: the frozen sign-off run did not start"; exit 1; }
	$(MAKE) -k clock-report check-floorplan four-state sram-clock scan-shift gate-reset check-views workload-figures accumulator-paths; \
	checks=$$?; \
	$(MAKE) eco-checks CPUS=$(ECO_CPUS) THREADS=$(ECO_THREADS); \
	eco_checks=$$?; \
	run=$$(cat build/signoff/full.status); \
	eco_run=$$(cat build/signoff/eco1.status 2> /dev/null || echo none); \
	echo "signoff: sign-off run exit $$run, own checks exit $$checks; ECO 1 sign-off run exit $$eco_run, own checks exit $$eco_checks"; \
	test "$$run" = 0 && test "$$checks" = 0 && test "$$eco_run" = 0 && test "$$eco_checks" = 0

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
CI_STEPS := model-test ci-signoff four-state sram-clock ci-flow check-floorplan ci-early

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

# ECO 1: error recovery without reset
# The frozen RTL, testbench and model stay as they are. make copies them into the ECO's build folder, applies the patches in
# eco/ there, and writes the vectors again from the patched generator and model.
ECO := build/eco1
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(RTL) $(wildcard tb/*.sv tb/*.py model/*.py)

.PHONY: eco-source eco-synth

eco-source: $(ECO)/source/applied
eco-synth: $(ECO)/synth/netlist.v

$(ECO)/source/inputs.sha: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	$(stamp)

# Fail on a patch that does not apply exactly
$(ECO)/source/applied: $(ECO)/source/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/model
	mkdir -p $(@D)/rtl $(@D)/tb $(@D)/model
	cp $(RTL) $(@D)/rtl/
	cp tb/*.sv tb/*.py $(@D)/tb/
	cp model/*.py $(@D)/model/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(@D) -i $(CURDIR)/$$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 $(@D)/tb/gen_vectors.py --out $(@D)/tb/vectors
	touch $@

# Synthesize the patched RTL with the frozen synthesis script
# The script writes under build/flow, so it runs in a folder of its own whose build/flow is the ECO's build folder.
ECO_RTL = $(addprefix $(CURDIR)/$(ECO)/source/,$(RTL))
$(ECO)/synth/netlist.v: $(ECO)/source/applied flow/config.tcl flow/synth.tcl
	rm -rf $(ECO)/synth_root
	mkdir -p $(ECO)/synth_root/build $(@D)
	ln -s $(CURDIR)/flow $(ECO)/synth_root/flow
	ln -s $(CURDIR)/$(ECO) $(ECO)/synth_root/build/flow
	cd $(ECO)/synth_root && RTL_FILES="$(ECO_RTL)" $(RUN) yosys -q -l $(CURDIR)/$(@D)/log.txt -c flow/synth.tcl

# ECO 1 layout
# Every OpenROAD session runs in a folder whose build/flow is the ECO's build folder, so that the flow's scripts
# read and write there and never in release 1.1's build.
ECO_RUN := $(ECO)/run
ECO_VIEWS ?= $(ECO)/views
ECO_START := $(CURDIR)/$(BUILD)/final/final.odb
ECO_SESSION = cd $(ECO_RUN) &&
ECO_PROCS := $(SETUP) eco/eco1_procs.tcl

.PHONY: eco-picture eco-cones eco-edit eco-route eco-chains eco-db eco-gds eco-views eco-lef-bad-input eco-intake

eco-cones: $(ECO)/cones/cones.tcl
eco-edit: $(ECO)/edit/placed.odb

$(ECO_RUN)/folder: FORCE
	mkdir -p $(ECO_RUN)/build
	ln -sfn $(CURDIR)/flow $(ECO_RUN)/flow
	ln -sfn $(CURDIR)/constraints $(ECO_RUN)/constraints
	ln -sfn $(CURDIR)/eco $(ECO_RUN)/eco
	ln -sfn $(CURDIR)/$(ECO) $(ECO_RUN)/build/flow
	touch $@

# Compare the frozen and the patched synthesis, and write the cones of the changed registers
$(ECO)/cones/inputs.sha: $(BUILD)/synth/netlist.v $(ECO)/synth/netlist.v eco/cones.py FORCE
	$(stamp)

$(ECO)/cones/cones.tcl: $(ECO)/cones/inputs.sha
	$(RUN) python3 eco/cones.py --frozen $(BUILD)/synth/netlist.v --patched $(ECO)/synth/netlist.v \
	  --liberty $(ECO)/synth/lib/*.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib --out $(@D) 2>&1 | tee $(@D)/log.txt

# Copy the cones into the final database, place the new cells in the fill and route the changed nets globally
$(ECO)/edit/inputs.sha: $(BUILD)/final/final.odb $(ECO)/cones/cones.tcl $(ECO_PROCS) eco/eco1.tcl FORCE
	$(stamp)

$(ECO)/edit/placed.odb: $(ECO)/edit/inputs.sha | $(ECO_RUN)/folder
	$(ECO_SESSION) ECO_START=$(ECO_START) $(RUN) $(OPENROAD) -log $(CURDIR)/$(@D)/log.txt eco/eco1.tcl | $(PROGRESS)

# Route the changed nets in detail
# A session exits with 3 when it has removed the wires of a net without pin access and wants a new session.
eco-route: $(ECO)/route/routed.odb

$(ECO)/route/inputs.sha: $(ECO)/edit/placed.odb $(ECO_PROCS) eco/eco1_route.tcl FORCE
	$(stamp)

define eco_route
rm -f $(@D)/retry.odb
$(ECO_SESSION) for attempt in 1 2 3 4; do \
  ECO_PLACED=build/flow/$(1) ECO_ROUTED=build/flow/$(2) \
    $(RUN) $(OPENROAD) -log $(CURDIR)/$(@D)/route_$${attempt}_log.txt eco/eco1_route.tcl | $(PROGRESS); \
  status=$${PIPESTATUS[0]}; \
  if [ $$status -ne 3 ]; then break; fi; \
done; \
[ $$status -eq 0 ]
endef

$(ECO)/route/routed.odb: $(ECO)/route/inputs.sha | $(ECO_RUN)/folder
	$(call eco_route,edit/placed.odb,route/routed.odb)

# Extract a routed database of the ECO in a session per mode, with the frozen extraction script
# The frozen script records its figures in the ECO's eco/report.txt, which the routed extraction starts afresh.
define eco_extract
mkdir -p $(ECO)/eco
$(ECO_SESSION) for mode in func shift; do \
  EXTRACT_ODB=build/flow/$(1) EXTRACT_SPEF=build/flow/$(2) EXTRACT_MODE=$$mode \
    $(RUN) $(OPENROAD) -log $(CURDIR)/$(ECO)/$(basename $(2))_$${mode}_log.txt flow/extract.tcl | $(PROGRESS) || exit 1; \
done
endef
ECO_EXTRACT := flow/extract.tcl flow/extracted.tcl $(SETUP) constraints/func.sdc constraints/shift.sdc

$(ECO)/route/extract.sha: $(ECO)/route/routed.odb $(ECO_EXTRACT) FORCE
	$(stamp)

$(ECO)/route/routed.spef: $(ECO)/route/extract.sha | $(ECO_RUN)/folder
	rm -f $(ECO)/eco/report.txt
	$(call eco_extract,route/routed.odb,route/routed.spef)

# Repair the changed nets on extracted wires, legalize and route the changes globally, in two rounds
ECO_REPAIR := $(ECO)/cones/cones.tcl $(ECO)/edit/placed.odb $(ECO_PROCS) flow/timing.tcl flow/extracted.tcl \
  constraints/func.sdc eco/eco1_repair.tcl

$(ECO)/repair/inputs.sha: $(ECO)/route/routed.odb $(ECO)/route/routed.spef $(ECO_REPAIR) FORCE
	$(stamp)

$(ECO)/repair/repaired.odb: $(ECO)/repair/inputs.sha | $(ECO_RUN)/folder
	rm -f $(ECO)/report.txt
	$(ECO_SESSION) ECO_ROUTED=build/flow/route/routed.odb ECO_SPEF=build/flow/route/routed.spef \
	  $(RUN) $(OPENROAD) -log $(CURDIR)/$(@D)/log.txt eco/eco1_repair.tcl | $(PROGRESS)

$(ECO)/repair/route.sha: $(ECO)/repair/repaired.odb $(ECO_PROCS) eco/eco1_route.tcl FORCE
	$(stamp)

$(ECO)/repair/routed.odb: $(ECO)/repair/route.sha | $(ECO_RUN)/folder
	$(call eco_route,repair/repaired.odb,repair/routed.odb)

$(ECO)/repair/extract.sha: $(ECO)/repair/routed.odb $(ECO_EXTRACT) FORCE
	$(stamp)

$(ECO)/repair/routed.spef: $(ECO)/repair/extract.sha | $(ECO_RUN)/folder
	$(call eco_extract,repair/routed.odb,repair/routed.spef)

$(ECO)/repair2/inputs.sha: private SETTINGS = ECO_ROUND=2
$(ECO)/repair2/inputs.sha: $(ECO)/repair/routed.odb $(ECO)/repair/routed.spef $(ECO_REPAIR) FORCE
	$(stamp)

$(ECO)/repair2/repaired.odb: $(ECO)/repair2/inputs.sha | $(ECO_RUN)/folder
	$(ECO_SESSION) ECO_ROUND=2 ECO_ROUTED=build/flow/repair/routed.odb ECO_SPEF=build/flow/repair/routed.spef \
	  $(RUN) $(OPENROAD) -log $(CURDIR)/$(@D)/log.txt eco/eco1_repair.tcl | $(PROGRESS)

# Route the second round's repairs in detail, and extract them
$(ECO)/repair2/route.sha: $(ECO)/repair2/repaired.odb $(ECO_PROCS) eco/eco1_route.tcl FORCE
	$(stamp)

$(ECO)/repair2/routed.odb: $(ECO)/repair2/route.sha | $(ECO_RUN)/folder
	$(call eco_route,repair2/repaired.odb,repair2/routed.odb)

$(ECO)/repair2/extract.sha: $(ECO)/repair2/routed.odb $(ECO_EXTRACT) FORCE
	$(stamp)

$(ECO)/repair2/routed.spef: $(ECO)/repair2/extract.sha | $(ECO_RUN)/folder
	$(call eco_extract,repair2/routed.odb,repair2/routed.spef)

# Balance the scan chains by moving new flops between them, and route the changed links globally
eco-chains: $(ECO)/chains/balanced.odb

$(ECO)/chains/inputs.sha: $(ECO)/repair2/routed.odb $(ECO)/repair2/routed.spef $(ECO)/cones/cones.tcl $(ECO_PROCS) \
  flow/timing.tcl flow/extracted.tcl constraints/func.sdc eco/eco1_chains.tcl FORCE
	$(stamp)

$(ECO)/chains/balanced.odb: $(ECO)/chains/inputs.sha | $(ECO_RUN)/folder
	$(ECO_SESSION) ECO_ROUTED=build/flow/repair2/routed.odb ECO_SPEF=build/flow/repair2/routed.spef \
	  $(RUN) $(OPENROAD) -log $(CURDIR)/$(@D)/log.txt eco/eco1_chains.tcl | $(PROGRESS)

# Route the changed links in detail into the ECO's database
eco-db: $(ECO)/final/eco1.odb

$(ECO)/final/inputs.sha: $(ECO)/chains/balanced.odb $(ECO_PROCS) eco/eco1_route.tcl FORCE
	$(stamp)

$(ECO)/final/eco1.odb: $(ECO)/final/inputs.sha | $(ECO_RUN)/folder
	$(call eco_route,chains/balanced.odb,final/eco1.odb)

# DEF, netlist and parasitics of the ECO's database
$(ECO)/final/eco1.def $(ECO)/final/eco1.v: $(ECO)/final/eco1.odb eco/eco1_finish.tcl $(SETUP) | $(ECO_RUN)/folder
	$(ECO_SESSION) ECO_FINAL=build/flow/final/eco1.odb $(RUN) $(OPENROAD) -log $(CURDIR)/$(@D)/finish_log.txt eco/eco1_finish.tcl | $(PROGRESS)

$(ECO)/final/extract.sha: $(ECO)/final/eco1.odb $(ECO_EXTRACT) FORCE
	$(stamp)

$(ECO)/final/eco1.spef: $(ECO)/final/extract.sha | $(ECO_RUN)/folder
	$(call eco_extract,final/eco1.odb,final/eco1.spef)

# Stream the ECO's DEF as the frozen flow streams final.gds
eco-gds: $(ECO)/final/eco1.gds

$(ECO)/final/eco1.gds: $(ECO)/final/eco1.def flow/stream.py
	$(RUN) $(PYTHON_EXE) flow/stream.py --def $(ECO)/final/eco1.def --gds $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEFS) --cells $(CELL_GDS) --empty fakeregfile

# Hand-off views of the ECO, each corner's timing model in a session of its own
# The abstract must keep release 1.1's pins and outline.
ECO_VIEW_INPUTS := $(ECO)/final/eco1.odb $(SETUP) flow/views.tcl constraints/func.sdc constraints/shift.sdc
ECO_BUILT_VIEWS := $(ECO_VIEWS)/$(DESIGN)_SS.lib $(ECO_VIEWS)/$(DESIGN)_FF.lib $(ECO_VIEWS)/$(DESIGN).lef \
  $(ECO_VIEWS)/$(DESIGN).v $(ECO_VIEWS)/$(DESIGN).gds $(ECO_VIEWS)/$(DESIGN)_func.sdc $(ECO_VIEWS)/$(DESIGN)_shift.sdc \
  $(ECO_VIEWS)/$(DESIGN)_SS.spef $(ECO_VIEWS)/$(DESIGN)_FF.spef

eco-views: $(ECO_BUILT_VIEWS) $(ECO_VIEWS)/lef_check.txt

$(ECO_VIEWS)/$(DESIGN)_SS.lib: $(ECO_VIEW_INPUTS) | $(ECO_RUN)/folder
	@mkdir -p $(@D)
	$(ECO_SESSION) FLOW_CORNER=ss VIEWS_ODB=build/flow/final/eco1.odb VIEWS_OUT=build/flow/views VIEWS_WIRES=extract \
	  $(RUN) $(OPENROAD) -log $(CURDIR)/$(@D)/SS_log.txt flow/views.tcl | $(PROGRESS)

$(ECO_VIEWS)/$(DESIGN)_FF.lib: $(ECO_VIEW_INPUTS) | $(ECO_RUN)/folder
	@mkdir -p $(@D)
	$(ECO_SESSION) FLOW_CORNER=ff VIEWS_ODB=build/flow/final/eco1.odb VIEWS_OUT=build/flow/views VIEWS_WIRES=extract \
	  $(RUN) $(OPENROAD) -log $(CURDIR)/$(@D)/FF_log.txt flow/views.tcl | $(PROGRESS)

$(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).v $(ECO_VIEWS)/$(DESIGN)_func.sdc $(ECO_VIEWS)/$(DESIGN)_shift.sdc \
  $(ECO_VIEWS)/$(DESIGN)_SS.spef: $(ECO_VIEWS)/$(DESIGN)_SS.lib ;
$(ECO_VIEWS)/$(DESIGN)_FF.spef: $(ECO_VIEWS)/$(DESIGN)_FF.lib ;

$(ECO_VIEWS)/$(DESIGN).gds: $(ECO)/final/eco1.gds
	@mkdir -p $(@D)
	cp $< $@

# Release 1.1's abstract is read as it stands and is no prerequisite, so that no rule of the release's views runs here.
RELEASE_LEF := $(BUILD)/views/$(DESIGN).lef

$(ECO_VIEWS)/lef_check.txt: $(ECO_VIEWS)/$(DESIGN).lef eco/lef_check.py
	python3 eco/lef_check.py $(RELEASE_LEF) $< | tee $@.new
	mv $@.new $@

# The abstract check must fail on an abstract with one pin moved by a track
eco-lef-bad-input: eco/lef_check.py
	mkdir -p $(ECO)/bad_input
	awk '/^ *RECT/ && !done {$$3 += 0.054; $$5 += 0.054; done = 1} {print}' $(RELEASE_LEF) > $(ECO)/bad_input/$(DESIGN).lef
	! python3 eco/lef_check.py $(RELEASE_LEF) $(ECO)/bad_input/$(DESIGN).lef

# The layout picture of the ECO's database, with the cells that the ECO added in black
eco-picture:
	$(MAKE) picture PICTURE_ODB=$(ECO_ODB) PICTURE_PNG=doc/placed_eco1.png

# Worst intake paths of the ECO's database on its extracted wires, in each mode
eco-intake: $(ECO)/final/intake.txt

$(ECO)/final/intake.txt: $(ECO)/final/eco1.spef eco/eco1_intake.tcl flow/extracted.tcl $(SETUP) | $(ECO_RUN)/folder
	rm -f $@
	$(ECO_SESSION) for mode in func shift; do \
	  INTAKE_MODE=$$mode INTAKE_ODB=build/flow/final/eco1.odb INTAKE_SPEF=build/flow/final/eco1.spef INTAKE_REPORT=build/flow/final/intake.txt \
	    $(RUN) $(OPENROAD) -log $(CURDIR)/$(@D)/intake_$${mode}_log.txt eco/eco1_intake.tcl | $(PROGRESS) || exit 1; \
	done

# ECO 1 sign-off and own checks
# The checks read the ECO's files through the variables below, which can point at other files to try the checks.
ECO_DESIGN := eco/design.json
ECO_CONFIG := signoff/$(DESIGN)_eco1.toml
ECO_ODB ?= $(ECO)/final/eco1.odb
ECO_NETLIST ?= $(ECO)/final/eco1.v
ECO_SPEF ?= $(ECO)/final/eco1.spef
ECO_SIGNOFF_OUT ?= build/signoff/eco1
ECO_CPUS ?= 8-14
ECO_THREADS ?= 7
ECO_VIEW_FILES := $(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN)_SS.lib $(ECO_VIEWS)/$(DESIGN)_FF.lib
ECO_CHECKS := eco-clock-report eco-check-floorplan eco-four-state eco-sram-clock eco-scan-shift eco-gate-reset \
  eco-check-views eco-workload-figures eco-accumulator-paths

.PHONY: eco-copy-views eco-power-sources eco-signoff-run eco-checks $(ECO_CHECKS) eco-sram-clock-bad-inputs eco-scan-shift-bad-inputs \
  eco-check-views-bad-inputs eco-check-bad-inputs ci-eco

# Write the bumps over the ECO database into its configuration
# The ECO keeps the frozen grid, so the text must come out equal to the frozen configuration's.
eco-power-sources: $(ECO_ODB)
	BUMP_ODB=$< BUMP_TOML=$(ECO_CONFIG) $(RUN) $(OPENROAD) flow/bumps.tcl | $(PROGRESS)

eco-signoff-run: eco-gds eco-views eco-power-sources
	mkdir -p build/signoff
	status=0; \
	taskset -c $(CPUS) signoff run $(ECO_CONFIG) --out build/signoff/eco1 -j $(THREADS) $(if $(RECORD),--record) $(if $(RELEASE),--release) || status=$$?; \
	echo $$status > build/signoff/eco1.status

# Pin the frozen sign-off run of make signoff to its own CPUs while the ECO is built
# Its prerequisites are made beforehand by make signoff at CPUS and THREADS, so the override reaches only the run.
ifdef SIGNOFF_STAGGER
signoff-run: override CPUS = $(FROZEN_SIGNOFF_CPUS)
signoff-run: override THREADS = $(FROZEN_SIGNOFF_THREADS)
ifdef RECORD
ifdef FROZEN_RECORD
eco-signoff-run: | signoff-run
endif
endif
endif

# Pin the ECO's part of make signoff to its own CPUs
# Both recorded runs rewrite runs/signoff.csv, so with FROZEN_RECORD=1 and RECORD=1 the ECO's run waits for the frozen one.
ifdef SIGNOFF_PAIR
eco-signoff-run: override CPUS = $(ECO_CPUS)
eco-signoff-run: override THREADS = $(ECO_THREADS)
ifdef RECORD
ifdef FROZEN_RECORD
eco-signoff-run: | signoff-run
endif
endif
endif

eco-checks:
	$(MAKE) -k $(ECO_CHECKS)

eco-clock-report: $(ECO_ODB)
	@mkdir -p $(ECO)/clock_report
	CLOCK_ODB=$< CLOCK_REPORT=$(ECO)/clock_report/clock_report.txt $(RUN) $(OPENROAD) flow/clock_report.tcl | $(PROGRESS)

# Floorplan, pins, SRAMs and scan chains of the ECO database
# Utilization and the scan swap are judged at the start of placement, which the ECO inherits from release 1.1's grid
# stage. Full scan of the ECO's own flops is judged by eco-scan-shift on its netlist.
eco-check-floorplan: $(BUILD)/pdn/pdn.odb $(ECO_ODB)
	START_ODB=$(BUILD)/pdn/pdn.odb PLACED_ODB=$(ECO_ODB) $(RUN) $(OPENROAD) tests/floorplan/check_floorplan.tcl | $(PROGRESS)

eco-four-state: eco-source
	taskset -c $(CPUS) tests/four_state/run.sh --design $(ECO_DESIGN) --build $(ECO)/four_state

eco-sram-clock: eco-source
	THREADS=$(THREADS) taskset -c $(CPUS) tests/sram_clock/run.sh --design $(ECO_DESIGN) --build $(ECO)/sram_clock

eco-scan-shift: $(ECO_NETLIST)
	THREADS=$(THREADS) taskset -c $(CPUS) tests/scan_shift/run.sh $< --build $(ECO)/scan_shift/good

eco-gate-reset: $(ECO_NETLIST)
	THREADS=$(THREADS) taskset -c $(CPUS) tests/scan_shift/run.sh $< --check reset --build $(ECO)/scan_shift/reset

# Ports come from the patched top RTL
ECO_VIEW_CHECK = VIEWS_DIR=$(ECO_VIEWS) VIEWS_RTL=$(ECO)/source/rtl/$(DESIGN).sv SIGNOFF_TIMING=$(ECO_SIGNOFF_OUT)/timing \
  PORT_TOLERANCE_PS=$(PORT_TOLERANCE_PS)
eco-check-views: $(ECO_VIEW_FILES) eco-source
	$(ECO_VIEW_CHECK) taskset -c $(CPUS) $(OPENROAD) tests/views/check_openroad.tcl | $(PROGRESS)
	$(ECO_VIEW_CHECK) taskset -c $(CPUS) yosys -q -c tests/views/check_yosys.tcl
	$(ECO_VIEW_CHECK) COMPARE_CORNER=SS taskset -c $(CPUS) sta -no_splash -exit tests/views/compare_ports.tcl | $(PROGRESS)
	$(ECO_VIEW_CHECK) COMPARE_CORNER=FF taskset -c $(CPUS) sta -no_splash -exit tests/views/compare_ports.tcl | $(PROGRESS)

eco-workload-figures:
	$(PYTHON_EXE) tests/workload/figures.py $(ECO_SIGNOFF_OUT) --design $(ECO_DESIGN) --patched $(ECO)/source

# The SPEF is a prerequisite, so that make extracts the ECO's database when the default is read
eco-accumulator-paths: $(ECO_ODB) $(ECO_SPEF) flow/accumulator_paths.tcl
	@mkdir -p $(ECO)/accumulator_paths
	FLOW_CORNER=ss PATHS_ODB=$(ECO_ODB) PATHS_SPEF=$(ECO_SPEF) PATHS_OUT=$(ECO)/accumulator_paths/accumulator_paths \
	  $(RUN) $(OPENROAD) -log $(ECO)/accumulator_paths/accumulator_paths_log.txt flow/accumulator_paths.tcl | $(PROGRESS)

# Bad inputs of the ECO's checks
eco-sram-clock-bad-inputs: eco-source
	THREADS=$(THREADS) taskset -c $(CPUS) tests/sram_clock/bad_inputs.sh --design $(ECO_DESIGN) --build $(ECO)/sram_clock_bad

eco-scan-shift-bad-inputs: $(ECO_NETLIST)
	for fault in cut swap enable; do \
	  taskset -c $(CPUS) python3 tests/scan_shift/break_netlist.py $< $(ECO)/scan_shift/bad_$$fault.v --fault $$fault || exit 1; \
	  ! THREADS=$(THREADS) taskset -c $(CPUS) tests/scan_shift/run.sh $(ECO)/scan_shift/bad_$$fault.v --build $(ECO)/scan_shift/bad_$$fault || exit 1; \
	done
	taskset -c $(CPUS) python3 tests/scan_shift/break_netlist.py $< $(ECO)/scan_shift/bad_gate.v --fault gate
	! THREADS=$(THREADS) taskset -c $(CPUS) tests/scan_shift/run.sh $(ECO)/scan_shift/bad_gate.v --check reset --build $(ECO)/scan_shift/bad_gate

eco-check-views-bad-inputs: $(ECO_VIEW_FILES) eco-source
	VIEWS_RTL=$(ECO)/source/rtl/$(DESIGN).sv taskset -c $(CPUS) tests/views/bad_inputs.sh $(ECO_VIEWS) $(ECO_SIGNOFF_OUT)/timing

eco-check-bad-inputs: $(BUILD)/pdn/pdn.odb $(ECO_ODB)
	START_ODB=$(BUILD)/pdn/pdn.odb PLACED_ODB=$(ECO_ODB) BAD_INPUTS_DIR=$(ECO)/bad_inputs \
	  $(RUN) $(OPENROAD) tests/floorplan/bad_inputs.tcl | $(PROGRESS)

# Apply the ECO's patches and run its bench in CI, so that a patch that no longer applies fails
CI_STEPS += ci-eco
ci: ci-eco

ci-eco: eco-source
	taskset -c $(CPUS) signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_ci_eco -j $(THREADS)

# Copy the ECO's LEF and timing models to views/eco1/, where the ECO's rebuilt check compares them with the next build
eco-copy-views: $(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN)_SS.lib $(ECO_VIEWS)/$(DESIGN)_FF.lib
	mkdir -p views/eco1
	for file in $^; do \
	  head -1 $$file | grep -q "Written by flow/views.tcl" || { echo "views: $$file has no generator header"; exit 1; }; \
	  cp $$file views/eco1/; \
	done
	@echo "views: copied $(notdir $^) to views/eco1/"
