ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
TMPDIR ?= /tmp
export FLOW_HOME PDK_ROOT TMPDIR

RTL_DIR ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/flow
YOSYS ?= $(shell command -v yosys)
OPENROAD ?= $(shell command -v openroad)
PYTHON_EXE ?= /opt/eda/bin/python3

# placement and repair repeat exactly only at a fixed thread count
NUM_CORES := 8

RESULTS = $(BUILD)/results/ihp-sg13g2/drx/base
STAMPS = $(BUILD)/stamps
VIEWS = $(BUILD)/views
HOOKS = $(ROOT)/flow/scripts

# the flow's steps run one after another: under make -j, ORFS started 1_synth before its netlist was written
ORFS = $(MAKE) -j 1 -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
  RTL_DIR=$(RTL_DIR) NUM_CORES=$(NUM_CORES) YOSYS_EXE=$(YOSYS) OPENROAD_EXE=$(OPENROAD)
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(NUM_CORES)

# stage inputs
SYNTH_INPUTS = $(ROOT)/flow/config.mk $(ROOT)/constraints/func.sdc $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOORPLAN_INPUTS = $(addprefix $(HOOKS)/,outline.tcl scan_replace.tcl pins.tcl floorplan.tcl clock_roots.tcl pdn.tcl tracks.tcl fastroute.tcl)
PLACE_INPUTS = $(addprefix $(HOOKS)/,channels.tcl ties.tcl scan_stitch.tcl buffering.tcl net_span.tcl supplies.tcl)
CTS_INPUTS = $(addprefix $(HOOKS)/,cts.tcl channel_clock.tcl post_cts.tcl net_span.tcl)
ROUTE_INPUTS = $(addprefix $(HOOKS)/,fastroute.tcl rails.tcl route_repair.tcl sram_inputs.tcl antennas.tcl antenna_margin.tcl)
FINISH_INPUTS = $(ROOT)/flow/config.mk

# a stage runs again only when the hash of its inputs' contents, chained to the previous stage's hash, changes.
# $(1) stage, $(2) previous stage, $(3) inputs, $(4) database it leaves, $(5) ORFS steps
define stage
.PHONY: $(1)-stage
$(1)-stage: $(if $(2),$(2)-stage)
	@mkdir -p $(STAMPS)
	@key=$$$$({ cat $(if $(2),$(STAMPS)/$(2).key) /dev/null; echo $(NUM_CORES); sha256sum $(3) | cut -c1-64; } | sha256sum | cut -c1-64); \
	if [ -f $(RESULTS)/$(4) ] && [ "$$$$key" = "$$$$(cat $(STAMPS)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $(STAMPS)/$(1).key && $(ORFS) $(5) && echo $$$$key > $(STAMPS)/$(1).key; \
	fi
endef

$(eval $(call stage,synth,,$(SYNTH_INPUTS),1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),2_floorplan.odb,do-floorplan))
$(eval $(call stage,place,floorplan,$(PLACE_INPUTS),3_place.odb,do-place))
$(eval $(call stage,cts,place,$(CTS_INPUTS),4_cts.odb,do-cts))
$(eval $(call stage,route,cts,$(ROUTE_INPUTS),5_3_fillcell.odb,do-route))

