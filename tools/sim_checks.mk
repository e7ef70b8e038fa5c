# GATE-LEVEL CHECKS
FINAL_NETLIST ?= $(LAYOUT_DIR)/6_final.v
GATE_CHECK_DIR ?= $(BUILD)/gate_checks
GATE_SIM = $(SIM) sim --seed 1 -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) $(LEVEL_DEFINES)
SPI_BENCH_FILES := tb/fusilier_tb_pkg.sv tb/fusilier_spi_master.sv
comma := ,

# Each check runs once on the netlist, where it must pass, and once on a bad
# input, where its own check must fail. A crash or a watchdog in the second
# run is no failure of the check, so its log must hold the expected finding.
define expect_pass
	@tail -n 4 $(1); grep -q '^BENCH PASS' $(1) || { echo "FAIL: $(1)" >&2; exit 1; }
endef

define expect_fail
	@tail -n 4 $(1); grep -q '^BENCH FAIL$$' $(1) && grep -q '$(2)' $(1) \
	  || { echo "the bad input was not caught: $(1)" >&2; exit 1; }
endef

# Four-state run from power-up without any reset of the cells: the control
# outputs and dec_data must be known after a reset of the minimum length, and
# unknown without one. Two short bursts follow, and from the first payload
# pair on the decision outputs must stay known. The bad inputs are a run
# without reset, a run that never enables the receiver, so no payload pair
# arrives, and a run with one DFE decision-history bit forced unknown between
# the bursts.
XSTATE_BENCH := tb/fusilier_tb_pkg.sv tb/fusilier_spi_master.sv tb/fusilier_adc_source.sv tests/xstate_tb.sv
XSTATE_SIM = $(GATE_SIM) $(XSTATE_BENCH) $(1) $(FINAL_NETLIST) $(KIT_MODELS) --top xstate_tb

xstate: $(FINAL_NETLIST) $(XSTATE_BENCH) tests/xstate_planted_x.sv
	@mkdir -p $(GATE_CHECK_DIR)
	$(call XSTATE_SIM) > $(GATE_CHECK_DIR)/xstate.log 2>&1
	$(call expect_pass,$(GATE_CHECK_DIR)/xstate.log)
	! $(call XSTATE_SIM) +no_reset > $(GATE_CHECK_DIR)/xstate_no_reset.log 2>&1
	$(call expect_fail,$(GATE_CHECK_DIR)/xstate_no_reset.log,^unknown samples: dec_valid [1-9])
	! $(call XSTATE_SIM) +no_burst > $(GATE_CHECK_DIR)/xstate_no_burst.log 2>&1
	$(call expect_fail,$(GATE_CHECK_DIR)/xstate_no_burst.log,^first payload pair -1 core cycles)
	! $(call XSTATE_SIM,tests/xstate_planted_x.sv --top xstate_planted_x) > $(GATE_CHECK_DIR)/xstate_planted_x.log 2>&1
	$(call expect_fail,$(GATE_CHECK_DIR)/xstate_planted_x.log,^unknown after the first payload pair: dec_valid 0$(comma) dec_data [1-9])

# Four-state memory test through SPI. The bad input is a copy of the netlist
# in which one profile bank has a read data bit stuck at 0.
STUCK_INSTANCE := u_core.g_profile_banks.u_ffe_bank1.u_macro
STUCK_MODEL := $(patsubst RM_IHPSG13_1P_%_c2_bm_bist,sram_%_stuck_bit,$(PROFILE_BANK))

bist-gate: $(FINAL_NETLIST) tests/bist_gate_tb.sv tests/$(STUCK_MODEL).sv $(SPI_BENCH_FILES)
	@mkdir -p $(GATE_CHECK_DIR)
	$(GATE_SIM) $(SPI_BENCH_FILES) tests/bist_gate_tb.sv $(FINAL_NETLIST) $(KIT_MODELS) --top bist_gate_tb \
	  > $(GATE_CHECK_DIR)/bist_gate.log 2>&1
	$(call expect_pass,$(GATE_CHECK_DIR)/bist_gate.log)
	sed 's/^ *$(PROFILE_BANK) \(\\$(subst .,\.,$(STUCK_INSTANCE)) \)/ $(STUCK_MODEL) \1/' \
	  $(FINAL_NETLIST) > $(GATE_CHECK_DIR)/stuck_bit.v
	test "$$(grep -c '^ $(STUCK_MODEL) ' $(GATE_CHECK_DIR)/stuck_bit.v)" -eq 1
	! $(GATE_SIM) $(SPI_BENCH_FILES) tests/bist_gate_tb.sv tests/$(STUCK_MODEL).sv $(GATE_CHECK_DIR)/stuck_bit.v \
	  $(KIT_MODELS) --top bist_gate_tb > $(GATE_CHECK_DIR)/bist_gate_stuck_bit.log 2>&1
	$(call expect_fail,$(GATE_CHECK_DIR)/bist_gate_stuck_bit.log,^CHECK FAIL .*: BIST: FAIL reads 10$(comma) expected 00)

