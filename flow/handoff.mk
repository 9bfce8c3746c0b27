# Hand-off views of both levels for the chip (make handoff), included by the project Makefile
# after the flow and check targets

HANDOFF_OUT ?= $(IQR_ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)/work
HANDOFF_THREADS ?= 2
HANDOFF_SCRIPTS = $(IQR_ROOT)/flow/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

# A database does not record the run that made it, so the manifest takes the runs of record
# from here.
# Both come from one make signoff from a clean checkout of 88c065f (runs/signoff_08.rst); each
# commit here is the one at which the level's sign-off run of record read its constraints.
HANDOFF_LINK_RUN ?= link-16
HANDOFF_LINK_COMMIT ?= 88c065f
HANDOFF_TOP_RUN ?= top-32
HANDOFF_TOP_COMMIT ?= 88c065f

# The constraints take their port budgets from the sign-off install's helper.
HANDOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl

# Sign-off's copy of each final database, whose flat names match its SPEF and netlist
LINK_EXPORT_ODB ?= $(LINK_SIGNOFF_OUT)/layout/final.odb
TOP_EXPORT_ODB ?= $(TOP_SIGNOFF_OUT)/layout/final.odb

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_TCL = $(HANDOFF_SCRIPTS)/common.tcl $(IQR_ROOT)/scripts/load_flat.tcl

HANDOFF_LINK = $(HANDOFF_OUT)/iqr_link
HANDOFF_TOP = $(HANDOFF_OUT)/iqr_top

# Views of a level: one SDC for each mode and corner, named by a stem such as func_SS
handoff_stems = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_files = $(addprefix $(HANDOFF_OUT)/$(1)/$(1),.gds .lef .v .pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach stem,$(handoff_stems),_$(stem).sdc)) $(HANDOFF_OUT)/$(1)/sdc_readback.txt
HANDOFF_LINK_FILES = $(call handoff_files,iqr_link)
HANDOFF_TOP_FILES = $(call handoff_files,iqr_top)

# The origin of a file for the manifest
handoff_path = $(patsubst $(IQR_ROOT)/%,%,$(1))
handoff_source = mkdir -p $(HANDOFF_WORK)/sources/$(notdir $(@D)) && \
	echo '$(1)' > $(HANDOFF_WORK)/sources/$(notdir $(@D))/$(@F)
handoff_copy = mkdir -p $(@D) && cp $(1) $@.part && mv $@.part $@ && \
	$(call handoff_source,copy of $(call handoff_path,$(1)))

# A session logs to the work folder, and shows the log's end when it fails.
handoff_session = mkdir -p $(dir $(1)) && { $(2) > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }; }

.PHONY: handoff handoff-inputs
handoff: $(HANDOFF_OUT)/MANIFEST.txt

# Inputs against their sign-off runs
# Every database, stream and link view must be the file that its sign-off run read. The
# constraints are taken from the run's commit and their mode files checked alike, since the
# working tree may already hold those of the next run. The check runs on every make and rewrites
# its record, on which the views depend, only when an input has changed. The link's views are no
# prerequisites of their copies, because top.mk would build them again from the link's database,
# and the hand-off must carry those that the top was signed off against.
handoff_constraints = rm -rf $(HANDOFF_WORK)/$(1)/constraints && mkdir -p $(HANDOFF_WORK)/$(1) && \
	git -C $(IQR_ROOT) archive $(2) constraints | tar -x -C $(HANDOFF_WORK)/$(1)
