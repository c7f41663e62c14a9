# RELEASE 1.3: METAL-ONLY ECO ON THE RELEASE 1.2 TOP
# The base (rtl/) is release 1.2 and builds as it did. The change to the configuration crossing stays a
# patch, applied to a copy of the RTL, which the ECO top is synthesized from, proved against and signed off
# with (designs/mme_eco.json).
ECO_PATCH := eco/cfg_reset_order.patch
ECO_RTL := $(BUILD)/eco_rtl
ECO_RTL_STAMP := $(ECO_RTL)/applied.sha256
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL)/rtl/%,$(call design_files,mme))

$(ECO_RTL)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_PATCH) $(wildcard rtl/*.sv),true)

$(ECO_RTL_STAMP): $(ECO_RTL)/inputs.sha256
	rm -rf $(ECO_RTL)/rtl && mkdir -p $(ECO_RTL) && cp -r rtl $(ECO_RTL)/rtl
	patch -p1 -s -d $(ECO_RTL) < $(ECO_PATCH)
	cd $(ECO_RTL) && sha256sum rtl/*.sv > $(abspath $@)

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_STAMP) ## the RTL of the ECO top: release 1.2 with the crossing's patch applied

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
# Starts from the base's routed top (build/mme/eco), which stays as release 1.2 built it. The table names
# every pin that moves and the net it joins; the spares were chosen by distance to the logic they join.
# Steps: the DEF patch with the wire of leaving pins taken back to the first joint, a scratch session
# that routes only the change on M2 to M4 with every other wire held, the splice of that wire into the
# patched DEF, then timing of the base and of the result on the stages' extraction.
METAL_ECO_TABLE := eco/cfg_reset_order.csv
METAL_ECO_SPARES := eco/cfg_reset_order_spares.csv
METAL_ECO_DIR := $(BUILD)/mme/metal_eco
METAL_ECO_BASE := $(BUILD)/mme/eco
METAL_ECO_SDC := constraints/mme_eco.sdc
METAL_ECO_ENV = LEVEL=mme BUILD_DIR=$(BUILD) STAGE_DIR=$(METAL_ECO_DIR) CELLS_TCL=$(CELLS_TCL) THREADS=$(THREADS) \
	SDC=$(METAL_ECO_SDC) $(BLOCK_ENV_mme) PNR_HOOKS=$(PNR_HOOKS)

$(METAL_ECO_DIR)/inputs.sha: $(METAL_ECO_BASE)/eco.odb $(METAL_ECO_TABLE) $(METAL_ECO_SPARES) $(FLOW)/metal_eco.py \
		$(FLOW)/metal_eco_route.tcl $(FLOW)/metal_eco.tcl $(FLOW)/config_metal_eco.tcl $(METAL_ECO_SDC) $(call COMMON_INPUTS,mme) FORCE
	$(write_stamp)

$(METAL_ECO_DIR)/eco.odb: $(METAL_ECO_DIR)/inputs.sha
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
metal-eco: $(METAL_ECO_DIR)/eco.odb ## the metal-only ECO on the routed release 1.2 top

# BASE AGAINST RELEASE 1.2
# eco/release-1.2-base.sha256 holds the checksums of the release 1.2 run's databases, written by sha256sum
# in that run's build folder. The base that this build makes must equal them byte for byte.
.PHONY: check-base
check-base: ## the rebuilt base (partition and release 1.2 top) against the release 1.2 run, byte for byte
	sha256sum --check --strict eco/release-1.2-base.sha256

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
