# INPUTS
# Each level's final database and views are plain prerequisites. Pointed at a finished build by absolute
# paths, which no flow rule names, the hand-off rebuilds nothing upstream.
HANDOFF ?= build/handoff
HANDOFF_FACE_FINAL ?= $(FACE)/final
HANDOFF_FACE_VIEWS ?= $(HXE_FACE_VIEWS)
HANDOFF_TOP_FINAL ?= $(TOP_BUILD)/final
HANDOFF_THREADS ?= 2

# RUNS AND COMMITS
# The commit defaults to the checkout's, which is right only when the levels were built from it. Without
# a run name the manifest names the build folder and the database's date.
HANDOFF_FACE_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_FACE_COMMIT ?= $(shell git rev-parse --short HEAD)
HANDOFF_TOP_COMMIT ?= $(shell git rev-parse --short HEAD)

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_OPENROAD := openroad -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HXE_FACE_VIEWS=$(HANDOFF_FACE_VIEWS)

.PHONY: handoff handoff-face handoff-top
handoff: handoff-face handoff-top

# PARTITION
# Its views come from its own flow. The hand-off adds only the SDC of each mode.
HANDOFF_FACE := $(HANDOFF)/hxe_face
HANDOFF_FACE_VIEW_FILES := hxe_face.lef hxe_face.v $(HANDOFF_CORNERS:%=hxe_face_%.lib)
HANDOFF_FACE_FILES := hxe_face.gds $(HANDOFF_FACE_VIEW_FILES) $(HANDOFF_CORNERS:%=hxe_face_%.spef) \
  $(HANDOFF_MODES:%=hxe_face_%.sdc)

handoff-face: $(HANDOFF_FACE)/MANIFEST

$(HANDOFF_FACE)/hxe_face.gds: $(HANDOFF_FACE_FINAL)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_FACE)/,$(HANDOFF_FACE_VIEW_FILES)): $(HANDOFF_FACE)/%: $(HANDOFF_FACE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so each corner gets a copy of the one extraction.
$(HANDOFF_CORNERS:%=$(HANDOFF_FACE)/hxe_face_%.spef): $(HANDOFF_FACE_VIEWS)/hxe_face.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_FACE)/hxe_face_%.sdc: $(HANDOFF_FACE_FINAL)/final.odb $(HANDOFF_FACE_VIEWS)/hxe_face.spef \
    $(call stamps,flow/hxe_face/%.sdc) $(call stamps,flow/hxe_face/face.sdc) $(call stamps,flow/hxe_face/libraries.tcl) \
    $(call stamps,scripts/write_mode_sdc.tcl)
	@mkdir -p $(HANDOFF_LOGS)
	SDC_LIBRARIES=flow/hxe_face/libraries.tcl SDC_ODB=$(HANDOFF_FACE_FINAL)/final.odb \
	  SDC_SPEF=$(HANDOFF_FACE_VIEWS)/hxe_face.spef SDC_MODE=flow/hxe_face/$*.sdc SDC_OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) scripts/write_mode_sdc.tcl > $(HANDOFF_LOGS)/hxe_face_$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/hxe_face_$*_sdc.log; exit 1; }

$(HANDOFF_FACE)/MANIFEST: $(addprefix $(HANDOFF_FACE)/,$(HANDOFF_FACE_FILES)) $(call stamps,scripts/handoff_manifest.py)
	$(PYTHON_EXE) scripts/handoff_manifest.py hxe_face $(HANDOFF_FACE) --database $(HANDOFF_FACE_FINAL)/final.odb \
	  --run "$(HANDOFF_FACE_RUN)" --commit "$(HANDOFF_FACE_COMMIT)" \
	  --source hxe_face.gds=$(HANDOFF_FACE_FINAL)/final.gds \
	  $(foreach file,$(HANDOFF_FACE_VIEW_FILES),--source $(file)=$(HANDOFF_FACE_VIEWS)/$(file)) \
	  $(foreach corner,$(HANDOFF_CORNERS),--source hxe_face_$(corner).spef=$(HANDOFF_FACE_VIEWS)/hxe_face.spef) \
	  $(foreach mode,$(HANDOFF_MODES),--written hxe_face_$(mode).sdc=scripts/write_mode_sdc.tcl,flow/hxe_face/$(mode).sdc,flow/hxe_face/face.sdc)

