# EARLY CONSTRAINT CHECKS
.PHONY: early early-eco early-eco130 early-compact

early: ci-flow
	signoff run $(CONFIG) --early $(BUILD)/pnr/ci/placed.def --out $(BUILD)/signoff/early

# The ECO levels keep the base placement, so their constraints are read on
# the base CI placement. Their [frozen] start and ECO databases are not
# needed by an early run, which leaves the frozen check out.
early-eco: ci-flow
	signoff run $(ECO_CONFIG) --early $(BUILD)/pnr/ci/placed.def --out $(BUILD)/signoff/early-eco

early-eco130: ci-flow
	signoff run $(ECO130_CONFIG) --early $(BUILD)/pnr/ci/placed.def --out $(BUILD)/signoff/early-eco130

COMPACT_CONFIG ?= signoff/$(TOP)_compact.toml

early-compact: compact-ci-flow
	signoff run $(COMPACT_CONFIG) --early $(BUILD)/compact/ci/placed.def --out $(BUILD)/signoff/early-compact
