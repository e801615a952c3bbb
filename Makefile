SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
THREADS := 6
OPENROAD := openroad -threads $(THREADS) -no_init -exit

.PHONY: all
all: face-place

# CONTENT STAMPS
# Stages depend on stamps of their source files, and a stamp's date moves only when its file's content
# changes, so a fresh checkout keeps the results that build/ already holds.
STAMPS := build/stamps
stamps = $(foreach file,$(1),$(STAMPS)/$(file).md5)

$(STAMPS)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< >$@

.PRECIOUS: $(STAMPS)/%.md5

# FACE PARTITION
FACE := build/hxe_face
FACE_FLOW := flow/hxe_face
FACE_RTL := $(shell cat $(FACE_FLOW)/rtl.files)
FACE_SETUP := $(FACE_FLOW)/libraries.tcl $(FACE_FLOW)/settings.tcl $(FACE_FLOW)/flow.sdc $(FACE_FLOW)/face.sdc
export FACE_BUILD := $(FACE)

# Synthesis runs in ORFS with its outputs under build/. DONT_USE_CELLS must be given here, because the
# platform's config.mk overwrites any value from the design's.
FACE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FACE_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(FACE)/orfs \
  RESULTS_DIR=$(CURDIR)/$(FACE)/synth \
  LOG_DIR=$(CURDIR)/$(FACE)/synth/logs \
  REPORTS_DIR=$(CURDIR)/$(FACE)/synth/reports \
  OBJECTS_DIR=$(CURDIR)/$(FACE)/synth/objects \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

$(FACE)/synth/1_synth.v: $(call stamps,$(FACE_RTL)) $(call stamps,$(FACE_FLOW)/rtl.files) $(call stamps,$(FACE_FLOW)/config.mk) $(call stamps,$(FACE_FLOW)/flow.sdc) $(call stamps,$(FACE_FLOW)/face.sdc)
	$(FACE_ORFS) $(CURDIR)/$(FACE)/synth/1_2_yosys.v
	cp $(FACE)/synth/1_2_yosys.v $@

$(FACE)/2_floorplan.odb: $(FACE)/synth/1_synth.v $(call stamps,$(FACE_FLOW)/floorplan.tcl) $(call stamps,$(FACE_SETUP))
	@mkdir -p $(FACE)/logs
	$(OPENROAD) $(FACE_FLOW)/floorplan.tcl 2>&1 | tee $(FACE)/logs/2_floorplan.log

$(FACE)/3_pdn.odb: $(FACE)/2_floorplan.odb $(call stamps,$(FACE_FLOW)/pdn.tcl)
	$(OPENROAD) $(FACE_FLOW)/pdn.tcl 2>&1 | tee $(FACE)/logs/3_pdn.log

$(FACE)/4_scan.odb: $(FACE)/3_pdn.odb $(call stamps,$(FACE_FLOW)/scan.tcl)
	$(OPENROAD) $(FACE_FLOW)/scan.tcl 2>&1 | tee $(FACE)/logs/4_scan.log

$(FACE)/5_place.odb: $(FACE)/4_scan.odb $(call stamps,$(FACE_FLOW)/place.tcl)
	$(OPENROAD) $(FACE_FLOW)/place.tcl 2>&1 | tee $(FACE)/logs/5_place.log

$(FACE)/6_repair.odb: $(FACE)/5_place.odb $(call stamps,$(FACE_FLOW)/repair.tcl)
	$(OPENROAD) $(FACE_FLOW)/repair.tcl 2>&1 | tee $(FACE)/logs/6_repair.log

$(FACE)/7_cts.odb: $(FACE)/6_repair.odb $(call stamps,$(FACE_FLOW)/cts.tcl)
	$(OPENROAD) $(FACE_FLOW)/cts.tcl 2>&1 | tee $(FACE)/logs/7_cts.log

$(FACE)/8_global_route.odb: $(FACE)/7_cts.odb $(call stamps,$(FACE_FLOW)/global_route.tcl)
	$(OPENROAD) $(FACE_FLOW)/global_route.tcl 2>&1 | tee $(FACE)/logs/8_global_route.log