.PHONY: xstate bist-gate

# CLOCK-DOMAIN CROSSING PROBES
# The bench runs once more with assertions bound inside the chip on the
# elastic buffer, the SPI word and response, the resets and the kick. The
# sign-off bench may not reach into the design, so they run here, on the
# RTL and on the routed netlist. Planted faults in the sign-off configuration
# must fail the RTL target.
# The bench's verdict does not count the probes' failures, so their lines
# fail the run as well as the simulator's exit code.
CDC_DIR ?= $(BUILD)/cdc
CDC_TESTS ?= fixed resets

bench-cdc: $(FILE_LIST) $(RTL_FILES) $(BENCH_FILES) tb/fusilier_cdc_probes.sv
	@mkdir -p $(CDC_DIR)
	@{ printf '%s\n' $(KIT_MODELS); grep -v '^ *\(#\|//\|$$\)' $(FILE_LIST); \
	  printf '%s\n' $(BENCH_FILES) tb/fusilier_cdc_probes.sv; } > $(CDC_DIR)/files.f
	@for test in $(CDC_TESTS); do \
	  $(SIM) sim -f $(CDC_DIR)/files.f --top $(BENCH_TOP) --seed 1 --threads $(SIM_THREADS) $(LEVEL_DEFINES) \
	    -DFUNCTIONAL +test=$$test +period_ns=7.5 > $(CDC_DIR)/$$test.log 2>&1; \
	  status=$$?; grep -m 5 'CHECK FAIL' $(CDC_DIR)/$$test.log; tail -n 1 $(CDC_DIR)/$$test.log; \
	  if [ $$status -ne 0 ] || grep -q 'CHECK FAIL' $(CDC_DIR)/$$test.log \
	    || ! grep -q '^NOTE \[cdc\] .*: probe binding checked$$' $(CDC_DIR)/$$test.log \
	    || ! tail -n 1 $(CDC_DIR)/$$test.log | grep -q '^BENCH PASS'; then \
	    echo "FAIL bench-cdc $$test ($(CDC_DIR)/$$test.log)"; exit 1; \
	  fi; \
	done

# The same probes on the routed netlist. The bad inputs are a copy in which
# the phase register's net is renamed, so that its probe floats, and a copy
# in which the core reset is taken from the first synchronizer stage: every
# load of the second stage but the scan input moves to the first, the
# bypass multiplexer itself or a buffer that repair put ahead of it.
CDC_FINAL_SIM = $(GATE_SIM) -DFUSILIER_NETLIST $(BENCH_FILES) tb/fusilier_cdc_probes.sv $(1) $(KIT_MODELS) \
  --top $(BENCH_TOP) +period_ns=7.5
