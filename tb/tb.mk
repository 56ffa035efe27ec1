# Testbench builds and runs

DESIGN_JSON ?= design.json
TB_DIR ?= build/tb
TB_PERIOD_NS ?= 1.111
TEST ?= regs

TB_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
TB_MODELS = sim/fakeregfile_64x64.sv tb/ICGx1_ASAP7_75t_L.sv tb/DFFHQx4_ASAP7_75t_L.sv
TB_FILES = tb/jelep_fpu_tb_pkg.sv tb/jelep_fpu_tb.sv
TB_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--x-initial unique --x-assign unique -O1 -j 4 --top-module jelep_fpu_tb -o bench
TB_DEPTHS = 2 4 6

.PHONY: tb-build tb-run test-wbdepth

# bench on the RTL
$(TB_DIR)/obj/bench: $(DESIGN_JSON) $(TB_RTL) $(TB_MODELS) $(TB_FILES)
	$(TB_VERILATOR) --Mdir $(TB_DIR)/obj $(TB_RTL) $(TB_MODELS) $(TB_FILES)

tb-build: $(TB_DIR)/obj/bench

# one run alone, such as make tb-run TEST=mix
tb-run: $(TB_DIR)/obj/bench
	$< +test=$(TEST) +period_ns=$(TB_PERIOD_NS)

# bench on a copy of the RTL whose WB_DEPTH default is the stem
$(TB_DIR)/wbdepth_%/obj/bench: $(DESIGN_JSON) $(TB_RTL) $(TB_MODELS) $(TB_FILES)
	rm -rf $(TB_DIR)/wbdepth_$*
	mkdir -p $(TB_DIR)/wbdepth_$*/rtl
	cp $(TB_RTL) $(TB_DIR)/wbdepth_$*/rtl/
	test "$$(grep -c 'parameter int WB_DEPTH = [0-9]' $(TB_DIR)/wbdepth_$*/rtl/jelep_fpu.sv)" = 1
	sed -i 's/\(parameter int WB_DEPTH = \)[0-9][0-9]*/\1$*/' $(TB_DIR)/wbdepth_$*/rtl/jelep_fpu.sv
	grep -q 'parameter int WB_DEPTH = $*\b' $(TB_DIR)/wbdepth_$*/rtl/jelep_fpu.sv
	$(TB_VERILATOR) --Mdir $(TB_DIR)/wbdepth_$*/obj $(addprefix $(TB_DIR)/wbdepth_$*/rtl/,$(notdir $(TB_RTL))) $(TB_MODELS) $(TB_FILES)

# writeback-entry race at depths 2, 4 and 6
test-wbdepth: $(foreach depth,$(TB_DEPTHS),$(TB_DIR)/wbdepth_$(depth)/obj/bench)
	@failed=0; \
	for depth in $(TB_DEPTHS); do \
	  log=$(TB_DIR)/wbdepth_$$depth/run.log; \
	  echo "wbdepth: running at WB_DEPTH=$$depth"; \
	  $(TB_DIR)/wbdepth_$$depth/obj/bench +test=wbdepth +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "wbdepth WB_DEPTH=$$depth: PASS"; \
	  else \
	    echo "wbdepth WB_DEPTH=$$depth: FAIL, $$(grep -m1 'BENCH FAIL\|%Error' $$log || echo 'no verdict'), see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
