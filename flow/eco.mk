# METAL-ONLY ECO ON THE ROUTED TOP
# The procedure of release 1.3, kept for a later change on the current base. The base (rtl/) builds as it
# is; a change stays a patch (ECO_PATCH), applied to a copy of the RTL, which the ECO top is synthesized
# from and proved against. Its tables (METAL_ECO_TABLE, METAL_ECO_SPARES) name the pins that move and the
# spares that take the change. The release 1.3 patch and tables belong to the release 1.2 base and stay at
# tag v1.3; this release has none, so these targets stop until they are given.
ECO_PATCH ?=
ECO_RTL := $(BUILD)/eco_rtl
ECO_RTL_STAMP := $(ECO_RTL)/applied.sha256
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL)/rtl/%,$(call design_files,mme))

$(ECO_RTL)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_PATCH) $(wildcard rtl/*.sv),true)

$(ECO_RTL_STAMP): $(ECO_RTL)/inputs.sha256
	@test -n "$(ECO_PATCH)" || { echo "eco: no ECO_PATCH is given"; exit 1; }
	rm -rf $(ECO_RTL)/rtl && mkdir -p $(ECO_RTL) && cp -r rtl $(ECO_RTL)/rtl
	patch -p1 -s -d $(ECO_RTL) < $(ECO_PATCH)
	cd $(ECO_RTL) && sha256sum rtl/*.sv > $(abspath $@)

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_STAMP) ## the RTL of the ECO top: rtl/ with ECO_PATCH applied

# The patched RTL synthesized as the base is, with the same script and partition view: the reference that
# the ECO netlist is proved equal to, and sign-off's files.synth
ECO_SYNTH_NETLIST := $(BUILD)/mme/eco_synth/mme.v
$(eval $(call synth_level,mme,$(BANK_VIEW),$(BUILD)/mme/eco_synth,$(ECO_RTL_FILES),$(ECO_RTL_STAMP)))

.PHONY: synth-eco
synth-eco: $(ECO_SYNTH_NETLIST) ## synthesize the patched top, the ECO's reference

# The locked bench on the patched RTL, in a folder of its own
.PHONY: bench-eco
bench-eco: $(ECO_RTL_STAMP) ## every testbench run in Verilator on the patched RTL
	$(MAKE) bench BENCH_DIR=$(BUILD)/bench_eco BENCH_RTL="$(ECO_RTL_FILES)"

# METAL-ONLY ECO STAGE
# Starts from the base's routed top (build/mme/eco), which stays as the base stages built it. The table names
# every pin that moves and the net it joins; the spares were chosen by distance to the logic they join.
# Steps: the DEF patch with the wire of leaving pins taken back to the first joint, a scratch session
# that routes only the change on M2 to M4 with every other wire held, the splice of that wire into the
# patched DEF, then timing of the base and of the result on the stages' extraction.
METAL_ECO_TABLE ?=
METAL_ECO_SPARES ?=
METAL_ECO_DIR := $(BUILD)/mme/metal_eco
METAL_ECO_BASE := $(BUILD)/mme/eco
METAL_ECO_SDC := constraints/mme.sdc
METAL_ECO_ENV = LEVEL=mme BUILD_DIR=$(BUILD) STAGE_DIR=$(METAL_ECO_DIR) CELLS_TCL=$(CELLS_TCL) THREADS=$(THREADS) \
	SDC=$(METAL_ECO_SDC) $(BLOCK_ENV_mme) PNR_HOOKS=$(PNR_HOOKS)

$(METAL_ECO_DIR)/inputs.sha: $(METAL_ECO_BASE)/eco.odb $(METAL_ECO_TABLE) $(METAL_ECO_SPARES) $(FLOW)/metal_eco.py \
		$(FLOW)/metal_eco_route.tcl $(FLOW)/metal_eco.tcl $(FLOW)/config_metal_eco.tcl $(METAL_ECO_SDC) $(call COMMON_INPUTS,mme) FORCE
	$(write_stamp)

$(METAL_ECO_DIR)/eco.odb: $(METAL_ECO_DIR)/inputs.sha
	@test -n "$(METAL_ECO_TABLE)" -a -n "$(METAL_ECO_SPARES)" || { echo "eco: METAL_ECO_TABLE and METAL_ECO_SPARES are not given"; exit 1; }
	@echo "layout: mme metal-only ECO"
	@rm -rf $(METAL_ECO_DIR)/work && mkdir -p $(METAL_ECO_DIR)/work
	$(PYTHON) $(FLOW)/metal_eco.py patch --def $(METAL_ECO_BASE)/mme.def --table $(METAL_ECO_TABLE) \
		--cells $(CELLS_TCL) --out $(METAL_ECO_DIR)/work
	@$(METAL_ECO_ENV) SCRATCH_DEF=$(METAL_ECO_DIR)/work/scratch.def ROUTED_DEF=$(METAL_ECO_DIR)/work/routed.def \
		$(PNR) -exit $(FLOW)/metal_eco_route.tcl > $(METAL_ECO_DIR)/route.log 2>&1 \
		|| { tail -n 30 $(METAL_ECO_DIR)/route.log; exit 1; }
	@grep -h "Markers left" $(METAL_ECO_DIR)/route.log
	$(PYTHON) $(FLOW)/metal_eco.py splice --patched $(METAL_ECO_DIR)/work/patched.def \
		--routed $(METAL_ECO_DIR)/work/routed.def --patch-report $(METAL_ECO_DIR)/work/patch.json \
		--out $(METAL_ECO_DIR)/work/final.def --layers-report $(METAL_ECO_DIR)/layers.json
	$(PYTHON) $(FLOW)/metal_eco.py chains --place $(BUILD)/mme/place/chains.txt --table $(METAL_ECO_TABLE) \
		--out $(METAL_ECO_DIR)/chains.txt
	@$(METAL_ECO_ENV) PART=start METAL_ECO_DEF=$(METAL_ECO_BASE)/mme.def \
		$(PNR) -exit $(FLOW)/metal_eco.tcl > $(METAL_ECO_DIR)/start.log 2>&1 \
		|| { tail -n 30 $(METAL_ECO_DIR)/start.log; exit 1; }
	@$(METAL_ECO_ENV) PART=final METAL_ECO_DEF=$(METAL_ECO_DIR)/work/final.def \
		$(PNR) -exit $(FLOW)/metal_eco.tcl > $(METAL_ECO_DIR)/final.log 2>&1 \
		|| { tail -n 30 $(METAL_ECO_DIR)/final.log; exit 1; }
	@cat $(METAL_ECO_DIR)/summary_start_func.txt $(METAL_ECO_DIR)/summary_final_func.txt

.PHONY: metal-eco
metal-eco: $(METAL_ECO_DIR)/eco.odb ## the metal-only ECO on the routed top (METAL_ECO_TABLE, METAL_ECO_SPARES)

# EQUIVALENCE OF THE ECO NETLIST
# The final netlist, spares wired, against the patched RTL, the partition boxed
$(METAL_ECO_DIR)/mme.v: $(METAL_ECO_DIR)/eco.odb ;
$(eval $(call equiv_level,mme,--blackbox mme_bank,clk cfg_clk,"control_rule: off",$(METAL_ECO_DIR)/mme.v,$(BUILD)/mme/equiv_eco,ECO_RTL_FILES $(ECO_RTL_STAMP),cfg_scan_out))

.PHONY: equiv-eco
equiv-eco: $(BUILD)/mme/equiv_eco/result.txt ## prove the metal ECO's netlist equal to the patched RTL, partition boxed

# PICTURE
# The head's south-west corner, where the change lies, with the spare cells that it uses marked
$(BUILD)/mme/picture/eco.png: $(METAL_ECO_DIR)/eco.odb $(FLOW)/picture.tcl $(METAL_ECO_SPARES)
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen CELLS_TCL=$(CELLS_TCL) DEF=$(METAL_ECO_DIR)/mme.def STRAP_LEVEL=$(STRAP_LEVEL_mme) \
		AREA="0 0 40 40" HIGHLIGHT="$$(tail -n +2 $(METAL_ECO_SPARES) | cut -d, -f1 | tr '\n' ' ')" WIDTH=640 \
		IMAGE=$(abspath $@) $(BLOCK_ENV_mme) $(OPENROAD) -gui -no_init $(FLOW)/picture.tcl > $(@D)/eco.log 2>&1

.PHONY: picture-eco-mme
picture-eco-mme: $(BUILD)/mme/picture/eco.png ## picture of the change's corner of the head with the used spare cells marked