# routed ECO: reads the routed database (5_3_fillcell.odb) and writes the one that finishing reads (5_route.odb)
setting = $(shell sed -n 's/^export $(1) = //p' $(ROOT)/flow/config.mk)
ECO_INPUTS = $(HOOKS)/eco.tcl $(HOOKS)/extract.tcl $(HOOKS)/fastroute.tcl $(HOOKS)/net_span.tcl $(ROOT)/constraints/func.sdc
.PHONY: eco-stage
eco-stage: route-stage
	@key=$$({ cat $(STAMPS)/route.key; echo $(NUM_CORES); sha256sum $(ECO_INPUTS) | cut -c1-64; } | sha256sum | cut -c1-64); \
	if [ -f $(RESULTS)/5_route.odb ] && [ "$$key" = "$$(cat $(STAMPS)/eco.key 2>/dev/null)" ]; then \
	  echo "eco: inputs unchanged, 5_route.odb kept"; \
	else \
	  rm -f $(STAMPS)/eco.key && \
	  INPUT=$(RESULTS)/5_3_fillcell.odb OUTPUT=$(RESULTS)/5_route.odb HOOKS=$(HOOKS) REPORTS=$(BUILD)/reports \
	    FUNC_SDC=$(ROOT)/constraints/func.sdc SCAN_EN_FREE=1 FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	    SLEW_MARGIN=$(call setting,SLEW_MARGIN) CAP_MARGIN=$(call setting,CAP_MARGIN) \
	    SETUP_SLACK_MARGIN=$(call setting,SETUP_SLACK_MARGIN) ECO_HOLD_MARGIN=$(call setting,ECO_HOLD_MARGIN) \
	    FILL_CELLS="$(call setting,FILL_CELLS)" MIN_ROUTING_LAYER=$(call setting,MIN_ROUTING_LAYER) \
	    MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER) \
	    $(OPENROAD_RUN) $(HOOKS)/eco.tcl > $(BUILD)/eco.log 2>&1 && \
	  echo $$key > $(STAMPS)/eco.key; \
	  status=$$?; grep -h "FLW-098" $(BUILD)/eco.log; exit $$status; \
	fi
$(eval $(call stage,finish,eco,$(FINISH_INPUTS),6_final.odb,do-finish do-gds))

.PHONY: synth floorplan place cts route eco finish
synth: synth-stage
floorplan: floorplan-stage
cts: cts-stage
route: route-stage
eco: eco-stage
finish: finish-stage

# placement, then the gate that continuous integration relies on
place: place-stage
	DATABASE=$(RESULTS)/3_place.odb MODE_SDC=$(ROOT)/constraints/func.sdc GRID=1 $(OPENROAD_RUN) $(ROOT)/scripts/check_place.tcl
	DATABASE=$(RESULTS)/3_place.odb MODE_SDC=$(ROOT)/constraints/shift.sdc $(OPENROAD_RUN) $(ROOT)/scripts/check_place.tcl
	python3 $(ROOT)/scripts/check_exceptions.py $(RESULTS)/3_place.sdc

# global route alone, to judge a tree or placement change before detailed routing
.PHONY: global-route
global-route: cts-stage
	$(ORFS) do-5_1_grt

# core clock latency by region of the floorplan, on the tree stage's database unless DATABASE is given
.PHONY: clock-regions
clock-regions: cts-stage
	for corner in slow fast; do \
	  DATABASE=$${DATABASE:-$(RESULTS)/4_cts.odb} CORNER=$$corner $(OPENROAD_RUN) $(ROOT)/scripts/clock_regions.tcl || exit 1; \
	done

.PHONY: check-floorplan
check-floorplan: place-stage
	DATABASE=$(RESULTS)/3_place.odb CONFIG=$(ROOT)/flow/config.mk $(OPENROAD_RUN) $(ROOT)/scripts/check_floorplan.tcl

.PHONY: placed-timing
placed-timing: place-stage
	DATABASE=$(RESULTS)/3_place.odb MODE_SDC=$(ROOT)/constraints/func.sdc OUTPUT=$(RESULTS)/3_place_repaired.odb \
	  $(OPENROAD_RUN) $(ROOT)/scripts/placed_timing.tcl | tee $(BUILD)/placed_timing.txt

.PHONY: region-density
region-density: place-stage
	DATABASE=$(RESULTS)/3_place.odb $(OPENROAD_RUN) $(ROOT)/scripts/region_density.tcl | tee $(BUILD)/region_density.txt

.PHONY: picture
picture: place-stage
	DATABASE=$(RESULTS)/3_place.odb IMAGE=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(HOOKS)/picture.tcl

.PHONY: picture-final
picture-final: finish
	DATABASE=$(RESULTS)/6_final.odb IMAGE=$(BUILD)/route.png ROUTING=1 QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(HOOKS)/picture.tcl

.PHONY: early
early: place-stage
	cd $(ROOT) && signoff run signoff/drx.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb

