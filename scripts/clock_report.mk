# Included by the top Makefile after flow/flow.mk, whose FLOW_ENV it uses.

CLOCK_REPORT_OPENROAD = $(FLOW_ENV) openroad -no_init -no_splash -exit -threads 2

.PHONY: clock-report clock-report-bad port-window port-window-bad

# CLOCK REPORT ON THE EXTRACTED ROUTE
clock-report:
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	rm -f $(FLOW_BUILD)/reports/clock_report.txt
	cd $(PTW_ROOT) && CLOCK_REPORT_ODB=$(FLOW_BUILD)/final.odb CLOCK_REPORT_PARASITICS=$(FLOW_BUILD)/final.spef \
	    CLOCK_REPORT_FILE=$(FLOW_BUILD)/reports/clock_report.txt CLOCK_REPORT_LABEL=extracted \
	    $(CLOCK_REPORT_OPENROAD) scripts/clock_report_db.tcl > $(FLOW_BUILD)/logs/clock_report.log 2>&1 \
	    || (tail -5 $(FLOW_BUILD)/logs/clock_report.log; exit 1)
	cat $(FLOW_BUILD)/reports/clock_report.txt

# The placed database has ideal clocks, so the report must stop on the
# first of them and write nothing.
clock-report-bad:
	mkdir -p $(FLOW_BUILD)/logs
	rm -f $(FLOW_BUILD)/reports/clock_report_bad.txt
	cd $(PTW_ROOT) && ! CLOCK_REPORT_ODB=$(FLOW_BUILD)/5_place.odb CLOCK_REPORT_PARASITICS=placement \
	    CLOCK_REPORT_FILE=$(FLOW_BUILD)/reports/clock_report_bad.txt CLOCK_REPORT_LABEL=placed \
	    $(CLOCK_REPORT_OPENROAD) scripts/clock_report_db.tcl > $(FLOW_BUILD)/logs/clock_report_bad.log 2>&1
	grep -F 'clock_report: clk_core is ideal' $(FLOW_BUILD)/logs/clock_report_bad.log
	test ! -e $(FLOW_BUILD)/reports/clock_report_bad.txt

# PORT REGISTER WINDOW ON THE GLOBAL ROUTE
# The global-route stage stops on the same check. The bad case plants
# four BUFx2 ahead of one port register's clock pin, on placement
# estimates since their nets have no route, and the check must stop.
PORT_WINDOW_RUN = CLOCK_REPORT_ODB=$(FLOW_BUILD)/7_1_groute.odb CLOCK_REPORT_PARASITICS=global_routing \
    CLOCK_REPORT_WINDOW=1 CLOCK_REPORT_LABEL='global route'

port-window:
	mkdir -p $(FLOW_BUILD)/logs
	cd $(PTW_ROOT) && $(PORT_WINDOW_RUN) CLOCK_REPORT_FILE=$(FLOW_BUILD)/reports/port_window.txt \
	    $(CLOCK_REPORT_OPENROAD) scripts/clock_report_db.tcl > $(FLOW_BUILD)/logs/port_window.log 2>&1 \
	    || (tail -5 $(FLOW_BUILD)/logs/port_window.log; exit 1)
	grep '^PTW: ' $(FLOW_BUILD)/logs/port_window.log

port-window-bad:
	mkdir -p $(FLOW_BUILD)/logs
	cd $(PTW_ROOT) && ! $(PORT_WINDOW_RUN) CLOCK_REPORT_PARASITICS=placement CLOCK_REPORT_LABEL=planted CLOCK_REPORT_PLANT_LATE=1 CLOCK_REPORT_FILE=$(FLOW_BUILD)/reports/port_window_bad.txt \
	    $(CLOCK_REPORT_OPENROAD) scripts/clock_report_db.tcl > $(FLOW_BUILD)/logs/port_window_bad.log 2>&1
	grep -F 'clock_report: planted four BUFx2' $(FLOW_BUILD)/logs/port_window_bad.log
	grep -E 'check_port_window: planted holds port registers outside .* at: clk_core ss' $(FLOW_BUILD)/logs/port_window_bad.log
