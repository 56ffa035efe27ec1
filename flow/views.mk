# Jelep-FPU hand-off views of each revision

VIEW_NAMES = jelep_fpu.gds jelep_fpu.lef jelep_fpu.v jelep_fpu_SS.lib jelep_fpu_FF.lib jelep_fpu_SS.spef \
	jelep_fpu_FF.spef jelep_fpu_func.sdc jelep_fpu_shift.sdc

# Rules for the revision built in $(1), with make target $(2)
# final.tcl writes the LEF and the one extraction with the kit's single rule set, which serves both corners.
define VIEW_RULES
.PHONY: $(2)
$(2): $(addprefix $(1)/views/,$(VIEW_NAMES))

$(1)/views/jelep_fpu.lef $(1)/views/jelep_fpu.spef: $(1)/final.odb ;

$(1)/views/jelep_fpu.gds: $(1)/final.gds
	cp $$< $$@

$(1)/views/jelep_fpu.v: $(1)/final.odb
	cp $(1)/final.v $$@

$(1)/views/jelep_fpu_%.spef: $(1)/final.odb
	cp $(1)/views/jelep_fpu.spef $$@

$(1)/views/jelep_fpu_%.sdc: $(1)/final.odb flow/views.tcl constraints/%/jelep_fpu.sdc
	VIEW_MODE=$$* FLOW_DIR=$(abspath $(1)) THREADS=$(THREADS) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) -log $(1)/views_$$*.log flow/views.tcl
endef

$(eval $(call VIEW_RULES,$(FLOW_DIR),views))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call VIEW_RULES,$(ECO_BUILD)/$(revision),$(revision)-views)))
