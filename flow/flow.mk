# LAYOUT
# Stages run from the repository's root; each writes its database, DEF, log and reports into
# build/LEVEL/STAGE/. A stage runs again only when the content of one of its inputs changes.
FLOW := flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3
CELLS_TCL := $(BUILD)/setup/cells.tcl

NETLIST_mme_bank := $(BUILD)/mme_bank/synth/mme_bank.v
NETLIST_mme := $(BUILD)/mme/synth/mme.v

# Final database of each level, the ECO stage's
FINAL_DIR_mme_bank := $(BUILD)/mme_bank/eco
FINAL_DIR_mme := $(BUILD)/mme/eco
SDC_mme_bank ?= constraints/mme_bank.sdc
SDC_mme ?= constraints/mme.sdc

# The top reads the partition through its abstract and one timing view a corner
BLOCK_VIEWS := $(BUILD)/mme_bank/views
BLOCK_FILES_mme := $(BLOCK_VIEWS)/mme_bank.lef $(BLOCK_VIEWS)/mme_bank_slow.lib $(BLOCK_VIEWS)/mme_bank_fast.lib \
	$(BLOCK_VIEWS)/register_arrival_slow.txt
BLOCK_ENV_mme := BLOCK_LEF=$(BLOCK_VIEWS)/mme_bank.lef \
	BLOCK_LIB_SLOW=$(BLOCK_VIEWS)/mme_bank_slow.lib BLOCK_LIB_FAST=$(BLOCK_VIEWS)/mme_bank_fast.lib

$(CELLS_TCL): $(BUILD)/setup/cells.mk

# Supply straps from this routing level up stay in the picture
STRAP_LEVEL_mme_bank := 5
STRAP_LEVEL_mme := 10

COMMON_INPUTS = $(FLOW)/load.tcl $(FLOW)/modes.tcl $(FLOW)/config_$(1).tcl $(CELLS_TCL) $(SDC_$(1)) $(BLOCK_FILES_$(1)) $(PNR_HOOKS)

# Rewrites a stamp only when the hash of the inputs differs, so make sees no change otherwise
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage of one level: $(1) level, $(2) stage, $(3) input database
define run_stage
	@echo "layout: $(1) $(2)"
	@start=$$(date +%s); LEVEL=$(1) BUILD_DIR=$(BUILD) STAGE_DIR=$(@D) STAGE_INPUT=$(3) CELLS_TCL=$(CELLS_TCL) \
		THREADS=$(THREADS) SDC=$(SDC_$(1)) NETLIST=$(NETLIST_$(1)) $(BLOCK_ENV_$(1)) PNR_HOOKS=$(PNR_HOOKS) \
		$(PNR) -exit $(FLOW)/$(2).tcl > $(@D)/$(2).log 2>&1 \
		|| { tail -n 40 $(@D)/$(2).log; echo "layout: $(1) $(2) failed, see $(@D)/$(2).log"; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
endef

# $(1) level, $(2) stage, $(3) previous stage or nothing, $(4) stage's own extra inputs
define stage_rules
$(BUILD)/$(1)/$(2)/inputs.sha: $(if $(3),$(BUILD)/$(1)/$(3)/$(3).odb,$(NETLIST_$(1))) \
		$(FLOW)/$(2).tcl $(call COMMON_INPUTS,$(1)) $(4) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	$$(call run_stage,$(1),$(2),$(if $(3),$(BUILD)/$(1)/$(3)/$(3).odb))

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2)/$(2).odb
endef

define level_rules
$(eval $(call stage_rules,$(1),floorplan,,$(FLOW)/scan.tcl))
$(eval $(call stage_rules,$(1),pdn,floorplan,))
$(eval $(call stage_rules,$(1),place,pdn,$(FLOW)/scan.tcl $(FLOW)/spares.tcl))
$(eval $(call stage_rules,$(1),cts,place,$(FLOW)/clock.tcl))
$(eval $(call stage_rules,$(1),route,cts,$(FLOW)/clock.tcl))
$(eval $(call stage_rules,$(1),leakage,route,))
$(eval $(call stage_rules,$(1),eco,leakage,$(FLOW)/clock.tcl))

# PICTURE
$(BUILD)/$(1)/picture/$(1).png: $(FINAL_DIR_$(1))/eco.odb $(FLOW)/picture.tcl
	@mkdir -p $$(@D)
	@QT_QPA_PLATFORM=offscreen CELLS_TCL=$(CELLS_TCL) DEF=$(FINAL_DIR_$(1))/$(1).def \
		STRAP_LEVEL=$(STRAP_LEVEL_$(1)) WIDTH=640 IMAGE=$$(abspath $$@) $(BLOCK_ENV_$(1)) \
		$(OPENROAD) -exit -no_init $(FLOW)/picture.tcl > $$(@D)/picture.log 2>&1

