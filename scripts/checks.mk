SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
CHECKS := build/checks
CHECK_FACE_ODB ?= build/hxe_face/final/final.odb
CHECK_TOP_ODB ?= build/hxe_top/final/final.odb
CHECK_OPENROAD := openroad -threads 2 -no_init -exit

SLVT_LIMIT ?= 32
UTILIZATION_LOW ?= 51
UTILIZATION_HIGH ?= 55
CHANNEL_LIMIT ?= 12

# The checks read the final databases unless told otherwise. They have no
# prerequisites, so that a check never rebuilds a level on its way; a missing database fails it.
.PHONY: checks check-xprop check-scan check-scan-top check-slvt check-utilization check-channels check-ir \
  check-flat-timing check-floorplan-final check-bist check-view-early check-status-order check-crossing-order
checks: check-xprop check-scan check-scan-top check-slvt check-utilization check-channels check-ir check-flat-timing \
  check-floorplan-final check-bist check-view-early check-status-order check-crossing-order

check-xprop:
	@mkdir -p $(CHECKS)/xprop
	CHECK_ODB=$(CHECK_FACE_ODB) CHECK_NETLIST=$(CHECKS)/xprop/hxe_face.v \
	  $(CHECK_OPENROAD) scripts/write_netlist.tcl 2>&1 | grep -E '^(netlist|FAIL|Error)'
	CHECK_ODB=$(CHECK_TOP_ODB) CHECK_NETLIST=$(CHECKS)/xprop/hxe_top.v \
	  $(CHECK_OPENROAD) scripts/write_netlist.tcl 2>&1 | grep -E '^(netlist|FAIL|Error)'
	scripts/check_xprop.sh $(CHECKS)/xprop $(CHECKS)/xprop/hxe_face.v $(CHECKS)/xprop/hxe_top.v 2>&1 \
	  | tee $(CHECKS)/xprop.log

# STATUS ORDER ACROSS THE CLOCKS
# The APB registers, command crossing and exchange control in Verilator, each core-to-APB bit delayed by up
# to its set_max_delay bound in the SDC plus 200 ps of clock spread, and the end of every exchange and BIST
# swept against pclk in 50 ps steps. Runs in CI, in about 10 seconds.
STATUS_ORDER_SDC ?= flow/hxe_top/func.sdc

check-status-order:
	@mkdir -p $(CHECKS)
	scripts/check_status_order.sh $(CHECKS)/status_order $(STATUS_ORDER_SDC) 2>&1 | tee $(CHECKS)/status_order.log

# CROSSING ORDER ON THE LAYOUT
# The bench above proves the orders for arrivals at the first stages up to the SDC's bound plus 200 ps
# apart. On the final top, at each corner, the lead bit's latest arrival less the lag bit's earliest, each
# against its first stage's clock, must stay within that figure.
CROSSING_TOP_SPEF ?= build/hxe_top/final/hxe_top.spef
CROSSING_FACE_VIEWS ?= build/hxe_face/views

