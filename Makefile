# ============================================================================
# Makefile : flow stages, checks and sign-off of the equalizer bank
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export BUILD_DIR ?= build/eq_bank
export LANES     ?= 1

THREADS       ?= 4
ECO_SKIP      ?= 0
ROUTE_THREADS ?= 8
SIGNOFF_CORES ?= 4
CONFIG        := signoff/eq_bank.toml
OPENROAD      := openroad -exit -no_init -threads $(THREADS)
KLAYOUT       := klayout -zz
REDO          := python3 scripts/redo.py
STAMPS        := $(BUILD_DIR)/stamps
VERDICT       := python3 scripts/check_verdict.py

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
COMMON    := flow/scripts/common.tcl flow/constraints/func.sdc

.PHONY: bench-lanes ring-skew ci-rtl all synth floorplan scan pdn slices place cts grt route final eco gds views views-check pin-order picture route-check-probe tree-stop-probe arm-reach-probe eco-reach-probe stream-compare \
        synth-lanes check-floorplan early layout-checks ci-function ci-flow test signoff clean

all: place

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth:
	$(REDO) $(STAMPS)/synth \
	  --in design.json $(RTL_FILES) flow/config.mk flow/scripts/synth.sh \
	       flow/scripts/synth_post.tcl flow/constraints/func.sdc \
	  --var LANES=$(LANES) \
	  --out $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.sdc \
	  -- flow/scripts/synth.sh

floorplan: synth
	$(REDO) $(STAMPS)/floorplan \
	  --in $(COMMON) flow/scripts/floorplan.tcl flow/scripts/pins.tcl $(BUILD_DIR)/1_synth.v \
	  --out $(BUILD_DIR)/2_floorplan.odb \
	  -- $(OPENROAD) flow/scripts/floorplan.tcl

scan: floorplan
	$(REDO) $(STAMPS)/scan \
	  --in $(COMMON) flow/scripts/scan.tcl $(BUILD_DIR)/2_floorplan.odb \
	  --out $(BUILD_DIR)/3_scan.odb \
	  -- $(OPENROAD) flow/scripts/scan.tcl

pdn: scan
	$(REDO) $(STAMPS)/pdn \
	  --in $(COMMON) flow/scripts/pdn.tcl $(BUILD_DIR)/3_scan.odb \
	  --out $(BUILD_DIR)/4_pdn.odb \
	  -- $(OPENROAD) flow/scripts/pdn.tcl

slices: pdn
	$(REDO) $(STAMPS)/slices \
	  --in $(COMMON) flow/scripts/slices.tcl $(BUILD_DIR)/4_pdn.odb \
	  --out $(BUILD_DIR)/5_slices.odb \
	  -- $(OPENROAD) flow/scripts/slices.tcl

place: slices
	$(REDO) $(STAMPS)/place \
	  --in $(COMMON) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $(BUILD_DIR)/5_slices.odb \
	  --out $(BUILD_DIR)/6_place.odb \
	  -- $(OPENROAD) flow/scripts/place.tcl

cts: place
	$(REDO) $(STAMPS)/cts \
	  --in $(COMMON) flow/scripts/cts.tcl flow/scripts/clock_tree.tcl flow/scripts/reports.tcl flow/scripts/repair.tcl $(BUILD_DIR)/6_place.odb \
	  --out $(BUILD_DIR)/7_cts.odb \
	  -- $(OPENROAD) flow/scripts/cts.tcl

grt: cts
	$(REDO) $(STAMPS)/grt \
	  --in $(COMMON) flow/scripts/grt.tcl flow/scripts/reports.tcl $(BUILD_DIR)/7_cts.odb \
	  --out $(BUILD_DIR)/8_grt.odb \
	  -- $(OPENROAD) flow/scripts/grt.tcl

# The detailed router takes its own thread count.
route: grt
	$(REDO) $(STAMPS)/route \
	  --in $(COMMON) flow/scripts/drt.tcl flow/scripts/route_check.tcl flow/scripts/reports.tcl $(BUILD_DIR)/8_grt.odb \
	  --out $(BUILD_DIR)/9_route.odb \
	  -- openroad -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/drt.tcl

