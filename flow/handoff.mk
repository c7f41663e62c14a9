# HAND-OFF VIEWS
# The final database of each level is the ECO stage's. The partition's abstract and timing views go with the
# top, and the constraints and the set-up script with its cell lists go with both.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: layout abstract-mme_bank ## hand-off views of both levels in build/handoff
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/mme_bank $(HANDOFF)/mme $(HANDOFF)/setup
	for level in mme_bank mme; do \
	  cp $(BUILD)/$$level/gds/$$level.gds $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/$(FINAL_STAGE)/$$level.v $(BUILD)/$$level/$(FINAL_STAGE)/$$level.def $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/$(FINAL_STAGE)/$$level.sdc $(HANDOFF)/$$level/$$level.flow.sdc; \
	  cp constraints/$$level.sdc $(HANDOFF)/$$level/; \
	  for corner in slow typical fast; do cp $(BUILD)/$$level/$(FINAL_STAGE)/$${level}_$$corner.spef $(HANDOFF)/$$level/; done; \
	done
	cp $(BUILD)/mme_bank/views/mme_bank.lef $(BUILD)/mme_bank/views/mme_bank_*.lib $(HANDOFF)/mme_bank/
	cp flow/setup.py $(BUILD)/setup/cells.tcl $(BUILD)/setup/cells.mk $(HANDOFF)/setup/
	cp $(BUILD)/setup/*.txt $(HANDOFF)/setup/ 2>/dev/null || true
	ls -R $(HANDOFF)
