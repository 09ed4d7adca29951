# kit DRC on the final layout, SRAMs included
BUILD ?= build/skylark_iqc
NUM_CORES ?= 4

KIT_DRC_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_DRC_DIR = $(BUILD)/kit_drc
KIT_SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
KIT_DRC_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_DRC_LAYOUT = $(BUILD)/6_final.gds

.PHONY: kit-drc kit-drc-full kit-drc-fails

# The deck exits 1 on any marker, so only other exit codes stop here. A table
# that crashes is only logged and left out of the merged report, so kit_drc.py
# reads the deck's log too. --density_thr=1 holds each of the --mp processes to
# one thread, because the deck gives that figure to every table and defaults it
# to every CPU.
# $(1) GDS, $(2) top cell, $(3) run folder, $(4) deck options, $(5) processes
define kit_drc_deck
	rm -rf $(3) $(3).log
	mkdir -p $(3)
	python3 $(KIT_DRC_DECK) --path=$(1) --topcell=$(2) --run_dir=$(3) --mp=$(5) --density_thr=1 --no_density $(4) \
		> $(3).log 2>&1 || test $$? -eq 1 || { tail -n 20 $(3).log; exit 1; }

endef

# $(1) rule set, $(2) deck options
define kit_drc_check
	@test -s $(KIT_DRC_LAYOUT) || { echo "FAIL no layout $(KIT_DRC_LAYOUT)"; exit 1; }
	$(call kit_drc_deck,$(KIT_DRC_LAYOUT),skylark_iqc,$(KIT_DRC_DIR)/$(1),$(2),$(NUM_CORES))
	$(foreach sram,$(KIT_DRC_SRAMS),$(call kit_drc_deck,$(KIT_SRAM_GDS)/$(sram).gds,$(sram),$(KIT_DRC_DIR)/alone_$(1)/$(sram),$(2),$(NUM_CORES)))
	python3 scripts/kit_drc.py $(KIT_DRC_DIR)/$(1) $(KIT_DRC_LAYOUT) $(addprefix $(KIT_DRC_DIR)/alone_$(1)/,$(KIT_DRC_SRAMS))
endef

kit-drc:
	$(call kit_drc_check,main,--disable_extra_rules)

# The extra rules run in one process, about 80 minutes on the whole design.
kit-drc-full:
	$(call kit_drc_check,full,)

# two 512x32 SRAMs abutted top edge to top edge, as in release 1.0
KIT_DRC_CASE = $(KIT_DRC_DIR)/case
KIT_DRC_CASE_SRAM := RM_IHPSG13_1P_512x32_c2_bm_bist

kit-drc-fails:
	rm -rf $(KIT_DRC_CASE)
	mkdir -p $(KIT_DRC_CASE)
	python3 tests/cases/kit_drc/abutted_srams.py $(KIT_SRAM_GDS)/$(KIT_DRC_CASE_SRAM).gds $(KIT_DRC_CASE)/abutted_srams.gds
	$(call kit_drc_deck,$(KIT_DRC_CASE)/abutted_srams.gds,abutted_srams,$(KIT_DRC_CASE)/main,--disable_extra_rules,2)
	$(call kit_drc_deck,$(KIT_SRAM_GDS)/$(KIT_DRC_CASE_SRAM).gds,$(KIT_DRC_CASE_SRAM),$(KIT_DRC_CASE)/alone_main/$(KIT_DRC_CASE_SRAM),--disable_extra_rules,2)
	@if python3 scripts/kit_drc.py $(KIT_DRC_CASE)/main $(KIT_DRC_CASE)/abutted_srams.gds \
		$(KIT_DRC_CASE)/alone_main/$(KIT_DRC_CASE_SRAM) > $(KIT_DRC_CASE)/check.log 2>&1; then \
		cat $(KIT_DRC_CASE)/check.log; echo "kit DRC check passed two SRAMs abutted top edge to top edge"; exit 1; \
	fi
	@cat $(KIT_DRC_CASE)/check.log
	@grep -q "^FAIL M2.b: [0-9]* markers outside the SRAMs" $(KIT_DRC_CASE)/check.log || \
		{ echo "kit DRC check did not find M2.b outside the SRAMs"; exit 1; }