final: route
	$(REDO) $(STAMPS)/final \
	  --in $(COMMON) flow/scripts/finish.tcl flow/scripts/spef.tcl flow/scripts/reports.tcl $(BUILD_DIR)/9_route.odb \
	  --out $(BUILD_DIR)/10_final.odb $(BUILD_DIR)/10_final.def $(BUILD_DIR)/10_final.v \
        $(BUILD_DIR)/10_final.spef $(BUILD_DIR)/10_final.slow.spef $(BUILD_DIR)/10_final.fast.spef \
	  -- $(OPENROAD) flow/scripts/finish.tcl

# The ECO stage repairs what the final database still misses, with
# extracted parasitics, and reroutes only the nets that it touched. Its
# database is the one that is streamed, handed off and signed off.
# ECO_SKIP=1 hands the final database on unchanged. Its third trial on
# release run 5's final database took sign-off's setup from -4.426 to
# -2.836 ns, hold to met, slew misses from 31 to 14 pins and antenna nets
# from 8 to 0 (runs/signoff_release6.rst, section 3).
eco: final
	$(REDO) $(STAMPS)/eco \
	  --in $(COMMON) flow/scripts/eco.tcl flow/scripts/branch_tune.tcl flow/scripts/clock_tree.tcl flow/scripts/route_check.tcl flow/scripts/spef.tcl flow/scripts/reports.tcl $(BUILD_DIR)/10_final.odb \
       $(BUILD_DIR)/10_final.slow.spef $(BUILD_DIR)/10_final.fast.spef \
	  --var ECO_SKIP=$(ECO_SKIP) \
	  --out $(BUILD_DIR)/11_eco.odb $(BUILD_DIR)/11_eco.def $(BUILD_DIR)/11_eco.v \
	  -- env ECO_SKIP=$(ECO_SKIP) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/eco.tcl

gds: eco
	$(REDO) $(STAMPS)/gds \
	  --in flow/scripts/gds.py $(BUILD_DIR)/11_eco.def \
	  --out $(BUILD_DIR)/11_eco.gds \
	  -- $(KLAYOUT) -rd in_def=$(BUILD_DIR)/11_eco.def -rd out_gds=$(BUILD_DIR)/11_eco.gds \
	     -r flow/scripts/gds.py

# The route check of the route and ECO stages, seen to stop on a drawn
# short: a routed cell is moved under its wires in a copy of the database
# in memory (scripts/route_check_probe.tcl).
route-check-probe:
	DB=$(BUILD_DIR)/11_eco.odb OUT=$(BUILD_DIR)/route_check_probe $(OPENROAD) scripts/route_check_probe.tcl

# The tree stage stops on a last-level arm beyond its slew reach: the stage
# is run on the placed database with the split of such arms switched off, in
# a copy of flow/ (scripts/tree_stop_probe.sh), and must end with that error.
TREE_PROBE_DATABASE ?= $(BUILD_DIR)/6_place.odb

tree-stop-probe:
	scripts/tree_stop_probe.sh $(TREE_PROBE_DATABASE) $(BUILD_DIR)/tree_stop_probe $(THREADS)

# The reach checks of the tree stage stop on the last-level arm that broke
# the slew limit in release run 23, with its buffer where that run put it,
# once in the plan and once on the legal places, and the stage as
# committed passes on the same placement (scripts/arm_reach_probe.sh).
arm-reach-probe:
	scripts/arm_reach_probe.sh $(TREE_PROBE_DATABASE) $(BUILD_DIR)/arm_reach_probe $(THREADS)

