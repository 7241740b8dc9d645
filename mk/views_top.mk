# Top views for the hand-off

HELP_TARGETS += views-top

.PHONY: views-top

# Views, each in a session of its own
TOP_VIEWS_OUT ?= $(TOP_BUILD)
TOP_VIEW_CORNERS := slow typ fast
TOP_MODE_VIEWS := $(foreach mode,func shift,$(foreach corner,$(TOP_VIEW_CORNERS),$(mode)_$(corner)))
TOP_VIEW_LIBS := $(foreach view,$(TOP_MODE_VIEWS),$(TOP_VIEWS_OUT)/ddc_top_$(view).lib)
TOP_VIEW_INPUTS := $(TOP_BUILD)/8_route.odb $(TOP_BUILD)/final.spef flow/top/views.tcl $(TOP_COMMON) $(TOP_SDC)

# Each view of the top reads the tuner's view of the same mode and corner
top_tuner_view = build/ddc_tuner/ddc_tuner_$(1).lib

$(TOP_VIEWS_OUT)/views.lef.stamp: top-force $(TOP_BUILD)/final.spef
	@$(TOP_STAMP) $@ $(TOP_VIEW_INPUTS)

$(TOP_VIEWS_OUT)/views.%.stamp: top-force $(TOP_BUILD)/final.spef
	@$(TOP_STAMP) $@ $(TOP_VIEW_INPUTS) $(call top_tuner_view,$*)

top_view = $(TOP_ENV) VIEW=$(1) VIEWS_OUT=$(TOP_VIEWS_OUT) $(2) THREADS=$(THREADS) \
	$(PNR) flow/top/views.tcl $(TOP_VIEWS_OUT)/views.$(1).log > /dev/null 2>&1 \
	|| { rm -f $@; tail -20 $(TOP_VIEWS_OUT)/views.$(1).log; exit 1; }; grep -E '^views:' $(TOP_VIEWS_OUT)/views.$(1).log

$(TOP_VIEWS_OUT)/ddc_top.lef: $(TOP_VIEWS_OUT)/views.lef.stamp
	$(call top_view,lef)

$(TOP_VIEW_LIBS): $(TOP_VIEWS_OUT)/ddc_top_%.lib: $(TOP_VIEWS_OUT)/views.%.stamp
	$(call top_view,$*,TUNER_VIEW=$(call top_tuner_view,$*))

views-top: $(TOP_VIEWS_OUT)/ddc_top.lef $(TOP_VIEW_LIBS)
