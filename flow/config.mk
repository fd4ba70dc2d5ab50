export PLATFORM = asap7
export DESIGN_NAME = sav
export DESIGN_NICKNAME = sav

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

# sources
export SYNTH_HDL_FRONTEND = slang
ifneq ($(wildcard $(DESIGN_JSON)),)
export VERILOG_FILES = $(addprefix $(dir $(DESIGN_JSON)),$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
else
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
endif
# The SEC-DED check-bit loops unroll past slang's default limit of 4000.
export SYNTH_SLANG_ARGS = --unroll-limit=1000000
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# macros
SRAM_MASTERS = fakeram7_2048x39 fakeram7_256x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)

# mapping at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# registers as written
# State machines keep their RTL encoding, since a recoded state register (the bank pointers went one-hot)
# has no partner in the comparison with the RTL.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_registers.tcl

# the stock adder map (FAx1, HAxp5) is slower than the adders that abc builds
export ADDER_MAP_FILE :=