# GDS
$(BUILD)/$(1)/gds/$(1).gds: $(FINAL_DIR_$(1))/eco.odb $(FLOW)/merge_gds.py
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) $(FLOW)/merge_gds.py --def $(FINAL_DIR_$(1))/$(1).def --cells $(CELLS_TCL) \
		--top $(1) --out $$@ $(if $(filter mme,$(1)),--lef $(BLOCK_VIEWS)/mme_bank.lef --block $(BUILD)/mme_bank/gds/mme_bank.gds) \
		> $$(@D)/merge.log 2>&1 || { tail -n 20 $$(@D)/merge.log; exit 1; }

.PHONY: layout-$(1) picture-$(1) gds-$(1)
layout-$(1): $(BUILD)/$(1)/gds/$(1).gds $(BUILD)/$(1)/picture/$(1).png
picture-$(1): $(BUILD)/$(1)/picture/$(1).png
gds-$(1): $(BUILD)/$(1)/gds/$(1).gds
endef

$(eval $(call level_rules,mme_bank))
$(eval $(call level_rules,mme))

# SPARE CELLS AT THE TOP
# The south half of the head and the mouth of the spine, with the spare cells marked
$(BUILD)/mme/picture/spares.png: $(FINAL_DIR_mme)/eco.odb $(FLOW)/picture.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen CELLS_TCL=$(CELLS_TCL) DEF=$(FINAL_DIR_mme)/mme.def STRAP_LEVEL=$(STRAP_LEVEL_mme) \
		AREA="0 0 100 130" HIGHLIGHT="spare_*" WIDTH=640 IMAGE=$(abspath $@) $(BLOCK_ENV_mme) \
		$(OPENROAD) -gui -no_init $(FLOW)/picture.tcl > $(@D)/spares.log 2>&1

.PHONY: picture-spares-mme
picture-spares-mme: $(BUILD)/mme/picture/spares.png ## picture of the head's south half with the spare cells marked

# ABSTRACT
# One session a corner, so that each view keeps its own corner's delays
$(BUILD)/mme_bank/views/inputs.sha: $(FINAL_DIR_mme_bank)/eco.odb $(FLOW)/abstract.tcl \
		$(call COMMON_INPUTS,mme_bank) FORCE
	$(write_stamp)

$(BUILD)/mme_bank/views/mme_bank_%.lib: $(BUILD)/mme_bank/views/inputs.sha
	@echo "layout: mme_bank view $*"
	@LEVEL=mme_bank BUILD_DIR=$(BUILD) STAGE_DIR=$(@D) STAGE_INPUT=$(FINAL_DIR_mme_bank)/eco.odb \
		CELLS_TCL=$(CELLS_TCL) THREADS=$(THREADS) SDC=$(SDC_mme_bank) CORNER=$* PNR_HOOKS=$(PNR_HOOKS) \
		$(PNR) -exit $(FLOW)/abstract.tcl > $(@D)/abstract_$*.log 2>&1 \
		|| { tail -n 40 $(@D)/abstract_$*.log; exit 1; }

# The same database's views with scan_en held at 0, kept apart and used only to compare the arcs
$(BUILD)/mme_bank/views_held/mme_bank_%.lib: $(BUILD)/mme_bank/views/inputs.sha
	@mkdir -p $(@D)
	@echo "layout: mme_bank view $* with scan_en held"
	@LEVEL=mme_bank BUILD_DIR=$(BUILD) STAGE_DIR=$(@D) STAGE_INPUT=$(FINAL_DIR_mme_bank)/eco.odb \
		CELLS_TCL=$(CELLS_TCL) THREADS=$(THREADS) SDC=$(SDC_mme_bank) CORNER=$* VIEW_SCAN_EN=0 PNR_HOOKS=$(PNR_HOOKS) \
		$(PNR) -exit $(FLOW)/abstract.tcl > $(@D)/abstract_$*.log 2>&1 \
		|| { tail -n 40 $(@D)/abstract_$*.log; exit 1; }

$(BUILD)/mme_bank/views/mme_bank.lef: $(BUILD)/mme_bank/views/mme_bank_slow.lib
$(BUILD)/mme_bank/views/register_arrival_%.txt: $(BUILD)/mme_bank/views/mme_bank_%.lib
	@test -s $@

