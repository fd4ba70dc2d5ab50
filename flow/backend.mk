BUILD_BACKEND ?= build/backend
KLAYOUT ?= klayout

export BUILD_BACKEND

.PHONY: scan cts route eco final clock-insertion clock-skew views floorplan-note timing-excerpts

scan: $(BUILD_BACKEND)/scan.odb
cts: $(BUILD_BACKEND)/cts.odb
route: $(BUILD_BACKEND)/final.odb
eco: $(BUILD_BACKEND)/eco.odb
final: $(BUILD_BACKEND)/final.gds $(BUILD_BACKEND)/final.png

# content stamps
BACKEND_INPUTS_scan = $(BUILD)/place.hash flow/scan.tcl
BACKEND_INPUTS_cts = $(BUILD_BACKEND)/scan.hash flow/cts.tcl flow/scan_order.tcl constraints/func.sdc
BACKEND_INPUTS_route = $(BUILD_BACKEND)/cts.hash flow/route.tcl flow/route_fill.tcl constraints/func.sdc
BACKEND_INPUTS_eco = $(BUILD_BACKEND)/route.hash flow/extract.tcl flow/eco.tcl flow/clock_balance.tcl flow/eco_route.tcl \
	flow/eco_resume.tcl flow/unrouted_nets.tcl flow/hold.tcl constraints/func.sdc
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
# The stage writes route.odb, then final.odb and final.def in a second session, which routes the nets of any
# markers against the grid again and fills the rows.
$(BUILD_BACKEND)/final.odb: $(BUILD_BACKEND)/route.hash $(BUILD_BACKEND)/cts.odb
	$(OPENROAD) -log $(BUILD_BACKEND)/route.log flow/route.tcl
	$(OPENROAD) -log $(BUILD_BACKEND)/route_fill.log flow/route_fill.tcl

# The ECO keeps the routed database as it is when nothing needs repair. Its hold pass works on the extraction of the
# rerouted wires, made in a session of its own as before the repair. When the incremental route fails, its route is
# resumed in a fresh session on the nets of its markers (flow/eco_resume.tcl), because a route started after a failed
# one in the same session stalled (runs signoff-05 and clock-05) and a fresh one converged (run eco-06); only when that
# fails too does the stage run again with every signal net rerouted.
$(BUILD_BACKEND)/eco.odb: $(BUILD_BACKEND)/eco.hash $(BUILD_BACKEND)/final.odb
	EXTRACT_DB=$(BUILD_BACKEND)/final.odb EXTRACT_SPEF=$(BUILD_BACKEND)/final.spef \
		$(OPENROAD) -log $(BUILD_BACKEND)/extract.log flow/extract.tcl
	rm -f $(BUILD_BACKEND)/eco_failed.odb
	$(OPENROAD) -log $(BUILD_BACKEND)/eco.log flow/eco.tcl \
		|| $(OPENROAD) -log $(BUILD_BACKEND)/eco_resume.log flow/eco_resume.tcl \
		|| ECO_ROUTE=full $(OPENROAD) -log $(BUILD_BACKEND)/eco_full.log flow/eco.tcl
	EXTRACT_DB=$(BUILD_BACKEND)/eco_routed.odb EXTRACT_SPEF=$(BUILD_BACKEND)/eco_routed.spef \
		$(OPENROAD) -log $(BUILD_BACKEND)/extract_routed.log flow/extract.tcl
	$(OPENROAD) -log $(BUILD_BACKEND)/hold.log flow/hold.tcl

# netlist, parasitics, stream and picture
LAYOUT_PICTURE = taskset -c $(CPUS) $(PYTHON_EXE) flow/layout_picture.py

$(BUILD_BACKEND)/final.gds: $(BUILD_BACKEND)/final.hash $(BUILD_BACKEND)/eco.odb
	$(OPENROAD) -log $(BUILD_BACKEND)/finish.log flow/finish.tcl
	taskset -c $(CPUS) $(KLAYOUT) -zz -r flow/stream.py -rd def_file=$(BUILD_BACKEND)/eco.def -rd gds_file=$@ \
		> $(BUILD_BACKEND)/stream.log 2>&1

# The picture is a target of its own, so that a failure to draw it stops no sign-off.
$(BUILD_BACKEND)/final.png: $(BUILD_BACKEND)/final.gds flow/layout_picture.py
	$(LAYOUT_PICTURE) $(BUILD_BACKEND)/eco.def $@ > $(BUILD_BACKEND)/picture.log 2>&1

# worst setup and hold path of each mode at SS and FF on the final netlist and SPEF, one corner a session
TIMING_EXCERPTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD_BACKEND)/timing/$(mode)_$(corner).txt))

timing-excerpts: $(TIMING_EXCERPTS)

$(BUILD_BACKEND)/timing/%.txt: $(BUILD_BACKEND)/final.gds scripts/worst_paths.tcl
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$@ \
		taskset -c $(CPUS) sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/worst_paths.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }

# clock checks on the routed database
# One run measures, then the insertion delay and the skew are judged as two checks, so that a listed insertion miss
# waives nothing else. CLOCK_FIGURES can name another figures file, such as a case of tests/cases.
CLOCK_FIGURES ?= $(BUILD_BACKEND)/clock_figures.txt

$(BUILD_BACKEND)/clock_figures.txt: $(BUILD_BACKEND)/eco.odb scripts/clock_report.tcl constraints/func.sdc
	CLOCK_DB=$(BUILD_BACKEND)/eco.odb CLOCK_FIGURES=$@ $(OPENROAD) -log $(BUILD_BACKEND)/clock_report.log \
		scripts/clock_report.tcl

