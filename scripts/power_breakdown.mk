# POWER BREAKDOWN
# Sign-off's power of a level by instance group, with each SRAM's enable rate at the workload, read from the
# folder that sign-off wrote for the level. Nothing is built here, so a missing folder or file fails.
POWER_SIGNOFF_DIR ?= $(BUILD)/signoff
POWER_OUT ?= $(BUILD)/power
POWER_BAD_CASE := tests/cases/power_breakdown_truncated

.PHONY: power-breakdown-mme_bank power-breakdown-mme power-breakdown-bad

power-breakdown-mme_bank: ## the partition's sign-off power by instance group, and its SRAMs' enable rates
	mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_breakdown.py $(POWER_SIGNOFF_DIR)/mme_bank --rst $(POWER_OUT)/breakdown_mme_bank.rst

power-breakdown-mme: ## the top's sign-off power by instance group, the partitions counted by their own run
	mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_breakdown.py $(POWER_SIGNOFF_DIR)/mme --rst $(POWER_OUT)/breakdown_mme.rst

# The case's instance table ends in a cut line, so the script must stop on that line and on nothing else
power-breakdown-bad: ## power breakdown of tests/cases/power_breakdown_truncated, which must fail
	mkdir -p $(POWER_OUT)
	! $(PYTHON) scripts/power_breakdown.py $(POWER_BAD_CASE) > $(POWER_OUT)/bad.txt 2>&1
	cat $(POWER_OUT)/bad.txt
	grep -q '^POWER BREAKDOWN FAIL .*instances.tsv: line 9 does not parse' $(POWER_OUT)/bad.txt
