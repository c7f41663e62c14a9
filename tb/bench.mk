# TESTBENCH
BENCH_DIR := $(BUILD)/bench
BENCH_RTL := rtl/mme_pkg.sv $(filter-out rtl/mme_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The kit's SRAM model ORs writes into the stored word, so these local runs use a correct model of it
# and of the clock-gate cell. Sign-off picks its own models.
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) tb/mme_tb.sv
BENCH_PERIOD_NS := 1.25
# Sign-off takes at most twelve runs, so bank_limits also runs the five queue runs that follow it here, and
# ring ends with ring_cut and ring_stray.
BENCH_RUNS := ordered errors runs conflict ring core_reset rewrite latency workload random random_seed2 bank_limits \
  queue_full queue_wrap wrap_forward lane_forward write_release ring_cut ring_stray

$(BENCH_DIR)/obj/mme_tb: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mme_tb -j $(THREADS) \
	  -Mdir $(BENCH_DIR)/obj -o mme_tb $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

$(BENCH_DIR)/files.f: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $@

# Verilator closes each log with its own report lines, which start with "- " and are skipped.
.PHONY: bench bench-sim
bench: $(BENCH_DIR)/obj/mme_tb ## run every testbench run in Verilator
	@failed=0; for run in $(BENCH_RUNS); do \
	  case $$run in random_seed2) args="+test=random +seed=2";; *) args="+test=$$run";; esac; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/mme_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-14s %-12s %5.1f s\n' $$run "$$result" $$(echo "$$end - $$start" | bc); \
	  grep -h '^FIGURE' $(BENCH_DIR)/$$run.log || true; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# The simulator runs in four states; SIM_RUN takes the file list, the top and the plusargs.
bench-sim: $(BENCH_DIR)/files.f ## run every testbench run in the simulator
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set by tools/tools.mk"; exit 1; }
	@failed=0; for run in $(BENCH_RUNS); do \
	  case $$run in random_seed2) args="+test=random +seed=2";; *) args="+test=$$run";; esac; \
	  $(SIM_RUN) $(BENCH_DIR)/files.f mme_tb $$args +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/sim_$$run.log 2>&1; \
	  result=$$(grep -v '^- ' $(BENCH_DIR)/sim_$$run.log | tail -1); \
	  printf '%-14s %s\n' $$run "$$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
