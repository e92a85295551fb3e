# Included by the top Makefile after flow/flow.mk, whose FLOW_ENV it uses.

FINAL_ODB ?= build/flow/final.odb
FINAL_SPEF ?= $(basename $(FINAL_ODB)).spef
OWN_ODB_BUILD = build/own_odb
OWN_ODB_OPENROAD = $(FLOW_ENV) openroad -no_init -no_splash -exit -threads 4

.PHONY: check-collar check-collar-bad check-targets check-targets-bad

# COLLAR PATHS
check-collar:
	cd $(PTW_ROOT) && CHECK_FINAL=$(FINAL_ODB) $(OWN_ODB_OPENROAD) scripts/check_collar.tcl

# The bad netlist must fail on its two deep inputs and its gated read data,
# and only there.
check-collar-bad:
	mkdir -p $(PTW_ROOT)/$(OWN_ODB_BUILD)
	cd $(PTW_ROOT) && ! CHECK_FINAL=tests/cases/collar_bad/ptw_bad.v \
	    $(OWN_ODB_OPENROAD) scripts/check_collar.tcl > $(OWN_ODB_BUILD)/collar_bad.log 2>&1
	cd $(PTW_ROOT) && grep -E '^(PASS|FAIL)' $(OWN_ODB_BUILD)/collar_bad.log && \
	for expected in '^FAIL +inputs +2 over .*addr_in\[0\] through 2' '^FAIL +inputs +2 over .*wd_in\[0\] through 2' \
	        '^FAIL +read-data +1 BIST gates: u_rdata_gate ' '^PASS +collars' '^3 passed, 2 failed$$'; do \
	    grep -Eq "$$expected" $(OWN_ODB_BUILD)/collar_bad.log || { echo "collar_bad: no line matches $$expected"; exit 1; }; \
	done

# TARGETS
check-targets:
	mkdir -p $(PTW_ROOT)/$(OWN_ODB_BUILD)
	cd $(PTW_ROOT) && CHECK_FINAL=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) CHECK_REPORT=$(OWN_ODB_BUILD)/targets.rpt \
	    FLOW_SDC=$(PTW_ROOT)/flow/sdc/ptw_func.sdc $(OWN_ODB_OPENROAD) scripts/check_targets.tcl

# The bad layout must fail the SLVT share, the south pins, the layers and
# the macro clock arrival.
check-targets-bad:
	mkdir -p $(PTW_ROOT)/$(OWN_ODB_BUILD)
	cd $(PTW_ROOT) && ! CHECK_FINAL=tests/cases/targets_bad/ptw_bad.def CHECK_REPORT=$(OWN_ODB_BUILD)/targets_bad.rpt \
	    FLOW_SDC=$(PTW_ROOT)/tests/cases/targets_bad/ptw_bad.sdc \
	    $(OWN_ODB_OPENROAD) scripts/check_targets.tcl > $(OWN_ODB_BUILD)/targets_bad.log 2>&1
	cd $(PTW_ROOT) && cat $(OWN_ODB_BUILD)/targets_bad.rpt && \
	for expected in '^FAIL +slvt +3 of 8' '^FAIL +south-pins .*miss_valid on M4' '^FAIL +routing .*miss_valid on M8' \
	        '^FAIL +clocks .*u_macro/clk at ss' '^0 passed, 4 failed$$'; do \
	    grep -Eq "$$expected" $(OWN_ODB_BUILD)/targets_bad.rpt || { echo "targets_bad: no line matches $$expected"; exit 1; }; \
	done
