UNIT_SEQ_DIR ?= build/seq
UNIT_SEQ_RTL ?= rtl/hstx_cg.sv tb/cells/sg13g2_slgcp_1.sv rtl/hstx_seq.sv

.PHONY: unit-seq
unit-seq:
	@mkdir -p $(UNIT_SEQ_DIR)
	verilator --binary --timing --assert -j 1 --timescale 1ns/1ps --top-module tb_seq \
	  rtl/hstx_pkg.sv $(UNIT_SEQ_RTL) tests/unit/seq/tb_seq.sv --Mdir $(UNIT_SEQ_DIR)/obj \
	  -Wno-fatal -Wno-lint -Wno-style > $(UNIT_SEQ_DIR)/build.log 2>&1 \
	  || (tail -20 $(UNIT_SEQ_DIR)/build.log; exit 1)
	$(UNIT_SEQ_DIR)/obj/Vtb_seq > $(UNIT_SEQ_DIR)/unit.log 2>&1; grep -v '^- ' $(UNIT_SEQ_DIR)/unit.log | tail -3
	@grep -qx 'UNIT PASS' $(UNIT_SEQ_DIR)/unit.log