handoff_mode_files = $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc=$(HANDOFF_WORK)/$(1)/constraints/$(1)_$(mode).sdc)
handoff_record = { python3 $(HANDOFF_SCRIPTS)/handoff.py check --root $(IQR_ROOT) --report $(1)/report.json $(2) && \
	echo "constraints at commit $(3)" && (cd $(HANDOFF_WORK)/$(4) && sha256sum constraints/*.sdc); } > $@.part && \
	if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi

$(HANDOFF_WORK)/iqr_link/signoff.txt: handoff-inputs
	$(call handoff_constraints,iqr_link,$(HANDOFF_LINK_COMMIT))
	$(call handoff_record,$(LINK_SIGNOFF_OUT),$(LINK_FINAL_ODB) $(LINK_FINAL_ODB:.odb=.gds) \
		$(call handoff_mode_files,iqr_link),$(HANDOFF_LINK_COMMIT),iqr_link)

$(HANDOFF_WORK)/iqr_top/signoff.txt: handoff-inputs
	$(call handoff_constraints,iqr_top,$(HANDOFF_TOP_COMMIT))
	$(call handoff_record,$(TOP_SIGNOFF_OUT),$(TOP_FINAL_ODB) $(TOP_FINAL_ODB:.odb=.gds) $(TOP_ABSTRACT_FILES) \
		$(call handoff_mode_files,iqr_top),$(HANDOFF_TOP_COMMIT),iqr_top)

# Layout and netlists
$(HANDOFF_LINK)/iqr_link.gds: $(LINK_FINAL_ODB:.odb=.gds) $(HANDOFF_WORK)/iqr_link/signoff.txt
	$(call handoff_copy,$<)

$(HANDOFF_TOP)/iqr_top.gds: $(TOP_FINAL_ODB:.odb=.gds) $(HANDOFF_WORK)/iqr_top/signoff.txt
	$(call handoff_copy,$<)

$(HANDOFF_LINK)/iqr_link.v: $(LINK_NETLIST) $(HANDOFF_WORK)/iqr_link/signoff.txt
	$(call handoff_copy,$<)

$(HANDOFF_LINK)/iqr_link.pg.v: $(LINK_NETLIST:.v=.pg.v) $(HANDOFF_WORK)/iqr_link/signoff.txt
	$(call handoff_copy,$<)

$(HANDOFF_TOP)/iqr_top.v: $(TOP_NETLIST) $(HANDOFF_WORK)/iqr_top/signoff.txt
	$(call handoff_copy,$<)

$(HANDOFF_TOP)/iqr_top.pg.v: $(TOP_NETLIST:.v=.pg.v) $(HANDOFF_WORK)/iqr_top/signoff.txt
	$(call handoff_copy,$<)

# Parasitics of the sign-off runs, by corner
$(HANDOFF_LINK)/iqr_link_%.spef: $(subst {corner},%,$(LINK_SPEF)) $(HANDOFF_WORK)/iqr_link/signoff.txt
	$(call handoff_copy,$<)

$(HANDOFF_TOP)/iqr_top_%.spef: $(subst {corner},%,$(TOP_SPEF)) $(HANDOFF_WORK)/iqr_top/signoff.txt
	$(call handoff_copy,$<)

# Link abstract and timing models as the top was built against them, named by the kit's corners
handoff_kit_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

$(HANDOFF_LINK)/iqr_link.lef: $(HANDOFF_WORK)/iqr_top/signoff.txt
	$(call handoff_copy,$(TOP_ABSTRACT)/iqr_link.lef)

$(HANDOFF_LINK)/iqr_link_%.lib: $(HANDOFF_WORK)/iqr_top/signoff.txt
	$(call handoff_copy,$(TOP_ABSTRACT)/iqr_link_$(call handoff_kit_corner,$*).lib)

# Top abstract and timing models, one session a corner: with several corners loaded, the fast
# model would get the slow delays and hide hold.
$(HANDOFF_TOP)/iqr_top.lef: $(TOP_FINAL_ODB) $(HANDOFF_SCRIPTS)/top_lef.tcl $(HANDOFF_TCL) \
		$(HANDOFF_WORK)/iqr_top/signoff.txt
	$(call handoff_session,$(HANDOFF_WORK)/iqr_top/lef.log,HANDOFF_ODB=$(TOP_FINAL_ODB) HANDOFF_LEF=$@ \
		$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/top_lef.tcl)
	$(call handoff_source,write_abstract_lef -bloat_occupied_layers on $(call handoff_path,$(TOP_FINAL_ODB)))

$(HANDOFF_TOP)/iqr_top_%.lib: $(TOP_EXPORT_ODB) $(subst {corner},%,$(TOP_SPEF)) $(HANDOFF_LINK)/iqr_link_%.lib \
		$(HANDOFF_SDC_HELPER) $(HANDOFF_SCRIPTS)/top_model.tcl $(IQR_ROOT)/flow/scripts/view_derate.tcl \
		$(HANDOFF_TCL) $(HANDOFF_WORK)/iqr_top/signoff.txt
	$(call handoff_session,$(HANDOFF_WORK)/iqr_top/model_$*.log,HANDOFF_CORNER=$* \
		HANDOFF_CONSTRAINTS=$(HANDOFF_WORK)/iqr_top/constraints \
		HANDOFF_ODB=$(TOP_EXPORT_ODB) HANDOFF_SPEF=$(subst {corner},$*,$(TOP_SPEF)) \
		HANDOFF_LINK_LIB=$(HANDOFF_LINK)/iqr_link_$*.lib HANDOFF_LIB=$@ \
		HANDOFF_SCRATCH=$(HANDOFF_WORK)/iqr_top/model_$* $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/top_model.tcl)
	$(call handoff_source,write_timing_model with the derates on its input constraints from constraints/iqr_top.sdc at $(HANDOFF_TOP_COMMIT) without drivers on \
		$(call handoff_path,$(TOP_EXPORT_ODB)) with $(call handoff_path,$(subst {corner},$*,$(TOP_SPEF))))

# Constraints by mode and corner, with the port budgets resolved
handoff_write_sdc = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	HANDOFF_CONSTRAINTS=$(HANDOFF_WORK)/$(1)/constraints HANDOFF_COMMIT=$(4) HANDOFF_ODB=$(2) HANDOFF_SPEF=$(subst {corner},$(call handoff_corner,$*),$(3)) HANDOFF_SDC=$@ \
	HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1)/$*/written.txt HANDOFF_SCRATCH=$(HANDOFF_WORK)/$(1)/$*/write \
	$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/write_sdc.tcl
handoff_sdc_source = write_sdc from constraints/$(1)_$(call handoff_mode,$*).sdc at $(4) on $(call handoff_path,$(2)) \
	with $(call handoff_path,$(subst {corner},$(call handoff_corner,$*),$(3)))

$(HANDOFF_LINK)/iqr_link_%.sdc: $(LINK_EXPORT_ODB) $(foreach corner,$(HANDOFF_CORNERS),$(subst {corner},$(corner),$(LINK_SPEF))) \
		$(HANDOFF_SDC_HELPER) $(HANDOFF_SCRIPTS)/write_sdc.tcl $(HANDOFF_TCL) $(HANDOFF_WORK)/iqr_link/signoff.txt
	$(call handoff_session,$(HANDOFF_WORK)/iqr_link/$*/write.log,$(call handoff_write_sdc,iqr_link,$(LINK_EXPORT_ODB),$(LINK_SPEF),$(HANDOFF_LINK_COMMIT)))
	$(call handoff_source,$(call handoff_sdc_source,iqr_link,$(LINK_EXPORT_ODB),$(LINK_SPEF),$(HANDOFF_LINK_COMMIT)))

$(HANDOFF_TOP)/iqr_top_%.sdc: $(TOP_EXPORT_ODB) $(foreach corner,$(HANDOFF_CORNERS),$(subst {corner},$(corner),$(TOP_SPEF))) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LINK)/iqr_link_$(corner).lib) \
		$(HANDOFF_SDC_HELPER) $(HANDOFF_SCRIPTS)/write_sdc.tcl $(HANDOFF_TCL) $(HANDOFF_WORK)/iqr_top/signoff.txt
	$(call handoff_session,$(HANDOFF_WORK)/iqr_top/$*/write.log,HANDOFF_LINK_LIB=$(HANDOFF_LINK)/iqr_link_$(call handoff_corner,$*).lib \
		$(call handoff_write_sdc,iqr_top,$(TOP_EXPORT_ODB),$(TOP_SPEF),$(HANDOFF_TOP_COMMIT)))
	$(call handoff_source,$(call handoff_sdc_source,iqr_top,$(TOP_EXPORT_ODB),$(TOP_SPEF),$(HANDOFF_TOP_COMMIT)))