# TOP
# Its abstract and timing models are made here, one session a corner, on the partition views that the top
# was built on.
HANDOFF_TOP := $(HANDOFF)/hxe_top
HANDOFF_TOP_FILES := hxe_top.gds hxe_top.lef hxe_top.v $(HANDOFF_CORNERS:%=hxe_top_%.lib) \
  $(HANDOFF_CORNERS:%=hxe_top_%.spef) $(HANDOFF_MODES:%=hxe_top_%.sdc)

handoff-top: $(HANDOFF_TOP)/MANIFEST

$(HANDOFF_TOP)/hxe_top.gds: $(HANDOFF_TOP_FINAL)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/hxe_top.v: $(HANDOFF_TOP_FINAL)/hxe_top.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/hxe_top_%.spef): $(HANDOFF_TOP_FINAL)/hxe_top.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/hxe_top_%.lib: $(HANDOFF_TOP_FINAL)/final.odb $(HANDOFF_TOP_FINAL)/hxe_top.spef \
    $(HANDOFF_FACE_VIEWS)/hxe_face_%.lib $(call stamps,flow/hxe_top/views.tcl) $(call stamps,flow/hxe_top/views.sdc) \
    $(call stamps,flow/hxe_top/func.sdc)
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) VIEW_CORNER=$* VIEW_OUTPUT=$(HANDOFF_TOP) VIEW_ODB=$(HANDOFF_TOP_FINAL)/final.odb \
	  VIEW_SPEF=$(HANDOFF_TOP_FINAL)/hxe_top.spef $(HANDOFF_OPENROAD) flow/hxe_top/views.tcl \
	  > $(HANDOFF_LOGS)/hxe_top_views_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/hxe_top_views_$*.log; exit 1; }

$(HANDOFF_TOP)/hxe_top.lef: $(HANDOFF_TOP)/hxe_top_slow.lib

$(HANDOFF_TOP)/hxe_top_%.sdc: $(HANDOFF_TOP_FINAL)/final.odb $(HANDOFF_TOP_FINAL)/hxe_top.spef \
    $(HANDOFF_FACE_VIEWS)/hxe_face_slow.lib $(HANDOFF_FACE_VIEWS)/hxe_face_fast.lib \
    $(call stamps,flow/hxe_top/%.sdc) $(call stamps,flow/hxe_top/libraries.tcl) $(call stamps,scripts/write_mode_sdc.tcl)
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) SDC_LIBRARIES=flow/hxe_top/libraries.tcl SDC_ODB=$(HANDOFF_TOP_FINAL)/final.odb \
	  SDC_SPEF=$(HANDOFF_TOP_FINAL)/hxe_top.spef SDC_MODE=flow/hxe_top/$*.sdc SDC_OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) scripts/write_mode_sdc.tcl > $(HANDOFF_LOGS)/hxe_top_$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/hxe_top_$*_sdc.log; exit 1; }

HANDOFF_TOP_VIEW_SCRIPTS := flow/hxe_top/views.tcl,flow/hxe_top/views.sdc,flow/hxe_top/func.sdc

$(HANDOFF_TOP)/MANIFEST: $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_FILES)) $(call stamps,scripts/handoff_manifest.py)
	$(PYTHON_EXE) scripts/handoff_manifest.py hxe_top $(HANDOFF_TOP) --database $(HANDOFF_TOP_FINAL)/final.odb \
	  --run "$(HANDOFF_TOP_RUN)" --commit "$(HANDOFF_TOP_COMMIT)" \
	  --source hxe_top.gds=$(HANDOFF_TOP_FINAL)/final.gds --source hxe_top.v=$(HANDOFF_TOP_FINAL)/hxe_top.v \
	  $(foreach corner,$(HANDOFF_CORNERS),--source hxe_top_$(corner).spef=$(HANDOFF_TOP_FINAL)/hxe_top.spef) \
	  --written hxe_top.lef=$(HANDOFF_TOP_VIEW_SCRIPTS) \
	  $(foreach corner,$(HANDOFF_CORNERS),--written hxe_top_$(corner).lib=$(HANDOFF_TOP_VIEW_SCRIPTS)) \
	  $(foreach mode,$(HANDOFF_MODES),--written hxe_top_$(mode).sdc=scripts/write_mode_sdc.tcl,flow/hxe_top/$(mode).sdc)
