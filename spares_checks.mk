# Own checks of the spare cell groups of release 2.1
#
# The spare layout adds the groups to the routed database of release 2.0, whose DEF must still
# carry the checksum of its release run.

SPARES_PNR ?= build/spares/pnr
SPARES_FINAL ?= build/spares/final
SPARES_DEF := $(SPARES_PNR)/final.def
SPARES_CHAINS := $(SPARES_PNR)/reports/scan_chains.txt
SPARES_SELFTEST := $(SPARES_PNR)/selftest
REFS3_DEF := build/refs3/pnr/final.def
SPARES_SETTINGS := flow/refs3_settings.tcl
SPARES_PREFIX := spare_
REFS3_DEF_COMMIT := ca63cdb
SPARES_DEF_COMMIT := 7bb47ea

.PHONY: spares-checks spares-checks-selftest spares-distance-selftest spares-count-selftest spares-fill-selftest \
	spares-inventory-selftest spares-chain-selftest refs3-def-check refs3-def-check-selftest \
	spares-def-check spares-def-check-selftest

# distance, groups, inventory, fill and scan chains of the spare layout
spares-checks: spares-finish
	@mkdir -p $(SPARES_FINAL)
	status=0; \
	python3 scripts/spares.py distance $(SPARES_DEF) || status=1; \
	python3 scripts/spares.py count $(SPARES_DEF) --settings $(SPARES_SETTINGS) || status=1; \
	python3 scripts/spares.py inventory $(SPARES_DEF) --out $(SPARES_FINAL)/spare_inventory.csv || status=1; \
	python3 scripts/spares.py fill $(REFS3_DEF) $(SPARES_DEF) || status=1; \
	python3 scripts/check_floorplan.py --spares $(SPARES_PREFIX) --def $(SPARES_DEF) --settings $(SPARES_SETTINGS) \
		--num-refs 3 --pins flow/north_pins.txt --chains $(SPARES_CHAINS) || status=1; \
	exit $$status

spares-checks-selftest: spares-distance-selftest spares-count-selftest spares-fill-selftest spares-inventory-selftest \
	spares-chain-selftest
	@echo "selftest: every spare check failed its bad input, as it must"

# The distance check must fail a copy without the group whose loss hurts most.
spares-distance-selftest: spares-finish
	@mkdir -p $(SPARES_SELFTEST)
	python3 scripts/spares.py distance $(SPARES_DEF) --damage $(SPARES_SELFTEST)/group.def
	@if python3 scripts/spares.py distance $(SPARES_SELFTEST)/group.def > $(SPARES_SELFTEST)/distance.log 2>&1; \
	then cat $(SPARES_SELFTEST)/distance.log; echo "selftest: the distance check passed a layout without a group"; exit 1; fi
	@grep "^FAIL: .* from the nearest group centre" $(SPARES_SELFTEST)/distance.log
	@echo "selftest: the distance check failed the layout without a group, as it must"

# The count must fail a copy with one spare cell removed.
spares-count-selftest: spares-finish
	@mkdir -p $(SPARES_SELFTEST)
	python3 scripts/spares.py count $(SPARES_DEF) --damage $(SPARES_SELFTEST)/cell.def
	@if python3 scripts/spares.py count $(SPARES_SELFTEST)/cell.def --settings $(SPARES_SETTINGS) \
		> $(SPARES_SELFTEST)/count.log 2>&1; \
	then cat $(SPARES_SELFTEST)/count.log; echo "selftest: the count passed a group without one cell"; exit 1; fi
	@grep "^FAIL: group .* is incomplete" $(SPARES_SELFTEST)/count.log
	@echo "selftest: the count failed the group without one cell, as it must"

# The fill check must fail a copy with one base cell moved by a site.
spares-fill-selftest: spares-finish
	@mkdir -p $(SPARES_SELFTEST)
	python3 scripts/spares.py fill $(REFS3_DEF) $(SPARES_DEF) --damage $(SPARES_SELFTEST)/moved.def
	@if python3 scripts/spares.py fill $(REFS3_DEF) $(SPARES_SELFTEST)/moved.def > $(SPARES_SELFTEST)/fill.log 2>&1; \
	then cat $(SPARES_SELFTEST)/fill.log; echo "selftest: the fill check passed a moved base cell"; exit 1; fi
	@grep "^FAIL: base cells moved 1," $(SPARES_SELFTEST)/fill.log
	@echo "selftest: the fill check failed the moved base cell, as it must"

