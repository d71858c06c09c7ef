# Digests of each stage's result, to compare builds (make digests-partition)
# The netlist is hashed as written; each database through its DEF, because
# the binary database holds no more than the DEF that the comparison needs.

DIGEST_STAGES := floorplan pdn global_place place cts global_route route eco final

#   $(call digest_rules,LEVEL)
define digest_rules
.PHONY: digests-$(1)
digests-$(1):
	@out=$$(L_$(1))/reports/digests.txt; mkdir -p $$(L_$(1))/reports; : > $$$$out.new; \
	{ printf 'synth %s\n' "$$$$(sha256sum < $$(L_$(1))/synth.v | cut -d' ' -f1)"; } >> $$$$out.new; \
	for stage in $(DIGEST_STAGES); do \
	    [ -f $$(L_$(1))/$$$$stage.odb ] || continue; \
	    LEVEL=$(1) LEVEL_DIR=$$(L_$(1)) DIGEST_STAGE=$$$$stage $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/digest.tcl \
	        | grep '^digest ' | cut -d' ' -f2- >> $$$$out.new; \
	done; \
	mv $$$$out.new $$$$out; cat $$$$out
endef

$(foreach level,$(LEVELS),$(eval $(call digest_rules,$(level))))
