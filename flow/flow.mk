# Included by the top Makefile; also runs alone as 'make -f flow/flow.mk TARGET'.

PTW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PTW_ROOT)/build/flow
PTW_DESIGN_JSON ?= $(PTW_ROOT)/design.json
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Runs repeat exactly only with a fixed thread count.
NUM_CORES := 8

# The platform's own DONT_USE_CELLS is assigned, not appended to, so the
# list goes on make's command line. DFFHQx4 has no scan twin, and RVT
# cells are read only for the port drivers.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(PTW_ROOT)/flow/config.mk \
    PTW_ROOT=$(PTW_ROOT) PTW_DESIGN_JSON=$(PTW_DESIGN_JSON) \
    WORK_HOME=$(FLOW_BUILD)/orfs NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)'

ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/ptw/base

FLOW_ENV = PTW_ROOT=$(PTW_ROOT) FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
    FLOW_DONT_USE='$(FLOW_DONT_USE)'
OPENROAD = $(FLOW_ENV) openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# OpenROAD prints a script's Tcl error on stdout only, not in its log, so
# stdout is kept beside the log (run R5 stopped in its tree stage with
# neither showing why).
FLOW_STAGE = mkdir -p $(FLOW_BUILD)/logs && cd $(PTW_ROOT) && $(2) \
    $(OPENROAD) -log $(FLOW_BUILD)/logs/$(1).log $(PTW_ROOT)/flow/$(1).tcl >$(FLOW_BUILD)/logs/$(1).stdout 2>&1 \
    || (tail -20 $(FLOW_BUILD)/logs/$(1).stdout; exit 1)

# CONTENT STAMPS
# A stage depends on the content of its scripts, not on their dates, so a
# fresh checkout beside a kept build folder rebuilds only what changed.
STAMPS = $(FLOW_BUILD)/stamps
stamp = $(foreach file,$(1),$(STAMPS)/$(file).sha1)

$(STAMPS)/%.sha1: FORCE
	@mkdir -p $(@D); sum=$$(sha1sum < $(PTW_ROOT)/$*); \
	    [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo "$$sum" > $@

FORCE:

FLOW_TCL = $(call stamp,flow/load.tcl flow/settings.tcl flow/sdc/ptw.sdc flow/sdc/ptw_func.sdc flow/sdc/ptw_shift.sdc)

# STAGES
# Synthesis follows the RTL files that design.json lists, not the bench
# entries beside them.
.PHONY: eco-check-bad FORCE synth floorplan pdn scan place gplace cts groute route eco final gds views ci-flow check-sdc check-floorplan check-floorplan-bad flow-image clean-flow

synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
scan: $(FLOW_BUILD)/4_scan.odb
gplace: $(FLOW_BUILD)/5_1_gplace.odb
place: $(FLOW_BUILD)/5_place.odb
cts: $(FLOW_BUILD)/6_cts.odb
groute: $(FLOW_BUILD)/7_1_groute.odb
route: $(FLOW_BUILD)/7_route.odb
eco: $(FLOW_BUILD)/7_eco.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# Timing views are named ptw_MODE_CORNER.
VIEW_MODES = func shift bist
VIEW_CORNERS = ss ff
VIEW_NAMES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),ptw_$(mode)_$(corner)))
views: $(foreach name,$(VIEW_NAMES),$(FLOW_BUILD)/views/$(name).lib)

$(FLOW_BUILD)/1_synth.odb: $(call stamp,flow/config.mk flow/sdc/ptw.sdc \
        $(shell cd $(PTW_ROOT) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PTW_DESIGN_JSON) 2>/dev/null))
	mkdir -p $(FLOW_BUILD)/logs
	$(ORFS_MAKE) synth > $(FLOW_BUILD)/logs/1_synth.log 2>&1 || (tail -30 $(FLOW_BUILD)/logs/1_synth.log; exit 1)
	cp $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/
	cp $(FLOW_BUILD)/orfs/reports/asap7/ptw/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.odb $(call stamp,flow/floorplan.tcl) $(FLOW_TCL)
	$(call FLOW_STAGE,floorplan)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb $(call stamp,flow/pdn.tcl) $(FLOW_TCL)
	$(call FLOW_STAGE,pdn)

$(FLOW_BUILD)/4_scan.odb: $(FLOW_BUILD)/3_pdn.odb $(call stamp,flow/scan.tcl) $(FLOW_TCL)
	$(call FLOW_STAGE,scan)

$(FLOW_BUILD)/5_1_gplace.odb: $(FLOW_BUILD)/4_scan.odb $(call stamp,flow/place.tcl flow/stitch.tcl flow/select_branches.tcl) $(FLOW_TCL)
	$(call FLOW_STAGE,place,PLACE_STOP=global)

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/4_scan.odb $(call stamp,flow/place.tcl flow/stitch.tcl flow/select_branches.tcl) $(FLOW_TCL)
	$(call FLOW_STAGE,place)

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/5_place.odb $(call stamp,flow/cts.tcl scripts/clock_report.tcl) $(FLOW_TCL)
	$(call FLOW_STAGE,cts)

$(FLOW_BUILD)/7_1_groute.odb: $(FLOW_BUILD)/6_cts.odb $(call stamp,flow/groute.tcl scripts/clock_report.tcl) $(FLOW_TCL)
	$(call FLOW_STAGE,groute)

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/7_1_groute.odb $(call stamp,flow/droute.tcl) $(FLOW_TCL)
	$(call FLOW_STAGE,droute)