PHASE_NET := \\u_core\.u_frontend\.u_control\.read_phase\[
CORE_RESET_STAGE := \\u_core\.u_clock_reset\.u_core_reset_sync\.stage

define expect_cdc_fail
	@grep -m 3 'CHECK FAIL' $(1); grep -q 'CHECK FAIL \[cdc\] .*: $(2)' $(1) \
	  || { echo "the bad input was not caught: $(1)" >&2; exit 1; }
endef

bench-cdc-final: $(FINAL_NETLIST) $(BENCH_FILES) tb/fusilier_cdc_probes.sv
	@mkdir -p $(GATE_CHECK_DIR)
	@for test in $(CDC_TESTS); do \
	  log=$(GATE_CHECK_DIR)/cdc_final_$$test.log; \
	  $(call CDC_FINAL_SIM,$(FINAL_NETLIST)) +test=$$test > $$log 2>&1; \
	  status=$$?; grep -m 5 'CHECK FAIL' $$log; tail -n 1 $$log; \
	  if [ $$status -ne 0 ] || grep -q 'CHECK FAIL' $$log \
	    || ! grep -q '^NOTE \[cdc\] .*: probe binding checked$$' $$log \
	    || ! tail -n 1 $$log | grep -q '^BENCH PASS'; then \
	    echo "FAIL bench-cdc-final $$test ($$log)"; exit 1; \
	  fi; \
	done
	sed 's/$(PHASE_NET)/\\u_core.u_frontend.u_control.phase_renamed[/g' $(FINAL_NETLIST) > $(GATE_CHECK_DIR)/cdc_renamed.v
	test "$$(grep -c '$(PHASE_NET)' $(GATE_CHECK_DIR)/cdc_renamed.v)" -eq 0
	test "$$(grep -c 'u_control\.phase_renamed\[' $(GATE_CHECK_DIR)/cdc_renamed.v)" -gt 0
	! $(call CDC_FINAL_SIM,$(GATE_CHECK_DIR)/cdc_renamed.v) +test=fixed > $(GATE_CHECK_DIR)/cdc_final_renamed.log 2>&1
	$(call expect_cdc_fail,$(GATE_CHECK_DIR)/cdc_final_renamed.log,probe: group_phase not found)
	sed -E '/\.(Q|SCD)\($(CORE_RESET_STAGE)2 \)/!s/\($(CORE_RESET_STAGE)2 \)/($(CORE_RESET_STAGE)1 )/' \
	  $(FINAL_NETLIST) > $(GATE_CHECK_DIR)/cdc_one_stage.v
	test "$$(grep -c '($(CORE_RESET_STAGE)2 )' $(GATE_CHECK_DIR)/cdc_one_stage.v)" \
	  -eq "$$(grep -E -c '\.(Q|SCD)\($(CORE_RESET_STAGE)2 \)' $(FINAL_NETLIST))"
	test "$$(grep -c '($(CORE_RESET_STAGE)1 )' $(GATE_CHECK_DIR)/cdc_one_stage.v)" \
	  -gt "$$(grep -c '($(CORE_RESET_STAGE)1 )' $(FINAL_NETLIST))"
	! $(call CDC_FINAL_SIM,$(GATE_CHECK_DIR)/cdc_one_stage.v) +test=fixed > $(GATE_CHECK_DIR)/cdc_final_one_stage.log 2>&1
	$(call expect_cdc_fail,$(GATE_CHECK_DIR)/cdc_final_one_stage.log,core_reset_release)

.PHONY: bench-cdc bench-cdc-final

# UNIT BENCHES
# Every unit bench on the RTL with the kit's SRAM models, the RLS bench once
# for each vector file, and the restart vectors with weights at the Q2.13
# limit counted as misses. A run passes on its last line alone.
UNIT_DIR ?= $(BUILD)/unit
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))
UNIT_RUNS := $(filter-out rls_tb,$(UNIT_BENCHES)) \
  rls_tb:+vectors=tests/cases/rls_converge.hex rls_tb:+vectors=tests/cases/rls_high_snr.hex \
  rls_tb:+vectors=tests/cases/rls_stress.hex rls_tb:+vectors=tests/cases/rls_restart.hex:+weight_limit \
  rls_tb:+vectors=tests/cases/rls_restart_capture.hex rls_tb:+vectors=tests/cases/rls_definite.hex \
  rls_tb:+vectors=tests/cases/rls_lambda.hex rls_tb:+vectors=tests/cases/rls_pinit.hex \
  rls_tb:+vectors=tests/cases/rls_enable.hex rls_tb:+vectors=tests/cases/rls_ring_carry.hex