# The inventory must fail the DEF of release 2.0, which holds no spares.
spares-inventory-selftest: refs3-finish
	@mkdir -p $(SPARES_SELFTEST)
	@if python3 scripts/spares.py inventory $(REFS3_DEF) --out $(SPARES_SELFTEST)/inventory.csv \
		> $(SPARES_SELFTEST)/inventory.log 2>&1; \
	then cat $(SPARES_SELFTEST)/inventory.log; echo "selftest: the inventory passed a DEF without spares"; exit 1; fi
	@grep "^FAIL: .* holds no spare cells" $(SPARES_SELFTEST)/inventory.log
	@echo "selftest: the inventory failed the DEF without spares, as it must"

# With a prefix that names no flop, the spare flops count as base flops and must unbalance the chains.
spares-chain-selftest: spares-finish
	@mkdir -p $(SPARES_SELFTEST)
	@if python3 scripts/check_floorplan.py --spares no_such_cell_ --def $(SPARES_DEF) --settings $(SPARES_SETTINGS) \
		--num-refs 3 --pins flow/north_pins.txt --chains $(SPARES_CHAINS) > $(SPARES_SELFTEST)/chains.log 2>&1; \
	then cat $(SPARES_SELFTEST)/chains.log; echo "selftest: the chain balance passed the spare flops as base flops"; exit 1; fi
	@grep "^FAIL: chains on clk are .* without the spare flops" $(SPARES_SELFTEST)/chains.log
	@echo "selftest: the chain balance failed the spare flops counted as base flops, as it must"

# A released routed DEF against the sum of its release run, and the self-test that must see the
# sum fail on a copy with one cell moved by a site: $(1) the check's name, $(2) the stage that
# builds the DEF, $(3) the DEF, $(4) the record in runs/, $(5) the release commit.
define def_check
$(1): $(2)
	python3 scripts/start_def.py $(3) --record $(4) --commit $(5)

$(1)-selftest: $(2)
	@mkdir -p $(dir $(3))selftest
	python3 scripts/start_def.py $(3) --damage $(dir $(3))selftest/checksum_moved.def
	@if python3 scripts/start_def.py $(dir $(3))selftest/checksum_moved.def --record $(4) \
		--commit $(5) > $(dir $(3))selftest/checksum.log 2>&1; \
	then cat $(dir $(3))selftest/checksum.log; echo "selftest: the checksum passed a moved cell"; exit 1; fi
	@grep "^FAIL: the rebuilt DEF differs" $(dir $(3))selftest/checksum.log
	@echo "selftest: the checksum failed the DEF with a moved cell, as it must"
endef

# the routed DEFs of releases 2.0 and 2.1 against those of their release runs
$(eval $(call def_check,refs3-def-check,refs3-finish,$(REFS3_DEF),runs/rebuild_2.0.txt,$(REFS3_DEF_COMMIT)))
$(eval $(call def_check,spares-def-check,spares-finish,$(SPARES_DEF),runs/rebuild_2.1.txt,$(SPARES_DEF_COMMIT)))

# self-tests on the small layout of tests/cases/spares/make_def.py, cheap enough for CI
SPARES_CI := build/spares-ci
SPARES_CI_NEW := $(SPARES_CI)/new.def
SPARES_CI_OLD := $(SPARES_CI)/old.def
SPARES_CI_RECORD := $(SPARES_CI)/record.txt

.PHONY: spares-selftest-ci spares-ci-distance spares-ci-count spares-ci-fill spares-ci-inventory spares-ci-checksum \
	spares-ci-utilization spares-ci-overlap

spares-selftest-ci: spares-ci-distance spares-ci-count spares-ci-fill spares-ci-inventory spares-ci-checksum \
	spares-ci-utilization spares-ci-overlap
	@echo "selftest: every spare check passed the generated layout and failed its bad input, as it must"

$(SPARES_CI_NEW) $(SPARES_CI_OLD) $(SPARES_CI)/sparse.def $(SPARES_CI)/overlap.def &: tests/cases/spares/make_def.py
	python3 tests/cases/spares/make_def.py $(SPARES_CI)

# The distance check must pass the layout and fail a copy without the group whose loss hurts most.
spares-ci-distance: $(SPARES_CI_NEW)
	python3 scripts/spares.py distance $(SPARES_CI_NEW)
	python3 scripts/spares.py distance $(SPARES_CI_NEW) --damage $(SPARES_CI)/group.def
	@if python3 scripts/spares.py distance $(SPARES_CI)/group.def > $(SPARES_CI)/distance.log 2>&1; \
	then cat $(SPARES_CI)/distance.log; echo "selftest: the distance check passed a layout without a group"; exit 1; fi
	@grep "^FAIL: .* from the nearest group centre" $(SPARES_CI)/distance.log
	@echo "selftest: the distance check failed the layout without a group, as it must"