clock-insertion clock-skew: clock-%: $(CLOCK_FIGURES)
	$(PYTHON) scripts/clock_check.py $* $(CLOCK_FIGURES)

# hand-off views
VIEWS = $(BUILD_BACKEND)/views
VIEW_FILES = $(addprefix $(VIEWS)/,sav.gds sav.lef sav_slow_late.lib sav_slow_early.lib sav_fast_late.lib \
	sav_fast_early.lib sav.v sav_physical.v sav_slow.spef sav_fast.spef sav_func.sdc sav_shift.sdc func.sdc shift.sdc \
	view_arcs_slow.txt view_arcs_fast.txt)
STA = taskset -c $(CPUS) sta -no_init -no_splash -exit -threads $(NUM_CORES)

views: $(VIEW_FILES)

$(VIEWS)/sav_slow_nominal.lib $(VIEWS)/sav.lef $(VIEWS)/sav_func.sdc $(VIEWS)/sav_physical.v &: \
		$(BUILD_BACKEND)/final.gds flow/views.tcl constraints/func.sdc
	@mkdir -p $(VIEWS)
	CORNER=slow $(OPENROAD) -log $(VIEWS)/slow.log flow/views.tcl

$(VIEWS)/sav_fast_nominal.lib: $(BUILD_BACKEND)/final.gds flow/views.tcl constraints/func.sdc
	@mkdir -p $(VIEWS)
	CORNER=fast $(OPENROAD) -log $(VIEWS)/fast.log flow/views.tcl

# late and early views from the nominal one and flat timing with the derates
$(VIEWS)/sav_%_late.lib $(VIEWS)/sav_%_early.lib: $(VIEWS)/sav_%_nominal.lib $(BUILD_BACKEND)/final.gds \
		flow/view_derates.tcl
	CORNER=$* $(STA) flow/view_derates.tcl > $(VIEWS)/view_derates_$*.log 2>&1 \
		|| { tail -20 $(VIEWS)/view_derates_$*.log; rm -f $(VIEWS)/sav_$*_late.lib $(VIEWS)/sav_$*_early.lib; exit 1; }

$(VIEWS)/sav_shift.sdc: $(BUILD_BACKEND)/final.gds flow/views.tcl constraints/shift.sdc
	@mkdir -p $(VIEWS)
	CORNER=slow MODE=shift $(OPENROAD) -log $(VIEWS)/shift.log flow/views.tcl

$(VIEWS)/sav.gds: $(BUILD_BACKEND)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/sav.v: $(BUILD_BACKEND)/final.gds
	@mkdir -p $(VIEWS)
	cp $(BUILD_BACKEND)/final.v $@

$(VIEWS)/sav_%.spef: $(BUILD_BACKEND)/final.gds
	@mkdir -p $(VIEWS)
	cp $(BUILD_BACKEND)/final_$*.spef $@

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

# views against flat timing, three port arcs for setup and hold
$(VIEWS)/view_arcs_%.txt: $(VIEWS)/sav_%_late.lib $(VIEWS)/sav_%_early.lib $(BUILD_BACKEND)/final.gds \
		scripts/view_arcs.tcl
	CORNER=$* LIMIT_PS=10 $(STA) scripts/view_arcs.tcl > $(VIEWS)/view_arcs_$*.log 2>&1 \
		|| { tail -20 $(VIEWS)/view_arcs_$*.log; rm -f $@; exit 1; }

# the same comparison on the nominal view must fail
.PHONY: view-arcs-bad
view-arcs-bad: $(VIEWS)/sav_slow_nominal.lib $(BUILD_BACKEND)/final.gds scripts/view_arcs.tcl
	! CORNER=slow LIMIT_PS=10 VIEW_LATE=$< VIEW_EARLY=$< RESULT=$(VIEWS)/view_arcs_slow_nominal.txt $(STA) \
		scripts/view_arcs.tcl > $(VIEWS)/view_arcs_slow_nominal.log 2>&1

# floorplan note: bank placement, latency, clock, grid and pins measured on the routed database, and the floorplan
# picture drawn from the grid database before placement
# The latency table is written even when a bank misses, so that the note shows the miss.
FLOORPLAN_DIR = $(BUILD_BACKEND)/floorplan
FLOORPLAN_TIMING = DB=$(BUILD_BACKEND)/eco.odb SPEF=$(BUILD_BACKEND)/final_slow.spef

.PHONY: floorplan-picture
floorplan-picture: $(BUILD)/pdn.odb scripts/floorplan_picture.tcl scripts/floorplan_picture.py
	@mkdir -p $(FLOORPLAN_DIR)
	DB=$(BUILD)/pdn.odb OUT=$(FLOORPLAN_DIR)/shapes.txt $(OPENROAD) -log $(FLOORPLAN_DIR)/picture.log \
		scripts/floorplan_picture.tcl
	taskset -c $(CPUS) $(PYTHON_EXE) scripts/floorplan_picture.py $(FLOORPLAN_DIR)/shapes.txt \
		doc/images/sav_floorplan.png

floorplan-note: $(BUILD_BACKEND)/final.gds floorplan-picture scripts/floorplan_note.tcl scripts/bank_latency.tcl
	@mkdir -p $(FLOORPLAN_DIR)
	$(FLOORPLAN_TIMING) CORNER=slow OUT=$(FLOORPLAN_DIR)/latency.txt $(OPENROAD) -log $(FLOORPLAN_DIR)/latency.log \
		scripts/bank_latency.tcl || true
	$(FLOORPLAN_TIMING) LATENCY=$(FLOORPLAN_DIR)/latency.txt OUT=doc/floorplan_measured.inc $(OPENROAD) \
		-log $(FLOORPLAN_DIR)/note.log scripts/floorplan_note.tcl
