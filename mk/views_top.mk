# Top views for the hand-off

HELP_TARGETS += views-top

.PHONY: views-top

TOP_VIEW_CORNERS := slow typ fast
TOP_MODE_VIEWS := $(foreach mode,func shift,$(foreach corner,$(TOP_VIEW_CORNERS),$(mode)_$(corner)))
TOP_VIEW_SOURCES := flow/top/views.tcl $(TOP_COMMON) $(TOP_SDC)

# Each view of the top reads the tuner's view of the same mode and corner
top_tuner_view = build/ddc_tuner/ddc_tuner_$(1).lib

# One view in a session of its own
# $(1) is the view, $(2) the folder, $(3) the routed database, $(4) its SPEF and $(5) more settings.
top_view = $(TOP_ENV) VIEW=$(1) VIEWS_OUT=$(2) VIEW_DATABASE=$(3) VIEW_SPEF=$(4) $(5) THREADS=$(THREADS) \
	$(PNR) flow/top/views.tcl $(2)/views.$(1).log > /dev/null 2>&1 \
	|| { rm -f $@; tail -20 $(2)/views.$(1).log; exit 1; }; grep -E '^views:' $(2)/views.$(1).log

# Rules of one top's LEF and six Liberty views
# $(1) is the folder, $(2) the routed database, $(3) its SPEF and $(4) the target that writes them.
define top_view_rules
$(1)/views.lef.stamp: top-force $(4)
	@$$(TOP_STAMP) $$@ $(2) $(3) $$(TOP_VIEW_SOURCES)

$(1)/views.%.stamp: top-force $(4)
	@$$(TOP_STAMP) $$@ $(2) $(3) $$(TOP_VIEW_SOURCES) $$(call top_tuner_view,$$*)

$(1)/ddc_top.lef: $(1)/views.lef.stamp
	$$(call top_view,lef,$(1),$(2),$(3))

$(foreach view,$(TOP_MODE_VIEWS),$(1)/ddc_top_$(view).lib): $(1)/ddc_top_%.lib: $(1)/views.%.stamp
	$$(call top_view,$$*,$(1),$(2),$(3),TUNER_VIEW=$$(call top_tuner_view,$$*))
endef

# Released top, from the ECO's database
TOP_VIEWS_OUT ?= $(RELEASE_TOP_BUILD)
TOP_VIEW_DATABASE ?= $(RELEASE_TOP_BUILD)/eco.odb
TOP_VIEW_SPEF ?= $(RELEASE_TOP_BUILD)/final.spef

$(eval $(call top_view_rules,$(TOP_VIEWS_OUT),$(TOP_VIEW_DATABASE),$(TOP_VIEW_SPEF),$(RELEASE_TOP_BUILD)/final.spef))

views-top: $(TOP_VIEWS_OUT)/ddc_top.lef $(foreach view,$(TOP_MODE_VIEWS),$(TOP_VIEWS_OUT)/ddc_top_$(view).lib)
