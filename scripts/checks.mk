# PROJECT CHECKS
PYTHON ?= python3
CHECKS_BUILD := build/checks
CHECKS_RESULTS := build/flow/results/asap7/vse/base
CHECKS_CHAINS := build/flow/scan_chains.txt
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 4 -python -exit

# The latest database of the flow, unless one is given
CHECKS_DB ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.odb $(CHECKS_RESULTS)/3_place.odb \
  $(CHECKS_RESULTS)/3_3_place_gp.odb) $(CHECKS_RESULTS)/6_final.odb)

.PHONY: check-four-state check-four-state-bad check-scan check-scan-bad check-vt check-vt-bad check-clock \
  check-register-file check-workload check-workload-bad

# FOUR-STATE RESET
check-four-state:
	$(PYTHON) scripts/four_state.py --out $(CHECKS_BUILD)/four_state

# The bad case is a copy of the RTL in which status_bad_line has lost its reset.
check-four-state-bad:
	rm -rf $(CHECKS_BUILD)/four_state_bad
	mkdir -p $(CHECKS_BUILD)/four_state_bad
	cp -r rtl $(CHECKS_BUILD)/four_state_bad/
	patch -s -p1 -d $(CHECKS_BUILD)/four_state_bad < tests/cases/faults/lost_reset.patch
	$(PYTHON) scripts/four_state.py --rtl $(CHECKS_BUILD)/four_state_bad/rtl --out $(CHECKS_BUILD)/four_state_bad \
	  > $(CHECKS_BUILD)/four_state_bad/check.log 2>&1; test $$? -eq 1
	grep '^FOUR-STATE ERROR status_bad_line unknown' $(CHECKS_BUILD)/four_state_bad/check.log
	grep -q '^FOUR-STATE FAIL' $(CHECKS_BUILD)/four_state_bad/check.log

# SCAN SHIFT
check-scan:
	$(PYTHON) scripts/scan_shift.py --db $(CHECKS_DB) --chains $(CHECKS_CHAINS) --out $(CHECKS_BUILD)/scan

# The bad case ties the scan input of one flop of chain 3 to its own output, in a copy of the
# database, and only that chain may fail.
check-scan-bad:
	rm -rf $(CHECKS_BUILD)/scan_bad
	mkdir -p $(CHECKS_BUILD)/scan_bad
	$(CHECKS_OPENROAD) tests/cases/faults/cut_chain.py $(CHECKS_DB) $(CHECKS_CHAINS) $(CHECKS_BUILD)/scan_bad/vse.odb
	$(PYTHON) scripts/scan_shift.py --db $(CHECKS_BUILD)/scan_bad/vse.odb --chains $(CHECKS_CHAINS) \
	  --out $(CHECKS_BUILD)/scan_bad > $(CHECKS_BUILD)/scan_bad/check.log 2>&1; test $$? -eq 1
	grep '^SCAN ERROR chain 3: .* differ at scan_out\[3\]' $(CHECKS_BUILD)/scan_bad/check.log
	test $$(grep -c '^SCAN ERROR' $(CHECKS_BUILD)/scan_bad/check.log) -eq 1

# THRESHOLD VOLTAGE SHARE
check-vt:
	$(PYTHON) scripts/vt_share.py --db $(CHECKS_DB)

# The bad case is a copy of the database with two of every five LVT and RVT cells made SLVT.
check-vt-bad:
	rm -rf $(CHECKS_BUILD)/vt_bad
	mkdir -p $(CHECKS_BUILD)/vt_bad
	$(CHECKS_OPENROAD) tests/cases/faults/slvt_swap.py $(CHECKS_DB) $(CHECKS_BUILD)/vt_bad/vse.odb
	$(PYTHON) scripts/vt_share.py --db $(CHECKS_BUILD)/vt_bad/vse.odb > $(CHECKS_BUILD)/vt_bad/check.log 2>&1; \
	  test $$? -eq 1
	grep '^VT FAIL: SLVT share .* is over 28%' $(CHECKS_BUILD)/vt_bad/check.log

# CLOCK TREE
# Insertion, skew and the port registers' offset on the routed block, one corner a session.
check-clock:
	mkdir -p $(CHECKS_BUILD)
	status=0; for corner in slow fast typical; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=check_clock_$$corner \
	    CORNERS=$$corner VSE_CLOCK_STRICT=1 VSE_CLOCK_DB=$(abspath $(FLOW_RESULTS)/6_final.odb) \
	    VSE_CLOCK_SDC=$(abspath $(FLOW_RESULTS)/6_final.sdc) VSE_CLOCK_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) \
	    VSE_CLOCK_REPORT=$(abspath $(CHECKS_BUILD)/clock_$$corner.txt) || status=1; \
	done; exit $$status

# REGISTER-FILE LOOP
# Worst slack of the loop and the register file's share of the cell area, on the routed block.
check-register-file:
	mkdir -p $(CHECKS_BUILD)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report.tcl) RUN_LOG_NAME_STEM=check_register_file \
	  VSE_REPORT_STAGE=6_final VSE_REPORT_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) \
	  VSE_REPORT_STRICT=1 VSE_REPORT=$(abspath $(CHECKS_BUILD)/register_file.txt)

# WORKLOAD REGISTER-FILE FIGURES
check-workload:
	$(PYTHON) scripts/workload_figures.py --out $(CHECKS_BUILD)/workload

# The bad case is a copy of the RTL in which the register file's lane_enable has another name.
check-workload-bad:
	rm -rf $(CHECKS_BUILD)/workload_bad
	mkdir -p $(CHECKS_BUILD)/workload_bad
	cp -r rtl $(CHECKS_BUILD)/workload_bad/
	patch -s -p1 -d $(CHECKS_BUILD)/workload_bad < tests/cases/faults/lane_enable_renamed.patch
	$(PYTHON) scripts/workload_figures.py --rtl $(CHECKS_BUILD)/workload_bad/rtl --out $(CHECKS_BUILD)/workload_bad \
	  > $(CHECKS_BUILD)/workload_bad/check.log 2>&1; test $$? -eq 1
	grep '^WORKLOAD FAIL: the probe did not attach to the design' $(CHECKS_BUILD)/workload_bad/check.log
