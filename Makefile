DESIGN := skylark_iqc
# The layout repeats exactly only at a fixed thread count. The committed views
# and the sign-off record come from the flow at 7 threads (run r15), so a
# clean `make signoff` at this default rebuilds them unchanged.
NUM_CORES ?= 7
BUILD ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export NUM_CORES
export BUILD_DIR := $(CURDIR)/$(BUILD)
export TMPDIR := /tmp

ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))"
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# hand-off views and their checks, and the long runs of the bench
include views.mk
include bench.mk
include decap.mk
include kitdrc.mk

.PHONY: all synth floorplan global-place place cts route eco final gds layout-image routed-image flow-ci check-floorplan check-floorplan-fails \
	regfile-report regfile-report-fails regfile-report-spef-fails clock-report clock-report-fails clock-report-spef-fails ir-check ir-check-fails ir-check-rail-fails signoff \
	spare-table spare-table-fails pin-table pin-table-moved-fails pin-table-fails sram-nets sram-nets-fails \
	clean-flow model-check cases bench-signoff early-signoff ci

all: gds

# Each stage reruns only when the content of its inputs changed. The hash of the
# inputs is kept beside the stage's output.
# $(1) stage, $(2) script, $(3) input files
define run_stage
	@mkdir -p $(BUILD)
	@sum=$$(cat $(3) | sha256sum | cut -d" " -f1) || exit 1; \
	if [ -f $(BUILD)/$(1).odb ] && [ "$$sum" = "$$(cat $(BUILD)/$(1).sum 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(BUILD)/$(1).sum $(BUILD)/$(1).odb; \
		echo "$(1): running flow/$(2)"; \
		$(OPENROAD) flow/$(2) > $(BUILD)/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1).log; exit 1; }; \
		echo $$sum > $(BUILD)/$(1).sum; \
	fi
endef

# Synthesis reads only the clock period from the constraints, so other edits to
# them leave the netlist alone.
SYNTH_INPUTS := $(RTL_FILES) flow/config.mk

synth:
	@mkdir -p $(BUILD)
	@sum=$$({ cat $(SYNTH_INPUTS); grep create_clock constraints/$(DESIGN)_func.sdc; } | sha256sum | cut -d" " -f1) || exit 1; \
	if [ -f $(BUILD)/1_synth.v ] && [ "$$sum" = "$$(cat $(BUILD)/1_synth.sum 2>/dev/null)" ]; then \
		echo "1_synth: inputs unchanged"; \
	else \
		rm -rf $(ORFS_WORK) $(BUILD)/1_synth.*; \
		echo "1_synth: running yosys"; \
		$(ORFS) synth > $(BUILD)/1_synth.log 2>&1 || { tail -n 30 $(BUILD)/1_synth.log; exit 1; }; \
		cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v; \
		cp $(ORFS_WORK)/reports/ihp-sg13g2/$(DESIGN)/base/synth_stat.txt $(BUILD)/1_synth.stat; \
		echo $$sum > $(BUILD)/1_synth.sum; \
	fi

# floorplan, macros, pins, scan replacement and power grid
COMMON := flow/setup.tcl $(SDC_FILES)

floorplan: synth
	$(call run_stage,2_1_floorplan,floorplan.tcl,$(BUILD)/1_synth.v flow/floorplan.tcl $(COMMON))
	$(call run_stage,2_2_macros,macro_place.tcl,$(BUILD)/2_1_floorplan.odb flow/macro_place.tcl $(COMMON))
	$(call run_stage,2_3_pins,pin_place.tcl,$(BUILD)/2_2_macros.odb flow/pin_place.tcl $(COMMON))
	$(call run_stage,2_4_scan,scan_replace.tcl,$(BUILD)/2_3_pins.odb flow/scan_replace.tcl $(COMMON))
	$(call run_stage,2_5_pdn,pdn.tcl,$(BUILD)/2_4_scan.odb flow/pdn.tcl flow/rail_feeds.tcl $(COMMON))

# placement
global-place: floorplan
	$(call run_stage,3_1_global_place,global_place.tcl,$(BUILD)/2_5_pdn.odb flow/global_place.tcl flow/route_layers.tcl $(COMMON))

place: global-place
	$(call run_stage,3_2_repair,repair.tcl,$(BUILD)/3_1_global_place.odb flow/repair.tcl flow/spares.tcl flow/sram_drivers.tcl $(COMMON))
	$(call run_stage,3_3_detail_place,detail_place.tcl,$(BUILD)/3_2_repair.odb flow/detail_place.tcl $(COMMON))

# clock tree and the repair that follows it
cts: place
	$(call run_stage,4_1_cts,cts.tcl,$(BUILD)/3_3_detail_place.odb flow/cts.tcl flow/clock_tree.tcl flow/sram_drivers.tcl $(COMMON))

# global route with antenna repair, then fill and detailed route
route: cts
	$(call run_stage,5_1_global_route,global_route.tcl,$(BUILD)/4_1_cts.odb flow/global_route.tcl flow/route_layers.tcl flow/sram_drivers.tcl $(COMMON))
	$(call run_stage,5_2_detail_route,detail_route.tcl,$(BUILD)/5_1_global_route.odb flow/detail_route.tcl flow/route_layers.tcl flow/route_detail.tcl $(COMMON))

# timing repair on extracted parasitics, with the changed nets routed again
eco: route
	$(call run_stage,5_3_eco,eco.tcl,$(BUILD)/5_2_detail_route.odb flow/eco.tcl flow/port_reference.tcl flow/pin_hold.tcl flow/sram_far_drivers.tcl flow/route_layers.tcl flow/electrical.tcl flow/route_detail.tcl $(COMMON))

# final database, DEF, netlist and extracted timing
final: eco
	$(call run_stage,6_final,final.tcl,$(BUILD)/5_3_eco.odb flow/final.tcl flow/port_reference.tcl flow/electrical.tcl $(COMMON))

gds: final
	@sum=$$(cat $(BUILD)/6_final.def flow/stream_gds.py | sha256sum | cut -d" " -f1) || exit 1; \
	if [ -f $(BUILD)/6_final.gds ] && [ "$$sum" = "$$(cat $(BUILD)/6_final.gds.sum 2>/dev/null)" ]; then \
		echo "6_final.gds: inputs unchanged"; \
	else \
		rm -f $(BUILD)/6_final.gds $(BUILD)/6_final.gds.sum; \
		echo "6_final.gds: streaming"; \
		$$PYTHON_EXE flow/stream_gds.py $(BUILD)/6_final.def $(BUILD)/6_final.gds > $(BUILD)/6_gds.log 2>&1 || { tail -n 30 $(BUILD)/6_gds.log; exit 1; }; \
		echo $$sum > $(BUILD)/6_final.gds.sum; \
	fi

# pictures of the placed and routed layouts
layout-image: place
	$$PYTHON_EXE flow/layout_image.py $(BUILD)/3_3_detail_place.def $(BUILD)/placed.png

routed-image: final
	$$PYTHON_EXE flow/layout_image.py $(BUILD)/6_final.def $(BUILD)/routed.png routed

# continuous integration stops after global placement
flow-ci: global-place check-floorplan check-floorplan-fails

# floorplan and scan targets on the placed design
PLACED_ODB ?= $(BUILD)/3_1_global_place.odb

check-floorplan: global-place
	CHECK_DESIGN=$(PLACED_ODB) CHECK_FLOORPLAN=$(BUILD)/2_1_floorplan.odb \
		$(OPENROAD) scripts/check_floorplan.tcl

# the check must reject a reference pin placed on the south edge
check-floorplan-fails:
	@mkdir -p $(BUILD)
	@if CHECK_DESIGN=tests/cases/floorplan/pin_on_wrong_side.def \
		$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_case.log 2>&1; then \
		echo "floorplan check passed a pin on the wrong side"; exit 1; \
	fi
	@grep "FAIL pin ref_valid" $(BUILD)/check_floorplan_case.log

# checks of the routed design, with its extracted parasitics
ROUTED_ODB ?= $(BUILD)/6_final.odb
ROUTED_SPEF ?= $(BUILD)/6_final.spef

# register-file area and operand-path slack
regfile-report: final
	REPORT_DESIGN=$(ROUTED_ODB) REPORT_SPEF=$(ROUTED_SPEF) $(OPENROAD) scripts/regfile_report.tcl

# the report must reject a design without the register file
regfile-report-fails:
	@mkdir -p $(BUILD)
	@if REPORT_DESIGN=tests/cases/floorplan/pin_on_wrong_side.def \
		$(OPENROAD) scripts/regfile_report.tcl > $(BUILD)/regfile_report_case.log 2>&1; then \
		echo "register-file report passed a design without a register file"; exit 1; \
	fi
	@grep "FAIL no register-file cells" $(BUILD)/regfile_report_case.log

# A report given the nominal SPEF with no corner files beside it must stop
# rather than read the nominal extraction at both corners.
# $(1) report script
define report_spef_fails
	@rm -rf $(BUILD)/$(1)_spef_case
	@mkdir -p $(BUILD)/$(1)_spef_case
	@ln -s $(abspath $(ROUTED_SPEF)) $(BUILD)/$(1)_spef_case/6_final.spef
	@if REPORT_DESIGN=$(ROUTED_ODB) REPORT_SPEF=$(BUILD)/$(1)_spef_case/6_final.spef \
		$(OPENROAD) scripts/$(1).tcl > $(BUILD)/$(1)_spef_case.log 2>&1; then \
		echo "$(1) passed without the corner extractions"; exit 1; \
	fi
	@grep "FAIL no slow extraction" $(BUILD)/$(1)_spef_case.log
endef

regfile-report-spef-fails: final
	$(call report_spef_fails,regfile_report)

# clock skew, insertion delay and clock fanout
clock-report: final
	REPORT_DESIGN=$(ROUTED_ODB) REPORT_SPEF=$(ROUTED_SPEF) $(OPENROAD) scripts/clock_report.tcl

# the placed database has no tree yet, which the report must reject
clock-report-fails: place
	@if REPORT_DESIGN=$(BUILD)/3_3_detail_place.odb \
		$(OPENROAD) scripts/clock_report.tcl > $(BUILD)/clock_report_case.log 2>&1; then \
		echo "clock report passed a design without a clock tree"; exit 1; \
	fi
	@grep "FAIL core_clk drives" $(BUILD)/clock_report_case.log

clock-report-spef-fails: final
	$(call report_spef_fails,clock_report)

# static IR drop fed from the chip's TopMetal2 mesh, with the workload's
# activity from the sign-off run
SIGNOFF_OUT ?= build/signoff/full
REPORT_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
ir-check: final
	REPORT_DESIGN=$(ROUTED_ODB) REPORT_SPEF=$(ROUTED_SPEF) REPORT_ACTIVITY=$(REPORT_ACTIVITY) $(OPENROAD) scripts/ir_check.tcl

# the check must reject a design without a power grid
ir-check-fails:
	@mkdir -p $(BUILD)
	@if REPORT_DESIGN=tests/cases/floorplan/pin_on_wrong_side.def \
		$(OPENROAD) scripts/ir_check.tcl > $(BUILD)/ir_check_case.log 2>&1; then \
		echo "IR check passed a design without a power grid"; exit 1; \
	fi
	@grep "FAIL no VDD net" $(BUILD)/ir_check_case.log

# the check must reject rails that run on 70 um beyond their last via stack
# (the case is written by tests/cases/ir/rail_end.tcl)
ir-check-rail-fails:
	@mkdir -p $(BUILD)
	@if REPORT_DESIGN=tests/cases/ir/rail_end.def \
		$(OPENROAD) scripts/ir_check.tcl > $(BUILD)/ir_check_rail_case.log 2>&1; then \
		echo "IR check passed rails beyond their last via stack"; exit 1; \
	fi
	@grep "FAIL VDD rail end on the east at x = 90.72 um, y = 15.12 um lies 72.44 um beyond its last via stack" $(BUILD)/ir_check_rail_case.log

# spare, decap and fill cells of the final layout, and the committed table of
# spares, which must match it
TYP_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

spare-table: final
	python3 scripts/physical_cells.py $(BUILD)/6_final.def $(TYP_LIBERTY) --table $(BUILD)/spare_cells.csv
	@cmp doc/spare_cells.csv $(BUILD)/spare_cells.csv \
		|| { echo "doc/spare_cells.csv differs from the layout's spares"; exit 1; }

# the table must reject a layout without spares
spare-table-fails:
	@mkdir -p $(BUILD)
	@if python3 scripts/physical_cells.py tests/cases/spares/no_spares.def $(TYP_LIBERTY) \
		> $(BUILD)/spare_table_case.log 2>&1; then \
		echo "spare table passed a layout without spares"; exit 1; \
	fi
	@grep "FAIL .* has no spare cells" $(BUILD)/spare_table_case.log

# No SRAM input net may be longer than 500 um of routed wire, as in release 1.0
# (485 um there, run r15).
sram-nets: final
	python3 scripts/sram_pin_nets.py --limit 500 $(BUILD)/6_final.def

# a buffer that drives 600 um of wire to an SRAM input must fail it
sram-nets-fails:
	@mkdir -p $(BUILD)
	@if python3 scripts/sram_pin_nets.py --limit 500 tests/cases/sram_nets/long_input.def \
		> $(BUILD)/sram_nets_case.log 2>&1; then \
		echo "SRAM net check passed a 600 um input net"; exit 1; \
	fi
	@grep "FAIL u_sram: 600.0 um to A_DIN\[0\], over 500 um" $(BUILD)/sram_nets_case.log

# The pin tables of the integration notes hold the positions of release 1.0;
# the abstract of the layout must give them unchanged.
pin-table: views
	python3 scripts/pin_table.py --check doc/integration.rst $(BUILD)/views/skylark_iqc.lef

# notes whose ref_valid pin stands 0.42 um lower than the abstract's
pin-table-moved-fails: views
	@mkdir -p $(BUILD)
	@grep -q "^     - 1457.82$$" doc/integration.rst || { echo "no ref_valid position 1457.82 in doc/integration.rst"; exit 1; }
	sed "s/^     - 1457.82$$/     - 1457.40/" doc/integration.rst > $(BUILD)/pin_table_moved.rst
	@if python3 scripts/pin_table.py --check $(BUILD)/pin_table_moved.rst $(BUILD)/views/skylark_iqc.lef \
		> $(BUILD)/pin_table_moved.log 2>&1; then \
		echo "pin table passed notes with a moved pin"; exit 1; \
	fi
	@grep "^FAIL .*published '- 1457.40', abstract gives '- 1457.82'" $(BUILD)/pin_table_moved.log

# the pin table of the integration notes must reject a cut-off abstract
pin-table-fails:
	@mkdir -p $(BUILD)
	@if head -n 500 views/skylark_iqc.lef | python3 scripts/pin_table.py /dev/stdin > $(BUILD)/pin_table_case.log 2>&1; then \
		echo "pin table read a cut-off abstract"; exit 1; \
	fi
	@grep "FAIL /dev/stdin has no complete MACRO" $(BUILD)/pin_table_case.log

clean-flow:
	rm -rf $(BUILD)

# reference model and its self-checks, each of which must catch its planted fault
model-check:
	python3 model/check_model.py
	python3 model/check_model.py --faults

cases:
	python3 model/gen_cases.py

# checks of continuous integration
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

# The whole design from the RTL to GDS, then the command and the project's own
# checks. Every part runs, and the target fails if any of them failed.
signoff: gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(NUM_CORES) --out $(SIGNOFF_OUT) || status=1; \
	for check in check-floorplan check-floorplan-fails clock-report clock-report-fails clock-report-spef-fails \
		regfile-report regfile-report-fails regfile-report-spef-fails ir-check ir-check-fails ir-check-rail-fails scan-check scan-check-fails xcheck xcheck-fails \
		views-check pin-table pin-table-moved-fails pin-table-fails long-bench long-bench-fails bench-fails \
		kit-drc kit-drc-fails spare-table spare-table-fails decap-cap decap-cap-fails sram-nets sram-nets-fails; do \
		$(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

early-signoff: global-place
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(BUILD)/3_1_global_place.odb --out build/signoff/ci-early

ci: model-check bench-signoff xcheck xcheck-fails ir-check-rail-fails flow-ci early-signoff

# scan shift through every chain and the four-state reset check
CHECKS := build/checks
SCAN_ODB ?= $(lastword $(wildcard $(addprefix $(BUILD)/,3_3_detail_place.odb 4_1_cts.odb 5_1_global_route.odb 5_2_detail_route.odb 6_final.odb)))

.PHONY: scan-check scan-check-fails xcheck xcheck-fails

scan-check:
	scripts/scan_shift.sh "$(SCAN_ODB)" $(CHECKS)/scan

# a scan input rewired past one flop must fail the trace, a flop held in
# reset must fail the shift, and a spare flop taken onto the clock must fail
# as a flop on no chain
scan-check-fails:
	@rm -rf $(CHECKS)/scan_faults
	@mkdir -p $(CHECKS)/scan_faults
	@for fault in skip reset spare; do \
		SCAN_FAULT=$$fault SCAN_DESIGN="$(SCAN_ODB)" SCAN_BROKEN=$(CHECKS)/scan_faults/$$fault.odb \
			$(OPENROAD) scripts/scan_shift_break.tcl > $(CHECKS)/scan_faults/$$fault.log 2>&1 \
			|| { tail -n 20 $(CHECKS)/scan_faults/$$fault.log; exit 1; }; \
		grep "^chain 4" $(CHECKS)/scan_faults/$$fault.log; \
		if scripts/scan_shift.sh $(CHECKS)/scan_faults/$$fault.odb $(CHECKS)/scan_faults/$$fault \
			> $(CHECKS)/scan_faults/$$fault.check.log 2>&1; then \
			echo "scan check passed the $$fault fault"; exit 1; \
		fi; \
	done
	@grep "^FAIL .*on no chain" $(CHECKS)/scan_faults/skip.check.log \
		|| { echo "the skip fault failed for another reason"; exit 1; }
	@grep "^chain 4: FAIL" $(CHECKS)/scan_faults/reset.check.log \
		|| { echo "the reset fault failed for another reason"; exit 1; }
	@grep "^FAIL 1 scan flops on no chain, first spare_" $(CHECKS)/scan_faults/spare.check.log \
		|| { echo "the spare fault failed for another reason"; exit 1; }

XCHECK_RTL ?= rtl

xcheck:
	scripts/reset_xcheck.sh $(XCHECK_RTL) $(CHECKS)/xcheck

# a copy with the reset of corr_valid removed must fail on corr_valid
xcheck-fails:
	@rm -rf $(CHECKS)/xcheck_fails
	@mkdir -p $(CHECKS)/xcheck_fails/rtl
	@cp $(XCHECK_RTL)/*.sv $(CHECKS)/xcheck_fails/rtl/
	@sed -i '/^ *corr_valid <= 1.b0;$$/d' $(CHECKS)/xcheck_fails/rtl/iqc_taps.sv
	@if cmp -s $(XCHECK_RTL)/iqc_taps.sv $(CHECKS)/xcheck_fails/rtl/iqc_taps.sv; then \
		echo "no reset of corr_valid found in $(XCHECK_RTL)/iqc_taps.sv"; exit 1; \
	fi
	@if scripts/reset_xcheck.sh $(CHECKS)/xcheck_fails/rtl $(CHECKS)/xcheck_fails/run \
		> $(CHECKS)/xcheck_fails/check.log 2>&1; then \
		echo "reset xcheck passed corr_valid without a reset"; exit 1; \
	fi
	@grep -m 3 "corr_valid is unknown" $(CHECKS)/xcheck_fails/run/run.log \
		|| { tail -n 20 $(CHECKS)/xcheck_fails/check.log; echo "the check failed for another reason"; exit 1; }
	@grep "reset xcheck FAILED" $(CHECKS)/xcheck_fails/check.log
