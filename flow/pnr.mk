# Place and route stages

PNR_DIR ?= build/pnr
PNR_THREADS ?= 4
PNR_NETLIST ?= build/synth/efu.v
PNR_SDC_FUNC ?= constraints/efu_func.sdc
PNR_SDC_SHIFT ?= constraints/efu_shift.sdc
PNR_DONT_USE ?= build/lib/dont_use.txt

# Floorplan
PNR_UTILIZATION ?= 52
PNR_DIE_AREA_MAX ?= 28500
PNR_SOUTH_BAND ?= 25
PNR_CHANNEL_MIN ?= 15
PNR_MACRO_HALO ?= 2
PNR_HOLD_ROOM ?= 3

# Placement
PNR_DENSITY_MARGIN ?= 0.20
PNR_ROUTABILITY ?= 0
PNR_MAX_LAYER ?= M7

export PNR_DIR PNR_THREADS PNR_NETLIST PNR_SDC_FUNC PNR_SDC_SHIFT PNR_DONT_USE
export PNR_UTILIZATION PNR_DIE_AREA_MAX PNR_SOUTH_BAND PNR_CHANNEL_MIN PNR_MACRO_HALO PNR_HOLD_ROOM
export PNR_DENSITY_MARGIN PNR_ROUTABILITY PNR_MAX_LAYER

PNR_OPENROAD = openroad -no_init -exit -threads $(PNR_THREADS)
PNR_STAGE = mkdir -p $(PNR_DIR)/logs && $(3) bash -o pipefail -c '$(PNR_OPENROAD) flow/scripts/$(2).tcl 2>&1 | tee $(PNR_DIR)/logs/$(1).log'

.PHONY: floorplan pdn place scan dplace check-floorplan check-floorplan-selftest image

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb
scan: $(PNR_DIR)/4_scan.odb
dplace: $(PNR_DIR)/reports/5_timing_func.summary $(PNR_DIR)/reports/5_timing_shift.summary

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) $(PNR_DONT_USE) flow/scripts/setup.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl
	$(call PNR_STAGE,1_floorplan,floorplan)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb flow/scripts/pdn.tcl
	$(call PNR_STAGE,2_pdn,pdn)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_pdn.odb $(PNR_SDC_FUNC) flow/scripts/global_place.tcl
	$(call PNR_STAGE,3_place,global_place)

$(PNR_DIR)/4_scan.odb: $(PNR_DIR)/3_place.odb flow/scripts/scan_stitch.tcl
	$(call PNR_STAGE,4_scan,scan_stitch)

$(PNR_DIR)/5_dplace.odb: $(PNR_DIR)/4_scan.odb flow/scripts/detail_place.tcl
	$(call PNR_STAGE,5_dplace,detail_place)

$(PNR_DIR)/reports/5_timing_%.summary: $(PNR_DIR)/5_dplace.odb $(PNR_SDC_FUNC) $(PNR_SDC_SHIFT) flow/scripts/report_timing.tcl
	$(call PNR_STAGE,5_timing_$*,report_timing,PNR_MODE=$*)

# Placed layout picture
image: $(PNR_DIR)/reports/5_timing_func.summary flow/scripts/image.py
	klayout -zz -r flow/scripts/image.py

# Floorplan and scan check
PNR_CHECK = openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(PNR_DIR)/5_dplace.odb
	PNR_CHECK_DB=$(PNR_DIR)/5_dplace.odb $(PNR_CHECK)

# Self-test of the floorplan check
# Expect a pass on the placed database and a failure of the named item on
# each damaged copy.
check-floorplan-selftest: $(PNR_DIR)/5_dplace.odb
	@set -e; mkdir -p $(PNR_DIR)/selftest; \
	PNR_CHECK_DB=$(PNR_DIR)/5_dplace.odb PNR_FAULT_DIR=$(PNR_DIR)/selftest openroad -no_init -exit tests/cases/floorplan_faults.tcl; \
	expect() { \
	  wanted=$$1; item=$$2; database=$$3; \
	  echo "== $$database (expect $$wanted$${item:+ on $$item})"; \
	  if PNR_CHECK_DB=$$database $(PNR_CHECK) > $(PNR_DIR)/selftest/check.log 2>&1; then got=PASS; else got=FAIL; fi; \
	  grep "^FAIL\|passed," $(PNR_DIR)/selftest/check.log; \
	  test "$$got" = "$$wanted" || { echo "SELFTEST FAIL: the check says $$got"; exit 1; }; \
	  test -z "$$item" || grep -q "^FAIL $$item" $(PNR_DIR)/selftest/check.log || { echo "SELFTEST FAIL: no FAIL on $$item"; exit 1; }; \
	}; \
	expect PASS "" $(PNR_DIR)/5_dplace.odb; \
	expect FAIL "south order" $(PNR_DIR)/selftest/south_pins_swapped.odb; \
	expect FAIL "macro orientation" $(PNR_DIR)/selftest/macro_r180.odb; \
	expect FAIL "macro pin spacing" $(PNR_DIR)/selftest/macro_stack_abutting.odb; \
	expect FAIL "chain 3" $(PNR_DIR)/selftest/chain_cut.odb; \
	echo "SELFTEST PASS"

