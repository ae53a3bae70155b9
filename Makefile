.PHONY: all model mutant-proofs throughput reset-x bench ci clean pictures views signoff

all: part-place top-place

-include flow/flow.mk

# MODELS
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	bash formal/run.sh

# Equivalence proofs of the mutants that no bench run can catch.
mutant-proofs:
	bash formal/mutants/run.sh

# OWN SIMULATIONS
throughput:
	bash scripts/throughput/run.sh build/throughput

reset-x:
	bash scripts/reset_x/run.sh

# FUNCTION CHECKS
bench:
	signoff run signoff/rdv_top.toml --only lock,design,bench --out build/signoff/bench_top

ci:
	bash .ci/run

clean:
	rm -rf build/*

# LAYOUT PICTURES
pictures: build/rdv_part/3_3_place.odb build/rdv_top/3_3_place.odb
	bash scripts/picture/run.sh build/rdv_part/3_3_place.odb runs/pictures/rdv_part_place.png
	bash scripts/picture/run.sh build/rdv_top/3_3_place.odb runs/pictures/rdv_top_place.png build/rdv_part/rdv_part.lef

# HAND-OFF VIEWS
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode,
# for both levels.
VIEW_DIR := build/views

views: $(PART_DIR)/6_final.gds $(PART_VIEWS) $(TOP_DIR)/6_final.gds $(TOP_VIEWS)
	mkdir -p $(VIEW_DIR)
	for level in rdv_part rdv_top; do \
	  cp build/$$level/6_final.gds $(VIEW_DIR)/$$level.gds; \
	  cp build/$$level/6_final.v $(VIEW_DIR)/$$level.v; \
	  cp build/$$level/6_final.spef $(VIEW_DIR)/$$level.spef; \
	  cp build/$$level/$$level.lef $(VIEW_DIR)/; \
	  for corner in slow typical fast; do cp build/$$level/$${level}_$$corner.lib $(VIEW_DIR)/; done; \
	  for mode in func shift bist; do \
	    FLOW_SETTINGS=flow/$$level/settings.tcl BUILD_DIR=build/$$level/ VIEW_DIR=$(VIEW_DIR) VIEW_MODE=$$mode \
	      $(OPENROAD_RUN) flow/common/write_sdc.tcl > build/$$level/logs/views_sdc_$$mode.log 2>&1 \
	      || { tail -20 build/$$level/logs/views_sdc_$$mode.log; exit 1; }; \
	  done; \
	done
	ls -l $(VIEW_DIR)

# OWN CHECKS
# The figures that the sign-off command does not measure, on the final
# netlists and parasitics that sign-off wrote for each level. Each script
# ends in a PASS or FAIL line of its own.
PART_SIGNOFF := build/signoff/rdv_part
TOP_SIGNOFF := build/signoff/rdv_top
FF_SIGNOFF := build/signoff_ff
CHECK_DIR := build/checks
OWN_CHECKS := scan-flush reset-x-netlist flat-timing clock-report vt-share idle-power ir-scale throughput

.PHONY: checks $(OWN_CHECKS) ir-maps

scan-flush:
	bash scripts/scan_flush/run.sh $(PART_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v $(CHECK_DIR)/scan_flush

reset-x-netlist:
	RESET_X_OUT=$(CHECK_DIR)/reset_x bash scripts/reset_x/run.sh $(TOP_SIGNOFF)/layout/final.v $(PART_SIGNOFF)/layout/final.v

flat-timing:
	bash scripts/flat_timing/run.sh $(CHECK_DIR)/flat_timing $(PART_SIGNOFF)/layout/final.v $(PART_SIGNOFF)/parasitics \
	  $(TOP_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/parasitics

clock-report:
	bash scripts/clock_report/run.sh $(CHECK_DIR)/clock_report $(PART_SIGNOFF)/layout/final.v $(PART_SIGNOFF)/parasitics \
	  $(TOP_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/parasitics

vt-share:
	bash scripts/vt_share/run.sh rdv_part=$(PART_SIGNOFF)/layout/final.v rdv_top=$(TOP_SIGNOFF)/layout/final.v

idle-power:
	bash scripts/idle_power/run.sh $(CHECK_DIR)/idle_power \
	  $(PART_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v \
	  $(PART_SIGNOFF)/parasitics/SS.spef $(PART_SIGNOFF)/parasitics/FF.spef \
	  $(TOP_SIGNOFF)/parasitics/SS.spef $(TOP_SIGNOFF)/parasitics/FF.spef

ir-scale:
	python3 scripts/ir_scale/ir_scale.py --out $(CHECK_DIR)/ir_scale.txt \
	  --case SS $(PART_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json \
	  --case FF $(FF_SIGNOFF)/rdv_part/report.json $(FF_SIGNOFF)/rdv_top/report.json

# Every check runs, and the last lines name those that failed.
checks:
	mkdir -p $(CHECK_DIR)
	failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(CHECK_DIR)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -1 $(CHECK_DIR)/$$check.log; \
	done; \
	echo "own checks failed:$${failed:- none}"; [ -z "$$failed" ]

ir-maps:
	for level in rdv_part rdv_top; do for net in VDD VSS; do \
	  python3 scripts/ir_map/ir_map.py build/signoff/$$level/ir/$$net.voltage.csv runs/pictures/$${level}_ir_$$net.png 0.63; \
	done; done

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each
# level (power and drop at SS in the main run, at FF in a second run of the
# same configuration), then our own checks. Every step runs, and the last
# lines give each verdict.
signoff: views
	mkdir -p build/logs
	-signoff run signoff/rdv_part.toml -j $(NUM_CORES) > build/logs/signoff_rdv_part.log 2>&1
	-signoff run signoff/rdv_part.toml -D power_corner=FF --only power,ir -j $(NUM_CORES) --out $(FF_SIGNOFF)/rdv_part > build/logs/signoff_ff_rdv_part.log 2>&1
	-signoff run signoff/rdv_top.toml -j $(NUM_CORES) > build/logs/signoff_rdv_top.log 2>&1
	-signoff run signoff/rdv_top.toml -D power_corner=FF --only power,ir -j $(NUM_CORES) --out $(FF_SIGNOFF)/rdv_top > build/logs/signoff_ff_rdv_top.log 2>&1
	-$(MAKE) --no-print-directory checks
	tail -qn 1 build/logs/signoff_*.log
