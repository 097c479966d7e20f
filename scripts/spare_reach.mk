# Spare reach on the ECO's layout

SPARE_REACH_DEF   ?= $(ECO_RESULTS)/6_final.def
SPARE_REACH_OUT   ?= $(ECO_WORK)/spare_reach.txt
SPARE_REACH_TRIAL ?= 21
SPARE_REACH_LEFS   = $(foreach flavour,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                     --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# The layout is read as it stands and not rebuilt (make eco-layout builds it).
# The trial adds a group every SPARE_REACH_TRIAL um along each pin channel.
.PHONY: spare-reach
spare-reach:
	mkdir -p $(dir $(SPARE_REACH_OUT))
	python3 scripts/spare_reach.py $(SPARE_REACH_DEF) $(SPARE_REACH_LEFS) --trial-pitch $(SPARE_REACH_TRIAL) \
	  --out $(SPARE_REACH_OUT)