# CONGESTION MAP
# Routing demand of the placed top, estimated from each net's pins, drawn outside the partitions
$(BUILD)/mme/picture/congestion.png: $(BUILD)/mme/place/place.odb $(FLOW)/congestion.tcl $(FLOW)/congestion_map.py
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen CELLS_TCL=$(CELLS_TCL) DEF=$(BUILD)/mme/place/place.def SIGNAL_LAYERS=M2-M7 \
		TABLE=$(@D)/demand.csv $(BLOCK_ENV_mme) $(OPENROAD) -exit -no_init $(FLOW)/congestion.tcl > $(@D)/congestion.log 2>&1 \
		|| { tail -n 20 $(@D)/congestion.log; exit 1; }
	$(PYTHON_EXE) $(FLOW)/congestion_map.py --table $(@D)/demand.csv --def $(BUILD)/mme/place/place.def \
		--block $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(BLOCK_VIEWS)/mme_bank.lef) --out $@

.PHONY: congestion-mme
congestion-mme: $(BUILD)/mme/picture/congestion.png ## routing demand map of the placed top

# The top's GDS needs the partition's
$(BUILD)/mme/gds/mme.gds: $(BUILD)/mme_bank/gds/mme_bank.gds

.PHONY: abstract-mme_bank layout check-floorplan check-floorplan-top place-bank layout-bank layout-top FORCE
FORCE:

abstract-mme_bank: $(BLOCK_FILES_mme) $(BLOCK_VIEWS)/mme_bank_typical.lib ## partition abstract and timing views
# The top's synthesis reads the partition's slow view when it exists, so the partition and its views come
# first, in a make run of their own
layout: ## both levels to GDS, with pictures
	$(MAKE) layout-mme_bank abstract-mme_bank
	$(MAKE) layout-mme

check-floorplan: $(BUILD)/mme_bank/place/place.odb ## placed partition against the floorplan and scan targets
	$(PYTHON_EXE) scripts/check_floorplan.py --level mme_bank --stage $(BUILD)/mme_bank/place \
		--config $(FLOW)/config_mme_bank.tcl --cells $(CELLS_TCL)

check-floorplan-top: $(BUILD)/mme/place/place.odb ## placed top against its floorplan and scan targets
	$(PYTHON_EXE) scripts/check_floorplan.py --level mme --stage $(BUILD)/mme/place \
		--config $(FLOW)/config_mme.tcl --cells $(CELLS_TCL) --lef $(BLOCK_VIEWS)/mme_bank.lef

# Stage targets of both levels: floorplan-LEVEL, pdn-LEVEL, place-LEVEL, cts-LEVEL, route-LEVEL,
# leakage-LEVEL, eco-LEVEL, gds-LEVEL and picture-LEVEL, with LEVEL mme_bank or mme
place-bank: place-mme_bank ## partition through placement, the stage CI reaches
layout-bank: layout-mme_bank abstract-mme_bank ## partition to GDS, abstract and views
layout-top: layout-mme ## top to GDS, with the partition's views

# PATH CLASSES
# Worst setup path of each class of a level on one stage's database (CLASS_STAGE, default place), at the
# slow corner, with the table in build/LEVEL/classes_STAGE[_NAME]/path_classes.txt. CLASS_SPEF reads another
# extraction, such as sign-off's; TIMING_AIM=0 or 1 overrides the level's timing(signoff_aim). CLASS_DELAY=min
# reads hold at the fast corner, CLASS_GUARD=off drops the stages' setup guard bands, and CLASS_ENDPOINTS=N lists
# the N worst endpoints of each class in path_classes_ends.txt.
CLASS_STAGE ?= place
CLASS_NAME ?=
CLASS_DIR = $(BUILD)/$*/classes_$(CLASS_STAGE)$(if $(CLASS_NAME),_$(CLASS_NAME))
path-classes-%: FORCE ## worst setup path by class of level % at stage CLASS_STAGE
	@mkdir -p $(CLASS_DIR)
	@LEVEL=$* BUILD_DIR=$(BUILD) STAGE_DIR=$(CLASS_DIR) CLASS_STAGE=$(CLASS_STAGE) CLASS_SPEF=$(CLASS_SPEF) CLASS_DELAY=$(CLASS_DELAY) \
		CLASS_ENDPOINTS=$(CLASS_ENDPOINTS) CLASS_GUARD=$(CLASS_GUARD) \
		STAGE_INPUT=$(BUILD)/$*/$(CLASS_STAGE)/$(CLASS_STAGE).odb CELLS_TCL=$(CELLS_TCL) THREADS=$(THREADS) \
		SDC=$(SDC_$*) $(BLOCK_ENV_$*) PNR_HOOKS=$(PNR_HOOKS) TIMING_AIM=$(TIMING_AIM) \
		$(PNR) -exit $(FLOW)/path_classes.tcl > $(CLASS_DIR)/path_classes.log 2>&1 \
		|| { tail -n 20 $(CLASS_DIR)/path_classes.log; exit 1; }
	@cat $(CLASS_DIR)/path_classes.txt