# Clock tree, routing and finishing stages

# Detailed routing takes its own thread count.
PNR_ROUTE_THREADS ?= 12
export PNR_ROUTE_THREADS

# Stop the detailed router at its 20th iteration
# Run m12's route held one metal-spacing marker on M3 from iteration 13
# to past iteration 46, over three hours, and a fixed thread count repeats
# such a tail. A marker left at the cap is counted in the stage's report,
# and each repair pass routes in detail again.
PNR_ROUTE_END_ITER ?= 20
export PNR_ROUTE_END_ITER

# Hold one router at a time on the machine
# A detailed route peaks near 28 GB, so two of them, from any two checkouts,
# exceed the memory. A stage that routes in detail takes this lock and
# refuses to start while another holds it.
PNR_ROUTER_LOCK ?= /tmp/efu-router.lock
PNR_ROUTER = ( flock -n 9 || { echo "FAIL: another detailed route holds $(PNR_ROUTER_LOCK)"; exit 75; }; $(1) ) 9>$(PNR_ROUTER_LOCK)

.PHONY: cts route eco hold final gds image-routed slew-report probe-targets clock-cost

cts: $(PNR_DIR)/6_cts.odb
route: $(PNR_DIR)/7_route.odb
eco: $(PNR_DIR)/7_eco2.odb
hold: $(PNR_DIR)/7_hold.odb
final: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/efu.gds

$(PNR_DIR)/6_cts.odb: $(PNR_DIR)/5_dplace.odb $(PNR_SDC_FUNC) flow/scripts/setup.tcl flow/scripts/clock_report.tcl flow/scripts/cts.tcl flow/scripts/clock_leaves.tcl
	$(call PNR_STAGE,6_cts,cts)

$(PNR_DIR)/7_route.odb: $(PNR_DIR)/6_cts.odb flow/scripts/route.tcl flow/scripts/port_buffers.tcl flow/scripts/clock_report.tcl flow/scripts/clock_leaves.tcl
	$(call PNR_ROUTER,$(call PNR_STAGE,7_route,route))

$(PNR_DIR)/7_route.spef: $(PNR_DIR)/7_route.odb flow/scripts/extract.tcl
	$(call PNR_STAGE,7_extract,extract,PNR_EXTRACT_STAGE=7_route)

# Repair twice on extracted wires
# The first pass repairs on the route's wires and routes the changed nets
# alone. The second reads its extraction, so that its figures before repair
# are those of the routed block, and repairs whatever is left.
$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/7_route.odb $(PNR_DIR)/7_route.spef flow/scripts/eco.tcl flow/scripts/port_buffers.tcl flow/scripts/boundary_pins.tcl flow/scripts/vt_swap.tcl flow/scripts/slew_mend.tcl
	$(call PNR_ROUTER,$(call PNR_STAGE,7_eco,eco,PNR_ECO_INPUT=7_route PNR_ECO_OUTPUT=7_eco))

$(PNR_DIR)/7_eco.spef: $(PNR_DIR)/7_eco.odb flow/scripts/extract.tcl
	$(call PNR_STAGE,7_eco_extract,extract,PNR_EXTRACT_STAGE=7_eco)

$(PNR_DIR)/7_eco2.odb: $(PNR_DIR)/7_eco.odb $(PNR_DIR)/7_eco.spef flow/scripts/eco.tcl flow/scripts/port_buffers.tcl flow/scripts/boundary_pins.tcl flow/scripts/vt_swap.tcl flow/scripts/slew_mend.tcl
	$(call PNR_ROUTER,$(call PNR_STAGE,7_eco2,eco,PNR_ECO_INPUT=7_eco PNR_ECO_OUTPUT=7_eco2))

