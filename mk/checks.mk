# The project's own checks beside signoff, and their runs on broken inputs

CHECKS_BUILD := $(BUILD)/checks
CHECKS_TILE_RESULTS := $(BUILD)/tile/results/asap7/tau_tile/base
CHECKS_TOP_RESULTS  := $(BUILD)/top/results/asap7/tau_top/base

# Inputs, final databases by default
CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_RESULTS)/6_final.v
CHECKS_TILE_SPEF    ?= $(CHECKS_TILE_RESULTS)/6_final.spef
CHECKS_TILE_ODB     ?= $(CHECKS_TILE_RESULTS)/6_final.odb
CHECKS_TILE_CHAINS  ?= $(CHECKS_TILE_RESULTS)/scan_chains.txt
CHECKS_TOP_NETLIST  ?= $(CHECKS_TOP_RESULTS)/6_final.v
CHECKS_TOP_SPEF     ?= $(CHECKS_TOP_RESULTS)/6_final.spef
CHECKS_TOP_ODB      ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_TOP_CHAINS   ?= $(CHECKS_TOP_RESULTS)/scan_chains.txt
CHECKS_TOP_LAYOUT   ?= $(firstword $(wildcard $(CHECKS_TOP_RESULTS)/6_final.odb) $(BUILD)/top/placed.odb)

CHECKS_STEPS := checks-fourstate checks-scan-tile checks-scan-top checks-cells-tile checks-cells-top \
	checks-clock checks-top-floorplan checks-top-targets top-band-cuts top-gate-check

.PHONY: checks checks-bad $(CHECKS_STEPS)

checks: ## every own check that stands beside signoff; one whose inputs are missing fails
	@passed=0; failed=""; \
	for step in $(CHECKS_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "step $$step: passed"; \
	    else failed="$$failed $$step"; echo "step $$step: FAILED"; fi; \
	done; \
	echo "$$passed passed, failed:$${failed:- none}"; \
	test -z "$$failed"

checks-fourstate: ## four-state simulation after reset, tile alone and top, in Icarus
	scripts/check_fourstate.sh tile . $(CHECKS_BUILD)/fourstate
	scripts/check_fourstate.sh top . $(CHECKS_BUILD)/fourstate

checks-scan-tile: ## scan shift through the 4 chains of the tile's final netlist
	scripts/check_scan.py --top tau_tile --netlist $(CHECKS_TILE_NETLIST) --chains $(CHECKS_TILE_CHAINS) \
		--clock clk --work $(CHECKS_BUILD)/scan_tile --threads 2

checks-scan-top: ## scan shift through the 17 chains of the top's final netlist, tiles included
	scripts/check_scan.py --top tau_top --netlist $(CHECKS_TOP_NETLIST) --netlist $(CHECKS_TILE_NETLIST) \
		--model rtl/models/fakeregfile_128x64.v \
		--chains $(CHECKS_TOP_CHAINS) --clock clk --clock hclk --work $(CHECKS_BUILD)/scan_top --threads 2

checks-cells-tile: ## SLVT share and hold-buffer area of the final tile
	scripts/check_cells.sh tile $(CHECKS_TILE_ODB)

checks-cells-top: ## SLVT share and hold-buffer area of the final top
	scripts/check_cells.sh top $(CHECKS_TOP_ODB)

checks-clock: ## flat insertion delay, skew, setup and hold over tiles and top at both corners
	THREADS=2 scripts/check_clock.sh tau_top constraints/tau_top_func.sdc $(CHECKS_TOP_NETLIST) $(CHECKS_TOP_SPEF) \
		tau_tile $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_SPEF) $(CHECKS_BUILD)/clock

checks-top-floorplan: ## channels, tile crossings, tied inputs, reserved M7 tracks and macros of the top
	scripts/check_top_floorplan.sh $(CHECKS_TOP_LAYOUT) flow/top/config.mk

checks-top-targets: ## pin edges and layers, supply pins, routing layers, keep-outs, scan flops and macros of the top
	scripts/check_floorplan.sh top $(CHECKS_TOP_LAYOUT) flow/top/config.mk

# Broken inputs
# Each is made from the input that the check takes, and the check must fail
# on it with the item that the fault touches. The band cut check reads the routed
# top as it stands, under a limit that no routed band meets, and must still write
# its table before it fails.
CHECKS_BAD := $(CHECKS_BUILD)/bad

