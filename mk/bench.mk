# ============================================================================
# bench.mk
# Top-level testbench runs on Verilator
# ============================================================================

# Both may be set on the command line, to build into another folder or
# against another copy of the RTL
BENCH_DIR      ?= $(BUILD)/bench
BENCH_RTL_DIR  ?= rtl
BENCH_TOP      := serchio_hn_tb
BENCH_PERIOD   := 1.176

BENCH_RTL      := $(BENCH_RTL_DIR)/common/serchio_pkg.sv \
                  $(filter-out $(BENCH_RTL_DIR)/common/serchio_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/common/*.sv))) \
                  $(sort $(wildcard $(BENCH_RTL_DIR)/macros/*.v)) \
                  $(sort $(wildcard $(BENCH_RTL_DIR)/partition/*.sv)) \
                  $(sort $(wildcard $(BENCH_RTL_DIR)/top/*.sv))
BENCH_SOURCES  := model/serchio_model_pkg.sv \
                  tb/serchio_tb_pkg.sv \
                  tb/serchio_test_pkg.sv \
                  tb/request_link_end.sv \
                  tb/response_link_end.sv \
                  tb/serchio_hn_tb.sv

# The clock gate wrapper instantiates the kit's ICG cell, so its model is read too
BENCH_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_RUNS     := "+test=workload" \
                  "+test=reset" \
                  "+test=writer_in_readers" \
                  "+test=release_rules" \
                  "+test=same_word_pairs" \
                  "+test=grant_burst" \
                  "+test=pool_flood,retry_rate" \
                  "+test=ahb,ahb_reset" \
                  "+test=walk_hazards" \
                  "+test=pool_pressure" \
                  "+test=random +seed=1" \
                  "+test=random +seed=2"

BENCH_VERILATE  = verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) \
                  -Mdir $(1) $(2) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES)

# ============================================================================
# Build
# ============================================================================

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_SOURCES) mk/bench.mk
	@test -f "$(BENCH_CELLS)" || { echo "bench: cell model $(BENCH_CELLS) not found" >&2; exit 1; }
	@mkdir -p $(BENCH_DIR)
	$(call BENCH_VERILATE,$(BENCH_DIR)/obj,) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -40 $(BENCH_DIR)/build.log >&2; echo "bench: build failed, see $(BENCH_DIR)/build.log" >&2; exit 1; }

$(BENCH_DIR)/depth%/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_SOURCES) mk/bench.mk
	@test -f "$(BENCH_CELLS)" || { echo "bench: cell model $(BENCH_CELLS) not found" >&2; exit 1; }
	@mkdir -p $(BENCH_DIR)
	$(call BENCH_VERILATE,$(BENCH_DIR)/depth$*,+define+SERCHIO_WINDOW_DEPTH=$*) > $(BENCH_DIR)/build_depth$*.log 2>&1 || \
	  { tail -40 $(BENCH_DIR)/build_depth$*.log >&2; echo "bench: build failed, see $(BENCH_DIR)/build_depth$*.log" >&2; exit 1; }

# ============================================================================
# Runs
# ============================================================================

# A run passes only when it exits cleanly and its last line is BENCH PASS.
# Lines that start with "- " are the simulator's own report and are skipped.
.PHONY: bench
bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; total=0; \
	printf '%-24s %-6s %8s\n' run result seconds; \
	for args in $(BENCH_RUNS); do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/obj/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + elapsed)); \
	  if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    result=PASS; else result=FAIL; status=1; fi; \
	  printf '%-24s %-6s %8d.%03d\n' $$name $$result $$((elapsed / 1000)) $$((elapsed % 1000)); \
	done; \
	printf '%-24s %-6s %8d.%03d\n' total "" $$((total / 1000)) $$((total % 1000)); \
	grep -h "^FIGURE" $(BENCH_DIR)/logs/test=workload.log $(BENCH_DIR)/logs/test=pool_flood,retry_rate.log 2>/dev/null || true; \
	if [ $$status -ne 0 ]; then echo "bench: FAIL, logs in $(BENCH_DIR)/logs" >&2; fi; \
	exit $$status

# The workload at the other window depths of the accepted range, and the
# RETRY rate at the deepest; the default build covers 8
BENCH_DEPTHS       := 16 24
BENCH_RETRY_DEPTH  := 24

.PHONY: bench-depths
bench-depths: $(foreach depth,$(BENCH_DEPTHS) $(BENCH_RETRY_DEPTH),$(BENCH_DIR)/depth$(depth)/V$(BENCH_TOP))
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; \
	for depth in $(BENCH_DEPTHS); do \
	  log=$(BENCH_DIR)/logs/depth$$depth.log; \
	  $(BENCH_DIR)/depth$$depth/V$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  for figure in bank_spread_rate hot_word_rate; do \
	    value=$$(awk -v name=$$figure '$$1 == "FIGURE" && $$2 == name { print $$3 }' $$log); \
	    if [ -z "$$value" ]; then \
	      echo "depth $$depth: $$figure missing" >&2; status=1; \
	    elif awk -v v=$$value 'BEGIN { exit !(v >= 2.0) }'; then \
	      echo "depth $$depth: $$figure $$value"; \
	    else \
	      echo "depth $$depth: $$figure $$value, below 2.0" >&2; status=1; \
	    fi; \
	  done; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	    echo "depth $$depth: workload run failed, see $$log" >&2; status=1; fi; \
	done; \
	depth=$(BENCH_RETRY_DEPTH); \
	log=$(BENCH_DIR)/logs/depth$${depth}_retry_rate.log; \
	$(BENCH_DIR)/depth$$depth/V$(BENCH_TOP) +test=retry_rate +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	value=$$(awk '$$1 == "FIGURE" && $$2 == "retry_accept_rate" { print $$3 }' $$log); \
	if [ -z "$$value" ]; then \
	  echo "depth $$depth: retry_accept_rate missing" >&2; status=1; \
	else \
	  echo "depth $$depth: retry_accept_rate $$value"; \
	fi; \
	if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	  echo "depth $$depth: retry_rate run failed, see $$log" >&2; status=1; fi; \
	exit $$status
