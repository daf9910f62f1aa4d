UNIT_IN_DIR = build/in

.PHONY: unit-in
unit-in:
	@mkdir -p $(UNIT_IN_DIR)
	verilator --binary --timing --assert -j 1 --timescale 1ps/1ps --top-module tb_in \
	  -f tests/unit/in/files.f --Mdir $(UNIT_IN_DIR)/obj -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  > $(UNIT_IN_DIR)/build.log 2>&1 || (tail -20 $(UNIT_IN_DIR)/build.log; exit 1)
	$(UNIT_IN_DIR)/obj/Vtb_in > $(UNIT_IN_DIR)/unit.log 2>&1; grep -v '^- ' $(UNIT_IN_DIR)/unit.log | tail -3
	@grep -q '^UNIT PASS' $(UNIT_IN_DIR)/unit.log

# PATCHED COPY
# make unit-in-patched with VARIANT=flag or spare runs the same bench, with eco/unit_in.patch, on the
# patched RTL of that build's copy. It is built from inside the copy, so that files.f names the copy's files.
ifdef ECO_SOURCE
UNIT_IN_PATCHED_DIR = $(abspath $(BUILD_ROOT)/unit/in)

.PHONY: unit-in-patched
unit-in-patched:
	@mkdir -p $(UNIT_IN_PATCHED_DIR)
	cd $(ECO_SOURCE) && verilator --binary --timing --assert -j 1 --timescale 1ps/1ps --top-module tb_in \
	  -f tests/unit/in/files.f --Mdir $(UNIT_IN_PATCHED_DIR)/obj -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  > $(UNIT_IN_PATCHED_DIR)/build.log 2>&1 || (tail -20 $(UNIT_IN_PATCHED_DIR)/build.log; exit 1)
	$(UNIT_IN_PATCHED_DIR)/obj/Vtb_in > $(UNIT_IN_PATCHED_DIR)/unit.log 2>&1; grep -v '^- ' $(UNIT_IN_PATCHED_DIR)/unit.log | tail -3
	@grep -q '^UNIT PASS' $(UNIT_IN_PATCHED_DIR)/unit.log
endif
