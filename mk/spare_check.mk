# Spare cells on the final layout of a release with spares (2.1, and 2.2, which uses some)

SPARE_DEF ?= build/g1500/flow/spare/fse_spare.def
SPARE_NETLIST ?= build/g1500/flow/spare/fse_spare.v
SPARE_LIST ?= build/g1500/flow/spare/spares.tsv
SPARE_CHECK_DIR ?= build/g1500/spare-check
# Layout that the check reads: the spare stage's, or that of a release built from some of its spares,
# which also names the committed list of the spares it uses
SPARE_CHECK_DEF ?= $(SPARE_DEF)
SPARE_CHECK_NETLIST ?= $(SPARE_NETLIST)
SPARE_CHECK_LIST ?= $(SPARE_LIST)
SPARE_USED ?=
SPARE_CHECK_SCRIPT = python3 scripts/spare_check.py --settings flow/spare_settings.tcl$(if $(SPARE_USED), --used $(SPARE_USED))

.PHONY: spare-check spare-check-selftest spare-check-used-selftest

spare-check: $(SPARE_CHECK_DEF)
	@mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_CHECK_SCRIPT) --def $(SPARE_CHECK_DEF) --netlist $(SPARE_CHECK_NETLIST) --list $(SPARE_CHECK_LIST) \
	    --report $(SPARE_CHECK_DIR)/spare_check.txt

# The check must fail on each bad copy, for the stated reasons (every quoted pattern must be in its output).
SPARE_SELFTEST = $(SPARE_CHECK_DIR)/selftest
expect_spare_failure = if $(1) > $(SPARE_SELFTEST)/$(2).txt 2>&1; then echo "$(2): passed a bad input"; exit 1; fi; \
	for reason in $(3); do \
	    grep -q -- "$$reason" $(SPARE_SELFTEST)/$(2).txt || \
	        { echo "$(2): failed for another reason"; cat $(SPARE_SELFTEST)/$(2).txt; exit 1; }; \
	done; \
	echo "$(2): failed as it must"

# Rows of the spare list that the release leaves unused
SPARE_UNUSED_ROWS = $(if $(SPARE_USED),awk -F'\t' 'FNR == NR {used[$$1] = 1; next} !($$1 in used)' $(SPARE_USED) \
    $(SPARE_CHECK_LIST),cat $(SPARE_CHECK_LIST))

# The first unused spare flop of the list loses its clock pin, and the last unused spare NAND2 is removed.
SPARE_FLOP = $(shell $(SPARE_UNUSED_ROWS) 2>/dev/null | awk -F'\t' '$$2 ~ /^SDFH/ {print $$1; exit}')
SPARE_GATE = $(shell $(SPARE_UNUSED_ROWS) 2>/dev/null | awk -F'\t' '$$2 ~ /^NAND2/ {name = $$1} END {print name}')
SPARE_GATE_ISLAND = $(shell awk -F'\t' '$$1 == "$(SPARE_GATE)" {print $$3}' $(SPARE_CHECK_LIST) 2>/dev/null)

spare-check-selftest: $(SPARE_CHECK_DEF) $(if $(SPARE_USED),spare-check-used-selftest)
	@test -n "$(SPARE_FLOP)" -a -n "$(SPARE_GATE)" || { echo "no spare flop or NAND2 in $(SPARE_CHECK_LIST)"; exit 1; }
	@rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)/clock $(SPARE_SELFTEST)/island

	@sed 's/( $(SPARE_FLOP) CLK ) *//' $(SPARE_CHECK_DEF) > $(SPARE_SELFTEST)/clock/fse_spare.def
	@awk '$$2 == "$(SPARE_FLOP)" && $$3 ~ /^\(/ {inside = 1} inside {sub(/\.CLK\([^)]*\), */, "")} /;/ {inside = 0} 1' \
	    $(SPARE_CHECK_NETLIST) > $(SPARE_SELFTEST)/clock/fse_spare.v
	@$(call expect_spare_failure,$(SPARE_CHECK_SCRIPT) --def $(SPARE_SELFTEST)/clock/fse_spare.def \
	    --netlist $(SPARE_SELFTEST)/clock/fse_spare.v --list $(SPARE_CHECK_LIST),floating_clock,\
	    "$(SPARE_FLOP) CLK floating in the DEF" "$(SPARE_FLOP) CLK floating in the netlist")

	@count=$$(sed -n 's/^COMPONENTS \([0-9]*\) ;$$/\1/p' $(SPARE_CHECK_DEF)); \
	sed -e '/^ *- $(SPARE_GATE) /d' -e 's/( $(SPARE_GATE) [A-Z0-9]* ) *//g' \
	    -e "s/^COMPONENTS $$count ;/COMPONENTS $$((count - 1)) ;/" $(SPARE_CHECK_DEF) > $(SPARE_SELFTEST)/island/fse_spare.def
	@awk '$$2 == "$(SPARE_GATE)" && $$3 ~ /^\(/ {inside = 1} inside {if (/;/) inside = 0; next} 1' \
	    $(SPARE_CHECK_NETLIST) > $(SPARE_SELFTEST)/island/fse_spare.v
	@awk -F'\t' '$$1 != "$(SPARE_GATE)"' $(SPARE_CHECK_LIST) > $(SPARE_SELFTEST)/island/spares.tsv
	@$(call expect_spare_failure,$(SPARE_CHECK_SCRIPT) --def $(SPARE_SELFTEST)/island/fse_spare.def \
	    --netlist $(SPARE_SELFTEST)/island/fse_spare.v --list $(SPARE_SELFTEST)/island/spares.tsv,island_short,\
	    "island $(SPARE_GATE_ISLAND) incomplete: $(SPARE_GATE) missing")

	@$(call expect_spare_failure,$(SPARE_CHECK_SCRIPT) --def $(SPARE_SELFTEST)/absent.def \
	    --netlist $(SPARE_CHECK_NETLIST) --list $(SPARE_CHECK_LIST),missing_def,"missing input")

