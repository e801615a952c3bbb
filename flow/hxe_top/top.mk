# Paths count from the repository's root, where make runs.
TOP_FLOW := flow/hxe_top
TOP_BUILD := build/hxe_top
FLOW_HOME ?= /opt/orfs/flow

# The face flow takes 8 threads while it runs; the top keeps to 4 until then.
TOP_THREADS ?= 4
HXE_FACE_VIEWS ?= build/hxe_face/views

# The platform overwrites DONT_USE_CELLS, so the full list goes on make's
# command line. DFFHQx4 has no scan twin, so flops must map to DFFHQN.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ENV := HXE_TOP_FLOW=$(TOP_FLOW) HXE_FACE_VIEWS=$(HXE_FACE_VIEWS) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_RESULTS=$(TOP_BUILD)
TOP_OPENROAD := openroad -no_init -exit -threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-bumps top-place top-image top-report top-cts top-global-route

# SYNTHESIS
top-synth: $(TOP_BUILD)/synth/1_synth.v

# ORFS gets absolute paths.
TOP_ORFS_BUILD = $(abspath $(TOP_BUILD))

$(TOP_BUILD)/synth/1_synth.v: $(call stamps,$(wildcard rtl/*.sv)) $(call stamps,$(TOP_FLOW)/config.mk) $(call stamps,$(TOP_FLOW)/func.sdc)
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_FLOW))/config.mk HXE_ROOT=$(CURDIR) \
	  RESULTS_DIR=$(TOP_ORFS_BUILD)/synth LOG_DIR=$(TOP_ORFS_BUILD)/logs \
	  REPORTS_DIR=$(TOP_ORFS_BUILD)/reports OBJECTS_DIR=$(TOP_ORFS_BUILD)/objects \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=$(TOP_THREADS) \
	  do-yosys-canonicalize do-yosys
	cp $(TOP_BUILD)/synth/1_2_yosys.v $@

# FLOORPLAN AND POWER GRID
top-floorplan: $(TOP_BUILD)/2_2_pdn.odb

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/synth/1_synth.v $(call stamps,$(TOP_FLOW)/floorplan.tcl) \
    $(call stamps,$(TOP_FLOW)/libraries.tcl) $(call stamps,$(TOP_FLOW)/func.sdc) $(HXE_FACE_VIEWS)/hxe_face.lef $(HXE_FACE_VIEWS)/hxe_face_slow.lib
	$(TOP_ENV) TOP_NETLIST=$< $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/logs/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/2_1_floorplan.log; exit 1; }

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_1_floorplan.odb $(call stamps,$(TOP_FLOW)/pdn.tcl)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(TOP_BUILD)/logs/2_2_pdn.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/2_2_pdn.log; exit 1; }

# The bump feed points for sign-off are committed; this remakes them from the grid.
top-bumps: $(TOP_BUILD)/2_2_pdn.odb $(TOP_FLOW)/bump_sources.tcl
	$(TOP_ENV) BUMP_SOURCES=signoff/hxe_top.bumps.toml \
	  $(TOP_OPENROAD) $(TOP_FLOW)/bump_sources.tcl

# SCAN FLOPS
$(TOP_BUILD)/2_3_scan.odb: $(TOP_BUILD)/2_2_pdn.odb $(call stamps,$(TOP_FLOW)/scan.tcl)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl > $(TOP_BUILD)/logs/2_3_scan.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/2_3_scan.log; exit 1; }

# PLACEMENT
top-place: $(TOP_BUILD)/3_2_place.odb

$(TOP_BUILD)/3_2_place.odb: $(TOP_BUILD)/2_3_scan.odb $(call stamps,$(TOP_FLOW)/place.tcl) $(call stamps,$(TOP_FLOW)/scan_stitch.tcl)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/3_place.log; exit 1; }

# CLOCK TREE
top-cts: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/4_1_cts_tree.odb: $(TOP_BUILD)/3_2_place.odb $(call stamps,$(TOP_FLOW)/cts.tcl) $(call stamps,$(TOP_FLOW)/scan_stitch.tcl) \
    $(call stamps,$(TOP_FLOW)/func.sdc)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl > $(TOP_BUILD)/logs/4_1_cts_tree.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/4_1_cts_tree.log; exit 1; }

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_1_cts_tree.odb $(call stamps,$(TOP_FLOW)/cts_repair.tcl) $(call stamps,$(TOP_FLOW)/func.sdc) \
    $(call stamps,$(TOP_FLOW)/shift.sdc)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/cts_repair.tcl > $(TOP_BUILD)/logs/4_cts.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/4_cts.log; exit 1; }

# SHIFT HOLD
$(TOP_BUILD)/4_2_shift_hold.odb: $(TOP_BUILD)/4_cts.odb $(call stamps,$(TOP_FLOW)/shift_hold.tcl)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/shift_hold.tcl > $(TOP_BUILD)/logs/4_2_shift_hold.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/4_2_shift_hold.log; exit 1; }

# GLOBAL ROUTE
top-global-route: $(TOP_BUILD)/5_global_route.odb

$(TOP_BUILD)/5_global_route.odb: $(TOP_BUILD)/4_2_shift_hold.odb $(call stamps,$(TOP_FLOW)/global_route.tcl)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/global_route.tcl > $(TOP_BUILD)/logs/5_global_route.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/5_global_route.log; exit 1; }

# FUNCTION HOLD
$(TOP_BUILD)/5_1_hold.odb: $(TOP_BUILD)/5_global_route.odb $(call stamps,$(TOP_FLOW)/hold.tcl) $(call stamps,$(TOP_FLOW)/func.sdc)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/hold.tcl > $(TOP_BUILD)/logs/5_1_hold.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/5_1_hold.log; exit 1; }

# PICTURE
TOP_IMAGE_SCRIPTS := $(call stamps,$(TOP_FLOW)/image.tcl) $(call stamps,flow/hxe_face/image.tcl) $(call stamps,scripts/layout_image.py)

runs/hxe_top_placed.png: $(TOP_BUILD)/3_2_place.odb $(TOP_IMAGE_SCRIPTS)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py $(TOP_BUILD)/images/3_2_place.boxes $@

runs/hxe_top_routed.png: $(TOP_BUILD)/6_route.odb $(TOP_IMAGE_SCRIPTS)
	$(TOP_ENV) IMAGE_STAGE=6_route $(TOP_OPENROAD) $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/logs/image_route.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py $(TOP_BUILD)/images/6_route.boxes $@ "hxe_top 6_route.odb"

runs/hxe_top_final.png: $(TOP_BUILD)/final/final.odb $(TOP_IMAGE_SCRIPTS)
	@mkdir -p $(TOP_BUILD)/images
	$(TOP_ENV) IMAGE_STAGE=final/final IMAGE_BOXES=$(TOP_BUILD)/images/final.boxes $(TOP_OPENROAD) $(TOP_FLOW)/image.tcl \
	  > $(TOP_BUILD)/logs/image_final.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py $(TOP_BUILD)/images/final.boxes $@ "hxe_top final.odb"

top-image: runs/hxe_top_placed.png runs/hxe_top_routed.png

# REPORTS
# Slack of the placed database in both modes, one session a mode, and the
# congestion of a trial global route.
top-report: $(TOP_BUILD)/3_2_place.odb $(TOP_FLOW)/report.tcl $(TOP_FLOW)/congestion.tcl $(TOP_FLOW)/func.sdc $(TOP_FLOW)/shift.sdc
	for mode in func shift; do \
	  $(TOP_ENV) REPORT_STAGE=3_2_place REPORT_MODE=$$mode $(TOP_OPENROAD) $(TOP_FLOW)/report.tcl \
	    > $(TOP_BUILD)/logs/3_report_$$mode.log 2>&1 || exit 1; \
	  grep -E '^(CELLS|worst slack|tns)' $(TOP_BUILD)/logs/3_report_$$mode.log | sed "s/^/$$mode /"; \
	done
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/congestion.tcl > $(TOP_BUILD)/logs/3_congestion.log 2>&1
	grep -A12 'Final congestion report' $(TOP_BUILD)/logs/3_congestion.log

# DETAILED ROUTE AND FILL
top-route: $(TOP_BUILD)/6_route.odb

# Detailed routing takes 11 threads, which leaves 4 for a partition run beside it: on 4, its first pass over
# the top took 6.6 minutes a tenth (top-8).
TOP_ROUTE_THREADS := 11

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/5_1_hold.odb $(call stamps,$(TOP_FLOW)/route.tcl)
	$(TOP_ENV) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) $(TOP_FLOW)/route.tcl > $(TOP_BUILD)/logs/6_route.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/6_route.log; exit 1; }

$(TOP_BUILD)/6_route.spef: $(TOP_BUILD)/6_route.odb $(call stamps,$(TOP_FLOW)/extract.tcl)
	$(TOP_ENV) EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl > $(TOP_BUILD)/logs/6_extract.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/6_extract.log; exit 1; }

# LINK PORT BUFFERS
# A buffer at every link port, in two rows between the die edge and the partition, with their supply.
$(TOP_BUILD)/6_1_links.odb: $(TOP_BUILD)/6_route.odb $(call stamps,$(TOP_FLOW)/links.tcl)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/links.tcl > $(TOP_BUILD)/logs/6_1_links.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/6_1_links.log; exit 1; }

# ECO
# Routes the link port buffers' nets and repairs what extraction shows on the routed database, in two
# rounds and a fill, each a stage of its own (eco.tcl gives the reason). A round writes its parasitics
# beside its database.
TOP_ECO_INPUTS := $(call stamps,$(TOP_FLOW)/eco.tcl) $(call stamps,$(TOP_FLOW)/eco_route.tcl) $(call stamps,$(TOP_FLOW)/extract.tcl) \
  $(call stamps,$(TOP_FLOW)/func.sdc) $(HXE_FACE_VIEWS)/hxe_face_slow.lib $(HXE_FACE_VIEWS)/hxe_face_fast.lib

$(TOP_BUILD)/7_eco_1.odb: $(TOP_BUILD)/6_1_links.odb $(TOP_BUILD)/6_route.spef $(TOP_ECO_INPUTS)
	$(TOP_ENV) ECO_ROUND=1 $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/logs/7_eco_1.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/7_eco_1.log; exit 1; }

$(TOP_BUILD)/7_eco_2.odb: $(TOP_BUILD)/7_eco_1.odb $(TOP_ECO_INPUTS)
	$(TOP_ENV) ECO_ROUND=2 $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/logs/7_eco_2.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/7_eco_2.log; exit 1; }

$(TOP_BUILD)/7_final.odb: $(TOP_BUILD)/7_eco_2.odb $(call stamps,$(TOP_FLOW)/eco.tcl)
	$(TOP_ENV) ECO_ROUND=fill $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/logs/7_eco_fill.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/7_eco_fill.log; exit 1; }

# FINAL VIEWS
# The final netlist leaves out taps and fillers, which have no function.
top-final: $(TOP_BUILD)/final/final.odb $(TOP_BUILD)/final/hxe_top.v $(TOP_BUILD)/final/hxe_top.spef

# Metal-only ECO on the filled database: threshold swaps for the last hold misses (eco_swap.tcl), then
# M1 patches where a V1 cut lies 1 nm from the end of a pin bar (via_enclosure.py).
$(TOP_BUILD)/7_swap.odb: $(TOP_BUILD)/7_final.odb $(TOP_BUILD)/7_eco_2.odb $(call stamps,$(TOP_FLOW)/eco_swap.tcl) \
    $(call stamps,$(TOP_FLOW)/func.sdc) $(HXE_FACE_VIEWS)/hxe_face_slow.lib $(HXE_FACE_VIEWS)/hxe_face_fast.lib
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/eco_swap.tcl > $(TOP_BUILD)/logs/7_swap.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/7_swap.log; exit 1; }

$(TOP_BUILD)/7_vias.odb: $(TOP_BUILD)/7_swap.odb $(call stamps,$(TOP_FLOW)/via_enclosure.py)
	VIA_IN=$< VIA_OUT=$@ VIA_DEF=$(TOP_BUILD)/7_vias.def VIA_REPORT=$(TOP_BUILD)/reports/7_vias.txt \
	  openroad -python -no_init -threads $(TOP_THREADS) $(TOP_FLOW)/via_enclosure.py > $(TOP_BUILD)/logs/7_vias.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_BUILD)/logs/7_vias.log; exit 1; }

$(TOP_BUILD)/final/final.odb: $(TOP_BUILD)/7_vias.odb
	mkdir -p $(TOP_BUILD)/final
	cp $(TOP_BUILD)/7_vias.odb $@
	cp $(TOP_BUILD)/7_vias.def $(TOP_BUILD)/final/final.def

$(TOP_BUILD)/final/hxe_top.v: $(TOP_BUILD)/final/final.odb $(call stamps,scripts/write_netlist.tcl)
	CHECK_ODB=$< CHECK_NETLIST=$@ openroad -no_init -exit scripts/write_netlist.tcl > $(TOP_BUILD)/logs/8_netlist.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/8_netlist.log; exit 1; }

$(TOP_BUILD)/final/hxe_top.spef: $(TOP_BUILD)/final/final.odb $(call stamps,$(TOP_FLOW)/extract.tcl)
	$(TOP_ENV) EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl > $(TOP_BUILD)/logs/8_extract.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/8_extract.log; exit 1; }

# GDS
# The partitions' layout comes from their own GDS; the fakeram inside them has no layout and stays an
# empty cell. The stream reads the DEF with a run-time copy of the platform's layer map, whose LEF paths
# count from the DEF's folder.
HXE_FACE_GDS ?= build/hxe_face/final/final.gds
TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(HXE_FACE_VIEWS)/hxe_face.lef
TOP_GDS_CELLS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(HXE_FACE_GDS)

top-gds: $(TOP_BUILD)/final/final.gds

$(TOP_BUILD)/final/final.gds: $(TOP_BUILD)/final/final.odb $(HXE_FACE_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/final/klayout.lyt --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(TOP_BUILD)/final
	GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd design_name=hxe_top -rd in_def=$(TOP_BUILD)/final/final.def \
	  -rd in_files="$(abspath $(TOP_GDS_CELLS))" -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/final/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/8_gds.log 2>&1
	! grep -q "WARN.*[Vv]ia\|ERROR" $(TOP_BUILD)/logs/8_gds.log

.PHONY: top-route top-final top-gds