# The count must pass the layout, which is placed to 52% like the real one, and fail a copy with one spare cell removed.
spares-ci-count: $(SPARES_CI_NEW)
	python3 scripts/spares.py count $(SPARES_CI_NEW) --settings $(SPARES_SETTINGS)
	python3 scripts/spares.py count $(SPARES_CI_NEW) --settings $(SPARES_SETTINGS) --damage $(SPARES_CI)/cell.def
	@if python3 scripts/spares.py count $(SPARES_CI)/cell.def --settings $(SPARES_SETTINGS) \
		> $(SPARES_CI)/count.log 2>&1; \
	then cat $(SPARES_CI)/count.log; echo "selftest: the count passed a group without one cell"; exit 1; fi
	@grep "^FAIL: group .* is incomplete" $(SPARES_CI)/count.log
	@echo "selftest: the count failed the group without one cell, as it must"

# The fill check must pass the layout against its copy without spares and fail one base cell moved by a site.
spares-ci-fill: $(SPARES_CI_NEW) $(SPARES_CI_OLD)
	python3 scripts/spares.py fill $(SPARES_CI_OLD) $(SPARES_CI_NEW)
	python3 scripts/spares.py fill $(SPARES_CI_OLD) $(SPARES_CI_NEW) --damage $(SPARES_CI)/moved.def
	@if python3 scripts/spares.py fill $(SPARES_CI_OLD) $(SPARES_CI)/moved.def > $(SPARES_CI)/fill.log 2>&1; \
	then cat $(SPARES_CI)/fill.log; echo "selftest: the fill check passed a moved base cell"; exit 1; fi
	@grep "^FAIL: base cells moved 1," $(SPARES_CI)/fill.log
	@echo "selftest: the fill check failed the moved base cell, as it must"

# The count must fail a copy with every second logic cell gone, whose utilization lies far below the band.
spares-ci-utilization: $(SPARES_CI)/sparse.def
	@if python3 scripts/spares.py count $(SPARES_CI)/sparse.def --settings $(SPARES_SETTINGS) \
		> $(SPARES_CI)/utilization.log 2>&1; \
	then cat $(SPARES_CI)/utilization.log; echo "selftest: the count passed a layout out of the utilization band"; exit 1; fi
	@grep "^FAIL: utilization .* is outside" $(SPARES_CI)/utilization.log
	@echo "selftest: the count failed the layout out of the utilization band, as it must"

# The fill check must fail a copy with one spare cell put onto a base logic cell.
spares-ci-overlap: $(SPARES_CI_NEW) $(SPARES_CI_OLD) $(SPARES_CI)/overlap.def
	@if python3 scripts/spares.py fill $(SPARES_CI_OLD) $(SPARES_CI)/overlap.def > $(SPARES_CI)/overlap.log 2>&1; \
	then cat $(SPARES_CI)/overlap.log; echo "selftest: the fill check passed a spare cell over a base cell"; exit 1; fi
	@grep "^FAIL: 1 new cells overlap a base cell" $(SPARES_CI)/overlap.log
	@echo "selftest: the fill check failed the spare cell over a base cell, as it must"

# The inventory must pass the layout and fail its copy without spares.
spares-ci-inventory: $(SPARES_CI_NEW) $(SPARES_CI_OLD)
	python3 scripts/spares.py inventory $(SPARES_CI_NEW) --out $(SPARES_CI)/spare_inventory.csv
	@if python3 scripts/spares.py inventory $(SPARES_CI_OLD) --out $(SPARES_CI)/old_inventory.csv \
		> $(SPARES_CI)/inventory.log 2>&1; \
	then cat $(SPARES_CI)/inventory.log; echo "selftest: the inventory passed a DEF without spares"; exit 1; fi
	@grep "^FAIL: .* holds no spare cells" $(SPARES_CI)/inventory.log
	@echo "selftest: the inventory failed the DEF without spares, as it must"

# The checksum must fail a copy with one cell moved by a site, against a record of the layout's own sum.
spares-ci-checksum: $(SPARES_CI_NEW)
	sum=$$(md5sum $(SPARES_CI_NEW)) && printf '# MD5 of %s\ngenerated  %s  make_def.py\n' \
		$(SPARES_CI_NEW) "$${sum%% *}" > $(SPARES_CI_RECORD)
	python3 scripts/start_def.py $(SPARES_CI_NEW) --record $(SPARES_CI_RECORD) --commit generated
	python3 scripts/start_def.py $(SPARES_CI_NEW) --damage $(SPARES_CI)/start.def
	@if python3 scripts/start_def.py $(SPARES_CI)/start.def --record $(SPARES_CI_RECORD) --commit generated \
		> $(SPARES_CI)/start_def.log 2>&1; \
	then cat $(SPARES_CI)/start_def.log; echo "selftest: the checksum passed a moved cell"; exit 1; fi
	@grep "^FAIL: the rebuilt DEF differs" $(SPARES_CI)/start_def.log
	@echo "selftest: the checksum failed the DEF with a moved cell, as it must"
