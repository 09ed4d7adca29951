# hand-off views of the routed macro
VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEWS_REFERENCE = $(VIEWS_WORK)/signoff_port_slacks.tsv

.PHONY: views views-files views-lef views-liberty-slow views-liberty-fast views-sdc-func views-sdc-shift \
	views-update views-reference views-check check-views-ports check-views-ports-fails \
	check-views-keepout check-views-keepout-fails check-views-timing check-views-timing-fails

views: gds
	@$(MAKE) --no-print-directory views-files

# $(1) script, $(2) log, $(3) its settings
define view_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: flow/$(1) $(3)"
	@$(3) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) openroad -no_init -no_splash -threads 1 -exit flow/$(1) \
		> $(VIEWS_WORK)/$(2).log 2>&1 || { tail -n 30 $(VIEWS_WORK)/$(2).log; exit 1; }
endef

# The views read only the final database, DEF, GDS and extraction, so a copy of
# a routed run can be given with BUILD. Each session runs on one thread.
views-files:
	@for file in 6_final.odb 6_final.gds 6_final_slow.spef 6_final_fast.spef; do \
		test -s $(BUILD)/$$file || { echo "views: no $(BUILD)/$$file"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	cp $(BUILD)/6_final.gds $(VIEWS_DIR)/skylark_iqc.gds
	cp $(BUILD)/6_final_slow.spef $(VIEWS_DIR)/skylark_iqc_slow.spef
	cp $(BUILD)/6_final_fast.spef $(VIEWS_DIR)/skylark_iqc_fast.spef
	@$(MAKE) --no-print-directory -j $(NUM_CORES) views-lef views-liberty-slow views-liberty-fast views-sdc-func views-sdc-shift
	@ls -l $(VIEWS_DIR)

views-lef:
	$(call view_session,views_abstract.tcl,abstract,)

views-liberty-slow:
	$(call view_session,views_timing.tcl,timing_slow,VIEW_CORNER=slow)

views-liberty-fast:
	$(call view_session,views_timing.tcl,timing_fast,VIEW_CORNER=fast)

views-sdc-func:
	$(call view_session,views_sdc.tcl,sdc_func,VIEW_MODE=func)

views-sdc-shift:
	$(call view_session,views_sdc.tcl,sdc_shift,VIEW_MODE=shift)

# committed copies, which sign-off holds equal to a rebuild
views-update:
	cp $(VIEWS_DIR)/skylark_iqc.lef $(VIEWS_DIR)/skylark_iqc_slow.lib $(VIEWS_DIR)/skylark_iqc_fast.lib views/

# sign-off's port slacks of this very database, from the facts of its timing run
views-reference:
	@mkdir -p $(VIEWS_WORK)
	python3 scripts/check_views_reference.py $(VIEWS_SIGNOFF) $(BUILD)/6_final.odb $(VIEWS_REFERENCE)

# Every check runs, and the target fails if any of them failed.
views-check:
	@status=0; \
	for check in check-views-ports check-views-ports-fails check-views-keepout check-views-keepout-fails \
		check-views-timing check-views-timing-fails; do \
		$(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

check-views-ports:
	python3 scripts/check_views_ports.py --lef $(VIEWS_DIR)/skylark_iqc.lef \
		--liberty $(VIEWS_DIR)/skylark_iqc_slow.lib --liberty $(VIEWS_DIR)/skylark_iqc_fast.lib \
		--netlist $(VIEWS_DIR)/skylark_iqc.v --netlist $(VIEWS_DIR)/skylark_iqc_pg.v

# a netlist with corr_index one bit narrow and reg_ack turned into an input
check-views-ports-fails:
	@mkdir -p $(VIEWS_WORK)
	@if python3 scripts/check_views_ports.py --lef views/skylark_iqc.lef --liberty views/skylark_iqc_slow.lib \
		--netlist tests/cases/views/ports_narrow_index.v > $(VIEWS_WORK)/ports_case.log 2>&1; then \
		echo "ports check passed a narrow corr_index"; exit 1; \
	fi
	@grep "^FAIL corr_index\[4\] (output) is in views/skylark_iqc.lef and not in" $(VIEWS_WORK)/ports_case.log
	@grep "^FAIL reg_ack is output in views/skylark_iqc.lef and input in" $(VIEWS_WORK)/ports_case.log

check-views-keepout:
	python3 scripts/check_views_keepout.py $(VIEWS_DIR)/skylark_iqc.lef doc/plan.rst

# an abstract with a Metal4 obstruction in the keep-out and a TopMetal2 pin
check-views-keepout-fails:
	@mkdir -p $(VIEWS_WORK)
	@if python3 scripts/check_views_keepout.py tests/cases/views/keepout_obstructed.lef doc/plan.rst \
		> $(VIEWS_WORK)/keepout_case.log 2>&1; then \
		echo "keep-out check passed an obstruction in the keep-out"; exit 1; \
	fi
	@grep "^FAIL obstruction on Metal4 .* lies in the keep-out" $(VIEWS_WORK)/keepout_case.log
	@grep "^FAIL pin VDD .* is on TopMetal2" $(VIEWS_WORK)/keepout_case.log

# $(1) corner, $(2) Liberty
define views_timing
	CHECK_CORNER=$(1) CHECK_LIBERTY=$(2) CHECK_REFERENCE=$(VIEWS_REFERENCE) CHECK_DIR=$(VIEWS_WORK) \
		sta -no_init -no_splash -exit scripts/check_views_timing.tcl
endef

check-views-timing: views-reference
	@status=0; \
	$(call views_timing,slow,$(VIEWS_DIR)/skylark_iqc_slow.lib) || status=1; \
	$(call views_timing,fast,$(VIEWS_DIR)/skylark_iqc_fast.lib) || status=1; \
	exit $$status

# the model of this layout with the checks as write_timing_model leaves them,
# without the OCV, written beside the views by flow/views_timing.tcl
check-views-timing-fails: views-reference
	@test -s $(VIEWS_WORK)/skylark_iqc_slow_no_ocv.lib || { echo "no $(VIEWS_WORK)/skylark_iqc_slow_no_ocv.lib: run make views"; exit 1; }
	@if $(call views_timing,slow,$(VIEWS_WORK)/skylark_iqc_slow_no_ocv.lib) > $(VIEWS_WORK)/timing_case.log 2>&1; then \
		echo "timing check passed a model without OCV on its checks"; exit 1; \
	fi
	@grep "^FAIL streams  .* setup .*over" $(VIEWS_WORK)/timing_case.log
	@grep "integrator-side timing at slow: FAIL" $(VIEWS_WORK)/timing_case.log
