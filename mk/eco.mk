# ECO stage on a routed level, shared by the tile (mk/tile.mk) and the top (mk/top.mk)
# Threshold swaps on extracted wires (5_route_routed.odb to 5_route_swapped.odb), then a
# cell ECO with its own incremental route (5_route_eco_routed.odb), then swaps again on
# the routed result (5_route.odb). When the router stops with DRT-1231, make collects the
# pins that it names into 5_route_eco_access.txt and starts the route again from the
# swapped database with those instances' nets unrouted too, up to three attempts.
# Arguments: 1 the command that runs a script in the level's flow, 2 the level's build
# folder, 3 its results folder, 4 the ECO route script, 5 the ECO plan script.
define eco_stage_recipe
rm -f $(3)/5_route_swapped.odb $(3)/5_route_eco_routed.odb $(3)/5_route_eco_cells.tcl
TILE_ECO_INPUT=5_route_routed.odb TILE_ECO_SWAPS=5_route_eco_swaps.tcl TILE_ECO_OUTPUT=5_route_swapped.odb \
	$(1) RUN_SCRIPT=$(abspath flow/tile/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	> $(2)/eco.log 2>&1 || { tail -30 $(2)/eco.log; exit 1; }
TILE_ECO_INPUT=5_route_routed.odb TILE_ECO_SWAPS=5_route_eco_swaps.tcl TILE_ECO_OUTPUT=5_route_swapped.odb \
	$(1) RUN_SCRIPT=$(abspath flow/tile/eco_apply.tcl) RUN_LOG_NAME_STEM=5_5_eco_apply \
	> $(2)/eco_apply.log 2>&1 || { tail -30 $(2)/eco_apply.log; exit 1; }
TILE_ECO_INPUT=5_route_swapped.odb \
	$(1) RUN_SCRIPT=$(abspath $(5)) RUN_LOG_NAME_STEM=5_6_eco_plan \
	> $(2)/eco_plan.log 2>&1 || { tail -30 $(2)/eco_plan.log; exit 1; }
rm -f $(3)/5_route_eco_access.txt
for attempt in 1 2 3; do \
	TILE_ECO_INPUT=5_route_swapped.odb TILE_ECO_OUTPUT=5_route_eco_routed.odb \
	TILE_ECO_ACCESS=$(abspath $(3))/5_route_eco_access.txt \
		$(1) RUN_SCRIPT=$(abspath $(4)) RUN_LOG_NAME_STEM=5_7_eco_route \
		> $(2)/eco_route_$$attempt.log 2>&1 && break; \
	tail -30 $(2)/eco_route_$$attempt.log; \
	sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
		$(2)/eco_route_$$attempt.log > $(2)/eco_access_new.txt; \
	test -s $(2)/eco_access_new.txt || exit 1; \
	test $$attempt -lt 3 || exit 1; \
	cat $(2)/eco_access_new.txt >> $(3)/5_route_eco_access.txt; \
done
TILE_ECO_INPUT=5_route_eco_routed.odb TILE_ECO_SWAPS=5_route_eco_swaps_2.tcl TILE_ECO_OUTPUT=5_route.odb \
	$(1) RUN_SCRIPT=$(abspath flow/tile/eco.tcl) RUN_LOG_NAME_STEM=5_8_eco \
	> $(2)/eco_2.log 2>&1 || { tail -30 $(2)/eco_2.log; exit 1; }
TILE_ECO_INPUT=5_route_eco_routed.odb TILE_ECO_SWAPS=5_route_eco_swaps_2.tcl TILE_ECO_OUTPUT=5_route.odb \
	$(1) RUN_SCRIPT=$(abspath flow/tile/eco_apply.tcl) RUN_LOG_NAME_STEM=5_9_eco_apply \
	> $(2)/eco_apply_2.log 2>&1 || { tail -30 $(2)/eco_apply_2.log; exit 1; }
endef
