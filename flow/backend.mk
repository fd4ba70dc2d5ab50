BUILD_BACKEND ?= build/backend
KLAYOUT ?= klayout

export BUILD_BACKEND

.PHONY: scan cts route eco final clock-report clock-report-bad views

scan: $(BUILD_BACKEND)/scan.odb
cts: $(BUILD_BACKEND)/cts.odb
route: $(BUILD_BACKEND)/final.odb
eco: $(BUILD_BACKEND)/eco.odb
final: $(BUILD_BACKEND)/final.gds

# content stamps
BACKEND_INPUTS_scan = $(BUILD)/place.hash flow/scan.tcl
BACKEND_INPUTS_cts = $(BUILD_BACKEND)/scan.hash flow/cts.tcl constraints/func.sdc
BACKEND_INPUTS_route = $(BUILD_BACKEND)/cts.hash flow/route.tcl constraints/func.sdc
BACKEND_INPUTS_eco = $(BUILD_BACKEND)/route.hash flow/extract.tcl flow/eco.tcl constraints/func.sdc
BACKEND_INPUTS_final = $(BUILD_BACKEND)/eco.hash flow/finish.tcl flow/stream.py constraints/func.sdc

$(BUILD_BACKEND)/%.hash: FORCE
	@mkdir -p $(@D)
	@cat $(BACKEND_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_BACKEND)/scan.hash: $(BUILD)/placed.odb
$(BUILD_BACKEND)/cts.hash: $(BUILD_BACKEND)/scan.odb
$(BUILD_BACKEND)/route.hash: $(BUILD_BACKEND)/cts.odb
$(BUILD_BACKEND)/eco.hash: $(BUILD_BACKEND)/final.odb
$(BUILD_BACKEND)/final.hash: $(BUILD_BACKEND)/eco.odb

# scan chains
$(BUILD_BACKEND)/scan.odb: $(BUILD_BACKEND)/scan.hash $(BUILD)/placed.odb
	$(OPENROAD) -log $(BUILD_BACKEND)/scan.log flow/scan.tcl

# clock tree
$(BUILD_BACKEND)/cts.odb: $(BUILD_BACKEND)/cts.hash $(BUILD_BACKEND)/scan.odb
	$(OPENROAD) -log $(BUILD_BACKEND)/cts.log flow/cts.tcl

# routing and fill
# The stage writes route.odb, then final.odb and final.def once the rows are filled.
$(BUILD_BACKEND)/final.odb: $(BUILD_BACKEND)/route.hash $(BUILD_BACKEND)/cts.odb
	$(OPENROAD) -log $(BUILD_BACKEND)/route.log flow/route.tcl

# The ECO keeps the routed database as it is when nothing needs repair.
$(BUILD_BACKEND)/eco.odb: $(BUILD_BACKEND)/eco.hash $(BUILD_BACKEND)/final.odb
	EXTRACT_DB=$(BUILD_BACKEND)/final.odb EXTRACT_SPEF=$(BUILD_BACKEND)/final.spef \
		$(OPENROAD) -log $(BUILD_BACKEND)/extract.log flow/extract.tcl
	$(OPENROAD) -log $(BUILD_BACKEND)/eco.log flow/eco.tcl

# netlist, parasitics and stream
$(BUILD_BACKEND)/final.gds: $(BUILD_BACKEND)/final.hash $(BUILD_BACKEND)/eco.odb
	$(OPENROAD) -log $(BUILD_BACKEND)/finish.log flow/finish.tcl
	taskset -c $(CPUS) $(KLAYOUT) -zz -r flow/stream.py -rd def_file=$(BUILD_BACKEND)/eco.def -rd gds_file=$@ \
		-rd picture=$(BUILD_BACKEND)/final.png > $(BUILD_BACKEND)/stream.log 2>&1

# clock check on the routed database
clock-report: $(BUILD_BACKEND)/eco.odb
	CLOCK_DB=$(BUILD_BACKEND)/eco.odb $(OPENROAD) -log $(BUILD_BACKEND)/clock_report.log scripts/clock_report.tcl

# the same check with a skew limit of 10 ps must fail
clock-report-bad: $(BUILD_BACKEND)/eco.odb
	! CLOCK_DB=$(BUILD_BACKEND)/eco.odb SKEW_LIMIT_PS=10 $(OPENROAD) -log $(BUILD_BACKEND)/clock_report_bad.log \
		scripts/clock_report.tcl

# hand-off views: GDS, abstract, timing views, netlist, parasitics and constraints
VIEWS = $(BUILD_BACKEND)/views

views: $(VIEWS)/sav.lef

$(VIEWS)/sav.lef: $(BUILD_BACKEND)/final.gds flow/views.tcl constraints/func.sdc
	@mkdir -p $(VIEWS)
	CORNER=fast $(OPENROAD) -log $(VIEWS)/fast.log flow/views.tcl
	CORNER=slow $(OPENROAD) -log $(VIEWS)/slow.log flow/views.tcl
	cp $(BUILD_BACKEND)/final.gds $(BUILD_BACKEND)/final.v $(VIEWS)/
	cp $(BUILD_BACKEND)/final_slow.spef $(VIEWS)/sav_slow.spef
	cp $(BUILD_BACKEND)/final_fast.spef $(VIEWS)/sav_fast.spef
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/
	ls -l $(VIEWS)