# LVT SHARE AND LEAKAGE
# LVT cells and standard-cell leakage at SS of a level's final database, in build/LEVEL/vt_NAME/vt_report.txt.
# VT_DIR may name another build's final folder of the same level, to compare releases.
VT_DIR ?=
VT_NAME ?= final
vt-report-%: FORCE ## LVT share and leakage of level % (VT_DIR: a final folder, default this build's)
	@mkdir -p $(BUILD)/$*/vt_$(VT_NAME)
	@LEVEL=$* BUILD_DIR=$(BUILD) STAGE_DIR=$(BUILD)/$*/vt_$(VT_NAME) CELLS_TCL=$(CELLS_TCL) THREADS=$(THREADS) \
		VT_ODB=$(or $(VT_DIR),$(FINAL_DIR_$*))/eco.odb VT_SPEF=$(or $(VT_DIR),$(FINAL_DIR_$*))/$*_slow.spef \
		SDC=$(SDC_$*) $(BLOCK_ENV_$*) PNR_HOOKS=$(PNR_HOOKS) \
		$(PNR) -exit $(FLOW)/vt_report.tcl > $(BUILD)/$*/vt_$(VT_NAME)/vt_report.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$*/vt_$(VT_NAME)/vt_report.log; exit 1; }
	@cat $(BUILD)/$*/vt_$(VT_NAME)/vt_report.txt

# SCAN ENABLE IN SHIFT
# scan_en's worst setup and hold by capture clock and the cells of its tree, on a level's final database, one
# corner a session, on sign-off's parasitics of that level (SE_SIGNOFF_DIR_LEVEL/parasitics) or, with
# SE_PARASITICS=flow, the stage's own, in build/LEVEL/scan_enable/
SE_PARASITICS ?= signoff
SE_SIGNOFF_DIR ?= $(BUILD)/signoff
SE_SIGNOFF_DIR_mme ?= $(SE_SIGNOFF_DIR)/mme
SE_SIGNOFF_DIR_mme_bank ?= $(SE_SIGNOFF_DIR)/mme_bank
se_spef = $(if $(filter flow,$(SE_PARASITICS)),$(FINAL_DIR_$(1))/$(1)_$(2).spef,$(SE_SIGNOFF_DIR_$(1))/parasitics/$(3).spef)

scan-enable-%: FORCE ## scan_en's worst setup and hold in shift and its tree's cells, level %, three corners
	@mkdir -p $(BUILD)/$*/scan_enable
	@for pair in slow:SS typical:TT fast:FF; do corner=$${pair%%:*}; name=$${pair##*:}; \
		spef=$(call se_spef,$*,$$corner,$$name); \
		LEVEL=$* BUILD_DIR=$(BUILD) STAGE_DIR=$(BUILD)/$*/scan_enable CELLS_TCL=$(CELLS_TCL) THREADS=$(THREADS) \
		SE_ODB=$(FINAL_DIR_$*)/eco.odb SE_SPEF=$$spef CORNER=$$corner SDC=$(SDC_$*) $(BLOCK_ENV_$*) \
		$(if $(filter mme,$*),BLOCK_LIB_TYPICAL=$(BLOCK_VIEWS)/mme_bank_typical.lib) PNR_HOOKS=$(PNR_HOOKS) \
		$(PNR) -exit $(FLOW)/scan_enable.tcl > $(BUILD)/$*/scan_enable/scan_enable_$$corner.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$*/scan_enable/scan_enable_$$corner.log; exit 1; }; \
		cat $(BUILD)/$*/scan_enable/scan_enable_$$corner.txt; done

# REGISTER-PATH SLACK
# Setup slack distribution at the registers' data pins of a level's final database, at SS with its own
# extraction, in build/LEVEL/register_slack/register_slack.txt
register-slack-%: FORCE ## setup slack quantiles of level %'s register paths on its final database
	@mkdir -p $(BUILD)/$*/register_slack
	@LEVEL=$* BUILD_DIR=$(BUILD) STAGE_DIR=$(BUILD)/$*/register_slack STAGE_INPUT=$(FINAL_DIR_$*)/eco.odb \
		CELLS_TCL=$(CELLS_TCL) THREADS=$(THREADS) SDC=$(SDC_$*) $(BLOCK_ENV_$*) PNR_HOOKS=$(PNR_HOOKS) \
		$(PNR) -exit $(FLOW)/register_slack.tcl > $(BUILD)/$*/register_slack/register_slack.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$*/register_slack/register_slack.log; exit 1; }
	@cat $(BUILD)/$*/register_slack/register_slack.txt