$(FACE)/8_route.odb: $(FACE)/8_global_route.odb $(call stamps,$(FACE_FLOW)/route.tcl)
	$(OPENROAD) $(FACE_FLOW)/route.tcl 2>&1 | tee $(FACE)/logs/8_route.log

$(FACE)/8_route.spef: $(FACE)/8_route.odb $(call stamps,$(FACE_FLOW)/extract.tcl)
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD) $(FACE_FLOW)/extract.tcl 2>&1 | tee $(FACE)/logs/8_extract.log

# The ECO stage repairs what extraction shows on the routed database, or passes it on unchanged.
$(FACE)/9_final.odb: $(FACE)/8_route.odb $(FACE)/8_route.spef $(call stamps,$(FACE_FLOW)/eco.tcl) $(call stamps,$(FACE_FLOW)/eco_route.tcl)
	$(OPENROAD) $(FACE_FLOW)/eco.tcl 2>&1 | tee $(FACE)/logs/9_eco.log

$(FACE)/final/final.odb: $(FACE)/9_final.odb
	@mkdir -p $(FACE)/final
	cp $(FACE)/9_final.odb $@
	cp $(FACE)/9_final.def $(FACE)/final/final.def

# The stream reads the DEF with a run-time copy of the platform's layer map, whose LEF paths count from the
# DEF's folder. The fakeram has no layout and stays an empty cell.
FACE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
FACE_GDS_CELLS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

$(FACE)/final/final.gds: $(FACE)/final/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(FACE)/final/klayout.lyt --lef-files $(FACE_LEFS) --reference-dir $(FACE)/final
	GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd design_name=hxe_face -rd in_def=$(FACE)/final/final.def \
	  -rd in_files="$(FACE_GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FACE)/final/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FACE)/logs/9_gds.log
	! grep -q "WARN.*[Vv]ia\|ERROR" $(FACE)/logs/9_gds.log

# Hand-off views come from the final database, one session a corner, with its extracted parasitics.
$(FACE)/views/hxe_face.spef: $(FACE)/final/final.odb $(call stamps,$(FACE_FLOW)/extract.tcl)
	@mkdir -p $(FACE)/views
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD) $(FACE_FLOW)/extract.tcl 2>&1 | tee $(FACE)/logs/10_extract.log

$(FACE)/views/hxe_face_%.lib: $(FACE)/final/final.odb $(FACE)/views/hxe_face.spef $(call stamps,$(FACE_FLOW)/views.tcl) $(call stamps,$(FACE_FLOW)/views.sdc)
	VIEW_CORNER=$* $(OPENROAD) $(FACE_FLOW)/views.tcl 2>&1 | tee $(FACE)/logs/10_views_$*.log

$(FACE)/views/hxe_face.lef $(FACE)/views/hxe_face.v $(FACE)/views/hxe_face.sdc: $(FACE)/views/hxe_face_slow.lib

.PHONY: face-synth face-floorplan face-place face-cts face-route face-final face-gds face-views face-handoff
face-synth: $(FACE)/synth/1_synth.v
face-floorplan: $(FACE)/4_scan.odb
face-place: $(FACE)/6_repair.odb
face-cts: $(FACE)/7_cts.odb
face-route: $(FACE)/8_route.odb
face-final: $(FACE)/final/final.odb
face-gds: $(FACE)/final/final.gds
face-views: $(FACE)/views/hxe_face_slow.lib $(FACE)/views/hxe_face_fast.lib $(FACE)/views/hxe_face_typical.lib
face-handoff: face-gds face-views $(FACE)/views/hxe_face.lef $(FACE)/views/hxe_face.v $(FACE)/views/hxe_face.sdc \
  $(FACE)/views/hxe_face.spef

# FACE CHECKS
# ci-face stops at global placement, then checks the sign-off constraints of both modes and the macros and
# supplies on that database.
.PHONY: ci-face check-floorplan
ci-face: $(FACE)/5_place.odb
	CHECK_ODB=$(FACE)/5_place.odb CHECK_SDC=$(FACE_FLOW)/func.sdc $(OPENROAD) $(FACE_FLOW)/ci_check.tcl 2>&1 | tee $(FACE)/logs/ci_func.log
	CHECK_ODB=$(FACE)/5_place.odb CHECK_SDC=$(FACE_FLOW)/shift.sdc $(OPENROAD) $(FACE_FLOW)/ci_check.tcl 2>&1 | tee $(FACE)/logs/ci_shift.log

