# Sign-off levels: katsura_bf at three Doppler hypotheses, the derivative katsura_bf_h4 at four
LEVELS := katsura_bf katsura_bf_h4
LEVEL  ?= katsura_bf

ifeq ($(LEVEL),katsura_bf)
DOPPLER_HYPS := 3
DESIGN_JSON  := design.json
else ifeq ($(LEVEL),katsura_bf_h4)
DOPPLER_HYPS := 4
DESIGN_JSON  := designs/katsura_bf_h4.json
else
$(error LEVEL must be one of $(LEVELS), not $(LEVEL))
endif

DESIGN         := $(LEVEL)
BUILD_DIR      := build/$(LEVEL)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
export LEVEL DESIGN_JSON

# The derivative's die, from its frozen netlist by the rule of the specification's Outline section; its
# sign-off configuration is generated from katsura_bf's with the feed points of this die.
DERIVATIVE_DIE := 2753.10 1835.40