# With used spares, the check must also fail on an unused inverter whose output drives a signal net,
# and on a list that names a spare that is still tied. These outputs go to a folder of their own,
# because spare-check-selftest clears its folder after this target has run.
spare-check-used-selftest: SPARE_SELFTEST = $(SPARE_CHECK_DIR)/selftest-used
SPARE_INVERTER = $(shell $(SPARE_UNUSED_ROWS) 2>/dev/null | awk -F'\t' '$$2 ~ /^INV/ {print $$1; exit}')
SPARE_TIED = $(shell $(SPARE_UNUSED_ROWS) 2>/dev/null | awk -F'\t' '$$2 ~ /^XOR/ {print $$1; exit}')
SPARE_SIGNAL_NET = $(shell awk '/^NETS / {inside = 1; next} inside && $$1 == "-" && $$2 ~ /^_[0-9]+_$$/ {print $$2; exit}' \
    $(SPARE_CHECK_DEF) 2>/dev/null)

spare-check-used-selftest: $(SPARE_CHECK_DEF)
	@test -n "$(SPARE_USED)" || { echo "spare-check-used-selftest: no list of used spares (SPARE_USED)"; exit 1; }
	@test -n "$(SPARE_INVERTER)" -a -n "$(SPARE_TIED)" -a -n "$(SPARE_SIGNAL_NET)" || \
	    { echo "spare-check-used-selftest: no unused inverter or XOR, or no signal net"; exit 1; }
	@rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)/driven

	@sed 's/^\(    - $(SPARE_SIGNAL_NET) \)/\1( $(SPARE_INVERTER) Y ) /' $(SPARE_CHECK_DEF) > $(SPARE_SELFTEST)/driven/fse_spare.def
	@awk '$$2 == "$(SPARE_INVERTER)" && $$3 ~ /^\(/ {inside = 1} inside && /\);/ {sub(/\);/, ", .Y($(SPARE_SIGNAL_NET)));"); inside = 0} 1' \
	    $(SPARE_CHECK_NETLIST) > $(SPARE_SELFTEST)/driven/fse_spare.v
	@$(call expect_spare_failure,$(SPARE_CHECK_SCRIPT) --def $(SPARE_SELFTEST)/driven/fse_spare.def \
	    --netlist $(SPARE_SELFTEST)/driven/fse_spare.v --list $(SPARE_CHECK_LIST),unused_output_driven,\
	    "$(SPARE_INVERTER) Y drives $(SPARE_SIGNAL_NET) in the DEF" "$(SPARE_INVERTER) Y drives $(SPARE_SIGNAL_NET) in the netlist")

	@{ cat $(SPARE_USED); awk -F'\t' -v OFS='\t' '$$1 == "$(SPARE_TIED)" {print $$1, $$2, $$3, "none"}' $(SPARE_CHECK_LIST); } \
	    > $(SPARE_SELFTEST)/used_tied.tsv
	@$(call expect_spare_failure,python3 scripts/spare_check.py --settings flow/spare_settings.tcl \
	    --used $(SPARE_SELFTEST)/used_tied.tsv --def $(SPARE_CHECK_DEF) --netlist $(SPARE_CHECK_NETLIST) \
	    --list $(SPARE_CHECK_LIST),listed_but_tied,\
	    "$(SPARE_TIED) is listed as used but is fully tied in the DEF" \
	    "$(SPARE_TIED) is listed as used but is fully tied in the netlist")
