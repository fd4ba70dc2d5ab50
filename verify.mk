# verification and sign-off targets, included by the Makefile

PYTHON ?= python3
SIGNOFF_CONFIG = signoff/sav.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= 4

.PHONY: bench function model cases early ci xcheck xcheck-bad scan-shift scan-shift-bad latency latency-bad \
	slvt-share slvt-share-bad drc-markers signoff workload-7 workload-7-bad own-verdict-cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

model:
	$(PYTHON) -m model.sav_model
	$(PYTHON) -m model.capacity
	$(PYTHON) -m model.bank_load
	$(PYTHON) -m model.lane_contexts

# the committed vectors must be what the generator writes
cases:
	@mkdir -p build/cases
	$(PYTHON) -m model.gen_cases build/cases/vectors.mem
	cmp build/cases/vectors.mem tests/cases/vectors.mem

# four-state reset simulation in Icarus: no control output unknown once each reset has acted
XCHECK_DIR = build/xcheck
XCHECK_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

xcheck:
	@mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -o $(XCHECK_DIR)/sav.vvp -s reset_xcheck scripts/reset_xcheck.sv $(XCHECK_RTL) sim/*.sv $(XCHECK_CELLS) > $(XCHECK_DIR)/build.log 2>&1
	vvp -n $(XCHECK_DIR)/sav.vvp > $(XCHECK_DIR)/run.log 2>&1
	grep XCHECK $(XCHECK_DIR)/run.log
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/run.log

# the same check on a copy whose desc_ready has no reset value must fail
xcheck-bad:
	@rm -rf $(XCHECK_DIR)/bad
	@mkdir -p $(XCHECK_DIR)/bad
	cp -r rtl $(XCHECK_DIR)/bad/
	sed -i -f tests/cases/xcheck_no_ready_reset.sed $(XCHECK_DIR)/bad/rtl/desc_ingress.sv
	! cmp -s rtl/desc_ingress.sv $(XCHECK_DIR)/bad/rtl/desc_ingress.sv
	iverilog -g2012 -o $(XCHECK_DIR)/bad/sav.vvp -s reset_xcheck scripts/reset_xcheck.sv $(addprefix $(XCHECK_DIR)/bad/,$(XCHECK_RTL)) sim/*.sv $(XCHECK_CELLS) > $(XCHECK_DIR)/bad/build.log 2>&1
	vvp -n $(XCHECK_DIR)/bad/sav.vvp > $(XCHECK_DIR)/bad/run.log 2>&1
	grep -q "^XCHECK FAIL" $(XCHECK_DIR)/bad/run.log

# workload run with seven-cycle returns, three spare stations on every bank
# The simulator exits 0 on a failed bench, so the log is read for the pass lines and the figure.
WORKLOAD7_DIR = build/workload7
WORKLOAD7_STATIONS = 3
WORKLOAD7_EDGES = 7
WORKLOAD7_BENCH = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
VERILATOR_FLAGS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	-Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench --top-module sav_tb -o bench --x-initial unique \
	--x-assign unique --output-groups 1 --output-split-cfuncs 1000 -Itb -Irtl

workload-7:
	@rm -rf $(WORKLOAD7_DIR)
	@mkdir -p $(WORKLOAD7_DIR)
	verilator $(VERILATOR_FLAGS) -DSAV_RETURN_STATIONS=$(WORKLOAD7_STATIONS) --Mdir $(WORKLOAD7_DIR)/obj sim/*.sv sim/cells/*.sv \
	  $(XCHECK_RTL) $(WORKLOAD7_BENCH) tb/return_check.sv > $(WORKLOAD7_DIR)/build.log 2>&1 || { tail -20 $(WORKLOAD7_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(WORKLOAD7_DIR)/obj -f Vbench.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(WORKLOAD7_DIR)/build.log 2>&1 || { tail -20 $(WORKLOAD7_DIR)/build.log; exit 1; }
	$(WORKLOAD7_DIR)/obj/bench +verilator+seed+1 +test=workload +period_ns=1 +return_edges=$(WORKLOAD7_EDGES) > $(WORKLOAD7_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -E "^(FIGURE|SUMMARY|BENCH|RETURN)" $(WORKLOAD7_DIR)/run.log; \
	figure=$$(sed -n "s/^FIGURE verdicts_per_kcycle \([0-9][0-9]*\)$$/\1/p" $(WORKLOAD7_DIR)/run.log); \
	if [ $$status != 0 ] || [ -z "$$figure" ] || grep -q "BENCH FAIL\|RETURN FAIL" $(WORKLOAD7_DIR)/run.log || \
	  ! grep -q "^BENCH PASS" $(WORKLOAD7_DIR)/run.log || ! grep -q "^RETURN PASS" $(WORKLOAD7_DIR)/run.log; then \
	  echo "workload-7: failed, see $(WORKLOAD7_DIR)/run.log"; exit 1; \
	fi; \
	echo "workload-7: $$figure verdicts per 1,000 cycles with $(WORKLOAD7_EDGES)-cycle returns"

# the same run with four-cycle returns must fail
workload-7-bad:
	! $(MAKE) --no-print-directory workload-7 WORKLOAD7_STATIONS=0 WORKLOAD7_DIR=$(WORKLOAD7_DIR)-bad

# shift through every scan chain of the stitched netlist
SCAN_DB ?= $(BUILD_BACKEND)/eco.odb
SCAN_CHAINS ?= $(BUILD_BACKEND)/scan_order.txt
SCAN_DIR = build/scan_shift

$(SCAN_DIR)/netlist.v: $(SCAN_DB)
	@mkdir -p $(SCAN_DIR)
	DB=$(SCAN_DB) NETLIST=$@ openroad -no_init -no_splash -exit scripts/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1

scan-shift: $(SCAN_DIR)/netlist.v
	$(PYTHON) scripts/scan_shift.py $(SCAN_DIR)/netlist.v $(SCAN_CHAINS) $(SCAN_DIR)/good

# the same shift with two flops of one chain listed in each other's place must fail
scan-shift-bad: $(SCAN_DIR)/netlist.v
	awk -f tests/cases/scan_swap.awk $(SCAN_CHAINS) > $(SCAN_DIR)/bad_chains.txt
	! $(PYTHON) scripts/scan_shift.py $(SCAN_DIR)/netlist.v $(SCAN_DIR)/bad_chains.txt $(SCAN_DIR)/bad

# read latency of every bank: four register edges from issue to return, each stage with its slack
# The routed database is timed on its extraction once the final stage has written it, and on the placement estimate
# before that.
LATENCY_DB ?= $(BUILD_BACKEND)/eco.odb
LATENCY_SPEF ?= $(wildcard $(BUILD_BACKEND)/final_slow.spef)
LATENCY_DIR = build/latency

latency:
	@mkdir -p $(LATENCY_DIR)
	DB=$(LATENCY_DB) $(if $(LATENCY_SPEF),SPEF=$(LATENCY_SPEF)) OUT=$(LATENCY_DIR)/slow.txt CORNER=slow openroad -no_init -no_splash -exit scripts/bank_latency.tcl > $(LATENCY_DIR)/slow.log 2>&1 || { tail -30 $(LATENCY_DIR)/slow.log; exit 1; }
	cat $(LATENCY_DIR)/slow.txt

# the same check against a bound of three cycles must fail
latency-bad:
	@mkdir -p $(LATENCY_DIR)
	! DB=$(LATENCY_DB) OUT=$(LATENCY_DIR)/bad.txt BOUND=3 openroad -no_init -no_splash -exit scripts/bank_latency.tcl > $(LATENCY_DIR)/bad.log 2>&1

early: $(BUILD)/global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/global.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

ci:
	$(MAKE) function
	$(MAKE) cases
	$(MAKE) xcheck
	$(MAKE) xcheck-bad
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) workload-7
	$(MAKE) workload-7-bad
	$(MAKE) own-verdict-cases
	@echo "ci: 9 passed, 0 failed"

# share of SLVT cells on the final database
SLVT_DB ?= $(BUILD_BACKEND)/eco.odb

slvt-share:
	DB=$(SLVT_DB) openroad -no_init -no_splash -exit scripts/slvt_share.tcl

# the same count against a limit of 5% must fail
slvt-share-bad:
	! DB=$(SLVT_DB) SLVT_LIMIT_PCT=5 openroad -no_init -no_splash -exit scripts/slvt_share.tcl

# markers of the failed DRC rules judged again on the whole GDS
# The command's DRC windows hold only the shapes that touch each window, so a via at a window's edge is judged without
# the patch or wire beyond it. Each marker is checked again with the kit's deck on a clip of the whole layout around it.
DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc

drc-markers:
	taskset -c $(CPUS) $(PYTHON_EXE) scripts/drc_markers.py $(BUILD_BACKEND)/final.gds $(SIGNOFF_OUT)/sav $(DRC_DECK) \
		$(SIGNOFF_OUT)/drc_markers.txt

# whole sign-off
# The flow is built from whatever the build folder lacks, then the command and the project's own checks run side by
# side. An own check's failure is open only when signoff/pending lists it with a figure, the check's log gives that
# one miss and no other failure, and the miss is no later than the figure (scripts/own_verdict.py). The target fails
# on anything else; a listed check that passes is printed as a stale row.
OWN_CHECKS = scan-shift xcheck clock-insertion clock-skew latency slvt-share check-floorplan
SIGNOFF_FLAGS ?=

# own checks $(2) into folder $(1), with make arguments $(3)
define own_checks
for check in $(2); do \
  if $(MAKE) --no-print-directory $$check $(3) > $(1)/own/$$check.log 2>&1; then result=pass; else result=fail; fi; \
  echo "$$check $$result" | tee -a $(1)/own.txt; \
done
endef

signoff: $(BUILD_BACKEND)/final.gds
	@rm -rf $(SIGNOFF_OUT)/own $(SIGNOFF_OUT)/own.txt
	@mkdir -p $(SIGNOFF_OUT)/own
	@signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/sav $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/sav.log 2>&1 & \
	command_pid=$$!; \
	$(call own_checks,$(SIGNOFF_OUT),$(OWN_CHECKS) views); \
	wait $$command_pid; \
	$(call own_checks,$(SIGNOFF_OUT),drc-markers); \
	verdict=$$(grep "^SIGNOFF " $(SIGNOFF_OUT)/sav.log | tail -1); \
	echo "$${verdict:-SIGNOFF ERROR: no verdict in $(SIGNOFF_OUT)/sav.log}"; \
	$(PYTHON) scripts/own_verdict.py $(SIGNOFF_OUT) signoff/pending; \
	own=$$?; \
	case "$$verdict" in \
	  "SIGNOFF PASS"*) state=pass ;; \
	  "SIGNOFF OPEN"*) state=open ;; \
	  *) state=fail ;; \
	esac; \
	case $$own in \
	  0) ;; \
	  3) if [ $$state = pass ]; then state=open; fi ;; \
	  *) state=fail ;; \
	esac; \
	echo "make signoff: $$state"; \
	[ $$state != fail ]

# the clock checks of make signoff on figures files, with the rows of signoff/pending
# Each case names the line that the verdict must print. The bad cases must fail although a row for the clock
# insertion delay stands, and the case at the listed figure must be open.
OWN_VERDICT_DIR = build/own_verdict
OWN_VERDICT_CASES = clock_skew_over clock_insertion_late clock_sink_missing clock_listed

own-verdict-cases:
	@for case in $(OWN_VERDICT_CASES); do \
	  folder=$(OWN_VERDICT_DIR)/$$case; \
	  rm -rf $$folder; \
	  mkdir -p $$folder/own; \
	  $(call own_checks,$$folder,clock-insertion clock-skew,CLOCK_FIGURES=tests/cases/$$case.txt) > /dev/null; \
	  $(PYTHON) scripts/own_verdict.py $$folder signoff/pending > $$folder/verdict.txt; \
	  status=$$?; \
	  expected=$$(sed -n "s/^# expect: //p" tests/cases/$$case.txt); \
	  final=$$(sed -n "s/^# final: //p" tests/cases/$$case.txt); \
	  if [ -z "$$expected" ] || [ -z "$$final" ] || ! grep -qxF "$$expected" $$folder/verdict.txt || \
	    ! grep -qxF "$$final" $$folder/verdict.txt || { [ "$$final" = "own checks: fail" ] && [ $$status != 1 ]; } || \
	    { [ "$$final" = "own checks: open" ] && [ $$status != 3 ]; }; then \
	    echo "$$case: unexpected verdict (status $$status)"; cat $$folder/verdict.txt; exit 1; \
	  fi; \
	  echo "$$case: $$expected; $$final"; \
	done
