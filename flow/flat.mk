# flat timing of both levels: the top's final netlist with each partition's,
# parasitics extracted at each corner, both modes
FLAT := $(BUILD)/flat
FLAT_CORNERS := ss_100C_1v60 ff_n40C_1v95
FLAT_MODES := func shift

# netlists and parasitics of both levels
# CORNER in a spef name stands for the corner, and an empty name leaves that
# level without parasitics, as for a placed netlist.
FLAT_TOP_NETLIST ?= $(T)/final/graphcut.v
FLAT_TOP_SPEF ?= $(FLAT)/graphcut_CORNER.spef
FLAT_PARTITION_NETLIST ?= $(P_FINAL)/push_partition.v
FLAT_PARTITION_SPEF ?= $(P_FINAL)/push_partition_CORNER.spef

define flat_extraction
$(FLAT)/graphcut_$(1).spef: flow/extract.tcl $(T)/final/graphcut.odb
	@mkdir -p $(FLAT)
	$$(call run,$(T_ENV) INPUT=$(T)/final/graphcut.odb SPEF=$$@ \
	  RULES=$(RCX_RULES).$(call rc_of,$(1)).calibre $(OPENROAD) flow/extract.tcl,$(FLAT)/logs/extract_$(1).log)
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_extraction,$(corner))))

$(T)/final/graphcut.v: $(T)/final/graphcut.odb
	@test -f $@

define flat_run
# the report stays when the check fails; only the verdict file is the target
$(FLAT)/$(1)_$(2).pass: flow/checks/flat_timing.tcl $(subst CORNER,$(2),$(FLAT_TOP_SPEF)) $(FLAT_TOP_NETLIST) \
  $(FLAT_PARTITION_NETLIST) $(subst CORNER,$(2),$(FLAT_PARTITION_SPEF)) constraints/graphcut_$(1).sdc
	$$(call run,CORNER=$(2) MODE=$(1) REPORT=$(FLAT)/$(1)_$(2).rpt SRAM_LIB=$(SRAM_LIB) \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(subst CORNER,$(2),$(FLAT_PARTITION_SPEF)) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(subst CORNER,$(2),$(FLAT_TOP_SPEF)) \
	  sta -no_init -exit flow/checks/flat_timing.tcl,$(FLAT)/logs/$(1)_$(2).log)
	@touch $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

# clock skew at the partition port registers, in func mode, against the
# share of the port budget kept for it
SKEW_LIMIT ?= 1.0
define port_skew
$(FLAT)/skew_$(1).pass: flow/checks/port_skew.tcl constraints/graphcut_func.sdc $(SRAM_LIB) $(FLAT_TOP_NETLIST) \
  $(subst CORNER,$(1),$(FLAT_TOP_SPEF)) $(FLAT_PARTITION_NETLIST) $(subst CORNER,$(1),$(FLAT_PARTITION_SPEF))
	$$(call run,CORNER=$(1) SKEW_LIMIT=$(SKEW_LIMIT) REPORT=$(FLAT)/skew_$(1).rpt SRAM_LIB=$(SRAM_LIB) \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(subst CORNER,$(1),$(FLAT_PARTITION_SPEF)) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(subst CORNER,$(1),$(FLAT_TOP_SPEF)) \
	  sta -no_init -exit flow/checks/port_skew.tcl,$(FLAT)/logs/skew_$(1).log)
	@touch $$@
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call port_skew,$(corner))))

port-skew: $(foreach corner,$(FLAT_CORNERS),$(FLAT)/skew_$(corner).pass)
	@for report in $(^:.pass=.rpt); do echo "== $$report"; cat $$report; done

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).pass)) port-skew
	@for report in $(patsubst %.pass,%.rpt,$(filter %.pass,$^)); do echo "== $$report"; sed -n '1,6p' $$report; done

.PHONY: flat-timing port-skew
