include tools/tools.mk

LEVELS := pbuf_partition moab_pbuf
SIGNOFF ?= signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci function early ci-layout signoff

# CONTINUOUS INTEGRATION
# The bench with its coverage and mutants at both levels, synthesis and equivalence, the four-state check,
# the partition's flow through placement with its checks, scan shift and the equivalence of its netlist, the
# early sign-off of every level, and the failing cases of the project's own checks.
ci: function synth eqcheck xcheck ci-layout early cases

function: $(LEVELS:%=function-%)
function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/$*.function

ci-layout:
	$(MAKE) layout-pbuf_partition LAYOUT_TARGET=place
	$(MAKE) check-stage-pbuf_partition check-placement-pbuf_partition eqcheck-layout-pbuf_partition
	$(MAKE) scan-sim-pbuf_partition
	$(MAKE) def-pbuf_partition

early: early-pbuf_partition early-moab_pbuf
early-pbuf_partition: ci-layout
	$(SIGNOFF) run signoff/pbuf_partition.toml --early $(call layout_results,pbuf_partition)/3_place.def
early-moab_pbuf: synth-moab_pbuf
	$(SIGNOFF) run signoff/moab_pbuf.toml --early $(BUILD)/synth/moab_pbuf/synth.v