checks-bad: ## every own check must fail on a broken copy of its input
	rm -rf $(CHECKS_BAD) && mkdir -p $(CHECKS_BAD)

	tests/checks/drop_reset.sh rtl/tile/tau_tile_record.v rec_valid $(CHECKS_BAD)/fourstate_tile
	if scripts/check_fourstate.sh tile $(CHECKS_BAD)/fourstate_tile $(CHECKS_BAD)/fourstate_tile \
		> $(CHECKS_BAD)/fourstate_tile.log 2>&1; then \
		echo "check_fourstate passed a tile without the rec_valid reset"; exit 1; fi
	grep '^FAIL rec_valid' $(CHECKS_BAD)/fourstate_tile.log

	tests/checks/drop_reset.sh rtl/top/tau_top_edge_buffer.v valid $(CHECKS_BAD)/fourstate_top
	if scripts/check_fourstate.sh top $(CHECKS_BAD)/fourstate_top $(CHECKS_BAD)/fourstate_top \
		> $(CHECKS_BAD)/fourstate_top.log 2>&1; then \
		echo "check_fourstate passed a top without the edge buffer valid reset"; exit 1; fi
	grep '^FAIL fetch_valid' $(CHECKS_BAD)/fourstate_top.log

	tests/checks/break_chain.py $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_CHAINS) 1 $(CHECKS_BAD)/tile_broken_chain.v
	if scripts/check_scan.py --top tau_tile --netlist $(CHECKS_BAD)/tile_broken_chain.v \
		--chains $(CHECKS_TILE_CHAINS) --clock clk --work $(CHECKS_BAD)/scan --threads 2 \
		> $(CHECKS_BAD)/scan.log 2>&1; then \
		echo "check_scan passed a broken chain"; exit 1; fi
	grep '^FAIL chain 1:' $(CHECKS_BAD)/scan.log

	SWAP_FROM=$(CHECKS_TILE_ODB) SWAP_TO=$(CHECKS_BAD)/tile_slvt.odb \
		openroad -no_splash -no_init -exit -threads 1 tests/checks/swap_to_slvt.tcl > $(CHECKS_BAD)/swap.log 2>&1
	if scripts/check_cells.sh tile $(CHECKS_BAD)/tile_slvt.odb > $(CHECKS_BAD)/cells.log 2>&1; then \
		echo "check_cells passed a tile of SLVT cells only"; exit 1; fi
	grep '^FAIL slvt share' $(CHECKS_BAD)/cells.log

	tests/checks/delay_clock.py $(CHECKS_TILE_NETLIST) $(CHECKS_BAD)/tile_late_clock.v
	if THREADS=2 scripts/check_clock.sh tau_tile constraints/tau_tile_func.sdc $(CHECKS_BAD)/tile_late_clock.v \
		$(CHECKS_TILE_SPEF) $(CHECKS_BAD)/clock > $(CHECKS_BAD)/clock.log 2>&1; then \
		echo "check_clock passed a flop behind 40 extra clock buffers"; exit 1; fi
	grep '^FAIL clock skew slow' $(CHECKS_BAD)/clock.log

	MISPLACE_FROM=$(CHECKS_TOP_LAYOUT) MISPLACE_TO=$(CHECKS_BAD)/top_misplaced.odb \
		openroad -no_splash -no_init -exit -threads 1 tests/checks/misplace_top.tcl > $(CHECKS_BAD)/misplace.log 2>&1
	if scripts/check_top_floorplan.sh $(CHECKS_BAD)/top_misplaced.odb flow/top/config.mk \
		> $(CHECKS_BAD)/top_floorplan.log 2>&1; then \
		echo "check_top_floorplan passed a shifted tile and a strap on a reserved track"; exit 1; fi
	grep '^FAIL crossing alignment' $(CHECKS_BAD)/top_floorplan.log
	grep '^FAIL reserved M7 tracks' $(CHECKS_BAD)/top_floorplan.log

	REQUEST_EAST_FROM=$(CHECKS_TOP_LAYOUT) REQUEST_EAST_TO=$(CHECKS_BAD)/top_request_east.odb \
		openroad -no_splash -no_init -exit -threads 1 tests/checks/request_east.tcl > $(CHECKS_BAD)/request_east.log 2>&1
	if scripts/check_floorplan.sh top $(CHECKS_BAD)/top_request_east.odb flow/top/config.mk \
		> $(CHECKS_BAD)/top_pins.log 2>&1; then \
		echo "check_floorplan passed a top with req_valid on the east edge"; exit 1; fi
	grep '^FAIL pin edge: .*req_valid on east, planned south' $(CHECKS_BAD)/top_pins.log

	if BAND_ODB=$(BAND_ROUTED_ODB) BAND_CSV=$(CHECKS_BAD)/band_cuts.csv BAND_LIMIT=0.05 \
		openroad -no_splash -no_init -exit -threads 1 scripts/band_cuts.tcl > $(CHECKS_BAD)/band_cuts.log 2>&1; then \
		echo "band_cuts passed a band under a limit of 0.05"; exit 1; fi
	grep '^band_cuts: FAIL worst cut' $(CHECKS_BAD)/band_cuts.log
	test -s $(CHECKS_BAD)/band_cuts.csv

	PORT_ENABLE_FROM=$(BAND_FINAL_ODB) PORT_ENABLE_TO=$(CHECKS_BAD)/top_port_enable.odb \
		openroad -no_splash -no_init -exit -threads 1 tests/checks/port_enable.tcl > $(CHECKS_BAD)/port_enable.log 2>&1
	if GATES_ODB=$(CHECKS_BAD)/top_port_enable.odb openroad -no_splash -no_init -exit -threads 1 scripts/check_gates.tcl \
		> $(CHECKS_BAD)/gates.log 2>&1; then \
		echo "check_gates passed a clock gate enabled from req_valid"; exit 1; fi
	grep '^FAIL gate .*enable from port req_valid' $(CHECKS_BAD)/gates.log

	@echo "every own check failed on its broken input"
