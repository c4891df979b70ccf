# Targets that sign-off does not measure: clocks by domain and crossing, idle power and Vt mix

OWN_DEF ?= $(FLOW_DIR)/final/fse_final.def
OWN_DIR ?= $(GRADE_DIR)/own
# Spare list of a layout with spares: its flops are the only clock pins that may be tied.
OWN_SPARES ?=
# Committed list of the spares that a release uses: their flops must be clocked on the APB tree, and
# the other spare flops stay tied.
OWN_USED_SPARES ?=
OWN_THREADS ?= 4
# Sessions of the clock report that run side by side, each with OWN_THREADS / OWN_JOBS threads
OWN_JOBS ?= 2

.PHONY: own-check own-clocks own-power own-vt own-check-selftest clocks-floating-spare clocks-used-tied

# Every check runs even when one before it fails.
own-check:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k own-vt own-clocks own-power

own-clocks:
	python3 scripts/clock_report.py --def $(OWN_DEF) --out $(OWN_DIR)/clocks $(if $(OWN_SPARES),--spares $(OWN_SPARES))$(if $(OWN_USED_SPARES), --used $(OWN_USED_SPARES)) \
	    --jobs $(OWN_JOBS) --threads $$(( $(OWN_THREADS) / $(OWN_JOBS) ))

own-power:
	python3 scripts/power_idle.py --def $(OWN_DEF) --out $(OWN_DIR)/power --threads $(OWN_THREADS) \
	    --design $(DESIGN_FILE) --limits $(LIMITS) --sdc $(FUNC_SDC)

own-vt:
	python3 scripts/vt_mix.py $(OWN_DEF) --report $(OWN_DIR)/vt_mix.json

# Each script must fail on a bad input, for the stated reason.
# The clock and power cases reuse the reports of own-clocks and own-power, which must have run.
SELFTEST := $(OWN_DIR)/selftest
OWN_POWER_RUN ?= $(OWN_DIR)/power
expect_failure = if $(1) > $(SELFTEST)/$(2).txt 2>&1; then echo "$(2): passed a bad input"; exit 1; fi; \
	grep -q $(3) $(SELFTEST)/$(2).txt || { echo "$(2): failed for another reason"; cat $(SELFTEST)/$(2).txt; exit 1; }; \
	echo "$(2): failed as it must"

own-check-selftest:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)/clocks
	@$(call expect_failure,python3 scripts/vt_mix.py $(SELFTEST)/absent.def,vt_missing,"missing input")
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(OWN_DEF) > $(SELFTEST)/all_slvt.def
	@$(call expect_failure,python3 scripts/vt_mix.py $(SELFTEST)/all_slvt.def,vt_over,"SLVT share over the limit")
	@$(call expect_failure,python3 scripts/clock_report.py --def $(SELFTEST)/absent.def,clocks_missing,"missing input")
	@test -f $(OWN_DIR)/clocks/ss_func.txt || { echo "run make own-clocks first"; exit 1; }
	@grep -v '^crossing \|^\[crossings\]' $(OWN_DIR)/clocks/ss_func.txt > $(SELFTEST)/clocks/ss_func.txt
	@$(call expect_failure,python3 scripts/clock_report.py --reports --out $(SELFTEST)/clocks --corners ss --modes func,clocks_no_crossings,"no \[crossings\] section")
	@grep -v '^gate \|^\[gates\]' $(OWN_DIR)/clocks/ss_func.txt > $(SELFTEST)/clocks/ss_func.txt
	@$(call expect_failure,python3 scripts/clock_report.py --reports --out $(SELFTEST)/clocks --corners ss --modes func,clocks_no_gates,"no \[gates\] section")
	@grep -v '^root \|^trunk \|^root_delay \|^levels \|^cells \|^\[tree\]' $(OWN_DIR)/clocks/ss_func.txt > $(SELFTEST)/clocks/ss_func.txt
	@$(call expect_failure,python3 scripts/clock_report.py --reports --out $(SELFTEST)/clocks --corners ss --modes func,clocks_no_tree,"no \[tree\] section")
	@sed 's/^\(domain core_gated .*insertion_max_ps\) [0-9.]*/\1 999.0/' $(OWN_DIR)/clocks/ss_func.txt > $(SELFTEST)/clocks/ss_func.txt
	@$(call expect_failure,python3 scripts/clock_report.py --reports --out $(SELFTEST)/clocks --corners ss --modes func,clocks_over,"insertion_max core_gated")
	@grep -v '^crossing core_gated core_always_on ' $(OWN_DIR)/clocks/ss_func.txt > $(SELFTEST)/clocks/ss_func.txt
	@$(call expect_failure,python3 scripts/clock_report.py --reports --out $(SELFTEST)/clocks --corners ss --modes func,clocks_no_core_paths,"core paths core_gated->core_always_on")
	@sed 's/^\(crossing core_always_on core_gated max .*worst_skew_ps\) [-0-9.]*/\1 -75.0/' $(OWN_DIR)/clocks/ss_func.txt > $(SELFTEST)/clocks/ss_func.txt
	@$(call expect_failure,python3 scripts/clock_report.py --reports --out $(SELFTEST)/clocks --corners ss --modes func,clocks_core_path_over,"path_skew core_always_on->core_gated setup")
	@$(call expect_failure,python3 scripts/power_idle.py --def $(SELFTEST)/absent.def --out $(SELFTEST)/power,power_missing,"missing input")
	@$(call expect_failure,python3 scripts/power_idle.py --def $(OWN_DEF) --out $(SELFTEST)/power_swapped --reuse $(OWN_POWER_RUN) --swap-windows --threads $(OWN_THREADS) --design $(DESIGN_FILE) --limits $(LIMITS) --sdc $(FUNC_SDC),power_swapped,"idle power over the limit")

