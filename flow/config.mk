# DESIGN
export DESIGN_NAME = ptw
export DESIGN_NICKNAME = ptw
export PLATFORM = asap7

PTW_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PTW_DESIGN_JSON ?= $(PTW_ROOT)/design.json
PTW_JSON_LIST := cd $(PTW_ROOT) && python3 -c 'import json, os, sys; \
    d = json.load(open(sys.argv[1])); print(" ".join(os.path.abspath(f) for f in (d.get(sys.argv[2]) or [])))' \
    $(PTW_DESIGN_JSON)

export VERILOG_FILES := $(shell $(PTW_JSON_LIST) files)
export VERILOG_INCLUDE_DIRS := $(shell $(PTW_JSON_LIST) inc)
export SDC_FILE = $(PTW_ROOT)/flow/sdc/ptw.sdc

# SYNTHESIS
# Yosys maps at the slow corner, the one that sets the clock.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT

# The stock adder map (FAx1, HAxp5) and yosys's own ABC pass before
# mapping gave slow logic at this size, so both are off.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# MACROS
PTW_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(PTW_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(PTW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The port drivers are the RVT BUFx2, so the RVT buffer views are read as
# well, with the RVT sequential view that the same library set needs. RVT stays out of mapping through DONT_USE_CELLS.
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