# Each SDC read on the hand-off's own netlist and SPEF in a fresh sta session, without the
# sign-off helper, for the same worst slacks as its writer's within 0.1 ps
handoff_readback = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	HANDOFF_SDC=$< HANDOFF_NETLIST=$(HANDOFF_OUT)/$(1)/$(1).v \
	HANDOFF_SPEF=$(HANDOFF_OUT)/$(1)/$(1)_$(call handoff_corner,$*).spef \
	HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1)/$*/written.txt HANDOFF_RESULT=$@ \
	HANDOFF_SCRATCH=$(HANDOFF_WORK)/$(1)/$*/readback $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/readback.tcl

$(HANDOFF_WORK)/iqr_link/readback_%.txt: $(HANDOFF_LINK)/iqr_link_%.sdc $(HANDOFF_LINK)/iqr_link.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LINK)/iqr_link_$(corner).spef) \
		$(HANDOFF_SCRIPTS)/readback.tcl $(HANDOFF_TCL)
	$(call handoff_session,$(HANDOFF_WORK)/iqr_link/$*/readback.log,$(call handoff_readback,iqr_link))

$(HANDOFF_WORK)/iqr_top/readback_%.txt: $(HANDOFF_TOP)/iqr_top_%.sdc $(HANDOFF_TOP)/iqr_top.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/iqr_top_$(corner).spef $(HANDOFF_LINK)/iqr_link_$(corner).lib) \
		$(HANDOFF_SCRIPTS)/readback.tcl $(HANDOFF_TCL)
	$(call handoff_session,$(HANDOFF_WORK)/iqr_top/$*/readback.log,HANDOFF_LINK_LIB=$(HANDOFF_LINK)/iqr_link_$(call handoff_corner,$*).lib \
		$(call handoff_readback,iqr_top))

