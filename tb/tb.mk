BENCH_DIR     ?= build/tb
BENCH_THREADS ?= 4
BENCH_OPT     ?= -O1
PERIOD_NS     ?= 1

# SOURCES
BENCH_RTL = rtl/vwb_pkg.sv $(filter-out rtl/vwb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = tb/models/fakeram7_64x256.sv $(BENCH_DIR)/icg_model.sv
BENCH_FILES = tb/vwb_tb_pkg.sv tb/vwb_tb_edge_check.sv tb/vwb_tb_matrix.sv tb/vwb_tb_core.sv tb/vwb_tb_l2.sv \
              tb/vwb_tb_ring.sv tb/vwb_tb_scoreboard.sv tb/vwb_tb_trace.sv tb/kalix_vwb_tb.sv
BENCH_INCLUDES = $(wildcard tb/*.svh)

# RUNS, named as the sign-off command names them
BENCH_RUNS = test=workload test=probes test=epochs test=rollback test=drain test=resets test=ring \
             test=random,seed=1 test=random,seed=2 test=random,seed=3 test=random,seed=4 test=drain_bound

VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                  -I. -Itb --top-module kalix_vwb_tb -o bench -j $(BENCH_THREADS) \
                  -MAKEFLAGS "OPT_FAST=$(BENCH_OPT) OPT_GLOBAL=$(BENCH_OPT)"

.PHONY: bench bench-run bench-one bench-clean

bench: $(BENCH_DIR)/obj/bench

# The sign-off command brings its own cell models, so this clock gate model stays in the build folder.
$(BENCH_DIR)/icg_model.sv:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_INCLUDES)
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# One run, for example BENCH_ARGS="+test=random +seed=3 +trace"
bench-one: $(BENCH_DIR)/obj/bench
	$(BENCH_DIR)/obj/bench $(BENCH_ARGS) +period_ns=$(PERIOD_NS)

bench-run: $(BENCH_DIR)/obj/bench
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  $(BENCH_DIR)/obj/bench $$args +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/run.$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/run.$$run.log | tail -1); \
	  seconds=$$(grep -oE 'cpu [0-9.]+ s' $(BENCH_DIR)/run.$$run.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict} ($$seconds)"; \
	done

bench-clean:
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/icg_model.sv $(BENCH_DIR)/run.*.log