# The ECO stage's reach check on release run 23's routed database stops on
# that run's two misses, and on a mended layout finds none
# (scripts/eco_reach_probe.sh). Neither database is built by this
# checkout: ECO_PROBE_MISSED and ECO_PROBE_MENDED name them.
ECO_PROBE_MISSED ?=
ECO_PROBE_MENDED ?= $(BUILD_DIR)/11_eco.odb
eco-reach-probe:
	scripts/eco_reach_probe.sh "$(ECO_PROBE_MISSED)" "$(ECO_PROBE_MENDED)" $(BUILD_DIR)/eco_reach_probe $(THREADS)

# No routing in the stream that the database lacks, layer by layer: the top
# cell's shapes and via cells of the GDS against the database's wires,
# special wires, port pins and patches (scripts/stream_compare.py). The
# other direction is sign-off's own.
stream-compare: gds
	DB=$(BUILD_DIR)/11_eco.odb DEF=$(BUILD_DIR)/11_eco.def OUT=$(BUILD_DIR)/reports/11_eco_shapes.txt \
	  openroad -python -exit scripts/stream_shapes.py
	$(PYTHON_EXE) scripts/stream_compare.py $(BUILD_DIR)/11_eco.gds $(BUILD_DIR)/reports/11_eco_shapes.txt \
	  > $(BUILD_DIR)/reports/11_eco_stream_compare.rpt; status=$$?; \
	  cat $(BUILD_DIR)/reports/11_eco_stream_compare.rpt; exit $$status

# The routed picture for the README, from the database that is signed off.
picture: eco
	$(OPENROAD) flow/scripts/picture.tcl

# Hand-off views of the database that is signed off, and their read-back.
# Each session has its own stamp, and each timing model is written in a
# session with its corner alone loaded. On a database that this checkout
# did not build, `make -o eco -o gds views` writes the views without
# bringing the stages up to date.
PYTHON_EXE ?= /opt/eda/bin/python3
VIEWS      := $(BUILD_DIR)/views
VIEWS_WORK := $(BUILD_DIR)/views_work
VIEW_STAGE := $(BUILD_DIR)/11_eco
VIEW_TCL   := flow/scripts/views.tcl

views: gds
	$(REDO) $(STAMPS)/views-abstract \
	  --in $(VIEW_TCL) $(VIEW_STAGE).odb \
	  --out $(VIEWS)/eq_bank.lef $(VIEWS)/eq_bank.v $(VIEWS)/eq_bank_physical.v \
	  -- env VIEW=abstract $(OPENROAD) $(VIEW_TCL)
	$(REDO) $(STAMPS)/views-slow \
	  --in $(VIEW_TCL) flow/constraints/func.sdc $(VIEW_STAGE).odb $(VIEW_STAGE).slow.spef \
	  --out $(VIEWS)/eq_bank_slow.lib \
	  -- env VIEW=liberty VIEW_CORNER=slow $(OPENROAD) $(VIEW_TCL)
	$(REDO) $(STAMPS)/views-fast \
	  --in $(VIEW_TCL) flow/constraints/func.sdc $(VIEW_STAGE).odb $(VIEW_STAGE).fast.spef \
	  --out $(VIEWS)/eq_bank_fast.lib \
	  -- env VIEW=liberty VIEW_CORNER=fast $(OPENROAD) $(VIEW_TCL)
	$(REDO) $(STAMPS)/views-constraints \
	  --in $(VIEW_TCL) flow/constraints/shift.sdc $(VIEW_STAGE).odb $(VIEW_STAGE).slow.spef \
	  --out $(VIEWS)/eq_bank_shift.sdc \
	  -- env VIEW=constraints $(OPENROAD) $(VIEW_TCL)
	cp $(VIEW_STAGE).gds       $(VIEWS)/eq_bank.gds
	cp $(VIEW_STAGE).slow.spef $(VIEWS)/eq_bank.slow.spef
	cp $(VIEW_STAGE).fast.spef $(VIEWS)/eq_bank.fast.spef
	cp $(VIEW_STAGE).sdc       $(VIEWS)/eq_bank_func.sdc
	$(MAKE) --no-print-directory views-check

