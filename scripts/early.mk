# EARLY CONSTRAINT CHECKS
.PHONY: early early-eco early-eco130 early-compact early-meco early-lp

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

# Revision 1 keeps the compact placement, and its sign-off reads the patched
# RTL and bench.
MECO_CONFIG ?= signoff/$(TOP)_compact_meco.toml

early-meco: compact-ci-flow meco-sources
	signoff run $(MECO_CONFIG) --early $(BUILD)/compact/ci/placed.def --out $(BUILD)/signoff/early-meco

# The low-power stepping has a netlist of its own, placed by its CI flow.
LP_CONFIG ?= signoff/$(TOP)_compact_lp.toml

early-lp: lp-ci-flow lp-sources
	signoff run $(LP_CONFIG) --early $(BUILD)/lp/ci/placed.def --out $(BUILD)/signoff/early-lp
