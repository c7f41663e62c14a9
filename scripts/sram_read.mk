# SRAM READ RULE
# The top-level testbench runs in the simulator with tests/sram_read/ bound into every bank's access pipeline,
# whose assertions hold each use of an SRAM's rd_out (a read's result, a partial write's merge) to the cycle
# after that SRAM's enable. sram-read-rule runs every testbench run on rtl/ (or SRAM_READ_RTL) and passes
# when each run passes, no assertion fails, all eight banks report, and every bank has read and merged words
# from its SRAMs. The bad inputs are tests/cases/sram_read_*.patch, each applied to a copy of the RTL here:
# sram-read-rule-mutant passes only when the assertions fail on every patch, in at least one run of
# SRAM_READ_MUTANT_RUNS. Each run's line gives the testbench's own verdict beside the assertion count.
SRAM_READ_OUT := $(BUILD)/sram_read
SRAM_READ_RTL ?= rtl
SRAM_READ_CHECKER := tests/sram_read/mme_sram_read_checker.sv tests/sram_read/sram_read_bind.sv
SRAM_READ_MUTANTS ?= $(sort $(wildcard tests/cases/sram_read_*.patch))
SRAM_READ_MUTANT_RUNS ?= ordered conflict workload random

# Writes the file list $(2)/files.f of the RTL folder $(1) in the testbench's order, package first
sram_read_files = mkdir -p $(2) && test -f $(1)/mme_pkg.sv \
	&& printf '%s\n' $(1)/mme_pkg.sv $$(ls $(1)/*.sv | grep -v '/mme_pkg\.sv$$' | sort) $(BENCH_MODELS) \
	  $(SRAM_READ_CHECKER) tb/mme_tb.sv > $(2)/files.f

# Runs each testbench run named in $(3) on the file list in folder $(2), one log each; $(1) is the label
sram_read_runs = for run in $(3); do \
	  case $$run in random_seed2) args="+test=random +seed=2";; *) args="+test=$$run";; esac; \
	  start=$$(date +%s.%N); \
	  $(SIM_RUN) $(2)/files.f mme_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $(2)/$$run.log 2>&1; \
	  echo "exit $$?" >> $(2)/$$run.log; \
	  end=$$(date +%s.%N); \
	  printf '%-26s %-14s %-11s %3d assertion failures %5.1f s\n' $(1) $$run \
	    "$$(grep -E -m1 '^BENCH (PASS|FAIL)' $(2)/$$run.log || echo 'no verdict')" \
	    $$(grep -c 'SRAM READ RULE:' $(2)/$$run.log) $$(echo "$$end - $$start" | bc); \
	done

.PHONY: sram-read-rule sram-read-rule-mutant

sram-read-rule: ## testbench with the SRAM read rule bound into every bank, on the RTL
	@test -n "$(SIM_RUN)" -a -n "$(BENCH_RUNS)" -a -n "$(BENCH_MODELS)" || { echo "SIM_RUN or the testbench lists are not set"; exit 1; }
	@rm -rf $(SRAM_READ_OUT)/rtl
	@$(call sram_read_files,$(SRAM_READ_RTL),$(SRAM_READ_OUT)/rtl)
	@$(call sram_read_runs,$(SRAM_READ_RTL),$(SRAM_READ_OUT)/rtl,$(BENCH_RUNS))
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(SRAM_READ_OUT)/rtl/$$run.log; \
	  grep -qx 'exit 0' $$log && grep -qx 'BENCH PASS' $$log && ! grep -q 'SRAM READ RULE:' $$log \
	    && [ $$(grep -c '^SRAM READ RULE mme_tb\.dut\.u_bank[0-7]\.' $$log) -eq 8 ] \
	    || { echo "$$run failed, see $$log"; failed=1; }; \
	done; \
	cat $(patsubst %,$(SRAM_READ_OUT)/rtl/%.log,$(BENCH_RUNS)) | awk ' \
	  /^SRAM READ RULE mme_tb\.dut\.u_bank[0-7]\./ { bank = substr($$4, 12, 7); reads[bank] += $$5; \
	    forwards[bank] += $$9; merges[bank] += $$12 } \
	  END { for (b = 0; b < 8; b++) { bank = "u_bank" b; \
	    printf "%s  %6d reads from SRAM  %6d forwarded  %6d partial writes merged\n", bank, reads[bank], \
	      forwards[bank], merges[bank]; \
	    if (reads[bank] == 0 || merges[bank] == 0) bad = 1 } \
	  exit bad }' || { echo "a bank read or merged no word from its SRAMs"; failed=1; }; \
	[ $$failed -eq 0 ] && echo "SRAM READ RULE PASS" || { echo "SRAM READ RULE FAIL"; exit 1; }

sram-read-rule-mutant: ## the SRAM read rule must fail on each mutant in tests/cases/sram_read_*.patch
	@test -n "$(SIM_RUN)" -a -n "$(SRAM_READ_MUTANTS)" || { echo "SIM_RUN is not set or no mutant found"; exit 1; }
	@survived=0; for patch in $(SRAM_READ_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  folder=$(SRAM_READ_OUT)/$$name; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(SRAM_READ_RTL) $$folder/rtl \
	    && patch -p1 -s -d $$folder < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  $(call sram_read_files,$$folder/rtl,$$folder) || exit 1; \
	  $(call sram_read_runs,$$name,$$folder,$(SRAM_READ_MUTANT_RUNS)); \
	  killed=0; for run in $(SRAM_READ_MUTANT_RUNS); do \
	    log=$$folder/$$run.log; \
	    if grep -q 'SRAM READ RULE:' $$log && ! grep -qx 'exit 0' $$log; then \
	      killed=1; echo "  $$run: $$(grep -m1 'SRAM READ RULE:' $$log)"; \
	    fi; \
	  done; \
	  [ $$killed -eq 1 ] || { echo "$$name survived, see $$folder"; survived=1; }; \
	done; \
	[ $$survived -eq 0 ] && echo "SRAM READ RULE MUTANTS FAILED AS REQUIRED" || { echo "SRAM READ RULE MUTANT SURVIVED"; exit 1; }