# The clock check on a copy of a layout with spares in which one spare flop's clock pin is left
# floating must fail for that pin, in one session at SS in functional mode.
FLOATING_DIR := $(OWN_DIR)/floating
clocks-floating-spare: $(OWN_DEF)
	@test -n "$(OWN_SPARES)" || { echo "clocks-floating-spare: this release has no spares"; exit 1; }
	@rm -rf $(FLOATING_DIR) && mkdir -p $(FLOATING_DIR) $(SELFTEST)
	@flop=$$(awk -F'\t' '$$2 ~ /^SDF/ {print $$1; exit}' $(OWN_SPARES)); \
	    test -n "$$flop" || { echo "clocks-floating-spare: no spare flop in $(OWN_SPARES)"; exit 1; }; \
	    sed "s/ ( $$flop CLK )//" $(OWN_DEF) > $(FLOATING_DIR)/layout.def; \
	    if cmp -s $(OWN_DEF) $(FLOATING_DIR)/layout.def; then echo "clocks-floating-spare: $$flop CLK not found"; exit 1; fi; \
	    echo "clock pin of $$flop left floating"
	@$(call expect_failure,python3 scripts/clock_report.py --def $(FLOATING_DIR)/layout.def --out $(FLOATING_DIR)/clocks \
	    --spares $(OWN_SPARES)$(if $(OWN_USED_SPARES), --used $(OWN_USED_SPARES)) --corners ss --modes func --jobs 1 --threads $(OWN_THREADS),clocks_floating_spare,\
	    "1 register clock pins are not reached from a clock port")

# The clock check on a copy of a layout that uses spares, in which the first used flop's clock pin is
# moved back to its island's low tie net, must fail on that flop, in one session at SS in functional mode.
USED_TIED_DIR := $(OWN_DIR)/used_tied
USED_FLOP = $(shell awk -F'\t' '!/^\#/ && $$2 ~ /^SDF/ {print $$1; exit}' $(OWN_USED_SPARES) 2>/dev/null)
USED_FLOP_ISLAND = $(shell awk -F'\t' '!/^\#/ && $$2 ~ /^SDF/ {print $$3; exit}' $(OWN_USED_SPARES) 2>/dev/null)
clocks-used-tied: $(OWN_DEF)
	@test -n "$(OWN_SPARES)" -a -n "$(OWN_USED_SPARES)" || { echo "clocks-used-tied: this release uses no spares"; exit 1; }
	@test -n "$(USED_FLOP)" || { echo "clocks-used-tied: no used flop in $(OWN_USED_SPARES)"; exit 1; }
	@rm -rf $(USED_TIED_DIR) && mkdir -p $(USED_TIED_DIR) $(SELFTEST)
	@sed -e 's/ ( $(USED_FLOP) CLK )//' -e 's/^\(    - $(USED_FLOP_ISLAND)_low\) /\1 ( $(USED_FLOP) CLK ) /' \
	    $(OWN_DEF) > $(USED_TIED_DIR)/layout.def
	@test "$$(grep -c '( $(USED_FLOP) CLK )' $(USED_TIED_DIR)/layout.def)" = 1 && \
	    grep -q '^    - $(USED_FLOP_ISLAND)_low ( $(USED_FLOP) CLK ) ' $(USED_TIED_DIR)/layout.def || \
	    { echo "clocks-used-tied: $(USED_FLOP) CLK not moved to $(USED_FLOP_ISLAND)_low"; exit 1; }
	@echo "clock pin of $(USED_FLOP) moved back to $(USED_FLOP_ISLAND)_low"
	@$(call expect_failure,python3 scripts/clock_report.py --def $(USED_TIED_DIR)/layout.def --out $(USED_TIED_DIR)/clocks \
	    --spares $(OWN_SPARES) --used $(OWN_USED_SPARES) --corners ss --modes func --jobs 1 \
	    --threads $(OWN_THREADS),clocks_used_tied,"used spare flop $(USED_FLOP): clock pin still tied")