# The SRAM wrapper and BIST benches cover both profile bank sizes.
UNIT_BANK_MODELS := $(foreach macro,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
  $(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
UNIT_BANK_WRAPPERS := rtl/fusilier_sram_64x64.sv rtl/fusilier_sram_256x64.sv

unit-benches: $(FILE_LIST) $(RTL_FILES) $(wildcard tests/unit/*.sv)
	@mkdir -p $(UNIT_DIR)
	@{ printf '%s\n' $(KIT_MODELS) $(filter-out $(KIT_MODELS),$(UNIT_BANK_MODELS)); \
	  grep -v '^ *\(#\|//\|$$\)' $(FILE_LIST) | grep -v -x -F $(addprefix -e ,$(UNIT_BANK_WRAPPERS)); \
	  printf '%s\n' $(UNIT_BANK_WRAPPERS); } > $(UNIT_DIR)/files.f
	@failed=0; passed=0; \
	for run in $(UNIT_RUNS); do \
	  top=$${run%%:*}; args=$$(echo "$$run" | cut -s -d: -f2- | tr ':' ' '); \
	  log=$(UNIT_DIR)/$$(echo "$$run" | tr ':/=+' '____').log; \
	  if $(SIM) sim -f $(UNIT_DIR)/files.f tests/unit/$$top.sv --top $$top --seed 1 --threads $(SIM_THREADS) \
	       -DFUNCTIONAL $$args > $$log 2>&1 && tail -n 1 $$log | grep -q 'PASS'; then \
	    passed=$$((passed + 1)); echo "pass  $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$run ($$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# The RLS vector files are written by the model's generator. The target
# writes them again into the build folder and compares them with the
# committed ones.
rls-vectors: model/rls.py tests/gen_rls_vectors.py
	@mkdir -p $(UNIT_DIR)/vectors
	python3 tests/gen_rls_vectors.py --out $(UNIT_DIR)/vectors
	@for file in $(UNIT_DIR)/vectors/rls_*.hex; do \
	  cmp $$file tests/cases/$$(basename $$file) || { echo "differs from the generator: $$file" >&2; exit 1; }; \
	done

.PHONY: unit-benches rls-vectors

# PLANTED RLS FAULTS
# Each patch, applied to a copy of the RTL and the RLS bench, must fail one
# named check of the bench: an assertion by its name, or a vector case by
# its verdict. The other RLS cases run as well and are listed when they also
# fail. The late read of x_shift must pass without the noise that the bench
# puts on xn and x_shift, which shows that the noise finds it. Patches named
# mutant_* are survivors of sign-off's mutants check (runs/mutants.rst).
RLS_FAULT_DIR ?= $(BUILD)/rls_faults
RLS_CASES := converge high_snr stress restart restart_capture definite lambda pinit enable ring_carry
RLS_FAULTS := weight_late:converge:weight_write_cycle p_late:converge:p_write_cycle \
  shift_t_live:converge:w_new take_after_restart:restart_capture:BENCH.FAIL \
  definite_live_pinit:definite:BENCH.FAIL pinit_idle:pinit:BENCH.FAIL \
  lambda_early:lambda:BENCH.FAIL enable_gates_products:enable:BENCH.FAIL \
  mutant_m0_sum_bit0:ring_carry:w_new

rls-faults: $(FILE_LIST) $(RTL_FILES) tests/unit/rls_tb.sv $(wildcard tests/faults/rls_*.patch)
	@rm -rf $(RLS_FAULT_DIR); mkdir -p $(RLS_FAULT_DIR)
	@caught=0; missed=0; \
	for entry in $(RLS_FAULTS); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; pattern=$${rest#*:}; \
	  copy=$(RLS_FAULT_DIR)/$$fault; mkdir -p $$copy/tests; \
	  cp -r rtl $$copy/; cp -r tests/unit tests/cases $$copy/tests/; \
	  patch -s -p1 -d $$copy < tests/faults/rls_$$fault.patch || { echo "FAIL  $$fault: patch does not apply"; exit 1; }; \
	  { printf '%s\n' $(KIT_MODELS); grep -v '^ *\(#\|//\|$$\)' $(FILE_LIST) | sed -e "s#^+incdir+#+incdir+$$copy/#" -e "/^+/!s#^#$$copy/#"; } > $$copy/files.f; \
	  also=""; \
	  for other in $(RLS_CASES); do \
	    log=$$copy/$$other.log; \
	    $(SIM) sim -f $$copy/files.f $$copy/tests/unit/rls_tb.sv --top rls_tb --seed 1 --threads $(SIM_THREADS) \
	      -DFUNCTIONAL +vectors=$$copy/tests/cases/rls_$$other.hex > $$log 2>&1; \
	    if [ $$? -ne 0 ] || ! tail -n 1 $$log | grep -q '^BENCH PASS'; then \
	      [ $$other = $$case ] || also="$$also $$other"; \
	    fi; \
	  done; \
	  log=$$copy/$$case.log; \
	  if tail -n 1 $$log | grep -q '^BENCH PASS' || ! grep -q "$$pattern" $$log; then \
	    missed=$$((missed + 1)); echo "FAIL  $$fault: rls_$$case.hex does not show $$pattern ($$log)"; continue; \
	  fi; \
	  if [ $$fault = shift_t_live ]; then \
	    $(SIM) sim -f $$copy/files.f $$copy/tests/unit/rls_tb.sv --top rls_tb --seed 1 --threads $(SIM_THREADS) \
	      -DFUNCTIONAL +vectors=$$copy/tests/cases/rls_$$case.hex +no_scramble > $$copy/no_scramble.log 2>&1; \
	    if ! tail -n 1 $$copy/no_scramble.log | grep -q '^BENCH PASS'; then \
	      missed=$$((missed + 1)); echo "FAIL  $$fault: fails without the noise on xn as well"; continue; \
	    fi; \
	  fi; \
	  caught=$$((caught + 1)); \
	  echo "caught  $$fault: rls_$$case.hex, $$(grep -m 1 "$$pattern" $$log | cut -c1-90)$${also:+ (also fails:$$also)}"; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0 -a $$caught -gt 0

.PHONY: rls-faults

# PLANTED REGISTER-FILE FAULTS
# The register bench runs on an unchanged copy of the RTL, where it must
# pass, and on a copy with each patch tests/faults/regs_<fault>.patch, where
# it must fail with every check named for the fault (names separated by
# commas). A patch that is not listed fails the target.
REGS_FAULT_DIR ?= $(BUILD)/regs_faults
REGS_FAULTS := late_sample:tap_read_cycle,weight_read_cycle
REGS_FAULT_PATCHES := $(wildcard tests/faults/regs_*.patch)

regs-faults: $(FILE_LIST) $(RTL_FILES) tests/unit/spi_regs_tb.sv $(REGS_FAULT_PATCHES)
	@rm -rf $(REGS_FAULT_DIR); mkdir -p $(REGS_FAULT_DIR)
	@for file in $(REGS_FAULT_PATCHES); do \
	  name=$$(basename $$file .patch); \
	  case " $(REGS_FAULTS) " in *" $${name#regs_}:"*) ;; *) echo "FAIL  $$file is not in REGS_FAULTS"; exit 1;; esac; \
	done
	@caught=0; missed=0; \
	for entry in unchanged $(REGS_FAULTS); do \
	  fault=$${entry%%:*}; checks=$$(echo "$${entry#*:}" | tr ',' ' '); \
	  copy=$(REGS_FAULT_DIR)/$$fault; log=$$copy/spi_regs_tb.log; mkdir -p $$copy/tests; \
	  cp -r rtl $$copy/; cp -r tests/unit $$copy/tests/; \
	  if [ $$fault != unchanged ]; then \
	    patch -s -p1 -d $$copy < tests/faults/regs_$$fault.patch || { echo "FAIL  $$fault: patch does not apply"; exit 1; }; \
	  fi; \
	  { printf '%s\n' $(KIT_MODELS); grep -v '^ *\(#\|//\|$$\)' $(FILE_LIST) | sed -e "s#^+incdir+#+incdir+$$copy/#" -e "/^+/!s#^#$$copy/#"; } > $$copy/files.f; \
	  $(SIM) sim -f $$copy/files.f $$copy/tests/unit/spi_regs_tb.sv --top spi_regs_tb --seed 1 --threads $(SIM_THREADS) \
	    -DFUNCTIONAL > $$log 2>&1; \
	  status=$$?; \
	  if [ $$fault = unchanged ]; then \
	    if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -q 'PASS'; then \
	      echo "FAIL  spi_regs_tb does not pass on the unchanged RTL ($$log)"; exit 1; \
	    fi; \
	    echo "pass    unchanged RTL: $$(tail -n 2 $$log | head -n 1)"; continue; \
	  fi; \
	  absent=""; found=""; \
	  for check in $$checks; do \
	    count=$$(grep -c "$$check" $$log); \
	    if [ $$count -eq 0 ]; then absent="$$absent $$check"; else found="$$found, $$check $$count"; fi; \
	  done; \
	  reason=""; [ -z "$$absent" ] || reason="no failure named$$absent"; \
	  if [ $$status -eq 0 ] || tail -n 1 $$log | grep -q 'PASS'; then reason="the bench passes"; fi; \
	  if [ -n "$$reason" ]; then \
	    missed=$$((missed + 1)); echo "FAIL  $$fault: missed, $$reason ($$log)"; continue; \
	  fi; \
	  caught=$$((caught + 1)); echo "caught  $$fault: $${found#, } ($$(grep -m 1 "FAIL, " $$log | sed 's/.*: //'))"; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0 -a $$caught -gt 0

.PHONY: regs-faults

# PLANTED SNAPSHOT FAULTS
# The same for the snapshot bench and tests/faults/snapshot_<fault>.patch.
# busy_ack is survivor 99 of sign-off's mutants check (runs/mutants.rst).
SNAPSHOT_FAULT_DIR ?= $(BUILD)/snapshot_faults
SNAPSHOT_FAULTS := busy_ack:one_ack_per_request,ack_without_request,busy_sram_access,served_request
SNAPSHOT_FAULT_PATCHES := $(wildcard tests/faults/snapshot_*.patch)

snapshot-faults: $(FILE_LIST) $(RTL_FILES) tests/unit/snapshot_tb.sv $(SNAPSHOT_FAULT_PATCHES)
	@rm -rf $(SNAPSHOT_FAULT_DIR); mkdir -p $(SNAPSHOT_FAULT_DIR)
	@for file in $(SNAPSHOT_FAULT_PATCHES); do \
	  name=$$(basename $$file .patch); \
	  case " $(SNAPSHOT_FAULTS) " in *" $${name#snapshot_}:"*) ;; *) echo "FAIL  $$file is not in SNAPSHOT_FAULTS"; exit 1;; esac; \
	done
	@caught=0; missed=0; \
	for entry in unchanged $(SNAPSHOT_FAULTS); do \
	  fault=$${entry%%:*}; checks=$$(echo "$${entry#*:}" | tr ',' ' '); \
	  copy=$(SNAPSHOT_FAULT_DIR)/$$fault; log=$$copy/snapshot_tb.log; mkdir -p $$copy/tests; \
	  cp -r rtl $$copy/; cp -r tests/unit $$copy/tests/; \
	  if [ $$fault != unchanged ]; then \
	    patch -s -p1 -d $$copy < tests/faults/snapshot_$$fault.patch || { echo "FAIL  $$fault: patch does not apply"; exit 1; }; \
	  fi; \
	  { printf '%s\n' $(KIT_MODELS); grep -v '^ *\(#\|//\|$$\)' $(FILE_LIST) | sed -e "s#^+incdir+#+incdir+$$copy/#" -e "/^+/!s#^#$$copy/#"; } > $$copy/files.f; \
	  $(SIM) sim -f $$copy/files.f $$copy/tests/unit/snapshot_tb.sv --top snapshot_tb --seed 1 --threads $(SIM_THREADS) \
	    -DFUNCTIONAL > $$log 2>&1; \
	  status=$$?; \
	  if [ $$fault = unchanged ]; then \
	    if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -q '^BENCH PASS'; then \
	      echo "FAIL  snapshot_tb does not pass on the unchanged RTL ($$log)"; exit 1; \
	    fi; \
	    echo "pass    unchanged RTL: $$(tail -n 2 $$log | head -n 1)"; continue; \
	  fi; \
	  absent=""; found=""; \
	  for check in $$checks; do \
	    count=$$(grep -c "$$check: " $$log); \
	    if [ $$count -eq 0 ]; then absent="$$absent $$check"; else found="$$found, $$check $$count"; fi; \
	  done; \
	  reason=""; [ -z "$$absent" ] || reason="no failure named$$absent"; \
	  if [ $$status -eq 0 ] || tail -n 1 $$log | grep -q 'PASS'; then reason="the bench passes"; fi; \
	  if [ -n "$$reason" ]; then \
	    missed=$$((missed + 1)); echo "FAIL  $$fault: missed, $$reason ($$log)"; continue; \
	  fi; \
	  caught=$$((caught + 1)); echo "caught  $$fault: $${found#, } ($$(grep -m 1 'BENCH FAIL' $$log | sed 's/.*: //'))"; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0 -a $$caught -gt 0

.PHONY: snapshot-faults

# PLANTED SRAM WRAPPER FAULTS
# The same for the SRAM wrapper bench and tests/faults/sram_<fault>.patch,
# with the unit benches' file list of both profile bank sizes. Each entry
# names the fault and the text that its failing reads print, with + for
# each space.
# bist_addr_bit1 is survivor 23 of sign-off's mutants check on the 128-node
# level: bit 1 of the BIST address inverted at a 256x64 bank's macro, which
# BIST alone cannot see (runs/release_1_5.rst).
SRAM_FAULT_DIR ?= $(BUILD)/sram_faults
SRAM_FAULTS := bist_addr_bit1:sram+kind+3+read
SRAM_FAULT_PATCHES := $(wildcard tests/faults/sram_*.patch)

sram-faults: $(FILE_LIST) $(RTL_FILES) tests/unit/sram_wrapper_tb.sv $(SRAM_FAULT_PATCHES)
	@rm -rf $(SRAM_FAULT_DIR); mkdir -p $(SRAM_FAULT_DIR)
	@for file in $(SRAM_FAULT_PATCHES); do \
	  name=$$(basename $$file .patch); \
	  case " $(SRAM_FAULTS) " in *" $${name#sram_}:"*) ;; *) echo "FAIL  $$file is not in SRAM_FAULTS"; exit 1;; esac; \
	done
	@caught=0; missed=0; \
	for entry in unchanged $(SRAM_FAULTS); do \
	  fault=$${entry%%:*}; text=$$(echo "$${entry#*:}" | tr '+' ' '); \
	  copy=$(SRAM_FAULT_DIR)/$$fault; log=$$copy/sram_wrapper_tb.log; mkdir -p $$copy/tests; \
	  cp -r rtl $$copy/; cp -r tests/unit $$copy/tests/; \
	  if [ $$fault != unchanged ]; then \
	    patch -s -p1 -d $$copy < tests/faults/sram_$$fault.patch || { echo "FAIL  $$fault: patch does not apply"; exit 1; }; \
	  fi; \
	  { printf '%s\n' $(KIT_MODELS) $(filter-out $(KIT_MODELS),$(UNIT_BANK_MODELS)); \
	    grep -v '^ *\(#\|//\|$$\)' $(FILE_LIST) | grep -v -x -F $(addprefix -e ,$(UNIT_BANK_WRAPPERS)) \
	      | sed -e "s#^+incdir+#+incdir+$$copy/#" -e "/^+/!s#^#$$copy/#"; \
	    printf "$$copy/%s\n" $(UNIT_BANK_WRAPPERS); } > $$copy/files.f; \
	  $(SIM) sim -f $$copy/files.f $$copy/tests/unit/sram_wrapper_tb.sv --top sram_wrapper_tb --seed 1 --threads $(SIM_THREADS) \
	    -DFUNCTIONAL > $$log 2>&1; \
	  status=$$?; \
	  if [ $$fault = unchanged ]; then \
	    if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -q '^BENCH PASS'; then \
	      echo "FAIL  sram_wrapper_tb does not pass on the unchanged RTL ($$log)"; exit 1; \
	    fi; \
	    echo "pass    unchanged RTL: $$(grep -c 'reads checked, 0 errors' $$log) bank kinds without error"; continue; \
	  fi; \
	  count=$$(grep -c "$$text" $$log); \
	  reason=""; [ $$count -gt 0 ] || reason="no failure names '$$text'"; \
	  if [ $$status -eq 0 ] || tail -n 1 $$log | grep -q 'PASS'; then reason="the bench passes"; fi; \
	  if [ -n "$$reason" ]; then \
	    missed=$$((missed + 1)); echo "FAIL  $$fault: missed, $$reason ($$log)"; continue; \
	  fi; \
	  caught=$$((caught + 1)); echo "caught  $$fault: $$(grep -h 'reads checked' $$log | grep -v ', 0 errors' | head -n 1)"; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0 -a $$caught -gt 0

.PHONY: sram-faults
