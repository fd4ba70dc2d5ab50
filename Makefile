FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
DESIGN_JSON ?= $(CURDIR)/design.json
BUILD ?= build/flow
BUILD_BACKEND ?= build/backend
NUM_CORES ?= 8
CPUS ?= 0-7

export BUILD
export FLOW_HOME
export NUM_CORES
export TMPDIR = /tmp

OPENROAD = taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = taskset -c $(CPUS) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(DESIGN_JSON) \
	WORK_HOME=$(abspath $(BUILD))/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/sav/base
ORFS_REPORTS = $(BUILD)/orfs/reports/asap7/sav/base

ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(addprefix $(dir $(DESIGN_JSON)),$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")) $(DESIGN_JSON)
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

.PHONY: synth floorplan place ci-flow check-floorplan FORCE
.SECONDARY:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb

# content stamps
# Each stage reruns only when the content of its inputs changes, since a fresh checkout gives every file a new date.
INPUTS_synth = flow/config.mk flow/synth_registers.tcl $(RTL_FILES)
INPUTS_floorplan = $(BUILD)/synth.hash flow/floorplan.tcl
INPUTS_tapcell = $(BUILD)/floorplan.hash flow/tapcell.tcl
INPUTS_pdn = $(BUILD)/tapcell.hash flow/pdn.tcl
INPUTS_global = $(BUILD)/pdn.hash flow/place.tcl constraints/func.sdc
INPUTS_place = $(BUILD)/pdn.hash flow/place.tcl flow/picture.py constraints/func.sdc

$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@cat $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a stamp is taken once the stage before it is up to date
$(BUILD)/floorplan.hash: $(BUILD)/synth.v
$(BUILD)/tapcell.hash: $(BUILD)/floorplan.odb
$(BUILD)/pdn.hash: $(BUILD)/tapcell.odb
$(BUILD)/global.hash $(BUILD)/place.hash: $(BUILD)/pdn.odb

# synthesis
$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys > $(BUILD)/synth.log 2>&1
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# floorplan, taps and grid
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash $(BUILD)/synth.v
	$(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/tapcell.odb: $(BUILD)/tapcell.hash $(BUILD)/floorplan.odb
	$(OPENROAD) -log $(BUILD)/tapcell.log flow/tapcell.tcl

$(BUILD)/pdn.odb: $(BUILD)/pdn.hash $(BUILD)/tapcell.odb
	$(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl

# placement
$(BUILD)/global.odb: $(BUILD)/global.hash $(BUILD)/pdn.odb
	PLACE_UNTIL=global $(OPENROAD) -log $(BUILD)/global.log flow/place.tcl

$(BUILD)/placed.odb: $(BUILD)/place.hash $(BUILD)/pdn.odb
	$(OPENROAD) -log $(BUILD)/place.log flow/place.tcl
	$(PYTHON_EXE) flow/picture.py $(BUILD)/placed_boxes.txt $(BUILD)/placed.png

# checks
ci-flow: $(BUILD)/global.odb
	$(OPENROAD) -log $(BUILD)/ci_check.log flow/ci_check.tcl
	START_DB=$(BUILD)/floorplan.odb PLACED_DB=$(BUILD)/global.odb $(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/placed.odb
	START_DB=$(BUILD)/floorplan.odb PLACED_DB=$(BUILD)/placed.odb $(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

include verify.mk
-include flow/backend.mk