.SECONDEXPANSION:
$(HANDOFF_OUT)/%/sdc_readback.txt: $$(foreach stem,$$(handoff_stems),$(HANDOFF_WORK)/$$*/readback_$$(stem).txt)
	{ echo "Worst slack in ps of each hand-off SDC: as written (openroad, sign-off's helper) and as read back"; \
	  echo "(sta, hand-off netlist and SPEF, no helper)"; \
	  printf '%-6s %-6s %-6s %-7s %10s %10s  %s\n' mode corner check paths written read result; \
	  cat $^; } > $@.part
	mv $@.part $@
	$(call handoff_source,read-back of the $*_*.sdc files by flow/handoff/readback.tcl)

# Manifest
$(HANDOFF_OUT)/MANIFEST.txt: $(HANDOFF_LINK_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_SCRIPTS)/handoff.py
	python3 $(HANDOFF_SCRIPTS)/handoff.py manifest --root $(IQR_ROOT) --out $@ --sources $(HANDOFF_WORK)/sources \
		--level iqr_link $(HANDOFF_LINK_RUN) $(HANDOFF_LINK_COMMIT) $(LINK_FINAL_ODB) $(LINK_SIGNOFF_OUT) \
		--level iqr_top $(HANDOFF_TOP_RUN) $(HANDOFF_TOP_COMMIT) $(TOP_FINAL_ODB) $(TOP_SIGNOFF_OUT) \
		$(HANDOFF_LINK_FILES) $(HANDOFF_TOP_FILES)