.PHONY: signoff
signoff: finish views
	cd $(ROOT) && signoff run signoff/drx.toml -j $(NUM_CORES) --record ; \
	status=$$?; $(MAKE) -k -C $(ROOT) own-checks || status=1; exit $$status

# the project's own checks of what signoff does not measure, on the final database
# each corner with its own extraction (make parasitics)
FINAL_DATABASE = $(RESULTS)/6_final.odb
FINAL_NETLIST = $(RESULTS)/6_final.v
FINAL_SPEF = $(RESULTS)/6_final.spef
FINAL_PARASITICS = SPEF_SLOW=$(BUILD)/parasitics/slow.spef SPEF_FAST=$(BUILD)/parasitics/fast.spef

.PHONY: formal
formal:
	$(ROOT)/formal/prove.sh $(BUILD)/formal

.PHONY: own-checks gray-buses clock-trees fourstate scan-shift power-modes utilization macro-hold region-density-final path-causes
.PHONY: strict-antenna strict-antenna-case
own-checks: gray-buses clock-trees fourstate scan-shift power-modes utilization macro-hold region-density-final views-readback path-causes strict-antenna

gray-buses: parasitics
	DATABASE=$(FINAL_DATABASE) $(FINAL_PARASITICS) $(OPENROAD_RUN) $(ROOT)/scripts/gray_buses.tcl

clock-trees: parasitics
	DATABASE=$(FINAL_DATABASE) $(FINAL_PARASITICS) $(OPENROAD_RUN) $(ROOT)/scripts/clock_trees.tcl

fourstate: finish
	$(ROOT)/scripts/fourstate/run.sh $(FINAL_NETLIST) $(BUILD)/fourstate

scan-shift: finish
	$(ROOT)/scripts/scan_shift/run.sh $(FINAL_DATABASE) $(FINAL_NETLIST) $(BUILD)/scan_shift

power-modes: finish
	SPEF=$(FINAL_SPEF) $(ROOT)/scripts/power_modes.sh $(FINAL_DATABASE) $(FINAL_NETLIST) $(BUILD)/power_modes

utilization: finish
	DATABASE=$(FINAL_DATABASE) $(OPENROAD_RUN) $(ROOT)/scripts/utilization.tcl

macro-hold: parasitics
	DATABASE=$(FINAL_DATABASE) $(FINAL_PARASITICS) $(OPENROAD_RUN) $(ROOT)/scripts/macro_hold.tcl

# worst paths of each mode, corner and check, kept in build/flow/path_causes
path-causes: parasitics
	@mkdir -p $(BUILD)/path_causes
	for mode in func shift; do for corner in slow fast; do for delay in max min; do \
	  DATABASE=$(FINAL_DATABASE) $(FINAL_PARASITICS) SDC=$(ROOT)/constraints/$$mode.sdc CORNER=$$corner DELAY=$$delay \
	    ENDPOINTS=$(BUILD)/path_causes/$${mode}_$${corner}_$${delay}_endpoints.txt $(OPENROAD_RUN) $(ROOT)/scripts/path_causes.tcl > $(BUILD)/path_causes/$${mode}_$${corner}_$$delay.txt || exit 1; \
	  echo "$$mode $$corner $$delay"; tail -n 21 $(BUILD)/path_causes/$${mode}_$${corner}_$$delay.txt; \
	done; done; done

# antenna ratios with each diode counted from the metal that joins it, which signoff's deck does not read
strict-antenna: finish
	$(ROOT)/scripts/strict_antenna.sh $(RESULTS)/6_final.gds drx $(BUILD)/strict_antenna

# the same check on a small case of its own, which it must fail on the first and third of three gates
strict-antenna-case:
	@mkdir -p $(BUILD)/strict_antenna_case
	$(PYTHON_EXE) $(ROOT)/tests/cases/antenna/gen_antenna.py $(BUILD)/strict_antenna_case/antenna.gds
	$(ROOT)/scripts/strict_antenna.sh $(BUILD)/strict_antenna_case/antenna.gds antenna_case $(BUILD)/strict_antenna_case/out \
	  > $(BUILD)/strict_antenna_case/result.txt; cat $(BUILD)/strict_antenna_case/result.txt
	grep -q "^STRICT ANTENNA FAIL: 2 gate shapes" $(BUILD)/strict_antenna_case/result.txt
	grep -q "^over: .*gate polygon: (0.9,0;" $(BUILD)/strict_antenna_case/result.txt
	grep -q "^over: .*gate polygon: (40.9,0;" $(BUILD)/strict_antenna_case/result.txt