# Hold to the flow target by threshold-voltage swaps, with no route
# The second pass repairs hold only below 0, so this stage reads its
# extraction and slows the register paths under the target at FF.
$(PNR_DIR)/7_eco2.spef: $(PNR_DIR)/7_eco2.odb flow/scripts/extract.tcl
	$(call PNR_STAGE,7_eco2_extract,extract,PNR_EXTRACT_STAGE=7_eco2)

$(PNR_DIR)/7_hold.odb: $(PNR_DIR)/7_eco2.odb $(PNR_DIR)/7_eco2.spef flow/scripts/hold_swap.tcl flow/scripts/vt_swap.tcl
	$(call PNR_STAGE,7_hold,hold_swap)

$(PNR_DIR)/final.odb: $(PNR_DIR)/7_hold.odb flow/scripts/finish.tcl
	$(call PNR_STAGE,8_finish,finish)

$(PNR_DIR)/final.v $(PNR_DIR)/final.def $(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb ;

$(PNR_DIR)/efu.gds: $(PNR_DIR)/final.odb flow/scripts/gds.py
	mkdir -p $(PNR_DIR)/logs
	bash -o pipefail -c 'klayout -zz -r flow/scripts/gds.py 2>&1 | tee $(PNR_DIR)/logs/9_gds.log'

# Pins near the slew limit by class, on a routed and extracted stage
PNR_REPORT_STAGE ?= 7_route
export PNR_REPORT_STAGE

slew-report:
	$(call PNR_STAGE,$(PNR_REPORT_STAGE)_slew,slew_classes)

# Routed layout picture
# Flow targets on the final block
# Lists the register paths under the hold target at FF and the clock pins
# over the slew target at SS, and then those clock nets by routing layer.
# It starts no stage.
probe-targets:
	@test -f $(PNR_DIR)/final.odb -a -f $(PNR_DIR)/final.spef -a -f $(PNR_DIR)/final.def || { echo "FAIL: final.odb, final.spef or final.def is missing"; exit 1; }
	bash -o pipefail -c '$(PNR_OPENROAD) scripts/probe_targets.tcl | tee $(PNR_DIR)/reports/probe_targets.txt'
	set -f; python3 scripts/clock_net_layers.py $(PNR_DIR)/final.def $$(sed -n 's/^clock_net_over \([^ ]*\) .*/\1/p' $(PNR_DIR)/reports/probe_targets.txt)

# Cost and latency of the clock tree
# Reads the tree stage on its placement estimate, the routed block with its
# extraction, the final DEF and the power tables of the last sign-off run.
# It starts no stage, and a missing input fails it.
PNR_SIGNOFF_DIR ?= build/signoff/efu
PNR_COST_INPUTS = $(PNR_DIR)/6_cts.odb $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(PNR_DIR)/final.def \
  $(PNR_SIGNOFF_DIR)/power/instances.tsv $(PNR_SIGNOFF_DIR)/power/clocks.log $(PNR_SIGNOFF_DIR)/report.json

clock-cost:
	@missing=0; for file in $(PNR_COST_INPUTS); do test -f $$file || { echo "FAIL: $$file is missing"; missing=1; }; done; exit $$missing
	mkdir -p $(PNR_DIR)/reports
	bash -o pipefail -c 'PNR_COST_STAGE=tree $(PNR_OPENROAD) scripts/clock_cost.tcl | tee $(PNR_DIR)/reports/clock_cost_tree.txt'
	bash -o pipefail -c 'PNR_COST_STAGE=routed $(PNR_OPENROAD) scripts/clock_cost.tcl | tee $(PNR_DIR)/reports/clock_cost_routed.txt'
	bash -o pipefail -c 'python3 scripts/clock_net_layers.py $(PNR_DIR)/final.def --kinds $(PNR_DIR)/reports/clock_cost_routed_nets.txt | tee $(PNR_DIR)/reports/clock_cost_wire.txt'
	bash -o pipefail -c 'python3 scripts/clock_power.py $(PNR_SIGNOFF_DIR)/power $(PNR_SIGNOFF_DIR)/report.json | tee $(PNR_DIR)/reports/clock_cost_power.txt'

image-routed: $(PNR_DIR)/efu.gds $(PNR_DIR)/final.def scripts/pin_plan.tcl flow/scripts/route_image.py
	klayout -zz -r flow/scripts/route_image.py
