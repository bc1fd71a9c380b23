# ECO stage on a routed level, shared by the tile (mk/tile.mk) and the top (mk/top.mk)
# Threshold swaps on extracted wires (5_route_routed.odb to 5_route_swapped.odb), then a
# cell ECO with its own incremental route (5_route_eco_routed.odb), then swaps again on
# the routed result (5_route.odb). When the router stops with DRT-1231, make collects the
# pins that it names into 5_route_eco_access.txt and starts the route again from the
# swapped database with those instances' nets unrouted too, up to three attempts.
# Arguments: 1 the command that runs a script in the level's flow, 2 the level's build
# folder, 3 its results folder, 4 the ECO route script, 5 the ECO plan script, 6 the routed
# database that the stage starts from (5_route_routed.odb if not given).
# One step: 1 the run command, 2 the build folder, 3 the step's variables, 4 its script,
# 5 its log stem, 6 the name of its log in the build folder.
eco_step = $(3) $(1) RUN_SCRIPT=$(abspath $(4)) RUN_LOG_NAME_STEM=$(5) \
	> $(2)/$(6).log 2>&1 || { tail -30 $(2)/$(6).log; exit 1; }

# The ECO route, started again when the router stops with DRT-1231 (up to three attempts).
# Arguments: 1 to 4 as for the stage, 5 the database routed from, 6 the one written, 7 the
# name of its logs in the build folder, 8 their log stem.
define eco_route_attempts
rm -f $(3)/5_route_eco_access.txt
for attempt in 1 2 3; do \
	TILE_ECO_INPUT=$(5) TILE_ECO_OUTPUT=$(6) \
	TILE_ECO_ACCESS=$(abspath $(3))/5_route_eco_access.txt \
		$(1) RUN_SCRIPT=$(abspath $(4)) RUN_LOG_NAME_STEM=$(8) \
		> $(2)/$(7)_$$attempt.log 2>&1 && break; \
	tail -30 $(2)/$(7)_$$attempt.log; \
	sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
		$(2)/$(7)_$$attempt.log > $(2)/eco_access_new.txt; \
	test -s $(2)/eco_access_new.txt || exit 1; \
	test $$attempt -lt 3 || exit 1; \
	cat $(2)/eco_access_new.txt >> $(3)/5_route_eco_access.txt; \
done
endef

define eco_stage_recipe
rm -f $(3)/5_route_swapped.odb $(3)/5_route_eco_routed.odb $(3)/5_route_eco_cells.tcl
$(call eco_step,$(1),$(2),TILE_ECO_INPUT=$(or $(6),5_route_routed.odb) TILE_ECO_SWAPS=5_route_eco_swaps.tcl TILE_ECO_OUTPUT=5_route_swapped.odb,flow/tile/eco.tcl,5_4_eco,eco)
$(call eco_step,$(1),$(2),TILE_ECO_INPUT=$(or $(6),5_route_routed.odb) TILE_ECO_SWAPS=5_route_eco_swaps.tcl TILE_ECO_OUTPUT=5_route_swapped.odb,flow/tile/eco_apply.tcl,5_5_eco_apply,eco_apply)
$(call eco_step,$(1),$(2),TILE_ECO_INPUT=5_route_swapped.odb,$(5),5_6_eco_plan,eco_plan)
$(call eco_route_attempts,$(1),$(2),$(3),$(4),5_route_swapped.odb,5_route_eco_routed.odb,eco_route,5_7_eco_route)
$(call eco_step,$(1),$(2),TILE_ECO_INPUT=5_route_eco_routed.odb TILE_ECO_SWAPS=5_route_eco_swaps_2.tcl TILE_ECO_OUTPUT=5_route.odb,flow/tile/eco.tcl,5_8_eco,eco_2)
$(call eco_step,$(1),$(2),TILE_ECO_INPUT=5_route_eco_routed.odb TILE_ECO_SWAPS=5_route_eco_swaps_2.tcl TILE_ECO_OUTPUT=5_route.odb,flow/tile/eco_apply.tcl,5_9_eco_apply,eco_apply_2)
endef
