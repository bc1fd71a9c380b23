# Workload and latency runs of the testbench on the final netlists

THROUGHPUT_BUILD ?= $(BUILD)/throughput
THROUGHPUT_TOP   ?= $(BUILD)/top/results/asap7/tau_top/base/6_final.v
THROUGHPUT_TILE  ?= $(BUILD)/tile/results/asap7/tau_tile/base/6_final.v

.PHONY: throughput throughput-bad

# Cell models
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions under their own suffix, so their models are the RVT
# ones renamed. The kit's SEQ models are replaced by tb/asap7_sequential_cells.v.
FLOW_HOME ?= /opt/orfs/flow
THROUGHPUT_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
THROUGHPUT_KIT_FILES := $(foreach group,AO INVBUF OA SIMPLE,$(THROUGHPUT_KIT)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
	$(THROUGHPUT_KIT)/empty.v
THROUGHPUT_CELLS := $(THROUGHPUT_BUILD)/cells.v

$(THROUGHPUT_CELLS): $(THROUGHPUT_KIT_FILES)
	@mkdir -p $(@D)
	for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(THROUGHPUT_KIT_FILES) || exit 1; \
	done > $@.part
	mv $@.part $@

# Build
# The tile is verilated once, as a hierarchical block that its eight instances
# share. The C++ is compiled without optimization, because a run takes seconds
# and the compile takes minutes.
THROUGHPUT_BIN := $(THROUGHPUT_BUILD)/obj/tau_tb
THROUGHPUT_SOURCES := tb/tau_tb.sv rtl/models/fakeregfile_128x64.v tb/asap7_sequential_cells.v \
	$(THROUGHPUT_CELLS) $(THROUGHPUT_TOP) $(THROUGHPUT_TILE)

$(THROUGHPUT_BIN): $(THROUGHPUT_SOURCES)
	rm -rf $(THROUGHPUT_BUILD)/obj && mkdir -p $(THROUGHPUT_BUILD)/obj
	printf '%s\n' '`verilator_config' 'hier_block -module "tau_tile"' > $(THROUGHPUT_BUILD)/tile.vlt
	timeout 1800 verilator --binary --timing --hierarchical -j 2 --top-module tau_tb \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	    -Mdir $(THROUGHPUT_BUILD)/obj -o tau_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(THROUGHPUT_BUILD)/tile.vlt $(THROUGHPUT_SOURCES) > $(THROUGHPUT_BUILD)/build.log 2>&1 \
	    || { grep -E '^%Error' $(THROUGHPUT_BUILD)/build.log | head -20; \
	         echo "throughput: the build failed or timed out, see $(THROUGHPUT_BUILD)/build.log"; exit 1; }

# Runs
# The same runs as the RTL bench's, with the clock period of the design's
# JSON last. Scan enable and scan inputs stay low, as the testbench drives them.
throughput: $(THROUGHPUT_BIN) $(BENCH_DESIGN) ## workload and latency runs on the final netlists of top and tiles, figures against their limits
	@echo "throughput: zero-delay simulation without SDF of $(THROUGHPUT_TOP), eight tiles from $(THROUGHPUT_TILE)"
	@period=$$($(BENCH_CLK_NS)) && test -n "$$period" \
	    || { echo "throughput: no clock period in $(BENCH_DESIGN)"; exit 1; }; \
	for run in workload latency; do \
	    rm -f $(THROUGHPUT_BUILD)/$$run.log; \
	    start=$$(date +%s); \
	    timeout 300 $(THROUGHPUT_BIN) +test=$$run +period_ns=$$period > $(THROUGHPUT_BUILD)/$$run.log 2>&1; \
	    status=$$?; \
	    echo "throughput: $$run run ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ]; then echo "throughput: FAIL, the $$run run crashed or timed out"; exit 1; fi; \
	done
	scripts/throughput_figures.sh $(THROUGHPUT_BUILD)/workload.log $(THROUGHPUT_BUILD)/latency.log

# Broken inputs
# The figures are judged on corrupted copies of the logs of a passing run. A
# top netlist that does not exist must stop the build, and one with rec_data[0]
# tied low at its port must fail the workload run on a column 0 record.
THROUGHPUT_BAD := $(THROUGHPUT_BUILD)/bad

# $(1) is the case, $(2) the line that the judgement must print
throughput_bad_logs = \
	if scripts/throughput_figures.sh $(THROUGHPUT_BAD)/$(1)/workload.log $(THROUGHPUT_BAD)/$(1)/latency.log \
	    > $(THROUGHPUT_BAD)/$(1)/judge.log 2>&1; then \
	    echo "throughput_figures passed the $(1) logs"; exit 1; fi; \
	grep '$(2)' $(THROUGHPUT_BAD)/$(1)/judge.log

throughput-bad: throughput ## throughput fails on corrupted logs, a missing netlist and a record bit tied low
	rm -rf $(THROUGHPUT_BAD)
	for case in no_figure slow late cut; do \
	    mkdir -p $(THROUGHPUT_BAD)/$$case && cp $(THROUGHPUT_BUILD)/workload.log $(THROUGHPUT_BUILD)/latency.log $(THROUGHPUT_BAD)/$$case/; \
	done

	grep -v '^FIGURE record_rate_pct' $(THROUGHPUT_BUILD)/workload.log > $(THROUGHPUT_BAD)/no_figure/workload.log
	$(call throughput_bad_logs,no_figure,^FAIL record_rate_pct: no FIGURE line)
	sed 's/^FIGURE request_rate_pct .*/FIGURE request_rate_pct 99/' $(THROUGHPUT_BUILD)/workload.log \
	    > $(THROUGHPUT_BAD)/slow/workload.log
	$(call throughput_bad_logs,slow,^FAIL request_rate_pct: 99%)
	sed 's/^FIGURE first_fetch_cycles .*/FIGURE first_fetch_cycles 29/' $(THROUGHPUT_BUILD)/latency.log \
	    > $(THROUGHPUT_BAD)/late/latency.log
	$(call throughput_bad_logs,late,^FAIL first_fetch_cycles: 29 cycles)
	grep -v '^BENCH PASS' $(THROUGHPUT_BUILD)/latency.log > $(THROUGHPUT_BAD)/cut/latency.log
	$(call throughput_bad_logs,cut,^FAIL run: .*latency.log)

	if $(MAKE) --no-print-directory throughput THROUGHPUT_TOP=$(THROUGHPUT_BAD)/absent.v \
	    THROUGHPUT_BUILD=$(THROUGHPUT_BAD)/absent > $(THROUGHPUT_BAD)/absent.log 2>&1; then \
	    echo "throughput passed without a top netlist"; exit 1; fi
	grep -m1 'No rule to make target .*absent.v' $(THROUGHPUT_BAD)/absent.log

	sed -e "s/\.Y(rec_data\[0\])/.Y()/" -e "/^endmodule/i assign rec_data[0] = 1'b0;" $(THROUGHPUT_TOP) \
	    > $(THROUGHPUT_BAD)/tau_top.v
	! cmp -s $(THROUGHPUT_TOP) $(THROUGHPUT_BAD)/tau_top.v
	if $(MAKE) --no-print-directory throughput THROUGHPUT_TOP=$(THROUGHPUT_BAD)/tau_top.v \
	    THROUGHPUT_BUILD=$(THROUGHPUT_BAD)/tied > $(THROUGHPUT_BAD)/tied.log 2>&1; then \
	    echo "throughput passed with rec_data[0] tied low"; exit 1; fi
	grep -m1 'record mismatch: column 0' $(THROUGHPUT_BAD)/tied/workload.log
	@echo "throughput-bad: every broken input fails, as it must"
