# SPARE CELLS
# Groups, composition, connections and reach of the spare cells in the routed
# layout. A register must lie within 150 um of a group, and a register of the
# parser, the configuration registers, the FIFO read side or the output control
# within 100 um of a drive-2 group.
SPARE_REPORT = $(FLOW_WORK)/spare_report.log
SPARE_DEF ?= $(FINAL_DEF)

.PHONY: spare-report spare-report-fault

spare-report: layout
	@$(PYTHON) scripts/spare_report.py --def $(SPARE_DEF) $(LAYOUT_LEFS) > $(SPARE_REPORT) 2>&1; \
	status=$$?; cat $(SPARE_REPORT); \
	test $$status -eq 0 || { echo "spare-report: failed (exit $$status)"; exit 1; }

# FAULTS
# The report must name every fault planted in tests/cases/spare_bad.def while
# still passing what holds there, and refuse copies of it without spares, with
# a line it cannot read and with a master that no LEF defines.
SPARE_FAULT_DIR = build/spares
SPARE_BAD = tests/cases/spare_bad.def
SPARE_PLANTED = 'spare_g002_nand2_1/B is on spare_g001_tie_2' \
	'spare_g001_tielo_2 ties pins outside its group' \
	'spare_g001_xor2_0/X is connected to' \
	'spare_g001_flop_1/Q drives .* besides the chain' \
	'group 002 (drive 1) is not a full group: mux2_0' \
	'group 002: its flops are on clk_in, but 2 of the 3 registers nearest to it are on clk_core' \
	'7 of 8 registers within 150 um of a group; the farthest, u_engine.post_word\[0\]\$$_DFF_P_, is 440.2 um' \
	'FIFO read side: .* u_fifo.read_gray'

#   $(1) case, $(2) DEF, $(3) line that the output must hold
define spare_fault
	@$(PYTHON) scripts/spare_report.py --def $(2) $(LAYOUT_LEFS) > $(SPARE_FAULT_DIR)/$(1).log 2>&1; \
	status=$$?; grep '^FAIL' $(SPARE_FAULT_DIR)/$(1).log; \
	if [ $$status -ne 1 ] || ! grep -q '$(3)' $(SPARE_FAULT_DIR)/$(1).log; then \
	  echo "spare-report-fault: spare_report.py passed the $(1) case (exit $$status)"; exit 1; fi
endef

spare-report-fault: $(KIT_STAMP)
	@rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)
	@$(PYTHON) scripts/spare_report.py --def $(SPARE_BAD) $(LAYOUT_LEFS) > $(SPARE_FAULT_DIR)/planted.log 2>&1; \
	status=$$?; cat $(SPARE_FAULT_DIR)/planted.log; missed=0; \
	for line in $(SPARE_PLANTED); do \
	  grep -q "^FAIL spares: $$line" $(SPARE_FAULT_DIR)/planted.log || { echo "spare-report-fault: no FAIL line for '$$line'"; missed=1; }; \
	done; \
	grep -q '^CHECK spares: packet parser' $(SPARE_FAULT_DIR)/planted.log || { echo "spare-report-fault: the parser's reach, which holds, was not passed"; missed=1; }; \
	if [ $$status -ne 1 ] || [ $$missed -ne 0 ]; then \
	  echo "spare-report-fault: spare_report.py did not refuse $(SPARE_BAD) as planted (exit $$status)"; exit 1; fi
	@sed 's/spare_g/kept_g/g' $(SPARE_BAD) > $(SPARE_FAULT_DIR)/no_spares.def
	$(call spare_fault,no_spares,$(SPARE_FAULT_DIR)/no_spares.def,^FAIL spares: .* holds no spare groups)
	@sed '/^NETS /a\    - broken_net ( spare_g001_inv_0 A ) ( spare_g001_tielo_0 L_LO ) ( half' $(SPARE_BAD) > $(SPARE_FAULT_DIR)/unparsed.def
	$(call spare_fault,unparsed,$(SPARE_FAULT_DIR)/unparsed.def,^FAIL spares: .*cannot parse)
	@sed 's/sg13g2_mux2_2/sg13g2_mux2_9/' $(SPARE_BAD) > $(SPARE_FAULT_DIR)/no_master.def
	$(call spare_fault,no_master,$(SPARE_FAULT_DIR)/no_master.def,^FAIL spares: spare_g001_mux2_0 is a sg13g2_mux2_9.* which no LEF defines)
	@echo "spare-report-fault: the report refused the planted faults and all three broken copies"
