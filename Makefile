LEVELS := ilex_bank ilex_snoop

include tools/tools.mk

.PHONY: all place early model ci
all: place

place: $(addprefix place-,$(LEVELS) ilex_dir)

early: $(addprefix early-,$(LEVELS) ilex_dir)

model:
	$(MAKE) -C model/murphi model

ci:
	bash scripts/ci.sh
