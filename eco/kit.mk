# KIT UPDATE
# The updated kit is written from the installed one into build/kit/ and never committed. The Liberty
# copies keep the installed names and compression.
KIT_DIR := build/kit
KIT_FAULT_DIR := build/kit_fault
KIT_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(call kit_libraries,$(vt),$(corner))))
KIT_INSTALLED = $(KIT_LIBRARIES) $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules
KIT_COPY = $(addprefix $(KIT_DIR)/lib/,$(notdir $(KIT_LIBRARIES))) \
  $(addprefix $(KIT_DIR)/banned/,$(notdir $(foreach corner,SS TT FF,$(call kit_libraries,SLVT,$(corner))))) \
  $(addprefix $(KIT_DIR)/,setRC.tcl rcx_patterns.rules banned.txt banned_families.csv)
KIT_ARGS = --platform $(PLATFORM) $(KIT_LIBRARIES)

.PHONY: kit kit-qa kit-qa-fault

INPUTS_kit = eco/kit_update.py $(KIT_INSTALLED)
SETTINGS_kit = $(KIT_DIR)
$(BUILD)/kit.done: $(BUILD)/kit.hash
	rm -rf $(KIT_DIR)
	@python3 eco/kit_update.py --out $(KIT_DIR) $(KIT_ARGS) > $(BUILD)/kit.log 2>&1 || { cat $(BUILD)/kit.log; exit 1; }
	@tail -3 $(BUILD)/kit.log
	cp $< $@

INPUTS_kit_qa = eco/kit_qa.py $(KIT_INSTALLED) $(KIT_COPY)
$(BUILD)/kit_qa.hash: $(BUILD)/kit.done
$(BUILD)/kit_qa.done: $(BUILD)/kit_qa.hash
	@python3 eco/kit_qa.py --kit $(KIT_DIR) $(KIT_ARGS) > $(BUILD)/kit_qa.log 2>&1 || { cat $(BUILD)/kit_qa.log; exit 1; }
	@cat $(BUILD)/kit_qa.log
	cp $< $@

# Two bad copies, each of which the QA must reject with its own message.
INPUTS_kit_qa_fault = $(INPUTS_kit_qa) tests/cases/kit_bad_copies.py
$(BUILD)/kit_qa_fault.hash: $(BUILD)/kit.done
$(BUILD)/kit_qa_fault.done: $(BUILD)/kit_qa_fault.hash
	python3 tests/cases/kit_bad_copies.py --platform $(PLATFORM) --kit $(KIT_DIR) --out $(KIT_FAULT_DIR)
	@! python3 eco/kit_qa.py --kit $(KIT_FAULT_DIR)/banned_back $(KIT_ARGS) > $(BUILD)/kit_qa_banned_back.log 2>&1
	grep "^kit_qa: FAIL banned INVxp33_ASAP7_75t_SL in asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz$$" \
	  $(BUILD)/kit_qa_banned_back.log
	@! python3 eco/kit_qa.py --kit $(KIT_FAULT_DIR)/m3_unscaled $(KIT_ARGS) > $(BUILD)/kit_qa_m3_unscaled.log 2>&1
	grep "^kit_qa: FAIL rcx_patterns.rules line [0-9]*: capacitance .* (Metal 3 OVER 0)$$" $(BUILD)/kit_qa_m3_unscaled.log
	cp $< $@

kit: $(BUILD)/kit.done
kit-qa: $(BUILD)/kit_qa.done
kit-qa-fault: $(BUILD)/kit_qa_fault.done