check-floorplan: $(FACE)/6_repair.odb
	CHECK_ODB=$(FACE)/6_repair.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FACE)/logs/check_floorplan.log

# FACE REPORTS
# Slack of each sign-off mode at both corners, and a trial global route for congestion.
.PHONY: face-report
face-report: $(FACE)/6_repair.odb
	@mkdir -p $(FACE)/reports
	for mode in func shift; do \
	  REPORT_STAGE=6_repair REPORT_SDC=$(FACE_FLOW)/$$mode.sdc $(OPENROAD) $(FACE_FLOW)/report.tcl > $(FACE)/logs/report_$$mode.log 2>&1; \
	done
	REPORT_STAGE=6_repair $(OPENROAD) $(FACE_FLOW)/congestion.tcl > $(FACE)/logs/congestion.log 2>&1
	cat $(FACE)/reports/6_repair_func.txt $(FACE)/reports/6_repair_shift.txt
	sed -n '/Final congestion report/,/^Total/p' $(FACE)/logs/congestion.log

# FACE PICTURE
runs/hxe_face_placed.png: $(FACE)/6_repair.odb $(call stamps,$(FACE_FLOW)/image.tcl) $(call stamps,scripts/layout_image.py)
	@mkdir -p $(FACE)/images
	IMAGE_STAGE=6_repair $(OPENROAD) $(FACE_FLOW)/image.tcl > $(FACE)/logs/image.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py $(FACE)/images/6_repair.boxes $@

runs/hxe_face_final.png: $(FACE)/final/final.odb $(call stamps,$(FACE_FLOW)/image.tcl) $(call stamps,scripts/layout_image.py)
	@mkdir -p $(FACE)/images
	IMAGE_STAGE=final/final IMAGE_BOXES=$(FACE)/images/final.boxes $(OPENROAD) $(FACE_FLOW)/image.tcl > $(FACE)/logs/image_final.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py $(FACE)/images/final.boxes $@ "hxe_face final.odb"

.PHONY: face-image
face-image: runs/hxe_face_placed.png runs/hxe_face_final.png

# Room for the top level's flow.
-include flow/hxe_top/top.mk

# OWN CHECKS
include scripts/checks.mk

# HAND-OFF VIEWS
-include flow/handoff.mk

# MODELS
# Murphi models of the link and of corner forwarding; run outside CI (about 4 minutes).
.PHONY: model model-check
model:
	model/run_models.sh

model-check:
	python3 model/test_hxe_model.py

# SIGN-OFF
# Each run gets its own folder, because a run empties its folder first.
SIGNOFF := signoff run -j $(THREADS)

.PHONY: signoff-function signoff-early-face signoff-early-top signoff-face signoff-top signoff
signoff-function:
	$(SIGNOFF) signoff/hxe_face.toml --only lock,design,bench --out build/signoff/function_face
	$(SIGNOFF) signoff/hxe_top.toml --only lock,design,bench --out build/signoff/function_top

signoff-early-face: $(FACE)/5_place.odb
	$(SIGNOFF) signoff/hxe_face.toml --early $(FACE)/5_place.odb --out build/signoff/early_face

signoff-early-top: build/hxe_top/synth/1_synth.v
	$(SIGNOFF) signoff/hxe_top.toml --early build/hxe_top/synth/1_synth.v --out build/signoff/early_top

signoff-face:
	$(SIGNOFF) signoff/hxe_face.toml --out build/signoff/hxe_face

signoff-top:
	$(SIGNOFF) signoff/hxe_top.toml --out build/signoff/hxe_top

# The whole sign-off: both levels built to GDS, the command at each level and every own check. A failing
# part leaves the rest to run, and the target fails at the end.
signoff: face-handoff top-final top-gds
	status=0; \
	$(SIGNOFF) signoff/hxe_face.toml --out build/signoff/hxe_face || status=1; \
	$(SIGNOFF) signoff/hxe_top.toml --out build/signoff/hxe_top || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# LANDING CHECKS
.PHONY: ci
ci:
	scripts/ci.sh