# Extraction rewrites every wire, so the routed database is extracted in
# a session of its own ahead of the ECO.
$(FLOW_BUILD)/7_route.spef: $(FLOW_BUILD)/7_route.odb $(call stamp,flow/extract.tcl) $(FLOW_TCL)
	$(call FLOW_STAGE,extract,EXTRACT_INPUT=7_route.odb)

$(FLOW_BUILD)/7_eco.odb: $(FLOW_BUILD)/7_route.odb $(FLOW_BUILD)/7_route.spef \
        $(call stamp,flow/eco.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_splice.tcl flow/eco_check.tcl \
            flow/eco_time.tcl flow/eco_wires.tcl flow/sdc/ptw_bist.sdc) $(FLOW_TCL)
	$(call FLOW_STAGE,eco)

# The ECO check's own bad case: on a built ECO database, a wire planted
# 1 nm inside a clock rule's spacing must be found.
eco-check-bad: $(FLOW_BUILD)/7_eco.odb
	cd $(PTW_ROOT) && ECO_ROUND=1 ECO_TRY=bad ECO_CHECK_PLANT=1 ECO_CHECK_DB=$(FLOW_BUILD)/7_eco.odb \
	    $(OPENROAD) -log $(FLOW_BUILD)/logs/eco_check_bad.log $(PTW_ROOT)/flow/eco_check.tcl \
	    > $(FLOW_BUILD)/logs/eco_check_bad.stdout 2>&1
	@grep -q '^markers [0-9]* rule [1-9]' $(FLOW_BUILD)/eco/round1_check_bad.txt \
	    && echo "eco-check-bad: the planted wire was found" \
	    || (echo "eco-check-bad: the planted wire was not found"; exit 1)

# The final stage takes the ECO stage's database. The stage leaves none
# unless every round routed clean, passed its check of the spliced
# database, and met timing, slew and capacitance with no clock wire
# changed, so make stops there when it cannot close what fails. ECO=0
# takes the detailed route instead.
ECO ?= 1
FINISH_INPUT = $(if $(filter 1,$(ECO)),7_eco.odb,7_route.odb)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/$(FINISH_INPUT) $(call stamp,flow/finish.tcl scripts/clock_report.tcl) $(FLOW_TCL)
	$(call FLOW_STAGE,finish,FINISH_INPUT=$(FINISH_INPUT))

# HAND-OFF TIMING VIEWS AND ABSTRACT, ONE MODE AND CORNER A SESSION
# The abstract and the list of untimed ports are written in the session
# of the functional view at SS.
$(FLOW_BUILD)/views/ptw_%.lib: $(FLOW_BUILD)/final.odb $(call stamp,flow/views.tcl flow/sdc/ptw_bist.sdc) $(FLOW_TCL)
	mkdir -p $(FLOW_BUILD)/logs && cd $(PTW_ROOT) && \
	    FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) \
	    -log $(FLOW_BUILD)/logs/views_$*.log $(PTW_ROOT)/flow/views.tcl >$(FLOW_BUILD)/logs/views_$*.stdout 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/logs/views_$*.stdout; exit 1)

$(FLOW_BUILD)/views/ptw.lef $(FLOW_BUILD)/views/ptw_untimed_ports.txt: $(FLOW_BUILD)/views/ptw_func_ss.lib

# GDS
# KLayout's technology file finds the LEFs relative to the DEF's folder,
# so it is written into the build folder beside the DEF.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach m,fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(m).lef)
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FLOW_BUILD)/klayout.lyt \
	    --lef-files $(GDS_LEFS) --reference-dir $(FLOW_BUILD)
	# The macros' LEF views have no layout of their own.
	cd $(FLOW_BUILD) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ptw -rd in_def=$(FLOW_BUILD)/final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1)

# CHECKS
check-floorplan: $(FLOW_BUILD)/5_1_gplace.odb
	cd $(PTW_ROOT) && CHECK_FLOORPLAN=$(FLOW_BUILD)/2_floorplan.odb CHECK_PLACED=$< \
	    $(OPENROAD) scripts/check_floorplan.tcl

# One SDC on the placed design: ITEMS is 'names', 'endpoints' or 'endpoints supply'.
check-sdc: $(FLOW_BUILD)/5_1_gplace.odb
	mkdir -p $(FLOW_BUILD)/logs && cd $(PTW_ROOT) && CHECK_ODB=$< FLOW_SDC=$(PTW_ROOT)/$(SDC) CHECK_ITEMS='$(ITEMS)' \
	    $(OPENROAD) -log $(FLOW_BUILD)/logs/check_$(notdir $(basename $(SDC))).log flow/check_design.tcl >/dev/null

ci-flow:
	FLOW_BUILD=$(FLOW_BUILD) PTW_DESIGN_JSON=$(PTW_DESIGN_JSON) bash $(PTW_ROOT)/flow/ci_flow.sh

flow-image: $(FLOW_BUILD)/final.odb
	cd $(PTW_ROOT) && IMAGE_ODB=$< IMAGE_SHAPES=$(FLOW_BUILD)/final.shapes $(OPENROAD) flow/image.tcl >/dev/null
	klayout -zz -r $(PTW_ROOT)/flow/image.py -rd shapes=$(FLOW_BUILD)/final.shapes \
	    -rd png=$(FLOW_BUILD)/final.png -rd width=1600 -rd height=820

clean-flow:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/logs

# The floorplan check must reject the bad case kept in tests/cases.
check-floorplan-bad:
	cd $(PTW_ROOT) && ! CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	    CHECK_FLOORPLAN=tests/cases/floorplan_bad/ptw_bad.def CHECK_PLACED=tests/cases/floorplan_bad/ptw_bad.def \
	    $(OPENROAD) scripts/check_floorplan.tcl
