# Spare cells of release 2.1 on the final layout

SPARE_DEF ?= build/g1500/flow/spare/fse_spare.def
SPARE_NETLIST ?= build/g1500/flow/spare/fse_spare.v
SPARE_LIST ?= build/g1500/flow/spare/spares.tsv
SPARE_CHECK_DIR ?= build/g1500/spare-check
SPARE_CHECK_SCRIPT = python3 scripts/spare_check.py --settings flow/spare_settings.tcl

.PHONY: spare-check spare-check-selftest

spare-check: $(SPARE_DEF)
	@mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_CHECK_SCRIPT) --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --list $(SPARE_LIST) \
	    --report $(SPARE_CHECK_DIR)/spare_check.txt

# The check must fail on each bad copy, for the stated reasons (every quoted pattern must be in its output).
SPARE_SELFTEST = $(SPARE_CHECK_DIR)/selftest
expect_spare_failure = if $(1) > $(SPARE_SELFTEST)/$(2).txt 2>&1; then echo "$(2): passed a bad input"; exit 1; fi; \
	for reason in $(3); do \
	    grep -q -- "$$reason" $(SPARE_SELFTEST)/$(2).txt || \
	        { echo "$(2): failed for another reason"; cat $(SPARE_SELFTEST)/$(2).txt; exit 1; }; \
	done; \
	echo "$(2): failed as it must"

# The first spare flop of the list loses its clock pin, and the last spare NAND2 is removed.
SPARE_FLOP = $(shell awk -F'\t' '$$2 ~ /^SDFH/ {print $$1; exit}' $(SPARE_LIST) 2>/dev/null)
SPARE_GATE = $(shell awk -F'\t' '$$2 ~ /^NAND2/ {name = $$1} END {print name}' $(SPARE_LIST) 2>/dev/null)
SPARE_GATE_ISLAND = $(shell awk -F'\t' '$$1 == "$(SPARE_GATE)" {print $$3}' $(SPARE_LIST) 2>/dev/null)

spare-check-selftest: $(SPARE_DEF)
	@test -n "$(SPARE_FLOP)" -a -n "$(SPARE_GATE)" || { echo "no spare flop or NAND2 in $(SPARE_LIST)"; exit 1; }
	@rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)/clock $(SPARE_SELFTEST)/island

	@sed 's/( $(SPARE_FLOP) CLK ) *//' $(SPARE_DEF) > $(SPARE_SELFTEST)/clock/fse_spare.def
	@awk '$$2 == "$(SPARE_FLOP)" && $$3 ~ /^\(/ {inside = 1} inside {sub(/\.CLK\([^)]*\), */, "")} /;/ {inside = 0} 1' \
	    $(SPARE_NETLIST) > $(SPARE_SELFTEST)/clock/fse_spare.v
	@$(call expect_spare_failure,$(SPARE_CHECK_SCRIPT) --def $(SPARE_SELFTEST)/clock/fse_spare.def \
	    --netlist $(SPARE_SELFTEST)/clock/fse_spare.v --list $(SPARE_LIST),floating_clock,\
	    "$(SPARE_FLOP) CLK floating in the DEF" "$(SPARE_FLOP) CLK floating in the netlist")

	@count=$$(sed -n 's/^COMPONENTS \([0-9]*\) ;$$/\1/p' $(SPARE_DEF)); \
	sed -e '/^ *- $(SPARE_GATE) /d' -e 's/( $(SPARE_GATE) [A-Z0-9]* ) *//g' \
	    -e "s/^COMPONENTS $$count ;/COMPONENTS $$((count - 1)) ;/" $(SPARE_DEF) > $(SPARE_SELFTEST)/island/fse_spare.def
	@awk '$$2 == "$(SPARE_GATE)" && $$3 ~ /^\(/ {inside = 1} inside {if (/;/) inside = 0; next} 1' \
	    $(SPARE_NETLIST) > $(SPARE_SELFTEST)/island/fse_spare.v
	@awk -F'\t' '$$1 != "$(SPARE_GATE)"' $(SPARE_LIST) > $(SPARE_SELFTEST)/island/spares.tsv
	@$(call expect_spare_failure,$(SPARE_CHECK_SCRIPT) --def $(SPARE_SELFTEST)/island/fse_spare.def \
	    --netlist $(SPARE_SELFTEST)/island/fse_spare.v --list $(SPARE_SELFTEST)/island/spares.tsv,island_short,\
	    "island $(SPARE_GATE_ISLAND) incomplete: $(SPARE_GATE) missing")

	@$(call expect_spare_failure,$(SPARE_CHECK_SCRIPT) --def $(SPARE_SELFTEST)/absent.def \
	    --netlist $(SPARE_NETLIST) --list $(SPARE_LIST),missing_def,"missing input")
