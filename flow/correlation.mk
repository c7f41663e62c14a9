# TIMING CORRELATION
# The flow's own timing reading of each level's final database, beside sign-off's reports. Each reading
# is a session of its own in build/corr/LEVEL/READING-MODE-CORNERS, and the database is only read, so
# these targets run whenever asked and never rebuild a layout stage.
CORRELATION_DIR := $(BUILD)/corr

# READING: kit (the stages' cut resistances), lef (the technology LEF's, none) or signoff (sign-off's
# own parasitics of the same database). CORNERS: both (one session, as the stages load them), slow or fast.
correlation_spef = $(if $(filter signoff,$(1)),$(SIGNOFF_OUT)/$(2)/parasitics/SS.spef)

# $(1) level, $(2) reading, $(3) mode, $(4) corners
define correlation_rule
.PHONY: correlation-$(1)-$(2)-$(3)-$(4)
correlation-$(1)-$(2)-$(3)-$(4):
	@test -f $(FINAL_DIR_$(1))/eco.odb || { echo "no database of $(1)"; exit 1; }
	@mkdir -p $(CORRELATION_DIR)/$(1)/$(2)-$(3)-$(4)
	@echo "correlation: $(1) $(2) $(3) $(4)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD) STAGE_DIR=$(CORRELATION_DIR)/$(1)/$(2)-$(3)-$(4) \
		STAGE_INPUT=$(FINAL_DIR_$(1))/eco.odb CELLS_TCL=$(CELLS_TCL) \
		THREADS=$(THREADS) SDC=$(SDC_$(1)) $(BLOCK_ENV_$(1)) PNR_HOOKS=$(PNR_HOOKS) \
		CORRELATION_VIAS=$(if $(filter lef,$(2)),lef,kit) CORRELATION_MODE=$(3) \
		CORRELATION_CORNER=$(filter-out both,$(4)) CORRELATION_SPEF=$$(call correlation_spef,$(2),$(1)) \
		$(PNR) -exit $(FLOW)/correlation.tcl > $(CORRELATION_DIR)/$(1)/$(2)-$(3)-$(4)/correlation.log 2>&1 \
		|| { tail -n 20 $(CORRELATION_DIR)/$(1)/$(2)-$(3)-$(4)/correlation.log; exit 1; }
endef

$(foreach level,mme_bank mme,$(foreach reading,kit lef signoff,$(foreach mode,func shift,\
	$(foreach corners,both slow fast,$(eval $(call correlation_rule,$(level),$(reading),$(mode),$(corners)))))))

# The readings of the record: both vias in both modes as the stages load the corners, then the kit's
# vias and sign-off's parasitics one corner a session, as sign-off loads them
CORRELATION_RUNS := $(foreach level,mme_bank mme,\
	$(foreach reading,kit lef,$(foreach mode,func shift,correlation-$(level)-$(reading)-$(mode)-both)) \
	$(foreach corners,slow fast,correlation-$(level)-kit-func-$(corners)) \
	$(foreach corners,both slow fast,correlation-$(level)-signoff-func-$(corners)))

.PHONY: correlation
correlation: $(CORRELATION_RUNS) ## flow's timing reading of both final databases, for comparison with sign-off's