# Every view is read back by a tool, and the block's own port timing is
# set beside the models'. Any view that is missing or does not load fails.
views-check:
	$(PYTHON_EXE) scripts/views_check.py --views $(VIEWS) --def $(VIEW_STAGE).def
	for check in model physical logical; do \
	  env VIEW_CHECK=$$check VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/scripts/views_check.tcl || exit 1; \
	done
	for corner in slow fast; do \
	  for sdc in model signoff; do \
	    env VIEW_CORNER=$$corner PORTS_SDC=$$sdc $(OPENROAD) flow/scripts/views_ports.tcl || exit 1; \
	  done; \
	done
	python3 scripts/views_ports.py --views $(VIEWS) --figures $(VIEWS_WORK) \
	  --report $(VIEWS)/port_timing.rpt

# The pin order alone, on a floorplan database with its macros placed. The
# pin table is written to $(BUILD_DIR)/pin_order.txt, and a pin that lands
# elsewhere than in the database fails.
PIN_DATABASE ?= $(BUILD_DIR)/2_floorplan.odb

pin-order:
	env PIN_DATABASE=$(PIN_DATABASE) $(OPENROAD) flow/scripts/pin_order.tcl

# The first synthesis at every lane count, side by side.
synth-lanes:
	$(MAKE) --no-print-directory -j 3 -O \
	  synth-lanes-1 synth-lanes-2 synth-lanes-3

synth-lanes-%:
	$(MAKE) --no-print-directory synth LANES=$* BUILD_DIR=build/eq_bank_lanes$*

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: place
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/6_place.def \
	  --floorplan $(BUILD_DIR)/2_floorplan.def --slices $(BUILD_DIR)/reports/slice_plan.txt

early: place
	signoff run $(CONFIG) -D build=$(BUILD_DIR) --early $(BUILD_DIR)/6_place.odb \
	  --out build/signoff/early -j $(SIGNOFF_CORES)
	$(VERDICT) build/signoff/early/report.json

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function -j $(SIGNOFF_CORES)
	$(VERDICT) build/signoff/function/report.json

# Sign-off's own placement checks on the placed database: legal cells and
# macros, and every supply pin on its net.
layout-checks: place
	signoff run $(CONFIG) -D build=$(BUILD_DIR) -D final=6_place --only placement,macros,grid \
	  --out build/signoff/layout -j $(SIGNOFF_CORES)
	$(VERDICT) build/signoff/layout/report.json

ci-flow: check-floorplan early layout-checks

# RTL runs that sign-off's bench cannot make: the bench at three lanes, and
# the ring node's resets with one group of flops cleared later than another
# (verification, sections 3 and 7).
bench-lanes:
	BENCH_LANES_DIR=build/bench_lanes THREADS=$(THREADS) scripts/bench_lanes.sh

ring-skew:
	RING_SKEW_OUT=build/ring_skew RING_SKEW_JOBS=$(THREADS) scripts/ring_skew_sim.sh

ci-rtl: bench-lanes ring-skew

# The function checks, the flow and the RTL runs share the machine, four
# threads each, and all run to the end even when one fails.
test:
	$(MAKE) --no-print-directory -j 3 -k -O ci-function ci-flow ci-rtl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every stage is brought up to date from the checkout first. The project's
# own checks then run on the same databases, and either failing fails.
SIGNOFF_OUT := build/signoff/eq_bank

signoff: gds views
	status=0; \
	signoff run $(CONFIG) -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) || status=1; \
	$(VERDICT) $(SIGNOFF_OUT)/report.json || status=1; \
	if [ -x scripts/signoff_checks.sh ]; then \
	  BUILD_DIR=$(BUILD_DIR) SIGNOFF_DIR=$(SIGNOFF_OUT) THREADS=$(THREADS) \
	    SCAN_DESIGN=$(BUILD_DIR)/11_eco.odb CLOCK_DATABASE=$(BUILD_DIR)/11_eco.odb \
	    scripts/signoff_checks.sh || status=1; \
	else \
	  echo "scripts/signoff_checks.sh is missing"; status=1; \
	fi; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR) build/signoff
