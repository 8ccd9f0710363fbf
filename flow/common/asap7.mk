PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# SPEED GRADE
# One layout a level is built to the 1.2 GHz constraints and signed off at
# both grades. The constraints read the clk period from CLOCK_PERIOD_PS.
SPEED_GRADE ?= 1200
GRADE_PERIOD_1125 := 888.8
GRADE_PERIOD_1200 := 833.3
export CLOCK_PERIOD_PS := $(GRADE_PERIOD_$(SPEED_GRADE))
ifeq ($(CLOCK_PERIOD_PS),)
$(error SPEED_GRADE is 1125 or 1200, not $(SPEED_GRADE))
endif
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# LIBERTY BY CORNER AND VT
kit_libs = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz)

# PHYSICAL VIEWS
kit_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