region-density-final: finish
	DATABASE=$(FINAL_DATABASE) $(OPENROAD_RUN) $(ROOT)/scripts/region_density.tcl

# feed points of the IR analysis from the routed straps, written into the sign-off configuration
.PHONY: power-sources
power-sources: finish
	DATABASE=$(FINAL_DATABASE) CONFIG=$(ROOT)/signoff/drx.toml $(OPENROAD_RUN) $(ROOT)/scripts/power_sources.tcl

# parasitics of the final database at each corner, one session a corner
# the stage may rewrite the database, so a second make judges the files once it has run
PARASITICS = $(BUILD)/parasitics
.PHONY: parasitics
parasitics: finish
	$(MAKE) -C $(ROOT) --no-print-directory $(PARASITICS)/slow.spef $(PARASITICS)/typ.spef $(PARASITICS)/fast.spef

$(PARASITICS)/%.spef: $(RESULTS)/6_final.odb $(HOOKS)/extract.tcl
	@mkdir -p $(PARASITICS)
	DATABASE=$(RESULTS)/6_final.odb CORNER=$* SPEF=$@.partial $(OPENROAD_RUN) $(HOOKS)/extract.tcl
	mv $@.partial $@

# hand-off views: constraints of both modes, then the timing model of each corner in a session of its own
.PHONY: views views-readback
views: parasitics
	@mkdir -p $(VIEWS)
	for mode in func shift; do \
	  DATABASE=$(RESULTS)/6_final.odb PARASITICS=$(PARASITICS) MODE_SDC=$(ROOT)/constraints/$$mode.sdc \
	    OUTPUT=$(VIEWS)/drx_$$mode.sdc $(OPENROAD_RUN) $(ROOT)/scripts/standalone_sdc.tcl || exit 1; \
	done
	for corner in slow typ fast; do \
	  DATABASE=$(RESULTS)/6_final.odb CORNER=$$corner SPEF=$(PARASITICS)/$$corner.spef MODE_SDC=$(VIEWS)/drx_func.sdc \
	    LIBERTY=$(VIEWS)/drx_$$corner.lib $(OPENROAD_RUN) $(HOOKS)/views.tcl || exit 1; \
	  cp $(PARASITICS)/$$corner.spef $(VIEWS)/drx_$$corner.spef; \
	done
	DATABASE=$(RESULTS)/6_final.odb LEF=$(VIEWS)/drx.lef NETLIST=$(VIEWS)/drx.v $(OPENROAD_RUN) $(HOOKS)/views.tcl
	cp $(RESULTS)/6_final.gds $(VIEWS)/drx.gds

views-readback: views
	OPENROAD=$(OPENROAD) $(ROOT)/scripts/views_readback.sh $(VIEWS) $(BUILD)/views_readback

# continuous integration: sign-off groups on the sources, and the flow through placement and its checks
# the two halves run side by side, 6 signoff jobs beside the flow's 8 threads
.PHONY: test test-sources test-flow
test:
	$(MAKE) -C $(ROOT) -j 2 --output-sync=target test-sources test-flow
	$(MAKE) -C $(ROOT) bench-widths

test-sources:
	cd $(ROOT) && signoff run signoff/drx.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/drx.sources

test-flow:
	$(MAKE) -C $(ROOT) place check-floorplan early

# every bench run, main and extra benches, with CORRELATORS at 16, and at the default of 8
.PHONY: bench-wide bench-widths
bench-wide:
	$(ROOT)/scripts/bench_wide.sh

bench-widths: bench-wide
	CORRELATORS=8 OUT=$(ROOT)/build/bench_narrow $(ROOT)/scripts/bench_wide.sh

.PHONY: clean
clean:
	rm -rf $(BUILD)