check-crossing-order:
	@mkdir -p $(CHECKS)/crossing_order
	for corner in slow typical fast; do \
	  CHECK_ODB=$(CHECK_TOP_ODB) CHECK_SPEF=$(CROSSING_TOP_SPEF) CHECK_CORNER=$$corner CHECK_SPREAD=200 \
	    HXE_FACE_VIEWS=$(CROSSING_FACE_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(CHECK_OPENROAD) scripts/check_crossing_order.tcl > $(CHECKS)/crossing_order/$$corner.log 2>&1; \
	  status=$$?; grep -E '^(pair|PASS|FAIL|Error)' $(CHECKS)/crossing_order/$$corner.log; \
	  grep -qE '^PASS ' $(CHECKS)/crossing_order/$$corner.log && [ $$status = 0 ] || exit 1; \
	done 2>&1 | tee $(CHECKS)/crossing_order.log

# SCAN_NETLIST replaces the netlist written from the database, for a netlist edited by hand.
check-scan:
	@mkdir -p $(CHECKS)
	scripts/check_scan.sh $(CHECKS)/scan $(CHECK_FACE_ODB) $(SCAN_NETLIST) 2>&1 | tee $(CHECKS)/scan.log

# The top's chains 0 to 35 run through the partitions, whose own trace and netlist come from check-scan.
check-scan-top: check-scan
	PARTITION_CHAINS=hxe_face=$(CHECKS)/scan/chains.txt PARTITION_NETLISTS=$(CHECKS)/scan/netlist.v \
	  scripts/check_scan.sh $(CHECKS)/scan_top $(CHECK_TOP_ODB) 2>&1 | tee $(CHECKS)/scan_top.log

# The partition's pins, macros, layers and chains on its final database, where every signal wire is read.
check-floorplan-final:
	@mkdir -p $(CHECKS)
	CHECK_ODB=$(CHECK_FACE_ODB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | grep -E '^(utilization|pair|pins|chain|scan|PASS|FAIL|Error)' | tee $(CHECKS)/floorplan_final.log

check-slvt:
	@mkdir -p $(CHECKS)
	for odb in $(CHECK_FACE_ODB) $(CHECK_TOP_ODB); do \
	  CHECK_ODB=$$odb CHECK_LIMIT=$(SLVT_LIMIT) $(CHECK_OPENROAD) scripts/check_slvt.tcl 2>&1 \
	    | grep -E '^(hxe|SLVT|PASS|FAIL|Error)' || exit 1; \
	done | tee $(CHECKS)/slvt.log

check-utilization:
	@mkdir -p $(CHECKS)
	CHECK_ODB=$(CHECK_FACE_ODB) CHECK_LOW=$(UTILIZATION_LOW) CHECK_HIGH=$(UTILIZATION_HIGH) \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl 2>&1 | grep -E '^(hxe|utilization|PASS|FAIL|Error)' \
	  | tee $(CHECKS)/utilization.log

check-channels:
	@mkdir -p $(CHECKS)
	CHECK_ODB=$(CHECK_TOP_ODB) CHECK_LIMIT=$(CHANNEL_LIMIT) $(CHECK_OPENROAD) scripts/check_channels.tcl 2>&1 \
	  | grep -E '^(spine|channel|PASS|FAIL|Error)' | tee $(CHECKS)/channels.log

# IR AT 1.25 TIMES PEAK
# Simulates the workload on both levels' netlists with Verilator for the peak window's activity, so it
# takes about half an hour and needs Verilator and Yosys besides OpenROAD.
check-ir:
	@mkdir -p $(CHECKS)
	scripts/ir_peak.sh $(CHECKS)/ir $(CHECK_FACE_ODB) $(CHECK_TOP_ODB) signoff/hxe_top.bumps.toml 2>&1 \
	  | tee $(CHECKS)/ir.log

# FLAT TIMING
# Both levels' final netlists, each partition copy's SPEF by -path, every corner and mode.
FLAT_TOP_FINAL ?= build/hxe_top/final
FLAT_FACE_VIEWS ?= build/hxe_face/views

check-flat-timing:
	@mkdir -p $(CHECKS)
	scripts/flat_timing.sh $(CHECKS)/flat_timing $(FLAT_TOP_FINAL)/hxe_top.v $(FLAT_TOP_FINAL)/hxe_top.spef \
	  $(FLAT_FACE_VIEWS)/hxe_face.v $(FLAT_FACE_VIEWS)/hxe_face.spef 2>&1 | tee $(CHECKS)/flat_timing.log

# BIST ON THE FINAL NETLISTS
# March C- through APB on all 24 macros, the top's netlist with the partition's, once clean and once with a
# stuck-at cell in one macro (BIST_FAULT, see scripts/check_bist.sh). Each takes a database or a netlist.
BIST_FACE ?= $(CHECK_FACE_ODB)
BIST_TOP ?= $(CHECK_TOP_ODB)

check-bist:
	@mkdir -p $(CHECKS)
	scripts/check_bist.sh $(CHECKS)/bist $(BIST_FACE) $(BIST_TOP) 2>&1 | tee $(CHECKS)/bist.log

# EARLY SIDE OF THE PARTITION'S TIMING VIEW
# The view's clock-to-output arcs are the latest nominal delays; the top's SDCs scale their early side by one
# derate. At each corner, the earliest arrival at every clocked output, in the view's own session, must not
# be earlier than the arc times that derate (scripts/view_early.py).
VIEW_EARLY_FACE ?= build/hxe_face
VIEW_EARLY_LOAD ?= 5

check-view-early:
	@mkdir -p $(CHECKS)/view_early
	set -o pipefail; derates=$$(grep -hoE 'set_timing_derate -early [0-9.]+ -cell_delay \$$face_models' \
	  flow/hxe_top/func.sdc flow/hxe_top/shift.sdc | awk '{print $$3}' | sort -u); \
	if [ $$(grep -c . <<< "$$derates") != 1 ] || [ $$(grep -hc 'cell_delay \$$face_models' flow/hxe_top/func.sdc flow/hxe_top/shift.sdc | paste -sd+ | bc) != 2 ]; then \
	  echo "FAIL the top's SDCs do not give the partitions' arcs one early derate: '$$derates'"; exit 1; fi; \
	for corner in slow typical fast; do \
	  VIEW_ODB=$(VIEW_EARLY_FACE)/final/final.odb VIEW_SPEF=$(VIEW_EARLY_FACE)/views/hxe_face.spef VIEW_CORNER=$$corner \
	    VIEW_OUT=$(CHECKS)/view_early/$$corner.txt $(CHECK_OPENROAD) scripts/view_early.tcl \
	    > $(CHECKS)/view_early/$$corner.log 2>&1 || { tail -5 $(CHECKS)/view_early/$$corner.log; exit 1; }; \
	  python3 scripts/view_early.py --liberty $(VIEW_EARLY_FACE)/views/hxe_face_$$corner.lib \
	    --arrivals $(CHECKS)/view_early/$$corner.txt --load $(VIEW_EARLY_LOAD) --early $$derates --label $$corner || exit 1; \
	done 2>&1 | tee $(CHECKS)/view_early.log
